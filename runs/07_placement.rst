Run 7: placement of the full design
===================================

Run 7 is the first run of the whole flow with every fix of runs 1 to 6. It synthesized the RTL of commit ``9f90eca`` with the working-tree changes to ``txe_fetch.sv`` and ``txe_slice.sv`` of that moment, passed ``make ci-flow``, and then ran ``make place``.

.. code-block:: text

   slvt_count: build/txe/1_synth.v: 90121 instances, 0 SLVT
   scan: swapped 14526 flops: {'SDFHx1_ASAP7_75t_R': 14526}
   scan: kept 6 synchronizer first stages: {'DFFHQNx1_ASAP7_75t_R': 6}
   floorplan: 90103 cells of 12624 um2, 18 macros of 14205 um2
   floorplan: core 319.68 x 159.84 um, 52.5% utilization
   [INFO GPL-1001] Global placement finished at iteration 1793
   [INFO GPL-0042] Number of overflowed tiles: 2161 (1.32%)
   check_floorplan: 11 passed, 0 failed
   SIGNOFF PARTIAL txe (not signed off): 5 passed
   final |  0 |  16 |  1 |  0 |  0 | +0.0% | 15.925 | -55460.0 | 0.0 | 0 | u_fetch.u_gather_mem3.u_macro/wd_in[87]
   place: check_placement is clean
   [INFO PSM-0040] All shapes on net VDD are connected.
   worst slack max 18.9
   tns max 0.0
   Design area 27401 um^2 54% utilization.
   slvt_count: build/txe/3_place.odb: 101435 instances, 0 SLVT

Of the 90,121 synthesized cells, 6,623 are synthesis buffers, which global placement removes, 2 are ties and 18 are macros. The placed design holds 90,795 standard cells, 10,622 taps and end caps, and the 18 macros. That is nearly twice the 48,000 cells of the plan, with 14,532 flops, about 12,500 of which take their enable through a mux (``AO21x1``), because the RTL has 15 clock gates.

The ten worst paths end at the write data of the gather-list SRAMs (``runs/txe_place_paths.rst``). They start at the fetch unit's gather cursors, which lie south-west of the gather lists, and reach the pins through four or five repair buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 7
   * - Synthesized cells
     - 89,800
     - 90,121
   * - Worst setup slack after global placement (ps)
     - -112.4
     - -93.2
   * - Total negative slack after global placement (ps)
     - -24,136.6
     - -1,771.8
   * - Worst setup slack after placement (ps)
     - +11.3
     - +18.9
   * - Cells in macro halos after global placement
     - 266
     - 0

Not checked
-----------

Timing here uses placement parasitics and ideal clocks. Hold (-0.2 ps at the fast corner) is not meaningful before the clock tree, and the SRAM figures rest on their typical-only views. The DRC count is that of ``check_placement``. The power grid's via spacing (V6, V8) against the kit's DRC deck, the IR drop, global routing and the scan chains are not checked yet. The picture ``runs/txe_place.png`` is drawn by ``flow/picture.py`` from ``3_place.odb``.
