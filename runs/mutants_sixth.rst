Sixth mutant run: more patience for the survivors' analyses
===========================================================

The check replaces a survivor once a proof shows that it changes no output, or once an analysis
sets it aside (a RAM's idle pins, unused reads). On this design those analyses may not finish, so
the mutant check was run once more with every tool's time-out multiplied by 16 instead of 4. The
RTL, the bench and the draw are unchanged.

The run was ``signoff run`` of a copy of ``signoff/rybnikon_trk_eco.toml`` with ``patience = 16``,
``--only mutants -j 4`` with an output folder of its own, in a clean clone of commit 3eb5852, beside
the layout runs of this round. It took 1,266 s (21 min 6 s of wall time) and gave
the same result as every earlier run:

::

    OPEN  mutants      1 of 2 items passed, 1266 s
          fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
          note: all: set aside by rule, without proof, and redrawn: 12, 23

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - proof
     - verdict
   * - 0
     - pair 2's ``al_tag[3]`` stuck at 0 in a tag compare of the template unit
     - ended without an answer under its CPU limit (empty log)
     - survived
   * - 7
     - ``pick_live && !tpl_reject`` stuck at 0 in the fetch
     - ended without an answer under its CPU limit
     - survived
   * - 8
     - band 1's ``frame`` never reset
     - ended without an answer under its CPU limit
     - survived
   * - 16
     - a case match of the row-slot table stuck at 1
     - ended without an answer under its CPU limit
     - survived
   * - 22
     - the clock of slot row 0's gate inverted at one gate
     - ended: the cut model is satisfiable, so the change is visible at the cut registers and
       cannot be proved harmless
     - survived
   * - 25
     - line buffer 0's read enable stuck at 1
     - ended without an answer under its CPU limit; not set aside
     - survived

Every proof command in the output folder carries the same limit of 20 s of CPU time
(``prlimit --cpu=20`` before the solver) as in the whole run of 3a65b55 with patience 4, so the
patience does not reach the proofs, and a larger value cannot settle these five. No survivor was
replaced, so both configurations keep ``patience = 4``. The six survivors stay in the pending row
with the reasons of ``runs/mutants_third.rst``: five change nothing at the ports and one only the
dispatch timing, which the interface leaves free.
