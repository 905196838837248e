====================================
03 Mutants and the checks they added
====================================

The first mutants run on the RTL (``signoff run --only mutants``) passed its
bars at both levels but left survivors. The top bench then gained checks for
them, and the check was run again on the same RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All modules
     - Control logic
     - Survivors
   * - ``ddm_rx``
     - first
     - passed
     - passed
     - 92
   * - ``ddm_top``
     - first
     - 26 of 30
     - 16 of 20
     - 2, 17, 23, 28, 90, 91, 95, 102
   * - ``ddm_top``
     - after the new checks
     - 29 of 30
     - 16 of 20
     - 23, 90, 91, 95, 102
   * - ``ddm_top``
     - with the sparse and framing checks (commit e9637e9)
     - 29 of 30
     - 17 of 20
     - 23, 90, 95, 102

The survivors were answered as follows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Outcome
   * - 2
     - ``ddm_framer`` readout order full
     - caught by ``+test=sparse``: six markers behind two waiting records
   * - 17
     - ``ddm_rec_port`` reset of ``rec_first``
     - caught by the check that ``rec_first`` and ``rec_last`` are low after a
       core reset until the next record
   * - 28
     - ``ddm_cube_port`` skid entry range change
     - caught by ``+test=stall``, whose source now sends one beat in two
       until the first record
   * - 91
     - ``ddm_sequencer`` waiting-bank test
     - caught by ``+test=sparse`` after the bars were first met: a second
       cell arriving while the first of a part-filled bank computes must
       start exactly 8,192 cycles after it, and the mutant starts it at
       8,219.
   * - 90
     - ``ddm_sequencer`` range slot write enable
     - not catchable: the extra write lands in a slot that is written again
       before it is read
   * - 102
     - ``ddm_rx_ctrl`` hypothesis capture step
     - not catchable: the captured value does not change between the two
       steps and is read several stages later
   * - 95
     - ``ddm_ring_node`` wait for a low request after reset
     - not reachable with resets of at least the minimum length, because the
       request is always low when the core side leaves reset
   * - 23
     - staging SRAM clock inverted
     - not catchable in zero-delay simulation, because every input is steady
       across the falling edge. Only timing analysis shows it.
   * - 92
     - ``ddm_rx_ctrl`` rotator clock-gate enable
     - power only: the extra clocking reaches no output

The reasons for 90, 102, 95, 23 and 92 come from reading the RTL and the
mutated netlist, not from a proof. The bench runs took 26.2 s together for
the top (12 runs) and 0.5 s for the partition (4 runs) on the new checks.
