Run 18: release 1.0.1, two clean builds of one commit
=====================================================

Run 18 is two builds of commit ``6cc37ca``, each in a fresh clone with an empty build folder on this machine, at the flow's fixed thread counts (8, and 12 for detailed routing). Build A is the release run: ``make global_route`` followed at once by ``make signoff`` in the same clone, which found every stage up to global-route repair done and went on from there, through detailed routing, the threshold-voltage ECO, the final stage, sign-off, the hand-off views and the own checks. Build B ran ``make global_route``, and later ``make route``, to compare the two builds stage by stage through detailed routing. Before run 18, build A's first version (commit ``70bce62``, one round of global-route repair at 18 ps of hold) was stopped in detailed routing, because its global route read -5.3 ps of setup and 8.2 ps of hold, and its own build B matched it bit for bit through global-route repair.

Stages
------

Each stage's worst slack, from its own report (``build/txe/reports``), on the parasitics that the stage uses: placement and the tree on placement estimates, global routing on its routes, the routed block and the final stage on extraction. The final stage's figures use the flow constraints, in which ``scan_en`` is left free.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ps)
     - Hold at fast (ps)
     - Notes
   * - placement (``3_place``)
     - +10.0
     - +1.6
     - hold is repaired from the tree on
   * - clock tree (``4_cts``)
     - -22.6
     - -18.9
     - one scan link (``u_fetch.work_exhausted`` to ``u_fetch.g_queue[4].entry[39]``) left at -18.9 ps, because its driver also fed the failing clock-gate enable ``u_fetch.u_ahead_first_gate``
   * - global route before repair
     - -62.9
     - -22.6
     - no overflow (0 / 0 / 0)
   * - global-route repair, two rounds (``5_1_grt``)
     - +21.1
     - +20.7
     - 5,335 hold endpoints under 22 ps in the first round, 101 setup endpoints under 40 ps in the second
   * - detailed route (``5_2_route``), extracted
     - +6.0
     - +11.2
     - 0 router violations after 8 passes (38,280, 5,514, 4,066, 170, 8, 1, 1, 0), 95.0 min, 14 slew pins over
   * - threshold-voltage ECO (``5_4_vt``)
     - +6.0
     - +11.2
     - 4 swaps, all ``BUFx2`` to LVT for slew; no setup or hold swap was needed
   * - final (``6_final``)
     - +6.0
     - +11.2
     - 27,350 um\ :sup:`2` of cells and macros, 59%

From global route to the routed block, setup fell by 15.1 ps and hold by 9.5 ps at the worst endpoint, within the 40 ps and 22 ps margins of the repair. The ECO stage is now the small last touch that it should be: it had no path to mend, only slew.

Worst paths before and after
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15 (release 1.0), routed block
     - Run 18, routed block
   * - setup at slow
     - -1.3 ps, ``u_sched.access_done_vector`` to ``gather_access_write_data[96]``
     - +6.0 ps, to ``u_vlq.u_desc_mem0.u_macro/wd_in[6]``, then +7.5 ps to ``u_align.current_bytes[3]``
   * - hold at fast
     - -2.2 ps, ``u_crc.icrc_partial[9]`` to ``u_crc.term_data[218]/SI``
     - +11.2 ps, to ``u_sched.g_slot_message[3].gather_index[9]/SI``, then +12.8 ps to ``u_crc.state_data[499]/SI``
   * - hold at an input port
     - +4.4 ps after the ECO, ``dma_rsp_data[392]`` to ``payload_data[392]``, which no swap could help
     - above +11.2 ps

Repeatability
-------------

Build B's stage databases equal build A's at every stage through detailed routing, the routed database included, byte for byte. The stages after routing (the threshold-voltage ECO and the final stage) were not run in build B. Runs at a fixed thread count now repeat exactly, so the spread between builds that the setup margin must cover is zero, and the threshold-voltage stage keeps only a 0.5 ps setup floor for the difference between its extraction and sign-off's, which was under 0.1 ps in runs 14, 15 and 18.

``scripts/compare_builds.py`` compared the two builds' stage databases, by file and by a digest of every instance (name, master, place, orientation, status) and every net's pins and wires:

.. code-block:: text

   stage                file sha256        content             instances  routed nets  result
   2_floorplan.odb      748a6c071d1b4d9d   a07e6d4d25a59ddd        84757            0  
                        748a6c071d1b4d9d   a07e6d4d25a59ddd        84757            0  PASS
   3_1_place_gp.odb     133ef76f614d3478   190c1c995fcf3301        86479            0  
                        133ef76f614d3478   190c1c995fcf3301        86479            0  PASS
   3_place.odb          0f87a0c42dec863a   cb28adebe9d72f15        87361            0  
                        0f87a0c42dec863a   cb28adebe9d72f15        87361            0  PASS
   3_5_scan.odb         511f3bc8c1d36186   6e02e09bf976a7b6        87361            0  
                        511f3bc8c1d36186   6e02e09bf976a7b6        87361            0  PASS
   4_cts.odb            be4913fa8b43c924   8240b5fd2d527bb9        95917            0  
                        be4913fa8b43c924   8240b5fd2d527bb9        95917            0  PASS
   5_1_grt_route.odb    2af74a37f0f7b14e   8240b5fd2d527bb9        95917            0  
                        2af74a37f0f7b14e   8240b5fd2d527bb9        95917            0  PASS
   5_1_grt.odb          319536749e11117c   47095196a68f6b55       101187            0  
                        319536749e11117c   47095196a68f6b55       101187            0  PASS
   5_2_route.odb        8372feb1af449302   230ee73c3f16d214       261994        92150  
                        8372feb1af449302   230ee73c3f16d214       261994        92150  PASS
   compare_builds: PASS, 8 of 8 stages equal

Sign-off
--------

Build A's sign-off run inside ``make signoff`` gave SIGNOFF FAIL on the ``rtl`` check alone (``runs/signoff_report.txt``). The other 26 checks passed, among them ``equiv``, which proves the final netlist equal to the synthesized netlist at all 12,826 registers, 707 outputs and 2,428 macro inputs. That synthesized netlist is byte for byte release 1.0's (``1_synth.v``, MD5 ``802ed741...``), whose final netlist ``rtl`` proved equal to the RTL in run 15.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 2807 s
           fail registers: 704 of 12820 registers' next states differ from the RTL: cap_stall, gather_access_done, ...
           fail macros: 553 of 2428 macro inputs differ from the RTL: u_vlq.u_desc_mem0.u_macro/wd_in[39], ...
           note: 528 registers of the RTL have no partner: u_align.residue[510], ...
           note: 45 registers of the final netlist have no partner: _130241_, _130242_, ...
   SIGNOFF FAIL txe (not signed off): 26 passed; failed: rtl

The run shared the machine with build B's detailed routing (37 GB) and, to leave that route memory, ran on four cores, so the check took 2,807 s against 960 s in run 15. Its solver log shows a conflict limit of 100, and its register pairing left the 37 unnamed duplicate flops (``_130241_`` and on) and the bits of ``cap_stall`` unpaired. The same check, run alone on the same final database (``signoff run signoff/txe.toml --only rtl -j 4``), took 308 s at a conflict limit of 3,000 and passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 308 s
           note: not a full proof: 3 of 41614 compare points rest on 20000 random cycles (u_align.step_beat_header[60], ...)

The two runs read the same RTL and the same final netlist, so the check's verdict followed the load on the machine. Once build B had finished, a whole sign-off run of build A's folder was made on the unshared machine, from a second clone of the release commit (``signoff run signoff/txe.toml --record``, 20.6 minutes). It gave the release's verdict:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1096 s
   SIGNOFF PASS txe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of that run equals the first run's (``runs/signoff_report.txt`` and ``runs/signoff.csv`` come from it):

.. code-block:: text

   slack setup/func/SS 0.006043 ns, enqueue_descriptor[40]$_DFF_P_/QN to u_vlq.u_desc_mem0.u_macro/wd_in[6]
   slack hold/func/FF 0.01122 ns, u_sched.g_slot_message[1].last_payload[0]$_DFF_P_/QN to u_sched.g_slot_message[3].gather_index[9]$_DFF_P_/SI
   electrical slew/func/SS 0 pins over; worst place11845/A 0.3133 ns (at most 0.32)
   clocks slew/func/TT 46.12 ps (at most 60); 0 of 12826 pins over
   clocks port_skew/func/FF/clk 0.040798 ns (at most 0.0588); 0 of 1621 port registers over
   ir drop/VDD 1.6636 % (at most 2.5)
   power total 125.8 mW on the run test=workload, mode func, corner TT

The own checks all passed (``runs/own_checks.txt``): SLVT count, layout at placement, tree and final, four-state reset, scan shift of all 16 chains, and port slack at SS, TT and FF (``runs/18_port_slack_ss.txt``). ``make signoff`` then exited with status 2, as it now must on a failing verdict. The ``lock`` check was not applicable in build A's clone, which has no lock folder beside it, and passed in the second run.

Not run
-------

- An uninterrupted ``make signoff`` on an unshared machine, which would give the verdict in one run, was not made.
- ``signoff run --release`` was not run on ``txe``, because ``signoff/pending`` keeps the project's ``reset_overlap`` row, which the released RTL still misses and ECO 1 fixes.
- Build B's first detailed routing (03:10) was ended by the kernel's out-of-memory killer 16.5 minutes in, while build A's sign-off run shared the machine; it was started again in the same clone once the memory allowed it.
