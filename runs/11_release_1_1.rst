============================================================
11 Slew after routing and the release 1.1 build
============================================================

Record 10 ended with build E (commit ad098eb, the top's tree as it stands)
passing the top's ``slack``, ``clocks`` and ``corners`` checks and missing
``electrical``: 18 to 56 phase-accumulator pins over the 320 ps slew
limit. This record gives the cause, the ECO stage's slew repair on the
extracted parasitics, and build F, which takes that change through
``make signoff``.

Every run below is at 8 threads, pinned to cores 0 to 7.

11.1 Cause of build E's slew miss
=================================

Build E's ECO log lists the same pins before its repair as sign-off does
after it, and its ``repair_design`` reports only two:

.. code-block:: text

   before fast: setup WNS 141.3 ps, hold WNS 2.3 ps
   u_phase_acc/_17969_/C                 320.00  350.21  -30.21 (VIOLATED)
   ...
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 2 slew violations.

``repair_design`` times wires on its own estimate, which in the ECO
session is a wire-load model, so it does not see the extracted slews that
the session reports. The global-route stage, which repairs slew with a 20%
margin on its gcell estimate, saw no load of the top over the limit.
Reading build E's global-route and final databases in OpenROAD (scripts in
a scratch folder, not kept) shows why for the worst net,
``u_phase_acc/net3686``: a BUFx10 that drives 71 OR3 inputs in a patch of
32 x 11 um.

.. list-table::
   :header-rows: 1

   * - ``u_phase_acc/net3686``
     - Global route (gcell estimate)
     - Routed (flow's extraction)
   * - Wire capacitance
     - 20.5 fF
     - 23.0 fF
   * - Pin capacitance, SS / FF
     - 28.7-37.8 / 36.4-45.9 fF
     - the same
   * - Driver output slew, SS / FF
     - 66.1 / 19.7 ps
     - 38.7 / 13.8 ps
   * - Delay of the OR3 at ``_17969_``, SS / FF
     - 122.6 / 109.9 ps
     - 178.4 / 170.9 ps
   * - Worst load slew, FF
     - under 320 ps (no load of the top over the limit)
     - 355.1 ps

The estimate has the capacitance about right; what it lacks is the
resistance: the routed net's 262 resistor segments add up to 9.0 kOhm
(summed from ``final.spef``), the pin access on M1 and M2 and a via stack
at each of 71 pins. The fast corner reads worst because the kit's FF views
give the inputs about a quarter more capacitance. The other nets over the
limit at sign-off are scan-enable nets of BUFx24 drivers with 52 to 66 SE
pins across the phase accumulator.

The ECO stage also routes every net again, and that alone changes slews.
Timing build E's detailed-route database with the ECO's ``before``
extraction and its final database with the final extraction, over the 254
nets whose worst load is above 200 ps in both, the worst load moved by a
factor of 0.81 to 1.19 (median 1.00, 99th percentile 1.14). Scan-enable
net ``net5608`` went from 302.1 to 332.9 ps, so a repair judged before the
reroute needs that much margin.

11.2 Slew repair in the top's ECO
=================================

Commits 105461d and aa8be58 add ``flow/scripts/slew_split.tcl``, which
the top's ECO stage runs on its extracted parasitics ahead of
``repair_design`` (specification 8.4). A net counts when a load is over
1/1.19 of its limit at either corner (268.8 ps); its driver gets a twin
on the same inputs that takes the half of the loads farther from it, so
no path gets a stage longer. Registers, clock gates, partitions, ports,
clock nets and nets of one load are left alone. The first commit used a
5% margin and picked three nets on build E's route; its build was stopped
in the ECO stage once the reroute's spread above was measured, since
``net5608`` would have been missed. The partition's ECO is unchanged, so
its databases stay build E's (11.3).

On build F's detailed route, which is build E's, the stage picks nine
nets:

.. code-block:: text

   ECO: 9 nets with loads over 84% of the slew limit
   slew_split: net4185 (BUFx6f_ASAP7_75t_L, 3 loads) -> slew_split_0 takes 1 loads at (246.3, 5.0) um
   slew_split: net4763 (1 loads, BUFx3_ASAP7_75t_L) left alone
   slew_split: net5557 (BUFx24_ASAP7_75t_L, 53 loads) -> slew_split_1 takes 26 loads at (169.3, 127.7) um
   slew_split: net5577 (BUFx24_ASAP7_75t_L, 52 loads) -> slew_split_2 takes 26 loads at (239.9, 108.1) um
   slew_split: net5578 (BUFx24_ASAP7_75t_L, 54 loads) -> slew_split_3 takes 27 loads at (259.7, 118.5) um
   slew_split: net5608 (BUFx24_ASAP7_75t_L, 66 loads) -> slew_split_4 takes 33 loads at (253.6, 141.4) um
   slew_split: net5610 (BUFx24_ASAP7_75t_L, 60 loads) -> slew_split_5 takes 30 loads at (245.0, 132.6) um
   slew_split: u_cube_port/net5256 (1 loads, BUFx3_ASAP7_75t_L) left alone
   slew_split: u_phase_acc/net3686 (BUFx10_ASAP7_75t_L, 71 loads) -> slew_split_6 takes 36 loads at (324.3, 136.7) um

The two one-load nets were at 272.5 and 278.4 ps before build E's ECO and
267.1 and 278.2 ps after it.

11.3 Build F: commit aa8be58
============================

Build F is ``make signoff CPUS=0-7 THREADS=8`` in a fresh clone of commit
aa8be58, from 21:25 to 23:50 on 2026-12-24. Its build folder was seeded
with build E's, whose inputs the commit changes only in the ECO stage;
make reran both levels' ECO stages (the script's text changed) and the
top's stages after it. The partition's ECO gave a database byte-identical
to build E's (SHA-1 1ecbf6d), as it did for the 5% version before it, so
the ECO stage repeats exactly at 8 threads, and the partition's routed
DEF (8a2017b) and views are build E's, which are build A's and R1's. The
locked limits lay beside the clone, so ``lock`` ran at both levels.

.. code-block:: text

   ECO: 94 cells and 194 nets changed, 34717 nets kept      (7 twins, 87 hold buffers)
   after slow: setup WNS 9.7 ps, hold WNS 29.4 ps
   after fast: setup WNS 143.8 ps, hold WNS 7.6 ps          (no load over the slew limit)
   VT swap after: 0 cells swapped, 0 undone for hold; setup 9.7 ps (slow), hold 7.6 ps (fast)

   SIGNOFF PASS ddm_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT func slow setup 9.4 ps, TNS 0.0 ps, hold 28.2 ps
   FLAT func fast setup 132.0 ps, TNS 0.0 ps, hold 10.6 ps
   FLAT shift slow setup 207.2 ps, TNS 0.0 ps, hold 28.5 ps
   FLAT shift fast setup 439.0 ps, TNS 0.0 ps, hold 10.9 ps
   FLAT PASS
   SCAN PASS (ddm_rx; ddm_top, 40 chains)
   LATENCY PASS
   RESET PASS (RTL; routed netlists)
   PASS ddm_rx: SLVT 18 of 30510 cells, 0.06% (at most 35.0%)
   PASS ddm_top: SLVT 1319 of 33576 cells, 3.93% (at most 35.0%)
   FAIL capacitance: 74.0% of nets within 10% (at least 90%)     ddm_rx
   PASS slack: global-route WNS better than extracted by 9.8 ps (at most 20 ps)
   FAIL capacitance: 61.5% of nets within 10% (at least 90%)     ddm_top
   PASS slack: global-route WNS better than extracted by 9.3 ps (at most 50 ps)
   PASS ddm_rx margins
   FAIL ddm_top margins
   ddm_rx final: PASS, 0 failed       (scripts/check_floorplan.py)
   ddm_top final: PASS, 0 failed

``make signoff`` exits with an error because of the two listed misses,
the capacitance correlation and the top's margins (11.5); every other
check passes. The top's sign-off figures against release 1.0's (run 07)
and build E's:

.. list-table::
   :header-rows: 1

   * - ``ddm_top``
     - Release 1.0 (run 07)
     - Build E (ad098eb)
     - Build F (aa8be58)
   * - Setup, SS (sign-off)
     - +5.5 ps
     - +13.7 ps
     - +9.7 ps (``u_selector/best[14]`` to ``best[6]``)
   * - Hold, FF (sign-off)
     - +9.4 ps
     - +5.5 ps (``cube_range[9]``)
     - +2.0 ps (``cube_range[5]`` to ``u_cube_port/pin_range[5]``)
   * - Flat ``func`` setup, slow corner
     - +0.9 ps
     - not run
     - +9.4 ps
   * - Worst slew, FF
     - within 320 ps
     - 355.1 ps (56 pins over)
     - 307.2 ps (``slew_split_5/A``)
   * - Port skew, SS / TT / FF
     - 41.9 ps (worst corner)
     - passes
     - 36.2 / 37.0 / 37.8 ps
   * - Mean ``clk_core`` register latency, SS / TT / FF
     - 449.2 / 346.4 / 288.0 ps
     - --
     - 451.8 / 346.9 / 287.2 ps
   * - Clock skew; clock pin slew (limit 60 ps)
     - 67.2 ps; within the limit
     - --
     - 67.5 ps; 45.2 ps (sign-off's ``clock_slew_ps``)
   * - IR drop, VDD / VSS
     - 1.09% / 0.87%
     - --
     - 1.55% / 1.48% (limit 2%)
   * - Power (typical corner, workload)
     - 419.6 mW
     - --
     - 420.0 mW
   * - Placed cells, SLVT share
     - 33,524, 4.87%
     - --
     - 33,576, 3.93%

The top's setup at sign-off and flat is better than release 1.0's, so the
rebuild gives none of it away; the final stage's VT swap had nothing to
swap (the ECO ended at +9.7 ps). Hold at the fast corner is thinner:
+2.0 ps on a cube input, where release 1.0 had +9.4 ps. The flow reads
the same path at +7.6 ps, and the whole difference is the port budget's
reference register. The input delays count from the register nearest the
mean clock arrival (``at_mean_arrival`` in the SDC). The flow's sessions
load the slow and fast corners together, and there the reference is
``u_cube_fanout/smp_data[117]``, clocked at 272.3 ps at the fast corner
(early); sign-off loads one corner at a time and at the fast corner takes
``u_selector/input_energy[116]``, clocked at 266.7 ps. The data arrival
(73.4 ps after the reference) and the capture clock (324.5 ps) agree
within 0.1 ps. So every hold repair of the flow reads the cube inputs
5.6 ps better than sign-off at the fast corner (build F's final database,
``report_checks -through cube_range[5]`` in a two-corner session against
sign-off's ``timing/func/FF/hold.rpt``). The same mechanism can explain
build D's cube-input setup (flow +2.5 ps, sign-off -11.5 ps) and why its
VT swap found no path to swap; that was not measured.
The twin ``slew_split_5`` moves the worst slew to its own input, 307.2 ps
at FF, since the scan-enable net upstream of it now drives one more
BUFx24 input (the twin stands at the far half's centre). IR drop is 1.55% (VDD) and 1.48% (VSS), as in builds B and D of
record 10, against release 1.0's 1.09% and 0.87%; the grid and its feed
points are release 1.0's, and the cause of the rise was not looked into.

The correlation check finds 4,533 top nets over 20 um, six of them
without a global-route figure; it names five, all nets of the twins, which
are made after global route and so have none. It counts such nets against
its figure, as misses (0.13% of the nets).

The routed top of build F (``make runs/ddm_top_final.png`` in its clone,
kept also as ``11_ddm_top_final_F.png``):

.. image:: 11_ddm_top_final_F.png

11.4 Hand-off set and release runs
==================================

``make handoff`` (cores 8 to 14, 7 threads, while the sign-off of 11.3
ran) wrote both sets under ``build/handoff`` (``HANDOFF PASS``: 13 files
for ``ddm_rx``, 17 for ``ddm_top``), and ``make handoff-check CPUS=0-7
THREADS=8`` after the sign-off wrote them again and timed the top's set in
``sta``, one session a mode and corner, against build F's sign-off report:

.. code-block:: text

   func slow
     setup                       9.75 ps, sign-off      9.75 ps  ok
     hold                       24.04 ps, sign-off     24.04 ps  ok
   func fast
     setup                     146.42 ps, sign-off    146.42 ps  ok
     hold                        2.01 ps, sign-off      2.01 ps  ok
   shift typical
     setup from partitions    4570.70 ps, sign-off   4570.69 ps  ok
   ...
   HANDOFF CHECK PASS (tolerance 0.5 ps)

All 36 figures (worst setup and hold, and the worst paths into and out of
the partitions, for two modes and three corners) agree within 0.01 ps.
The top's views give every input 320 ps and the outputs 164.3 to
368.4 fF, and the partition's outputs 91.9 to 184.2 fF, as in release
1.0's views.

``signoff run signoff/LEVEL.toml --release -j 7 --out
/var/cache/ddm-f-rel/LEVEL`` then ran on build F at both levels, on cores
8 to 14: the partition from 23:22 to 23:30, the top from 23:30 to 00:20.
The verdicts, and the top's ``drc`` line:

.. code-block:: text

   SIGNOFF PASS ddm_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3039 s
           note: the deck ran on 265 of the die's 1323 windows; --seed draws others
           note: 322475 markers lie in 18 rules that stock blocks break too, and are not judged
   SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass the release bars with nothing open. The release runs'
figures equal those of 11.3 (top setup +9.7 ps, hold +2.0 ps; partition
+8.9 and +12.1 ps). Release 1.1 is therefore declared on commit aa8be58.

11.5 What stays open
====================

Release 1.1 is commit aa8be58, on build F. Two own checks still miss and
stand in ``signoff/pending``:

* ``correlation_cap``: 74.0% (``ddm_rx``) and 61.5% (``ddm_top``) of nets
  over 20 um within 10% of OpenRCX, against 90%, after four estimates
  (specification 8.3). The top's figure counts the twins' nets, which
  have no global-route figure, as misses.
* ``margins``: the top's critical endpoints need 111.8 and 94.9 ps of
  setup margin at placement and clock tree, against 80 and 60 ps:

.. code-block:: text

   Setup, slow corner, func
     stage         endpoints  stage  extr.  median     all   worst critical      p99   worst  margin   over failing verdict
                               only   only             p99                    crit.   crit.
     placement         10648      0      0    28.8   196.7   489.8      596   111.8   138.2      80   1834       0    FAIL
     clock tree        10648      0      0     1.9    93.0   147.1     1024    94.9    98.8      60    613       0    FAIL
     global route      10648      0      0     1.3    68.3   114.7     1154    47.7    51.1      50    205       0    PASS
   Hold, fast corner, func
     clock tree        10644      0      0    -0.0    15.7    97.4    10069    13.4    58.7      15    127       0    PASS
     global route      10644      0      0    -0.3     6.9    18.4    10008     6.5    18.4      10     26       0    PASS

Against build B (record 10, 10.4) global-route setup and tree-stage hold
now hold, and placement and clock-tree setup need more: the tree stage's
groups and lines differ between the two builds, and the cube inputs' hold
buffers still come after the stages that they cost. The partition
passes.

Weaknesses that no check of the specification fails on: the top's hold at
the fast corner (+2.0 ps at sign-off; the flow's two-corner sessions take
another port reference register than sign-off and read the cube inputs
5.6 ps better, 11.3), the partition's ECO without the slew
repair (three loads at 321 ps before its reroute), the top's one-load nets
that the repair leaves alone (272.5 and 278.4 ps before the ECO), the IR
drop's rise since release 1.0, and the surplus hold buffers on the cube
inputs (record 10, 10.6). None of them was worked on in this record.
