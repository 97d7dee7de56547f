# copy of the partition's scan-stage database whose core is a tenth shorter, as if sized for fewer cells
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set shorter [expr {[$core yMax] - [$core dy] / 10}]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] $shorter]
puts "case: core cut to [expr {double($shorter - [$core yMin]) / [$core dy]}] of its height"
write_db $::env(CASE_OUT)
