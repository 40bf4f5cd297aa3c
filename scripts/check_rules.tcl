# Measures the manufacturability rules on a routed DEF: DEF=... openroad -exit -no_init scripts/check_rules.tcl
source flow/settings.tcl
source flow/util.tcl
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
    puts "check_rules: cannot run, no readable DEF given (DEF=[expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}])"
    exit 2
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc box_um {box} { lassign $box x1 y1 x2 y2; return "([um $x1] [um $y1]) ([um $x2] [um $y2])" }
proc verdict {name count detail problems} {
    global failures
    if {$count == 0 && [llength $problems] == 0} {
        puts "PASS $name 0 $detail"
        return
    }
    incr failures
    puts "FAIL $name $count $detail"
    set shown [expr {[info exists ::env(LIST_LIMIT)] ? $::env(LIST_LIMIT) : 10}]
    foreach problem [lrange $problems 0 $shown-1] { puts "     $problem" }
    if {[llength $problems] > $shown} { puts "     and [expr {[llength $problems] - $shown}] more" }
}

# Routed shapes
set layer_names {}
foreach layer [$tech getLayers] { dict set layer_names $layer [$layer getName] }
set via_shapes {}
# Metal boxes of a via, as {layer x1 y1 x2 y2} around its origin, and its two metal layers
proc via_geometry {via} {
    global via_shapes layer_names
    if {[dict exists $via_shapes $via]} { return [dict get $via_shapes $via] }
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [dict get $layer_names $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set entry [list $boxes [$via getBottomLayer] [$via getTopLayer]]
    dict set via_shapes $via $entry
    return $entry
}

# Half the width of a wire on a layer, under the path's non-default rule if it has one
proc half_width {layer rule} {
    if {$rule ne ""} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} { return [expr {[$layer_rule getWidth] / 2}] }
    }
    return [expr {[$layer getWidth] / 2}]
}

# Every metal shape of a net's wire as {layer x1 y1 x2 y2 kind}: path segments, via pads and patches
# Patches are found in the wire's own words, where opcode 14 is a rectangle whose four offsets
# start at the opcode's word, because the decoder hands them out only through reference arguments.
set decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
    global layer_names decoder
    set shapes {}
    set rects {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} { lappend rects $index }
    }
    $decoder begin $wire
    set layer ""
    set rule ""
    set x ""
    set virtual 0
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                # Path, junction, short and virtual wire all restart from the point that follows
                set layer [$decoder getLayer]
                set rule ""
                set half [half_width $layer $rule]
                set x ""
                set virtual [expr {$opcode == 3}]
            }
            4 - 5 {
                if {$opcode == 4} {
                    lassign [$decoder getPoint] next_x next_y
                    set extension $half
                } else {
                    lassign [$decoder getPoint_ext] next_x next_y extension
                }
                if {$x ne "" && !$virtual && ($next_x != $x || $next_y != $y)} {
                    lappend shapes [list [dict get $layer_names $layer] \
                        [expr {min($x, $next_x) - ($x == $next_x ? $half : $extension)}] \
                        [expr {min($y, $next_y) - ($y == $next_y ? $half : $extension)}] \
                        [expr {max($x, $next_x) + ($x == $next_x ? $half : $extension)}] \
                        [expr {max($y, $next_y) + ($y == $next_y ? $half : $extension)}] segment]
                }
                set x $next_x
                set y $next_y
                set virtual 0
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign [via_geometry $via] boxes bottom top
                foreach box $boxes {
                    lassign $box name x1 y1 x2 y2
                    lappend shapes [list $name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] via]
                }
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
                set half [half_width $layer $rule]
            }
            8 {
                set rects [lassign $rects index]
                lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] x1 y1 x2 y2
                lappend shapes [list [dict get $layer_names $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] patch]
            }
            11 {
                set layer_rule [$decoder getRule]
                if {$layer_rule ne "NULL"} {
                    set rule [$layer_rule getNonDefaultRule]
                    if {$rule eq "NULL"} { set rule "" }
                    set half [half_width $layer $rule]
                }
            }
            12 break
        }
    }
    return $shapes
}

set routed_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed_nets }
}
set routed [expr {$routed_nets > 0}]

# Clock trunks on Metal4 and Metal5 only
# Tree cells pass the clock on. Any other load ends the tree, and a net with such a load is a leaf.
set tree_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_slgcp_*}
set clock_ports {clk pix_clk}
set pin_access 2.0
lassign [split $clock_layers -] lowest highest
set allowed {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $lowest} { set inside 1 }
    if {$inside} { lappend allowed [$layer getName] }
    if {[$layer getName] eq $highest} { set inside 0 }
}

set problems {}
set trunks {}
set leaves {}
set sinks 0
set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "cannot run: no net on port $port"
        continue
    }
    lappend queue [$bterm getNet]
}
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set tree 0
        foreach pattern $tree_masters {
            if {[string match $pattern $master]} { set tree 1 }
        }
        if {[string match sg13g2_slgcp_* $master] && $pin ne "CLK"} { set tree 0 }
        if {!$tree} {
            set leaf 1
            incr sinks
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    if {$leaf} { lappend leaves $net } else { lappend trunks $net }
}
if {[llength $trunks] + [llength $leaves] == 0 && [llength $problems] == 0} { lappend problems "cannot run: no clock net found" }

# A piece on another layer is pin access when it is no longer than the allowance and lies within
# the allowance of a pin shape of its own net. Longer pieces beside a wide pin still count.
set allowance [expr {round($pin_access * $dbu)}]
set access_pieces 0
set access_length 0
set access_longest 0
set access_example "none"
set off_layer 0
set pieces {}
set layer_counts {}
set layer_lengths {}
set bad_nets {}
set unrouted 0
set trunk_length 0
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {$routed} {
            incr unrouted
            lappend problems "trunk net [$net getName] has no routed wire"
        }
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        foreach shape [$iterm getGeometries] {
            set rect [lindex $shape 1]
            lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
    foreach shape [wire_shapes $wire] {
        lassign $shape layer x1 y1 x2 y2 kind
        set size [expr {max($x2 - $x1, $y2 - $y1)}]
        if {$kind eq "segment"} { set trunk_length [expr {$trunk_length + $size}] }
        if {$layer in $allowed} continue
        set near 0
        foreach pin [expr {$size <= $allowance ? $pins : {}}] {
            lassign $pin px1 py1 px2 py2
            if {$x1 >= $px1 - $allowance && $y1 >= $py1 - $allowance && $x2 <= $px2 + $allowance && $y2 <= $py2 + $allowance} {
                set near 1
                break
            }
        }
        if {$near} {
            incr access_pieces
            set access_length [expr {$access_length + $size}]
            if {$size > $access_longest} {
                set access_longest $size
                set access_example "[$net getName] $layer $kind [box_um [list $x1 $y1 $x2 $y2]]"
            }
        } else {
            incr off_layer
            dict incr layer_counts $layer
            dict incr layer_lengths $layer $size
            dict set bad_nets [$net getName] 1
            lappend pieces [list $size "[$net getName]: $layer $kind [box_um [list $x1 $y1 $x2 $y2]], [um $size] um"]
        }
    }
}
# Longest pieces first, after a sum by layer
if {[llength $pieces]} {
    lappend problems "[dict size $bad_nets] trunk nets, by layer: [join [lmap {layer count} $layer_counts { string cat "$layer $count pieces [um [dict get $layer_lengths $layer]] um" }] {, }]"
}
foreach piece [lsort -real -decreasing -index 0 $pieces] { lappend problems [lindex $piece 1] }
if {!$routed} { set problems [linsert $problems 0 "cannot run: no net in the DEF has a routed wire"] }
verdict clock_trunk_layers $off_layer \
    "([llength $trunks] trunk and [llength $leaves] leaf nets, $sinks sinks, [um $trunk_length] um of trunk; $access_pieces pin-access pieces off $clock_layers, each at most $pin_access um long and within $pin_access um of a pin of its net, [um $access_length] um in all, allowed, the longest [um $access_longest] um: $access_example)" \
    $problems

# Pin-access padding, fill and decap cells aside
set exempt_types {CORE_SPACER CORE_WELLTAP}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap_needed [expr {$padding_sites * $site_width}]
set rows {}
set exempt {}
set padded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in $exempt_types} {
        dict incr exempt [$master getName]
        continue
    }
    set box [$inst getBBox]
    set wide [expr {[signal_pin_count $master] >= $padded_min_pins}]
    incr padded $wide
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $wide [$inst getName] [$master getName]]
}
set problems {}
dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set index 0} {$index < [llength $row] - 1} {incr index} {
        lassign [lindex $row $index] - left_end left_padded left_name left_master
        lassign [lindex $row $index+1] right_start - right_padded right_name right_master
        if {!$left_padded && !$right_padded} continue
        set gap [expr {$right_start - $left_end}]
        if {$gap < $gap_needed} {
            lappend problems "$left_name ($left_master) and $right_name ($right_master) [um $gap] um apart at x [um $left_end], y [um $y]"
        }
    }
}
set exempt_text [expr {[dict size $exempt] ? [join [lmap {name count} $exempt { string cat "$name $count" }] ", "] : "none placed"}]
verdict padding [llength $problems] \
    "($padded cells with $padded_min_pins or more signal pins need $padding_sites free site each side; exempt $exempt_types masters: $exempt_text)" \
    $problems

# Reserved Metal4 tracks
# A track counts as the strip of the layer's own width around it, and a shape that only touches it is clear.
set reserved [$tech findLayer $reserved_layer]
set half [expr {[$reserved getWidth] / 2}]
set tracks [[$block findTrackGrid $reserved] getGridX]
set origin [lindex $tracks 0]
set period [expr {$reserved_every * ([lindex $tracks 1] - $origin)}]
set last_track [expr {([llength $tracks] - 1) / $reserved_every}]
set problems {}
for {set index 1} {$index < [llength $tracks]} {incr index} {
    if {[lindex $tracks $index] - [lindex $tracks $index-1] != $period / $reserved_every} {
        lappend problems "cannot run: the $reserved_layer track grid is not evenly spaced"
        break
    }
}

# The macros' own Metal4, pins and obstructions in their placed orientation
set macro_boxes {}
set macro_own {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set transform [$inst getTransform]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
    }
    set own {}
    foreach shape $shapes {
        if {[$shape getTechLayer] ne $reserved} continue
        set corners {}
        foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
            set point [odb::new_Point $x $y]
            $transform apply $point
            lappend corners [$point getX] [$point getY]
        }
        lassign $corners ax ay bx by
        lappend own [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
    }
    lappend macro_own $own
}

# Reserved tracks that a macro's own Metal4 leaves free over its whole height, as {macro,track}
set free_tracks {}
set free_count 0
set macro 0
foreach box $macro_boxes own $macro_own {
    lassign $box mx1 - mx2
    set first [expr {max(0, ($mx1 - $half - $origin) / $period + 1)}]
    set last [expr {min($last_track, ($mx2 + $half - $origin + $period - 1) / $period - 1)}]
    for {set track $first} {$track <= $last} {incr track} {
        set x [expr {$origin + $track * $period}]
        set free 1
        foreach shape $own {
            lassign $shape x1 - x2
            if {$x + $half > $x1 && $x - $half < $x2} { set free 0; break }
        }
        if {$free} {
            dict set free_tracks $macro,$track 1
            incr free_count
        }
    }
    incr macro
}

# Where a shape overlaps a reserved track: "" when it does not, "logic" when any overlap lies
# outside the macro footprints, else "free" when one lies on a track its macro leaves free, else "macro"
proc reserved_overlap {x1 y1 x2 y2} {
    global origin period half last_track macro_boxes free_tracks
    set first [expr {max(0, ($x1 - $half - $origin) / $period + 1)}]
    set last [expr {min($last_track, ($x2 + $half - $origin + $period - 1) / $period - 1)}]
    set where ""
    for {set track $first} {$track <= $last} {incr track} {
        set x [expr {$origin + $track * $period}]
        if {$x1 >= $x + $half || $x2 <= $x - $half} continue
        set strip_x1 [expr {max($x1, $x - $half)}]
        set strip_x2 [expr {min($x2, $x + $half)}]
        set inside ""
        set macro 0
        foreach box $macro_boxes {
            lassign $box mx1 my1 mx2 my2
            if {$strip_x1 >= $mx1 && $strip_x2 <= $mx2 && $y1 >= $my1 && $y2 <= $my2} { set inside $macro; break }
            incr macro
        }
        if {$inside eq ""} { return logic }
        if {[dict exists $free_tracks $inside,$track]} {
            set where free
        } elseif {$where eq ""} {
            set where macro
        }
    }
    return $where
}

set counts [dict create logic 0 free 0 macro 0 macro_own 0]
set metal4_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            lassign $shape layer x1 y1 x2 y2 kind
            if {$layer ne $reserved_layer} continue
            incr metal4_shapes
            set where [reserved_overlap $x1 $y1 $x2 $y2]
            if {$where eq ""} continue
            dict incr counts $where
            if {$where in {logic free}} { lappend problems "[$net getName]: $kind [box_um [list $x1 $y1 $x2 $y2]][expr {$where eq "free" ? " over a macro" : ""}]" }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                set pieces [lmap part [lindex [via_geometry $via] 0] {
                    lassign $part layer x1 y1 x2 y2
                    list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] "special via"
                }]
            } else {
                set pieces [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "special wire"]]
            }
            foreach piece $pieces {
                lassign $piece layer x1 y1 x2 y2 kind
                if {$layer ne $reserved_layer} continue
                incr metal4_shapes
                set where [reserved_overlap $x1 $y1 $x2 $y2]
                if {$where eq ""} continue
                dict incr counts $where
                if {$where in {logic free}} { lappend problems "[$net getName]: $kind [box_um [list $x1 $y1 $x2 $y2]][expr {$where eq "free" ? " over a macro" : ""}]" }
            }
        }
    }
}

# The macros' own pins and obstructions, which the rule does not count
foreach own $macro_own {
    foreach box $own {
        if {[reserved_overlap {*}$box] ne ""} { dict incr counts macro_own }
    }
}
if {!$routed} { set problems [linsert $problems 0 "cannot run: no net in the DEF has a routed wire"] }
verdict reserved_tracks [expr {[dict get $counts logic] + [dict get $counts free]}] \
    "(in the logic area [dict get $counts logic] and over macros on free tracks [dict get $counts free], of $metal4_shapes routed $reserved_layer shapes on [expr {$last_track + 1}] reserved tracks, $free_count crossings of a macro that its own $reserved_layer leaves free; inside macro footprints on tracks the macro covers [dict get $counts macro] routed shapes and [dict get $counts macro_own] of the macros' own pin and obstruction shapes, not counted)" \
    $problems

if {$failures} {
    puts "check_rules: $failures rule(s) failed"
    exit 1
}
puts "check_rules: all rules met"
