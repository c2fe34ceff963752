TXE design review
=================

The plan was reviewed against the requirements before design work started. The review worked concrete cases through the plan in three passes (ordinary operation, limits and errors, and budgets) and reported only faults that it could show with a failing case. The table keeps each finding, its severity, the fix that went into the plan, and the testbench run (``+test=NAME``) or ``make model`` run that covers it. Rows 12 and 13 are the two cases that the review left to the specification. Rows 14 to 20 come from a second review of the plan, made when the message completion port was added, and follow the same form. Rows 21 to 26 come from a review by reading of the requirements, the specification and the floorplan after RTL freeze. The RTL is frozen, so they are fixed in the documents alone. Rows 27 to 29 come from a review by reading of functional ECO 1 (``eco/txe_eco1.patch``, ``eco/README.rst``) against the requirements and *TXE interface*, section Behavior in reset, through each reset alone, both resets in each order and an access in the first cycle after each reset ends. It found no fault that the patch brings in. Rows 27 and 28 hold in the released RTL as well. Rows 30 to 34 are faults of release 1.1 against the requirements and *TXE interface*, each shown by a failing case, and mended in the RTL, the constraints or the documents of release 1.2, whose RTL includes ECO 1. Rows 35 and 36 were found in the builds of release 1.2, and row 37 in its RTL, by a failing case. Row 38 comes from a review by reading and simulation of the header contexts of row 37, which also found that the order model still described the release after the last header (section Model checking of the specification).

The budgets that were recomputed and held are the core of about 296 x 148 um at 53%, the macro width with 10 um pin channels, the pin counts per side, the CRC tree depth, the byte rotator in one cycle, and the staging FIFO against DMA latency. They are derived in *TXE design specification*, sections Floorplan and Sizes and margins.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A message waits for credit on VL1, its slot is reused by a message of another QP, and the old packet is then built with the new QP's LRH, GRH and BTH fields.
     - high
     - A slot is released only after the header of its message's last packet has been formed, in the cycle of the PSN write-back. Since row 37 the header fields live in a header context, which is freed only after that header, and the slot is released at its last read.
     - ``slots`` (a starved message keeps its slot while other messages reuse slots), model ``order_context_free_at_release`` and ``order_release_before_grant``
   * - 2
     - Packet 2 of a message with gather entries of 1,000, 5,000 and 2,192 bytes needs "entry 1, offset 3,096" in its descriptor, but the scheduler never reads gather lengths.
     - high
     - The descriptor carries the byte offset within the message, and the fetch unit keeps a gather cursor for each slot, advanced in PSN order.
     - ``fragments``
   * - 3
     - The host DMA returns each read from byte 0 of a new beat and ``dma_rsp`` has no byte count, so the aligner cannot tell the valid bytes of a partial beat. Each extra partial beat also costs an input cycle.
     - medium
     - The fetch unit passes every read length to the aligner through a FIFO, and the rate loss with fragmented gather lists is stated in the interface.
     - ``fragments`` (cycle count against the stated rate)
   * - 4
     - One VL alone with 2-beat packets takes the next head's block count from the single-port descriptor SRAM, so grants come every 3 or 4 cycles instead of 2.
     - medium
     - The block count of every queued packet is held in flops from enqueue.
     - ``credits`` (two-beat packets of one VL at the full rate)
   * - 5
     - Small messages at one every two cycles keep the single-port QP context busy in every cycle. The scheduler has priority, so an APB access never completes. The gather list fails the same way.
     - medium
     - An APB access that has waited 8 core cycles takes the next SRAM cycle and the scheduler stalls for it.
     - ``apb`` (access time on each table under small-message traffic)
   * - 6
     - Latency was counted to the first byte and with one register too few, so the VCRC beat of a 4 KB packet with GRH left 13 to 14 cycles after the last payload beat.
     - high
     - Latency is measured to the beat that carries a payload beat's last byte, which for the last payload beat is the VCRC. Two stages were removed and the pipeline gives exactly 12 cycles. Merging the two CRC finish stages is to give one cycle of margin. The frozen pipeline gives 10 cycles (row 25).
     - ``workload`` (``FIGURE latency_cycles``, limit 12)
   * - 7
     - ``tx_ready`` drops for one cycle in mid-packet. With ready registered at the edge, the output register loads the next beat and the refused one is lost. ``dma_req`` fails the same way.
     - high
     - Every valid/ready port has a register slice with a skid entry.
     - ``tx_ready`` and ``dma_req_ready`` stalls in ``workload``, ``mixed``, ``fragments``, ``credits``, ``slots``, ``arbitration`` and ``apb``, with every byte checked
   * - 8
     - VL0 has no credit and eight messages on VL0 take all eight slots, so a following request for VL1 never gets a slot.
     - high
     - A data VL holds at most ``SLOT_CAP`` slots (reset value ``SLOTS``/2) and one slot is kept for VL15. The in-order port still holds requests behind one that waits at its cap, which the slot credits of row 16 keep from happening, and a stall counter for each VL counts a host that breaks that rule. The cap covers one VL without credit at its reset value, and the interface states the rule for more.
     - ``slots`` (VL0 starved up to its cap and beyond, data VLs fill all but the VL15 slot), model ``slots_no_cap``, ``slots_no_vl15_slot``, ``slots_two_starved``
   * - 9
     - ``rst_n`` alone clears FCTBS and FCCL while the link partner keeps its ABR, so the credit check either never passes again or overruns the partner's buffer.
     - high
     - ``rst_active`` marks a core reset as a link-level event, after which the link re-initializes flow control under the three rules of the interface.
     - ``reset_core``, ``reset_both``, model ``credit_no_link_reinit``, ``credit_stale_update``
   * - 10
     - ``rst_n`` alone while the host DMA holds 64 response beats. The stale beats are taken as the next packet's payload with valid CRCs, and a packet cut after ``tx_sop`` is never ended.
     - high
     - While ``rst_active`` is high the host DMA discards outstanding responses and the link layer drops a started packet.
     - ``reset_core`` (core reset during a DMA burst and in the middle of a packet)
   * - 11
     - QP 5 has packets waiting on VL2 without credit. Its address vector is rewritten to VL4, and its next message on VL4 leaves first, out of PSN order.
     - medium
     - The next message of a QP is segmented only when the previous message's slot has been released, so none of its packets still waits in a queue. Since row 18 the next message takes its own slot at once and waits there.
     - ``slots`` (a path change between two messages of one QP), model ``order_next_message_early``
   * - 12
     - An APB access starts in the first ``pclk`` cycle after ``presetn`` rises.
     - medium
     - The slave holds ``pready`` low in reset and serves a transfer from its access phase, so the access completes normally.
     - ``reset_apb``, ``reset_both``
   * - 13
     - A message is longer than the sum of its gather entries.
     - medium
     - The bytes past the last entry are sent as zeros and ``ERRORS`` counts the message once with code 5. No port is held.
     - ``mixed`` (short and whole gather lists in several slots, with zero packets past the entries)
   * - 14
     - ``dma_req_ready`` is held low while the last packet of a message is cut. Its header is formed and the slot is released, although the packet's last DMA read still waits in the request slice. The host can then take the message as finished and rewrite its gather entries or buffers before the engine has read them. The working copy of the cursor is not at fault, because a new message's cursor never reaches that copy.
     - high
     - The fetch unit carries the slot and a last-read flag through the DMA request slice and reports, with a registered pulse, the edge at which the port accepts the message's last read. The slot is released when both that report and the last header have been seen, in either order (since row 37, at that report alone, with the header fields kept in a header context). A message with no payload is released after its last header (since row 37, as its packet starts), and zeros that end a short message wait until the DMA port is empty.
     - ``gather_release`` (``dma_req_ready`` held low across the last header, gather entries rewritten right after the completion)
   * - 15
     - The host has no way to tell when a message is finished with, so it cannot know when a gather entry or a buffer may be reused, or when a slot is free again.
     - medium
     - Registered outputs ``wqe_done_valid``, ``wqe_done_qp`` and ``wqe_done_vl`` report every release, one per cycle at most, and a refused send reports none. The interface forbids a rewrite of a message's gather entries before its completion, and states that the engine reads none of them after it.
     - ``done`` (one completion per accepted send with its QP and VL, none for a refused send, outputs zero in reset)
   * - 16
     - VL0 has no flow-control credit and holds ``SLOT_CAP`` slots. The next send on VL0 waits at the in-order work-request port, and every send behind it, for VL1 or VL15, waits too until VL0 gets credit.
     - high
     - A host rule in the interface (section Slot credits): one credit for VL15 and ``SLOTS`` − 1 shared by the data VLs, at most ``SLOT_CAP`` messages outstanding on each data VL, a credit spent on each send and returned with each completion. A host that keeps it never presents a send that waits. The engine keeps its cap check and ``CAP_STALLS`` for a host that breaks it.
     - ``credits_slots`` (VL0 starved, the host model sends on VL1 and VL15 within its credits, ``wqe_ready`` never held by a send and ``CAP_STALLS`` zero)
   * - 17
     - A packet with a GRH crosses a router, which writes a new LRH (DLID, SLID, SL and VL). The ICRC covered the LRH with only LRH.VL set to ones, so the receiver finds an ICRC error on every routed packet.
     - high
     - With a GRH all eight LRH bytes are set to ones in the ICRC (InfiniBand Architecture Specification, Volume 1, section 7.8.1), in ``txe_crc`` and in the reference model. Packets without a GRH keep the LRH.VL mask. The typed model cases were regenerated.
     - ``icrc_grh`` (packets with and without GRH that differ only in LRH fields, checked against ICRCs typed from the model), model self-test ``grh icrc``
   * - 18
     - QP 5 has a message on VL2 without credit. Its next send waits at the in-order port until the first is released, and every send of another QP behind it waits too, although slots are free.
     - high
     - The send is accepted into a free slot. Its slot keeps a mask of the slots that hold earlier messages of its QP, cleared as they release, and is not segmented until the mask is zero. The last release hands over its PSN. Packet order and PSN continuity of one QP hold as before.
     - ``slots`` (a path change between two messages of one QP, with every PSN checked), ``credits_slots`` (a send of another QP passes a waiting second message of a starved QP)
   * - 19
     - ``rst_n`` falls for its minimum length while the host DMA still owes a 4 KB read with a latency of 200 cycles. The response arrives after ``rst_active`` has fallen and is taken, by order, as the payload of the first packet after the reset, with valid CRCs.
     - high
     - No reset length can cover the DMA latency. The interface requires the host DMA to discard the response to every read accepted before ``rst_active`` falls, however late, and never to present it after the reset. The engine keeps no tag to check it.
     - ``reset_late_dma`` (core reset with reads outstanding, the DMA model returning them after ``rst_active`` falls and discarding them, every later packet checked), ``reset_core``
   * - 20
     - ``tx_ready`` or ``dma_req_ready`` toggles in every cycle. If the ready only reached the output register a cycle later, a beat would be lost or sent twice.
     - high
     - None needed. In ``txe_slice`` the output register loads when ``~out_valid | out_ready``, so the port's ready controls the output register in the same cycle, and the registered input ready is covered by the skid entry.
     - ``ready_toggle`` (both readies toggled every cycle and at random, every byte and read checked), random stalls in the existing runs
   * - 21
     - The ``fc_*`` edge register is reset from the third reset synchronizer flop's input (``reset_early``) and the arbiter from its output. An update presented in the last cycle in which ``rst_active`` is high is therefore registered at the edge at which ``rst_active`` falls and loaded into FCCL one cycle later, while the interface said that every update presented during the reset is lost. A stale update in that cycle gives the engine credit for space that old packets have taken.
     - medium
     - The interface (section Behavior in reset) states that the update of the last cycle of ``rst_active`` is taken and every earlier one of the reset is ignored, and that the link layer presents no update from before its flow-control re-initialization in any cycle in which ``rst_active`` is high. The RTL is frozen and stays as it is.
     - ``reset_core`` (four core resets with a fresh update for one VL in exactly the last cycle of ``rst_active`` and for another VL in every cycle of the reset before it, ``CREDIT[v]`` read for both, a packet sent on the first VL with no later update, and none on the second until the link's next update), and the same updates with their ``CREDIT`` reads at every other core reset of ``reset_core``, ``reset_both`` and ``reset_late_dma``
   * - 22
     - A core reset alone falls after a message's ``wqe_done_valid`` but before its last packet's VCRC beat is accepted on ``tx``. The packets still in staging, the aligner, the CRC unit and the ``tx`` slice are lost, although the host has taken the message as finished, and the QP context already holds the PSN after them. A message in progress can also have a prefix on the wire while its context keeps the PSN of the QP's last release, so an RC responder sees a PSN gap that nothing repairs.
     - high
     - The interface (section Behavior in reset) states that a completion does not mean the packets have left. Before ``CONTROL.ENABLE`` is set again, software rewrites the next PSN of each RC QP from the responder's last acknowledged PSN and posts the unacknowledged messages again, or moves the QP to the error state.
     - ``reset_late_dma`` (an RC message completes with ``tx_ready`` low while the next message of its QP is in progress, and a core reset follows with none of its beats, its first packet, or every beat but the last packet's VCRC accepted on ``tx``. No beat leaves before ``CONTROL.ENABLE``, and the context holds the PSN of the completed message's release. The host model then rewrites the next PSN from its responder's last acknowledgement and posts both messages again, with every PSN checked by the responder for gaps, or in the last trial moves the QP to the error state, whose next send is refused)
   * - 23
     - QP 5 has a send posted for VL2 that the engine has not yet accepted when software rewrites its address vector to VL4. The engine reads the VL at acceptance, counts the slot against VL4 and reports ``wqe_done_vl`` 4, while the host spent a VL2 credit. The host's count for VL2 then stays one high and its count for VL4 one low, and the error grows with each such rewrite.
     - medium
     - A host rule in the interface (section Slot credits): change a QP's VL only while the QP has no posted send that has not completed, or charge such a send to both VLs until its completion. The ordering table points to the rule.
     - stated host rule; no bench case, because the testbench host follows the rule
   * - 24
     - Two sends are refused between two reads of ``ERROR_INFO``, one with code 2 for QP 3 and then one with code 4 for QP 9. ``ERROR_INFO`` holds only the last error, so software cannot tell which send the first refusal was, or which slot credit to return for it.
     - medium
     - The interface (section Slot credits) states that codes 2 to 4 come only from software's own settings (the context valid bit, a VL of 8 to 14, more than 16 gather entries), that software checks them before posting, and that a refusal is a driver fault recovered by a core reset.
     - stated software rule; ``done`` checks that a refused send gets no completion
   * - 25
     - The latency section of the specification derived exactly 12 cycles with two CRC finish stages that were to be merged before freeze. The frozen RTL rotates and merges in one aligner stage and finishes both CRCs in one stage, and the workload run measures ``latency_cycles`` 10, so the table and the derivation no longer described the engine.
     - low
     - The pipeline table and the derivation in the specification follow the frozen RTL's stages in ``txe_slice``, ``txe_stage``, ``txe_align`` and ``txe_crc``: 10 cycles with a GRH and 9 without. The sentence about merging is removed.
     - ``workload`` (``FIGURE latency_cycles`` 10, limit 12, and 9 cycles from the last payload beat to its own last byte)
   * - 26
     - The band derivation of the floorplan counted 27.8 tracks per um on M2, but the kit's M2 has 7 tracks in each 0.27 um row, one of them under the M2 follow-pin rail, which leaves 22.2 usable tracks per um. With 20.8 on M4 the two buses need 1,024 / (0.5 x 43.0) = 47.6 um of band, not 42 um, against the 52.3 um that the floorplan leaves. The pin channels were given as 12 x 10 x 84 um for the eight large macros, and the regions table put the aligner in the east band.
     - low
     - The specification (section Floorplan) gives the usable M2 and M4 tracks, the band height of 47.6 um with about 100 free tracks left in the 52.3 um band, pin channels of 8 x 10 x 84 um, and the aligner in the band under and east of the staging SRAMs.
     - the derivation, with the track pitches of the kit's track script and technology LEF, and run 12 (the first routed run with this floorplan): global routing with 0 overflow without ``-allow_congestion``, and detailed routing with 0 violations (``runs/12_closure.rst``)
   * - 27
     - A read of ``IDENTIFICATION`` is in progress and ``presetn`` falls just before a ``pclk`` edge. The acknowledge is seen at the next edge, and the slave raises ``pready`` with ``prdata`` non-zero, because ``preset`` reaches it only at the third edge after ``presetn`` falls. The interface said that the slave holds ``pready``, ``pslverr`` and ``prdata`` low while ``presetn`` is low.
     - medium
     - The interface (section Behavior in reset) states that the outputs are low from the fourth ``pclk`` edge after ``presetn`` falls, and that a transfer in progress can still complete or be abandoned before it. Gating the outputs with the raw ``presetn`` would break the synchronous-reset rule.
     - ``scripts/xprop_reset`` checks the outputs from the fourth edge of the reset on; no bench run drives an access into the first three cycles of an APB reset
   * - 28
     - A ``MEM_COMMAND`` write is in progress when ``rst_n`` falls. The core writes the SRAM entry and raises its acknowledgement one or two ``clk`` cycles before ``rst_active`` rises, the core reset clears it before the ``pclk`` synchronizer samples it, and the slave completes the access with ``pslverr``. The entry has been written, and SRAM contents survive a core reset.
     - medium
     - The interface (section Behavior in reset) states the exception and asks software to rewrite such an entry after the reset. Keeping the acknowledgement through the reset would need more RTL than the ECO carries.
     - stated rule; no bench run places a core reset within two ``clk`` cycles of a ``MEM_COMMAND`` write's SRAM access
   * - 29
     - ECO 1 adds two ``pclk`` flops and takes the reset off the two flops of ``u_core_reset_sync``. Resynthesized alone, the patched RTL would put the new flops on no scan chain that the released chain description lists, and nothing would bring them into the released layout.
     - medium
     - ``flow/eco1_netlist.py`` copies the changed cones into the release 1.0.1 database, adds both flops as scan flops and stitches them into chain 15, and ``signoff/txe_eco1.toml`` judges the result with its own ``[frozen]`` table.
     - run 20 (scan shift of all 16 chains, four-state reset, ``signoff run signoff/txe_eco1.toml --release``)
   * - 30
     - One 1,024-byte packet with GRH from sixteen 64-byte gather entries, with a host DMA that answers each read in the next cycle. The fetch unit handed the packet to the header builder only after it had cut the last of its 16 reads, one a cycle, so payload beat 0 waited 22 cycles for its last packet beat, against the limit of 12.
     - high
     - The fetch unit hands each packet to the header builder when the packet starts. The release still waits for the DMA port's acceptance of the last read (*TXE design specification*, section Scheduler and slots).
     - ``latency_gather`` (1 to 16 entries at DMA latencies 1 and 4, every payload beat within 12 cycles)
   * - 31
     - Two messages on VL 0 in different slots, a third on VL 3, and a full VL 0 queue. One round-robin pointer served every slot and moved with each pick of the VL 3 slot, so each freed VL 0 entry went to the same VL 0 slot and one message sent up to 6 packets in a row while the other waited.
     - medium
     - The segment picker keeps a turn for each VL queue besides the turn among the queues, so the slots of one VL take its free entries in turn.
     - ``vl_interleave`` (three trials on VL 0, 5 and 7, alternation checked from the second message's first packet)
   * - 32
     - 200 single-packet messages of 256 bytes over 16 QPs, with the host posting each send on the completion that returns its slot credit. The work-request head took one send every 4 cycles and a message held its slot for about 23 cycles, so with ``SLOTS`` at 4 the three data credits carried one message every 8 cycles and ``tx`` was busy 62% of the time. Zero-byte sends left one every 7.4 cycles.
     - high
     - The head decides a send in its first loaded cycle and reads the context of the send behind it ahead, and a release writes the PSN back in its own cycle. The descriptor SRAM reads a grant in its own cycle unless that cycle writes, the gather cursor opens when the message's first packet is queued, and the header builder takes each record as it arrives. A message holds its slot 14 cycles, or 11 without payload, so with ``SLOTS`` at 4 256-byte messages leave one every 5.00 cycles and zero-byte ones every 4.03. The zero-byte rate needs a hold time of 5 cycles, which this pipeline does not reach, so the defect is mended in part (*TXE design specification*, section Slot hold time).
     - ``short_messages`` in sign-off's ``credits_slots`` run; ``empty_messages`` failing, outside sign-off (``make empty-messages``)
   * - 33
     - The shift mode held ``scan_en`` high by case analysis and the functional mode held it low, so no sign-off mode timed ``scan_en`` against its 4 ns budget, and the flow dropped its setup check in every stage.
     - medium
     - The shift constraints leave ``scan_en`` free, so sign-off's shift mode times it to every scan enable and clock-gate test enable. The placer had buffered the net as a chain of 40 buffers (6.5 ns, 547 ps over the budget in run 23), so the flow now rebuilds it after global placement as a tree of clusters by location, four stages deep, and bounds it at 2 ns in every later stage. In run 26 the shift mode passes at SS with +597 ps.
     - sign-off ``slack`` in mode ``shift`` (``setup/shift/SS``)
   * - 34
     - The sign-off ``drc`` check runs the deck on a draw of 103 of the die's 512 windows of 10 um, and the documents gave its result as the die's.
     - low
     - The README and the release notes state beside the figure that the deck covered 103 of the 512 windows, about a fifth of the die.
     - sign-off ``drc`` with its default draw, and ``--seed`` 1, 2 and 3 on release 1.2's GDS (``runs/26_drc_draws.txt``)
   * - 35
     - With the gather cursor opened at the first enqueue, no unit reads the descriptor's queue pair and gather fields, and synthesis removed ``u_desc_mem1``, which holds their top three bits, despite the keep on the SRAM modules. The floorplan then had 17 macros and ``u_gather_mem0`` failed the orientation check (run 25).
     - medium
     - Synthesis sets ``keep`` on every SRAM instance, and the SRAM wrapper carries ``(* keep *)`` on its macro, so every synthesis of the RTL, sign-off's included, keeps the 18 macros. The macro stores bits that no unit reads.
     - ``scripts/check_floorplan.py`` (18 macros), sign-off ``rtl`` (macros)
   * - 36
     - The clock-tree stage hung the clock pin of ``gather_access_write_data[109]`` on a branch net of the register tree, 62 um from its ``BUFx12`` driver, and the pin reads 127.3 ps of slew at TT against 60 ps (run 26).
     - medium
     - The clock-tree stage checks every flop clock pin after its own moves. A pin on a net that drives tree buffers, more than 45 um from its driver or over 56 ps at the slow corner on placement parasitics moves to a leaf of its own clock group, or gets a ``BUFx4`` of its own, and the stage stops when a pin stays over. In run 29 this flop got a leaf buffer, and the worst clock pin reads 42.7 ps at TT.
     - sign-off ``clocks`` (``slew/func/TT``, ``slew/shift/TT``), run 29
   * - 37
     - The 200 single-packet messages of 256 bytes of row 32, with ``SLOTS`` at 4 and a host DMA that answers each read after 8, 30 or 60 cycles. The header builder reads a slot's header fields only when it loads the next header, after the aligner has taken the one before, which waits for that packet's first payload beat. Each release therefore waits for the payload of earlier messages, the hold time grows with the DMA latency (18.5, 35.0 and 57.5 cycles), and the rate falls to one message every 6.50, 12.00 and 19.50 cycles.
     - high
     - The header fields live in 16 header contexts that the slots share. A message's context is freed only after its last header, and its slot is released at the DMA port's acceptance of its last read (*TXE design specification*, section Header contexts). The hold stays at 14 cycles and the rate at 5.00 at every latency. A first mend, a queue of 16 records with a copy of the slot's fields, did not close in the fixed outline (``runs/27_record_queue.rst``, ``runs/28_record_enables.rst``).
     - ``latency_rate`` (DMA latency 8, 30 and 60), in sign-off
   * - 38
     - The change of row 37 as first written handed a slot a new context only after its release. With ``tx_ready`` low for 600 cycles and a host that keeps the slot-credit rule (``SLOTS`` 4, 256-byte messages, DMA latency 8), releases ran on until every context was owed by a released message, the free slots had none, and a send posted on a returned credit waited 514 cycles at the port.
     - medium
     - A slot holds a context at every time. At its release it keeps its own context when nothing is owed on it, and otherwise takes a free one at the same edge. With none free the release and its completion wait, so the completions stop while the header builder is held, not the sends.
     - ``credit_stall`` (worst wait of a send at the port 3 cycles), in sign-off

The model checking found three more rules of the same kind (the PSN write-back with the release, the link re-initialization rules, and ``SLOT_CAP`` against several VLs without credit). They are listed with their runs in *TXE design specification*, section Model checking.
