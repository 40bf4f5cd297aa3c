Fifth mutant run: survivor 30
=============================

Survivor 30 of the all-modules draw sticks the hold term of the band writer's replay ready
(``rv_blocked | band_hold[3'(rv_row_level) + 3'd3]`` in ``trk_band_writer.sv``, line 172) at 0,
so a replay word that closes is always taken. The third run named the three cases in which that
term is high and found a test for none of them. This round works out from the RTL which of them
matter at the ports, and gives ``withheld`` a replay schedule in which the second one occurs.
The draw is unchanged, since neither the RTL nor the seed changed.

When a replay word must wait
----------------------------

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

The test
--------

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

Runs
----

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

On the unchanged RTL, ``BENCH_BUILD=/var/cache/rybnikon/m30/bench scripts/run_bench.sh`` printed
``BENCH PASS`` for all twelve runs in 46.5 s of wall time, above the 41 s of earlier runs and
the 40 s that the sign-off asks for. A layout job that this work did not start was running on the
machine then, and under that load the twelve runs took 49.3 s with the old cases and 53.5 s with
the new ones, one pair back to back. ``withheld`` simulates 198,286 core cycles
with either case, so the change costs no bench time. ``python3 model/test_model.py`` passed 14 of
14, and ``python3 model/gen_cases.py --check`` matched every case.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - survivor 30, runs that fail
     - none
     - ``withheld``
   * - ``withheld`` expected results
     - 36
     - 36, the same words
   * - ``withheld`` core cycles
     - 198,286
     - 198,286
   * - ``dense_tracks``, ``dense_cycles``, ``cycles_per_iteration_x100``
     - 64, 14,773, 1,055
     - 64, 14,773, 1,055

Left open
---------

The sign-off's mutant check was not run on this bench, so the caught count of the draw is not
confirmed. If it agrees, the draw reaches 23 of 30, still below the bar of 26. The first case
(a full queue that keeps its words) has no test, and we do not know whether reads from running
tracks can produce it. The new test rests on pipeline latencies that neither the generator nor
the bench can check, as said above. The four-state simulator and gate-level simulation were not
run on the new case.
