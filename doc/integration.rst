Integration notes
=================

These notes are for the chip's top level, which places twelve copies of the block. The block's behaviour at its ports is in the Interface document, and its floorplan in the Floorplan document.

Hand-off views
--------------

``make views`` writes every view from the last routed database into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``trsv.lef``
     - Abstract with the pins, the M1 to M7 obstructions and the M9 supply pins.
   * - ``trsv_slow.lib``, ``trsv_fast.lib``
     - Timing models at SS and FF, each written in a session of its own from the SDC without its driving cells.
   * - ``trsv.v``, ``trsv.spef``, ``trsv.sdc``
     - Routed netlist, extracted parasitics and the functional constraints.
   * - ``trsv.gds``
     - Layout with the kit's cells merged. The SRAMs are the kit's abstract macros and stay empty.
   * - ``scan_chains.txt``
     - Scan chains, one header line each (chain, clock, scan input, scan output, length, inversion) followed by the flops from input to output.

The SRAM views of the kit are typical only, so every timing figure that crosses a memory is an estimate, carried with a 10% derate.

Pins and clocks
---------------

- Factor load and right-hand side are on the west edge, solution on the east, exchange on the north, and the register port, clocks, resets and test pins on the south.
- ``clk`` (833 ps) and ``reg_clk`` (10 ns) are asynchronous. The block's only crossing is the register handshake, and the top needs no constraint between the two clocks beyond the block's own.
- Port budgets count from the mean clock arrival at the block's port registers. The exchange ports use 65% of the period outside the block, so the coordinator's route to the north pins must stay within 540 ps.

Resets and test
---------------

- ``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized inside. Each pulse, each gap between pulses and any overlap of the two must last at least three ``reg_clk`` cycles.
- While ``reg_rst_n`` is asserted the register host drops ``reg_req`` and ignores ``reg_ack``.
- Scan: ``scan_en`` and ``test_mode`` high shift 16 chains at up to 100 MHz, chains 0 to 14 on ``clk`` and chain 15 on ``reg_clk``. The chains invert at every flop, and the chain file gives each chain's parity. ``test_mode`` holds the SRAM enables off and passes the reset pins straight to the flops.

Power
-----

The supply pins are the M9 stripes of the block's M8 and M9 mesh, 21.6 um apart. Sign-off measures the block's own static drop fed from those pins, with the SRAM powers of the requirements. The chip's limit of 3% per rail covers the top grid and the block together, so the top's grid must keep its own drop to the block pins within what the block leaves. The block's own worst drop is 2.05% on VDD and 2.16% on VSS, both at a vector bank (sign-off, r14), which leaves the top about 0.8% per rail. The block draws 154.7 mW at TT on the sustained workload, with the SRAM powers of the requirements (sign-off, r13).
