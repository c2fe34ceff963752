Run 22: ``make signoff`` of release 1.1 from a clean checkout
==============================================================

Run 22 is one ``make signoff`` from a fresh clone at tag ``release-1.1`` (commit ``2f83687``, the ECO's commit), with an empty build folder, at the flow's pinned thread counts. It builds and signs off release 1.0.1's block, makes ECO 1 on that database and signs it off, with the hand-off views and the project's own checks of both. The machine ran nothing else of this project's flows during the run; the only other work was reading logs and taking checksums of finished files (once during the block's hand-off views, once during ECO 1's ``--record`` sign-off run); the GDS comparison below ran after the release run. ``make signoff`` started at 12:38:40 and ended at 16:24 with exit 0 (3 h 46 min). After it, ``signoff run signoff/txe_eco1.toml --release`` ran on the same build folder from a checkout of ``1596048``, which differs from the tag only in the README, documentation and run records (16:26 to 16:51).

Excerpts of the three sign-off runs' output are in ``runs/22_signoff_report.txt``.

Block (release 1.0.1)
---------------------

Stage times: synthesis 1.4 min, global placement 9.9, the tree 7.6, global-route repair 12.9, detailed routing 81.2 (0 violations, after the same passes as runs 18 and 21: 38,280, 5,514, 4,066, 170, 8, 1, 1, 0), threshold-voltage ECO 1.5, final 3.5, hand-off views 14.9 min.

.. code-block:: text

   SIGNOFF PASS txe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_latency_cycles=10 bench_mtu_packet_cycles=66 synth_cells=74496 die_area_um2=48373
     core_area_um2=46376 cell_area_um2=12846 wire_length_um=9.0817e+05 power_mw=125.8 period_ns=1.176
     setup_slack_ns=0.006043 hold_slack_ns=0.01122 timed_endpoints=56862 exceptions=14 excepted_endpoints=560

All 7 own checks pass (``slvt_count``, ``layout_place``, ``layout_cts``, ``layout_final``, ``xprop_reset``, ``scan_shift``, ``port_slack``). The ``--record`` run wrote the same ``txe`` rows as those committed in ``runs/signoff.csv``. The SHA-256 of every stage database from the floorplan to ``6_final.odb`` (2_floorplan, 3_1_place_gp, 3_place, 3_5_scan, 4_cts, 5_1_grt, 5_2_route, 5_4_vt, 6_final) equals that of run 18's build A, which run 20 started from, so this is the fourth clean build of the block flow that gives the same database. ``6_final.gds`` and ``6_final.spef`` differ from build A's only in their dates (see below).

ECO 1 (release 1.1)
-------------------

Stage times: resynthesis of the patched copy 1.1 min, netlist edit 1.0, the ECO stage 14.3 (four routing rounds), GDS 0.2, hand-off views 16.1 min. The ECO stage's rounds were the same as in run 20's final stage:

.. code-block:: text

   eco1: round 1: nets rerouted 64, left without wires 0
   eco1: round 1: router markers 1
   eco1: round 2: checker markers on touched nets 7 in 35620 0 172430 66980, nets to route again 11
   eco1: round 2: nets rerouted 71, left without wires 0
   eco1: round 3: checker markers on touched nets 2 in 117700 0 141080 11120, nets to route again 4
   eco1: round 3: nets rerouted 72, left without wires 0
   eco1: round 4: checker markers on touched nets 0 in 109720 0 135950 15680, nets to route again 0
   eco1: round 4: the last round's routing is clean
   eco1: slack after  slow setup     6.1 ps, hold    33.0 ps
   eco1: slack after  fast setup   273.2 ps, hold    11.2 ps
   eco1: pins over the slew or capacitance limit after extraction 0

``signoff run signoff/txe_eco1.toml --record`` inside ``make signoff``:

.. code-block:: text

   SIGNOFF PASS txe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote 15 ``txe_eco1`` rows to ``runs/signoff.csv``, equal to the committed ones. ECO 1's own checks pass: no SLVT cell in the database (261,979 instances) or the GDS, 16 of 16 chains shift (12,822 scan cells), no unknown control output after reset from either start state, and every interface meets its port budget at SS, TT and FF, with the same slack table as ``runs/eco1_own_checks.txt`` to 0.1 ps.

``signoff run signoff/txe_eco1.toml --release`` afterwards:

.. code-block:: text

   PASS  frozen       5 of 5 items passed (placement, pins, pin_order, outline: 0 changes; except: 14 listed)
   PASS  goals        7 of 7 items passed (setup 0.006064 ns, hold 0.01122 ns, 25 cells added, 83 nets rerouted)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS txe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` counts 25 cells added, 14 removed, 1 resized, 0 moved and 83 nets rerouted, as in run 20.

Repeatability against run 20
----------------------------

ECO 1's files of this run have the same SHA-256 as run 20's: the patched netlist ``1_synth.v``, ``2_netlist.odb``, ``netlist_changes.json``, ``scan_chains.json``, the touched-net list, ``4_route.odb``, ``6_final.odb`` and ``6_final.v``. Of the hand-off views (``handoff/manifest.txt``) every file but ``txe.gds`` and ``txe.spef`` has the same SHA-256 as the earlier run's, for the block (against run 18 build A's views) and for the ECO (against run 20's). The SPEFs differ only in their ``*DATE`` line (``cmp`` of the rest finds them equal). Each pair of GDS files differs in 1,056 bytes; a one-off comparison, not part of the repository, that reads every GDS record and leaves out the dates of the library and structure headers (BGNLIB, BGNSTR) finds the 15,001,581 records of the ECO's GDS, and the 14,997,273 of the block's, equal to the earlier run's. Release 1.1's figures in the README therefore stand for both runs.

What this run does not show
---------------------------

- It is one run. The ECO stage's repeatability rests on this run and run 20, both from the same start database at the same thread counts.
- The open items of the README and of ``doc/release.rst`` are unchanged by it.
