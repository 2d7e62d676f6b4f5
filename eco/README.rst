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
     - ``signoff/trsv.toml``
   * - 1.1
     - ``eco/1.1``
     - ``build/source_1_1``
     - ``build/hold_1_1``
     - ``signoff/trsv_1_1.toml``
   * - 1.2
     - ``eco/1.2``, on top of 1.1's
     - ``build/source_1_2``
     - ``build/eco_1_2``
     - ``signoff/trsv_1_2.toml``

A copy holds the Makefile and every make include, so ``make -C build/source_1_1 bench`` runs that release's
testbench as ``make bench`` runs release 1.0's. ``build/source_<release>.json`` is the copy's design
description with paths from the project's root, which sign-off and the flow read. The copy is made again
whenever a source or a patch changes. It is never edited, and a fault of sign-off's faults check is a patch
on the copy (``eco/<release>/faults``).

In each folder, ``rtl.patch`` changes the RTL and ``tests.patch`` the model, the testbench, the unit tests
and the test inputs that the model writes (``tests/cases``). A patch is written with ``git diff`` from the
sources of the release before it to those of the new release, and applies with ``patch -p1`` in the copy.
