# Rybnikon-TRK build: synthesis through placement, and the checks that CI runs

BUILD := build
P ?= 2
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/rybnikon_trk.v
LAYOUT_DIR := $(BUILD)/layout
REPORTS := $(BUILD)/reports
ROUTED := $(LAYOUT_DIR)/8_final
FINAL := $(LAYOUT_DIR)/9_eco
STAGE := python3 scripts/stage.py
PYTHON_EXE ?= python3
SIGNOFF_CONFIG := signoff/rybnikon_trk.toml
FUNC_SDC := constraints/rybnikon_trk_func.sdc

include tools/tools.mk

FLOW_BASE := flow/settings.tcl flow/util.tcl flow/rc.tcl flow/rules.tcl $(FUNC_SDC)
FLOW_OPEN := $(FLOW_BASE) flow/open_stage.tcl $(LAYOUT_TOOL_INPUTS)
FLOW_CORNERS := $(FLOW_BASE) flow/open_corners.tcl $(LAYOUT_TOOL_INPUTS)
FLOORPLAN_INPUTS := $(FLOW_BASE) flow/floorplan.tcl flow/macros.tcl flow/tracks.tcl flow/pins.tcl \
    flow/scan_swap.tcl flow/power.tcl

.PHONY: all synth floorplan place cts route check-route equivalence-routed gds handoff scan-check xreset xreset-routed clock-check clock-check-signoff rule-check signoff-run eco-rtl release check-floorplan early equivalence signoff-front throughput signoff picture versions test clean

all: place

synth:
	@mkdir -p $(SYNTH_DIR)
	$(STAGE) synth --in $(RTL) $(FUNC_SDC) $(SYNTH_TOOL_INPUTS) \
	    --out $(NETLIST) --log $(SYNTH_DIR)/synth.log -- $(SYNTH_RUN)
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log || true

floorplan: synth
	@mkdir -p $(LAYOUT_DIR)
	$(STAGE) floorplan --in $(NETLIST) $(FLOORPLAN_INPUTS) $(LAYOUT_TOOL_INPUTS) \
	    --out $(LAYOUT_DIR)/1_floorplan.odb --log $(LAYOUT_DIR)/1_floorplan.log -- \
	    env NETLIST=$(NETLIST) OUT_DB=$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_RUN) flow/floorplan.tcl
	@grep -E '^(cells after|core |macro )' $(LAYOUT_DIR)/1_floorplan.log || true

place: floorplan
	@mkdir -p $(REPORTS)
	$(STAGE) global --in $(LAYOUT_DIR)/1_floorplan.odb $(FLOW_OPEN) flow/global_place.tcl \
	    --out $(LAYOUT_DIR)/2_global.odb --log $(LAYOUT_DIR)/2_global.log -- \
	    env IN_DB=$(LAYOUT_DIR)/1_floorplan.odb OUT_DB=$(LAYOUT_DIR)/2_global.odb $(LAYOUT_RUN) flow/global_place.tcl
	$(STAGE) stitch --in $(LAYOUT_DIR)/2_global.odb $(FLOW_OPEN) flow/scan_stitch.tcl \
	    --out $(LAYOUT_DIR)/3_stitched.odb --log $(LAYOUT_DIR)/3_stitched.log -- \
	    env IN_DB=$(LAYOUT_DIR)/2_global.odb OUT_DB=$(LAYOUT_DIR)/3_stitched.odb $(LAYOUT_RUN) flow/scan_stitch.tcl
	$(STAGE) detail --in $(LAYOUT_DIR)/3_stitched.odb $(FLOW_OPEN) flow/detail_place.tcl \
	    --out $(LAYOUT_DIR)/4_placed.odb $(LAYOUT_DIR)/4_placed.def --log $(LAYOUT_DIR)/4_placed.log -- \
	    env IN_DB=$(LAYOUT_DIR)/3_stitched.odb OUT_DB=$(LAYOUT_DIR)/4_placed.odb OUT_DEF=$(LAYOUT_DIR)/4_placed.def \
	    REPORTS=$(REPORTS) $(LAYOUT_RUN) flow/detail_place.tcl
	@cat $(REPORTS)/placed_wns.rpt

cts: place
	$(STAGE) cts --in $(LAYOUT_DIR)/4_placed.odb $(FLOW_CORNERS) flow/clock_tree.tcl flow/clock_trunk.tcl \
	    flow/clock_distribution.tcl \
	    --out $(LAYOUT_DIR)/5_cts.odb $(LAYOUT_DIR)/5_cts.def --log $(LAYOUT_DIR)/5_cts.log -- \
	    env IN_DB=$(LAYOUT_DIR)/4_placed.odb OUT_DB=$(LAYOUT_DIR)/5_cts.odb OUT_DEF=$(LAYOUT_DIR)/5_cts.def \
	    REPORTS=$(REPORTS) $(LAYOUT_RUN) flow/clock_tree.tcl
	@cat $(REPORTS)/cts_wns.rpt

route: cts
	$(STAGE) grt --in $(LAYOUT_DIR)/5_cts.odb $(FLOW_CORNERS) flow/global_route.tcl flow/clock_balance.tcl \
	    --out $(LAYOUT_DIR)/6_grt.odb --log $(LAYOUT_DIR)/6_grt.log -- \
	    env IN_DB=$(LAYOUT_DIR)/5_cts.odb OUT_DB=$(LAYOUT_DIR)/6_grt.odb \
	    REPORTS=$(REPORTS) $(LAYOUT_RUN) flow/global_route.tcl
	@cat $(REPORTS)/grt_wns.rpt
	$(STAGE) drt --in $(LAYOUT_DIR)/6_grt.odb $(FLOW_CORNERS) flow/detailed_route.tcl \
	    --out $(LAYOUT_DIR)/7_routed.odb --log $(LAYOUT_DIR)/7_routed.log -- \
	    env IN_DB=$(LAYOUT_DIR)/6_grt.odb OUT_DB=$(LAYOUT_DIR)/7_routed.odb \
	    REPORTS=$(REPORTS) $(LAYOUT_RUN) flow/detailed_route.tcl
	$(STAGE) finish --in $(LAYOUT_DIR)/7_routed.odb $(FLOW_CORNERS) flow/finish.tcl \
	    --out $(ROUTED).odb $(ROUTED).def $(ROUTED).v $(ROUTED).spef --log $(LAYOUT_DIR)/8_final.log -- \
	    env IN_DB=$(LAYOUT_DIR)/7_routed.odb OUT_STEM=$(ROUTED) \
	    REPORTS=$(REPORTS) $(LAYOUT_RUN) flow/finish.tcl
	@cat $(REPORTS)/final_wns.rpt
	DEF=$(ROUTED).def LIST_LIMIT=100000 openroad -exit -no_init scripts/check_rules.tcl > $(REPORTS)/rule_check_routed.log 2>&1; \
	    test $$? -le 1 && grep -q '^PASS padding' $(REPORTS)/rule_check_routed.log
	$(STAGE) eco --in $(ROUTED).odb $(REPORTS)/rule_check_routed.log $(FLOW_CORNERS) flow/eco_trunk.tcl flow/eco_clock.tcl \
	    scripts/check_rules.tcl \
	    --out $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef --log $(LAYOUT_DIR)/9_eco.log -- \
	    env IN_DB=$(ROUTED).odb OUT_STEM=$(FINAL) RULE_LOG=$(REPORTS)/rule_check_routed.log \
	    REPORTS=$(REPORTS) $(LAYOUT_RUN) flow/eco_trunk.tcl
	@cat $(REPORTS)/eco_wns.rpt

check-floorplan:
	DEF=$(LAYOUT_DIR)/4_placed.def openroad -exit -no_init scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|     |check_floorplan)' $(REPORTS)/check_floorplan.log; exit $$status
	python3 scripts/check_slack.py $(REPORTS)/placed_wns.rpt signoff/pending

early:
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(LAYOUT_DIR)/4_placed.def

signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 12 --out $(BUILD)/signoff_front

# The dense bursts at both accepted P, each from a bench build of its own
throughput:
	@failed=0; \
	for p in 2 3; do BENCH_P=$$p scripts/run_bench.sh dense || failed=$$((failed + 1)); done; \
	test $$failed -eq 0

# GDS of the final layout, and its picture
gds: route
	$(STAGE) gds --in $(FINAL).def scripts/gds_merge.py --out $(LAYOUT_DIR)/rybnikon_trk.gds $(REPORTS)/layout.png \
	    --log $(LAYOUT_DIR)/gds.log -- $(PYTHON_EXE) scripts/gds_merge.py $(FINAL).def $(LAYOUT_DIR)/rybnikon_trk.gds \
	    --png $(REPORTS)/layout.png
	@tail -1 $(LAYOUT_DIR)/gds.log

# Hand-off views: abstract, netlists, SDC of both modes, and SPEF and Liberty for each corner in a session of its own
HANDOFF_DIR := $(BUILD)/handoff
handoff: route
	@mkdir -p $(HANDOFF_DIR)
	env IN_DEF=$(FINAL).def OUT_DIR=$(HANDOFF_DIR) $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/views.log 2>&1
	env IN_DEF=$(FINAL).def OUT_DIR=$(HANDOFF_DIR) MODE=shift $(LAYOUT_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/shift.log 2>&1
	for corner in slow typ fast; do \
	    env IN_DEF=$(FINAL).def OUT_DIR=$(HANDOFF_DIR) CORNER=$$corner $(LAYOUT_RUN) flow/handoff_corner.tcl \
	        > $(HANDOFF_DIR)/$$corner.log 2>&1 || exit 1; \
	    python3 scripts/derate_model.py $(HANDOFF_DIR)/work/rybnikon_trk_$${corner}_underated.lib \
	        $(HANDOFF_DIR)/rybnikon_trk_$${corner}_derates.tsv $(HANDOFF_DIR)/rybnikon_trk_$$corner.lib || exit 1; \
	done
	VIEWS=$(HANDOFF_DIR) DEF=$(FINAL).def sta -exit -no_init tests/handoff/check_views.tcl > $(HANDOFF_DIR)/check.log 2>&1; \
	    status=$$?; tail -1 $(HANDOFF_DIR)/check.log; exit $$status

# The project's own checks of the final layout, beside the sign-off command
scan-check: route
	python3 scripts/scan_shift.py $(FINAL).v --work $(CURDIR)/$(BUILD)/scan -- $(CURDIR)/$(SCAN_SIM)

xreset:
	XRESET_BUILD=$(BUILD)/xreset $(XRESET_RUN) rtl
	XRESET_BUILD=$(BUILD)/xreset $(XRESET_RUN) netlist $(NETLIST)

xreset-routed: route
	XRESET_BUILD=$(BUILD)/xreset_routed $(XRESET_RUN) netlist $(FINAL).v

# Each corner's SPEF of the hand-off, with sign-off's capacitance factor at that corner
clock-check: handoff
	DEF=$(FINAL).def SPEF_SLOW=$(HANDOFF_DIR)/rybnikon_trk_slow.spef SPEF_TYP=$(HANDOFF_DIR)/rybnikon_trk_typ.spef \
	    SPEF_FAST=$(HANDOFF_DIR)/rybnikon_trk_fast.spef openroad -exit -no_init scripts/check_clock.tcl > $(REPORTS)/clock_check.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|check_clock)' $(REPORTS)/clock_check.log; exit $$status

# The same script on sign-off's own extraction of each corner, which the sign-off run leaves in its folder
SIGNOFF_SPEF := $(BUILD)/signoff/rybnikon_trk/parasitics
clock-check-signoff:
	DEF=$(FINAL).def SPEF_SLOW=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef SPEF_TYP=$(SIGNOFF_SPEF)/typ_1p20V_25C.spef \
	    SPEF_FAST=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef openroad -exit -no_init scripts/check_clock.tcl > $(REPORTS)/clock_check_signoff.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|check_clock)' $(REPORTS)/clock_check_signoff.log; exit $$status

rule-check: route
	DEF=$(FINAL).def openroad -exit -no_init scripts/check_rules.tcl > $(REPORTS)/rule_check.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|check_rules)' $(REPORTS)/rule_check.log; exit $$status

# The whole sign-off from a clean checkout: layout to GDS, the sign-off command, then the own checks.
# Each step runs even after one fails, and the count of both ends it.
SIGNOFF_STEPS := gds handoff signoff-run clock-check-signoff equivalence-routed scan-check xreset xreset-routed clock-check rule-check check-route
# RTL after freeze: the patches of eco/ applied to a copy of the frozen RTL, and a design file that
# names the copy, for the ECO's sign-off configuration. The patches change no function, so the
# frozen layout stands as the ECO's.
ECO_DIR := $(BUILD)/eco
ECO_CONFIG := signoff/rybnikon_trk_eco.toml
eco-rtl:
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	for patch in eco/*.patch; do patch -d $(ECO_DIR) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"] = ["$(ECO_DIR)/" + f for f in d["files"]]; json.dump(d, open("$(ECO_DIR)/design.json", "w"), indent=2)'
	@echo "eco-rtl: $$(ls eco/*.patch | wc -l) patch(es) applied in $(ECO_DIR)/rtl"

# The whole sign-off judges the ECO's configuration; four jobs keep it within the machine's memory
SIGNOFF_JOBS ?= 4
signoff-run: gds eco-rtl
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record

# The release bars on the same build. A release run compares its figures with runs/signoff.csv and
# cannot write it, so it runs after a whole run with --record.
release: gds eco-rtl
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff_release

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

equivalence: synth
	$(STAGE) equivalence --in $(NETLIST) $(RTL) $(EQ_TOOL_INPUTS) --out $(EQ_DIR)/report.json \
	    --log $(BUILD)/equivalence.log -- $(EQ_RUN)
	@tail -3 $(BUILD)/equivalence.log

equivalence-routed: route
	env IN_DB=$(LAYOUT_DIR)/4_placed.odb OUT_V=$(LAYOUT_DIR)/4_placed.v $(LAYOUT_RUN) scripts/write_netlist.tcl \
	    > $(LAYOUT_DIR)/4_placed_netlist.log 2>&1
	$(STAGE) equivalence_routed --in $(FINAL).v $(LAYOUT_DIR)/4_placed.v $(RTL) $(EQ_ROUTED_TOOL_INPUTS) \
	    --out $(EQ_ROUTED_DIR)/routed/report.json \
	    --log $(BUILD)/equivalence_routed.log -- $(EQ_ROUTED_RUN)
	@tail -3 $(BUILD)/equivalence_routed.log

check-route: route
	python3 scripts/check_route.py $(REPORTS) signoff/pending $(SIGNOFF_CONFIG)

picture:
	DEF=$(LAYOUT_DIR)/4_placed.def PNG=$(REPORTS)/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/picture.tcl > $(REPORTS)/picture.log 2>&1

versions:
	@$(TOOL_VERSIONS)

# Runs every check even after one fails, and ends on a count of both
TEST_STEPS := signoff-front throughput place check-floorplan early equivalence route check-route equivalence-routed
test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(REPORTS) $(BUILD)/stamps $(EQ_DIR)
