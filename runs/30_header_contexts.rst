Run 30: the header contexts to global-route repair
==================================================

Run 30 is ``make global_route`` from a fresh clone of commit ``d362ef9`` with an empty build folder. Its RTL keeps the header fields of each message in one of 16 header contexts that the slots share, and releases a slot at its last read (*TXE design specification*, section Header contexts). The run was made to judge the change at global route before a whole ``make signoff``, and it was stopped in the second round of global-route repair.

Area
----

The contexts hold 3,696 flops, written through 16 clock gates from the SRAM outputs, as the slots' fields were, and read through a 16-way select in the header builder. The slots lost 184 bits of fields each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26 (release 1.2's RTL)
     - Run 27 (record queue, clock gates)
     - Run 30 (header contexts)
   * - synthesized cells
     - 75,851
     - 88,025
     - 82,630
   * - utilization at the floorplan
     - 54.2%
     - 59.1%
     - 57.4%
   * - placement repair, setup at SS
     - +10.5 ps
     - +10.2 ps
     - +11.0 ps
   * - clock tree, hold endpoints before repair
     - 5,415
     - 8,966
     - 7,651
   * - clock tree, setup after repair
     - +8.5 ps
     - -206.8 ps
     - -53.0 ps
   * - global route, overflow and use
     - 0
     - 0, 36.3%
     - 0, 31.4%
   * - global route before repair, setup
     - -33.2 ps
     - -242.8 ps
     - -57.6 ps (TNS -8,754.6 ps)

The context flops load from the SRAM outputs, not from other flops, so the tree's branches under their gates did not bring the hold misses of run 27.

Paths
-----

After the tree the worst endpoints were the new one-hot context select of the fetch unit:

.. code-block:: text

   packet_select[11]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_R) 1536.4 1589.5  -53.0 (VIOLATED)
   packet_select[3]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_R) 1535.7 1588.0  -52.3 (VIOLATED)

The path starts at the aligner's ``beat_ready``, passes the header builder's ready into the record pop, and the select was decoded after the pop's multiplexer. Commit ``5988838`` decodes both candidate selects first and lets the pop choose between them. At global route the worst path was ``u_fetch.queue_record[1]`` to ``u_hdr.bth[17]`` through three ``HB4xp67`` hold cells (-57.6 ps), a path that also led run 29 (+5.1 ps after its threshold-voltage ECO).

Global-route repair
-------------------

The first round of repair and the second round's setup repair left -7.6 ps on three endpoints (``grant_vl``). The router's incremental pass after the second round's legalization then ran for more than an hour without output, where run 29's whole stage took 18.9 minutes, and the run was stopped.

Not run: detailed routing, sign-off and the own checks. The congestion map of the global route showed no overflow, with the south band the most used, as in run 29.
