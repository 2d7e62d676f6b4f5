r06 to r09: pin access at the vector banks
==========================================

The first routes of the r05 netlist did not close. A vector bank has 274 pins in one column on its 33.6 um
edge, 0.144 um apart, and the faults gathered where those columns stood. The router's last report of r07
shows the kind:

.. code-block:: text

   violation type: Corner Spacing
           srcs: net:_009649_ net:VDD
           bbox = (113.9280, 130.9200) - (113.9410, 130.9440) on Layer M4

In r06 the extraction then refused the layout for its shorts, so no timing was read. The router's own
lines are kept with the tool notes in ``tools/``.

In r06 the banks stood where the floorplan arithmetic put them, and the faults sat at the two banks in
R0, whose pin columns were 10 nm off an M5 track. In r07 every pin column was moved onto an M5 track, and
all four banks failed. The via to each pin then landed on the pin, and its M4 enclosure reached within
13 nm of the macro's own M4 supply stripe, which starts 0.048 um inside the edge. In r08 each column was
moved halfway between two M5 tracks, so the vias land just outside the macro. That left 8 faults, all
between the obstructions of neighbouring macros that the move had left 8 to 40 nm apart. In r09 macros
that stand side by side keep at least 0.1 um apart, and the route closed.

.. list-table::
   :header-rows: 1

   * - Run
     - Pin column
     - Router faults
   * - r06
     - where the arithmetic put it
     - 612
   * - r07
     - on an M5 track
     - 1,501
   * - r08
     - halfway between M5 tracks
     - 8
   * - r09
     - halfway, macros 0.1 um apart
     - 0

r09 went on to fill and extraction. On the extracted wires, in functional mode, it meets setup by 10.1 ps
at the slow corner and hold by 12.9 ps there and 5.9 ps at the fast corner, with no negative slack.
Global routing ended with 175 gcell edges over their adjusted capacity, all with free tracks left. SLVT
cells are 21.5% of the cells and the 4,558 hold buffers 3.8% of the cell area. These figures come from the
flow's own timing and rest on the typical-only SRAM views. Shift-mode timing was not looked at in the flow.

The first reports of r09 were timed without the extracted wires. The final stage now writes the SPEF and
reads it back once for each corner.
