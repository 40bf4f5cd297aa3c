Rybnikon-TRK design review
==========================

The plan was reviewed before design work from the block requirements and the plan alone, and a
second reading of the plan added R1 to R5. Each row gives the failing case, its severity, what the
specification now does about it, and the test or run that covers it. The specification is the
Rybnikon-TRK interface document and the Rybnikon-TRK plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - 64 tracks on one line at ten iterations a level in both passes need 30,720 fetch cycles at
       P = 1, more than any band division of the 1024-word banks allows, yet the P rule could pick
       P = 1
     - high
     - P is 2 or 3. P = 1 is not accepted (plan, Worst burst)
     - bench run ``dense`` (FIGURE dense_tracks) at the chosen P
   * - DR2
     - the queueing window after eligibility is only a few lines, and band writes and template
       reads were not budgeted, leaving a 2 % margin
     - high
     - the fetch keeps the last row of a read cycle, so every residue is free once an iteration;
       eligibility comes from the band writer's row maps; the budget counts every band write as a
       stall and still shows 21 % over a six-line window (plan, Worst burst)
     - bench run ``dense``; ``model/band_budget.py``
   * - DR3
     - a template at x = 100.3 needs columns 95 to 105, words 11 to 13, and words 11 and 13 lie in
       the same bank
     - medium
     - rows at byte offset 6 or 7 are read in two cycles and merged (plan, Pipeline and
       throughput)
     - bench run ``offsets`` (byte offsets 0 to 7 at every level)
   * - DR4
     - with the replay in step with the sensor, the previous frame's rows are overwritten before
       any track may start
     - high
     - the replay schedule D = (20, 15, 4) is a condition of use in the interface document; rows
       carry their number in a header, so a row off schedule or left out is never read stale
     - every bench run uses the schedule; run ``withheld``
   * - DR5
     - y = 203 with a forward result at 206.25 needs level-2 rows that arrive after the planned
       start line
     - medium
     - eligibility covers every row that any window of either pass may read, from the vertical
       range around the midpoint (plan, Eligibility), so no context ever waits for a row
     - bench run ``level2``
   * - DR6
     - a track at y = 470 would be released by a line count that never comes in the blanking
     - medium
     - release from the rows written in each band, clipped at the image edge
     - bench run ``bottom``
   * - DR7
     - a pixel reset during lines 516 to 522 drops replay rows of the next frame, and a track
       then reads a slot holding an older row with a good status
     - medium
     - every band carries its frame and a row map, and a track that needs a missing or
       overwritten row is answered ``MISSING_ROW`` or ``LATE``
     - bench runs ``reset_pixel`` and ``reset_sweep``
   * - DR8
     - the outline sized before the scan swap and padding starts near 71 % utilization
     - medium
     - the outline is sized from the area with scan flops and padding (plan, Floorplan)
     - the floorplan check in CI (utilization at placement)
   * - DR9
     - the 1024 x 64 LEF blocks Metal1 to Metal3 and most of Metal4, so reserved tracks ran into
       macros, tree taps fell on banks and the corner clock pin had a bank to cross
     - high
     - the track table moves to the east middle band, the centre column holds no macro, the clock
       trunk runs along a free south corridor and up a centre spine, and the rule script reports
       reserved tracks inside macro footprints apart
     - the rule script and the clock script on the routed database
   * - DR10
     - a 100 um channel with 40 um halos cannot hold the pair's registers, aligners and the
       hold cells that the SRAM inputs need
     - medium
     - channels of 150 um with 10 um halos on pin edges
     - placement density and global-route overflow in the channels
   * - DR11
     - with two iterations a level, a set-up is needed every 8 cycles and one radix-2 divider
       takes about 18
     - medium
     - three SRT dividers in the solve unit, and the set-up path's rate is budgeted (plan, Set-up
       rate)
     - bench run ``converge`` (FIGURE cycles_per_iteration_x100)
   * - R1
     - requests named no frame, so a request sent in the blanking after frame n ran at once on
       frame n and returned a good status for the wrong frame pair
     - high
     - requests and results carry the frame; a request for a later frame waits and one for a past
       frame is answered ``LATE`` (interface, Requests)
     - bench run ``frames``
   * - R2
     - the track table could not start a track and did not check that a position came from the
       previous frame, so a track absent for a frame, or any ID after power-up, used a stale or
       random position
     - high
     - new track requests; each table word holds its frame and state; the table is cleared after
       the core reset; a request without a position of frame f − 1 is answered ``NO_HISTORY``
     - bench runs ``statuses``, ``frames`` and ``reset_core``
   * - R3
     - tracks that move down held every context while they waited for rows, so most of a dense
       line was late
     - high
     - no context waits for a row: a track starts only when every row of its vertical range is
       written, and a position that leaves the range ends the track with ``OUT_OF_BAND``
     - bench runs ``dense`` and ``level2``
   * - R4
     - the pending queue had no stated capacity or order, so requests in track-ID order were late
     - medium
     - all 512 waiting tracks live in the track table with a waiting bit each, and a scanner
       starts any eligible one; order is free (interface, Order and shared resources)
     - bench run ``backpressure`` (requests in ID order with rows decreasing)
   * - R5
     - four contexts just fill the 15-cycle iteration period and none covers the set-up wait
     - medium
     - six contexts at P = 2 and seven at P = 3, with two template slots more than contexts,
       budgeted before the floorplan (plan, Pipeline and throughput, and Size and P)
     - bench runs ``dense`` and ``converge``

Clock distribution
------------------

The clock insertion missed its limit on every tree that the tree builder grew from the trunk's end
(runs/clock_insertion.rst), so the plan's clocking was changed to a distribution of our own with
copied row gates and a balance step (plan, Clocks, resets and test). That plan was reviewed again
from the block requirements and the plan alone. The rows below give what the review showed and
what the flow now does about it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CK1
     - the balance step counted 0.09 ns for each ``sg13g2_buf_4`` of a pad chain, where the kit's
       tables give at least 0.108 ns at the slow corner and the routed chains took 0.13 to 0.15 ns,
       so padded trees overshot the latest sink, and with a window of 0.40 ns the rest of the
       0.6 ns skew limit was too small for what the estimate does not see
     - high
     - 0.13 ns a buffer, a window of 0.30 ns, a count rounded to the nearest buffer and capped so
       that no padded tree passes the latest register
     - the clock script on the routed layout (runs/clock_insertion.rst, run H)
   * - CK2
     - an SRAM clock pin that hangs high in its tap's tree was the earliest sink of that tree, so
       the balance step padded the whole tree to lift it; bank 5 was then clocked 0.45 ns after
       the read registers of fetch pair 2 and their setup failed by 0.113 ns
     - high
     - SRAM clock pins hang only below a register tap and are left out of the pad count, so they
       keep their lead over the registers of their tree
     - the flow's routed slack and sign-off's ``slack``; run H
   * - CK3
     - the routed netlist holds about 2,500 copies of the 80 row gates, which have no partner in
       the RTL, so a register-by-register proof cannot pair the registers behind them
     - medium
     - the routed equivalence job reads the kit's clock gates as enables; sign-off's ``equiv``
       and ``rtl`` prove clock gates as enables of their own
     - ``make equivalence-routed``; sign-off's ``equiv`` and ``rtl``
   * - CK4
     - the outline was sized before the gate copies existed, and 2,600 copies of 30.8 um2 each
       add about 0.08 mm2
     - low
     - none: the outline is frozen, and utilization after the tree rose from 68.4 % to 69.5 %,
       below what routed before
     - ``goals`` and ``placement`` in sign-off
   * - CK5
     - hold repaired before the balance step no longer holds once taps move by up to a few pad
       buffers, also on scan shift paths between taps
     - medium
     - the balance step runs at global route ahead of the stage's setup and hold repair, and the
       routed repair follows on extracted wires; sign-off times hold in both modes
     - sign-off's ``slack`` in both modes at the fast corner
   * - CK6
     - at double width and spacing, the router reaches some clock pins through Metal3 pieces of
       2 to 3.4 um, over the rule script's 2 um allowance for pin access
     - medium
     - the trunk ECO routes such nets again with default widths, moves the cells at those pins,
       and repeats on the rule check of each round, three rounds at most
     - the rule script on the final layout
   * - CK7
     - the plan held ``scan_en`` and ``test_mode`` by case analysis only in the shift mode, which
       would leave the clock gates' test enables as free inputs in the functional mode
     - low
     - none needed: the functional constraints already hold both at 0, and the plan now says so
     - ``sdc`` and ``constrained`` in sign-off
   * - CK8
     - found by the whole sign-off, not by the review: a copy of ``sg13g2_slgcp_1`` driving up to
       eight registers gave clock edges of up to 335 ps at the typical corner, against the 150 ps
       that sign-off allows, on 4,148 register clock pins
     - high
     - a ``sg13g2_buf_8`` behind every copy that drives more than one register (plan, Clocks,
       resets and test)
     - sign-off's ``clocks`` (runs/signoff_clock_h.rst)

Changes after RTL freeze
------------------------

The RTL was frozen at commit 67ec3a6 with the outline. Each later change has a row here with its
reason and keeps the outline. C1 keeps the function and is carried as a patch in ``eco/`` that
``make eco-rtl`` applies to a copy of the RTL. C2 to C6 mend faults of the function, change
``rtl/`` itself, and the layout is built again from them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - reason
     - severity
     - change
     - covered by
   * - C1
     - sign-off's ``rtl`` check reads the RTL to generic gates, and its read was killed for memory
       above 46 GiB on the whole design. The row base table of ``trk_fetch_rowbase`` was written as
       band arithmetic inside the loops of a combinational block, which that reader elaborates as
       live dividers and multipliers for every table entry (over 7 GiB for one copy alone)
     - high
     - each table entry is a parameter, computed at elaboration by the same functions, and the block
       only selects it. The table and the module's ports are unchanged. The read of the whole
       design then takes 1.9 GiB and 38 s (runs/rtl_check.rst). The change is an ECO patch on the
       frozen RTL (``eco/``), judged on the frozen layout, because a layout rebuilt from it missed
       setup at sign-off (runs/global_route_repair.rst)
     - all twelve bench runs; sign-off's ``rtl`` check of the frozen layout against the patched
       RTL, in the ECO's configuration
   * - C2
     - an answer decided at acceptance overwrote the other frame's entry of its parity: after an
       ``OK`` in frame 0, a stray request for frame 14 (``LATE``) or frame 2 (``NO_HISTORY``) made
       the next request for frame 1 ``NO_HISTORY``
     - high
     - such an answer loses only the entry of its own frame, which the parse reads as a second word
       (interface, Requests; plan, Track table)
     - bench run ``frames``; sequencer unit test ``acceptance``
   * - C3
     - an entry 16 frames old read as history, since a word keeps a 4-bit frame number
     - high
     - a scrub after every frame start empties tracked entries whose frame number has died, and
       sensor frames must start at least 500 ``pix_clk`` periods apart (plan, Track table)
     - bench run ``reset_core`` (absence of 17 frames); sequencer unit tests ``absence``,
       ``scrub_race`` and ``urgency``
   * - C4
     - a ``pix_rst_n`` assertion cleared the FIFO read sides at any point of the ``clk`` period,
       while their outputs fed core queues outside that reset, so a queue could take a push in
       some flops and not in others and hand out every later entry one push late
     - high
     - ``pix_rst_n`` is sampled through two flops on ``pix_clk`` for assertion and release, and the
       FIFO pointers and words are cleared by the core reset alone (plan, Clocks, resets and test)
     - sign-off's ``crossings``; front-end unit test of ``pix_rst_n`` with words waiting; bench run
       ``reset_pixel``
   * - C5
     - at P = 3 an iteration took 3.30 cycles on the worst burst against ceil(8 / P) = 3: rows 0,
       4 and 8 of a window share one pair, which the fetch read in every cycle, so template reads
       waited and set-ups grew long, and the scan left a track whose rows were still completing
       for a whole round of the other waiting tracks
     - medium
     - at P = 3 only: each context keeps row 8 of its window, ten template slots, and the scan
       stays on a track whose bands are only settling (plan, Pipeline and throughput). The P = 2
       netlist is unchanged
     - ``make throughput`` (dense bursts at P = 2 and P = 3, fails at 3.26 on the old RTL)
   * - C6
     - a waiting entry kept only its 4-bit frame number, and the scan judged it by the distance to
       the newest frame. With frames 500 ``pix_clk`` periods apart the scrub's urgent passes hold
       the scan most of the time, so a round over 400 or more waiting tracks spanned more than
       eight frames, and a track that the scan had not reached by frame f + 9 read as waiting for a
       frame to come and ran on the rows of frame f + 16
     - high
     - the scrub answers ``LATE`` each track that still waits for a passed frame and does not run,
       or, with the result queue full, marks its entry late for the scan. The scrub's deadline
       for such an entry is one frame longer than for a dead tracked entry, so the 500-period
       limit covers both (plan, Track table)
     - bench run ``frames``; sequencer unit tests ``close_frames`` and ``close_frames_full``
