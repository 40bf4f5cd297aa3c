# Hand-off views of one corner: parasitics and the Liberty timing model
source flow/handoff_open.tcl

# Early views have estimated wires and no SPEF
if {$parasitics eq "placement"} {
    source flow/rc.tcl
    estimate_parasitics -placement
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The model's clock-to-output arcs leave out the derates of the constraints. scripts/derate_model.py
# moves them by the figures timed below and writes the model beside the other views.
write_timing_model -library_name rybnikon_trk_$corner $work_dir/rybnikon_trk_${corner}_underated.lib
source flow/handoff_derates.tcl
