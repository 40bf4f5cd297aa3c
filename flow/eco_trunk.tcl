# ECO on the final database: trunk nets that the rule check found off Metal4 and Metal5 are
# routed again, held to those layers, and every other wire stays
set ::clock_tree_built 1
source flow/open_corners.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]

# Nets named by the rule check's list of off-layer trunk pieces
set trunk_nets {}
set log [open $::env(RULE_LOG)]
foreach line [split [read $log] \n] {
    if {[regexp {^\s+(\S+): Metal[123] (segment|via|patch) } $line -> name]} {
        if {$name ni $trunk_nets} { lappend trunk_nets $name }
    }
}
close $log
puts "trunk nets routed again: [llength $trunk_nets] [join $trunk_nets { }]"

close [open $reports/eco_drc.rpt w]
if {[llength $trunk_nets]} {
    if {[info exists ::env(TRUNK_LAYERS_HOOK)]} { source $::env(TRUNK_LAYERS_HOOK) }
    global_route -start_incremental
    foreach name $trunk_nets { odb::dbWire_destroy [[$block findNet $name] getWire] }
    global_route -end_incremental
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
