Clock insertion at sign-off's parasitics
========================================

The clock script had measured the final layout with the flow's own SPEF at every corner, and found
2.813 ns of insertion and 0.544 ns of skew on ``clk`` at the slow corner, against limits of 3.0 and
0.6 ns. Sign-off extracts afresh and scales capacitance by 1.12 at the slow corner and 0.88 at the
fast one (the ``*C_UNIT`` of its SPEF files). Read with sign-off's own SPEF files of the same layout
(``signoff run ... --only parasitics``, commit 7230937, which rebuilds the layout of 10e1f5f
unchanged), the script gives:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - ``pix_clk`` insertion (ns)
     - ``pix_clk`` skew (ns)
   * - slow
     - **3.208**
     - 0.589
     - 1.179
     - 0.022
   * - typical
     - 2.172
     - 0.398
     - 0.764
     - 0.041
   * - fast
     - 1.579
     - 0.311
     - 0.530
     - 0.049

The slow insertion is 0.208 ns over its limit, and the skew is 11 ps under it.

Causes
------

**The flow's extraction.** Sign-off's SPEF carries 4.4 times the flow's total wire resistance
(42.5 against 9.6 Mohm summed over all resistors), while the capacitance differs by 3 %. The flow
sources the kit flow's estimate values in ``flow/rc.tcl``, and their ``set_layer_rc -via`` lines
set Via1 to Via4 to 2 ohm a cut in the database, where the kit's technology LEF, and sign-off, take
20 ohm. The extractor then uses the database's value. So every stage of the flow, the routed repair
and the clock script saw a tenth of the via resistance. This also explains why the flow's final
setup slack (+0.159 ns) read 0.1 ns better than sign-off's (+0.060 ns).

**Gated branches across the whole core.** The template unit's 80 row clock gates each drive about
120 registers (9,216 in all) spread over some 2,000 x 1,100 um, because those registers sit near
the fetch datapath that reads them. Each gate therefore has a core-wide tree below it, and the tree
builder hooks the gates in near 1.9 ns and pads every other branch to meet the gated ones: the
latest path runs through eight tree levels after the trunk, two of them single-fanout
``sg13g2_buf_4`` stages of 0.24 ns. The trunk itself takes 1.13 ns from the pin to the core's
centre, close to what five ``sg13g2_buf_16`` over 3.1 mm can do.

Attempts
--------

Each was run in a scratch checkout through the whole flow (``make route``), and measured with the
clock script on the flow's SPEF with sign-off's slow capacitance factor (``*C_UNIT 1.12``). The
changes of each run are kept as ``runs/clock_insertion_a.patch``, ``_b.patch`` and ``_c.patch``,
whose first line names the commit they apply to (3e84e07 for A and C, e27a431 for B, whose flow
files are the same).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slow insertion / skew (ns)
     - flow setup / hold (ns)
     - rule check
   * - final layout
     - none (sign-off's own SPEF)
     - 3.208 / 0.589
     - +0.159 / +0.089
     - 0 violations
   * - A
     - via resistance from the technology LEF; tree buffers ``buf_8`` and ``buf_16`` only; tree skew
       bound 0.30 ns
     - 3.321 / 0.528
     - +0.077 / +0.080
     - not run
   * - B
     - A, and double-width Metal4 and Metal5 on clock nets over 200 um; the width rule was not
       accepted (invalid ``create_ndr`` input), so the nets carried a rule of default widths and
       the clock figures equal A's
     - 3.321 / 0.528
     - +0.122 / +0.089
     - not run
   * - C
     - via resistance from the technology LEF; each template row gate split into copies of at most
       8 registers, grouped by location and placed at their centre (1,200 copies); buffers and skew
       bound as in the final layout
     - 3.135 / 0.597
     - +0.160 / +0.095
     - 5 trunk pieces on one gated net, off Metal4 and Metal5 after the ECO, and again after a second
       ECO round

Run A changed three things at once and came out 0.113 ns worse than the final layout; we did not
separate them. Its flow slack (+0.077 ns) is the first that the flow reads with sign-off's via
resistance. Run C confirms the gated branches as the larger
cause: splitting the gates took 0.186 ns off the insertion against run A, but the result is still
0.135 ns over the limit, the skew moved to within 3 ps of its limit, and one gated net kept a Metal3
jog that the trunk ECO could not remove. The routed equivalence of run C had not finished after five
minutes (the final layout's takes a minute and a half) and was stopped, to leave the machine to the
whole sign-off, so run C is not proved equal to the RTL.

Second round
------------

The second round started from the RTL of commit f18881b, whose netlist differs slightly from the
one above, and read the tree builder's own report of each tree (its estimate, before routing) and
the latest register's clock path, instead of only the end figures. Each run is kept as a patch on
f18881b (``runs/clock_insertion_c2.patch``, ``_d1``, ``_d2`` and ``_d3``).

First, run C again (C2) through routing, measured on the flow's SPEF with the slow capacitance
factor. Its latest register is ``u_fetch.template_rows[145]`` at 3.172 ns, and its clock path
below the trunk's last buffer (1.069 ns, at the core's centre) passes nine tree buffers of 0.14 to
0.30 ns each. Three of them, after a cell that the builder names a leaf, are small
``sg13g2_buf_4`` stages with loads of 17 to 119 fF, which pad this register to meet the gated
branches. The builder says so itself::

    [WARNING CTS-0927] clk reaches a clock gate or divider 819.5 ps before its last register.
    [INFO CTS-0102]  Path depth 14 - 16
    [INFO CTS-0901]  Latency 2524.0 - 2660.9 ps, skew 136.9 ps, largest slew at a register 93.0 ps

Three changes followed from that reading, each run alone on top of C2:

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - run
     - change, and why
     - result (the builder's estimate unless stated)
   * - baseline
     - the flow of commit 424324a, no clock change
     - 2509.8 to 2665.5 ps, depth 14 to 16, 11,606 buffers; gates reached 1,318 ps before the last
       register
   * - C2
     - run C on the new RTL
     - 2524.0 to 2660.9 ps, depth 14 to 16, 11,795 buffers; 3.172 ns at the latest register on
       the routed layout
   * - D1
     - the trunk's last net given to the builder as the root (``-clk_nets``), because without a list
       it adds a root buffer of its own at the port, 20 um before the trunk's first buffer
       (0.115 ns)
     - 2087.5 to 2488.2 ps, skew 400.7 ps, depth 3 to 15; with a list of roots the builder builds
       nothing behind the gate copies, whose nets then reach slews of 2.3 ns
       (``CTS-0915 ... clock_gate_copy_net_407: slews of 2345 and 1918 ps``), and global routing
       read 3.39 ns of clock latency at launching registers. Rejected
   * - D2
     - repeaters at most 800 um apart, since a ``sg13g2_buf_16`` drives 1 mm of Metal4 in about
       0.22 ns, and a leaf slew aim of 139 ps in place of 92 ps (sign-off allows 150 ps at the
       typical corner)
     - 2766.6 to 2953.4 ps, depth 16 to 19: worse on both counts
   * - D3
     - gate copies limited to 60 um across as well as to 8 registers, so that a copy drives its
       registers without a tree of its own; and the port's extra root buffer taken out after the
       tree is built
     - 6,753 copies, 2532.9 to 2787.9 ps, depth 14 to 17; gates reached 622 ps before the last
       register. The buffer removal then stopped on the trunk's dont_touch (``ODB-0370``), so the
       run ended at the tree

None of the three moves the latest register below C2's, and none was routed to the end. The
builder joins cells that lie far apart in twos to fours (``CTS-0995``), so a register lies nine or
more buffers below the trunk's end whichever limits it is given, at 0.15 to 0.3 ns each. What the
clock needs is fewer and stronger levels between the centre and the leaves: a tree of our own with
a fanout near eight from the trunk's end to about 400 taps, each with a local tree below it, and
every gate copy placed in a tap's region. That is a larger change than a setting, and it was not
made in this round.

Decision
--------

No attempt met the limit, and C broke the trunk-layer rule that the final layout meets, so the
whole sign-off judged the final layout's clock tree unchanged, and the miss stands in
``signoff/pending`` with its figure. What we expect to close it, in this order: the via resistance fix of A in
``flow/rc.tcl``; the gate split of C, with the ECO extended to gated clock roots; placement of the
template row registers in fewer regions (a region per template slot beside the fetch pair that
reads it), so that a gate's copies need no core-wide fan-in; and wider clock wires once a valid
width rule is written. The trunk route to the core's centre is near its floor and is not the
place to look.

Third round
-----------

**What the script measures.** The clock script read each register's late arrival with the
constraints' 5 % OCV derate on every clock cell and wire, so its insertion was 1.05 times the
tree's delay. Sign-off's own clock arrivals leave the derate out: its port-skew item gives
``u_fetch.u_template.u_slots.g_slot[4].g_row[1].g_full.full[56]`` at 3.003 ns at the slow corner,
where the script gave 3.18 with the derate and 3.031 without it. Insertion and skew describe the
tree, and the derate belongs to the setup and hold checks, so from commit 0b0a275 the script takes
the derates out (``unset_timing_derate``). On the final layout the slow corner then reads 3.054 ns
of insertion and 0.565 ns of skew, still 0.054 ns over the limit. Only 24 registers lie above
3.0 ns, 193 above 2.95 and 1,506 above 2.9, and every one above 2.95 sits behind a template row
gate.

**Run E, stronger buffers on the late branches.** An ECO script on the final database
(``runs/clock_insertion_e.patch``, ``flow/eco_clock.tcl`` there) extracts with the kit's via
resistance and sign-off's capacitance factors, finds the registers later than 2.93 ns, and makes
every ``sg13g2_buf_4`` and ``sg13g2_buf_8`` on their clock paths a ``sg13g2_buf_16``. 497 registers
gave 449 buffers. With every other cell locked, legalisation moved 254 of them over 12 rows, one by
489 um, and slack fell to -0.222 ns setup and -0.155 ns hold; so the final version lets neighbours
make room, and routes again the nets of every cell that moved (5,227 nets, no router violation).

.. list-table::
   :header-rows: 1

   * - figure
     - final layout
     - run E
   * - slow insertion / skew, clock script without the derate (ns)
     - 3.054 / 0.565
     - 3.033 / 0.549
   * - typical insertion (ns)
     - 2.064
     - 2.085
   * - setup / hold slack, the ECO's own extraction (ns)
     - -0.026 / +0.027
     - -0.028 / +0.008

The latest register became ``g_slot[1].g_row[1].g_full.full[13]`` at 3.033 ns, which read 3.009 ns
before the ECO although its leaf buffer was among those made stronger: the larger input pins load
the shared parents, and the moved leaves lengthen their wires. A stronger buffer takes 0.1 ns off
its own stage but gives part of it back upstream, so sizing alone cannot remove the 0.054 ns. Run
E was not adopted, and the whole sign-off judged the final layout's tree unchanged. What remains
is the tree of our own described above, or gate copies placed in the regions of their registers.

Fourth round: the earlier runs without the derate
-------------------------------------------------

The figures of runs A to D3 were read with the 5 % late derate, as the script did then. Divided by
the ratio that the same register shows with and without it (3.180 / 3.031 = 1.049 for
``g_slot[4].g_row[1].g_full.full[56]`` on the final layout), run C's 3.135 ns becomes about
2.99 ns and C2's latest register (3.172 ns) about 3.02 ns. This is a scaling of recorded figures,
not a new measurement, since the layouts of those runs were not kept. It says that the gate split
of run C is within about 0.02 ns of the limit either side, so it is the change to carry on with,
but not that it closes the limit by itself.

The gate split cannot go into the frozen flow, which must rebuild the judged layout. As an ECO on
the routed database it means about 1,200 new gate copies, each placed at the centre of its
registers, a tree built again below every template row gate, and the clock nets routed again, and
every sign-off group must then judge a new layout. This has not been done, so the final layout's
tree stands unchanged, and the row in ``signoff/pending`` keeps its figure.

Fifth round: gates moved up the tree (run F)
--------------------------------------------

Read without the derate on the final layout (the ECO's own extraction with the kit's via
resistance and sign-off's capacitance factors), the 47 row clock gates with a register later
than 2.93 ns take their clock at 1.53 to 1.80 ns, and the trees below them take 1.3 to 1.5 ns
more. Gate ``g_slot[4].g_row[1]``, whose registers are the latest, is reached at 1.538 ns, and
five buffers follow it: three ``sg13g2_buf_16`` of 0.16 to 0.29 ns, a ``sg13g2_buf_4`` of 0.44 ns
on a long wire and a leaf ``sg13g2_buf_4`` of 0.20 ns, to 3.055 ns. The late part is thus below
the gates, which have to reach registers across the core, and not above them.

Run F (``runs/clock_insertion_f.patch``, ``flow/eco_clock_gates.tcl`` there) moves a late gate's
clock pin to a net higher in the tree above it, near the gate (at most 300 um of new branch) and
early enough that its latest register meets 2.93 ns. Two versions with fixed choices failed: the
first let several gates onto the same nets and onto the trunk's last net, and the unmoved gates
on those nets came later (3.121 ns); the second allowed at most two gates a net and no trunk net,
and still gave only 3.044 ns, since every new branch loads a net whose other loads get later. The
third tries up to six nets for each gate on the timer, with the new branches estimated, and keeps
a move only where the sum of all registers' lateness past 2.93 ns falls and the latest register
does not get later. It moved 15 of the 47 gates (from 11.39 to 6.63 ns of summed lateness, by the
estimate), removed no buffer, and routed 17 clock nets again. The repair on extracted wires then
inserted 5,132 hold buffers for 538 endpoints under the 0.08 ns hold margin. Many of these stood
under the margin before the ECO too, since the final layout was repaired with the flow's own via
resistance, a tenth of the kit's.

.. list-table::
   :header-rows: 1

   * - figure
     - final layout
     - run F
   * - slow insertion / skew, clock script without the derate (ns)
     - 3.054 / 0.565
     - 3.018 / 0.502
   * - typical, fast insertion (ns)
     - 2.064, 1.498
     - 2.071, 1.503
   * - setup / hold slack, the ECO's own extraction (ns)
     - -0.026 / +0.027
     - -0.006 / +0.073
   * - cells added
     - none
     - 5,132 hold buffers; router violations 0

The latest registers after F belong to four gates (``g_slot[1].g_row[1]`` 3.018,
``g_slot[2].g_row[3]`` 3.016, ``g_slot[4].g_row[4]`` 3.010, ``g_slot[7].g_row[3]`` 3.005), and the
clock pin of bank 6 came to 3.012 ns, because a moved gate now shares its net. No move for those
gates lowered the lateness without making another register later. F is the best measured figure
so far, 0.018 ns over the limit, and it is not adopted: it does not meet the limit, it adds 5,132
cells, and a new layout needs every sign-off group again. Moving gates up the tree is bounded by
the load that each new branch puts on nets that other registers share, so the change that remains is the split of each late
gate into copies placed at its registers (run C's idea as an ECO), which removes the upper stages
of the trees below the gates.

E's sizing was then run on F's result (``flow/eco_clock.tcl`` of both patches applied together,
aim 2.97 ns): 58 registers later than the aim gave 61 buffers to make ``sg13g2_buf_16``, 522 cells
were resized or moved and 1,077 nets routed again. The clock script read 3.041 ns and 0.530 ns of
skew at the slow corner, worse than F alone: ``g_slot[1].g_row[1].g_full.full[13]`` went from 3.018
to 3.041 ns, as the same register did in run E, while every other sink stayed at 3.008 ns or less
(bank 6's clock pin the next). Setup -0.006 and hold +0.062 ns in the ECO's own extraction. Not
adopted.

Sixth round: the gate split as an ECO (run G)
---------------------------------------------

Run G (``runs/clock_insertion_g.patch``, ``flow/eco_clock_split.tcl`` there) takes the final
database, removes the 11,470 buffers of the core clock below the trunk, splits each of the 80
clock gates into copies of at most eight registers by halving their locations (1,200 copies),
legalises the new cells with every old cell locked, and builds the tree below the trunk's end
again with the tree builder and the clock tree stage's settings; the SRAM clock pins join it as in
that stage. It was judged at global route (``GRT_ONLY=1``), on the router's estimated wires with
the kit's via resistance and without sign-off's capacitance factor, by the clock arrival of every
register without the derate. The builder can be given the gated nets or not, which gave three
variants:

.. list-table::
   :header-rows: 1

   * - variant
     - latest register (ns)
     - registers over 3.0 ns
     - setup / hold slack at global route (ns)
   * - gated nets given to the builder (a tree below each copy)
     - 5.142
     - 9,014
     - -2.791 / -1.846
   * - the same, with the trees below the copies removed again (each copy drives its registers)
     - 4.543
     - 3,663
     - -2.176 / -1.593
   * - only the trunk's end given to the builder
     - 3.710
     - 17,484 (median 3.022)
     - -2.899 / -0.519
   * - no net list, the trunk held by dont_touch, as the clock tree stage runs the builder
     - 3.256
     - 45 (median 2.721)
     - -2.034 / -0.134
   * - the same, with copies of at most four registers (2,480 copies)
     - 3.121
     - 23 (median 2.608)
     - -3.781 / -0.165
   * - the final layout, routed again globally and read the same way (no change)
     - 2.830
     - 0 (median 2.648)
     - not read

The last row calibrates the others: the same estimate reads the final layout's latest register
at 2.830 ns, 0.224 ns under the 3.054 ns that the clock script measures on sign-off's
parasitics. Every variant is worse than the final layout by the same estimate, the best (copies
of four, builder run as in the clock tree stage) by 0.29 ns. The builder's own report agrees: it
gave the final layout's tree a latency of 2.470 to 2.632 ns (CTS-0901 in the clock tree stage's
log) and the split trees 2.615 to 2.920 ns (copies of eight) and 2.452 to 2.885 ns (copies of
four). A first version with the gated nets given to the builder was also routed and repaired, and
stopped at its 30-minute limit during the second detailed routing; it was not measured.

What the script measured about the groups: the registers of one row gate span 2,650 to
3,530 um (half-perimeter of their box), and those of one gate are not near each other, so the
1,280 groups of eight that halving makes still span 341 um at the median, 663 um at the 90th
percentile and up to 1,424 um. Legalisation with every old cell locked moved the copies by
18.7 um at the median and up to 465 um. A copy of ``sg13g2_slgcp_1``, the kit's only clock gate
cell, drives such a group alone in the second variant; a tree below a copy took about 0.5 ns in
the first (CTS-0901 for one such net: 508 to 517 ps); in the third the builder reported a largest
slew of 1.9 ns at a register, so that tree was not usable.

Run C's 3.135 ns with the derate (about 2.99 without, by scaling) came from the flow, from the
placed database on, with the kit's via resistance in every stage, and was measured routed; G starts from the
final layout, and no variant of it comes near. The split, as tried here, gains nothing on this
placement; the spread of each gate's registers is the likeliest reason, but it was not shown to
be the cause. G is not adopted, and the gate split on the
frozen layout was not taken further.

Seventh round: a distribution of our own (run H)
------------------------------------------------

Run H changes the flow itself from the clock tree stage on, so it is a new layout, and the plan's
clocking was changed and reviewed first (plan, Clocks, resets and test; design review, Clock
distribution). The flow now takes the via resistance of the technology LEF (20 ohm a cut on Via1
to Via4, in place of the estimate files' 2 ohm) in every stage. From the trunk's end an H-tree of
``sg13g2_buf_16`` (halves in x and y, then three levels of quarters) reaches 16 x 16 tap regions of
247 x 136 um, on a rule of double width and spacing on Metal4 and Metal5. Each row gate is copied
for every group of at most eight of its registers within one tap region, and the tree builder
builds only below the taps. Placement is unchanged in design, and was run again with the new via
resistance.

Each variant was judged first at global route, with the latest register's clock arrival read
without the derate on the router's estimated wires (the final layout of 3a65b55 reads 2.830 ns
that way, against 3.054 ns on sign-off's parasitics), and the last ones routed and read by the
clock script on the flow's own extraction with sign-off's slow capacitance factor of 1.12:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - variant
     - global route estimate
     - routed, clock script (slow)
   * - H1: one tap a region, every gate copy given its own tree by the builder
     - latest register 3.715 ns, 723 registers over 3.0 ns
     - not routed
   * - H2: copies of at most eight registers, driven by the copy without a tree
     - 2.756 ns
     - not routed
   * - H3: as H2 with a sixth level, 32 x 32 taps of 124 x 68 um
     - 2.906 ns, the extra level costs 0.12 ns at the taps and the trees below gain little
     - not routed
   * - H4: as H2, with a register tap and a gate tap in each region
     - 2.749 ns (gated registers); free-running registers at most 2.347 ns
     - insertion 2.865 ns, skew 0.928 ns
   * - H5: H4 and a balance step at global route (window 0.40 ns, 0.09 ns a pad buffer, SRAM
       pins counted)
     - 594 pad buffers
     - insertion 2.989 ns, skew 0.985 ns; flow setup -0.022 ns
   * - H6: H5, pad chains capped at the latest register
     - 501 pad buffers
     - flow setup -0.068 ns at the read registers of fetch pair 2
   * - H7: SRAM pins only below register taps and out of the pad count, window 0.30 ns,
       0.13 ns a pad buffer
     - 448 pad buffers
     - insertion 2.840 ns, skew 0.434 ns; flow setup +0.077, hold +0.077 ns
   * - H8: H7 and a ``sg13g2_buf_8`` behind every gate copy that drives more than one register
     - 319 pad buffers, 2,186 buffers behind gates
     - **insertion 2.791 ns, skew 0.559 ns**; flow setup +0.159, hold +0.090 ns

What each step showed:

- H1: the builder balances every tree it builds, and gives each tap's tree the depth of its slowest
  path. With the gates' copies as trees of their own, the time behind a gate and a tree below it
  set every tap's depth, up to 1.1 ns below the tap.
- H2: the copies are small enough to drive their registers, which takes 2,612 copies for 9,216
  gated registers. A row's registers span most of the core because the registers of one bit in all
  80 rows share the write bus and the read multiplexer, so a tap region holds registers of most
  rows, three or four of each.
- H4: a gate tap of its own per region takes the gates' delay out of the register trees. The
  free-running registers then end by 2.35 ns, but the gate taps of dense regions drive up to 236
  copies through three or four builder levels, and the skew between the two kinds is 0.93 ns.
- H5: the balance step pads the early register taps. It counted 0.09 ns a pad buffer, where the
  routed chains took 0.13 to 0.15 ns, and lifted SRAM clock pins that hang high in their trees to
  the floor, so padded trees passed the latest sink (2.989 ns).
- H6: bank 4 and both line buffers had been hung on distribution nets up to 400 um away, because
  "two levels above the nearest register leaf" reached above the taps. With that mended, bank 5
  was still padded with its tap to lift its own pin, and was clocked 0.45 ns after pair 2's read
  registers in the next region: the read path failed setup by 0.113 ns (our own timing on the
  flow's extraction). This is the SRAM read register hazard of the earlier records, here caused by
  the clock and not by placement.
- H7: the SRAM pins hang only below register taps and stay out of the count, so they keep their
  lead within their tree; the pad delay is the routed one. The registers then span 2.460 to
  2.840 ns, and the three earliest sinks are SRAM clock pins at 2.406 to 2.418 ns.

With the rule of double spacing, the router reached some clock pins through Metal3 pieces of 2.0
to 3.4 um, over the rule script's 2 um allowance: 106 pieces on 26 nets after routing. The trunk
ECO therefore now routes such nets again with default widths, holds the cells that it moves while
the legaliser makes room, and repeats on the rule check of each round, three rounds at most. The
routed rule check lists every piece for it.

- H8: the whole sign-off of H7 (``runs/signoff_clock_h.rst``) found clock edges of up to 335 ps at
  the typical corner behind gate copies that drive several registers, against 150 ps. A buffer
  behind each such copy gives the gate one light load, and it also lowered the latest register
  and the pad count, since the buffer drives the group faster than the gate did.

The routed netlist holds 2,612 gate copies, which the equivalence checker pairs with nothing in the RTL (in the
settled mode, also with the kit's clock gates read as enables, and in the paired mode with copies
allowed: log excerpts in ``tools/``). The routed equivalence job therefore proves the placed
netlist equal to the RTL and the routed netlist equal to the placed one, register by register with
copies of clock gates allowed, which took 10 s on the netlist of H6.

On the hand-off SPEF of each corner, with sign-off's capacitance factor, the clock script read H7 at 2.839 ns and 0.432 ns of skew at the slow corner, 1.872 / 0.317 ns at
the typical and 1.323 / 0.247 ns at the fast corner, in ``make signoff`` of commit 070b632. The
limits of 3.0 and 0.6 ns are met at every corner, so the clock-check row has left
``signoff/pending``. The final layout is H8. The clock script reads it at slow 2.791 / 0.559 ns, typical
1.833 / 0.373 ns and fast 1.289 / 0.262 ns on the hand-off SPEF, the same as on the flow's
extraction, and at slow 2.786 / 0.575 ns, typical 1.868 / 0.379 ns and fast 1.338 / 0.267 ns on
sign-off's own extraction, which the sign-off command leaves in its folder (``make
clock-check-signoff`` after the whole run of 3844cab, ``runs/signoff_h8.rst``). The skew is 25 ps
under the limit there, a thin margin.
