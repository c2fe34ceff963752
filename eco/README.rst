ECO 1: APB access across overlapping resets
===========================================

ECO 1 changes how the APB slave (``txe_apb``) judges an access that meets a core reset while both resets overlap. It made release 1.1 as an ECO on release 1.0.1's database. ``eco/txe_eco1.patch`` holds the RTL fix, the testbench changes and the changed bench entries, and make applies it to a copy of the sources. From release 1.2 on the patch is part of ``rtl/``, ``tb/`` and ``design.json``, and the Makefile no longer includes ``eco/eco1.mk``. The targets below run at commit ``2f83687`` (tag ``release-1.1``).

Building the patched sources
----------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco1-source``
     - copies ``rtl/``, ``tb/``, ``tests/cases``, ``tests/bench_run`` and ``design.json`` to ``build/eco1/src``, applies the patch there, and writes ``build/eco1/design.json``, which names the patched copies from the repository root
   * - ``make eco1-reset-overlap``
     - builds the patched bench and runs ``+test=reset_overlap`` on the patched RTL
   * - ``make eco1-reset-overlap-frozen``
     - runs the same bench on the released RTL, which shows the miss that the ECO removes

The copies are made again whenever the patch or a copied file changes in content. The copied ``tests/bench_run`` takes its own folder as the root, so it reads the patched ``design.json`` there. The sign-off configuration of the ECO names ``build/eco1/design.json``, so run ``make eco1-source`` before it.

The miss
--------

*TXE interface* (section Behavior in reset) says that an APB access whose setup phase starts while ``rst_active`` is high, and at least 3 ``pclk`` cycles after it rose, completes with ``pslverr`` and ``prdata`` zero and changes nothing. With both resets held and ``presetn`` released before ``rst_n``, the released block breaks this rule in two ways:

- A write that starts in the first ``pclk`` cycle after ``presetn`` rises completes with ``pslverr``, yet takes effect when ``rst_active`` falls 30 to 49 ns after its setup edge. This is the listed ``reset_overlap`` miss.
- The same access completes normally, as a write or a read, when ``rst_active`` falls between just before its setup edge and about 30 ns after it, although it started while the core was in reset. The setup phase begins as ``presetn`` rises, 4 ns before the setup edge.

Two trials of the sweep below on the released RTL (``eco/reset_overlap_unpatched.txt``):

.. code-block:: text

   first refused yet written: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 31.489 ns after presetn,
     rst_active fell 30.429 ns after the setup edge: refused, yet the register reads ad7c27d7, not its reset value 00000000
   first served in reset: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 0.913 ns after presetn,
     rst_active fell -0.147 ns after the setup edge: served, though it started 3 pclk cycles into the core reset

Cause
-----

The APB side learns of a core reset through ``u_core_reset_sync``, a two-flop synchronizer on ``pclk``, and that synchronizer was reset by ``preset``. For two ``pclk`` cycles after the APB reset ended it therefore reported the core out of reset, whatever the core did. The first access after ``presetn`` was judged in that time, so the slave raised a request to a core that was still in reset. Two cycles later the synchronizer showed the core reset, and the slave completed the access with ``pslverr`` and dropped the request. If the core left reset while the request was still high, its own synchronizer saw the request and the core carried out the write.

A synchronizer that keeps running is not enough by itself. The slave holds ``pready`` low until ``preset`` falls, three ``pclk`` edges after ``presetn`` rises, so it judges the first access two cycles later than an ordinary one. The synchronizer then shows the core reset as it was one cycle after the setup phase began, and an access that began while the core was in reset is served if the core leaves reset in those cycles.

Fix
---

``txe_apb`` changes in two places:

- ``u_core_reset_sync`` is no longer reset, so it follows the core reset through an APB reset.
- Two new flops, ``core_reset_delayed``, hold the synchronized core reset for two more cycles. The slave refuses an access, and completes it with ``pslverr``, while any of the three samples shows the core in reset.

The slave therefore judges the first access after ``presetn`` on the core reset as it was when the setup phase began. For an ordinary access the rise of a core reset is seen as before, and its end two cycles later, which the 3-cycle windows of *TXE interface* (section Behavior in reset) allow. An access that has been requested is still cut off by the undelayed synchronizer. The new flops sit behind the synchronizer in the ``pclk`` domain, so the crossing itself is unchanged.

The fix costs two flops and an OR gate, and the two synchronizer flops lose their reset. A generic Yosys synthesis of ``txe_apb`` alone gives 90 flops and 138 cells against 88 and 131 released. With the flow's script the whole patched design gives 73,968 cells, and the netlist edit on the released database adds 14 cells and removes 14, all in the APB slave (``runs/20_eco1.rst``).

Smaller fixes were tried against the same sweep, by hand on copies of the patched sources. Running the synchronizer through the APB reset removes every write that took effect after ``pslverr``, but leaves accesses served that started in reset. One delay flop leaves the trials in which ``rst_active`` falls within one ``clk`` period before the setup edge.

Testbench
---------

``reset_overlap`` now sweeps the release of ``rst_n`` against ``presetn`` with both resets held at the minimum lengths of *TXE interface* (section Minimum reset lengths), 69 ``clk`` cycles (81.1 ns) and 40 ns. The first access starts as ``presetn`` rises, and its setup edge is placed 0.147, 0.441, 0.735 or 1.029 ns after a ``clk`` edge by stretching one ``pclk`` low phase before the resets. Sign-off reads the ``pclk`` period of that run as 10.01 ns, inside its 1% tolerance. ``rst_n`` is released half a ``clk`` period after each of the 73 ``clk`` edges from 30 before to 42 after the setup edge, which spans the 3-cycle window of the core reset's end and every cycle in which the access or its request can meet it. Each release point gets a write and a read, to ``MEM_DATA[5]`` at the first and third phase and to ``VLARB_LOW[3]`` at the second and fourth, so the sweep has 584 trials.

Each trial reads the register back 3 ``pclk`` cycles after ``rst_active`` falls and checks the outcome. A refused access must return ``prdata`` zero and leave the register at its reset value. A served write must leave the written value, and a served read must return the reset value, although a different value is written before the resets. The 3-cycle rules of *TXE interface* are checked as well, and every access kind must see both outcomes. Four of the released run's trials in mid-traffic follow the sweep, in place of twelve, to keep the run short.

``gather_rewrite`` reaches the one branch that release 1.0 never reached, a gather write that meets a fetch read of the same entry in one cycle (``txe_fetch`` line 350). *TXE interface* (section Ordering and shared resources) lets a message send either the old or the new bytes of a gather entry that is rewritten between its send and its completion, and *TXE design specification* (section Memories) adds that a gather write that meets a fetch read of the same entry lands first, in port order. The test sends one 200-byte message at a time and offers a gather write of the same length to one of its entries 4 to 24 cycles after the send is taken. One sweep of 21 trials rewrites the message's only entry, which a cursor load reads, and another rewrites the second of two entries, which is read ahead while the first is cut. Each trial starts on an even cycle, because the descriptor queue reads only on alternate cycles, so the trials differ only in the rewrite.

The scoreboard follows a rewrite of an entry of an outstanding message. When the entry's first DMA read names the new address, it moves the entry's reads there and rebuilds the payload, ICRC and VCRC of the packets that carry them, and every packet is then checked byte for byte as usual. The switch is taken only at the entry's first read, so a message that mixes old and new bytes of one entry fails as an unexpected DMA read. Each sweep must send the new entry up to some delay and the old one after it. A rewrite that meets the read takes the SRAM first and delays the read by one cycle, which nothing else in these trials does, so a delayed read must return the new entry, and each sweep must have one. After each sweep the entry is read back through ``MEM_COMMAND``, and a further send must read the last rewrite. On the patched RTL the rewrite at 12 cycles meets the load and the one at 14 cycles meets the read-ahead, and both send the new entry. With the write's priority removed in a scratch copy of ``txe_fetch``, both sweeps fail.

``design.json`` adds ``reset_overlap`` to the entry ``+test=reset_apb,reset_both,reset_overlap`` and ``gather_rewrite`` to ``+test=gather_release,gather_rewrite``, so sign-off's bench, gate and mutant runs include both and the bench keeps twelve runs.

Results
-------

The runs were made in the work tree with the patch, while the tree moved from commit ``e46c44d`` to ``0a59866``. Both hold the same RTL, testbench, ``design.json`` and ``tests/bench_run``. The runs that include ``gather_rewrite`` were made later, on a clone of commit ``282b070`` with the current patch. The machine was shared with place-and-route runs, so the times vary by several seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``make -f eco/eco1.mk eco1-reset-overlap-frozen``
     - released
     - 276 of 584 trials failed, 64 of them refused yet written and 212 served though they started in reset, and 3 of the 4 trials in mid-traffic failed
   * - ``reset_overlap``, synchronizer only
     - released, ``u_core_reset_sync`` not reset
     - 76 of 584 trials failed, all served though they started in reset
   * - ``reset_overlap``, one delay flop
     - as ECO 1 with one flop
     - 8 of 584 trials failed, all served though they started in reset, one in each row of the sweep
   * - ``make -f eco/eco1.mk eco1-reset-overlap``
     - ECO 1
     - BENCH PASS, 0 of 584 trials failed, 2.9 s for the run
   * - ``gather_rewrite`` alone
     - ECO 1
     - BENCH PASS, 42 trials, the new entry sent for rewrites at 4 to 12 cycles (load) and 4 to 14 cycles (read-ahead), 0.1 s for the run
   * - the twelve bench runs of ``build/eco1/design.json``, one after another
     - ECO 1
     - all BENCH PASS, 27.9 to 29.6 s in four passes with ``gather_rewrite``, and 26.5 to 32.3 s in three passes without it at the same time (25.3 s earlier, when the twelve released runs took 24.1 s)
   * - ``signoff run --only design,bench,mutants,coverage -j 4`` on the function part of the ECO's configuration
     - ECO 1
     - SIGNOFF PARTIAL with design, bench, coverage and mutants passing, figures below

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - bench runs together (``rtl_simulation_s``)
     - 28.6 s (run 15)
     - 33.9 s (38.3, 28.6 and 30.9 s before ``gather_rewrite``)
   * - mutants caught, all
     - 29 of 30
     - 29 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 1,426 of 1,428 (99.86%)
     - 1,428 of 1,430 (99.86%), 1,426 (99.72%) before ``gather_rewrite``
   * - branches covered
     - 623 of 624 (99.84%)
     - 623 of 624 (99.84%), 622 (99.68%) before ``gather_rewrite``

Open items
----------

Line and branch coverage are at the percentages of release 1.0, but the branch that is missed differs. Release 1.0 missed only ``txe_fetch`` line 350, which ``gather_rewrite`` now reaches.

- Coverage misses ``txe_regs`` lines 209 and 210, an APB reset seen in the cycle after the core takes a request. ``reset_both`` reached them through the miss itself, with a request left raised while the core was in reset. With the ECO the slave raises no request while the core is in reset, and a request that is pending when a core reset starts is dropped within about three ``pclk`` cycles, well inside the minimum length of ``rst_n``. The request and ``preset`` change on ``pclk`` edges, so in simulation they reach the core in the same cycle or at least eight cycles apart, and the branch can no longer be reached. It stays for silicon, where the two synchronizers can resolve one cycle apart. A coverage exclusion is not used, because its text also matches the covered branch at line 223.
- The mutant draw differs from the release's only in ``txe_apb``, where two mutants of ``core_reset_delayed`` take the place of two others, and both are caught. The only survivor is the descriptor queue mutant that ``make formal`` proves equivalent. Mutant 21 (``txe_fetch`` line 527) is set aside as in the release, which needs the ``[[inserted]]`` table that holds ``scan_en`` low. Without that table it survived.

The specification's coverage section still describes the released bench.

Flow and sign-off
-----------------

``make eco1-signoff`` synthesizes the patched copy, edits the released final database (``flow/eco1_netlist.py``), places, repairs and routes the change (``flow/eco1.tcl``), and signs it off with ``signoff/txe_eco1.toml``, whose ``[frozen]`` table holds the released placement, pins, pin order and outline, and whose goals hold the ECO to release 1.0.1's margins and to a size derived from the fix. Run 20 (``runs/20_eco1.rst``) records the stage's runs, the routing problem and its fix, and the verdict.
