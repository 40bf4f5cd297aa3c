# Core clock trunk: from the pin at the southwest corner along the south corridor to the centre
# column, then up a spine to the middle of the core, where the tree builder takes over.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Centre column between the west and east macro columns
set west_edge [$core xMin]
set east_edge [$core xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $middle} { set west_edge [expr {max($west_edge, [$box xMax])}] }
    if {[$box xMin] > $middle} { set east_edge [expr {min($east_edge, [$box xMin])}] }
}
set spine_x [expr {($west_edge + $east_edge) / 2}]
set corridor_y [expr {[$core yMin] + round($south_corridor / 2 * $dbu)}]
set spine_top [expr {([$core yMin] + [$core yMax]) / 2}]

# Trunk points, one buffer every trunk_step along the corridor and up the spine
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set step [expr {round($trunk_step * $dbu)}]
set points {}
for {set x [expr {[$pin_box xMin] + round(20 * $dbu)}]} {$x < $spine_x} {incr x $step} {
    lappend points $x $corridor_y
}
for {set y $corridor_y} {$y < $spine_top} {incr y $step} {
    lappend points $spine_x $y
}
# A last buffer close below the middle would add a stage and no reach
if {$spine_top - [lindex $points end] > $step / 2} { lappend points $spine_x $spine_top }

# Each buffer goes in behind the last, so the chain ends on the net that feeds every sink
set trunk_net clk
set index 0
foreach {x y} $points {
    set buffer [insert_buffer -net $trunk_net -buffer_cell $trunk_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_trunk_buffer_$index -net_name clk_trunk_$index]
    set trunk_net [[[$block findInst [get_name $buffer]] findITerm X] getNet]
    incr index
}
set trunk_net [$trunk_net getName]
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_trunk_buffer_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
set_dont_touch [get_cells clk_trunk_buffer_*]
puts [format "clock trunk: %d buffers, corridor at y %.1f um, spine at x %.1f um up to y %.1f um" \
    $index [expr {$corridor_y / double($dbu)}] [expr {$spine_x / double($dbu)}] [expr {$spine_top / double($dbu)}]]
