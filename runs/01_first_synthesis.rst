============================
01 First synthesis and LANES
============================

The partition was synthesized at full size with each legal LANES value, to
set LANES so that one partition comes nearest the planned 28,000 cells. The
counts below are ASAP7 cells mapped at the slow corner with the flow's
settings (no full-adder map, ``-noabc``), before placement. They were made
from the RTL of commit 6eea37e, with LANES changed only in a scratch copy of
the package.

.. list-table::
   :header-rows: 1

   * - LANES
     - Mapped cells
     - Flip-flops
     - Clock gates
     - Cycles per cell
   * - 1
     - 14,308
     - 1,663
     - 8
     - 16,384
   * - 2
     - 18,861
     - 1,858
     - 9
     - 8,192
   * - 4
     - 26,319
     - 2,257
     - 11
     - 4,096

Placement adds scan flip-flops, taps excluded, buffers and repair. At
LANES = 2 the placed partition holds 28,320 cells (run 02), a factor of 1.50
over the mapped count. The same factor gives about 21,500 cells at
LANES = 1 and about 39,500 at LANES = 4, so LANES stays at 2, the planned
value. The throughput at LANES = 2 is measured by the top bench's workload
run: ``FIGURE cell_cycles 8192``, ``FIGURE lanes 2``, a product of exactly
16,384.

Not checked: the factor of 1.50 was measured at LANES = 2 only, so the
placed counts at 1 and 4 are estimates.
