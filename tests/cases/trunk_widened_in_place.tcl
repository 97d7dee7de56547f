# The route stage's database as the router left it, before its trunks were drawn again. The narrow-piece check
# must reject it, and with the narrow pieces widened where they lie the rule check must reject every net.
source flow/burgas_ddc/trunk_wires.tcl
read_db $::env(CASE_IN)
set block [ord::get_db_block]

if {![catch {check_trunks case} message]} {
    puts "case: the narrow-piece check passed the database as routed"
    exit 1
}
puts "case: narrow-piece check rejected the database as routed ($message)"

set rejected 0
set widened 0
foreach net [trunk_nets] {
    if {[llength [narrow_pieces $net]] == 0} continue
    set rule [$net getNonDefaultRule]
    set paths [decode_paths [$net getWire]]
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach path $paths {
        set layer [dict get $path layer]
        if {[$layer getName] in {Metal4 Metal5}} { dict set path rule [$rule getLayerRule $layer] }
        encode_path $encoder $path
    }
    $encoder end
    incr widened

    set box [[$net getWire] getBBox]
    set margin [expr {5 * [$block getDefUnits]}]
    set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set report $::env(CASE_OUT)/[$net getName].rpt
    set violations [rule_violations $report $window]
    puts "case: [$net getName] widened in place, $violations violations"
    set file [open $report]
    foreach line [split [read $file] \n] { if {[string trim $line] ne ""} { puts "case:   [string trim $line]" } }
    close $file
    if {$violations > 0} { incr rejected }
}
puts "case: $rejected of $widened widened nets rejected"
if {$widened == 0 || $rejected < $widened} { exit 1 }
