Rybnikon-TRK integration notes
==============================

Rybnikon-TRK is delivered as one hard block, ``rybnikon_trk``, of 3977.28 x 2203.74 um, for the
chip's top level. These notes say what the chip must provide and what it may use. The ports and
protocols are in the Rybnikon-TRK interface document, and the floorplan and clocking in the
Rybnikon-TRK plan. Figures below name the run that gave them; "the whole sign-off" is the run of
``make signoff`` of commit 33a51cc on the final layout, layout K, recorded in ``runs/layout_k.rst``.

Views
-----

``make gds`` and ``make handoff`` build every view from a clean checkout, from the final layout.
How each is made and checked is in the Rybnikon-TRK hand-off views note.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``rybnikon_trk.gds``
   * - abstract
     - ``rybnikon_trk.lef``, with every reserved Metal4 track free
   * - timing models
     - ``rybnikon_trk_slow.lib``, ``rybnikon_trk_typ.lib``, ``rybnikon_trk_fast.lib``, each written in
       a session of its own with one corner loaded
   * - netlist
     - ``rybnikon_trk.v`` (timing), ``rybnikon_trk_pg.v`` (every cell, with supplies)
   * - parasitics
     - ``rybnikon_trk_slow.spef``, ``rybnikon_trk_typ.spef``, ``rybnikon_trk_fast.spef``, with
       sign-off's capacitance factors of 1.12, 1 and 0.88
   * - constraints
     - ``rybnikon_trk_func.sdc`` and ``rybnikon_trk_shift.sdc``, both written from the layout

The timing models carry the SDC's 5 % derates. Their setup and hold constraints come out of the
model writer derated, and each clock-to-output arc is moved by its port's difference between flat
timing with and without the derates, at the slow corner by +0.17 to +0.30 ns (late) and -0.24 to
-0.17 ns (early) in the hand-off of commit 33a51cc. The chip must therefore leave the block's arcs
out of its own derates. The models leave out the driving cells on purpose, and the chip's own
drivers stand in (hand-off views note, sections Derates in the models and Models against
sign-off). Against sign-off's own timing of layout H8 at the slow corner, the models' late
clock-to-output was within 34 ps, but the hold constraints of the pixel-clock inputs (``sen_*``,
``rpl_*``) were up to 0.19 ns smaller, so the chip must add 0.2 ns to their hold. That comparison
was not made again on layout K.

Clock
-----

``clk`` enters on Metal2 at the south edge, centred at x = 35.04 um, 35 um from the southwest
corner. It drives a trunk of four ``sg13g2_buf_16`` along the south corridor and up the centre
spine, on Metal4 and Metal5 only, then an H-tree of our own to 16 x 16 tap regions and the trees
below the taps (plan, Clocks, resets and test). ``pix_clk`` enters on the
west edge with the pixel ports. The chip must bring ``clk`` to the pin from its clock generator
and balance its own registers that talk to the block against the block's insertion delay:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, latest register (ns)
     - ``clk`` skew (ns)
     - ``pix_clk`` insertion (ns)
   * - slow, 1.08 V, 125 C
     - 2.808
     - 0.477
     - 1.339
   * - typical
     - 1.881
     - 0.317
     - 0.855
   * - fast, 1.32 V, -40 C
     - 1.344
     - 0.220
     - 0.582

These come from the project's clock script on the final layout (layout K), read on sign-off's own
extraction of each corner and without the constraints' 5 % derate, as sign-off's clock arrivals are
(``make clock-check-signoff`` on the whole sign-off of commit 33a51cc, ``runs/layout_k.rst``). The
earliest ``clk`` sink is the clock pin of bank 5, which a delay cell of the clock ECO holds within
the window, and the latest are template slot registers behind the row gate copies. On each corner's
hand-off SPEF the same script reads 2.830 / 0.465 ns at the slow corner, 1.864 / 0.310 ns at the
typical and 1.305 / 0.216 ns at the fast one. Sign-off gives 2.571 ns as the mean arrival at the
port registers at the slow corner. The port budgets below count from the mean register arrival, not
from the pin, so the chip's timing of the ports does not depend on these figures.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - functional budget (ns)
   * - ``req_valid``, ``req_data[63:0]``, ``res_ready``
     - north
     - ``clk``
     - input 3.7 (max), 0.0 (min)
   * - ``req_ready``, ``res_valid``, ``res_data[63:0]``
     - north
     - ``clk``
     - output 4.2 (max), 0.0 (min)
   * - ``sen_*``, ``rpl_*``, ``pix_clk``
     - west
     - ``pix_clk``
     - input 18.5 (max), 0.0 (min)
   * - ``clk``, ``rst_n``, ``pix_rst_n``, ``scan_*``, ``scan_en``, ``test_mode``
     - south
     - ``clk`` (``scan_in[15]``, ``scan_out[15]``: ``pix_clk``)
     - scan ports 1.86 on ``clk`` and 7.41 on ``pix_clk``; resets bounded to one ``clk`` period

Each budget counts from the rising edge at the block's mean register clock arrival, as the written
SDC says with its ``-reference_pin``. In shift mode both clocks run at 40 ns and every port has 8 ns
on each side. The hand-off views note gives both modes in full.

Resets and test
---------------

``rst_n`` and ``pix_rst_n`` are asynchronous, active low, and each must stay low for at least four
``pix_clk`` periods (148.2 ns) while ``pix_clk`` runs, and both clocks must run at the release.
``rst_n`` clears both domains at once. ``pix_rst_n`` is sampled on ``pix_clk`` through two flops for
its assertion as well as its release, and resets nothing in the ``clk`` domain. ``req_ready`` stays
low in the first cycle after ``rst_n`` ends and while the track table clears (1,040 ``clk`` cycles).
``scan_en`` and ``test_mode`` must be held low in functional use. With ``test_mode`` high, the reset
synchronizers are bypassed for scan test. The block has 16 scan chains (``scan_in[15:0]``,
``scan_out[15:0]``); chain 15 runs on ``pix_clk``.

Power
-----

The supply pins are the block's TopMetal1 vertical straps, ``VDD`` and ``VSS``, each 199.68 um
apart: ``VDD`` at x = 36.00 + 199.68 k um and ``VSS`` at x = 85.92 + 199.68 k um (k = 0 to 19).
TopMetal2 belongs to the chip, whose straps must cross the block's straps and feed them at
y = 100 + 200 j um (j = 0 to 10), as the whole sign-off's IR-drop check assumed (220 feed points a
rail). The specification's 3 % a rail is the whole of the block's share, because the block sits
directly on the chip's grid, so the chip's grid above TopMetal1 must fit its own drop within the
chip's budget.

Feed-throughs and the block's edge
----------------------------------

One Metal4 track in four stays free across the block for the chip's feed-throughs: the tracks at
x = 0.48 + 1.92 k um (k = 0 to 2,071) of the Metal4 grid, which start at 0.48 um with a 0.48 um pitch.
Over the SRAMs the macros' own Metal4 leaves only gaps of 0.26 um, too narrow for a legal wire, so
1,255 of the 2,072 tracks are free over the whole height of the block and the rest between the
SRAM stacks. The 62 reserved tracks that fall in such a gap are blocked over the macro as well. The abstract shows exactly
these tracks free, and obstructs the rest of Metal4 only where the block uses it. TopMetal2 is free
everywhere.

The block routes Metal2 and Metal4 in the 10 um between its core and its east and west edges,
beside the SRAM stacks (``runs/global_route_overflow.rst``), so the chip must not place its own
wires there on those layers.

Conditions of use
-----------------

The frame buffer must replay the previous frame's pyramid on the schedule of the interface document
(section Replay stream): row r of level L during sensor line 2^L r + D_L, with D = (20, 15, 4). A
late replay makes tracks answer ``LATE``, an early one makes them answer ``LATE`` for overwritten
rows, and a missing row ``MISSING_ROW``. Requests may come in any order, and a configuration word
holds ``req_ready`` low until every earlier request has been answered. Sensor frames must start at
least 500 ``pix_clk`` periods apart, so that the track table can retire the entries of passed frames
and answer the tracks still waiting for them.
