Run 26: a flop clock pin on a branch net of the register tree
==============================================================

Sign-off of run 26 failed the ``clocks`` check in both modes on one pin. The clock pin of ``gather_access_write_data[109]`` read 127.3 ps of slew at TT against the 60 ps limit, and every other of the 13,067 flop clock pins stayed under 42 ps. The flop hangs on ``clknet_6_54_0_clk_regs``, a branch net of the ungated register tree that also drives four leaf buffers, 62 um from its ``BUFx12`` driver.

Cause
-----

The tree builder put it there. A session that runs only the SRAM pin removal, ``repair_clock_inverters`` and ``clock_tree_synthesis`` of ``flow/cts.tcl`` on run 26's ``3_5_scan.odb`` already shows the flop on that net, and it is the only flop on a net that drives tree buffers in the whole design:

.. code-block:: text

   tree: flop on clknet_6_54_0_clk_regs
   tree:   clkbuf_leaf_382_clk_regs BUFx8_ASAP7_75t_L A 176680 61020
   tree:   gather_access_write_data\[109\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R CLK 160542 92070
   tree:   clkbuf_6_54_0_clk_regs BUFx12_ASAP7_75t_L Y 222192 78039
   tree: clknet_6_54_0_clk_regs drives 4 tree buffers and 1 clock pins: {gather_access_write_data\[109\]$_DFFE_PP_}

The script's own steps leave it alone. The far-sink buffers skip the register tree, the SRAM chains and the clock gate delays connect only SRAM and clock gate pins, and the port-register move, which now logs every register that it moves, moved eight others (``tx_byte_valid[51]`` to ``[63]`` and ``wqe_done_valid``) and not this one.

Fix
---

``flow/cts.tcl`` now checks every flop clock pin after its own moves and before repair, as described in the clock tree section of ``doc/flow.rst``. On run 26's ``3_5_scan.odb`` the step flagged this one pin and found no leaf driver within 30 um (the nearest, ``clkbuf_leaf_382_clk_regs``, is 47 um away), so the pin got a ``BUFx4`` of its own:

.. code-block:: text

   cts: worst register clock-pin slew before the leaf check 120.8 ps at gather_access_write_data\[109\]$_DFFE_PP_
   cts: gather_access_write_data\[109\]$_DFFE_PP_ on clknet_6_54_0_clk_regs: branch net, 76.6 um from driver, 120.8 ps slew
   cts: gather_access_write_data\[109\]$_DFFE_PP_ given leaf buffer clkleaf_buf_0 on clknet_6_54_0_clk_regs
   cts: gather_access_write_data\[109\]$_DFFE_PP_ now clocked at 573.0 ps with 14.7 ps slew
   cts: worst register clock-pin slew after the leaf check 55.2 ps at u_sched.g_slot_message\[0\].last_blocks\[1\]$_DFF_P_

The flop now arrives 29.6 ps after the ungated flops' mean of 543.4 ps, which lies inside the spread of the gated branches (-14.5 to 55.8 ps), and repair closed both corners around it.

Limit
-----

The step holds the slew at the slow corner on placement parasitics to 56 ps. Run 26's own pins give the ratio of sign-off's routed TT slew to that estimate, taken on run 26's ``4_cts.odb`` and ``6_final.spef``:

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - SS estimate (ps)
     - TT routed (ps)
     - Ratio
   * - ``gather_access_write_data[109]``
     - ``clknet_6_54_0_clk_regs``
     - 119.8
     - 127.3
     - 1.06
   * - ``u_sched.g_slot_message[0].last_blocks[1]``
     - ``clksplit_45_...``
     - 55.2
     - 41.2
     - 0.75
   * - ``u_sched.g_slot_message[1].last_payload[2]``
     - ``clksplit_35_...``
     - 51.9
     - 38.9
     - 0.75

At the worst ratio, 56 ps gives 59.4 ps at TT.

Figures
-------

The tree stage ran alone on a copy of run 26's ``3_5_scan.odb`` with 4 threads, in 11 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - This stage
   * - Worst flop clock-pin slew, SS placement estimate
     - 119.8 ps
     - 55.2 ps
   * - Setup skew ``clk`` / ``pclk`` (``4_cts_skew.txt``)
     - 293.4 / 46.3 ps
     - 293.4 / 46.3 ps
   * - ``clk`` latency skew before repair, two reports
     - 352.9 / 375.7 ps
     - 352.9 / 375.4 ps
   * - Port registers from their mean
     - -13.8 to 24.8 ps
     - -13.8 to 24.8 ps
   * - SRAM clock pins
     - 494.4 to 559.8 ps
     - 494.4 to 559.8 ps
   * - Worst setup / hold slack (``4_cts_timing.txt``)
     - 8.5 / 9.2 ps
     - 8.6 / 9.4 ps
   * - Design area
     - 27,046 um\ :sup:`2`, 58%
     - 27,045 um\ :sup:`2`, 58%

The setup skew report takes a clock gate's clock pin as its target, so it exceeds the spread at the flops.

Not checked
-----------

The new tree has not been routed or signed off, so the pin's TT figure after routing is still to be seen, and the pending entries stay. The ``FLW-0017`` stop was not triggered in any run. The check covers flop clock pins only. The SRAM clock pins read 77 to 168 ps on the same estimate in run 26. The 13,067 pins that sign-off counted there are the flops' alone.
