set level $::env(LEVEL)
read_db $::env(BUILD_DIR)/3_place.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]

# cells and macros only, so that the floorplan reads at a glance
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 1000 $::env(BUILD_DIR)/3_place.png
