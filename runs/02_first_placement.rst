Run 2: first placement
======================

The first run through detailed placement used the full RTL (89,800 synthesized cells, 14,602 scan flops). The floorplan came out at 319.68 x 159.84 um (52.3%). Repair closed setup at the slow corner on placement parasitics, but the global placement showed two faults of the set-up.

.. code-block:: text

   global place   worst slack max -112.4   tns max -24136.6
   resize         final | 8 | 100 | 0 | 0 | 0 | -0.0% | 9.861 | -55460.0 | 0.0 | 2 | gather_store_data\[27\]$_DFFE_PP_/D
   detail place   worst slack max 11.3     tns max 0.0
   Design area 27379 um^2 54% utilization.

Cause
-----

The worst paths after global placement ran from ``scan_en`` to the ``SE`` pins of 14,602 scan flops:

.. code-block:: text

    530.0  530.0 ^ input external delay
      4.2  534.2 ^ scan_en (in)
     45.2  579.4 ^ input585/Y (BUFx8_ASAP7_75t_R)
    ...
    110.9 1128.1 ^ u_vlq.vl15_entry[0][44]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)

Two things were wrong. The flow timed the live ``scan_en`` at the functional period, so the resizer built its tree for 560 ps although the shift mode gives it 6 ns. And ``scan_en`` carried a second input delay on ``pclk``, so its paths into the core registers fell under the ``pclk`` to ``clk`` crossing bound (``max_delay`` 1176 ps), which in shift mode would fail against a 4 ns input delay.

``scripts/check_floorplan.py`` on the global placement also failed: 266 cells lay in macro halos, in the 4 um gaps between stacked macros, because global placement does not read halos. A first version of the orientation check failed three gather-list macros, because it counted the clock net, which reaches every flop. It now counts only nets of ten pins or fewer, and every macro's data and address logic then lay to the west of its pin edge.

Fix
---

- The crossing bounds name the registers of each domain (``all_registers -clock``) instead of the clocks, and ``scan_en`` has one input delay, on ``clk``.
- The flow SDC drops the setup check from ``scan_en``, and its path into the ``pclk`` registers, which only the shift mode times.
- The floorplan puts a hard placement blockage over each macro and its halo.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Run 2
     - Run 3 (new constraints and halo blockages)
   * - Worst setup slack (ps)
     - -112.4
     - -104.3
   * - Total negative slack (ps)
     - -24136.6
     - -10445.6
