Run 28: the record queue on load enables
========================================

Run 28 is one ``make signoff`` from a fresh clone of commit ``bb87d85``. Its header builder loads the 16 record entries through enables on the free-running clock, the fix of run 27 (``runs/27_record_queue.rst``), so that the 4,336 record flops sit on the balanced register tree. The run stopped twice in the clock-tree stage, and the record queue was then taken out of the layout.

Area
----

Each record bit needs a load multiplexer once the entry has no clock gate of its own. Synthesis gave 100,295 cells, against 88,025 with the clock gates and 75,851 in run 26, and the floorplan check read 61.3% at the floorplan. Global placement ended at -605.3 ps, and placement repair at -9.0 ps (-13.1 ps in all) with 29,102 um2 of cells (63%), where run 26 and run 27 had reached +10.5 and +10.2 ps.

First stop
----------

Legalization after the clock tree's own buffers (the SRAM chains and the clock gate delays) found no place for one cell:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  tx_data\[491\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.

The flop is a port register at the east edge. The legalizer searches 500 sites by 100 rows by default, and the clock tree's buffers had filled that window around it.

Second stop
-----------

Commit ``2f92c2d`` gave every legalization of the clock-tree and global-route repair stages ``-max_displacement {1000 200}``, meant as sites and rows. The command reads the values in microns, so the window covered the die:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 18518 sites horizontally, +/- 740 rows vertically.
   total displacement      78334.6 u
   max displacement           38.6 u

Cells moved up to 83 um in the last legalization of the stage, setup after repair read -1,113.4 ps (-134.0 ns in all), and the run was stopped in global routing. The change was taken back.

Decision
--------

At 61.3% the netlist leaves the legalizer too little room around the east-edge port registers, and the repairs of the clock-tree stage then move cells far. The record queue came out of the RTL, and the next run (run 29, ``runs/29_release.rst``) lays out release 1.2's RTL of run 26 with the clock-tree stage's check of flop clock pins. The rate at long DMA latency stays a listed miss (``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26
     - Run 27
     - Run 28
   * - synthesized cells
     - 75,851
     - 88,025
     - 100,295
   * - utilization at the floorplan
     - 54.2%
     - 59.1%
     - 61.3%
   * - placement, setup at slow
     - +10.5 ps
     - +10.2 ps
     - -9.0 ps
   * - clock tree, setup at slow
     - +8.5 ps
     - -206.8 ps
     - DPL-0036, then -1,113.4 ps

Not run: global-route repair, detailed routing, sign-off and the own checks.
