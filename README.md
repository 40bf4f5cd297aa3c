# Rybnikon-TRK

Rybnikon-TRK is the pyramidal sparse feature tracker of a visual-inertial odometry chip. It keeps a
rolling band of a three-level image pyramid of the current and the previous frame in eight SRAM
banks and answers each track request from the fusion processor with a position refined by a
coarse-to-fine Lucas-Kanade solve on 8 x 8 windows, checked by a backward pass. It is one flat hard
block, `rybnikon_trk`, on IHP SG13G2 at 108 MHz, with eleven SRAM macros, 192,356 synthesized
cells and a die of 3977.28 x 2203.74 um.

![final layout: SRAM banks (blue) in two columns with their pair channels, line buffers at the west, standard cells shaded by density, registers coloured by unit](doc/floorplan.png)

The picture shows the final layout without wires or power grid (`scripts/floorplan_picture.py` on
the DEF of commit e4d35a8, which the released commit rebuilds byte for byte): the eight 1024 x 64 banks stand in pairs at the east and west edges
with their pin channels between them, the track table sits in the east column, the two line
buffers in the west one, and the logic fills the centre. `doc/layout.png` is the full GDS.

## Targets and results

The design is **not signed off**. The whole sign-off (`make signoff`, that is
`signoff run signoff/rybnikon_trk_eco.toml --record`, every group, both modes, then the project's
own scripts) of commit 3a65b55, from a clean clone with the sign-off command alone on the machine,
ended **SIGNOFF OPEN: 29 checks passed, `mutants` open at 24 of 30** (`runs/signoff_eco_third.rst`).
Its layout is the frozen RTL's, the same DEF byte for byte as the one that the release run of
e6a4c38 and the whole runs of e4d35a8, 0b0a275 and 8e7b61f judged, and the configuration judges
the RTL with the ECO patch of `eco/` on it (see below). Of the project's own scripts, the same
`make signoff` passed the GDS merge, the hand-off views, the routed equivalence, scan shift, reset
from X three times, the rule check and the route check, and the clock script misses the insertion
limit at the slow corner. Every figure below is from that run unless the row says otherwise.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 9.259 ns, slack >= 0 | +0.060 ns, met in both modes at every corner (`slack` 39 of 39) | whole run, 3a65b55 |
| pixel clock, scan shift clock | 37.037 ns, 40 ns | met | whole run, 3a65b55 |
| hold, fast corner | >= 0 | +0.051 ns | whole run, 3a65b55 |
| port budgets | 3.7 ns in, 4.2 ns out (north); 18.5 ns (west) | `sdc`, `constrained`, `clocks` pass | whole run, 3a65b55 |
| insertion delay, core skew (own script) | <= 3.0 ns, <= 0.6 ns | **slow 3.054** / 0.565 ns; typical 2.064 / 0.377, fast 1.498 / 0.290 (each corner's hand-off SPEF with sign-off's capacitance factor, read without the 5 % OCV derate as sign-off's clock arrivals are; 3.207 ns with it) | `make signoff`, 3a65b55 clone; `runs/clock_insertion.rst` |
| clock entry and trunk | southwest corner, trunk on Metal4 and Metal5 | pin at x = 35 um on the south edge, five trunk buffers along the south corridor and up the centre spine | `doc/integration.rst` |
| manufacturability rules (own script) | zero violations | trunk layers 0, padding 0, reserved tracks 0 | `make signoff`, 3a65b55 clone |
| static IR drop | 3 % a rail | 0.44 % on the worst rail, fed at 220 points a rail; power 116.6 mW on the dense run | whole run, 3a65b55 |
| DRC, LVS, antennas, router DRC | clean | `drc`, `lvs`, `antenna`, `routing` pass (kit's extra DRC rules and density left out) | whole run, 3a65b55 |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | `electrical` 19 of 19 | whole run, 3a65b55 |
| equivalence | netlist equals RTL | `equiv` passes; `rtl` against the RTL with the ECO patch passes 7 of 7 items, with pair 5's recoded row base under `[[retimed]]` and 2,241 of 83,193 compare points resting on 20,000 random cycles (not a full proof); it failed in the first whole run of 0b0a275 without that entry, and under the release bars in the release run of e6a4c38; own proof of the routed netlist against the frozen RTL: equivalent (settled mode) | whole run and `make signoff`, 3a65b55; `runs/signoff_eco_third.rst`, `runs/signoff_eco_second.rst`, `runs/signoff_eco_whole.rst` |
| scan shift, reset from X (own scripts) | every chain shifts; no unknown control output | 16 chains of 26,729 flops shift; reset from X passes on the RTL, synthesized and routed netlists | `make signoff`, 3a65b55 clone |
| outline, utilization | rectangle, 60 % at start | 3977.28 x 2203.74 um (8.765 mm2), 60.0 % at the floorplan, frozen; `goals` pass | `runs/rtl_freeze.rst` |
| size | about 100,000 cells, about 6 mm2 | 192,356 synthesized cells; the planned size is corrected in the plan | `runs/first_full_p2.rst` |
| throughput, 64 tracks within sixteen lines | FIGURE dense_tracks 64 | 64 (bench run dense) | whole run, 3a65b55 |
| results bit for bit with the model | every run | 12 of 12 bench runs pass on the RTL; `gatesim` 24 of 24 | whole run, 3a65b55 |
| coverage | 90 % of lines and branches | `coverage` passes | whole run, 3a65b55 |
| mutants | 26 of 30, 14 of 20 in control | **24 of 30**, the most that this draw allows; control 18 of 20 passes | whole run, 3a65b55 |

## RTL after freeze

The RTL was frozen at commit 67ec3a6. One change came after it: the row base table of
`trk_fetch_rowbase` is built at elaboration, so that the sign-off's gate-level read of the RTL
needs 1.9 GiB instead of more than 78 (design review, Changes after RTL freeze). It changes no
function. A layout rebuilt from it missed setup at sign-off by 0.219 ns, because the placer put
one pair's read registers behind an SRAM (`runs/global_route_repair.rst`), so the change is carried
as an ECO: `rtl/` and `flow/` stay frozen and rebuild the judged layout, `eco/trk_fetch_rowbase.patch`
is applied by `make eco-rtl` to a copy under `build/eco`, and `signoff/rybnikon_trk_eco.toml` judges
that copy on the frozen layout, with a frozen table that holds the final netlist to the frozen
flow's. `signoff/rybnikon_trk.toml` judges the frozen RTL itself, and CI uses it for the checks that
need only the sources.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`) and the design review
(`doc/design_review.rst`); the bit-exact model and twelve generated cases; the RTL at P = 2, frozen,
with one ECO; the testbench (twelve runs); synthesis, floorplan, grid, scan swap and 16 chains;
placement, the clock trunk and tree, global and detailed routing, fill and the trunk ECO at full
size; GDS; the hand-off views (`make handoff`: an abstract with every reserved Metal4 track free,
netlists, the SDC of both modes written from the layout, and SPEF and Liberty for each corner with
sign-off's capacitance factors, 40 view checks); the own scan, reset, clock and rule scripts, each
seen to fail on bad inputs; equivalence of the synthesized and the routed netlist with the RTL; the
memory of the sign-off's `rtl` check, which now reads the RTL in 1.9 GiB and passes every item in a
run of its own (`runs/rtl_check.rst`) and in the second and third whole runs; CI through detailed routing with coverage; the release run of
the final build.

Open (mutants and the clock in `signoff/pending` with their figures):
- `mutants`: 24 of 30 caught against 26, in both the ECO's and the frozen RTL's draw. The
  `statuses` run catches survivors 1 and 11 among its low-contrast dots, and `withheld` catches
  survivor 30 with a replay schedule in which a replay word must wait for its queue
  (`runs/mutants_fourth.rst`, `runs/mutants_fifth.rst`); the whole run of 3a65b55 is the first
  to judge the last two. The six survivors left change nothing
  at the ports, or (one) only the engine's timing, which the interface leaves free
  (`runs/mutants_third.rst`).
- `rtl`: passes in the whole runs of 8e7b61f and 3a65b55, with a `[[retimed]]` entry for the row base table of
  fetch pair 5, which synthesis recoded from the RTL's 3-bit `first` into the 4-bit
  `u_fetch.row_slot[5]`. Without the entry, the first whole run of 0b0a275 paired neither and
  failed (`runs/signoff_eco_whole.rst`). It is not a full proof: 2,241 compare points rest on
  random cycles. Under the release bars the check failed in the release run of e6a4c38
  (`runs/signoff_release.rst`), and no release run has judged the entry.
- clock insertion: 3.054 ns at the slow corner against 3.0 (3.207 with the 5 % derate, which the
  script read until commit 0b0a275). The template's 80 row clock gates drive registers across the
  whole core, so the trees below the gates take 1.3 to 1.5 ns after the gates' clock pins; nine
  attempts are recorded in `runs/clock_insertion.rst`. The best measured, run F, an ECO that
  moves 15 late gates' clock pins up the tree, reached 3.018 ns with 5,132 hold buffers and is
  not adopted. Run G, the split of every gate into copies as an ECO with the tree below the trunk
  built again, came out worse in all five variants at global route (the best 0.29 ns later than
  the final layout by the same estimate); a gate's registers lie far apart on this placement,
  the likeliest reason, not shown to be the cause.
- release 1.0 was made from the build of e6a4c38 with its verdict, **not signed off** (`doc/release.rst`).

Weaknesses found and not fixed: the flow's estimates carry the stock via resistance (2 ohm a cut
against the kit's 20), so its slack reads about 0.1 ns better than sign-off's on this layout and
0.43 ns better on the rebuilt one; the placer times SRAM read registers on straight wires and can
put them behind their SRAM, which the next change of the netlist must watch
(`runs/global_route_repair.rst`); the timing models leave out the 5 % derates (`doc/handoff.rst`);
global routing ends about 2,040 tracks over the adjusted capacity, almost all in the cell-free strips
at the die's east and west edges (`runs/global_route_overflow.rst`); the bench's twelve runs take
40.5 to 50.7 s alone against the 40 s that the sign-off asks, the old cases 43.8 s in the same
test; the cell count is nearly twice the first
estimate; short convergence runs at about 10.6 cycles an iteration; the equivalence job proves the
netlists in settled mode; the `statuses` run's test of survivor 1 rests on two chosen tracks at
texture threshold 1, that of survivor 11 on two templates that land in a slot that the engine
chooses, and that of survivor 30 on pipeline latencies that the case generator cannot see; the
case generator does not model that the RTL takes a configuration word only after the earlier
tracks end.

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

It runs the sign-off's lock, design, bench, coverage and mutant checks on the frozen RTL, the flow
at full size through detailed routing and the trunk ECO, the floorplan and route checks, the early
sign-off, and equivalence of the synthesized and the routed netlist, and ends on a count of passed
and failed steps. A rehearsal of commit 677b27d (after the third whole sign-off and clock runs F
and G) in a fresh clone with an empty HOME passed all eight steps in 25 min 34 s (mutants open
under their row, 24 of 30), with the machine otherwise idle but for short clock trials; the commits
after it change only documents, run records, clock-trial patches and the pending list's text.

It needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in `tools/README.rst`, GNU patch, and
the machine's `signoff` command, which is the project's sign-off. `make signoff` rebuilds to GDS and
the hand-off views, applies the ECO patches, runs the whole sign-off of the ECO's configuration with
`--record` and then the project's own scripts; in the run of 3a65b55, whose layout stages were
already built, it took 2 h 39 min with four sign-off jobs, the sign-off command 2 h 10 min of it,
and the machine's memory in use peaked at 32.2 GiB with nothing else running, on a machine
with 47 GiB and no swap. `make release` runs the release bars on the same
build; it reads `runs/signoff.csv` and cannot write it. The release run took 1 h 37 min with five
jobs, and the machine's memory in use peaked at 39 GiB with a CI rehearsal beside it. Build
products go to `build/`, which may be a link to a cache folder.
