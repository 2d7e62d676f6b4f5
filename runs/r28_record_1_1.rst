r28: release 1.1 recorded again
===============================

r27 failed only on release 1.1's record check, because the goal that commit 48c5c71 added made
``bench_overrun_solves`` a figure of release 1.1 that ``runs/signoff.csv`` did not hold. ``make
signoff-record SIGNOFF_CONFIGS=trsv_1_1 SIGNOFF_JOBS=8`` ran a whole sign-off of release 1.1 in the main
checkout on the layout that r25 and r26 had built, which holds r22's sums::

    SIGNOFF PASS trsv-1.1: 31 passed; not applicable: antenna, levels, record

The run wrote one new row, ``trsv-1.1,bench_overrun_solves,5``. Every other figure of release 1.1 came out
as r22 recorded it, so no other row of ``runs/signoff.csv`` changed. Its rebuilt check held release 1.1's
views, rebuilt from its layout into ``build/views_1_1``, to the copies of r22's in ``release/1.1/views``.
