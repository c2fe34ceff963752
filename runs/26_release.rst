Run 26: release 1.2, the mended RTL laid out
=============================================

Run 26 is one ``make signoff`` from a fresh clone of commit ``0c8ce29`` with an empty build folder, at the flow's pinned thread counts (8, and 12 for detailed routing). The commit holds the mended RTL with the shorter slot hold time, the scan enable tree, the 2 ns bound on ``scan_en`` in the flow, the wider hold margin at the SRAMs in global-route repair, and the keep on every SRAM instance in synthesis. The outline, the pin order and the limits are release 1.1's.

Its sign-off run failed three checks, two of them on the project's files rather than the layout. The checkout was then moved to commit ``5afcb23`` and ``make signoff`` was run again in it. Synthesis ran again, because one RTL file had changed, and wrote a netlist equal to the first byte for byte, so every later stage was up to date and only the sign-off run, the hand-off views that were missing and the own checks ran.

Defects and their runs
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - Release 1.2
   * - ``latency_gather`` (``+test=done,latency_gather``)
     - FAIL, 7 of 12 cases over 12 cycles, worst 22 (16 entries of 64 bytes, DMA latency 1)
     - PASS, worst 10 cycles in all 12 cases
   * - ``vl_interleave`` (``+test=icrc_grh,vl_interleave``)
     - FAIL in all three trials
     - PASS, the two messages alternate until one ends
   * - ``short_messages`` (``+test=credits_slots,short_messages``)
     - FAIL, one message every 8.03 cycles, ``tx`` busy 62.3%
     - PASS, one message every 5.00 cycles, ``tx`` busy 100% of 800 cycles
   * - ``empty_messages`` (``make empty-messages``, outside sign-off)
     - FAIL, one message every 7.38 cycles
     - FAIL, one message every 4.03 cycles, against 2.0

A message now holds its slot 14 cycles from the edge at which the port takes its send to its ``wqe_done_valid`` (11 without payload). The descriptor SRAM reads a grant in its own cycle unless that cycle writes, the gather cursor opens when the message's first packet is queued, and the header builder takes each record as its descriptor arrives (*TXE design specification*, section Slot hold time).

Flow
----

The run started at 17:26:42. Stage times: synthesis 1.3 min, global placement 9.7, repair 2.9, the tree 9.3, global route 1.4, global-route repair 19.0, detailed routing 81.1 (0 violations after 10 passes: 40,495, 7,448, 5,681, 484, 173, 90, 13, 8, 8, 0), the ECO's extraction 0.8, the ECO 2.6 and the final stage 3.4 min. The floorplan check passed on the global placement (11 of 11, ``u_qpc_mem1``'s logic 11.2 um in front of its back edge, the least of the 18 macros).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ps)
     - Hold at fast (ps)
     - Run 23 (ps)
   * - placement (``3_place``)
     - +10.5
     - +1.8
     - +10.0, +1.6
   * - clock tree (``4_cts``)
     - +8.5
     - +9.2
     - +26.9, +8.9
   * - global route before repair, no overflow
     - -33.2
     - -40.3
     - -23.9, -10.1
   * - global-route repair, two rounds (``5_1_grt``)
     - +2.7
     - +20.4
     - +40.2, +21.7
   * - detailed route (``5_2_route``), extracted
     - -53.2
     - +12.2
     - -2.1, -2.3
   * - threshold-voltage ECO
     - +5.3, 61 swaps
     - +12.2
     - +7.0, +1.9, 14 swaps

From the tree on, the worst setup path ends at the write data of ``u_qpc_mem0``. It starts at ``message_read_done`` and runs through the release decision and the selection of the releasing slot's context word, about 15 cells, and global-route repair could not bring it to its 40 ps margin. Hold repair also put a ``HB4xp67`` (119 ps at SS) on the select side of one bit of that multiplexer. Routing then took 56 ps of setup, and the ECO made 61 cells of those paths and of ``mem_write_data`` LVT to reach +5.3 ps. Hold at FF lost 8 ps from the global route, and its worst paths are now scan links at +12.2 ps, because the SRAM inputs were repaired to 38 ps. ``runs/26_congestion.png`` is the global-route congestion map (no overflow), and ``runs/26_layout.png`` the routed block with its clock tree.

Sign-off
--------

The first sign-off run, inside the ``make signoff`` at ``0c8ce29``, gave SIGNOFF FAIL on three checks:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 204 s
           fail pending/setup/shift/SS: nothing fails under the pending row txe:slack:setup/shift/SS: remove the row
   FAIL  rtl          6 of 7 items passed, 1047 s
           fail macros: only in the final netlist: u_vlq.u_desc_mem1.u_macro (fakeram7_128x64)
   FAIL  clocks       14 of 16 items passed, 1368 s
           fail slew/func/TT: 127.31 ps (at most 60), gather_access_write_data[109]$_DFFE_PP_/CLK; 1 of 13067 pins over

- ``scan_en`` now meets the shift budget with 597 ps to spare at SS, so the pending row of run 23's miss had to go, and the row of the hold floor with it.
- Since the slot hold time change no unit reads the descriptor's queue pair and gather fields, so nothing reads ``u_desc_mem1``, which holds the top three bits. The flow keeps the instance, and the ``rtl`` check's own synthesis of the RTL drops it. The SRAM wrapper now carries ``(* keep *)`` on the macro, which holds it in every synthesis.
- The clock-tree stage hung the clock pin of ``gather_access_write_data[109]``, at (160.5, 92.1) um, on the branch net ``clknet_6_54_0_clk_regs``, whose ``BUFx12`` driver stands at (222.4, 77.2) um, and the 62 um wire gives that pin 127.3 ps of slew at TT. The flop is on that net already in ``4_cts.odb``. Moving it to a leaf needs new routing, and the tree stage must learn to do it, so the two items are listed in ``signoff/pending``.

The second ``make signoff``, at ``5afcb23`` in the same checkout, gave:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1344 s
           fail slew/func/TT: 127.31 ps (at most 60), gather_access_write_data[109]$_DFFE_PP_/CLK; 1 of 13067 pins over [open: ...]
           fail slew/shift/TT: 127.31 ps (at most 60), gather_access_write_data[109]$_DFFE_PP_/CLK; 1 of 13067 pins over [open: ...]
   SIGNOFF OPEN txe (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, ``rtl`` with ``u_desc_mem1`` in both netlists and ``drc`` on its default draw of 103 of the 512 windows. ``lock`` is not applicable in a clone outside the project's folder, and ``signoff run --only lock`` passed in the project's folder at the same commit. The whole report is ``runs/26_signoff_report.txt``, and ``--record`` wrote the figures to ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Release 1.1 (run 20)
   * - setup at SS, TT, FF, func
     - +5.3, +186.2, +253.2 ps
     - +6.1, +184.3, +255.3 ps
   * - setup at SS, shift
     - +597.1 ps
     - +632.7 ps, ``scan_en`` untimed
   * - hold at SS, TT, FF, both modes
     - +38.0, +22.5, +12.2 ps
     - +33.0, +23.9, +11.2 ps
   * - port registers from the mean arrival, func, worst
     - 28.1 ps at FF
     - 40.8 ps
   * - worst clock-pin slew at TT
     - 127.3 ps, one pin (pending)
     - 46.1 ps
   * - synthesized cells, placed cells, cell area
     - 75,851; 93,388; 13,174 um\ :sup:`2`
     - 73,968; 90,937; 12,848 um\ :sup:`2`
   * - wire length, vias
     - 912,757 um, 1,035,750
     - 908,166 um
   * - power, of it the SRAMs
     - 126.3 mW, 104.9 mW
     - 125.8 mW
   * - static drop
     - 1.67% (11.7 mV)
     - 1.66% (11.6 mV)
   * - coverage, lines and branches
     - 99.87%, 99.70%
     - 99.86%, 99.84%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Own checks
----------

All seven own checks passed in the second ``make signoff`` (``runs/26_own_checks.txt``): no SLVT cell from synthesis to GDS, the layout checks at placement, after the tree and on the final block (port registers within +24.5 ps of the mean arrival at SS against 58.8 ps), the four-state reset check on the final netlist, the shift of all 16 chains through the final netlist, and the port budgets at every corner. The worst port slack at SS is +42.4 ps of setup on ``tx_ready`` and +53.8 ps of hold on the payload inputs.

Not run
-------

Three further draws of the ``drc`` check ran on the final GDS after the sign-off (``signoff run --only drc --seed N`` for N of 1, 2 and 3, ``runs/26_drc_draws.txt``), each on 103 of the 512 windows and each with 0 deck violations. The overlap between the four draws was not computed, so they cover at most 412 windows, and the deck has not run over the whole die. The hand-off views were written from this database by ``make handoff`` inside the first ``make signoff`` and were up to date in the second, and their own bad-input tests (``selftest-handoff``) were not run. The timing models were not compared arc by arc with release 1.1's.
