# Bad trunks built on the route stage's final database. The narrow-piece check must reject a partition's trunk
# drawn at the layer's own width, as the router leaves it near the pin, and the rule check must reject a trunk
# whose drop into a partition's clock pin lies off the pin's middle, where a wide wire meets the partition's
# blockage beside the pin, as the router's narrow pieces widened in place did on release 1.0's top.
source flow/burgas_ddc/trunk_wires.tcl
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

if {[catch {check_trunks case} message]} {
    puts "case: the final database already fails the narrow-piece check ($message)"
    exit 1
}

# trunks from a root gate to a partition's clock pin
set partition_trunks {}
foreach net [trunk_nets] {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "ddc_channel"} { lappend partition_trunks [list $net $iterm] }
    }
}
if {[llength $partition_trunks] < 2} { error "case: [llength $partition_trunks] partition trunks found, two needed" }

# a trunk at the layer's own width
lassign [lindex $partition_trunks 0] net
set paths [decode_paths [$net getWire]]
set encoder [odb::dbWireEncoder]
$encoder begin [$net getWire]
foreach path $paths {
    if {[[dict get $path layer] getName] in {Metal4 Metal5}} { dict set path rule NULL }
    encode_path $encoder $path
}
$encoder end
if {![catch {check_trunks case} message]} {
    puts "case: MISSED, [$net getName] at the layer's own width passed the narrow-piece check"
    exit 1
}
puts "case: [$net getName] at the layer's own width rejected ($message)"

# a drop at the trunk width a little off the pin's middle
lassign [lindex $partition_trunks 1] net iterm
set pin [$iterm getBBox]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set x [expr {([$pin xMin] + [$pin xMax]) / 2 - round(0.3 * $dbu)}]
set top [expr {[$pin yMax] + round(1.5 * $dbu)}]
set bottom [expr {([$pin yMin] + [$pin yMax]) / 2}]
set paths [decode_paths [$net getWire]]
set encoder [odb::dbWireEncoder]
$encoder begin [$net getWire]
foreach path $paths { encode_path $encoder $path }
$encoder newPath $metal4 ROUTED [[$net getNonDefaultRule] getLayerRule $metal4]
$encoder addPoint $x $top
$encoder addPoint $x $bottom
$encoder end
set margin [expr {5 * $dbu}]
set window [list [expr {$x - $margin}] [expr {[$pin yMin] - $margin}] [expr {$x + $margin}] [expr {$top + $margin}]]
set report $::env(CASE_OUT)/[$net getName].rpt
set violations [rule_violations $report $window]
set file [open $report]
foreach line [split [read $file] \n] { if {[string trim $line] ne ""} { puts "case:   [string trim $line]" } }
close $file
if {$violations == 0} {
    puts "case: MISSED, [$net getName] with its drop off the pin's middle passed the rule check"
    exit 1
}
puts "case: [$net getName] with its drop off the pin's middle rejected, $violations violations"
