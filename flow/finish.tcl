# Finishing stage: repair on extracted wires, fill, and the final database and views
set ::clock_tree_built 1
source flow/open_corners.tcl
set reports $::env(REPORTS)
if {[info exists ::env(EXTRACTION_HOOK)]} { source $::env(EXTRACTION_HOOK) }

if {[info exists ::env(ROUTED_REPAIR_HOOK)]} { source $::env(ROUTED_REPAIR_HOOK) }

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/final_drc.rpt -check_only

# Timing on extracted wires, both corners
extract_parasitics -ext_model_file $extraction_rules
report_worst_slack -max -digits 3 > $reports/final_wns.rpt
report_tns -digits 3 >> $reports/final_wns.rpt
report_worst_slack -min -digits 3 >> $reports/final_wns.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $reports/final_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $reports/final_ends.rpt
report_design_area > $reports/final_area.rpt

# Unrouted signal nets and unconstrained endpoints, for the route check
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
# An instance named as a net stops netlist readers
set instance_names {}
foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
set clashes 0
foreach net [$block getNets] { if {[dict exists $instance_names [$net getName]]} { incr clashes } }
set antenna_nets [check_antennas -report_file $reports/final_antenna.rpt]
set checks [open $reports/final_checks.rpt w]
puts $checks "unrouted nets $unrouted"
puts $checks "antenna nets $antenna_nets"
puts $checks "name clashes $clashes"
close $checks
check_setup -verbose -unconstrained_endpoints > $reports/final_unconstrained.rpt

set out $::env(OUT_STEM)
write_db $out.odb
write_def $out.def
write_verilog $out.v
write_spef $out.spef
