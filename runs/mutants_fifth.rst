Fifth mutant run
================

The whole sign-off of commit 0b0a275 caught 22 of 30 mutants over all modules. This round adds
tests for survivors 11 and 30 of that draw. The third and fourth runs call the same mutant survivor 12,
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

Survivor 11 on the bench
------------------------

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

On the unchanged RTL, ``scripts/run_bench.sh`` (in a build folder of its own) printed
``BENCH PASS`` for all twelve runs, and ``python3 model/test_model.py`` passed 14 of 14. The
project's own scripts of a whole sign-off were running on the machine at the time, so the bench
times varied from run to run:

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

Survivor 30: when a replay word must wait
-----------------------------------------

Survivor 30 of the all-modules draw sticks the hold term of the band writer's replay ready
(``rv_blocked | band_hold[3'(rv_row_level) + 3'd3]`` in ``trk_band_writer.sv``, line 172) at 0,
so a replay word that closes is always taken. The third run named the three cases in which that
term is high and found a test for none of them. We worked out from the RTL which of them matter
at the ports, and gave ``withheld`` a replay schedule in which the second one occurs.

Both pixel streams cross into the core on the same pixel clock edges, four core cycles apart,
so each kind of word reaches the band writer at a fixed phase. Counted from a replay beat sent
at the same pixel clock, a level-0 pixel arrives 2 cycles later, a level-1 pixel 7 cycles after
the sensor pixel that completes it, and a level-2 pixel 12 cycles (three pixel clocks) after
its last source pixel. A replay word closes on its fourth beat.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - what the mutant changes
   * - the pair queue is full
     - A full queue is urgent, and its pair's channel gives an urgent write its bank in the
       same cycle, ahead of the fetch and the template unit. The replay word then goes into the
       slot that this pop frees, so the mutant changes nothing. A full queue keeps its words only
       while its pair's completion of a row waits for its band. Then the new word overwrites
       the oldest one and the count passes 2, so the oldest word is lost and the new one is
       written twice. In the correct design a full queue takes no word in the cycle of its last
       write, so this needs the completion to wait two or more cycles behind other pairs'
       completions while a current word and then a replay word of the same pair close. Reads
       from running tracks delay ordinary writes and can bunch completions, but we did not find
       or build such a cycle.
   * - a current word of the same pair closes in the same cycle
     - With the replay rows at clocks 8, 340 and 510 of a line, every replay word closes at a
       clock divisible by 4. Level-0 pixels arrive half a pixel clock off that, level-1 pixels
       3 cycles off, and a level-2 word closes three clocks after sensor pixel 32k + 31, at
       clock 32k + 34, so none of them meets a replay word. The third run saw this case only
       while the current word itself was held, and then the replay word enters a queue that
       takes nothing else. If a current word is taken in the same cycle, the queue stores it,
       and the mutant's replay word is lost while its band still counts it (below).
   * - the replay band steps over skipped rows
     - The mutant steps the band once a word instead of once a cycle, so its lowest row lags
       while the first words of the new row r are written over row r - 24 (r - 20 at level 1,
       r - 16 at level 2). A track that reads the overwritten row must have every row up to
       its highest one complete, so at most 8 rows are skipped (6 at level 1, 4 at level 2),
       and the lag lasts at most 128 core cycles. A track judged in that time runs, but the
       re-check at its end sees the band after its steps and answers ``LATE``, as the correct
       design does at once. A track would have to end within the lag to differ, and the
       shortest one in ``converge`` takes 511 cycles from its acceptance to its result.

A lost replay word leaves the last contents of its address, which is the same row of the band
24 rows up (20 at level 1, 16 at level 2), or an older frame, and a track that reads those pixels
uses them without any status. A lost last word of a row is worse. Its band counted the word when
it was taken, so the band's count of last words in flight never returns to zero. Every later
track that needs the band then waits until the replay has overwritten its lowest row, or until
the next frame starts, and is answered ``LATE``.

Survivor 30: the test
---------------------

``withheld`` now starts its level-0 replay rows at clock 2 instead of 8, which the interface
allows, since it fixes only the line of each row. In line 16m + 15 the pyramid sends level-2 row
4m + 3 and the replay sends level-0 row 16m - 5, and both go to bank pair 3. Every eighth replay
word now closes at clock 32k + 34, in the cycle of a level-2 word, and word 79, the last one of
the row, closes at clock 2 + 320 = 322 with the level-2 word of pixels 72 to 79. The correct
design holds the replay word for one cycle. With the mutant the queue takes the level-2 word, the
replay word is lost, and the previous level-0 band waits for it from then on. Lines
31, 47 and 63 have such a meeting before any of the eight ``OK`` tracks of the run is ready.
Nothing else in the run changes, and its expected results are the same words as before.

The bench reads the start clock of the level-0 replay rows from bits 63:54 of header word 5 (0
keeps the usual 8), and the case generator writes it and uses it for the replay rows' times. The
generator requires that the last replay beat falls on a level-2 word and that at least two such
lines come before the first track is ready. It cannot see the pipeline of the RTL, so a change of
one cycle in the pyramid or the pixel FIFOs would lose the test without notice. The bench's core
clock also gains one cycle on the pixel clock every 9,259 pixel clocks, and a meeting that falls
across such a step is missed. None of the three lines is near one.

Survivor 30 on the bench
------------------------

A scratch copy of the ECO RTL carried a probe in the band writer and the mutation behind a
plusarg. On the unchanged logic, ``withheld`` met the second case 30 times, ten words in each of
lines 31, 47 and 63, with the current word taken and the replay word held for one cycle. It met
the third case in 2 cycles (level-1 row 13, after the withheld row 12) and the first never::

    PROBE 81936 meet pair 3 pv_ready 1 pv_level 2 pv_row 7 pv_x 79 rv_level 0 rv_row 11 rv_x 638 last 1
    PROBE 81936 replay0 last row 11 ready 0
    PROBE 81937 replay0 last row 11 ready 1

A second scratch copy had line 172 mutated alone, as the mutant check does, and was built and
run with ``scripts/run_bench.sh`` in its own folder. Eleven runs passed and ``withheld`` failed.
The eight ``OK`` tracks were answered ``LATE`` once the replay had passed their rows::

    ERROR 1922992.4 ns: unexpected result 000500100b1e8861 (id 16 frame 0 status 5 iterations 0 x 34913 y 2846)
    ...
    ERROR 3678471.0 ns: watchdog: 8 required results still missing
    SUMMARY withheld: expected 36, matched 28, LATE 0, unexpected 8, missing 8, optional absent 0, errors 17, 397286 core cycles
    BENCH FAIL

On the unchanged RTL, ``scripts/run_bench.sh`` (in a build folder of its own) printed
``BENCH PASS`` for all twelve runs in 46.5 s of wall time, above the 41 s of earlier runs and
the 40 s that the sign-off asks for. The project's own scripts of a whole sign-off were running
on the machine then, and under that load the twelve runs took 49.3 s with the old cases and 53.5 s with
the new ones, one pair back to back. ``withheld`` simulates 198,286 core cycles
with either case, so the change costs no bench time. ``python3 model/test_model.py`` passed 14 of
14, and ``python3 model/gen_cases.py --check`` matched every case.

Bench time
----------

With both tests in, the twelve runs were timed alone on the machine with one build of the bench
(``/usr/bin/time scripts/run_bench.sh``): 50.7 s and then 40.5 s of wall time. The cases of
8e7b61f, with the same bench build, took 43.8 s between them. The spread between two runs of the
same cases is larger than any difference between the old and the new ones, and the run that the
new tracks lengthen, ``statuses``, took 3.2 s before and 3.3 to 4.5 s after. The sign-off's bench
group gave 60 s for the twelve runs in the run below and 73 s in a CI rehearsal beside the flow,
and it notes each time that over 40 s makes its gate-level and mutant checks slow. The bench's
time therefore stays near the 40 s that the sign-off asks for, above it in most runs.

Sign-off run
------------

``signoff run signoff/rybnikon_trk_eco.toml --only bench,coverage,mutants -j 8`` (with ``--out`` in
a scratch folder) on commit ae2d553, beside a CI rehearsal of the same commit, took 15 min 53 s::

    PASS  bench        16 of 16 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 46 s
    OPEN  mutants      1 of 2 items passed, 952 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)

Control caught 18 of 20, as before. The survivors are 0, 7, 8, 16, 22 and 25, the six that
``runs/mutants_third.rst`` argues no test can show (numbered 0, 8, 9, 16, 22 and 25 there). The
CI rehearsal's ``make test`` ran the same groups on the frozen RTL's draw and also caught 24 of
30, with 0, 8, 9, 16, 22 and 25 surviving.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules (bar 26 of 30)
     - 22 of 30
     - 24 of 30
   * - mutants caught, control (bar 14 of 20)
     - 18 of 20
     - 18 of 20
   * - ``statuses`` expected results
     - 65
     - 89, the 65 earlier ones the same words
   * - ``withheld`` expected results and core cycles
     - 36, 198,286
     - 36 (the same words), 198,286
   * - ``dense_tracks``, ``dense_cycles``, ``cycles_per_iteration_x100``
     - 64, 14,773, 1,055
     - 64, 14,773, 1,055

Left open
---------

The draw stays below its bar at 24 of 30, the most that it allows, and the row
``rybnikon_trk:mutants:all`` in ``signoff/pending`` gives the reasons. Both new tests are narrow.
Survivor 11 is caught by two templates that land in slot 4, which the engine chooses and the
interface leaves free, and survivor 30 by a meeting of two words that rests on pipeline
latencies that neither the case generator nor the bench can check. A change of the fetch's slot
choice, of the pyramid's latency or of the pixel FIFOs can lose either test without notice. The
case of survivor 30 in which a pair queue keeps its words while full has no test. The
four-state simulator was not run on the new cases. The whole sign-off has not judged this bench. The
sign-off's gate-level simulation of these cases ran as a group of its own,
``signoff run signoff/rybnikon_trk_eco.toml --only gatesim -j 8`` on commit fcb555e (the same
cases) in the clone of the second whole run, and passed 24 of 24 items in 15 min 33 s.

The case generator's timing is also wrong for requests after a configuration word: the model
accepts them at their request, while the RTL accepts the word only once the earlier tracks have
ended. The generator's check that a track runs before its rows are overwritten therefore passed
six tracks that the RTL answered ``LATE`` in the first choice of survivor 11's tracks. The cases
now committed pass on the RTL, but the generator does not model this wait.
