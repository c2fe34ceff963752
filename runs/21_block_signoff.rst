Run 21: one uninterrupted ``make signoff`` of release 1.0.1's block
===================================================================

Run 21 is ``make signoff`` from a fresh clone of commit ``2b3699e`` with an empty build folder. During its flow stages the machine also ran run 20's ECO stage runs, the CI dry run and ECO 1's views, each with a raised out-of-memory score so that the kernel would end them first; it ended one partial sign-off run of run 20 during this run's detailed routing, and nothing of this run. Its own sign-off run (09:53 to 10:13) had the machine to itself apart from a build comparison in its first minutes. Between ``6cc37ca`` (release 1.0.1) and ``2b3699e`` the block's flow scripts, settings, constraints, RTL and ``signoff/txe.toml`` are unchanged: the commits add ECO 1's files, the ``handoff-views`` target, which runs the same commands as ``make handoff`` did, and the ECO steps after the block's own checks in ``make signoff``.

Block part
----------

The run started at 07:45:52 and finished the block's own checks at 10:41 (2 h 55 min). Stage times: synthesis 1.1 min, global placement 8.6, the tree 8.8, global-route repair 10.4, detailed routing 83.8 (0 violations after the same passes as run 18: 38,280, 5,514, 4,066, ...), threshold-voltage ECO 1.6, final 4.3, hand-off views 19.0 min.

.. code-block:: text

   SIGNOFF PASS txe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_latency_cycles=10 bench_mtu_packet_cycles=66 synth_cells=74496 die_area_um2=48373
     core_area_um2=46376 cell_area_um2=12846 wire_length_um=9.0817e+05 power_mw=125.8 period_ns=1.176
     setup_slack_ns=0.006043 hold_slack_ns=0.01122 timed_endpoints=56862 exceptions=14 excepted_endpoints=560

The own checks all passed (``build/txe/reports/own/summary.txt``): ``slvt_count``, ``layout_place``, ``layout_cts``, ``layout_final``, ``xprop_reset``, ``scan_shift`` (16 of 16 chains) and ``port_slack``. Every sign-off figure equals run 18's. ``scripts/compare_builds.py`` finds this build's stage databases equal to run 18 build A's byte for byte at all 8 stages through detailed routing (``compare_builds: PASS, 8 of 8 stages equal``), so three clean builds of release 1.0.1's flow now agree.

ECO part
--------

The run's ECO 1 part was stopped at its synthesis step (10:41), because commit ``2b3699e`` holds an earlier ECO stage: the runs of ``runs/20_eco1.rst`` after it found that held M2 wires shorted the new flops and that the router keeps no corner spacing to held shapes. ``make signoff`` therefore ended with exit 2. The ECO's sign-off comes from run 20 instead, on a copy of run 18's build, whose stage databases equal this run's.
