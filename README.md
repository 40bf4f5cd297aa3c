# Rybnikon-TRK

Rybnikon-TRK is the pyramidal sparse feature tracker of a visual-inertial odometry chip. It keeps a
rolling band of a three-level image pyramid of the current and the previous frame in eight SRAM
banks and answers each track request from the fusion processor with a position refined by a
coarse-to-fine Lucas-Kanade solve on 8 x 8 windows, checked by a backward pass. It is one flat hard
block, `rybnikon_trk`, on IHP SG13G2 at 108 MHz, with eleven SRAM macros, 192,348 synthesized
cells and a die of 3977.28 x 2203.74 um.

![final layout: SRAM banks (blue) in two columns with their pair channels, line buffers at the west, standard cells shaded by density, registers coloured by unit](doc/floorplan.png)

The picture shows the final layout, layout K, without wires or power grid
(`scripts/floorplan_picture.py` on the DEF of commit 33a51cc): the eight 1024 x 64 banks stand in
pairs at the east and west edges with their pin channels between them, the track table sits in the
east column, the two line buffers in the west one, and the logic fills the centre.
`doc/layout.png` is the full GDS.

## Targets and results

The design is **not signed off**. Layout K is built by the flow from the RTL with the mends C2 to C6
of the design review, with the clock distribution of our own (an H-tree from the trunk's end to 16 x
16 tap regions, with the template's row gates copied into the regions of their registers; plan,
Clocks, resets and test) and the ECO stage on the routed database that delays early SRAM clocks and
holds the clock trunk to Metal4 and Metal5 (`runs/layout_k.rst`). The whole sign-off (`make
signoff`, that is `signoff run signoff/rybnikon_trk_eco.toml --record`, every group, both modes,
then the project's own scripts) of commit 33a51cc, from a clean clone, ended **SIGNOFF OPEN: 28
checks passed; `rtl` and `mutants` open** under their rows in `signoff/pending`. The project's own
scripts all pass (`make signoff` ends on 11 passed, 0 failed). The commits after 33a51cc change the
layout tool's hook for its extraction rules, with which the flow rebuilds layout K's final DEF byte
for byte, the bench run `offsets`, which gained twelve tracks whose search windows step across the
wrap of each band's row slots (`tests/cases/README.rst`), and documents and records. The RTL is the
same. The table gives each figure's run.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 9.259 ns, slack >= 0 | +0.344 ns, met in both modes at every corner (`slack` 39 of 39) | whole run, 33a51cc |
| pixel clock, scan shift clock | 37.037 ns, 40 ns | met | whole run, 33a51cc |
| hold, fast corner | >= 0 | +0.085 ns | whole run, 33a51cc |
| port budgets | 3.7 ns in, 4.2 ns out (north); 18.5 ns (west) | `sdc`, `constrained`, `clocks` pass (port skew 0.130 ns, clock slew 58 ps at the registers) | whole run, 33a51cc |
| insertion delay, core skew (own script) | <= 3.0 ns, <= 0.6 ns | on sign-off's own extraction: slow 2.808 / 0.477 ns, typical 1.881 / 0.317, fast 1.344 / 0.220; on the hand-off SPEF: slow 2.830 / 0.465 | `make clock-check-signoff` and `make clock-check`, whole run, 33a51cc |
| clock entry and trunk | southwest corner, trunk on Metal4 and Metal5 | pin at x = 35 um on the south edge, four trunk buffers along the south corridor and up the centre spine, then the H-tree, on a rule of double width and spacing | `doc/integration.rst` |
| manufacturability rules (own script) | zero violations | trunk layers 0, padding 0, reserved tracks 0 (also none on the 62 reserved tracks that cross a macro in a gap of its own Metal4) | `make rule-check`, whole run, 33a51cc |
| static IR drop | 3 % a rail | 0.50 % on the worst rail, fed at 220 points a rail; power 183.5 mW on the dense run, 104.6 mW of it in the clock | whole run, 33a51cc |
| DRC, LVS, antennas, router DRC | clean | `drc`, `lvs`, `antenna`, `routing` pass (kit's extra DRC rules and density left out); router 0 | whole run, 33a51cc |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | `electrical` 19 of 19 | whole run, 33a51cc |
| clock-domain crossings and resets | every crossing has a scheme | `crossings` 6 of 6; `pix_rst_n` reaches only its two-flop synchronizer on `pix_clk`, and nothing in the `clk` domain is reset by it | whole run, 33a51cc |
| equivalence | netlist equals RTL | `equiv` passes; `rtl` **open** under a `tool:` row: after a second, optimised read of the RTL 2,436 next states and 55 outputs differ and 10,107 RTL registers are unpaired, as on J and H8, whose release run passed every `rtl` item; own proof of the routed netlist: placed against RTL, routed against placed with copied gates allowed, both equivalent | whole run, 33a51cc; `make equivalence-routed` |
| scan shift, reset from X (own scripts) | every chain shifts; no unknown control output | 16 chains of 26,828 flops shift; reset from X passes on the RTL, synthesized and routed netlists | `make signoff`, 33a51cc |
| outline, utilization | rectangle, 60 % at start | 3977.28 x 2203.74 um (8.765 mm2), 60.0 % at the floorplan, frozen; `goals` pass; 72.9 % placed after the tree | `runs/rtl_freeze.rst`; whole run, 33a51cc |
| size | about 100,000 cells, about 6 mm2 | 192,337 synthesized cells (sign-off's count); the planned size is corrected in the plan | whole run, 33a51cc |
| throughput, 64 tracks within sixteen lines | FIGURE dense_tracks 64 | 64 in each of the two bursts of the bench run dense | whole run, 33a51cc |
| iteration rate with tracks in flight | one iteration every ceil(8 / P) cycles, at P = 2 and 3 | 4.14 and 4.12 cycles an iteration at P = 2, 3.12 and 3.14 at P = 3, within the 8.2 % that band writes may stall the fetch (`make throughput`) | CI rehearsal, a2dee63 |
| results bit for bit with the model | every run | 12 of 12 bench runs pass on the RTL (72 s); `gatesim` 24 of 24 | whole run, 33a51cc |
| coverage | 90 % of lines and branches | 98.9 % of lines, 96.7 % of branches | whole run, 33a51cc |
| mutants | 26 of 30, 14 of 20 in control | **24 of 30**, the same six survivors as before, the most that this draw allows; control 18 of 20 passes | whole run, 33a51cc |

## RTL after freeze

The RTL was frozen at commit 67ec3a6 with the outline. The row base table of `trk_fetch_rowbase`
is built at elaboration, so that the sign-off's gate-level read of the RTL needs 1.9 GiB instead of
more than 78 (design review, C1). That change keeps the function and is carried as an ECO patch:
`make eco-rtl` applies `eco/trk_fetch_rowbase.patch` to a copy under `build/eco`, and
`signoff/rybnikon_trk_eco.toml` judges that copy on the layout that the flow builds from `rtl/`.
`signoff/rybnikon_trk.toml` judges `rtl/` itself, and CI uses it for the checks that need only the
sources. Five mends of the function changed `rtl/` after the freeze (design review, C2 to C6), each
with a test that fails without it, and layout K is built from that RTL with the frozen outline
and floorplan (`runs/rtl_freeze.rst`).

The ECO attempts of earlier layouts that layout K does not need stay in the tree as patches,
outside the build and CI: `runs/clock_insertion_a.patch` to `_g.patch` and
`tools/hooks/clock_tree_options_d2.patch`. The first line of each names the commit it applies to
(3e84e07, e27a431, f18881b, 0b0a275 or 6cfa942), and `runs/clock_insertion.rst` records what each
gave.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), with the reset edge, the frames
taken after a reset, the track table's two entries a track and its scrub, frame starts and their
spacing, short frames, the order of answers and configuration words; the design review
(`doc/design_review.rst`, with the changes after freeze C1 to C6); the bit-exact model and twelve
generated cases; the RTL at P = 2 and P = 3 with its mends, and one ECO; the testbench (twelve runs,
and the dense bursts at P = 3); synthesis, floorplan, grid, scan swap and 16 chains; placement, the
clock trunk, the clock distribution of our own with its balance step, global and detailed routing,
fill, and the clock and trunk ECO on the routed database at full size (layout K); GDS; the hand-off
views (`make handoff`, 55 view checks), with timing models that carry the constraints' 5 % derates;
the own scan, reset, clock and rule scripts, each seen to fail on bad inputs; equivalence of the
synthesized and the routed netlist with the RTL; every sign-off check of layout K but `rtl` and
`mutants` in a whole run; CI through detailed routing and the ECO stage, with coverage and the
dense bursts at both P.

Open (in `signoff/pending` with their figures):
- `rtl` (row with a `tool:` reason): the check's plain read of the RTL leaves counterexamples that
  name no signal, so it reads the RTL a second time with optimisation, which flattens and renames
  unpacked arrays, and then about 10,100 registers on each side lose their partners. Layout K takes
  the same course as J and H8; on H8 the release run passed every `rtl` item and the same ordinary
  run with the gate copies merged back took the same course byte for byte (`runs/signoff_h8.rst`).
  No release run of J or K was made. The project's routed equivalence job stands in and passes, as
  do `equiv` and `gatesim`.
- `mutants`: 24 of 30 caught against 26, in both the ECO's and the frozen RTL's draw. The six
  survivors left change nothing at the ports, or (one) only the engine's timing, which the
  interface leaves free (`runs/mutants_third.rst`); with every time-out 16 times longer the result
  was the same on H8, since the survivors' proofs keep their limit of 20 s of CPU time
  (`runs/mutants_sixth.rst`). With the new `offsets` tracks the frozen RTL's draw still gives 24 of
  30 with the same six survivors (sign-off's mutant step on 18b0ba3).
- no release is made from layout K; releases 1.1 and 1.0 are **not signed off** and carry the
  faults that C2 to C6 mend (`doc/release.rst`).

The ECO scripts for layout J's two misses are the flow's own ECO stage now (`flow/eco_clock.tcl`,
and the fourth round of `flow/eco_trunk.tcl`). On layout K the clock ECO adds one delay cell and the
trunk rounds end after three, so the fourth round does not act there; on layout J's routed database
it removed the last piece (`runs/layout_j_eco.rst`).

Weaknesses found and not fixed: the clock takes 104.6 mW on the dense run, because the trees to the
row gate copies toggle every cycle, and the plan does not budget it; the balance step pads taps from
estimates at global route, and the clock ECO then delays SRAM clocks that lead by more than 0.55 ns
(one on layout K); the trunk ECO routes the nets it repairs without the double-width rule; the
placer times SRAM read registers on straight wires and can put them behind their SRAM
(`runs/global_route_repair.rst`); each timing model's clock-to-output arc moves by one figure taken
at 10 fF beside the pin, so it falls short of a 5 % derate at large loads (66 ps at 1.2 pF on
`req_ready` at the slow corner of H8), and the models were compared with sign-off's own timing on H8
only, where the pixel-input hold was up to 0.19 ns optimistic (`doc/handoff.rst`); global routing of
layout K ends 757 tracks over the adjusted capacity, 408 of them in the channel between the two
northern SRAMs of the east column, beside the sequencer's registers, and 157 in the cell-free strips
at the die's edges, which detailed routing clears (`runs/layout_k.rst`); the bench's twelve runs
took 72 s in the whole run against the 40 s that the sign-off asks, and `offsets` now takes 5.8 s
alone where it took 2.8 (the sign-off's bench step on 18b0ba3, run with twelve jobs, reported 103 s
in all); the cell count is nearly twice the first estimate; short convergence runs at about 10.7
cycles an iteration; the first step of the routed equivalence proves the netlists in settled mode;
the tests of survivors 1, 11 and 30 are narrow (`runs/mutants_fourth.rst`,
`runs/mutants_fifth.rst`); the case generator does not model that the RTL, which takes a
configuration word at once, then holds `req_ready` low until the earlier tracks end; the table scrub
needs sensor frames 500 `pix_clk` periods apart, and at that spacing urgent passes run most of the
time, so a request or a scan step can wait up to 5,200 cycles; the P = 3 settling scan has no unit
test of its own (the P = 3 dense run covers it), and the end of a track whose frame has died
(written lost) has no unit test; the P = 3 rate holds with about 0.1 cycle of margin.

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
detailed routing and the ECO stage, the floorplan and route checks, the early sign-off, and
equivalence of the synthesized and the routed netlist, and ends on a count of passed and failed
steps. A rehearsal of commit 18b0ba3, with the new `offsets` tracks, in a fresh clone with an empty
HOME passed all nine steps in 52 min 4 s alone on the machine (mutants open under their row, 24 of
30; the bench step reported 103 s of runs) and rebuilt layout K's final DEF byte for byte (MD5
388c7307...), as rehearsals of a2dee63 (31 min 25 s) and 33a51cc (34 min 46 s) did on the machine of
the whole sign-off. The commits after 18b0ba3 change documents and records.

It needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in `tools/README.rst`, GNU patch, and
the machine's `signoff` command, which is the project's sign-off. `make signoff` rebuilds to GDS and
the hand-off views, applies the ECO patches, runs the whole sign-off of the ECO's configuration with
`--record`, the clock script on the sign-off's own extraction, and then the project's other scripts.
In the run of 33a51cc, whose layout stages were already built, the sign-off command took 2 h 36 min
with four sign-off jobs, beside two CI rehearsals for its first 70 minutes, and the machine's memory
in use peaked at 33.3 GiB, on a machine with 47 GiB and no swap. `make release` runs the release bars on the same build; it reads
`runs/signoff.csv` and cannot write it. The release run of H8 took 2 h 2 min with four jobs. Build
products go to `build/`, which may be a link to a cache folder.
