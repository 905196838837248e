=====================================================
Doppler-division MIMO demodulator: integration notes
=====================================================

1. The block
============

The demodulator is delivered as one hard block (level ``ddm_top``) of
482.584 x 261.400 um on ASAP7. It holds eight receive partitions (level
``ddm_rx``) in two rows of four along a 30 um horizontal spine, which holds
the shared logic. The block runs on two clocks, ``clk_core`` at 1.1 GHz and
``clk_ring`` at 100 MHz, and is timed in two modes, ``func`` and ``shift``.
Its behaviour at the ports is specified in *Doppler-division MIMO
demodulator ports*, and its floorplan, clocking and budgets in
*Doppler-division MIMO demodulator: specification*.

The sign-off build is build F of release 1.1 (commit aa8be58,
runs/11_release_1_1.rst): both levels give SIGNOFF PASS there, and the
hand-off set of section 8 is written from it. Its partition is the
partition of release 1.0's flow with the gcell estimate (runs/09_margins_wires.rst),
and its top has the clock tree of specification 7.3 and the ECO slew repair
of specification 8.4. Release 1.0's sign-off build was partition run G and
top run 07 (runs/07_spine_capacity.rst), signed off at commit 14757af
(runs/08_release.rst); figures of it are named by those runs. The
project's own checks that stay open are given in section 9.
Every figure in this document names the run that gave it. The runs are
listed in the following table, and their records are kept in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Build
     - What was run
   * - D
     - ``ddm_rx``
     - flow at e0fbcf0
     - ``signoff run signoff/ddm_rx.toml --record``, SIGNOFF PASS
   * - 05
     - ``ddm_top``
     - flow at e0fbcf0, partition views of run D
     - ``signoff run signoff/ddm_top.toml --record``, SIGNOFF FAIL, then
       ``--only crossings``
   * - 06A
     - ``ddm_top``
     - flow at f331e8a, partition views of run D
     - ``signoff run signoff/ddm_top.toml --only ir,clocks,slack,electrical``
   * - G
     - ``ddm_rx``
     - flow at 9278347 (release 1.0's sign-off build)
     - ``signoff run signoff/ddm_rx.toml`` at commit cc20a91, SIGNOFF PASS
   * - 07
     - ``ddm_top``
     - flow at a67420e, partition views of run G (release 1.0's sign-off
       build)
     - ``signoff run signoff/ddm_top.toml`` at commit cc20a91, SIGNOFF OPEN
       (gate-level simulation)
   * - 08
     - both
     - layouts of runs G and 07
     - ``signoff run`` at commit 14757af, SIGNOFF PASS at both levels;
       ``make handoff-check`` at commit 05b4c01
   * - F
     - both
     - commit aa8be58 (release 1.1 sign-off build)
     - ``make signoff``, SIGNOFF PASS at both levels; ``make
       handoff-check``; ``signoff run --release`` at both levels

The pins stand on the edges given in the following table. Pins on the
north and south edges are on M5 and those on the east and west edges on
M4, at least 0.096 um apart.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and span
   * - ``clk_core``
     - north, at the centre (x = 241.3 um)
   * - ``rst_core_n``, ``cube_valid``, ``cube_ready``, ``cube_range``
     - north, within 20 um of the centre
   * - ``cube_data`` of receivers K and K + 4 (K from 0 to 3)
     - north, above partition column K (columns start at x = 5.040,
       125.664, 246.288 and 366.912 um and are 110.646 um wide)
   * - ``rec_*``
     - south, within 80 um of the centre
   * - ``clk_ring``, ``rst_ring_n``, ``ring_*``
     - west, within 15 um of the spine centre (y = 130.7 um)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - east, within 15 um of the spine centre
   * - ``VDD``, ``VSS``
     - M9 straps over the whole block (section 5)

2. Clocks
=========

2.1 Core clock entry and latency
--------------------------------

``clk_core`` enters at the centre of the north edge and drives one root
buffer (``BUFx24_ASAP7_75t_L``) 2 um inside the pin. A trunk runs from there
down the centre channel to the spine centre, and an H-tree in the spine
splits to four column taps. Each tap drives the clock pins of its column's
two partitions and the delay lines of the top's register groups in its
segment of the spine. The registers on the block's data ports form groups
of their own in each region, so that their arrivals stay close to the
port registers' mean. The delay lines are set at the slow corner so that
the mean arrival of every group meets one target, the latest group's
arrival. A partition pair counts there at its pins' arrival plus the
partition's own mean register latency, so the top's registers and the
partitions' registers are clocked together.

The port budgets of section 4 count from the mean clock arrival at the
top's registers, not from the ``clk_core`` pin. A chip register that
exchanges data with the block is therefore balanced against that mean. The
chip's tree must reach ``clk_core`` earlier than its own registers by the
block's mean latency at each corner, or the difference comes out of the
outside budget. The mean register latency of ``clk_core`` is given in the
following table. Each Liberty view of the hand-off set also carries it as a
note on its ``clk_core`` pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register latency of ``clk_core``
     - Run
   * - slow (SS, 0.63 V, 100 C)
     - 451.8 ps
     - F
   * - typical (TT)
     - 346.9 ps
     - F
   * - fast (FF)
     - 287.2 ps
     - F

The figures count the top's own registers only, as sign-off does (its
``clock_arrival_clk_core`` figures of build F). Release 1.0's were
449.2, 346.4 and 288.0 ps (run 07).
The skew at the boundary is given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value
     - Run
   * - registers on port paths from the mean arrival, SS / TT / FF
     - 45.5 ps (5% of the period)
     - 36.2 / 37.0 / 37.8 ps (519 registers)
     - F
   * - clock skew of the top's registers
     - --
     - 67.5 ps
     - F
   * - clock pin slew at the typical corner
     - 60 ps
     - 45.2 ps (sign-off ``clocks`` passes)
     - F
   * - partition mean register latency from its clock pin, slow corner,
       extracted
     - --
     - 192.4 ps
     - F

The flow takes the partition's extracted latency from its slow view
session, so the sign-off build's tree is balanced against the partition's
own figure of 192.4 ps (192.5 ps in run G).

2.2 Ring clock and crossings
----------------------------

``clk_ring`` runs at 100 MHz and is asynchronous to ``clk_core``. It enters
on the west edge next to the ring pins and clocks about 290 registers in
the ring node, close to the pin, on a tree made by the tree builder alone.
The ring ports count their budgets from the mean arrival of ``clk_ring``,
which is 144.3 ps at the slow corner, 111.3 ps at the typical corner and
93.1 ps at the fast corner (build F; run 07 gave 158.1, 123.2 and
103.8 ps).

No port of the block crosses between the clocks. Every data port belongs
to one clock (section 4), and the two reset ports are synchronized inside.
Inside, the ring node hands each request to the core domain by a
four-phase handshake. The crossings are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - request, ring node to register bank
     - two-stage synchronizer in ``clk_core``
   * - acknowledge, register bank to ring node
     - two-stage synchronizer in ``clk_ring``
   * - address, write flag and write data
     - held by the ring node from before the request rises until the
       acknowledge falls, taken on the synchronized request
   * - status and read data
     - held by the register bank from before the acknowledge rises until
       the request falls, through a core reset as well, and taken on the
       synchronized acknowledge
   * - ``rst_core_n`` and ``rst_ring_n``
     - two-stage synchronizer in each domain

Every wire between the domains is bounded to 909 ps with
``set_max_delay -ignore_clock_latency`` and has no hold check, in both
modes. The crossing check passed on the routed top of run 05 once these
entries were configured (``signoff run signoff/ddm_top.toml --only
crossings``, 8 of 8 items). The handshake's latency is sized for the two
clocks at their stated frequencies (ports document, section 5.2).

3. Resets
=========

Both resets are active low and may be asserted and released at any time,
with no relation to either clock. Each enters a two-stage synchronizer in
its own domain and another in the other domain, where it clears only that
side of the ring crossing. The wire from each reset pin to its
synchronizers is bounded to 909 ps and has no hold check. Both clocks must
run while either reset is low.

The specification's minimum lengths are given in the following table.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Set by
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles and at least 4 ``clk_ring`` cycles
     - 2 synchronizer stages, 2 stages of the reset tree to the partitions,
       1 cycle in every flip-flop, 3 ring cycles for the ring side
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - 2 synchronizer stages, 1 cycle in every flip-flop, 3 core cycles for
       the core side

Either reset may be asserted alone or with the other, and the effect of
both is the union of the effects of each (specification, section 5.2). A
core reset alone leaves the ring node forwarding, and a ring reset alone
keeps the core state. At power-up both resets are applied, each for its
minimum length with both clocks running, before firmware starts. The
outcome of each reset at the ports is specified in the ports document
(sections 3.2, 4.3, 5.2 and 5.4). The following points bear on the chip's
start-up sequence.

* The first access may come in the first cycle after a reset ends.
* A ring request is answered with the reset status when ``rst_core_n`` is
  low at the ``clk_ring`` edge of cycle 8 of its packet (the cycle with valid
  low after byte 7), and normally when ``rst_core_n`` rose before that edge.
* Bytes sampled at the first two ``clk_ring`` edges after ``rst_ring_n``
  rises are lost. After its own reset the ring node answers no request until
  it has seen valid low, and forwards the rest of a cut packet unchanged, so a
  request whose header is sampled at one of the first three edges is not
  answered and may come back to the master unchanged. A request from the
  fourth edge is answered.
* The first cube cell after every core reset is dropped, so the source
  sends one lead-in cell.
* The factor memories are not reset. Firmware writes them after both resets
  and before it sets ``CTRL.run``.

4. Port budgets
===============

4.1 Top ports
-------------

The budgets are the specification's and are given in the following table
as delays outside the block, counted from the mean clock arrival of
section 2. The time left inside is the period less the outside delay and
the 27 ps setup uncertainty. Every minimum delay is 0, so hold is checked
with the outside contributing nothing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside in ``func``
     - Inside in ``func``
     - Outside in ``shift``
   * - ``cube_valid``, ``cube_data``, ``cube_range`` (in), ``cube_ready``
       (out)
     - ``clk_core``
     - 590 ps
     - 292 ps
     - 590 ps
   * - ``rec_ready`` (in), ``rec_valid``, ``rec_data``, ``rec_hyp``,
       ``rec_energy``, ``rec_range``, ``rec_first``, ``rec_last`` (out)
     - ``clk_core``
     - 410 ps
     - 472 ps
     - 410 ps
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - ``clk_ring``
     - 4 ns
     - 5,973 ps
     - 4 ns
   * - ``scan_in[38:0]`` (in), ``scan_out[38:0]`` (out)
     - ``clk_core``
     - 100 ps
     - 782 ps
     - 5 ns
   * - ``scan_in[39]`` (in), ``scan_out[39]`` (out)
     - ``clk_ring``
     - 5 ns
     - 4,973 ps
     - 5 ns
   * - ``rst_core_n``, ``rst_ring_n``
     - none
     - --
     - 909 ps to the synchronizers
     - --
   * - ``scan_en``
     - none
     - held at 0
     - --
     - held at 1

The core scan ports keep only 100 ps outside in ``func``, because a chain
from a west partition crosses the whole die to its east pin. Scan data is
not captured in ``func``, so the chip needs to meet only the ``shift``
budget on these ports.

Every budget holds under the sign-off conditions: setup at the slow corner
and hold at the fast corner, a 5% derate early and late on cells and nets,
and 27 ps of setup and 8 ps of hold uncertainty. Each input is driven by a
``BUFx4_ASAP7_75t_L``, clock pins included, and each output drives 4 fF.

4.2 Limits at the top's pins
----------------------------

Each Liberty view gives every input a ``max_transition`` equal to the
smallest transition limit of the cells that the input drives inside the
block, and every output a ``max_capacitance`` equal to what its driver
allows beyond the block's own wire and pins. The chip must meet both limits
at every pin, in each corner's view. In the hand-off views of the sign-off
build (runs/11_release_1_1.rst, 11.4) every input of either level carries
320 ps, and the outputs carry 164.3 to 368.4 fF (``ddm_top``) and 91.9 to
184.2 fF (``ddm_rx``); release 1.0's top views carried 165.9 to 367.7 fF. The views' setup and hold values are scalars taken
at the transition of the sign-off driver at each pin (11 to 16 ps at the
slow corner), so an input driven with a slower transition is timed
correctly only in flat timing of the netlists.

4.3 Partition assumptions
-------------------------

The top's budgets rest on the following assumptions about the partitions.

* Every partition port is driven or captured by a flip-flop inside the
  partition, except ``clk_core`` and ``scan_en``.
* Each partition port has half the period outside, 454.5 ps on each side in
  ``func`` and 5 ns in ``shift``, with a ``BUFx4_ASAP7_75t_L`` driver and a
  4 fF load at the partition's own sign-off (run D).
* The partition views carry the same pin limits as the top's (4.2). Each
  pair of partition clock pins is driven by a ``BUFx24_ASAP7_75t_L`` to stay
  within the clock pin's transition limit, which is 320 ps at the slow
  corner (run G's view).
* The top's registers are balanced to the partitions' registers (2.1), so
  both sides of a partition port keep their half of the period.
  Paths between a partition and a top register in another column share the
  tree only down to the spine centre, and the derate on the unshared part
  costs them about 11 ps of setup at the slow corner and 8 ps of hold at the
  fast corner (specification, section 7.3).
* The memories' timing views are typical only. Their delays take a 10%
  derate, and every path through them is an estimate.

The top is timed with the partitions as their views, so its sign-off leaves
out the paths inside them. ``scripts/flat_timing.sh`` times the top and all
eight partitions flat. It failed on run 05, at -91.2 ps of setup and
-36.9 ps of hold at the slow corner and -80.0 ps of hold at the fast corner
in ``func``. On the sign-off build (build F) it passes: in ``func``,
setup +9.4 ps and hold +28.2 ps at the slow corner and hold +10.6 ps at the
fast corner; in ``shift``, hold +28.5 ps (slow) and +10.9 ps (fast).
Release 1.0's build gave setup +0.9 ps in ``func`` (runs G and 07).

4.4 Measured margins
--------------------

The figures measured at the top on the sign-off build are given in the
following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - worst setup at sign-off, both modes and corners
     - +9.7 ps (``func``, slow corner, inside the phase selector)
     - F
   * - worst hold at sign-off, both modes and corners
     - +2.0 ps (fast corner, ``cube_range[5]`` to its pin register)
     - F
   * - worst setup and hold in flat timing with the eight partitions
     - +9.4 ps and +10.6 ps
     - F, ``scripts/flat_timing.sh``
   * - pins over the 320 ps slew limit
     - none; the worst is 307.2 ps at the fast corner (sign-off
       ``electrical`` passes)
     - F
   * - worst setup at global routing, slow corner
     - +19.0 ps
     - F, flow (``scripts/correlation.py``)

The worst setup and hold of each port group separately were not extracted
from the sign-off reports.

5. Power
========

5.1 Supply pins and grid
------------------------

The block's supply pins ``VDD`` and ``VSS`` are its M9 straps. M8 and M9
carry the supply alone, with 2.0 um straps and 1.0 um between a VDD and a
VSS strap, so each rail has a strap every 6 um on each layer. Every via
between them has at least two cuts. The top's grid is given in the
following table.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per rail
     - Reach
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um (rails)
     - spine, channels, edges
   * - M5
     - vertical
     - 0.120 um
     - 5.4 um
     - spine, channels, edges, to 0.5 um from the partitions
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - spine, channels, edges
   * - M7
     - vertical
     - 0.544 um
     - 10 um
     - whole die, landing on every partition's M6 supply pins
   * - M8
     - horizontal
     - 2.0 um
     - 6 um
     - whole die
   * - M9
     - vertical
     - 2.0 um
     - 6 um
     - whole die, supply pins

Each partition has its own grid up to M6, with its supply pins on M6, as
given in the following table.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per rail
     - Reach
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um (rails)
     - whole partition
   * - M5
     - vertical
     - 0.120 um
     - 2.16 um
     - whole partition
   * - M5
     - vertical
     - 0.120 um
     - 1.08 um
     - over each memory
   * - M6
     - horizontal
     - 0.288 um
     - 2.70 um
     - whole partition, supply pins

5.2 IR-drop share
-----------------

The specification's 3% static drop per rail is shared out as 1% inside a
partition and 2% at the top, because the drops of the two levels add. Both
runs use the nominal 0.7 V supply, the power of the typical corner and the
memories' stated power (3.0 mW per 256 x 64, 2.0 mW per 128 x 64 and
1.0 mW per 64 x 28). The partition is fed at the landing points of the
top's M7 straps and the top at the bump points of 5.3. The measured drops
are given in the following table.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``ddm_rx``
     - 1%
     - 0.69%
     - 0.63%
     - F (as run G)
   * - ``ddm_top``
     - 2%
     - 1.55%
     - 1.48%
     - F
   * - both
     - 3%
     - 2.24%
     - 2.11%
     - F, summed

The top drew 416 mW in run 05, of which the partitions took 406 mW, so each
rail carried 594 mA, about 12 mA per VDD bump (specification, section 6.3).
One partition draws 51.2 mW at
the sustained workload (run G and build F). On the sign-off build the
block draws 420.0 mW on the workload run at the typical corner, of which
10.5 mW in the top's own cells (build F; release 1.0's run 07: 419.6 and
10.1 mW). The top's drop was 1.09% (VDD) and 0.87% (VSS) in run 07 on
the same grid and bumps; the cause of the rise was not looked into. The memories' power is a stated figure, so every drop above is
an estimate.

5.3 Bump points assumed
-----------------------

The top's drop holds only for a supply fed where the IR run feeds it. Each
bump is taken as a 16 um square pad above M9, joined through V9 only to the
M9 straps of its own rail that lie wholly beneath it (two or three
straps), with one feed point every 2 um of each such strap. The bumps stand
at a pitch of 50 um for each rail in both directions, the VSS bumps offset
by half a pitch from the VDD bumps. Their centres, measured from the
block's lower left corner, are given in the following table.

.. list-table::
   :header-rows: 1

   * - Rail
     - First centre (x, y)
     - Pitch
     - Columns x rows
     - Bumps
   * - VDD
     - (12.5, 12.5) um
     - 50 um
     - 10 x 5
     - 50
   * - VSS
     - (37.5, 37.5) um
     - 50 um
     - 9 x 5
     - 45

These points are generated by ``flow/scripts/power_sources.tcl`` from the
top's floorplan into ``signoff/ddm_top_power.toml`` (as committed at
f331e8a, 920 VDD and 840 VSS feed points). A chip with fewer bumps over
the block, or bumps that land elsewhere, needs the top's IR run repeated
with its own points.

6. Layers
=========

The routing layers of each level are given in the following table.

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clock tree
     - Supply
     - Blocked in the LEF view
   * - ``ddm_rx``
     - M2 to M5 (M1 cell pins only)
     - M4 and M5
     - M1, M2, M5, M6
     - M1 to M5, whole area; M6 only at the supply straps
   * - ``ddm_top``
     - M2 to M7 (M1 cell pins only)
     - M4 to M7
     - M1, M2, M5 to M9
     - M1 to M9, whole area

The top's signals stay within the specification's M1 to M7, and M8 and M9
carry power only. The LEF view blocks every layer that a level's signals
occupy over its whole area. The partition's view gives M6 only as its
supply straps, so the top routes across the partitions on M6 between the
straps and on M7 (specification 6.2). The top's view blocks M1 to M9, and
the top leaves no layer under the bumps to the chip. The chip routes no signal
across the block and reaches its supply only through the bumps of 5.3.

7. Scan
=======

Scan is full, and every flip-flop is a scan flip-flop in a chain ordered by
placement. The block has 40 chains, none of which mixes the two clock
domains. The chains are given in the following table.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Run
   * - 0 to 31 (chain 4K + C is chain C of partition K)
     - ``clk_core``
     - 477 or 478
     - 05 (trace of the routed top), D (partition)
   * - 32 to 38
     - ``clk_core``
     - 644
     - 05
   * - 39
     - ``clk_ring``
     - 290
     - 05

Shift runs at 100 MHz on both clocks, which is the 10 ns period of the
``shift`` constraints. ``scan_en`` is not registered. It selects the scan
input of every flip-flop and holds every clock gate open through its test
enable. It is a constant in both timed modes, so its own switching is not
timed. The scan ports have half the shift period outside in ``shift``
(4.1).

The ASAP7 scan flip-flop has only an inverted output, so each link of a
chain inverts the shifted data. The data at ``scan_out`` is therefore
inverted once for every flip-flop of the chain. ``scripts/scan_shift.sh``
traced all 40 chains through the routed top and partition netlists of run
05, found the lengths above and flushed 0011 through every chain with no
wrong bit. That run used
Verilator, which has two states, so an unknown value would not have shown.
On the sign-off build (runs G and 07), ``scripts/check_floorplan.py``
finds the same 40 chains (32 of 477 or 478 flip-flops in the partitions,
seven of 644 and one of 290 at the top), and ``scripts/scan_shift.sh``
flushes every chain of both levels with no wrong bit.

8. Hand-off views
=================

``make handoff`` builds both levels through routing and their views, and
``scripts/handoff.sh`` then writes one set for each level under
``build/handoff/``, with a ``SHA256SUMS`` manifest. It fails when a file is
missing or a level's SPEF is older than its routed database. The files of
each set are given in the following table.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the top's with the partition layout merged in
   * - ``LEVEL.lef``
     - abstract with pins and the blockages of section 6
   * - ``LEVEL.v``
     - routed netlist without the physical-only cells (fill and taps), which
       have no timing view and are kept in the GDS
   * - ``LEVEL.spef``
     - parasitics extracted by OpenRCX from the routed database
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of each mode (``func``, ``shift``) and corner (``slow``,
       ``typical``, ``fast``) as the timer holds them
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of each corner with the pin limits of 4.2 and the mean
       clock latency as a note
   * - ``ddm_rx.lef``, ``ddm_rx_*.lib`` (top set only)
     - the partition views that the top was built and timed with, because
       the top's netlist names the partition as a cell

ASAP7 has one OpenRCX rules file with one process corner, so the one SPEF of
a level serves the slow, typical and fast runs alike. The SDC files are
written with every reference pin resolved, so they read without the
project's SDC helpers. Each port budget in them counts from the register
nearest the mean clock arrival at its corner, as at sign-off, so each mode
has one file for each corner. ``make handoff-check`` times the top's set in
``sta``, one session for each mode and corner with only that corner loaded,
and holds the worst setup and hold, and the worst paths into and out of the
partitions, to the sign-off report of the same layout within 0.5 ps. On the
sign-off build all 36 figures agree within 0.01 ps (build F,
runs/11_release_1_1.rst, 11.4; release 1.0's set agreed as closely,
runs/08_release.rst, 8.4). An earlier form of the set, with one SDC for each mode written with
the three corners loaded, missed sign-off by 3.25 ps on the shift-mode port
paths at the slow corner, and the check failed it.

9. Known limitations
====================

Both levels are signed off on the sign-off build (SIGNOFF PASS, build F
at commit aa8be58, runs/11_release_1_1.rst). Two of the project's own
checks miss their targets; they stand in ``signoff/pending`` and are given
in the following table with their figures.

.. list-table::
   :header-rows: 1

   * - Row
     - Figure on the sign-off build
     - Run
   * - ``correlation_cap``
     - 74.0% (``ddm_rx``) and 61.5% (``ddm_top``) of nets over 20 um with a
       global-route capacitance within 10% of OpenRCX, against 90%
       (release 1.0: 59.1% and 49.6%)
     - F
   * - ``margins``
     - over the critical endpoints, the top needs 111.8 and 94.9 ps of
       setup margin at placement and clock tree against 80 and 60 ps; its
       global-route setup margin and both hold margins hold, and the
       partition's margins hold; no endpoint that met a margin fails at
       sign-off
     - F

The rows of the top's slack, slew, clocks and IR drop, of flat timing, of
the four-state netlist run, of the endpoint correlation and of the
partition's slew, clock slew and pin channels were closed by runs G and 07
(runs/07_spine_capacity.rst), and the row of the top's gate-level
simulation by the partition checks' fix of runs/08_release.rst. The
following limitations hold as well.

* The 64 memories are the kit's abstract macros. They have no layout, so
  the GDS leaves their cells empty. Their timing views are typical only and
  their power is a stated figure, so timing through them, power and IR drop
  are estimates.
* The slow and fast corners share one set of RC rules, and one SPEF serves
  every corner.
* Only ``func`` and ``shift`` are timed, each with ``scan_en`` held
  constant, so the switching of ``scan_en`` is not timed.
* The LEF view blocks M1 to M9 over the whole block, so the chip cannot
  route across it.
* The top's M6 wires cross the partitions above the partition's own M5
  wiring. The partition is closed and extracted alone, and the top is
  extracted with the partition as its LEF view, so the coupling between the
  two is extracted at neither level. The partition's M5 wiring is sparse
  (about 4% of its M5 track units in its global route), so the added
  capacitance is small; it has not been measured.
* The DRC check leaves out the rules that stock blocks break too (194,233
  such markers at the top in run 05).
