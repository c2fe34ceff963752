Runs 31 to 33: legalization and the clock-pin check with the header contexts
===========================================================================

Each of these runs is one ``make signoff`` from a fresh clone with an empty build folder.

Run 31, legalization in global-route repair
-------------------------------------------

Run 31 (commit ``5988838``, run 30's RTL with the select decoded ahead of the pop) reached the clock tree at -89.8 ps of setup with 29,067 um2 (63%), and global route at -144.0 ps. The first round of global-route repair then stopped:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 57 instances:
   [INFO DPL-0035]  input173
   [INFO DPL-0035]  u_arb.low_entry_weight\[119\]$_SDFFE_PP0P_
   [INFO DPL-0035]  hold25792
   [ERROR DPL-0036] Detailed placement failed.

Every cell that found no site lay in the south-west corner, within 7 um of the west edge and 18 um of the south edge: the input buffers of the payload port's lowest bits, hold buffers on their paths, and flops. On the clock tree's database the 10 um bins there held cells whose area, with the site of padding that every cell keeps on each side for the router's pin access, filled 86 to 94% of their free sites, and hold repair then added buffers on the payload inputs.

Commit ``6a249f4`` sends every legalization of the resize, clock-tree and global-route repair stages through ``legalize`` (``flow/util.tcl``). When ``detailed_placement`` fails with DPL-0036, the padding of every cell in a bin whose padded cells exceed its free sites is dropped and the cells are legalized again, then at 90% and 80%. Repeated on run 31's global-route database, the first round then read:

.. code-block:: text

   [WARNING FLW-0020] legalization failed with padding, dropped it on 11175 cells in bins over 100% and legalizing again
   max displacement            8.2 u

The incremental route that follows again ran for more than 14 minutes without output and was stopped. A variant that routes the whole block again after each round, in place of the incremental pass, took 20 minutes for that route and left pins without routes (EST-0026), so it was not kept.

Run 32
------

Run 32 (commit ``6a249f4``) was stopped during global placement, when a review of the header contexts found that a stall of ``tx_ready`` let the releases use up every free context (*TXE design specification*, section Header contexts, and design review row 38). Commit ``46a0610`` makes a slot take a free context at its release or wait, and adds the bench run ``credit_stall``.

Run 33, the clock-pin check
---------------------------

Run 33 (commit ``46a0610``) stopped in the clock-tree stage:

.. code-block:: text

   cts: 23 register clock pins flagged, 21 moved to leaf nets, 2 given leaf buffers
   cts: u_sched.g_slot_load\[0\].dest_qp\[19\]$_DFF_P_ still at 68.2 ps on clksplit_104_clknet_3_3_0_u_sched.g_slot_load\[0\].load_clk
   [ERROR FLW-0017] 20 register clock pins have an estimated slew above 56.0 ps

The flagged pins were the loads of one branch net under slot 0's load gate, and the leaf check moved all of them to the same leaf of that group, whose slew then rose over the stop. Commit ``88ae883`` lets a leaf take at most four moved pins, so the rest go to other leaves or get a ``BUFx4`` of their own.

Not run in these three runs: detailed routing, sign-off and the own checks.
