r30: release 1.2 at 769 ps, at placement
========================================

Release 2.0 runs release 1.2's function at a 769 ps compute clock. Before any change we timed release 1.2
at placement in release 2.0's own stages: release 1.2's die, its 641 signal pins copied from its routed DEF,
and the constraints of release 2.0's source copy, which differ from release 1.2's in the period (769 ps),
the one-period bounds on resets and crossings (769 ps) and the scan pins' budgets (384.5 ps). Two netlists
went through the floorplan, scan swap, stitch and placement stages:

- release 1.2's synthesized netlist, made for 833 ps (``make place-2-0 SUFFIX_2_0=_2_0_base
  NETLIST_2_0=build/synth_1_2/trsv.v``);
- release 1.2's RTL synthesized again at 769 ps (``make place-2-0``), with the synthesis script unchanged.

Endpoints were listed by ``flow/endpoint_slack.tcl`` (worst path to each endpoint under +20 ps, slow corner,
ideal clocks, placement parasitics) and grouped by unit and stage.

.. list-table::
   :header-rows: 1

   * - Netlist
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - SLVT share
   * - Release 1.2's, synthesized at 833 ps
     - -22.0
     - -1,394.7
     - 235
     - 25.7%
   * - Release 1.2's RTL, synthesized at 769 ps
     - -28.1
     - -125.7
     - 25
     - 25.9%

Failing classes, release 1.2's netlist
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Class (start to end)
     - Worst (ps)
     - Failing
     - Cells on the worst path
   * - Multiplier stage 2, ``s1_product_low`` to ``s2_product``
     - -22.0
     - 17
     - 28
   * - ``bxo_ready`` to ``u_vector_io.in_flight``
     - -20.7
     - 3
     - 9
   * - Multiplier stage 1, ``value_q`` and ``operand_q`` to the half products
     - -20.7
     - 66
     - 19 to 23
   * - Gather, ``mask_left`` to ``q_entry``
     - -20.4
     - 5
     - 21
   * - Adder tree, first stage of levels 1 to 3
     - -18.7
     - 53
     - 24
   * - Sequencer ``word`` to ``u_regfile.pending`` and ``u_gather.s_pending``
     - -11.5
     - 30
     - 22
   * - ``u_csr`` solve and stall counters' carries
     - -10.1
     - 2
     - 20
   * - ``bxo_ready`` to ``u_vector_io.bxo_word`` (42 enables)
     - -7.3
     - 42
     - 7
   * - Accumulator, ``y`` to ``s1_sum``
     - -6.2
     - 3
     - 21

Synthesis at 769 ps closes most of these by itself, and the TNS falls by a factor of 11. What is left:

.. list-table::
   :header-rows: 1

   * - Class (start to end)
     - Worst (ps)
     - Failing
     - Where the time goes
   * - ``bxo_ready`` to ``u_vector_io.in_flight``
     - -28.1
     - 2
     - 540 ps outside leave 229 ps; the pin's buffer, the send term and a 3-bit subtract behind it
   * - Multiplier stages 1 and 2
     - -7.9
     - 10
     - Booth encoding, a fanout of 25 on each operand bit, the compressor tree and a 36-bit add
   * - ``rhs_last`` to ``u_csr.stall_cycles``
     - -7.1
     - 5
     - the start decode from the west pins, then its fanout to 64 counter flops and their clear
   * - ``u_gather.s_unknown`` to ``u_regfile.entry_value``
     - -3.9
     - 5
     - the refill decode to 64 entries of 32 bits
   * - Adder tree, level 1 stage 1
     - -0.7
     - 2
     - the 31-bit magnitude compare ahead of the alignment shift

Through the clock tree
----------------------

The resynthesized netlist then went through the clock tree and routing with the flow's settings of release
1.0. After the tree the worst slack was -71.7 ps (``bxo_ready`` to ``in_flight``) and 1,216 endpoints
failed; routing repair brought it to -35.3 ps, and the route left 24 markers, 7 of them shorts, so the
final stage's extraction refused the layout. Two causes stood out besides the logic above:

- Port paths lose to the clock. Port budgets count from the mean arrival at the registers, with the late
  derate, while the capture register's clock takes the early one. At 270 ps of mean latency that costs
  about 27 ps at SS, and the exchange-in registers were also 13 ps earlier than the mean there.
- Hold padding on the exchange-in pins. Each ``bxi_data`` pin carried three or four hold buffers, 30 to
  40 ps each at SS, to meet a 5 ps hold margin at FF in the flow and 12 ps in the hold ECO. The FF corner
  reads the same registers 12 ps later than the mean, so the pins need about 45 ps of delay at FF.

What followed is in r31.
