Second whole sign-off of the ECO configuration
==============================================

``make signoff`` ran in a clean clone of commit 8e7b61f from 15:51 to 18:33 (2 h 42 min). Its
sign-off step is ``signoff run signoff/rybnikon_trk_eco.toml -j 4 --record`` (signoff 1.6d), every
group in both modes, and it wrote ``runs/signoff.csv`` with the same 16 figures as before, so the
committed file is unchanged. The only input that differs from the first whole run of the ECO
configuration (``runs/signoff_eco_whole.rst``, commit 0b0a275) is the ``[[retimed]]`` entry for
the row base table of fetch pair 5.

The clone's synthesis, layout and GDS stages were copied from the build of that first run, which
was made from the same flow inputs. The stage script compares the content of every input with its
stamp, and it rebuilt nothing. The final DEF has the md5 sum 91a21a8f9cbfd2fa5539ea6052935bcc, the
same as in the three earlier whole and release runs. The hand-off views, the ECO copy of the RTL
and every own check were made afresh by the run.

The sign-off command ran alone on the machine. After it ended (18:11), bench simulations for new
mutant tests ran beside the project's own scripts. The machine's memory in use peaked at 30.2 GiB
(sampled every 20 s), and the largest process was the sign-off command itself at 17.5 GiB.

The verdict::

    PASS  rtl          7 of 7 items passed, 7904 s
    OPEN  mutants      1 of 2 items passed, 6200 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN rybnikon_trk (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

and the project's own steps of the same ``make signoff``::

    FAILED: clock-check
    9 passed, 1 failed

The GDS merge, the hand-off views (40 view checks), the sign-off step, the routed equivalence,
scan shift (16 chains, 26,729 flops), reset from X on the RTL and both netlists, the rule check and
the route check passed.

rtl
---

With pair 5's row base under ``[[retimed]]``, the check paired every other register and passed::

    note: behind [[retimed]], and never changed in the random cycles: u_fetch.issue_even[11], ... and 49 more
    note: not a full proof: 2241 of 83193 compare points rest on 20000 random cycles
          (u_fetch.ahead_allowed, u_fetch.g_pair[0].u_pair.bank_addr[11], ... and 2238 more)

This is not a full proof. 2,241 compare points, among them the bank addresses that the row base
feeds, rest on 20,000 random cycles. The check also reports 54 registers downstream of the retimed
entry that never changed in those cycles. The routed equivalence of the same ``make signoff``
proves the routed netlist equal to the frozen RTL in settled mode, and the ECO patch changes no
function. The check took 7,904 s in this run, against 6,587 s in the first and 1,823 s alone.

mutants
-------

::

    fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent, 2 set aside)
    pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The bench was the same as in the first run, so the verdict is the same, with survivors 0, 7, 8, 11,
16, 22, 25 and 30. The row ``rybnikon_trk:mutants:all`` in ``signoff/pending`` covers it. The
sign-off noted that the twelve bench runs took 64 s in all beside its other jobs.

Clock script
------------

::

    FAIL slow clk: 26176 sinks, 11476 tree buffers, arrival min 2.489 max 3.054 mean 2.817 ns, skew 0.565 ns, insertion 3.054 ns
    PASS typ clk: ... skew 0.377 ns, insertion 2.064 ns
    PASS fast clk: ... skew 0.290 ns, insertion 1.498 ns

These are the same figures as in the first run, since the layout is the same. The row
``clock-check`` in ``signoff/pending`` covers the miss, and ``runs/clock_insertion.rst`` lists
the attempts.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run, 0b0a275
     - second whole run, 8e7b61f
   * - verdict
     - FAIL, 28 passed; rtl failed, mutants open
     - OPEN, 29 passed; mutants open
   * - rtl
     - fail, 126 registers differ through 13 unpaired ones
     - pass, 7 of 7 items; 2,241 points on random cycles
   * - setup / hold slack (ns)
     - +0.060 / +0.051
     - +0.060 / +0.051
   * - power (mW), IR drop (worst rail)
     - 116.57, 0.44 %
     - 116.57, 0.44 %
   * - mutants, all / control
     - 22 of 30 / 18 of 20
     - 22 of 30 / 18 of 20
   * - bench runs, as the sign-off times them
     - 61 s
     - 64 s
   * - own steps of ``make signoff``
     - 8 of 10; sign-off step and clock script failed
     - 9 of 10; clock script failed
   * - wall time of ``make signoff``
     - about 2 h 30 min
     - 2 h 42 min
