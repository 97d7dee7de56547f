# read constraints, failing on any warning (a name that matches nothing, above all)
proc read_constraints {files} {
    foreach sdc $files {
        with_output_to_variable log { read_sdc $sdc }
        puts -nonewline $log
        if {[string match -nocase "*warning*" $log]} { error "$sdc does not read cleanly" }
    }
}

# every register clocked, every endpoint and port constrained
proc check_constraints {} {
    with_output_to_variable log { check_setup -verbose }
    puts -nonewline $log
    if {[string trim $log] ne ""} { error "the constraints leave paths untimed" }
}

# every supply pin of every cell on its net, and each grid net in one piece
proc check_supplies {} {
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
        }
    }
    if {$loose} { error "$loose supply pins are not connected" }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# macros inside the core, on the grid, apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} { error "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [expr {[llength $boxes] / 2}]
}
