============================================================
13 Port budget reference and the top's clock-tree margin
============================================================

Build H (record 12) left two timing figures worse than release 1.1: flat
timing missed in ``func`` at the slow corner, and the top needed 117.5 ps
of setup margin at placement against the 111.8 ps that the pending list
gave. This record gives the cause of each, the fix, and build I, which
lays both levels out again with them.

13.1 Flat timing against the top's sign-off
===========================================

The SDCs took the port budgets' reference register from
``at_mean_arrival``, which ranks every register that the session has
loaded. The top's sign-off reads the partitions as macros, which the
helper leaves out, so the reference is the top's register nearest the
mean over the top's 4,508 core registers (``u_framer/bank_energy[0][27]``
at SS, 465.9 ps in the flow's extraction). The flat session also loads
the eight partitions' 15,272 registers and took
``u_rx3/u_result/wdata_q[10]``, 20.5 ps later, so every port path of the
flat run lost 20.5 ps.

``flow/sdc/port_reference.tcl`` now gives every top and partition SDC its
reference register. With one corner and any partition read as a macro it
is ``at_mean_arrival``'s, and a flat session ranks the same way with the
registers inside the partition instances left out. The flat script writes
its constraints and compares every port delay's reference register with
the top sign-off's ``effective.sdc`` of the same mode and corner. In
``shift`` the SDC's ``scan_en`` case stops every clock gate in OpenSTA
while the reference is chosen, so the flat session holds the gates' test
enables at 0 during the read, as the hand-off session already did. On
build H's layout (``scripts/flat_timing.sh``, cores 8 to 11):

.. code-block:: text

   SDC of 99c65de:  FLAT func slow setup -14.9 ps, TNS -193.7 ps, hold 20.2 ps, untimed endpoints 0,
                    reference mismatches 1180 of 1220
     reference: set_input_delay -max cube_data[0] counts from clk_core at
       u_rx3/u_result/wdata_q[10]$_DFF_P_/CLK, sign-off from clk_core at u_framer/bank_energy[0][27]$_DFFE_PP_/CLK
   SDC of df1de14:  FLAT func slow setup 5.6 ps, TNS 0.0 ps, hold 20.2 ps, untimed endpoints 0, reference mismatches 0 of 1220
                    FLAT func fast setup 134.5 ps, TNS 0.0 ps, hold 4.5 ps, untimed endpoints 0, reference mismatches 0 of 1220
                    FLAT shift slow setup 181.6 ps, TNS 0.0 ps, hold 20.2 ps, untimed endpoints 0, reference mismatches 0 of 1220
                    FLAT shift fast setup 458.0 ps, TNS 0.0 ps, hold 4.5 ps, untimed endpoints 0, reference mismatches 0 of 1220
                    FLAT PASS

The 40 matches on the old SDC are the ring ports, whose registers all
stand in the top. Before the gates' enables were held, the flat ``shift``
session took ``u_sequencer/slot_range[1][13]`` at SS, a register chosen
among the ungated ones only, and the check reported the core ports'
delays as mismatches.

13.2 The flow's reference register
==================================

Two further differences came from the flow's sessions. They read the SDC
as the stage loaded, before any parasitics were set, so the register was
chosen on latencies without wires. With the slow and the fast corner
loaded, ``at_mean_arrival`` also takes one register for both. On build
H's routed top, a session that reads the SDC before the SPEF takes
``u_cube_fanout/smp_data[1]``, whose extracted latency (midway between
early and late) is 468.4 ps at SS and 300.8 ps at FF against sign-off's
465.9 and 295.6 ps. The ECO's hold repair therefore read the cube
inputs about 5 ps better than sign-off, as release 1.1 had shown.

Every built stage and the timing views now read the SDC once their
parasitics are set, and set them again after it. With two corners,
``port_reference.tcl`` takes the slow corner's register and moves every
-min port delay by the fast corner's difference between its own register
and that one. Both -min checks take the reference's early arrival. On
build H's routed top with the SPEF read first, every port's setup at SS
and hold at FF in a two-corner session equals that of a one-corner
session to 1e-5 ps:

.. code-block:: text

   port_reference: clk_core from u_framer/bank_energy[0][27]$_DFFE_PP_/CLK, -min inputs -1.73,
     -min outputs +1.73 (fast corner: u_cube_port/skid_data[0][77]$_DFFE_PP_/CLK)
   SLACK fast x to rec_data[0] setup 392.472198 hold 60.731224      (fast corner alone)
   SLACK two fast to rec_data[0] setup 394.819641 hold 60.731224    (both corners)

Sign-off is unchanged: ``signoff run --only sdc,slack,constrained,exceptions,clocks``
on build H's layout with the new SDCs gives the same figures at both
levels (``ddm_rx`` setup +8.9, hold +12.1 ps; ``ddm_top`` +5.6 and
+4.5 ps), 5 of 5 passed each.

13.3 The top's placement margin
===============================

``scripts/margin_parts.py --stage place`` on build H splits the
placement optimism. Its 20 worst critical endpoints are the phase
accumulator's ``total[0][*]`` registers, reached from
``u_framer/frame_end`` through the accumulator's clear and enable tree:

.. code-block:: text

   # endpoint total clock wires netlist stage_slack extracted_slack (ps)
   u_phase_acc/total[0][397]$_SDFFCE_PP0P_/D 118.5 70.1 118.5 -70.1 145.2 26.7
   u_phase_acc/total[0][88]$_SDFFCE_PN0P_/D  118.0 69.2 118.4 -69.6 141.4 23.5
   u_rec_port/output_beat[111]$_DFFE_PP_/D  100.6 46.5 38.9 15.2 108.8 8.2

The wire part is the placement estimate: ``u_framer/_1556_`` (INVx1)
drives 7.4 fF there and 14.1 fF extracted, and the buffer tree's nets
after it lose 11 to 16 ps each. The clock part is the derate on the
unshared tree of the framer's spine tap and the accumulator's clock gate.
The cube inputs, which the README named as the limit, have about 236 ps of
placement slack and are not critical there. The same endpoint reads
145.2 ps at placement, 82.6 ps after the tree, 54.5 ps at global route and
26.7 ps extracted: it stayed above the tree stage's 60 ps margin, so no
stage repaired it while it lost 56 ps after the tree.

The top's clock-tree setup margin is raised from 60 to 95 ps, the figure
that release 1.1's top needed at that stage (94.9 ps). Timed on build H's
slacks, 658 endpoints then fall under the tree stage's margin against 286,
the accumulator's among them.

13.4 Build I
============

Build I is ``make signoff CPUS=0-7 THREADS=8 SIGNOFF_ARGS=--record`` of
commit 0176b6f in a fresh clone whose build folder was seeded from build
H's. make compares input content, so both levels kept build H's
synthesized netlists (the RTL is unchanged) and ran again from the
floorplan (2026-12-25 21:38 to 2026-12-26 01:27). The own checks ran on
cores 8 to 14 beside the sign-off runs, on the same build.

The flow's stages, top first:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``ddm_top``
     - ``ddm_rx``
   * - placement (ideal clocks)
     - +80.1 ps
     - --
   * - clock tree, after repair and mirroring
     - -0.6 ps
     - --
   * - global route, before and after repair
     - -14.3 ps, +1.4 ps, 0 overflow
     - --
   * - detailed route
     - 0 violations
     - 0 violations
   * - ECO before and after, setup SS / hold FF
     - -1.0 / +4.8 ps, +4.9 / +10.5 ps
     - +28.3 / +2.3 ps, +26.0 / +8.9 ps
   * - final, extracted, setup / hold
     - +3.4 / +10.5 ps
     - +26.1 / +9.0 ps

The flow's extracted top now agrees with sign-off: hold at FF reads
10.45 ps in the flow and 10.45 ps at sign-off, where build H read 8.8 and
4.5 ps. Sign-off:

.. code-block:: text

   SIGNOFF PASS ddm_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS 0.003368 ns (at least 0), cube_data[62] to u_cube_port/pin_data[62]$_DFF_P_/D
   slack hold/func/FF 0.010453 ns (at least 0), u_phase_acc/result[1][222]$_SDFFCE_PN0P_/QN
     to u_cube_port/skid_data[0][173]$_DFFE_PP_/SI
   clocks port_skew/func/SS/clk_core 0.040069 ns (at most 0.04545), u_cube_port/pin_data[9]$_DFF_P_/CLK

``record`` is not applicable in a run with ``--record``, which wrote the
run's figures to ``runs/signoff.csv``. Flat timing on the same build:

.. code-block:: text

   FLAT func slow setup 3.4 ps, TNS 0.0 ps, hold 13.1 ps, untimed endpoints 0, reference mismatches 0 of 1220
   FLAT func fast setup 127.2 ps, TNS 0.0 ps, hold 4.2 ps, untimed endpoints 0, reference mismatches 0 of 1220
   FLAT shift slow setup 171.2 ps, TNS 0.0 ps, hold 13.1 ps, untimed endpoints 0, reference mismatches 0 of 1220
   FLAT shift fast setup 445.1 ps, TNS 0.0 ps, hold 4.2 ps, untimed endpoints 0, reference mismatches 0 of 1220
   FLAT PASS

The top's stage margins (``scripts/margins.py``):

.. code-block:: text

   Setup, slow corner, func
     stage         endpoints  stage  extr.  median     all   worst critical      p99   worst  margin   over failing verdict
     placement         10648      0      0    33.9   206.5   494.6      586   102.7   121.2      80   2020       0    FAIL
     clock tree        10648      0      0     3.7    90.3   116.0     1391    78.8   107.8      95     87       0    PASS
     global route      10648      0      0     1.0    41.3    71.3     1049    47.5    48.9      50     15       0    PASS
   Hold, fast corner, func
     clock tree        10644      0      0     0.0    17.4    90.6    10111    12.5    71.6      15    146       0    PASS
     global route      10644      0      0    -0.2    12.7    59.6    10092    12.5    21.3      10    212       0    FAIL

The placement figure is back under build F's 111.8 ps and the clock tree's
under 94.9 ps. ``margin_parts.py --stage place`` on build I gives a new
placement tail, the framer's beat registers
(``u_framer/beat_data[157]``: 121.2 ps, of which 60.4 ps clock, 71.9 ps
wires and -11.2 ps netlist), and the phase accumulator's ``total[0][*]``
are no longer in it. The global-route hold margin now misses: 167 of the
212 endpoints whose optimism exceeds 10 ps are in the phase accumulator,
163 of them scan-in pins, at 10 to 21 ps. That tail was not analysed
further. Every endpoint keeps positive hold at sign-off.

The other own checks pass on build I: scan shift at both levels, decision
latency (7 cycles), four-state reset on the RTL and the routed netlists,
SLVT share (0.06% and 5.03%) and the floorplan checks. The capacitance
correlation misses as before (75.0% and 60.6%). ``make handoff-check``
passes, with its 36 figures equal to sign-off's within 0.01 ps:

.. code-block:: text

     hold                       10.45 ps, sign-off     10.45 ps  ok
   HANDOFF CHECK PASS (tolerance 0.5 ps)

13.5 What stays open
====================

* The top's placement setup margin (102.7 ps against 80 ps) and its new
  global-route hold margin (12.5 ps against 10 ps), both in
  ``signoff/pending``.
* The partition's flow sessions now take the same reference rule; its
  layout changed with them (setup +26.1 ps, hold +8.9 ps, against build
  H's +8.9 and +12.1 ps).
* ``signoff run --release`` was not run on build I, and commit 0176b6f
  was not rebuilt from an empty build folder.
