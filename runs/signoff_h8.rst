Whole sign-off of the final layout (H8)
=======================================

The layout of run H8 (``runs/clock_insertion.rst``, seventh round), with the clock distribution of
our own and a buffer behind every row gate copy that drives more than one register, was judged by
``make signoff`` from a clean clone of commit 3844cab, with ``--record``. Its layout stages were
copied from the build in which they were made, and every stage printed ``inputs unchanged, kept``.
The final DEF is the same, byte for byte, as that build's and as the one that the CI rehearsal of
640e1f5 rebuilt from scratch (``md5 3aeff9f2...``). ``make signoff`` started at 09:03 and had the
machine to itself to the end, at 11:35: 2 h 34 min in all, of which the sign-off command took
2 h 4 min (09:09 to 11:13) with four jobs. Memory in use on the machine peaked at 31.9 GiB
(32,639 MiB at 09:40, during the ``gatesim``, ``rtl`` and ``mutants`` checks), out of 47 GiB.

::

    PASS  slack        39 of 39 items passed, 1425 s
    PASS  clocks       16 of 16 items passed, 3238 s
    PASS  electrical   19 of 19 items passed, 1417 s
    PASS  gatesim      24 of 24 items passed, 5737 s
    OPEN  mutants      1 of 2 items passed, 6814 s
          fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
    FAIL  rtl          4 of 6 items passed, 7309 s
          fail outputs: 55 of 66 outputs differ from the RTL: res_data[0], res_data[1], ...
          fail registers: 2354 of 16598 registers' next states differ from the RTL: u_band_writer.done_valid[0], ...
          note: 10081 registers of the RTL have no partner: u_fetch.u_solve.store_gyy[31], ...
          note: 10076 registers of the final netlist have no partner: u_band_writer.done_band[0][0], ...
    SIGNOFF FAIL rybnikon_trk (not signed off): 28 passed; failed: rtl; open: mutants; not applicable: rebuilt, levels, faults, record
    figures: setup_slack_ns=0.131982 hold_slack_ns=0.071687 clock_slew_ps=59.373 power_mw=182.585 clock_power_mw=100.002 ir_drop_pct=0.525

Every other check passed: lock, design, size, structure, placement, bench (16 of 16), frozen,
grid, antenna, coverage (99.0 % of lines, 96.9 % of branches), equiv, crossings, parasitics,
corners, drc, macros, power, exceptions, constrained, sdc, lvs, ir, routing and goals. The verdict
is FAIL and not OPEN because the pending row of ``rtl`` named only its registers item, and this
time the outputs item failed too. The row now covers the whole check.

Of the project's own scripts, the same ``make signoff`` passed nine of ten, all but the sign-off
step: GDS, the hand-off views (40 of 40 view checks), the routed equivalence in its two steps,
scan shift (16 chains of 26,729 flops), reset from X on the RTL and both netlists, the clock script
on each corner's hand-off SPEF, the rule check (trunk layers, padding and reserved tracks all 0)
and the route check (setup +0.159, hold +0.090 ns on the flow's timing).

Clock insertion on sign-off's own parasitics
--------------------------------------------

The sign-off command leaves its own extraction of each corner in its folder
(``parasitics/*.spef``, with the capacitance factor of the corner in the SPEF's unit and 20 ohm a
via cut). ``make clock-check-signoff`` runs the clock script on those files; it was added after
this run and was run by hand in the same clone, with the same command, after the run ended::

    PASS slow clk: 26176 sinks, 8114 tree buffers, arrival min 2.211 max 2.786 mean 2.537 ns, skew 0.575 ns, insertion 2.786 ns
    PASS typ clk: 26176 sinks, 8114 tree buffers, arrival min 1.488 max 1.868 mean 1.693 ns, skew 0.379 ns, insertion 1.868 ns
    PASS fast clk: 26176 sinks, 8114 tree buffers, arrival min 1.071 max 1.338 mean 1.207 ns, skew 0.267 ns, insertion 1.338 ns
    check_clock: every corner within 0.60 ns skew and 3.00 ns insertion

So the insertion delay is 2.786 ns and the skew 0.575 ns at the slow corner on sign-off's own
parasitics, within 3.0 and 0.6 ns, with the rule check at zero. The skew is 25 ps under its limit
there, against 41 ps on the hand-off SPEF, which is the narrowest margin of the clock figures.
With the SPEF paths pointing at missing files, the same target fails at every corner
(``FAIL slow: cannot run, the SPEF file ... cannot be read``).

The rtl check
-------------

The ``rtl`` check failed again on a netlist with the gate copies. Its folder was copied every
20 s while it ran, which shows its course: the plain read of the RTL (09:13) went through several
proof rounds, the first of which left 202 of 8,348 compare points with a counterexample, every one
of them with the same single input set; at 10:52 the check read the RTL a second time with
optimisation and reported that read. In the optimised read unpacked arrays are flattened and
renamed, and this time 10,081 RTL and 10,076 netlist registers lost their partners (1,727 on the
H7 netlist), so the outputs too could not be proved. The counterexamples name no signal, so which
points of the plain read failed is still not known.

What is known is this. The netlist differs from the previous layout's only in the clock network
and in the placement that the kit's via resistance changed in every stage. The 26,729 flip-flops
have the same instance names and, but for one, the same output nets
(``u_sequencer.req_ready$_DFF_PP0_`` drives ``net6397`` instead of ``net6402``). The ``equiv`` check
of the final netlist against the synthesized one passes with no unproved point, the bench passes
on the final netlist (``gatesim`` 24 of 24), and the project's own proof shows the routed netlist
equal to the RTL in two steps.

The gate copies are not the trigger. We wrote a DEF of this layout with each of the 2,612 copies
taken out and its registers' clock net joined to its original gate's output (a diagnostic script
outside the repository, not a layout), and ran ``signoff run signoff/rybnikon_trk_eco.toml --only
rtl -j 1`` on it with its own output folder, beside the release run below. The check took the same
course: its proof rounds of 10:07, 10:22 and 10:36 in the whole run and of 12:37, 12:50 and 13:03
in this one read byte-identical AIG files, as did the first round of the optimised read, and
it ended with the same figures (2,354 of 16,598 next states, 55 of 66 outputs, 10,081 RTL registers
unpaired) in 1 h 5 min.

The release run on the same build (below) then passed every item of ``rtl`` under the release bars,
with 2,123 of 83,205 compare points on random cycles and no optimised read. It uses other proof
budgets (``-C 3000`` in its ABC rounds, where the ordinary run starts at ``-C 100`` and goes on at
``-C 5000``). So on one netlist, one RTL and one configuration the ordinary run fails ``rtl`` and
the release run passes it. Since ``gatesim``, ``equiv`` and the project's routed equivalence all
pass, we take the ordinary run's failure to be the check's own, and the pending row's reason now
starts with ``tool:``; the routed equivalence job (``make equivalence-routed``) stands in.

Release run on the same build
-----------------------------

``make release`` ran in the same clone at 11:36, right after the whole run, on the same build and
with four jobs (``signoff run signoff/rybnikon_trk_eco.toml -j 4 --release --out
build/signoff_release``). It was not alone: a CI rehearsal of commit 3315038 ran beside it for its
first 36 minutes, the ``rtl`` run on the layout without gate copies from 12:28 to 13:33, and one
timing session of the hand-off comparison. It took 2 h 2 min::

    FAIL  rtl          7 of 8 items passed, 6395 s
          fail pending/registers: nothing fails under the pending row rybnikon_trk:rtl:registers: remove the row
          note: not a full proof: 2123 of 83205 compare points rest on 20000 random cycles (u_fetch.ahead_allowed, ...)
    FAIL  mutants      1 of 2 items passed, 7188 s
          fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rybnikon_trk (not signed off): 29 passed; failed: mutants, rtl; not applicable: rebuilt, levels, faults

Every other check passed with the whole run's figures (setup +0.132, hold +0.072 ns, power
182.6 mW), and ``record`` found them equal to the ones that the whole run wrote to
``runs/signoff.csv``. Every item of ``rtl`` itself passed; the check failed only because the
pending row that the ordinary run needs had nothing under it. The release bars refuse a pending
row that nothing fails under, and the ordinary run fails without one, so ``rtl`` cannot pass both
runs while the two disagree. ``mutants`` is the draw's limit of 24 of 30 against 26.

After the release run the clone was brought to commit 3c31e3b, whose flow is unchanged and whose
hand-off scripts add the derates to the timing models, and ``make handoff`` rebuilt the views on the
same layout, with every layout stage kept and 55 of 55 view checks passing. These are the
views of release 1.1 (``doc/release.rst``).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - whole run of 3a65b55 (tree builder)
     - whole run of 070b632 (H7)
     - whole run of 3844cab (H8)
   * - verdict
     - OPEN, 29 passed
     - FAIL, 27 passed
     - FAIL, 28 passed
   * - sign-off setup / hold slack (ns)
     - +0.060 / +0.051
     - +0.069 / +0.081
     - +0.132 / +0.072
   * - clock script, slow insertion / skew (ns)
     - 3.054 / 0.565 (hand-off SPEF)
     - 2.839 / 0.432 (hand-off SPEF)
     - 2.791 / 0.559 (hand-off SPEF), 2.786 / 0.575 (sign-off's SPEF)
   * - typical, fast insertion (ns)
     - 2.064, 1.498
     - 1.872, 1.323
     - 1.833, 1.289 (hand-off SPEF)
   * - clock slew at registers, typical (sign-off)
     - within 150 ps
     - 335 ps, 4,148 pins over
     - 59 ps, ``clocks`` 16 of 16
   * - power (mW), of which clock
     - 116.6, clock 34.4
     - 189.1, clock 106.5
     - 182.6, clock 100.0
   * - IR drop, worst rail
     - 0.44 %
     - 0.53 %
     - 0.52 %
   * - placed cells, utilization
     - 240,533, 71.9 %
     - 227,595, 72.1 %
     - 228,565, 72.4 %
   * - rtl
     - pass, 7 of 7
     - fail, optimised read (1,727 unpaired)
     - fail, optimised read (10,081 unpaired)
   * - mutants
     - 24 of 30
     - 24 of 30
     - 24 of 30
   * - run time, peak memory in use
     - 2 h 4 min, 18.5 GB in one process
     - 2 h 5 min, 33.6 GiB (shared)
     - 2 h 34 min, 31.9 GiB (alone)

From H7 to H8 the clock power fell by 6.5 mW, and the clock still takes 100 mW against 34 before
the copies. The run took 29 minutes longer than that of H7, and its ``rtl`` check alone 22 minutes
longer.
