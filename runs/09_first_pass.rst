Run 9: first pass to GDS
========================

Run 9 takes the RTL of commit ``9db40dd`` (the frozen RTL, with the message completion outputs, the later slot release, the waiting slot for a QP's next message and the GRH mask in the ICRC) through every stage to GDS and a whole sign-off run. The floorplan now sizes the die, not the core, at 2:1.

.. code-block:: text

   slvt_count: build/txe/1_synth.v: 73463 instances, 0 SLVT
   floorplan: 73445 cells of 10578 um2, 18 macros of 14205 um2
   floorplan: core 306.72 x 151.20 um, 53.4% utilization
   floorplan: die 311.04 x 155.52 um, 48372.9 um2, aspect 2.0000
   detail place   worst slack max 15.5    tns max 0.0
   scan: 12536 flops on clk, 88 on pclk
   scan: 16 chains, lengths [835, 836, 836, 835, 836, 836, 836, 835, 836, 836, 836, 835, 836, 836, 836, 88]
   scan: 28473 um of flop-to-flop distance, 2.26 um a link

Clock tree
----------

The tree stage took three tries on the same placed database. The figures are after the stage's repair, on placement parasitics with the clock wires estimated on M5.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - 9a
     - SRAMs on the nearest register-tree leaves, hold margin 20 ps, buffers only
     - -33.9
     - -391.1
     - -64.4
     - 12,592
   * - 9b
     - hold delay cells freed, hold margin 5 ps, hold repair allowed to break setup
     - -187.5
     - -7,674.9
     - +1.0
     - 5,037
   * - 9c
     - clock gates of early branches delayed, hold repair kept from breaking setup
     - -1.8
     - -3.2
     - +0.6
     - 92

In 9a and 9b most hold repairs sat on scan links between gated and ungated flops. The gated branches arrived up to 90 ps ahead of the ungated flops. A first attempt at delaying them matched clock nets by their Tcl names, which escape the brackets of generate blocks, and so found only 8 of the gates. With the names taken from OpenDB, 51 gates got 56 buffers:

.. code-block:: text

   cts: mean clock arrival 441.6 ps at 4696 ungated flops
   cts: 51 clock gates delayed by 56 buffers, branch means now -14.1 to 25.4 ps from the ungated mean
   [INFO RSZ-0032] Inserted 92 hold buffers.
   worst slack max -1.8    tns max -3.2    worst slack min 0.6

In 9b the worst path ran from ``enqueue_descriptor[40]`` to a slot's ``psn[23]`` through two ``HB4xp67`` cells (208 ps) that hold repair had placed for an early-clocked capture. The SRAM taps did not balance. Their clock pins arrive from 386.8 to 611.7 ps against the mean of 441.6 ps, because the taps within reach lie on the register tree's upper levels or at its leaves, and the second pass's moves change each other's loads.

Global routing
--------------

The first global route kept 45%, 35% and 20% of M2, M3 and M4 to M7 back and was still removing overflow after 20 extra rounds (about a minute each), so it was stopped. With a quarter of each layer kept and 30 rounds it ended at 44 overflows after 19 minutes, but the ``repair_design`` that followed had not finished 30 minutes later and was stopped too. The stage was then split: routing with ten rounds, saved, and a repair of setup and hold only.

.. code-block:: text

   M4              903928        314998           34.85%             1 /  0 / 117
   M6              789430        248555           31.49%             2 /  0 / 341
   Total          5575948       1604712           28.78%             5 /  0 / 496
   [INFO GRT-0303] Global routing runtime = 00:08:03
   worst slack max -176.7   tns max -42847.0   worst slack min -108.9   (before repair)
   worst slack max -105.6   tns max -1815.5    worst slack min 3.1      (after repair)

Most overflow is on M6, the only horizontal layer over the SRAM columns, which reach from the north edge of the core down to the south edge between the west and east logic. The worst path after routing ran from the staging write address through an ``HB4xp67`` and an ``INVx1`` with a 336 ps slew into the aligner, with the launch clock 170 ps later than the capture clock. The top levels of the tree are routed longer than the M5 estimate assumed.

Detailed routing and final stage
--------------------------------

Two fixes were needed before detailed routing started: fillers of both threshold voltages (``[ERROR DPL-0050] No fillers found for LVTN``) and the routing layers from ``set_routing_layers`` alone (``DRT-0509``). The first full routing on 8 threads left 33,221 violations after its first pass (26 minutes, 33.8 GB at the peak) and ran its second pass at a fifth of that speed, so it was stopped. The run that counts routed on 12 threads with ``-droute_end_iter 1``, the first pass and one repair pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4637.
   stage detail_route: done in 47.7 min
   final: renamed net scan_out[0], which does not reach the port of that name
   worst slack max -62.0   tns max -1123.4   worst slack min -26.3   (OpenRCX parasitics, both corners)
   slvt_count: build/txe/6_final.gds: 1290552 instances, 0 SLVT, 0 shapes on the SLVT implant layer

Whole sign-off run
------------------

``make signoff`` ran ``signoff run signoff/txe.toml --record`` on the final database and GDS (``runs/signoff_report.txt`` holds the verdict lines and every failing item). The verdict is SIGNOFF FAIL. Eighteen checks failed only because ``signoff/pending`` still listed them as open from before the routed database existed, and their own items passed: gatesim, size, equiv, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions, goals and record (the first record, written, not compared). Those rows are gone. The checks that fail on the design are:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -62.0 ps at SS (74 endpoints), hold -18.5 ps at SS, -14.5 ps at FF (106 endpoints)
   * - clocks
     - port registers up to 85.4 ps from the mean at SS (10 of 1,573 over 58.8 ps), clock-pin slew up to 159.7 ps at TT (32 pins over 60 ps)
   * - electrical
     - 340 pins over the slew limit at SS, 8 ``scan_out`` ports without a port buffer
   * - routing
     - 3,885 router markers
   * - drc
     - 112 markers of the flow's deck in 103 of 512 windows
   * - lvs
     - 229 shorts
   * - rtl
     - 47 of 707 outputs and 2,783 of 12,612 registers differ from the RTL, while equiv finds the final netlist equal to the synthesized one

The figures that pass: 84,918 placed cells (12,205 um2), die 311.04 x 155.52 um (48,373 um2), utilization 57.6%, 125.7 mW (105.0 mW of it the SRAMs' stated power), static IR drop 1.90% (13.3 mV), setup +137 ps at TT and +213 ps at FF, shift mode setup +573 ps at SS, bench 66 and 10 cycles, coverage 99.6% of lines and 99.5% of branches, mutants 29 of 30 and 20 of 20 in control logic.

The project's own checks (``make own-checks``) on the same outputs: SLVT 0 at every stage from synthesis to GDS, the scan shift simulation passes all 16 chains on ``6_final.v`` (12,624 cells), the four-state reset run is clean on the RTL and the final netlist from both start states, the cell set, utilization and 2:1 outline pass, and the port-register skew fails (``payload_data[395]`` +88.6 ps, 10 outside 58.8 ps on the final database, 74 on the tree database). The first own-checks run failed the four-state and scan runs because ``6_final.v`` still held the filler and decap cells; the netlist was written again without them by ``flow/write_netlist.py``, as the final stage now does.

Not done in this run
--------------------

The port registers were not balanced: ``scripts/check_layout.py`` on the tree database found them from 458.1 to 638.9 ps, against a mean of 518.1 ps, with 74 of 1,155 outside 58.8 ps. The worst are ``wqe_done_valid`` (+120.8 ps), ``wqe_ready`` and the ``dma_rsp_data`` registers on the west edge. No ECO stage was run on the routed database, and the ``rtl`` mismatch was not traced. The SRAM columns reach the south edge of the core, so every west-east net crosses them on M6; a channel through the columns is the next floorplan change that the congestion calls for.
