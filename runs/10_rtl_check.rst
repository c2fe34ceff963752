Run 10: the rtl check against the synthesis
============================================

In run 9 the sign-off ``rtl`` check found the final netlist different from the RTL, while ``equiv`` found it equal to ``build/txe/1_synth.v``. The difference therefore comes from synthesis. Run 10 synthesizes the frozen RTL again, writes a database from the synthesized netlist alone, and runs ``signoff run --only rtl`` on it, once for each change to ``flow/synth.tcl``. The synthesis of the unchanged script is the same file, byte for byte, as the one that run 9 used.

.. code-block:: text

   fail outputs: 47 of 707 outputs differ from the RTL: tx_byte_valid[1], tx_byte_valid[3], tx_byte_valid[4], tx_byte_valid[5], tx_byte_valid[7] and 42 more
   fail registers: 3048 of 12586 registers' next states differ from the RTL: enqueue_descriptor[40], enqueue_descriptor[41], enqueue_valid, grant_valid, grant_vl[0] and 3043 more
   fail macros: 51 of 2428 macro inputs differ from the RTL: u_vlq.u_desc_mem0.u_macro/wd_in[39], ...
   note: 805 registers of the RTL have no partner: u_arb.available[4][10], u_arb.available[4][9], ...

The bench passes on the synthesized netlist from random starts (``gatesim`` in run 9), so the function after reset was never in question. Each of the three causes below is a register whose value or name in the netlist has no counterpart in the RTL. Every register that reads such a register then differs too.

Widened register arrays
-----------------------

The first register that differs, ``enqueue_descriptor[40]`` (bit 0 of the slot field), and the SRAM input ``wd_in[39]`` follow from two register arrays that ``opt_mem_widen`` packed into wider rows:

.. code-block:: text

   Widening base width of memory u_vlq.count in module txe by factor 4.
   Widening base width of memory u_arb.available in module txe by factor 4.

The eight 12-bit words of ``u_arb.available`` became two rows of 48 bits, so the flops of word 4 are named ``u_arb.available[1][0]`` to ``[1][11]``, which are the names of word 1 in the RTL. The check paired them by name. A simulation of ``txe_arb`` alone (Icarus, the RTL beside the flow's generic netlist, one credit update per VL) shows the swap:

.. list-table::
   :header-rows: 1

   * - RTL word
     - Value
     - Netlist flops of the same name
     - Netlist flops that hold it
   * - ``available[1]``
     - ``101``
     - ``available[1][11:0]`` = ``104``
     - ``available[0][23:12]``
   * - ``available[4]``
     - ``104``
     - none
     - ``available[1][11:0]``

Synthesis now maps the register arrays to flops with ``memory -nowiden`` before anything else, so each word keeps its own name. This alone clears the macro inputs and the ``enqueue_descriptor``, ``u_vlq`` and credit registers.

FSM recoding of a register without reset
----------------------------------------

``u_sched.head_target`` holds the index of the next free slot. It has no reset and is not a state machine, but the ``fsm`` pass of ``synth`` took it for one:

.. code-block:: text

   Found FSM state register txe.u_sched.head_target.
   Recoding FSM `$fsm$\u_sched.head_target$5969' from module `\txe' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.

The two RTL bits became four one-hot flops (``only in the final netlist: u_sched.head_target[2]``, ``[3]``). From an unknown start the four flops can hold a code, such as zero, that no RTL value has, and every slot register that compares the index then differs (``u_sched.slot_active``, ``u_sched.g_slot_message[0]`` and ``[2]``, ``slot_context``). Synthesis now runs the steps of ``synth`` without its FSM pass. With the FSM pass and the other two fixes, ``head_target`` still fails (1,344 registers).

Twin flops without reset
------------------------

``opt_merge`` joins flops that have the same inputs. For flops without reset this assumes that the twins start equal, while each RTL register starts from its own unknown value. The output bits that fail are exactly those whose driver was merged away:

.. code-block:: text

   Add txe/$auto$insbuf.cc:97:execute$256454: \tx_byte_valid [2] -> \tx_byte_valid [3]
   only in the RTL: u_crc.term_tail[0]

``u_crc.term_tail[0]`` and ``u_crc.term_rewind[0]`` both load ``aligned_tail[0]`` (the rewind count is its negative) on the same gated clock, and the netlist keeps only ``term_rewind[0]``. ``state_tail`` and every byte valid read it. The same happens to 28 of the 32 ``u_regs.write_mask`` flops (eight copies of each strobe, read by ``u_regs.state``, ``high_limit`` and the SGID), to the byte-valid bits of the ``u_tx_slice`` skid entry, and to eight ``u_align.residue`` flops. The opt passes now run with ``-keepdc``, which keeps apart flops with an unknown start value. A plain ``opt_dff`` still removes flops whose input is constant, such as the skid entry of ``u_dma_rsp_slice``, whose output is always ready, because keeping them costs 513 flops and the check accepts their removal.

A small case of twin flops without reset (two flops on one input, and a replicated write mask with its own load and a command decode that reads it) passes the check with the old script, and ``txe_crc`` and ``txe_regs`` on their own pass it with the merges left in. The check fails on these merges only in the whole design, so there is no small case to show a fault of the check.

Results
-------

Each row adds one change to the one above, and the last two rows leave one change out of the final script. The figures are those of ``signoff run --only rtl`` on the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Outputs differ
     - Registers differ
     - Macro inputs differ
     - RTL registers without partner
     - Cells
     - Flops
   * - run 9, final netlist
     - 47 of 707
     - 2,783 of 12,612
     - 1
     - 775
     -
     -
   * - unchanged script
     - 47 of 707
     - 3,048 of 12,586
     - 51
     - 805
     - 73,463
     - 12,619
   * - arrays not widened
     - 47
     - 2,658 of 12,684
     - 0
     - 693
     - 72,745
     - 12,619
   * - and no FSM recoding
     - 47
     - 1,245 of 12,686
     - 0
     - 691
     - 73,003
     - 12,613
   * - and no merged twins (committed)
     - 0
     - 0 of 12,841
     - 0
     - 0
     - 74,514
     - 12,789
   * - committed, with FSM recoding
     - 0
     - 1,344 of 13,373
     - 0
     - 0
     -
     -
   * - committed, with widened arrays
     - 0
     - 871 of 13,288
     - 553
     - 50
     -
     -

With the committed script the check passes all seven items in 279 s. Three compare points (``u_align.step_beat_header[60]`` to ``[62]``) rest on 64 random runs of 20,000 cycles, with no difference. The fix costs 1,051 cells and 170 flops (0.6% of the synthesized area, 23,698 um2 with the macros).

Not checked
-----------

The flow was not run past synthesis, so the ``rtl`` and ``equiv`` checks on a final netlist, timing and the cell count after placement wait for the next whole run. On the committed netlist ``gatesim`` passes all 24 items (every bench run from three random starts and from all ones, 357 s on four cores) and ``size`` passes. ``structure`` fails only on the 16 ``scan_in`` and ``scan_out`` ports, which the synthesized netlist leaves unconnected until stitching.
