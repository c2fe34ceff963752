Run 4: supply check before legalization
=======================================

The first ``make ci-flow`` with the supply check in the global placement stage placed the design and then stopped:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance place17419/VDD at location (3.604um, 56.867um).
   [WARNING PSM-0039] message limit (1000) reached. This message will no longer print.
   [ERROR PSM-0069] Check connectivity failed on VDD.
   Error: global_place.tcl, 32 PSM-0069

Cause
-----

``check_power_grid`` checks each cell's supply pins against the rails by geometry. After global placement the cells are not yet on rows, so almost none touches a rail. Every supply pin was connected to its net.

Fix
---

``check_supplies`` in ``flow/util.tcl`` takes an argument. After global placement it checks only that every supply pin is on a supply net. The floorplan stage, where no cell is placed yet, and the repair and detailed placement stages, where every cell is legal, also run ``check_power_grid`` on ``VDD`` and ``VSS``.
