Fifth mutant run
================

The whole sign-off of commit 0b0a275 caught 22 of 30 mutants over all modules. This round adds
a test for survivor 11 of that draw. The third and fourth runs call the same mutant survivor 12,
since they number it in the frozen RTL's draw. The RTL and the seed are unchanged, so the draw
is too.

Survivor 11
-----------

The mutant inverts ``inner[85]`` of row 0 of template slot 4 (``rtl/trk_template_slots.sv:42``),
which is bit 1 of sample (8, 0) in the top edge row. G is summed from the template stream before
the slot is written, so only the solve sees the change. It moves gy(8, 1) by 2/16 of a grey
level and the y sum b by twice the error at (8, 1). In a textured window the rounding of dx and
dy nearly always absorbs that, which is why the third run found one changed result in 60 tracks
with every template changed.

The flat box of ``statuses`` now holds dots of 129 among 128, and that run's second
configuration word sets the texture threshold to 1. Among the dots the gradients are a few
sixteenths of a grey level, the size of the change, and det is small, so the same change in b
moves dy much further. We tried this on the model first. A scratch copy of the model's pass
inverts the bit in the templates that we name, while G keeps the true sample as in the RTL. We
used the scene, motion and configuration of ``statuses``, with random tracks in the box and
predictions within 6/64 pixel of the motion:

.. list-table::
   :header-rows: 1

   * - tracks
     - bit inverted in
     - results changed
   * - 300 anywhere in the box
     - every template of the track
     - 45
   * - 8,000 on rows clear of the withheld row 40
     - one template at a time
     - 593 tracks with at least one such template, 42 with three or more
   * - 12,000 on rows 47 to 58
     - one template at a time
     - 2,099 tracks with at least one such template, 127 with three or more

The fetch gives each new template the lowest free slot, so slot 4 is taken whenever slots 0 to
3 are held, which is common while all six contexts are busy. We therefore put twelve such
tracks (IDs 40 to 51, at least 1.5 pixels apart) into ``statuses``, requested after the
configuration word together with the rejected and dotted tracks, so eighteen tracks start
together. Each has three or four templates that change its result on their own, 41 of their 72
templates in all. If every template had a chance of 1 in 7 of landing in slot 4, the model would
give each of these tracks a chance of 0.35 to 0.46 of a changed result, and all twelve together
a chance of about 0.3 % that none changes.

Track 16 of the fourth round also has two such templates (forward level 0 and backward level 2),
so the earlier ``statuses`` could have shown the mutant. It did not in the whole run.

In the first choice, ten of the twelve tracks lay on rows 19 to 30. The model accepts the second
configuration word at the time of its request, while the RTL accepts it only once the first
batch has ended, near line 62. By then the rows of six of those tracks had been overwritten,
and the unchanged RTL answered them ``LATE``::

    SUMMARY statuses: expected 89, matched 83, LATE 0, unexpected 6, missing 6, optional absent 0, errors 13, 433575 core cycles

The twelve tracks now lie on rows 48 to 56, which become ready at lines 79 to 87. All twelve
end ``FB_REJECT`` (the rejection distance is 0 after that word). ``statuses`` has 89 expected
results instead of 65, the 65 earlier ones are the same words, and the run still ends at line
89. The case generator requires each of tracks 40 to 51 to keep at least three templates whose
inverted bit changes its result, so a later change of the scene cannot lose the test without
notice.

Bench
-----

The mutant was tried on a scratch copy of the ECO RTL (``rtl/`` with the row base patch) in
which only row 0 of slot 4 reads bit 85 of ``inner`` inverted, built with Verilator as the bench
script does::

    ERROR 2046266.7 ns: unexpected result 01c1002a0e2193c0 (id 42 frame 0 status 1 iterations 28 x 37824 y 3617)
    ERROR 2069080.9 ns: unexpected result 01e100290e5c9231 (id 41 frame 0 status 1 iterations 30 x 37425 y 3676)
    SUMMARY statuses: expected 89, matched 87, LATE 0, unexpected 2, missing 2, optional absent 0, errors 5, 430983 core cycles
    BENCH FAIL

A second scratch copy without the mutant, with a probe in the testbench that prints the slot of
each template job, passed ``statuses`` (89 of 89). It placed 20 of 171 templates in slot 4, 8 of
them from tracks 40 to 51. Two of these 8 change their track's result on their own: backward
level 1 of track 42 and backward level 0 of track 41. With the bit inverted in exactly the 20
templates of slot 4, the model gives the same two changed words as the bench above, 42 at 28
iterations instead of 31 and 41 at 30 instead of 29.

On the unchanged RTL, ``BENCH_BUILD=/var/cache/rybnikon/m11/bench scripts/run_bench.sh`` printed
``BENCH PASS`` for all twelve runs, and ``python3 model/test_model.py`` passed 14 of 14. Another
sign-off job was running on the machine at the time, so the bench times varied from run to run:

.. list-table::
   :header-rows: 1

   * - bench
     - ``statuses``
     - all twelve runs
     - wall time with the build
   * - before (cases of 8e7b61f)
     - 3.3 s
     - 42.5 s
     - 67 s
   * - after, first run
     - 4.5 s
     - 54.5 s
     - 85 s
   * - after, second run
     - 3.3 s
     - 50.8 s
     - 51 s (no build)

Run alone, ``statuses`` took 3.4 to 4.0 s with the old cases and 3.5 to 4.1 s with the new ones
over three alternating runs each. The other runs did not change, so the differences in the
totals come from the load.

Open
----

The test depends on the order in which the engine gives out slots, which the interface leaves
free. Only two templates catch the mutant in the present RTL. A change to the fetch's slot
choice or its timing can move them, and the model cannot tell. The sign-off's own mutant check
was not run in this round, so the caught count of the draw (22 of 30 before) has not been
measured again.
