Track table, pixel reset and P = 3 rate: RTL mends and layout J
================================================================

Four faults of the function were found after the RTL freeze: two in the track table, one in the
way the pixel reset reached the core, and the iteration rate at P = 3. Each was mended in ``rtl/``
(design review, C2 to C5), the testbench gained a case for each that fails on the old RTL, and the
layout was built again from the mended RTL by the unchanged flow (layout J). The outline, the
floorplan and every flow script stayed as they were.

Answers at acceptance and the other frame's entry
-------------------------------------------------

The sequencer wrote the word 2 ID + (f mod 2) in its last parse step for every answer but
``INVALID`` and ``DUPLICATE``. An answer decided at acceptance for frame f therefore replaced the
entry that shared its parity. After an ``OK`` in frame 0, a stray request for frame 14 (``LATE``,
rightly) lost the frame-0 entry, and the request for frame 1 that followed was answered
``NO_HISTORY`` instead of being tracked. We now read both words of the ID in the parse (one cycle
more a request, six in all) and write the f word for such an answer only when it holds frame f,
which it then marks lost. New tracks and requests that wait write it as before.

The ``frames`` run now carries four tracks through a stray request of the parity they were last
tracked in (178 for frame 14, 179 for frame 2, 2 for frame 3, 5 for frame 15) before they are
tracked on. On the old RTL it fails with four unexpected ``NO_HISTORY`` results and four missing
ones (``SUMMARY frames: expected 45, matched 41, unexpected 4, missing 4``). The sequencer's unit
test ``acceptance`` fails on the old RTL with ``track 178 status: got 9, expected 0``.

Entries sixteen frames old
--------------------------

A word keeps a 4-bit frame number, and the history check compared it with (f − 1) mod 16, so an
entry written 16, 32 or more frames earlier was taken as the previous frame's. A wider number only
moves the alias further out. The sequencer now retires entries instead: a tracked entry is only
written with a live frame number, one whose distance to the newest frame F is 15 or 0 to 7, and
after every frame start a scrub pass reads all 1,024 words in the sequencer's idle cycles and
empties every tracked entry whose number has died (distance 8 to 14). A pass takes 4,096 to
5,120 cycles in an idle block. If frames come faster than passes, a queued pass makes the running
one urgent, and requests and scans wait for it. The worst urgent pass, 5,200 cycles, sets the
condition that sensor frames start at least 434 ``pix_clk`` periods apart, stated as 500 in the
interface (plan, Track table).

``reset_core`` now starts tracks 120 to 127 for frame 0 before its first frame and asks for frame 1
in frame 17, which must be ``NO_HISTORY``. On the old RTL the eight are tracked from the frame-0
position and still run when new-track requests for them arrive, which are then answered
``DUPLICATE`` (``SUMMARY reset_core: expected 97, matched 72, unexpected 8, missing 16``). The unit
tests ``absence`` (17 and 33 frames), ``scrub_race`` and ``urgency`` fail on the old RTL.

The pixel reset's assertion
---------------------------

The read sides of both pixel FIFOs were cleared by ``rst_n & pix_rst_n`` through a reset
synchronizer that asserts at once, so a ``pix_rst_n`` assertion cleared the read pointers and the
synchronized write pointer at any point of the ``clk`` period. ``rd_valid`` and ``rd_data`` are
combinational from those registers and feed the pyramid's level-0 queue and the band writer, which
only the core reset clears. A clear just before a clock edge could let the queue's write pointer
take a push that its count did not, after which it hands out every entry one push late until the
next core reset. ``pix_rst_n`` now goes through ``trk_reset_sample``, two flops on ``pix_clk`` that
take its assertion as well as its release, and clears only the input registers and the framing.
Both FIFOs are cleared by the core reset alone, so words written before the synchronized assertion
are delivered, and nothing in the ``clk`` domain is reset by ``pix_rst_n``.

Zero-delay simulation of the top can't split a push, so no top-level run failed before the change.
The front-end unit bench now pulses ``pix_rst_n`` eight times at different phases with words
waiting in both FIFOs and checks that the core side changes only on ``clk`` edges and gets every
word written before the synchronized assertion. On the old reset wiring (``pixel_in_old_resets``)
it fails with 421 errors, among them eight ``changed between clk edges``. The ``reset_pixel`` run
adds a pixel reset inside a sensor line and its level-0 replay row, and then 16 tracks at the bottom
of the next frame that need level-2 row 119 and, for eight of them, level-0 row 479 (6 ``OK`` and
10 ``BORDER``). The crossing entries of ``rst_n`` and ``pix_rst_n`` now name the chains they reach;
on the old netlist the new entries fail (``pix_rst_n`` to ``u_reset_fifo.meta`` with no entry),
on the new one ``crossings`` passes.

The iteration rate at P = 3
---------------------------

The dense run is now the plan's worst burst, twice (rows 40 and 72, 64 tracks each at 60
iterations), and ``make throughput`` runs it at P = 2 and at P = 3 from bench builds of their own.
It takes the rate over whole groups of results, one result from each context, and fails a burst
above ceil(8 / P) plus the 8.2 % of band writes. On the RTL before the mend the bursts read 3.30 and
3.31 cycles an iteration at P = 3 against 3.24, and 4.14 and 4.12 at P = 2 against 4.33.

Three causes were found in simulation, by counting the cycles of the window in which the fetch did
not read. At P = 3 rows 0, 4 and 8 of a window lie in one pair, which the fetch read in every cycle,
so template reads of that pair waited for the fetch's idle cycles and set-ups grew long. Each
context now keeps row 8 of its window with its origin and level, and the last read cycle reads only
row 7 while they stay the same (3.26 and 3.14). With two spare template slots only one context at a
time could hold its next level's template, and at P = 3 levels end often enough that others then
waited: P = 3 now has three spare slots. And at the end of the first burst, a query that met a row
still completing was told to wait, after which the scan went round the 64 waiting tracks of the
second burst before it came back, about 500 cycles for each of two tracks. At P = 3 the band writer
now flags such a wait as settling, and the scan stays on the ID. The bursts then read 3.12 and 3.14
at P = 3, and 4.14 and 4.12 at P = 2, unchanged.

.. list-table::
   :header-rows: 1

   * - RTL
     - P = 2, cycles an iteration
     - P = 3, cycles an iteration
   * - before the P = 3 mends (e1fe485)
     - 4.14 / 4.12
     - 3.30 / 3.31
   * - row cache (e4c7120)
     - 4.14 / 4.12
     - 3.26 / 3.14
   * - row cache, ten slots and the settling scan (ad986ce)
     - 4.14 / 4.12
     - 3.12 / 3.14

Synthesis at P = 3 gives 226,856 cells with the mends, against 221,410 on the frozen RTL.
Every change for P = 3 sits in code that only P = 3 elaborates, and the P = 2 netlist of every
commit from cf17d40 on is the same byte for byte (MD5 921edc30...). Tried without gain: one more
slot alone, eight more slots (worse), building ahead only while a context iterates, eight contexts,
two template jobs loading at once, and giving the fetch to the context furthest behind (burst 2 at
3.93, since contexts fell into step). Before reporting, every bench run passed at both P, and the
fetch, sequencer and front-end unit benches passed at both P.

Synthesis and layout J
----------------------

Synthesis at P = 2 gives 192,077 cells and 26,752 registers (192,356 and 26,729 before), with the
same flow. The flow (``make route``) then ran from synthesis to the trunk ECO in 15 minutes with
eight threads, alone on the machine but for the unit work:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
   * - detailed placement
     - +0.232
     -
   * - clock tree
     - +0.196
     - +0.080
   * - global route, before its repair
     - -0.066 (TNS -0.154)
     - -0.152
   * - finish (8_final)
     - +0.135
     - +0.110
   * - trunk ECO (9_eco, final)
     - +0.125
     - +0.080

Global routing ended with 1,577 tracks of overflow on 807 edges (2,342 on 1,037 for H8), no edge
short, and the router with 0 violations. The design area is 6,273,949 um2, 73 % of the core. The
final DEF has MD5 c174b429....

Whole sign-off of layout J
--------------------------

``make signoff`` ran from a clean clone of commit e4c7120, with ``--record``. Its layout stages
were copied from the build of cf17d40 in which the flow made them, and every stage but synthesis
printed ``inputs unchanged, kept``; synthesis ran again, since the P = 3 code of ``trk_fetch.sv``
had changed, and wrote the same netlist byte for byte. The sign-off command ran from 02:01 to
04:52 with four jobs. The machine was not its own: the P = 3 work, a hand-off run, a group run of
the front checks of 13f656f and a CI rehearsal of 016c28e ran beside it, and memory in use peaked
at 29.4 GiB (02:54)::

    PASS  slack        39 of 39 items passed, 4053 s
    PASS  clocks       16 of 16 items passed, 4813 s
    PASS  gatesim      24 of 24 items passed, 7687 s
    OPEN  mutants      1 of 2 items passed, 9060 s
          fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
    OPEN  rtl          4 of 6 items passed, 10223 s
          fail outputs: 55 of 66 outputs differ from the RTL: res_data[0], res_data[1], ...
          fail registers: 2429 of 16637 registers' next states differ from the RTL: ...
          note: 10107 registers of the RTL have no partner: u_fetch.u_solve.store_gxx[36], ...
    SIGNOFF OPEN rybnikon_trk (not signed off): 28 passed; open: mutants, rtl; not applicable: rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, bench (16 of 16), antenna, frozen, grid,
placement, equiv, coverage (98.9 % of lines, 96.7 % of branches), crossings, lvs, drc,
electrical, parasitics, corners, power, macros, exceptions, constrained, sdc, ir, routing and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - H8 (3844cab)
     - J (e4c7120)
   * - setup slack, slow corner (ns)
     - +0.132
     - +0.102
   * - hold slack, fast corner (ns)
     - +0.072
     - +0.086
   * - clock slew at the registers (ps)
     - 59
     - 63
   * - power on the dense run, of it clock (mW)
     - 182.6, 100.0
     - 182.5, 103.9
   * - static IR drop, worst rail
     - 0.52 %
     - 0.53 %
   * - synthesized cells (sign-off's count), placed cells
     - 192,345, 228,565
     - 192,066, 229,643
   * - utilization placed
     - 72.4 %
     - 72.7 %
   * - mutants (control)
     - 24 of 30 (18 of 20)
     - 24 of 30 (18 of 20)
   * - bench runs' time
     - 63 s
     - 82 s

``rtl`` took the same course as on H8: the plain read of the RTL left counterexamples, the check
read the RTL again with optimisation, and about 10,100 registers on each side lost their partners.
It stays open under its ``tool:`` row, and the routed equivalence job stands in. No release run was
made of layout J, so whether ``rtl`` passes there under the release bars, as it did on H8, is not
known. The mutant survivors are the same six changes as on H8 (0, 7, 8, 17, 23 and 26 in this draw),
and the front checks of 13f656f, whose RTL adds the last P = 3 mends, gave the same 24 of 30 with
the same survivors.

Of the eleven steps of ``make signoff``, seven passed: GDS, the sign-off step (whose verdict OPEN
exits 0), the routed equivalence in its two steps, scan shift (16 chains of 26,752 flops), reset
from X on the RTL and both netlists, and the route check. Four failed. The hand-off step and the
clock script on its SPEF, which rebuilds the views first, failed on the view check: one slow model
arc missed the derated flat figure by 10.4 ps against 10 ps, which the change of
``scripts/derate_model.py`` in commit 643b2d0 mended (55 of 55 in ``make handoff`` of e303521 and
016c28e on the same layout, and ``make clock-check`` of 016c28e then passed). The clock script on
sign-off's own extraction and the rule script failed on the layout itself, as the next two sections
give. The same own scripts, run again on 016c28e against this run's extraction, gave the same
results.

Clock insertion and skew
------------------------

On sign-off's own extraction the clock script reads, at the slow corner, 2.890 ns of insertion and
**0.603 ns of skew, 3 ps over the limit of 0.6 ns**; typical 1.957 / 0.430 ns and fast 1.414 / 0.321
ns. On the hand-off SPEF the slow corner reads 2.899 / 0.596 ns and passes. The earliest sinks
are the clock pins of banks 7 and 6 (2.287 and 2.293 ns), which hang above the register leaves so
that each SRAM's edge leads its read registers, and the latest are template slot registers behind
the row gate copies (2.890 ns). A scripted ECO that delays the clocks of banks 6 and 7 by some
20 ps would bring the skew within the limit at the cost of some of their lead. It was not made,
because the whole sign-off would have to judge the changed layout again, so the miss is listed in
``signoff/pending`` as the row ``clock-check``.

Trunk layers
------------

The rule script counts wire of the clock trunk and distribution off Metal4 and Metal5, beyond short
pin-access pieces. After routing it found 59 pieces, and the trunk ECO's three rounds brought them
to 6, 3 and 2, which the flow keeps as the final layout::

    FAIL clock_trunk_layers 2 (5738 trunk and 6082 leaf nets, 26763 sinks, 349647.42 um of trunk; ...)
         _000725__copy_2_7_0: Metal3 segment (582.14 1090.64) (584.90 1090.84), 2.76 um
         _000725__copy_2_7_0: Metal3 via (584.65 1090.63) (584.95 1090.85), 0.29 um
    PASS padding 0
    PASS reserved_tracks 0

H8 ended at 0. A fourth round, or a move of the gate copy ``u_gate_copy_2_7_0`` that drives the net,
is the next step. It was not made, for the same reason as the clock ECO, and the miss is listed in
``signoff/pending`` as the row ``rule-check``.

Hand-off views
--------------

On layout J the slow model's clock-to-output of ``res_data[37]`` (fall) missed the derated flat
figure by 10.4 ps, over the view check's 10 ps, since the model writer's own table differs from flat
timing by that much between its load points, and the moves were taken from the flat figures.
``scripts/derate_model.py`` now reads each table's value at the session's point (no input slew, and
10 fF beside the output pin's own capacitance, which a first try left out and so missed by 34 ps)
and moves the table onto the derated figure. ``make handoff`` of e303521 then passed 55 of 55, every
clock-to-output arc within 1 ps, and the underated slow model still fails as it should (worst
0.311 ns, ``doc/handoff.rst``).

Not checked
-----------

The models were not compared with sign-off's own timing on layout J. No release run was made. The
P = 3 layout was not built; P = 3 was judged in simulation and synthesis only. The clock skew of
0.603 ns on sign-off's extraction was not mended (``signoff/pending``, row ``clock-check``).
