Caloocan-TRSV floorplan
=======================

The floorplan follows the data flow of the solve. Factor values rise from the south row of SRAMs into the
lanes above them, the register file sits at the centre between the lanes, and the vector banks that refill
it sit on the north edge. Every macro faces its pin edge into a channel that holds its read register.

Outline
-------

The core is a 3:2 rectangle at 62% starting utilization, counting the macros and the synthesized cells with
every flop at the size of its scan twin. The die adds a margin of 1.08 um at the top and bottom and 1.62 um
at the sides, so it is 3:2 as well. The margin keeps the ends of the supply straps away from the pins on
the die edge, where the router found end-of-line faults without it.

A row is 0.27 um and a site 0.054 um, so a 3:2 core has exactly 7.5 sites per row and an even row count.
The floorplan stage derives the rows from the netlist:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.62}, \qquad
   rows = 2 \left\lceil \frac{\sqrt{A_{core} / 1.5}}{2 \times 0.27} \right\rceil, \qquad
   sites = 7.5 \times rows

The macros take 15,871 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 11,236
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 2,809
   * - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - 702
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - 1,124

The plan estimated 11,600 um2 of cells, which would give 638 rows. The synthesized netlist has 8,840 um2
of cells with scan flops, so the core is 39,893 um2: 604 rows of 4,530 sites, a core of 244.62 x 163.08 um
and a die of 247.86 x 165.24 um. The RTL was frozen at that netlist, and the row count is now fixed in the flow settings (``CORE_ROWS =
604`` in ``flow/flow.mk``), so that later netlists keep the outline:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 244.62
     - 163.08
     - 39,893
   * - Die
     - 247.86
     - 165.24
     - 40,956

Macros
------

All macros are R0 or MY. Their pins lie in a column 0.024 um wide on the west edge in R0, all on M4, and a
rotation would turn them across the routing direction of M4. Every macro keeps a halo of 2 um free of rows
and cells.

Each macro is moved east until its pin column stands halfway between two M5 tracks, and its pins sit on
M4 tracks. The router then drops the via to every pin just outside the macro, clear of the M4 supply
stripes that start 0.048 um inside it. With the column on a track, or a few nanometres off one, the vias
landed on the pins, and the vector banks, whose pins are 0.144 um apart, were left with hundreds of
spacing faults. Macros that stand side by side keep at least 0.1 um apart, because the move can leave a
sliver between their obstructions.

- South row, flush with the south edge. The value memories stand in facing pairs (M0 and M1, M2 and M3,
  M4 and M5, M6 and M7), the left one mirrored, with a channel of 10 um between their pin edges. M0 to M3
  fill the west end under lanes 0 to 3 and M4 to M7 the east end under lanes 4 to 7. A pair is
  2 x 16.72 + 10 = 43.44 um wide.
- The four index memories stand two high at the centre of the south row, under the register file, as one
  facing pair of columns with one channel between them. The upper two stand 0.48 um above the lower two,
  because a pin at the foot of an upper memory was too close to the M4 obstruction of the one below.
- The south row takes 5 x 43.44 = 217.2 um of the core width, which leaves a gap of about 13.7 um on
  either side of the index block for the sequencer side of the memories. Its rows get taps at both ends,
  as the channel rows do.
- North row, flush with the north edge. The vector banks have 274 pins on a 33.6 um edge, twice the pin
  density of a value memory, so a facing pair would put 548 pins into one 10 um channel. They stand back
  to back in two pairs, each bank with a channel of 10 um of its own, centred above the register file.
- The block-stream memories form one facing pair 20 um east of the banks.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges. M5 runs over the
macros, so a pin above a macro is reachable.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Span
   * - Factor load
     - ``fl_*``
     - west
     - lower half above the south row
   * - Right-hand side
     - ``rhs_*``
     - west
     - upper half
   * - Solution
     - ``sol_*``
     - east
     - above the south row
   * - Boundary exchange
     - ``bxi_*``, ``bxo_*``
     - north
     - west of the banks
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - south
     - gap west of the index block
   * - Clocks and resets
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
     - south
     - over the index block
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - gap east of the index block

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - straps, and the join to the macros' M4 supply stripes
     - 0.12
     - 5.4
   * - M5 over the vector banks
     - the banks' own straps, joined to their M4 stripes and to the M6 straps
     - 0.12
     - 1.2
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8, M9
     - mesh for power only, with the block's supply pins on M9
     - 1.6
     - 21.6

The vector banks draw 3 mW each in 8.36 x 33.6 um, about 10.7 uW/um2, which is three times the density of
a value memory, and they stand back to back. The core's M5 straps cross a bank only once or twice, and the
banks then dropped 3.2% against 1.3% for the cells beside them. The banks therefore have a grid of their
own: M5 straps at a pitch of 1.2 um, which pdngen keeps out of the neighbouring bank's halo, so each bank
gets five pairs. Their worst drop is now 2.2% (sign-off, r14). The other memories keep the core's straps, so that M5 stays
free for routing over them.

The vias between M6 and M7 and between M7 and M8 are set 0.078 um apart and those between M8 and M9
0.114 um, because pdngen's own cut pitch breaks the deck's via spacing there. Signals and clocks route on
M2 to M7 only.

Scan chains
-----------

The flow swaps every flop for its scan twin after the floorplan and stitches 16 chains after a first
global placement: 15 on ``clk`` and one on ``reg_clk``. The ``clk`` flops are cut into 15 strips of equal
count from west to east. A chain runs north along the west half of its strip and back south along the east
half, so that both ends lie near the scan pins. A synchronizer's first stage is always followed by its
second stage, so no chain ends on it. The stitch stage writes ``scan_chains.txt`` for integration, with
each chain's clock, ports, length, order and inversion. Every scan flop gives only QN, so a chain of odd
length delivers its bits inverted.

Release 1.1 ECO
---------------

Release 1.1 adds the deadline monitor to release 1.0's routed layout by a functional ECO, so that the
outline, the pins and every placed cell of release 1.0 stay as they are. The flow rebuilds release 1.0 from
its own register block (``release/1.0``), and ``make check-release-1.0`` holds its synthesized netlist and
routed DEF to the sums of the release run r20.

``flow/eco_patch.py`` reads release 1.0's and release 1.1's synthesized netlists. Every register, macro,
clock-gate input and output port of the new netlist is an endpoint, and one has changed when it is new or
when its logic reads a new register. The unchanged endpoints are also simulated from the same random
register and port values in both netlists, and must agree. Each changed endpoint gets release 1.1's logic
back to registers and ports, except where a net of that logic equals a net of release 1.0 that is still in
the routed netlist. Such a net is used in its place once simulating every combination of its inputs has
proved the two equal, which is tried for logic of up to 20 inputs. Release 1.0's cells that lose their
loads stay in place.

The ECO stage (``flow/functional_eco.tcl``) then:

- places each new cell at the centre of the pins it connects to and legalizes it into free sites, with
  every released cell locked;
- connects each new flop to a leaf net of the existing tree on its own clock, the nearest leaf whose
  arrival lies within 8 ps of the latest leaf near the new flops, with at most six new flops a leaf;
- puts each new flop into a chain of its clock after the nearest member, using only chains shorter than
  the shortest plus eight, and writes the chain description again;
- spreads the spare cells, repairs slew and capacitance on the new nets, and routes the changed nets
  incrementally.

Two more stages repair setup and then hold on the extracted wires and refill the rows. Each is release 1.0's
ECO round (``flow/eco.tcl``) run again, with release 1.0's cells held in place and size.

Spare cells
~~~~~~~~~~~

Spare cells for later metal-only fixes sit in 20 groups, one at the centre of each control unit and of each
datapath unit, 329 cells in all (0.48% of the routed cells). Each group has a tie-low cell that holds every
input of the group, and the outputs stay open. The cells are named ``spare_GROUP_N_CELL`` and use RVT.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - In each group
     - Groups
   * - NAND2x1, NOR2x1, INVx1, BUFx2
     - 2 each
     - all
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1, INVx2
     - 1 each
     - all
   * - TIEHIx1, TIELOx1 (spare ties)
     - 1 each
     - all
   * - SDFHx1 (scan flop, clock, data and scan inputs tied low, in no chain)
     - 1
     - ``u_csr``, ``u_regport``, ``u_sequencer``, ``u_gather``, ``u_factor_load``, ``u_vector_io``,
       ``u_accumulator``, ``g_lane[0]``, ``g_lane[7]``
   * - TIELOx1 holding the group's inputs
     - 1
     - all

.. image:: spare_map.png
   :width: 480

The picture (``make picture``, ``build/views/spare_map.png``) shows the cells of the layout after the ECO,
with the spare cells in green and the patch in yellow: the new logic and flops around the register block
and the new port buffers. Cells that the repairs added are not marked. The table gives each group's box in um from the
die's south-west corner (``build/eco_1_1/spares.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Group
     - Cells
     - Box
   * - ``u_csr``
     - 17
     - 63.94, 125.82 to 68.63, 127.71
   * - ``u_regport``
     - 17
     - 72.90, 88.83 to 75.60, 90.45
   * - ``u_sequencer``
     - 17
     - 159.52, 100.44 to 161.95, 102.06
   * - ``u_gather``
     - 17
     - 170.42, 129.33 to 172.96, 131.22
   * - ``u_factor_load``
     - 17
     - 14.15, 93.42 to 16.74, 96.39
   * - ``u_vector_io``
     - 17
     - 127.06, 149.85 to 130.09, 152.28
   * - ``g_lane[0]``
     - 17
     - 64.31, 78.03 to 66.47, 82.89
   * - ``g_lane[1]``
     - 16
     - 41.04, 90.18 to 43.31, 92.88
   * - ``g_lane[2]``
     - 16
     - 25.76, 103.14 to 28.46, 105.03
   * - ``g_lane[3]``
     - 16
     - 38.45, 106.11 to 41.26, 108.27
   * - ``g_lane[4]``
     - 16
     - 149.36, 35.10 to 151.79, 36.72
   * - ``g_lane[5]``
     - 16
     - 177.93, 79.11 to 179.98, 80.19
   * - ``g_lane[6]``
     - 16
     - 218.00, 91.80 to 221.18, 94.77
   * - ``g_lane[7]``
     - 17
     - 210.22, 103.41 to 213.03, 104.49
   * - ``u_adder_tree``
     - 16
     - 95.26, 112.05 to 98.12, 113.94
   * - ``u_accumulator``
     - 17
     - 75.22, 151.47 to 78.62, 154.44
   * - ``u_regfile``
     - 16
     - 117.67, 106.38 to 120.31, 108.81
   * - ``g_stream[0]``
     - 16
     - 192.78, 132.03 to 195.43, 134.19
   * - ``g_index[0]``
     - 16
     - 122.47, 25.38 to 125.06, 27.27
   * - ``g_index[3]``
     - 16
     - 123.93, 47.25 to 126.68, 49.41

Release 1.2 is a metal-only ECO that uses eight spare cells, all from the ``u_csr`` group: both NAND2x1,
both NOR2x1, the OAI21x1, both INVx1 and the INVx2 (``build/eco_1_2/spares_used.txt``, r25). The other 19
groups are untouched. What stays free:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Spare cells left after release 1.2
   * - ``u_csr``
     - AOI21x1, AOI22x1, OAI22x1, both BUFx2, TIEHIx1, TIELOx1 and SDFHx1 (8)
   * - ``u_regport``, ``u_sequencer``, ``u_gather``, ``u_factor_load``, ``u_vector_io``, ``g_lane[0]``,
       ``g_lane[7]``, ``u_accumulator``
     - all 17 of release 1.1
   * - ``g_lane[1]`` to ``g_lane[6]``, ``u_adder_tree``, ``u_regfile``, ``g_stream[0]``, ``g_index[0]``,
       ``g_index[3]``
     - all 16 of release 1.1

The used cells keep their place, master and dont_touch. Their inputs left the group's tie net for the
logic, and the group's tie cell still holds the inputs of the cells that remain.

Release 2.0
-----------

Release 2.0 is built anew in release 1.2's die, so the outline, rows and macro places are those derived
above. Its netlist at 769 ps holds 9,098 um2 of cells with every flop at its scan twin's size (floorplan
stage of r35), against 8,840 um2 for release 1.0. With the macros' 15,871 um2 in the core of 604 rows of
4,530 sites (39,893 um2), that is 62.6% at the floorplan. The floorplan check judges the starting
utilization on the placement, where repair has already resized some synthesized cells and removed others,
and counts 62.3% there (r35), within its two points of 62%. The design review had allowed for 9,660 um2.

The pins are not placed again. The floorplan stage copies each of the 641 signal pins from release 1.2's
routed DEF with its layer, shape and place, and fails on a port that the DEF does not place. Sign-off's
frozen check holds the ports, pins, pin order and outline to that DEF.

The macros keep release 1.2's places. The timing reports of release 2.0 (r30, r31) put the last misses on
the exchange pins and in the arithmetic, not on the memories' read and write paths, and moving a macro
would move the channels that the pin edges face. The clock tree, the power grid and the scan chains are
built as for release 1.0. Spare cells are spread on the routed layout as in release 1.1, one group at
the centre of each unit (``flow/spares.tcl``).

Repair can take the SLVT share past the 35% that the requirements allow. A round after the setup ECO
therefore returns SLVT cells with at least 30 ps of setup slack to LVT of the same footprint, in batches
that must keep the worst slack and the count of failing ends, until 32% are left. The footprint and pins
stay, so no wire changes. In r35 the setup ECO left 25.7%, and the round changed no cell. A hold ECO
follows.

The last round (``flow/ports.tcl``) reads the routed parasitics before the constraints, as sign-off does,
so that the port registers' reference pin is chosen on routed arrivals. On input port paths with less than
4 ps of setup slack it swaps cells one threshold faster, keeping a swap only while every path through the
cell keeps 4 ps of hold. In r35 it changed 26 cells (23 hold buffers and 3 input buffers) and no wire. The
routed layout then fills 66.4% of the core, with 25.6% SLVT cells and hold buffers at 3.8% of the cell
area (``make check-final`` on r35's layout).

Checks
------

``make check-floorplan`` holds the placed DEF to this document: the 3:2 outline, the starting utilization
within 2 points of 62%, macro count, orientation, channels, rows and keep-outs, the pin edge of every port,
the 16 chains with their clocks, balance and description (spare flops aside), and signal pins and wires
on M7 and below. It
also holds SLVT cells to 35% of the cells and hold buffers to 7% of the cell area, two targets that
sign-off does not measure, so ``make check-final`` runs it on the final DEF as well.
``make check-floorplan-bad`` runs it on ``tests/cases/floorplan_macro_r90.def``, in which one value memory
is turned R90, and passes only if the check fails on the orientation.
