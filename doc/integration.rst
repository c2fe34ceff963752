TXE integration notes
=====================

The TXE is the InfiniBand send engine of one 400 Gb/s 4x NDR port, hardened as one flat block, ``txe``, on ASAP7 with RVT and LVT cells only. The adapter places one instance for each port. The block takes work requests and payload from the host DMA on its west edge, sends packets to the link layer on its east edge, and carries APB, the clocks and resets and scan on its south edge. It holds 18 SRAM macros, which are not seen at the top. The ports and registers are specified in *TXE interface*, and the design in *TXE design specification*. These notes give what you need to place, power, time and test the block at the chip top.

Unless a section says otherwise, every figure below comes from run 18 (``runs/18_release.rst``), the run of release 1.0.1. Run 18 built the block at the release commit ``6cc37ca`` from an empty build folder, with ``make global_route`` followed at once by ``make signoff``. Its threshold-voltage stage (``flow/eco_vt.tcl``) exchanged 4 cells of the routed database for their LVT twins, all of them ``BUFx2`` swapped for slew. The twins share outline, pins and metal, so no cell moved and no wire changed. ``make handoff`` then wrote the views from the final database. The clock-tree stage's mirroring step is no longer run, so the flow repeats exactly. Two clean builds of the commit gave identical databases through global-route repair, and ``runs/18_release.rst`` records the comparison of their detailed routing.

At the release commits that follow 1.1, ``make signoff`` builds release 1.2's block alone, so rebuild the views of releases 1.0.1 and 1.1 with ``make signoff`` from their tags ``release-1.0.1`` and ``release-1.1``.

Release 1.2
-----------

Release 1.2 is a new layout of mended RTL (run 29, ``runs/29_release.rst``). It is not signed off, because two rate targets miss with ``SLOTS`` at 4 (zero-byte messages, and 256-byte messages at host DMA latencies of 8, 30 and 60, both listed in ``signoff/pending`` at run 29's commit). The sign-off command's verdict on its layout is SIGNOFF PASS. The RTL at the head of main has moved on with the header contexts of *TXE design specification*, section Header contexts, which change no port, and no layout of it has been completed, so the figures below are run 29's. ``make signoff`` writes its views into ``build/txe/handoff`` under the names below, from the same scripts, each timing view in a session of its own corner. Its outline, pins, pin order, supply pins and floorplan are release 1.1's, so those figures below hold for it. Its netlist and layout are new, and the figures that they move are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 20)
     - Release 1.2 (run 29)
   * - setup at SS, func
     - +6.064 ps
     - +5.103 ps
   * - hold at FF, both modes
     - +11.22 ps
     - +13.71 ps
   * - setup at SS, shift, with ``scan_en`` timed
     - not timed from ``scan_en``
     - +594.2 ps
   * - port registers from the mean arrival, worst corner
     - 40.8 ps
     - 26.8 ps (FF)
   * - placed cells
     - 90,937
     - 93,644
   * - power
     - 125.8 mW
     - 126.3 mW
   * - static drop
     - 1.66%
     - 1.67%

Release 1.2's port slacks at every corner are in ``runs/29_own_checks.txt``. The other tables below are run 18's, and release 1.2's timing models and clock report were not compared with them arc by arc here.

Release 1.1
-----------

Release 1.1 hands over the database of functional ECO 1 in place of release 1.0.1's (run 20, ``runs/20_eco1.rst``); ``make signoff`` at its tag writes its views into ``build/eco1/handoff``, under the same names. ECO 1 changes the APB slave's handling of overlapping resets (``eco/README.rst``): it adds 25 cells (2 flops, 12 gates of the changed cones and 11 slew buffers), removes 14 and resizes 1, and reroutes 83 nets. Sign-off's ``frozen`` check confirms that no released cell moved and that the outline, the pins and their order are those of release 1.0.1, so the outline, pin, supply and floorplan figures below hold for both releases. The figures that ECO 1 moves, from its sign-off run, are within a few hundredths of a picosecond or a few cells of run 18's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 18)
     - Release 1.1 (run 20)
   * - setup at SS, func
     - +6.043 ps
     - +6.064 ps
   * - hold at FF, both modes
     - +11.22 ps
     - +11.22 ps
   * - port registers from the mean arrival, worst corner
     - 40.8 ps
     - 40.8 ps
   * - placed cells
     - 90,926
     - 90,937
   * - power
     - 125.8 mW
     - 125.8 mW
   * - static drop
     - 1.66%
     - 1.66%

The hand-off views of release 1.1 are written by the same scripts as release 1.0.1's, each timing view in a session of its own corner. The other tables below are run 18's. Release 1.1's own port slacks are in ``runs/eco1_own_checks.txt``, and its timing models and clock report in ``build/eco1/handoff``; they were not compared arc by arc with run 18's here.

A whole sign-off run of run 18's build gives SIGNOFF PASS. The sign-off run inside its ``make signoff`` had failed the ``rtl`` check alone, while the machine was shared with a second build, and the figures of both runs are the same.

Hand-off views
--------------

``make handoff`` writes every view into ``build/txe/handoff/``, and ``make signoff`` runs it after the sign-off run. ``manifest.txt`` in that folder gives the SHA-256 of each file.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``txe.gds``
     - routed block, streamed with the platform's layer map, cells kept as instances
   * - ``txe_gds_cells.txt``
     - cells that the GDS references without content: ``fakeram_256x128`` (8), ``fakeregfile_128x64`` (8) and ``fakeram7_128x64`` (2), which have abstracts only
   * - ``txe.lef``
     - abstract: outline, signal pins, supply pins on M8 and M9, obstructions on M1 to M7
   * - ``txe_pins.txt``
     - every pin with its side, layer and centre, each interface's span and pitch, and the supply straps
   * - ``txe_ss.lib``, ``txe_tt.lib``, ``txe_ff.lib``
     - timing model at SS, TT and FF, each written in an OpenROAD session with that corner alone
   * - ``txe_func.sdc``, ``txe_shift.sdc``
     - constraints of the two modes with every value resolved, readable without the sign-off helper
   * - ``txe.v``
     - scan netlist: the final netlist with the 16 chains stitched, without taps and fill
   * - ``txe_pg.v``
     - the final netlist with supply connections, for LVS at the top
   * - ``txe_scan.stil``, ``txe_scan_chains.txt``
     - chain description for test pattern generation, and the same as a plain table
   * - ``txe.spef``
     - parasitics of the routed block
   * - ``reports/``
     - clock arrival report, and the comparison of each timing model with the routed block

The kit's extraction rules hold a single process corner, so ``txe.spef`` serves SS, TT and FF alike. For run 18 it equals, apart from its date line, each of the three files that sign-off extracted for its own corners.

Outline and pins
----------------

The die is 311.04 x 155.52 um, the long axis west to east, with the core 2.16 um inside it on every side. Every signal pin sits on the die edge, 0.096 um deep and 0.024 um wide, on M4 on the west and east edges and on M5 on the south edge. Positions run from the lower left corner of the die (run 18).

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Layer
     - From (um)
     - To (um)
     - Pitch (um)
   * - West: ``dma_rsp_*``
     - 514
     - M4
     - y 2.220
     - y 54.444
     - 0.096 to 0.144
   * - West: ``dma_req_*``
     - 79
     - M4
     - y 54.636
     - y 76.668
     - 0.240 to 0.288
   * - West: ``wqe_done_vl``, ``wqe_done_qp``
     - 12
     - M4
     - y 76.956
     - y 80.076
     - 0.240 to 0.288
   * - West: ``wqe_data``, ``wqe_valid``, ``wqe_ready``, ``wqe_done_valid``
     - 259
     - M4
     - y 80.364
     - y 153.228
     - 0.240 to 0.288
   * - East: ``tx_*``
     - 580
     - M4
     - y 2.220
     - y 54.444
     - 0.048 to 0.096
   * - East: ``fc_*``
     - 17
     - M4
     - y 57.420
     - y 150.444
     - 5.808 to 5.856
   * - South: ``scan_in[15:0]``, ``scan_en``, ``pclk``, ``presetn``
     - 19
     - M5
     - x 52.812
     - x 70.092
     - 0.960
   * - South: APB (``psel`` to ``pslverr``)
     - 88
     - M5
     - x 71.052
     - x 154.572
     - 0.960
   * - South: ``clk``, ``rst_n``, ``rst_active``, ``scan_out[15:0]``
     - 19
     - M5
     - x 155.532
     - x 172.812
     - 0.960

The abstract obstructs M1 to M7 over the whole outline, except a strip 0.192 um deep along each pin edge on that edge's pin layer. Route to a pin from outside the outline, along its layer. The block's own wiring inside a strip belongs to the pin whose net it is, and the abstract includes it in that pin's shape. Keep top-level signals off M8 and M9 over the block, which carry its supply straps.

Power
-----

The block's supply pins are its straps on M9 and M8 (run 18).

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - First centre (um)
     - Pitch (um)
     - Extent (um)
   * - ``VDD``
     - M9, vertical
     - 28
     - 1.6
     - x 7.760
     - 10.8
     - y 2.151 to 153.369
   * - ``VSS``
     - M9, vertical
     - 29
     - 1.6
     - x 4.160
     - 10.8
     - y 2.151 to 153.369
   * - ``VDD``
     - M8, horizontal
     - 14
     - 1.6
     - y 7.760
     - 10.8
     - x 5.072 to 308.016
   * - ``VSS``
     - M8, horizontal
     - 14
     - 1.6
     - y 4.160
     - 10.8
     - x 3.36 to 307.36

Connect the chip grid on M9. Run the chip's M9 straps across the block on exactly the block's strap positions and width, so that they overlap the pins, or drop the bump and pad vias onto the block's M9 straps. You can also join the M8 straps by extending the chip's M8 straps at the same heights into the outline to the ends given above. No other top-level shape may cross the block on M8 or M9.

Sign-off analyses the static drop with ideal supplies on every M9 pin shape, at the workload power of 125.8 mW (104.9 mW of it in the SRAMs) and the typical corner. It found 1.66% (11.6 mV) on ``VDD`` and 1.62% (11.3 mV) on ``VSS``, at ``u_stage.u_stage_mem7`` and ``u_stage.u_stage_mem6`` (run 18). The specification allows 2.5% per rail for the whole path from the supply, and the drops of the levels add. The chip grid down to the block's M9 pins therefore has 0.84% on ``VDD`` and 0.88% on ``VSS``, 5.9 mV and 6.2 mV at 0.70 V. The block draws about 180 mA at that power, which is 125.8 mW over 0.70 V.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional
     - Scan shift
     - Serves
   * - core
     - ``clk``
     - 1176 ps (850.3 MHz)
     - 10 ns
     - every port except APB and ``scan_in[15]``, ``scan_out[15]``
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - APB, ``scan_in[15]``, ``scan_out[15]``

Declare ``clk`` and ``pclk`` asynchronous at the top. The block crosses between them through its own synchronizers, and no port of one domain is timed against the other. ``clk`` enters at the middle of the south edge (x 155.532 um) and ``pclk`` at x 69.132 um.

The clock arrivals below are measured by ``scripts/clock_report`` on the routed database with its parasitics, one corner a session, with the SDC's ``BUFx4_ASAP7_75t_R`` driving each clock pin. Each arrival is taken midway between the early and late arrival, as sign-off measures them, and counts from the ideal edge at the pin. The port registers are the flops that a port reaches through buffers and inverters alone (the scan ports left out), 1,202 on ``clk`` and 35 on ``pclk`` (run 18).

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Port registers: mean, min, max (ps)
     - Farthest from the mean of all flops (ps)
     - SRAM clock pins: mean, min, max (ps)
     - All flops: mean (ps)
     - Driver to the first cell (ps)
   * - ``clk`` SS
     - 395.3, 373.9, 424.9
     - -34.9
     - 392.8, 361.5, 467.0
     - 408.8
     - 26.0
   * - ``clk`` TT
     - 296.6, 279.0, 322.9
     - -25.3
     - 301.2, 275.5, 361.8
     - 304.4
     - 16.2
   * - ``clk`` FF
     - 241.9, 226.1, 266.2
     - -20.6
     - 250.6, 228.3, 303.9
     - 246.7
     - 11.6
   * - ``pclk`` SS
     - 82.0, 80.0, 84.0
     - -7.9
     -
     - 88.0
     - 16.7
   * - ``pclk`` TT
     - 60.4, 58.6, 62.2
     - -5.9
     -
     - 64.5
     - 11.6
   * - ``pclk`` FF
     - 49.1, 47.2, 50.9
     - -4.8
     -
     - 52.0
     - 9.2

The 26 SRAM clock pins are those of the 18 macros (the staging register files have a read and a write clock). The specification asks for the port registers within 5% of the period (58.8 ps) of the mean. Run 18 meets that at every corner, with at most 34.9 ps at SS in the table above. Sign-off, which counts 1,621 port registers of its own choosing, measures at most 38.4 ps at SS and 40.8 ps at FF.

The timing models count their arcs from the ideal edge at the block's clock pin, without a driver, so their clock latency is lower than the figures above by about the driver column. Balance the chip tree to the block's latency as the model gives it. Every setup, hold and clock-to-output arc includes the latency of its own register, and ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin give the earliest and latest arrival over all its sinks, the SRAMs included (rising edge, run 18):

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk`` earliest, latest (ps)
     - ``pclk`` earliest, latest (ps)
   * - ``txe_ss.lib``
     - 320.6, 452.0
     - 54.3, 95.4
   * - ``txe_tt.lib``
     - 250.6, 347.1
     - 42.4, 72.8
   * - ``txe_ff.lib``
     - 202.6, 296.2
     - 35.7, 60.3

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Both are active low and asynchronous at the pin, and each is synchronized in its own domain by two flops and registered once more. You may assert them alone or together, in any order and overlap. Releases 1.0 and 1.0.1 had one exception, an APB write started while ``rst_active`` was high that could take effect when ``presetn`` was released shortly before ``rst_n``; release 1.1 (functional ECO 1) removes it, and a top built on release 1.0.1 can drop the rule that kept such writes away. Release 1.2 has the fix in its RTL.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 80 ns (69 ``clk`` cycles, 8 ``pclk`` cycles)
     - the core's pipelines and queues, and the APB handshake, whose ``pclk`` side sees the core reset through its synchronizer
   * - ``presetn``
     - 40 ns (4 ``pclk`` cycles)
     - the APB slave, and the core side of the APB handshake

``rst_active`` is a registered output on ``clk``, high in exactly the cycles in which the core is in reset. It rises at the third rising edge of ``clk`` at which ``rst_n`` has been low, and falls at the third at which it has been high. While it is high, ``wqe_ready``, ``dma_rsp_ready``, ``dma_req_valid`` and ``tx_valid`` are low and ``fc_valid`` is ignored. Any port can take its first transfer in the first cycle after it falls.

The block's SDC times each reset from its pin to the first synchronizer stage by a 1176 ps bound alone, without a hold check. Time them the same way at the top. The timing models carry setup arcs for ``rst_n`` and ``presetn`` that leave that bound out, so do not use those arcs to time the resets.

Port budgets
------------

Every port is registered at the block edge with no logic between the pin and its flop. The budgets are the external delays allowed at the pin in functional mode. They count from the mean clock arrival at the block's registers, and every minimum delay is 0 ps. Inputs are specified as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``wqe_*``, ``dma_req_*``, ``dma_rsp_*``
     - ``clk``
     - 530
     - 530
   * - ``tx_*``
     - ``clk``
     - 590
     - 590
   * - ``fc_*``
     - ``clk``
     - 470
     -
   * - APB
     - ``pclk``
     - 4000
     - 4000
   * - ``rst_active``
     - ``clk``
     -
     - 530
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 530
     - 530
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 530
     - 530
   * - every port in scan shift
     - as above
     - 4000
     - 4000

``txe_func.sdc`` and ``txe_shift.sdc`` state these budgets against the register that sign-off's helper picks as nearest the mean arrival at SS (``-reference_pin``), so they need the block's netlist. A top that reads the timing model instead counts from the ideal edge at the block's clock pin, and adds to each budget the mean arrival of all flops from the clock table less the driver column.

Against these budgets, with the functional constraints' drivers, loads, derates and uncertainty, run 18 leaves the following worst slack at SS on each interface (``scripts/port_slack``, run by ``make signoff``). Every interface meets its budget. Hold is tightest at FF, where the ``tx_*`` outputs keep 23.0 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - ``wqe_valid``, ``wqe_data`` in
     - 530
     - 23.7
     - 105.2
   * - ``wqe_ready``, ``wqe_done_*`` out
     - 530
     - 238.1
     - 178.7
   * - ``dma_req_*`` out
     - 530
     - 275.6
     - 129.1
   * - ``dma_req_ready`` in
     - 530
     - 61.3
     - 93.5
   * - ``dma_rsp_valid``, ``dma_rsp_data`` in
     - 530
     - 76.5
     - 72.8
   * - ``dma_rsp_ready`` out
     - 530
     - 406.6
     - 153.1
   * - ``tx_*`` out
     - 590
     - 277.3
     - 128.6
   * - ``tx_ready`` in
     - 590
     - 42.2
     - 101.5
   * - ``fc_*`` in
     - 470
     - 172.4
     - 107.6
   * - APB in
     - 4000
     - 5353.8
     - 69.1
   * - APB out
     - 4000
     - 5746.3
     - 133.8
   * - ``rst_active`` out
     - 530
     - 273.2
     - 274.9

In the timing model, a setup arc of S ps means that the pin's data must arrive S ps before the capturing edge at the clock pin, a hold arc of H ps that it must stay H ps after it, and clock to output counts from the launching edge. The worst arcs of each group at SS, under the model's own conditions, are as follows (run 18, ``reports/model_ss.json``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup (ps)
     - Hold (ps)
     - Clock to output at 10 fF (ps)
   * - West, ``clk``
     - 141.4
     - 245.8
     - 723.9
   * - East, ``clk``
     - 69.4
     - 201.1
     - 629.6
   * - South, ``clk`` (``rst_active``, scan ports)
     - -10.5
     - 247.4
     - 697.2
   * - South, ``pclk`` (APB, chain 15)
     - 504.6
     - -24.9
     - 320.9
   * - ``scan_en``
     - 4915.8
     - 198.1
     -

The models reproduce the routed block within 0.01 ps at the block's own load, but they leave three things out, and you must allow for them:

- They have no on-chip variation. With sign-off's 5% derates and its drivers, the routed block at SS needs up to 33.1 ps more setup (``dma_rsp_data[280]``) and 72.6 ps more hold (``wqe_data[46]``) at a pin than the model states, and at 10 fF its clock to output is up to 80.6 ps later (``tx_byte_valid[38]``). The setup arc of ``scan_en``, which reaches every flop, grows by 249.8 ps.
- A clock-to-output arc adds an external load at the driving cell alone, not along the wire to the pin. At 10 fF the routed block is up to 16.3 ps later than the model (``tx_byte_valid[38]`` at FF), most of all on the east outputs, and up to 8.8 ps later on the west outputs (``wqe_done_qp[6]`` at FF). Every ``scan_out`` port has a port buffer beside its pin, and the south outputs stay within 1.9 ps.
- Each clock-to-output arc gives the latest arrival alone, which a top then uses for hold as well. At 10 fF the earliest arrival at a west output is up to 54.6 ps before its latest at SS (50.2 ps on the east), so a top that reads hold from the model sees that much more margin than the block gives.

What the neighbours must guarantee
----------------------------------

The host DMA, the work-request source and the link layer must keep these rules, which *TXE interface* gives in full.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Rule
   * - every valid/ready port
     - A transfer takes place at a rising edge of ``clk`` with valid and ready both high. Once an output valid is high, it and its data hold until the transfer. Ready may change in any cycle, and the block's ready outputs may fall in any cycle.
   * - host DMA, ``dma_rsp``
     - Return the data of every read in request order, in ceil(length / 64) beats, each read starting in a new beat at bits 7:0. ``dma_rsp_ready`` is high whenever the core is out of reset.
   * - host DMA, core reset
     - Discard the response to every read that the block requested before ``rst_active`` fell, however late it returns, and never present it after the reset. The first beat after a core reset must belong to the first read requested after it.
   * - host, slot credits
     - Keep one credit for VL15 and ``SLOTS`` minus 1 (3) shared by the data VLs, with at most ``SLOT_CAP`` messages outstanding on each data VL. A send spends one credit of its class, each ``wqe_done_valid`` returns one to the class of ``wqe_done_vl``, and a refused send keeps its credit spent until software returns it. A core reset ends every outstanding message without a completion, and the host starts again from these credits.
   * - host, gather entries
     - Do not rewrite a message's gather entries, on the work-request port or through ``MEM_COMMAND``, between its send and its ``wqe_done_valid``. After the completion the block reads none of them again, so they may be reused.
   * - link layer, ``tx``
     - Drop a packet that has started without ``tx_eop`` when ``rst_active`` rises.
   * - link layer, ``fc``
     - ``fc_*`` has no ready, and updates while ``rst_active`` is high are lost. After a core reset, set the partner's ABR of every VL to zero behind the packets already on the wire, pass no update computed before that point, and repeat updates as the periodic flow control packets do. Advertise at most 2048 blocks beyond ABR.

Scan and test mode
------------------

The block has full scan in 16 chains and no test-mode pin. Hold ``scan_en`` high to shift and low in functional operation. It is active high, also at every clock gate's test enable, so every gated flop shifts. Shift both clocks at 100 MHz. Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``, and chain n runs from ``scan_in[n]`` to ``scan_out[n]`` (run 18).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - ScanInversion
   * - 0, 5, 10
     - ``clk``
     - 848
     - 0
   * - 1 to 4, 6 to 9, 11 to 14
     - ``clk``
     - 849
     - 1
   * - 15
     - ``pclk``
     - 88
     - 0

The scan flops (``SDFHx*``) have only a ``QN`` output and each drives the next cell's scan input from it, so every link inverts and a chain inverts from end to end when its length is odd. ``txe_scan.stil`` gives each chain's cells in shift order, with ``!`` before every cell whose input is inverted, and its load and unload procedure. That procedure's waveform pulses both clocks at 0 ns for 5 ns, applies inputs at 2 ns and strobes outputs at 8 ns of the 10 ns cycle, inside the shift mode's 4 ns port budgets at every corner. ``flow/scan_views.py`` writes both files only after it has traced every chain through ``txe.v`` from port to port and found each cell's scan enable on ``scan_en`` and its clock on the chain's clock, neither inverted.

The SRAMs are not on the chains, and the flops around them are. The first stage of every synchronizer is a plain flop on no chain.

Estimates
---------

The SRAM macros have typical-corner timing views only, and the SDC derates them by 10% for that. Every figure that passes through an SRAM is therefore an estimate. That covers the internal setup and hold slack of sign-off, since the staging SRAMs lie on the payload path. It does not cover the timing models' arcs, because every port is registered at the edge and no arc passes through an SRAM. The SRAM clock arrivals above come from the clock tree alone and are not estimates. The power and static drop figures rest on the same typical views and on the SRAM power that the specification states, so they are estimates as well.

Open items
----------

- Run 18's margins are +6.0 ps of setup at SS, from ``enqueue_descriptor[40]`` to ``u_vlq.u_desc_mem0.u_macro/wd_in[6]``, and +11.2 ps of hold at FF, from ``u_sched.g_slot_message[1].last_payload[0]`` to ``u_sched.g_slot_message[3].gather_index[9]/SI``. The worst slew is 313.3 ps at SS against the 320 ps limit. Both timing margins lie inside the block, and the setup margin ends at an SRAM data input.
- A flat timing of the chip that reads both netlists can find the block's internal hold 4 to 6 ps worse than the block timed alone. The block keeps 11.2 ps, which covers that difference. Time the block's hold flat at the top at FF all the same.
- The resizing ECO (``make eco``) is left out of ``make signoff``. Its router crashed (signal 11 in ``setAccessPoint``) while it wrote the changed nets back. The cause is understood and ``flow/eco.tcl`` now avoids it (``runs/19_eco_route_crash.rst``), but that stage has not been run on the full block, and it holds the other nets as special nets without special wires, which ECO 1 found the router does not see (``runs/20_eco1.rst``). Any repair after routing of the block is therefore limited to threshold-voltage swaps and to ECO 1's stage.
- The GDS leaves the three SRAM masters undefined. The top's stream-out must supply their layouts.
- The timing models carry no on-chip variation and lump the external load at the driving cell (see Port budgets). They time ``rst_n`` and ``presetn`` without the block's bound.
- ``txe_scan.stil`` has not been read by a test pattern generator, since none is installed here, and ``txe.lef`` has been read by OpenROAD but not used in a top-level route.
- The specification states the 2.5% drop as 15.75 mV of the 0.63 V slow-corner supply, while sign-off measures the percentage at the typical corner's 0.70 V.

..
   Sources of the figures, to bring these notes to the views of a later run.
   Views are in build/txe/handoff, logs in build/txe/logs, the sign-off run in build/signoff/txe.

   Die, core and pin depth: txe.lef (SIZE, pin RECTs) and the sign-off report.json figures die_* and core_*.
   Pin table: the group summary at the end of txe_pins.txt, split where two groups interleave, pitch from the pin list.
   Supply straps: the strap lines at the end of txe_pins.txt.
   SRAM cells without content: txe_gds_cells.txt and logs/7_1_handoff_gds.log.
   SPEF equality: txe.spef against signoff/txe/parasitics/{SS,TT,FF}.spef, date line left out.
   Power and SRAM power: report.json figures power_mw and macro_power_mw (check power).
   Static drop, its place and the supply voltage: report.json check ir, items drop/VDD and drop/VSS, and ir/VDD.log.
   Chip share: 2.5% less each rail's drop, times 0.70 V. Current: power over 0.70 V.
   Clock table and port register count: reports/clock_report.txt (worst column for the port registers, first cell for the driver).
   Port registers against 58.8 ps in sign-off: report.json check clocks, items port_skew/func/*.
   Model clock latency: min_clock_tree_path and max_clock_tree_path of pins clk and pclk in txe_{ss,tt,ff}.lib, rising values.
   Port slack: build/txe/reports/own/port_slack.log (scripts/port_slack, SS table, FF for the tightest hold).
   Model arcs at SS: logs/7_5_handoff_compare.log, slow lines, model column for setup and hold, "at 10 fF model" for outputs.
   Model within 0.01 ps: the largest difference of every line in logs/7_5_handoff_compare.log.
   Model against sign-off conditions: reports/model_ss.json arcs, largest signoff less model for setup and hold
   (scan_en apart), and signoff less model_loaded for outputs.
   Load error at 10 fF: reports/model_{ss,tt,ff}.json arcs, largest routed_loaded less model_loaded, by side.
   Earliest against latest output: reports/model_ss.json arcs, largest routed_loaded less routed_min, by side.
   Scan chain lengths and inversion: txe_scan_chains.txt or logs/7_7_handoff_scan.log.
   Open items: runs/signoff_report.txt, signoff/pending, report.json checks slack, clocks and electrical,
   timing/func/{SS,FF}/setup.rpt and hold.rpt, and timing/func/SS/max_slew.rpt with txe.v
   for the drivers of the worst slew pins.
