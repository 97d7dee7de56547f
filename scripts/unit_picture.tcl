foreach lef $::env(UNITS_LEFS) { read_lef $lef }
read_def $::env(UNITS_DEF)
set block [ord::get_db_block]
set out [open $::env(UNITS_DUMP) w]

set die [$block getDieArea]
puts $out "D [$block getName] [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

# masters with their signal pins
foreach inst [$block getInsts] { set masters([[$inst getMaster] getName]) [$inst getMaster] }
foreach {name master} [array get masters] {
    set pins {}
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        lappend pins [$pin getName]:[$pin getIoType]
    }
    puts $out "M $name [$master getType] $pins"
}

# placed instances
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $out "I [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# signal nets by instance pin
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] " " [[$term getMTerm] getName] }]
    if {[llength $pins]} { puts $out "N [$net getName] [join $pins { }]" }
}
close $out
