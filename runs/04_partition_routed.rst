==============================================
04 Partition through routing, GDS and sign-off
==============================================

The partition was taken from its placement through the clock tree, global
and detailed routing, fill and GDS (``make rx-final``), and ``signoff run
signoff/ddm_rx.toml`` was run in full on each result. Four runs decided
something. Each is named by the commit whose flow built it.

4.1 Runs
========

The table below gives each run's sign-off figures. Slack is the worst over
both modes and all three corners, as ``signoff`` reports it.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow at
     - Setup (ps)
     - Hold (ps)
     - IR drop VDD
     - Failed checks
   * - A
     - 79d72a6
     - +40.7
     - +2.9
     - 2.18%
     - structure, ir, record
   * - B
     - 14100b1
     - +57.4
     - +3.9
     - 0.69%
     - coverage (one exclusion matched nothing)
   * - C
     - 5b73010
     - +39.5
     - +5.9
     - --
     - electrical, coverage
   * - D
     - e0fbcf0
     - +41.7
     - +6.3
     - 0.69%
     - none: SIGNOFF PASS

4.2 Run A: two drivers on the scan outputs, IR drop at the memories
====================================================================

The structure check found four nets with drivers that can fight:

.. code-block:: text

   fail drivers: 4 nets with drivers that can fight ...: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

Synthesis had buffered the tied-low scan outputs. The stitch script removed
a tie cell only when it drove the port directly, so each port kept its old
buffer and tie on a net that ``write_verilog`` named after the port. The
script now removes a dead driver and walks back through its inputs.

The IR check failed at the west memory column:

.. code-block:: text

   fail drop/VDD: 2.1773 % (at most 1), 15.2 mV at u_factor_store/g_store[2].u_sram/u_ram (8.395, 39.408)

The current map showed 2.3 mA of one memory entering through a single
M6-to-M5 via stack 2 um from the landing point. Each cut above M4 counts
11.8 ohm at sign-off, so the vias rather than the metal set the drop. The
grid now has M5 straps every 2.16 um (from 5.40), M6 every 2.70 um (from
5.40), and a macro grid of M5 straps every 1.08 um over each memory with its
own M4-M5 and M5-M6 vias. The feed points were written again for the denser
M6 (440 points). The cells' own drop was 0.7% before the change.

The ``record`` check asked for a row in ``runs/signoff.csv``. Later runs
use ``--record``.

4.3 Run B: the grid and the stitch fixed
========================================

Every check but coverage passed. The partition was fed at the landing
points of the top's M7 straps. The same database was also fed over all its
M6 pins (``signoff/ddm_rx_ir_default.toml``, ``--only ir``), as review
finding R9 asks.

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
   * - M7 landing points (judged)
     - 0.69%
     - 0.63%
   * - every M6 pin
     - 0.48%
     - 0.47%

Counting the drop along M6 between the landings adds 0.21 percentage points
on VDD. Run D gave the same figures.

Other figures of run B: 30,220 placed cells, 55.0% utilization, 0.15% SLVT
(46 cells), 117,703 um of signal wire with none above M6, no router
violation, 50.8 mW at the workload (38.8 mW of it the memories' stated
power), clock skew 31.5 ps, port skew 16.2 ps, clock slew 55.0 ps, DRC
and LVS clean (22,015 markers of rules that stock blocks break too, which
the check leaves out).

4.4 Run C: the clock pin and a slew at the fast corner
======================================================

The top's detailed router found no access point on the partition's clock
pin (``DRT-0073``). The pin was 0.048 by 0.5 um, and the partition view
blocks every layer up to M6 behind the edge, so the pin lay 0.5 um deep in
the blockage. Moving the partitions did not help, and the error followed the
instance name when two partitions swapped places, because the router reports
only the first of each class of instances. The pin now has the size of the
other pins (0.024 by 0.084 um).

The rebuilt partition failed the slew limit at the fast corner:

.. code-block:: text

   fail slew/func/FF: 2 pins over; worst g_lane[0].u_lane/u_rows_iq/_670_/A 0.3211 ns (at most 0.32)

Repair after global routing now keeps a 10% margin on slew and
capacitance.

4.5 Run D: signed off
=====================

With the slew margin, ``signoff run signoff/ddm_rx.toml --record`` ended in
SIGNOFF PASS (27 checks passed, the rest not applicable). Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   figures: synth_cells=29083 die_area_um2=12249 core_area_um2=11775 cell_area_um2=3958.8
   wire_length_um=1.173e+05 power_mw=50.828 period_ns=0.909 setup_slack_ns=0.041666
   hold_slack_ns=0.006261 timed_endpoints=8652 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ddm_rx: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Other figures of run D: 30,212 placed cells (24,346 logic cells and 1,909
registers in synthesis), 55.0% utilization, 117,300 um of signal wire with
none above M6, clock latency 211 ps at the slow corner, clock skew 27.3 ps,
port skew 15.5 ps, clock slew 57.0 ps, 100% of lines and branches covered,
30 of 30 mutants and 19 of 20 in control caught. The partition was again
fed both ways (R9):

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
   * - M7 landing points (judged)
     - 0.69%
     - 0.63%
   * - every M6 pin
     - 0.48%
     - 0.47%

The scan shift simulation (``scripts/scan_shift.sh ddm_rx``) flushed all
four chains of the routed netlists of runs B and D (477, 477, 477 and 478
flip-flops), with no wrong bit.

4.6 What did not work
=====================

A hold repair on the extracted routed database, as a stage of its own
between detailed routing and fill, was tried twice. The incremental global
route first stopped on congestion, and with congestion allowed, the
incremental detailed route stopped on a net that the repair had not touched:

.. code-block:: text

   Error: checkConnectivity break, net reg_addr[4]

The stage was removed. Hold is repaired with its margin at the clock tree
and at global route only.

4.7 Not checked
===============

The memories' timing views are typical only, so every path through them is
an estimate. Their power is the stated ``macro_mw``, so power and IR drop
are estimates too. The fast and slow corners share one set of RC rules.
