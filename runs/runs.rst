Layout runs
===========

Each row is one run of the flow that decided something. Timing is at the slow corner
(1.08 V, 125 C) with ideal clocks after detailed placement, with 5 % OCV and 0.278 ns of setup
uncertainty on ``clk``, except for the clock tree trial, which is timed behind the tree at both
corners.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 18 10 12 8

   * - run
     - netlist
     - cells
     - die (um)
     - placed utilization
     - placed WNS / TNS (ns)
     - record
   * - stand-in floorplan
     - stand-in top with the macro wrappers
     - 121,958
     - 2902.56 x 2203.74
     - 62.3 %
     - -0.283 / -4.870
     - `Stand-in floorplan and placement <standin_floorplan.rst>`_
   * - floorplan check fault
     - stand-in, one bank flipped
     - 121,958
     - 2902.56 x 2203.74
     - 62.3 %
     - not timed
     - `Floorplan check on a bad layout <check_floorplan_fault.rst>`_
   * - units alone
     - each unit as its own top
     - 180,551
     - none
     - none
     - estimate only
     - `Unit synthesis before the top landed <unit_synthesis.rst>`_
   * - first full synthesis, P = 2
     - commit 6b7dc12
     - 184,487
     - 3839.52 x 2203.74
     - 62.2 %
     - +0.175 / 0.000
     - `First full synthesis and placement <first_full_p2.rst>`_
   * - clock tree trial
     - commit 6b7dc12, placed
     - 184,487
     - 3839.52 x 2203.74
     - not measured
     - +0.218 / 0.000, hold +0.050
     - `Clock tree trial on the first placement <cts_trial.rst>`_
   * - outline held, RTL grown
     - commit b405633
     - 192,563
     - 3839.52 x 2203.74
     - 65.4 %
     - +0.261 / 0.000
     - `Outline sized again until RTL freeze <resize_before_freeze.rst>`_
   * - last run of the day
     - commit 740122c
     - 191,759
     - 3974.40 x 2203.74
     - 62.0 %
     - +0.254 / 0.000
     - `Placement at commit 740122c <latest_p2.rst>`_
   * - CI rehearsal, fresh clone, empty HOME
     - commit bcaa063
     - 192,356
     - 3977.28 x 2203.74
     - 62.0 %
     - +0.215 / 0.000
     - this table: make test 5 passed, 0 failed in 27 min; bench 12 of 12, dense_tracks 64; mutants 14 of 30 (open); early sdc, constrained, exceptions pass; equivalence proved

Routed runs
-----------

From the clock tree on, timing is the flow's own on extracted wires at both corners (setup at
the slow one, hold at the fast one), with the kit flow's nominal extraction rules. Overflow is
global routing's count of tracks over the adjusted capacity after its repair; DRC is the detailed
router's count. Area is the flow's design area, macros included and fill left out.

.. list-table::
   :header-rows: 1
   :widths: 18 9 13 9 14 8 11 18

   * - run
     - commit
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - overflow (tracks, edges)
     - router DRC
     - area (um2)
     - record
   * - first route, tree builder alone
     - 0f3626b
     - +0.200 / 0 (global route -0.370)
     - +0.093
     - 5,459 on 2,279 (0.65/0.50 adjustments); 2,194 on 942 after
     - 0
     - not kept
     - `First routes <first_route.rst>`_
   * - trunk every 400 um, ``-clk_nets``
     - scratch
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - `First routes <first_route.rst>`_ (gated trees 2.18 ns apart)
   * - trunk every 1,000 um, trunk layers held
     - 9977cb3
     - +0.200 / 0
     - +0.085
     - not kept (2,036 on 933 in the run before, no edge short)
     - 0
     - 6,200,012
     - `Whole sign-off <signoff_whole.rst>`_
   * - SRAM clocks two levels up, port buffers held, outline frozen
     - 3ccc136
     - +0.158 / 0
     - +0.089
     - 2,041 on 935, no edge short
     - 0
     - 6,201,682
     - `First routes <first_route.rst>`_
   * - trunk ECO, nets routed again
     - 40e8284
     - +0.159 / 0
     - +0.089
     - as 3ccc136 (2 nets routed again)
     - 0
     - 6,201,682
     - `First routes <first_route.rst>`_ (1 trunk piece left)
   * - trunk ECO, two cells moved
     - 10e1f5f
     - +0.159 / 0
     - +0.089
     - as 3ccc136 (the trunk nets and the nets of the 2 moved cells routed again)
     - 0
     - 6,201,682
     - `First routes <first_route.rst>`_
   * - trunk ECO, rebuilt from a new checkout
     - 7230937
     - +0.159 / 0
     - +0.089
     - 2,041 on 935, no edge short
     - 0
     - 6,201,682
     - `Global-route overflow <global_route_overflow.rst>`_, `Clock insertion <clock_insertion.rst>`_
   * - A: via resistance of the technology LEF, tree buffers 8 and 16, skew bound 0.30 ns
     - scratch
     - +0.077 / 0
     - +0.080
     - not kept
     - not kept
     - not kept
     - `Clock insertion <clock_insertion.rst>`_ (slow insertion 3.321 ns)
   * - C: via resistance of the technology LEF, template row gates split (1,200 copies)
     - scratch
     - +0.160 / 0
     - +0.095
     - not kept
     - 0
     - not kept
     - `Clock insertion <clock_insertion.rst>`_ (slow insertion 3.135 ns; 5 trunk pieces off layer)
   * - whole sign-off (``make signoff``, clean clone)
     - e4d35a8
     - +0.060 / 0 (sign-off); +0.159 (flow)
     - +0.051 (sign-off); +0.089 (flow)
     - 2,041 on 935, no edge short
     - 0
     - 6,201,682
     - `Whole sign-off of the final layout <signoff_final.rst>`_: SIGNOFF OPEN, 27 passed; own scripts 9 of 10
   * - row base table at elaboration, one global-route repair
     - f18881b
     - -0.309 / -0.756 (global route -4.653)
     - +0.095
     - 2,100
     - 0
     - not kept
     - `Global-route repair in two rounds <global_route_repair.rst>`_
   * - global-route repair in two rounds, trunk ECO of eight sites
     - 424324a
     - +0.211 / 0 (global route -1.158)
     - +0.087
     - 2,134
     - 0
     - 6,218,167
     - `Global-route repair in two rounds <global_route_repair.rst>`_
   * - whole sign-off of 989f649 (clean clone), stopped after its ``slack`` check failed
     - 989f649
     - -0.219 / -1.032 (sign-off); +0.211 (flow)
     - not reached
     - 2,134
     - 0
     - 6,218,167
     - `Global-route repair in two rounds <global_route_repair.rst>`_
   * - B: kit via resistance in the finishing stage and the ECO
     - scratch
     - -0.152 / -0.579
     - +0.084
     - as 989f649
     - not kept
     - not kept
     - `Global-route repair in two rounds <global_route_repair.rst>`_
   * - A: kit via resistance in every stage, with pair read-register regions or moves
     - scratch
     - global route -1.624; then not routed (overflow 33,056; placement stopped; placed -0.315)
     - not kept
     - not kept
     - not kept
     - not kept
     - `Global-route repair in two rounds <global_route_repair.rst>`_
   * - C2, D1, D2, D3: clock tree trials on f18881b
     - scratch
     - C2 routed, the rest stopped at the tree or at global route
     - not kept
     - not kept
     - not kept
     - not kept
     - `Clock insertion <clock_insertion.rst>`_ (second round; C2 3.172 ns at the latest register)
   * - release run (``signoff run ... --release``), clean clone
     - e6a4c38
     - +0.060 / 0 (sign-off); +0.159 (flow)
     - +0.051 (sign-off); +0.089 (flow)
     - as e4d35a8 (same DEF)
     - 0
     - 6,201,682
     - `Release run of the final build <signoff_release.rst>`_: SIGNOFF FAIL, 29 passed; mutants and rtl failed
   * - whole run (``make signoff``), clean clone
     - 0b0a275
     - +0.060 / 0 (sign-off)
     - +0.051 (sign-off)
     - as e4d35a8 (same DEF)
     - 0
     - 6,201,682
     - `Whole sign-off of the ECO configuration <signoff_eco_whole.rst>`_: SIGNOFF FAIL, 28 passed; rtl failed, mutants open (22 of 30)
   * - E: clock buffer ECO on the final database
     - scratch
     - -0.028 (ECO's own extraction; -0.026 before)
     - +0.008 (ECO's own extraction; +0.027 before)
     - 449 buffers resized, 5,227 nets routed again
     - 0
     - not kept
     - `Clock insertion <clock_insertion.rst>`_ (third round; 3.054 to 3.033 ns, not adopted)
   * - second whole run (``make signoff``), clean clone
     - 8e7b61f
     - +0.060 / 0 (sign-off)
     - +0.051 (sign-off)
     - as e4d35a8 (same DEF)
     - 0
     - 6,201,682
     - `Second whole sign-off of the ECO configuration <signoff_eco_second.rst>`_: SIGNOFF OPEN, 29 passed; rtl passed, mutants open (22 of 30)
   * - third whole run (``make signoff``), clean clone
     - 3a65b55
     - +0.060 / 0 (sign-off)
     - +0.051 (sign-off)
     - as e4d35a8 (same DEF)
     - 0
     - 6,201,682
     - `Third whole sign-off of the ECO configuration <signoff_eco_third.rst>`_: SIGNOFF OPEN, 29 passed; rtl passed, mutants open (24 of 30)
   * - F: clock gates moved up the tree, ECO on the final database
     - scratch
     - -0.006 (ECO's own extraction; -0.026 before)
     - +0.073 (ECO's own extraction; +0.027 before)
     - 15 gate clock pins moved, 17 clock nets routed again, 5,132 hold buffers
     - 0
     - not kept
     - `Clock insertion <clock_insertion.rst>`_ (fifth round; 3.054 to 3.018 ns, not adopted)
   * - G: clock gates split by location, tree below the trunk built again, ECO on the final database
     - scratch
     - -2.034 to -3.781 (global route, five variants)
     - -0.134 to -1.846 (global route)
     - 11,470 tree buffers removed, 1,200 or 2,480 gate copies
     - not routed
     - not kept
     - `Clock insertion <clock_insertion.rst>`_ (sixth round; latest register 3.121 to 5.142 ns at global route, where the final layout reads 2.830; not adopted)
   * - H: clock distribution of our own (H-tree to 16 x 16 taps, gate copies, balance at global
       route), via resistance of the technology LEF in every stage, trunk ECO in rounds
     - bc4794b
     - +0.073 / 0 (global route -1.061)
     - +0.078
     - 2,309 on 1,063, no edge short
     - 0
     - 6,225,240
     - `Clock insertion <clock_insertion.rst>`_ (seventh round; slow insertion 2.839 ns, skew 0.432 ns on the flow's extraction; whole sign-off of 070b632: FAIL on clock slew and rtl)
   * - H8: H and a buffer behind every row gate copy that drives more than one register
     - 640e1f5
     - +0.159 / 0 (sign-off: +0.132 at the slow corner)
     - +0.090 (sign-off: +0.072 at the fast corner)
     - 2,342 on 1,037, no edge short
     - 0
     - not read
     - `Clock insertion <clock_insertion.rst>`_ (slow insertion 2.791 ns, skew 0.559 ns on the flow's extraction), `Whole sign-off of the clock distribution <signoff_clock_h.rst>`_ (group run)
   * - whole run (``make signoff``) of H8, clean clone, alone on the machine
     - 3844cab
     - +0.132 / 0 (sign-off); +0.159 (flow)
     - +0.072 (sign-off); +0.090 (flow)
     - as 640e1f5 (same DEF)
     - 0
     - not read
     - `Whole sign-off of the final layout <signoff_h8.rst>`_: SIGNOFF FAIL, 28 passed; rtl failed, mutants open (24 of 30); clock script 2.786 / 0.575 ns on sign-off's own parasitics
   * - release run (``make release``) of H8, same clone and build
     - 3844cab
     - +0.132 / 0 (sign-off)
     - +0.072 (sign-off)
     - as 640e1f5 (same DEF)
     - 0
     - not read
     - `Whole sign-off of the final layout <signoff_h8.rst>`_: SIGNOFF FAIL, 29 passed; mutants failed (24 of 30), rtl passed every item but failed on its pending row; release 1.1
   * - J: the flow of H8 on the RTL with the mends C2 to C5 (table answers, table scrub, pixel reset, P = 3 rate)
     - cf17d40
     - +0.125 / 0 (global route -0.066)
     - +0.080
     - 1,577 on 807, no edge short
     - 0
     - 6,273,949
     - `Track table, pixel reset and P = 3 rate <layout_j.rst>`_
   * - whole run (``make signoff``) of J, clean clone, beside other work
     - e4c7120
     - +0.102 / 0 (sign-off); +0.125 (flow)
     - +0.086 (sign-off); +0.080 (flow)
     - as cf17d40 (same DEF)
     - 0
     - 6,273,949
     - `Track table, pixel reset and P = 3 rate <layout_j.rst>`_: SIGNOFF OPEN, 28 passed; rtl and mutants open (24 of 30); clock script 2.890 / 0.603 ns on sign-off's own parasitics, skew 3 ps over the limit
   * - J with the clock delays and the fourth trunk round, flow of 3d563ea with ``threads`` set to 4
     - 3d563ea
     - +0.125 / 0
     - +0.083
     - as cf17d40 (same ``8_final.def``)
     - 0
     - 6,273,967
     - `Clock delays and a fourth trunk round on layout J <layout_j_eco.rst>`_: trunk layers 0; clock script 2.889 / 0.514 ns on sign-off's own parasitics, 2.898 / 0.519 ns on the hand-off SPEF
   * - K: the flow of J with the clock ECO and the fourth trunk round, on the RTL with mend C6 (scrub answers waiting tracks of passed frames)
     - 3d563ea
     - +0.311 / 0 (global route +0.318)
     - +0.089
     - 757 on 575, no edge short
     - 0
     - 6,291,719
     - `Waiting tracks at the closest frame spacing, and layout K <layout_k.rst>`_: clock ECO 1 cell; trunk layers 0 after three rounds
   * - whole run (``make signoff``) of K, clean clone, beside other work
     - 33a51cc
     - +0.344 / 0 (sign-off); +0.311 (flow)
     - +0.085 (sign-off); +0.089 (flow)
     - as 3d563ea (same DEF)
     - 0
     - 6,291,719
     - `Waiting tracks at the closest frame spacing, and layout K <layout_k.rst>`_: SIGNOFF OPEN, 28 passed; rtl and mutants open (24 of 30); clock script 2.808 / 0.477 ns on sign-off's own parasitics

A CI rehearsal of commit 4b9da8f in a fresh clone with an empty HOME ran ``make test`` with its
eight steps in 29 min 30 s: 8 passed, 0 failed (mutants open under their pending row, 20 of 30),
with the same final slack as the flow's final layout. A second rehearsal, of commit a206881 with the
trunk ECO's cell moves, passed 8 of 8 in 30 min 24 s. A third, of commit d508ae3 with the new
bench cases and the hand-off changes, passed 8 of 8 in 26 min 19 s beside the own scripts of the
whole sign-off (mutants open under their row, 21 of 30). Two more, of commits a28b84f and e6a4c38
with the ECO configuration, passed 8 of 8 in 33 and 32 minutes beside the release run. One of commit 0b0a275, with the dotted box of ``statuses`` and the clock
script's change, passed 8 of 8 in 35 minutes beside a sign-off run of the ``rtl`` check. One of
commit ae2d553, with the tests of mutant survivors 11 and 30, passed 8 of 8 in 34 min 25 s beside a
sign-off run of the ECO configuration's bench, coverage and mutant groups (24 of 30, ``runs/mutants_fifth.rst``);
its own mutant step caught 24 of 30 in the frozen RTL's draw. One of commit 677b27d, after the third whole
sign-off and clock runs F and G, passed 8 of 8 in 25 min 34 s (24 of 30 in its mutant step). One of commit f3299cf, the first
with the clock distribution of our own, passed 8 of 8 in 27 min 37 s; its routed equivalence step
ran the fix of commit bc4794b, which reached the clone before that step started, and it rebuilt the
final DEF byte for byte as the flow had made it. One of commit 3315038, with the derated timing
models, passed 8 of 8 in 35 min 46 s beside the release run of H8, and rebuilt the final DEF byte
for byte (MD5 3aeff9f2...). One of commit 8764fdc, with the rtl row's new reason, passed 8 of 8
in 26 min 25 s alone on the machine, with the same DEF. One of commit 016c28e, with the RTL of
layout J and the new ``throughput`` step, passed 9 of 9 in 39 min 50 s beside the whole sign-off of
J, and rebuilt J's final DEF byte for byte (MD5 c174b429...). One of commit 527b5f5, with the
final pending list and records, passed 9 of 9 in 45 min 51 s with the same DEF. One of commit
33a51cc, with the RTL of layout K, passed 9 of 9 in 34 min 46 s beside the whole sign-off of K, and
rebuilt K's final DEF byte for byte (MD5 388c7307...). One of commit 18b0ba3, with twelve more
``offsets`` tracks, passed 9 of 9 in 52 min 4 s alone on another machine (24 of 30 in its mutant
step, 103 s of bench runs) with the same DEF.

Area and cell counts of the routed layouts are in the whole sign-off record.
