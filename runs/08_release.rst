==============================================================
08 Top gate-level simulation, hand-off set and release build
==============================================================

Run 07 left the top at SIGNOFF OPEN with gate-level simulation open, and
the hand-off set of the sign-off build had not been built. This record
covers the cause and the fix of the simulation failures, the sign-off runs
of both levels on the unchanged layouts of runs G and 07, the hand-off set
and its check, and the release build from a clean checkout.

8.1 Cause of the gate-level failures
====================================

The top's gate-level runs simulate the top's netlist (synthesized and
final) with the partitions in RTL, from three random start states and one
of all ones. Two failures stood in run 07 (7.6):

.. code-block:: text

   [0] %Error: ddm_stage.sv:120: Assertion failed in
   ddm_top_tb.dut.u_u_rx0.u_stage.g_bank[1]: staging bank 1 read and
   written in one cycle
   [333834000] %Error: ddm_rx_ctrl.sv:212: Assertion failed in
   ddm_top_tb.dut.u_u_rx0.u_ctrl: third start while two cells are held

The first fires at time 0 in every run from the all-ones start and from
one seed on each netlist (seed 2 on the final, seed 3 on the synthesized
one), before the top's reset
synchronizers reset the partitions, as the result banks' check had done
before commit cc20a91. The second fired only on the final netlist, in
``core_reset`` from seeds 1 and 3. The bench was built again from the
commit of run 07 with a trace of ``u_rx0.u_ctrl`` added (a copy outside
the repository), and it reproduced the stop. Every start from 333.67 us on
came while ``scan_en`` was 1, with the partition's ``rst_n`` toggling
every cycle:

.. code-block:: text

   [333714000] u_u_rx0.u_ctrl rst_n 0
   [333714000] u_u_rx0.u_ctrl go bank=1 slot=1 running=0 queued=0 cell_last=0 scan_en=1
   [333724000] u_u_rx0.u_ctrl rst_n 1
   ...
   [333814000] u_u_rx0.u_ctrl go bank=1 slot=3 running=0 queued=0 cell_last=0 scan_en=1
   [333824000] u_u_rx0.u_ctrl go bank=0 slot=2 running=1 queued=0 cell_last=0 scan_en=1
   [333834000] %Error: ddm_rx_ctrl.sv:212: Assertion failed ...

The test's mode change shifts every chain of the final netlist for 300
cycles with random data. The top's reset synchronizer and partition reset
tree (four registers) are in the chains, so the partition, which has no
chains in its RTL, takes random resets and random starts. The synthesized
netlist has no chains yet, which is why only the final netlist failed. In
run 07's notes the stop was placed before the shift, because the bench's
note of the shift is printed at its end (336.26 us).

8.2 Fix
=======

Commit 4076825, with 14757af after it, gives ``ddm_rx`` a register
``checks_armed``, which the checks of ``ddm_stage``, ``ddm_factor_store``,
``ddm_result`` and ``ddm_rx_ctrl`` read. It is cleared while ``scan_en``
is 1 and set by a reset of at least 8 cycles: a shift can leave at most the
four registers of the synchronizer and the reset tree low, and the minimum
core reset is 64 cycles (specification 5.3). The checks read it inside the
assertion, which synthesis ignores, so every synthesized structure and
source line stays as it was. Both synthesized netlists are byte-identical
to the sign-off build's (SHA-1 a6cb53c for ``ddm_rx``, 85456ef for
``ddm_top``), and the layouts of runs G and 07 stand. Moving the checks
under ``ifndef SYNTHESIS`` had changed the partition's netlist (f8e45d7,
32e27f4 and 291c6c0 for the ``ddm_stage``, ``ddm_factor_store`` and
``ddm_rx_ctrl`` changes alone), because a process that synthesis no longer
read renumbered the cells after it.

The first form held the arming registers under ``ifndef SYNTHESIS``, and
sign-off's ``design`` check failed it:

.. code-block:: text

   fail rtl/tool_switches: 1 places where one tool reads other code than
   another, assertions aside: rtl/ddm_rx.sv:275 `ifndef SYNTHESIS

In commit 14757af the registers are plain RTL, read by both tools;
synthesis removes them, since nothing that it keeps reads them. The
four-state reset script reads the RTL with ``--ignore-assertions`` since
commit a57f4ab, because read_slang refuses the reference across a kept
module boundary outside an ignored assertion.

Each of the four checks was seen to fire after arming on a broken copy of
the RTL (partition bench, ``+test=cells +case=workload``): a staging bank
read forced on every write (``ddm_stage.sv:120`` at 2.806 us), and the
other three checks' conditions forced false (``ddm_factor_store.sv:62`` at
8 ns, ``ddm_result.sv:154`` at 3.403 us, ``ddm_rx_ctrl.sv:212`` at
3.277 us). The unbroken copy passes, also ``+test=resets`` from a random
start.

8.3 Sign-off runs on the layouts of runs G and 07
=================================================

``signoff run`` at commit 14757af, on the layouts of runs G and 07, with
the partition's run first, because the top's ``levels`` check needs a
whole partition run on the same GDS and RTL:

.. code-block:: text

   SIGNOFF PASS ddm_rx: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 1365 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=27611 die_area_um2=1.2615e+05 cell_area_um2=4656.1
   power_mw=419.63 setup_slack_ns=0.005536 hold_slack_ns=0.009446
   SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Every figure equals run 07's and run G's. The pending row
``ddm_top:gatesim`` went with commit 4076825, after a ``--only
bench,gatesim`` run had reported that nothing failed under it.

8.4 Hand-off set
================

``make handoff-check`` on the same build (commit 14757af) built both sets
(``HANDOFF PASS``: 9 files for ``ddm_rx``, 13 for ``ddm_top``) and failed
its check:

.. code-block:: text

   shift slow
     setup                     235.10 ps, sign-off    238.35 ps  DIFFER
     setup into partitions    4472.36 ps, sign-off   4475.61 ps  DIFFER
     setup from partitions    4449.90 ps, sign-off   4446.65 ps  DIFFER
   HANDOFF CHECK FAIL (tolerance 3.0 ps)

The worst shift path at the slow corner runs from the input ``rst_core_n``
to ``u_core_reset_ring/meta``, a port budget counted from a reference
register. The SDC had been written with the three corners loaded, so one
register served all corners, where sign-off picks one at each corner.
Commit 05b4c01 writes the SDC in a session of its own for each mode and
corner (``LEVEL_MODE_CORNER.sdc``), and the check reads the one of its
corner. All 36 figures (setup, hold and the worst paths into and out of
the partitions, two modes, three corners) then agreed with sign-off's
within 0.01 ps, and the tolerance was lowered from 3 to 0.5 ps, which
leaves room for rounding only:

.. code-block:: text

   func slow
     setup                       5.54 ps, sign-off      5.54 ps  ok
     hold                       10.99 ps, sign-off     10.99 ps  ok
     setup into partitions     150.82 ps, sign-off    150.82 ps  ok
     setup from partitions      42.47 ps, sign-off     42.48 ps  ok
     hold into partitions       47.63 ps, sign-off     47.63 ps  ok
     hold from partitions       54.70 ps, sign-off     54.70 ps  ok
   HANDOFF CHECK PASS (tolerance 0.5 ps)

The sets hold 13 files (``ddm_rx``) and 17 files (``ddm_top``, with the
partition's LEF and three Liberty views). The views carry a
``max_transition`` of 320 ps on every input (the limit of the cells that
each input drives), a ``max_capacitance`` on every output of 165.9 to
367.7 fF at the top and 91.9 to 184.2 fF at the partition, and the mean
register clock latency as a note: 441.2, 340.8 and 284.0 ps for
``clk_core`` at the top (slow, typical, fast), and 192.5, 149.5 and
125.8 ps at the partition.

8.5 Release runs on the sign-off build
======================================

``signoff run --release`` at both levels, at commit 05b4c01, on the same
layouts (the partition's run first), each with an output folder of its
own. Both reports hold ``"release": true``:

.. code-block:: text

   signoff run signoff/ddm_rx.toml --release -j 7    21:00 to 21:07
   SIGNOFF PASS ddm_rx: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   signoff run signoff/ddm_top.toml --release -j 7   21:07 to 21:52
   SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The figures equal those of 8.3. Both runs passed with the project's two
rows (``correlation_cap`` and ``margins``) still in ``signoff/pending``;
these name no check of the sign-off command, and they stay open as the
project's own misses.

8.6 Release build from a clean checkout
=======================================

The release build is a fresh clone of commit 14757af with an empty build
folder, run with ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=8`` and
then ``make handoff-check THREADS=8 CPUS=0-7``. The clone was brought to
commit 05b4c01 while its top was in detailed routing; the commits between
change only the hand-off scripts, which no stage of the flow reads, so its
sign-off runs, own checks and hand-off set are those of 05b4c01. It ran
from 19:28 to 23:10: synthesis, the partition to GDS by 20:04, the top to
GDS by 21:48, sign-off and the own checks until 23:01, the hand-off set
and its check until 23:10.

The build repeats the sign-off build. The routed DEF of each level is
byte-identical to that of runs G and 07 (SHA-1 ce776dc for ``ddm_rx``,
cea6228 for ``ddm_top``), as are the partition's database (6e37d40), its
views and every figure below. The top's database differs in its bytes from
the clock-tree stage on: that stage's detailed placement reported
``Mirrored 15656 instances`` against 15,655 in run 07, yet its timing
report, its global route and the routed DEF came out the same. The lines
below are the build's own, with the level or a figure of the same report
added in parentheses where the line leaves it out.

.. code-block:: text

   SIGNOFF PASS ddm_rx: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   FLAT func slow setup 0.9 ps, TNS 0.0 ps, hold 12.3 ps
   FLAT func fast setup 132.7 ps, TNS 0.0 ps, hold 9.4 ps
   FLAT shift slow setup 225.4 ps, TNS 0.0 ps, hold 14.5 ps
   FLAT shift fast setup 458.7 ps, TNS 0.0 ps, hold 10.5 ps
   FLAT PASS
   SCAN PASS (ddm_rx; ddm_top, 40 chains)
   LATENCY PASS
   RESET PASS (RTL; routed netlists)
   PASS ddm_rx: SLVT 19 of 30500 cells, 0.06% (at most 35.0%)
   PASS ddm_top: SLVT 1631 of 33524 cells, 4.87% (at most 35.0%)
   FAIL capacitance: 59.1% of nets within 10% (at least 90%)     ddm_rx
   PASS slack: global-route WNS better than extracted by 3.7 ps
   FAIL capacitance: 49.6% of nets within 10% (at least 90%)     ddm_top
   PASS slack: global-route WNS better than extracted by -3.4 ps
   FAIL ddm_rx margins (placement setup p99 141.3 ps against 45)
   FAIL ddm_top margins (setup p99 placement 212.8, clock tree 67.2,
                         global route 24.4 ps against 45, 30, 20)
   ddm_rx final: PASS, 0 failed       (scripts/check_floorplan.py)
   ddm_top final: PASS, 0 failed
   make: *** [Makefile:324: signoff] Error 1
   HANDOFF PASS (13 files for ddm_rx, 17 for ddm_top)
   HANDOFF CHECK PASS (tolerance 0.5 ps), 36 figures within 0.01 ps

``make signoff`` ends in an error because the two own checks of the
project's pending list fail, as on the sign-off build: the capacitance
correlation and the stage margins. Everything else passes. ``--release``
was run on the sign-off build (8.5), not again on this one, whose layouts
are the same.

8.7 State after this record
===========================

Both levels are signed off (SIGNOFF PASS, also with ``--release``), and
release 1.0 is made from commit 05b4c01 on the layouts of runs G and 07.
The project's own misses stand in ``signoff/pending``: the capacitance
correlation (59.1% and 49.6% against 90%, three estimates tried,
specification 8.3) and the stage margins (no endpoint over a margin fails
at sign-off; no margin was changed). A clean-clone ``.ci/run`` of commit
05b4c01 passed 12 of 12 in 19 minutes.
