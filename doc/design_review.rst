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

2. Top clock structure and power grid
=====================================

The top's clock structure (specification 7.3) and power grid (6.2 and 6.3)
replaced the stock tree and the first grid after the first full pass. They
were reviewed before their first judged run, from the requirements and those
sections alone, in the same way as the plan. Each finding below gives the
failing case, its severity, the fix, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tree's coordinates did not match the outline of 6.2, which still
       gave the first estimate (500 x 250 um, 115 x 105 um partitions). On
       that outline the trunk at x = 241.3 um would run inside a north
       partition, and the root would stand above the die.
     - medium
     - 6.2 gives the outline as built (482.584 x 261.400 um). The script
       finds the pins, taps and spine centre by query from the placed
       partitions, and the trunk runs in the centre channel.
     - ``flow/scripts/clock_top.tcl`` log of the tree stage (runs/06_top_closure.rst)
   * - C2
     - A delay line of buffers shrinks more from slow to fast than a tree
       with long wires, so groups balanced at slow arrive apart at fast
       (about 14 ps if wire is a fifth of the partition's latency).
     - medium
     - The tree stage reports every group's mean at both corners after the
       lines are set, and hold repair after the tree sees both corners.
     - tree stage log and the ``clocks`` check of the top's sign-off run (runs/06_top_closure.rst)
   * - C3
     - A cube port register at the north end of a channel has about 180 um
       more clock wire than a spine register of its group, about 80 ps later
       at slow, past the 45.5 ps allowed.
     - medium
     - Registers are grouped by spine segment and by region (spine, north,
       south), each group with its own driver at the centre of its pins, its
       own leaf tree and its own delay line.
     - tree stage log and the ``clocks`` check (runs/06_top_closure.rst)
   * - C4
     - Hold from a partition output to a top register at fast needs the top
       register's hold time, the derate on the top branch and the register's
       offset from its group mean, 10 to 16 ps that the partition's own check
       does not see.
     - medium
     - Hold is repaired at the top against the partition's timing view after
       the tree and after global routing, and by the post-route ECO.
     - ``slack`` check of the top's sign-off run and ``scripts/flat_timing.sh``
   * - C5
     - Paths between a partition and a top register in another column share
       the tree only down to the spine centre, so derating costs about 11 ps
       of setup at slow and 8 ps of hold at fast, which neither level sees
       alone.
     - medium
     - Stated in 7.3. The top's repair and sign-off time these paths through
       the partition views, and flat timing times them through the netlists.
     - ``slack`` check of the top's sign-off run and ``scripts/flat_timing.sh``
   * - C6
     - 7.3 claimed that the stage margins cover 17 ps of derating. They do not
       (0 ps of setup and 6 ps of hold after detailed routing), and each level
       already derates its own branch.
     - low
     - The sentence was replaced by the derivation of C4 and C5.
     - specification 7.3
   * - C7
     - A 16 um square bump on M9 is wider than the deck's 2 um M9 limit and
       would short straps of both rails.
     - medium
     - The pad is taken above M9, joined through V9 only to its own rail's
       straps, and the IR run is fed along those landings.
     - ``flow/scripts/power_sources.tcl``, ``ir`` check of the top's sign-off run
   * - C8
     - The 2% share was given as 14 mV, that is at 0.7 V. At 0.63 V it would
       be 12.6 mV.
     - low
     - The IR run uses the nominal 0.7 V supply with typical power, which 6.3
       now states. The grid's own estimate meets either figure.
     - specification 6.3
   * - C9
     - The spreading drop was given as 0.1 ohm and 1.3 mV. A 16 um pad into a
       50 x 50 um share of the mesh meets about 0.15 ohm, or 1.8 mV.
     - low
     - 6.3 corrected. The grid needs no change.
     - specification 6.3
   * - C10
     - The port budgets count from the mean arrival of the top's registers,
       which is not stated for integration. Counted from the pin, the cube
       ready path would miss.
     - low
     - 8.1 gives the reference register of every session that times the
       ports, and the integration notes give the latency for each corner.
       Flat timing fails when a port delay counts from another register
       than the top's sign-off takes.
     - ``doc/integration.rst``, reference check of ``scripts/flat_timing.sh``
