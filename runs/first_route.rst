First routes, clock trunk and sign-off findings
===============================================

These runs took the full-size design from placement through the clock tree, global and detailed
routing and fill to a final database, one stage script each (``make route``). A whole flow from
the floorplan takes about six minutes on eight threads, so each fix below went into a full run.
Timing here is the flow's own, on both corners after extraction with the kit flow's nominal
rules; sign-off figures are marked as such.

Routes before the trunk
-----------------------

The first route (commit 0f3626b and its predecessors in the working tree) used the tree builder
alone, global-route adjustments of 0.65, 0.50, 0.15 and 0.15 on Metal2 to Metal5, and no port
buffers. Global routing ended with 5,459 tracks over the adjusted capacity on 2,279 gcell edges
(22 edges short of tracks), and setup at global route was -0.370 ns::

    u_bank_5.u_mem/A_CLK   2.862 (propagated)
    u_bank_5.u_mem/A_DOUT[23]   7.723  10.585 ^
    rebuffer61197/Y (sg13g2_inv_8)   0.394 pF
    u_fetch.g_pair[2].u_pair.read_odd[23]/CLK   2.499
    slack -0.370 (VIOLATED)

The SRAM's clock was hung on the leaf nearest its pin, which came 0.36 ns after the capturing
register, and the read takes 7.7 ns of the 9.26 ns period at the slow corner. The detailed router
still finished with no violation in under a minute, but left 13 antenna violations on the
``rpl_*`` input nets, which ran unbuffered from the west pins to their registers.

We put buffers on every port, lowered the adjustments to 0.40, 0.30, 0.15 and 0.15, and hung each
SRAM clock pin three levels above its nearest register leaf. Global routing then ended with 2,194
tracks over the adjusted capacity on 942 edges and no edge short of tracks, and the final
database had setup +0.200 ns, hold +0.093 ns, no router DRC marker and no antenna violation.

A partial sign-off on that database (``--only logic,timing,layout``) found:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix
   * - structure
     - 9 constant outputs, 6 unread inputs
     - listed under ``[[allow]]``: result bits 43:41 and 63:58 are zero and request bits 61:56
       are ignored, as the interface states
   * - crossings
     - no ``[[crossing]]`` entries
     - Gray pointers, FIFO words and both resets listed
   * - electrical
     - 4 pins over 300 fF, SRAM clock pins of banks 4 and 5 at 0.503 ns slew, ``rpl_lval``
       without a port buffer
     - repair margins of 15 % on capacitance and 10 % on slew, since sign-off takes the
       slow corner's wires at 1.12 times the nominal capacitance; a buffer by each SRAM clock
       pin; port buffers put back after repair
   * - slack
     - setup -0.094 ns, ``u_bank_4`` read data to ``read_even[13]``
     - setup margin of 0.15 ns in every repair
   * - sdc
     - scan budgets of 7.4 ns on the pixel chain, under a fifth of 37.037 ns
     - 7.41 ns, and 1.86 ns on the core chains
   * - rtl
     - Yosys killed at 33 GB while reading the RTL to gates
     - see below

Clock trunk
-----------

The tree builder on its own ran the core clock diagonally from the southwest pin to the middle of
the die, in 14 levels and 11,715 buffers, with a latency of 2.40 to 2.56 ns by its own estimate.
The plan asks for a trunk along the south corridor and up the centre column. ``clock_trunk.tcl``
finds the centre column between the macro columns and chains ``sg13g2_buf_16`` cells from the pin
along the corridor and up the spine to the middle of the core, and the builder grows the tree
below the last one.

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - trunk every 400 um, builder given the trunk net and the 80 gated nets (``-clk_nets``)
     - 3,919 buffers and 59 ps inside the main tree, but the gated trees were not balanced
       against it: registers 2.18 ns apart by the timer, latest latency 4.79 ns
   * - trunk every 400 um, builder below the trunk on its own
     - gated branches balanced, 513 ps by the timer, but latency 2.81 to 2.97 ns
   * - trunk every 1,000 um (5 buffers)
     - latency 2.51 to 2.75 ns, 550 ps by the timer; kept

With the trunk nets held to their layers only by ``set_routing_layers -clock``, the rule script
found 2,028 pieces of trunk on Metal2 and Metal3 beyond pin access (5.6 mm of 1,188 mm). Holding
the trunk nets, found by query, to Metal4 and Metal5 in both routers brought this to 7 pieces on
two nets (4 um), and to 3 in the runs after it.

Sign-off names and SRAM clocks
------------------------------

The first whole sign-off stopped at once: the SRAM clock buffers had the same names as their
nets, which Yosys refuses. Buffers and nets now have distinct names, and the route check fails on
such a clash.

The clock script on the database of commit 9977cb3, with the flow's extraction, found the SRAM
clock pins 0.83 ns ahead of the registers at the slow corner (skew 1.207 ns against 0.6, the
registers alone spanning 0.373 ns), so three levels of lead were too many. With two levels of
lead the slow skew was 0.633 ns (the registers alone 0.303 ns), with bank 7 on the one level
further up that the selection then allowed; the selection now takes two levels and falls back
only to one. The same run still had one trunk piece of 2.10 um on Metal3.

Route check
-----------

``scripts/check_route.py`` holds the final reports to what CI needs (``make check-route``): no
router marker, no unrouted net, no antenna violation, no name clash, no unconstrained endpoint but
the unread inputs that the sign-off configuration lists, and no setup or hold miss that
``signoff/pending`` does not list. ``tests/route/bad_reports.sh`` writes reports with a setup miss,
a router marker and a stray unconstrained endpoint, and the check failed on all three::

    check_route: FAIL setup slack -0.050 ns, and rybnikon_trk:slack:setup/func/* is not pending
    check_route: FAIL router DRC markers 1, and rybnikon_trk:routing:rules is not pending
    check_route: FAIL 1 unconstrained endpoints: res_ready

Trunk ECO
---------

The ECO stage (``flow/eco_trunk.tcl``) reads the rule check's list of off-layer trunk pieces on
the routed database. Routing the two named nets again, held to Metal4 and Metal5, left one piece
of 2.02 um that ends at the input pin of ``clkbuf_4_10__f__000699_``; a new router seed gave the
same piece, because it is the router's way into that pin. The stage therefore also moves each
cell whose pin lies within 3 um of a piece by two sites and routes all its nets again. On commit
10e1f5f it moved ``clkbuf_leaf_12_clk_trunk_050089`` and ``clkbuf_4_10__f__000699_``, and the rule
check then found no violation of any of the three rules, with no router marker and the slack
unchanged (+0.159 ns setup, +0.089 ns hold).

What was not run
----------------

No whole sign-off ran on the layouts after commit 9977cb3, whose run is recorded in `Whole
sign-off on the routed design <signoff_whole.rst>`_. The route check's figures for the later
layouts are the flow's own.
