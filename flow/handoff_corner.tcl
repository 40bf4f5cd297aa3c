# Hand-off views of one corner: parasitics and the Liberty timing model
source flow/handoff_open.tcl

# Early views have estimated wires and no SPEF
if {$parasitics eq "placement"} {
    source flow/rc.tcl
    estimate_parasitics -placement
} else {
    # The kit flow's rules hold one model, so the SPEF files of the three corners have the same
    # resistance and capacitance. Only the libraries differ between the corners' views.
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    set spef $out_dir/rybnikon_trk_$corner.spef
    write_spef $spef
    read_spef $spef
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name rybnikon_trk_$corner $out_dir/rybnikon_trk_$corner.lib
