# Manufacturability rules from the kit's technology LEF

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# Pin-access padding for cells with many signal pins
set padded_masters {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ne "CORE"} continue
        if {[signal_pin_count $master] >= $padded_min_pins} {
            lappend padded_masters [$master getName]
        }
    }
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# Feed-through tracks for the chip: every fourth Metal4 track
# Over a macro a track is cut where the macro's own Metal4 (pins and obstructions) crosses it, since
# a blockage over its supply pins would stop the grid's vias there. Where the macro leaves a track
# free over its whole height, the blockage runs on over it, so the block's wires stay off that track.
proc own_spans {inst layer} {
    set transform [$inst getTransform]
    set boxes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    set spans {}
    foreach box $boxes {
        if {[$box getTechLayer] ne $layer} continue
        set xs {}
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            set point [odb::new_Point $x $y]
            $transform apply $point
            lappend xs [$point getX]
        }
        lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($x2, [lindex $merged end 1])}]
        } else {
            lappend merged $span
        }
    }
    return $merged
}

set reserved [$tech findLayer $reserved_layer]
set existing [llength [lmap obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] ne $reserved_layer} continue
    set obstruction
}]]
if {$existing == 0} {
    set half [expr {[$reserved getWidth] / 2}]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [own_spans $inst $reserved]]
    }
    set tracks [[$block findTrackGrid $reserved] getGridX]
    set count 0
    set over_macros 0
    for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
        set x [lindex $tracks $index]
        set cuts {}
        foreach macro $macros {
            lassign $macro x1 y1 x2 y2 spans
            if {$x + $half <= $x1 || $x - $half >= $x2} continue
            set covered 0
            foreach span $spans {
                lassign $span span_x1 span_x2
                if {$x + $half > $span_x1 && $x - $half < $span_x2} { set covered 1; break }
            }
            if {$covered} {
                lappend cuts [list $y1 $y2]
            } else {
                incr over_macros
            }
        }
        set start [$die yMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut y1 y2
            if {$y1 > $start} {
                odb::dbObstruction_create $block $reserved [expr {$x - $half}] $start [expr {$x + $half}] $y1
                incr count
            }
            set start [expr {max($start, $y2)}]
        }
        if {$start < [$die yMax]} {
            odb::dbObstruction_create $block $reserved [expr {$x - $half}] $start [expr {$x + $half}] [$die yMax]
            incr count
        }
    }
    puts "reserved $reserved_layer tracks: $count blockages at every ${reserved_every}th track, carried across macros on $over_macros tracks they leave free"
}

# Clock trunks above the leaves
set_routing_layers -signal $signal_layers -clock $clock_layers
