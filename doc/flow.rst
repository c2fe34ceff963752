Implementation flow
===================

The send engine is implemented as one flat block, ``txe``, on ASAP7 with RVT and LVT cells only. The flow is a chain of Yosys and OpenROAD stages under make. Python scripts on OpenDB replace the flops with scan flops, size the die, place the macros and pins, and check the result. Every stage writes its database under ``build/txe/`` and its log under ``build/txe/logs/``.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Leaves
   * - ``make tech``
     - the approved cell set
     - ``build/tech/``
   * - ``make synth``
     - synthesis at the slow corner
     - ``1_synth.v``
   * - ``make floorplan``
     - scan flop replacement, floorplan, macros, pins, taps and power grid
     - ``2_1_scan.odb``, ``2_2_macros.odb``, ``2_floorplan.odb``
   * - ``make global_place``
     - constraint check, port buffers, timing-driven global placement, legalization, scan enable tree
     - ``3_1_place_gp.odb``
   * - ``make place``
     - tie cells, repair, detailed placement, reports and a picture
     - ``3_2_place_resized.odb``, ``3_place.odb``, ``reports/3_place.png``
   * - ``make scan``
     - scan chains stitched by location, and the scan netlist
     - ``3_5_scan.odb``, ``scan_chains.json``, ``3_5_scan.v``
   * - ``make cts``
     - clock tree, buffers for far gated sinks, SRAM clock taps, clock gate delays, repair at both corners
     - ``4_cts.odb``
   * - ``make global_route``
     - global routing, repair of slew, setup and hold on routing estimates
     - ``5_1_grt.odb``
   * - ``make route``
     - filler cells, detailed routing
     - ``5_2_route.odb``
   * - ``make eco``
     - extraction, resizing repair, incremental routing of the changed nets, outside ``make final``
     - ``5_2_route.spef``, ``5_3_eco.odb``, ``5_3_eco.spef``
   * - ``make eco_vt``
     - extraction, threshold-voltage swaps for the last setup, hold and slew misses
     - ``5_2_route.spef``, ``5_4_vt.odb``, ``reports/5_4_vt.txt``
   * - ``make final``
     - final database, DEF, netlists, SPEF, GDS and pictures
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``, ``6_final.gds``
   * - ``make handoff``
     - the hand-off views of the final block, each checked as it is written
     - ``handoff/``
   * - ``make signoff``
     - everything above but ``make eco``, then ``signoff run signoff/txe.toml``, the hand-off views and the project's own checks
     - ``build/signoff/txe/report.json``, ``build/txe/handoff/``, ``build/txe/reports/own/``
   * - ``make ci-flow``
     - the flow through global placement, then ``scripts/check_floorplan.py``, ``scripts/slvt_count`` and ``signoff run --early``
     - a pass or a failure

A stage runs again only when the content of one of its inputs or settings has changed. Each stage keeps a hash of its inputs in ``build/txe/stamps/``, so a fresh checkout with new file times rebuilds nothing that is already built. The settings are in ``flow/config.mk``, grouped by stage. Each tool run uses at most 8 threads (``THREADS``).

The flow stops with an error when the constraints name an object that does not exist, when ``check_setup`` finds an unconstrained endpoint, when a macro lies outside the core, off the grid or in another macro's channel, and when a supply pin is not connected. ``scripts/slvt_count FILE...`` counts SLVT cells in a Verilog netlist, an ``.odb`` or a GDS (cells and shapes on the SLVT implant layer, 97/0) and exits with 1 when it finds any or cannot read a file.

Cell set
--------

``flow/tech/build.py`` copies the views that the flow may use from the installed kit into ``build/tech/`` and writes ``build/tech/tech.tcl``, which every stage sources. It unzips the RVT and LVT Liberty files for the SS, TT and FF corners, and copies the technology LEF, the RVT and LVT cell LEFs and the three SRAM views. The SLVT and SRAM flavours are never copied, so no step of synthesis, repair, clock tree, tie or fill can pick one. RVT is the primary flavour, which gives the flops, ties and taps.

.. list-table::
   :header-rows: 1

   * - Dont-use pattern
     - Reason
   * - ``*_ASAP7_75t_SL``, ``*_ASAP7_75t_SRAM``
     - the SLVT mask is dropped, and the SRAM flavour is not a logic cell
   * - ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``
     - the kit's default, which eases congestion
   * - ``DFFHQx4``, ``DFFLQx4``, ``DFFASRHQNx1``
     - no scan twin

Synthesis also keeps ``SDF*``, ``ICG*`` and the latches out of mapping, because only the RTL (``txe_clock_gate``) and the scan step place them.

Constraints
-----------

Sign-off reads one SDC for each mode. Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - ``clk``
     - ``pclk``
     - ``scan_en``
   * - ``func``
     - ``constraints/txe_func.sdc``
     - 1176 ps
     - 10000 ps
     - 0
   * - ``shift``
     - ``constraints/txe_shift.sdc``
     - 10000 ps
     - 10000 ps
     - free, timed

Both clocks have 35 ps of setup and 10 ps of hold uncertainty. Cells and nets are derated by 5% early and late, and the SRAMs by 10%, because their Liberty has a typical corner only. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Port delays count from the mean clock arrival at the registers (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``), and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` in, out
     - ``shift`` in, out
   * - ``wqe_*``, ``dma_*``
     - ``clk``
     - 530, 530
     - 4000, 4000
   * - ``tx_*``
     - ``clk``
     - 590, 590
     - 4000, 4000
   * - ``fc_*``
     - ``clk``
     - 470
     - 4000
   * - APB ports
     - ``pclk``
     - 4000, 4000
     - 4000, 4000
   * - ``rst_active``
     - ``clk``
     - 530
     - 4000
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 530, 530
     - 4000, 4000
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 530, 530
     - 4000, 4000

The exceptions are the same in both modes:

- Paths between the registers of the two clock domains (the APB request and response and the two reset statuses) are bounded by ``set_max_delay 1176 -ignore_clock_latency`` and have no hold check, because each side samples the other through a two-stage synchronizer. The registers are named rather than the clocks, so that paths from the ports, ``scan_en`` among them, keep their own budgets.
- ``rst_n`` and ``presetn`` are asynchronous. They are timed by the same 1176 ps bound alone, from an input delay of 0.

The functional mode holds ``scan_en`` low by case analysis. The shift mode leaves it free, so that its 4 ns budget is timed to the scan enable of every scan flop and to the test enable of every clock gate, and the functional paths are then timed at 10 ns as well.

The flow reads ``flow/txe.sdc``, which sources the functional constraints with ``scan_en`` left free, so that hold repair also covers the shift paths. It bounds the paths from ``scan_en`` at 2 ns rather than the functional period, well inside the shift mode's budget (10 ns period, 4 ns input delay), and drops the path from ``scan_en`` to the ``pclk`` registers, which exists only in shift. The stages after the clock tree must set ``clock_tree_built`` to 1 and source ``flow/txe.sdc`` again, so that the port budgets follow the tree.

Synthesis and scan
------------------

``flow/synth.tcl`` reads the RTL files of ``design.json`` with ``read_slang``, and the cell and SRAM Liberty files as black boxes. Every SRAM instance is kept, also where its outputs are unread, so that every macro of the RTL reaches the floorplan. A keep on the SRAM modules alone did not hold ``u_desc_mem1``, whose read data no unit uses, through ``opt_clean``. It maps the register arrays to flops word by word before any optimization, because a widened array gives its flops the names of other words. It then runs the steps of ``synth`` with three changes, each needed for the sign-off ``rtl`` check (``runs/10_rtl_check.rst``). The FSM pass is left out, because it recoded ``u_sched.head_target``, which has no reset. The opt passes run with ``-keepdc``, so that flops without reset that share their inputs are not merged, because each starts from its own unknown value. A plain ``opt_dff`` still removes flops whose input is constant. It flattens the design, maps the flops to ``DFFHQNx*``, and maps the logic with ABC for delay at the slow corner (``flow/abc_delay.script``, ``-D 1176``, RVT and LVT). It uses no adder map and skips the generic ABC pass (``SYNTH_NOABC``). Registers are renamed after the signals that they drive, so that the equivalence check can match them.

``flow/scan_replace.py`` replaces every ``DFFHQNx<n>`` with ``SDFHx<n>`` of the same flavour, which has the same ``QN`` function while ``SE`` is low. ``SE`` goes to ``scan_en``. Each ``SI`` is tied to its own flop's ``QN`` until the chains are stitched by location after placement, which models the load of the chain without extra cells. The first stage of every synchronizer stays a plain flop, so that nothing but the second stage reads it. The scan ports are in the RTL, with ``scan_out`` tied low until stitching. The design gets 16 chains, 15 on ``clk`` and one on ``pclk``.

Floorplan
---------

The core is a 2:1 rectangle with its long axis west to east. Its area is the standard-cell area after scan replacement plus the macro area, at 53% utilization:

.. math::

   A_{core} = \frac{A_{cells} + 14\,205\ \mu m^2}{0.53}, \qquad H = \sqrt{A_{core} / 2}, \qquad W = 2H

``flow/floorplan.py`` rounds ``H`` up to a multiple of eight rows (2.16 um) and ``W`` to a multiple of eight sites (0.432 um), so the utilization lands just under 53%. The die adds a 2.16 um margin on every side for the pins.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um\ :sup:`2`)
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 8
     - 11 235.8
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 8
     - 2 247.2
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 2
     - 722.3

Every macro has its pins on its west edge (orientation R0), on M4, and faces the logic to its west. Each one gets a 10 um pin channel on that edge and a 2 um halo on the others. The halo is blocked outright, and the channel carries a soft blockage, which keeps logic out in global placement but lets the later buffers in. Macros are placed by name from this table, from west to east along the north edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Arrangement
   * - Gather lists
     - ``u_gather_mem0`` to ``3``
     - a row, north-west
   * - Packet descriptors and payload staging
     - ``u_desc_mem0``, ``u_desc_mem1``, ``u_stage_mem0`` to ``7``
     - the descriptor SRAMs side by side at the north edge, the staging SRAMs below them in four columns of two, centre
   * - QP contexts and address vectors
     - ``u_qpc_mem0``, ``u_qpc_mem1``, ``u_av_mem0``, ``u_av_mem1``
     - a row, north-east

The groups hang from the north edge of the core. Macros lie on whole groups of eight sites in x and on the M4 track pitch (0.048 um) in y, so that their pins are on track. The macros and their channels take 8 x (16.72 + 10) + 4 x (8.36 + 10) = 287.2 um of the width. The floorplan stops when less than one channel width is left, and otherwise splits the rest evenly between the west and east port strips. No group reaches the band along the south edge, which is 52.3 um tall under the staging SRAMs and 65.2 um under the rows, and which carries the west-east buses on M2 and M4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order along the edge
     - Layer
   * - West
     - ``wqe_*`` and ``dma_req_*`` from the north end down beside the macros, ``dma_rsp_*`` spread over the band
     - M4
   * - East
     - ``fc_*`` beside the macros, ``tx_*`` spread over the band
     - M4
   * - South
     - ``scan_in``, ``scan_en``, ``pclk``, ``presetn``, the APB ports, then ``clk`` at the middle, then ``rst_n``, ``rst_active``, ``scan_out``, at a 0.96 um pitch
     - M5

Taps are placed at most 25 um apart, with the rows cut 2 um around each macro.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Spacing (um)
     - Pitch (um)
   * - M1, M2
     - cell rails
     - 0.018
     -
     - 0.54
   * - M5
     - straps
     - 0.12
     - 0.072
     - 5.4
   * - M6
     - straps
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - joins M6 to M8
     - 0.544
     - 0.64
     - 21.6
   * - M8
     - straps
     - 1.6
     - 2.0
     - 10.8
   * - M9
     - straps and block pins
     - 1.6
     - 2.0
     - 10.8
   * - M5 over each SRAM
     - joins the SRAM's M4 supply pins
     - 0.12
     - 0.072
     - 2.16

M6 and M8 both run west to east, so sparse M7 straps join them. The M6 to M7 vias are spaced at 0.078 um and the M8 to M9 vias at 0.114 um, because the kit's DRC deck asks for more cut spacing than its LEF (V6 45 nm). Signals route on M2 to M7 and the clock on M4 to M7.

Placement
---------

Global placement is timing and routability driven at a target density of 0.62, after synthesis buffers are removed and every port gets a buffer. The placer leaves ``scan_en`` untimed. The stage legalizes the cells, because the last timing-driven pass leaves its buffers where it inserted them, some of them over the macros. It then replaces the placer's buffering of ``scan_en`` with a tree of clusters by location (``flow/scan_enable_tree.tcl``): the 13,315 scan enables and clock-gate test enables are split in halves along the longer side until each leaf holds at most 32, each leaf gets a ``BUFx4f`` at its centre, and the leaf buffers are grouped the same way under ``BUFx12f`` buffers, at most 16 to a group, which gives four stages from the port to any load. The placer had buffered the net along one Steiner tree through all its loads, a chain of 40 buffers and 6.5 ns that missed the shift budget by 547 ps (run 23). On run 23's placement the tree takes 651 ps at SS from the port to the last load. Synthesis maps each constant to a single tie cell, which would drive loads all over the die with a slew far beyond the limit, so ``repair_tie_fanout`` first gives every load of a constant a ``TIELOx1`` or ``TIEHIx1`` of its own beside it. Repair then fixes slew and capacitance (20% margin) and setup at the slow corner (10 ps margin). Detailed placement legalizes the cells. Every legalization of this stage, the clock tree stage and the global-route repair keeps a site free on each side of every cell for the router's pin access. When it fails with DPL-0036, the padding is dropped on every cell of a 10 um bin whose padded cells exceed its free sites, and the cells are legalized again, then at 90% and 80% (``legalize`` in ``flow/util.tcl``, ``[WARNING FLW-0020]``). The south-west corner of the core needed this after hold repair in run 31. OpenROAD's ``optimize_mirroring`` is not run here or in the clock tree stage: it orders its candidate cells through a hash table keyed by the nets' addresses, so it can mirror a different set of cells from identical inputs, and in the clock tree stage it did (29,219 to 29,221 cells in three builds, ``runs/17_repeatability.rst``). It shortened the wires by about 1%. Every other step of the flow gives the same database from the same inputs at the same thread count. The reports are in ``build/txe/reports/``: ``3_place_timing.txt`` (worst slack and total negative slack), ``3_place_paths.txt`` (the ten worst paths at the slow corner) and ``3_place.png``. In the picture, flops are blue, buffers and inverters orange, other logic green, macros lilac with their pin edge in red, and the channel blockages beige.

Scan chains
-----------

Stitching follows detailed placement (``flow/scan_stitch.py``). Each scan flop is traced back through its clock gates and buffers to ``clk`` or ``pclk``. The ``clk`` flops are cut by x into 15 stripes of equal count, one chain each, and the ``pclk`` flops form chain 15. Within a stripe the chain climbs the west half in bands of 5.4 um (two rows), with alternate bands run in opposite directions, and comes back down the east half, so that it starts and ends at the south edge where its ports are. Each link joins one flop's ``QN`` to the next flop's ``SI``, so the chains invert at every stage. The last flop of each chain drives the output buffer of its ``scan_out`` port in place of the tie cell that synthesis left there. The synchronizer first stages are plain flops and are on no chain. ``build/txe/scan_chains.json`` lists every chain from ``scan_in`` to ``scan_out``, and ``make scan`` writes the scan netlist ``3_5_scan.v``.

Clock tree
----------

The tree is built by ``clock_tree_synthesis`` with LVT buffers (``BUFx16f`` at the root, ``BUFx4`` to ``BUFx12`` below), and its wires are estimated on M5, the layer that they mostly use, in every stage from the tree on.

The tree builder gives a gated net of a few dozen sinks two levels without leaf buffers, so one buffer can be left driving flops up to 90 um away, past the clock slew limit. Right after the tree is built, ``flow/cts.tcl`` therefore groups the sinks of every net that a tree buffer or a clock gate drives, and that ends on clock pins alone, by the 30 um grid square that they lie in. Each group whose centre lies more than 20 um from the driver gets a ``BUFx4`` (LVT) at that centre (``clksplit_buf_*``). The ungated register tree and the SRAM clocks are not touched, and the clock gate delays below are measured with these buffers in place.

``flow/cts.tcl`` then measures the mean arrival at the ungated flops and does five things of its own before repair, each finding its objects by query:

- The SRAM clock pins are taken off ``clk`` before the tree is built, so that the tree builder does not give them a macro tree of their own. Afterwards each SRAM is fed through a chain of ``BUFx12`` from a net of the ungated register tree within 160 um, with one buffer for every 50 um of the way, so that no clock wire is long enough to break the slew limit. The chain runs west or east from the net and then north or south along the SRAM's pin channel. The net is the one whose arrival, with the chain, comes nearest the mean arrival at the ungated flops. The first choice models a chain as 20 ps a buffer and 0.25 ps/um, and two more choices each add the SRAM's error from the one before. Single buffers on the nearest nets left the SRAMs up to 130 ps after the flops, and repair could not clear the hold misses at their write data (runs 11 and 12).
- A clock gate whose branch arrives ahead of the ungated flops gets a chain of ``BUFx4`` at its clock input, one buffer for each 18 ps of the difference. Without these chains the gated branches arrived up to 90 ps early, and hold repair then delayed paths that had no setup slack (run 9, ``runs/09_first_pass.rst``).
- The port registers are found by connectivity, as the flops that a port drives through buffers and inverters and the flops that drive a port. Each one that arrives more than 25 ps from the port registers' mean moves to the register-tree net within 20 um that brings it nearest the mean, in up to three passes. The registers at the west and east ends lie farthest from the root, and the tree builder balances them only with the whole register tree.
- Every flop clock pin is then checked on the placement estimate at the slow corner. A pin is flagged when its net also drives tree buffers (``clkbuf_*``), when it lies more than 45 um from its driver, or when its slew exceeds 56 ps. A flagged pin moves to the leaf net of its own clock group (the ungated ``clk_regs`` tree, or one clock gate's branch) whose driver lies within 30 um and whose flops arrive nearest the group's mean, and a port register only to a leaf within 25 ps of the port registers' mean. A leaf takes at most four moved pins, because in run 33 the 21 flagged pins of one gate's branch all went to one leaf and raised its slew to 68 ps. A pin with no such leaf gets a ``BUFx4`` (LVT) beside it (``clkleaf_buf_*``) when it is on a branch net or over the slew limit. The stage stops with ``[ERROR FLW-0017]`` when any flop clock pin is still over 56 ps after the step. The limit is derived from run 26, where sign-off's routed slew at TT was 0.75 times this estimate on leaf nets and 1.06 times it for a flop 62 um down a branch net, so 56 ps keeps even the second case under the 60 ps clock-pin limit. In run 26 the tree builder itself left the flop ``gather_access_write_data[109]`` on the branch net ``clknet_6_54_0_clk_regs``, 77 um (Manhattan) from its ``BUFx12``, with no leaf driver within 30 um, and the pin read 127.3 ps at TT after routing. None of the script's own steps moved it.
- The constraints are read again with ``clock_tree_built`` set, so that the port budgets count from the tree's mean arrival.

Repair then fixes slew and capacitance (20% margin), setup at the slow corner with a 30 ps margin, and hold at both corners with a 10 ps margin. The setup margin covers most of the slack that is lost from the placement estimate to the global route. For hold it may use the ``HB1xp67`` to ``HB4xp67`` delay cells, which the platform's don't-use list bars by its ``*xp*`` pattern. Most hold repairs are on scan links between neighbouring flops, where one delay cell serves in place of several buffers.

Routing
-------

Global routing runs on M2 to M7 for signals and M4 to M7 for the clock, with at most 30 rounds to remove overflow (``5_1_grt_route.odb``). It keeps back half of M2, 40% of M3, 35% of M4 and 15% of M5 to M7 (``ROUTE_ADJUSTMENTS``), because the cell pins crowd M2 to M4. With a quarter of every layer kept back, the detailed router left about 4,000 violations on those layers after seven passes on the block with header contexts (run 36), while global routing had used M7 for 2.5% of its capacity. These settings have been carried only through global routing (run 37). Any overflow left stops the flow there, because the router runs without ``-allow_congestion``. The stage runs in an OpenROAD session with the GUI loaded offscreen (``QT_QPA_PLATFORM=offscreen``), because only such a session can write the router's congestion map (``reports/5_1_congestion.csv``), which ``flow/picture.py`` draws over the placement (``reports/5_1_congestion.png``). A second stage works on the global-route parasitics. It repairs slew and capacitance (20% margin), which catches the nets whose routed length is longer than the placement estimate that passed them, then setup with a 40 ps margin and hold with a 22 ps margin, which is 16 ps wider at the SRAMs, and routes the changed nets again, again without overflow. It then repeats the setup and hold repair once on the legalized placement and its new routes, because legalizing the first round's hold buffers moves their neighbours, and routes the changed nets once more (``5_1_grt.odb``). On a trial build the first round alone left setup at -5.3 ps and hold at 8.2 ps on the new routes, where the second round left +13.0 ps and +17.9 ps (both rounds at 18 ps of hold). The setup margin is wider than in the clock tree stage, because the slack after extraction can still fall tens of picoseconds below that of the repaired global route. The hold margin covers the loss of hold from the global route to the routed block, which was up to 13.9 ps at FF in run 15 and 24 ps on the write data of ``u_qpc_mem0`` in run 23, and leaves a few picoseconds for the threshold-voltage ECO. The SRAMs get their wider margin from a hold uncertainty of 26 ps at their clock pins, in place of the clock's 10 ps, during the repair alone. A 34 ps margin everywhere would have repaired 12,415 endpoints of run 24's global route, against 5,369 at 22 ps. The routed clock branches come out faster than their global-route estimate, by 14 to 32 ps, and not by the same amount on each branch, so the skew between two registers moves. The block must keep 6 ps of hold at FF, because flat timing at the top reads hold up to 6 ps worse than the block alone. Filler and decap cells fill every row before detailed routing, so that the router sees their metal. Detailed routing uses the same layers on 12 threads and runs until no violation is left or the router's 64 passes end. The technology LEF of ASAP7 has no antenna rules, so no diodes are inserted.

Threshold-voltage ECO
---------------------

``make eco_vt`` closes the last setup, hold and slew misses of the routed database by swapping cells between their RVT and LVT twins, and writes ``5_4_vt.odb``, which the final stage reads. The twins share their outline, pins and metal and differ only in the implant, so no cell moves, no wire changes and the routing of ``5_2_route.odb`` stands as it is. The stage first extracts ``5_2_route.odb`` into ``5_2_route.spef`` in a session of its own (the ``eco_parasitics`` step of the resizing ECO below). ``flow/eco_vt.tcl`` then times both corners on those parasitics, which stay valid through every swap because the wires do not change.

The stage is meant as a small final touch: the earlier stages leave margins that the routed block should keep. It repairs setup to a goal of 5 ps at the slow corner and hold to 8 ps at the fast corner, and it fails when a path stays under its floor, 0.5 ps of setup or 6 ps of hold. The flow's extraction gave sign-off's setup and hold to 0.1 ps in runs 14 and 15, and a repeatable flow has no spread between builds, so setup needs no floor beyond that. The hold floor is the block's margin for flat timing at the top. The swaps run in this order:

#. Setup, in up to three rounds while the worst slack at the slow corner is under its goal. For each endpoint under the goal, up to 50 in each path group, the RVT cells of its worst path are tried as LVT from the endpoint backwards, until the endpoint meets the goal.
#. Hold, in up to three rounds while the worst slack at the fast corner is under its goal. For each endpoint under the goal, up to 50 in each path group, the LVT cells of the data path and of the launching clock branch are tried as RVT, and the RVT cells of the capturing clock branch as LVT. A clock branch is the two cells nearest the register's or macro's clock pin, found by the clock net that feeds each. A path that starts at an input port has no launching branch, and one that ends at an output port no capturing branch.
#. Slew. Every RVT driver of a net with a pin over the slew limit is tried as LVT.

A swap is kept only when it improves what it aims at (the slack at its endpoint, or the count of slew pins over the limit), while the worst setup and hold slack each end no lower than their goal or than where they stood, whichever is lower, no slew pin is added, and a swapped clock cell leaves every load of its net at 60 ps of slew or less at the slow corner, which keeps sign-off's 60 ps clock-pin limit at the typical corner. Otherwise the cell is swapped back at once. The data path leaves out the clock tree, the SRAM clock chains, the clock gate delays and the far-sink buffers, so the setup swaps never touch a clock cell. A twin is always RVT or LVT, and one that is missing from the cell set or on the don't-use list is skipped. ``scripts/slvt_count`` reads ``5_4_vt.odb`` after the stage.

After the swaps, each path of the 50 worst in each group that is still under a floor is written to the record with its slack, its start and end, the number of swaps tried on it and kept, and the reasons for which the others were refused, and the stage stops with ``[ERROR FLW-0008]``. ``make -f scripts/checks.mk selftest-eco-vt`` runs the stage on the routed database with ``tests/cases/eco_vt_unfixable.sdc``, which asks 400 ps of minimum delay to the output port ``tx_sop`` and to one register's data pin, and expects both to be named and the stage to stop.

The stage's record is every line of ``logs/5_4_eco_vt.log`` that starts with ``vt:``, and the same lines are written to ``reports/5_4_vt.txt``. They give the worst setup and hold slack and the count of slew pins over the limit before and after the swaps, each swap that was kept, the number of swaps, and any path left under a floor. ``reports/5_4_vt_worst.txt`` lists the five worst setup and hold endpoints after the swaps. These figures rest on the extraction of the routed database, and the final stage extracts the swapped database again.

Resizing ECO
------------

``make eco`` repairs the violations that are left on the routed database with new and resized cells, and writes ``5_3_eco.odb``. It is a target of its own, and neither ``make final`` nor ``make signoff`` runs it. Its detailed routing stopped with signal 11 in the router's database update (``setAccessPoint``) after it had routed the changed nets clean, because the router's pin access freed the access points of the held nets' pins and the write-back then followed them. The stage now clears those access points and keeps a copy of each held wire, which the write-back would destroy (``runs/19_eco_route_crash.rst``). The fix was shown on a small routed database, and the stage has not been run on the full block since. It works on extracted parasitics, because the estimates of the earlier stages are tens of picoseconds off the routed design (run 9: setup -105.6 ps on global-route estimates, -62.0 ps extracted). By default a session of its own extracts ``5_2_route.odb`` with OpenRCX and the platform's rules into ``5_2_route.spef``, which serves both corners, since ASAP7 has one set of rules. This is the extraction that sign-off runs, and on run 9 both gave the same SPEF. You can give the stage the sign-off run's parasitics instead, with ``make eco ECO_PARASITICS=build/signoff/txe/parasitics``, but only when that run judged a final database made from the same routed database with at most the threshold-voltage swaps, which change no wire.

The stage runs these steps in one OpenROAD session:

#. It removes the fillers, estimates the nets that repair will change from placement, and reads the extracted parasitics over every other net at both corners.
#. Between ``global_route -start_incremental`` and ``-end_incremental``, it repairs slew and capacitance with a 10% margin, splits each net that still breaks the slew limit with a buffer halfway to its late loads (or, on a constant net, with a tie cell of their own beside them), repairs setup at the slow corner with a 5 ps margin in up to three rounds while the slack is negative, repairs hold at both corners with a 5 ps margin and the ``HB*xp67`` delay cells freed, and repairs slew once more.
#. It legalizes the new and resized cells with every other cell ``LOCKED``, and destroys the wires of every net whose pins changed or belong to a new or resized cell.
#. It fills the rows again and routes the nets without wires in detail, for at most nine passes (``ECO_ROUTE_ITERATIONS``). Every other signal and clock net is held as a special net meanwhile. The router reads only the special wires of a special net, so the held nets' ordinary wires are no obstacle to it: ECO 1 found the resulting shorts on the full block (``runs/20_eco1.rst``), and this stage has not been brought to ECO 1's method.
#. It writes ``5_3_eco.odb``, extracts it into ``5_3_eco.spef``, and times both corners on the new parasitics.

Holding the untouched nets keeps their wires as they were and made the router's first pass at least four times faster. Their guides are dropped, because the router checks them and stops on one that misses a pin (``DRT-0218``). The first pass still needs about 21 GB on this block, because the router keeps the data of its routing windows until a batch of them ends (``runs/09_eco.rst``), so give the stage the memory of the route stage.

The split is needed because ``repair_design`` judges a net on its own estimate of the wire, which can be far shorter than the routed one. A cell swapped to the other threshold voltage keeps its outline and pins, so it stays where it is and its nets keep their wires. Buffer removal is skipped, because it merges two nets, and global routing cannot merge the guides that it loads from a routed database (``GRT-0703``). The stage stops with an error before any routing when the repairs touch more than a tenth of the nets, since a full reroute takes hours here, and after routing when a held net has lost its wires.

The stage's record is every line of ``logs/5_3_eco.log`` that starts with ``eco:``, and the same lines are written to ``reports/5_3_eco.txt`` as the stage runs. They give the time of each step, the slack and electrical violations before repair, after repair (with the changed nets estimated) and after routing (extracted), the number of cells added, resized, swapped and removed, nets split, touched and rerouted, wires destroyed, and the router's markers, which are listed in ``reports/5_3_eco_drc.rpt``.

Functional ECO 1
----------------

Functional ECO 1 made release 1.1 on release 1.0.1's final database. Its fix is now part of the RTL, so the block's flow no longer runs it, and its stage (``eco/eco1.mk``, ``flow/eco1*.tcl``, ``flow/eco1_*.py``, ``signoff/txe_eco1.toml``) stays in the repository to rebuild release 1.1 at its commit ``2f83687`` (tag ``release-1.1``), where the Makefile includes it. There, ``make eco1`` applies functional ECO 1 (``eco/README.rst``) to the block's final database, in ``build/eco1``. ``eco1-synth`` synthesizes the patched copy of the sources with the released script and settings, and ``eco1-netlist`` (``flow/eco1_netlist.py``) proves each compare point of the patched netlist against the released one with a miter, copies the cones of the unequal ones into the released database, sweeps the dead gates and stitches new flops into their scan chain. ``flow/eco1.tcl`` then:

#. removes the fillers and times both corners on the released parasitics, with the rewired nets left out of them (``flow/eco1_spef.py``) and estimated from placement;
#. legalizes the new cells with every released cell ``LOCKED``, repairs slew, capacitance, setup below 0 ps and hold below 6 ps, and legalizes the repair cells the same way;
#. fills the rows again, and adds to the touched nets every held net whose M1 or first vias lie on a placed, moved or resized cell or a new decap, or whose M2 or ``VIA23`` lies on a new flop (``flow/eco1_conflicts.py``, on a DEF written in the session);
#. global-routes the touched nets with every other routed net special, which global routing skips;
#. routes them in detail with every other net held as special, its shapes near the touched nets' guides copied into special wires (``flow/eco1_hold.py``), since the router ignores a special net's ordinary wires; it clears the held pins' access points and restores each held wire from a copy afterwards;
#. repeats the routing in further sessions, up to five rounds: a check session runs the router's checker on the last round, and the nets of each marker that a touched net is in are released and routed again;
#. writes ``6_final.odb``, the DEF and netlists, extracts them, times both corners, and stops if a pin is over the slew or capacitance limit.

``make eco1-signoff`` runs the stage, ``signoff run signoff/txe_eco1.toml --record``, the hand-off views of the ECO database (``build/eco1/handoff``) and its own checks, and release 1.1's ``make signoff`` runs it after the block.

Final stage
-----------

``make final`` reads ``5_4_vt.odb`` and writes the final database, the DEF, the netlist without and with supply pins (``6_final.v``, ``6_final_pg.v``), extracts parasitics with OpenRCX and the platform's rules (``6_final.spef``), and times both corners on them. It streams the GDS with KLayout from the DEF and the cells' GDS, through the platform's technology file and its layer map, with the cells kept as instances (``flow/gds.sh``). The SRAMs have abstracts only, so their cells stay empty in the stream.

Hand-off views
--------------

``make handoff`` writes the views of the final block into ``build/txe/handoff/``, one stage each, with its log under ``build/txe/logs/7_*``. *TXE integration notes* describes the views for the chip top, and ``runs/09_views.rst`` records how they compare with the routed block.

.. list-table::
   :header-rows: 1

   * - Stage
     - Writes
     - Checks
   * - ``handoff_gds``
     - ``txe.gds``, a copy of ``6_final.gds``, and ``txe_gds_cells.txt``
     - ``scripts/check_gds``: every cell that the GDS references is defined and drawn, but for the SRAMs that ``GDS_ALLOW_EMPTY`` lets through, which it lists, and every component of the DEF is an instance of its master; ``scripts/slvt_count``
   * - ``handoff_lef``
     - ``txe.lef`` and ``txe_pins.txt`` (``flow/abstract.py``)
     - every pin on its side and layer: M4 on the west and east edges, M5 on the south edge
   * - ``handoff_sdc``
     - ``txe_func.sdc``, ``txe_shift.sdc`` (``flow/handoff_sdc.tcl``), read at the slow corner and written out by ``write_sdc``
     - ``scripts/check_sdc``: each file reads in a fresh ``sta`` session with the final netlist, with no error or warning and no Tcl of its own
   * - ``handoff_lib``
     - ``txe_ss.lib``, ``txe_tt.lib``, ``txe_ff.lib`` (``flow/views.tcl``), one OpenROAD session for each corner
     -
   * - ``handoff_compare``
     - ``reports/model_ss.json`` and the others
     - ``scripts/compare_model``: every setup, hold and clock-to-output arc of each model equals the routed block's static timing at that corner within 2 ps, under the conditions that the model is written in
   * - ``handoff_clocks``
     - ``reports/clock_report.txt`` and ``.json`` (``scripts/clock_report``)
     -
   * - ``handoff_scan``
     - ``txe.v``, ``txe_scan.stil``, ``txe_scan_chains.txt`` (``flow/scan_views.py``)
     - every chain traced through the final netlist from its scan input to its scan output, in the order of ``scan_chains.json``, with each cell's scan enable and clock
   * - ``handoff_netlists``
     - ``txe_pg.v``, ``txe.spef``
     -

The timing models are written from ``txe_func.sdc`` without its drivers, port delays and case analysis. ``write_timing_model`` would otherwise count the clock pin's driver into every arc, and ``scan_en`` stays free so that one model carries the arcs of both modes. The model leaves the derates and the external loads aside. ``scripts/compare_model`` times the routed block three times at each corner: under those conditions, which it holds the model to, with 10 fF on every output, and with sign-off's drivers and derates, which it reports. ``make -f scripts/checks.mk selftest-handoff`` runs each check of this section on a bad input, after ``make handoff``.

Checks
------

The project's own checks, which ``make signoff`` runs after the hand-off views, count SLVT cells once more in ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``, ``5_4_vt.odb``, ``6_final.odb`` and ``6_final.gds``.

``scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb`` holds the databases and ``flow/config.mk`` to the floorplan and scan targets: the utilization at the floorplan (53% within 1.5 points), the 2:1 outline, the macro grid, halos and channels, cells clear of the halos, no macro whose data and address nets lead, through the buffers that repair adds, to logic that lies on average behind its back edge, the pin side of every port, supply pins on M9 and no signal wiring above M7, the scan ports, and a scan flop with its enable from ``scan_en`` in place of every flop but the synchronizer first stages. It prints one line for each check and exits with 1 when any fails. A miss that ``signoff/pending`` lists under ``floorplan_NAME`` (the check's name with underscores) is printed as MISS and does not fail the script, and a listed item that passes fails it, so that the list stays true. ``make -f scripts/checks.mk selftest-floorplan`` plants a listed row for a passing item and a square die, and the script must fail on each.

Results
-------

``runs/table.rst`` lists every run with its figures. ``runs/18_release.rst`` describes the run of release 1.0.1, two clean builds of one commit, the first of them ``make signoff`` from an empty build. The die is 311.04 x 155.52 um with a core of 306.72 x 151.20 um, 53.8% full at the floorplan, and the routed design holds 90,926 cells and 18 macros at 59%. Run 18 leaves 6.0 ps of setup at SS and 11.2 ps of hold at FF, and its threshold-voltage ECO made only four swaps, all for slew. Two builds of the same commit give the same database at every stage that was compared. The SRAM timing rests on typical-only views. ``runs/16_rebuild.rst`` and ``runs/17_repeatability.rst`` describe the rebuild of release 1.0 that failed and the cause of its differences. ``runs/09_eco.rst`` and ``runs/12_closure.rst`` describe the resizing ECO, and ``runs/19_eco_route_crash.rst`` the cause of its router crash and the fix, shown on a small routed database.
