Waiting tracks at the closest frame spacing, and layout K
=========================================================

One more fault of the track table was found after layout J, and layout J missed two targets that
the layout before it met: the core skew at the slow corner on sign-off's own extraction (0.603 ns
against 0.6) and the trunk-layer rule (3.05 um of Metal3 on one gate copy's trunk net). The fault
was mended in ``rtl/`` (design review, C6), the layout was built again from the mended RTL as
layout K, and two scripted ECO steps on the routed database were added to the flow's ECO stage for
the two targets.

Waiting tracks that the scan reaches too late
---------------------------------------------

A waiting entry keeps only its 4-bit frame number, and the scan judged it by its distance to the
newest frame: passed at 8 to 15, current at 0, to come at 1 to 7. A track waiting for frame f that
the scan had not reached by frame f + 9 therefore read as waiting for a frame to come, and was held
until frame f + 16, whose rows it then used. At the closest frame spacing that the interface
allows, 500 ``pix_clk`` periods or 2,000 cycles at the fastest pixel clock, a scrub pass (4,100 to
5,200 cycles) is running at almost every frame start, so almost every pass turns urgent, and
urgent passes hold the scan. A round of the scan over 400 or more waiting tracks then spanned more
than eight frames.

The scrub reads every word after each frame start within the deadline that sets the 500-period
limit, so it now judges these entries too. A word that holds a waiting entry of a passed frame,
whose track is not running, is answered ``LATE`` by the scrub in its write cycle, with the entry
written lost and the waiting bit cleared, exactly as the scan answers it. With the result queue
full, the scrub only writes the entry back with a late bit (bit 54), which the scan and later
passes treat as passed whatever the frame distance. A waiting entry passes at frame f + 1 and must
be judged before frame f + 9, one frame more than a dead tracked entry has, so the plan's
derivation of the 500-period limit covers it without change (plan, Track table).

A first version of the mend only set the late bit and left the answer to the scan. It never ran a
track on the wrong frame, but at the closest spacing 103 of 512 tracks were answered only after
their frame number had come round again (sequencer unit test ``close_frames``: 409 ``LATE``
before frame 20, 103 after), so the scrub now answers them itself. That version was not laid out
beyond a trial run.

Tests, each failing on the RTL before the mend:

.. list-table::
   :header-rows: 1

   * - test
     - before
     - after
   * - bench run ``frames``: 464 tracks wait for frame 6 before any frame, frames 0 to 21 have one
       short line each and start 500 ``pix_clk`` periods apart, frame 22 carries the number 6 again
       with complete rows (then the run's earlier stray-request checks)
     - ``SUMMARY frames: expected 1005, matched 909, LATE 0, unexpected 96, missing 96``: 96
       tracks ran on frame 22's rows and were answered ``OUT_OF_BAND``
     - pass, 1,005 of 1,005
   * - sequencer unit test ``close_frames``: 512 tracks wait for frame 4, frame starts every 2,000
       cycles up to frame 24, every query eligible from frame 5 on
     - 247 ``LATE`` before frame 20, 202 after, 63 unanswered at the end
     - 512 ``LATE`` before frame 20, the last 5,226 cycles after frame 5 started
   * - sequencer unit test ``close_frames_full``: the same with ``res_ready`` low until frame 20
     - 472 tracks answered ``OK`` after 951 jobs, 36 still waiting
     - 508 entries take the late-bit path, every track answered ``LATE`` once, no job

The case format gained brief frames (one sensor line of fewer than 640 pixels, no replay, and a
given spacing to the next frame), since frames of 480 lines cannot start 500 periods apart. The
other eleven cases are unchanged byte for byte. The sign-off takes at most twelve bench runs, so
the scenario is the first part of ``frames`` and not a run of its own.

Layout K
--------

The flow of commit 3d563ea built layout K from the mended RTL with the outline, floorplan and
settings of layout J. Only the ECO stage changed.

Clock ECO. Layout J's earliest sinks were the clock pins of banks 7 and 6, layout K's is that of
bank 5, by 158 ps ahead of the next SRAM. ``flow/eco_clock.tcl`` runs after the trunk ECO: it
extracts the routed database, times the slow corner with the capacitance scaled by 1.12 as sign-off
scales it and without the derates, and gives each sink that leads the latest sink of its clock by
more than 0.55 ns the least delay cell that brings it within that window, on the input of the
buffer beside an SRAM pin. The cell is placed in the next row with its output over the buffer's
input and routed incrementally. On K it added one ``sg13g2_buf_2``:

::

    clk before: 26273 sinks, earliest 2.248, latest 2.837, skew 0.589 ns; first u_bank_5.u_mem/A_CLK 2.248, ...
    u_bank_5.u_mem/A_CLK at 2.248 ns, 0.039 ns short: clock_delay_u_bank_5_u_mem (sg13g2_buf_2) on clkbuf_u_bank_5_u_mem/A, 0.128 ns slow, 0.052 ns fast
    clk after: 26273 sinks, earliest 2.366, latest 2.831, skew 0.465 ns; first u_bank_5.u_mem/A_CLK 2.366, ...

On layout J's routed database the same step gave banks 7 and 6 one ``sg13g2_buf_2`` each and took
the skew from 0.573 to 0.519 ns by the same measure.

Trunk ECO. The trunk ECO's rounds move the cell whose pin a stray piece ends at by fixed steps.
A fourth round now moves it along its row until the pin lies under a free Metal4 track over the
nearest other pin of the net. On layout J's routed database this round removed the piece that
three rounds had left. On layout K three rounds sufficed (16 pieces after routing, then 1, 5 and
0), so the fourth round did not act.

.. list-table::
   :header-rows: 1

   * - figure
     - layout J (cf17d40)
     - layout K (3d563ea)
   * - synthesized cells, registers
     - 192,077, 26,752
     - 192,348, 26,828
   * - global route overflow
     - 1,577 on 807 edges
     - 757 on 575 edges
   * - router violations
     - 0
     - 0
   * - setup, hold in the flow (after the ECO stage)
     - +0.125, +0.080 ns
     - +0.311, +0.089 ns
   * - trunk pieces off Metal4 and Metal5, after routing and each round
     - 59, 6, 3, 2
     - 16, 1, 5, 0
   * - clock ECO cells
     - none (no clock ECO)
     - 1
   * - final DEF, MD5
     - c174b429...
     - 388c7307...

Synthesis at P = 3 of the same RTL gives 227,416 cells (31,491 registers), against 226,856 before
C6. The P = 3 dense bursts run at 3.12 and 3.14 cycles an iteration, as before (CI rehearsal of
a2dee63).

The hook commits after 3d563ea (the layout tool's default extraction rules moved into ``tools/``)
rebuild the same final DEF, byte for byte, as do the CI rehearsals of 33a51cc and a2dee63 from
fresh clones.

Whole sign-off
--------------

``make signoff`` of commit 33a51cc ran in a clean clone with the layout stages copied from the
flow's build (none was rebuilt). The sign-off command ran from 09:37 to 12:13 (2 h 36 min) with
four jobs, beside two CI rehearsals and a flow run of the extraction hook for most of its first
hour and a half, and the machine's memory in use peaked at 33.3 GiB then.

::

    SIGNOFF OPEN rybnikon_trk (not signed off): 28 passed; open: mutants, rtl; not applicable:
      rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
    OPEN  rtl          4 of 6 items passed
            fail outputs: 55 of 66 outputs differ from the RTL
            fail registers: 2436 of 16713 registers' next states differ from the RTL
            note: 10107 registers of the RTL have no partner

.. list-table::
   :header-rows: 1

   * - figure
     - layout J (e4c7120)
     - layout K (33a51cc)
   * - setup, slow corner / hold, fast corner (ns)
     - +0.102 / +0.086
     - +0.344 / +0.085
   * - clock slew at the registers, port skew
     - 63 ps, 0.079 ns
     - 58 ps, 0.130 ns
   * - power on the dense run, of it the clock (mW)
     - 182.5, 103.9
     - 183.5, 104.6
   * - worst static IR drop
     - 0.53 %
     - 0.50 %
   * - synthesized cells, placed cells, placed utilization
     - 192,066, 229,643, 72.7 %
     - 192,337, 229,708, 72.9 %
   * - coverage, lines / branches
     - 98.9 / 96.7 %
     - 98.9 / 96.7 %
   * - bench time, gatesim
     - 82 s, 24 of 24
     - 72 s, 24 of 24
   * - mutants (survivors)
     - 24 of 30 (0, 7, 8, 17, 23, 26)
     - 24 of 30 (0, 7, 8, 17, 23, 26)
   * - clock script on sign-off's extraction, slow corner: insertion / skew (ns)
     - 2.890 / 0.603
     - 2.808 / 0.477
   * - rule script: trunk layers, padding, reserved tracks
     - 2, 0, 0
     - 0, 0, 0

The ``rtl`` check was run again as it stands and took the same course as on J and H8: its plain
read of the RTL left counterexamples, its optimised read flattened the unpacked arrays, and 10,107
RTL registers lost their partners. The row in ``signoff/pending`` keeps its ``tool:`` reason, and
the routed equivalence job stands in. The six surviving mutants are the same changes as before.

The project's own steps around the sign-off command passed 11 of 11: GDS, hand-off views (55 of
55), the clock script on sign-off's extraction and on the hand-off SPEF, the routed equivalence in
its two steps, scan shift (16 chains of 26,828 flops), reset from X on the RTL, synthesized and
routed netlists, the rule script (0, 0, 0) and the route check. The whole ``make signoff`` ran from
09:26 to 12:44.

Not run on layout K: a release run, the comparison of the timing models with sign-off's own
timing, and the congestion relief for the channel below the northern SRAM of the east column,
where global routing leaves 408 of its 757 tracks of overflow beside the sequencer's registers and
detailed routing ends with no marker.
