Fourth mutant run
=================

After the third run, survivors 1 and 12 of the all-modules draw were the two that might be
shown at the ports but had no test. This round adds a test for survivor 1. Survivor 12 was
not tried again. The draw is unchanged, since neither the RTL nor the seed changed.

Survivor 1
----------

The mutant compares bit 14 of the y numerator with 0 instead of with its sign in the overflow
flag of ``u_scale_y``. That bit is tested only when the shift k + s - 1 is 12 or less, so a
negative ny then sets the flag and dy becomes -255. A shift that small needs det 2^s below
2^13, which a textured window never gives. The flat box of ``statuses`` gives det 0 or a nearly
singular G at its edges, and the third run found no track there that shows the mutant.

What such a window needs is texture of very low contrast that still varies in both
directions. The flat box of ``statuses`` now holds dots: a pixel in the box is 129 where the
value noise of seed_a on a 4-pixel lattice reaches 200, and 128 elsewhere. The scene's other
pixels, the other runs, and the model's own test scene (which has no dots) are unchanged. The
configuration word of ``statuses`` now also sets the texture threshold to 1, so the dotted
windows are not ``LOW_TEXTURE``. The tracks after that word all have det far above the old
threshold, and their results did not change.

We checked the idea on the model first, with a scratch copy of its scale step that takes the
RTL's 14-bit path and the mutated compare. Of 300 random tracks in the dotted box with
predictions within 6/64 pixel of the motion, 18 gave a different result word under the mutant.
Two of them were chosen whose rows avoid the withheld level-0 row 40:

.. list-table::
   :header-rows: 1

   * - track
     - u
     - v
     - level with k + s - 1 <= 12
     - expected
     - with the mutant
   * - 16
     - (37876, 3608)
     - (37913, 3759)
     - 0, det 467
     - ``FB_REJECT``, 39 iterations
     - ``OUT_OF_BAND``, 14 iterations
   * - 17
     - (34199, 1763)
     - (34236, 1908)
     - 1, det 801
     - ``LOW_TEXTURE``, 11 iterations
     - ``OUT_OF_BAND``, 3 iterations

The case generator now requires that one of these tracks solve for a dy between -255 and 0 at a
level whose shift is 12 or less, so a later change of the scene cannot lose the test without
notice. The 61 expected results that ``statuses`` had before are the same words, in the same
order.

Both tracks were then run on the bench. With a scratch copy of the RTL in which only
``u_scale_y`` carries the mutated compare, built with Verilator as the bench script does::

    ERROR 1480995.5 ns: unexpected result 00340011077485bc (id 17 frame 0 status 4 iterations 3 x 34236 y 1908)
    ERROR 2081626.8 ns: unexpected result 00e400100eaf9419 (id 16 frame 0 status 4 iterations 14 x 37913 y 3759)
    SUMMARY statuses: expected 65, matched 63, LATE 0, unexpected 2, missing 2, optional absent 0, errors 5, 430983 core cycles
    BENCH FAIL

On the unchanged RTL, ``BENCH_BUILD=/var/cache/rybnikon/mut5/bench scripts/run_bench.sh`` printed
``BENCH PASS`` for all twelve runs, and ``python3 model/test_model.py`` passed 14 of 14.

Survivor 12
-----------

Not tried in this round. The third run's analysis stands. The dotted box may be a place to look,
since its gradients are a few sixteenths of a grey level, the size of the change that the
mutant makes to gy(8, 1). A template there must still land in slot 4, which the interface
leaves to the engine.

Sign-off run
------------

``signoff run signoff/rybnikon_trk.toml --only bench,coverage,mutants -j 4`` (with ``--out`` in a
scratch folder) was started on commit f6e5f6c and stopped after 23 minutes, before the mutant
check gave its verdict, because the machine was needed. Its finished items::

    PASS  coverage     3 of 3 items passed, 85 s
    PASS  bench        16 of 16 items passed, 93 s
            note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow

The bench ran beside the coverage builds with four jobs, so its 57 s is not comparable with the
46 s of the third run. The mutant check's own log for mutant 1 ends in ``BENCH FAIL`` on
``statuses`` with the two results above. The caught counts of both draws, the coverage
percentages and the bench time on a quiet machine were not obtained and are left open.

The whole sign-off of commit 0b0a275 then ran the check to its verdict on this bench: 22 of 30
caught (bar 26) and 18 of 20 in control logic, with survivor 1 caught by ``statuses``
(``runs/signoff_eco_whole.rst``).
