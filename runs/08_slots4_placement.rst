Run 8: placement at SLOTS=4
===========================

The trial syntheses of runs 2 to 7 gave about 90,000 cells at 8 slots, nearly twice the plan's 48,000. A synthesis of the same RTL at 4 slots gave 73,225 cells, the nearest value in the allowed range of 4 to 16, so ``SLOTS`` was set to 4 and the whole flow was run again. The RTL is that of commit ``9ad82f3`` except that the tx slice did not yet clear its 66 framing bits in reset (``CLEARED``), and the flow scripts differ from that commit in comments only.

.. code-block:: text

   slvt_count: build/txe/1_synth.v: 73225 instances, 0 SLVT
   scan: swapped 12576 flops: {'SDFHx1_ASAP7_75t_R': 12576}
   floorplan: 73207 cells of 10550 um2, 18 macros of 14205 um2
   floorplan: core 306.72 x 153.36 um, 52.6% utilization
   [INFO GPL-0042] Number of overflowed tiles: 2612 (1.74%)
   global place   worst slack max -61.5   tns max -265.3
   detail place   worst slack max 30.4    tns max 0.0
   place: check_placement is clean
   Design area 25365 um^2 54% utilization.
   slvt_count: build/txe/3_place.odb: 85102 instances, 0 SLVT

The placed database holds 74,930 standard cells (10,863 um2), 10,154 taps and end caps, and the 18 macros. The worst paths now end at the arbiter's grant register and at the enables and addresses of the address-vector SRAMs (``runs/txe_place_paths.rst``), with 30 ps to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (SLOTS=8)
     - Run 8 (SLOTS=4)
   * - Synthesized cells
     - 90,121
     - 73,225
   * - Scan flops
     - 14,526
     - 12,576
   * - Core (um)
     - 319.68 x 159.84
     - 306.72 x 153.36
   * - Worst setup slack after global placement (ps)
     - -93.2
     - -61.5
   * - Worst setup slack after placement (ps)
     - +18.9
     - +30.4
   * - Placed standard cells
     - 90,795
     - 74,930

The placed cell count is still 56% over the plan. The excess is mostly flops with load enables (12,576 scan flops), which the plan's estimate of about 400 flops per slot did not foresee in the fetch unit's queues and the datapath's pipeline registers.

Not checked
-----------

As in run 7: ideal clocks, placement parasitics, hold not judged before the clock tree, typical-only SRAM views, and no global routing, scan stitching or IR analysis. The picture ``runs/txe_place.png`` is drawn by ``flow/picture.py`` from this run's ``3_place.odb``.
