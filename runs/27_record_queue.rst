Run 27: the header builder's record queue behind clock gates
============================================================

Run 27 is one ``make signoff`` from a fresh clone of commit ``c523469``, started with an empty build folder at the flow's pinned thread counts. Its RTL adds the header builder's queue of 16 records (``latency_rate``), each entry written through a clock gate of its own, and its clock-tree stage has the new check of flop clock pins on slow nets. The run was stopped during global-route repair, because setup could not be recovered there.

What the queue costs
--------------------

Synthesis gave 88,025 cells against run 26's 75,851, and the floorplan check read 59.1% at the floorplan against run 26's 54.2%. The queue holds 4,336 flops (16 records of 271 bits) and its 16-way read multiplexer. Placement repair closed setup at +10.2 ps with 28,143 um2 of cells (61%), close to run 26's +10.5 ps. Global routing had no overflow (36.3% of the resources used).

Cause
-----

The clock tree broke the timing:

.. code-block:: text

   cts: 7 register clock pins flagged, 7 moved to leaf nets, 0 given leaf buffers
   cts: worst register clock-pin slew after the leaf check 41.7 ps at u_vlq.g_vl15\[0\].entry\[28\]$_DFF_P_
   [INFO RSZ-0094] Found 3416 endpoints with setup violations.
   [INFO RSZ-0046] Found 8966 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9236 hold buffers.
   worst slack max -206.8
   tns max -29756.0

Run 26 had 530 setup and 5,415 hold endpoints to repair at the same point and inserted 413 hold buffers. The 271 flops of each queue entry lie across the whole header builder, because each bit sits near its own sources and its multiplexer, so the tree under each of the 16 clock gates was wide and uneven. The arrivals at the entries' flops, taken on ``4_cts.odb`` with placement parasitics, ran from 495.4 to 635.7 ps, against 522.2 to 577.2 ps at the 4,970 ungated flops (mean 546.8 ps). Every path from the slot contexts into a late entry was a hold miss. Hold repair put its delay cells ahead of shared loads, and setup paths through them lost it. One example:

.. code-block:: text

   554.5  request_word[32]$_DFFE_PP_/CLK
  119.5  hold22354/Y (HB4xp67_ASAP7_75t_R)
   ...
  1769.9  u_sched.g_slot_message[0].last_blocks[6]$_DFF_P_/D, captured at 492.2 ps
  -171.5  slack (VIOLATED)

Global routing then read -242.8 ps of setup (-61.3 ns total) and -36.6 ps of hold, far past what its repair had recovered in run 26 (-33.2 ps to +2.7 ps).

Fix
---

The entries now load through an enable on the free-running clock, so their flops sit on the balanced register tree with the rest of the design. The multiplexers cost area: the synthesized netlist of run 28 holds 100,295 cells, and the floorplan reads 61.3%.

The clock-pin check worked as intended in this run. It flagged 7 pins, the worst at 324.0 ps estimated on a branch net of one queue entry's gate, and moved all 7 onto leaf nets of their own group.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26
     - Run 27
   * - synthesized cells
     - 75,851
     - 88,025
   * - utilization at the floorplan
     - 54.2%
     - 59.1%
   * - placement, setup at slow
     - +10.5 ps
     - +10.2 ps
   * - clock tree, hold buffers inserted
     - 413
     - 9,236
   * - clock tree, setup at slow
     - +8.5 ps
     - -206.8 ps
   * - global route before repair, setup
     - -33.2 ps
     - -242.8 ps

Not run: detailed routing, sign-off and the own checks.
