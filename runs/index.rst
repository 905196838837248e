=========
Run table
=========

Every run that decided something is listed below, newest last. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the uncertainties of the
SDC, in mode ``func``, before the clock tree (ideal clocks). Hold before the
clock tree is listed for completeness only. Overflow and DRC are blank where
the run stopped before global or detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
   * - 01 first synthesis
     - ``ddm_rx``
     - 6eea37e
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 18,861 mapped (estimate)
     - --
   * - 02 first placement
     - ``ddm_rx``
     - c6a0cce
     - detailed placement
     - +125.1
     - 0
     - +19.2
     - --
     - --
     - 28,320
     - 3,796
   * - 02 first placement
     - ``ddm_top``
     - c6a0cce
     - detailed placement
     - +43.2
     - 0
     - +19.3
     - --
     - --
     - 28,374
     - 4,344

   * - 04 partition signed off (run D)
     - ``ddm_rx``
     - e0fbcf0
     - GDS, ``signoff`` PASS
     - +41.7 (extracted, propagated)
     - 0
     - +6.3
     - 0
     - 0
     - 30,212
     - 3,959

   * - 05 top first full pass
     - ``ddm_top``
     - e0fbcf0
     - GDS, ``signoff`` FAIL
     - -92.4 (extracted, propagated)
     - --
     - -81.7
     - 0
     - 0
     - 35,322
     - --
   * - 06A top, designed tree and grid
     - ``ddm_top``
     - f331e8a
     - detailed route, ``signoff --only ir,clocks,slack,electrical``
     - -148.5 (extracted, propagated)
     - --
     - -0.05
     - 0
     - 0
     - --
     - --
   * - 06 E partition on the OpenRCX estimate
     - ``ddm_rx``
     - caf7b4a
     - GDS, ``signoff`` FAIL (clocks, electrical)
     - +38.2 (extracted, propagated)
     - 0
     - +6.6
     - 0
     - 0
     - 30,389
     - 3,980
   * - 06B top on run E's views
     - ``ddm_top``
     - 3d386c7
     - GDS; its sign-off run was stopped unfinished
     - -200.5 (flow extraction)
     - -2,754.3
     - +2.9
     - 0
     - 0
     - --
     - --
   * - 07X top trial, partition M6 left free
     - ``ddm_top``
     - 3d386c7 and a hand-edited LEF
     - global route
     - -12.6 (global route)
     - --
     - --
     - 0
     - --
     - --
     - --
   * - 07 F partition, memory clock buffers and ECO
     - ``ddm_rx``
     - 9278347 less the layer change
     - GDS, ``signoff`` FAIL (routing, DRC, LVS: ECO patches lost)
     - +12.6 (extracted, propagated)
     - 0
     - +10.6
     - 0
     - 0
     - --
     - 3,983
   * - 07 G partition, signals on M2 to M5
     - ``ddm_rx``
     - 9278347
     - GDS, SIGNOFF PASS (at a67420e)
     - +14.2 (extracted, propagated)
     - 0
     - +11.7
     - 0
     - 0
     - 30,500
     - 3,991
   * - 07 top on run G's views (sign-off build)
     - ``ddm_top``
     - a67420e (sign-off at cc20a91)
     - GDS, ``signoff`` with gate-level simulation open
     - +5.5 (extracted, propagated)
     - 0
     - +9.4
     - 0
     - 0
     - 33,524
     - 4,656
   * - 08 sign-off of runs G and 07 with the armed partition checks
     - both
     - 14757af (``--release`` at 05b4c01)
     - SIGNOFF PASS at both levels, ``--release`` too; hand-off check
       within 0.01 ps
     - +14.2 / +5.5 (extracted, propagated)
     - 0
     - +11.7 / +9.4
     - 0
     - 0
     - 30,500 / 33,524
     - 3,991 / 4,656
   * - 08R release build from a clean checkout
     - both
     - 14757af, scripts at 05b4c01
     - ``make signoff`` and ``make handoff-check``: SIGNOFF PASS at both levels, own checks as the sign-off build, hand-off check within 0.01 ps
     - +14.2 / +5.5 (extracted, propagated)
     - 0
     - +11.7 / +9.4
     - 0
     - 0
     - 30,500 / 33,524
     - 3,991 / 4,656
   * - 09 release 1.0 rebuilt
     - both
     - 378e327 (flow of 05b4c01)
     - GDS; routed DEFs byte-identical to runs G and 07
     - as 08R
     - 0
     - as 08R
     - 0
     - 0
     - 30,500 / 33,524
     - 3,991 / 4,656
   * - 09 T1 planned partition latency
     - ``ddm_top``
     - 12d988f
     - global route (trial)
     - -50.0 (global route)
     - --
     - --
     - --
     - --
     - --
     - --
   * - 09 R1 gcell estimate
     - ``ddm_rx``
     - 12d988f (partition stages as ab8de15)
     - SIGNOFF PASS (28 passed)
     - +8.9 (extracted, propagated)
     - 0
     - +12.1
     - 0
     - 0
     - --
     - 3,991
   * - 09 R2 gcell estimate
     - ``ddm_top``
     - ab8de15 on R1's views
     - GDS; partial sign-off FAIL (slack passes; electrical, clocks fail)
     - +4.0 (sign-off ``slack``)
     - 0
     - +6.4
     - --
     - --
     - --
     - --
   * - 09 T2 top margins 80/60/50
     - ``ddm_top``
     - 21a67f6 on R1's views
     - final (no GDS); partial sign-off FAIL (slack, electrical pass; clocks fail)
     - +15.1 (sign-off ``slack``)
     - 0
     - +1.6
     - --
     - --
     - --
     - --
   * - 10 A port-register groups
     - both
     - 52f10a7, empty build folder
     - GDS; ``ddm_rx`` SIGNOFF PASS, ``ddm_top`` SIGNOFF FAIL (slack)
     - +8.9 / -2.2 (sign-off)
     - --
     - +12.1 / +11.2
     - 0
     - 0
     - 30,510 / 34,162
     - 3,991 / 4,716
   * - 10 B spread delay lines
     - both
     - 3251f76, partition and top placement from A
     - GDS; ``ddm_rx`` SIGNOFF PASS, ``ddm_top`` SIGNOFF FAIL (clocks)
     - +8.9 / +2.2 (sign-off)
     - 0
     - +12.1 / +9.0
     - 0
     - 0
     - 30,510 / 34,042
     - 3,991 / 4,700
   * - 10 C repeat of B
     - both
     - 3251f76, empty build folder
     - top detailed route (stopped); databases byte-identical to B
     - as B
     - --
     - --
     - 0
     - 0
     - --
     - --
   * - 10 D port registers through any logic
     - both
     - e493d0a, placement from C
     - GDS; ``ddm_rx`` SIGNOFF PASS (29 passed); ``ddm_top`` fails slack and electrical
     - +8.9 / -11.5 (sign-off)
     - --
     - +12.1 / +10.9
     - 0
     - 0
     - --
     - --
   * - 10 E delay lines along the channels
     - ``ddm_top``
     - ad098eb, placement from C
     - GDS; partial sign-off FAIL (slack, clocks, corners pass; electrical fails)
     - +13.7 (sign-off ``slack``)
     - --
     - +5.5
     - 0
     - 0
     - --
     - --
   * - 11 F release 1.1 (ECO slew repair)
     - both
     - aa8be58, seeded from E
     - GDS; SIGNOFF PASS at both levels (29 and 30 passed); ``--release`` SIGNOFF PASS at both levels; ``make handoff-check`` PASS
     - +8.9 / +9.7 (sign-off)
     - 0 / 0
     - +12.1 / +2.0
     - 0
     - 0
     - 30,510 / 33,576
     - 3,991 / 4,671
   * - 12 G queue rule and core-reset answer (ECO G2)
     - both
     - bf40504 (partition, empty folder), dd638b0 to cfb6b5c (top)
     - GDS; ``ddm_rx`` SIGNOFF PASS (29 passed); ``ddm_top`` fails ``electrical`` (one pin at 346.1 ps); stopped in DRC
     - +8.9 / +1.2 (flow, before the VT swap)
     - --
     - +12.1 / +8.7 (flow)
     - 0
     - 0
     - 30,510 / --
     - 3,991 / --
   * - 12 H queue rule, core-reset answer, flat shift
     - both
     - 99c65de, seeded from G
     - GDS; SIGNOFF PASS at both levels (29 and 30 passed, the top's after ``runs/signoff.csv`` took build H's figures); flat ``func`` slow setup -14.9 ps
     - +8.9 / +5.6 (sign-off)
     - 0 / 0
     - +12.1 / +4.5
     - 0
     - 0
     - 30,510 / 34,850
     - 3,991 / 4,755
   * - 13 I port reference, clock-tree margin
     - both
     - 0176b6f, seeded from H (synthesis kept)
     - GDS; SIGNOFF PASS at both levels (28 and 29 passed, ``record`` written by ``--record``); flat timing passes
     - +26.1 / +3.4 (sign-off)
     - 0 / 0
     - +8.9 / +10.5
     - 0
     - 0
     - 30,482 / 34,875
     - 3,989 / 4,769
   * - 14 J clock nets at global route, the top's gcell estimate
     - both
     - 4354b3a, seeded from I (partition layout unchanged)
     - GDS; SIGNOFF PASS at both levels (28 and 29 passed, ``record`` written by ``--record``); flat timing passes
     - +26.1 / +3.0 (sign-off)
     - 0 / 0
     - +8.9 / +9.3
     - 0
     - 0
     - 30,482 / 34,678
     - 3,989 / 4,750

From run 04 on, timing is the sign-off's: extracted parasitics, clocks
propagated, worst over both modes and all corners.

Records:

* ``01_first_synthesis.rst``: cell counts and the choice of LANES.
* ``02_first_placement.rst``: both levels placed on their floorplans.
* ``03_mutants.rst``: mutant survivors and the bench checks that answered them.
* ``04_partition_routed.rst``: the partition through routing and sign-off,
  with the grid, stitch, clock-pin and slew fixes that it took.
* ``05_top_routed.rst``: the top's first pass through routing and sign-off,
  with its misses.
* ``06_top_closure.rst``: causes of run 05's misses, the designed top tree
  and grid, the partition on the OpenRCX estimate (run E), the ECO attempts
  and run 06B.
* ``07_spine_capacity.rst``: the spine's horizontal capacity as the cause
  of the top's setup miss, the partition's M6 left to the top, split clock
  leaves, the ECO stage and threshold-voltage swaps, and the sign-off build
  (partition run G, top run 07).
* ``08_release.rst``: the cause of the top's gate-level failures and the
  partition checks' fix, the sign-off and release runs of both levels, the
  hand-off set and its check, and the release build from a clean checkout.
* ``09_margins_wires.rst``: the global-route capacitance error by cause,
  the gcell estimate and its flow change, the stages' optimism by cause
  and the margins check on critical endpoints, the tree stage's
  repeatability, and trial builds T1, R1, R2 and T2.
* ``10_release_1_1.rst``: the causes of the top's port skew and of its
  cube-port setup, the port-register groups and the delay lines of the
  top's tree, and builds A to E towards release 1.1.
* ``11_release_1_1.rst``: the cause of build E's slew miss, the top ECO's
  slew repair on extracted parasitics, and build F, the release 1.1 build,
  with its hand-off check and release runs.
* ``12_queue_reset_shift.rst``: the queue stall, the core-reset answer and
  flat shift timing, with builds G and H.
* ``13_port_reference.rst``: the port budgets' reference register in every
  session, the top's clock-tree margin, and build I.
* ``14_clock_routes.rst``: the clock nets that the global route did not
  see, the top's own gcell estimate values, build J, and the causes of
  its setup margins.
