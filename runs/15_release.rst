Run 15: release run from an empty build
=======================================

Run 15 is ``make signoff`` at commit ``84e65d1`` in a fresh clone with an empty build folder. Every stage ran from scratch in one uninterrupted run: synthesis, scan, floorplan, placement, clock tree, global and detailed routing, the threshold-voltage ECO, the final stage, sign-off, ``make handoff`` and the project's own checks. Detailed routing ran on 12 threads and every other stage on 8. The run took 2 h 44 min, 80 minutes of it in detailed routing at a peak of 36.9 GB. The console ended with exit status 0.

The flow files are those of run 14. Synthesis, the floorplan, global placement and the scan netlist came out bit for bit as in run 13. The clock-tree stage did not: its last step, ``optimize_mirroring``, mirrored 29,219 cells where run 13 mirrored 29,220, and everything after it differs slightly. Runs at a fixed thread count are therefore not exactly repeatable from the tree onwards, and run 15's figures stand on their own.

Stages
------

.. code-block:: text

   cts: SRAM clock pins at 413.3 to 535.1 ps against the flops' mean of 444.5 ps
   cts: port registers now -18.2 to 24.8 ps from their mean of 446.2 ps
   4_cts          worst slack max -13.9   worst slack min 7.2
   5_1 repaired   worst slack max 30.9    worst slack min 4.8
   Total          5589541       1510753           27.03%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   vt: before  setup   -1.3 ps at slow, hold   -2.2 ps at fast, 1 slew pins over
   vt: swaps 16
   vt: after   setup    3.8 ps at slow, hold    2.0 ps at fast, 0 slew pins over
   6_final        worst slack max 3.8     worst slack min -2.5

Global routing had no overflow without ``-allow_congestion``, and detailed routing converged to 0 violations in seven passes. The routed block missed setup by 1.3 ps, hold by 2.2 ps and one pin's slew, as run 13 did. The ECO stage (``flow/eco_vt.tcl``) swapped two flops to LVT for setup, three scan-link flops, three ``AO221x1`` and eight clock-tree buffers to RVT for hold, and one ``BUFx2`` to LVT for slew (``build/txe/reports/5_4_vt.txt``). The final stage's own hold figure of -2.5 ps comes from the flow constraints, in which ``scan_en`` is left free. Sign-off passes every hold check.

The SRAM chains again left ``u_vlq.u_desc_mem1`` 90.7 ps after the flops' mean (its pass correction did not converge in three passes). Sign-off does not judge SRAM clock pins against the mean.

Sign-off
--------

Verdict: SIGNOFF PASS (``runs/signoff_report.txt``, ``runs/signoff.csv``).

.. code-block:: text

   slack setup/func/SS 0.003781 ns (at least 0), u_sched.access_done_vector$_SDFF_PP0_/QN to gather_access_write_data[120]$_DFFE_PP_/D
   slack hold/func/FF 0.002024 ns (at least 0), slot_context[794]$_DFF_P_/QN to u_hdr.context_held[101]$_DFF_P_/D
   electrical slew/func/SS 0 pins over; worst place14665/A 0.2997 ns (at most 0.32)
   clocks slew/func/TT 43.509 ps (at most 60), u_fetch.cursor_address[221]$_DFF_P_/CLK; 0 of 12826 pins over
   clocks port_skew/func/SS/clk 0.030938 ns (at most 0.0588); 0 of 1621 port registers over
   ir drop/VDD 1.6633 % (at most 2.5)
   SIGNOFF PASS txe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks all passed (``runs/own_checks.txt``): SLVT count, layout at placement, tree and final, four-state reset, scan shift of all 16 chains, and port slack at SS, TT and FF (``runs/15_port_slack_ss.txt``). ``make handoff`` wrote every view from the final database.

.. list-table:: Run 14 against run 15
   :header-rows: 1

   * - Item
     - Run 14
     - Run 15
   * - Build
     - run 13's routed database, ECO and later stages rerun
     - empty build, every stage
   * - ECO swaps
     - 21
     - 16
   * - Setup at SS, TT, FF (func)
     - +5.5, +183.1, +254.7 ps
     - +3.8, +176.5, +247.0 ps
   * - Hold at SS, TT, FF
     - +9.8, +6.2, +2.0 ps
     - +11.3, +7.7, +2.0 ps
   * - Worst slew at SS
     - 312.9 ps
     - 299.7 ps
   * - Clock-pin slew at TT
     - 53.4 ps
     - 43.5 ps
   * - Port registers from the mean at SS
     - 34.9 ps
     - 30.9 ps
   * - ``tx_ready`` input budget at SS
     - +64.2 ps
     - +58.9 ps
   * - Placed cells
     - 85,670 (12,308 um2)
     - 85,663 (12,307 um2), 57.8%
   * - Routing, DRC, LVS, rtl, equiv
     - pass
     - pass
   * - IR drop, power
     - 1.66%, 125.6 mW
     - 1.66%, 125.6 mW
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The margins stay small: 3.8 ps of setup at SS and 2.0 ps of hold at FF. ``signoff/pending`` holds the project's ``reset_overlap`` row, which ``signoff run --release`` does not allow, and that mode was not run.
