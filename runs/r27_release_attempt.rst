r27: first release run of release 1.2, failed on release 1.1's record
=====================================================================

A fresh clone of commit 000d68d, with an empty build folder and an empty environment (``env -i`` with
``PATH`` and an empty ``HOME``), ran ``make signoff`` in 68.0 minutes. It did not give SIGNOFF PASS for
every configuration, so it is not the release run.

What passed
-----------

The flow rebuilt release 1.0 and held it to its three sums, applied release 1.1's ECO and held it to r22's
three sums, and applied release 1.2's metal ECO. Release 1.2's routed DEF and netlist came out identical to
those of r25 and r26 in the main checkout, and its six views identical to the committed ones. Every own
check passed: both release sums, ``eco-1-2`` and its bad input (the proof failed on the swapped OAI21 as it
must), check-floorplan and check-final (15 of 15 each), check-route, ``make bench`` and both releases'
tests, the scan shift, the four-state simulations on the RTL and on the netlists of all three syntheses and
the ECO, ``make equivalence`` (exit 0 after 155 s), and the gather proof with its cover and bad copy.

Sign-off with the release bars, three configurations side by side at three jobs each::

    SIGNOFF PASS trsv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL trsv-1.1 (not signed off): 31 passed; failed: record; not applicable: antenna, levels
    SIGNOFF PASS trsv-1.2: 32 passed; not applicable: antenna, levels

Release 1.2's record check compared all 21 of its figures with r26's and found them equal.

Cause
-----

::

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_overrun_solves

Commit 48c5c71, after r22, gave release 1.1's configuration a goal on ``bench_overrun_solves``, which makes
it one of the configuration's figures. Release 1.1 was never recorded again after that, so
``runs/signoff.csv`` had no row for it, and the release bar fails on a figure that is not recorded. The
figure itself is 5, as the goal requires, and every other figure of release 1.1 equalled r22's.

Fix
---

A record run of release 1.1 alone (r28) writes the missing figure, and the release run is repeated from a
fresh clone after it.
