Rybnikon-TRK integration notes
==============================

Rybnikon-TRK is delivered as one hard block, ``rybnikon_trk``, for the chip's top level. These notes
say what the chip must provide and what it gets. The ports and protocols are in the Rybnikon-TRK
interface document, and the floorplan and clocking in the Rybnikon-TRK plan.

Views
-----

The block is handed over with the views below, built from a clean checkout by ``make gds`` and
``make handoff`` from the final layout. How each is made and checked is in the Rybnikon-TRK
hand-off views note.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``rybnikon_trk.gds``
   * - abstract
     - ``rybnikon_trk.lef``
   * - timing models
     - ``rybnikon_trk_slow.lib``, ``rybnikon_trk_typ.lib``, ``rybnikon_trk_fast.lib``, each written in
       a session of its own with one corner loaded
   * - netlist
     - ``rybnikon_trk.v``
   * - parasitics
     - ``rybnikon_trk_slow.spef``, ``rybnikon_trk_typ.spef``, ``rybnikon_trk_fast.spef``, from the
       kit flow's one set of extraction rules
   * - constraints
     - ``rybnikon_trk_func.sdc`` (functional mode, written from the layout); the shift mode's SDC is
       ``constraints/rybnikon_trk_shift.sdc``

Placement in the chip
---------------------

The fusion processor adjoins the north edge, where the request and result ports lie, with
budgets of 3.7 ns for inputs and 4.2 ns for outputs, counted from the mean clock arrival at the
block's port registers. The sensor receiver sits across the die to the west, and its ports
(``sen_*``, ``rpl_*``, ``pix_clk``) have 18.5 ns of their 37 ns period for the chip's wires. The
core clock enters at the southwest corner from the chip's clock generator, and the block's own
tree then takes at most 3.0 ns to its registers. Scan, test and reset pins lie on the south edge.

Power
-----

The supply pins are the block's TopMetal1 vertical straps, VDD and VSS. TopMetal2 belongs to the
chip, whose straps must cross the block's TopMetal1 straps at a pitch of no more than 200 um in each
direction, since the block's static drop of 3 % a rail was judged with sources at exactly those
crossings. The 3 % is the whole of the block's share, so the chip's grid above TopMetal1 must add its
own drop within the chip's budget.

Feed-throughs
-------------

One Metal4 track in four is kept free across the block for the chip's feed-throughs, except over
the SRAMs, whose own obstructions cover Metal4. Those tracks run vertically through the centre
column and the logic bands. TopMetal2 is free everywhere.

Note that the abstract does not show these tracks yet. The flow's blockages over them are written
into the abstract as obstructions, so its Metal4 is one obstruction over the whole block. Until
the abstract is written without them, the chip's router sees no free Metal4 track, and the
feed-throughs must be taken from the layout's routed Metal4 shapes, which the rule check holds off
every reserved track.

Conditions of use
-----------------

The frame buffer must replay the previous frame's pyramid on the schedule of the interface
document (section Replay stream). Requests may come in any order, and configuration requests wait
for every earlier request to be answered. Both resets must stay low for at least four pixel clock
periods while both clocks run.
