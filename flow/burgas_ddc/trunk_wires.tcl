proc um {value} { format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}] }

# trunk nets, as the clock tree stage gave them the trunk rule: clock nets that reach no flop
proc trunk_nets {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} { set trunk 0 }
        }
        if {$trunk} { lappend trunks $net }
    }
    return $trunks
}

proc terminal_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    return $boxes
}

proc near_terminal {shape boxes} {
    set pin_reach [expr {2 * [[ord::get_db_block] getDefUnits]}]
    foreach box $boxes {
        if {[$shape xMin] >= [$box xMin] - $pin_reach && [$shape xMax] <= [$box xMax] + $pin_reach
            && [$shape yMin] >= [$box yMin] - $pin_reach && [$shape yMax] <= [$box yMax] + $pin_reach} {
            return 1
        }
    }
    return 0
}

# pieces below Metal4 beyond the pins' access, which widening cannot mend
proc low_pieces {net} {
    set boxes [terminal_boxes $net]
    set pieces {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$iterator isPatch]} continue
        set layer [$shape getTechLayer]
        if {[$layer getName] in {Metal4 Metal5}} continue
        if {[near_terminal $shape $boxes]} continue
        lappend pieces [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $pieces
}

# A trunk that the router took below Metal4 away from its pins is routed again alone, a few rounds: a jog of
# 1 um on Metal3 3.6 um from a leaf buffer's pin failed the trunk check of the clock check (run top-53).
proc reroute_low_trunks {stage rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        set low {}
        foreach net [trunk_nets] {
            if {[llength [low_pieces $net]]} { lappend low [$net getName] }
        }
        puts "$stage: round $round, [llength $low] trunks below Metal4 beyond their pins: [join $low {, }]"
        if {[llength $low] == 0} return
        global_route -start_incremental
        foreach name $low { odb::dbWire_destroy [[$block findNet $name] getWire] }
        global_route -end_incremental
        detailed_route -droute_end_iter 64
    }
}

# pieces on Metal4 and Metal5 below twice the layer's width and beyond the pins' access
proc narrow_pieces {net} {
    set boxes [terminal_boxes $net]
    set pieces {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$iterator isPatch]} continue
        set layer [$shape getTechLayer]
        if {[$layer getName] ni {Metal4 Metal5}} continue
        if {[near_terminal $shape $boxes]} continue
        if {min([$shape getDX], [$shape getDY]) >= 2 * [$layer getWidth]} continue
        lappend pieces [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $pieces
}

# the wire as paths: layer, rule, then points, vias and rectangles in order
proc decode_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            if {[llength $path]} { lappend paths $path }
            set path [dict create layer [$decoder getLayer] rule NULL items {}]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            dict set path rule [$decoder getRule]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            dict lappend path items [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            dict lappend path items [list point_ext {*}[$decoder getPoint_ext]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            dict lappend path items [list via [$decoder getTechVia]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            dict lappend path items [list rect {*}[$decoder getRect]]
        } elseif {$op == $odb::dbWireDecoder_ITERM || $op == $odb::dbWireDecoder_BTERM} {
        } else {
            error "[[$wire getNet] getName]: wire operation $op is not handled"
        }
    }
    if {[llength $path]} { lappend paths $path }
    return $paths
}

proc encode_path {encoder path} {
    set rule [dict get $path rule]
    if {$rule eq "NULL"} {
        $encoder newPath [dict get $path layer] ROUTED
    } else {
        $encoder newPath [dict get $path layer] ROUTED $rule
    }
    foreach item [dict get $path items] {
        switch [lindex $item 0] {
            point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
            point_ext { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
            via { $encoder addTechVia [lindex $item 1] }
            rect { $encoder addRect {*}[lrange $item 1 4] }
        }
    }
}

# Metal4 shapes of every other net, of the supply nets and of the cells and blocks in a window. A via counts
# by its whole outline, which holds its Metal4 enclosure.
proc metal4_obstacles {own window} {
    lassign $window x0 y0 x1 y1
    set obstacles {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        if {$net eq $own} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {[[$via getTopLayer] getName] ne "Metal4" && [[$via getBottomLayer] getName] ne "Metal4"} continue
                } elseif {[[$shape getTechLayer] getName] ne "Metal4"} continue
                lappend obstacles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL" || $via eq ""} { set via [[$box getBlockVia] getTechVia] }
                    if {$via eq "NULL" || $via eq ""} {
                        set layers [list [[[$box getBlockVia] getTopLayer] getName] [[[$box getBlockVia] getBottomLayer] getName]]
                    } else {
                        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
                    }
                    if {"Metal4" ni $layers} continue
                } elseif {[[$box getTechLayer] getName] ne "Metal4"} continue
                lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set outline [$inst getBBox]
        if {[$outline xMax] < $x0 || [$outline xMin] > $x1 || [$outline yMax] < $y0 || [$outline yMin] > $y1} continue
        set transform [$inst getTransform]
        set master [$inst getMaster]
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne "Metal4"} continue
            set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
            $transform apply $rect
            lappend obstacles [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $own} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal4"} continue
                    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    $transform apply $rect
                    lappend obstacles [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
    }
    return $obstacles
}

# a piece of the new wire keeps the layer's wide spacing to every obstacle but those of the owner given,
# which is the block whose pin the last piece enters
proc piece_clear {piece obstacles spacing {ignored {}}} {
    lassign $piece x0 y0 x1 y1
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1 owner
        if {$owner eq $ignored} continue
        if {$x0 < $ox1 + $spacing && $x1 > $ox0 - $spacing && $y0 < $oy1 + $spacing && $y1 > $oy0 - $spacing} { return 0 }
    }
    return 1
}

# the outline of a wire between two points at the given width, with half a width past each end
proc piece_of {from to width} {
    set half [expr {$width / 2}]
    lassign $from xa ya
    lassign $to xb yb
    list [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]
}

# violations that the router's checker finds in a window, or on the whole die
proc rule_violations {report {window {}}} {
    if {[llength $window]} {
        drt::check_drc -output_file $report -box $window
    } else {
        drt::check_drc -output_file $report
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Each narrow net runs from a cell's via stack to a partition's Metal4 clock pin. Its Metal4 and Metal5 wire is
# drawn again on Metal4 alone at the trunk width, by the first route of three bends or fewer that keeps the wide
# spacing to every other Metal4 shape. Widened where the router left them, the Metal5 pieces would break spacing
# to the signal wires on the next tracks, and the last Metal4 piece, off the pin's middle, would short to the
# partition's blockage.
# the first route at the trunk width from a start above the pin: across, down, across to the pin's middle and
# down into the pin, clear of every other Metal4 shape by the wide spacing
proc trunk_route {net start target pin_box block_name} {
    set dbu [[ord::get_db_block] getDefUnits]
    set spacing [expr {round(0.24 * $dbu)}]
    set step [expr {round(0.06 * $dbu)}]
    set reach [expr {round(5.0 * $dbu)}]
    set width [expr {2 * [[[ord::get_db_tech] findLayer Metal4] getWidth]}]
    lassign $start start_x start_y
    lassign $target target_x target_y
    set window [list [expr {min($start_x, $target_x) - 2 * $reach}] [expr {$target_y - $reach}] \
                    [expr {max($start_x, $target_x) + 2 * $reach}] [expr {$start_y + $reach}]]
    set obstacles [metal4_obstacles $net $window]
    set columns {}
    for {set offset 0} {$offset <= $reach} {incr offset $step} {
        foreach column [lsort -unique [list [expr {$start_x - $offset}] [expr {$start_x + $offset}]]] {
            set detour [expr {abs($column - $start_x) + abs($column - $target_x) - abs($start_x - $target_x)}]
            lappend columns [list $detour $offset $column]
        }
    }
    set columns [lsort -integer -index 1 $columns]
    set columns [lsort -integer -index 0 $columns]
    set lowest [expr {[$pin_box yMax] + $spacing + $width / 2}]
    set route {}
    foreach entry $columns {
        set column [lindex $entry 2]
        set first [piece_of $start [list $column $start_y] $width]
        if {![piece_clear $first $obstacles $spacing]} continue
        for {set row [expr {$start_y - $step}]} {$row >= $lowest} {incr row -$step} {
            set down [piece_of [list $column $start_y] [list $column $row] $width]
            set across [piece_of [list $column $row] [list $target_x $row] $width]
            set last [piece_of [list $target_x $row] $target $width]
            if {[piece_clear $down $obstacles $spacing] && [piece_clear $across $obstacles $spacing]
                && [piece_clear $last $obstacles $spacing $block_name]} {
                set route [list $start [list $column $start_y] [list $column $row] [list $target_x $row] $target]
                break
            }
        }
        if {[llength $route]} break
    }
    return $route

}

proc redraw_trunk {net} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set metal4 [[ord::get_db_tech] findLayer Metal4]
    set spacing [expr {round(0.24 * $dbu)}]
    set step [expr {round(0.06 * $dbu)}]
    set reach [expr {round(5.0 * $dbu)}]
    set width [expr {2 * [$metal4 getWidth]}]
    set name [$net getName]

    # the block's pin and the top of the cell's via stack
    set pin_iterm {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend pin_iterm $iterm }
    }
    if {[llength $pin_iterm] != 1 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        error "$name: not a net from one cell to one block pin"
    }
    set pin_box [$pin_iterm getBBox]
    set block_name [[$pin_iterm getInst] getName]
    set target [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {[$pin_box xMax] - [$pin_box xMin] < $width} { error "$name: the block's pin is narrower than the trunk" }
    set kept {}
    set landings {}
    foreach path [decode_paths [$net getWire]] {
        set layer_name [[dict get $path layer] getName]
        if {$layer_name in {Metal4 Metal5}} continue
        lappend kept $path
        set point {}
        foreach item [dict get $path items] {
            if {[lindex $item 0] in {point point_ext}} { set point [lrange $item 1 2] }
            if {[lindex $item 0] eq "via" && [[[lindex $item 1] getTopLayer] getName] eq "Metal4"} { lappend landings $point }
        }
    }
    if {[llength $landings] != 1} { error "$name: [llength $landings] vias reach Metal4, one expected" }
    set start [lindex $landings 0]
    lassign $start start_x start_y
    lassign $target target_x target_y
    if {$start_y <= [$pin_box yMax]} { error "$name: the pin is not below the via stack" }

    # the route: across from the via, down, across to the pin's middle and down into the pin. Where the via's
    # own Metal4 has no room for the trunk's width, the router's wide run is kept and the route starts where it
    # ends, with the narrow pieces at the cell's pin left as its access.
    set route [trunk_route $net $start $target $pin_box $block_name]
    if {[llength $route] == 0} {
        set driver_box {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $pin_iterm} { set driver_box [$iterm getBBox] }
        }
        set pin_reach [expr {2 * $dbu}]
        set kept {}
        set lowest_point {}
        foreach path [decode_paths [$net getWire]] {
            set points {}
            foreach item [dict get $path items] {
                if {[lindex $item 0] in {point point_ext}} { lappend points [lrange $item 1 2] }
            }
            set wide [expr {[dict get $path rule] ne "NULL"}]
            set at_driver 1
            foreach point $points {
                lassign $point x y
                if {$x < [$driver_box xMin] - $pin_reach || $x > [$driver_box xMax] + $pin_reach
                    || $y < [$driver_box yMin] - $pin_reach || $y > [$driver_box yMax] + $pin_reach} { set at_driver 0 }
            }
            set layer_name [[dict get $path layer] getName]
            if {$layer_name ni {Metal4 Metal5} || $wide || $at_driver} { lappend kept $path }
            if {$layer_name eq "Metal4" && $wide} {
                foreach point $points {
                    if {[llength $lowest_point] == 0 || [lindex $point 1] < [lindex $lowest_point 1]} { set lowest_point $point }
                }
            }
        }
        if {[llength $lowest_point]} {
            set start $lowest_point
            set route [trunk_route $net $start $target $pin_box $block_name]
        }
    }
    if {[llength $route] == 0} { error "$name: no clear route at the trunk width to the pin" }

    # the net's wire written again: the cell's via stack as it was, then the new Metal4 route under the rule
    set points {}
    foreach point $route {
        if {[llength $points] == 0 || $point ne [lindex $points end]} { lappend points $point }
    }
    set rule [[$net getNonDefaultRule] getLayerRule $metal4]
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach path $kept { encode_path $encoder $path }
    $encoder newPath $metal4 ROUTED $rule
    foreach point $points { $encoder addPoint {*}$point }
    $encoder end
    return [list [um $width] [lmap point $points { format "(%s %s)" [um [lindex $point 0]] [um [lindex $point 1]] }]]
}

# every trunk net with a narrow piece drawn again
# A memory's clock pin is narrower than the trunk and lies inside the macro, so the router reaches it from
# the trunk by a via stack and leaves the last Metal4 or Metal5 run at the layer's own width, a little over the
# 2 um that the pin's access may take. The router also narrows runs of the trunks along the bank rows where the
# channel is crowded. Such runs are drawn again at the trunk width where they lie; the rule check on the whole
# die that follows decides whether they keep their spacing.
proc widen_into_pin {net} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { error "[$net getName]: no trunk rule" }
    set paths [decode_paths [$net getWire]]
    set boxes [terminal_boxes $net]
    set pin_reach [expr {2 * [[ord::get_db_block] getDefUnits]}]
    set widened 0
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach path $paths {
        set layer [dict get $path layer]

        # a run wholly within a pin's access stays as the router drew it
        set access 0
        foreach box $boxes {
            set inside 1
            foreach item [dict get $path items] {
                if {[lindex $item 0] ni {point point_ext}} continue
                lassign [lrange $item 1 2] x y
                if {$x < [$box xMin] - $pin_reach || $x > [$box xMax] + $pin_reach
                    || $y < [$box yMin] - $pin_reach || $y > [$box yMax] + $pin_reach} { set inside 0 }
            }
            if {$inside} { set access 1 }
        }
        if {[$layer getName] ni {Metal4 Metal5} || [dict get $path rule] ne "NULL" || $access} {
            encode_path $encoder $path
            continue
        }

        # a straight run that ends inside a pin's access is widened only up to the access, so that its end
        # keeps the room that the router gave it beside the via
        set items [dict get $path items]
        set split {}
        if {[llength $items] >= 2 && [lindex $items 0 0] eq "point" && [lindex $items 1 0] eq "point"} {
            lassign [lrange [lindex $items 0] 1 2] xa ya
            lassign [lrange [lindex $items 1] 1 2] xb yb
            foreach box $boxes {
                set x0 [expr {[$box xMin] - $pin_reach}]
                set x1 [expr {[$box xMax] + $pin_reach}]
                set y0 [expr {[$box yMin] - $pin_reach}]
                set y1 [expr {[$box yMax] + $pin_reach}]
                if {!($xb >= $x0 && $xb <= $x1 && $yb >= $y0 && $yb <= $y1)} continue
                set half [expr {[$layer getWidth] / 2}]
                if {$xa == $xb && $ya < $y0} { set split [list $xa [expr {$y0 + $half}]] }
                if {$xa == $xb && $ya > $y1} { set split [list $xa [expr {$y1 - $half}]] }
                if {$ya == $yb && $xa < $x0} { set split [list [expr {$x0 + $half}] $ya] }
                if {$ya == $yb && $xa > $x1} { set split [list [expr {$x1 - $half}] $ya] }
            }
        }
        if {[llength $split]} {
            encode_path $encoder [dict create layer $layer rule [$rule getLayerRule $layer] \
                                      items [list [lindex $items 0] [list point {*}$split]]]
            encode_path $encoder [dict create layer $layer rule NULL items [concat [list [list point {*}$split]] [lrange $items 1 end]]]
        } else {
            dict set path rule [$rule getLayerRule $layer]
            encode_path $encoder $path
        }
        incr widened
    }
    $encoder end
    return $widened
}

# whether a net runs from one cell to one block pin and nothing else
proc single_block_pin {net} {
    set blocks 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { incr blocks }
    }
    expr {$blocks == 1 && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}
}

# whether a net ends at one block pin narrower than the trunk
proc narrow_block_pin {net} {
    set width [expr {2 * [[[ord::get_db_tech] findLayer Metal4] getWidth]}]
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set box [$iterm getBBox]
        if {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) < $width} { return 1 }
    }
    return 0
}

proc redraw_trunks {stage} {
    set trunks [trunk_nets]
    puts "$stage: [llength $trunks] trunk nets"
    set redrawn {}
    foreach net $trunks {
        set pieces [narrow_pieces $net]
        if {[llength $pieces] == 0} continue
        foreach piece $pieces {
            lassign $piece layer x0 y0 x1 y1
            puts [format "%s: %s narrow %s %s %s to %s %s" $stage [$net getName] $layer [um $x0] [um $y0] [um $x1] [um $y1]]
        }
        if {[narrow_block_pin $net] || ![single_block_pin $net]} {
            puts "$stage: [$net getName] widened where it lies on [widen_into_pin $net] paths"
        } else {
            lassign [redraw_trunk $net] width points
            puts "$stage: [$net getName] drawn on Metal4 at $width um through [join $points { }]"
        }
        lappend redrawn [$net getName]
    }
    puts "$stage: [llength $redrawn] trunk nets drawn again ([join $redrawn {, }])"
    return $redrawn
}

proc check_trunks {stage} {
    set trunks [trunk_nets]
    if {[llength $trunks] == 0} { error "no trunk nets found" }
    set left 0
    foreach net $trunks {
        foreach piece [concat [narrow_pieces $net] [low_pieces $net]] {
            lassign $piece layer x0 y0 x1 y1
            puts [format "%s: still narrow %s %s %s %s to %s %s" $stage [$net getName] $layer [um $x0] [um $y0] [um $x1] [um $y1]]
            incr left
        }
    }
    puts "$stage: $left narrow pieces on [llength $trunks] trunk nets"
    if {$left} { error "$left narrow trunk pieces are left" }
}

# the router's rule check on the whole die
proc check_rules {stage report} {
    set violations [rule_violations $report]
    puts "$stage: $violations rule violations"
    if {$violations} { error "$violations rule violations on the routed die" }
}

# the nets that each violation of a rule report names
proc violation_nets {report} {
    set violations {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set nets {}
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.+)$} $source -> name]} { lappend nets $name }
        }
        lappend violations $nets
    }
    close $file
    return $violations
}

# Trunks drawn again at their width, then the rule check on the whole die. Where a widened run breaks spacing to
# a signal wire, the signal net is routed again around it; where it breaks spacing to a supply or another
# trunk, the trunk itself is routed again and drawn again. A few rounds, then the stage stops on what is left.
proc mend_trunks {stage report rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        reroute_low_trunks $stage 2
        redraw_trunks $stage
        check_trunks $stage
        set violations [rule_violations $report]
        puts "$stage: round $round, $violations rule violations"
        if {$violations == 0} return
        set trunks [lmap net [trunk_nets] { $net getName }]
        set again {}
        foreach nets [violation_nets $report] {
            set signals {}
            set own {}
            foreach name $nets {
                if {$name in {VDD VSS}} continue
                if {$name in $trunks} { lappend own $name } else { lappend signals $name }
            }
            lappend again {*}[expr {[llength $signals] ? $signals : $own}]
        }
        set again [lsort -unique $again]
        if {[llength $again] == 0} { error "$stage: $violations rule violations name no net to route again" }
        puts "$stage: routing again [llength $again] nets: [join $again {, }]"
        global_route -start_incremental
        foreach name $again {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        detailed_route -droute_end_iter 64
    }
    reroute_low_trunks $stage 2
    redraw_trunks $stage
    check_trunks $stage
    check_rules $stage $report
}
