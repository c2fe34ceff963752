Run 1: reset inputs left unconstrained
======================================

The first global placement of the full RTL (89,800 synthesized cells) stopped before placing anything, at the flow's ``check_setup``:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_apb_reset.u_sync.first$_DFF_P_/D
     u_core_reset.u_sync.first$_DFF_P_/D
   [ERROR FLW-0004] check_setup found problems, see build/txe/reports/check_setup.txt

Cause
-----

``rst_n`` and ``presetn`` had a ``set_max_delay -ignore_clock_latency`` bound but no input delay. OpenSTA times no path from an input without an arrival, so the bound covered nothing and the two synchronizer first stages were left untimed.

Fix
---

Both SDCs give ``rst_n`` (on ``clk``) and ``presetn`` (on ``pclk``) an input delay of 0, so the 1176 ps bound applies from the port. Run 2 passed ``check_setup`` with no finding, and ``signoff run --early`` on its database passed ``constrained``, with the note "timed by set_max_delay alone, with no port budget: presetn, rst_n".
