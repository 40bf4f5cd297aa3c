# Detailed placement with repair, and the placed timing
source flow/open_stage.tcl

# Port buffers. Inputs held by case analysis are left out by buffer_ports, so they get theirs by hand.
buffer_ports -buffer_cell $port_buffer
foreach port $held_inputs {
    insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_in
}
hold_port_buffers {clk pix_clk}

estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
detailed_placement
repair_timing -setup
buffer_bare_ports $port_buffer {clk pix_clk}
hold_port_buffers {clk pix_clk}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $::env(REPORTS)
report_worst_slack -max -digits 3 > $reports/placed_wns.rpt
report_tns -digits 3 >> $reports/placed_wns.rpt
report_checks -path_delay max -group_path_count 30 -format end -digits 3 > $reports/placed_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/placed_paths.rpt
report_design_area > $reports/placed_area.rpt
if {[info exists ::env(PLACED_REPORT_HOOK)]} { source $::env(PLACED_REPORT_HOOK) }

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
