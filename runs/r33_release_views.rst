r33: release run of 4754d69, and the constraint views' reference register
=========================================================================

A fresh clone of 4754d69, with an empty build folder and an empty environment (``env -i`` with ``PATH`` and
an empty ``HOME``), ran ``make signoff`` in 110.7 minutes and gave SIGNOFF PASS for all four configurations
with the release bars::

    SIGNOFF PASS trsv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trsv-1.1: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS trsv-1.2: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS trsv-2.0: 31 passed; not applicable: lock, antenna, levels

The clone lay outside the project's checkout, where sign-off finds no lock to compare, so its lock check was
not applicable in every run. Release 2.0's figures equal r32's: setup +2.4 ps, hold +4.7 ps, 1,070 cycles in
822.83 ns, 162.01 mW, 56,532 cells synthesized.

Every own check passed, as listed in r34, which repeated them. This run is not the release: ``make
read-views`` on its layout, run after sign-off, led to a change of the constraint views.

The constraint views' reference register
----------------------------------------

``make read-views`` read every view without a stop or a new warning. Its timer read release 2.0's functional
constraints at 24.0 ps of worst setup slack at SS and 0.0 ps of worst hold slack at FF, both on the exchange's
``bxo_ready``, where sign-off reads +2.4 and +4.7 ps. The path from ``bxo_ready`` to
``u_vector_io.in_flight[1]``, sign-off's worst, was timed in the router's timer on this run's routed netlist
and parasitics, at SS, with the views' constraints and with variants of them:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Slack, ps
   * - ``views/trsv_func.sdc`` as committed in 4754d69
     - 24.3
   * - the same, with the source constraints' ``set_driving_cell`` line appended
     - 14.0
   * - sign-off's own reading (its extraction, its reference register)
     - 2.4

Two causes account for the gap:

- The views leave out the inputs' driving cell, as the Liberty models must (the driver's delay would enter
  every arc). This is 10.3 ps of the gap on this path, and it is kept: the top drives the pin itself.
- Each input and output delay counts from a port register's clock pin, the one nearest the mean clock
  arrival, which the constraints choose when they are read. The view sessions read the constraints before
  the parasitics, so they chose ``g_value[0].u_memory.read_data[0]``, whose routed arrival (209.6 to 249.1
  ps without the clock pin's driver) lies 10.7 ps under the routed mean of 240.0 ps. Sign-off chose
  ``u_regfile.g_entry[52].entry_value[29]`` (219.1 to 262.5 ps in the same reading), 11.5 ps later at the
  midpoint.

The views' sessions now read the parasitics first (commit 8da24bc). Release 2.0's constraint views then name
``u_csr.exchange_list[51]``, and only the reference pins change: the LEF, both Liberty models and the scan
chains are byte for byte the same. ``make read-views`` on this run's layout with the new views (every view
read without a stop or a new warning):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup slack, ps, 4754d69 / 8da24bc
     - Worst hold slack, ps, 4754d69 / 8da24bc
   * - Functional, SS
     - 24.0 / 15.0
     - 3.6 / 11.5
   * - Functional, FF
     - 98.7 / 91.6
     - 0.0 / 6.2
   * - Shift, SS
     - 166.7 / 166.7
     - 3.6 / 11.5
   * - Shift, FF
     - 425.9 / 425.9
     - 0.0 / 6.2

With the new views the exchange's ``bxo_ready`` reads 15.0 ps of setup at SS and 8.1 ps of hold at FF. The
worst hold at FF, 6.2 ps, is on a path inside the block and equals the flow's own figure. Of the 12.6 ps of
setup that remain against sign-off, the driving cell is about 10 ps, and the rest is sign-off's own
extraction and reference register.

Releases 1.1 and 1.2 keep their views as released, with the reference register chosen before the parasitics:
``make views-1-1`` and ``make views-1-2`` pass ``VIEW_CONSTRAINTS_FIRST=1`` and rebuild all 12 files byte for
byte (checked on this run's build folder with the new flow files).
