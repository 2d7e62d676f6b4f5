r01, r02: synthesis effort and port timing
==========================================

The first synthesis of the complete RTL, at the default effort with LVT and RVT cells, missed the clock by
35 ps by its own estimate of the layout, on the path from ``u_sequencer.stage_slot[10]`` to
``u_accumulator.u_add.s1_sum[27]``. The log lines are kept with the tool notes in ``tools/``.

The estimate also counted the clock tree's latency against every output, because before the tree the
SDC's port delays have no reference pin and synthesis takes them from the clock source. The budgets count
from the registers' mean clock arrival, so the synthesis script now sets the clocks' latency to 0, which
times the ports against the registers' edge, and it builds at high effort.

.. list-table::
   :header-rows: 1

   * - Run
     - Effort
     - Port timing
     - Cells
     - Registers
     - Estimated slack (ps)
   * - r01
     - medium
     - from the clock source
     - 62,355
     - 9,416
     - -35
   * - r02
     - high
     - against the registers' edge
     - 65,300
     - 9,447
     - +1

The RTL was still being written, and r02 saw 31 registers more than r01, so the table shows the direction
of the change and not its exact size. Both figures are synthesis estimates, and neither run was placed.
