Run 9: hand-off views
=====================

``make handoff`` wrote every hand-off view from the routed database of run 9, which ``make signoff`` built at commit ``bed6389`` (the final netlist written as commit ``36f0695`` writes it). The scripts are those of commit ``94857d2``, run on 4 threads in 17.7 minutes. The database still has the routing faults of run 9 (3,885 router markers, 229 shorts), so the figures below show how closely the views follow the routed block, not what the closing run will hand over.

.. code-block:: text

   check_gds: 173 cells referenced, 3 of them undefined and 0 empty
   check_gds: 224063 components of 151 masters in the DEF, 224063 of them placed in txe
   slvt_count: build/txe/handoff/txe.gds: 1290552 instances, 0 SLVT, 0 shapes on the SLVT implant layer
   abstract: 1587 signal pins, 2 supply pins on M8 and M9, obstructions on M1 to M7, 2 of them other wiring in the pin strips
   check_sdc: PASS build/txe/handoff/txe_func.sdc: read with no error or warning
   check_sdc: PASS build/txe/handoff/txe_shift.sdc: read with no error or warning
   compare_model: PASS: 2309 arcs within 2.0 ps of the routed block under the model's conditions   (SS, TT and FF)
   compare_model: timed by a max_delay bound alone, which the model does not carry: presetn setup, rst_n setup
   scan_views: every chain traced through the netlist, 12624 cells

Timing models
-------------

The views stage of run 9 read ``flow/txe.sdc`` and then set ``set_input_transition 0`` on every input to take the drivers off. In OpenSTA that does not replace a ``set_driving_cell``, so ``BUFx4_ASAP7_75t_R`` still drove ``clk``, and every arc of the model counted its delay into the clock latency. ``scripts/compare_model`` holds a model to the routed block's own static timing at the same corner, with the same parasitics and under the conditions that the model is written in (no driver, derate, uncertainty or external load). On the model of run 9 at SS, 2,298 of its 2,304 arcs differed by more than 2 ps, and ``scan_en`` had no setup arc:

.. list-table::
   :header-rows: 1

   * - Arcs at SS, model less routed block (ps)
     - Run 9 views: mean
     - Run 9 views: range
     - Now: largest difference
   * - setup, 790 arcs
     - -28.5
     - -31.9 to +0.7
     - 0.01
   * - hold, 791 arcs
     - +30.5
     - +2.8 to +34.9
     - 0.01
   * - clock to output, 723 arcs
     - +38.7
     - +21.0 to +39.6
     - 0.01

The old model was optimistic for setup at the top and, with its late clock-to-output arcs, for hold. ``flow/views.tcl`` now reads the resolved ``txe_func.sdc`` without its drivers, port delays and case analysis. ``scan_en`` is left free, so the model also carries the scan arcs, and the setup arcs of ``scan_en`` that ``flow/txe.sdc`` had cut by a false path are back. A TT model is written as well.

Each model reproduces the routed block within 0.01 ps at every corner. The table gives the worst arc of each group of ports, and beside it the worst that the routed block gives under sign-off's drivers and 5% derates (uncertainty left out in both). The clock-to-output columns are at 10 fF, where the model lumps the load at the driving cell.

.. list-table::
   :header-rows: 1

   * - Corner, ports
     - Setup: model, sign-off conditions (ps)
     - Hold: model, sign-off conditions (ps)
     - Clock to output at 10 fF: model, routed (ps)
     - Largest output difference at 10 fF (ps)
   * - SS west
     - 103.0, 117.0
     - 307.1, 370.8
     - 774.7, 779.2
     - 13.1
   * - SS east
     - 79.5, 89.6
     - 286.1, 354.5
     - 656.4, 656.9
     - 3.0
   * - SS south ``clk``
     - -70.0, -63.2
     - 373.6, 416.9
     - 976.0, 976.6
     - 23.4
   * - SS south ``pclk``
     - 514.9, 535.4
     - 14.6, 34.5
     - 271.2, 272.5
     - 4.7
   * - TT west
     - 44.0, 59.7
     - 243.2, 284.5
     - 582.4, 583.1
     - 14.1
   * - TT east
     - 53.4, 67.4
     - 237.3, 282.0
     - 484.2, 484.7
     - 2.7
   * - TT south ``clk``
     - -89.2, -79.6
     - 280.4, 309.3
     - 763.0, 763.5
     - 24.3
   * - TT south ``pclk``
     - 339.1, 354.6
     - 19.6, 31.5
     - 184.3, 185.5
     - 5.5
   * - FF west
     - 13.8, 29.5
     - 209.6, 241.0
     - 478.3, 479.0
     - 16.3
   * - FF east
     - 35.0, 49.8
     - 213.8, 246.3
     - 388.0, 388.5
     - 2.4
   * - FF south ``clk``
     - -97.1, -87.0
     - 229.6, 252.0
     - 637.6, 638.3
     - 24.7
   * - FF south ``pclk``
     - 246.5, 258.5
     - 20.9, 28.8
     - 135.6, 136.8
     - 6.0

``scan_en`` stands apart, with a setup arc of 4,413.8 ps at SS (2,956.9 at TT, 2,245.4 at FF), since it reaches every flop and matters in shift alone. The largest output differences at 10 fF are on ``scan_out[3]`` and ``wqe_done_qp[0]``, whose nets run far from the driving cell to the pin. The comparison judges the model only under its own conditions. The load, derate and driver effects are reported here and in *TXE integration notes*, and are not judged.

Constraints
-----------

``flow/handoff_sdc.tcl`` reads each mode's constraints at SS, with the sign-off helper, and ``write_sdc`` writes them out with every list and number resolved. Each port delay then counts from the register that the helper picked as nearest the mean arrival at SS. ``scripts/check_sdc`` reads both files in a fresh ``sta`` session with ``txe.v`` and found no error or warning. Read at each corner, they give sign-off's figures at SS exactly, and within 2.9 ps at TT and FF, where sign-off picks a register of its own for each corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sign-off, run 9: setup, hold (ps)
     - ``txe_func.sdc`` in ``sta``: setup, hold (ps)
   * - SS
     - -62.0, -18.5
     - -62.0, -18.5
   * - TT
     - +137, -12.8
     - +139.2, -11.0
   * - FF
     - +213, -14.5
     - +215.9, -14.5

``txe_shift.sdc`` gives +573.1 ps of setup at SS, as sign-off did.

Abstract, GDS, scan and parasitics
----------------------------------

.. list-table::
   :header-rows: 1

   * - Abstract
     - Run 9 (``write_abstract_lef -bloat_occupied_layers``)
     - Now (``flow/abstract.py``)
   * - obstructions
     - M1 to M9 and four implant layers, each one rectangle over the outline up to y 154.931 um, over every signal pin and the supply pins
     - M1 to M7 over the whole outline, less a 0.192 um strip on each pin edge's layer, with 2 via landings of other nets in those strips
   * - signal pins
     - the pin shape alone
     - the pin shape and its net's wiring inside the strip
   * - supply pins
     - M9 straps
     - M9 and M8 straps

OpenROAD reads the new abstract as a block of 311.04 x 155.52 um with 1,589 pins. It has not been used in a top-level route.

The GDS is ``6_final.gds`` unchanged. ``scripts/check_gds`` found every referenced cell defined and drawn except the three SRAM masters, which the stream leaves undefined (18 instances), and every one of the DEF's 224,063 components placed in the top cell as its master. ``flow/scan_views.py`` traced all 16 chains through ``txe.v`` in the order of ``scan_chains.json``, with every link inverting. The four chains of 835 cells invert from end to end and the others do not. ``txe.spef`` is the flow's own extraction, and it equals sign-off's SS, TT and FF files byte for byte apart from the date line.

Checks seen failing
-------------------

``make -f scripts/checks.mk selftest-handoff`` gives each new check a bad input, and each failed as expected:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_gds``
     - a GDS with an undefined buffer and an empty flop, and a DEF that also places a NAND gate that the GDS lacks
     - ``2 referenced cells ... undefined``, ``empty``, ``NAND2x1_ASAP7_75t_R: 1 in the DEF, 0 in the GDS``
   * - ``scripts/check_sdc``
     - ``constraints/txe_func.sdc`` with its ``source`` line removed, and as it stands
     - ``invalid command name "at_mean_arrival"``; ``txe_func.sdc:40: source /opt/signoff/sdc.tcl``
   * - ``flow/scan_views.py``
     - the scan check's small netlist with two cells of chain 3 swapped in the description, and one ``SI`` of chain 5 moved
     - ``chain_3: ...``, ``chain_5: ...``, exit 1
   * - ``flow/abstract.py``
     - a copy of the final database with ``fc_valid`` moved to the north edge
     - ``fc_valid is on M4 at the north edge``
   * - ``scripts/compare_model``
     - ``txe_ss.lib`` with ``tx_valid`` 20 ps later and the setup arc of ``wqe_valid`` removed; and the model of run 9
     - ``tx_valid output on clk: model 602.8 ps, routed block 582.8 ps``, ``wqe_valid setup ... the model no arc``; 2,299 problems

Not checked
-----------

No test pattern generator is installed, so ``txe_scan.stil`` has been written and its chains traced, but no tool has read it. ``scripts/clock_report`` reports and judges nothing, so it has no bad-input test. The views come from a database that fails sign-off, and will be written again from the closing run.
