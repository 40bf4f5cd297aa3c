Clock delays and a fourth trunk round on layout J
=================================================

Layout J missed two of its own checks (``runs/layout_j.rst``). On sign-off's extraction the core
skew of ``clk`` read 0.603 ns at the slow corner against 0.6 ns, between the clock pins of banks 7
and 6 (2.287 and 2.293 ns) and the template slot registers behind the row gate copies (2.890 ns).
And the trunk ECO left 3.05 um of Metal3 on the trunk net of one row gate copy after its three
rounds. Both are now mended by the ECO stage on the routed database, with scripts that know
nothing of layout J, and the flow from floorplan to the ECO was run again on J's netlist.

Clock delays
------------

Banks 6 and 7 hang on the tree of their region's gate tap, two levels above its leaves as the plan
asks, and their clock arrived 0.05 to 0.07 ns before bank 5's and 0.6 ns before that of the latest
registers. The plan wants each SRAM ahead of its read registers, but not by more than the skew limit
allows. The new step (``flow/eco_clock.tcl``, run at the start of ``flow/eco_trunk.tcl``) extracts
the routed layout, scales the slow corner's capacitance by 1.12 as sign-off does, and reads every
sink's arrival without derates, as the clock script reads it. On ``8_final`` it found::

    clk before: 26197 sinks, earliest 2.304, latest 2.877, skew 0.573 ns; first u_bank_7.u_mem/A_CLK 2.304,
        u_bank_6.u_mem/A_CLK 2.311, u_bank_5.u_mem/A_CLK 2.358, window from 2.327 ns

Every sink more than 0.55 ns ahead of the latest gets a delay cell. We tried each master of the
list on the spot before routing. At both banks ``sg13g2_buf_2`` has the least delay (0.122 ns at
the slow corner, 0.050 ns at the fast one). That is five to eight times what the banks were short,
but no cell of the list is faster, and the banks' paths have room for it::

    u_bank_7.u_mem/A_CLK at 2.304 ns, 0.023 ns short: clock_delay_u_bank_7_u_mem (sg13g2_buf_2) on clkbuf_u_bank_7_u_mem/A,
        0.122 ns slow, 0.050 ns fast
    u_bank_6.u_mem/A_CLK at 2.311 ns, 0.016 ns short: clock_delay_u_bank_6_u_mem (sg13g2_buf_2) on clkbuf_u_bank_6_u_mem/A,
        0.122 ns slow, 0.050 ns fast

Each cell drives the buffer beside its bank's pin, so that buffer still drives the pin. It sits in
the next row away from the halo, at the buffer's x, so that its output lies under the same free
Metal4 track as the buffer's input. The short net between them routed as one Metal4 run with
pin-access stubs, and no marker was left. After the trunk rounds and the final extraction the step
reads::

    clk after: 26197 sinks, earliest 2.381, latest 2.900, skew 0.519 ns; first u_bank_5.u_mem/A_CLK 2.381,
        u_bank_7.u_mem/A_CLK 2.419, u_bank_6.u_mem/A_CLK 2.425

The delays cost banks 6 and 7 part of their lead. On the flow's SPEF, the worst setup slack of
paths launched by bank 6 fell from +0.351 to +0.225 ns and by bank 7 from +0.656 to +0.545 ns,
and the worst hold slack into them from +0.145 to +0.106 and from +0.152 to +0.110 ns. The worst
paths of the block are elsewhere and did not move.

The fourth trunk round
----------------------

The three rounds of fixed shifts left pieces where a trunk net joins two cells in neighbouring
rows whose pins are a few um apart in x. Trunk nets keep to Metal4 and Metal5, so the router
reaches across on Metal3 inside its pin access. On J the piece was a 2.76 um jog from the input of
``u_gate_copy_2_7_0_buffer``, whose middle lies under a reserved track, to a free track by the gate
copy's output. The
new last round moves the cell whose pin a piece ends at along its row, until that pin lies under
a free Metal4 track over the nearest other pin of the net. Run alone on J's final layout, it moved
that buffer and the rule check passed. In the new run the rounds left the same counts, 59, 6, 3
and 2, but the last two pieces lay on the register tap net ``clk_dist_4_504_965_reg_net`` at the
input of ``u_line_buf0``'s clock buffer, and the fourth round cleared them by moving that buffer::

    eco round 4: 2 pieces on 1 trunk nets, cells moved: clkbuf_u_line_buf0_u_mem
    PASS clock_trunk_layers 0 (5740 trunk and 6082 leaf nets, 26763 sinks, 349668.01 um of trunk; ...)

The round log had counted list items, twice the pieces, and now counts pieces.

Results
-------

The flow ran with four threads from the floorplan on, because the settings changed. Run with
four threads on the unchanged flow first, it rebuilt J's ``8_final.def`` and ``9_eco.def`` byte for
byte (MD5 1499412b... and c174b429...). The new run rebuilt ``8_final.def`` byte for byte as well.

.. list-table::
   :header-rows: 1

   * - figure
     - J
     - J with the ECO
   * - ``clk`` insertion / skew, slow corner, hand-off SPEF (ns)
     - 2.899 / 0.596
     - 2.898 / **0.519**
   * - the same at the typical corner
     - 1.908 / 0.409
     - 1.908 / 0.362
   * - the same at the fast corner
     - 1.349 / 0.307
     - 1.349 / 0.275
   * - ``clk`` insertion / skew, slow corner, sign-off's extraction (ns)
     - 2.890 / **0.603**
     - 2.889 / **0.514**
   * - the same at the typical and fast corners
     - 1.957 / 0.430, 1.414 / 0.321
     - 1.956 / 0.378, 1.414 / 0.289
   * - earliest sinks, slow corner, hand-off SPEF (ns)
     - bank 7 2.303, bank 6 2.309, bank 5 2.380
     - bank 5 2.379, bank 7 2.418, bank 6 2.424
   * - registers alone, slow corner, hand-off SPEF (ns)
     - 2.518 to 2.899
     - 2.518 to 2.898
   * - trunk pieces off Metal4 and Metal5, after routing and each round
     - 59, 6, 3, 2
     - 59, 6, 3, 2, **0**
   * - padding, reserved tracks
     - 0, 0
     - 0, 0
   * - setup WNS / TNS, hold WNS after the ECO, flow's SPEF (ns)
     - +0.125 / 0, +0.080
     - +0.125 / 0, +0.083
   * - router markers after the ECO
     - 0
     - 0
   * - cells added, area (um2)
     - none, 6,273,949
     - two ``sg13g2_buf_2``, 6,273,967
   * - ECO stage
     - 6 min 39 s, eight threads
     - 7 min 14 s, four threads

``make route`` took 13 min 44 s from the floorplan, with synthesis kept. ``make clock-check
rule-check check-route`` then took 12 min 7 s, the hand-off views passing 55 of 55 view checks,
and every corner's clock check, every rule and the route check passed. The clock script on the
hand-off SPEF of J and of the new layout ran from the same commit. Sign-off's extraction of the new
layout (``signoff run signoff/rybnikon_trk.toml --only parasitics -j 4``, 3 of 3 in 660 s) was
read by ``make clock-check-signoff`` with ``SIGNOFF_SPEF`` set to its folder, and all three
corners passed. The timing reports that the same step leaves read +0.102 ns of setup at the slow
corner and +0.088 ns of hold at the fast one over the paths they list, against +0.102 and +0.086
in J's whole run.

The route check now also counts the markers that the clock step's routing leaves
(``eco_clock_drc.rpt``). ``tests/route/bad_reports.sh`` puts one there and expects two markers
in all. On the check as it was, which reads only the finishing and trunk reports, the test fails
with ``bad_reports: missing 'FAIL router DRC markers 2'``, and on the new one it passes.

Not checked
-----------

No whole sign-off of the new layout was run, so the pending rows ``clock-check`` and
``rule-check`` stay until one judges it. Of sign-off, only its extraction was run, for the clock
script, and its slack check did not judge the timing reports above. Equivalence of the routed
netlist, the scan shift, the reset from X on the routed netlist and the GDS were not run on the new
layout. The two buffers change no function, but the routed equivalence job has not seen them. The
commit with the fourth round alone was not run by itself, only with the clock step after it.
