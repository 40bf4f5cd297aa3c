# Team tools: gatesyn synthesizes, laypnr places and routes, eqcheck proves, Poppy simulates

TOOL_VERSIONS := gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# Synthesis
SYNTH_TOOL_INPUTS := tools/synth.tcl
SYNTH_RUN = gatesyn tools/synth.tcl $(SYNTH_DIR) $(P) $(RTL)

# Layout stages are OpenROAD Tcl; the hook adds the router's own report of failing paths
LAYOUT_HOOKS := PLACED_REPORT_HOOK=tools/hooks/placed_report.tcl CLOCK_TREE_HOOK=tools/hooks/clock_tree_options.tcl \
    ROUTED_REPAIR_HOOK=tools/hooks/routed_repair.tcl TRUNK_LAYERS_HOOK=tools/hooks/trunk_layers.tcl \
    EXTRACTION_HOOK=tools/hooks/extraction_rules.tcl
LAYOUT_TOOL_INPUTS := tools/hooks/placed_report.tcl tools/hooks/clock_tree_options.tcl tools/hooks/routed_repair.tcl \
    tools/hooks/trunk_layers.tcl tools/hooks/extraction_rules.tcl
LAYOUT_RUN := env $(LAYOUT_HOOKS) laypnr -exit

# Equivalence of the synthesized netlist with the RTL
EQ_DIR = $(BUILD)/eqcheck
EQ_TOOL_INPUTS := tools/eqcheck.sh
EQ_RUN = tools/eqcheck.sh $(EQ_DIR) $(NETLIST) $(SYNTH_DIR)/stages $(P) $(RTL)

# Equivalence of the routed netlist with the RTL through the placed one, scan held off
EQ_ROUTED_DIR = $(BUILD)/eqcheck_routed
EQ_ROUTED_TOOL_INPUTS := tools/eqcheck_routed.sh
EQ_ROUTED_RUN = tools/eqcheck_routed.sh $(EQ_ROUTED_DIR) $(FINAL).v $(LAYOUT_DIR)/4_placed.v $(SYNTH_DIR)/stages $(P) $(RTL)

# Four-state simulation of the reset from X, and the scan shift simulation
XRESET_RUN := tools/xreset.sh
SCAN_SIM := tools/scan_sim.sh
