Run 20: functional ECO 1 on release 1.0.1's database
====================================================

Run 20 applies functional ECO 1 (``eco/README.rst``) to the final database of release 1.0.1 and signs it off with ``signoff/txe_eco1.toml``. The start is run 18's build A (commit ``6cc37ca``), copied into a new build folder: its stage databases equal those of a second clean build of the same commit byte for byte through detailed routing (``runs/18_release.rst``). The ECO targets were run with ``make eco1-signoff`` and, while the stage was changed, ``make eco1`` alone, at the flow's 8 threads. The frozen RTL, the block's flow scripts and ``signoff/txe.toml`` are unchanged; ``make signoff`` still builds and judges release 1.0.1 first.

The miss
--------

*TXE interface* (section Behavior in reset) says that an APB access whose setup phase starts while ``rst_active`` is high, at least three ``pclk`` cycles after it rose, completes with ``pslverr`` and changes nothing. The released slave breaks this when both resets are held and ``presetn`` is released first. The sweep of ``reset_overlap`` (584 trials, ``eco/reset_overlap_unpatched.txt``) fails 276 trials on the released RTL; the first of each kind:

.. code-block:: text

   BENCH FAIL at 9058.943 ns, cycle 7703: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge,
     rst_n released 0.913 ns after presetn, rst_active fell -0.147 ns after the setup edge: served, though it started
     3 pclk cycles into the core reset
   first refused yet written: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 31.489 ns after
     presetn, rst_active fell 30.429 ns after the setup edge: refused, yet the register reads ad7c27d7, not its reset
     value 00000000

Cause: the APB side's core-reset synchronizer (``u_core_reset_sync``) was reset by the APB reset, so for two ``pclk`` cycles after ``presetn`` rose it reported the core out of reset whatever the core did, and the first access was judged in that time (``eco/README.rst``, section Cause).

The patch
---------

``eco/txe_eco1.patch`` takes the APB reset off ``u_core_reset_sync`` and adds two flops, ``core_reset_delayed``, that hold the synchronized core reset two cycles longer; the slave refuses an access while any of the three samples shows the core in reset. On the patched RTL the sweep passes, 0 of 584 trials failing (``eco/README.rst``, section Results).

The netlist edit
----------------

``make eco1-netlist`` synthesizes the patched copy with the released script and settings (73,968 cells), and ``flow/eco1_netlist.py`` proves each of the 29,530 compare points of the patched netlist against the released one with a miter. 90 points differ, all in the APB slave: 88 registers whose cones changed and the 2 new flops. It copies those cones into the released final database, rewires 163 cells in place and sweeps the dead gates:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - cells added
     - 14: 2 ``SDFHx1`` (``u_apb.core_reset_delayed[0]``, ``[1]``), 12 gates of the copied cones
   * - cells removed
     - 14: 4 ``NOR2x1``, 5 buffers, 2 ``AND2x2``, ``OA211x2``, ``AO21x1``, ``AND4x1`` of the replaced cones
   * - nets created, removed, with changed pins
     - 14, 14, 18
   * - scan
     - the new flops join chain 15 after ``prdata[9]``; their clock is ``clknet_3_5_0_pclk``, the leaf of ``u_apb.core_reset_seen``

The ECO stage
-------------

``flow/eco1.tcl`` takes the fillers out, legalizes the 14 new cells with every released cell LOCKED (largest move 3.4 um), repairs slew, capacitance, setup below 0 ps and hold below 6 ps, legalizes the repair cells the same way, fills the rows again, and routes the touched nets with every other net held. Its final form took these runs to find (each line one run of ``make eco1``, on the same start):

.. list-table::
   :header-rows: 1

   * - ECO run
     - What happened
     - Cause, and the change for the next run
   * - 1
     - 13 of 43 touched nets left without wires (FLW-0010)
     - incremental global routing had started after the legalization and knew nothing of the edit's nets, which had no guides; the detailed router leaves a net without guides unrouted
   * - 2
     - 2 nets unrouted; ``GRT-0009 rerouting 0 nets`` even after a pin of each touched net was connected again
     - incremental global routing on this database reroutes nothing; a whole ``global_route`` with every other routed net special routes only the touched nets, in 6 s
   * - 3
     - 43 nets routed, 0 router markers in 61 s; sign-off FAIL: 7 LVS shorts, 384 M2 shorts in ``routing``, 35 pins over the slew limit, 14 removed cells in ``frozen``
     - the detailed router reads only the special wires of a special net (``drt::io::Parser::updateNetRouting``), so the held nets' ordinary wires were no obstacle; the new cells sat in sites that held M1 wires crossed; the released parasitics of the 18 rewired nets miss their new pins, so repair saw ``_042919_`` (an ``INVx1`` that the rewire gave 35 loads) as fine
   * - 4
     - ``EST-0104 inconsistent parasitics state`` in ``repair_design``
     - connecting a pin of each rewired net again, to make the resizer estimate it, breaks its state; ``flow/eco1_spef.py`` now leaves the 18 rewired nets out of the released parasitics that are read
   * - 5
     - a whole-block detailed route with every net ordinary, so that the router sees all wires: 36.7 GB at a fifth of its first pass, stopped
     - the router routes the whole block again; the held nets stay special, and their shapes near the touched nets' guides are copied into special wires (``flow/eco1_hold.py``, 157,444 shapes of 9,341 nets)
   * - 6
     - signal 11 in ``io::Parser::updateNetRouting``
     - a special wire box with both sides odd or a side of zero gives the router a width of zero; boxes get even sides and their ends pulled in by half the width
   * - 7
     - ``DRT-0218 Guide is not connected to design`` for held nets
     - the held nets' guides are cleared, as in ``flow/eco.tcl``
   * - 8
     - 1 marker left, an M2 short between held ``_015356_`` and ``eco1_net_9``; a second ``detailed_route`` in the same session stopped with ``DRT-0053``
     - routing runs in rounds of one session each (up to 3), and a round releases the nets of the last round's markers
   * - 9
     - with M2 over every new cell counted as a conflict: 99 nets to route, 6 markers; the run then broke on a syntax error, because the script had been edited while it ran (OpenROAD reads a sourced script command by command)
     - M2 counts only over cells that have M2 (below)
   * - 10
     - 2 rounds: 1 marker, then 0; 59 nets rerouted; no pin over the slew or capacitance limit after extraction; sign-off FAIL on ``lvs``, 5 shorts, all on M2 at the two new flops (the run was stopped before ``routing`` gave its verdict; its reports held the same shorts and 4 corner-spacing markers beside rerouted nets)
     - ``SDFHx1`` has M2 in its pins and obstructions, and held M2 wires crossed the new flops. M2 wires and ``VIA23`` over a cell with M2 now count as conflicts (34 nets, 6 more)
   * - 11
     - with every held shape also grown by 10 nm against the corner-spacing markers: 419 markers left after 7 of 8 passes, stopped
     - the grown shapes crowd the pins around them; the growth was taken out again
   * - 12
     - 34 nets with M1 on a new cell or M2 on a new flop (21 of them not touched otherwise), 64 nets routed in round 1 with 1 marker left, 2 nets of that marker rerouted in round 2 with 0 markers; no pin over the slew or capacitance limit after extraction. Its whole sign-off run (``--record``) failed ``routing`` alone: 7 corner-spacing markers on M2, each between a rerouted net and a held one; ``lvs`` passed
     - the router keeps no corner spacing to the special wires of held nets, though the router's own checker (``drt::check_drc``) finds the 7 markers on the database afterwards. A check session now runs the checker on each routed round, and the next round releases the nets of each marker that a touched net is in
   * - 13
     - the checker in the routing session itself: the following ``detailed_route`` routed every net of the block again (29.7 GB at a fifth of its first pass), stopped
     - the router keeps the design that the checker read, with every net ordinary; the checker runs in a session of its own
   * - 14
     - the final stage at ``2f83687``: round 1 routed 64 nets with 1 router marker; round 2's check found 7 markers on touched nets and released 7 held nets, and its routing left none; round 3's check found 2 and released 1 more; round 4's check found none. 72 nets rerouted by the stage in all, no pin over the slew or capacitance limit, setup +6.1 ps and hold +11.2 ps in the stage's own timing
     - the database that is signed off below

The routing fix
---------------

The issue's crash (signal 11 in ``setAccessPoint`` during the router's write-back) came from the held nets' preferred access points, which the router frees; ``flow/eco1.tcl`` clears them and keeps a copy of each held wire, as ``runs/19_eco_route_crash.rst`` found. Holding nets as special was not enough on this block, because the router ignores a special net's ordinary wires: the held shapes near the touched nets are now special wires for the routing session, and are deleted again afterwards, when each held net gets its wire copy back. Nets whose first metal lies on a new cell, or whose M2 lies on a new flop, are rerouted with the touched ones (``flow/eco1_conflicts.py``). Routing runs in rounds of one session each, and from the second round on a check session first runs the router's checker (``drt::check_drc``) over the last round's windows; the nets of each marker that a touched net is in, and of the router's own last markers, are released and routed again, up to five rounds. The stage stops with FLW-0010 if a round is left unchecked or a marker remains.

Figures
-------

``signoff run signoff/txe_eco1.toml --release`` on the final database (``runs/eco1_signoff_report.txt``):

.. code-block:: text

   SIGNOFF PASS txe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` passes with the 14 excepted cells, the only start cells removed; no start cell moved. Its figures: 25 cells added (the 14 of the edit and 11 slew buffers on the two rewired high-fanout nets), 14 removed, 1 resized (``_101150_``, ``INVx1`` to ``INVx2``, the inverter that the rewire gave 35 loads), 0 moved, 83 nets rerouted. The goals hold: setup +6.064 ps against at least +6.0, hold +11.22 ps against at least +11.2, 25 cells added against at most 56, 83 nets against at most 200. The ``txe_eco1`` rows of ``runs/signoff.csv`` come from the whole ``--record`` run of ECO run 12 (which failed ``routing`` alone), and this run's ``record`` check finds its figures within 2% of them. ECO 1's own checks on this database all pass (``runs/eco1_own_checks.txt``): no SLVT cell in the database or the GDS, 16 of 16 chains shift (chain 15 now 90 flops), no unknown control output after reset, and every interface meets its port budget at SS, TT and FF. ``runs/txe_eco1_layout.png`` is the routed ECO database.

Before and after
----------------

Sign-off figures of release 1.0.1 (the whole sign-off run of run 18's build A) and of release 1.1 (the release run above). Every sign-off check passes in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - setup at SS, func (ps)
     - +6.043
     - +6.064
   * - setup at TT, func (ps)
     - +184.285
     - +184.285
   * - setup at FF, func (ps)
     - +255.092
     - +255.339
   * - setup at SS, shift (ps)
     - +632.770
     - +632.728
   * - hold at SS (ps)
     - +32.952
     - +32.953
   * - hold at TT (ps)
     - +23.920
     - +23.921
   * - hold at FF, func (ps)
     - +11.220
     - +11.220
   * - hold at FF, shift (ps)
     - +11.220
     - +11.220
   * - port registers from the mean (ps)
     - 40.8
     - 40.8
   * - clock-pin slew at TT (ps)
     - 46.1
     - 46.1
   * - clock skew (ps)
     - 101.6
     - 101.6
   * - static drop (%)
     - 1.7
     - 1.7
   * - power (mW)
     - 125.8
     - 125.8
   * - placed cells
     - 90,926
     - 90,937
   * - cell area (um2)
     - 12846.1
     - 12847.8
   * - utilization (%)
     - 59.0
     - 59.0
   * - synthesized cells
     - 74,496
     - 73,968
   * - signal wire length (um)
     - 908165.5
     - 908326.8
   * - vias
     - 1,008,735
     - 1,009,067
   * - router violations
     - 0
     - 0
   * - timed endpoints
     - 56,862
     - 56,870
   * - mutants caught (%)
     - 96.7
     - 96.7
   * - control mutants caught (%)
     - 100.0
     - 100.0
   * - cells added
     - 
     - 25
   * - cells removed
     - 
     - 14
   * - cells resized
     - 
     - 1
   * - cells moved
     - 
     - 0
   * - nets rerouted
     - 
     - 83

The untouched worst paths move by hundredths of a picosecond through the coupling of the rerouted wires, and the port slacks at SS by up to 0.3 ps, except the APB inputs, whose setup slack rises from +5,353.8 to +5,468.9 ps because the fix replaced their cones.
