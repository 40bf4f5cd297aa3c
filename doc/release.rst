Rybnikon-TRK release note
=========================

Releases 1.1 and 1.0 carry five faults of the function that the RTL after them mends: answers at
acceptance that overwrite the other frame's table entry, table entries that read as history 16
frames later, a pixel reset that reaches core queues at any point of the clock period, the
iteration rate at P = 3, and waiting tracks that run on the rows of a frame 16 later at the closest
frame spacing (design review, C2 to C6). Layout K is built from the mended RTL, and no release has
been made from it yet.

Release 1.1
-----------

Release 1.1 of ``rybnikon_trk`` is made from commit 3c31e3b, with the final layout of the round
that gave the block a clock distribution of our own (run H8). The block is **not signed off**: the
sign-off's release run on that layout ended **SIGNOFF FAIL (29 checks passed; ``mutants`` and
``rtl`` failed)**. It is the best routed layout of the round, and it passes every timing check of
the sign-off, so the release goes ahead with that verdict.

The layout was judged twice in one clean clone, first at commit 3844cab and alone on the machine by
``make signoff`` (whole run with ``--record``: SIGNOFF FAIL, 28 passed, ``rtl`` failed and
``mutants`` open), then by ``make release`` on the same build. Commit 3c31e3b changes no flow input,
so its layout is the same, byte for byte (a CI rehearsal of commit 3315038 rebuilt the final DEF
from scratch with the same MD5, ``3aeff9f2...``). Its hand-off views were rebuilt in that clone
after the release run, with timing models that carry the constraints' 5 % derates. Both runs are
recorded in ``runs/signoff_h8.rst``.

Its verdict::

    make release
    SIGNOFF FAIL rybnikon_trk (not signed off): 29 passed; failed: mutants, rtl;
      not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (e6a4c38)
     - release 1.1 (3c31e3b)
   * - setup / hold slack, sign-off (ns)
     - +0.060 / +0.051
     - +0.132 / +0.072
   * - clock insertion / skew, slow corner, own script (ns)
     - 3.207 / 0.593 (with the derate)
     - 2.786 / 0.575 on sign-off's own extraction, without the derate
   * - clock slew at the registers, typical corner
     - within 150 ps
     - 59 ps
   * - power (mW), of which clock
     - 116.6, 34.4
     - 182.6, 100.0
   * - IR drop, worst rail
     - 0.44 %
     - 0.52 %
   * - rtl under the release bars
     - failed, 987 next states after an optimised read
     - every item passed (2,123 of 83,205 points on random cycles); failed on the pending row
   * - mutants
     - 21 of 30
     - 24 of 30
   * - timing models
     - without the derates
     - with the 5 % derates on every clock-to-output arc

Open items of release 1.1:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``rtl``
     - ordinary run: 2,354 of 16,598 next states and 55 of 66 outputs differ after an optimised
       read; release run: every item passes, failed on the pending row
     - the check gives opposite answers on one build in its two modes; the layout without the gate
       copies takes the same course, so they are not the trigger; the routed equivalence job stands
       in (``runs/signoff_h8.rst``)
   * - ``mutants``
     - 24 of 30 against 26; control passes
     - five survivors cannot show at the ports and one changes only timing, so the draw allows at
       most 24 (``runs/mutants_third.rst``, ``runs/mutants_sixth.rst``)
   * - clock power
     - 100.0 mW of 182.6 mW
     - the trees to the 2,612 gate copies toggle every cycle; not budgeted in the plan
   * - pixel-input hold in the models
     - up to 0.19 ns smaller than sign-off's at the slow corner
     - the chip adds 0.2 ns to the hold of ``sen_*`` and ``rpl_*`` (hand-off views note)

The views of release 1.1 are those of the table under Hand-off views below, rebuilt by the same
targets at commit 3c31e3b; ``handoff/rybnikon_trk_{slow,typ,fast}_derates.tsv`` is new and holds
the port figures by which the models' clock-to-output arcs were moved.

Release 1.0
-----------

Release 1.0 of ``rybnikon_trk`` is made from commit e6a4c38. The block is **not signed off**: the
sign-off's release run on that build ended **SIGNOFF FAIL (29 checks passed; ``mutants`` and ``rtl`` failed)**, and the open items below stand in
``signoff/pending`` with their figures. The release goes ahead from this build, which is the best
routed database that the project has.

The build is the frozen RTL's layout. Its DEF is the same, byte for byte, as the one that the whole
sign-off of commit e4d35a8 judged (``runs/signoff_final.rst``). The one RTL change after freeze, the
row base table of ``trk_fetch_rowbase`` built at elaboration, changes no function and is carried as
an ECO patch (``eco/trk_fetch_rowbase.patch``), which the ECO's sign-off configuration
(``signoff/rybnikon_trk_eco.toml``) judges on that layout. The release run and its figures are
recorded in ``runs/signoff_release.rst``.

Release run of 1.0
~~~~~~~~~~~~~~~~~~

From a clean clone of the released commit, with the layout built by ``make signoff`` (whose own
scripts ran in the same clone)::

    make eco-rtl
    signoff run signoff/rybnikon_trk_eco.toml --release -j 5 --out build/signoff_release

``make release`` runs the same command with four jobs. A release run compares its figures with ``runs/signoff.csv``
and cannot write that file itself. The figures there come from the whole run of e4d35a8, on the same
layout.

Its verdict::

    SIGNOFF FAIL rybnikon_trk (not signed off): 29 passed; failed: mutants, rtl;
      not applicable: rebuilt, levels, faults

Setup slack is +0.060 ns and hold slack +0.051 ns at every corner in both modes, power 116.6 mW,
IR drop 0.44 % on VDD and 0.39 % on VSS, and DRC, LVS, antennas, routing, gate-level simulation,
coverage, frozen, goals and record pass. The project's own clock script misses its insertion limit
(below).

Hand-off views
~~~~~~~~~~~~~~

Every view is rebuilt from a clean checkout with the installed tools and the IHP SG13G2 kit in
``$PDK_ROOT``. The flow is deterministic at its pinned thread counts: three rebuilds from clean
clones gave the same DEF.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/``
     - rebuilt by
   * - layout
     - ``layout/rybnikon_trk.gds``
     - ``make gds``
   * - final database, DEF, netlist, SPEF
     - ``layout/9_eco.{odb,def,v,spef}``
     - ``make route``
   * - abstract
     - ``handoff/rybnikon_trk.lef``
     - ``make handoff``
   * - timing netlist and netlist with supplies
     - ``handoff/rybnikon_trk.v``, ``handoff/rybnikon_trk_pg.v``
     - ``make handoff``
   * - constraints of both modes
     - ``handoff/rybnikon_trk_func.sdc``, ``handoff/rybnikon_trk_shift.sdc``
     - ``make handoff``
   * - parasitics and timing models, slow, typical and fast
     - ``handoff/rybnikon_trk_{slow,typ,fast}.{spef,lib}``
     - ``make handoff``
   * - RTL with the ECO patch, and its design file
     - ``eco/rtl/``, ``eco/design.json``
     - ``make eco-rtl``
   * - release report
     - ``signoff_release/report.json``
     - ``make release``

How each view is made and checked is in the Rybnikon-TRK hand-off views note, and what the chip
must provide in the Rybnikon-TRK integration notes.

Open items of 1.0
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``mutants``
     - 21 of 30 against 26; control passes
     - five survivors cannot show at the ports and one changes only timing, so the draw allows at
       most 24; three (a scale overflow, a template edge sample, a replay word into a full queue)
       have no test yet (``runs/mutants_third.rst``)
   * - ``rtl``, under the release bars
     - 987 of 25,172 register next states differ; 1,727 RTL and 1,722 netlist registers unpaired
     - after a second, optimised read of the RTL; without the release bars the check passes 7 of 7
       items on the same build, with 2,131 of 83,214 points on random cycles, which the release bars
       seem to refuse (``runs/signoff_release.rst``)
   * - clock insertion (own script)
     - 3.207 ns against 3.0 at the slow corner; skew 0.593 ns against 0.6
     - the template's 80 row clock gates drive registers across the whole core, and the tree
       builder puts nine or more buffers between the trunk's end and a register
       (``runs/clock_insertion.rst``)
