Whole sign-off run with four jobs, and one flop per word in synthesis (r14)
===========================================================================

r14 has two parts: a whole ``signoff run`` on the routed database and GDS of r11 with
four jobs, and the cause of the rtl proof's misses, traced to a synthesis step, with a
change to ``flow/dumbleyung_dr/synth.tcl`` that keeps each word of a register array in
flops of its own name.

Whole sign-off run
------------------

``signoff run signoff/dumbleyung_dr.toml -D build=build/r11_oldgrid -j 4 --record
--out build/signoff/r14`` ran on r11's ``final.odb``, ``final.gds`` and ``synth.v``
(the old grid with its VDD to VSS short) from 23:58. Before it started, the pending list
gained a row for the routing check, which r13 had not reached (r11's router left
107,287 violations, and r13's first pass of the checker found 94,926 markers in nine
strips, 69,073 of them in the scheduler's region).

The run ended at 05:06 after 5 h 8 min with the verdict
``SIGNOFF OPEN dumbleyung_dr (not signed off): 19 passed; open: size, rtl, routing, ir,
drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
faults, record``. It is the first whole run with a verdict. Each open check stands in
signoff/pending with its figure, and runs/signoff.csv holds the run's 14 main figures
(setup slack -1.4541 ns, hold slack -0.359 ns, 110.0 mW, 2,829,476 um of wire).

The checks, as printed (times from the run's start):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   OPEN  size         1 of 2 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 120 s
   PASS  structure    7 of 7 items passed, 173 s
   PASS  bench        16 of 16 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 564 s
   PASS  crossings    5 of 5 items passed, 1250 s
   PASS  gatesim      24 of 24 items passed, 3246 s
   OPEN  rtl          3 of 6 items passed, 6188 s
   PASS  placement    4 of 4 items passed, 6668 s
   PASS  grid         7 of 7 items passed, 7738 s
   OPEN  drc          3 of 25 items passed, 7778 s
   PASS  mutants      2 of 2 items passed, 8047 s
   OPEN  lvs          6 of 7 items passed, 8077 s
   PASS  parasitics   3 of 3 items passed, 8915 s
   OPEN  electrical   7 of 13 items passed, 8919 s
   OPEN  slack        24 of 36 items passed, 8928 s
   PASS  corners      11 of 11 items passed, 8928 s
   PASS  power        4 of 4 items passed, 9335 s
   PASS  exceptions   3 of 3 items passed, 13382 s
   PASS  constrained  19 of 19 items passed, 13385 s
   OPEN  clocks       11 of 16 items passed, 13386 s
   PASS  sdc          23 of 23 items passed, 13387 s
   OPEN  ir           0 of 2 items passed, 14372 s
   PASS  macros       11 of 11 items passed, 14530 s
   OPEN  routing      4 of 41 items passed, 18410 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared

The figures of the checks that r13 also judged are the same as r13's, since the
database, GDS and netlist are the same: size 146,610 cells; slack at SS -1,454 ps setup
(18,642 of 76,042 endpoints), -359 ps hold; electrical 33,530 pins over 90 ps at SS;
clocks port register skew 179 ps at SS; drc 22 rules beyond stock blocks (M4.S.2 2,087
the largest) and 130,775 markers in stock rules; lvs 3,298 shorts; ir 13.3% on VDD and 17.2% on VSS at 110.0 mW. The rtl
check gave the same ``points.txt`` as r13, line for line, and counts 15,597 of 36,001
registers whose next states differ (940 that differ and 14,657 that it could not pair).
The checks that r13 did not reach:

- mutants: pass, 28 of 30 and 19 of 20 in control, the three survivors of
  doc/verification.rst (``dd_sched.sv`` lines 587, 596 and 637). Its note says that
  survivors were not tried for equivalence, because the kernel stopped the proof's
  Yosys when memory ran out at about 00:22 (see below).
- routing: open. 89,463 markers of the router's checker in 36 rules (Lef58EolKeepOut M2
  14,625, Short M3 13,346, Short M2 9,843, Lef58EolKeepOut M4 9,608 the largest), and
  25,941 shorts in the trace of wires, vias and pins; no signal net of 230,250 is open,
  and none lies outside the die or above M7. The check read the die in three passes of
  nine strips (tile sizes 17, 21 and 13), from 00:59 to 05:06.
- goals: pass (the sustained slot, 438 cycles against 450). levels: not applicable,
  no macro is a hardened block. faults: not applicable, none is listed. record: not
  applicable in a run that writes the file (``--record``).

Run time and memory
~~~~~~~~~~~~~~~~~~~

With four jobs the checks up to power ended within 2 h 36 min (9,335 s), against 5 h
for fewer checks with two jobs in r13. The signoff process itself held 19 to 20.7 GB
from the first hour on. At about 00:20 the machine ran out of memory: a scratch
synthesis beside the run (set to be the kernel's first choice) was stopped first, and
then the Yosys of the mutants' equivalence proof (13.4 GB). The mutants check still
passed, with the note above. At 03:50 it ran out again, while the CI run of this record's
commit ran beside it: the kernel stopped the scratch rtl proof of the next section and,
then and at about 04:05, two Yosys processes of the CI run's mutants check (5.4 and
12.9 GB), all set to go first; no job of r14 was stopped. The CI run still ended with
exit 0 (3,021 s), its mutants check passing with the note that its survivors were not
tried for equivalence.

r13 read the routing check's strips as taking about 30 minutes each. That was wrong:
a strip takes 3 to 6 minutes (``tile17-1``: 02:33 to 02:36). Each strip runs with all
the run's cores (``openroad -threads 4`` at ``-j 4``, ``-threads 2`` at ``-j 2``), and
the next strip starts only when no other job of the run holds a core, so it waits
behind the rest of the run: r14's second strip was written at 01:02 and started at
02:33, its third written at 02:36 and started at 03:41, after the timing audits.

The rtl proof's misses
----------------------

``points.txt`` of r13 and r14 lists 1,044 RTL registers with no flop of their name
and 1,047 flops with no register name, and most of the names line up in groups: the
RTL's ``u_sched.ref_pending[8]``, ``[12]`` and ``[16]`` (144 bits each) against the
netlist's ``u_sched.ref_pending[0][144]`` to ``[0][575]``; ``u_merge.queue_record[16]``
against ``queue_record[0]`` bits above 123; ``u_sched.read_owner`` and ``u_xbar.select``
likewise. In r11's ``synth.log``, Yosys's ``opt_mem_widen`` (in the generic script's
``memory -nomap``) reports ``Widening base width of memory ref_pending in module
dd_sched ... by factor 4``: the twenty 144-bit words became five 576-bit rows, after
``memory_share`` had merged the write ports, and ``memory_map`` named the flops after
the rows. The proof reads the RTL twice (folders ``read_slang-written`` and
``read_slang-optimised``); against either read, the rows' names did not pair with
the words.

``flow/dumbleyung_dr/synth.tcl`` now runs ``proc``, ``memory_collect`` and
``memory_map`` right after elaboration, before the generic script, so each array
becomes one flop per word. A scratch synthesis with that change
(``/var/cache/dumbleyung_dr/synth_study``, the frozen RTL):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - Flops
     - Yosys time and peak memory
   * - r11 (words widened)
     - 160,379
     - 23,237.2
     - 36,955
     - 690 s, 3.5 GB
   * - one flop per word
     - 159,724
     - 23,065.1
     - 36,936
     - 1,554 s, 6.2 GB

The scheduler is 55,469 cells instead of 56,163. Each of the twenty words of
``ref_pending`` now has 144 flops; the ten even words take the name of their alias
``u_sched.act_pending[l]`` (``assign act_pending[l] = ref_pending[2 * l + ACT]``),
which Yosys's ``opt_clean`` keeps as the wire's name, so ``rename -wire`` names the
flops after it.

``signoff run --only rtl`` on that netlist (a scratch build folder whose
``final.odb`` is the floorplan's database):

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 2455 s
   fail outputs: 1 of 164 outputs differ from the RTL: apb_prdata[23]
   fail registers: 36931 of 36966 registers' next states differ from the RTL
   note: 16 registers of the RTL have no partner: u_binner.fill_addr[5], ... and 11 more
   note: 2 registers of the final netlist have no partner: u_merge.phase[2], u_merge.phase[3]

The registers without a partner fall from 1,044 and 1,047 to 16 and 2, and the macro
inputs now pass (128 of 1,348 differed). The registers' next states nearly all differ
here; the floorplan's scan flops have their SE and SI pins open until the chains are
stitched after global placement, and the stitched netlist below passes, so the open
pins are the likely cause. The same check on the
scratch global placement's netlist (chains stitched, SE on ``scan_en``), which the
kernel stopped once at 03:50 when memory ran out beside the whole run and the CI run,
passed on its second try (04:20 to 05:09):

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 2945 s
   fail pending/*: nothing fails under the pending row dumbleyung_dr:rtl: remove the row
   note: compared only with scan_en = 0
   note: not a full proof: 10 of 112188 compare points rest on 20000 random cycles
         (u_binner.fill_header[125], u_binner.fill_header[126], u_binner.fill_header[127] and 7 more)

Every item of the proof passes, outputs, registers and macro inputs included; the one
failure is that the pending row has nothing left to excuse on this netlist. The row stays,
since the routed layout is still r11's, whose netlist fails.

On the floorplan's netlist the one output that differed, ``apb_prdata[23]``, followed from a merged register,
by reading the RTL rather than by a proof: only the ID register (0x0DD00001) sets bits
23 and 27 of the read data, since the bin maps use bits 4i to 4i+2 and the counters
bits 15 to 0, so ``u_apb.hold_rdata[23]`` and ``[27]`` load the same value. The
netlist has a flop for ``hold_rdata[27]`` and none for ``[23]``; on the global
placement's netlist the proof pairs them. The proof lists
``u_apb.hold_rdata[23]`` as an RTL register without a partner.

The layout of r11 and the global-routed database of r13 keep the widened words; no
stage from synthesis on has been run with the change in the flow.

Not run
-------

- The flow with the new synthesis, beyond the scratch floorplan and global placement
  above; so no whole run has judged its layout.
- Detailed routing of r13's database: the router needs about 35 GB, and the whole run
  held about 20 GB for most of the session.
- The own checks (``make checks``): the database is r11's, whose figures stand in the
  record of r11.
