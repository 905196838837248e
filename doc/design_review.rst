=========================================
Doppler-division MIMO demodulator: review
=========================================

1. Findings
===========

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. A second review of the plan
added two cases (S1 and S2). Each finding below gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named as ``bench +plusargs``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - LANES = 4 with a slow stream: an idle engine closed a staging bank
       holding 42 beats of a third cell, leaving the next beat no legal place.
     - high
     - The sequencer owns all staging state. A closed bank is read-only and
       holds whole cells only, and closes on idle only at a cell boundary.
     - ``ddm_top_tb +test=slow`` (one beat in 24 from idle, 10,000-cycle pause in mid-cell) at LANES = 2, and the single-port assertion in ``ddm_stage``
   * - R2
     - ``rec_ready`` low for about 10,000 cycles: the next cell's decision
       overwrote the only decision register, and the stalled cell was read at
       the wrong hypothesis.
     - high
     - The decision is held per result bank in every partition and in the
       framer.
     - ``ddm_top_tb +test=stall``
   * - R3
     - A LAST_RANGE cell below THRESHOLD was never accumulated, so the frame
       never closed and two frames ran together.
     - high
     - The frame closes when the LAST_RANGE record has passed the
       accumulator, whatever its energy.
     - ``ddm_top_tb +test=threshold``
   * - R4
     - A core reset in mid-cell: the unreset source went on with beat 3,
       which was counted as beat 0, and every later cell was misaligned.
     - high
     - A change of range index starts a cell, short cells and extra beats are
       dropped and counted, and after a core reset beats are dropped until
       the range index changes.
     - ``ddm_top_tb +test=core_reset`` and ``+test=framing``
   * - R5
     - A ring reset cut a packet, and downstream nodes decoded a data byte as
       a header.
     - high
     - Packets are exactly eight bytes with idle between them. A node restarts
       its count on idle, decodes only eight-byte runs, and waits for idle
       after its own reset.
     - ``ddm_top_tb +test=ring``
   * - R6
     - A synchronous reset did not reach registers behind a closed clock gate,
       so partial totals survived a core reset.
     - medium
     - Every clock gate's enable includes its domain's reset. Valid and
       control flip-flops stay on ungated clocks.
     - ``scripts/reset_4state.sh`` and ``ddm_top_tb +test=core_reset`` (reset in mid-frame)
   * - R7
     - Clearing CTRL.run stopped at an arbitrary cell, so one frame was
       computed with two factor sets.
     - medium
     - An armed stop (``CTRL.stop``) ends the run at the frame end, and staging
       holds ``cube_ready`` low when full.
     - ``ddm_top_tb +test=refactor``
   * - R8
     - A registered staging flag let the sequencer start a second, empty cell
       in a one-cell frame.
     - medium
     - The sequencer counts closed, unstarted cells itself, and partitions keep
       no staging state.
     - ``ddm_top_tb +test=sparse`` and the start assertion in ``ddm_sequencer``
   * - R9
     - The partition's IR run fed every M6 strap, so the drop along M6
       between the top's landings was counted nowhere.
     - medium
     - The top's M7 straps are at most 20 um apart, and the partition's IR run
       is fed only at their landing points.
     - ``ddm_rx`` IR check fed at the landings (``signoff/ddm_rx.toml``) and
       over every M6 pin (``signoff/ddm_rx_ir_default.toml``),
       runs/04_partition_routed.rst
   * - R10
     - ``scan_en`` registered at the partition port was itself scan-replaced
       and followed chain data during shift.
     - medium
     - ``clk_core`` and ``scan_en`` are not registered at the partition
       boundary and reach the cells through buffers only.
     - ``scripts/scan_shift.sh`` on the routed netlists of both levels
       (runs/05_top_routed.rst)
   * - R11
     - The floorplan sums gave 260 um, not 250, and default halos did not fit
       the west macro column.
     - low
     - 5 um strips, halos of at most 3.5 um in the stacking direction, output
       registers outside the 4 um pin channel.
     - ``scripts/check_floorplan.py`` in CI, and placement of ``ddm_rx`` (runs/02_first_placement.rst)
   * - R12
     - A phase-center accumulator at the record's beat rate needed four
       complex multipliers, about 52,000 cells.
     - medium
     - One time-shared 24 x 24 multiplier, and the framer waits for the
       previous beat's products.
     - ``ddm_top_tb +test=saturation`` (THRESHOLD 0, full-scale channels)
   * - R13
     - A ring write followed at once by a read overran the crossing.
     - medium
     - The forwarding latency D = 16 is sized for a write followed by a read.
     - ``ddm_top_tb +test=ring`` (write then read after one idle cycle, factor and top register)
   * - R14
     - The installed 256 x 64 model ORs writes into the array and drives
       unknowns when idle, and the other two models are empty.
     - medium
     - The project's own SRAM models, with read data registered in the
       following cycle.
     - ``tb/ddm_sram_tb.sv`` (``scripts/run_bench.sh sram``) and every bench on the project's models
   * - R15
     - A full-scale sample rotated by 45 degrees overflowed 16 bits.
     - low
     - 17-bit rotated samples.
     - ``model/test_model.py`` and ``ddm_top_tb +test=saturation``
   * - R16
     - Equal energies had no selection rule.
     - low
     - Ties go to the lower hypothesis (strict greater-than).
     - ``model/test_model.py`` and ``ddm_top_tb +test=ties``
   * - S1
     - A dropped LAST_RANGE cell had no record, so the frame did not end, the
       armed stop was missed and two frames were summed as one.
     - high
     - A frame-end marker takes the dropped cell's place in cell order. It
       ends the frame and takes the armed stop without a record.
     - ``ddm_top_tb +test=framing`` (frame end by a marker, totals and
       FRAME_COUNT, the armed stop taken at the marker with staging filling
       behind it, ``cube_ready`` low, STATUS.idle after the frame's records,
       and the restart)
   * - S2
     - A core reset after the sink took three beats of a record: the unreset
       sink joined beats of two cells into one record.
     - medium
     - ``rec_first`` marks beat 0, and a beat with ``rec_first`` discards an
       unfinished record.
     - ``ddm_top_tb +test=core_reset`` (reset after the sink took beats 0 to 2, with a sink that is not reset)
