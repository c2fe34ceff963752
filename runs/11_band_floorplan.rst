Run 11: the west-east band
==========================

Run 11 takes the synthesized netlist of run 9 (the frozen RTL at ``9db40dd``) through the new floorplan, the clock balancing of the tree stage and global routing, at commit ``db8cd90``. It was stopped in detailed routing. Its synthesis still merges twin flops (run 10), so it could not have passed the ``rtl`` check and served only to judge the floorplan.

Floorplan
---------

In run 9 the two staging columns of four SRAMs ran from the north edge almost to the south edge of the core, so every west-east net crossed them on M6, the only horizontal signal layer over the macros. Global routing overflowed there (496 overflows, 341 on M6). The floorplan now stacks the staging SRAMs in four columns of two under the descriptor SRAMs, and the ``dma_rsp_*`` and ``tx_*`` pins lie in the band that this leaves along the south edge (52.3 um under the staging SRAMs, 65.2 um under the rows).

.. code-block:: text

   floorplan: packet descriptors and payload staging: 10 macros, east edge at 193.26 um
   floorplan: west-east band 2.16 to 54.50 um, 52.34 um tall
   floorplan: west edge, 350 pins beside the macros, 514 in the band
   floorplan: east edge, 17 pins beside the macros, 580 in the band
   [INFO GPL-1005] Routability final weighted congestion: 1.1869
   detail place   worst slack max 12.5    tns max 0.0

Global routing, first on the placed database without a tree and then in the flow after the tree stage, left no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              887510        322836           36.38%             0 /  0 /  0
   M6              789430        200947           25.45%             0 /  0 /  0
   Total          5590870       1382225           24.72%             0 /  0 /  0      (placed, no tree)
   Total          5590934       1481613           26.50%             0 /  0 /  0      (after the tree)
   global route   worst slack max -46.5   worst slack min -29.9
   after repair   worst slack max -0.1    tns max -0.1    worst slack min 4.6

.. figure:: 11_placed.png
   :width: 100%

   Placed design of run 11 (``flow/picture.py``): flops blue, buffers and inverters orange, other logic green, pin channels shaded.

.. figure:: 11_congestion.png
   :width: 100%

   The global router's congestion map after the tree stage, from green at half use of a routing cell to red at full use. No cell overflows. The hottest cells lie at the top of the band under the gather SRAMs and under the staging SRAMs.

Clock tree
----------

``flow/cts.tcl`` now hangs each SRAM on a register-tree net within 80 um through a ``BUFx12`` placed at the net, and moves port registers that arrive more than 25 ps from their mean onto a nearby net. On placement parasitics at the slow corner:

.. code-block:: text

   cts: mean clock arrival 459.8 ps at 4696 ungated flops
   cts: SRAM clock pins at 436.1 to 569.9 ps against the flops' mean of 459.8 ps
   cts: 27 clock gates delayed by 32 buffers, branch means now -8.8 to 21.8 ps from the ungated mean
   cts: 1155 port registers on the register tree, mean 459.5 ps, 444.2 to 487.5 ps
   cts: pass 1 moved 15 port registers
   cts: port registers now -15.1 to 24.6 ps from their mean of 459.3 ps
   [INFO RSZ-0046] Found 6461 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4210 hold buffers.
   worst slack max 8.5   worst slack min 1.3   Design area 26727 um^2 58% utilization.

The SRAM spread fell from 386.8 to 611.7 ps (run 9) to 436.1 to 569.9 ps. The SRAMs still arrive up to 110 ps after the flops, because the register-tree nets near the north edge are leaves that arrive late. The hold margin of 10 ps at the tree stage, against 5 ps in run 9, took 4,210 hold cells, most of them on scan links.

Detailed routing
----------------

The first pass of the router left 31,964 violations, about as many as run 9 (33,221), although global routing had no overflow:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31964.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1652      0    354      0    185      0     10      0      2      0      0
   Metal Spacing      233   1091      0   1899      0    517      0     81      0     53      0      0
   Recheck             33   5210      0   3204      0    805      0    136      0     38      0      3
   Short                0   3628    139    779     20    425     21     90     11     94      3      0
   eolKeepOut           0   8580      0   1260      0    805      0     51      0      6      0      0

The violations are local, on M2 and M3, at the cell pins: end-of-line keep-outs and shorts between cells that legalization abutted with no free site between them. The second pass went at a third of the first pass's speed while another run shared the machine (23,713 violations at 40% after 16 minutes), and the run was stopped there to free the machine for run 12.

Fixes that followed
-------------------

- Legalization keeps one free site on each side of every cell (``set_placement_padding -global -left 1 -right 1`` in every stage that legalizes), so that the router can reach the M2 pins of neighbouring cells.
- Synthesis keeps twin flops apart (run 10), and the die is now taken fixed at its frozen size, because the larger synthesized area would otherwise have grown it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 11
   * - Global-route overflows
     - 496 (341 on M6)
     - 0
   * - Setup after global-route repair (ps)
     - -105.6
     - -0.1
   * - SRAM clock pins (ps, mean of the flops)
     - 386.8 to 611.7 (441.6)
     - 436.1 to 569.9 (459.8)
   * - Port registers from their mean at the tree stage (ps)
     - up to +88.6 routed
     - -15.1 to +24.6
   * - Router violations after the first pass
     - 33,221
     - 31,964

Not checked in this run: timing on extracted parasitics, the clock figures after routing, DRC and LVS, and the whole sign-off run.
