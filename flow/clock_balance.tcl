# Clock balance at global route: trees below the taps that end early get a chain of buffers ahead of
# their tap. The row gate taps reach their registers through a deeper tree and a gate, so without
# this the register taps would end up to 0.9 ns before them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tree_sink_pins {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {![[$inst getMaster] isBlock]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Earliest and latest register of each tap
set taps {}
set latest 0
foreach inst [$block getInsts] {
    if {![regexp {^clk_dist_.*_(reg|gate)$} [$inst getName]]} continue
    set arrivals {}
    foreach pin [tree_sink_pins [[$inst findITerm X] getNet]] {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {[string is double -strict $arrival]} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} continue
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    set latest [expr {max($latest, $late)}]
    lappend taps [list $inst $early $late]
}
set floor [expr {$latest - $clock_balance_window}]

# Pad chains, one buffer for each pad_delay that a tree's earliest register lies under the floor,
# but never so many that its latest register passes the latest of all. The SRAM clock pins are left
# out of the count, so that they keep their lead over the registers of their tree.
set pad_master [[ord::get_db] findMaster $clock_pad_buffer]
set pads 0
set padded 0
foreach entry $taps {
    lassign $entry tap early late
    set count [expr {min(round(($floor - $early) / $clock_pad_delay), int(($latest - $late) / $clock_pad_delay))}]
    if {$count <= 0} continue
    set input [$tap findITerm A]
    set parent [$input getNet]
    lassign [$tap getLocation] x y
    unset_dont_touch [get_cells [$tap getName]]
    $input disconnect
    for {set index 0} {$index < $count} {incr index} {
        set name "[$tap getName]_pad_$index"
        set pad [odb::dbInst_create $block $pad_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$pad findITerm A] connect $parent
        [$pad findITerm X] connect $net
        $pad setLocation $x [expr {$y - ($index + 1) * round(4 * $dbu)}]
        $pad setPlacementStatus PLACED
        set parent $net
        incr pads
    }
    $input connect $parent
    set_dont_touch [get_cells [$tap getName]]
    incr padded
}
detailed_placement
if {$pads} { set_dont_touch [get_cells *_pad_*] }
puts [format "clock balance: latest register %.3f ns, floor %.3f ns, %d of %d taps padded with %d buffers" \
    $latest $floor $padded [llength $taps] $pads]
