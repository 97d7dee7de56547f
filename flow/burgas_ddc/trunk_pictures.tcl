source flow/burgas_ddc/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Metal3 to Metal5 around each redrawn trunk, framed by the net's two pins, without the supply straps
set options {}
foreach layer {Metal1 Via1 Metal2 Via2 TopVia1 TopMetal1 TopVia2 TopMetal2} { lappend options -display_option [list Layers/$layer false] }
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false}
set names [split [string trim [read [open $::env(PICTURE_NETS)]]]]
foreach name $names {
    set net [$block findNet $name]
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    set area [list [expr {$x0 / $dbu - 3.0}] [expr {$y0 / $dbu - 3.0}] [expr {$x1 / $dbu + 3.0}] [expr {$y1 / $dbu + 3.0}]]
    save_image -area $area -resolution 0.02 {*}$options $::env(PICTURE_DIR)/${name}_$::env(PICTURE_NAME).png
}
