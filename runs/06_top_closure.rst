========================================
06 Top clock structure, grid and closure
========================================

The top failed slack, clocks, electrical, IR and gatesim in run 05. This
record covers the causes found in that run's data, the designed clock
structure and grid that replaced the stock tree and the first grid, the
first judged top run with them (06A), and the sign-off build (06B).

6.1 Causes found in run 05
==========================

**IR drop.** The signoff run's voltage file of run 05 gives the drop by
cell row. Every row of the spine dropped to about 0.665 V (5%), and the
rows within 2 um of the partitions to 0.585 V (16.5%):

.. code-block:: text

   row y (um)   cells   worst (V)   mean (V)
   115.83         529    0.6703      0.6729
   116.37        3601    0.5846      0.6593
   117.45        6949    0.6341      0.6546
   117.99        7162    0.6651      0.6707

The spine's M5 straps stopped 2 um short of the partitions, so the rails of
the seven rows in that band reached M5 only in the channels, 120 um apart.
The rest of the spine lost its 5% in the M8 and M9 mesh (1.6 um straps at a
20 um pitch, 5 ohm per square for each rail) between single-point bumps.

**The 441 ps leaf clock buffer.** The figure was the delay of the wire into
the buffer, which an output pin's line includes. The stock tree had put a
tree-level net from a spine buffer at (264, 117) to eleven leaf buffers near
y = 3, and a fresh global route made it 469.7 um (stored: 246 um):

.. code-block:: text

   11  112.3   16.2   25.1  305.5 ^ clkbuf_4_10__f_clk_core_regs/Y (BUFx24_ASAP7_75t_L)
              1353.6  449.3  754.8 ^ clkbuf_leaf_165_clk_core_regs/A
   22   16.9   46.3   51.1  805.9 ^ clkbuf_leaf_165_clk_core_regs/Y

The per-layer RC and its corners were checked and were not the cause
(``report_layer_rc`` gives the same values at both corners).

**Clock spread.** The stock tree with ``-balance_levels`` reached the
top's registers between 200 and 520 ps, and the port budgets count from the
mean arrival, so the cube port's registers needed up to eleven hold buffers
each.

**Unextracted final report.** ``report_final.tcl`` wrote the SPEF but did
not read it back, so its figures and the partition latency that the top was
balanced against (166.8 ps) carried no wire parasitics. The mean latency
from the partition's clock pin is 184.1 ps extracted.

6.2 Changes
===========

The clock structure of specification 7.3 (``flow/scripts/clock_top.tcl``)
and the grid of 6.3 (``flow/scripts/pdn_top.tcl``) were reviewed before
their first judged run (doc/design_review.rst, section 2). The wire
estimate now comes from the OpenRCX rules (specification 8.3).

6.3 Run 06A: first judged top run
=================================

Flow at commit f331e8a, with the partition views of run D, from floorplan
to detailed route at 8 threads, then ``signoff run signoff/ddm_top.toml
--only ir,clocks,slack,electrical``. The tree stage set the delay lines in
three passes (first and last pass shown, slow corner, placement
parasitics):

.. code-block:: text

   Pass 1: target 488.6 ps, stage delay 32.0 ps, partition latency 166.8 ps
     clk_gate_1          1413 sinks  mean  488.6  from  478.5 to  500.6 ps
     clk_spine_1          808 sinks  mean  380.3  from  373.1 to  385.7 ps  108.3 ps short  +3 stages
     clk_north_3          179 sinks  mean  403.1  from  399.1 to  411.9 ps   85.4 ps short  +2 stages
   ...
     clk_gate_1         slow  486.3 ps  fast  274.4 ps at the clock pins, 0 line stages
     clk_spine_1        slow  483.4 ps  fast  264.0 ps at the clock pins, 4 line stages
     clk_north_3        slow  479.3 ps  fast  275.9 ps at the clock pins, 3 line stages

The following table compares the run with run 05.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06A
   * - register clock arrival, slow, after the tree
     - 200 to 520 ps
     - 479 to 498 ps (group means), 30 ps within a group
   * - hold buffers after the tree
     - 5,998
     - 3,865 (1,404 on scan inputs, 266 on cube pin registers)
   * - global-route overflow
     - 0
     - 0
   * - detailed-route violations
     - 0
     - 0 (32.5 min at 8 threads)
   * - port register skew (sign-off)
     - 180.6 ps
     - 29.6 ps (at most 45.5): pass
   * - clock skew and mean latency (sign-off)
     - 238.9 ps, 389.7 ps
     - 50.3 ps, 469.3 ps
   * - clock pin slew at TT (sign-off)
     - 217 ps
     - 80.5 ps at 13 pins in the north channels (at most 60)
   * - setup (sign-off, func SS)
     - -92.4 ps, 628 endpoints
     - -148.5 ps, 220 endpoints, ``u_rx3/chn_valid`` to ``u_framer``
   * - hold (sign-off, FF)
     - -81.7 ps, 403 endpoints
     - -0.05 ps, one scan input
   * - slew over 320 ps (sign-off)
     - 29 pins
     - 13 (SS), 23 (FF), worst ``u_selector/input_energy[192]`` at 737 ps
   * - IR drop (sign-off)
     - 16.5% VDD, 20.4% VSS
     - 1.06% VDD, 1.30% VSS (at most 2%): pass

The remaining setup misses and slew lie on long spine nets of the framer and
selector, which the reroute after the timing round had detoured past their
repair. At global routing WNS went from -619.8 ps before repair to
-239.8 ps after it, and the worst path still had a 711 ps transition at
``u_framer/_1938_/A``. The flow now repairs slew and capacitance once more
after that reroute, builds leaf clusters of 12 within 25 um, and feeds the
clock gate's group from the spine centre (commit 8607c58).

6.4 Run E: the partition on the new estimate
============================================

The partition was rebuilt from synthesis with the assertion change of
commit 81bc69f, the OpenRCX estimate and the flow of commit caf7b4a (leaf
clusters of 12 within 25 um, slew and capacitance repaired with a 20% margin
at global routing), then ``signoff run signoff/ddm_rx.toml``. An earlier
build of the same RTL and estimate with the stock leaf clusters and a 10%
margin had failed electrical (16 pins, up to 330.7 ps at SS), clocks (9
clock pins, up to 97.4 ps at TT) and one gatesim run, in which
``+test=modes`` applied a reset in shift mode, where a netlist's flip-flops
take their scan inputs. The bench's reset monitor now skips edges with
``scan_en`` high.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 22 pins over; worst g_lane[1].u_lane/u_rows_iq/_597_/B 0.3311 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 71.114 ps (at most 60), u_factor_store/reg_rdata[17]$_DFFE_PP_/CLK; 3 of 1909 pins over
   SIGNOFF FAIL ddm_rx (not signed off): 27 passed; failed: clocks, electrical

The following table compares run E with run D, the partition's last pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
     - Run E
   * - setup, hold (sign-off)
     - +41.7 ps, +6.3 ps
     - +38.2 ps, +6.6 ps
   * - slew over 320 ps (SS)
     - 0
     - 22 pins, worst 331.1 ps
   * - clock pins over 60 ps (TT)
     - 0
     - 3, worst 71.1 ps
   * - clock skew, mean latency
     - 27.3 ps, 211 ps
     - 28.4 ps, 213.3 ps
   * - IR drop (fed at the top's M7 landings)
     - 0.69% VDD, 0.63% VSS
     - 0.69% VDD, 0.63% VSS
   * - placed cells, power
     - 30,212, 50.8 mW
     - 30,389, 51.1 mW
   * - bench, coverage, mutants, gatesim
     - pass
     - pass (11 of 11 runs, 30/30 and 19/20 mutants)

The OpenRCX estimate reads a median 2.5% low on the partition (run D's
estimate read 16% high), so repair now leaves the nets that extraction sees
above the estimate just over the limits. The ECO stage of 6.5 repairs slew
on the extracted database, but it does not feed the build yet, so both
misses stand. The partition's own checks on run E are in 6.7.

6.5 Post-route ECO
==================

The ECO of a routed database was tried three ways, each on the partition.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Routing after the repair
     - Result
   * - 1 (run 04)
     - ``detailed_route`` over the old wires
     - an untouched net (``reg_addr[4]``) broken; dropped
   * - 2
     - untouched nets held as fixed special wiring, only the ECO's 3,771
       nets routed (1,944 hold buffers at a 25 ps hold margin)
     - 1,020, 244, 188, 83 and then 71 violations in every later
       iteration, 61 of them M2 shorts against held wiring; killed when
       out of memory at 33 GB after 35 minutes at 2 threads
   * - 3
     - every signal wire routed again on its global-route guides
     - 0 violations after 64 iterations, 33 minutes at 2 threads; 2 slew
       buffers and 16 hold buffers at a 12 ps hold margin

Attempt 3 was run as a scratch script on the partition of the new estimate,
with ``ECO_HOLD_MARGIN = 12``. The tool's lines:

.. code-block:: text

   before slow: setup 23.3 ps, hold 20.8 ps
   before fast: setup 176.5 ps, hold 6.3 ps
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0046] Found 16 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   after slow: setup 24.8 ps, hold 20.8 ps
   after fast: setup 179.3 ps, hold 10.3 ps

``flow/scripts/eco.tcl`` is that sequence as a stage (``5_3_eco.odb``), with
unchanged cells locked during legalization and a list of every changed cell
and net. Rerouting every wire changes the geometry of nets outside the ECO,
so the stage keeps their pins and guides, not their wires. The stage ran on
run E (``make THREADS=2 CPUS=13-14 ECO_SETTINGS=ECO_HOLD_MARGIN=12
build/ddm_rx/5_3_eco.odb``, commit fd71620) in 33 minutes:

.. code-block:: text

   before slow: setup WNS 38.0 ps, hold WNS 21.0 ps
   before fast: setup WNS 188.6 ps, hold WNS 6.6 ps
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   ECO: 25 cells and 49 nets changed, 30806 nets kept
   [INFO DRT-0199]   Number of violations = 0.
   after slow: setup WNS 27.2 ps, hold WNS 22.0 ps
   after fast: setup WNS 177.2 ps, hold WNS 11.5 ps

The flow's extraction listed 39 pins over the 320 ps slew limit before the
ECO (the loads of the two nets repaired) and none after it. It does not cure
the clock pin slew, which the repair does not touch. The stage does not
feed ``final.odb`` yet: the top's views would change with the partition, and
the top would need its whole flow again, and a full reroute of the top takes
about 35 minutes at 8 threads. Neither was run, so its effect at sign-off is
not measured.

6.6 Run 06B: the top on run E's views
=====================================

The top was rebuilt from floorplan with the views of run E and the flow of
commit 3d386c7 (every top stage depending on the partition views), through
detailed routing, fill, GDS and ``report_final.tcl`` (extracted, both
corners). The tree stage balanced its groups to a 471.6 ps target against the
partition's 190.1 ps (slow, placement parasitics) and added 4,342 hold
buffers. The following table gives the stage figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 06A
     - Run 06B
   * - tree (WNS, flow)
     - -6.4 ps
     - -40.4 ps
   * - global route (WNS after repair)
     - -239.8 ps, TNS -30,086 ps
     - -146.9 ps, TNS -1,649.6 ps
   * - detailed route violations
     - 0
     - 0
   * - extracted, ``report_final.tcl``
     - --
     - setup -200.5 ps (``u_rx7`` to ``u_regs/access_rdata[4]``), hold +2.9 ps

The worst extracted path runs from a partition output across the spine to
the register block, another long spine path of the kind that 6.3 describes.
``signoff run signoff/ddm_top.toml`` on this build was started but had not
finished when this record was written, and neither had the top's own checks
(flat timing, scan shift, four-state netlist run, correlation, margins,
floorplan and SLVT share), so no sign-off figure of run 06B is given here.

6.7 Project checks on run E
===========================

The partition's own checks ran on run E.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.sh ddm_rx``
     - pass
   * - ``scripts/decision_latency.sh``, ``scripts/reset_4state.sh`` (RTL)
     - pass
   * - ``scripts/correlation.py --level ddm_rx``
     - capacitance 58.2% of nets within 10%, median -2.5%: fail; WNS gap
       -0.4 ps, no endpoint that met the margin fails extracted: pass
   * - ``scripts/margins.py --level ddm_rx``
     - fail: placement setup 122.3 ps (99th percentile) against 45 ps,
       global route 22.4 ps against 20 ps; clock tree and hold pass
   * - ``scripts/check_floorplan.py --level ddm_rx --stage final``
     - fail: 2, 5 and 11 cells other than hold buffers in three memories'
       pin channels; moving them out and legalizing again put them back

6.8 Not checked
===============

The top's sign-off run and own checks of run 06B, the hand-off views' check
(``make handoff-check``) on the sign-off build, and the ECO stage at the top
were not run to the end. The ECO stage does not feed either level's final
database.
