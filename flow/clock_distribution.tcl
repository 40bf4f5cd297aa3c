# Core clock distribution from the trunk's end to the tap regions, and the row gates copied into
# the regions of their registers. The tree builder then works only below the tap nets.
set core [$block getCoreArea]
set trunk_end [$block findNet $trunk_net]

# Tap grid
set columns 1
set rows 1
foreach split $distribution_splits {
    if {[string first x $split] >= 0} { set columns [expr {$columns * 2}] }
    if {[string first y $split] >= 0} { set rows [expr {$rows * 2}] }
}
set tap_width [expr {double([$core dx]) / $columns}]
set tap_height [expr {double([$core dy]) / $rows}]

proc tap_of {x y} {
    global core columns rows tap_width tap_height
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tap_width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tap_height)))}]
    return [list $column $row]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

# Sinks on the trunk's end, by tap
set tap_sinks [dict create]
set gate_sinks [dict create]
set gates {}
foreach iterm [$trunk_end getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
        lappend gates $inst
    } elseif {[string match sg13g2_*df* $master]} {
        dict lappend tap_sinks [tap_of {*}[pin_location $iterm]] $iterm
    } elseif {![string match clk_trunk_buffer_* [$inst getName]]} {
        error "unexpected sink [$inst getName] ($master) on $trunk_net"
    }
}

# Row gates: one copy for each group of at most gate_group_size registers of a gate within one tap,
# placed at their centre, so that no copy needs a tree of its own. The original gate serves the
# first group, so its name stays in the netlist.
proc halve_until {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set points [lmap iterm $loads { list $iterm {*}[pin_location $iterm] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve_until [lrange $sorted 0 $half-1] $size] [halve_until [lrange $sorted $half end] $size]]
}

set copies 0
set gate_buffers 0
set gate_buffer_master [[ord::get_db] findMaster $gate_buffer]
foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set by_tap [dict create]
    foreach iterm [$gate_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        dict lappend by_tap [tap_of {*}[pin_location $iterm]] $iterm
    }
    [$gate findITerm CLK] disconnect
    set first 1
    dict for {tap loads} $by_tap {
        set part 0
        foreach group [halve_until $loads $gate_group_size] {
            if {$first} {
                set copy $gate
                set net $gate_net
                set first 0
            } else {
                set suffix "copy_[join $tap _]_$part"
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
                set net [odb::dbNet_create $block "[$gate_net getName]_$suffix"]
                $net setSigType CLOCK
                foreach pin {GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
                [$copy findITerm GCLK] connect $net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [pin_location $iterm] x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            dict lappend gate_sinks $tap [$copy findITerm CLK]

            # The kit's only clock gate cell is weak: behind it, a buffer drives a group of more than
            # one register, or the edge at the registers is slower than the 150 ps that sign-off allows
            if {[llength $group] > 1} {
                set buffer [odb::dbInst_create $block $gate_buffer_master "[$copy getName]_buffer"]
                set buffered [odb::dbNet_create $block "[$net getName]_buffered"]
                $buffered setSigType CLOCK
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $buffered
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $buffered
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                incr gate_buffers
            }
            incr part
        }
    }
}

# A point outside every macro and its halo: the nearest of the exits across the macros' edges
set macro_boxes {}
set keep_out [expr {round(($halo_other + 5) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}
proc inside_macro {x y} {
    global macro_boxes core
    if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} { return 1 }
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return 1 }
    }
    return 0
}
proc clear_of_macros {x y} {
    global macro_boxes
    if {![inside_macro $x $y]} { return [list $x $y] }
    set best {}
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        foreach candidate [list [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2] \
            [list $x1 $y1] [list $x1 $y2] [list $x2 $y1] [list $x2 $y2]] {
            lassign $candidate cx cy
            if {[inside_macro $cx $cy]} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
        }
    }
    if {$best eq ""} { error "no place clear of the macros near $x $y" }
    return [lrange $best 1 2]
}

# Distribution: each level cuts every region in x, in y or in both, and puts a buffer at the middle
# of every part that holds sinks. The last level's buffers are the taps, at their sinks' centre.
proc split_region {region split} {
    lassign $region x1 y1 x2 y2
    set xs [list $x1 $x2]
    set ys [list $y1 $y2]
    if {[string first x $split] >= 0} { set xs [list $x1 [expr {($x1 + $x2) / 2}] $x2] }
    if {[string first y $split] >= 0} { set ys [list $y1 [expr {($y1 + $y2) / 2}] $y2] }
    set parts {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            lappend parts [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
        }
    }
    return $parts
}

proc sinks_in {region} {
    global tap_sinks gate_sinks
    lassign $region x1 y1 x2 y2
    lassign [tap_of [expr {$x1 + 1}] [expr {$y1 + 1}]] c1 r1
    lassign [tap_of [expr {$x2 - 1}] [expr {$y2 - 1}]] c2 r2
    set found {}
    for {set c $c1} {$c <= $c2} {incr c} {
        for {set r $r1} {$r <= $r2} {incr r} {
            if {[dict exists $tap_sinks [list $c $r]] || [dict exists $gate_sinks [list $c $r]]} { lappend found [list $c $r] }
        }
    }
    return $found
}

proc centre_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

proc add_buffer {name parent x y} {
    global block distribution_master distribution_cells
    set buffer [odb::dbInst_create $block $distribution_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend distribution_cells $name
    return $net
}

proc hang {iterms net} {
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
}

# Distribution: each level cuts every region in x, in y or in both, with a buffer at the middle of
# every part that holds sinks, or at its sinks' centre where the middle falls on a macro. In each
# region of the last level one tap drives the registers and another the row gate copies, so that the
# gates' delay does not set the depth of the registers' tree.
set distribution_master [[ord::get_db] findMaster $distribution_buffer]
set regions [list [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $trunk_end]]
set distribution_cells {}
set distribution_nets [list $trunk_net]
set tap_nets {}
set last_level [expr {[llength $distribution_splits] - 1}]
set level 0
foreach split $distribution_splits {
    set next {}
    foreach entry $regions {
        lassign $entry region parent
        foreach part [split_region $region $split] {
            set taps [sinks_in $part]
            if {![llength $taps]} continue
            lassign $part x1 y1 x2 y2
            set name [format "clk_dist_%d_%d_%d" $level [expr {$x1 / 1000}] [expr {$y1 / 1000}]]
            if {$level == $last_level} {
                set tap [lindex $taps 0]
                foreach {kind sinks} [list reg $tap_sinks gate $gate_sinks] {
                    if {![dict exists $sinks $tap]} continue
                    set loads [dict get $sinks $tap]
                    set net [add_buffer ${name}_$kind $parent {*}[clear_of_macros {*}[centre_of $loads]]]
                    hang $loads $net
                    lappend tap_nets [$net getName]
                }
                continue
            }
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            if {[inside_macro $x $y]} {
                set loads {}
                foreach tap $taps {
                    foreach sinks [list $tap_sinks $gate_sinks] {
                        if {[dict exists $sinks $tap]} { lappend loads {*}[dict get $sinks $tap] }
                    }
                }
                lassign [clear_of_macros {*}[centre_of $loads]] x y
            }
            set net [add_buffer $name $parent $x $y]
            lappend distribution_nets [$net getName]
            lappend next [list $part $net]
        }
    }
    set regions $next
    incr level
}
foreach iterm [$trunk_end getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![string match clk_dist_* [$inst getName]]} { error "[$inst getName] left on the trunk's end" }
}

set wanted [dict create]
foreach name $distribution_cells { dict set wanted $name [[$block findInst $name] getLocation] }
detailed_placement
foreach name $distribution_cells {
    set inst [$block findInst $name]
    lassign [dict get $wanted $name] x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    if {$moved > 20} { puts [format "distribution buffer %s moved %.1f um in legalisation" $name $moved] }
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells clk_dist_*]
puts [format "clock distribution: %d buffers, %d tap nets in regions of %.1f x %.1f um, %d gate copies for %d row gates, %d buffers behind gates" \
    [llength $distribution_cells] [llength $tap_nets] [expr {$tap_width / $dbu}] [expr {$tap_height / $dbu}] \
    $copies [llength $gates] $gate_buffers]
