# laypnr's repair on extracted wires: repairs, routes and extracts again, and undoes a round that loses
repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] -hold_margin $hold_margin
