ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD flow installation that holds platforms/asap7)
endif

# Results repeat exactly only at a fixed thread count, so each level's count is pinned here: 8 for
# both levels, whose detailed routes are most of their runs.
FLOW_THREADS_ebu_partition := 8
FLOW_THREADS_ebu_top := 8
PYTHON_EXE ?= python3
FLOW_LEVELS := ebu_partition ebu_top
FLOW_KIT := $(FLOW_HOME)/platforms/asap7

flow_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["$(2)"]))')

# A stage runs again only when the content of its inputs changes. Each stage keeps a signature of its
# inputs, its tools and the signature of the stage before it, and rewrites it only when it differs,
# because the dates of a fresh checkout say nothing while build/ survives.
define flow_sign
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define flow_run
	@mkdir -p build/$(1)/logs
	@echo "flow: $(1) $(2)"
	@LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(FLOW_THREADS_$(1)) MACROS="$($(1)_MACROS)" \
	    $(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -30 build/$(1)/logs/$(2).log; exit 1; }
endef

FLOW_OPENROAD_INPUTS := flow/load.tcl flow/checks.tcl flow/report.tcl flow/scan.tcl
FLOW_OPENROAD_VERSION := openroad -version 2>/dev/null

.PHONY: FORCE grade check-grade flow-ci flow-all
FORCE:

define flow_level
$(1)_RTL := $$(wildcard $$(call flow_field,$(1),files))
$(1)_MACROS := $$(call flow_field,$(1),macros)
$(1)_KIT_MACROS := $$(foreach macro,$$($(1)_MACROS),$$(if $$(wildcard $(FLOW_KIT)/lef/$$(macro).lef),$$(macro)))
$(1)_BLOCKS := $$(filter-out $$($(1)_KIT_MACROS),$$($(1)_MACROS))
$(1)_SETTINGS := flow/settings/$(1).tcl flow/sdc/$(1).sdc build/grade/$(1).sig

build/grade/$(1).sig: FORCE
	$$(call flow_sign,flow/grade.tcl designs/$(1).json,echo $(FLOW_HOME); ls -l $(FLOW_KIT)/lib/NLDM)

build/grade/$(1).sdc: build/grade/$(1).sig
	tclsh flow/grade.tcl $(1) build/grade

build/$(1)/1_synth.sig: FORCE
	$$(call flow_sign,$$($(1)_RTL) flow/synth.tcl flow/abc_map.script flow/settings/$(1).synth.tcl designs/$(1).json,yosys -V)

build/$(1)/1_synth.v: build/$(1)/1_synth.sig
	$$(call flow_run,$(1),1_synth,RTL_FILES="$$($(1)_RTL)" MACROS="$$($(1)_KIT_MACROS)" BLACKBOXES="$$($(1)_BLOCKS)" OUT_DIR=build/$(1) yosys -c flow/synth.tcl)
	@grep -m1 " cells$$$$" build/$(1)/synth_stat.txt

build/$(1)/2_1_floorplan.sig: build/$(1)/1_synth.sig build/grade/$(1).sig $$(foreach block,$$($(1)_BLOCKS),build/$$(block)/views.sig) FORCE
	$$(call flow_sign,$$(filter-out FORCE,$$^) flow/floorplan.tcl flow/floorplan_$(1).tcl $(FLOW_OPENROAD_INPUTS) $$($(1)_SETTINGS),$(FLOW_OPENROAD_VERSION))

build/$(1)/2_1_floorplan.odb: build/$(1)/2_1_floorplan.sig | build/$(1)/1_synth.v build/grade/$(1).sdc $$(foreach block,$$($(1)_BLOCKS),build/$$(block)/$$(block).lef)
	$$(call flow_run,$(1),2_1_floorplan,openroad -no_init -exit flow/floorplan.tcl)

build/$(1)/2_2_pdn.sig: build/$(1)/2_1_floorplan.sig FORCE
	$$(call flow_sign,$$< flow/pdn.tcl flow/pdn_$(1).tcl,true)

build/$(1)/2_2_pdn.odb: build/$(1)/2_2_pdn.sig | build/$(1)/2_1_floorplan.odb
	$$(call flow_run,$(1),2_2_pdn,openroad -no_init -exit flow/pdn.tcl)

build/$(1)/3_1_gpl.sig: build/$(1)/2_2_pdn.sig FORCE
	$$(call flow_sign,$$< flow/gpl.tcl,true)

build/$(1)/3_1_gpl.odb: build/$(1)/3_1_gpl.sig | build/$(1)/2_2_pdn.odb
	$$(call flow_run,$(1),3_1_gpl,openroad -no_init -exit flow/gpl.tcl)

build/$(1)/3_place.sig: build/$(1)/3_1_gpl.sig FORCE
	$$(call flow_sign,$$< flow/place.tcl,true)

build/$(1)/3_place.odb: build/$(1)/3_place.sig | build/$(1)/3_1_gpl.odb
	$$(call flow_run,$(1),3_place,openroad -no_init -exit flow/place.tcl)
	@cat build/$(1)/3_place.metrics

build/$(1)/4_cts.sig: build/$(1)/3_place.sig FORCE
	$$(call flow_sign,$$< flow/cts.tcl flow/clock_slew.tcl flow/clock_trunk.tcl flow/scan_restitch.tcl flow/hold.tcl $$(wildcard flow/settings/$(1).cts.tcl),true)

build/$(1)/4_cts.odb: build/$(1)/4_cts.sig | build/$(1)/3_place.odb
	$$(call flow_run,$(1),4_cts,openroad -no_init -exit flow/cts.tcl)
	@cat build/$(1)/4_cts.metrics

build/$(1)/5_1_grt.sig: build/$(1)/4_cts.sig FORCE
	$$(call flow_sign,$$< flow/grt.tcl flow/hold.tcl flow/clock_rules.tcl $$(wildcard flow/settings/$(1).grt.tcl),true)

build/$(1)/5_1_grt.odb: build/$(1)/5_1_grt.sig | build/$(1)/4_cts.odb
	$$(call flow_run,$(1),5_1_grt,openroad -no_init -exit flow/grt.tcl)
	@cat build/$(1)/5_1_grt.metrics

build/$(1)/5_2_route.sig: build/$(1)/5_1_grt.sig FORCE
	$$(call flow_sign,$$< flow/route.tcl flow/clock_rules.tcl $$(wildcard flow/settings/$(1).route.tcl),true)

build/$(1)/5_2_route.odb: build/$(1)/5_2_route.sig | build/$(1)/5_1_grt.odb
	$$(call flow_run,$(1),5_2_route,openroad -no_init -exit flow/route.tcl)
	@cat build/$(1)/5_2_route.metrics

build/$(1)/5_3_eco.sig: build/$(1)/5_2_route.sig FORCE
	$$(call flow_sign,$$< flow/eco.tcl flow/eco_swap.tcl flow/settings/$(1).eco.tcl,true)

build/$(1)/5_3_eco.odb: build/$(1)/5_3_eco.sig | build/$(1)/5_2_route.odb
	$$(call flow_run,$(1),5_3_eco,openroad -no_init -exit flow/eco.tcl)
	@grep "^eco: after" build/$(1)/logs/5_3_eco.log

build/$(1)/6_final.sig: build/$(1)/5_3_eco.sig FORCE
	$$(call flow_sign,$$< flow/final.tcl,true)

build/$(1)/6_final.odb: build/$(1)/6_final.sig | build/$(1)/5_3_eco.odb
	$$(call flow_run,$(1),6_final,openroad -no_init -exit flow/final.tcl)
	@cat build/$(1)/6_final.metrics

build/$(1)/gds.sig: build/$(1)/6_final.sig $$(foreach block,$$($(1)_BLOCKS),build/$$(block)/gds.sig) FORCE
	$$(call flow_sign,$$(filter-out FORCE,$$^) flow/gds.py,$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')

build/$(1)/6_final.gds: build/$(1)/gds.sig | build/$(1)/6_final.odb $$(foreach block,$$($(1)_BLOCKS),build/$$(block)/6_final.gds)
	$$(call flow_run,$(1),6_gds,$(PYTHON_EXE) flow/gds.py)

build/$(1)/views.sig: build/$(1)/6_final.sig FORCE
	$$(call flow_sign,$$< flow/views.tcl,true)

build/$(1)/$(1).lef: build/$(1)/views.sig | build/$(1)/6_final.odb
	$$(call flow_run,$(1),views_slow,VIEW_CORNER=slow openroad -no_init -exit flow/views.tcl)
	$$(call flow_run,$(1),views_fast,VIEW_CORNER=fast openroad -no_init -exit flow/views.tcl)
	$$(call flow_run,$(1),views_typical,VIEW_CORNER=typical openroad -no_init -exit flow/views.tcl)

build/$(1)/picture.sig: build/$(1)/3_place.sig FORCE
	$$(call flow_sign,$$< flow/picture.tcl,true)

build/$(1)/3_place.png: build/$(1)/picture.sig | build/$(1)/3_place.odb
	$$(call flow_run,$(1),picture,PICTURE_STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl)

build/$(1)/final_picture.sig: build/$(1)/6_final.sig FORCE
	$$(call flow_sign,$$< flow/picture.tcl,true)

build/$(1)/6_final.png: build/$(1)/final_picture.sig | build/$(1)/6_final.odb
	$$(call flow_run,$(1),final_picture,PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gpl $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-views $(1)-picture $(1)-final-picture check-grade-$(1) check-floorplan-$(1)
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_1_floorplan.odb
$(1)-pdn: build/$(1)/2_2_pdn.odb
$(1)-gpl: build/$(1)/3_1_gpl.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-cts: build/$(1)/4_cts.odb
$(1)-grt: build/$(1)/5_1_grt.odb
$(1)-route: build/$(1)/5_2_route.odb
$(1)-eco: build/$(1)/5_3_eco.odb
$(1)-final: build/$(1)/6_final.odb
$(1)-gds: build/$(1)/6_final.gds
$(1)-views: build/$(1)/$(1).lef
$(1)-picture: build/$(1)/3_place.png
$(1)-final-picture: build/$(1)/6_final.png

check-grade-$(1): build/$(1)/1_synth.v build/grade/$(1).sdc
	$$(call flow_run,$(1),check_grade_slow,VIEW_CORNER=slow openroad -no_init -exit flow/check_grade.tcl)
	$$(call flow_run,$(1),check_grade_typical,VIEW_CORNER=typical openroad -no_init -exit flow/check_grade.tcl)
	$$(call flow_run,$(1),check_grade_fast,VIEW_CORNER=fast openroad -no_init -exit flow/check_grade.tcl)
	@echo "check-grade: $(1) passes at slow, typical and fast"

check-floorplan-$(1): build/$(1)/3_place.odb
	$$(call flow_run,$(1),check_floorplan,CHECK_DB=build/$(1)/3_place.odb openroad -no_init -exit tests/check_floorplan.tcl)
	@grep "^check_floorplan" build/$(1)/logs/check_floorplan.log
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

grade: $(foreach level,$(FLOW_LEVELS),build/grade/$(level).sdc)
check-grade: $(foreach level,$(FLOW_LEVELS),check-grade-$(level))

# what every landing runs: the partition through placement with its entry checks, its floorplan and its grade
flow-ci: check-floorplan-ebu_partition check-grade-ebu_partition

flow-all: ebu_partition-place ebu_partition-views ebu_partition-picture ebu_top-place ebu_top-picture

# The top's feed points for sign-off's static drop, from the bump sites of the integration notes over
# the top's grid. signoff/ebu_top.power.toml is committed with this generator.
.PHONY: power-sources
power-sources: build/ebu_top/2_2_pdn.odb
	$(call flow_run,ebu_top,power_sources,openroad -no_init -exit flow/power_sources.tcl)
	@grep "^power_sources" build/ebu_top/logs/power_sources.log
