Runs
====

Every run used the full RTL. Up to run 8, slack is at the slow corner on placement parasitics with ideal clocks, and hold at the fast corner, also with ideal clocks. Run 9 gives the sign-off figures: setup at SS and the worst hold over the corners, on extracted parasitics with the built tree, and TNS from the flow's final report. Overflow is the global placer's final density overflow, with the share of routing tiles that its congestion estimate found overflowed. DRC counts ``check_placement`` violations. Area is the cell and macro area that OpenROAD reports, with the utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Record
   * - 1
     - global placement, stopped at ``check_setup``
     -
     -
     -
     -
     -
     -
     - ``01_check_setup.rst``
   * - 2
     - detailed placement
     - +11.3
     - 0
     - +0.8
     - 0.0998, 1.44%
     - 0
     - 27,379 (54%)
     - ``02_first_placement.rst``
   * - 3
     - global placement, stopped by a script edited during the run
     - -104.3
     - -10,445.6
     -
     - 0.0997, 1.40%
     -
     -
     - ``02_first_placement.rst``
   * - 4
     - global placement, stopped at ``check_power_grid``
     -
     -
     -
     - 0.0997, 1.40%
     -
     -
     - ``04_supply_check.rst``
   * - 5
     - global placement, failed ``check_floorplan.py``
     - -104.3
     - -10,445.6
     -
     - 0.0997, 1.40%
     -
     -
     - ``05_keepouts.rst``
   * - 6
     - global placement, ``make ci-flow`` passed
     -
     -
     -
     -
     -
     -
     - ``06_dropped_macro.rst``
   * - 7
     - detailed placement
     - +18.9
     - 0
     - -0.2
     - 0.0995, 1.32%
     - 0
     - 27,401 (54%)
     - ``07_placement.rst``
   * - 8
     - detailed placement, SLOTS=4
     - +30.4
     - 0
     - +0.4
     - 0.0997, 1.74%
     - 0
     - 25,365 (54%)
     - ``08_slots4_placement.rst``
   * - 9
     - whole sign-off run (``make signoff``), SIGNOFF FAIL
     - -62.0
     - -1,123
     - -18.5
     - 496 global-route overflows
     - 112 deck markers, 3,885 router markers
     - 12,205 cells and 14,205 macros (57.6%)
     - ``09_first_pass.rst``
   * - 10
     - synthesis, sign-off ``rtl`` on the synthesized netlist: PASS
     -
     -
     -
     -
     -
     -
     - ``10_rtl_check.rst``
   * - 11
     - detailed routing, stopped in its second pass
     - -0.1
     - -0.1
     - +4.6
     - 0 global-route overflows
     - 31,964 router markers after the first pass
     - 26,744 (58%)
     - ``11_band_floorplan.rst``
   * - 12
     - whole sign-off run (``make signoff``), SIGNOFF FAIL on pending items only
     - -30.2
     - -376
     - +0.8
     - 0 global-route overflows
     - 0 deck markers, 0 router markers
     - 12,269 cells and 14,205 macros (57.7%)
     - ``12_closure.rst``
   * - 13
     - whole sign-off run from an empty build (``make signoff``), SIGNOFF OPEN
     - -1.4
     - -1.4
     - -3.1
     - 0 global-route overflows
     - 0 deck markers, 0 router markers
     - 12,308 cells and 14,205 macros (57.8%)
     - ``13_release.rst``
   * - 14
     - threshold-voltage ECO on run 13's routed database, final stage and whole sign-off run, SIGNOFF PASS
     - +5.5
     - 0
     - +2.0
     - (run 13's routing)
     - 0 deck markers, 0 router markers
     - 12,308 cells and 14,205 macros (57.8%)
     - ``14_vt_eco.rst``
   * - 15
     - release run from an empty build (``make signoff`` at ``84e65d1``, ECO stage included), SIGNOFF PASS
     - +3.8
     - 0
     - +2.0
     - 0 global-route overflows
     - 0 deck markers, 0 router markers
     - 12,307 cells and 14,205 macros (57.8%)
     - ``15_release.rst``
   * - 16
     - clean rebuild of release 1.0 (``e46c44d``), stopped by a Tcl error in the threshold-voltage ECO stage
     - +3.9 (routed)
     -
     - -3.4 (routed, FF)
     - 0 global-route overflows
     - 0 router markers
     -
     - ``16_rebuild.rst``
   * - 17
     - four copies of the clock-tree stage from one database, to find the step that does not repeat
     -
     -
     -
     -
     -
     -
     - ``17_repeatability.rst``
   * - 18
     - release 1.0.1, two clean builds of ``6cc37ca``, equal through detailed routing: ``make signoff`` (build A, its sign-off run failed ``rtl`` on a shared machine) and build B; a second sign-off run of build A gives SIGNOFF PASS
     - +6.0
     - 0
     - +11.2
     - 0 global-route overflows
     - 0 deck markers, 0 router markers
     - 12,846 cells and 14,205 macros (59%)
     - ``18_release.rst``
   * - 19
     - the resizing ECO's router crash, reproduced and avoided on a small routed database
     -
     -
     -
     -
     - 0 router markers on the small case
     -
     - ``19_eco_route_crash.rst``
   * - 20
     - functional ECO 1 on run 18's final database (a copy of build A): netlist edit, placement, repair and routing of the changed nets in 4 rounds; ``--release`` SIGNOFF PASS, 30 checks
     - +6.1
     - 0
     - +11.2
     -
     - 0 router markers
     - 12,848 cells and 14,205 macros (59%)
     - ``20_eco1.rst``
   * - 21
     - one uninterrupted ``make signoff`` at ``2b3699e`` (block flow as ``6cc37ca``): SIGNOFF PASS for ``txe``, 7 of 7 own checks, stage databases equal to run 18's through detailed routing; its ECO part stopped at synthesis
     - +6.0
     - 0
     - +11.2
     - 0 global-route overflows
     - 0 deck markers, 0 router markers
     - 12,846 cells and 14,205 macros (59%)
     - ``21_block_signoff.rst``
   * - 22
     - one ``make signoff`` from a clean checkout at ``release-1.1`` (``2f83687``) with an empty build folder: SIGNOFF PASS for ``txe`` (28 checks) and ``txe_eco1`` (29, then 30 with ``--release``), all own checks of both; every stage database and ECO file equal to runs 18 and 20
     - +6.1
     - 0
     - +11.2
     - 0 global-route overflows
     - 0 deck markers, 0 router markers
     - 12,848 cells and 14,205 macros (59%)
     - ``22_clean_signoff.rst``
   * - 23
     - one ``make signoff`` from a clean checkout of ``13b8976`` (release 1.2's mended RTL), stopped in the threshold-voltage ECO by two hold paths under its 6 ps floor (+1.9 ps at FF, to ``u_qpc_mem0``'s write data)
     - +7.0
     - 0
     - +1.9
     - 0 global-route overflows
     - 0 router markers
     - 264,914 instances with fillers
     - ``23_release.rst``
   * - 24
     - ``make signoff`` at ``aa7b6f2`` (scan enable tree, 34 ps hold margin at global route), stopped in global-route repair, whose first hold round faced 12,420 endpoints and ran for 20 minutes
     - +26.9 at the tree
     -
     - +8.9 at the tree
     -
     -
     -
     - ``24_scan_tree.rst``
   * - 25
     - ``make signoff`` at ``2cc2f95`` (slot hold time of 14 cycles), stopped in placement: synthesis had dropped ``u_desc_mem1`` and the floorplan check failed on 17 macros and on ``u_gather_mem0``'s orientation
     -
     -
     -
     -
     -
     -
     - ``24_scan_tree.rst``
   * - 26
     - one ``make signoff`` from a clean checkout of ``0c8ce29`` (release 1.2), through the threshold-voltage ECO (61 swaps) to GDS and sign-off; sign-off again at ``5afcb23`` in the same checkout with every stage up to date: SIGNOFF OPEN, 26 checks passed, ``clocks`` failed on one clock pin's slew at TT (pending)
     - +5.3
     - 0
     - +12.2
     - 0 global-route overflows
     - 0 deck markers, 0 router markers
     - 93,388 cells, 13,174 um\ :sup:`2`, and 14,205 macros (59.7%)
     - ``26_release.rst``
   * - 27
     - ``make signoff`` at ``c523469`` (header builder's queue of 16 records behind clock gates), stopped in global-route repair: hold repair at the tree inserted 9,236 buffers and setup fell to -206.8 ps
     - -242.8 at global route
     - -61,340.8 at global route
     - -36.6 at global route
     - 0 global-route overflows
     -
     - 28,143 um\ :sup:`2` at placement (61%)
     - ``27_record_queue.rst``
   * - 28
     - ``make signoff`` at ``bb87d85`` (record entries on load enables, 61.3% at the floorplan), stopped in the clock-tree stage by DPL-0036 on one east-edge port register; again at ``2f92c2d`` with a legalization window that covered the die, stopped in global routing
     - -1,113.4 at the tree
     - -133,973.9 at the tree
     - -25.5 at the tree
     -
     - 1 legalization failure
     - 29,102 um\ :sup:`2` at placement (63%)
     - ``28_record_enables.rst``
   * - 29
     - ``make signoff`` from a fresh clone of ``0ccb8f9`` (release 1.2's RTL with the clock-pin check of the tree stage) on a copy of run 26's build, stages up to the scan netlist up to date, through the threshold-voltage ECO (40 swaps) to GDS and sign-off: SIGNOFF PASS, 27 checks passed, none open
     - +5.1
     - 0
     - +13.7
     - 0 global-route overflows
     - 0 deck markers, 0 router markers
     - 93,644 cells, 13,201 um\ :sup:`2`, and 14,205 macros (59.7%)
     - ``29_release.rst``
   * - 30
     - ``make global_route`` at ``d362ef9`` (16 header contexts shared by the slots), stopped in the second round of global-route repair after more than an hour in the incremental route
     - -57.6 at global route, -7.6 in repair
     - -8,754.6 at global route
     - -2.3 at global route
     - 0 global-route overflows
     -
     - 27,258 um\ :sup:`2` at placement (59%), 82,630 synthesized cells
     - ``30_header_contexts.rst``
   * - 31
     - ``make signoff`` at ``5988838``, stopped in global-route repair by DPL-0036 (57 cells in the south-west corner)
     - -144.0 at global route
     -
     - -31.6 at global route
     - 0 global-route overflows
     - 57 legalization failures
     - 29,067 um\ :sup:`2` at the tree (63%)
     - ``31_legalization.rst``
   * - 32
     - ``make signoff`` at ``6a249f4``, stopped during global placement for the fix of design review row 38
     -
     -
     -
     -
     -
     -
     - ``31_legalization.rst``
   * - 33
     - ``make signoff`` at ``46a0610``, stopped in the clock-tree stage by FLW-0017 (21 moved clock pins on one leaf at 68.2 ps)
     -
     -
     -
     -
     -
     -
     - ``31_legalization.rst``
   * - 34
     - ``make signoff`` from a fresh clone of ``88ae883`` on a copy of run 33's build, through global-route repair into detailed routing
     - -65.2 after global-route repair
     - -201.6 after global-route repair
     - +18.2 after global-route repair
     - 0 global-route overflows
     -
     - 29,705 um\ :sup:`2` after global-route repair (64%)
     - ``34_route_repair.rst``
   * - 35
     - ``make global_route`` at ``88ae883`` with global placement held to 60% in the south-west corner, on run 33's synthesis and floorplan; stopped after global route
     - -98.8 at global route
     - -5,498.5 at global route
     - -25.3 at global route
     - 0 global-route overflows
     -
     - 28,958 um\ :sup:`2` at the tree (62%)
     - ``34_route_repair.rst``
   * - 36
     - ``make signoff`` from a fresh clone of ``eb573ff`` on a copy of run 34's build, stages up to global-route repair up to date; stopped in the seventh pass of detailed routing at 4,038 violations, after 3 h 35 min
     - -65.2 after global-route repair
     - -201.6 after global-route repair
     - +18.2 after global-route repair
     - 0 global-route overflows
     - 4,038 router markers after seven passes
     - 29,705 um\ :sup:`2` after global-route repair (64%)
     - ``36_route_layers.rst``
   * - 37
     - ``make signoff`` from a fresh clone of ``10bcfaf`` (more of M2 to M4 kept back in global routing) on a copy of run 34's build, stages up to the clock tree up to date; stopped after 80 minutes in the incremental route of global-route repair's first round
     - -47.8 at global route
     - -2,418.4 at global route
     - -15.0 at global route
     - 0 global-route overflows
     -
     -
     - ``36_route_layers.rst``
   * - 9, ECO
     - ECO stage on run 9's routed database through global routing, detailed routing stopped at 12 GB
     - +5.1, changed nets estimated
     - 0
     - +5.0, changed nets estimated
     -
     -
     - 582 cells added
     - ``09_eco.rst``

The figures of run 6 were not kept, because the next synthesis overwrote its logs.

Checks seen failing
-------------------

Each check that the project writes was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/slvt_count``
     - a netlist with one ``INVx1_ASAP7_75t_SL``, a copy of the placed database with one cell swapped to it, a GDS with three of them, and files that are not a netlist, database or GDS
     - ``1 SLVT``, ``3 SLVT, 3 shapes on the SLVT implant layer``, ``cannot read``, exit 1
   * - ``scripts/check_floorplan.py``
     - a copy of the placed database with ``u_qpc_mem0`` mirrored and ``u_gather_mem1`` moved 6 um into its neighbour's channel
     - ``FAIL macros``, ``FAIL keep-outs``, ``FAIL macro orientation``, exit 1; after the orientation test came to look through repair buffers, a copy of run 23's CI placement (commit ``13b8976``) with ``u_qpc_mem0`` mirrored in place: ``FAIL macro orientation: 17 of 18 macros face their logic, not u_sched.u_qpc_mem0.u_macro``, exit 1
   * - constraints that name nothing
     - an SDC with ``get_ports nosuch*``
     - ``[ERROR FLW-0002] ... names 1 objects that do not exist``
   * - ``check_setup``
     - run 1
     - ``[ERROR FLW-0004] check_setup found problems``
   * - supply check
     - run 4, cells not yet on rows
     - ``[ERROR PSM-0069] Check connectivity failed on VDD``
   * - macro legality in ``flow/floorplan.py``
     - the scan database of run 7 sized at 66% utilization, where the staging columns are taller than the core
     - ``floorplan: u_stage.u_stage_mem3.u_macro lies outside the core``, exit 1
   * - ``scripts/check_layout.py``
     - a square die, one ``INVxp33`` cell, one added SLVT inverter, 12 buffers ahead of the ``tx_valid`` register's clock, a missing database (``make -f scripts/checks.mk selftest``)
     - ``FAIL outline``, ``FAIL cell set``, ``FAIL cell set ... 1 SLVT``, ``FAIL skew: worst tx_valid``, ``missing input``, exit 1
   * - ``scripts/xprop_reset``
     - an RTL copy with the ``txe_slice`` output-valid reset removed, and a synthesized netlist with the ``tx_valid`` flop made to hold its value
     - ``UNKNOWN tx_valid``, ``differ on tx_valid``, exit 1
   * - ``scripts/scan_shift``
     - two cells of chain 3 swapped in the chain file, one ``SI`` moved to skip a cell of chain 5, a missing chain file
     - ``chain_3 ... FAIL``, ``chain_5 ... FAIL``, ``missing input``, exit 1
   * - ``scripts/check_gds``
     - a GDS with an undefined buffer and an empty flop, against a DEF that also places a cell the GDS lacks (``make -f scripts/checks.mk selftest-handoff``)
     - ``referenced cells are undefined``, ``empty``, ``1 in the DEF, 0 in the GDS``, exit 1
   * - ``scripts/check_sdc``
     - the functional constraints without the line that sources the sign-off helper, and as they stand
     - ``invalid command name "at_mean_arrival"``, ``source /opt/signoff/sdc.tcl``, exit 1
   * - ``flow/scan_views.py``
     - the scan check's swapped chain description and moved ``SI``
     - ``chain_3``, ``chain_5``, exit 1
   * - ``flow/abstract.py``
     - a copy of the final database with ``fc_valid`` on the north edge
     - ``fc_valid is on M4 at the north edge``, exit 1
   * - ``scripts/compare_model``
     - the SS model with ``tx_valid`` 20 ps later and one setup arc removed, and the model of run 9's views stage
     - ``tx_valid output on clk``, ``the model no arc``, 2,299 problems, exit 1
   * - ECO stop on a runaway repair (``flow/eco.tcl``)
     - a copy of the stage with the snapshot of every net's pins emptied, on run 9's routed database
     - ``[ERROR FLW-0006] the ECO touches 86847 of 86849 nets``, exit 1
   * - ECO check of the held nets' wires (``flow/eco.tcl``)
     - a copy of the stage in which one held net's wires are destroyed in place of detailed routing
     - ``[ERROR FLW-0007] 1 held nets lost their wires in routing``, exit 1
   * - ``scripts/port_slack``
     - a database and parasitics folder that do not exist
     - ``port_slack: missing input for slow: ...`` for each corner, exit 1
   * - threshold-voltage ECO stop on an unfixable path (``flow/eco_vt.tcl``)
     - run 15's routed database with a 400 ps minimum hold at the output port ``tx_sop`` and a 400 ps minimum delay to ``u_hdr.bth[18]$_DFF_P_/D`` (``tests/cases/eco_vt_unfixable.sdc``, ``make -f scripts/checks.mk selftest-eco-vt``)
     - ``unfixed hold: -311.7 ps from tx_sop$_SDFFE_PN0P_/QN to tx_sop``, ``unfixed hold: -395.2 ps ... to u_hdr.bth[18]$_DFF_P_/D``, ``[ERROR FLW-0008]``, exit 1
   * - ``scripts/compare_builds.py``
     - the build folders of runs 13 and 15, which share their inputs but differ from the clock tree on
     - ``4_cts.odb ... FAIL`` and the three stages after it, ``compare_builds: FAIL, 4 of 8 stages equal``, exit 1
   * - ``flow/eco1_conflicts.py``
     - a DEF without a NETS section, and one with a route point of five numbers (``make selftest-eco1-conflicts``, which also checks the nets found on a small DEF)
     - ``no NETS section with nets``, ``cannot read a point of net via_on_cell``, exit 1
   * - ``flow/eco1_spef.py``
     - an edit record that names a rewired net, ``no_such_net``, which the released parasitics lack
     - ``1 rewired nets not in build/txe/6_final.spef: ['no_such_net']``, exit 1
   * - ``flow/eco1_hold.py``
     - an empty list of windows
     - ``eco1_hold: no windows``, exit 1
   * - ECO 1 stop on unrouted nets (``flow/eco1.tcl``)
     - ECO runs 1 and 2 of run 20, whose global routing gave some new nets no guides
     - ``left without wires: eco1_net_12, pins _130150_/B pready$_SDFF_PP0_/D eco1_11/Y``, ``[ERROR FLW-0010] the ECO left 2 nets unrouted and 0 router markers``, exit 1
