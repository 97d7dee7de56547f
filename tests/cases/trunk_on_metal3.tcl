# copy of the routed top in which the trunk into the first partition's clock entry runs on Metal3
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set entry [[$block findInst u_chan0] findITerm smp_clk]
set net [$entry getNet]
set wire [$net getWire]
if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
set wire [odb::dbWire_create $net]
set box [$entry getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer Metal3] ROUTED
$encoder addPoint [$box xMin] $y
$encoder addPoint [expr {[$box xMin] + 200000}] $y
$encoder end
puts "case: [$net getName] moved to Metal3"
write_db $::env(CASE_OUT)
