Whole sign-off of the ECO configuration
=======================================

``make signoff`` ran in a clean clone of commit 0b0a275, alone on the machine, from 11:48 to about
14:20. Its sign-off step is ``signoff run signoff/rybnikon_trk_eco.toml -j 4 --record``, every group
in both modes, and it wrote ``runs/signoff.csv``, whose 16 figures came out the same as those of the whole run of e4d35a8. The clone's layout was built beforehand from commit
e745136 with ``make gds handoff eco-rtl``; the commits in between change the bench, the model, the
cases and the clock script, none of them a flow input, so make rebuilt no layout stage. The final
DEF has the md5 sum 91a21a8f9cbfd2fa5539ea6052935bcc, the same as the DEF that the release run of
e6a4c38 and the whole run of e4d35a8 judged.

The verdict::

    OPEN  mutants      1 of 2 items passed, 6192 s
    FAIL  rtl          5 of 6 items passed, 6587 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL rybnikon_trk (not signed off): 28 passed; failed: rtl; open: mutants; not applicable: rebuilt, levels, faults, record

and the project's own steps of the same ``make signoff``::

    FAILED: signoff-run
    FAILED: clock-check
    8 passed, 2 failed

The GDS merge, the hand-off views (40 view checks), the routed equivalence, scan shift (16 chains,
26,729 flops), reset from X on the RTL and both netlists, the rule check and the route check
passed.

rtl
---

::

    fail registers: 126 of 26963 registers' next states differ from the RTL: u_fetch.g_pair[0].u_pair.bank_addr[11], ...
    note: 9 registers of the RTL have no partner: u_fetch.g_rowbase[5].u_rowbase.first[0],
          u_fetch.g_rowbase[5].u_rowbase.first[1], u_fetch.g_rowbase[5].u_rowbase.first[2], u_fetch.tag_6[14], q_c[2] and 4 more
    note: 4 registers of the final netlist have no partner: u_fetch.row_slot[5][0], u_fetch.row_slot[5][1],
          u_fetch.row_slot[5][2], u_fetch.row_slot[5][3]

Synthesis of the frozen RTL kept pair 5's row base as the 4-bit register ``u_fetch.row_slot[5]``,
while the RTL with the ECO patch holds it as the 3-bit ``first`` of ``u_fetch.g_rowbase[5]``. The
run of the check on its own (``runs/rtl_check.rst``), on the same netlist and ECO RTL, left these
registers undecided and passed on 64 random runs; this time it paired neither, and every register
that they feed (bank addresses, among them) differs. The routed equivalence job of the same
``make signoff`` proves the routed netlist equal to the frozen RTL, and the ECO patch changes no
function, so we take this as a pairing failure rather than a difference in behaviour. We did not
rerun the check in this session. The next step is a ``[[retimed]]`` entry for these registers,
backed by that proof.

mutants
-------

::

    fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent, 2 set aside)
    pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Survivor 1 is now caught by ``statuses`` (``runs/mutants_fourth.rst``). The survivors are 0, 7, 8,
11, 16, 22, 25 and 30 of this draw.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release run, e6a4c38
     - whole run, 0b0a275
   * - verdict
     - FAIL, 29 passed
     - FAIL, 28 passed
   * - setup / hold slack (ns)
     - +0.060 / +0.051
     - +0.060 / +0.051
   * - power (mW), IR drop (worst rail)
     - 116.57, 0.44 %
     - 116.57, 0.44 %
   * - mutants, all / control
     - 21 of 30 / 18 of 20
     - 22 of 30 / 18 of 20
   * - rtl
     - fail under the release bars
     - fail, 126 registers through 13 unpaired ones
   * - bench runs, as the sign-off times them
     - not recorded here
     - 61 s (beside the other jobs)
   * - clock script, slow insertion / skew (ns)
     - 3.207 / 0.593 (with the 5 % derate)
     - 3.054 / 0.565 (without it)

``record`` is not applicable on a run that writes the record: "16 figures were written to
runs/signoff.csv, not compared".

After the run
-------------

With a ``[[retimed]]`` entry for ``u_fetch.g_rowbase[5].u_rowbase.first`` added to the ECO
configuration, ``signoff run signoff/rybnikon_trk_eco.toml --only rtl -j 1`` in the same clone
(beside a CI rehearsal) passed::

    PASS  rtl          7 of 7 items passed, 1823 s
            note: not a full proof: 2131 of 83214 compare points rest on 20000 random cycles

The entry is committed after the whole run, so no whole run has judged it yet.
