Release run of the final build
==============================

The release run judged the build of commit e6a4c38 in a clean clone, on the 15-core, 47 GiB
machine with no swap. The clone had been made at commit 424b62d, where ``make signoff`` rebuilt the
flow from synthesis to the trunk ECO, the GDS and the hand-off views, and then ran the project's
own scripts. The commits up to e6a4c38 changed only the sign-off configurations and the Makefile's
ECO step, so the clone was brought to e6a4c38 and the release run started there::

    make eco-rtl
    signoff run signoff/rybnikon_trk_eco.toml --release -j 5 --out build/signoff_release

The flow rebuilt the DEF of the whole sign-off of commit e4d35a8 byte for byte (MD5 91a21a8f...
in that run, in the main checkout and in this clone). The run took 1 h 37 min. A CI rehearsal of
commit e6a4c38 ran beside it for 32 of those minutes, and the machine's memory in use peaked at
39 GiB. Its last lines::

    FAIL  mutants      1 of 2 items passed, 5070 s
            fail all: 70 % (at least 85), 21 of 30 caught (3 others proved equivalent, 2 set aside)
    FAIL  rtl          5 of 6 items passed, 5771 s
            fail registers: 987 of 25172 registers' next states differ from the RTL: u_band_writer.done_valid[0], ...
            note: 1727 registers of the RTL have no partner: u_fetch.u_template.row_count[6], ...
            note: 1722 registers of the final netlist have no partner: u_band_writer.done_band[0][0], ...
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=116.57 period_ns=9.259 setup_slack_ns=0.060279 hold_slack_ns=0.050883 ...
    SIGNOFF FAIL rybnikon_trk (not signed off): 29 passed; failed: mutants, rtl;
      not applicable: rebuilt, levels, faults

The verdict under the release bars is FAIL, so release 1.0 is **not signed off**. Every other check
passed, with the figures of the whole run of e4d35a8 to the last digit (setup +0.060 ns, hold
+0.051 ns, 116.57 mW, IR drop 0.436 % on VDD and 0.392 % on VSS), which ``record`` confirms against
``runs/signoff.csv``. ``frozen`` passed 3 of 3 (ports, netlist and clock tree of the final layout
equal the frozen flow's netlist).

Two attempts at this run were stopped and started again. The first was started by ``make signoff``
with the release flag, which the command refuses beside ``--record`` ("CI and releases compare
figures with the record; write it in a run of your own"), so ``make release`` now runs it alone.
The second stopped on ``frozen``, whose start was the final layout's own file ("frozen.start is the
final layout itself"); the frozen table now starts from the netlist that the frozen flow wrote.

Failures
--------

``mutants`` is open under its row, 21 of 30 with a ceiling of 24 for this draw
(``runs/mutants_third.rst``), and a release fails any open item.

``rtl`` passes every item without the release bars on the same netlist and the same patched RTL.
After the release run, the check ran alone in the same clone with the ECO configuration::

    signoff run signoff/rybnikon_trk_eco.toml --only rtl -j 4 --out build/rtl_eco

    PASS  rtl          7 of 7 items passed, 1466 s
            note: not a full proof: 2131 of 83214 compare points rest on 20000 random cycles (u_fetch.ahead_allowed, u_fetch.it_bx[0], u_fetch.it_bx[10] and 2128 more)

as in the earlier run of ``runs/rtl_check.rst``. In the release run the check read the RTL a second time, in a form that the first did not
use (``read_slang-optimised``: ``synth -run coarse:fine`` and ``opt -full`` in place of the plain
mapping), and in that reading 1,727 registers of the RTL and 1,722 of the netlist found no partner,
for example the band writer's ``done_valid`` against ``done_band`` and the template unit's
``row_count``. The next states of 987 registers then differ, through those unpaired registers. The two runs differ only in the release bars, so the likely reading is that
a release does not accept the 2,131 points that rest on random cycles and makes the check try the
optimised reading to prove them, which then loses the register names. We did not confirm that,
nor try ``[[retimed]]`` entries for the modules concerned, which the routed equivalence job
(``make equivalence-routed``: EQUIVALENT, in the same clone) would support. The check has no row in
``signoff/pending``, since a row would fail the ordinary run, where nothing fails under it.

Own scripts
-----------

``make signoff`` in the same clone, on the same build:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make gds``
     - the GDS merge passed
   * - ``make handoff``
     - 40 view checks passed
   * - ``signoff-run``
     - stopped at once: started with ``--release`` beside ``--record``, which the command refuses
   * - ``make equivalence-routed``
     - EQUIVALENT: the routed netlist equals the frozen RTL, scan held off (settled mode)
   * - ``make scan-check``
     - passed: 16 chains, 26,729 flops
   * - ``make xreset``, ``make xreset-routed``
     - passed on the RTL, the synthesized netlist and the routed netlist
   * - ``make clock-check``
     - **failed** at the slow corner: ``clk`` insertion 3.207 ns (limit 3.0), skew 0.593 ns (limit
       0.6); typical 2.167 / 0.396 ns and fast 1.573 / 0.305 ns pass; ``pix_clk`` passes everywhere
   * - ``make rule-check``
     - all rules met: trunk layers 0, padding 0, reserved tracks 0
   * - ``make check-route``
     - passed: flow setup +0.159 ns, hold +0.089 ns, 0 unrouted nets, 0 antenna nets, 0 router DRC
       markers, 0 unconstrained endpoints

It ended on "8 passed, 2 failed" after 45 minutes. Its own scripts shared the machine with the
first attempt at the release run.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - whole run of e4d35a8 (``runs/signoff_final.rst``)
     - this release run, e6a4c38
   * - verdict
     - OPEN, 27 passed (ordinary bars)
     - FAIL, 29 passed (release bars)
   * - rtl
     - open: the read of the frozen RTL killed at 35.8 GB
     - fail under the release bars, on the patched RTL; the read no longer runs out of memory
   * - frozen
     - not applicable
     - pass, 3 of 3
   * - mutants
     - open, 21 of 30
     - fail (open items fail a release), 21 of 30 in the patched RTL's draw
   * - every other check
     - pass
     - pass, with the same figures

The release bars on the final build of 3eb5852
----------------------------------------------

The ``rtl`` item above was meant to be run again alone under the release bars, but the command
refuses that (``SIGNOFF ERROR: a release runs every check: drop --only``). So a whole release run
(``signoff run signoff/rybnikon_trk_eco.toml --release -j 4`` with an output folder of its own)
was made in a clean clone of commit 3eb5852, on the stages of its whole sign-off, the same layout
byte for byte as above. It shared the machine with this round's layout runs and took 1 h 41 min.

::

    PASS  rtl          7 of 7 items passed, 5242 s
          note: not a full proof: 2131 of 83214 compare points rest on 20000 random cycles
    FAIL  mutants      1 of 2 items passed, 6063 s
    SIGNOFF FAIL rybnikon_trk (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Every check but ``mutants`` passes under the release bars, with the figures of the whole run of
3a65b55 (``record`` 18 of 18). ``mutants`` fails because a release accepts no open item (24 of 30).
The ``rtl`` check passes with the ``[[retimed]]`` entry for pair 5's row base, which no release run
had judged before. Its ``points.txt`` lists the 2,131 points on random cycles and five RTL
registers without a partner (``u_fetch.tag_6[14]``, ``[15]`` and ``q_c[2]`` to ``[4]``), and its
folder holds only the plain reads of the RTL and the netlist, with no optimised read.

This shows the cause of the failure of e6a4c38. Without the entry, pair 5's 3-bit row base
``first``, which synthesis recodes into the 4-bit ``u_fetch.row_slot[5]``, stayed unpaired after
the plain read, and the check then read the RTL a second time with optimisation. That reading
flattens every unpacked array into one vector (``u_fetch.t0y[N]`` where the netlist has
``u_fetch.t0y[i][j]``), so 1,727 RTL and 1,722 netlist registers lost their partners, among them
``tpl_verdict``, ``px`` and the band writer's ``done_band``. With the entry every register of the
plain read is paired or listed, no second read is made, and the check passes under the release
bars. The entry is a real recoding by synthesis, and the routed equivalence job proves the whole
netlist against the RTL, so it stays as it is and no other entry was added.
