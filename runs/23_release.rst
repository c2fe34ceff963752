Run 23: release 1.2, a new layout of the mended RTL
====================================================

Run 23 is one ``make signoff`` from a fresh clone of commit ``13b8976`` with an empty build folder, at the flow's pinned thread counts (8, and 12 for detailed routing). The commit holds the mended RTL and testbench, ECO 1's fix in the sources, the shift-mode constraints that leave ``scan_en`` free, and the floorplan with ``u_desc_mem1`` west of ``u_desc_mem0``. The outline, the pin order, the limits and every flow setting are release 1.1's. During the run the machine also ran one CI dry run at low priority and, at the end, the reads of its reports.

Defects and their runs
----------------------

Each mended defect has a bench run that fails on release 1.1's RTL and passes on release 1.2's. The two rate runs still fail and stay outside sign-off (``make short-messages``).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - Release 1.2
   * - ``latency_gather`` (``+test=done,latency_gather``)
     - FAIL, 7 of 12 cases over 12 cycles, worst 22 (16 entries of 64 bytes, DMA latency 1)
     - PASS, worst 10 cycles in all 12 cases
   * - ``vl_interleave`` (``+test=icrc_grh,vl_interleave``)
     - FAIL in all three trials, ``VL 0 sends qp 202 packets 1 and 2 in a row while qp 201 has 3 packets left``
     - PASS, the two messages alternate until one ends
   * - ``short_messages`` (outside sign-off)
     - FAIL, one message every 8.03 cycles, ``tx`` busy 62.3%
     - FAIL, one message every 6.67 cycles, ``tx`` busy 75%, against 5.0
   * - ``empty_messages`` (outside sign-off)
     - FAIL, one message every 7.38 cycles
     - FAIL, one message every 5.38 cycles, against 2.0

The latency cause was the record hand-over in ``txe_fetch``: a packet went to the header builder only after the last of its reads had been cut from the gather cursor, one a cycle, and payload waited in staging for its header. The interleave cause was the single round-robin pointer of the segment picker, which each pick of a slot on another VL moved, so one message of a full VL queue took every freed entry. The rate cause is the time a message holds its slot with ``SLOTS`` at 4: the work-request head took one send every 4 cycles and a message held its slot 23 cycles (21 with no payload). The read-ahead head, the decision in the first loaded cycle and the single-cycle write-back in the release's own cycle bring that to 19 and 15 cycles and take back-to-back sends every 2 cycles. Three data credits would need at most 15 and 6 cycles. The last is out of reach of the queue, arbiter and header pipeline, and the first still lacks 4 cycles (*TXE design specification*, section Slot hold time).

``runs/23_congestion.png`` is run 23's global-route congestion map (no overflow; the busiest tiles lie in the band under the gather-list SRAMs), and ``runs/23_routed.png`` shows its routed layout with the clock tree, drawn from the scratch final database below.

Trials before the run
---------------------

A scratch integration of the mended RTL with the floorplan of release 1.1 ran through global placement and global-route repair. Its floorplan check failed on macro orientation, first for ``u_desc_mem0`` (the mean of its logic 1.6 um behind its back edge, pulled east by the VL15 flop queue that takes the same words) and, with an earlier state of the scheduler, for ``u_qpc_mem1``. The descriptor is 67 bits wide, so ``u_desc_mem0`` carries nearly every field and ``u_desc_mem1`` three bits. With the two placed the other way round, every macro faced its logic at commit ``99aaed5`` (``u_desc_mem0`` with its logic 14 um in front of its back edge, ``u_qpc_mem1`` with 1.0 um to spare). The same integration's global route read -57.9 ps of setup before repair and +40.0 ps and +22.0 ps after it, against -62.9 ps and +21.1 ps and +20.7 ps in run 18, with no overflow.

The Icarus fix below changed synthesis slightly, and the CI dry run of commit ``13b8976`` failed the orientation test on ``u_qpc_mem1``: the mean of the cells on its data and address nets lay 19.8 um behind its back edge. Most of those cells were buffers that repair had added to its write-data nets and that the placer had put at the east edge of the die, beside ``u_av_mem1``. The test counted the first cell on each net, so it judged where repair buffers lay rather than where the logic lies. It now follows each net through the buffers to the logic at its far end (commit ``7b9db7b``). On the four global placements of this work every macro then faces its logic, ``u_qpc_mem1`` by 2.4 um at ``13b8976``, and a copy of that placement with ``u_qpc_mem0`` mirrored fails the test. The check is not a flow input, so run 23's build is that of the committed flow.

A first start of this run at commit ``99aaed5`` was stopped in global-route repair, because the CI dry run of that commit found Icarus Verilog 13 aborting on the scheduler (``rtl/txe_sched.sv:1080: assert: ../elab_expr.cc:2677: failed assertion``), which stopped the four-state reset check. A member select of an unpacked array element inside a loop triggers it. Commit ``13b8976`` builds each slot's context word in a generate block with local copies, with the same logic, and the run was started again from an empty build folder.

Flow
----

The run started at 12:48:42 and stopped at 15:06:33 (exit 2) in the threshold-voltage ECO. Stage times: synthesis 1.3 min, global placement 11.8, the tree 8.2, global route 1.9, global-route repair 11.6, detailed routing 94.5 (0 violations after 8 passes: 38,268, 6,049, 4,603, 279, 33, 16, 16, 0), the ECO's extraction 0.8 and the ECO 2.0 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ps)
     - Hold at fast (ps)
     - Run 18 (ps)
   * - placement (``3_place``)
     - +10.0
     - +1.6
     - +10.0, +1.6
   * - clock tree (``4_cts``)
     - +26.9
     - +8.9
     - -22.6, -18.9
   * - global route before repair, no overflow
     - -23.9
     - -10.1
     - -62.9, -22.6
   * - global-route repair, two rounds (``5_1_grt``)
     - +40.2
     - +21.7
     - +21.1, +20.7
   * - detailed route (``5_2_route``), extracted
     - -2.1
     - -2.3
     - +6.0, +11.2
   * - threshold-voltage ECO, 14 swaps
     - +7.0
     - +1.9, two paths under the 6 ps floor
     - +6.0, +11.2, 4 swaps

From global route to the routed block setup fell by 42 ps and hold by 24 ps, more than the repair's margins of 40 ps and 22 ps. Both worst paths end at the write data of ``u_qpc_mem0``. The scheduler now writes the next PSN back in the cycle of a release's last event, with context word 0 rebuilt from each slot's copy, so that input is driven through a four-slot multiplexer from the ``g_slot_load`` registers. Setup to it is +7.0 ps (``wd_in[77]``) and hold +1.9 ps (``wd_in[62]``) and +5.4 ps (``wd_in[94]``), with the SRAM's hold requirement at FF. The ECO made 8 cells LVT for setup (4 ``mem_write_data`` flops, ``place11314``, two PSN flops of slot 0 and one aligner residue flop) and 6 leaf buffers of the ``g_slot_load`` clocks RVT for hold, and stopped:

.. code-block:: text

   vt: after   setup    7.0 ps at slow, hold    1.9 ps at fast, 0 slew pins over
   vt: unfixed hold: 1.9 ps from u_sched.g_slot_load[0].context_spare[14]$_DFF_P_/QN to u_sched.u_qpc_mem0.u_macro/wd_in[62], 6 data-path cells; 4 swaps tried and 1 kept, the rest refused for clock slew, hold elsewhere
   vt: unfixed hold: 5.4 ps from u_sched.g_slot_load[0].context_high[6]$_DFF_P_/QN to u_sched.u_qpc_mem0.u_macro/wd_in[94], 6 data-path cells; 4 swaps tried and 1 kept, the rest refused for hold elsewhere
   [ERROR FLW-0008] after the swaps 2 of the worst paths stay under the floors of 0.5 ps setup and 6.0 ps hold, and 0 pins are over the slew limit

The 6 ps floor is the project's margin for flat timing at the top, not a sign-off limit. It was not lowered. The next build needs more hold on the context write data, for example a write-back word registered ahead of the SRAM or a larger hold margin at global-route repair, and that change has not been made or run.


Sign-off
--------

The committed flow did not reach sign-off. To see what else the new layout would meet, run 23's build folder was copied, the threshold-voltage ECO was run there with its hold floor set to 0 in a scratch copy of ``flow/eco_vt.tcl`` (it then kept the same 14 swaps, +7.0 ps setup and +1.9 ps hold), and ``make final`` and ``signoff run signoff/txe.toml`` followed. That database is not what the committed flow makes, so its figures release nothing. The verdict is SIGNOFF FAIL, on ``slack`` and ``record``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 235 s
           fail setup/shift/SS: -0.54699 ns (at least 0), scan_en to beat_byte_valid[41]$_SDFFE_PP0P_/SE; 192 of 41530 endpoints miss, by 64.75 ns in all

Every other check that finished passed: size, placement, structure, design, grid, bench, equiv, crossings, coverage, parasitics, electrical, corners, lvs, macros, power, gatesim, ir, mutants, drc (sign-off's default draw), routing and rtl, exceptions, constrained, clocks, sdc and goals. ``record`` compares the run's figures with release 1.0.1's rows of ``runs/signoff.csv``, since the run was not made with ``--record``, and fails on the new design's cell area (13,163 against 12,846 um2), exception count (13 against 14, one fewer since the shift mode lost its case analysis), timed endpoints (71,191 against 56,862) and setup. Its figures:

.. code-block:: text

   SIGNOFF FAIL txe (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: bench_latency_cycles=10 bench_mtu_packet_cycles=66 synth_cells=75870 die_area_um2=48373 core_area_um2=46376
     cell_area_um2=13163 wire_length_um=9.1514e+05 power_mw=126.27 period_ns=1.176 setup_slack_ns=-0.54699
     hold_slack_ns=0.001854 timed_endpoints=71191 exceptions=13 excepted_endpoints=560 max_delays_ns=1.176

The shift mode now times ``scan_en`` against its 4 ns budget, and the path misses it by 547 ps at SS. The flow drops the setup check from ``scan_en`` (``flow/txe.sdc``), so repair buffers the net for slew and capacitance alone, and it has built a chain of about 40 buffers of fanout 40 to 50 (``input585``, then ``place16154``, ``place16153`` and on), 6.5 ns from the port to the farthest scan enables. The timing model of release 1.1's layout gives ``scan_en`` a setup arc of 4.9 ns at SS, within the budget, from the same flow settings, and nothing in sign-off held it there. The flow must build the ``scan_en`` net as a tree against its shift budget, for example by timing it in the flow against the 6 ns that the shift mode leaves, and that change has not been made or run.

Own checks
----------

The own checks run after the views in ``make signoff`` and were not reached. The four-state reset check and the scan, layout and floorplan checks' bad-input tests ran in the CI dry run of ``7b9db7b`` and passed, and ``make -f scripts/checks.mk selftest-xprop`` passed on the RTL of ``13b8976``.

DRC coverage
------------

No GDS of the committed flow exists, so no ``drc`` draw was run on release 1.2. The releases that were signed off ran the deck on sign-off's default draw of 103 of the die's 512 windows of 10 um, about a fifth of the die, and no further ``--seed`` draw has been run on them.

What was not run
----------------

- No second clean build of commit ``13b8976`` was made, so release 1.2's flow is not shown to repeat exactly. The flow's steps and thread counts are those of runs 18, 21 and 22, which did.
- ``signoff run --release`` was not run.
- The rates with ``SLOTS`` at 16 come from a scratch build of the RTL with the parameter changed, which the sign-off bench cannot do.
