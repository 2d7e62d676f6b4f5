r17: released views and their reading
=====================================

The views that the chip's top level reads are now committed in ``views/``: the LEF abstract, the functional
Liberty models at SS and FF, the SDC of each mode and the scan chain description. ``make views`` writes each
one from the r14 layout (``build/eco/trsv.odb``, unchanged since r16) and opens it with a line that names
``make views`` as its generator. The shift-mode SDC is new. It is written at SS in a session of its own, as
the functional SDC and each Liberty model are. No stage before the views ran again: every stage's input sum
was unchanged.

Rebuilt views
-------------

We deleted the sessions' outputs and the six views and ran ``make views`` again from the same database. All
six came out identical, byte for byte, and so did every file that the sessions wrote, only the logs aside.
Sign-off then held each committed view to the one just built
(``signoff run signoff/trsv.toml --only rebuilt -j 4 --out build/signoff/views``)::

   PASS  rebuilt      6 of 6 items passed, 2 s
           pass views/trsv.lef: equals build/views/trsv.lef
           pass views/trsv_slow.lib: 0 entries differ from build/views/trsv_slow.lib
           pass views/trsv_fast.lib: 0 entries differ from build/views/trsv_fast.lib
           pass views/trsv_func.sdc: equals build/views/trsv_func.sdc
           pass views/trsv_shift.sdc: equals build/views/trsv_shift.sdc
           pass views/scan_chains.txt: equals build/views/scan_chains.txt
   SIGNOFF PARTIAL trsv (not signed off): 1 passed; not run: lock, design, ...

``make scan-sim`` shifted all 16 chains of the routed netlist with the marked chain description (16 chains,
0 errors, BENCH PASS).

Reading
-------

``make read-views`` reads the committed views in OpenROAD, as a top would: the LEF and each Liberty model
around one instance of the block, and each SDC on the routed netlist with the ECO's parasitics, one session
a mode and corner. Every view was read without an error or warning.

.. list-table::
   :header-rows: 1

   * - Reading
     - SS
     - FF
   * - ``sol_data[0]`` clock to output, model as read (ps)
     - 407.5 to 442.2
     - 226.8 to 237.5
   * - The same, under the top's 5% derates (ps)
     - 387.1 to 464.3
     - 215.4 to 249.4
   * - The same, routed netlist with ``trsv_func.sdc`` (ps)
     - 387.1 to 464.1
     - 215.4 to 249.4
   * - ``bxi_data[0]`` setup, model with propagated and with ideal clocks (ps)
     - -37.1 and 119.7
     - -49.0 and 43.4
   * - Functional SDC: worst setup and hold slack (ps)
     - 15.2 and 3.1
     - 147.5 and 1.4
   * - Shift SDC: worst setup and hold slack (ps), unconstrained endpoints
     - 79.5 and 30.9, 8,905
     - 434.9 and 11.6, 8,905

Three things follow, and the Integration notes give them to the top:

- The setup and hold arcs of the models carry the block's derates, and the clock-to-output arcs do not. The
  top's own 5% derate on cell delays brings the model within 0.2 ps of the routed netlist.
- With ideal clocks the timer takes the block's insertion delay back out of the arcs, so the top must time
  the block with propagated clocks.
- In shift mode, OpenROAD's timer passes no rising edge through a clock gate whose test enable is held at 1,
  so the registers behind the 92 clock gates are unclocked. The shift SDC's reference register for every
  ``clk`` port is one of them, so none of its ``clk`` port constraints is timed in OpenROAD. Sign-off times
  these registers, and its shift mode passed in r16.

The reading's slacks are not sign-off's: it drives the inputs from ideal edges and reads the flow's
parasitics, where sign-off drives every input through a BUFx4 and extracts its own. Its worst hold (1.4 ps
at FF) is on a test input. The four unconstrained endpoints of the functional mode are the first stages of
the reset synchronizers, whose inputs carry a maximum delay and no input delay.

Not run: a whole sign-off run on this commit, and any top-level timing or route.

Second reading, in the router's timer
-------------------------------------

``make read-views`` was moved from OpenROAD to the router's timer, which reads the same OpenROAD commands,
and run again on the same layout and views. The model readings were identical, line for line. The SDC
readings on the routed netlist moved by up to 31 ps on the output groups, and the shift mode is now timed
through the clock gates:

.. list-table::
   :header-rows: 1

   * - Reading
     - OpenROAD
     - Router's timer
   * - Functional, SS: worst setup and hold slack (ps)
     - 15.2 and 3.1
     - 15.0 and 3.1
   * - Functional, FF: worst setup and hold slack (ps)
     - 147.5 and 1.4
     - 143.3 and 1.4
   * - Shift, SS: worst setup and hold slack (ps)
     - 79.5 and 30.9
     - 81.1 and 3.1
   * - Shift, FF: worst setup and hold slack (ps)
     - 434.9 and 11.6
     - 434.7 and 1.4
   * - Unconstrained endpoints, each mode and corner
     - 4 (functional), 8,905 (shift)
     - 45

The 45 endpoints are the 22 ignored exchange bits, the 19 write-data bits that no register uses and the first
stages of the four reset synchronizers. The router's reading warns once that the 22 constant exchange-out
bits have no timing arc in the models, which the format intends, and the target passes that warning alone.
