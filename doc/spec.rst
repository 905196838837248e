=================================================
Doppler-division MIMO demodulator: specification
=================================================

1. The design
=============

The demodulator serves a 77 GHz radar with four transmitters and eight
receivers. The transmitters share one Doppler band and are told apart by
small per-chirp phase codes. For every range cell and every receiver, the
block fits the channel of each transmitter under each of 64 Doppler
hypotheses by least squares. It then selects the hypothesis with the most
energy summed over all receivers and sends its 32 channels as one record. A
phase-center accumulator correlates each transmitter with a reference
transmitter over strong cells, so that firmware can recompute the fit factors
between frames.

The block is built as eight identical receive partitions (level ``ddm_rx``,
instances ``u_rx0`` to ``u_rx7``, partition K serving receiver K) under a
shared top (level ``ddm_top``). The ports are specified in the interface
document, *Doppler-division MIMO demodulator ports*.

The main sizes are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock
     - 1.1 GHz (909 ps)
   * - Ring clock
     - 100 MHz, asynchronous to the core clock
   * - MAC lanes per partition (LANES)
     - 2 (legal values 1, 2 and 4)
   * - Cycles per range cell
     - 16,384 / LANES, with no gap between cells
   * - Memories per partition
     - 2 staging (128 x 64), 4 factor (64 x 28), 2 result (256 x 64)
   * - Memories in all
     - 64

2. Arithmetic
=============

2.1 Formats
-----------

All values are two's complement unless stated. A complex value is stored with
I in the low half.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Symbol
     - Format
   * - Sample of receiver r, chirp n
     - x[n]
     - 16-bit I and Q
   * - Twiddle of angle index k
     - w[k]
     - 16-bit I and Q, scaled by 2^14
   * - Rotated sample
     - y[n]
     - 17-bit I and Q
   * - Factor of transmitter t, chirp n
     - P[t][n]
     - 12-bit I and Q
   * - Lane accumulator
     - a[h][t]
     - 36-bit I and Q
   * - Channel
     - c[h][t]
     - 24-bit I and Q
   * - Partition energy
     - e[h]
     - 48-bit unsigned
   * - Summed energy
     - E[h]
     - 51-bit unsigned
   * - Phase-center total
     - S[t]
     - 62-bit I and Q

2.2 Rotation
------------

The twiddle table holds w[k] = round(16384 cos(2 pi k / 64)) - j round(16384
sin(2 pi k / 64)) for k from 0 to 63, with round-half-away-from-zero. For
hypothesis h the rotator multiplies x[n] by w[(h n) mod 64]:

.. code-block:: text

   yI = (xI wI - xQ wQ + 2^13) >>> 14
   yQ = (xI wQ + xQ wI + 2^13) >>> 14

where ``>>>`` is an arithmetic shift. A full-scale sample at 45 degrees gives
a magnitude of 46,340, which fits in 17 bits, so no saturation is needed.

2.3 Fit
-------

For each hypothesis h and transmitter t, a lane accumulates over the 64
chirps:

.. code-block:: text

   aI[h][t] = sum over n of (yI PI - yQ PQ)
   aQ[h][t] = sum over n of (yI PQ + yQ PI)

Each chirp adds at most 2^27 in magnitude (17-bit by 12-bit, two products),
so the sum lies within plus and minus 2^33 and 36 bits cannot overflow. The
channel is rounded and saturated:

.. code-block:: text

   c = saturate24((a + 2^9) >>> 10)

where ``saturate24`` limits to the range -2^23 to 2^23 - 1. Only the upper
limit can be reached, by a sum of exactly 2^33 (samples of -32768 - j32768
with factors of -2048 - j2048 at hypothesis 0).

2.4 Energy and decision
-----------------------

Each partition reports for every hypothesis

.. code-block:: text

   e[h] = (sum over t of cI^2 + cQ^2) >> 2

which is at most 2^47. The selector adds the eight partition energies into
the 51-bit E[h] and keeps the running best. A hypothesis replaces the best
only when its E is strictly greater, so ties go to the lower hypothesis and an
all-zero cell selects hypothesis 0. ``rec_energy`` is E[bits 50 to 19] of the
selected hypothesis.

2.5 Phase-center accumulation
-----------------------------

For a cell with ``rec_energy`` at or above ``THRESHOLD``, with b the
reference transmitter ``REF_TX``, every receiver r and transmitter t adds

.. code-block:: text

   SI[t] += cI[r][t] cI[r][b] + cQ[r][t] cQ[r][b]
   SQ[t] += cQ[r][t] cI[r][b] - cI[r][t] cQ[r][b]

A cell adds at most 8 x 2^47, and a frame holds at most 1,024 cells, so the
62-bit totals cannot overflow within a frame. The 128 real products of a cell
are computed one per cycle by a single 24 x 24 multiplier, 16 per record beat.

3. Partition
============

3.1 Units
---------

A partition holds the following units. Each memory, clock gate and
synchronizer sits behind a wrapper module.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Memories
   * - ``ddm_stage``
     - writes each sample at the bank, slot and chirp given by the top, two
       chirps per word
     - 2 x ``fakeram7_128x64``
   * - ``ddm_rotator``
     - rotates each sample by the twiddle of the current hypothesis
     - none
   * - ``ddm_mac_lane`` x LANES
     - multiplies rotated samples by the factors and accumulates
     - none
   * - ``ddm_factor_store``
     - one store per transmitter, written over the register bus
     - 4 x ``fakeram7_64x28``
   * - ``ddm_result``
     - stores channel (h, t) at address 4h + t and reads the selected
       hypothesis
     - 2 x ``fakeram_256x64``
   * - ``ddm_energy``
     - sums the squares of the four channels of one hypothesis
     - none
   * - ``ddm_rx_ctrl``
     - start queue, loop counters, decision registers, register bus
     - none

3.2 Memory layout
-----------------

A staging bank holds four cell slots. Chirps 2m and 2m + 1 of slot s share
the word at address 32s + m, the even chirp in bits 31 to 0. The staging unit
keeps the even sample in a register and writes the word with the odd one.
Factor store t holds P[t][n] at address n in bits 23 to 0. Result bank b holds
c[h][t] at address 4h + t in bits 47 to 0.

3.3 Loop schedule
-----------------

The loop order is hypothesis outer, chirp inner. Lane j serves the
transmitters t with t mod LANES = j, one per cycle, so each rotated sample is
held for 4 / LANES cycles. The schedule for each legal value is given in the
following table.

.. list-table::
   :header-rows: 1

   * - LANES
     - Transmitters of lane j
     - Cycles per chirp
     - Cycles per hypothesis
     - Cycles per cell
     - Staging reads per cycle
   * - 1
     - 0, 1, 2, 3
     - 4
     - 256
     - 16,384
     - 1 in 8
   * - 2
     - j, j + 2
     - 2
     - 128
     - 8,192
     - 1 in 4
   * - 4
     - j
     - 1
     - 64
     - 4,096
     - 1 in 2

Each factor store is read once per use. At the end of a hypothesis the lanes
round their sums, and the four channels reach ``ddm_result`` and
``ddm_energy`` together, from a holding register that is written over four
cycles. The partition keeps one running cell and one queued start. The queued
cell reads its first word in the cycle after the last read of the running
cell, so the throughput is exactly 16,384 / LANES cycles per cell.

3.4 Pipeline
------------

Every memory output and every partition port is registered. The pipeline
from a staging read to a channel has the stages given in the following
table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
   * - 1
     - staging address
   * - 2
     - memory output (macro)
   * - 3
     - staging data, recoded twiddle and factor address registers
   * - 4
     - rotator partial products, reduced to two rows
   * - 5
     - rotated sample, and the recoded factor
   * - 6
     - lane partial products, reduced to two rows
   * - 7
     - lane product
   * - 8
     - lane accumulator
   * - 9
     - channel holding register (round and saturate)

The twiddle and the factor are Booth-recoded in stage 3, so each multiplier
needs two stages. The accumulator starts every hypothesis at 2^9, so the
rounding offset is already in the sum when it is saturated. Energy is
computed by one time-shared squarer and is reported 13 cycles after the
four channels are held. A queued cell's first read follows the running
cell's last read by the normal read interval of 8 / LANES cycles.

4. Top
======

4.1 Units
---------

The top holds the following units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Job
   * - ``ddm_cube_port``
     - pin registers in the north strip and channel ends, the rest in the
       spine
     - registered skid buffer on the cube stream, cell framing, stream
       error counts
   * - ``ddm_cube_fanout``
     - spine
     - second register stage, 32 bits to each partition with bank, slot and
       chirp
   * - ``ddm_sequencer``
     - spine
     - staging and result bank state, cell starts, range index of each
       cell in flight, frame-end markers
   * - ``ddm_selector``
     - spine centre
     - eight-way energy sum, running best, decision broadcast
   * - ``ddm_framer``
     - spine centre
     - reads the selected channels of each partition and builds eight beats
   * - ``ddm_rec_port``
     - south strip
     - registered skid buffer on the record stream
   * - ``ddm_phase_acc``
     - spine
     - phase-center accumulation with one time-shared multiplier
   * - ``ddm_regs``
     - spine, west
     - core-side registers and the register bus to the partitions
   * - ``ddm_ring_node``
     - spine, west end
     - ring packet node on ``clk_ring`` and the handshake crossing to
       ``ddm_regs``

4.2 Staging and result state
----------------------------

The sequencer owns all staging and result state. It sends every beat with its
bank, slot and chirp, and starts each cell in all eight partitions in the same
cycle. It keeps, in order, a queue of the cells and frame-end markers that are
complete and not yet started. The rules are the following.

* Beats go to the open bank, in slot order. A dropped short cell leaves its
  slot free for the next cell.
* A bank closes when its fourth cell is complete. It also closes at a cell
  boundary, with no cell in progress in it, when it holds at least one
  complete cell and no start is waiting in the partitions. A cell boundary is
  a cycle in which no cell is in progress and no first beat of a cell is
  taken, so cells that arrive back to back leave none.
* A closed bank is read-only and holds whole cells only. It opens again,
  empty, when the last of its cells has finished computing.
* A cell starts only while ``CTRL.run`` is set, when fewer than two cells are
  held in the partitions, and when the result bank that it will write has
  been read out. Result banks are used in turn.
* The queue holds 16 cells and markers. The cube port takes the first beat
  of a cell only while the queue has room for the entry that the new cell
  will add, behind the marker that the same beat adds when it ends a short
  ``LAST_RANGE`` cell. It holds back every first beat while 16 entries are
  queued, and a first beat that ends a short ``LAST_RANGE`` cell while 15
  are queued. The short cell that a held-back beat ends is dropped at once
  and its marker queued. No other beat is held back for the queue, so the
  cell in progress can always end and its bank can close.
* A part-filled bank closes only while ``CTRL.run`` is set, with no cell in
  progress in it, fewer than two cells held in the partitions and no
  unstarted cell waiting in the other bank.
* A result bank is freed when beat 7 of its record enters the record port.
* The readout order holds four entries, cells started or markers passed and
  not yet read out. While it is full, no cell starts and no marker passes.
* When a bank closes part-filled while a cell of the other bank is
  computing, its first cell is queued at once, and its record follows the
  previous one after exactly 16,384 / LANES cycles.
* The spine leaves reset two cycles before the partitions, and the cube port
  and factor accesses wait for the partitions.
* A frame-end marker at the head of the queue is passed to the selector's
  queue in cell order without a start. If ``CTRL.stop`` is set, passing the
  marker or starting the ``LAST_RANGE`` cell clears ``CTRL.run``.

4.3 Decision loop
-----------------

The decision loop is built as follows, counting from the last energy report
registered at the partition output (cycle 0). It takes 7 of the 8 allowed
cycles. The plan counted 6, ending at the partition's input register. The
decision register of the result bank loads one edge later, from that input
register, and the selected index counts as registered only there.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 1
     - spine input of the eight energies
   * - 2
     - carry-save tree, eight terms to two
   * - 3
     - 51-bit sum
   * - 4
     - running best, which is the decision after hypothesis 63
   * - 5
     - broadcast register near each partition row
   * - 6
     - ``sel_hyp`` input register inside every partition
   * - 7
     - decision register of the cell's result bank in every partition

The latency is measured by ``scripts/decision_latency.sh``, which runs its
own testbench (``tb/ddm_decision_tb.sv``) on the cases ``targets`` and
``ties`` and fails above 8 cycles.

4.4 Readout
-----------

The framer holds the decision of each result bank (hypothesis, energy and
range index, or a frame-end marker). For each record it reads partitions 0
to 7 in turn. It reads the next partition only when the record port can take
the beat and the phase-center accumulator has finished the products of the
previous beat. When beat 7 has been taken, the result bank is free. The
accumulator closes the frame after the last beat of the ``LAST_RANGE`` record
or when a marker reaches it.

4.5 Size
--------

The top's size is set by its registers and by the accumulator's datapath,
and it has no sizing parameter of its own. The statement of work estimated
about 17,000 cells. The synthesized top (``make top-synth`` on the RTL
frozen at e9637e9) has 27,611 cells, counted by unit in the following
table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Clock gates
     - Other cells
     - Total
     - What sets it
   * - ``ddm_phase_acc``
     - 1,422
     - 1
     - 9,923
     - 11,346
     - one 24 x 25 multiplier with an eight-term 48-bit carry-save tree,
       and the 62-bit I and Q totals of 4 transmitters
   * - ``ddm_cube_port``
     - 872
     - 0
     - 2,982
     - 3,854
     - the 256-bit pin register and the two-entry skid buffer
   * - ``ddm_selector``
     - 673
     - 0
     - 2,410
     - 3,083
     - eight 48-bit energies, their 51-bit sum and the running best
   * - ``ddm_regs``
     - 226
     - 0
     - 2,429
     - 2,655
     - register file, address decode and the partition bus
   * - ``ddm_rec_port``
     - 486
     - 0
     - 1,334
     - 1,820
     - the record beat register and its skid entry
   * - ``ddm_framer``
     - 333
     - 0
     - 1,477
     - 1,810
     - channel reads of eight partitions and the beat assembly
   * - ``ddm_sequencer``
     - 217
     - 0
     - 1,101
     - 1,318
     - bank state and the range index of each cell in flight
   * - ``ddm_ring_node``
     - 293
     - 0
     - 768
     - 1,061
     - the packet line and the crossing to ``clk_core``
   * - ``ddm_cube_fanout``
     - 266
     - 0
     - 337
     - 603
     - the second register stage of the samples
   * - reset synchronizers and glue
     - 10
     - 0
     - 51
     - 61
     -
   * - total
     - 4,798
     - 1
     - 22,812
     - 27,611
     -

The planned size of the top is therefore about 27,600 synthesized cells.
The clock tree, scan buffers and timing repair add to it, so the routed top
counts more (35,322 cells in run 05). The partition's planned size stays at
the statement of work's 28,000, which it meets at LANES = 2 (28,320 placed
in run 02).

5. Clocks, resets and modes
===========================

5.1 Clocks and modes
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
   * - ``clk_core``
     - 909 ps
     - 10 ns
   * - ``clk_ring``
     - 10 ns
     - 10 ns

Mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` at 1. In ``shift``
every flip-flop takes its scan input, and the clock gates are held open by
their test enable.

5.2 Resets
----------

Every flip-flop has a synchronous reset or none. Each top reset enters a
two-stage synchronizer in its own domain, and the core reset reaches the
partitions through two further register stages as ``rst_n``. Each reset is
also synchronized into the other domain, where it clears only that side of
the ring crossing. The clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - The engine stops, all staged cells, results and records in progress
       are dropped, every register returns to its reset value, and every
       ring access is answered with the reset status. ``cube_ready`` and
       ``rec_valid`` are driven low by the second ``clk_core`` edge after
       ``rst_core_n`` falls, so a receiver samples them low from the third,
       and stay low until the reset ends. ``rec_first`` and ``rec_last`` are
       driven low by the third edge. The factor memories keep their
       contents. The ring node goes on forwarding.
   * - ``rst_ring_n`` alone
     - Ring bytes inside the node are lost, and ``ring_out_valid`` is driven
       low by the second ``clk_ring`` edge after ``rst_ring_n`` falls, so a
       receiver samples it low from the third. Core state is kept, and a
       core access that the core domain has taken completes.
   * - both
     - the union of the above

5.3 Minimum reset lengths
-------------------------

The minimum lengths are derived from the synchronizers, the reset tree and
the crossing.

.. list-table::
   :header-rows: 1

   * - Reset
     - Needs
     - Minimum
   * - ``rst_core_n``
     - 2 synchronizer stages, 2 tree stages, 1 cycle in every flip-flop,
       and 3 ring cycles for the ring side to see it
     - 64 ``clk_core`` cycles, at least 4 ``clk_ring`` cycles
   * - ``rst_ring_n``
     - 2 synchronizer stages, 1 cycle in every flip-flop, and 3 core cycles
       for the core side to see it
     - 4 ``clk_ring`` cycles

The first access after a reset may come in the first cycle after the reset
ends. How it is answered is given in section 9.2.

6. Floorplan
============

6.1 Partition
-------------

The partition is near-square at 54% starting utilization. Data flows from
west to east. The staging and factor memories stand in one column on the west
side with their pins facing east, and the result memories on the east side
with their pins facing west. The west column stacks 2 x 21.6 + 4 x 6.0 =
67.2 um of macros, so halos in the stacking direction are at most 3.5 um.
Each macro has a 4 um channel in front of its pins for hold buffers. Sample
pins are at the west end of the spine-facing edge, energy and readout pins at
the east end, and the clock and register bus at the centre. Partitions route
signals on M2 to M5 and carry their own grid up to M6, whose straps are the
supply pins. M6 between the straps is left to the top (6.2).

The partition is built as follows (runs/02_first_placement.rst). The core
is the synthesized area, with every flip-flop counted at its scan twin's
area, divided by 0.54. The west column holds staging banks 0 and 1 and then
factor stores 0 to 3 from north to south, and the result banks stack from
the north. Every memory sits flush with the core edge. Halos are 0.5 um on
the sides and 1.5 um in the stacking direction. The 4 um pin channels are
hard blockages during placement and become soft after detailed placement,
so that hold buffers can use them. The pins are on M5 along the north edge,
in the following spans of the edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Span
   * - ``smp_*``
     - 0 to 20%
   * - ``go_*``, ``eng_idle``
     - 20 to 27%
   * - ``rst_n`` and register bus inputs
     - 27 to 48%
   * - ``clk_core``
     - centre
   * - register bus outputs and scan
     - 52 to 70%
   * - ``sel_*``
     - 70 to 76%
   * - ``nrg_*``, ``chn_*``
     - 76 to 100%

The partition grid has M5 and M6 straps at a 5.4 um pitch, with its supply
pins on M6. Signals use M2 to M5, M1 carrying cell pins only, and the clock
tree M4 and M5. Before run 07 the partition routed signals up to M6 as well,
yet its global route put almost nothing there (173 of 172,029 M6 track units
in run E, against 9,668 of 237,899 on M5).

6.2 Top
-------

The top is about 2:1. The partitions stand in two rows of four along a
horizontal spine. The north row is mirrored about the x axis, so that every
partition's pin edge faces the spine, and partition K sits in column K mod 4.
The first estimate is 500 x 250 um, with partitions of 115 x 105 um, 10 um
channels between columns, 5 um at the east and west edges, a 30 um spine
and 5 um north and south strips. The top routes signals on M1 to M7, and its
grid uses M8 and M9 over everything, with M7 straps at most 20 um apart
landing on the partition grid.

The top crosses the partitions on M6 as well as M7. Horizontal routes of the
top otherwise have only the spine and the two strips, because M7 runs
vertically and the partitions block M1 to M6. In the placed top of run 06B,
1,365 nets span the vertical cut at the die's centre, against about 1,280
horizontal tracks in the 30 um spine (M2, M4 and M6 at their pitches of
0.039, 0.048 and 0.064 um, less the global-route reductions of 40% on M2 and
25% above). The global route met that demand by detours: a 63 um net from
the framer to the phase accumulator carried 78 fF, and setup before repair
fell from -40.4 ps after the tree to -587.4 ps. The partition therefore
routes its signals on M2 to M5, and its LEF view blocks M1 to M5 over its
whole area but gives M6 only as its supply straps, which are pins. Between
the straps, each partition row offers about 1,300 horizontal M6 tracks (each
VDD and VSS pair of 0.288 um straps takes 0.672 um of every 2.70 um). In the
trial run 07X of the top with those views, setup before repair at global
routing was -37.7 ps and after repair -12.6 ps, against -587.4 and -146.9 ps
in run 06B. The partition's timing is closed without the top's M6 wires
above it; its own M5 wiring is sparse (about 4% of the track units), so the
coupling that they add is small, but it is not extracted at either level
(doc/integration.rst, limitations).

As built, the partition is 110.646 x 110.700 um and the die 482.584 x
261.400 um. Column positions are snapped to the 0.048 um pin pitch, so the
columns start at x = 5.040, 125.664, 246.288 and 366.912 um and the channels
are 9.978 um. The south row spans y = 5.0 to 115.7 um, the spine 115.7 to
145.7 um and the north row 145.7 to 256.4 um. The top grid is sized in 6.3,
with its supply pins on M9.

The cube port's 256 pin registers stand in the north strip and at the north
ends of the channels, next to their pins, and its skid buffer and framing
stand in the spine beside the fan-out that they feed. A pin register must
stand within reach of its pin, because the 292 ps inside the top (8.1) also
carries the hold buffers that a zero minimum input delay needs at the fast
corner. In run 06 at global routing these paths have 6.2 ps of setup slack at
the slow corner with up to seven hold buffers each, and 15.1 ps of hold
slack at the fast corner. The placer pulls the pin registers there from
their pins alone (152 in the strip and 104 in the channels in run 06), so
the floorplan sets no region for them. A placement region for the whole
port made global placement diverge. The cube controls,
``clk_core`` and ``rst_core_n`` lie within 20 um of the north centre, the
record pins within 80 um of the south centre, and the ring and scan pins on
the west and east edges within 15 um of the spine.

6.3 Power grid and IR drop
--------------------------

The 3% static drop budget is split as 1% inside a partition and 2% at the
top. The partition's run is fed only at the landing points of the top's M7
straps. The top's run is fed at its bumps, which stand at a pitch of 50 um
for each rail, the VSS bumps offset by half a pitch from the VDD bumps. Each
bump is taken as a 16 um square pad above M9, joined through V9 only to the
M9 straps of its own rail beneath it, and the run is fed along those
landings. The memories count 3.0 mW per 256 x 64, 2.0 mW per
128 x 64 and 1.0 mW per 64 x 28.

The top draws 416 mW (run 05), of which the eight partitions take 406 mW,
so each rail carries 594 mA, about 12 mA per bump and 73 mA per partition.
The IR run uses the nominal 0.7 V supply and the power of the typical
corner, so the top's 2% share is 14 mV. The grid is sized from these
figures as follows.

* M8 and M9 carry power alone. Their straps are 2.0 um wide, the widest
  that the rules allow, with 1.0 um between a VDD and a VSS strap, so each
  rail has a strap every 6 um. At 0.40 ohm per square this gives each rail
  1.2 ohm per square on each of the two layers, against 5.0 with the first
  grid's 1.6 um straps at a 20 um pitch. Current spreading from a pad into
  its 50 x 50 um share of such a mesh meets about 0.15 ohm, or 1.8 mV at
  12 mA. The 1.0 um spacing is the deck's minimum for straps this wide, and
  every via between them has at least two cuts.
* M7 straps 0.544 um wide at a 10 um pitch cross every partition's M6
  supply pins. A partition draws about 6 uA per square micron, so each
  M7 strap takes about 0.4 mA between two M8 straps 6 um apart, well under
  a millivolt of drop.
* In the spine and channels, M5 and M6 straps at a 5.4 um pitch feed the
  cell rails. The spine's own cells draw about 1 uA per square micron.
  The M5 straps run to 0.5 um from the partitions. Their offset keeps every
  strap at least 0.7 um from a partition's clock pin, which needs a free M5
  track to be reached. With the first grid, the straps stopped 2 um short,
  and the rails of the seven rows in that band were fed only from the
  channels, 120 um apart. Those rows dropped 16.5%.

The following table gives the grid at the top.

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
     - spine, channels, edges
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - spine, channels, edges
   * - M7
     - vertical
     - 0.544 um
     - 10 um
     - whole die
   * - M8
     - horizontal
     - 2.0 um
     - 6 um
     - whole die
   * - M9
     - vertical
     - 2.0 um
     - 6 um
     - whole die

7. Clocking, scan and cells
===========================

7.1 Clock gates and modes
-------------------------

``clk_core`` enters at the north centre and ``clk_ring`` at the west edge,
next to the ring pins. Clock gates with their test enable on ``scan_en``
cover the datapath registers of the lanes, rotator, energy unit and
accumulator. Each gate's enable includes its domain's reset, so that a
synchronous reset takes effect behind a closed gate. Valid and control
flip-flops stay on ungated clocks. Flow sessions after the tree leave
``scan_en`` free, so that the shift paths get hold repair together with the
functional ones.

7.2 Partition tree
------------------

The partition's tree is built from its clock port, with the clock gates'
branches below it, and clock wires are estimated on M5. The memories' clock
pins are taken off the root while the tree is built and are then joined to
the nearest leaf buffer of the ungated tree. Each memory is then clocked
together with the registers around it, not on a macro tree of its own. The
partition's mean insertion delay, measured on the routed partition with its
extracted parasitics at the slow corner, is the figure that the top is
balanced against (L\ :sub:`p`, 166.6 ps in run D of
runs/04_partition_routed.rst).

7.3 Top clock structure
-----------------------

The top's ``clk_core`` tree is drawn from the floorplan. Every partition's
clock pin lies at the centre of its spine edge, so the eight pins stand in
four pairs, one pair above and below the spine at each column centre
(x = 60.35, 180.97, 301.60 and 422.22 um). The structure has three parts.

* A trunk runs from the root buffer at the north pin (x = 241.3 um, in the
  centre channel between columns 1 and 2) down that channel to the spine
  centre (241.3, 130.7), with one repeater halfway.
* An H-tree in the spine splits at the centre to the quarter points
  (x = 120.65 and 361.91) and there to the four column taps, with a
  repeater halfway along each half of the first split. Every tap is
  about 309 um of wire and six buffers from the root, so the taps match at
  every corner.
* Each tap buffer drives its column's two partition clock pins, 15 um away,
  and the delay lines of the top registers in its segment of the spine.

The top's registers are grouped by the tap whose segment holds them (the
boundaries are at x = 120.65, 241.3 and 361.91), and within a segment by
region: the spine, the channels and strip to the north, and those to the
south. The cube port's registers in the north channels and the record
port's in the south centre channel thus get leaf trees of their own, which
keeps every leaf tree compact. Within each region, the port registers form a
group of their own, so that no port register shares a leaf tree with the
registers of a channel column. They are the registers on a path from or to a
data port through any combinational cells: forward from each data input to
a D or SI pin (the first register of each scan chain takes ``scan_in``,
which ``func`` times too), back from each output to a Q or QN pin, with
``scan_en`` left out. Each group has a driver at the centre of its clock
pins, fed from its tap through a delay line, and a leaf tree built by the
tree builder. The delay line's stages stand evenly spaced on the way from
the tap to the group's driver, so that they also repeat that wire, which is
up to 130 um long. Within the spine the way is straight; to a group above
or below the spine it runs along the spine to the nearest channel, along
the channel and then to the driver, so that no stage stands over a
partition. The clock gate of the accumulator forms a group of its
own, with the gate at the head of its leaf tree. The builder places the
buffers of a leaf tree at points over the partitions, and legalization
moves them into the nearest channel, up to 110 um from the pin registers of
the north strip; in trial run 07X, 15 of them then had 100 to 150 ps of slew
at the typical corner in the placement estimate, against the 60 ps limit.
So each net whose register clock pins exceed 55 ps at the slow corner is
split along its longer side: the half away from its driver moves to a copy
of the driver, placed at that half's centre and fed from the driver's own
input, and the driver moves to the centre of the half that it keeps. The
registers keep the same number of stages, and the long wire moves to the
driver's input. On run 07X's tree, two nets were split, and the worst
register clock pin fell to 48.4 ps at the slow corner. After the leaf trees
are built, each group's delay line is set at the slow corner so that its mean
arrival equals the target latency

  L\ :sub:`t` = T\ :sub:`tap` + L\ :sub:`p`,

where T\ :sub:`tap` is the arrival at the tap buffer's output. The top's
registers and the partitions' registers are then clocked together, so the
partition ports keep the 50% budgets of 8.1 on both sides, and the port
registers of the cube, record and scan ports sit within the leaf tree's own
spread of the mean arrival, against the 45.5 ps (5% of the period) that
sign-off allows. A delay line is built of buffers alone and shrinks more
from the slow to the fast corner than a tree with long wires does, so the
balance is reported at both corners when the lines are set, and the tree
stage's hold repair takes up what remains at the fast corner. With the
stages stacked at the group's driver, the first stage drove the whole wire
from the tap; that wire's delay hardly shrinks from the slow to the fast
corner, so the far groups came late at the fast corner only, and the hold
repair put eight or nine buffers on each cube-port input
(runs/10_release_1_1.rst, 10.2). Spreading the stages is meant to remove
that lateness at its cause; in the builds of that record it has not yet
removed the cube inputs' hold buffers (10.4, 10.5).

The branches below a tap are not shared between a partition's registers and
the top's. Paths between a partition and a top register in another column
share the tree only down to the spine centre. Derating then costs the
boundary paths 5% of the unshared latency on each side (about 11 ps of
setup at the slow corner and 8 ps of hold at the fast corner for paths
that cross columns). Hold at a boundary also needs the top register's own
hold time, so the top's hold repair, which sees the partition's timing
view, works on those paths after the tree and again after global routing.

The port budgets count from the clock arrival at the top's own registers
(8.1), so the integration notes give their mean latency for each corner.

``clk_ring`` clocks about 290 registers at the ring node, next to its pin,
and keeps the tree builder's own tree.

7.4 Scan
--------

Scan is full. Every flip-flop is replaced by its scan twin and stitched in
chains ordered by placement. Chains never mix clock domains, and none is
longer than 2,000 flip-flops. Each partition has four chains.

Chains are balanced strips walked in 8 um bands. No chain ends on the first
stage of a synchronizer, and every scan port has its own buffer. Because the
ASAP7 scan flip-flop has only an inverted output, each link of a chain
inverts the shifted data.

7.5 Cells
---------

LVT is the main flavour and gives the flip-flops and clock buffers. SLVT is
used only where setup needs it, at most 35% of the cells of each level.
Synthesis maps to LVT alone, so SLVT cells come only from timing repair.

8. Budgets and margins
======================

8.1 Port budgets
----------------

The cube stream leaves 909 - 590 - 27 = 292 ps inside the top for each of
pin-to-flop and flop-to-pin. The record leaves 909 - 410 - 27 = 472 ps. The
partition ports are budgeted at 50% of the period on each side, because each
is registered at both ends and crosses at most one spine width.

A level's port budgets count from the clock arrival at its own register
nearest the mean arrival over its own registers, at the corner timed, so
the partitions' registers are not counted at the top. Sign-off, the
hand-off constraints, the timing views and flat timing load one corner and
count from exactly that register. The flow's repair stages load the slow and
the fast corner together, and a session holds one reference register for
each clock. They count from the slow corner's register and move every -min
port delay by the fast corner's difference to its own register, so setup at
the slow corner and hold at the fast corner match sign-off. The register is
chosen on the latencies of the moment the SDC is read, so every built stage
reads it once its parasitics are set. Flat timing fails when one of its
port delays counts from another register than the top's sign-off takes.

8.2 Stage margins
-----------------

Setup is repaired with a margin that covers the estimation error of each
stage, and hold with a margin that covers the difference between the flat
hierarchy and the partition alone. The margins are given for each level.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ``ddm_rx``
     - Setup ``ddm_top``
     - Hold (both)
   * - placement
     - 45 ps
     - 80 ps
     - --
   * - clock tree
     - 30 ps
     - 95 ps
     - 15 ps
   * - global route
     - 20 ps
     - 50 ps
     - 10 ps
   * - detailed route
     - 0 ps
     - 0 ps
     - 6 ps
   * - post-route ECO
     - 0 ps
     - 0 ps
     - 12 ps

A stage's optimism at an endpoint is its slack at the stage minus its
extracted slack at sign-off's corner. ``scripts/margins.py`` holds each
margin against the 99th percentile of the optimism of the endpoints that
the stage leaves critical: those whose stage slack is below the margin
plus 91 ps (a tenth of the period), and at least the 5% with the least
stage slack. An endpoint further from the margin keeps its optimism in its
own slack. Over every endpoint the tail is made of endpoints that no
setup margin protects: at the partition, input-port registers that the
hold repair gives six buffers (141 ps) and clock-gate enables whose gate
is clocked 150 ps ahead of the registers once the tree is built, all with
202 to 372 ps of slack at placement; at the top, the cube port's input
registers (105 of its 107 placement endpoints at or over the 99th
percentile), whose capture clock comes 70 to 90 ps ahead of the port's
reference register once the tree is built and which gain about 150 ps of
hold buffers after placement; they end at 0.1 to 5 ps at sign-off, so
their optimism is real, but a placement repair cannot act on a path that
is a port, its buffers and a register.

``scripts/margin_parts.py`` splits the optimism into the built tree
against ideal clocks, the stage's wire estimate against OpenRCX, and the
netlist changes of later stages, by timing the routed database under each
of the stage's assumptions. On release 1.0's build (runs/09_margins_wires.rst,
9.4 and 9.5), the partition's critical endpoints need 41.7, 6.9 and 7.2 ps
at placement, clock tree and global route, within its margins, and the
top's need 78.6, 59.9 and 47.9 ps (the last with the gcell estimate of
8.3). The top's placement and global-route margins above are those
figures rounded up. They do not cover a build made with them: on the top of trial T2, routed with them,
the critical endpoints need 109.6, 108.7 and 51.2 ps, because a higher
margin moves the critical set to endpoints that the stage repaired harder
and that later stages change more. The top's margins therefore miss the
specification's rule, and are listed as pending. In release 1.1's build F
(runs/11_release_1_1.rst, 11.5) the top's critical endpoints need 111.8,
94.9 and 47.7 ps at placement, clock tree and global route, and 13.4 and
6.5 ps of hold at clock tree and global route: the global-route setup
margin and both hold margins hold there, the first two setup margins do
not. At its clock
tree the wire part dominates (99th percentile 96.2 ps over every
endpoint): the placement estimate cannot see the detours and layers of
the long spine and channel nets. Hold needs 13.3 and 7.0 ps at the top,
within 15 and 10 ps. In build J (runs/14_clock_routes.rst, 14.4), whose global route
sees the clock nets and whose top has its own gcell estimate (8.3), the
top's critical endpoints need 140.8, 130.7 and 92.3 ps of setup and 12.3
and 9.1 ps of hold: the global-route stage read the phase accumulator's
clear tree faster than before and left it unrepaired, and the post-route
ECO's hold repair put five buffers on the ``rec_ready`` path that the
record port's output-beat enables share.

The top's clock-tree margin is 95 ps, the 94.9 ps that build F needed
there, rounded up. With 60 ps, the phase accumulator's clear and enable
paths from ``u_framer/frame_end`` had 82 ps of slack after the tree in
build H, so no stage repaired them, and they lost 56 ps after it. Their
placement optimism (108 to 118 ps, mostly the wire estimate and the
derate on the unshared tree) set the top's placement figure there
(runs/13_port_reference.rst, 13.3).

The partition's timing views give its internal clock latency as clock
tree path arcs, which apply only to a propagated clock, so with ideal
clocks the partition's registers are clocked at its pin's time, together
with the top's registers, as the designed tree clocks them (7.3).
Placement therefore needs no planned latency at the partition pins;
timing them at minus the partition latency counted it twice (trial T1).

The post-route ECO repairs on the extracted database and routes every
signal wire again on its guides, which moves slack by some picoseconds
(run 07: -17.8 ps before it, -19.7 ps after it on the same endpoint). The
final stage therefore recovers setup without new wires: on every path
whose extracted slack at the slow corner is below 5 ps, LVT cells swap to
their SLVT twins, which share footprint and pins, and a swap that takes the
fast corner's hold below the detailed-route margin (6 ps) is undone
(``flow/scripts/vt_swap.tcl``). In run 07 it swapped 90 cells and took
setup from -19.7 to +0.1 ps at the flow's extraction; sign-off read
+5.5 ps.

8.3 Wire estimation
-------------------

Placement and clock-tree timing estimate every wire from its length, and
global-route timing and repair from its routed layers, with one resistance
and one capacitance per micron for each layer and one resistance for each
via. At global route the capacitance of each net is then set by the gcell
estimate at the end of this section. The values are generated from the OpenRCX rules of
the installed kit, so that the estimate and the sign-off extraction use the
same field-solver data.

The resistance of a layer is the sheet value of its RESOVER table at the
minimum width, which is also the value that OpenRCX applies to every wire of
that width. Via resistances are the kit's own (17.2 ohm for V1 to V3,
11.8 ohm for V4 and V5, 8.2 ohm for V6 and V7, 6.3 ohm for V8), which
OpenRCX reads from the database as well.

The capacitance of a layer is the expected coupling plus fringe of a
minimum-width wire, with both sides taken from the rules' OVER, UNDER and
OVER-UNDER tables. The following assumptions are made:

* The wire has the layer's minimum width and runs on the layer's track
  pitch from the technology LEF.
* On each side, every track is taken by another wire with the layer's
  routing share, so the nearest neighbour lies k tracks away with a chance
  of s(1 - s)^(k - 1). Beyond the last row of a table the wire counts as
  isolated.
* The layers above and below are covered by routing at the share times the
  width over the pitch, plus the level's own straps and rails. The nearest
  covered layer on each side selects the table, and the substrate or open
  space when none is covered.

The routing shares below are those at which each layer's estimate meets
OpenRCX on the long nets of the routed levels. They lie well above the
global router's mean usage, because signal wires run in bundles through
the channels and the spine, and the same wire density seen by one level's
extraction is not seen by the other's, so each level has its own values.

The supply cover of each level is taken from its power grid.

.. list-table::
   :header-rows: 1

   * - Level
     - M1, M2
     - M5
     - M6
     - M7
     - M8, M9
   * - ``ddm_rx``
     - 0.07
     - 0.11
     - 0.21
     - --
     - --
   * - ``ddm_top``
     - 0.07
     - 0.04
     - 0.11
     - 0.11
     - 0.16

The generated values of the routing layers are listed in the following
table (resistance in ohm/um, capacitance in fF/um).

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance
     - Share ``ddm_rx``
     - C ``ddm_rx``
     - Share ``ddm_top``
     - C ``ddm_top``
   * - M2
     - 29.7
     - 0.21
     - 0.137
     - 0.20
     - 0.148
   * - M3
     - 31.3
     - 0.43
     - 0.153
     - 0.45
     - 0.159
   * - M4
     - 18.0
     - 0.18
     - 0.133
     - 0.73
     - 0.218
   * - M5
     - 19.0
     - 0.06
     - 0.106
     - 0.27
     - 0.161
   * - M6
     - 11.9
     - 0.09
     - 0.119
     - 0.64
     - 0.220
   * - M7
     - 12.5
     - --
     - --
     - 0.20
     - 0.149

Clock nets that drive only registers are routed on the signal layers (M2
and M3) by the global router, while the clock layers carry the nets between
tree buffers. Placement-stage estimation of the tree uses the values of M5
for every clock net.

A per-layer value cannot follow a net's own neighbourhood. On the routed
levels the extracted capacitance per micron of nets routed almost wholly on
one layer spans a factor of 1.5 to 2.1 between the 10th and 90th
percentiles, so isolated nets are estimated high and crowded nets low.
With the values above, re-estimated on the stored routes of run D of
runs/04_partition_routed.rst and of run 05, 59.2% of the partition's nets
and 51.1% of the top's nets longer than 20 um are within 10% of OpenRCX, against the 90% of the
specification's target. The nets within the middle half of the extracted
capacitance per micron are within 10% for 82% (partition) and 56% (top).

The error splits by cause as follows, on the nets longer than 20 um of the
partition's run G and the top's run 07 (both rebuilt from release 1.0 with
byte-identical routed DEFs, runs/09_margins_wires.rst, 9.2). Each line
gives the share of nets that the part alone keeps within 10%: the global
route's length against the routed length, the same with each pin's stub to
its gcell centre added, the per-layer capacitance of the global route's
layers against that of the routed layers at equal length, and the per-layer
capacitance on the routed wires against OpenRCX.

.. list-table::
   :header-rows: 1

   * - Part alone
     - ``ddm_rx``
     - ``ddm_top``
   * - the flow's estimate against OpenRCX
     - 59.1%
     - 49.5%
   * - length of the global route
     - 96.2%
     - 94.8%
   * - length with the pin stubs
     - 84.0%
     - 90.7%
   * - layer assignment
     - 100.0%
     - 99.9%
   * - per-layer capacitance on the routed wires (coupling)
     - 50.1%
     - 52.9%

Length and layers are kept by the detailed router: it follows the global
route's guides, so the layer of every net changes by less than 3% of its
length. Vias are no separate cause either: a least-squares fit of OpenRCX
on each net's routed length per layer keeps 67.0% of the partition's nets
within 10%, and 67.3% with the routed via count added. The error is the
coupling that a per-layer value leaves out.

The global-route stage therefore estimates each net's capacitance from the
gcells that its route crosses (``flow/scripts/gcell_parasitics.tcl``,
``scripts/gcell_spef.py``). For every gcell and layer, the routing share is
the tracks that the global routes of the other nets take there, counted
from the stage's own guides and multiplied by U, plus the supply metal's
share of the gcell; the cover of the layers above and below follows as in
the per-layer values. The capacitance per micron of a minimum-width wire is
then evaluated with the same OpenRCX tables and the same expectation over
the nearest neighbour and the nearest covered layers, at that gcell's
shares. A net's capacitance is K times the sum, over its route segments
and the gcells that each crosses, of length times that value. The stage's
per-layer estimate (written by ``estimate_parasitics -global_routing``)
keeps its resistances and topology; each routed net's capacitances are
scaled to the gcell total, and the result is read back as SPEF. Nets whose
route stays in one gcell keep the per-layer value. The router's own stored
usage is not used, because it counts blocked tracks as used: on the
partition's M5 it is 35 times the wire that the guides hold.

Each level has its own U and K, U as the value that keeps the most nets
within 10% and K as the median ratio of OpenRCX to the sum:

.. list-table::
   :header-rows: 1

   * - Level
     - U
     - K
     - Fitted on
   * - ``ddm_rx``
     - 3.0
     - 0.797
     - the partition's routes of run G
   * - ``ddm_top``
     - 2.0
     - 0.860
     - the top's routes of build H

The wires pack into bundles, so a net's neighbours lie closer than the
mean gcell share suggests, and U > 1 stands for that. On the partition the
estimate keeps 75.6% of nets within 10% (59.1% with the per-layer values).
With the partition's U and K, the top's run 07 routes kept 62.4% (49.5%),
with a median deviation of +2.2%. Re-estimated by ``scripts/correlation.py``
on stored routes, the top's own U and K keep 65.3% of build H's nets
(61.7% with the partition's values; median deviation +0.0% against
+2.0%) and 64.7% of build I's, on which nothing was fitted (60.6%;
+0.5% against +2.6%). On run 07, with the partition's values, it gained
on every layer and length class at the top, and was weakest on two-pin
nets (56%) and on M5 (51%). Its largest deviations are two-pin nets read
about twice too high: at the partition nets over the memories,
at the top port and scan nets (``scan_in_*_buffered``, ``reg_rdata``,
``rec_data``), whose extracted capacitance per micron is that of an
isolated wire (about 0.09 fF/um) where their gcells' shares predict
0.2 fF/um. At the top of run 07, 1,136 nets were read more than 10% high
and 546 more than 10% low; on build I's routes with the top's own values,
988 and 612. In the flow,
on the partition built with it (build R1), the stage's own estimate keeps
74.0% of nets within 10%, with a median deviation of -0.2%. The fourth
attempt therefore misses the 90% target too (runs/09_margins_wires.rst,
9.3 and 9.7).

8.4 Slew on routed nets
-----------------------

Every pin's transition is limited to 320 ps at each corner (the kit's
default; OpenSTA takes it from the first Liberty view read). The
global-route stage repairs slew and capacitance with 20% margin on its
gcell estimate, and the post-route ECO's ``repair_design`` sees only a
wire-load model (EST-0027). Neither sees the resistance that the detailed
router gives a net whose many pins stand close together: pin access on M1
and M2 and a via stack at every pin. In build E (runs/11_release_1_1.rst,
11.1) one BUFx10 of the phase accumulator drove 71 OR3 inputs in a
32 x 11 um patch with 23 fF of wire; the global-route estimate gave 66 ps
at its output at the slow corner and no load of the top over the limit,
and the routed net's 262 resistor segments add up to 9.0 kOhm, which left
its far loads at 355 ps at the fast corner. The fast corner reads worst
because the kit's FF views give the inputs about a quarter more
capacitance (36.4 to 45.9 fF in all on this net, against 28.7 to 37.8 fF
at SS).

At the top, the ECO therefore reads the extracted slews before its repair
(``flow/scripts/slew_split.tcl``). Every net is routed again after the
repair, and in build E that alone moved each net's worst load by a factor
of 0.81 to 1.19 (median 1.00, 99th percentile 1.14, over the 254 nets
above 200 ps before and after; one scan-enable net went from 302.1 to
332.9 ps). A net counts when a load is over 1/1.19 of its limit (a 16%
margin, 268.8 ps) at either corner: its driver gets a twin, with the same
master and its inputs on the same nets, and the half of the loads that
lies farther from the driver moves to the twin. The loads keep their
logic depth. The twin stands at the point of the box of its input nets'
pins that is nearest the centre of its loads, so its input nets get no
longer. A net of one load has nothing to share, and its slew comes from
the wire, so it gets a BUFx4 repeater at the midpoint between driver and
load. Drivers that are registers, clock gates, partitions or ports, and
clock nets are reported and left alone.

In build G (runs/12_queue_reset_shift.rst) 18 nets count: ten scan-enable
and phase-accumulator buffers of 49 to 71 loads, three nets of 3 to 21
loads, three nets of one load (BUFx2 and BUFx3 drivers) and two nets
driven by partitions. The two placement rules come from the same build:
a twin at its far loads' centre stretched the input net of a BUFx6f from
99 to 197 um and read 359.1 ps at its own input, and a BUFx2 that drove
one load 108 um away read 77 ps at its pin and 321.3 ps at the load.

The partition's ECO is unchanged: its build has no load over the limit
after the ECO, and a changed partition changes the views that every top
stage reads. Its three worst loads stand at 321.2 to 321.4 ps before its
ECO and under 320 ps after it, only because the ECO routes them again;
this is a known weakness of the partition's flow.

9. Verification
===============

9.1 Testbenches
---------------

The function is verified by two self-checking testbenches on Verilator,
``tb/ddm_top_tb.sv`` for the top and ``tb/ddm_rx_tb.sv`` for one
partition. Both check every record, energy, channel word, register and
phase-center total against the case files of the reference model in
``tests/cases``, and a run prints ``BENCH PASS`` only when no check failed.
The runs are listed in ``design.json`` and ``designs/ddm_rx.json``, and
``scripts/run_bench.sh`` builds and runs them all. A run is named below by
its bench and plusargs. A run with ``+verilator+rand+reset+2`` starts from
random flip-flop and memory contents.

The port checks in the following table hold in every run of a bench, from
the first reset on.

.. list-table::
   :header-rows: 1

   * - Bench
     - Check
   * - top
     - ``cube_ready`` and ``rec_valid`` driven low by the second ``clk_core``
       edge after ``rst_core_n`` falls, so sampled low from the third, until
       the reset ends
   * - top
     - ``rec_first`` and ``rec_last`` driven low by the third edge after
       ``rst_core_n`` falls, until the next record
   * - top
     - ``ring_out_valid`` driven low by the second ``clk_ring`` edge after
       ``rst_ring_n`` falls, so sampled low from the third
   * - top
     - every ring byte leaves 16 ring cycles after it came in, unchanged
       unless it belongs to a request of this node, except where a ring
       reset lost it
   * - top
     - record outputs stable while ``rec_valid`` is high and ``rec_ready``
       low
   * - partition
     - ``nrg_valid``, ``chn_valid``, ``reg_ack`` and ``reg_err`` low and
       ``eng_idle`` high after every edge at which ``rst_n`` is low
   * - partition
     - no energy report without a started cell, no channel word without a
       readout request and no ``reg_ack`` without a request taken
   * - partition
     - ``eng_idle`` low while a cell is held and high otherwise, within
       four cycles

9.2 Resets and modes
--------------------

Each reset and mode rule of section 5 is covered by the runs given in the
following table. The minimum lengths are those of section 5.3: 64
``clk_core`` cycles and at least 4 ``clk_ring`` cycles for ``rst_core_n``,
4 ``clk_ring`` cycles for ``rst_ring_n``. The partition's ``rst_n`` needs
one edge in every flip-flop, and its bench applies one edge, or 64 where the
table says so.

.. list-table::
   :header-rows: 1

   * - Item
     - Run
     - Outcome checked
   * - ``rst_core_n`` alone in mid-traffic on the streams
     - ``ddm_top_tb +test=core_reset``: resets right after beat 0, 1, 31
       and 63 of a cell, with staging full and the cube port holding beats,
       in mid-frame, with beat 7 waiting and the next record in the skid
       buffer, and after the sink took beats 0 to 2 of a record
     - every record after the reset equals the model from the first cell
       after the lead-in cell, a record cut by the reset is discarded by the
       sink rule of the interface, ``FRAME_COUNT`` and ``STREAM_ERRORS``
       restart at 0, and the frame totals after the reset are right
   * - ``rst_core_n`` alone in mid-traffic on the ring
     - ``+test=ring +seed=3 +verilator+rand+reset+2``: a reset of 192 core
       cycles under 30 reads and 30 packets of other nodes, and requests
       wholly inside a reset of 384 core cycles
     - reads answered ok with the right data or answered reset, writes
       inside the reset answered reset and not done, other nodes' packets
       forwarded unchanged, registers at their reset values after it
   * - ``rst_ring_n`` alone in mid-traffic on the ring
     - ``+test=ring``: a reset at each byte of a forwarded packet, of a
       request and of a 16-byte run, back to back and with gaps, and under
       12 forwarded packets
     - core registers kept, a write either done whole or not done, no
       response or forwarded byte changed
   * - ``rst_ring_n`` alone in mid-traffic on the streams
     - ``+test=core_reset``: three resets at random points while records
       flow and the totals are read
     - every record and frame total as without the resets, ``THRESHOLD``
       kept, reads whose responses were lost are repeated
   * - ``rst_n`` alone in mid-traffic
     - ``ddm_rx_tb +test=resets`` (``+case=workload +rx=3`` and
       ``+case=targets +rx=6``): right after beat 29 of a cell, with a cell
       running and one queued, at each edge from 40 before to 2 after the
       energy report of hypothesis 6 (every pipeline stage of its
       channels), 0 to 10 cycles after a readout request, and 0 to 7 cycles
       after a factor read and a factor write
     - no energy, channel word or acknowledge of the dropped work,
       ``eng_idle`` high, a write acknowledged before the reset done, a
       write cut before its acknowledge done or not at all, and the cells
       staged after the reset computed right
   * - access in the first cycle after ``rst_core_n`` ends
     - ``+test=ring``: a read queued for the first ring cycle after a core
       reset under traffic, and a read right behind each cut write of the
       crossing sweeps; ``+test=core_reset``: registers written from the
       first ring cycle after each reset, and a cube beat held valid over
       the end of a reset
     - answered normally when ``rst_core_n`` rose before the ``clk_ring``
       edge of cycle 8 of its packet, and with the reset status when it is
       low at that edge (interface document, section 5.2); the beat is taken
       and dropped with its lead-in cell
   * - access in the first cycle after ``rst_ring_n`` ends
     - ``+test=ring``: a ``THRESHOLD`` write whose header is sampled at edge
       1 to 6 after ``rst_ring_n`` rises; ``+test=core_reset``: a read right
       after each ring reset in traffic
     - bytes sampled at the first two ``clk_ring`` edges after the rise are
       lost, and the node answers no request until it has seen valid low and
       forwards the rest of a cut packet unchanged, so a write whose header
       is sampled at edge 1 to 3 is not answered (register unchanged) and may
       come back to the master unchanged, and one from edge 4 is answered ok
       and done
   * - access in the first cycle after ``rst_n`` ends
     - ``ddm_rx_tb +test=resets`` and ``+test=modes``: a factor read and chirp
       0 of a cell in the first cycle after every reset
     - the read is answered with the word held before the reset, because
       the factor memories keep their contents, and the cell computes right
   * - requests while ``rst_n`` is low
     - ``ddm_rx_tb +test=resets``: ``reg_req``, ``go_valid`` and ``chn_req``
       in the last cycle of a 64-cycle reset
     - none is taken: no acknowledge, no energy, no channel word, and
       ``eng_idle`` stays high
   * - each reset at its minimum length
     - every top run (``core_reset_pulse`` and ``ring_reset_pulse``), and
       the partition runs above
     - as in the rows above, at exactly the minimum length
   * - both resets together
     - every top run powers up with both resets from time 0, each at its
       minimum length; ``+test=ring`` also applies both at random points in
       traffic, each at its minimum length with a random phase
     - every register at its reset value after each
   * - each reset alone at its minimum length, at random points
     - ``+test=ring``: the core reset alone and the ring reset alone, two
       rounds each, at random points and phases in ring traffic
     - registers reset after the core reset, kept after the ring reset
   * - resets from a random start state
     - ``+test=ring +seed=3 +verilator+rand+reset+2`` (both resets together);
       ``ddm_rx_tb +test=resets`` and ``+test=modes`` with
       ``+verilator+rand+reset+2`` (one edge of ``rst_n``)
     - every port check of section 9.1 and every register reset value after
       the power-up reset, then the whole run
   * - reset in each cycle of a transfer between the clocks
     - ``+test=ring``: ring reset at each ring cycle 8 to 22 of a
       ``THRESHOLD`` write and at every second cycle of a broadcast factor
       write, ring reset at ten points one core cycle apart in each of ring
       cycles 8 to 13 of a write, core reset at each ring cycle 4 to 20 of a
       factor write, core reset at each core cycle of ring cycles 7 to
       13 of a ``THRESHOLD`` write and of a factor write, and at each core
       cycle of ring cycles 8 to 13 of a read of ``ID``, a factor read, a
       write to ``ID`` and a factor write while ``CTRL.run`` is set
     - ring reset: up to cycle 10 the write is done or dropped, in every
       partition alike, and from cycle 11 it is done; core reset: an access
       answered ok is done, one answered reset is done or not, and nothing
       changes after the reset ends. Each answer is the access's own (data
       ``0x0DD30100`` for ``ID``, the word for a factor read, error for the
       write to ``ID``, busy for the factor write, whose word is unchanged)
       or the reset status with the data bytes echoed.
   * - mode change from ``func`` to ``shift`` and back
     - ``ddm_top_tb +test=core_reset`` and ``ddm_rx_tb +test=modes``: 300
       cycles at the 10 ns shift period with ``scan_en`` high and random
       ``scan_in`` while cells compute, then ``func`` again. The top then
       applies the ring reset alone and the core reset alone. The partition
       resets after the change in one round and across it in the other.
     - every register at its reset value, factors loaded again, and every
       record, frame total, energy and channel word right afterwards, with
       cells back to back at 16,384 / LANES cycles

A mode change has no function of its own. In the RTL, ``scan_en`` only holds
the clock gates open, because the scan paths are inserted after placement,
so the datapath registers behind the gates take a new value in every cycle
of ``shift``. In a netlist every flip-flop takes its scan input. The state
after a shift is therefore not defined, and the block is used again only
after both resets. The runs above check that it then behaves as after a
power-up, that the clock gates close again when ``scan_en`` falls, and that
no port is judged while the state is not defined. Because gate-level
simulation repeats every run on the stitched netlists, the same runs apply a
real shift there. In the top's gate-level runs the partitions are in RTL,
and a shift there gives them random resets and commands from the top's
chains, so the partition's own checks are off while ``scan_en`` is high and
are armed again by a reset of at least 8 cycles (``ddm_rx``, Checks); from
power-up they start at the first such reset (runs/08_release.rst).

9.3 Items without a run
-----------------------

The following items of the reset and mode rules have no run, for the reason
given.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - one reset alone from a random start, the other domain never reset
     - the domain that was never reset runs from random state, which the
       RTL's own assertions do not allow, and its outcome is not specified.
       A random ring side can hold a request that the core side serves once
       its own reset ends, so a core reset applied first does not leave the
       registers at their reset values. Power-up resets both domains
       together or the ring domain first. The mode change of the top comes
       closest, with the ring reset alone and then the core reset alone from
       the state that a shift leaves in a netlist.
   * - scan shift through the chains
     - the RTL has no scan path. The shift through every chain of the
       netlists is simulated by ``scripts/scan_shift.sh``.
   * - ``scan_out`` driven low in the RTL
     - the benches also drive the stitched netlists, where ``scan_out``
       carries the chains, so no run checks it
   * - ``go_valid``, ``sel_valid`` or ``chn_req`` in the first cycle after
       ``rst_n``
     - the partition keeps no record of staged cells or results over a
       reset, and the top starts no cell and reads no result then, so the
       outcome is not specified
   * - a reset that rises close to a clock edge
     - the synchronizer may take the rise one edge later in silicon, which
       moves every count above by one edge. Simulation resolves each rise at
       one edge.
