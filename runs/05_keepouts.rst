Run 5: buffers over the macros after global placement
======================================================

With the supply check fixed, ``make ci-flow`` placed the design and then failed in ``scripts/check_floorplan.py``:

.. code-block:: text

   check_floorplan: FAIL keep-outs: 290 cells inside a macro or its halo
   check_floorplan: FAIL macro orientation: 17 of 18 macros face their logic, not u_sched.u_qpc_mem1.u_macro
   check_floorplan: 9 passed, 2 failed

Cause
-----

Of the 290 cells, 229 were buffers (``BUFx2``, ``BUFx3``, ``BUFx6f``) that the last timing-driven pass of global placement inserted, many of them 10 um deep inside a macro. The hard blockages over the halos keep the placed cells out, but the buffers of that last pass are never spread again.

The data and address logic of ``u_qpc_mem1`` lay under the macro, slightly east of its middle (246 um against 240 um). The check held that against the west pin edge, although cells under a macro suit either orientation.

Fix
---

The global placement stage ends with ``detailed_placement``, so ``3_1_place_gp.odb`` is legal, and the stage can also run ``check_power_grid``. The orientation check now fails a macro only when its logic lies behind its back edge. Run 6 passed all eleven checks of ``check_floorplan.py`` and ``signoff run --early`` (``constrained``, ``exceptions``, ``sdc``, ``placement``).
