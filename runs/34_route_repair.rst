Run 34: the header contexts through global-route repair
=======================================================

Run 34 is one ``make signoff`` from a fresh clone of commit ``88ae883``, on a copy of run 33's build folder. Synthesis, the floorplan, placement and scan stitching were up to date (``3_5_scan.odb`` with 95,502 instances), and the clock tree and every later stage ran again with the clock-pin check that lets a leaf take at most four moved pins (``runs/31_legalization.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 29 (release 1.2)
     - Run 34 (header contexts)
   * - placement repair, setup at SS
     - +10.5 ps
     - +11.6 ps, 27,322 um2 (59%)
   * - clock tree, setup and hold after repair
     - +8.5 ps, hold met
     - -32.0 ps (TNS -288.0 ps), +7.5 ps, 29,123 um2 (63%)
   * - global route, overflow and use
     - 0
     - 0, 31.8%
   * - global route before repair, setup and hold
     - -33.2 ps
     - -44.7 ps (TNS -743.1 ps), -7.8 ps
   * - global-route repair, hold buffers
     - 
     - 2,624 in the first round, 115 in the second
   * - global-route repair, setup and hold
     - -3.0 ps
     - -65.2 ps (TNS -201.6 ps), +18.2 ps, 29,705 um2 (64%)
   * - stage time of global-route repair
     - 18.9 min
     - 32.4 min

The clock-pin check passed, with the worst flop clock pin at 52.2 ps on the placement estimate. Global-route repair legalized both rounds with the padding in place, so the fallback of ``legalize`` was not needed in this run, and the incremental routes of both rounds finished.

Setup after the repair is led by three endpoints of the arbiter's grant register:

.. code-block:: text

   grant_vl[2]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R) 1657.6 1722.9  -65.2 (VIOLATED)
   grant_vl[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1676.2 1732.1  -55.9 (VIOLATED)
   grant_vl[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1690.4 1733.4  -43.1 (VIOLATED)
   payload_data[59]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1615.5 1630.0  -14.5 (VIOLATED)

The next endpoints are within 15 ps. Release 1.2's threshold-voltage ECO recovered 33.8 ps on run 29, so the grant paths are more than the ECO has shown it can recover.

A second trial from the same placement inputs, run 35, kept global placement to 60% density in the south-west corner of the core (x 2 to 24 um, y 2 to 44 um), where every global-route overflow of the repair trials lay. It gave -42.4 ps at the clock tree and -98.8 ps (TNS -5,498.5 ps) at global route, worse than run 34, and still needed the router's extra rounds to remove overflow, so it was stopped and not kept.

Detailed routing of run 34 started after the repair on 12 threads. Its first pass left 81,491 violations and its second 24,648, against 39,985 and 6,966 in run 29, at about 50 and 30 minutes a pass. The run had not ended when this record was written, so its result, the threshold-voltage ECO, sign-off and the own checks are not part of it.
