Whole sign-off on the routed design
===================================

The whole sign-off (``signoff run signoff/rybnikon_trk.toml -j 3 --record``, every group, modes
``func`` and ``shift``) ran on commit 9977cb3 in a clean clone, with the synthesized netlist, the
routed DEF and the GDS of that commit's flow. It took about two hours on three jobs, beside other
work on the machine. The verdict is not a pass: three checks missed, and they stand in
``signoff/pending``. The last lines of its report::

    SIGNOFF FAIL rybnikon_trk (not signed off): 26 passed; failed: rtl, electrical; open: mutants;
      not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_dense_tracks=64 synth_cells=1.9234e+05 die_area_um2=8.7649e+06
      core_area_um2=8.6307e+06 cell_area_um2=3.6953e+06 wire_length_um=1.3891e+07 power_mw=119.44
      period_ns=9.259 setup_slack_ns=0.031599 hold_slack_ns=0.06865 timed_endpoints=1.6214e+05

Its figures were written to ``runs/signoff.csv`` (``--record``), which the ``record`` check of
later runs compares against.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - check
     - result
     - note
   * - lock, design, size
     - pass
     -
   * - bench
     - pass, 16 of 16
     - twelve runs in 43 s; ``dense_tracks`` 64
   * - coverage
     - pass
     - 98.93 % of lines, 96.52 % of branches; 28 points in constant code not counted
   * - gatesim
     - pass, 24 of 24
     - every run on the synthesized and the final netlist from random starts and all ones
   * - mutants
     - **open**
     - 19 of 30 over all modules (bar 26); control logic passes. The bench of commit 4b9da8f
       catches 20 of 30 (CI rehearsal)
   * - structure
     - pass
     - 9 constant outputs and 6 unread inputs listed, as the interface defines them
   * - equiv
     - pass
     - final netlist against the synthesized one, scan held off
   * - rtl
     - **error**
     - Yosys killed by the kernel for memory at 38 GB while reading the RTL to gates
   * - crossings
     - pass
     - Gray pointers, FIFO words and both resets; the shift mode only shifts chains
   * - placement, macros, grid
     - pass
     -
   * - routing, antenna
     - pass
     - the router's checker skips some LEF58 enclosure rules
   * - ir
     - pass
     - drop fed at 220 points a rail
   * - drc, lvs
     - pass
     - the kit's main rules; the extra rules and density left out; SRAMs are black boxes
   * - corners, parasitics
     - pass
     - the kit flow's rules are nominal only, so maximum and minimum RC are 1.12 and 0.88 times
   * - slack
     - pass, 39 of 39
     - setup, hold, recovery, removal, gating and pulse width, both modes, every corner; worst
       setup +0.032 ns, worst hold +0.069 ns
   * - power
     - pass
     - 119.4 mW on the dense run at the typical corner
   * - clocks, sdc, constrained, exceptions
     - pass
     -
   * - electrical
     - **fail**
     - one pin at the slow corner in both modes::

           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input40037/X 314.7 fF (at most 300)

The run before it, on commit 0f3626b's database with only the logic, timing and layout groups,
and the first attempt at this run, are in `First routes <first_route.rst>`_.

Misses
------

**electrical.** ``input40037`` is the port buffer of ``scan_in[10]``, which a repair had shrunk to
``sg13g2_buf_1`` while it drives the long net to the first flop of chain 10. The flow's own
extraction read it under the 15 % margin that the repairs keep, and sign-off's slow corner takes
1.12 times that capacitance. From commit 3ccc136 on, port buffers are held at ``sg13g2_buf_4``
once placed, so repairs buffer the net instead. The final layout has not been judged by a sign-off
run since.

**rtl.** The check reads the RTL to a gate-level model in one Yosys process, which grew past
38 GB (``Out of memory: Killed process ... (yosys.bin) ... anon-rss:38337272kB``). Alone, the same
read without the final JSON write peaked at 17 GB. The design has 192,356 cells, over the 150,000
that the command fits at 130 nm on this machine. Our own equivalence job (``make
equivalence-routed``) proves the routed netlist equal to the RTL with scan held off, in about a
minute and a half, so the function is covered, but the sign-off's own check stays open.

**mutants.** The bench of this run caught 19 of 30, and the bench of commit 4b9da8f catches 20.
Of the ten survivors of the latter, five are believed to change
nothing at the ports, and we do not count them as caught:

- 0: the compare differs only for row index 3, which template rows 0 to 10 never give;
- 9: the band state's ``frame`` is read only through ``holds_frame``, which is reset and loads it;
- 17: slot 1 of the level-1 queue holds only even pixels, and that bit of an even x feeds nothing;
- 22: an inverted clock gate captures half a cycle early, and the slot row is never read in the
  cycle it is written;
- 25: the extra line-buffer reads return data that the pyramid never samples.

Survivor 8 changes only timing (about 1 % on the dense and converge figures), which no check can
see. Survivors 1 (scale overflow with a small negative value), 12 (one edge sample of template
slot 4), 16 (a single-quotient row slot) and 30 (replay held by a full pair queue), and control
survivors 94, 104 and 108, need tests that reach those states.

Partial run on the final layout
-------------------------------

On the final layout of commit 10e1f5f, a run of the timing group with structure, equivalence,
antenna, placement and routing (``--only timing,antenna,routing,placement,structure,equiv -j 4``)
passed placement, structure, equiv, antenna, routing, parasitics, corners, clocks, sdc,
constrained, exceptions and slack in both modes at every corner, with worst setup +0.060 ns
(slow corner, ``func``) and worst hold +0.051 ns (fast corner). Its electrical items all passed:
the port buffer that failed above now meets its limit. The check still failed on its one item
for the pending list, because the electrical row stood there with nothing failing under it::

    FAIL  electrical   19 of 20 items passed, 787 s
            fail pending/*: nothing fails under the pending row rybnikon_trk:electrical:*: remove the row

The row was removed. DRC, LVS, IR drop, power and gate-level simulation were not
repeated on this layout.

Own scripts
-----------

On the final layout of commit 10e1f5f (the same design with the SRAM clocks two levels up, the
port buffers held, and two trunk nets routed again by the ECO, which moved two buffers by two
sites), ``make scan-check`` passed all 16 chains, ``make xreset-routed`` passed from X, ``make
equivalence-routed`` proved the netlist equal to the RTL, and ``make rule-check`` found no trunk,
padding or reserved-track violation. ``make clock-check`` passed at every
corner, over registers and SRAM clock pins together, with the flow's one SPEF (nominal rules) read
at each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - ``pix_clk`` insertion (ns)
     - ``pix_clk`` skew (ns)
   * - slow
     - 2.813
     - 0.544
     - 1.085
     - 0.020
   * - typical
     - 1.871
     - 0.347
     - 0.707
     - 0.021
   * - fast
     - 1.357
     - 0.263
     - 0.491
     - 0.031
