# Rybnikon-TRK

Rybnikon-TRK is the pyramidal sparse feature tracker of a visual-inertial odometry chip. It keeps a
rolling band of a three-level image pyramid of the current and the previous frame in eight SRAM
banks and answers each track request from the fusion processor with a position refined by a
coarse-to-fine Lucas-Kanade solve on 8 x 8 windows, checked by a backward pass. It is one flat hard
block, `rybnikon_trk`, on IHP SG13G2 at 108 MHz, with eleven SRAM macros, 192,356 synthesized
cells and a die of 3977.28 x 2203.74 um.

![final layout: SRAM banks (blue) in two columns with their pair channels, line buffers at the west, standard cells shaded by density, registers coloured by unit](doc/floorplan.png)

The picture shows the final layout without wires or power grid (`scripts/floorplan_picture.py` on
the DEF of commit 640e1f5): the eight 1024 x 64 banks stand in pairs at the east and west edges
with their pin channels between them, the track table sits in the east column, the two line
buffers in the west one, and the logic fills the centre. `doc/layout.png` is the full GDS.

## Targets and results

The design is **not signed off**. The layout has a clock distribution of our own (an H-tree from
the trunk's end to 16 x 16 tap regions, with the template's row gates copied into the regions of
their registers; plan, Clocks, resets and test). The whole sign-off (`make signoff`, that is
`signoff run signoff/rybnikon_trk_eco.toml --record`, every group, both modes, then the project's
own scripts) of commit 3844cab, the final layout (run H8), from a clean clone and alone on the
machine, ended **SIGNOFF FAIL: 28 checks passed; `rtl` failed, `mutants` open**
(`runs/signoff_h8.rst`). Both are listed in `signoff/pending`; the row of `rtl` then named only its registers item, and its outputs failed too, so the verdict was FAIL rather than OPEN, and the row now covers the whole check. Of the project's own scripts, that
run passed all ten but the sign-off step, and the clock script on sign-off's own extraction reads
2.786 ns of insertion and 0.575 ns of skew at the slow corner. Release 1.1 is made from commit 3c31e3b with that layout: its release run on the same build ended SIGNOFF FAIL with 29 passed, `mutants` and `rtl` failing, but every item of `rtl` passed there, and it failed only on the pending row that the ordinary run needs (`doc/release.rst`). The table gives
each figure's run. The previous layout, whose tree the tree builder grew (whole run of 3a65b55:
SIGNOFF OPEN, clock insertion 3.054 ns), is recorded in `runs/signoff_eco_third.rst`.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 9.259 ns, slack >= 0 | +0.132 ns, met in both modes at every corner (`slack` 39 of 39) | whole run, 3844cab |
| pixel clock, scan shift clock | 37.037 ns, 40 ns | met | whole run, 3844cab |
| hold, fast corner | >= 0 | +0.072 ns | whole run, 3844cab |
| port budgets | 3.7 ns in, 4.2 ns out (north); 18.5 ns (west) | `sdc`, `constrained`, `clocks` pass (port skew 0.126 ns, clock slew 59 ps at the registers) | whole run, 3844cab |
| insertion delay, core skew (own script) | <= 3.0 ns, <= 0.6 ns | on sign-off's own extraction: slow **2.786** / **0.575** ns, typical 1.868 / 0.379, fast 1.338 / 0.267; on the hand-off SPEF: slow 2.791 / 0.559; read without the 5 % derate, as sign-off's clock arrivals are | `make clock-check-signoff` and `make signoff`, 3844cab |
| clock entry and trunk | southwest corner, trunk on Metal4 and Metal5 | pin at x = 35 um on the south edge, four trunk buffers along the south corridor and up the centre spine, then the H-tree, on a rule of double width and spacing | `doc/integration.rst` |
| manufacturability rules (own script) | zero violations | trunk layers 0, padding 0, reserved tracks 0 (also none on the 62 reserved tracks that cross a macro in a gap of its own Metal4) | `make signoff`, 3844cab |
| static IR drop | 3 % a rail | 0.52 % on the worst rail, fed at 220 points a rail; power 182.6 mW on the dense run, 100.0 mW of it in the clock (34.4 mW before the gate copies) | whole run, 3844cab |
| DRC, LVS, antennas, router DRC | clean | `drc`, `lvs`, `antenna`, `routing` pass (kit's extra DRC rules and density left out); router 0 | whole run, 3844cab |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | `electrical` 19 of 19 | whole run, 3844cab |
| equivalence | netlist equals RTL | `equiv` passes; `rtl` **fails** after a second, optimised read of the RTL (2,354 next states and 55 outputs, 10,081 RTL registers unpaired), listed in `signoff/pending` with a `tool:` reason, since on the same build every item of `rtl` passes under the release bars (2,123 of 83,205 points on random cycles); own proof of the routed netlist: placed against RTL, routed against placed with copied gates allowed, both equivalent | whole run and release run, 3844cab; `make equivalence-routed` |
| scan shift, reset from X (own scripts) | every chain shifts; no unknown control output | 16 chains of 26,729 flops shift; reset from X passes on the RTL, synthesized and routed netlists | `make signoff`, 3844cab |
| outline, utilization | rectangle, 60 % at start | 3977.28 x 2203.74 um (8.765 mm2), 60.0 % at the floorplan, frozen; `goals` pass; 72.4 % placed after the tree | `runs/rtl_freeze.rst`; whole run, 3844cab |
| size | about 100,000 cells, about 6 mm2 | 192,345 synthesized cells (sign-off's count); the planned size is corrected in the plan | whole run, 3844cab |
| throughput, 64 tracks within sixteen lines | FIGURE dense_tracks 64 | 64 (bench run dense) | whole run, 3844cab |
| results bit for bit with the model | every run | 12 of 12 bench runs pass on the RTL; `gatesim` 24 of 24 | whole run, 3844cab |
| coverage | 90 % of lines and branches | 99.0 % of lines, 96.9 % of branches | whole run, 3844cab |
| mutants | 26 of 30, 14 of 20 in control | **24 of 30**, the most that this draw allows; control 18 of 20 passes; patience 16 changes nothing | whole run, 3844cab; `runs/mutants_sixth.rst` |

## RTL after freeze

The RTL was frozen at commit 67ec3a6. One change came after it: the row base table of
`trk_fetch_rowbase` is built at elaboration, so that the sign-off's gate-level read of the RTL
needs 1.9 GiB instead of more than 78 (design review, Changes after RTL freeze). It changes no
function. A layout rebuilt from it missed setup at sign-off by 0.219 ns, because the placer put
one pair's read registers behind an SRAM (`runs/global_route_repair.rst`), so the change is carried
as an ECO: `rtl/` stays frozen and the flow builds the layout from it, `eco/trk_fetch_rowbase.patch`
is applied by `make eco-rtl` to a copy under `build/eco`, and `signoff/rybnikon_trk_eco.toml` judges
that copy on that layout, with a frozen table that holds the final netlist to the one that the flow
wrote. The flow itself changed from the clock tree on in this round; the netlist, the floorplan
and the placement's design did not. `signoff/rybnikon_trk.toml` judges the frozen RTL itself, and
CI uses it for the checks that need only the sources.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`) and the design review
(`doc/design_review.rst`, with the review of the new clocking); the bit-exact model and twelve
generated cases; the RTL at P = 2, frozen, with one ECO; the testbench (twelve runs); synthesis,
floorplan, grid, scan swap and 16 chains; placement, the clock trunk, the clock distribution of our
own with its balance step, global and detailed routing, fill and the trunk ECO at full size; GDS;
the hand-off views (`make handoff`, 55 view checks), with timing models that carry the
constraints' 5 % derates; the own scan, reset, clock and rule scripts, each seen to fail on bad
inputs, and the rule script's count of wires on reserved tracks that cross a macro in a gap of its
Metal4; equivalence of the synthesized and the routed netlist with the RTL; clock insertion and
skew within 3.0 and 0.6 ns at every corner on sign-off's own extraction (own script); every
sign-off check of the final layout but `rtl` and `mutants` in a whole run alone on the machine; CI
through detailed routing with coverage; the release run of the final layout's build, and release 1.1 (`doc/release.rst`).

Open (mutants and rtl in `signoff/pending` with their figures):
- `rtl` (row with a `tool:` reason): on the final layout's build the check fails in the ordinary
  run and passes every item under the release bars. In the ordinary run its plain read of the RTL
  leaves counterexamples that name no signal, so it reads the RTL a second time with optimisation,
  which flattens and renames unpacked arrays, and then 10,081 RTL registers lose their partners.
  The same run on the layout with the 2,612 gate copies merged back takes the same course byte for
  byte, so the copies are not the trigger (`runs/signoff_h8.rst`). The release bars refuse the
  pending row that the ordinary run needs, so `rtl` fails in one of the two runs whatever the row.
  The project's routed equivalence job stands in and passes, as do `equiv` and `gatesim`.
- `mutants`: 24 of 30 caught against 26, in both the ECO's and the frozen RTL's draw. The six
  survivors left change nothing at the ports, or (one) only the engine's timing, which the
  interface leaves free (`runs/mutants_third.rst`); with every time-out 16 times longer the result
  is the same, since the survivors' proofs keep their limit of 20 s of CPU time
  (`runs/mutants_sixth.rst`).
- release 1.1 and release 1.0 are **not signed off** (`doc/release.rst`).

Weaknesses found and not fixed: the clock takes 100.0 mW on the dense run, against 34.4 mW in the
whole run of 3a65b55, because the trees to the 2,612 gate copies toggle every cycle, and the plan
does not budget it; the skew on sign-off's own extraction is 0.575 ns, 25 ps under the limit; the
balance step pads taps from estimates at global route; the trunk ECO routes the nets it repairs
without the double-width rule; the placer times SRAM read registers on straight wires and can put
them behind their SRAM (`runs/global_route_repair.rst`), and the balance step once clocked an SRAM
after its read registers, now mended (design review, CK2); each timing model's clock-to-output
arc moves by one figure taken at 10 fF, so it falls short of a 5 % derate at large loads (66 ps at
1.2 pF on `req_ready` at the slow corner), and against sign-off's own timing at the slow corner the
models' pixel-input hold is up to 0.19 ns optimistic, while typical and fast were not compared
(`doc/handoff.rst`, section Final layout, with the derates); global routing ends about 2,300 tracks over the adjusted
capacity, almost all in the cell-free strips at the die's east and west edges
(`runs/global_route_overflow.rst`); the bench's twelve runs took 63 s in the whole run of 3844cab against
the 40 s that the sign-off asks; the cell count is nearly twice the first estimate; short convergence runs at
about 10.6 cycles an iteration; the first step of the routed equivalence proves the netlists in
settled mode; the tests of survivors 1, 11 and 30 are narrow (`runs/mutants_fourth.rst`,
`runs/mutants_fifth.rst`); the case generator does not model that the RTL, which takes a configuration
word at once, then holds `req_ready` low until the earlier tracks end.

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

It runs the sign-off's lock, design, bench, coverage and mutant checks on the frozen RTL, the
testbench's dense bursts at P = 2 and P = 3 (`make throughput`, about 100 s), the flow
at full size through detailed routing and the trunk ECO, the floorplan and route checks, the early
sign-off, and equivalence of the synthesized and the routed netlist, and ends on a count of passed
and failed steps. A rehearsal of commit 8764fdc in a fresh clone with an empty HOME, alone on the
machine, passed all eight steps in 26 min 25 s (mutants open under their row, 24 of 30) and
rebuilt the final DEF byte for byte; the commits after it change only documents. One of 3315038
passed 8 of 8 in 35 min 46 s beside the release run.

It needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in `tools/README.rst`, GNU patch, and
the machine's `signoff` command, which is the project's sign-off. `make signoff` rebuilds to GDS and
the hand-off views, applies the ECO patches, runs the whole sign-off of the ECO's configuration with
`--record`, the clock script on the sign-off's own extraction, and then the project's other
scripts. In the run of 3844cab, whose layout stages were already built, it took 2 h 34 min with
four sign-off jobs, alone on the machine, and the machine's memory in use peaked at 31.9 GiB, on a
machine with 47 GiB and no swap. `make release` runs the release bars on the same build; it reads
`runs/signoff.csv` and cannot write it. The release run of the final layout took 2 h 2 min with four jobs, with a CI rehearsal and an `rtl` run beside it. Build products go to `build/`, which may be a
link to a cache folder.
