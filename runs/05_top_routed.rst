=====================================
05 Top through routing and sign-off
=====================================

The top was taken from synthesis through floorplan, placement, clock tree,
global and detailed routing, fill and GDS (``make top-final``), with the
views of the signed-off partition (run D of runs/04_partition_routed.rst).
This is the first full pass at the top, and it does not close timing.

5.1 Fixes on the way
====================

Four faults stopped or spoiled the first attempts.

* The partitions' Liberty views carry no slew limit on their pins, so
  repair did not see a 400 um wire from an east scan pin to a west
  partition (1,086 ps of slew at the pin, placed WNS -118.6 ps). Both top
  SDCs now set the cells' 320 ps limit on the whole design, and placed WNS
  came to +45.1 ps.
* In ``func`` the scan ports had half the period outside. A chain from a
  west partition crosses the die to its east pin after the partition's
  clock-to-output, which missed by 131.8 ps after the tree. Scan data is
  not captured in ``func``, so the core chains' ports now keep 100 ps
  outside in that mode (``signoff/ddm_top.toml`` and the SDC).
* The router found no access point on the partitions' clock pins
  (runs/04_partition_routed.rst, run C). The pin was made as small as the
  others, and the spine's M5 straps end 2 um short of the partitions.
* Hold repair after global routing met leaf clock buffers with up to
  441 ps of delay at the fast corner under global-route parasitics, against
  35 ps in the tree's own estimate:

  .. code-block:: text

     22   16.6   42.0  441.1  729.4 ^ clkbuf_leaf_165_clk_core_regs/Y (BUFx16f_ASAP7_75t_L)

  It ran for 15 minutes without finishing an iteration. The top's hold is
  now repaired after the clock tree only. The cause of the global-route
  figure was not found.

5.2 Clock tree and timing
=========================

The top's tree reaches its registers between 200 and 520 ps, against a
mean of about 370 ps at the slow corner. The gated branches of the
accumulator come early and the cube port's registers late. Every port is
budgeted from the mean arrival, so the cube port's input registers needed
long hold buffer chains (5,998 hold buffers after the tree), and those
chains then took the 292 ps left inside for setup:

.. code-block:: text

   505.9  505.9   clock network delay (propagated)
   590.0 1095.9 v input external delay
   ...                hold10772/Y ... hold8728/Y (11 buffers)
          1380.2 v u_cube_port/pin_data[213]$_DFF_P_/D
   439.3 1348.3   clock network delay (propagated)
                -76.4   slack (VIOLATED)

Each partition's clock pin joins the tree at the ungated buffer whose
arrival is nearest the top's mean latency less the partition's own
(166.6 ps in the flow's extraction), with 1 ps per micron against distance.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Note
   * - placement
     - +45.1
     - 0
     - ideal clocks
   * - clock tree
     - -68.4
     - -5,403
     - after 5,998 hold buffers
   * - global route
     - -76.4
     - -16,661
     - after setup repair; no overflow
   * - detailed route
     - --
     - --
     - no violation after 64 iterations
   * - extracted (flow)
     - -21.8
     - -72.1
     - ``report_final.tcl``, hold -36.1 ps
   * - sign-off
     - -92.4
     - --
     - hold -81.7 ps at the fast corner

5.3 Sign-off
============

``signoff run signoff/ddm_top.toml --record`` ran on the routed top of
commit e0fbcf0's flow (with the partition views of run D). It passed lock,
size, structure, design, equiv, bench, placement, grid, parasitics,
corners, coverage, macros, power, routing, exceptions, constrained, sdc,
lvs and rtl. It failed the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -92.4 ps (func, SS, 628 endpoints); hold -81.7 ps (FF, 403
       endpoints), worst ``scan_in[34]`` to a record port flip-flop
   * - electrical
     - 29 pins over 320 ps of slew, worst 683 ps at
       ``u_cube_fanout/smp_data[43]``
   * - clocks
     - port registers up to 180.6 ps from the mean arrival (286 of 517 over
       45.5 ps); one clock pin at 217 ps of slew (TT)
   * - ir
     - 16.5% on VDD and 20.4% on VSS at ``u_selector`` in the spine centre
   * - gatesim
     - every run, from the first random start: the partition's assertion
       "third start while two cells are held" fires before the top's reset
       synchronizers have reset the partitions
   * - crossings
     - no ``[[crossing]]`` entries yet; added after this run, and
       ``--only crossings`` then passed 8 of 8

DRC passed with no marker outside the rules that stock blocks break
(194,233 such markers, not judged), and so did mutants (29 of 30, 17 of 20),
levels (the partition's run D passed on the same GDS) and the throughput
goal. The run's last lines:

.. code-block:: text

   figures: bench_cell_cycles=8192 bench_lanes=2 synth_cells=27611 die_area_um2=1.2615e+05
   core_area_um2=1.2452e+05 cell_area_um2=4950.5 wire_length_um=4.4858e+05 power_mw=416.17
   period_ns=0.909 setup_slack_ns=-0.092366 hold_slack_ns=-0.081688 timed_endpoints=21296
   exceptions=14 excepted_endpoints=508 max_delays_ns=0.909 lane_cycles_per_cell=16384
   SIGNOFF FAIL ddm_top (not signed off): 23 passed; failed: gatesim, crossings, ir, slack, clocks, electrical

Both levels together count 219,970 cells (``all_levels_cells``), against
the 241,000 of the estimate. The top's clock skew is 238.9 ps and its mean
latency 389.7 ps at the slow corner.

5.4 Project checks on the routed layouts
========================================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_vt_share.py``
     - SLVT 0.15% (``ddm_rx``, 44 of 30,212) and 8.08% (``ddm_top``, 2,853
       of 35,322): pass
   * - ``scripts/flat_timing.sh``
     - fail: func slow setup -91.2 ps, hold -36.9 ps; func fast setup
       +97.8 ps, hold -80.0 ps; shift slow hold -37.6 ps; shift fast hold
       -80.0 ps
   * - ``scripts/correlation.py``
     - capacitance within 10% on 27.1% (``ddm_rx``) and 40.9%
       (``ddm_top``) of nets over 20 um: fail. WNS gap -24.7 ps and
       +15.9 ps against a 20 ps margin: pass. At the top 72 endpoints that
       met the margin fail extracted: fail
   * - ``scripts/check_floorplan.py --stage final``
     - ``ddm_top`` pass; ``ddm_rx`` fail, 14 cells other than hold buffers
       in the result memories' pin channels
   * - ``scripts/scan_shift.sh ddm_top``
     - pass: the trace through the routed top and partition netlists found
       all 40 chains with the lengths of the flow's reports (32 of 477 or
       478 through partitions, 7 of 644, one of 290 on ``clk_ring``), and
       the Verilator run flushed 0011 through every chain with no wrong bit
       (review finding R10)

5.5 Not checked
===============

The scan shift of the routed top ran in Verilator, which has two states, so
an unknown value would not show there. The cause of
the top's IR drop, the global-route clock figure of 5.1 and the 72 endpoints
of the correlation check were not examined.
