# ECO on the final database: clock trunk pieces that the rule check found off Metal4 and Metal5
# are routed again, held to those layers. A piece that ends at a pin comes from the way the router
# reaches that pin, so the cell with that pin moves two sites and its nets are routed again too.
set ::clock_tree_built 1
source flow/open_corners.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_step [[lindex [$block getRows] 0] getSpacing]

# Pieces named by the rule check
set pieces {}
set log [open $::env(RULE_LOG)]
foreach line [split [read $log] \n] {
    if {[regexp {^\s+(\S+): Metal[123] (?:segment|via|patch) \(([-0-9.]+) ([-0-9.]+)\) \(([-0-9.]+) ([-0-9.]+)\)} \
            $line -> name x1 y1 x2 y2]} {
        lappend pieces $name [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    }
}
close $log

# Cells with a pin of the piece's net within 3 um of it
set reach [expr {round(3.0 * $dbu)}]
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
puts "eco: [llength $pieces] pieces on [llength $trunk_nets] trunk nets, cells moved: [join $moved { }]"

close [open $reports/eco_drc.rpt w]
if {[llength $trunk_nets]} {
    remove_fillers
    global_route -start_incremental
    set rerouted $trunk_nets
    foreach name $moved {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 2 * $site_step}] $y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getName] ni $rerouted} { lappend rerouted [$net getName] }
        }
    }
    detailed_placement
    foreach name $rerouted {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    if {[info exists ::env(TRUNK_LAYERS_HOOK)]} { source $::env(TRUNK_LAYERS_HOOK) }
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}

set out $::env(OUT_STEM)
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
