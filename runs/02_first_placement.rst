==========================================
02 First placement of partition and top
==========================================

Both levels were synthesized in OpenROAD-flow-scripts and taken through the
project's floorplan, scan replacement, taps, power grid, global placement,
repair and detailed placement scripts (``make rx-place top-place`` at
commit c6a0cce). The top used the placed partition's abstract (LEF and a
Liberty view per corner, each written in its own session).

The floorplans came out as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Macros
   * - ``ddm_rx``
     - 110.6 x 110.7
     - 54.3% at the floorplan, 53.3% placed
     - 8 SRAMs, west column MY, east pair R0
   * - ``ddm_top``
     - 482.6 x 261.4
     - 82.2% with the partitions
     - 8 partitions, north row MX

The top follows the plan's sums: 4 x 110.6 + 3 x 10 + 2 x 5 = 482.4 um wide
and 2 x 110.7 + 30 + 2 x 5 = 261.4 um high, a ratio of 1.85.
``scripts/check_floorplan.py`` passed on the partition after global
placement (macro orientations and pin faces, halos of 1.5 um, 4 um pin
channels, pin edges and order, four chains of 477 to 478 scan flip-flops).

Placed timing at the slow corner, from ``report_place.tcl``:

.. code-block:: text

   ddm_rx  func   worst slack max 125.08   worst slack min 19.22
   ddm_rx  shift  worst slack max 4683.27  worst slack min 19.22
   ddm_top func   worst slack max 43.18    worst slack min 19.28
   ddm_top shift  worst slack max 680.77   worst slack min 19.28

An earlier top placement in the same session read ``wns max -113.44`` and
``tns max -712.57``. The slack above is after the fixes that followed it in
the top's floorplan and placement scripts.

Both levels meet the placement target (WNS no worse than -45 ps) with
margin. The top's figure times the partitions by their placed abstract, so
paths inside a partition are not in it. Not run: clock tree, routing,
extraction, the correlation figures, flat timing and sign-off.
