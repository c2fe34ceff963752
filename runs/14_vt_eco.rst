Run 14: threshold-voltage ECO on run 13's routed block
======================================================

Run 13 (``runs/13_release.rst``) missed setup by 1.4 ps at SS, hold by 3.1 ps at FF and one pin's slew by 6 ps. The resizing ECO stage cannot write its routing (its ``detailed_route`` crashes in the router's database update), so run 14 closes the misses with a stage that needs no routing. ``flow/eco_vt.tcl`` swaps cells only between their RVT and LVT twins, which have the same layout but for the implant, so that no cell moves and no wire changes. It reads the routed database with its extraction, and for each failing path tries the cells in turn:

- setup: RVT cells of the data path to LVT, from the endpoint backwards;
- hold: LVT cells of the data path and of the launching clock branch to RVT, and RVT cells of the capturing clock branch to LVT;
- slew: the driver of a pin over the limit to LVT.

A swap is kept only if its endpoint's slack (or the slew count) improves, while worst setup at slow and worst hold at fast stay at 2 ps or where they stood.

Run 14 is ``make signoff`` at commit ``731eaf9`` in run 13's clone and build folder. The stages up to detailed routing were up to date by their content stamps, so it ran the extraction of the routed database, the new stage, the final stage, sign-off, ``make handoff`` and the project's own checks. The routed database is run 13's, which began from an empty build.

.. code-block:: text

   vt: before  setup   -1.4 ps at slow, hold   -3.1 ps at fast, 1 slew pins over
   vt: setup: gather_access_write_data\[119\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
   vt: hold: u_crc.icrc_partial\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   vt: hold: clkbuf_leaf_334_clk_regs BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R
   ...
   vt: slew: _129064_ OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_L
   vt: swaps 21
   vt: after   setup    5.5 ps at slow, hold    2.0 ps at fast, 0 slew pins over

The 21 swaps are one flop to LVT for setup, three scan-link flops, five ``AO221x1`` and eleven clock-tree buffers to RVT for hold, and one ``OA21x2`` to LVT for slew. The same stage on the same inputs gave the same swaps in a trial beforehand.

The final stage's own timing read hold at -1.3 ps after the swaps, with the flow constraints, in which ``scan_en`` is left free. Sign-off, with each mode's constraints and one corner at a time, passes every hold check.

Sign-off
--------

Verdict: SIGNOFF PASS (``runs/signoff_report.txt``, ``runs/signoff.csv``).

.. code-block:: text

   slack setup/func/SS 0.005533 ns (at least 0), u_fetch.read_macro[0]$_DFFE_PP_/QN to gather_access_write_data[119]$_DFFE_PP_/D
   slack hold/func/FF 0.002046 ns (at least 0), slot_context[37]$_DFF_P_/QN to u_hdr.bth[77]$_DFF_P_/D
   electrical slew/func/SS 0 pins over; worst _072867_/B 0.3129 ns (at most 0.32)
   clocks slew/func/TT 53.372 ps (at most 60), u_align.g_rotate[3].copy[2]$_DFF_P_/CLK; 0 of 12826 pins over
   SIGNOFF PASS txe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Run 13 against run 14
   :header-rows: 1

   * - Item
     - Run 13
     - Run 14
   * - Setup at SS, TT, FF (func)
     - -1.4, +183.2, +256.4 ps
     - +5.5, +183.1, +254.7 ps
   * - Hold at SS, TT, FF
     - -1.2, -1.3, -3.1 ps
     - +9.8, +6.2, +2.0 ps
   * - Pins over the slew limit
     - 1 at SS
     - 0 (worst 312.9 ps against 320)
   * - Clock-pin slew at TT
     - 53.4 ps
     - 53.4 ps
   * - Port registers from the mean
     - 34.8 ps
     - 34.9 ps
   * - Routing, DRC, LVS, rtl, equiv
     - pass
     - pass
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

Placed cells (85,670), power (125.57 mW against 125.57 mW) and IR drop (1.66%) are unchanged, since no cell was added or moved.

The margins are small: 5.5 ps of setup at SS and 2.0 ps of hold at FF.
