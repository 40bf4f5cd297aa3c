# Rybnikon-TRK sign-off configuration after RTL freeze: the RTL with the ECO patches of eco/, which
# make eco-rtl applies to a copy under build/eco, judged on the layout of the frozen RTL. The
# patches change no function, so the layout needs no change, and the frozen table holds the final
# netlist to the one that the frozen flow wrote.
include = ["signoff/rybnikon_trk.limits.toml", "signoff/rybnikon_trk.layout.toml"]
design = "build/eco/design.json"
name = "rybnikon_trk"

# Large design: every tool's time-out is four times the default
patience = 4

[files]
synth = "build/synth/rybnikon_trk.v"
def = "build/layout/9_eco.def"
gds = "build/layout/rybnikon_trk.gds"

[frozen]
start = "build/layout/9_eco.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the ECO patches change the RTL's form and not its function, so the frozen layout stands"

# Synthesis recodes pair 5's row base, so the check may leave it unpaired
[[retimed]]
registers = ["u_fetch.g_rowbase[5].u_rowbase.first"]
reason = "synthesis recodes pair 5's 3-bit row base into the 4-bit u_fetch.row_slot[5]; the routed netlist is proved equal to the RTL by the project's equivalence job"
