=======================================
Doppler-division MIMO demodulator ports
=======================================

1. Overview
===========

The demodulator (level ``ddm_top``) takes the radar cube of eight receivers
from the cube stream, returns one 32-channel record for every range cell on
the record stream, and is programmed over the register ring. Each of the
eight receive partitions (level ``ddm_rx``, instances ``u_rx0`` to ``u_rx7``)
connects only to the spine of the top. Every time below is counted in cycles
of the clock named with the port, and every bus is little-endian (bit 0 is
the least significant).

2. Top ports
============

The top has the following ports. The budget column gives the external delay
that the constraints of mode ``func`` apply.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - --
     - north centre
     - 909 ps period
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north centre
     - --
     - core domain reset, active low
   * - ``clk_ring``
     - in
     - 1
     - --
     - west
     - 10 ns period
     - ring clock, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - west
     - --
     - ring domain reset, active low
   * - ``cube_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - 590 ps
     - cube beat valid
   * - ``cube_ready``
     - out
     - 1
     - ``clk_core``
     - north
     - 590 ps
     - cube beat accepted when valid and ready are both high
   * - ``cube_data``
     - in
     - 256
     - ``clk_core``
     - north
     - 590 ps
     - receiver K in bits 32K+31 to 32K, Q in the upper half
   * - ``cube_range``
     - in
     - 10
     - ``clk_core``
     - north
     - 590 ps
     - range index of the beat
   * - ``rec_valid``
     - out
     - 1
     - ``clk_core``
     - south
     - 410 ps
     - record beat valid
   * - ``rec_ready``
     - in
     - 1
     - ``clk_core``
     - south
     - 410 ps
     - record beat accepted when valid and ready are both high
   * - ``rec_data``
     - out
     - 192
     - ``clk_core``
     - south
     - 410 ps
     - four channels of one receiver
   * - ``rec_hyp``
     - out
     - 6
     - ``clk_core``
     - south
     - 410 ps
     - selected hypothesis
   * - ``rec_energy``
     - out
     - 32
     - ``clk_core``
     - south
     - 410 ps
     - bits 50 to 19 of the selected summed energy
   * - ``rec_range``
     - out
     - 10
     - ``clk_core``
     - south
     - 410 ps
     - range index of the cell
   * - ``rec_first``
     - out
     - 1
     - ``clk_core``
     - south
     - 410 ps
     - high on beat 0 of a record
   * - ``rec_last``
     - out
     - 1
     - ``clk_core``
     - south
     - 410 ps
     - high on beat 7 of a record
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - west
     - 4 ns
     - ring byte valid from the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - west
     - 4 ns
     - ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - west
     - 4 ns
     - ring byte valid to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - west
     - 4 ns
     - ring byte to the next node
   * - ``scan_en``
     - in
     - 1
     - --
     - east
     - shift mode only
     - scan enable, held at 0 in ``func``
   * - ``scan_in``
     - in
     - 40
     - ``clk_core``, ``clk_ring``
     - east
     - shift mode only
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - ``clk_core``, ``clk_ring``
     - east
     - shift mode only
     - scan chain outputs

Chains 0 to 31 of ``scan_in`` and ``scan_out`` are the partition chains, where
chain 4K + C is chain C of partition K. Chains 32 to 38 hold the top flip-flops
of the core domain and chain 39 those of the ring domain. In the RTL the scan
outputs are driven low. The chains are stitched after placement.

3. Cube stream
==============

3.1 Transfers
-------------

A beat is transferred on a rising edge of ``clk_core`` at which
``cube_valid`` and ``cube_ready`` are both high. The source may raise
``cube_valid`` at any time and must hold the beat until it is taken.
``cube_ready`` does not depend combinationally on ``cube_valid``. Each beat
carries one chirp of all eight receivers, and a cell is 64 consecutive beats
with the same ``cube_range``, chirp 0 first. Gaps between beats are free.

3.2 Cell framing
----------------

The cube port compares the range index of every accepted beat with that of
the previous accepted beat. The rules below apply in order.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - beat with a new range index
     - the beat is chirp 0 of a new cell
   * - beats 1 to 63 of a cell
     - stored as chirps 1 to 63
   * - 64th beat of a cell
     - the cell is complete and becomes available for computation
   * - further beats with the same range index
     - dropped, each counted in ``STREAM_ERRORS.extra_beats``
   * - new range index before the 64th beat
     - the unfinished cell is dropped and counted in
       ``STREAM_ERRORS.short_cells``
   * - unfinished cell dropped whose range index equals ``LAST_RANGE``
     - a frame-end marker takes the place of the cell (section 4.4), and the
       cell is also counted in ``STREAM_ERRORS.short_cells``
   * - first beats after a core reset
     - dropped until the range index changes, then framing starts

Because the source is not reset with the core, the first cell after a core
reset is never computed, even when the reset ended between cells. This
includes the reset at power-up, so a source starts with one lead-in cell.
Beats dropped this way are counted neither as short cells nor as extra
beats, and never give a frame-end marker. A cell that is still unfinished
when the stream stops waits in its slot and is not counted. Consecutive
cells must carry different range indices, so ``LAST_RANGE`` is at least 1.

3.3 Back-pressure
-----------------

``cube_ready`` is low while the core domain is in reset, and it falls when the
staging memories hold no free slot. ``cube_ready`` is registered, so it falls
up to two cycles after the last free slot is taken. The port keeps the beats
of later cells taken meanwhile in its skid buffer and frames and counts them
once a slot is free. A slot is free when its staging bank is open and
has not yet received four complete cells. A bank that was closed becomes open
again, empty, once every cell in it has been computed. ``cube_ready`` never
waits for the record stream directly, but a stalled record stream stops cell
starts and so fills the staging memories.

The port also holds back the first beat of a cell while 16 complete cells and
frame-end markers wait to be started, or 15 when that beat ends a short
``LAST_RANGE`` cell and so adds a marker. The short cell is dropped and its
marker queued at once. Beats of the cell in progress are never held back. A
held-back beat waits in the skid buffer, ``cube_ready`` is driven low by the
``clk_core`` edge after the one at which that beat was transferred, and the
beat transferred at that edge is the last one taken, so at most two beats
wait. They are framed and counted once a cell or marker has left the queue,
which needs ``CTRL.run`` set.

4. Record stream
================

4.1 Beats
---------

Each computed cell gives exactly one record of eight beats, receiver 0 first.
A beat is transferred on a rising edge of ``clk_core`` at which ``rec_valid``
and ``rec_ready`` are both high. The record port holds every output stable
while ``rec_valid`` is high and ``rec_ready`` is low. ``rec_data``,
``rec_hyp``, ``rec_energy`` and ``rec_range`` are free while ``rec_valid`` is
low, as are ``rec_first`` and ``rec_last`` outside the window that section
4.3 gives. ``rec_hyp``, ``rec_energy`` and ``rec_range`` are the same on all
eight beats of a record.

Record beat K carries the four channels of receiver K in 48-bit words, as
follows.

.. list-table::
   :header-rows: 1

   * - Bits of ``rec_data``
     - Content
   * - 23 to 0
     - transmitter 0, I
   * - 47 to 24
     - transmitter 0, Q
   * - 95 to 48
     - transmitter 1, I in the low half
   * - 143 to 96
     - transmitter 2, I in the low half
   * - 191 to 144
     - transmitter 3, I in the low half

4.2 Order
---------

Records leave in the order in which their cells were completed on the cube
stream. A record stalled by ``rec_ready`` for any number of cycles is still
read out at its own hypothesis, energy and range index, because the decision
is held per result bank. While two records wait, no further cell is started.

4.3 Records cut by a core reset
-------------------------------

A core reset discards any record in progress. ``rec_valid`` is driven low by
the second rising edge of ``clk_core`` after ``rst_core_n`` falls, so a
receiver samples it low from the third, and it stays low until the next
record after the reset. ``rec_first`` and ``rec_last`` are driven low by the
third edge and stay low until the first beat of that record. A sink must
treat a beat with ``rec_first`` high as the start of a new record and discard
any unfinished one. A sink that counts eight beats from ``rec_first``
receives every record after a reset whole.

4.4 Frame end
-------------

A frame ends with the record whose ``rec_range`` equals ``LAST_RANGE``, or
with the frame-end marker that replaces a dropped ``LAST_RANGE`` cell. A
marker keeps its place among the cells, produces no record and needs no
staging slot or result bank. At a frame end the phase-center totals are
copied to the result registers, ``FRAME_COUNT`` is incremented and the
totals are cleared, whether or not the last cell was accumulated. The totals
are copied and ``FRAME_COUNT`` incremented once beat 7 of the ``LAST_RANGE``
record has been read from the partitions, which can be while the record port
still offers beat 6. A marker right behind a record may end its frame as
early. If ``CTRL.stop`` is set, ``CTRL.run`` is cleared and ``STATUS.stopped``
set when the sequencer starts the ``LAST_RANGE`` cell or passes its marker,
so that no cell after it is started (section 6.3). A marker passes only while
``CTRL.run`` is set.

5. Register ring
================

5.1 Packets
-----------

The ring carries packets of exactly eight consecutive bytes with
``ring_in_valid`` high, separated by at least one cycle with
``ring_in_valid`` low. ``ring_out_data`` is free while ``ring_out_valid`` is
low. The bytes are as follows.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - header: node in bits 7 to 4, opcode in bits 3 to 0
     - header with bit 3 of the opcode set
   * - 1
     - address bits 15 to 8
     - unchanged
   * - 2
     - address bits 7 to 0
     - unchanged
   * - 3 to 6
     - write data, bits 31 to 24 first (any value for a read)
     - read data, or the write data echoed
   * - 7
     - any value
     - status

The opcodes are 0x1 (read) and 0x2 (write). The responses are 0x9 and 0xA.
The node identifier of this block is 0x1. A request that is refused echoes
its data bytes, as a write does. When several codes apply, reset wins, then
error, then busy. The status codes are given in the following table.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x00
     - ok
     - access done
   * - 0x01
     - busy
     - factor access while ``STATUS.idle`` is low, nothing done
   * - 0x02
     - error
     - unknown address, a write to a read-only register, or a read of the
       broadcast factor page, nothing done
   * - 0x03
     - reset
     - the core domain was in reset, nothing done

5.2 Forwarding and latency
--------------------------

The node forwards every byte, valid bit included, with a fixed latency of
D = 16 cycles of ``clk_ring``. A packet whose header names node 0x1 with
opcode 0x1 or 0x2, in a run of exactly eight valid bytes, is a request to this
node. It leaves in its own place as the response, so the ring timing does not
change. Every other byte, including responses, other nodes' packets and runs
that are not eight bytes long, leaves unchanged.

The node counts bytes from the first valid cycle after a cycle with valid low.
A run is decoded only when the ninth cycle has valid low. A reset of the ring
domain loses the bytes inside the node, and ``ring_out_valid`` is low during a
ring reset. Bytes sampled at the first two ``clk_ring`` edges after
``rst_ring_n`` rises are lost. After its own reset the node answers no request
until it has seen valid low, and forwards the rest of a cut packet unchanged,
so a request whose header is sampled at one of the first three edges is not
answered and may come back to the master unchanged. A request from the fourth
edge is answered.

A request is handed to the core domain through a synchronized four-phase
handshake. The request is dropped whole when ``rst_ring_n`` is first sampled
low at a ``clk_ring`` edge up to that of cycle 9 of its packet (the header is
cycle 0), and it completes, with its response lost, when the first low sample
is at the edge of cycle 11 or later. At the edge of cycle 10 it is dropped
whole as well, unless ``rst_ring_n`` fell after the last ``clk_core`` edge
before that edge, in which case it completes. A request is answered with the
reset status when ``rst_core_n`` is low at the ``clk_ring`` edge of cycle 8 of
its packet (the cycle with valid low after byte 7), and normally when
``rst_core_n`` rose before that edge.

D is sized for the worst back-to-back case, a write followed after one idle
cycle by a read. The write is decoded at cycle 8 of its packet and its core
access starts at cycle 9. The read is decoded at cycle 17 and starts once the
write is done. Its data must be ready when byte 3 of its response leaves, at
cycle 12 + D. With a crossing and register access of at most W = 6 ring
cycles, this gives D = W + 6 = 12. D = 16 leaves four cycles of margin,
which covers a broadcast factor write. The result of a request is ready at
most 5 ring cycles after it is decoded.

5.3 Register map
----------------

Addresses are 16-bit word addresses. Unknown addresses answer error. Every
register resets with a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x0DD30100
     - block identifier and version
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``run``, bit 1 ``stop`` (stop at frame end)
   * - 0x0002
     - ``STATUS``
     - RO
     - 0x1
     - bit 0 ``idle``, bit 1 ``stopped`` (a frame-end stop was taken)
   * - 0x0003
     - ``STREAM_ERRORS``
     - RO
     - 0
     - bits 15 to 0 ``short_cells``, bits 31 to 16 ``extra_beats``, both saturating
   * - 0x0004
     - ``LAST_RANGE``
     - RW
     - 0x3FF
     - bits 9 to 0
   * - 0x0005
     - ``THRESHOLD``
     - RW
     - 0
     - compared with ``rec_energy``
   * - 0x0006
     - ``REF_TX``
     - RW
     - 0
     - bits 1 to 0, reference transmitter
   * - 0x0007
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames ended since reset
   * - 0x0020 + 4t
     - ``PHASE_I_LO`` of transmitter t
     - RO
     - 0
     - bits 31 to 0 of the real total
   * - 0x0021 + 4t
     - ``PHASE_I_HI``
     - RO
     - 0
     - bits 61 to 32 of the real total, sign-extended
   * - 0x0022 + 4t
     - ``PHASE_Q_LO``
     - RO
     - 0
     - bits 31 to 0 of the imaginary total
   * - 0x0023 + 4t
     - ``PHASE_Q_HI``
     - RO
     - 0
     - bits 61 to 32 of the imaginary total, sign-extended
   * - 0x1000 + 0x100p + 0x40t + n
     - factor P[t][n] of partition p
     - RW
     - none
     - bits 11 to 0 I, bits 23 to 12 Q; p from 0 to 7
   * - 0x1800 + 0x40t + n
     - factor P[t][n] of every partition
     - WO
     - none
     - as above; a read answers error

Unused register bits read as 0, and written bits outside a field are
ignored, including bits 31 to 24 of a factor. ``THRESHOLD`` is compared
unsigned. ``FRAME_COUNT`` wraps at 32 bits.

``STATUS.idle`` is high when ``CTRL.run`` is low, no cell is computing or
queued in any partition, no record is waiting or being sent and the
phase-center accumulator has finished, so the totals are copied before idle
rises. A refusal by a partition is reported as busy. ``CTRL.run``
starts the engine. ``STATUS.stopped`` is set when a frame-end stop clears
``CTRL.run`` and is cleared when firmware sets ``CTRL.run``. Writes to RO
registers answer error. The factor memories are not reset.

5.4 Accesses that meet
----------------------

The outcome is fixed wherever two requests can reach one register, memory or
the crossing, as given in the following table. The last column names the
testbench run that shows each case (bench and plusargs).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Run
   * - factor read or write while ``STATUS.idle`` is low
     - answered busy, nothing changes
     - ``ddm_top_tb +test=refactor``, ``+test=ring``
   * - ``CTRL`` write in the same cycle as a frame-end stop
     - the write wins, so firmware may start the next frame early
     - none places the write in exactly that cycle, because the ring and
       core clocks are unrelated; ``+test=refactor`` and ``+test=framing``
       write ``CTRL`` after the stop
   * - any ring access while the core domain is in reset, or one whose
       access was cut by a core reset
     - A core reset cuts an access when ``rst_core_n`` is low at one of the
       ``clk_ring`` edges of cycles 8 to 11 of its packet (the header is
       cycle 0). The access is then answered reset, with the data bytes
       echoed, and nothing changes in the core domain after the reset. When
       ``rst_core_n`` falls after that edge, the access completes and is
       answered with its own data and status. A factor write answered reset
       may have been done before the reset took effect, because the factor
       memories are not reset. A broadcast factor write is then done in all
       partitions or in none.
     - ``+test=ring`` (core reset in each ring cycle 4 to 20 and in each core
       cycle of ring cycles 7 to 13 of a write, in each core cycle of ring
       cycles 8 to 13 of a read of ``ID``, a factor read, a write to ``ID``
       and a factor write while ``CTRL.run`` is set, requests inside a long
       core reset)
   * - register read in the first ring cycles after a core reset
     - answered reset when ``rst_core_n`` is low at the ``clk_ring`` edge of
       cycle 8 of its packet (the cycle with valid low after byte 7), and
       normally when ``rst_core_n`` rose before that edge
     - ``+test=ring``, ``+test=core_reset``
   * - ring reset during a core access
     - dropped whole when ``rst_ring_n`` is first sampled low at a
       ``clk_ring`` edge up to that of cycle 9 of the packet, or at that of
       cycle 10 unless ``rst_ring_n`` fell after the last ``clk_core`` edge
       before that edge.
       Otherwise the core access completes and its response is lost.
     - ``+test=ring`` (ring reset in each ring cycle 8 to 22, and at ten points
       one core cycle apart in each of cycles 8 to 13)
   * - packet that starts as a ring reset ends
     - bytes sampled at the first two ``clk_ring`` edges after
       ``rst_ring_n`` rises are lost. The node answers no request until it
       has seen valid low, and forwards the rest of a cut packet unchanged,
       so a request whose header is sampled at one of the first three edges
       is not answered and may come back to the master unchanged. A request
       from the fourth edge is answered.
     - ``+test=ring``
   * - two requests to this node back to back
     - served in ring order, the first completes before the second starts
     - ``+test=ring`` (write then read of a register, a factor and a broadcast
       factor, one idle cycle apart)
   * - factor write to one partition and a broadcast write
     - served in ring order
     - ``+test=ring``
   * - phase-total read and a frame-end copy
     - all 16 total registers are copied in one cycle, and a read returns
       the totals of the last frame end before it. The two halves of one
       total read across a frame end belong to different frames, so
       firmware reads ``FRAME_COUNT`` before and after the totals and reads
       again when it changed, or reads while ``STATUS.stopped`` is set.
     - ``+test=threshold`` (the totals read without a pause while frames end)
   * - ``THRESHOLD``, ``REF_TX`` or ``LAST_RANGE`` written while
       ``STATUS.idle`` is low
     - not refused. The new value applies from the next record beat, marker
       or cell start on, so a frame in progress can see both values.
       Firmware writes them while the engine is idle.
     - none writes them while cells are computed

6. Operation
============

6.1 Start-up
------------

After both resets, firmware writes the factors of every transmitter and
chirp, sets ``LAST_RANGE``, ``THRESHOLD`` and ``REF_TX``, and then writes
``CTRL.run`` = 1. Beats are staged whether or not ``run`` is set. Cells are
started only while ``run`` is set.

6.2 Collisions on the streams
-----------------------------

The outcomes on the streams are given in the following table, with the run
that shows each.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Run
   * - stream stops in mid-cell
     - the cell waits in its slot, any number of cycles, until its beats
       arrive, and the complete cells of its bank wait with it, because a
       bank with an unfinished cell does not close. A cell boundary is a
       cycle in which no cell is in progress and no first beat of a cell is
       taken, so cells that arrive back to back leave none.
     - ``ddm_top_tb +test=slow``
   * - stream stops in mid-bank with the engine idle
     - the bank closes at the cell boundary and its complete cells are computed
     - ``+test=sparse``
   * - range index changes inside a cell
     - the short cell is dropped and counted, the new beat starts a cell
     - ``+test=core_reset`` (a dropped beat), ``+test=framing``
   * - record stalled for many cells
     - staging fills, ``cube_ready`` falls, and nothing is lost
     - ``+test=stall``, ``+test=framing``
   * - record stalled while the next cell's decision arrives
     - the decision is held per result bank, so the stalled record leaves at
       its own hypothesis, energy and range index, and the next record
       follows with its own
     - ``+test=stall`` (stalls of 10,000 and 20,000 cycles at beat 0, beat 5
       and in mid-readout, longer than a cell)
   * - cell queue full behind a cell of the open bank, with a short
       ``LAST_RANGE`` cell in progress in that bank
     - the first beat of the next cell is held back, the short cell is
       dropped and its marker queued, and the bank closes at the boundary.
       Cells and markers then leave in stream order, with ``CTRL.run`` low
       first or set throughout, and the held beat starts its cell.
     - ``+test=queue`` (one to three complete cells with ``CTRL.run`` low,
       five with it set, and random mixes of complete, short and
       ``LAST_RANGE`` cells with ``CTRL.run`` toggled)
   * - frame-end markers while the readout order is full
     - each marker waits for room and ends its frame in cell order
     - ``+test=sparse`` (six markers behind two waiting records)
   * - cube beat offered across the end of a core reset
     - taken once ``cube_ready`` rises, and dropped with the rest of its cell
       as the lead-in cell
     - ``+test=core_reset`` (reset while the port holds beats behind a full
       staging)
   * - ring reset while records flow
     - the streams and the core state are not disturbed, and only ring
       responses in flight are lost
     - ``+test=core_reset``
   * - ``CTRL.run`` cleared by firmware
     - the cell in progress and the queued one finish and are recorded
     - none clears ``CTRL.run`` while cells are computed

6.3 Frame-end stop
------------------

With ``CTRL.stop`` set, the sequencer starts no cell after the last cell of a
frame (or its marker). Staging goes on filling until it has no free slot,
then holds ``cube_ready`` low. ``STATUS.idle`` rises once the last record of
the frame has left. Firmware then reads the phase-center totals, rewrites the
factors and sets ``CTRL.run`` again. Every frame is therefore computed with
one factor set.

7. Partition ports
==================

7.1 Port list
-------------

Every partition port is on the edge that faces the spine. Every data port is
driven or captured by a flip-flop inside the partition. ``clk_core`` and
``scan_en`` are not registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``smp_valid``
     - in
     - 1
     - sample beat valid
   * - ``smp_bank``
     - in
     - 1
     - staging bank
   * - ``smp_slot``
     - in
     - 2
     - cell slot in the bank
   * - ``smp_chirp``
     - in
     - 6
     - chirp index
   * - ``smp_data``
     - in
     - 32
     - sample, I in bits 15 to 0, Q in bits 31 to 16
   * - ``go_valid``
     - in
     - 1
     - start of one cell
   * - ``go_bank``
     - in
     - 1
     - staging bank of the cell
   * - ``go_slot``
     - in
     - 2
     - slot of the cell
   * - ``go_rbank``
     - in
     - 1
     - result bank that the cell writes
   * - ``eng_idle``
     - out
     - 1
     - no cell running or queued, and the pipeline empty
   * - ``nrg_valid``
     - out
     - 1
     - energy of one hypothesis
   * - ``nrg_hyp``
     - out
     - 6
     - hypothesis of the energy
   * - ``nrg_value``
     - out
     - 48
     - partition energy
   * - ``sel_valid``
     - in
     - 1
     - decision of one cell
   * - ``sel_bank``
     - in
     - 1
     - result bank of the decision
   * - ``sel_hyp``
     - in
     - 6
     - selected hypothesis
   * - ``chn_req``
     - in
     - 1
     - read the selected channels of a result bank
   * - ``chn_bank``
     - in
     - 1
     - result bank to read
   * - ``chn_valid``
     - out
     - 1
     - one channel word
   * - ``chn_data``
     - out
     - 48
     - channel, I in bits 23 to 0, Q in bits 47 to 24
   * - ``reg_req``
     - in
     - 1
     - register bus request
   * - ``reg_we``
     - in
     - 1
     - write
   * - ``reg_addr``
     - in
     - 8
     - transmitter in bits 7 to 6, chirp in bits 5 to 0
   * - ``reg_wdata``
     - in
     - 32
     - factor, I in bits 11 to 0, Q in bits 23 to 12
   * - ``reg_ack``
     - out
     - 1
     - request done
   * - ``reg_err``
     - out
     - 1
     - request refused because the engine was not idle
   * - ``reg_rdata``
     - out
     - 32
     - read data, zero-extended
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

7.2 Transfers
-------------

Each port group has the following rules. All pulses are one cycle long.

.. list-table::
   :header-rows: 1

   * - Group
     - Rule
   * - Samples
     - One pulse of ``smp_valid`` per beat. The chirps of one slot arrive in
       order, 0 to 63, with any gaps. The sample is stored at chirp
       ``smp_chirp`` of the slot. The sender never writes a closed bank.
   * - Sequencing
     - One pulse of ``go_valid`` starts a cell, or queues it while another
       runs. A queued cell starts in the cycle after the last read of the
       running one, so cells follow without a gap. The sender never sends a
       third start while two are held. ``eng_idle`` follows the queue with a
       delay of at most four cycles.
   * - Energy
     - One pulse of ``nrg_valid`` per hypothesis, 0 to 63 in order. Every
       partition reports in the same cycle, because all start together.
   * - Decision
     - ``sel_valid`` writes ``sel_hyp`` into the decision register of
       ``sel_bank``. The framer reads a bank only after its decision.
   * - Readout
     - A pulse of ``chn_req`` reads the four channels of the selected
       hypothesis of ``chn_bank``. ``chn_valid`` is then high for exactly four
       consecutive cycles, transmitter 0 first. The sender waits for the
       fourth word before the next request.
   * - Register bus
     - A pulse of ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
       is answered by one pulse of ``reg_ack`` within 8 cycles, with
       ``reg_err`` and ``reg_rdata`` valid in that cycle. One request is
       outstanding at a time.

7.3 Requests that meet
----------------------

The outcomes where two requests reach one resource of a partition are given
in the following table, with the run of the partition testbench that shows
each.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Run
   * - ``reg_req`` while a cell runs or is queued, or in the cycle of
       ``go_valid``
     - answered with ``reg_err``, nothing changes
     - ``ddm_rx_tb +test=cells``, ``+test=meets``
   * - ``reg_req`` in the cycle before ``go_valid``
     - served, and the cell computes normally
     - ``+test=meets``
   * - ``go_valid`` in the last cycle of the running cell
     - the start is taken at once, so cells follow without a gap
     - ``+test=cells``
   * - ``sel_valid`` in the same cycle as ``chn_req`` for the same bank
     - the new decision is read
     - ``+test=meets``
   * - ``sel_valid`` for one bank with a readout of the other
     - the readout uses the decision of its own bank
     - ``+test=cells``, ``+test=meets``
   * - any request while ``rst_n`` is low
     - not taken, so no cell starts, no word is read and no request is
       acknowledged
     - ``+test=resets``
   * - ``rst_n`` falls during a cell, a readout or a bus request
     - the work is dropped, and no energy, channel word or ``reg_ack``
       follows. A factor write acknowledged before the reset is done, and
       one cut before its acknowledge is done or not at all.
     - ``+test=resets``
   * - readout of the result bank that the running cell writes, or a sample
       written to a closed staging bank
     - excluded by the rules of section 7.2, because the sequencer starts no
       cell into a result bank that has not been read out and writes open
       banks only. Inside the partition the result write wins.
     - none, the top never issues them
