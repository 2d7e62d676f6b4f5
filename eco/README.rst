ECO releases
============

``rtl/``, ``tb/``, ``model/``, ``tests/`` and ``constraints/`` hold release 1.0 as it was frozen, and the
flow rebuilds release 1.0's layout from them. Each later release is an ECO on the layout of the release
before it. Its RTL and test changes are patches in a folder of its own here, and make applies them, in name
order, to a copy of the sources of the release before it:

.. list-table::
   :header-rows: 1

   * - Release
     - Patches
     - Source copy
     - Layout
     - Sign-off
   * - 1.0
     - none
     - the checkout
     - ``build/eco``
     - ``signoff/trsv.toml``, withdrawn
   * - 1.1
     - ``eco/1.1``
     - ``build/source_1_1``
     - ``build/hold_1_1``
     - ``signoff/trsv_1_1.toml``, withdrawn
   * - 1.2
     - ``eco/1.2``, on top of 1.1's
     - ``build/source_1_2``
     - ``build/eco_1_2``
     - ``signoff/trsv_1_2.toml``, withdrawn
   * - 2.0
     - ``eco/2.0``, on top of 1.2's
     - ``build/source_2_0``
     - ``build/ports_2_0``, built anew from synthesis
     - ``signoff/trsv_2_0.toml``

A copy holds the Makefile and every make include, so ``make -C build/source_1_1 bench`` runs that release's
testbench as ``make bench`` runs release 1.0's. ``build/source_<release>.json`` is the copy's design
description with paths from the project's root, which sign-off and the flow read. The copy is made again
whenever a source or a patch changes. It is never edited, and a fault of sign-off's faults check is a patch
on the copy (``eco/<release>/faults``).

Releases 1.0 to 1.2 are withdrawn (README, Status), and only release 2.0 is signed off. The layouts of the
three are still built, because release 2.0 takes release 1.2's die and pins.

In each folder, ``rtl.patch`` changes the RTL and ``tests.patch`` the model, the testbench, the unit tests
and the test inputs that the model writes (``tests/cases``). A patch is written with ``git diff`` from the
sources of the release before it to those of the new release, and applies with ``patch -p1`` in the copy.

Release 2.0 is not an ECO: it is release 1.2's function built anew at 769 ps in release 1.2's die with
release 1.2's pins, but its sources are made the same way. ``constraints.patch`` sets the period and the
bounds that follow it, and ``rtl.patch`` holds the RTL changes that the timing reports called for.
``rtl_comments.patch`` corrects a comment, and ``rtl_readies.patch`` closes the three input readies at the
edge that takes a start. Its copy
may add RTL files, so its design description takes the file list from the copy. Its bench entry is taken
whole from release 1.2's design description, and ``make check-bench-2-0`` holds every file that it names to
a copy made from the locked testbench, model and tests.
