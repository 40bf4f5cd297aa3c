# Global routing stage, with repair on the routed estimates
set ::clock_tree_built 1
source flow/open_corners.tcl
set reports $::env(REPORTS)

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Clock trunks kept to their layers by the routers too, not only by the global routes
set trunk_nets [clock_trunk_nets {clk pix_clk}]
if {[info exists ::env(TRUNK_LAYERS_HOOK)]} { source $::env(TRUNK_LAYERS_HOOK) }
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/grt_before_repair.rpt
report_worst_slack -min -digits 3 >> $reports/grt_before_repair.rpt
source flow/clock_balance.tcl

# Repair, then route what the repair changed
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
buffer_bare_ports $port_buffer {clk pix_clk}
hold_port_buffers {clk pix_clk}
detailed_placement
check_placement -verbose
set trunk_nets [clock_trunk_nets {clk pix_clk}]
if {[info exists ::env(TRUNK_LAYERS_HOOK)]} { source $::env(TRUNK_LAYERS_HOOK) }
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/grt_wns.rpt
report_tns -digits 3 >> $reports/grt_wns.rpt
report_worst_slack -min -digits 3 >> $reports/grt_wns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/grt_paths.rpt
report_design_area > $reports/grt_area.rpt

write_db $::env(OUT_DB)
