# Rybnikon-TRK

Rybnikon-TRK is the pyramidal sparse feature tracker of a visual-inertial odometry chip. It keeps a
rolling band of a three-level image pyramid of the current and the previous frame in eight SRAM
banks and answers each track request from the fusion processor with a position refined by a
coarse-to-fine Lucas-Kanade solve on 8 x 8 windows, checked by a backward pass. It is one flat hard
block, `rybnikon_trk`, on IHP SG13G2 at 108 MHz, with eleven SRAM macros, 192,077 synthesized
cells and a die of 3977.28 x 2203.74 um.

![final layout: SRAM banks (blue) in two columns with their pair channels, line buffers at the west, standard cells shaded by density, registers coloured by unit](doc/floorplan.png)

The picture shows the final layout, layout J, without wires or power grid
(`scripts/floorplan_picture.py` on the DEF of commit e4c7120): the eight 1024 x 64 banks stand in
pairs at the east and west edges with their pin channels between them, the track table sits in the
east column, the two line buffers in the west one, and the logic fills the centre.
`doc/layout.png` is the full GDS.

## Targets and results

The design is **not signed off**. Layout J is built by the flow from the RTL with the four mends of
this round (design review, C2 to C5; `runs/layout_j.rst`), with the clock distribution of our own
(an H-tree from the trunk's end to 16 x 16 tap regions, with the template's row gates copied into
the regions of their registers; plan, Clocks, resets and test). The whole sign-off (`make signoff`,
that is `signoff run signoff/rybnikon_trk_eco.toml --record`, every group, both modes, then the
project's own scripts) of commit e4c7120, from a clean clone, ended **SIGNOFF OPEN: 28 checks
passed; `rtl` and `mutants` open** under their rows in `signoff/pending` (`runs/layout_j.rst`). Of
the project's own scripts two fail, both listed in `signoff/pending` as well: the clock script on
sign-off's own extraction (core skew 0.603 ns at the slow corner against 0.6) and the rule script
(two pieces of Metal3 on one trunk net). Later commits change only code that P = 3 elaborates (the
P = 2 netlist is the same byte for byte), the hand-off script and documents. The sign-off's front
checks (lock, design, bench, coverage, mutants) were run again on commit 13f656f, and the hand-off
views and the clock script on the same layout on 016c28e. The table gives each figure's run. The
previous layout, H8, built from the RTL before the mends, is recorded in `runs/signoff_h8.rst`.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 9.259 ns, slack >= 0 | +0.102 ns, met in both modes at every corner (`slack` 39 of 39) | whole run, e4c7120 |
| pixel clock, scan shift clock | 37.037 ns, 40 ns | met | whole run, e4c7120 |
| hold, fast corner | >= 0 | +0.086 ns | whole run, e4c7120 |
| port budgets | 3.7 ns in, 4.2 ns out (north); 18.5 ns (west) | `sdc`, `constrained`, `clocks` pass (port skew 0.079 ns, clock slew 63 ps at the registers) | whole run, e4c7120 |
| insertion delay, core skew (own script) | <= 3.0 ns, <= 0.6 ns | on sign-off's own extraction: slow 2.890 / **0.603** ns (**fails by 3 ps**, listed in `signoff/pending`), typical 1.957 / 0.430, fast 1.414 / 0.321; on the hand-off SPEF: slow 2.899 / 0.596 | `make clock-check-signoff` and `make clock-check`, layout J |
| clock entry and trunk | southwest corner, trunk on Metal4 and Metal5 | pin at x = 35 um on the south edge, four trunk buffers along the south corridor and up the centre spine, then the H-tree, on a rule of double width and spacing | `doc/integration.rst` |
| manufacturability rules (own script) | zero violations | trunk layers **2** (3.05 um of Metal3 on one gate copy's trunk net, which the trunk ECO's three rounds left; listed in `signoff/pending`), padding 0, reserved tracks 0 (also none on the 62 reserved tracks that cross a macro in a gap of its own Metal4) | `make rule-check`, layout J |
| static IR drop | 3 % a rail | 0.53 % on the worst rail, fed at 220 points a rail; power 182.5 mW on the dense run, 103.9 mW of it in the clock | whole run, e4c7120 |
| DRC, LVS, antennas, router DRC | clean | `drc`, `lvs`, `antenna`, `routing` pass (kit's extra DRC rules and density left out); router 0 | whole run, e4c7120 |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | `electrical` 19 of 19 | whole run, e4c7120 |
| clock-domain crossings and resets | every crossing has a scheme | `crossings` 6 of 6; `pix_rst_n` reaches only its two-flop synchronizer on `pix_clk`, and nothing in the `clk` domain is reset by it | whole run, e4c7120 |
| equivalence | netlist equals RTL | `equiv` passes; `rtl` **open** under a `tool:` row: after a second, optimised read of the RTL 2,429 next states and 55 outputs differ and 10,107 RTL registers are unpaired, as on H8, whose release run passed every `rtl` item; own proof of the routed netlist: placed against RTL, routed against placed with copied gates allowed, both equivalent | whole run, e4c7120; `make equivalence-routed` |
| scan shift, reset from X (own scripts) | every chain shifts; no unknown control output | 16 chains of 26,752 flops shift; reset from X passes on the RTL, synthesized and routed netlists | `make signoff`, e4c7120 |
| outline, utilization | rectangle, 60 % at start | 3977.28 x 2203.74 um (8.765 mm2), 60.0 % at the floorplan, frozen; `goals` pass; 72.7 % placed after the tree | `runs/rtl_freeze.rst`; whole run, e4c7120 |
| size | about 100,000 cells, about 6 mm2 | 192,066 synthesized cells (sign-off's count); the planned size is corrected in the plan | whole run, e4c7120 |
| throughput, 64 tracks within sixteen lines | FIGURE dense_tracks 64 | 64 in each of the two bursts of the bench run dense | whole run, e4c7120 |
| iteration rate with tracks in flight | one iteration every ceil(8 / P) cycles, at P = 2 and 3 | 4.14 and 4.12 cycles an iteration at P = 2, 3.12 and 3.14 at P = 3, within the 8.2 % that band writes may stall the fetch (`make throughput`) | CI rehearsal, 016c28e |
| results bit for bit with the model | every run | 12 of 12 bench runs pass on the RTL (82 s); `gatesim` 24 of 24 | whole run, e4c7120; group run, 13f656f |
| coverage | 90 % of lines and branches | 98.9 % of lines, 96.7 % of branches | whole run, e4c7120 |
| mutants | 26 of 30, 14 of 20 in control | **24 of 30**, the same six survivors as before, the most that this draw allows; control 18 of 20 passes | whole run, e4c7120; group run, 13f656f |

## RTL after freeze

The RTL was frozen at commit 67ec3a6 with the outline. Two kinds of change came after it. The row
base table of `trk_fetch_rowbase` is built at elaboration, so that the sign-off's gate-level read
of the RTL needs 1.9 GiB instead of more than 78 (design review, C1). It changes no function and is
carried as an ECO: `eco/trk_fetch_rowbase.patch` is applied by `make eco-rtl` to a copy under
`build/eco`, and `signoff/rybnikon_trk_eco.toml` judges that copy on the layout that the flow builds
from `rtl/`. Four mends of the function then changed `rtl/` itself (C2 to C5): answers at acceptance
no longer overwrite the other frame's table entry, a scrub retires table entries whose frame number
has died, the pixel reset is sampled on `pix_clk` for its assertion and reaches nothing in the core
domain, and P = 3 keeps its iteration rate. Layout J was built again from them with the outline,
floorplan and flow unchanged (`runs/rtl_freeze.rst`). `signoff/rybnikon_trk.toml` judges `rtl/`
itself, and CI uses it for the checks that need only the sources.

The ECO attempts of earlier layouts that layout J no longer needs stay in the tree as patches,
outside the build and CI: `runs/clock_insertion_a.patch` to `_g.patch` and
`tools/hooks/clock_tree_options_d2.patch`. The first line of each names the commit it applies to
(3e84e07, e27a431, f18881b, 0b0a275 or 6cfa942), and `runs/clock_insertion.rst` records what each
gave.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), with the rules of this round on
the reset edge, the frames taken after a reset, the track table's two entries a track, frame
starts, short frames, the order of answers and configuration words; the design review
(`doc/design_review.rst`, with the changes after freeze C1 to C5); the bit-exact model and twelve
generated cases; the RTL at P = 2 with the mends of the track table, the pixel reset and the P = 3
rate, and one ECO; the testbench (twelve runs, and the dense bursts at P = 3); synthesis,
floorplan, grid, scan swap and 16 chains; placement, the clock trunk, the clock distribution of our
own with its balance step, global and detailed routing, fill and the trunk ECO at full size
(layout J); GDS; the hand-off views (`make handoff`, 55 view checks), with timing models that carry
the constraints' 5 % derates; the own scan, reset, clock and rule scripts, each seen to fail on bad
inputs; equivalence of the synthesized and the routed netlist with the RTL; every sign-off check of
layout J but `rtl` and `mutants` in a whole run; CI through detailed routing with coverage and the
dense bursts at both P.

Open (in `signoff/pending` with their figures):
- `rule-check`: the trunk ECO's three rounds left 3.05 um of Metal3 on the trunk net of one row
  gate copy (59 pieces after routing, then 6, 3 and 2), against the rule that the clock trunk and
  distribution stay on Metal4 and Metal5. A fourth round, or a move of that copy, is the next step,
  and needs a whole sign-off of the changed layout.
- `clock-check`: the core skew on sign-off's own extraction of layout J is 0.603 ns at the slow
  corner, 3 ps over the limit, between the clock pins of banks 7 and 6, which lead by design, and
  the template slot registers behind the row gate copies. On the hand-off SPEF it reads 0.596 ns.
  A scripted ECO that delays the two banks' clocks is the next step; it needs a whole sign-off
  of the changed layout (`runs/layout_j.rst`).
- `rtl` (row with a `tool:` reason): the check's plain read of the RTL leaves counterexamples that
  name no signal, so it reads the RTL a second time with optimisation, which flattens and renames
  unpacked arrays, and then about 10,100 registers on each side lose their partners. Layout J takes
  the same course as H8, on which the release run passed every `rtl` item and the same ordinary run
  with the gate copies merged back took the same course byte for byte (`runs/signoff_h8.rst`). No
  release run of J was made. The project's routed equivalence job stands in and passes, as do
  `equiv` and `gatesim`.
- `mutants`: 24 of 30 caught against 26, in both the ECO's and the frozen RTL's draw. The six
  survivors left change nothing at the ports, or (one) only the engine's timing, which the
  interface leaves free (`runs/mutants_third.rst`); with every time-out 16 times longer the result
  was the same on H8, since the survivors' proofs keep their limit of 20 s of CPU time
  (`runs/mutants_sixth.rst`).
- no release is made from layout J; releases 1.1 and 1.0 are **not signed off** and carry the
  faults that C2 to C5 mend (`doc/release.rst`).

Weaknesses found and not fixed: the clock takes 103.9 mW on the dense run, because the trees to the
row gate copies toggle every cycle, and the plan does not budget it; the balance step pads taps
from estimates at global route; the trunk ECO routes the nets it repairs without the double-width
rule; the placer times SRAM read registers on straight wires and can put them behind their SRAM
(`runs/global_route_repair.rst`); each timing model's clock-to-output arc moves by one figure taken
at 10 fF beside the pin, so it falls short of a 5 % derate at large loads (66 ps at 1.2 pF on
`req_ready` at the slow corner of H8), and the models were compared with sign-off's own timing on
H8 only, where the pixel-input hold was up to 0.19 ns optimistic (`doc/handoff.rst`); global routing
ends about 1,600 tracks over the adjusted capacity, almost all in the cell-free strips at the die's
east and west edges (`runs/global_route_overflow.rst`); the bench's twelve runs took 82 s in the
whole run of e4c7120 against the 40 s that the sign-off asks; the cell count is nearly twice the
first estimate; short convergence runs at about 10.7 cycles an iteration; the first step of the
routed equivalence proves the netlists in settled mode; the tests of survivors 1, 11 and 30 are
narrow (`runs/mutants_fourth.rst`, `runs/mutants_fifth.rst`); the case generator does not model
that the RTL, which takes a configuration word at once, then holds `req_ready` low until the earlier
tracks end; the table scrub needs sensor frames 500 `pix_clk` periods apart, and a request arriving
while an urgent pass runs waits up to 5,200 cycles; the P = 3 settling scan has no unit test of its
own (the P = 3 dense run covers it), and the end of a track whose frame has died (written lost) has
no unit test; the P = 3 rate holds with about 0.1 cycle of margin; zero-delay simulation of the top
can't show the old pixel-reset hazard, which only the front-end unit bench and the crossing entries
catch.

## Using the repository

| path | contents |
|---|---|
| `doc/` | interface, plan (the specification, with floorplan and clocking), design review, integration notes, hand-off views, release note |
| `rtl/` | SystemVerilog, one module per file; top `rtl/rybnikon_trk.sv` |
| `model/` | bit-exact Python reference model, band budget and case generator |
| `tb/`, `tests/cases/` | self-checking testbench and its generated cases; `tb/xreset/` the reset-from-X bench |
| `tests/` | unit benches, scan, layout-check and hand-off fault tests |
| `constraints/` | SDC for the functional and scan-shift modes |
| `eco/` | ECO patches of the RTL after freeze, applied by `make eco-rtl` |
| `flow/` | floorplan, grid, rules, scan, placement, clock trunk and tree, routing, ECO and hand-off stages in OpenROAD Tcl |
| `scripts/` | own checks (floorplan, route, rules, clock, scan shift), GDS merge, pictures, congestion map |
| `signoff/` | sign-off configurations (frozen RTL, and the ECO's), the shared layout part, locked limits and the pending list |
| `runs/` | the run table (`runs/runs.rst`) and a record of each run that decided something |
| `tools/` | everything that names or drives the team's synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off's lock, design, bench, coverage and mutant checks on `rtl/`, the testbench's
dense bursts at P = 2 and P = 3 (`make throughput`, about 100 s), the flow at full size through
detailed routing and the trunk ECO, the floorplan and route checks, the early sign-off, and
equivalence of the synthesized and the routed netlist, and ends on a count of passed and failed
steps. A rehearsal of commit 016c28e in a fresh clone with an empty HOME passed all nine steps in
39 min 50 s beside the whole sign-off of layout J (mutants open under their row, 24 of 30) and
rebuilt layout J's final DEF byte for byte. One of commit 527b5f5, with the final pending list and
records, passed 9 of 9 in 45 min 51 s, alone on the machine after its first 8 minutes, with the same
DEF; the commits after it change only the README and the run table.

It needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in `tools/README.rst`, GNU patch, and
the machine's `signoff` command, which is the project's sign-off. `make signoff` rebuilds to GDS and
the hand-off views, applies the ECO patches, runs the whole sign-off of the ECO's configuration with
`--record`, the clock script on the sign-off's own extraction, and then the project's other scripts.
In the run of e4c7120, whose layout stages were already built, the sign-off command took 2 h 51 min
with four sign-off jobs beside other work, and the machine's memory in use peaked at 29.4 GiB, on a
machine with 47 GiB and no swap (alone on the machine, the run of 3844cab took 2 h 34 min in all and
peaked at 31.9 GiB). `make release` runs the release bars on the same build; it reads
`runs/signoff.csv` and cannot write it. The release run of H8 took 2 h 2 min with four jobs. Build
products go to `build/`, which may be a link to a cache folder.
