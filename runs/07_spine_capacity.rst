================================================
07 Spine capacity, split clock leaves and the ECO
================================================

Run 06B left the top 200.5 ps short of setup at the flow's extraction, and
the partition failed sign-off's slew and clock-slew checks by small
margins. This record covers the cause found for the top's setup, the
trial run that tested the fix at global routing (07X), the partition
builds F and G, and the top build 07 on run G's views.

7.1 Cause of the top's setup miss
=================================

Run 06B's worst path ran from ``u_rx7/reg_rdata[4]`` to
``u_regs/access_rdata[4]`` with 550 ps in four buffers on long wires. Its
repair buffers stood in the channels below the spine (at (243, 61) and
(124, 47) um), although both ends of the path lie in the spine. The stage
reports show where the slack went:

.. code-block:: text

   stage                       setup WNS (ps)
   3_place                         +43.2
   4_cts                           -40.4
   5_1_grt before repair          -587.4
   5_1_grt                        -146.9
   final (flow extraction)        -200.5

Before repair at global routing, a 63 um net from ``u_framer/_2954_`` at
(193.4, 119.9) to ``u_phase_acc/_18631_`` at (241.7, 104.8) carried 78.3 fF
(about 450 um of wire) and a slew of 987 ps. Routed wire against
half-perimeter over the top's nets longer than 20 um gave a median of 1.04,
but 1.45 at the 90th and 2.57 at the 99th percentile.

The top's horizontal routes had only the spine and the two 5 um strips: the
partitions' LEF view blocked M1 to M6 over their whole area, M7 runs
vertically, and M8 and M9 carry power. In the placed top, 1,365 nets span
the vertical cut at the die's centre (x = 241 um), against about 1,280
horizontal tracks in the 30 um spine after the global-route reductions
(specification 6.2). The global route reported no overflow because it had
detoured the excess. Its layer usage shows the imbalance:

.. code-block:: text

   run 06B, final congestion report
   M2   653983   160683   24.57%
   M4   805951   207022   25.69%
   M6   507107   117982   23.27%
   M7   488976     2607    0.53%

The partition, for its part, put almost nothing on M6 (173 of 172,029
track units in run E's global route).

7.2 Changes
===========

Commit 9278347 holds the following changes.

* The partition routes signals on M2 to M5 and its clock tree on M4 and
  M5. Its LEF view blocks M1 to M5 over the whole area and gives M6 only as
  the supply straps, which are pins (``flow/scripts/abstract.tcl``; the
  stage stops if any signal wire lies above M5).
* The top splits leaf clock nets whose register clock pins exceed 55 ps of
  slew at the slow corner (specification 7.3).
* Each partition memory gets its own clock buffer, a sibling of the
  nearest ungated leaf buffer, in place of a connection to that leaf's net.
* The final stage builds on the post-route ECO stage, whose database is now
  written before the extraction that drops the router's patches.
* The memory pin channels are hard blockages during each legalization of
  ``clear_pin_channels``, with the hold buffers in them locked.

7.3 Trial run 07X
=================

Run 07X is a top build to global routing with run E's partition views, its
LEF changed by hand to leave M6 free as above, on the flow of commit
3d386c7 with the memory-clock and pin-channel changes (which do not act at
the top). It judged the layer change before any partition was rebuilt.

.. code-block:: text

   stage                       06B (ps)    07X (ps)
   4_cts                        -40.4       -24.9
   5_1_grt before repair       -587.4       -37.7
   5_1_grt                     -146.9       -12.6

   07X, final congestion report
   M2   654086   148130   22.65%
   M4   805951   189209   23.48%
   M6   954479   118345   12.40%
   M7  2048431    22392    1.09%

The worst paths at global routing were then the cube inputs, with up to
ten hold buffers each for the zero minimum input delay at the fast corner
(slack -12.6 ps, 38.5 ps of hold slack at the fast corner).

On 07X's clock tree, 15 register clock pins of the cube port had 100 to
150 ps of slew at the typical corner in the placement estimate. Their leaf
driver stood in the channel at (125, 196) um, 110 um from its nine
registers in the north strip, where legalization had moved it from a point
over the partition. The leaf split of 7.2, tried on that tree, split two
nets and left the worst register clock pin at 48.4 ps at the slow corner.

7.4 Partition builds F and G
============================

Run F (flow of commit 9278347 without the layer change, ECO database
written after the extraction) passed sign-off's clocks and electrical
checks, so the memory buffers and the ECO's slew repair cured both. It
failed routing, DRC and LVS: 7,926 M2 minimum-area markers, 1,103 M3
corner-spacing markers and 3 wires missing from the GDS. The ECO stage had
written its database after ``extract_parasitics``, which drops the router's
patches; the stage now writes it first.

Run G is the partition build of commit 9278347. The ECO stage changed 47
cells and 94 nets, kept 30,846 nets on their guides, and routed with no
violation.

.. code-block:: text

   stage                       setup WNS (ps)   hold WNS (ps)
   4_cts                           +14.7
   5_1_grt before repair           +15.9
   5_1_grt                         +20.0
   5_3_eco before (extracted)      +18.7            +5.6 (fast)
   5_3_eco after (extracted)       +16.3           +10.2 (fast)

   signoff run signoff/ddm_rx.toml (run G)
   SIGNOFF FAIL ddm_rx (not signed off): 26 passed; failed: clocks,
   electrical, record
   fail pending/*: nothing fails under the pending row ddm_rx:electrical
   fail pending/*: nothing fails under the pending row ddm_rx:clocks
   fail setup_slack_ns: 0.014229, recorded as 0.041666 (within 0.0182)
   figures: setup_slack_ns=0.014229 hold_slack_ns=0.011675
   cell_area_um2=3990.6 power_mw=51.192

The three failures are records, not misses: the two pending rows and the
figure record were removed and updated in commit a792026. Setup is 24 ps
below run E's (+38.2 ps); the worst path runs from ``rst_n`` to a clock
gate's enable, whose budget counts from the port.

The project's checks on run G:

.. code-block:: text

   check_floorplan --stage final     PASS, 0 failed (every pin channel:
                                     hold buffers only)
   scan_shift ddm_rx                 PASS
   decision_latency                  PASS
   reset_4state (RTL)                PASS
   correlation --level ddm_rx        FAIL: capacitance 59.1% of nets within
                                     10% (at least 90%); WNS gap 3.7 ps,
                                     0 endpoints that met 20 ps fail
   margins --level ddm_rx            FAIL: placement setup p99 141.3 ps
                                     against 45 (680 endpoints over, none
                                     failing); clock tree 27.2 against 30
                                     and global route 16.6 against 20 pass

7.5 Top build 07
================

Run 07 is the top built from commit a67420e (flow of 9278347 with the
final stage's swaps) on run G's views. The leaf split of 7.2 split two nets
in the tree stage, whose hold repair added 4,206 hold buffers (4,342 in run
06B). The global route had no overflow.

.. code-block:: text

   stage                       setup WNS (ps)   hold WNS (ps)
   3_4_place_resized               +45.3
   4_cts                            -9.6
   5_1_grt before repair           -20.9
   5_1_grt                          -3.3
   5_2_route (extracted)           -17.8            +7.9 (fast)
   5_3_eco after (extracted)       -19.7           +11.4 (fast)
   final, after the swaps           +0.1           +11.4 (fast)

   final congestion report
   M2   639573   145407   22.74%
   M4   791473   189022   23.88%
   M6   952226   121388   12.75%
   M7  2048431    22490    1.10%

On the routed database before the ECO, a sign-off run of slack,
electrical, clocks, IR, routing and LVS (``--only``, its own output folder)
found setup -17.8 ps at 30 endpoints, all on the synchronous reset from
``u_core_reset/rst_sync_n`` into the phase accumulator's totals, and one
pin at 321.5 ps of slew (``u_rx2/reg_wdata[12]``); clocks, IR, routing and
LVS passed. The ECO stage resized 38 cells on the reset path and added 38
hold buffers; it estimated setup at 0 ps, but after its reroute the same
endpoint read -19.7 ps, with ``u_phase_acc/place3719`` (a buffer of 57
loads) swapped from ``BUFx5_ASAP7_75t_SL`` to ``BUFx6f_ASAP7_75t_L`` and
slower by 12 ps. The final stage's swaps (``flow/scripts/vt_swap.tcl``)
then moved 90 cells on the 32 failing paths to SLVT, with none undone for
hold:

.. code-block:: text

   VT swap before: setup -19.7 ps (slow), hold 11.4 ps (fast)
   VT swap round 1: 32 paths, 90 cells swapped, setup 0.1 ps
   VT swap after: 90 cells swapped, 0 undone for hold; setup 0.1 ps (slow),
   hold 11.4 ps (fast)

The partition's final stage swapped nothing, and its database was
byte-identical to run G's (SHA-1 6e37d40), so its views and the top's
earlier stages stood. Its sign-off was run again on the new GDS stream:

.. code-block:: text

   SIGNOFF PASS ddm_rx: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

7.6 Top sign-off and the project's checks
=========================================

The project's checks on run 07 (with partition run G):

.. code-block:: text

   check_floorplan --level ddm_top --stage final   PASS, 0 failed (40 chains)
   check_vt_share                  PASS: ddm_rx 0.06%, ddm_top 4.87% SLVT
   reset_4state --netlist          RESET PASS (no control output unknown)
   scan_shift ddm_top (Verilator)  SHIFT PASS, SCAN PASS
   flat_timing                     FLAT PASS
     func slow setup 0.9 ps, hold 12.3 ps; func fast hold 9.4 ps
     shift slow hold 14.5 ps; shift fast hold 10.5 ps
   correlation --level ddm_top     FAIL: capacitance 49.6% of 4,474 nets
                                   within 10% (median +3.6%, mean +9.7%);
                                   WNS gap -3.4 ps, 0 of 10,510 endpoints
                                   that met 20 ps fail extracted
   margins --level ddm_top         FAIL: setup p99 placement 212.8 ps
                                   (margin 45), clock tree 67.2 (30),
                                   global route 24.4 (20); hold p99 clock
                                   tree 16.7 (15), global route 12.6 (10);
                                   no endpoint over a margin fails

The first sign-off run of the top on run 07 (commit cc20a91) failed slack,
electrical, clocks and IR only on their stale pending rows ("nothing fails
under the pending row"), failed ``levels`` because the partition's GDS had
been streamed again during the run, and failed ``record`` on the old
figures. Gate-level simulation stayed open: every run stopped on a
partition check that fires before reset.

.. code-block:: text

   OPEN  gatesim  0 of 24 items passed
   fail synth/test=workload: fails from seed3, ones: %Error:
   ddm_stage.sv:120: Assertion failed in
   ddm_top_tb.dut.u_u_rx5.u_stage.g_bank[1]: staging bank 1 read and
   written in one cycle

The same fix as the result banks' check (commit cc20a91) was tried on the
``ddm_stage`` and ``ddm_factor_store`` checks, with each check moved under
``ifndef SYNTHESIS`` at the end of its module and its old lines kept as
comments. The synthesized partition netlist changed (SHA-1 32e27f4 with the
``ddm_factor_store`` change alone, against a6cb53c), which would have
rebuilt both levels, so neither change was made. Two runs on the final
netlist (``core_reset`` with seeds 1 and 3) also stopped, at 333.8 us in
seed 3, on the partition's third-start check in ``u_rx0``, which counts
only after a reset; its cause has not been found. The RTL bench runs the
same test without that failure.

A second full run, with the pending list and ``runs/signoff.csv`` brought
up to date, passed slack, electrical, clocks, IR, DRC, LVS, routing,
mutants and levels, but found the top's synthesized netlist missing: a
``make handoff`` started during the first run had begun the top's
synthesis again (its signature still held RTL from the rejected check
moves) and was stopped after it had cleared the results folder. The
netlist was synthesized again (SHA-1 85456ef, as before), and that run's
``power_mw`` (419.6 mW, each partition counted at its own run's 51.2 mW)
replaced the first run's 10.1 mW, which had been read while the
partition's own run was being redone. The last run is given in 7.7.

7.7 Last sign-off run of the top
================================

``signoff run signoff/ddm_top.toml`` at commit 4e834c7 with the record of
this section's parent commit, on run 07 and run G. Every check up to the
layout decks passed: lock, size, structure, crossings, equiv, design,
placement, bench, grid, electrical, parasitics, slack, corners, coverage,
macros, power, constrained, clocks, exceptions, sdc, mutants, LVS, RTL, IR,
routing, DRC, levels, goals and record. Gate-level simulation stays open
(7.6).

.. code-block:: text

   figures: synth_cells=27611 die_area_um2=1.2615e+05 cell_area_um2=4656.1
   wire_length_um=4.1361e+05 power_mw=419.63 period_ns=0.909
   setup_slack_ns=0.005536 hold_slack_ns=0.009446 timed_endpoints=21296
   SIGNOFF OPEN ddm_top (not signed off): 29 passed; open: gatesim; not
   applicable: frozen, antenna, rebuilt, faults
