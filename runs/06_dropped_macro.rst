Run 6: synthesis dropped an SRAM
================================

Run 6 passed ``make ci-flow`` on the RTL of that moment (89,070 synthesized cells). The RTL then changed, and the next synthesis gave one macro less:

.. code-block:: text

   floorplan: 89631 cells of 12564 um2, 17 macros of 13844 um2
   floorplan: packet descriptors: 1 macros, east edge at 157.55 um

Cause
-----

``txe_vlq`` reads only ``sram_read_data[DESCRIPTOR_BITS-1:0]``, which lies in ``u_desc_mem0``, so the outputs of ``u_desc_mem1`` are unread. Yosys removes a black-box cell whose outputs are unread, and the floorplan then went ahead with 17 macros. The run was stopped during global placement.

Fix
---

Synthesis sets ``keep`` on the three SRAM modules, so every instantiated macro reaches the floorplan, which matches the floorplan table and the 18 macros that ``check_floorplan.py`` asks for. Whether the descriptor queue needs the second macro is a question for the RTL, since a macro with unread outputs serves no function.
