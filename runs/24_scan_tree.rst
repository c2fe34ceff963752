Runs 24 and 25: the scan enable tree, the SRAM hold margin and a lost descriptor SRAM
=====================================================================================

Both runs were ``make signoff`` from a fresh clone with an empty build folder, and both were stopped early on purpose once they had shown what they were started to show.

Run 24: scan enable tree and a 34 ps hold margin
------------------------------------------------

Commit ``aa7b6f2`` holds run 23's RTL with two flow changes. ``flow/scan_enable_tree.tcl`` replaces the placer's buffering of ``scan_en``, and ``flow/txe.sdc`` bounds ``scan_en`` at 2 ns in place of dropping its setup check. Global-route repair took hold to 34 ps in place of 22 ps, to cover the 24 ps that routing took from ``u_qpc_mem0``'s write data in run 23.

The placer had buffered ``scan_en`` along one Steiner tree through its loads. On run 23's placed database that net was 334 buffers deep enough for 40 stages, with loads at every depth from 1 to 40:

.. code-block:: text

   3_1_place_gp.odb buffers 335 max depth 40 leaves by depth [(1, 46), (2, 79), (3, 226), ... (39, 42), (40, 70)]

The tree script, tried first on that database, removed the placer's buffers and built 512 leaf buffers (``BUFx4f``, at most 32 loads each), 32 and then 2 upper ones (``BUFx12f``). Before any repair, the worst path from the port took 651 ps at SS (1181.4 ps arrival with the 530 ps input delay), four stages, against the flow's bound of 2 ns:

.. code-block:: text

   530.0  530.0 ^ input external delay
    50.6  588.7 ^ input585/Y (BUFx8_ASAP7_75t_R)
   246.9  835.7 ^ scan_enable_3_545/Y (BUFx12f_ASAP7_75t_R)
   177.4 1013.1 ^ scan_enable_2_535/Y (BUFx12f_ASAP7_75t_R)
   139.4 1152.5 ^ scan_enable_1_356/Y (BUFx4f_ASAP7_75t_R)
   28.9 1181.4 ^ u_sched.g_slot_message[2].gather_count[2]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
          691.6   slack (MET)

In run 24 itself the floorplan check passed on the global placement (11 of 11), ``signoff run --early`` passed, and the tree stage ended at +26.9 ps of setup and +8.9 ps of hold, as in run 23. Global-route repair then faced 12,420 endpoints under the 34 ps hold margin, and its first hold round was still running after 20 minutes, against 11.6 minutes for the whole stage in run 23. The run was stopped there. On its global route, 5,369 endpoints lie under 22 ps of hold and 12,415 under 34 ps, so the wider margin would have delayed more than twice as many paths.

Only the SRAM inputs had lost that much hold, so global-route repair now keeps its 22 ps margin and gives the 26 SRAM clock pins a hold uncertainty of 26 ps in place of the clock's 10 ps while it repairs (commit ``2cc2f95``). On run 24's global route that puts 5,810 endpoints under the margin, 441 more than before, and the SRAM inputs get 38 ps.

Run 25: one descriptor SRAM lost in synthesis
---------------------------------------------

Commit ``2cc2f95`` adds the scheduler, descriptor queue and fetch changes that cut a message's slot hold time from 19 to 14 cycles. The floorplan check failed on its global placement:

.. code-block:: text

   check_floorplan: FAIL macros: 17 macros
   check_floorplan: FAIL macro orientation: 16 of 17 macros face their logic, not u_fetch.u_gather_mem0.u_macro

The fetch unit no longer reads the descriptor's gather fields, so the read data of ``u_vlq.u_desc_mem1``, which holds the descriptor's top three bits, is unread. Probing each step of ``flow/synth.tcl`` showed that ``opt_clean`` after ``peepopt`` removed the instance, although its module carries ``keep``. Without it the placer moved the fetch logic, and the logic of ``u_gather_mem0`` lay 4.6 um behind its back edge. The run was stopped in placement. Synthesis now sets ``keep`` on every SRAM instance as well (commit ``0c8ce29``), which holds both descriptor SRAMs through the whole script.

Run 26, started from that commit, has 18 macros, and the check passes on its global placement. The margin of each macro, the distance of the mean of its logic in front of its back edge, is 11.2 um for ``u_qpc_mem1``, 16.8 um for ``u_gather_mem0`` and more for the rest.
