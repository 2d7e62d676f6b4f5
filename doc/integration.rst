Integration notes
=================

The chip's top level places twelve copies of the block. The block's behaviour at its ports is in the Interface document, and its floorplan in the Floorplan document. Every figure below names the run (``r`` numbers are records in ``runs/``) or the command that gave it. Release 2.0's release run is r37, whose figures equal those of the record run r36. Releases 1.0, 1.1 and 1.2 are withdrawn (README, Status). Their release runs were r20, r22 and r29, and the figures of r22 and r29 equal those of the record runs r21 and r26.

Release 2.0
-----------

Release 2.0 is the 1.3 GHz grade of release 1.2. Its function and register map are release 1.2's, and it
takes release 1.2's slot: the same die, 247.86 x 165.24 um, and the same 643 pins in the same order, with
the same shapes on the same layers. Sign-off's frozen check holds the ports, pins, pin order and outline to
release 1.2's routed DEF (r36: 0 changes). Every layer inside the block is new. For the top level:

- ``clk`` runs at 769 ps. ``reg_clk`` and the scan shift stay at 10 ns. The port budgets are the same
  times as for release 1.2 (factor load 300 ps, right-hand side 330 ps, solution 375 ps, exchange 540 ps in
  and out, register port 5 ns), because the chip's routes to the engines stay.
- The one-period bounds on the reset pins and on the register handshake are 769 ps. The scan pins' budgets
  on ``clk`` in functional mode are 384.5 ps, half the period.
- Read again: all six views in ``views/``, which are release 2.0's. The abstract's pins equal release
  1.2's, pin for pin, and its obstructions are new. The Liberty models, both SDC views and the scan chains
  are new (Release 2.0's views, read on r35's layout, below). Release 1.2's views stay in
  ``release/1.2/views``.
- The scan chains are stitched anew: still 16, 15 on ``clk`` and one on ``reg_clk``, none mixing clocks, the
  longest 631 flops. The test program's patterns must be regenerated from ``views/scan_chains.txt``.
- The mean clock arrival at the port registers from an ideal edge at the pin is 229.6 ps at SS and 138.2 ps
  at FF on ``clk``, and 48.2 ps and 32.4 ps on ``reg_clk`` (view sessions of ``make views`` on r35's
  layout). Sign-off, counting the specification's BUFx4 on the pin, gives 261.7 ps at SS, 190.2 ps at TT
  and 150.6 ps at FF on ``clk``, and 76.9, 55.3 and 43.7 ps on ``reg_clk`` (r36). The top balances its
  interface registers against these.
- ``fl_ready``, ``rhs_ready`` and ``bxi_ready`` are low from the cycle after the edge that takes a start,
  whether a START write or an AUTO_START beat (Interface, Order and contention). A word that the top's
  drivers of ``fl_valid``, ``rhs_valid`` or ``bxi_valid`` offer from that cycle on waits, because the
  readies stay low until the solve's last exchange-out transfer.
- 329 spare cells in 20 groups stay for later metal-only fixes, spread as in release 1.1.

The block's figures for releases 1.2 and 2.0, from the sign-off runs r26 and r36:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r26)
     - Release 2.0 (r36)
   * - Compute clock
     - 833 ps
     - 769 ps
   * - Setup slack at SS, functional mode
     - +21.4 ps
     - +2.7 ps, on the exchange's ready
   * - Hold slack at FF and SS
     - +7.8 and +18.7 ps
     - +6.4 and +13.9 ps
   * - Port skew and mean insertion, ``clk`` at SS
     - 20.0 and 256.7 ps
     - 13.3 and 261.7 ps
   * - IR drop, VDD and VSS
     - 2.05% and 2.16%
     - 2.16% and 2.28%
   * - Power at TT on the workload, with the SRAMs at the requirements' estimates
     - 154.8 mW at 1.2 GHz
     - 162.1 mW at 1.3 GHz, 147.3 mW of it in the SRAMs
   * - Energy of the workload's solve (sign-off's power check)
     - not recorded
     - 917 nJ
   * - Solve of the workload
     - 1,070 cycles, 891 ns
     - 1,070 cycles, 822.8 ns
   * - Cells placed, macros aside
     - 68,280
     - 72,280
   * - SLVT share and hold buffers (``make check-final``)
     - 18.9% and 4.0% of the cell area
     - 25.6% and 3.8%
   * - Longest scan chain
     - 638 flops
     - 631 flops

Release 1.2
-----------

Release 1.2 lets the scheduler clear OVERRUN_COUNT by a write (specification, Deadline monitor, Clearing the
count). It is a metal-only ECO on release 1.1: every cell of release 1.1 keeps its master and place, and
eight of the ``u_csr`` group's spare cells take the new logic. For the top level:

- OVERRUN_COUNT at 0x00A becomes read-write. A write of any value clears it, at the ``clk`` edge at which the
  write is done, and a count step at that edge is counted after the clear. Reads, the reset value and the
  stop at 0xFFFF are as in release 1.1. No other register changes, and register write data bits 16 to 31
  stay unread.
- Pins, pin shapes, the outline and the base layers are release 1.1's. Sign-off's frozen check holds the
  ports, pins, pin order, outline and base layers to release 1.1's routed DEF (r25a, r26), so masks
  below the first metal are unchanged.
- Read again: the Liberty models at SS and FF. Their arcs moved by at most 0.82 ps at SS and 0.36 ps at FF,
  because 17 nets were routed again and the block was extracted anew. ``views/trsv.lef``, both SDC views and
  ``views/scan_chains.txt`` equal release 1.1's but for their generated-by line, so the chains, the shift
  length of 638 cycles and the clock arrivals at the port registers stand.
- 321 spare cells stay for later fixes. The ``u_csr`` group has eight left (Floorplan document, Spare cells).

The block's figures for the three releases, from the sign-off runs r20, r21 and r26:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Setup slack at SS, both modes
     - +21.4 ps
     - +21.4 ps
     - +21.4 ps
   * - Hold slack at FF and SS
     - +8.1 and +18.6 ps
     - +7.5 and +18.7 ps
     - +7.8 and +18.7 ps
   * - Port skew and mean insertion, ``clk`` at SS
     - 20.2 and 256.5 ps
     - 20.0 and 256.7 ps
     - 20.0 and 256.7 ps
   * - Mean insertion at the port registers from an ideal edge, ``clk`` / ``reg_clk`` at SS (``make views``)
     - 227.0 / 94.3 ps
     - 227.2 / 96.4 ps
     - 227.2 / 96.4 ps
   * - IR drop, VDD and VSS
     - 2.05% and 2.16%
     - 2.05% and 2.16%
     - 2.05% and 2.16%
   * - Power at TT on the workload
     - 154.7 mW
     - 154.8 mW
     - 154.8 mW
   * - Cells placed, macros aside
     - 67,535
     - 68,280
     - 68,280, of which eight spare cells now carry logic
   * - Longest scan chain
     - 631 flops
     - 638 flops
     - 638 flops

Release 1.1
-----------

Release 1.1 adds the deadline monitor (specification, Deadline monitor) as a functional ECO on release 1.0's
routed layout. For the top level:

- The register map gains DEADLINE at 0x009 (read-write, bits 15:0) and OVERRUN_COUNT at 0x00A (read-only,
  bits 15:0), and STATUS gains OVERRUN in bit 7. Addresses 0x009 and 0x00A read zero in release 1.0.
  Register write data bits 11, 14 and 15 are now read (by DEADLINE).
- Pins, pin shapes and the outline are unchanged: ``views/trsv.lef`` differs from release 1.0's only in its
  generated-by line, and sign-off's frozen check holds the ports, pins, pin order, outline and every placed
  cell of release 1.0. The top's floorplan and its routes to the block stand.
- Read again: the Liberty models at SS and FF, both SDC views and ``views/scan_chains.txt``. The chains
  gain the 42 new flops: chains 2 to 5 on ``clk`` now hold 638 flops, chain 6 holds 637 and chain 15 on
  ``reg_clk`` holds 70. Chain 6 inverts and chain 15 does not, the reverse of release 1.0, and a shift
  takes 638 cycles.
- The layout carries 329 spare cells in 20 groups for metal-only fixes (Floorplan document, Spare cells).
  They are named ``spare_*``, with their inputs tied low and their outputs open.

Release 1.0 remains buildable from this repository (``make check-release-1.0``) and is the whole of commit
3e81980.

The table above gives release 1.1's figures beside those of releases 1.0 and 1.2.


Hand-off views
--------------

``make views`` writes every view from release 2.0's last routed database (``build/ports_2_0/trsv.odb``) into ``build/views/``. ``make release-views`` copies the six views that the top level reads into ``views/``, where they are committed. Each of them opens with a line that says it was generated by ``make views``, and sign-off's rebuilt check holds each committed file to the one just built. Two rebuilds from one database gave identical files (r17). Release 1.1's six views stay in ``release/1.1/views`` and release 1.2's in ``release/1.2/views``. ``make views-1-1`` and ``make views-1-2`` rebuild them from those releases' layouts into ``build/views_1_1`` and ``build/views_1_2``. They run outside ``make signoff`` and CI now that the releases are withdrawn, and release 1.2's rebuilt equal to its released views in r35. The sections below Release 2.0 give release 1.2's figures unless they say otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - File
     - Content
     - Committed
   * - ``trsv.lef``
     - Abstract, 247.86 x 165.24 um, with the signal pins, the M1 to M7 obstructions and the M9 supply pins.
     - yes
   * - ``trsv_slow.lib``, ``trsv_fast.lib``
     - Functional-mode timing models at SS (0.63 V, 100 C) and FF.
     - yes
   * - ``trsv_func.sdc``, ``trsv_shift.sdc``
     - Constraints of each mode, as the timer holds them after the clock tree.
     - yes
   * - ``scan_chains.txt``
     - Scan chains: one header line each (chain, clock, scan input, scan output, length, inversion), then the flops from input to output.
     - yes
   * - ``trsv.v``, ``trsv.spef``, ``trsv.gds``
     - Routed netlist, extracted parasitics, and the layout with the kit's cells merged. The SRAMs are the kit's abstract macros and stay empty in the GDS.
     - no, build outputs only

Each timing view is written in a session of its own: the SS model, the abstract and the functional SDC in one, the FF model in a second, and the shift SDC in a third at SS. Every session reads the mode's SDC without its ``set_driving_cell`` lines, so a model carries neither another corner's delays nor the driver of the block's clock pin.

Pins
----

Spans are measured along the edge from the block's south-west corner in R0: x on the north and south edges, y on the west and east edges (``make read-views``, from ``views/trsv.lef``).

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - Factor load
     - ``fl_*``
     - west
     - M4
     - 130
     - 91.584 to 115.512
   * - Right-hand side
     - ``rhs_*``
     - west
     - M4
     - 131
     - 139.392 to 151.896
   * - Solution
     - ``sol_*``
     - east
     - M4
     - 131
     - 147.360 to 160.152
   * - Exchange out
     - ``bxo_*``
     - north
     - M5
     - 66
     - 72.672 to 78.936
   * - Exchange in
     - ``bxi_valid``, ``bxi_ready``, ``bxi_data[41:0]``
     - north
     - M5
     - 44
     - 79.008 to 83.160
   * - Exchange in, ignored bits
     - ``bxi_data[63:42]``
     - north
     - M5
     - 22
     - 5.664 to 7.704
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - south
     - M5
     - 79
     - 88.992 to 102.168
   * - Clocks and resets
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
     - south
     - M5
     - 4
     - 102.240 to 140.568
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 34
     - 145.920 to 158.712

The block may be placed R0, MX, MY or R180, never turned by 90 degrees, because its pins would then lie across the routing direction of their layer.

The exchange pins take 10.5 um of the north edge, a third of the way from its west end. The exchange ports have 540 ps outside the block in each direction, counted from the mean clock arrival at the block's port registers, and those 540 ps must hold the coordinator's own clock-to-output or setup, its clock skew against the block's port registers, and the route with its repeaters. The north edge of every copy must therefore face the coordinator at mid-die, and the exchange span should sit on the side of the edge nearer the die's centre line:

.. list-table::
   :header-rows: 1

   * - Copy placed
     - Orientation
     - Exchange pins
   * - below the centre, east of it
     - R0
     - facing north, at the copy's west end
   * - below the centre, west of it
     - MY
     - facing north, at the copy's east end
   * - above the centre, east of it
     - MX
     - facing south, at the copy's west end
   * - above the centre, west of it
     - R180
     - facing south, at the copy's east end

Note that MY and R180 swap the west and east edges, so the factor-load and right-hand-side pins then face east and the solution pins west.

Clocks
------

``clk`` (833 ps) and ``reg_clk`` (10 ns) are asynchronous. The block's only crossing is the register handshake, and the top needs no constraint between the two clocks beyond the block's own.

The top balances its registers on each interface against the block's mean clock arrival at its port registers. That arrival is counted from the block's clock pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Ideal edge at the pin (ps), ``make views``
     - BUFx4 driving the pin (ps), sign-off r21
   * - ``clk``
     - SS
     - 227.2
     - 256.7
   * - ``clk``
     - TT
     - not computed
     - 186.8
   * - ``clk``
     - FF
     - 137.3
     - 148.3
   * - ``reg_clk``
     - SS
     - 96.4
     - 110.9
   * - ``reg_clk``
     - TT
     - not computed
     - 82.9
   * - ``reg_clk``
     - FF
     - 60.8
     - 67.4

The first column is what the view sessions print for release 1.1's and release 1.2's layouts, which agree (``make views`` and ``make views-1-1``, r25). Earlier versions of this table gave 95.0 and 60.1 ps for ``reg_clk``, which the view sessions of release 1.1's final layout do not reproduce. The view sessions give the figure from an ideal edge at the pin, as the models see it. Sign-off's clock report counts from the specification's BUFx4 driver on the pin, so its figures include that buffer. The top adds the delay of its own driver of the pin to the first column. The port registers' arrivals lie within 20.0 ps of the mean at SS (sign-off r21, 587 registers on ``clk``, limit 41.65 ps), and within 0.7 ps on ``reg_clk``.

The models also state the spread of the block's whole tree, as ``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins (read from ``views/trsv_slow.lib`` and ``views/trsv_fast.lib`` at zero input transition): 156.8 to 308.8 ps on ``clk`` and 93.5 to 99.1 ps on ``reg_clk`` at SS, and 92.3 to 179.0 ps and 58.9 to 62.8 ps at FF in release 1.1 (release 1.0: the same on ``clk``, 90.7 to 97.7 ps and 57.0 to 61.9 ps on ``reg_clk``). Release 1.2's models state the same spreads to within 0.01 ps. The timer uses these only where the top's clocks are ideal (see below).

Timing models and port budgets
------------------------------

The models were built with the constraints of the functional mode: clock uncertainty of 25 ps for setup and 10 ps for hold on both clocks, derates of 0.95 and 1.05 on cells and nets, and 0.90 and 1.10 on the four SRAM macros (``views/trsv_func.sdc``, written in the SS view session, and equal to what sign-off r21 checked in its sdc check). The minimum period that they state is 818.0 ps for ``clk`` and 778.5 ps for ``reg_clk`` at SS (746.8 ps for ``reg_clk`` in release 1.0).

The models hold no port budget. They hold the block's own part of each port path, against the clock edge at the block's clock pin, with the insertion delay inside each arc: a setup and a hold arc at every input, and a clock-to-output arc at every output. The budgets themselves are in the SDC views, as input and output delays on a port register's clock pin (``-reference_pin``), which only the block's netlist can resolve. We read the views as the top would (``make read-views``, r17) and found:

- The setup and hold arcs carry the block's derates, but the clock-to-output arcs do not. With the top's own 5% derate on cell delays, ``sol_data[0]`` reads 387.1 to 464.3 ps at SS from the model against 387.1 to 464.1 ps on the routed netlist with ``trsv_func.sdc``, and 215.4 to 249.4 ps at FF on both. The top therefore applies its 5% derate to the block's delay arcs once, and no derate to its check arcs.
- No arc contains the clock uncertainty. The top applies its own.
- The top must time the block with propagated clocks. With an ideal clock, the timer takes the insertion delay back out of every arc (``bxi_data[0]`` then needed its data 156.8 ps earlier at SS).

The model's arcs of release 1.1, worst port of each group, with every delay outside the block at zero (``make read-views``, r21). Release 1.0's (r17) differed by less than 9 ps in every entry but the register port's input setup at SS, 459.2 ps then, which the new write-data registers moved. Release 1.2's (r26) differ by 0.1 ps at most. A negative setup means the data may arrive after the clock edge at the block's pin. Clock-to-output is shown as read, before the top's derate.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, SS / FF (ps)
     - Hold, SS / FF (ps)
     - Clock to output, SS / FF (ps)
   * - Factor load
     - -37.5 / -46.0
     - 156.8 / 107.0
     - 410.1 to 441.3 / 226.6 to 236.8
   * - Right-hand side
     - 135.9 / 63.0
     - 153.6 / 107.0
     - 417.1 to 447.2 / 231.1 to 242.0
   * - Solution
     - 78.5 / 37.2
     - 155.1 / 94.5
     - 397.3 to 527.3 / 217.5 to 288.9
   * - Exchange in
     - -21.5 / -41.8
     - 127.4 / 99.5
     - 341.6 to 368.6 / 201.1 to 212.7
   * - Exchange out
     - -24.3 / -22.8
     - 172.4 / 105.9
     - 321.3 to 416.6 / 191.6 to 238.4
   * - Register port (``reg_clk``)
     - 474.2 / 214.4
     - 44.9 / 36.8
     - 331.7 to 435.2 / 172.9 to 215.2
   * - Test
     - 128.6 / 48.1
     - 189.3 / 112.9
     - 335.1 to 494.8 / 170.0 to 270.6

An input meets its budget when the mean arrival plus the budget plus the setup arc stays within the period less the uncertainty. For the exchange inputs at SS that is 227.2 + 540 - 21.5 = 745.7 ps against 808 ps, a margin of 62.3 ps. In release 1.0 the routed netlist read with ``trsv_func.sdc`` gave 47.6 ps for the same ports (r17), because the SDC's reference register is clocked 14.8 ps after the mean.

The ignored exchange bits ``bxi_data[63:42]`` have no arc. The reset inputs have no budget: the block bounds each one by a maximum delay of one compute period from its pin, and the top must add its own bound on the route to the pin.

Every data input is registered at its pin and every output comes from a register (Interface document), so no port arc passes through an SRAM's timing view. The SRAM views are typical only, so the block's internal paths into and out of the memories, its minimum period where a memory path sets it, its power and its IR drop are estimates.

Constraints on the routed netlist
---------------------------------

We read each SDC view on the routed netlist with its parasitics in the router's timer, one session a mode and corner (``make read-views``): release 1.0's views on ``build/eco`` in r17, release 1.1's on ``build/hold_1_1`` in r21, and release 1.2's on ``build/eco_1_2`` in r26. Every command of both files matched its objects in every release.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack (ps), 1.0 / 1.1 / 1.2
     - Worst hold slack (ps), 1.0 / 1.1 / 1.2
     - Unconstrained endpoints, 1.0 / 1.1 / 1.2
   * - Functional
     - SS
     - 15.0 / 14.9 / 14.9
     - 3.1 / 8.8 / 8.8
     - 45 / 42 / 42
   * - Functional
     - FF
     - 143.3 / 142.4 / 142.4
     - 1.4 / 3.2 / 3.3
     - 45 / 42 / 42
   * - Shift
     - SS
     - 81.1 / 63.3 / 63.3
     - 3.1 / 8.8 / 8.8
     - 45 / 42 / 42
   * - Shift
     - FF
     - 434.7 / 429.1 / 429.2
     - 1.4 / 3.2 / 3.3
     - 45 / 42 / 42

These figures differ from sign-off's (setup +21.4 ps at SS, hold +7.5 ps at FF, r21), which extracts its own parasitics and drives every input through a BUFx4. The worst hold of the reading is on a test input driven by an ideal edge. The unconstrained endpoints are the same in both modes: the 22 ignored exchange bits ``bxi_data[63:42]``, the write-data bits that no register uses (19 in release 1.0, 16 in release 1.1, since DEADLINE reads bits 11, 14 and 15), and the first stages of the four reset synchronizers, because the resets carry only their maximum delay and no input delay. In release 1.1 the timer also names the 9 spare flops as unclocked, since their clock pins are tied low.

The first reading was made in OpenROAD (r17). Its figures for the models are the same, but its timer passes no rising clock edge through a clock gate whose test enable is held at 1. In shift mode the registers behind the 92 clock gates were then unclocked, among them the register that the shift SDC names as the reference pin of every ``clk`` port, and 8,905 endpoints were left unconstrained. The router's timer times them. A top that times shift mode in OpenROAD must keep this in mind.

What was read, and what was not:

- Read: the LEF and both Liberty models around one instance in a small top netlist (``tests/cases/views_top.v``), linked and timed with both clocks at the block's pins, and each SDC on the routed netlist at SS and FF.
- The scan chain description was read by ``make scan-sim``, which shifted every chain of the routed netlist as the description gives it (16 chains, 0 errors, r17 and r21).
- The models of release 1.1 read as release 1.0's did at the ports quoted above: ``sol_data[0]`` 387.1 to 464.3 ps at SS and 215.4 to 249.4 ps at FF with the top's derates, ``bxi_data[0]`` setup -37.2 ps at SS (r21).
- Not read: the GDS, and the netlist and parasitics as a top's flat timing would read them with ``read_spef -path``. No top-level layout was routed to the LEF's pins.

Release 2.0's views, read on r35's layout
-----------------------------------------

``make read-views`` read release 2.0's six committed views on r35's routed layout (``build/ports_2_0``)
without a stop or a warning, and sign-off's rebuilt check found them equal to the views that r36 built from
that layout. The view sessions read the routed parasitics before the constraints, so each port's reference
register is the one nearest the routed mean arrival: ``g_lane[4].u_lane.u_mul.s1_product_low[28]`` for
every ``clk`` port and ``u_regport.reg_rdata[13]`` for every ``reg_clk`` port (``views/trsv_func.sdc`` and
``views/trsv_shift.sdc``).

The model's arcs, worst port of each group, with every delay outside the block at zero:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, SS / FF (ps)
     - Hold, SS / FF (ps)
     - Clock to output, SS / FF (ps)
   * - Factor load
     - 14.9 / -24.2
     - 101.4 / 81.1
     - 446.5 to 483.8 / 244.4 to 256.2
   * - Right-hand side
     - 65.8 / 23.1
     - 137.4 / 97.5
     - 413.6 to 456.5 / 231.4 to 245.8
   * - Solution
     - 104.0 / 35.7
     - 119.4 / 80.2
     - 367.2 to 469.9 / 208.1 to 259.3
   * - Exchange in
     - -59.9 / -50.4
     - 151.6 / 105.9
     - 329.6 to 354.6 / 196.1 to 206.5
   * - Exchange out
     - -63.5 / -41.1
     - 184.1 / 109.3
     - 323.5 to 367.9 / 191.2 to 224.0
   * - Register port (``reg_clk``)
     - 300.4 / 137.8
     - -7.6 / 6.9
     - 215.9 to 327.0 / 113.7 to 157.7
   * - Test
     - 128.5 / 48.8
     - 168.2 / 105.4
     - 331.0 to 455.7 / 160.5 to 261.1

For the exchange inputs at SS: 229.6 + 540 - 59.9 = 709.7 ps against 744 ps (the period less the
uncertainty), a margin of 34.3 ps at the model's pin with an ideal input edge. The rules of Timing models
and port budgets, above, hold for these models too. With the top's 5% derate, ``sol_data[0]`` reads 391.5
to 470.2 ps at SS from the model and 391.6 to 470.0 ps on the routed netlist with ``trsv_func.sdc``, and
217.6 to 252.8 ps against 217.6 to 252.6 ps at FF.

The SDC views on the routed netlist, worst slack of each reading:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - Functional, SS
     - 8.2, inside the block (exchange in 15.5, ``bxo_ready`` 19.1)
     - 13.1, inside the block
   * - Functional, FF
     - 97.2, on the exchange-out outputs
     - 5.6, on ``bxo_ready``
   * - Shift, SS
     - 220.4, on the reset bounds
     - 13.1
   * - Shift, FF
     - 461.5, on the reset bounds
     - 5.6

Every reading leaves 42 endpoints unconstrained, the same kinds as in release 1.1. The timer also names
the 9 spare flops as unclocked and the two reset inputs as without an input delay, since they carry only
their one-period bound. Sign-off reads +2.7 ps of setup at SS on ``bxo_ready`` and +6.4 ps of hold at FF
inside the block (r36). The gap in setup is mainly the input's driving cell, which the views leave out
(about 10 ps on the same port in r33), and sign-off's own extraction and reference register.

Resets
------

- ``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized inside. Each pulse, each gap between pulses and any overlap of the two must last at least three ``reg_clk`` cycles.
- While ``reg_rst_n`` is asserted the register host drops ``reg_req`` and ignores ``reg_ack``.

Scan
----

Release 2.0 has full scan with 16 chains, never mixing the clocks (``views/scan_chains.txt``):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Output
   * - 0, 7
     - ``clk``
     - 631
     - inverted
   * - 1 to 6, 8 to 14
     - ``clk``
     - 630
     - not inverted
   * - 15
     - ``reg_clk``
     - 70
     - not inverted

A shift takes 631 cycles, the length of the longest chain. The 9 spare flops are in no chain.

Every scan flop gives only QN, so each flop inverts and a chain of odd length returns its bits inverted. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

A test runs as follows:

#. Hold both reset pins high and raise ``test_mode``. The synchronized resets then follow the reset pins, and the SRAM enables are held off.
#. Raise ``scan_en``. Every clock gate opens, and every flop takes its scan input.
#. Shift on ``clk`` and ``reg_clk`` at up to 100 MHz. ``make scan-sim`` drives and samples each chain at the falling edge of its own clock, with ``reg_clk`` 3 ns behind ``clk``.
#. For a capture, lower ``scan_en`` for one cycle with ``test_mode`` still high.
#. To leave test mode, assert both resets, lower ``scan_en`` and then ``test_mode``, and keep the resets asserted for at least three ``reg_clk`` cycles, so that the synchronizers are refilled before the resets end.

Neither SDC times a change of ``scan_en`` or ``test_mode``, because each mode holds them constant, so a change must be given a whole 10 ns test cycle before the next clock edge. In test mode the memories are neither read nor written and keep their contents, and the registers that capture their read data take whatever the macros drive, so a capture pattern must treat those registers as unknown. No pattern beyond the shift simulation has been run.

Power
-----

The supply pins are the M9 stripes of the block's M8 and M9 mesh: 11 for VDD and 12 for VSS, each 1.6 um wide, at a pitch of 21.6 um on each rail (``make read-views``, from ``views/trsv.lef``). Sign-off measures the block's own static drop with those pins as ideal sources, at TT and the SRAM powers of the requirements.

The limit of 3% per rail covers the top's grid and the block together, so the top's grid must keep its own drop to the block's pins within what the block leaves:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop, sign-off r21
     - Left to the top's grid
   * - VDD
     - 2.05% (14.3 mV), at vector bank 2
     - 0.95% (6.7 mV)
   * - VSS
     - 2.16% (15.1 mV), at vector bank 2
     - 0.84% (5.9 mV)

The block draws 154.8 mW at TT on the sustained workload (sign-off r21), of which the macros take 141.4 mW at the requirements' estimates, so twelve copies draw about 1.86 W. Power and drop are estimates, because the SRAMs have typical views only and their power is estimated.
