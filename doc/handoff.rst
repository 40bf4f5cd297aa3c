Rybnikon-TRK hand-off views
===========================

The chip's top level takes ``rybnikon_trk`` as a hard block, so we hand it the layout as GDS and a
set of views made from the final layout: an abstract, netlists, the constraints of both modes,
parasitics and a timing model at each corner. This note says how each view is made, what it was
checked with and how its timing compares with sign-off. What the chip must provide in return is in
the Rybnikon-TRK integration notes.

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
     - ``flow/handoff.tcl`` with ``flow/handoff_abstract.tcl``
     - ``tests/handoff/check_views.tcl``, ``tests/handoff/view_faults.sh``
   * - timing netlist
     - ``rybnikon_trk.v`` (no fill or decap cells)
     - ``flow/handoff.tcl``
     - ``check_views.tcl``
   * - netlist for LVS
     - ``rybnikon_trk_pg.v`` (every cell, with supplies)
     - ``flow/handoff.tcl``
     - ``check_views.tcl`` (ports only)
   * - constraints
     - ``rybnikon_trk_func.sdc``, ``rybnikon_trk_shift.sdc``
     - ``flow/handoff.tcl``, ``flow/handoff_sdc.tcl``
     - ``check_views.tcl``
   * - parasitics
     - ``rybnikon_trk_{slow,typ,fast}.spef``
     - ``flow/handoff_open.tcl``
     - ``check_views.tcl`` (header only), ``tests/handoff/spef_totals.py``
   * - timing models
     - ``rybnikon_trk_{slow,typ,fast}.lib``, with the port figures ``rybnikon_trk_{slow,typ,fast}_derates.tsv``
     - ``flow/handoff_corner.tcl``, ``flow/handoff_derates.tcl``, ``scripts/derate_model.py``
     - ``check_views.tcl``, ``view_faults.sh``, ``tests/handoff/model_ports.tcl``

The corners are those of the kit's libraries, with the wire capacitance that sign-off takes at
each of them:

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - capacitance
     - resistance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - 1.12 x nominal
     - nominal
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
     - nominal
     - nominal
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C`` (the kit has no -40 C SRAM view)
     - 0.88 x nominal
     - nominal

Making the views
----------------

``make handoff`` builds every view from the final layout (``build/layout/9_eco.def``) into
``build/handoff``, or into ``HANDOFF_DIR`` if that is given, and ends with the view check. It runs
five sessions of the layout tool (its command is in ``tools/``), each with ``IN_DEF`` (or
``IN_DB``) and ``OUT_DIR`` in the environment:

.. list-table::
   :header-rows: 1

   * - session
     - environment
     - writes
   * - ``flow/handoff.tcl``
     - ``CORNER`` and ``MODE`` unset (slow, func)
     - abstract, both netlists, ``rybnikon_trk_func.sdc``
   * - ``flow/handoff_sdc.tcl``
     - ``MODE=shift``
     - ``rybnikon_trk_shift.sdc``
   * - ``flow/handoff_corner.tcl``
     - ``CORNER=slow``, then ``typ``, then ``fast``
     - SPEF, Liberty and port figures of that corner

Each session opens the layout through ``flow/handoff_open.tcl``, which reads only the corner's
libraries, extracts the wires, writes and reads the corner's SPEF, and then reads the mode's SDC.
The first two sessions also write the slow SPEF, which the slow corner's session writes again with
the same content. On the final layout the whole target took three and a half to four and a half
minutes in two runs, with at most 1.8 GB in any session. The check runs in OpenSTA::

    VIEWS=build/handoff DEF=build/layout/9_eco.def sta -exit -no_init tests/handoff/check_views.tcl

The GDS is written by KLayout's Python module (``make gds``)::

    $PYTHON_EXE scripts/gds_merge.py build/layout/9_eco.def build/layout/rybnikon_trk.gds \
        --png build/reports/layout.png

Abstract
--------

The chip routes its feed-throughs on the reserved Metal4 tracks, so the abstract must show them
free. Those tracks are every fourth track of the Metal4 grid, which starts at x = 0.48 um with a
pitch of 0.48 um, so reserved track k lies at x = 0.48 + 1.92 k um (k from 0 to 2071). The router
was kept off them by blockages, and the layout tool's own abstract merges these blockages with the
wires into one Metal4 obstruction over the whole block. We therefore keep its other layers and pins
and replace its Metal4 obstructions with our own:

- Each gap between two reserved tracks gets one obstruction for each run of Metal4 shapes that the
  block has in it. Runs closer than 20 um in y are merged. The obstruction spans the gap less
  0.31 um on each side, which is the half width of a Metal4 wire (0.10 um) and the layer's spacing
  (0.21 um), so a chip wire centred on a reserved track stays legal beside it. For example, the gap
  between the tracks at x = 2235.36 and 2237.28 um is closed from x = 2235.67 to 2236.97 um. It
  is widened where a shape of the block reaches further, which does not occur here.
- Each SRAM is closed over its whole footprint. Its own pins and obstructions leave only gaps of a
  few microns on Metal4, and the reserved tracks were cut around the SRAMs when they were blocked.
- A Metal4 shape of the block that lies on a reserved track outside the SRAMs gets an obstruction
  of its own. The rule check holds the layout to none, and none was found.

The shapes are read from the routed wires, their vias and patches, and the supply grid, with the
Metal4 part of each via. The tool's own abstract is kept as ``work/rybnikon_trk_merged.lef`` for
comparison.

On the final layout, 2,057 of the 2,073 gaps hold Metal4, and the abstract has 14,661 Metal4
obstructions: 14,650 in the gaps and 11 over the SRAMs. The gap obstructions cover 2.87 mm2, about
two thirds of the gaps' area outside the SRAMs, so the chip can also use some Metal4 between the
reserved tracks. The LEF is 1.5 MB with 31,156 rectangles in all. 1,255 reserved tracks are free
over the whole die height, and the other 817, which cross an SRAM, are free apart from its
footprint.

Constraints
-----------

The SDC of each mode is written by the session that read it, from the copy without
``set_driving_cell``, so that every port budget appears as the layout resolves it. Each budget
counts from the rising edge of the clock at the block's mean register clock arrival, which the SDC
names as a ``-reference_pin``. In the written files these are the clock pins of
``u_sequencer.check_dy[5]`` for ``clk`` and ``u_pixel_in.u_sen_fifo.storage[10][1]`` for
``pix_clk``, chosen at the slow corner. Note that ``write_sdc`` leaves out the 5 % timing derates
of the constraints, so the chip applies its own.

An input delay is the time after that edge at which the chip delivers the data to the pin, at the
latest (max) and at the earliest (min). An output delay is the part of the period that the block
leaves to the chip after the pin (max), and the hold the chip may ask at the pin (min). Every
budget below is on the rising edge.

Functional mode (``clk`` 9.259 ns, ``pix_clk`` 37.037 ns, ``scan_en`` and ``test_mode`` low):

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max / min (ns)
     - output max / min (ns)
   * - ``req_valid``, ``req_data[*]``, ``res_ready``
     - ``clk``
     - 3.7 / 0.0
     -
   * - ``req_ready``, ``res_valid``, ``res_data[*]``
     - ``clk``
     -
     - 4.2 / 0.0
   * - ``sen_*``, ``rpl_*``
     - ``pix_clk``
     - 18.5 / 0.0
     -
   * - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - ``clk``
     - 1.86 / 0.0
     - 1.86 / 0.0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pix_clk``
     - 7.41 / 0.0
     - 7.41 / 0.0
   * - ``rst_n``, ``pix_rst_n``
     - ``clk``
     - 0.0, bounded to 9.259 ns, no hold
     -

Shift mode (both clocks 40 ns from the tester, ``scan_en`` and ``test_mode`` high):

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max / min (ns)
     - output max / min (ns)
   * - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - ``clk``
     - 8.0 / 0.0
     - 8.0 / 0.0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pix_clk``
     - 8.0 / 0.0
     - 8.0 / 0.0
   * - ``req_valid``, ``req_data[*]``, ``res_ready``
     - ``clk``
     - 8.0 / 0.0
     -
   * - ``req_ready``, ``res_valid``, ``res_data[*]``
     - ``clk``
     -
     - 8.0 / 0.0
   * - ``sen_*``, ``rpl_*``
     - ``pix_clk``
     - 8.0 / 0.0
     -
   * - ``rst_n``, ``pix_rst_n``
     - ``clk``
     - 0.0, bounded to 20 ns, no hold
     -

The paths between the two clocks are bounded to 9.259 ns in functional mode and to 20 ns in shift
mode, with no hold check, and the outputs carry a load of 10 fF in both.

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

Each corner is written in a session of its own with only that corner's libraries read. With
several corners loaded, the fast model would carry the slow corner's clock-to-output and hide hold
misses at the top. Because the routed layout has its clock tree, the session sets
``::clock_tree_built`` before reading the SDC and propagates both clocks. The SDC copy has no
``set_driving_cell``, since the model would otherwise fold the slow library's buffer into every
arc at every corner.

The wires are extracted with the kit flow's rules (``rcx_patterns.rules`` under
``$FLOW_HOME/platforms/ihp-sg13g2``, read in place), which hold a single model. Sign-off extracts
with the kit's own copy of the same rules, equal byte for byte, and with the via resistances of
the kit's LEF. It makes its corners by the SPEF's capacitance unit: ``*C_UNIT 1.12 PF`` at
the slow corner and ``0.88 PF`` at the fast one, with resistance nominal. We found these factors in
the headers of the SPEF files of its own parasitics step, and its figures of wire capacitance
(2,338.80, 2,088.21 and 1,837.63 pF) are in exactly that ratio. The layout tool has no
``adjust_rc``, and ``define_process_corner`` only picks a model of the rules, so the views scale
the unit in the same way. The SPEF is read before the SDC, so that the port budgets count from the
mean clock arrival on extracted wires, and read once more after it, because loads that the SDC
sets after a SPEF are timed only when it is read again.

The extraction itself is not sign-off's. Sign-off runs OpenRCX, and the layout tool has its own
extractor, which gives 2.85 % more wire capacitance in total over the 241,235 nets that both files
hold (per net a median of 7.8 % more, quartiles 3.6 % and 15.2 %) and 0.44 % less resistance
(``tests/handoff/spef_totals.py`` on the typical SPEF of each). The factor between our corners is
exactly sign-off's.

``PARASITICS=placement`` gives early views of a placed layout for the top to start from, with
estimated wires, ideal clocks and no SPEF. They were only used to develop the scripts.

The timing netlist leaves out the cells of class ``CORE SPACER`` (``sg13g2_fill_*`` and
``sg13g2_decap_*``), and the LVS netlist keeps every cell with its supply connections.

Derates in the models
~~~~~~~~~~~~~~~~~~~~~

The constraints derate every cell and net delay by 5 % (0.95 early, 1.05 late).
``write_timing_model`` sets these derates aside for the clock-to-output arcs of the outputs, but
its setup and hold constraints of the inputs come out derated. We found this by timing each
corner's ports flat in the session that wrote the model: the model's checks agree with the derated
figures within 1 ps, and its clock-to-output with the figures without derates within 6 ps.

Each corner's session therefore times every port twice after writing the model, once with the
SDC's derates and once after ``unset_timing_derate`` (``flow/handoff_derates.tcl``). Outputs give
their late and early arrival from the registers of each clock, rise and fall apart. Inputs give
their setup and hold constraint from a zero input delay on each clock, without clock uncertainty,
as the model counts them. The ``set_max_delay`` bound of the reset inputs is lifted for this,
because the model holds those paths to plain setup checks. The figures are written to
``rybnikon_trk_<corner>_derates.tsv`` beside the model (720 at each corner), and the model as
written stays in ``work/rybnikon_trk_<corner>_underated.lib``.

``scripts/derate_model.py``, run by ``make handoff`` after each session, then moves every
clock-to-output table so that it gives the port's derated arrival at the session's point: no input
slew, and 10 fF beside the output pin's own capacitance, which the writer puts on the pin for the
port's wire. The table's value there is read by linear interpolation, as the timer reads it, and the
difference to the derated figure is added to every entry. The move is taken from the table and not
from the flat figures with and without the derates, because the writer's table differs from flat
timing by up to 10 ps between its load points. The late arrival goes to the groups without
``sdf_cond`` and the early one to those with it, since the writer keeps the early times there (146
groups at each corner). The script stops the target (exit 1) on a timing group or table that it does
not know, on a clock-to-output arc without a figure and on a figure without an arc. The checks and
the clock pins' groups are kept as written. In ``make handoff`` of commit 33a51cc on layout K the
tables moved by these amounts (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - late clock-to-output
     - early clock-to-output
   * - slow
     - +0.167 to +0.299
     - -0.241 to -0.168
   * - typ
     - +0.100 to +0.192
     - -0.154 to -0.101
   * - fast
     - +0.071 to +0.128
     - -0.104 to -0.071

Each arc moves by one figure over its whole table, taken at that point. A uniform derate scales the
table instead, so away from that point the model falls short by 5 % of the table's own change. For
``req_ready`` at the slow corner that is 5 ps at 94 fF and 66 ps at the table's end of 1.2 pF (on
the layout of H8).

That run passed the view check 55 of 55. ``model_ports.tcl`` gives these figures of the layout K
models, in ns:

.. list-table::
   :header-rows: 1

   * - port
     - corner
     - late (setup)
     - early (hold)
   * - ``req_ready``
     - slow / typ / fast
     - 4.380 / 2.763 / 1.845
     - 3.734 / 2.337 / 1.569
   * - ``res_valid``
     - slow
     - 4.990
     - 3.293
   * - ``res_data[0]``
     - slow
     - 5.988
     - 3.717
   * - ``res_data[40]``
     - slow
     - 4.842
     - 3.205
   * - ``req_valid``
     - slow
     - 1.559
     - 1.612
   * - ``sen_data[0]``
     - slow
     - -0.308
     - 0.582
   * - ``rpl_data[0]``
     - slow
     - -0.321
     - 0.589

The pixel inputs' hold figures are larger than on layout J (0.142 and 0.221 ns at ``sen_data[0]``
and ``rpl_data[0]``), because the ``pix_clk`` tree of layout K has 1.27 to 1.35 ns of insertion at
the slow corner against 0.81 to 0.84 on J, while the ports' paths to their first flops are short.
They count from the clock at the block's pin, so a chip that balances its launching flops against
the block's insertion delay, as the integration notes ask, meets them.

The view check with the slow model as written put in place of the moved one fails as it should
(on layout J)::

    FAIL: rybnikon_trk_slow.lib gives the derated late figure of 146 arcs within 0.010 ns (worst
          -0.311 ns, res_data[9] rise 6.352 / 6.663 model / flat; up to 0.010 ns from flat timing
          without the derates)
    FAIL: rybnikon_trk_slow.lib gives the derated early figure of 146 arcs within 0.010 ns (worst
          +0.285 ns, scan_out[11] rise 5.707 / 5.422 model / flat; up to 0.003 ns from flat timing
          without the derates)
    53 passed, 2 failed

The chip must not derate the block's clock-to-output arcs a second time. Its derates on the block's
instance should be 1 (for example ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on
that instance). The driving cells stay out of the models on purpose, and the chip's own drivers
stand in for them.

Models against sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The figures of this section up to the next table of results were measured on the layout of release
1.0 (commit e6a4c38), with models that left out the derates. The layout with the clock distribution
of our own was not measured against sign-off this way.

``tests/handoff/model_ports.tcl`` reads the three models behind a wrapper with both clocks
propagated and no uncertainty, as the chip top times them, and gives the clock-to-output of each
output and the setup and hold constraint of each input, counted from the clock edge at the block's
clock pin. ``tests/handoff/layout_ports.tcl`` gives the same figures from flat timing of a layout
with the functional SDC less its clock uncertainty. We ran it on sign-off's own database, SPEF
files and Liberty files from its parasitics step, so it reads sign-off's timing at each corner.
Here ``OUT`` is that run's ``--out`` folder and ``LIBS`` the Liberty files that its timing script
of the corner reads::

    DB=OUT/layout/final.odb SPEF=OUT/parasitics/slow_1p08V_125C.spef CORNER=slow LIBS="..." \
        openroad -exit -no_init -threads 1 tests/handoff/layout_ports.tcl

Each cell below is model / sign-off (difference) in ns:

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - slow
     - typ
     - fast
   * - ``req_ready``
     - late
     - 3.636 / 3.856 (-0.220)
     - 2.375 / 2.511 (-0.136)
     - 1.654 / 1.741 (-0.087)
   * - ``req_ready``
     - early
     - 3.507 / 3.425 (+0.082)
     - 2.284 / 2.233 (+0.051)
     - 1.584 / 1.554 (+0.030)
   * - ``res_valid``
     - late
     - 4.464 / 4.669 (-0.205)
     - 2.881 / 3.003 (-0.122)
     - 1.981 / 2.055 (-0.074)
   * - ``res_valid``
     - early
     - 3.653 / 3.573 (+0.080)
     - 2.378 / 2.330 (+0.048)
     - 1.639 / 1.612 (+0.027)
   * - ``res_data[0]``
     - late
     - 6.000 / 6.207 (-0.207)
     - 3.862 / 3.981 (-0.119)
     - 2.610 / 2.676 (-0.066)
   * - ``res_data[0]``
     - early
     - 3.487 / 3.406 (+0.081)
     - 2.289 / 2.240 (+0.049)
     - 1.602 / 1.572 (+0.030)
   * - ``req_valid``
     - setup
     - 1.121 / 0.922 (+0.199)
     - 0.461 / 0.324 (+0.137)
     - 0.156 / 0.045 (+0.111)
   * - ``req_valid``
     - hold
     - 2.051 / 2.052 (-0.001)
     - 1.411 / 1.405 (+0.006)
     - 1.037 / 1.027 (+0.010)
   * - ``req_data[0]``
     - setup
     - -1.254 / -1.309 (+0.055)
     - -0.904 / -0.945 (+0.041)
     - -0.699 / -0.734 (+0.035)
   * - ``req_data[0]``
     - hold
     - 1.844 / 1.838 (+0.006)
     - 1.301 / 1.292 (+0.009)
     - 0.965 / 0.954 (+0.011)
   * - ``res_ready``
     - setup
     - -1.109 / -1.188 (+0.079)
     - -0.812 / -0.868 (+0.056)
     - -0.627 / -0.672 (+0.045)
   * - ``res_ready``
     - hold
     - 2.031 / 2.029 (+0.002)
     - 1.396 / 1.389 (+0.007)
     - 1.036 / 1.024 (+0.012)
   * - ``sen_data[0]``
     - setup
     - -0.137 / -0.331 (+0.194)
     - -0.112 / -0.218 (+0.106)
     - -0.091 / -0.146 (+0.055)
   * - ``sen_data[0]``
     - hold
     - 0.396 / 0.596 (-0.200)
     - 0.271 / 0.371 (-0.100)
     - 0.203 / 0.251 (-0.048)
   * - ``rpl_data[0]``
     - setup
     - 0.242 / 0.055 (+0.187)
     - 0.107 / 0.010 (+0.097)
     - 0.044 / -0.007 (+0.051)
   * - ``rpl_data[0]``
     - hold
     - 0.085 / 0.283 (-0.198)
     - 0.094 / 0.190 (-0.096)
     - 0.097 / 0.141 (-0.044)

We also measured ``res_data[40]``, ``req_data[63]``, ``sen_fval`` and ``rpl_fval``, whose
differences are within 15 ps of those of ``res_data[0]``, ``req_data[0]``, ``sen_data[0]`` and
``rpl_data[0]``. The models are optimistic at the outputs: their
late clock-to-output is up to 0.22 ns shorter than sign-off's at the slow corner and their early
one up to 0.08 ns longer. At the inputs their setup constraints are larger than sign-off's, which
is safe, but the hold constraints of the pixel-clock inputs are up to 0.20 ns smaller, which is
not. The request and result inputs agree in hold within 12 ps.

To see where the difference comes from, we also ran the flat timing at the typical corner on our
own SPEF with the kit's libraries. Against that, the models' late clock-to-output is 0.16 to
0.24 ns shorter and the pixel inputs' hold 0.11 ns smaller, while the request and result inputs
agree within 20 ps. That part lies between the model and flat timing of the same wires, which
applies the SDC's 5 % derates and its driving cells, and we did not separate the two. The rest,
from our extraction and the kit's library revision (sign-off reads the flow platform's copies of
the standard-cell libraries, revision 0.1.3, and the views the kit's 0.1.4), is at most 0.12 ns
late on the outputs and 0.13 ns on the setup of ``req_valid``.

In the slow corner's session, flat timing on our SPEF gives a worst setup slack of -0.026 ns and
hold of +0.237 ns in functional mode, where sign-off's own timing of this layout at that corner
gives +0.060 and +0.246 ns. The
typical session gives +2.509 and +0.133 ns, and the fast one +3.324 and +0.027 ns.

Final layout, with the derates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final layout (run H8) we ran ``layout_ports.tcl`` at the slow corner only, on the database,
SPEF and Liberty files of the whole sign-off of commit 3844cab, and compared it with the derated
models of commit 2475629 (``model_ports.tcl``). Each cell is model / sign-off (difference) in ns:

.. list-table::
   :header-rows: 1

   * - port
     - late or setup
     - early or hold
   * - ``req_ready``
     - 3.623 / 3.657 (-0.034)
     - 3.147 / 3.236 (-0.089)
   * - ``res_valid``
     - 4.501 / 4.479 (+0.022)
     - 3.193 / 3.292 (-0.099)
   * - ``res_data[0]``
     - 5.174 / 5.115 (+0.059)
     - 3.137 / 3.229 (-0.092)
   * - ``req_valid``
     - 1.792 / 1.604 (+0.188)
     - 1.658 / 1.650 (+0.008)
   * - ``req_data[0]``
     - -0.954 / -1.011 (+0.057)
     - 1.508 / 1.510 (-0.002)
   * - ``sen_data[0]``
     - -0.074 / -0.271 (+0.197)
     - 0.368 / 0.562 (-0.194)
   * - ``rpl_data[0]``
     - 0.298 / 0.120 (+0.178)
     - 0.056 / 0.239 (-0.183)

With the derates the late clock-to-output is now within 34 ps of sign-off's (``req_ready`` the
only one short), and the early one is smaller than sign-off's, which is safe for the chip's hold.
The setup constraints stay larger than sign-off's. The hold constraints of the pixel-clock inputs
are still up to 0.19 ns smaller than sign-off's, which is not safe, so the chip must keep a margin
of 0.2 ns on the hold of the ``sen_*`` and ``rpl_*`` inputs. The typical and fast corners were not
measured on this layout.

Checks
------

``check_views.tcl`` prints one line per check and ends with a count. It reads the DEF as text for
the die, the Metal4 tracks, the SRAM footprints and the centre of every Metal4 wire, via and patch,
so it shares no code with the abstract. It requires:

- every view file to exist and be non-empty;
- the LEF's signal pins to equal the timing netlist's port bits (200), the LEF to have ``VDD``
  and ``VSS``, and its size to equal the DEF's die within 1 nm;
- every reserved Metal4 track to be free in the LEF over the die height, apart from where it
  crosses an SRAM's footprint or a Metal4 pin. A track counts as closed where a Metal4
  obstruction comes nearer than the layer's spacing to a wire centred on it;
- every Metal4 wire, via and patch centre of the layout to lie under a Metal4 obstruction of the
  LEF, so that no Metal4 track is free where the block uses it;
- the timing netlist to hold no fill or decap cell, and the LVS netlist to have the same ports;
- each SDC to create ``clk`` and ``pix_clk``, to have no ``set_driving_cell``, and to hold
  ``scan_en`` and ``test_mode`` at 0 (``func``) or at 1 (``shift``);
- each Liberty file to read in OpenSTA, to have every port, and to mark ``clk`` and ``pix_clk``
  as clocks;
- every stream output (``req_ready``, ``res_valid``, ``res_data``) to have a clock-to-output arc at
  each corner, except the nine bits of ``res_data`` that the interface ties to zero (43:41 and
  63:58);
- the fast corner's clock-to-output to be smaller than the slow one's on every timed stream output,
  for both late and early arrival;
- each corner's model to give the derated flat figures of its own session within 10 ps, for the
  late and early clock-to-output, setup and hold of every arc in ``rybnikon_trk_<corner>_derates.tsv``,
  read with no input slew and 10 fF on each output as the session had them. The model as
  written, without the moves, misses the clock-to-output figures by up to 0.30 ns at the slow
  corner and 0.12 ns at the fast one.

The clock-to-output is measured through a wrapper around the model with the clock propagated,
as the chip top times it. With an ideal clock OpenSTA takes the model's clock tree latency off its
arcs, and the routed views then read under half a nanosecond.

The two fault scripts show that the checks fail. ``merge_faults.sh DEF SCRATCH`` merges a DEF as
it is and then copies with an unknown via, an unknown master and a layer map without Metal3 wires,
each of which must fail, and a map that leaves the pins off the drawing datatype, which must pass
with the pins copied. ``view_faults.sh VIEWS DEF SCRATCH`` runs the view check on views with a
missing abstract pin, an abstract whose Metal4 is one obstruction over the block (as the layout
tool writes it), an abstract with no Metal4 obstruction, the slow model standing as the fast one,
a clock pin that is no clock and a truncated Liberty file, each of which must fail.

Results
-------

``make -o route handoff HANDOFF_DIR=...`` on the final layout (``9_eco.def``) built every view,
and the view check passed 40 of 40. The ``-o route`` kept make from redoing the route target's
own checks of the finished layout. A second run gave the same abstract and SDC files. The check's
Metal4 lines read::

    pass: LEF leaves the 2072 reserved Metal4 tracks free, 1255 over the whole die height and 817
          apart from the SRAMs, and closes 0 elsewhere
    pass: LEF's 14661 Metal4 obstructions cover the layout's Metal4 use at 276612 via, 155822 wire,
          10903 patch centres, and leave 0 open

The view fault script passed 6 of 6 on these views. The abstract with Metal4 merged failed with
all 2,072 reserved tracks closed over the die height, and the one without Metal4 failed with
443,337 uses left open. Clock-to-output of the models from ``clk``, late and early:

.. list-table::
   :header-rows: 1

   * - output
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``req_ready``
     - 3.636 / 3.507
     - 2.375 / 2.284
     - 1.654 / 1.584
   * - ``res_valid``
     - 4.464 / 3.653
     - 2.881 / 2.378
     - 1.981 / 1.639
   * - ``res_data[0]``
     - 6.000 / 3.487
     - 3.862 / 2.289
     - 2.610 / 1.602

The typical figures equal those of the earlier views, whose three SPEF files all had the nominal
RC. Over every port of each group, the models give these ranges in ns, from the clock edge at the
block's clock pin (``model_ports.tcl``):

.. list-table::
   :header-rows: 1

   * - group
     - figure
     - slow
     - typ
     - fast
   * - request inputs (``req_valid``, ``req_data``, 59)
     - setup
     - -1.545 to 1.121
     - -1.070 to 0.461
     - -0.799 to 0.156
   * - 
     - hold
     - 1.734 to 2.095
     - 1.247 to 1.445
     - 0.937 to 1.053
   * - result input (``res_ready``)
     - setup
     - -1.109
     - -0.812
     - -0.627
   * - 
     - hold
     - 2.031
     - 1.396
     - 1.036
   * - request output (``req_ready``)
     - late
     - 3.636
     - 2.375
     - 1.654
   * - 
     - early
     - 3.507
     - 2.284
     - 1.584
   * - result outputs (``res_valid``, ``res_data``, 56 timed)
     - late
     - 4.311 to 6.000
     - 2.795 to 3.862
     - 1.929 to 2.610
   * - 
     - early
     - 3.432 to 3.653
     - 2.260 to 2.378
     - 1.579 to 1.641
   * - pixel inputs (``sen_*``, 10)
     - setup
     - -0.229 to -0.137
     - -0.171 to -0.112
     - -0.130 to -0.091
   * - 
     - hold
     - 0.396 to 0.478
     - 0.271 to 0.323
     - 0.203 to 0.238
   * - replay inputs (``rpl_*``, 20)
     - setup
     - -0.212 to 0.975
     - -0.166 to 0.497
     - -0.129 to 0.226
   * - 
     - hold
     - -0.494 to 0.468
     - -0.179 to 0.320
     - -0.032 to 0.240

A negative setup constraint means that data may reach the pin after the clock edge there, because
the block's own clock tree delays the capture. A negative hold constraint means that the data may
change before that edge.

The SPEF files are 406 MB each. They differ in their capacitance unit (1.12, 1 and 0.88 pF) and
otherwise only in the sixth digit of 704 values, since each session extracts the wires anew.

The sign-off figures above come from its parasitics step on the same layout
(``signoff run signoff/rybnikon_trk.toml --only parasitics -j 2``), which passed 3 of 3 in 841 s
and ran the timing sessions of both modes as well.

The GDS merge was last measured on the routed layout of 18:02 UTC (``8_final.def``, 536,618
components):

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

The merge fault script passed 6 of 6 on the stock flow's small ``gcd`` example routed for IHP,
whose DEF has metal fill, and there the merged GDS also matched the stock flow's own merge by XOR
on all 35 layers. On the routed block each faulty copy failed as expected, and the map with pins
apart passed with 200 pin shapes copied.

DRC window
----------

The kit's DRC deck (main rules, no density) was run on one 60 x 60 um window of logic, clipped
from the GDS at (1900, 1000) um. It gave 261 markers, and every one lies within 2 um of the
window's edge, where the clip cuts shapes. None lies inside. This says nothing about the rest of
the block, whose DRC and LVS belong to the sign-off run.

Open points
-----------

- The timing models carry the SDC's 5 % derates as one move per clock-to-output arc, taken at the
  block's own slews and loads, so at large loads they fall short of the full derate (66 ps at
  1.2 pF on ``req_ready`` at the slow corner). The derated models were not compared with
  sign-off's own timing, which was last done on the models of release 1.0 without derates.
- The models leave out the SDC's driving cells on purpose, and the chip's own drivers stand in.
- The timing model also leaves out path exceptions with ``-to`` or ``-through``, so the bounded
  clock crossings and reset paths are modelled tighter than the SDC makes them.
- The views' extraction gives 2.85 % more wire capacitance than sign-off's, and the slow corner's
  session reads a setup slack of -0.026 ns where sign-off reads +0.060 ns.
- The written SDC files have no timing derates.
- The Metal4 obstructions merge runs closer than 20 um, so about two thirds of the Metal4 between
  the reserved tracks is closed to the chip outside the SRAMs.
- The GDS was not merged again from the final layout here. Apart from the one window above, we did
  not run the kit's DRC, and we ran no LVS.
