# ECO on the final database: clock trunk pieces that the rule check found off Metal4 and Metal5
# are routed again, held to those layers. A piece that ends at a pin comes from the way the router
# reaches that pin, so the cell with that pin moves two sites, and its nets are routed again too.
# The moved cells are held while the legaliser makes room around them. Later rounds move them by
# one or three sites, since the way in depends on where the pin falls among the Metal4 tracks, and
# two rows up or down, to a row of the same orientation.
set ::clock_tree_built 1
source flow/open_corners.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_step [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Rounds of repair: the first takes the routed rule check's pieces, each later one the rule
# check of the round before, until none is left
set rule_log $::env(RULE_LOG)
set out $::env(OUT_STEM)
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
    # often comes from a pin that the first round did not reach
    set reach [expr {round((3.0 + 3.0 * ($round - 1)) * $dbu)}]
    set moved {}
    set trunk_nets {}
    foreach {name box} $pieces {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name" }
        if {$name ni $trunk_nets} { lappend trunk_nets $name }
        lassign $box x1 y1 x2 y2
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            if {[$pin xMax] < $x1 - $reach || [$pin xMin] > $x2 + $reach} continue
            if {[$pin yMax] < $y1 - $reach || [$pin yMin] > $y2 + $reach} continue
            set inst [$iterm getInst]
            if {[$inst getName] ni $moved} { lappend moved [$inst getName] }
        }
    }
    puts "eco round $round: [llength $pieces] pieces on [llength $trunk_nets] trunk nets, cells moved: [join $moved { }]"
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
            lassign [$inst getLocation] x y
            lappend statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            set shift [lindex {{2 0} {1 2} {-3 -2}} [expr {($round - 1) % 3}]]
            $inst setLocation [expr {$x + [lindex $shift 0] * $site_step}] [expr {$y + [lindex $shift 1] * $row_height}]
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
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $out.spef
read_spef -corner slow $out.spef
read_spef -corner fast $out.spef
report_worst_slack -max -digits 3 > $reports/eco_wns.rpt
report_tns -digits 3 >> $reports/eco_wns.rpt
report_worst_slack -min -digits 3 >> $reports/eco_wns.rpt
