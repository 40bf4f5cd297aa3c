RTL freeze
==========

The RTL was frozen at commit 67ec3a6 with the outline. Later RTL changes need a reason from a
report, a review or a failing test, and are recorded here and in the design review (section
Changes after RTL freeze).

Five faults of the function were mended after the freeze, each with a test that fails on the RTL
before its mend: answers at acceptance overwrote the other frame's table entry (C2), entries 16
frames old read as history (C3), a pixel reset reached core queues at any point of the clock period
(C4), P = 3 missed its iteration rate (C5), and at the closest frame spacing a waiting track that
the scan reached late read as one for a frame to come (C6). C5 changes only code that P = 3
elaborates. The layout was built again from the mended RTL, with the outline below unchanged:
layout J after C2 to C5 (``runs/layout_j.rst``), layout K after C6 (``runs/layout_k.rst``).

The first freeze record follows.

No run of this round called for an RTL change. The routed layouts met setup and hold in the
flow, the whole sign-off of commit 9977cb3 found no fault in the design's function or structure,
and the bench's new checks (order of replay rows, FIFO handshakes, line framing, waiting bits,
the 1,040-cycle table clear after reset) all passed on this RTL. The coverage check of that run
passed: 98.93 % of lines and 96.52 % of branches, against 90 %. Mutants are not at their bar (20 of
30 over all modules, against 26), and the survivors are answered by better tests, never by RTL
changes, so they do not hold the freeze.

The frozen floorplan uses this outline, written into ``flow/settings.tcl`` as the core width:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3977.28 x 2203.74 um, 8.765 mm2
   * - core
     - 3957.12 x 2181.06 um
   * - utilization at the floorplan (cells after scan swap and padding, over core less macros and halos)
     - 60.0 %
   * - grid feed points for the static drop
     - 220 on each supply, at the chip's TopMetal2 crossings, 200 um apart

Coverage joins CI with the freeze: ``make test`` runs the sign-off's coverage check beside lock,
design, bench and mutants.
