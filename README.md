# Rybnikon-TRK

Rybnikon-TRK is the pyramidal sparse feature tracker of a visual-inertial odometry chip. It keeps a
rolling band of a three-level image pyramid of the current and the previous frame in eight SRAM
banks and answers each track request from the fusion processor with a position refined by a
coarse-to-fine Lucas-Kanade solve on 8 x 8 windows, checked by a backward pass. It is one flat hard
block, `rybnikon_trk`, on IHP SG13G2 at 108 MHz, with eleven SRAM macros.

![routed layout](doc/layout.png)

The picture is drawn by `scripts/gds_merge.py` from the GDS of the final layout of commit 10e1f5f
(`make gds`).

## Targets and results

The design is **not signed off**. The whole sign-off run (`signoff run signoff/rybnikon_trk.toml`,
every group, both modes) was made on the routed layout of commit 9977cb3 and is recorded in
`runs/signoff_whole.rst`; its misses stand in `signoff/pending`. The layout was then improved
(SRAM clock lead, port buffers held, a trunk ECO that reroutes and moves two cells), and the figures marked "final" come from the
flow's own reports, the project's scripts and a partial sign-off run (timing, structure,
equivalence, antenna, placement, routing) on the layout of commit 10e1f5f, which has had no whole sign-off run of its
own. The RTL is frozen at commit 67ec3a6 (`runs/rtl_freeze.rst`). A CI
rehearsal of commit a206881 in a fresh clone with an empty HOME passed all eight steps of `make
test` in 30.4 minutes. `make signoff` has not yet been run end to end: the whole run was started
by hand with the same command in a clean clone.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup, slow corner | 9.259 ns, slack >= 0 | sign-off: +0.032 ns, met in both modes at every corner (`slack` 39 of 39); final: +0.060 ns by sign-off's timing, +0.159 ns by the flow | whole sign-off, 9977cb3; partial sign-off and `make route`, 10e1f5f |
| pixel clock, scan shift clock | 37.037 ns, 40 ns | sign-off: met | whole sign-off, 9977cb3 |
| hold, fast corner | >= 0 | sign-off: +0.069 ns; final: +0.051 ns by sign-off's timing (shift mode), +0.089 ns by the flow | whole sign-off, 9977cb3; partial sign-off, 10e1f5f |
| port budgets | 3.7 ns in, 4.2 ns out (north); 18.5 ns (west) | `sdc`, `constrained`, `clocks` pass | whole sign-off, 9977cb3 |
| insertion delay, core skew (own script) | <= 3.0 ns, <= 0.6 ns | final: slow 2.813 / 0.544 ns, typical 1.871 / 0.347 ns, fast 1.357 / 0.263 ns (registers and SRAM clock pins) | `make clock-check`, 10e1f5f |
| clock entry and trunk | southwest corner, trunk on Metal4 and Metal5 | pin at the southwest corner, 5 trunk buffers along the south corridor and up the centre spine | `runs/first_route.rst` |
| manufacturability rules (own script) | zero violations | trunk layers 0, padding 0, reserved tracks 0 | `make rule-check`, 10e1f5f |
| static IR drop | 3 % a rail | `ir` passes, fed at 220 points a rail; power 119.4 mW on the dense run | whole sign-off, 9977cb3 |
| DRC, LVS, antennas, router DRC | clean | `drc`, `lvs`, `antenna`, `routing` pass (kit's extra DRC rules left out) | whole sign-off, 9977cb3 |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | 1 pin over in the whole run (315 fF on a port buffer); final: passes, port buffers held at their size | whole sign-off, 9977cb3; partial sign-off, 10e1f5f |
| equivalence | netlist equals RTL | `equiv` passes; own proof of the routed netlist against the RTL passes; sign-off's `rtl` check **could not run** (memory) | whole sign-off, 9977cb3; `make equivalence-routed` |
| scan shift, reset from X (own scripts) | every chain shifts; no unknown control output | 16 chains of 1,744, 1,745 and 564 flops pass; reset from X passes on RTL and routed netlist | `make scan-check xreset xreset-routed` |
| outline, utilization | rectangle, 60 % at start | 3977.28 x 2203.74 um (8.765 mm2), 60.0 % at the floorplan, frozen | `runs/rtl_freeze.rst` |
| size | about 100,000 cells, about 6 mm2 | 192,356 synthesized cells; planned size corrected in the plan | `runs/first_full_p2.rst` |
| throughput, 64 tracks within sixteen lines | FIGURE dense_tracks 64 | 64 (bench run dense) | whole sign-off, 9977cb3 |
| results bit for bit with the model | every run | 12 of 12 bench runs pass on RTL, synthesized and final netlists (`bench`, `gatesim` 24 of 24) | whole sign-off, 9977cb3 |
| coverage | 90 % of lines and branches | 98.93 % lines, 96.52 % branches | whole sign-off, 9977cb3 |
| mutants | 26 of 30, 14 of 20 in control | **19 of 30** in the whole run, 20 of 30 with the bench of 4b9da8f; control passes | `runs/signoff_whole.rst` |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`) and the design review
(`doc/design_review.rst`); the bit-exact model and twelve generated cases; the RTL at P = 2, frozen;
the testbench (twelve runs, 45 s); synthesis, floorplan, grid, scan swap and 16 chains; placement,
the clock trunk and tree, global and detailed routing, fill and the trunk ECO at full size; GDS;
hand-off views (`make handoff`: abstract, netlists, SDC, and SPEF and Liberty for each corner, each
corner in a session of its own); the own scan, reset, clock and rule scripts, each seen to fail on
bad inputs; equivalence of the synthesized and the routed netlist with the RTL; CI through
detailed routing with coverage.

Open, each listed in `signoff/pending` with its figure where it is a sign-off or own-script miss:
- mutants: 20 of 30 caught over all modules; the survivors and the arguments for those believed
  equivalent are in `runs/signoff_whole.rst`;
- the sign-off's `rtl` check: its Yosys read of the RTL to gates was killed for memory at 38 GB on
  this 47 GB machine; the routed netlist is proved equal to the RTL by the project's own
  equivalence job instead;
- the whole sign-off has not been repeated on the final layout; its partial run passed timing,
  electrical, structure, equivalence, antennas, placement and routing, and the rest (DRC, LVS, IR drop, gate-level
  simulation) rests on the whole run of 9977cb3;
- the abstract LEF of the hand-off blocks Metal4 over the whole block, because the reserved-track
  blockages are written into it, so the chip cannot yet use the feed-through tracks from it;
- the cell count is nearly twice the first estimate (see the plan, section Size and P);
- short convergence runs at about 10.6 cycles an iteration, limited by the template unit;
- the equivalence job proves the netlists in settled mode, matching registers by behaviour,
  which is weaker than a one-to-one pairing of registers.

## Using the repository

| path | contents |
|---|---|
| `doc/` | interface, plan (the specification, with floorplan and clocking), design review, integration notes, hand-off views |
| `rtl/` | SystemVerilog, one module per file; top `rtl/rybnikon_trk.sv` |
| `model/` | bit-exact Python reference model, band budget and case generator |
| `tb/`, `tests/cases/` | self-checking testbench and its generated cases; `tb/xreset/` the reset-from-X bench |
| `tests/` | unit benches, scan, layout-check and hand-off fault tests |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, grid, rules, scan, placement, clock trunk and tree, routing, ECO and hand-off stages in OpenROAD Tcl |
| `scripts/` | own checks (floorplan, route, rules, clock, scan shift), GDS merge, pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names or drives the team's synthesis, layout, simulation and equivalence tools, with their versions |

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off's lock, design, bench, coverage and mutant checks, the flow at full size
through detailed routing and the trunk ECO, the floorplan and route checks, the early sign-off, and
equivalence of the synthesized and the routed netlist, and ends on a count of passed and failed
steps. It needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in `tools/README.rst`, and the
machine's `signoff` command, which is the project's sign-off. `make signoff` rebuilds to GDS and
the hand-off views, runs the whole sign-off and then the project's own scripts. Build products go
to `build/`, which may be a link to a cache folder.
