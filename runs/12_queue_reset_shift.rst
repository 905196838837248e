============================================================
12 Queue stall, core-reset answer and flat shift timing
============================================================

Three faults of release 1.1 needed changes to the RTL and to the flat
timing script: a cube stream that stops for good with a full cell queue,
an ok answer with the register bank's reset values when a core reset
comes late in a ring access, and flat timing in ``shift`` mode that left
every gated flip-flop untimed. This record gives the cause and fix of
each, the testbench runs before and after, and build G, which lays the
design out again from synthesis and signs it off.

12.1 Queue stall with a full queue
==================================

The cube port held back the beat that would end the cell in progress
while the cell queue was full (``(last_beat || end_marker) && queue_full``
in ``ddm_cube_port``). The sequencer starts a cell only from a closed bank
and closes a part-filled bank only when no cell is in progress in it. With
the queue's head in the open bank and a cell in progress in that bank,
each waited for the other. A stream of one-beat cells that alternates
``LAST_RANGE`` with other indices reaches that state after a few complete
cells, with ``CTRL.run`` low or set, because each ``LAST_RANGE`` cell
dropped as short adds a frame-end marker.

The port now takes the first beat of a cell only while the queue has room
for the entry that the new cell will add, behind the marker that the same
beat adds when it ends a short ``LAST_RANGE`` cell. The sequencer gives
``queue_almost_full`` (15 or more entries) beside ``queue_full``. A short
cell ends on the held-back beat, so its marker is queued and the port's
phase moves on, and the held beat later starts its cell. No other beat
is held back for the queue. Every entry is added by the cell in progress,
so the queue always has room for it, and the cell can end and its bank
close. A new check in ``ddm_cube_port`` fires if a cell ends with the
queue full.

The new run ``ddm_top_tb +test=queue`` builds the cases as follows: a
lead-in cell, one to three complete cells, then one-beat cells that fill
the queue with markers and leave a ``LAST_RANGE`` cell in progress with a
complete cell behind it, at ``LAST_RANGE`` 7 and 999, with ``CTRL.run``
written to 1 only then; the same with five cells and ``CTRL.run`` set
throughout; and two random mixes of complete, short and ``LAST_RANGE``
cells with ``CTRL.run`` toggled. Each stream must drain within a few cell
times with every record in order, ``FRAME_COUNT`` within the frame ends
that the records out allow, and the final ``FRAME_COUNT``,
``STREAM_ERRORS``, last totals and ``STATUS`` as framed. On the RTL of
release 1.1 it fails:

.. code-block:: text

   ERROR at 69938.217 ns: full queue with CTRL.run low, 1 complete cells, LAST_RANGE 7: stalled,
     0 of 2 records and FRAME_COUNT 0 of 16 frame ends after 4 cell times, STATUS 00000000,
     cube_ready 0 with beat 161 of 223 (range 1005) offered
   ERROR at 347118.217 ns: full queue with CTRL.run set, LAST_RANGE 7: stalled, 4 of 6 records
     and FRAME_COUNT 0 of 21 frame ends after 9 cell times, STATUS 00000000, cube_ready 0 with
     beat 417 of 489 (range 1001) offered

All six cases with ``CTRL.run`` low, the case with it set and the second
random mix stall on that RTL (eight errors); the first random mix passes
there, so the fixed cases carry the check. On the mended RTL the run
passes.

12.2 Core reset late in a ring access
=====================================

``ddm_regs`` cleared ``access_rdata`` and ``access_status`` on the core
reset. The ring node takes them on ``request && acknowledge`` and learns of
the core reset through its own synchronizer of ``rst_core_n``, two
``clk_ring`` edges later. For a reset that fell after the access had been
acknowledged, the node pushed the reset values as the access's result:
status ok with data 0. The two registers are loaded only in ``DECODE`` and
``WAIT``, so their reset was removed, and they now hold the access's own
result through a core reset.

``+test=ring`` now sweeps ``rst_core_n`` low for 64 core cycles, one core
cycle apart over ring cycles 8 to 13, for a read of ``ID``, a factor read,
a write to ``ID`` and a factor write while ``CTRL.run`` is set. Each
answer must be the access's own or the reset status with the data
echoed. On the RTL of release 1.1 it gives 78 errors, all with the reset
falling between the ``clk_ring`` edge of cycle 11 and about 7.7 ns after
that of cycle 12:

.. code-block:: text

   ERROR at 206058.217 ns: read ID with a core reset at ring cycle 11 core cycle 0 (0.279 ns after
     its edge): answered ok with data 00000000, expected ok with 0dd30100 or reset with c05e213b

On the mended RTL every answer passes, and the sweep prints the same
boundary for all four accesses, which interface document 5.4 now gives:

.. code-block:: text

   core reset boundary: read ID: reset up to ring cycle 10 core cycle 10 (9.400 ns after its edge),
     own answer from ring cycle 11 core cycle 0 (0.279 ns after its edge)
   core reset boundary: write to ID: reset up to ring cycle 10 core cycle 10 (9.893 ns after its
     edge), own answer from ring cycle 11 core cycle 0 (0.772 ns after its edge)

12.3 Flat timing in shift mode
==============================

``flow/scripts/flat_timing.tcl`` set case 1 on every pin whose library pin
is ``SE`` in ``shift`` mode. That includes the test enable of every
``ICGx1``, and OpenSTA passes no rising edge through an ASAP7 clock gate
whose test enable is held at 1, so every shift path into or out of a gated
flip-flop was left out of the flat ``shift`` figures of releases 1.0 and
1.1. The script now holds only the ``SDFH*`` flip-flops' ``SE`` pins
(``flow/scripts/shift_case.tcl``), as the flow's sessions do, and counts
endpoints that no clock reaches, which fail the check.

``tests/cases/shift_gate`` holds three scan flip-flops chained ``SI`` to
``QN``, the middle one behind an ``ICGx1``, and
``scripts/shift_case_check.tcl`` times the setup check into the gated
flip-flop and the hold check out of it. ``flat_timing.sh`` runs it first
and CI runs it as step ``shift_case``. With the old rule and with the new
one, at the slow corner:

.. code-block:: text

   old rule:  SHIFT CASE FAIL: no setup path at middle/SI
              SHIFT CASE FAIL: no hold path at middle/CLK
   new rule:  SHIFT CASE setup at middle/SI: slack 9934.8 ps
              SHIFT CASE hold at middle/CLK: slack 61.2 ps

12.4 Build G: the top laid out again
====================================

Build G is a fresh clone at 8 threads, pinned to cores 0 to 7. Its
partition ran from an empty build folder on commit bf40504, whose
partition inputs are those of every later commit here: the synthesized
netlist (SHA-1 a6cb53c) and routed DEF (8a2017b) are release 1.1's. The
top ran from synthesis on commit dd638b0 (placement WNS +80.1 ps, tree
stage +2.4 ps, global route -35.6 ps after repair on one register-bus
path from ``u_rx3/reg_rdata[6]`` to ``u_regs/access_rdata[6]``, detailed
routing 0 violations). Its ECO stage ran three times, each time on the
same routed database:

.. list-table::
   :header-rows: 1

   * - ECO
     - Commit
     - Setup, SS / hold, FF (flow's extraction)
     - Loads over 320 ps after the ECO
   * - G1
     - 04f27d0
     - +2.9 / +10.1 ps (after the final stage's VT swap, 39 cells)
     - ``slew_split_12/A`` 359.1 ps, ``u_regs/_3972_/A2`` 321.3 ps
   * - G2
     - cfb6b5c
     - +1.2 / +8.7 ps (before the final stage)
     - ``u_rx6/reg_addr[4]`` 346.1 ps
   * - H
     - 99c65de
     - -7.7 / +8.8 ps; +3.9 / +8.8 ps after the VT swap (47 cells)
     - none

The first ECO (commit 04f27d0 carries a fix of its first attempt, which
stopped on an escaped bus-bit net name) found 18 nets over 84% of the
slew limit and gave two loads over the limit. A twin stood at its far
loads' centre, 98 um outside the box of its input net, and a BUFx2 drove
one load 108 um away (77 ps at its pin, up to 321 ps at the load, so the
wire and not the driver set the slew). In G2 a twin stays inside its
input nets' box and a one-load net gets a repeater at the midpoint, but
pins were placed by their instances' locations, and a partition's
location is its origin: the twin for ``u_rx6/reg_addr[4]`` ended at
(187.7, 4.1) um, while the pin stands at (298.5, 115.7) um. Build H takes
pin positions from their shapes.

G2's sign-off (``make signoff`` in build G's clone) failed the top's
``electrical`` check on that one pin, and passed everything else that had
reported when build H was started:

.. code-block:: text

   SIGNOFF PASS ddm_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_rx6/reg_addr[4] 0.3461 ns (at most 0.32)
   PASS  slack        30 of 30 items passed
   PASS  gatesim      24 of 24 items passed, 1645 s

G2's make was stopped during its top sign-off's DRC and mutant runs, to
give build H the cores; its flat timing and own checks did not run.

12.5 Build H: release 1.2
=========================

Build H is ``make signoff CPUS=7-14 THREADS=8`` in a fresh clone of
commit 99c65de, from 16:35 on 2026-12-25, with its build folder seeded
from build G's. make reran the top's ECO stage (its script changed) and
every stage after it; the own checks ran from the same build on cores 0
to 6 while the sign-off ran, with the same scripts that ``make signoff``
calls after it. The ECO found the same 18 nets as in G: 11 twins,
3 repeaters, and the two nets driven by partitions left alone.

.. code-block:: text

   after slow: setup WNS -7.7 ps, hold WNS 23.0 ps
   after fast: setup WNS 129.5 ps, hold WNS 8.8 ps          (no load over the slew limit)
   VT swap after: 47 cells swapped, 0 undone for hold; setup 3.9 ps (slow), hold 8.8 ps (fast)

   SIGNOFF PASS ddm_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       16 of 18 items passed
           fail cell_area_um2: 4754.8, recorded as 4656.1 (within 93.1)
           fail wire_length_um: 4.2347e+05, recorded as 4.1361e+05 (within 8.27e+03)
   SIGNOFF FAIL ddm_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   FLAT func slow setup -14.9 ps, TNS -193.7 ps, hold 20.2 ps, untimed endpoints 0
   FLAT func fast setup 113.8 ps, TNS 0.0 ps, hold 8.7 ps, untimed endpoints 0
   FLAT shift slow setup 162.1 ps, TNS 0.0 ps, hold 20.2 ps, untimed endpoints 0
   FLAT shift fast setup 437.5 ps, TNS 0.0 ps, hold 8.7 ps, untimed endpoints 0
   FLAT FAIL
   SCAN PASS (ddm_rx; ddm_top, 40 chains)
   LATENCY PASS
   RESET PASS (routed netlists)
   PASS ddm_top: SLVT 1531 of 34850 cells, 4.39% (at most 35.0%)
   FAIL capacitance: 61.7% of nets within 10% (at least 90%)     ddm_top
   PASS slack: global-route WNS better than extracted by -39.5 ps (at most 50 ps)
   PASS ddm_rx margins
   FAIL ddm_top margins                                        (117.5 / 61.2 ps against 80 / 60)

The top's ``record`` check compares the main figures with
``runs/signoff.csv``, which still held release 1.0's run 07; build H's
cell area and wire length are 2.1% and 2.4% above them. Commit 76695d2
writes build H's figures there, and the top's sign-off run again on the
same build (``signoff run signoff/ddm_top.toml -j 8``, cores 7 to 14,
18:40 to 19:24) passes:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
 ``make signoff`` was stopped
after the top's sign-off, because its own checks had already run on the
same build (above).

The top's sign-off passes setup at +5.6 ps (``cube_data[145]`` to
``u_cube_port/pin_data[145]``) and hold at +4.5 ps (``cube_range[8]``);
release 1.1's build F had +9.7 and +2.0 ps. Port skew is 38.8, 36.6 and
34.8 ps at SS, TT and FF, clock pin slew 58.0 ps at TT (limit 60 ps),
the worst slew 300.1 ps, IR drop 1.55%, power 419.8 mW, and DRC has 0
violations. The partition's figures are
release 1.1's (setup +8.9 ps, hold +12.1 ps, 51.2 mW).

Flat timing in ``shift`` now times every gated flip-flop and passes at
both corners. In ``func`` at the slow corner it misses on the cube and
record inputs. The flat session measures ``at_mean_arrival`` over every
register of the flat netlist, the partitions' 15,272 included, and puts
the reference at 517.7 ps at SS, where the top's sign-off counts the same
path's input delay from 497.2 ps and passes it at +5.6 ps. The ports' budgets therefore lose 20.5 ps
in the flat run. Build F passed it with +9.4 ps because its cube inputs
had that much more slack; build H's ECO repaired them against the flow's
reference only. This miss stands in ``signoff/pending`` (``flat_timing``)
and was not mended in this build.

``make handoff-check CPUS=7-14 THREADS=8`` in build H's clone (19:25 to
19:39, after the sign-off) wrote the hand-off views and timed the top's
set in ``sta``:

.. code-block:: text

   hold from partitions       33.79 ps, sign-off     33.80 ps  ok
   HANDOFF CHECK PASS (tolerance 0.5 ps)

All 36 figures (two modes, three corners) agree with sign-off's within
0.01 ps.

The routed top of build H (``make runs/ddm_top_final.png`` in its clone,
kept also as ``12_ddm_top_final_H.png``):

.. image:: 12_ddm_top_final_H.png

12.6 What stays open
====================

* Flat ``func`` setup at the slow corner (-14.9 ps), above.
* Capacitance correlation (61.7% at the top, 74.0% at the partition) and
  the top's stage margins (117.5 and 61.2 ps against 80 and 60 ps), as in
  release 1.1.
* ``signoff run --release`` was not run on build H, and its commit was
  not rebuilt from an empty build folder.
* Both tests run at LANES = 2 only.
