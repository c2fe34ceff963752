Run 16: a clean rebuild of release 1.0 that stopped in the ECO stage
====================================================================

Run 16 is ``make signoff`` at commit ``e46c44d`` (the design and flow of the release commit ``84e65d1``, with records added) in a fresh clone with an empty build folder, on a 15-core machine. It was not run on the machine of runs 13 to 15, and its build folder was not kept: the lines below are those that its console printed, and the ECO stage's error was reproduced afterwards on run 15's routed database.

.. code-block:: text

   stage cts: done in 7.7 min                      [INFO DPL-0020] Mirrored 29221 instances
   4_cts          worst slack max -13.7   worst slack min 7.2
   5_1 repaired   worst slack max 32.0    worst slack min 4.0
   stage detail_route: done in 90.4 min            [INFO DRT-0199]   Number of violations = 0.
   vt: before  setup    3.9 ps at slow, hold   -3.4 ps at fast, 0 slew pins over
   Error: eco_vt.tcl, 186 invalid command name "NULL"
   stage eco_vt: FAILED after 1.5 min (exit 1)
   make: *** [Makefile:134: eco_vt] Error 1

Two faults show here.

- The clock-tree stage mirrored 29,221 cells, against 29,220 in run 13 and 29,219 in run 15, from the same ``3_5_scan.odb``. Every later stage therefore differs between builds of one commit. The cause is in ``runs/17_repeatability.rst``.
- The routed block missed hold by 3.4 ps at FF, and the threshold-voltage ECO stage then stopped on a Tcl error. The stage looked up the instance of each failing hold path's endpoint through ``sta::sta_to_db_pin``, which gives ``NULL`` for a port, so a hold path that ends at an output port stopped it. It had the same fault for a path that starts at an input port or has no data-path cell.

Reproducing the stage's error
-----------------------------

A copy of the release's ``flow/eco_vt.tcl`` with one added line, ``set_output_delay -min -400 -clock clk [get_ports tx_sop]``, ran on run 15's ``5_2_route.odb`` and ``5_2_route.spef``. The planted hold miss at the output port ``tx_sop`` stopped it in the same way:

.. code-block:: text

   vt: before  setup  -99.2 ps at slow, hold  -93.0 ps at fast, 1 slew pins over
   Error: eco_vt.tcl, 162 invalid command name "NULL"

OpenROAD gives the line at which the failing top-level command ends. Line 186 of the release script ends its hold loop, and line 162 of the copy (161 of the release script) ends its setup loop, which met the port first because the planted delay, given without the SDC's reference pin, also moved ``tx_sop``'s setup check. Both loops looked up the endpoint the same way.

Fixes
-----

- ``optimize_mirroring`` is taken out of the placement and clock-tree stages (``runs/17_repeatability.rst``).
- The threshold-voltage ECO stage now finds an endpoint as a pin or a port, takes the launching and capturing instances from the path's start and end, so that a port has no clock branch, and finds a clock pin by its clock net, so that SRAM pins (``clk``, ``rclk``, ``wclk``) are handled too. It repairs setup to 5 ps and hold to 8 ps, and stops with ``[ERROR FLW-0008]`` when a path stays under 0.5 ps of setup or 6 ps of hold, after naming each such path, how many swaps were tried on it and why each was refused. Its swaps in the clock tree are limited to the two cells nearest a register, and a swap that takes a clock net's slew over 60 ps at the slow corner is refused.
- Hold is repaired to 18 ps at global route (5 ps before), from the loss between global route and the routed block measured on run 15 (``runs/18_release.rst``).
- ``make signoff`` now fails when the verdict is SIGNOFF FAIL or an own check fails, after it has built the views and run the own checks.

The stage's bad-input test (``make -f scripts/checks.mk selftest-eco-vt``, on a routed database) plants a 400 ps minimum delay to the output port ``tx_sop`` and another to ``u_hdr.bth[18]$_DFF_P_/D``, and expects the stage to name both and stop with ``FLW-0008``.
