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

The global-route stage now repairs twice: after the first repair and route, it estimates from the
new routes and repairs again, then routes once more. A wire that the first round misjudged is
then sized on its real route before detailed routing. The trunk ECO was changed at the same time,
because the new layout left one trunk piece of 2.23 um on Metal3 beside the spine after the ECO
had moved its cell two sites (0.96 um). The ECO now moves such a cell eight sites, away from the
piece.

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
repair on extracted wires then closes. The placement of pair 2's read registers above
``u_bank_4`` is the cause underneath, and the flow does nothing about it yet: a region for each
pair's read registers in its banks' channel would remove it. The sign-off figures of this layout
are in the whole sign-off record.
