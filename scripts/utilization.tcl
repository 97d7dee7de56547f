set_thread_count $::env(CHECK_THREADS)
if {![file exists $::env(CHECK_DB)]} { error "missing $::env(CHECK_DB)" }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# every instance counts, partitions and memories included; fill is no instance of the design
set area 0.0
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill* [$master getName]]} continue
    incr instances
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]

set text [format "%s %s utilization %.2f%% of %.0f um2 core, %d instances" \
    [$block getName] $::env(CHECK_STAGE) $utilization $core_area $instances]
if {[info exists ::env(CHECK_TARGET)] && $::env(CHECK_TARGET) ne ""} {
    set verdict [expr {abs($utilization - $::env(CHECK_TARGET)) <= 0.5 ? "pass" : "FAIL"}]
    puts "utilization: $verdict $text against $::env(CHECK_TARGET)%"
    if {$verdict eq "FAIL"} { exit 1 }
} else {
    puts "utilization: info $text"
}
