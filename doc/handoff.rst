Rybnikon-TRK hand-off views
===========================

The chip's top level takes ``rybnikon_trk`` as a hard block, so we hand it the layout as GDS and a
set of views made from the routed layout: an abstract, netlists, constraints, parasitics and a
timing model at each corner. This note says how each view is made and what it was checked with.
What the chip must provide in return is in the Rybnikon-TRK integration notes.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - view
     - file
     - made by
     - checked by
   * - layout
     - ``rybnikon_trk.gds``, picture ``layout.png``
     - ``scripts/gds_merge.py``
     - the merge itself, ``tests/handoff/merge_faults.sh``
   * - abstract
     - ``rybnikon_trk.lef``
     - ``flow/handoff.tcl``
     - ``tests/handoff/check_views.tcl``
   * - timing netlist
     - ``rybnikon_trk.v`` (no fill or decap cells)
     - ``flow/handoff.tcl``
     - ``check_views.tcl``
   * - netlist for LVS
     - ``rybnikon_trk_pg.v`` (every cell, with supplies)
     - ``flow/handoff.tcl``
     - ``check_views.tcl`` (ports only)
   * - constraints
     - ``rybnikon_trk_func.sdc``
     - ``flow/handoff.tcl``
     - ``check_views.tcl``
   * - parasitics
     - ``rybnikon_trk_{slow,typ,fast}.spef``
     - ``flow/handoff_corner.tcl``
     - ``check_views.tcl`` (header only)
   * - timing models
     - ``rybnikon_trk_{slow,typ,fast}.lib``
     - ``flow/handoff_corner.tcl``
     - ``check_views.tcl``, ``tests/handoff/view_faults.sh``

The corners are those of the kit's libraries:

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C`` (the kit has no -40 C SRAM view)

Making the views
----------------

Every view is made from the routed DEF, because the layout tool's database is not readable by
plain OpenROAD. The GDS is written by KLayout's Python module::

    $PYTHON_EXE scripts/gds_merge.py build/layout/8_final.def build/layout/rybnikon_trk.gds \
        --png build/reports/layout.png

The other views come from four sessions of the layout tool (its command is in ``tools/``), each
with ``IN_DEF`` (or ``IN_DB``) and ``OUT_DIR`` in the environment: ``flow/handoff.tcl`` once, then
``flow/handoff_corner.tcl`` with ``CORNER`` set to ``slow``, ``typ`` and ``fast`` in turn. The check
runs in OpenSTA::

    VIEWS=build/handoff DEF=build/layout/8_final.def sta -exit -no_init tests/handoff/check_views.tcl

GDS merge
---------

The script reads the DEF with the kit's own LEF/DEF set-up from ``sg13g2.lyt``, that is, its layer
map and its datatypes for wires, pins, labels and fill, and gives KLayout the technology LEF, the
cell LEF and the LEF of each SRAM that the DEF places. Every standard cell and SRAM is then taken
from the kit's GDS. Nothing is copied from the kit.

Two things in that set-up lose geometry without an error, so the script guards against both:

- The set-up's LEF and map paths are relative, and KLayout counts them from the DEF's folder. A DEF
  streamed from anywhere else loses every via that the technology LEF defines, with only a warning.
  We give every path in full and read no LEF from beside the DEF.
- DEF pins land on the pin datatype (2) and, through the kit's map, on the drawing datatype (0)
  as well. KLayout's DRC reads only the drawing datatype, so any top-level pin shape that is not
  also drawn is copied there. With the kit's map none needs copying.

KLayout prints its reader warnings on the process's standard output, not on standard error, so the
script captures that output during the read. Every warning fails the merge except the two about
the Metal4 routing blockages over the reserved tracks and the halos' placement blockages, which
have no drawn layer.

The merge then reads its own GDS back and fails (exit 1) unless:

- the GDS has one top cell, ``rybnikon_trk``, inside the DEF's die;
- every master of the DEF is a cell of the GDS, not empty, placed as often as in the DEF, and
  holds the same cells and shapes per layer as the kit's GDS of that master;
- every via of the DEF is placed as often in the GDS (counted by name, arrays included), and each
  via cell has a cut;
- every routing layer holds as many top-level shapes after writing as after reading, and at least
  as many as the DEF has wire segments, patches and pins;
- the top-level pin shapes match the DEF's, and each is drawn on its metal layer;
- the DEF's metal fill, if any, is all there (the reader puts it in the cell ``rybnikon_trk_DEF_FILL``).

Note that each SRAM keeps its own copy of the bit-cell and periphery cells that the three macro
GDS files share, and KLayout renames the second and third copies with a ``$1`` or ``$2`` suffix.
That keeps each macro exactly as the kit drew it.

The picture is drawn from the written GDS with the kit's layer colours, 1200 pixels wide.

Timing views
------------

The views are written from a copy of ``constraints/rybnikon_trk_func.sdc`` in ``OUT_DIR/work``
with the ``set_driving_cell`` lines dropped. With the driving cell in place, the model folds the
slow library's buffer into every arc, at every corner. Because the routed layout has its clock
tree, the session sets ``::clock_tree_built`` before reading the SDC, so that the port budgets count
from the measured mean clock arrival, and propagates both clocks.

Each corner is written in a session of its own with only that corner's libraries read. With
several corners loaded, the fast model would carry the slow corner's clock-to-output and hide hold
misses at the top.

The parasitics are extracted with the kit flow's rules (``IHP_rcx_patterns.rules`` under
``$FLOW_HOME/platforms/ihp-sg13g2``, read in place). Those rules hold a single model, so the three
SPEF files carry the same resistance and capacitance.

``PARASITICS=placement`` gives early views of a placed layout for the top to start from, with
estimated wires, ideal clocks and no SPEF. They were only used to develop the scripts.

The timing netlist leaves out the cells of class ``CORE SPACER`` (``sg13g2_fill_*`` and
``sg13g2_decap_*``), and the LVS netlist keeps every cell with its supply connections.

Checks
------

``check_views.tcl`` prints one line per check and ends with a count. It requires:

- every view file to exist and be non-empty;
- the LEF's signal pins to equal the timing netlist's port bits (200), the LEF to have ``VDD``
  and ``VSS``, and its size to equal the DEF's die within 1 nm;
- the timing netlist to hold no fill or decap cell, and the LVS netlist to have the same ports;
- the SDC to create ``clk`` and ``pix_clk`` and to have no ``set_driving_cell``;
- each Liberty file to read in OpenSTA, to have every port, and to mark ``clk`` and ``pix_clk``
  as clocks;
- every stream output (``req_ready``, ``res_valid``, ``res_data``) to have a clock-to-output arc at
  each corner, except the nine bits of ``res_data`` that the interface ties to zero (43:41 and
  63:58);
- the fast corner's clock-to-output to be smaller than the slow one's on every timed stream output,
  for both late and early arrival.

The clock-to-output is measured through a wrapper around the model with the clock propagated,
as the chip top times it. With an ideal clock OpenSTA takes the model's clock tree latency off its
arcs, and the routed views then read under half a nanosecond.

The two fault scripts show that the checks fail. ``merge_faults.sh DEF SCRATCH`` merges a DEF as
it is and then copies with an unknown via, an unknown master and a layer map without Metal3 wires,
each of which must fail, and a map that leaves the pins off the drawing datatype, which must pass
with the pins copied. ``view_faults.sh VIEWS DEF SCRATCH`` runs the view check on views with a
missing abstract pin, the slow model standing as the fast one, a clock pin that is no clock and a
truncated Liberty file, each of which must fail.

Results
-------

On the routed layout of 18:02 UTC (``8_final.def``, 536,618 components):

.. list-table::
   :header-rows: 1

   * - item
     - DEF
     - GDS
   * - components, masters
     - 536,618 of 63
     - 536,618 of 63, each equal to the kit's
   * - vias
     - 1,918,865 of 18 kinds
     - 1,918,865
   * - top-level wire and pin shapes
     - 2,171,324
     - 2,171,324 (Metal2 1,225,009, Metal3 676,660, Metal4 166,709, Metal5 102,116)
   * - pin shapes copied to drawing
     -
     - 0
   * - size, time, memory
     - 276 MB
     - 268 MB, 71 s, 1.2 GB

The view check passed 33 of 33. Clock-to-output from ``clk``, late and early:

.. list-table::
   :header-rows: 1

   * - output
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``req_ready``
     - 3.494 / 3.369
     - 2.375 / 2.284
     - 1.731 / 1.660
   * - ``res_valid``
     - 4.296 / 3.510
     - 2.881 / 2.378
     - 2.070 / 1.719
   * - ``res_data[0]``
     - 5.806 / 3.358
     - 3.862 / 2.289
     - 2.708 / 1.677

Each corner's session took about 40 s and 1.9 GB, and the abstract and netlists 11 s. The view
fault script passed 4 of 4 on these views. The merge fault script passed 6 of 6 on the stock
flow's small ``gcd`` example routed for IHP, whose DEF has metal fill, and there the merged GDS
also matched the stock flow's own merge by XOR on all 35 layers. On the routed block each faulty
copy failed as expected, and the map with pins apart passed with 200 pin shapes copied.

The kit's DRC deck (main rules, no density) was run on one 60 x 60 um window of logic, clipped
from the GDS at (1900, 1000) um. It gave 261 markers, and every one lies within 2 um of the
window's edge, where the clip cuts shapes. None lies inside. This says nothing about the rest of
the block, whose DRC and LVS belong to the sign-off run.

Open points
-----------

- The abstract closes Metal4 over the whole block. The router's blockages over the reserved
  feed-through tracks are written as obstructions, and the default merging of shapes covers the
  rest, so the chip cannot use the feed-through tracks that the integration notes offer. A finer
  abstract (``-bloat_factor 1``) leaves gaps but still blocks the reserved tracks, and is 150 MB.
  The blockages would have to be taken out of the database before the abstract is written.
- The timing model leaves out path exceptions with ``-to`` or ``-through``, so the bounded
  clock crossings and reset paths are modelled tighter than the SDC makes them.
- The three SPEF files have the same RC values, since the kit flow's rules give one model.
- Apart from the one window above, we did not run the kit's DRC, and we ran no LVS.
