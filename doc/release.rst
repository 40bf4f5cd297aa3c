Rybnikon-TRK release note
=========================

Release 1.1 has not been made. It is to come from the best routed layout of the round with the
clock distribution of our own that passes sign-off's timing, after a whole sign-off of that
layout with ``--record`` and ``make release`` on the same build. The whole sign-off of commit
070b632 (layout H7) failed ``clocks`` and ``rtl`` (``runs/signoff_clock_h.rst``); the layout of
640e1f5 (H8) mends the clock slew and passes ``slack``, ``electrical`` and ``clocks`` in a group
run, but no whole run and no release run has judged it yet. Release 1.0 below stands.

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

Release run
-----------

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
--------------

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

Open items
----------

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
