RTL freeze
==========

The RTL is frozen at commit 67ec3a6, the last commit that changed ``rtl/``. Later RTL changes need
a reason from a report, a review or a failing test, and are recorded here.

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
