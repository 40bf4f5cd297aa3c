# ECO on the final database: clock trunk pieces that the rule check found off Metal4 and Metal5
# are routed again, held to those layers. A piece that ends at a pin comes from the way the router
# reaches that pin, so the cell with that pin moves two sites, and its nets are routed again too.
# The moved cells are held while the legaliser makes room around them. Later rounds move them by
# one or three sites, since the way in depends on where the pin falls among the Metal4 tracks, and
# two rows up or down, to a row of the same orientation. A last round moves the cell whose pin a
# piece ends at along its row, until that pin lies under a free Metal4 track over the nearest other
# pin of the net.
set ::clock_tree_built 1
source flow/open_corners.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_step [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set out $::env(OUT_STEM)

# Trunk tracks and blockages
set trunk_layer [[[ord::get_db] getTech] findLayer [lindex [split $clock_layers -] 0]]
set trunk_tracks [[$block findTrackGrid $trunk_layer] getGridX]
set trunk_blockages {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $trunk_layer} { lappend trunk_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set placement_blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# Origin x in the row at y that puts the pin under a free Metal4 track over the target pin, or
# the free track nearest to it
proc lined_up_x {inst pin_name target y} {
    global trunk_layer trunk_tracks trunk_blockages site_step row_height block dbu
    set half [expr {[$trunk_layer getWidth] / 2}]
    set goal [$target getBBox]
    set centre [expr {([$goal xMin] + [$goal xMax]) / 2}]
    lassign [$inst getLocation] x0
    set pin [[$inst findITerm $pin_name] getBBox]
    set left [expr {[$pin xMin] - $x0}]
    set right [expr {[$pin xMax] - $x0}]
    set y1 [expr {min($y, [$goal yMin])}]
    set y2 [expr {max($y + $row_height, [$goal yMax])}]
    set reach [expr {round(10 * $dbu)}]
    set blockages [lmap box $trunk_blockages {
        lassign $box bx1 by1 bx2 by2
        if {$bx2 < $centre - $reach - $half || $bx1 > $centre + $reach + $half || $by2 <= $y1 || $by1 >= $y2} continue
        set box
    }]
    set ranked {}
    foreach track $trunk_tracks {
        if {abs($track - $centre) > $reach} continue
        set free 1
        foreach box $blockages {
            lassign $box bx1 - bx2
            if {$track + $half > $bx1 && $track - $half < $bx2} { set free 0; break }
        }
        if {!$free} continue
        set over [expr {$track - $half >= [$goal xMin] && $track + $half <= [$goal xMax]}]
        lappend ranked [list [expr {!$over}] [expr {abs($track - $centre)}] $track]
    }
    set row_x $x0
    foreach row [$block getRows] {
        lassign [$row getOrigin] rx ry
        if {$ry == $y} { set row_x $rx; break }
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
        set track [lindex $entry 2]
        set x [expr {$row_x + round(($track - ($left + $right) / 2.0 - $row_x) / $site_step) * $site_step}]
        foreach candidate [list $x [expr {$x - $site_step}] [expr {$x + $site_step}]] {
            if {$candidate + $left <= $track - $half && $candidate + $right >= $track + $half} { return $candidate }
        }
    }
    return $x0
}

# Free row above or below, as {y orientation}
proc next_row {inst master} {
    global block row_height placement_blockages
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    foreach candidate [list [expr {$y + $row_height}] [expr {$y - $row_height}]] {
        foreach row [$block getRows] {
            lassign [$row getOrigin] - ry
            if {$ry != $candidate} continue
            set box [$row getBBox]
            if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
            set clear 1
            foreach blockage $placement_blockages {
                lassign $blockage bx1 by1 bx2 by2
                if {$x < $bx2 && $x + $width > $bx1 && $candidate < $by2 && $candidate + $row_height > $by1} { set clear 0 }
            }
            if {$clear} { return [list $candidate [$row getOrient]] }
        }
    }
    return ""
}

# Clock delays come first, so that the rounds also clean up the routes that they disturb
source flow/eco_clock.tcl

# Rounds of repair: the first takes the routed rule check's pieces, each later one the rule
# check of the round before, until none is left
set rule_log $::env(RULE_LOG)
set trunk_shifts {{2 0} {1 2} {-3 -2}}
for {set round 1} {$round <= $eco_trunk_rounds} {incr round} {
    # Pieces named by the rule check
    set pieces {}
    set log [open $rule_log]
    foreach line [split [read $log] \n] {
        if {[regexp {^\s+(\S+): Metal[123] (?:segment|via|patch) \(([-0-9.]+) ([-0-9.]+)\) \(([-0-9.]+) ([-0-9.]+)\)} \
                $line -> name x1 y1 x2 y2]} {
            lappend pieces $name [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
        }
    }
    close $log

    # Cells with a pin of the piece's net near it, farther in each round, since a piece that stays
    # often comes from a pin that the first round did not reach. After the fixed shifts, only the
    # cell whose pin a piece ends at moves, within its row, to line that pin up.
    set reach [expr {round((3.0 + 3.0 * ($round - 1)) * $dbu)}]
    set targets {}
    set trunk_nets {}
    foreach {name box} $pieces {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name" }
        if {$name ni $trunk_nets} { lappend trunk_nets $name }
        lassign $box x1 y1 x2 y2
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            set inst [$iterm getInst]
            if {[dict exists $targets [$inst getName]]} continue
            lassign [$inst getLocation] x y
            if {$round <= [llength $trunk_shifts]} {
                if {[$pin xMax] < $x1 - $reach || [$pin xMin] > $x2 + $reach} continue
                if {[$pin yMax] < $y1 - $reach || [$pin yMin] > $y2 + $reach} continue
                lassign [lindex $trunk_shifts $round-1] sites rows
                dict set targets [$inst getName] [list [expr {$x + $sites * $site_step}] [expr {$y + $rows * $row_height}]]
                continue
            }
            if {[$pin xMax] < $x1 || [$pin xMin] > $x2 || [$pin yMax] < $y1 || [$pin yMin] > $y2} continue
            set nearest ""
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                set other_pin [$other getBBox]
                set distance [expr {abs([$other_pin xMin] + [$other_pin xMax] - [$pin xMin] - [$pin xMax]) +
                    abs([$other_pin yMin] + [$other_pin yMax] - [$pin yMin] - [$pin yMax])}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $other
                    set best $distance
                }
            }
            if {$nearest eq ""} continue
            dict set targets [$inst getName] [list [lined_up_x $inst [[$iterm getMTerm] getName] $nearest $y] $y]
        }
    }
    set moved [dict keys $targets]
    puts "eco round $round: [expr {[llength $pieces] / 2}] pieces on [llength $trunk_nets] trunk nets, cells moved: [join $moved { }]"
    if {$round > 1 && ![llength $trunk_nets]} break

    close [open $reports/eco_drc.rpt w]
    if {[llength $trunk_nets]} {
        remove_fillers
        global_route -start_incremental
        set rerouted $trunk_nets
        set statuses {}
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} { lappend held $inst }
        }
        foreach name $moved {
            set inst [$block findInst $name]
            lappend statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setLocation {*}[dict get $targets $name]
            # Held only where no other held cell lies in the way
            set box [$inst getBBox]
            set clear 1
            foreach other $held {
                if {$other eq $inst} continue
                set other_box [$other getBBox]
                if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                    [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} { set clear 0 }
            }
            if {$clear} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$net getName] ni $rerouted} { lappend rerouted [$net getName] }
            }
        }
        detailed_placement
        foreach {inst status} $statuses { $inst setPlacementStatus $status }
        foreach name $rerouted {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        # The double spacing of the clock rule pushes the router's way into a pin out beyond a short
        # jog, so the trunk nets routed again here keep default widths and spacings
        foreach name $trunk_nets { [$block findNet $name] setNonDefaultRule NULL }
        if {[info exists ::env(TRUNK_LAYERS_HOOK)]} { source $::env(TRUNK_LAYERS_HOOK) }
        global_route -end_incremental
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
        detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    }
    if {![llength $trunk_nets]} break

    # Rule check of this round's result
    write_def $out.round.def
    set rule_log $reports/rule_check_eco_$round.log
    catch {exec env DEF=$out.round.def LIST_LIMIT=100000 openroad -exit -no_init scripts/check_rules.tcl > $rule_log 2>@1}
    file delete $out.round.def
}

write_db $out.odb
write_def $out.def
write_verilog $out.v

# Timing on the new extraction, read back for each corner
if {[info exists ::env(EXTRACTION_HOOK)]} { source $::env(EXTRACTION_HOOK) }
extract_parasitics -ext_model_file $extraction_rules
write_spef $out.spef
read_spef -corner slow $out.spef
read_spef -corner fast $out.spef
report_worst_slack -max -digits 3 > $reports/eco_wns.rpt
report_tns -digits 3 >> $reports/eco_wns.rpt
report_worst_slack -min -digits 3 >> $reports/eco_wns.rpt

# Clock arrivals after the ECO
read_slow_spef $out.spef
unset_timing_derate
set clock_report [open $reports/eco_clock.rpt a]
set after {}
foreach clock $clocks {
    set arrivals [sink_arrivals $clock]
    if {![dict size $arrivals]} continue
    clock_note "[get_name $clock] after: [arrival_summary $arrivals]"
    set after [dict merge $after $arrivals]
}
foreach {pin time} $delayed {
    clock_note [format "%s from %.3f to %.3f ns" [get_full_name $pin] $time [dict get $after $pin]]
}
close $clock_report
