Release 1.2
===========

Release 1.2 is a new layout of mended RTL. It mends three defects of release 1.1 against the requirements and *TXE interface*, folds functional ECO 1 into the sources, times ``scan_en`` in the shift mode, and states the share of the die that the sign-off DRC deck covers. The outline, the pins and their order and the limits are those of release 1.1. Release 1.2 is not signed off, because two of its rate targets miss with ``SLOTS`` at 4: zero-byte messages leave one every 4.03 cycles against 2, and 256-byte messages one every 6.50, 12.00 and 19.50 cycles against 5 at host DMA latencies of 8, 30 and 60. Both stood in ``signoff/pending`` at run 29's commit (Open items). Its layout is run 29 (``runs/29_release.rst``), on which the sign-off command's verdict is SIGNOFF PASS, with 27 checks passed and none open. ``make signoff`` builds this block alone. The RTL at the head of main has moved on from run 29 with the header contexts below, which mend the 256-byte rate in the bench, and the layout of that RTL is not complete. Releases 1.0.1 and 1.1 stay buildable from their tags, ``release-1.0.1`` and ``release-1.1``, where ECO 1's stage (``eco/eco1.mk``, ``flow/eco1*``, ``signoff/txe_eco1.toml``) runs.

Changes
-------

- ``txe_fetch``: each packet's record goes to the header builder as its descriptor arrives, not after its last read has been cut from the gather cursor, one cut a cycle. A 1,024-byte packet from 16 gather entries of 64 bytes took up to 22 cycles from a payload beat to its last packet beat with a host DMA that answers in one cycle. It now takes 10 for 1 to 16 entries (``latency_gather``).
- ``txe_sched``: each VL queue keeps its own round-robin turn among its slots, so messages in different slots of one VL alternate when their queue is full (``vl_interleave``).
- ``txe_sched``, ``txe_slice``, ``txe_vlq`` and ``txe_fetch``: the work-request head decides a send in its first loaded cycle, reads the context of the send in the skid entry ahead, and writes the PSN back in one cycle. The descriptor SRAM reads a grant in its own cycle unless that cycle writes, and the gather cursor opens when a message's first packet is queued. A message holds its slot 14 cycles with one 5-beat packet and a DMA latency of 2, against 23, so 256-byte messages leave at the full rate with ``SLOTS`` at 4 (``short_messages``). Zero-byte messages, and 256-byte messages at longer DMA latencies, still miss it (Open items).
- ``txe_sched``, ``txe_fetch`` and ``txe_hdr``, after run 29: the header fields of each message live in one of 16 header contexts that the slots share. A slot is released at its last read and takes a free context at the release, or waits for one. 256-byte messages keep one every 5.00 cycles at DMA latencies of 8, 30 and 60 (``latency_rate``), and a stall of ``tx_ready`` stops the completions rather than the sends (``credit_stall``). Both runs are in sign-off's bench. These changes are not in run 29's layout.
- ``flow/util.tcl``, ``flow/cts.tcl``, ``flow/resize.tcl`` and ``flow/global_route_repair.tcl``, after run 29: a legalization that fails with DPL-0036 drops the routing padding in crowded bins and runs again, and a leaf of the clock-pin check takes at most four moved pins.
- ``txe_apb``, testbench and ``design.json``: functional ECO 1's fix and its ``reset_overlap`` and ``gather_rewrite`` tests (``eco/README.rst``).
- Testbench: ``send_latency`` checks the cycles from a zero-byte send to its packet on ``tx`` on an idle engine, and ``latency_rate`` the 256-byte rate at DMA latencies of 8, 30 and 60 (in sign-off since the header contexts, and alone with ``make latency-rate``). ``vl_interleave`` sends its long message at a 256-byte MTU, so that its VL queue stays contended with more packets buffered after the grant.
- ``constraints/txe_shift.sdc``: ``scan_en`` is left free, so the shift mode times its 4 ns budget to every scan enable and clock-gate test enable.
- ``flow/scan_enable_tree.tcl``: after global placement, ``scan_en`` is rebuilt as a tree of clusters by location, four stages from the port to any load, and ``flow/txe.sdc`` bounds it at 2 ns in place of dropping its setup check.
- ``flow/cts.tcl``: every flop clock pin on a net that drives tree buffers, far from its driver, or over 56 ps at the slow corner on placement parasitics moves to a leaf of its own clock group or gets a ``BUFx4``, and the stage stops when a pin stays over.
- ``flow/global_route_repair.tcl``: hold is repaired to 22 ps, and to 38 ps at the SRAM inputs through a hold uncertainty at their clock pins during the repair.
- ``flow/synth.tcl`` and ``rtl/txe_sram_sp128x64.sv``: every SRAM instance is kept, also ``u_desc_mem1``, whose read data is now unread.
- ``flow/floorplan.py``: ``u_desc_mem1`` is placed west of ``u_desc_mem0``.
- ``scripts/check_floorplan.py``: a miss listed in ``signoff/pending`` under ``floorplan_NAME`` is reported without failing the check, and a listed item that passes fails it.
- ``make signoff`` and ``make ci`` judge the block alone. ``make empty-messages`` runs the listed zero-byte miss, and ``make latency-rate`` the 256-byte rate run alone.

What was run
------------

- Runs 30 to 37 (``runs/30_header_contexts.rst``, ``runs/31_legalization.rst``, ``runs/34_route_repair.rst``, ``runs/36_route_layers.rst``): layouts of the RTL with header contexts. Run 34 came through global-route repair with -65.2 ps of setup at SS, and its detailed routing, continued as run 36, still had 4,038 violations after seven passes when it was stopped. Run 37 keeps back more of M2 to M4 in global routing and was stopped in the incremental route of global-route repair (Open items).
- Run 29 (``runs/29_release.rst``): one ``make signoff`` from a fresh clone of ``0ccb8f9``, with run 26's build folder copied in. The stages up to the scan netlist were up to date, and the clock tree and every later stage ran again. Global route had no overflow, detailed routing ended with 0 violations, and the threshold-voltage ECO left setup at +5.1 ps at SS and hold at +13.7 ps at FF after 40 swaps. Sign-off gave SIGNOFF PASS (``runs/29_signoff_report.txt``), and its ``clocks`` check passes with the worst flop clock pin at 42.7 ps at TT.
- Runs 27 and 28 (``runs/27_record_queue.rst``, ``runs/28_record_enables.rst``) laid out the RTL with a queue of 16 header records in the header builder, which mends the 256-byte rate at long DMA latency. Behind clock gates, hold repair at the clock tree inserted 9,236 buffers and broke setup. On load enables, the netlist filled the floorplan to 61.3% and legalization failed in the clock-tree stage. Both were stopped, and the queue is not in the release.
- Run 26 (``runs/26_release.rst``): the first layout of this RTL, without the clock-pin check. Its sign-off gave SIGNOFF OPEN, with ``clocks`` failing on one flop's clock pin at 127.3 ps of slew at TT.
- CI (``.ci/run``) passed in a fresh clone with an empty home folder at ``834d975`` (31 minutes), with the RTL, the testbench and the flow of run 29.

Open items
----------

- With ``SLOTS`` at 4, zero-byte messages leave one every 4.03 cycles against 2 (``make empty-messages``, ``signoff/pending``). A message without payload holds its slot 11 cycles, and the 3 data credits need a hold of at most 5. Three attempts were made, the last of which (an arbitration in the descriptor's write cycle, 3.01 cycles) is not in the RTL. With ``SLOTS`` at 16 a scratch build gave 2.00.
- With ``SLOTS`` at 4, 256-byte messages leave one every 6.50, 12.00 and 19.50 cycles at DMA latencies of 8, 30 and 60 in run 29's layout, against 5. The header contexts at the head of main give 5.00 in the bench, but their layout has not been completed in the fixed outline, where they fill the core to 57.4% at the floorplan (``signoff/pending``).
- The sign-off ``drc`` check runs the deck on a draw of 103 of the die's 512 windows of 10 um, so the deck has not been run over the whole die of this release.
- ``u_desc_mem1`` holds only descriptor bits that no unit reads.
- Coverage misses two branches (*TXE design specification*, section Coverage).
- The SRAM macros have typical-corner views only, so their paths at SS and FF are estimates.
- The block has about 95% more placed cells than the 48,000 planned.

Release 1.1
===========

Release 1.1 is release 1.0.1 with functional ECO 1, which fixes the ``reset_overlap`` miss of the APB slave (``eco/README.rst``). It is an ECO on release 1.0.1's final database: the frozen RTL, the block's flow scripts and ``signoff/txe.toml`` are as they were, ``make signoff`` still builds and judges release 1.0.1 first, and then makes ECO 1 on that database and judges it with ``signoff/txe_eco1.toml``. The ECO's commit is ``2f83687`` (tag ``release-1.1``) and its figures come from run 20 (``runs/20_eco1.rst``); run 22 (``runs/22_clean_signoff.rst``) made the same databases with one ``make signoff`` from a clean checkout at that tag.

Changes
-------

- ``eco/txe_eco1.patch``: the APB side's core-reset synchronizer is no longer reset by ``presetn``, and two new flops hold its result two cycles longer, so the slave judges the first access after an APB reset on the core reset as it was when the access began. ``reset_overlap`` now sweeps 584 trials (276 fail on the released RTL, none on the patched), and ``gather_rewrite`` reaches the branch that release 1.0 left uncovered.
- ``flow/eco1_netlist.py`` copies the changed cones of the resynthesized patched RTL into the released database (88 registers changed, 2 added, 14 cells added and 14 removed, all in the APB slave), and ``flow/eco1.tcl`` places the new cells in free sites with every released cell locked, repairs what the change disturbs, and routes the changed nets with every other wire held.
- The ECO's routing: the router ignores a special net's ordinary wires, so the held nets' shapes near the changed nets are special wires while it routes; nets whose first metal lies on a new cell, or M2 on a new flop, are rerouted with the changed ones; routing runs in sessions of one round each, a round releasing the nets of the last round's markers (``runs/20_eco1.rst``).
- ``make signoff`` runs both configurations and fails if either ends in SIGNOFF FAIL or an own check fails; ``make signoff-txe`` runs the block alone. ``make ci`` also runs ECO 1's lock, design and bench checks and the bad-input test of ``flow/eco1_conflicts.py``.

What was run
------------

- Run 20 (``runs/20_eco1.rst``): ``make eco1`` on a copy of run 18's build A at the ECO's commit, then ``signoff run signoff/txe_eco1.toml --release``: SIGNOFF PASS, 30 checks, with nothing open. Earlier in run 20 a whole ``--record`` run on an ECO database whose routing had 7 corner-spacing markers failed ``routing`` alone and wrote the ``txe_eco1`` rows of ``runs/signoff.csv``; the release run compares its figures with them. ECO 1's views (``make eco1-views``) and own checks (``make eco1-own-checks``): written and passing.
- Run 21 (``runs/21_block_signoff.rst``): one uninterrupted ``make signoff`` from a fresh clone of ``2b3699e`` with an empty build folder. Its block part gave SIGNOFF PASS for ``txe`` with all own checks passing, every figure equal to run 18's, and stage databases equal to run 18's byte for byte through detailed routing. Its ECO part was stopped at synthesis, since that commit's ECO stage predates the routing fixes of run 20.
- Run 22 (``runs/22_clean_signoff.rst``): one ``make signoff`` from a clean checkout at ``release-1.1`` with an empty build folder, exit 0 in 3 h 46 min: SIGNOFF PASS for ``txe`` (28 checks) and for ``txe_eco1`` (29 checks with ``--record``), and all own checks of both levels. ``signoff run signoff/txe_eco1.toml --release`` on its build gave SIGNOFF PASS, 30 checks. Its ``--record`` run wrote ``txe_eco1`` rows equal to the committed ones, its stage databases equal run 18 build A's, and its ECO files and final database equal run 20's (SHA-256); its hand-off views equal those runs' apart from the dates in the GDS and SPEF headers.
- CI (``.ci/run``) passed in a fresh clone with an empty home folder at ``92c6fb9`` (25 minutes), with ECO 1's lock, design and bench checks and the conflict finder's bad-input test.

Open items
----------

- The base design's miss stays in releases 1.0 and 1.0.1; ``signoff/pending`` no longer lists it, since release 1.1's sign-off passes ``reset_overlap``.
- Coverage of the patched bench misses ``txe_regs`` lines 209 and 210, which only the released miss reached (``eco/README.rst``, Open items).
- The SRAM macros have typical-corner views only, so their paths at SS and FF are estimates.

Release 1.0.1
=============

Release 1.0.1 rebuilds release 1.0's frozen RTL with a flow that repeats exactly and keeps real timing margins. A clean rebuild of release 1.0 stopped in its threshold-voltage ECO stage (``runs/16_rebuild.rst``), and the clock-tree stage had given a slightly different database in each build, so a rebuild's verdict was left to chance. The RTL, the constraints and the floorplan are unchanged. The release commit is ``6cc37ca`` (tag ``release-1.0.1``), and its figures and views come from run 18 (``runs/18_release.rst``).

Changes
-------

- ``optimize_mirroring`` is no longer run in placement or in the clock-tree stage, because it orders cells through a hash table keyed by net addresses and mirrored a different set of cells from identical inputs (``runs/17_repeatability.rst``).
- Global-route repair runs twice, at 40 ps of setup and 22 ps of hold, the second time on the legalized placement and its new routes.
- The threshold-voltage ECO stage handles paths to and from ports, macro pins and paths without a data-path cell, repairs setup to 5 ps and hold to 8 ps, and stops with a message that names every path left under 0.5 ps of setup or 6 ps of hold.
- ``make signoff`` fails when the verdict is SIGNOFF FAIL or an own check fails, after it has built the views and run the checks.

What was run
------------

- Run 18, build A: ``make global_route`` followed at once by ``make signoff`` at ``6cc37ca`` in a fresh clone with an empty build folder. Its sign-off run failed the ``rtl`` check alone, on a machine shared with build B's detailed routing, and every own check passed. Setup +6.0 ps at SS, hold +11.2 ps at FF, 4 threshold-voltage swaps (all for slew).
- Run 18, build B: the same commit in a second fresh clone, through detailed routing, compared stage by stage with build A by ``scripts/compare_builds.py``. Every stage database through detailed routing equals build A's byte for byte (8 of 8).
- A whole sign-off run of build A's folder on the unshared machine afterwards (``signoff run signoff/txe.toml --record``): SIGNOFF PASS, 28 checks, ``lock`` included. This is the release's verdict.
- CI (``.ci/run``) passed in a fresh clone with an empty home folder at ``99a09b7``, a later commit with the same flow.

Open items
----------

- ``signoff/pending`` keeps the ``reset_overlap`` row, which functional ECO 1 fixes (``eco/README.rst``). ECO 1's patch, tests and scripts are in the repository, and its flow has not been run.
- The SRAM macros have typical-corner views only, so their paths at SS and FF are estimates.
- The block has about 89% more placed cells than the 48,000 planned (90,926, fillers and taps aside).

Release 1.0
===========

Release 1.0 hands the ``txe`` block to chip integration: the frozen RTL, the flow that builds the block from it, and the views that the top needs. The release commit is ``84e65d1``. Its figures and views come from run 15 (``runs/15_release.rst``), ``make signoff`` at that commit from an empty build folder, whose sign-off verdict is SIGNOFF PASS. ``signoff run --release`` would not pass while ``signoff/pending`` holds the ``reset_overlap`` row, and it was not run.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen at commit ``9db40dd``
     - ``rtl/``
   * - Specification, interface, design review, integration notes, flow notes
     - ``doc/``
   * - Constraints for the ``func`` and ``shift`` modes
     - ``constraints/``
   * - Flow from synthesis to GDS and the hand-off views
     - ``flow/``, ``Makefile``
   * - Testbench, reference model and Murphi models
     - ``tb/``, ``model/``, ``tests/``
   * - Sign-off configuration, locked limits and open items
     - ``signoff/``
   * - Run records, sign-off report, layout pictures
     - ``runs/``

The views are built, not committed. ``make signoff`` builds them from a clean checkout into ``build/txe/handoff/`` (``make handoff`` after a finished flow), with ``manifest.txt`` holding the SHA-256 of each:

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``txe.gds``
     - routed layout, streamed with the platform's layer map; ``txe_gds_cells.txt`` lists the SRAM cells that it references and does not hold
   * - ``txe.lef``, ``txe_pins.txt``
     - abstract with pins, obstructions on M1 to M7 and supply pins on M9, and the pin list
   * - ``txe_ss.lib``, ``txe_tt.lib``, ``txe_ff.lib``
     - timing models, each written in a session with its corner alone
   * - ``txe_func.sdc``, ``txe_shift.sdc``
     - constraints for each mode with every value resolved
   * - ``txe.v``, ``txe_pg.v``
     - scan netlist, and the netlist with supply connections
   * - ``txe_scan.stil``, ``txe_scan_chains.txt``
     - scan chains: ports, clock, length, order and ``scan_en`` polarity
   * - ``txe.spef``
     - extracted parasitics (the kit has one set of extraction rules for every corner)
   * - ``reports/``
     - comparison of the models with the routed block, clock arrival report

``doc/integration.rst`` tells the top's owner how to use them.

Building
--------

``make signoff`` runs the flow from synthesis to GDS, ``signoff run signoff/txe.toml --record``, ``make handoff`` and the project's own checks. From an empty build it took 2 h 44 min in run 15 on 8 threads (detailed routing on 12, 80 minutes at up to 36.9 GB). A stage runs again only when the content of its inputs changes. The tools are listed in the README.

What was run
------------

- Run 15 (``runs/15_release.rst``): ``make signoff`` at commit ``84e65d1`` in a fresh clone with an empty build folder, every stage from scratch in one run: synthesis, scan, floorplan, placement, clock tree, routing, the threshold-voltage ECO (16 swaps between RVT and LVT twins), the final stage, the whole sign-off run, ``make handoff`` and the own checks. SIGNOFF PASS, with every group of checks run: function (bench, coverage, mutants, gate-level simulation), equivalence to the RTL and to the synthesized netlist, layout (placement, grid, routing, DRC, LVS), timing at SS, TT and FF in both modes on extracted parasitics, power and IR drop. ``runs/signoff_report.txt`` has one line for each.
- The own checks passed on run 15: SLVT count at every stage and in the GDS, layout at placement, tree and final (port-register skew among them), four-state reset, scan shift on all 16 chains, and the port budgets at SS, TT and FF (``runs/own_checks.txt``).
- Runs 13 and 14 (``runs/13_release.rst``, ``runs/14_vt_eco.rst``) came before: run 13 from an empty build ended SIGNOFF OPEN by a few ps, and run 14 added the threshold-voltage ECO on its routed database and passed.
- CI (``.ci/run``, ``make ci``) passed in a fresh clone with an empty home folder at commit ``84e65d1``.

What was not run
----------------

- No test pattern generator has read ``txe_scan.stil``, since none is installed. The chains are checked by shifting them in simulation on the final netlist (``scripts/scan_shift``).
- ``txe.lef`` has been read by OpenROAD, not used in a top-level route.
- The SRAM macros have typical-corner timing views only, so every path through an SRAM is an estimate at SS and FF, and the GDS names the SRAM cells without their layout.
- The ``reset_overlap`` bench run and ``make model`` are outside ``make signoff`` (``make reset-overlap``, ``make model``).

Open items
----------

- A ``MEM_DATA`` write during overlapping resets takes effect although it completes with ``pslverr``, against the interface (``make reset-overlap``, 9 of 12 trials). The RTL is frozen, and the item stands in ``signoff/pending``.
- The timing margins are 3.8 ps of setup at SS and 2.0 ps of hold at FF.
- The clock-tree stage's mirroring step does not repeat bit for bit, so a rebuild of the release commit routes slightly differently and moves the figures by a few ps.
- The resizing ECO (``make eco``) crashes in OpenROAD's detailed routing and is not part of ``make signoff``.
- The block has about 78% more cells than the 48,000 planned (``doc/spec.rst``, Sizes and margins).
- One mutant survives the sign-off draw (``txe_vlq.sv:192``), proved equivalent at module level by ``make formal``, and coverage leaves ``txe_fetch.sv:350`` unreached.
