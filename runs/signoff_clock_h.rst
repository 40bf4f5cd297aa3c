Whole sign-off of the clock distribution of our own
===================================================

The layout of run H7 (``runs/clock_insertion.rst``, seventh round), with the clock distribution
of our own, was judged by ``make signoff`` from a clean clone of commit 070b632, with
``--record``. Its layout stages were copied from the build in which they were made, and none was
rebuilt: the DEF is the same, byte for byte, as that build's and as the one that the CI rehearsal
of f3299cf rebuilt from scratch (``md5 88b87431...``). ``make signoff`` started at 06:07 and ran
alone on the machine until 07:28; after that a layout run, a group run and a CI rehearsal of the
next commit shared the machine with the rest of the sign-off command and with the project's own
scripts. ``make signoff`` took 2 h 5 min in all, and memory in use peaked at 33.6 GiB, at a time
when the other runs were beside it.

::

    FAIL  clocks       14 of 16 items passed, 3404 s
          fail slew/func/typ_1p20V_25C: 334.74 ps (at most 150), u_fetch.u_template.u_slots.g_slot[5].g_row[6].g_full.full[41]$_DFF_PP0_/CLK; 4148 of 26729 pins over
          fail slew/shift/typ_1p20V_25C: 334.74 ps (at most 150), ...
    FAIL  rtl          5 of 6 items passed, 6003 s
          fail registers: 987 of 25173 registers' next states differ from the RTL: u_band_writer.done_valid[0], ...
          note: 1727 registers of the RTL have no partner: u_fetch.u_template.row_count[6], ...
          note: 1722 registers of the final netlist have no partner: u_band_writer.done_band[0][0], ...
    OPEN  mutants      1 of 2 items passed, 5956 s
    SIGNOFF FAIL rybnikon_trk (not signed off): 27 passed; failed: rtl, clocks; open: mutants; not applicable: rebuilt, levels, faults, record

Of the project's own scripts, the same ``make signoff`` passed all but the sign-off step: GDS, the
hand-off views (40 checks), the routed equivalence in its two steps, scan shift (16 chains of 26,729
flops), reset from X three times, the clock script on each corner's hand-off SPEF with sign-off's
capacitance factor, the rule check and the route check.

Clock edges behind the gate copies
----------------------------------

The clock script measures insertion and skew, but not the slew at the registers. Sign-off allows
150 ps at the typical corner, and 4,148 register clock pins, all behind row gate copies, had up to
335 ps. ``sg13g2_slgcp_1`` is the kit's only clock gate cell, and it is weak: on the routed layout a
copy that drives one register gave at most 61 ps at the typical corner, two registers up to 168 ps,
and eight registers 268 ps at the median and 345 ps at worst, set mostly by the group's wire. The
fix (run H8) puts a ``sg13g2_buf_8`` behind every copy that drives more than one register, at the
group's centre, so that the gate drives only the buffer's input: 2,186 buffers. It also lowered
the latest register, because the buffer is faster than the gate on a loaded net.

The rtl check on the new netlist
--------------------------------

On the layout of this round the ``rtl`` check failed as it did in the release run of e6a4c38: it
read the RTL a second time with optimisation (``read_slang-optimised`` in its folder), and in that
reading the unpacked arrays are flattened, so 1,727 RTL and 1,722 netlist registers lost their
partners. The release run of 3eb5852 shows that the check makes that second read only when the
plain read leaves registers unpaired (``runs/signoff_release.rst``). Which registers the plain read
left unpaired on this netlist is not in the check's output (its folder keeps only the points of
the optimised read), and we have not found it. The likeliest candidates are the 2,612 gate copies,
each a latch with no counterpart in the RTL, but that is not shown. The netlist
differs from the earlier one in the clock network only (2,612 gate copies, the distribution and
pad buffers), and both steps of the routed equivalence prove it equal to the RTL. The check is
listed in ``signoff/pending`` as open.
The whole run of H8 (``runs/signoff_h8.rst``) followed the check's folder while it ran: its plain
read left counterexamples in its first proof round before the check turned to the optimised read;
whether it also left registers unpaired is not shown. A run of the check on H8 with the gate copies
merged back took the same course byte for byte, so the copies are not the trigger, and the release
run of the same build passed ``rtl`` (``runs/signoff_h8.rst``).

Group run of H8
---------------

``signoff run signoff/rybnikon_trk_eco.toml --only clocks,slack,electrical -j 2`` on the layout of
run H8 (commit 640e1f5), with its own output folder, beside the whole run's own scripts and a CI
rehearsal. It took 24 min::

    PASS  electrical   19 of 19 items passed, 765 s
    PASS  slack        39 of 39 items passed, 766 s
    PASS  clocks       16 of 16 items passed, 1445 s
    figures: period_ns=9.259 setup_slack_ns=0.13198 hold_slack_ns=0.071687

The clock slew at the registers fell to 59 ps at the typical corner (figure ``clock_slew_ps``),
and the port skew to 0.126 ns. The other groups have not judged H8: a whole run of 640e1f5 is the
next step.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - whole run of 3a65b55 (tree builder)
     - whole run of 070b632 (H7)
     - run H8
   * - sign-off setup / hold slack (ns)
     - +0.060 / +0.051
     - +0.069 / +0.081
     - +0.132 / +0.072
   * - clock script, slow insertion / skew (ns)
     - 3.054 / 0.565 (hand-off SPEF)
     - 2.839 / 0.432 (hand-off SPEF)
     - 2.791 / 0.559 (the flow's extraction)
   * - typical, fast insertion (ns)
     - 2.064, 1.498
     - 1.872, 1.323
     - 1.833, 1.289 (the flow's extraction)
   * - clock slew at registers, typical (sign-off)
     - within 150 ps
     - 335 ps, 4,148 pins over
     - 59 ps, ``clocks`` 16 of 16
   * - power (mW), of which clock
     - 116.6, clock 34.4
     - 189.1, clock 106.5
     - not measured
   * - IR drop, worst rail
     - 0.44 %
     - 0.53 %
     - not measured
   * - placed cells, utilization
     - 240,533, 71.9 %
     - 227,595, 72.1 %
     - not measured by sign-off
   * - rtl
     - pass, 7 of 7
     - fail, optimised read
     - not run
   * - mutants
     - 24 of 30
     - 24 of 30
     - not run

Power rose by 72 mW, all of it in the clock (34.4 to 106.5 mW): the trees that drive the 2,612 gate copies toggle in
every cycle, where before only the 80 gates sat on the free-running tree and the trees below them
stopped with their rows. This is a cost of copying the gates into the tap regions, and the plan
does not yet budget it.
