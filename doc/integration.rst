TXE integration notes
=====================

The TXE is a hard block, the level ``txe``, placed once for each NDR port of the adapter. Its west edge faces the work-request source and the host DMA, its east edge faces the link layer, and its south edge carries APB, the clocks and resets, and scan. It contains 18 SRAM macros and no SLVT cells, so the chip needs no SLVT mask for it. The ports and registers are specified in *TXE interface* and the design in *TXE design specification*. These notes give what you need to place and connect the block at the chip top.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Relation
   * - core
     - ``clk``
     - 1176 ps (850.3 MHz)
     - 10 ns
     - serves every port except APB
   * - APB
     - ``pclk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``

Declare ``clk`` and ``pclk`` as asynchronous clock groups. The block crosses between them internally through synchronizers, and no port of one domain is timed against the other. ``clk`` enters at the middle of the south edge, and ``pclk`` sits with the APB pins on the same edge. The block balances its own tree so that the port registers on the west and east edges arrive within 5% of the period of the mean, and every port budget below counts from that mean arrival. The insertion delay that the top must match is given in the Liberty model once the clock tree is built.

Resets
------

``rst_n`` resets the core and ``presetn`` resets the APB slave. Both are active low and asynchronous at the pin, and each is synchronized inside the block. You may assert them alone or together, in any order. Their minimum low times are given in *TXE interface*, section Minimum reset lengths.

A core reset alone is a link-level event, and the neighbours must treat it as one. ``rst_active`` is a registered output on ``clk`` that is high in exactly the cycles in which the core is in reset. While it is high:

- the host DMA discards the response to every read request that the engine made before ``rst_active`` fell, however late it returns, and presents none of them to the engine after the reset, because responses carry no tag and are matched by order,
- the link layer drops a packet that has started without ``tx_eop``,
- the link layer re-initializes flow control for every VL, with the partner's ABR set to zero behind the packets already on the wire, no credit update from before that point passed to ``fc_*``, and updates repeated after ``rst_active`` falls.

No port accepts or offers a transfer while ``rst_active`` is high, and ``fc_*`` is ignored. The first transfer on any port can be accepted in the first cycle after it falls. An APB reset alone leaves the core and its traffic running.

Port budgets
------------

Every port is registered at the block edge, with no logic between the pin and its flop. The budgets below are the external delays allowed at the pin in functional mode, counted from the mean clock arrival at the block's port registers. Minimum delays are 0 ps. Every input is specified as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF, and the top must not exceed these.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - West
     - ``wqe_*``
     - ``clk``
     - 530 ps
     - 530 ps
   * - West
     - ``dma_req_*``, ``dma_rsp_*``
     - ``clk``
     - 530 ps
     - 530 ps
   * - East
     - ``tx_*``
     - ``clk``
     - 590 ps
     - 590 ps
   * - East
     - ``fc_*``
     - ``clk``
     - 470 ps
     -
   * - South
     - APB4 (``psel`` to ``pslverr``)
     - ``pclk``
     - 4 ns
     - 4 ns
   * - South
     - ``rst_active``
     - ``clk``
     -
     - 530 ps
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out`` in functional mode
     - ``clk``
     - 530 ps
     - 530 ps
   * - All
     - every port in scan shift
     - 100 MHz
     - 4 ns
     - 4 ns

The pins are placed on the sides that their neighbours face.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Layer
   * - West
     - 864 (``wqe`` 271, ``dma_req`` 79, ``dma_rsp`` 514)
     - M4
   * - East
     - 597 (``tx`` 580, ``fc`` 17 at the north end)
     - M4
   * - South
     - 126 (APB 90, ``clk``, ``rst_n`` and ``rst_active``, scan 33)
     - M5

Scan
----

The block has full scan in 16 chains. Chains 0 to 14 shift on ``clk`` and chain 15 shifts on ``pclk``, so each chain stays in one clock. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. To shift, hold ``scan_en`` high and run both clocks at 100 MHz. Hold ``scan_en`` low in functional operation. The SRAM macros are not on the chains. The scan netlist of the hand-off gives the order and length of every chain.

Macros and supplies
-------------------

The 18 macros are inside the outline and are not seen at the top. The abstract blocks M1 to M7 over the whole outline, so top-level signals do not cross the block, and M8 and M9 carry power. The block's supply pins (``VDD`` and ``VSS``) are straps on M9. Connect the chip grid to them along their length, on M9 or above.

IR budget
---------

The block is signed off at a static IR drop of 2.5% of 0.63 V, 15.75 mV, on each rail, measured from its M9 supply pins with the pins held at the ideal supply. The drop of the chip grid down to those pins adds to that figure. The chip budget for each rail must therefore hold the block's 2.5% plus the top grid's own drop to the block pins, and the top grid has to be sized for its share alone. For that sizing, the SRAMs draw 43 mW (68 mA) for the IR analysis. The logic current comes from the workload power run and is given with the hand-off.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Use at the top
   * - GDS
     - routed block with its macros and cells
     - chip assembly, DRC and LVS
   * - Abstract LEF
     - outline, pins with their layers, obstructions of M1 to M7, supply straps on M9
     - placement and routing
   * - Liberty
     - timing model of the ports in ``func`` and ``shift`` at the slow and fast corners, with the clock insertion delay
     - chip timing
   * - Scan netlist
     - gate-level Verilog with the 16 chains stitched
     - test pattern generation and gate-level simulation
   * - SPEF
     - parasitics of the routed block
     - flat timing of the top through the block
   * - SDC
     - clocks, clock groups and port budgets for each mode
     - consistency with the top constraints

Every port is registered at the edge, so no arc of the Liberty model passes through an SRAM. The macro views hold typical timing only, so internal timing through the SRAMs is an estimate until slow-corner views exist.
