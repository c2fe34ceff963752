TXE design specification
========================

The TXE is the send engine of one 400 Gb/s 4x NDR port of a host channel adapter. It takes work requests for 256 queue pairs (QPs) from the host, reads their payload over a DMA read port, and sends InfiniBand SEND packets of the RC and UC transports (FIRST, MIDDLE, LAST and ONLY) to the link layer at one 64-byte beat per cycle. The adapter carries two engines, one for each port. Each is one flat block, the level ``txe`` with the top module ``txe``, built in ASAP7 with RVT and LVT cells only. It runs at 850 MHz (1176 ps) and holds about 94,000 placed cells and 18 SRAM macros. The plan gave about 48,000 cells, and section Sizes and margins gives the measured count by unit.

Every packet carries LRH and BTH (20 bytes), or LRH, GRH and BTH (60 bytes), then the payload, a pad to a 4-byte boundary, the ICRC and the VCRC. No extended transport header is sent. The header formats are those of the InfiniBand Architecture Specification, Volume 1, sections 7.7 (LRH), 8.3 (GRH) and 9.2 (BTH), and the CRCs are those of sections 7.8.1 (ICRC) and 7.8.2 (VCRC). What you see at the ports and in the registers, with every value that a testbench checks, is given in *TXE interface*. This document explains how the engine produces it and derives the sizes, margins and floorplan.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Cells (estimate)
     - Job
   * - Scheduler
     - ``txe_sched``, ``txe_fetch``
     - 10,000
     - Takes work requests and gather writes, holds ``SLOTS`` active messages, segments them into MTU packets round-robin and writes one descriptor per packet to its VL queue. On a grant it advances the slot's gather cursor and issues the DMA reads.
   * - Header builder and aligner
     - ``txe_hdr``, ``txe_align``
     - 12,000
     - Forms LRH, GRH and BTH from the packet's header context and the descriptor, and packs the DMA fragments behind the 20- or 60-byte header with a 64-position byte rotator.
   * - CRC
     - ``txe_crc``
     - 11,000
     - Computes the ICRC over the invariant fields and then the VCRC over LRH through ICRC, handles the byte valids of the last beat, inserts both CRCs and sets ``tx_byte_valid``.
   * - Credit and VL arbiter
     - ``txe_arb``
     - 3,000
     - Holds FCTBS and FCCL of every data VL in flops, applies the high and low priority tables and the limit of high priority, sends VL15 first without a credit check, and grants one VL's head packet.
   * - SRAMs and port registers
     - ``txe_stage``, ``txe_vlq``, SRAM wrappers, ``txe_slice``
     - 6,000
     - Staging FIFO control, per-VL descriptor queues, port register slices and edge registers.
   * - APB and control
     - ``txe_apb``, ``txe_regs``, ``txe_sync``, ``txe_reset_sync``, ``txe_clock_gate``
     - 6,000
     - APB4 slave, the crossing to the core clock, registers and counters, indirect SRAM access, reset synchronizers and clock gates.

A packet moves through the engine as follows.

1. A send at the head of the work-request port starts a message in the lowest free slot. The slot reads the QP context and the address vector once, loads the header fields (``slot_context_t``) into its header context, and keeps the first PSN. When an earlier message of the same QP still holds a slot, the new message waits in its own slot and takes its first PSN from the earlier message's release.
2. The scheduler serves the slots round-robin, and the slots of each VL in turn. For each packet it writes a descriptor (slot, PSN, first and last flags, payload length, byte offset within the message, pad count) into the queue of the message's VL, and writes the packet's block count into flops so that the arbiter sees the next head of a VL in the cycle after a grant.
3. The arbiter grants one VL whose head packet has credit, and the grant debits FCTBS. The granted descriptor is read once.
4. The fetch unit opens the slot's gather cursor when the message's first descriptor is queued, and reads the first gather entry then. On a grant it advances the cursor (entry and offset), reserves staging space and issues one DMA read for each piece of the packet that lies in one gather entry. This is correct because the packets of one slot are granted in PSN order from one VL queue. The length of every read is passed to the aligner through a small FIFO, so the aligner knows the valid bytes of each beat.
5. The header builder forms the header from the descriptor and the header context that the fetch unit recorded for the packet at its grant, and reports it with ``header_done``, which frees the context after the message's last packet. The fetch unit reports the message's last read once the DMA port has accepted it. The scheduler then writes the next PSN back to the QP context and releases the slot, and the release is reported to the host on ``wqe_done_valid`` with the message's QP and VL.
6. The payload passes through the staging FIFO, the aligner and the CRC unit to the east port.

Payload is fetched only after its packet is granted, so the staging FIFO holds only packets that already have credit. A VL without credit therefore never fills the staging FIFO and never blocks the other VLs. Staging space is reserved when a DMA read is issued, so ``dma_rsp_ready`` never drops for lack of space.

Transmit pipeline
-----------------

Every payload beat passes through the same stages, so the last beat of a packet waits for no CRC result and adds no gap before the next packet.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - payload beat accepted into the port register at the west edge (``dma_rsp`` slice)
   * - 1
     - staging write (center)
   * - 2
     - staging read of the same entry, with the aligner's step register (rotate amount and byte selects)
   * - 3
     - aligner rotate, taking the SRAM output directly, and merge with the header or the bytes held from the previous beat
   * - 4
     - CRC data terms, with the variant fields set to ones for the ICRC
   * - 5
     - ICRC and VCRC state. On the last beat the state is also stepped back over the first 0 to 3 of the zero words past its covered bytes
   * - 6
     - last beat: the rest of the step back (0, 4, 8 or 12 words), the VCRC continued over the ICRC, and both CRCs inserted. A beat that carries only CRC bytes takes them from hold registers
   * - 7
     - output register at the east edge (``tx`` slice), accepted by the link layer at edge 8

Latency
~~~~~~~

The latency of a payload beat runs from the edge at which it is accepted on ``dma_rsp`` to the edge at which the last packet beat that carries any of its bytes is accepted on ``tx``. For the last payload beat of a packet that is the beat that carries the VCRC. It is measured with no other traffic and ``tx_ready`` high, and the limit is 12 cycles.

A packet beat leaves the aligner at edge 3 of the payload beat whose read formed it and is accepted on ``tx`` five edges later. A packet beat that the aligner forms from held bytes alone, or from the CRCs alone, follows one cycle behind the beat before it.

The worst case is a 4 KB-MTU packet with GRH, whose 64 payload beats arrive in consecutive cycles as one DMA read. Payload beat k (0 to 63) holds packet bytes 60 + 64k to 123 + 64k, so its bytes leave in packet beats k and k + 1. Packet beat k + 1 is formed with the first bytes of payload beat k + 1, one cycle after packet beat k, so every payload beat but the last reaches its last packet beat at edge 9. The last payload beat leaves in beats 63 and 64. Beat 64 is formed from its held bytes alone and carries the ICRC (bytes 4156 to 4159) in its last word, so the VCRC (bytes 4160 and 4161) follows alone in beat 65, one cycle later again. Beat 65 is accepted at edge 10, which is the worst case. Without a GRH the ICRC and VCRC both fit into beat 64, which gives 9 cycles.

The pipeline therefore meets the limit with two cycles of margin. The workload run measures ``FIGURE latency_cycles 10``, and 9 cycles from the last payload beat to the packet beat with its own last byte. When the host DMA leaves a gap between two beats of a read, the held bytes of the earlier beat wait for the later one, and the latency grows as given in *TXE interface*, section Performance.

Packet time
~~~~~~~~~~~

A 4 KB-MTU packet with GRH is 60 + 4096 + 4 + 2 = 4162 bytes with no pad, which is 65 full beats and one beat of 2 bytes, or 66 beats and 66 blocks of credit. Packets leave back to back, so one leaves every 66 cycles. That carries 4096 × 8 bits in 66 × 1176 ps, or 422 Gb/s of payload, above the 400 Gb/s of the port. The core clock itself is the 4x NDR data rate over a 512-bit bus (781 MHz) with 9% headroom.

The arbiter starts at most one packet every two cycles (see the credit loop below). Packets of one beat therefore leave at half the beat rate, and packets of two beats or more at the full rate. Each extra partial beat of a gather entry costs one input cycle, so the full rate needs gather entries that are multiples of 64 bytes, except the last one of each packet.

Scheduler and slots
-------------------

A slot holds one message from its start to its release, with its message state and the fields of its PSN write-back. The header fields of the message are held in a header context, one of 16 that the slots share (section Header contexts). ``SLOTS`` may be set from 4 to 16. Single-packet messages of 256 bytes reach the full rate with any ``SLOTS`` at every DMA latency up to 60 cycles, and messages of one beat reach the full rate only with more slots (section Slot hold time). The plan gave 8. The first synthesis of the full RTL gave about 90,000 cells at 8 slots and 73,000 at 4, so ``SLOTS`` is set to 4, the value nearest the planned 48,000 placed cells. One slot now costs about 1,640 cells and 350 flops, and most of the block's size does not depend on ``SLOTS`` (section Sizes and margins).

The slot rules below keep every packet in PSN order on the wire and build every header from its own message's fields. The Murphi model of the pipeline (see Model checking) found each of them necessary.

- A slot is released only after the last DMA read of its message's last packet has been accepted at the DMA port (``dma_req_valid`` and ``dma_req_ready`` high at one edge). A message with no payload is released when its packet starts in the fetch unit. When the last packet ends in zeros past a short gather list, the zeros are issued only after every earlier read has left the DMA port, and the release follows them.
- The fetch unit records the header context of each packet's slot as its descriptor arrives from the VL queue, and hands the packet to the header builder from then on, before the packet starts and before any of its reads is cut from the gather cursor, because the descriptor and the header context hold every header field. The last read is cut after every other read of the message, so a release that waits for it never frees the slot while the engine still reads the message's gather list or host memory.
- A header context is freed only when the header of its message's last packet has been formed and no slot holds it. Freeing it at the release lets a new message load it while an old packet still waits for its header, and the old packet is then built with the new message's LRH, GRH and BTH fields. Releasing the slot before its last read has left the DMA port frees it while the message's last reads may still be waiting to be cut.
- The PSN write-back and the release happen in the same cycle. When the QP context SRAM is taken by an APB access that has waited 8 cycles, the release waits with the write-back. A release ahead of a delayed write-back lets the QP's next message read the old PSN, and a PSN is sent twice.
- The next message of a QP is segmented only when the previous message's slot has been released. None of the previous message's packets then waits in a VL queue, so a change of path or VL between the messages cannot reorder them. Waiting only until the previous message's last descriptor is queued is not enough.
- A send whose QP already holds a slot is accepted into a free slot at once, so it never holds the work-request port. At acceptance the slot records, as a mask, the slots that hold earlier messages of its QP, and each release clears its bit in every mask. The slot is not segmented while its mask is not zero. The release that clears the last bit loads the slot's PSN with the PSN that the release writes back, because the context read at acceptance holds an older PSN. A send is never accepted in the cycle of a release of its own QP, and a release between the context read and the acceptance makes the read stale, so it is read again.
- A data VL holds at most ``SLOT_CAP`` slots (reset value ``SLOTS``/2), and the data VLs together hold at most ``SLOTS`` − 1, so one slot is always left for VL15.

At its reset value the cap protects the other VLs against one VL without credit, but not against two. With ``SLOTS`` at 4 the cap is 2, and two VLs without credit hold 2 + 1 slots, all three data slots, after which only VL15 messages start.

The work-request port is one in-order stream, so a send that waits for its cap or for a free slot would hold the words behind it, and a VL without credit could then hold up every other VL. The host avoids this by counting slot credits (*TXE interface*, section Slot credits). It holds one credit for VL15 and ``SLOTS`` − 1 shared by the data VLs, keeps at most ``SLOT_CAP`` messages outstanding on each data VL, spends a credit on each send and gets one back with each ``wqe_done_valid``. Because the completion is reported only after the slot counts have been updated, a host that keeps the rule never presents a send that waits for a slot or the cap. The engine keeps its own cap and slot checks for a host that breaks the rule, and ``CAP_STALLS`` counts the cycles for each VL.

Work-request head
~~~~~~~~~~~~~~~~~

A send is decided from its QP context and address vector. Both are read in the cycle after the send reaches the output register of the work-request slice and are registered at the next edge, and the send is then accepted, refused or held, three cycles after the port took it. The cap of each data VL and the limit of ``SLOTS`` − 1 data slots are registered for every VL in each cycle and selected by the send's VL, with a send accepted at the last edge counted in.

While the head is decided, a send that waits in the slice's skid entry has its context read into a free slot other than the head's. It follows the head's stale rules: an APB write to its QP's entries, a write-back of its QP, or a slot freed while it has no target slot makes it read again. Back-to-back sends are therefore taken one every two cycles, and gather writes one every cycle. A send directly behind a gather write takes three cycles, because it reaches the output register without waiting in the skid entry.

Segmentation
~~~~~~~~~~~~

A slot is picked for segmentation in any cycle that does not itself write the descriptor queue, so the writes are at least two cycles apart. Each VL queue (VL 0 to 7 and VL15) keeps its own round-robin turn among its slots, which moves only when one of its slots is picked, and the queues share the writes by a turn among all slots. A message whose queue is full keeps its turn, so messages in different slots of one VL alternate once the queue has room. A message can be picked in the cycle of its acceptance when no other slot is eligible.

Header contexts
~~~~~~~~~~~~~~~

A header context holds the 231 bits of a message's header fields from its QP context and address vector (the LRH, GRH and BTH fields of *TXE interface*, section Packet format, apart from the PSN, the opcode and the lengths). There are 16, written through a clock gate each. A slot holds one context at every time, and the context read of a send loads the target slot's context with the slot, from the SRAM outputs. A message's context stays owed from its acceptance until the header of its last packet has been formed. At the release the slot keeps its context when nothing is owed on it, and otherwise takes the lowest free context at the same edge, leaving the old one to the message's remaining headers. A context is free when no slot holds it and nothing is owed on it. When none is free the release waits, so a completion never returns a slot that cannot take a send, and while ``tx_ready`` is low the completions stop rather than the sends (``credit_stall``). With ``SLOTS`` at 4, twelve released messages can wait for their headers. Single-packet messages of 256 bytes hold a context for about 5 cycles of the header builder each, so the twelve cover a host DMA latency of about 60 cycles at the full rate; ``latency_rate`` passes at 60, and the rate begins to fall above a latency of 64. The header builder selects the packet's context through a one-hot select that the fetch unit registers for its next record.

Release and write-back
~~~~~~~~~~~~~~~~~~~~~~

A release writes the next PSN back in the cycle after the DMA port takes the message's last read, or after its packet without payload starts, when a header context is at hand for the slot, with the whole of context word 0 taken from the slot's copy. The copy is current because an APB write to a context is refused while its QP holds a slot. When an APB access that has waited 8 cycles holds the port, the release waits with its write-back. A send is never accepted while a slot of its own QP releases.

Slot hold time
~~~~~~~~~~~~~~

With ``SLOTS`` at 4, a message with one packet of 5 beats and a DMA latency of 2 holds its slot for 14 cycles from the edge at which the port takes its send to its ``wqe_done_valid``. The cycles are listed below, counted from the first cycle after that edge. A message with no payload leaves out the gather read and the DMA request and is released when its packet starts, 11 cycles after its send.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0 to 2
     - head: context read, context registered, send accepted and picked for segmentation
   * - 3
     - descriptor written to the VL queue
   * - 4
     - registered push of the block count, and the gather cursor opened
   * - 5
     - arbitration, and the first gather entry picked for reading
   * - 6
     - grant, descriptor SRAM read, gather entry read
   * - 7
     - descriptor to the fetch unit and the header builder
   * - 8 to 10
     - packet start, read cut, read issued to the DMA request slice
   * - 11
     - the DMA port takes the last read
   * - 12
     - release and PSN write-back
   * - 13
     - ``wqe_done_valid``

With the host posting in the cycle after each completion, a credit comes round every 15 cycles for 256-byte messages and every 12 for zero-byte ones, so the three data credits give one message every 5.00 and 4.03 cycles, against 5 and 2 at the full rate. The release waits for the message's last read alone, and the header builder takes the fields of a released message from its header context, so the hold of a 256-byte message does not grow with the DMA latency. With ``SLOTS`` at 4 the 256-byte messages leave one every 5.00 cycles at DMA latencies of 8, 30 and 60 cycles, with 14 cycles from send to completion (``latency_rate``). The zero-byte rate would need a credit to come round in 6 cycles, which is out of reach of this pipeline, because the head, the queue push, the grant, the descriptor read, the packet start and the completion are each a registered stage. With ``SLOTS`` at 8 or 16 both reach the full rate (5.00 and 2.00 cycles in scratch builds of the RTL with 8 and 16 slots).

Credit loop
-----------

Flow control follows the InfiniBand Architecture Specification, Volume 1, section 7.9. Each data VL has a 12-bit FCTBS and a 12-bit FCCL in flops, counted in 64-byte blocks from LRH through VCRC. A packet may be sent when (FCCL − (FCTBS + blocks)) modulo 4096 is at most 2048. VL15 has no credit check.

The arbiter evaluates the heads in cycle t and registers the grant, which is high in cycle t + 1. FCTBS takes the debit at the end of cycle t + 1. The arbiter does not arbitrate in a cycle in which a grant is high, so the next arbitration is in cycle t + 2 and sees the debited FCTBS together with the next head's block count from flops. Grant to debit is therefore two cycles, and one VL alone can take a grant every two cycles.

A credit update is registered at the east edge and loaded into FCCL at the next edge, so an arbitration in the same cycle sees the old FCCL. That is safe because FCCL never moves backwards between resets, and a later credit only delays a packet by a cycle.

The modular check is exact because of two bounds. The partner advertises at most 2048 blocks beyond the blocks it has received (section 7.9), so the engine's FCCL − FCTBS lies between 0 and 2048. A packet is at most 66 blocks, so a packet that does not fit gives a difference of at least 4096 − 66, which the check refuses. A partner that advertises more than 2048 blocks would make the engine refuse packets that fit.

After a core reset FCTBS and FCCL are zero on every data VL, so nothing is sent on a data VL until its first credit update. The link layer re-initializes flow control while ``rst_active`` is high. The credit model showed what that re-initialization must guarantee.

- The partner must set its count of received blocks (ABR) to the engine's FCTBS of zero, in order behind every packet that is already on the wire.
- A credit update that the partner computed before that point must never be presented on ``fc_*`` while ``rst_active`` is high or after it falls, because it counts space that the old packets have since taken. The ``fc_*`` edge register is reset from the third synchronizer flop's input and the arbiter from its output, so an update in the last cycle of the reset is registered at the edge at which ``rst_active`` falls and loaded into FCCL one edge later.
- Every other update presented while ``rst_active`` is high is lost, so the link layer must repeat updates, as the periodic flow control packets of section 7.9 do.

VL arbitration
--------------

The arbiter follows section 7.6.9 of the InfiniBand Architecture Specification, Volume 1. A queued VL15 packet goes first. Otherwise the high priority table and then the low priority table are searched for a current entry whose VL has a head packet with credit, and the limit of high priority lets a waiting low priority packet through once the high priority packets granted since the last low priority one reach ``HIGH_LIMIT`` × 64 blocks. Each table has 16 entries of a VL and a weight in 64-byte units, and the exact rules are in *TXE interface*, section Arbitration.

A packet counts against its entry's weight with the same block count as its credit, so no extra arithmetic is needed. The arbiter's state is the current entry and remaining weight of each table and the high priority block count. Arbitration, grant and debit take the two cycles described above.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Words
     - Macro
     - Count
     - Instances
     - Access
   * - QP send context
     - 256 x 256 bits
     - ``fakeram_256x128``
     - 2
     - ``u_qpc_mem0``, ``u_qpc_mem1``
     - read at slot start, PSN written back at release, APB
   * - Gather lists
     - 1,024 x 128 bits
     - ``fakeram_256x128``
     - 4
     - ``u_gather_mem0`` to ``u_gather_mem3``
     - gather writes, fetch reads, APB
   * - Address vectors
     - 256 x 256 bits
     - ``fakeram_256x128``
     - 2
     - ``u_av_mem0``, ``u_av_mem1``
     - read at slot start, APB
   * - Payload staging
     - 128 x 512 bits
     - ``fakeregfile_128x64`` (two-port)
     - 8
     - ``u_stage_mem0`` to ``u_stage_mem7``
     - one write and one read each cycle, both on ``clk``
   * - Packet descriptors
     - 128 x 128 bits
     - ``fakeram7_128x64``
     - 2
     - ``u_desc_mem0``, ``u_desc_mem1``
     - 16 entries for each data VL 0 to 7

VL15 descriptors are held in a two-entry flop queue. Every macro sits behind a wrapper (``txe_sram_sp256x128``, ``txe_sram_tp128x64``, ``txe_sram_sp128x64``) with a behavioral model for simulation. Read data is valid in the cycle after an enabled read, and a read of an address written at the same edge returns the old word.

The single-port SRAMs are shared as follows. The scheduler has priority over APB on the QP context and the address vectors, but an APB access that has waited 8 core cycles takes the next cycle and the scheduler stalls for it. On the gather list the fetch unit goes first, then gather writes, then APB with the same 8-cycle bound. A gather write that meets a fetch read of the same entry lands first, in port order. On the descriptor SRAM an enqueue write takes any cycle after a cycle without one, and a grant reads in its own cycle unless that cycle writes, and otherwise in the next. The staging SRAM reads an entry no earlier than the edge after its write.

The macro views hold typical timing only (clock to output 218 ps, setup 50 ps), so every timing figure through an SRAM, such as the staging read that feeds the rotator at edge 3, is an estimate until a slow-corner view exists.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Domain holds
   * - core
     - ``clk``
     - 1176 ps (850.3 MHz)
     - 10 ns
     - everything but the APB slave
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the APB slave and its half of the crossing

The uncertainty is 35 ps for setup and 10 ps for hold in every mode. There are two modes, ``func`` and ``shift``. Shift runs both clocks at 100 MHz with ``scan_en`` high. Clock gating uses ``txe_clock_gate`` alone, with its test enable tied to ``scan_en`` so that every gated flop shifts.

Each domain has its own reset, ``rst_n`` for the core and ``presetn`` for APB, both active low and asynchronous at the port. ``txe_reset_sync`` samples the reset with two flops in its own domain and registers the result in a third. The third flop is the domain's reset, and every flop of the domain uses it as a synchronous reset. In the core domain that flop also drives ``rst_active``. The port slices and the ``fc_*`` edge registers take the third flop's input instead, so no ready or valid is high in a cycle in which ``rst_active`` is high, and a transfer can be accepted in the first cycle after it falls. The minimum length of each reset and the windows of an APB access around a core reset are given in *TXE interface*, section Clocks and resets.

All configuration and status registers live in the core domain. The only crossings are the APB request and response, as a four-phase handshake whose fields are sampled after the synchronized request, and the two reset statuses. Every crossing goes through ``txe_sync``. The APB request and response paths are bounded to one core period.

A core reset alone is a link-level event. The host DMA discards the responses it still owes, the link layer drops a packet that has started without ``tx_eop``, and flow control is re-initialized as described under Credit loop. An APB reset alone drops a half-transferred request on both sides of the handshake and leaves the core running.

Scan
----

The design has full scan with 16 chains. Chains 0 to 14 hold the core flops and run on ``clk``, and chain 15 holds the APB domain's flops and runs on ``pclk``, so no chain crosses a clock. The core chains are balanced to within one flop of each other. The SRAM macros are not on the chains, and the flops around them are. The chain ports ``scan_in[15:0]`` and ``scan_out[15:0]`` and ``scan_en`` sit on the south edge. In scan shift every port has a 4 ns budget at 100 MHz.

Floorplan
---------

The outline is a rectangle of aspect ratio 2:1 with its long axis from west to east, at 53% starting utilization, and is fixed at RTL freeze. Its size follows from the macro and cell areas.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 11,235.8
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 8
     - 2,247.2
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - 722.3
   * - Macros
     -
     - 18
     - 14,205.3
   * - Standard cells at freeze (synthesized)
     -
     - 73,445
     - 10,578

At RTL freeze the synthesized cells took 10,578 um2, and at 53% with the macros they need a core of 46,000 um2, so the die is 311.04 x 155.52 um (48,373 um2) and the core 306.72 x 151.20 um. The outline stays fixed from there on. The synthesis that keeps twin flops apart (section Sizes and margins) gives 74,496 cells of 10,736 um2, which fill the same core to 53.8% at the floorplan.

.. figure:: floorplan.png
   :width: 100%

   Macros, halos and pin channels of the floorplan, with the pins on the die edge (``make floorplan`` draws it as ``build/txe/reports/2_floorplan.png`` with ``flow/picture.py``).

Macros
~~~~~~

The macros block M1 to M4 and have every pin on one long edge. Every macro stands upright in its R0 orientation with its pins on its west edge, and a channel of 10 um lies on every pin edge. The groups follow each other from west to east and hang from the north edge of the core.

.. list-table::
   :header-rows: 1

   * - Group
     - Arrangement
     - Width with channels (um)
     - Height with keep-outs (um)
   * - Gather lists
     - four side by side (16.72 + 10 each)
     - 106.9
     - 86.0
   * - Packet descriptors and payload staging
     - the two descriptor SRAMs side by side, and the eight staging SRAMs below them in four columns of two (8.36 + 10 each)
     - 73.4
     - 98.9
   * - QP contexts and address vectors
     - four side by side
     - 106.9
     - 86.0
   * - Macros and channels
     -
     - 287.2
     -
   * - Left for the west and east port strips
     -
     - 19.5
     -

No group spans the core height. The staging SRAMs stand in columns of two, so the center group reaches 98.9 um down from the north edge, and the core keeps a band 52.3 um tall along its south edge that no macro crosses (65.2 um under the gather and QP context rows). Each macro faces its pins west. The gather lists face the fetch logic and the work-request registers, which lie west and south of them. The QP context and address vector SRAMs face the scheduler's slots and header contexts in the band below and to their west. The staging SRAMs take their write data from the west and give their read data to the aligner in the band below them, so both orientations serve equally well, and R0 keeps every channel on the west.

West-east band
~~~~~~~~~~~~~~

Two 512-bit buses cross the block: the host payload from the west edge into the staging SRAMs, and the staging read data through the aligner and the CRC unit to the east edge. Over the macros only M6 runs west to east among the signal layers, so these buses must run in the band, on M2 and M4 with M6 above them. M2 has 7 tracks in each 0.27 um row, and the one on the row boundary lies under the M2 follow-pin rail, which leaves 6 / 0.27 = 22.2 usable tracks per um. M4 has a pitch of 48 nm, or 20.8 tracks per um, so the band has 43.0 horizontal tracks per um of height. The cells of the band use about half of M2 and M4 for their own connections, and a column of the band carries at most both buses (1,024 wires, where the buses meet under the staging SRAMs), so the band needs at least 1,024 / (0.5 x 43.0) = 47.6 um. The floorplan leaves 52.3 um. The remaining 4.7 um, about 100 free tracks, carry the other west-east traffic of the scheduler and header builder.

The band also holds most of the logic. The pin channels take 8 x 10 x 84 um beside the large macros, and the rest of the standard-cell area lies in the band and the port strips.

Regions and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West edge
     - ``wqe_*`` and ``dma_req_*`` pins beside the gather SRAMs, ``dma_rsp_*`` pins in the band, with their input and output registers
   * - North-west
     - the four gather-list SRAMs, pins facing the fetch logic
   * - West band
     - scheduler and fetch
   * - North-center
     - the two descriptor SRAMs above the staging SRAMs, with ``txe_vlq`` and the arbiter in the band below
   * - Center
     - the eight staging SRAMs in four columns of two, with the aligner in the band under them and to their east
   * - North-east
     - the two QP context and two address vector SRAMs, next to the slots and their header contexts
   * - East band
     - header builder and CRC
   * - East edge
     - ``fc_*`` pins beside the QP context SRAMs, ``tx_*`` pins in the band, with their output registers
   * - South edge
     - APB pins, ``clk``, ``rst_n``, ``rst_active`` and the scan pins, with the APB slave and registers south-center

The payload ports enter and leave the block in the band, so the buses go straight from the pins along the band. The other pins of the west and east edges are spread over the part of the edge beside the macros.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Edge (um)
     - Layer
     - Pitch (um)
   * - West, beside the macros
     - 350 (``wqe`` 271, ``dma_req`` 79)
     - 98.9
     - M4 (48 nm tracks)
     - 0.28
   * - West, band
     - 514 (``dma_rsp``)
     - 52.3
     - M4
     - 0.10
   * - East, beside the macros
     - 17 (``fc``)
     - 98.9
     - M4
     - 5.8
   * - East, band
     - 580 (``tx``)
     - 52.3
     - M4
     - 0.09
   * - South
     - 126 (APB 90, clock and reset 3, scan 33)
     - 120.0
     - M5 (48 nm tracks)
     - 0.96

The clock enters at the middle of the south edge, and the tree is balanced across the full width so that the port registers on both edges arrive within 5% of the period of the mean.

The power grid uses M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps, with the supply pins on M9. Each macro's M4 supply pins are joined by M5 straps. Signals route on M1 to M7.

Sizes and margins
-----------------

Cells by unit
~~~~~~~~~~~~~

No allowed value of ``SLOTS`` brings the block near the planned 48,000 placed cells. The table gives the synthesized cells and flops of each unit at ``SLOTS`` = 4 against its estimate. You get it from ``make size``, which runs the synthesis of the flow (same reader, cell set, flop mapping and ABC script) with every module instance kept apart, and prints the cell mix of each module and unit. Cells exclude the 18 macros. The units are those of the unit table, so the edge registers of the top level count with the port registers, and the 257 clock gates count under APB and control although they sit in the units whose flops they clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Cells
     - Flops
     - Over estimate
     - Reason
   * - Scheduler
     - 10,000
     - 25,656
     - 7,484
     - 15,656
     - The 16 header contexts hold 3,696 flops (231 each) in ``txe_sched``. Slot state is about 226 flops per slot in ``txe_sched`` and 124 in the slot's gather cursor in ``txe_fetch``. The gather cursors and the FIFO of read lengths came with rows 2 and 3 of the design review, after the estimate. The fetch unit holds its queues in flops: 64 fragment lengths (896 flops) and 16 granted packets with their header context (768 flops), each with its read multiplexer, and two read-ahead gather entries (194 flops). ``txe_fetch`` alone is 10,743 cells.
   * - Header builder and aligner
     - 12,000
     - 16,672
     - 1,559
     - 4,672
     - ``txe_align`` is 12,688 cells. It holds the merged beat and the residue (1,016 flops), rotates 512 bits through six levels of 2:1 multiplexers and merges header, residue and payload into both registers. The kit has no multiplexer cell, so these map to AND-OR gates and inverters. ``txe_hdr`` is 4,042 cells with 283 flops, most of them the 16-way select of the header contexts.
   * - CRC
     - 11,000
     - 17,105
     - 1,804
     - 6,105
     - The ICRC and VCRC data terms are 12,302 two-input XORs before sharing, mapped to 8,606 XOR and XNOR cells. The beat also passes through three 512-bit registers (data term, state and output beat, 1,536 flops).
   * - Credit and VL arbiter
     - 3,000
     - 6,381
     - 420
     - 3,381
     - FCTBS, FCCL and the available credit of 8 VLs are 288 flops, and each VL has three 12-bit subtractors, an adder and the credit test. Both 16-entry tables are searched in every arbitration from the 384 table flops in ``txe_regs``, through one-hot selects and 16-way multiplexers of VL and weight.
   * - SRAMs and port registers
     - 6,000
     - 21,208
     - 4,146
     - 15,208
     - The four port slices with skid entries (row 7 of the design review) carry 1,428 bits, each with an output flop, a skid flop and about nine cells of multiplexers and inverters, 16,787 cells and 2,868 flops in all. The payload slice is about 5,000 of them here but 1,028 in a flat synthesis, as described below. ``txe_vlq`` holds the block count of every queued packet in flops (row 4, 8 VLs of 16 entries of 7 bits, 896 flops) and the two-entry VL15 queue, 4,144 cells with 1,223 flops. The SRAM wrappers hold only their macros.
   * - APB and control
     - 6,000
     - 9,354
     - 1,335
     - 3,354
     - ``txe_regs`` is 8,581 cells with 1,235 flops: the arbitration tables (384), the indirect access data (256), the SGID (128) and ten 32-bit counters with their incrementers (320). The 257 clock gates of the other units count here.
   * - Total
     - 48,000
     - 96,376
     - 16,748
     - 48,376
     -

Every flop maps to ``DFFHQNx1``, whose only output is inverted, so most inverters follow a flop directly. The kit has no enable flop either, so a register with a load enable and no clock gate of its own takes a feedback multiplexer.

The units sum to 96,376 cells, 13,638 more than the 82,738 of the flat netlist ``1_synth.v`` of the flow, and 630 more flops. The flat synthesis optimizes across module boundaries, which a count by module instance cannot. Most of the difference is the payload slice. Its output ready is tied high at the top level, so the flat synthesis removes its skid entry (513 flops) and its multiplexers. ``make size SIZE_FLATTEN=u_dma_rsp_slice`` flattens that slice alone into the top level, and the sum falls to 91,105. The 8,367 cells and 117 flops left are spread over the other boundaries, where every module is mapped on its own with its own buffers and inverters. Note that runs which differ only in other units move a unit by up to about 250 cells, because ABC results depend on the order of the netlist.

``make size SIZE_SLOTS=8`` gives 102,921 cells and 18,145 flops. Each slot therefore adds about 1,640 cells and 350 flops: 1,070 cells and 226 flops in ``txe_sched``, 510 cells and 124 flops in ``txe_fetch``, and five clock gates. The header contexts and their select do not depend on ``SLOTS``. At ``SLOTS`` = 4 the slots take about 6,500 of the 96,376 cells. The block keeps ``SLOTS`` at 4, the smallest allowed value.

Placement, the clock tree and routing add buffers, hold cells, inverters and tie cells to the synthesized netlist, and resize the other cells. The final netlist of run 29 holds 93,644 cells and the 18 macros.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Synthesized, flat (``1_synth.v``)
     - 75,851
   * - Hold delay cells (``HB1xp67`` to ``HB4xp67``)
     - 11,849
   * - Buffers from repair and the clock tree
     - 4,856
   * - Inverters
     - 482
   * - Tie cells and others
     - 606
   * - Final netlist (``6_final.v``, run 29)
     - 93,644

The scan step swaps 13,061 flops for ``SDFHx1`` one for one and keeps the 6 synchronizer first stages, so it adds no cells. It adds 0.0729 um2 to each flop (0.2916 to 0.3645 um2), 952 um2 in all, a quarter more flop area, because the scan multiplexer sits inside the flop.

Staging depth against DMA latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 4 KB packet read from one gather entry is one DMA read of 64 beats, and its reservation is taken whole when the read is issued. The reads of packet n + 1 must be issued L cycles before its first beat is needed, L being the host DMA latency, and at that moment packet n still holds the beats it has not yet passed on, about L + 1 of them at one beat per cycle. The 128 entries hold both when 64 + L + 1 ≤ 128, so the full rate holds for a DMA latency up to about 63 cycles (about 60 with a few cycles of slack). A longer latency costs rate, not correctness.

CRC depth
~~~~~~~~~

Each ICRC output bit is the XOR of roughly half of the 512 data bits and 32 state bits of a beat, which is a tree of about 9 XOR2 levels, about 420 ps at the slow corner on RVT (estimate). The data term and the state update sit in separate stages (edges 4 and 5), so each stage has most of the 1141 ps left after uncertainty. The 64-position byte rotator is six levels of 2:1 multiplexers over 512 bits and fits one stage.

Port budgets
~~~~~~~~~~~~

Every port is registered at the edge with no logic between the pin and its flop. An input budget of 530 ps on the west edge leaves 1176 − 530 − 35 = 611 ps for the route to the edge register and its setup, and the 470 ps of ``fc_*`` leaves 671 ps. The east outputs at 590 ps leave 551 ps for clock to output and the route to the pin. Budgets count from the mean clock arrival at the registers, and minimum delays are 0 ps.

IR budget
~~~~~~~~~

The static IR drop limit is 2.5% of 0.63 V, 15.75 mV, for each rail, measured from the block's M9 supply pins. The SRAMs draw 43 mW for the IR analysis (eight ``fakeram_256x128`` at 3.0 mW, eight ``fakeregfile_128x64`` at 2.0 mW and two ``fakeram7_128x64`` at 1.5 mW), or 68 mA. The logic current comes from the activity of the workload run and has not been measured yet. The grid must hold the sum of both within 15.75 mV on each rail. The drop of the chip grid down to the M9 pins adds to it, and the integration notes give that share.

Model checking
--------------

The credit loop and the order of one QP's packets through slots, header contexts, VL queues and the arbiter are model-checked in Murphi (rumur 2025.02.02, verifiers compiled with ``-O2 -mcx16``, 4 threads). ``make model`` runs every configuration outside CI and checks each result. A configuration marked "must fail" undoes one design choice and passes only when the verifier reports the stated error, so every property is seen to fail once.

The credit model (``model/credit.m``) runs one data VL with its FCTBS and FCCL, the two-cycle grant and debit, FCCL updates through the edge register, the link to the partner in order, a partner with a buffer of 6 blocks that advertises at most the window, and one core reset at any time with the link re-initialization. The counters run modulo 8 with a window of 4, in place of 4096 and 2048, and a packet takes 1 to 3 blocks in place of 66. The check stays exact because a packet is shorter than the window, as at full size. A second VL only takes grant cycles from the first, and the model lets the arbiter pass over the VL in any cycle for that reason. With two VLs the model did not finish within 15 minutes at these sizes, nor within 10 minutes with 2-block packets (37.7 million states by then), so it was cut to one.

The order model (``model/order.m``) runs the work-request port, the slots, the pool of header contexts, segmentation, the VL queues, VL15 first, the grant, a header builder that may stall in any cycle, and the release with its PSN write-back, with credit given and withdrawn at any time and the address vector of the observed QP rewritten at any time. A slot owns one context while it is free or active. A send that is accepted loads its header fields into the context of its slot, and the context is then owed. A packet records the context of its slot when it is granted, and the header builder checks the fields of the context that the packet recorded. The model has no DMA, so a slot may be released at the edge that takes its message's last packet from the VL queue or at any later edge, which stands for the wait for the last read at the DMA port. At the release the slot gives up its context, and it is handed a free context (one that is neither owned nor owed) at any later time. The engine instead exchanges the context at the release edge, or lets the slot keep its own when nothing is owed on it, and delays the release while no context is free. A slot without a context is never a target, so each of the engine's orders is one of the model's with the hand-out one edge later. The released message's context stays owed until the header of its last packet is formed. The header fields are cut to two, whether the message is the observed QP's and its VL.

One QP is observed with PSNs. A send of the observed QP reads the QP context at least one cycle before its acceptance, takes a free slot with a context under the cap and the VL15 reservation while the QP's earlier messages hold slots, and waits there behind them, with the PSN handed over at the last release. The messages of all other QPs take slots, contexts and queue entries and are checked for their header fields only. Besides the header fields and the PSN order on the wire, three invariants are checked in every state. Every queued packet's slot still holds the packet's message, a waiting slot waits only on busy slots of its own QP, and a context is owed only while a busy slot owns it or a granted packet has recorded it.

Sizes are cut to 3 slots, 4 header contexts (16 in the engine), 2 data VLs and VL15, queues of 2 entries (16 in the engine), one granted packet waiting for the header builder, messages of 1 or 2 packets (1 for other QPs) and PSNs modulo 3. Four contexts for three slots is the smallest pool in which a slot takes a new message while the header of its previous message is still to be formed. With one granted packet at most one released message owes a context, so at this size a released slot always finds a free context, and a grant comes at most every three cycles. With two granted packets the ``order`` configuration took 17.3 million states (544 seconds, with another verifier running beside it), so it was cut to one. The slot runs use 4 slots with 4 contexts, 3 data VLs and VL15 without the observed QP, with queues of 1 entry. There a released slot waits for a context until the last header of a released message is formed, and the drain check covers that wait. The slots and the contexts are scalarsets, so states that differ only in their numbering are counted once. The credit of a VL with an empty queue is cleared at each edge. Credit may change at any time and only the packet at the head of a queue sees it, so this removes states but no behaviour, and it halved the ``order`` configuration.

Deadlock is checked as a bounded drain. From every reachable state a rule may stop the requests, return credit to every VL that is not starved and let the header builder keep up, with releases and contexts handed out at once. Every VL with credit must then be empty, every slot must be free, on a starved VL or waiting behind its QP, and no request for such a VL may wait at the port, within 27 cycles. The messages of one QP drain one after another, so the ``order`` run needs 25 cycles (24 fail) and ``order_vl0_starved`` 27 (26 fail). The liveness pass of rumur was tried first and had not finished after 5 minutes on a smaller order configuration.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Result
     - States
     - Rules fired
     - Time (s)
   * - ``credit``
     - as designed
     - no error
     - 238,824
     - 2,700,178
     - 3
   * - ``credit_grant_every_cycle``
     - grants in consecutive cycles, must fail
     - credit within partner space
     - 154
     - 594
     - 0
   * - ``credit_debit_three_cycles``
     - debit three cycles after the grant, must fail
     - credit within partner space
     - 536
     - 2,775
     - 0
   * - ``credit_no_link_reinit``
     - partner keeps its ABR after a core reset, must fail
     - FCTBS matches ABR when idle
     - 1,611
     - 9,803
     - 0
   * - ``credit_stale_update``
     - an update from before the reset is delivered after it, must fail
     - credit within partner space
     - 5,910
     - 42,627
     - 0
   * - ``credit_no_clamp``
     - partner advertises its whole buffer, must fail
     - check matches partner space when idle
     - 20
     - 99
     - 0
   * - ``order``
     - as designed
     - no error
     - 6,498,747
     - 42,696,486
     - 199
   * - ``order_vl0_starved``
     - VL0 never gets credit, ``SLOT_CAP`` 1, the observed QP on VL1 and VL15 only
     - no error
     - 1,164,525
     - 6,371,157
     - 35
   * - ``order_vl0_starved_behind``
     - as ``order_vl0_starved`` with the observed QP on VL0 too, a stated limit
     - work not drained in time
     - 181,653
     - 739,553
     - 3
   * - ``slots``
     - 4 slots and 4 contexts, credit given and withdrawn
     - no error
     - 106,623
     - 837,948
     - 7
   * - ``slots_vl0_starved``
     - VL0 never gets credit
     - no error
     - 66,981
     - 477,113
     - 4
   * - ``slots_all_starved``
     - no data VL gets credit, VL15 must flow
     - no error
     - 21,311
     - 105,235
     - 2
   * - ``slots_two_starved_cap1``
     - VL0 and VL1 never get credit, ``SLOT_CAP`` 1
     - no error
     - 25,730
     - 154,081
     - 1
   * - ``slots_two_starved``
     - VL0 and VL1 never get credit, ``SLOT_CAP`` 2, a stated limit
     - work not drained in time
     - 27,688
     - 146,234
     - 2
   * - ``order_context_free_at_release``
     - context freed at its slot's release, before the last header, must fail
     - header built with another VL
     - 114,331
     - 393,088
     - 2
   * - ``order_context_free_at_first_header``
     - context freed at its message's first header, must fail
     - header built with another QP's fields
     - 143,626
     - 522,185
     - 3
   * - ``order_header_reads_slot``
     - header built from the slot's context at the header in place of the packet's, must fail
     - header built with another QP's fields
     - 16,216
     - 40,117
     - 1
   * - ``order_target_without_context``
     - a send accepted into a slot without a context, must fail
     - header built with another QP's fields
     - 41,822
     - 109,849
     - 0
   * - ``order_context_shared``
     - a context that a free slot owns handed to another slot, must fail
     - header built with another VL
     - 628,099
     - 2,630,781
     - 11
   * - ``order_owed_at_release``
     - context owed from the release in place of the acceptance, must fail
     - owed contexts are in use
     - 6,883
     - 16,190
     - 0
   * - ``order_release_before_grant``
     - slot released once its last descriptor is queued, must fail
     - queued packets keep their slot
     - 98
     - 187
     - 0
   * - ``order_next_message_early``
     - a waiting message starts once the earlier one's last descriptor is queued, must fail
     - observed QP out of PSN order
     - 27,227
     - 65,749
     - 1
   * - ``order_late_writeback``
     - PSN write-back lands after the release, must fail
     - observed QP out of PSN order
     - 733,375
     - 3,334,783
     - 14
   * - ``order_no_wait_in_slot``
     - a message behind an earlier one of its QP is segmented at once, must fail
     - observed QP out of PSN order
     - 162,202
     - 433,163
     - 1
   * - ``order_no_psn_hand_over``
     - a waiting message keeps the PSN read at its acceptance, must fail
     - observed QP out of PSN order
     - 107,089
     - 404,260
     - 2
   * - ``order_no_reread``
     - a context read is kept across a release of its QP, must fail
     - observed QP out of PSN order
     - 121,032
     - 386,296
     - 1
   * - ``order_accept_at_release``
     - a send is accepted in the cycle of its QP's release, must fail
     - waiting slots wait on busy slots of their QP
     - 11,639
     - 26,784
     - 0
   * - ``slots_no_cap``
     - ``SLOT_CAP`` 3 of 3 data slots, VL0 starved, must fail
     - work not drained in time
     - 2,861
     - 8,277
     - 0
   * - ``slots_no_vl15_slot``
     - no slot kept for VL15, no data VL has credit, must fail
     - work not drained in time
     - 8,702
     - 34,318
     - 0

The whole ``make model`` took 7 minutes 20 seconds of wall time on a host that was running other jobs, and the longest run, ``order``, 199 seconds. With 4 threads the verifier stops at the first error that any thread finds, so the state count and the trace of a must-fail run change from run to run. The counts above are from one run of the final models.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample below is given a testbench scenario at full size. The order and slot traces were seen in the runs above, and the credit traces in earlier runs of the same credit model. The six header-context runs from ``order_context_free_at_release`` to ``order_owed_at_release`` have no directed test in the testbench yet. The ``mixed`` run, with random ``tx_ready`` stalls and every byte of every packet checked, can reach such cases, but nothing checks that it does.

.. list-table::
   :header-rows: 1

   * - Run
     - Trace
     - Testbench scenario
   * - ``credit_grant_every_cycle``
     - FCCL is 4 ahead of FCTBS. One packet is granted, and in the next cycle a second passes the check against the same FCTBS, so 5 blocks are granted against 4 of credit. With the invariants removed and the model's queues made deeper, the same configuration overruns the partner's buffer.
     - VL0 has 3 blocks of credit and three 2-block packets (20-byte header, 64-byte payload) are queued back to back. Exactly one leaves until the next update, and the link model checks that its buffer never overflows.
   * - ``credit_debit_three_cycles``
     - With grants two cycles apart and the debit a cycle later, the second grant again sees the old FCTBS, and 5 blocks are granted against 4.
     - The same scenario, and one VL alone with ample credit sends 2-beat packets back to back at one grant every two cycles.
   * - ``credit_no_link_reinit``
     - A 3-block packet is sent and the core is reset. The engine restarts at FCTBS 0 while the partner's ABR counts the packet and stays at 3, so its next update gives the engine 3 blocks too many. With the invariants removed, the partner overruns.
     - A core reset in mid-traffic. The link model resets its ABR to zero behind the packets already sent, traffic resumes after its first update, and its buffer never overflows.
   * - ``credit_stale_update``
     - The partner advertises 4 blocks, a 3-block packet is sent, and the core is reset while a second update is in flight. After the reset the old update arrives and the engine sees 4 blocks where 3 are free. With the invariants removed, the partner overruns.
     - A core reset while the link model holds an update computed before it. The update is dropped, an update presented while ``rst_active`` is high has no effect, and no packet leaves on that VL until a later update.
   * - ``credit_no_clamp``
     - The partner advertises all 6 free blocks. The check of a 1-block packet gives 5, above the window of 4, so the packet is refused although it fits, and the VL stays stalled.
     - The check at its bounds. FCCL 2048 blocks ahead lets a 66-block packet go. With FCTBS at 4090, FCCL 60 lets a 66-block packet go and FCCL 59 holds it. The link model never advertises more than 2048 blocks beyond its ABR.
   * - ``order_context_free_at_release``
     - A one-packet message of another QP on VL1 is in slot 1 with context 1. Its packet is granted and the slot is released at that edge while the header builder stalls. Context 1 is freed with the slot and handed back to it, a send of a third QP on VL0 is accepted into slot 1 and loads context 1, and the waiting packet is then built with VL0. This is the case of design review finding 1 in the engine with header contexts.
     - QP A sends two-packet messages on VL 0 while ``tx_ready`` stalls hold back the header builder, so that each slot is released at its last read before A's last header is formed, and sends of other QPs on VL 0 take the released slots at once. Every header is checked against the expected packet.
   * - ``order_context_free_at_first_header``
     - The first header of a two-packet message of the observed QP on VL0 is formed, and the context is freed by that header while the last packet waits for its grant. The slot is released at the last grant, the context is free and goes back to the slot, a send of another QP on VL0 loads it, and the last packet is built with the other QP's fields.
     - The scenario of ``order_context_free_at_release``, in which the header builder forms the first header of each message before its last packet is granted.
   * - ``order_header_reads_slot``
     - A one-packet message of another QP on VL0 is released at its grant, and its slot is handed a free context before the packet's header is formed. The header builder reads the slot's new context, which holds none of the message's fields.
     - The scenario of ``order_context_free_at_release``, which fails in the same way when the header is built from the slot's context.
   * - ``order_target_without_context``
     - A two-packet message of the observed QP on VL15 is released at its last grant while its last header waits. Before the slot gets a new context, a send of another QP on VL0 is accepted into it and loads the context that the slot last owned, and the observed QP's last packet is built with the other QP's fields.
     - Sends held at the port until a slot is released, so that the released slot is the only free one, while ``tx_ready`` stalls hold back the header builder. The release waits until a context is free (``credit_stall`` covers the wait, not the header check of this case).
   * - ``order_context_shared``
     - A released slot is handed the context that a free slot still owns. It takes a VL15 message of another QP, the free slot then takes a VL0 message of another QP and loads the same context, and the VL15 packet is built with VL0.
     - ``tx_ready`` held low while more messages are released than there are spare contexts (``CONTEXTS`` − ``SLOTS``, 12) and then raised, so that the released slots get contexts one by one as the headers are formed while sends take every slot. Every header is checked.
   * - ``order_owed_at_release``
     - The header of a one-packet message of another QP on VL15 is formed at the edge at which its slot is released. The context is marked owed by the release, after its only header, and nothing clears it again.
     - More than 12 messages whose last header is formed before their last read leaves the DMA port, which ``dma_req_ready`` stalls ensure, followed by traffic that needs every slot. Every send completes.
   * - ``order_release_before_grant``
     - A two-packet message of the observed QP on VL0 is released once both descriptors are queued, as its first packet is granted, and its last packet waits in the VL0 queue for a slot that no longer holds its message.
     - A message waits for credit on VL 1 while messages on VL 2 take and release slots, the case of design review finding 1 (``slots``).
   * - ``order_next_message_early``
     - The observed QP's two-packet message waits on VL0 without credit. Its next message, on VL1, is segmented once the first one's last descriptor is queued, and its packet leaves ahead of the first message's PSNs.
     - QP A sends on VL1 without credit, its address vector is rewritten to VL0, and A's next send follows. The send takes a slot but none of its packets leaves until the first message has left, and the PSNs leave in order.
   * - ``order_late_writeback``
     - The slot is released while the PSN write-back is still pending. The QP's next message reads the old PSN from the QP context, and that PSN is sent twice.
     - Back-to-back one-packet messages on one QP while APB reads of that QP's context keep the SRAM contended, so an APB access that has waited 8 cycles meets the write-back. The PSNs run on with no repeat.
   * - ``slots_no_cap``
     - VL0 without credit takes all 3 data slots, and a send for VL1, which has credit, waits at the port for good.
     - VL0 without credit at the reset ``SLOT_CAP``. Four VL0 sends start, then VL1 sends start and leave. A fifth VL0 send holds the port and ``CAP_STALLS[0]`` counts.
   * - ``slots_no_vl15_slot``
     - VL0 and VL1 without credit take 2 slots each, all 4, and a VL15 send waits for good.
     - No data VL has credit. Sends on VL0 and VL1 fill seven slots, then a VL15 send starts and its packet leaves.
   * - ``slots_two_starved``
     - VL0 takes 2 slots and VL1 takes 1, all 3 data slots, and a send for VL2 waits although VL2 has credit.
     - VL0 and VL1 without credit. At the reset ``SLOT_CAP`` four VL0 sends and three VL1 sends hold every data slot and a VL2 send waits at the port. With ``SLOT_CAP`` 3, three VL0 sends and three VL1 sends leave a data slot and the VL2 send starts.
   * - ``order_no_wait_in_slot``
     - A two-packet message of the observed QP is in a slot on VL15, and the QP's next message, also on VL15, is accepted into a slot of its own. It is segmented at once with the PSN that the context still holds, so PSN 0 is sent twice.
     - QP 110 waits on VL 5 without credit, its address vector is rewritten to VL 1, and its next send takes a slot. No packet of the second message leaves until VL 5 gets credit, and the PSNs then run on (``credits_slots``).
   * - ``order_no_psn_hand_over``
     - A two-packet message of the observed QP on VL0 and a one-packet message behind it on VL15. At the first message's release the second starts from the PSN read at its acceptance, so PSN 0 is sent twice.
     - The same scenario, in which the second message starts only after the release of the first (``credits_slots``).
   * - ``order_no_reread``
     - A send of the observed QP is read at the port one cycle before the QP's previous message is released and writes its PSN back. The send is not accepted in the cycle of the release, and in the next cycle it starts from the old read, so PSN 0 is sent twice.
     - Without the host rule, one QP's short message and two long ones of other QPs fill the three data slots, and the QP's next send waits at the port. Sixteen such rounds with random lengths (``credits_slots``).
   * - ``order_accept_at_release``
     - A send of the observed QP is accepted in the cycle in which the QP's previous message is released. Its slot records the releasing slot as an earlier message, and no later release clears that record.
     - One QP's empty message, then its next send presented in each of 48 cycles after the first is taken, across the release (``credits_slots``).
   * - ``order_vl0_starved_behind``
     - The observed QP's message waits on VL0 without credit. The QP's next message on VL1 takes a slot and waits behind it, which holds the VL1 cap of 1 and both data slots, and the QP's third send for VL1 waits at the port.
     - QP 110 on VL 5 without credit sends its next message on VL 1. The host's last data credit goes to that message, and only VL15 sends until VL 5 gets credit (``credits_slots``).

Decisions
~~~~~~~~~

Writing the models settled several points that were open until then.

- The partner is assumed to follow section 7.9 in advertising at most 2048 blocks beyond ABR. The engine does not check it.
- The link re-initialization after a core reset is defined by three rules (ABR reset in order behind the old packets, no stale update, repeated updates), because the engine ignores updates while ``rst_active`` is high.
- A context's fields are undefined while no message needs them, because its flops then hold whatever was loaded last, and a header built from such a context fails the data check. A context that a granted packet has recorded keeps its fields until it is loaded again, so the data check also catches a context that is reused, not only one that is freed.
- A message that waits in its slot behind its QP's earlier messages needs four rules, and each is seen to be needed: it is not segmented until every earlier message is released, it takes its first PSN from the release of the last of them, a release of its QP between its context read and its acceptance makes the read stale, and it is never accepted in the cycle of such a release.
- A waiting message holds its slot and the cap of its own VL for as long as the earlier message waits, so a VL without credit can hold slots on other VLs through a QP that changes VL (``order_vl0_starved_behind``). The host's slot credits count that message on its own VL, so the port is not held, but the other data VLs lose that credit until the starved VL gets credit. This adds to the stated limit of the slot cap.
- The slot is released with its PSN write-back at its last grant or later and no longer waits for the header. The model leaves out the DMA, so the wait for the last read at the DMA port becomes a release at any later edge. A release at the last grant is safe because the header builder reads the context that the packet recorded at its grant. Freeing the context together with the slot gives the case of design review finding 1 (``order_context_free_at_release``), and a release before the last grant fails (``order_release_before_grant``).
- The model loads a context at the acceptance, where the engine loads it at the context read a cycle or more before. The target slot and its context cannot change in between, because the slot is free and only a slot without a context is handed one.
- A context that is never freed was first left to the drain check. For ``order_owed_at_release`` that check had not failed after 5 minutes and 13.2 million states, because a send waits for good only once every context is lost. The invariant on owed contexts finds the first lost context at once.
- The slot cap protects against one VL without credit at its reset value, and the rule for more VLs is stated for software.
- Deadlock is checked as a bounded drain rather than with the liveness pass of rumur.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The credit model leaves out:

- every data VL but one, whose competitors only take grant cycles, and the arbitration tables and the limit of high priority,
- the full counter width and packet size (counters modulo 8 with a window of 4, packets of 1 to 3 blocks, a partner buffer of 6 blocks),
- more than one core reset in a run, more than 5 packets granted or on the wire, and more than 2 credit updates in flight,
- VL15, which has no credit check, and the packet order, which the order model checks.

The order model leaves out:

- the payload path, the DMA and the staging FIFO, so the release waits for no read and may come at any edge from the last grant on,
- header fields beyond the owner and the VL, so a header built from the context of another QP's message on the same VL passes when both messages belong to QPs other than the observed one,
- more than one granted packet waiting for the header builder, so the header builder falls behind the releases by at most one message, and more than 4 contexts,
- the sharing of the descriptor SRAM between writes and reads, covered by a scheduler that may idle in any cycle,
- APB accesses to the QP context and address vector tables, except the delayed write-back of one must-fail run and the rewrite of the observed QP's address vector, which the model reads at acceptance where the engine reads it a cycle or more earlier and reads it again after an APB write to it,
- the head read pipeline of the scheduler, cut to one context read at least one cycle before the acceptance,
- core resets and ``CONTROL.ENABLE``, and changes of ``SLOT_CAP`` at run time,
- waiting messages of any QP but the observed one (the others send one-packet messages of distinct QPs), and more than three messages of the observed QP at once (one slot each),
- gather lists, message lengths beyond two packets, and PSNs beyond modulo 3,
- the lowest free slot with a context, replaced by the first in the verifier's order, which covers every choice that the engine makes under the symmetry reduction because free slots with contexts differ only in their numbers,
- the exchange of contexts at the release edge, and the release's wait while no context is free, replaced by a release that gives up the context and any free context handed to the slot at any later time,
- the round-robin order of segmentation, replaced by any slot with work, and the arbitration tables and the limit of high priority, replaced by any data VL with a packet and credit,
- the slot runs' observed QP, so at 4 slots and 3 data VLs no message waits behind another.

Deadlock is checked only as the bounded drain above. Messages that take longer than 27 cycles to drain at these sizes, or that need more slots or contexts than the model has, are not covered.

Verification
------------

Coverage
~~~~~~~~

The twelve runs reach 1,537 of 1,539 lines (99.87%) and 667 of 669 branches (99.70%), against the specification's 90%. The one exclusion in ``signoff/txe.toml`` covers the wait count of a forced gather-list access. Two branches are not reached:

- ``txe_regs`` line 209, an APB reset seen in the cycle after the request. The request and ``preset`` change on ``pclk`` edges, so in simulation they reach the core in the same cycle or at least eight cycles apart. The APB side raises no request while the core is in reset, and a request that is pending when a core reset starts is dropped within about three ``pclk`` cycles, so no run reaches the branch. It stays for silicon, where the two synchronizers can resolve one cycle apart.
- ``txe_sched`` line 235, the hold of an APB access's wait count at its force value. The PSN write-back takes one port cycle, so an access that has waited long enough always gets the context port at once.

Mutants
~~~~~~~

The sign-off draw of 30 mutants leaves one survivor, at ``rtl/txe_vlq.sv`` line 202. Bit 2 of ``push_queue`` is stuck at 1 in the write enable of block count entry 4 of the VL 6 queue, so a push to VL 2 also writes that entry whenever the VL 6 tail points at it. The entry is free at that moment and the next push to VL 6 writes it before anything reads it, so no test can tell the mutant from the design. The sign-off check keeps it as a survivor because its own proof runs on the whole engine and gives up after about a minute, so it counts 29 of 30 caught, and 20 of 20 in control logic.

``make formal`` runs ``tests/formal/vlq_equivalence``, which proves the mutant equivalent at the level of ``txe_vlq``. It builds a miter of ``txe_vlq`` and the mutant with shared inputs and shared descriptor SRAM read data, and asserts in every cycle, from a start of zeros, that every output and every SRAM input pin of the two match. The clock gates keep their latch function (the miter steps both clock edges). yosys-abc merges the registers that match (``&lcorr``) and proves the rest with property-directed reachability (``pdr``). ``scan_en`` is held low, and two rules of the engine are assumed at the inputs:

- A push into a data VL queue comes only while ``queue_space`` shows room for it. The scheduler picks a slot only when its VL queue has room (``segment_eligible`` in ``txe_sched``), and the push follows in the next cycle, in which no earlier push is still held.
- A grant of a data VL comes only while ``head_valid`` shows a head packet. The arbiter grants only such a VL, and it does not arbitrate in a cycle in which a grant is registered, so the head cannot leave between its choice and its grant.

Each rule is seen to be needed, and a change that is not equivalent is seen to fail:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Rules
     - Result
     - Time (s)
   * - ``survivor``
     - ``push_queue[2]`` stuck at 1 in the gate of VL 6 entry 4
     - both
     - proved, invariant of 1,161 clauses
     - 59
   * - ``control``
     - ``push_queue[1]`` stuck at 0 in the gate of VL 2 entry 1, which is then never written
     - both
     - outputs differ in frame 9
     - 2
   * - ``survivor_without_space_rule``
     - the survivor
     - grant rule only
     - outputs differ in frame 195, after the VL 6 queue overflows
     - 34
   * - ``survivor_without_head_rule``
     - the survivor
     - push rule only
     - outputs differ in frame 19, after a grant of an empty queue
     - 5

A frame is one clock edge, so two frames make a core cycle. The proof covers ``txe_vlq`` alone. That the scheduler and the arbiter keep the two rules is read from their RTL above and is not proved.

References
----------

InfiniBand Architecture Specification, Volume 1: section 7.6.9 (VL arbitration), 7.7 (local route header), 7.8.1 (invariant CRC), 7.8.2 (variant CRC), 7.9 (flow control), 8.3 (global route header), 9.2 (base transport header).
