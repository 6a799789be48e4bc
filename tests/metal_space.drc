# The kit's deck drops an M1 to M3 spacing marker that touches a short edge (line ends, pin stubs),
# and sign-off runs it in sampled windows of a large die. This measures every gap on each metal
# layer of the whole layout against the layer's smallest spacing, in every direction.

if !$input || !File.exist?($input)
  raise "check_space: FAIL no layout #{$input}"
end
# the marker database is written at the end of the run, where a failed write does not fail the run
if !$report || !File.directory?(File.dirname(File.expand_path($report)))
  raise "check_space: FAIL no folder for the report #{$report}"
end
source($input)
deep
threads(($threads || "4").to_i)
report("metal spacing over the whole layout", File.expand_path($report))

layers = [
  ["M1", 19, 18], ["M2", 20, 18], ["M3", 30, 18],
  ["M4", 40, 24], ["M5", 50, 24],
  ["M6", 60, 32], ["M7", 70, 32],
  ["M8", 80, 40], ["M9", 90, 40],
]

failed = 0
layers.each do |name, number, value|
  shapes = input(number, 0)
  markers = shapes.space(value.nm, euclidian)
  markers.output("#{name}.space", "#{name}: two edges closer than #{value} nm")
  # a corner-to-corner gap gives two edge pairs, so gaps are counted as merged marker regions
  gaps = markers.polygons(1.nm).merged.flatten
  count = gaps.count
  where = gaps.data.each.first(5).collect do |gap|
    box = gap.bbox
    format("(%.3f, %.3f)", (box.left + box.right) / 2.0 * dbu, (box.bottom + box.top) / 2.0 * dbu)
  end
  verdict = count == 0 ? "pass" : "FAIL"
  puts "check_space: #{verdict} #{name} under #{value} nm: #{count} gaps among #{shapes.count} shapes#{count > 0 ? ', first at ' + where.join(' ') + ' um' : ''}"
  failed += 1 if count > 0
end

if layers.all? { |name, number, value| input(number, 0).is_empty? }
  raise "check_space: FAIL no metal shape in #{$input}"
end
if failed > 0
  raise "check_space: FAIL #{failed} layers with gaps under their spacing in #{$input}"
end
puts "check_space: pass for #{$input}"
