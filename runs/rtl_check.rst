The sign-off's rtl check
========================

The ``rtl`` check compares the final netlist with the RTL register by register. To do so it first
reads the whole RTL into one Yosys process and maps it to generic gates (``read_slang``, ``proc``,
``flatten``, ``memory_map``, ``techmap``, then a JSON write). At 192,356 synthesized cells the
design is over the 150,000 that the command is stated to fit at 130 nm, and in the whole sign-off
run of commit 9977cb3 the kernel killed that Yosys process at 38 GB, with other sign-off jobs beside
it. We made two further attempts on the final layout of commit 7230937 (the RTL frozen at commit
67ec3a6), each a run of this check alone with its own output folder::

    signoff run signoff/rybnikon_trk.toml --only rtl -j 1 --out /var/cache/rybnikon/rtl_a/out

with the check's time-outs raised four times (``patience = 4`` in the sign-off configuration), and
the memory of the machine and of the Yosys process sampled every 5 to 10 s.

Attempt a: alone on the machine
-------------------------------

Nothing else ran on the 15-core, 47 GiB machine, which had no swap. The read grew at about 6 GiB a
minute, reached the whole of the machine's memory 8 minutes in, and then stalled there for 14
minutes until the kernel killed it::

    OPEN  rtl          0 of 1 items passed, 1312 s
            error run: read_slang: yosys exited with -9: no output

    Out of memory: Killed process 8491 (yosys.bin) total-vm:50798668kB, anon-rss:48152364kB

Peak resident memory was 45.9 GiB (48,153,560 kB by ``time -v``), and the read was still asking for
more when it stalled. The check's second reader (plain ``read_verilog``) stops at once on
SystemVerilog syntax (``rtl/trk_band_writer.sv:224``, an assignment pattern), so it gives no
fallback.

Attempt b: alone, with 64 GiB of swap
-------------------------------------

A 64 GiB swap file was set up by hand under ``/var/cache`` (``fallocate``, ``mkswap``, ``swapon``),
sized from attempt a, where the read had filled 46 GiB and was still growing. Again nothing else ran
heavy work on the machine; only an analysis script of one second ran beside it.

.. list-table::
   :header-rows: 1

   * - time into the run (min)
     - resident (GiB)
     - in swap (GiB)
     - Yosys total (GiB)
   * - 3
     - 15.7
     - 0
     - 15.7
   * - 9
     - 46.3
     - 6.5
     - 52.8
   * - 18
     - 39.7
     - 27.7
     - 67.4
   * - 27
     - 33.5
     - 40.4
     - 73.9
   * - 48
     - 34.4
     - 39.5
     - 73.9
   * - 60
     - 40.0
     - 37.7
     - 77.6

From 10 minutes on, the process was paging at about 100 MB/s each way and used a third of one core
(39 minutes of processor time in 60). It was still growing after an hour, at 77.6 GiB, and had
not yet reached its JSON write, so we stopped it at 60 minutes (``exited with -15``, 3,630 s). At
the rate it ran, the read alone would take several hours, and the proofs that follow it work on a
model of the same size.

Attempt c: the cause, and a fix in the RTL
------------------------------------------

Before any area recovery we looked at where the read spends its memory. We ran the check's own read
script (the ``read.ys`` that it writes into its folder) with each module in turn as the top, under a
memory limit of 8 GiB. Every module read in under 400 MB, except three: ``trk_fetch``,
``trk_template`` and ``trk_fetch_rowbase``, the last being the module that the first two instantiate.
``trk_fetch_rowbase`` alone, a 54-line table of bank row addresses, hit the limit after 52 s, in the
``techmap`` step, while it mapped divider and adder templates up to 64 bits wide::

    [00015.013665] Using template $paramod\_90_lcu_brent_kung\WIDTH=32'00000000000000000000000000110111 for cells of type $lcu.
    trk_fetch_rowbase rc=134 7233712 kB 0:52.03

The module built its table in a combinational block, with the band arithmetic
(``start(band) + ((slot + i) % slots(band)) * words(band)``) inside two loops over band and slot.
Synthesis folds all of it to constants, but the generic-gate read keeps each call of the band
functions as logic, so every one of the 88 table entries, in each of the seven copies, became a
32-bit divider and multiplier that were only folded after mapping. The cell count had nothing to do
with it.

The fix (design review, Changes after RTL freeze, C1) makes each entry a parameter, computed at
elaboration by the same functions, so that the block only selects among constants. The table, the
ports and the function are unchanged: all twelve bench runs pass, and synthesis gives 191,993 cells
where it gave 192,356. With it:

.. list-table::
   :header-rows: 1

   * - read
     - before
     - after
   * - ``trk_fetch_rowbase`` alone
     - over 7.2 GiB, stopped by the limit
     - 45 MB, 0.2 s
   * - ``trk_fetch`` alone
     - over 7.1 GiB, stopped by the limit
     - 1.4 GiB, 25 s
   * - whole design, the check's read script
     - over 78 GiB, not finished after an hour
     - 1.9 GiB, 38 s

Then the check itself, with a mutant run and flow runs beside it, on the final
layout of commit e4d35a8 against the new RTL of commit f18881b::

    signoff run signoff/rybnikon_trk.toml --only rtl -j 4 --out /var/cache/rybnikon/rtl_c/out

    FAIL  rtl          7 of 8 items passed, 1770 s
            fail pending/run: nothing fails under the pending row rybnikon_trk:rtl:run: remove the row
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 2131 of 83214 compare points rest on 20000 random cycles (u_fetch.ahead_allowed, u_fetch.it_bx[0], u_fetch.it_bx[10] and 2128 more)

Every item of the check passed, and the only failure was that its pending row had nothing left under
it, so the row was removed. The sign-off process peaked at 4.4 GiB, and the machine at 10.8 GiB in
use with the other two runs beside it. 2,131 of the 83,214 compare points (2.6 %) are not proved
but rest on the check's random runs; the rest are proved. The area recovery named as attempt c
was not needed and was not made.

How the change is carried
-------------------------

A layout rebuilt from the changed RTL missed setup at sign-off by 0.219 ns, on read registers that
the placer put behind an SRAM (``runs/global_route_repair.rst``). Since the change moves no
function, it is carried as an ECO instead: the frozen RTL and flow rebuild the layout that the
earlier whole sign-off judged (the DEF is the same, byte for byte), ``make eco-rtl`` applies
``eco/trk_fetch_rowbase.patch`` to a copy of the RTL under ``build/eco``, and the configuration
``signoff/rybnikon_trk_eco.toml`` judges that copy on the frozen layout, with a ``[frozen]`` table
that holds the layout unchanged. The run above is exactly that comparison. The frozen RTL itself
still cannot be read to gates on this machine, so the configuration of the frozen RTL alone
(``signoff/rybnikon_trk.toml``) is used only for the checks that CI runs.

What the whole sign-off needs
-----------------------------

With the patched RTL, the ``rtl`` check needs about 5 GiB, and the whole sign-off fits the 47 GiB
machine without swap.

In the release run of commit e6a4c38 (``runs/signoff_release.rst``), on the same netlist and the
same patched RTL, the check failed instead: it read the RTL a second time with optimisation, and in
that reading 1,727 RTL and 1,722 netlist registers had no partner and 987 next states differed.
Run alone afterwards in the same clone with the ECO configuration and without the release bars, it
passed 7 of 7 items again in 1,466 s, with the same 2,131 points on random cycles. The release bars
are the only difference; that they refuse points resting on random cycles is our reading, not yet
confirmed.
