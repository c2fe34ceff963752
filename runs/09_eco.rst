ECO on the routed database of run 9
===================================

The ECO stage (``make eco``, ``flow/eco.tcl``) was developed on the routed database of run 9, ``5_2_route.odb``, which still holds the routing faults listed in ``09_first_pass.rst``. Its own extraction of that database (``flow/eco_parasitics.tcl``) gave the same SPEF as the sign-off run, line for line, apart from the date. Before repair the stage therefore reads the sign-off figures: setup -62.0 ps at the slow corner and 340 pins over the slew limit. Hold reads -26.3 ps at the slow corner, where sign-off found -18.5 ps at SS with one corner loaded.

Repair
------

The repairs and the placement of the new cells worked on the first database. The figures after repair rest on extracted parasitics for the nets that the repairs left alone and on placement estimates for the nets that they changed.

.. code-block:: text

   eco: slack before slow setup   -62.0 ps, tns   -1123.4 ps, hold   -26.3 ps, tns     -26.3 ps
   eco: slack before fast setup   207.7 ps, tns       0.0 ps, hold   -16.0 ps, tns    -388.1 ps
   eco: electrical before slew 340, capacitance 0, fanout 0
   eco: nets split for slew 4
   eco: slack repair slow setup     5.1 ps, tns       0.0 ps, hold    23.5 ps, tns       0.0 ps
   eco: slack repair fast setup   226.3 ps, tns       0.0 ps, hold     5.0 ps, tns       0.0 ps
   eco: electrical repair slew 0, capacitance 0, fanout 0
   eco: cells added 582, resized 52, swapped to the other threshold voltage 76, removed 0
   eco: nets touched 1353, wires destroyed 771

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS before (ps)
     - Setup WNS after repair (ps)
     - Hold WNS before (ps)
     - Hold WNS after repair (ps)
     - After routing
   * - slow
     - -62.0 (TNS -1,123.4)
     - +5.1 (TNS 0)
     - -26.3
     - +23.5
     - not reached
   * - fast
     - +207.7
     - +226.3
     - -16.0 (TNS -388.1)
     - +5.0
     - not reached

Four faults of the first versions were fixed on the way:

- ``repair_timing`` stopped with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position`` when it removed a buffer, because global routing cannot merge the two nets' guides that it reloads from a routed database. Buffer removal is now skipped.
- One round of setup repair ended at -5.1 ps, and a round with 50 passes in place of 10 at -21.5 ps, on ``u_sched.g_slot_message[*].final_packet``, whose launch clock arrives 260 ps after the capture clock. Rounds of 10 passes are now repeated while the slack is negative, and the third ended at +5.1 ps.
- Seven pins on two nets stayed at 353 to 357 ps of slew after ``repair_design``, which found nothing to repair on its own estimate of their wires (40 fF extracted for about 120 um each). Such nets now get a buffer halfway to their late loads.
- One of the four nets split so is a constant, a ``TIELOx1`` with 64 SRAM write-data inputs and 354 fF. The buffer put on it moved the slew to its own input (589 ps), so the late loads of a constant net now get a tie cell of their own instead.

A variable of the slew split once overwrote the snapshot of the nets' pins, and every net (86,846) was then taken as touched. The stage now stops when more than a tenth of the nets are touched.

The 771 destroyed wires and the 582 new nets make 1,353 nets to route. About 200 more nets had no wires after run 9's routing, and the router would route those too.

The steps took these times in the fourth routing try below, on 4 threads and at most 4.4 GB:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - load the database and take out the fillers
     - 25
   * - read both corners' parasitics
     - 43
   * - note every master and every net's pins
     - 18
   * - ``repair_design``
     - 23
   * - ``repair_timing -setup``, three rounds
     - 45, 19, 17
   * - ``repair_timing -hold``
     - 18
   * - ``repair_design`` again
     - 17
   * - ``detailed_placement`` with the other cells locked
     - 15
   * - ``global_route -end_incremental``
     - 7
   * - fill
     - 1
   * - extraction in its own session (``eco_parasitics``)
     - 54

Detailed routing
----------------

Detailed routing did not finish within the 12 GB that this run was given, on 4 threads.

.. list-table::
   :header-rows: 1

   * - Try
     - Routing
     - Result
   * - 1
     - every untouched net as an ordinary net with its wires
     - ended from outside (exit -15) at 8.9 GB, about a minute into the first pass, after 7.9 minutes of pin access
   * - 2
     - the same
     - stopped by a memory watchdog at 13.0 GB, 3.8 minutes into the first pass, before 10% of its windows were done
   * - 3
     - every untouched net held as a special net
     - ``[ERROR DRT-0218] Guide is not connected to design for net _000000_``, a held net whose guide misses a pin, after 4.5 minutes
   * - 4
     - held nets without their guides
     - 10% of the first pass in 53 s at 11.5 GB, stopped by the memory watchdog at 14.0 GB

The router frees the data of its routing windows only at the end of a batch, and in the fourth try a batch held more than the 304 windows done at 10% (of 3,042 windows of 7 x 7 gcells of 0.57 um), at about 22 MB a window. If a batch is a quarter of the windows, as the router's source arranges them, the first pass needs about 21 GB however few nets it routes, and fewer threads do not change that. Holding the untouched nets made the first pass at least four times faster, so the stage keeps it. The route stage of run 9 peaked at 33.8 GB, so ``make signoff`` can run the stage on a machine that runs the route stage.

Not done
--------

Detailed routing, the extraction and timing after it, the final stage on ``5_3_eco.odb`` and a sign-off run were not run. Slack at the typical corner is not repaired by the stage and was not measured. The figures after repair are estimates for the changed nets.
