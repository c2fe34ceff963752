Run 29: release 1.2 with the clock-pin check
============================================

Run 29 is one ``make signoff`` from a fresh clone of commit ``0ccb8f9``. Its RTL, constraints and flow are run 26's, with one change: the clock-tree stage checks every flop clock pin after its own moves and puts a pin on a slow net onto a leaf of its own group, or gives it a ``BUFx4`` (``doc/flow.rst``, clock tree). The build folder started as a copy of run 26's. Every stage up to the scan netlist found its inputs unchanged and counted as up to date (synthesis, floorplan, placement and scan stitching, ``1_synth.v`` with 75,869 instances), and the clock tree and every later stage ran again.

Clock pins
----------

The new step found the flop that run 26's sign-off had failed, and no other:

.. code-block:: text

   cts: worst register clock-pin slew before the leaf check 120.8 ps at gather_access_write_data\[109\]$_DFFE_PP_
   cts: gather_access_write_data\[109\]$_DFFE_PP_ given leaf buffer clkleaf_buf_0 on clknet_6_54_0_clk_regs
   cts: 1 register clock pins flagged, 0 moved to leaf nets, 1 given leaf buffers
   cts: worst register clock-pin slew after the leaf check 55.2 ps at u_sched.g_slot_message\[0\].last_blocks\[1\]$_DFF_P_

The flop got a ``BUFx4`` of its own, and sign-off's ``clocks`` check passes in both modes: the worst of the 13,067 flop clock pins reads 42.7 ps at TT against 60 ps (``u_sched.g_slot_message[0].last_blocks[1]``), and ``gather_access_write_data[109]``, at 127.3 ps in run 26, is no longer the worst. The port registers stay within 26.8 ps of their mean arrival at every corner (limit 58.8 ps).

Flow
----

The clock-tree stage took 10.0 min, global routing 1.6, its repair 18.9, detailed routing 118.4 (0 violations after 20 passes: 39,985, 6,966, 5,305, 559, 233, 160, 112, 91, 90, 90, 72, 53, 37, 16, 16, 16, 2, 2, 2, 0), the extraction for the threshold-voltage ECO 0.9 and the ECO 2.6 min. Global routing had no overflow. Detailed routing took 37 minutes longer than run 26's 81, with 10 more passes at the end, where a few markers stayed for several passes. The routed block read -28.7 ps of setup at SS and +13.7 ps of hold at FF, and the ECO swapped 40 cells for their LVT twins (run 26: -53.2 ps and 61 swaps), which left +5.1 ps of setup by its own timing. The layout picture is ``runs/29_layout.png`` and the global-route congestion map ``runs/29_congestion.png``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ps)
     - Hold at fast (ps)
     - Run 26 (ps)
   * - clock tree (``4_cts``)
     - +8.6
     - +9.4
     - +8.5, +9.2
   * - global route before repair, no overflow
     - -52.9
     - -33.6
     - -33.2, -40.3
   * - global-route repair, two rounds (``5_1_grt``)
     - -3.0
     - +21.3
     - +2.7, +20.4
   * - detailed route (``5_2_route``), extracted
     - -28.7
     - +13.7
     - -53.2, +12.2
   * - threshold-voltage ECO (``5_4_vt``), 40 swaps
     - +5.1
     - +13.7
     - +5.3, +12.2 (61 swaps)

Sign-off
--------

``signoff run signoff/txe.toml --record`` gave SIGNOFF PASS with 27 checks passed and none open (``runs/29_signoff_report.txt``, ``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 332 s
   PASS  clocks       16 of 16 items passed, 1809 s
   PASS  routing      6 of 6 items passed, 1114 s
   PASS  drc          3 of 3 items passed, 959 s
   SIGNOFF PASS txe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +5.1 ps at SS (``u_fetch.queue_record[0]`` to ``u_hdr.context_held[40]``), +182.3 ps at TT and +250.0 ps at FF, and +594.2 ps in the shift mode at SS with ``scan_en`` timed. Hold is +40.3 ps at SS, +24.3 ps at TT and +13.7 ps at FF. The block holds 93,644 placed cells (13,201 um2, 59.7%), draws 126.3 mW in the workload at TT and drops 1.67% on VDD. ``lock`` is not applicable in the clone, which holds the repository alone, and ran in the project checkout with ``make ci``.

``make signoff`` then wrote the hand-off views, and all seven own checks passed (``runs/29_own_checks.txt``). It exited 0 at 04:04:46.

Not run: the deck over the whole die (sign-off's own draw covers 103 of its 512 windows).

Release verdict
---------------

SIGNOFF PASS above is the sign-off command's verdict on this layout, not the sign-off of release 1.2. Two rate targets with ``SLOTS`` at 4 miss, and their runs (``make empty-messages`` at 4.03 cycles a message against 2, ``make latency-rate`` at 6.50, 12.00 and 19.50 against 5) stand in ``signoff/pending`` and are not part of ``make signoff``, so its exit status of 0 does not cover them. This run also started from run 26's build folder, so the stages up to the scan netlist were counted as up to date rather than rebuilt. Release 1.2 is therefore not signed off. A release is called signed off only after one ``make signoff`` from a clean checkout with an empty build folder gives SIGNOFF PASS and every own check and rate run passes.
