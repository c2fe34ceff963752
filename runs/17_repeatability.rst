Run 17: why the clock-tree stage does not repeat
================================================

Runs 13 and 15 and the rebuild of ``runs/16_rebuild.rst`` built the same commit's inputs at the same thread count, and their databases were equal bit for bit up to the scan netlist (``3_5_scan.odb``). The clock-tree stage then gave three different databases, whose logs differ in one line:

.. code-block:: text

   run 13     [INFO DPL-0020] Mirrored 29220 instances
   run 15     [INFO DPL-0020] Mirrored 29219 instances
   rebuild    [INFO DPL-0020] Mirrored 29221 instances

Finding the step
----------------

Four copies of ``flow/cts.tcl`` ran side by side from run 15's ``3_5_scan.odb``, each on 8 threads, with a ``write_db`` after every step. Two ran as the flow runs them, and two under ``setarch -R``, which turns off address randomization, to test whether the step depends on where the heap lies. The checksums of the saved databases (first ten hex digits):

.. list-table::
   :header-rows: 1

   * - After
     - Run 1
     - Run 2
     - Run 3 (``setarch -R``)
     - Run 4 (``setarch -R``)
   * - ``clock_tree_synthesis``
     - ``8773d3c0bf``
     - ``8773d3c0bf``
     - ``8773d3c0bf``
     - ``8773d3c0bf``
   * - far-sink buffers, SRAM chains, gate delays, port registers
     - equal
     - equal
     - equal
     - equal
   * - ``repair_design``
     - ``4d54508f0a``
     - ``4d54508f0a``
     - ``4d54508f0a``
     - ``4d54508f0a``
   * - ``repair_timing`` for setup and hold, ``detailed_placement``
     - ``9eacebf1fe``
     - ``9eacebf1fe``
     - ``9eacebf1fe``
     - ``9eacebf1fe``
   * - ``optimize_mirroring``
     - ``4e278ccf37`` (29,220)
     - ``9404d9b3e3`` (29,220)
     - ``9404d9b3e3`` (29,220)
     - ``2677d3767e`` (29,219)

Every step up to the last gave the same database in all four runs, and ``optimize_mirroring`` gave three different ones, with and without address randomization.

Cause
-----

OpenROAD's ``optimize_mirroring`` (``src/dpl/src/OptMirror.cpp``) keeps a box for each net in a ``std::unordered_map`` keyed by the net's address, copies the map into a list, and sorts the list by half-perimeter wire length with an unstable sort. Many nets have the same length, so their order, and with it the order in which cells are tried, follows the map's buckets, that is the nets' addresses. Each cell is mirrored only if that does not lengthen its nets, given the cells mirrored before it, so another order mirrors another set of cells. The addresses depend on the allocations that came before, and in this stage the threaded timing updates of the repair steps allocate in an order that differs from run to run. No setting of the command changes its order.

Loaded alone in a fresh session on one thread (``read_db`` of the database before the step, then ``optimize_mirroring``), the step gave the same result in four runs out of four, which is why the placement stage, where it followed only single-threaded steps, repeated in runs 13 and 15. That repeat rests on the allocator and is not assured.

Fix
---

The step is taken out of both the placement stage (``flow/detail_place.tcl``) and the clock-tree stage (``flow/cts.tcl``). It shortened the wires by 1.0% (793,743 um against 801,444 um at the tree in run 15). The clock-tree stage then repeats: the databases after ``detailed_placement``, the step before it, were equal in all four runs. Two clean builds of release 1.0.1 (``runs/18_release.rst``) show the whole flow repeating through detailed routing.

Not checked here: the stages after the tree, which these runs did not reach. The two builds of release 1.0.1 cover them.
