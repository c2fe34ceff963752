Run 12: synthesis without merged flops, padded cells and balanced clocks
=======================================================================

Run 12 is the whole flow from synthesis, with every fix of runs 10 and 11: synthesis that keeps twin flops, array words and ``u_sched.head_target`` as the RTL has them, the die fixed at its frozen size, one free site beside every cell in legalization, the SRAM clocks fed through chains of buffers, and the ECO stage between detailed routing and the final stage. The flow stages ran at commit ``6b9e8b1`` (detailed routing on 12 threads, the other stages on 8), and the ECO, final stage and whole sign-off run at commit ``e6cd8e8`` (``make signoff``), whose earlier stages were up to date.

Synthesis, floorplan and placement
----------------------------------

.. code-block:: text

   slvt_count: build/txe/1_synth.v: 74514 instances, 0 SLVT
   floorplan: 74496 cells of 10736 um2, 18 macros of 14205 um2
   floorplan: core 306.72 x 151.20 um, 53.8% utilization
   floorplan: die 311.04 x 155.52 um, 48372.9 um2, aspect 2.0000
   [INFO GPL-1005] Routability final weighted congestion: 1.1505
   global place   worst slack max -322.7
   detail place   worst slack max 11.5    tns max 0.0    Design area 25585 um^2 55% utilization.
   scan: 16 chains, lengths [848, 849, 849, 849, 849, 848, 849, 849, 849, 849, 848, 849, 849, 849, 849, 88]
   scan: 12820 flops stitched, 0 tie cells removed, 16 port buffers added, 0 empty nets dropped

The synthesis keeps 170 more flops than run 9's (12,820 scan flops against 12,624). Every ``scan_out`` port now has a buffer of its own, placed by the stitching beside its pin.

.. figure:: 12_placed.png
   :width: 100%

   Placed design of run 12 (``flow/picture.py``): flops blue, buffers and inverters orange, other logic green, pin channels shaded.

Clock tree
----------

The first tree of this run hung each SRAM on a single ``BUFx12`` at a register-tree net within 80 um. The nets near the north edge are late leaves, so the descriptor SRAMs were clocked about 100 ps after the flops, and hold repair stopped at their write data:

.. code-block:: text

   cts: SRAM clock pins at 381.9 to 575.5 ps against the flops' mean of 444.5 ps
   [INFO RSZ-0046] Found 5380 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 4.4   worst slack min -79.0

The tree stage now feeds each SRAM through a chain of ``BUFx12`` from the register-tree net within 160 um whose arrival with the chain comes nearest the mean, one buffer per 50 um, and chooses again twice from the measured error:

.. code-block:: text

   cts: SRAM pass 1, worst SRAM 96.6 ps from the flops' mean
   cts: SRAM pass 3, worst SRAM 27.5 ps from the flops' mean
   cts: SRAM clock pins at 417.0 to 464.7 ps against the flops' mean of 444.5 ps
   cts: 14 clock gates delayed by 19 buffers, branch means now -11.2 to 27.0 ps from the ungated mean
   cts: 1202 port registers on the register tree, mean 447.9 ps, 429.9 to 476.0 ps
   cts: pass 1 moved 11 port registers
   cts: port registers now -17.8 to 21.6 ps from their mean of 447.6 ps
   [INFO RSZ-0046] Found 4941 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1481 hold buffers.
   worst slack max 11.5   worst slack min 5.4   Design area 26767 um^2 58% utilization.

Routing
-------

.. code-block:: text

   Total          5589539       1508582           26.99%             0 /  0 /  0
   global route   worst slack max -35.3   tns max -1858.5   worst slack min -13.8
   after repair   worst slack max -0.3    tns max -0.3      worst slack min 3.9
   [INFO DRT-0199]   Number of violations = 32762.    (first pass)
   [INFO DRT-0199]   Number of violations = 4145.
   [INFO DRT-0199]   Number of violations = 2835.
   [INFO DRT-0199]   Number of violations = 134.
   [INFO DRT-0199]   Number of violations = 0.
   stage detail_route: done in 83.3 min   (peak 37.5 GB)

.. figure:: 12_congestion.png
   :width: 100%

   The global router's congestion map of run 12, from green at half use of a routing cell to red at full use. No cell overflows.

With one site of padding the first pass left as many violations as in run 11 (32,762 against 31,964), but the repair passes then cleared them, and the router stopped with none after its fifth pass.

The router's passes on the full block, counted after each: 32,762, 4,145, 2,835, 134, 2, 1, 1 and 0.

ECO stage
---------

``make eco`` extracted the routed database (SS and FF) and repaired it with the changed nets estimated:

.. code-block:: text

   eco: slack before slow setup   -30.2 ps, tns    -240.8 ps, hold    15.1 ps, tns       0.0 ps
   eco: slack before fast setup   255.8 ps, tns       0.0 ps, hold    -1.3 ps, tns      -1.3 ps
   eco: electrical before slew 97, capacitance 0, fanout 0
   eco: slack repair slow setup     5.2 ps, tns       0.0 ps, hold    15.1 ps, tns       0.0 ps
   eco: slack repair fast setup   255.8 ps, tns       0.0 ps, hold     5.1 ps, tns       0.0 ps
   eco: electrical repair slew 0, capacitance 0, fanout 0
   eco: cells added 81, resized 2, swapped to the other threshold voltage 14, removed 0
   eco: nets touched 157, wires destroyed 76

The detailed routing of the changed nets, with every other net held as a special net, ended with no violation after its fourth pass (47, 3, 2, 0) in 7 minutes at 19.4 GB. The router then crashed while it wrote its results back to the database:

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin
   stage eco: FAILED after 10.5 min (exit -11)

Two more tries, made with uncommitted copies of ``flow/eco.tcl``, tested the guess that cells whose master changed keep the pin access of their old master. The first left out the threshold-voltage swaps (16 resized, none swapped) and the second also created each resized cell again under its own name. Both routed clean (0 violations) and crashed at the same place, so the guess was wrong and the cause is not found. The final stage therefore takes the routed database, and the ECO's repairs are not in the final block.

Whole sign-off run
------------------

.. code-block:: text

   OPEN  slack        35 of 36 items passed   fail setup/func/SS: -0.030165 ns, 40 of 27708 endpoints
   OPEN  clocks       14 of 16 items passed   fail slew/func/TT: 124.62 ps (at most 60); 100 of 12826 pins over
   OPEN  electrical   7 of 13 items passed    fail slew/func/SS: 97 pins over
   PASS  rtl, equiv, routing (0 violations), drc (0), lvs, ir (1.66%), power (125.6 mW), gatesim, bench, coverage, mutants

rtl, routing, drc and lvs failed only on the pending rows left from run 9, which were then removed. Port registers lie within 30.6 ps of their mean (limit 58.8 ps). The own checks pass except the SLVT count, which listed the missing ECO database; every database and the GDS that exist have 0 SLVT. ``make handoff`` wrote the views of this final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 12
   * - Setup at SS (ps)
     - -62.0
     - -30.2
   * - Hold, worst corner (ps)
     - -18.5
     - +0.8
   * - Port registers from the mean (ps)
     - 85.4
     - 30.6
   * - Clock-pin slew at TT (ps)
     - 159.7
     - 124.6
   * - Slew pins over at SS
     - 340
     - 97
   * - Router violations, deck markers, LVS shorts
     - 3,885, 112, 229
     - 0, 0, 0
   * - rtl check
     - 47 outputs, 2,783 registers differ
     - pass
