Third whole sign-off of the ECO configuration
=============================================

``make signoff`` ran in a clean clone of commit 3a65b55 from 20:37 to 23:16 (2 h 39 min). Its
sign-off step is ``signoff run signoff/rybnikon_trk_eco.toml -j 4 --record`` (signoff 1.6d), every
group in both modes. It wrote ``runs/signoff.csv`` with the same 16 figures as before, so the
committed file is unchanged. The inputs that differ from the second whole run
(``runs/signoff_eco_second.rst``, commit 8e7b61f) are the bench cases of the tests for mutant
survivors 11 and 30 (``runs/mutants_fifth.rst``); this is the first whole run that judges them.

The clone's synthesis, layout and hand-off stages were copied from the build of the second run,
which was made from the same flow inputs. The stage script compares the content of every input with
its stamp, and it rebuilt nothing. The final DEF has the md5 sum 91a21a8f9cbfd2fa5539ea6052935bcc,
the same as in the earlier whole and release runs. The hand-off views, the ECO copy of the RTL and
every own check were made afresh by the run.

The sign-off command ran alone on the machine, from 20:46 to 22:55. Memory in use peaked at
32.2 GiB (sampled every 20 s; at 21:24, while the ``lvs`` and ``power`` groups ran), and the
largest single process of the run took 16.9 GiB (the maximum resident set that ``/usr/bin/time``
reports for ``make signoff``). After the
command ended, clock ECO trials (``runs/clock_insertion.rst``, run F) ran beside the project's own
scripts.

The verdict::

    PASS  bench        16 of 16 items passed, 121 s
            note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 5024 s
    OPEN  mutants      1 of 2 items passed, 6476 s
    PASS  rtl          7 of 7 items passed, 7791 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN rybnikon_trk (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

and the project's own steps of the same ``make signoff``::

    FAILED: clock-check
    9 passed, 1 failed

The GDS merge (kept, its inputs unchanged), the hand-off views (40 view checks), the sign-off step,
the routed equivalence (equivalent, settled mode), scan shift (16 chains, 26,729 flops), reset from
X on the RTL and both netlists, the rule check and the route check passed.

mutants
-------

::

    fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
    pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Survivors 0, 7, 8, 16, 22 and 25 in this draw, the same six as in the group run of ae2d553. The
tests of survivors 11 (template slot 4's edge sample bit) and 30 (replay word held for its queue)
catch them in the whole run too. The six left are argued in ``runs/mutants_third.rst``: five
change nothing at the ports, and one (7) only the engine's dispatch timing, which the interface
leaves free, so the draw allows at most 24 of 30 against the bar of 26. The row
``rybnikon_trk:mutants:all`` in ``signoff/pending`` covers it. Control survivors 104 and 108 were
tested earlier; control passes.

The sign-off timed the bench's twelve runs at 61 s in all beside its other jobs; alone they take
40.5 to 50.7 s (``runs/mutants_fifth.rst``). The sign-off notes that over 40 s makes gatesim and
mutants slow; both finished within their patience.

rtl
---

As in the second run, with pair 5's row base under ``[[retimed]]``::

    note: behind [[retimed]], and never changed in the random cycles: u_fetch.issue_even[11], ... and 49 more
    note: not a full proof: 2241 of 83193 compare points rest on 20000 random cycles

This is not a full proof; ``runs/signoff_eco_second.rst`` gives the reading. 7,791 s in this run.

Clock script
------------

::

    FAIL slow clk: 26176 sinks, 11476 tree buffers, arrival min 2.489 max 3.054 mean 2.817 ns, skew 0.565 ns, insertion 3.054 ns
    PASS typ clk: ... skew 0.377 ns, insertion 2.064 ns
    PASS fast clk: ... skew 0.290 ns, insertion 1.498 ns

The same figures as in the earlier runs, since the layout is the same. The row ``clock-check`` in
``signoff/pending`` covers the miss, and ``runs/clock_insertion.rst`` lists the attempts.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - second whole run, 8e7b61f
     - third whole run, 3a65b55
   * - verdict
     - OPEN, 29 passed; mutants open
     - OPEN, 29 passed; mutants open
   * - rtl
     - pass, 7 of 7 items; 2,241 points on random cycles
     - pass, 7 of 7 items; 2,241 points on random cycles
   * - setup / hold slack (ns)
     - +0.060 / +0.051
     - +0.060 / +0.051
   * - power (mW), IR drop (worst rail)
     - 116.57, 0.44 %
     - 116.57, 0.44 %
   * - mutants, all / control
     - 22 of 30 / 18 of 20
     - 24 of 30 / 18 of 20
   * - bench runs, as the sign-off times them
     - 64 s
     - 61 s
   * - own steps of ``make signoff``
     - 9 of 10; clock script failed
     - 9 of 10; clock script failed
   * - wall time of ``make signoff``
     - 2 h 42 min
     - 2 h 39 min

What stands between this layout and SIGNOFF PASS
------------------------------------------------

``mutants`` (24 of 30, bar 26) under its pending row, which this draw cannot pass without a change
to the RTL or the draw, neither of which is made; and, for the project's own scripts, clock
insertion at the slow corner (3.054 ns against 3.0) under its pending row.
