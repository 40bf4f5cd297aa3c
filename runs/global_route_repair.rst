Global-route repair in two rounds
=================================

The row base change of commit f18881b gave a netlist with 363 fewer cells, and the unchanged flow
ended that layout 0.309 ns short of setup, where the layout before had met with 0.159 ns in hand.
All ten failing endpoints were read registers of fetch pair 2::

    u_fetch.g_pair[2].u_pair.read_even[15]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)   11.338   11.647   -0.309 (VIOLATED)
    u_fetch.g_pair[2].u_pair.read_even[5]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)   11.274   11.378   -0.105 (VIOLATED)

Cause
-----

The damage was done in the global-route stage. Its repair met timing on the first routes
(+0.236 ns), but it rebuilt 549 cones of logic, and some of the new cells went beside the pins of
``u_bank_4``, which face south at y = 571 um, while the pair's read registers sit above the
macro around y = 945 um. The repair timed those new nets as short wires. The routes that
followed had to go round the macro, and the stage ended at -4.653 ns, with ``sg13g2_buf_1`` cells
driving up to 0.47 pF at 2.9 ns of slew::

     2    0.444    2.778    1.690    5.545 ^ rebuffer64230/X (sg13g2_buf_1)
     4    0.467    2.914    1.652    9.935 ^ fanout61246/X (sg13g2_buf_1)

The repair on extracted wires after detailed routing brought that back to -0.309 ns but not
further. In this placement the pair's read registers lie about 390 um above the bank pins that
they capture: their mean y is 944 um, while the channel between ``u_bank_5`` and ``u_bank_4``
ends at 571 um. The read registers of the other three pairs lie at the height of their own banks'
channels (mean y 517, 1,771 and 1,793 um).

Fix
---

The global-route stage was changed to repair twice: after the first repair and route, it estimates from the
new routes and repairs again, then routes once more. A wire that the first round misjudged is
then sized on its real route before detailed routing. The trunk ECO was changed at the same time,
because the new layout left one trunk piece of 2.23 um on Metal3 beside the spine after the ECO
had moved its cell two sites (0.96 um). The ECO then moved such a cell eight sites, away from the
piece. Both changes were later taken out again (see the last section).

.. list-table::
   :header-rows: 1

   * - figure
     - one round (f18881b)
     - two rounds (424324a)
   * - setup WNS / TNS after the global-route repair (ns)
     - -4.653 / -13.443
     - -1.158 / -8.083
   * - hold WNS after the global-route repair (ns)
     - -0.361
     - -0.324
   * - setup WNS / TNS, final (flow's extraction, ns)
     - -0.309 / -0.756
     - +0.211 / 0
   * - hold WNS, final (ns)
     - +0.095
     - +0.087
   * - global-route overflow, last route (tracks)
     - 2,100
     - 2,134
   * - trunk pieces off Metal4 and Metal5 after the ECO
     - 1 (2.23 um)
     - 0
   * - design area (um2)
     - not kept
     - 6,218,167

The second round still leaves -1.158 ns on the global routes, all of it in the same pair, which the
repair on extracted wires then closes in the flow's own figures.

Sign-off, and what was kept
---------------------------

The whole sign-off of commit 989f649, which carries both changes, was started from a clean clone
and stopped after 38 minutes, once its ``slack`` check had failed::

    FAIL  slack        38 of 39 items passed, 1193 s
            fail setup/func/slow_1p08V_125C: -0.21924 ns (at least 0), u_bank_5.u_mem/A_DOUT[2] to u_fetch.g_pair[2].u_pair.read_odd[2]$_DFFE_PP0P_/D; 11 of 54268 endpoints miss, by 1.032 ns in all

The path is the same one: ``u_bank_5`` reads in 7.73 ns, and an ``sg13g2_inv_16`` drives 484 fF of
wire round ``u_bank_4`` to the pair's registers. The flow read +0.211 ns there because its
extraction takes a tenth of the kit's via resistance (``runs/clock_insertion.rst``). Two further
runs on that layout did not close it:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - B
     - the finishing stage and the ECO take the kit's via resistance before their repair
     - flow setup -0.152 ns on nominal capacitance: the repair on extracted wires cannot mend a
       register placed round a macro
   * - A
     - the kit's via resistance in every stage, then a region for each pair's read registers over
       its banks' channel, then a region over its banks' quarter of the core, then a move of read
       registers found behind their bank into the channel after global placement
     - global route -1.624 ns with the via resistance alone; global routing failed with 33,056
       tracks of overflow with the channel regions; placement stopped with the quarter regions,
       because the placer closes a region to every other cell (``GPL-9040``); placed setup
       -0.315 ns with the move, on a reset path of the template unit that the new placement
       lengthened. None was routed to the end

The row base change itself changes no function. So the flow and the RTL were returned to their
frozen form, which rebuilds the layout of commit e4d35a8 that the earlier whole sign-off passed on
timing, and the row base change became an ECO patch (``eco/trk_fetch_rowbase.patch``), judged by
its own sign-off configuration on that layout (design review, Changes after RTL freeze). The two
flow changes of this record are not in the flow. What remains to be done is the placement of pair
2's read registers, should the netlist change again: the placer times them on straight wires and
puts them behind ``u_bank_4``.
