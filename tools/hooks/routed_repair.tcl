# laypnr's repair on extracted wires: repairs, routes and extracts again, and undoes a round that loses
repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -cap_margin $cap_margin -slew_margin $slew_margin]
