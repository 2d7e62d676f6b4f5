r35: release 2.0 laid out again with the readies' mend
======================================================

Releases 1.0 to 1.2 registered ``fl_ready`` from busy alone, so the factor-load port took a word in the
cycle after an AUTO_START start, and all three input readies took a transfer in the cycle after a START
write. Commit 7028b15 closes the readies at the edge that takes the start (``eco/2.0/rtl_readies.patch``),
and ``make start-readies-test`` shows both cases. Release 2.0 was built anew from synthesis, from an empty
build folder, with ``make layout-2-0`` at 8 threads, which rebuilt releases 1.0 to 1.2 on the way.

The locked testbench passed its 12 runs on the mended RTL (``make -C build/source_2_0 bench``), and the
directed test failed on release 1.2's copy and on release 2.0's copy without the patch (``fl_ready`` high
and the word taken at A+1, 16 solution beats wrong, all three readies high at G+1).

Release 1.2's layout
--------------------

Release 2.0 takes release 1.2's die and pins, and sign-off's frozen check holds it to release 1.2's routed
DEF. ``make views-1-2`` rebuilt all six of release 1.2's views from this run's layout equal to
``release/1.2/views``, so the layout is release 1.2's. ``release/1.2/layout.sha256`` holds its sums from
this run, and ``make check-release-1.2`` checks them.

Timing of the new layout
------------------------

The flow's timer read the hold round at +1.9 ps of setup at SS and +6.5 ps of hold at FF, with 0 router
violations. Sign-off's timing checks (``signoff run --only slack,electrical,clocks -j 4``, 42 minutes, most
of it in the clocks check) missed setup::

    FAIL  slack        35 of 36 items passed, 700 s
            fail setup/func/SS: -0.00272 ns (at least 0), bxo_ready to u_vector_io.bxo_word[30]$_DFFE_PP_/D;
            3 of 21199 endpoints miss, by 0.006672 ns in all
    PASS  clocks       16 of 16 items passed, 2555 s
    figures: period_ns=0.769 setup_slack_ns=-0.00272 hold_slack_ns=0.006375

The three ends are ``bxo_word[30]`` and ``in_flight[1]`` at -2.7 ps and ``bxo_word[21]`` at -1.2 ps, all from
``bxo_ready``. Two causes stood out in the paths:

- The hold round runs after the threshold round, and its RVT and LVT buffers sat on these paths
  (``hold65646``, BUFx2 RVT, 31.6 ps on the way to ``in_flight[1]``).
- The flow's stages read the constraints before the routed parasitics, so the port registers' reference
  pin is chosen on unrouted arrivals. The flow's timer launched the exchange's inputs at 274.2 ps, and
  sign-off at 280.5 ps (``u_csr.response_data[19]``).

Fix
---

A last round after the hold round, ``flow/ports.tcl`` (``build/ports_2_0``), reads the routed parasitics
before the constraints, which then launch the inputs at 280.3 ps as sign-off does. On input port paths with
less than 4 ps of setup slack it swaps RVT and LVT cells one threshold faster, a cell at a time from the
port, and keeps a swap only while every path through the cell keeps 4 ps of hold. The footprints stay, so no
wire is touched. A first version took the first of the paths that the timer gives for an endpoint, one for
each path group, which for ``in_flight[1]`` was the reset's ``path delay`` group at 373 ps, and so left that
end alone. The round now takes the worst of them.

.. list-table::
   :header-rows: 1

   * - Reading
     - Hold round
     - Last round
   * - Round's own timer, setup at SS
     - -4.2 ps on ``in_flight[1]``
     - +2.8 ps on ``bxo_word[30]``
   * - Sign-off, setup at SS (``--only slack,electrical``)
     - -2.72 ps, 3 ends
     - +2.68 ps
   * - Sign-off, hold at FF
     - +6.38 ps
     - +6.38 ps
   * - Cells changed
     -
     - 24 buffers RVT to LVT, 2 LVT to SLVT (23 hold buffers, 3 input buffers)
   * - SLVT share of the cells (``thresholds.txt``)
     - 25.6%
     - 25.6%

Not done in this run: the whole sign-off set, which the record run r36 ran. The stages before the last
round still choose the reference pin before the routed parasitics, so their port-path figures stay
optimistic.
