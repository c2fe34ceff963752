TXE interface
=============

The send engine takes work requests and gather entries from the host on the west edge, reads the payload from host memory over a DMA read port, and sends InfiniBand packets to the link layer on the east edge. Credit updates come back from the link receive side. Software configures the engine and reads its status over APB4 on the south edge.

This document gives what is seen at the ports and in the registers. The header and CRC formats follow the InfiniBand Architecture Specification, Volume 1, chapters 7 (link layer) and 9 (transport layer). Section numbers below refer to that document.

Clocks and resets
-----------------

Two clocks drive the engine. Every port except the APB port is synchronous to the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1176 ps (850.3 MHz)
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks
   * - ``rst_active``
     - out
     - High while the core is in reset (registered on ``clk``)
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous
   * - ``scan_en``
     - in
     - Scan shift enable. Hold it low in functional operation
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs (chains 0 to 14 on ``clk``, chain 15 on ``pclk``)
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. Each is the last flop of its chain, so it is defined in scan shift and follows that flop's state, which reset does not set, in functional operation

``rst_n`` is synchronized by two flip-flops in the core domain and then registered once more. The output of that register is the core reset, and ``rst_active`` is that register. The core is therefore in reset in exactly the cycles in which ``rst_active`` is high. ``rst_active`` rises at the third rising edge of ``clk`` at which ``rst_n`` has been low, and falls at the third edge at which it has been high.

``presetn`` is synchronized the same way in the ``pclk`` domain.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``rst_n``
     - 80 ns (69 ``clk`` cycles, 8 ``pclk`` cycles)
     - core pipelines and queues, and the APB handshake, whose ``pclk`` side must see the core reset through its synchronizer
   * - ``presetn``
     - 40 ns (4 ``pclk`` cycles)
     - the APB slave, and the core side of the APB handshake, which sees the APB reset within 4 ``clk`` cycles

The minimum length of ``rst_n`` does not cover the host DMA latency, and no reset length can. Responses on ``dma_rsp`` carry no tag and are matched to reads by order, so the host DMA must discard the response to every read request that was accepted before ``rst_active`` fell, however late it returns, and must never present such a response to the engine after the reset. The first beat on ``dma_rsp`` after a core reset must belong to the first read requested after it.

The two resets can be applied alone or together, in any order and overlap.

Behavior in reset
~~~~~~~~~~~~~~~~~

While ``rst_active`` is high:

- ``wqe_ready``, ``dma_rsp_ready``, ``dma_req_valid`` and ``tx_valid`` are low, so no port accepts or offers a transfer.
- ``fc_valid`` is ignored, except in the last cycle in which ``rst_active`` is high (see the credit rules below).
- Every register, queue, slot and credit counter returns to its reset value. SRAM contents are kept but are not read or written.
- Every word that the work-request port has taken and not yet acted on is dropped, gather writes included. A gather write posted after the last send whose completion you saw before the reset may therefore be lost, so write it again before a send uses it.

A core reset alone is a link-level event. The host DMA must discard every response that it still owes, under the rule of section Minimum reset lengths, and the link layer must drop a packet that has started without ``tx_eop`` and re-initialize flow control for every VL, because FCTBS and FCCL restart at zero. The first transfer on any port can be accepted in the first cycle after ``rst_active`` falls.

The re-initialization must meet three rules, or the partner's buffer can overrun or a VL can stall:

- The partner sets its count of received blocks (ABR) of every VL to zero, in order behind every packet that was on the wire before the reset.
- The link layer presents no credit update that the partner computed before that point, neither in any cycle in which ``rst_active`` is high nor after it falls.
- Updates are repeated, as the periodic flow control packets are, because an update presented in any other cycle of the reset is lost. After ``rst_active`` falls, FCCL of every VL stays zero until an update is taken.

The engine takes credit updates around a core reset as follows. An update presented in a cycle in which ``rst_active`` is high is ignored, except in the last such cycle, the one that ends at the edge at which ``rst_active`` falls. An update in that last cycle is taken like any later one. It is registered at the edge at which ``rst_active`` falls and reaches FCCL at the next edge. The link layer cannot tell in advance which cycle of the reset is the last, which is why the second rule covers every cycle in which ``rst_active`` is high. An update presented before ``rst_active`` rises is cleared with FCCL by the reset.

A completion does not mean that a message's packets have left the engine. ``wqe_done_valid`` follows the message's last DMA read, and the packets can still wait for their headers or be in the staging buffer, the aligner, the CRC unit or the ``tx`` register slice. A core reset alone therefore loses every packet, or part of one, that has not been accepted on ``tx``, even for a message that has completed. A message in progress may also have a prefix on the wire, while the next PSN in its QP context is still the one written at the last release of its QP. Before you set ``CONTROL.ENABLE`` again after a core reset alone, do one of the following for each RC QP with a message that the responder has not acknowledged:

- Rewrite the next PSN in its QP context (a read and a write through ``MEM_COMMAND``) to the PSN after the last one that the responder has acknowledged, and post again every message that the responder has not acknowledged, in their first order.
- Move the QP to the error state, clear the valid bit of its QP context and post no more sends for it.

A UC QP has no acknowledgements to rebuild from. Any of its messages posted before the reset may be lost in whole or in part, as on any UC path.

An APB reset alone leaves the core running. ``presetn`` reaches the APB slave through its synchronizer and one more register, so the slave holds ``pready``, ``pslverr`` and ``prdata`` low from the fourth ``pclk`` edge after ``presetn`` falls until ``presetn`` rises. Before that edge an APB transfer that was in progress can still complete, with ``pready`` high for one cycle, or be abandoned. A write that was in progress may or may not take effect. An access whose setup phase is in the first ``pclk`` cycle after ``presetn`` rises is served normally.

APB accesses while the core is in reset complete with ``pslverr`` high and ``prdata`` zero, and change nothing. This holds for every access whose setup phase starts while ``rst_active`` is high and at least 3 ``pclk`` cycles after it rose. An access that starts at least 3 ``pclk`` cycles after ``rst_active`` falls is served normally. An access that starts inside either 3-cycle window, or that is in progress when ``rst_n`` falls, completes within 8 ``pclk`` cycles of the window with one of the two outcomes. One exception: a ``MEM_COMMAND`` write that is in progress when ``rst_n`` falls can have written its SRAM entry and still complete with ``pslverr``, because the core can finish the SRAM access just before the reset clears its acknowledgement, which the APB side then never sees. SRAM contents survive a core reset, so rewrite such an entry after the reset.

Ports
-----

Every valid/ready port follows the same rules. A transfer takes place at a rising edge of ``clk`` at which valid and ready are both high. Once an output valid is high, it stays high and its data stays unchanged until the transfer. Ready may change in any cycle. Every port is registered at the block edge.

West: work requests
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``wqe_valid``
     - in
     - A work-request word is offered
   * - ``wqe_ready``
     - out
     - The engine accepts it. Outside reset it is low only while the port's register slice and its skid entry both hold a word
   * - ``wqe_data[255:0]``
     - in
     - The word, one of the kinds below
   * - ``wqe_done_valid``
     - out
     - A message has completed. High for exactly one cycle when its slot is released, with no ready. At most one completion is reported per cycle, and a refused send reports none
   * - ``wqe_done_qp[7:0]``
     - out
     - QP number of the completed message, valid with ``wqe_done_valid``
   * - ``wqe_done_vl[3:0]``
     - out
     - VL of the completed message (from the address vector read at its start), valid with ``wqe_done_valid``

Bits 3 to 0 of every word give its kind. A word of another kind is consumed, counted in ``ERRORS`` with error code 1, and has no other effect.

Gather write (kind 1) stores one gather entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - 1
   * - 17:8
     - gather index, 0 to 1023
   * - 191:128
     - entry bits 63:0, the host address of the data
   * - 223:192
     - entry bits 95:64, the length in bytes
   * - 255:224
     - entry bits 127:96, stored and readable, not used by the engine

Send (kind 2) starts one SEND message:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - 2
   * - 4
     - solicited event: sets BTH.SE in the last packet of the message
   * - 15:8
     - QP number, 0 to 255
   * - 63:32
     - message length in bytes, 0 to 2\ :sup:`31`
   * - 73:64
     - index of the first gather entry
   * - 84:80
     - number of gather entries, 0 to 16

Other bits are ignored. The message takes its gather entries from consecutive indices, modulo 1024, starting at the first. An entry of length zero is skipped.

The words form one in-order stream. A gather write lands in the gather list before any later word is acted on, so a send always sees the gather entries written ahead of it.

The three completion outputs come straight from flops, are zero while the core is in reset, and report every accepted send exactly once, in the order of the releases. Completions of one QP come in the order of its sends. A completion means that the DMA read request port has accepted the message's last read, and that the engine will read none of its gather entries again. The headers of its packets can still be formed later, from the header fields that the message read at its start. ``PORT_LID`` and ``SGID0`` to ``SGID3`` are read when each header is formed, so a change of them after a completion can still reach that message's packets. The gather entries of a message must not be rewritten, by a gather write on this port or through ``MEM_COMMAND``, between its send and its completion. The outcome of such a rewrite is given in section Ordering and shared resources.

An accepted send holds a slot until it is released. The slot is released when the last DMA read of the message's last packet has been accepted on the DMA read request port (``dma_req_valid`` and ``dma_req_ready`` high at one edge). A message with no payload is released when its packet starts in the engine, after its grant. The engine keeps the header fields of up to 12 released messages whose headers are not yet formed. While it holds 12, for example while ``tx_ready`` is low, further releases and their completions wait, so a returned credit always finds a slot that can take a send. When the last packet ends in zeros past a short gather list, the zeros follow every earlier read of the message through the DMA port, and the release follows them. The release writes the next PSN back to the QP context.

A send is refused, consumed and counted in ``ERRORS`` when its QP context is not valid (code 2), when its address vector names VL 8 to 14 (code 3), or when it names more than 16 gather entries (code 4). A send refused for several reasons reports the lowest of its codes. A send is refused as soon as it reaches the head of the port, whatever the value of ``CONTROL.ENABLE``. A refused send sends nothing.

A send that is accepted waits at the port while any of these holds. Every later word waits behind it, and ``wqe_ready`` falls once the port's register slice and its skid entry hold the waiting send and the word after it:

- ``CONTROL.ENABLE`` is 0.
- Its VL is a data VL and holds ``SLOT_CAP`` slots already. Each such cycle increments ``CAP_STALLS`` of that VL.
- No slot is free for it. One slot is kept for VL15, so data VLs together hold at most ``SLOTS`` minus 1 slots.

Gather writes also wait behind a waiting send, because the stream is in order.

A send whose QP already has a message in a slot does not wait at the port. It is accepted into a free slot under the rules above, and none of its packets is formed until every earlier message of its QP has been released. Its first PSN is then the PSN that follows the earlier message's last packet, so the PSNs of one QP run on across messages and its packets leave in the order of its sends. The message takes its header fields from the address vector at its acceptance.

Slot credits
~~~~~~~~~~~~

The host keeps count of the slots, so that a send never waits at the port for a slot or for the cap, and a VL without flow-control credit never holds the port for the other VLs or for VL15. The host follows these rules:

.. list-table::
   :header-rows: 1

   * - Class
     - Credits after a core reset
     - Other limit
   * - VL15
     - 1
     -
   * - Data VLs 0 to 7, shared
     - ``SLOTS`` minus 1 (3)
     - at most ``SLOT_CAP`` messages outstanding on each data VL

A message is outstanding from its send to its completion. Posting a send spends one credit of its VL's class, and each ``wqe_done_valid`` returns one credit to the class of ``wqe_done_vl``. Gather writes and words of other kinds need no credit. A core reset ends every outstanding message without a completion, and the host then starts again from the credits above. Change ``SLOT_CAP`` only while no message is outstanding.

A send that the engine refuses (``ERRORS`` codes 2 to 4) takes no slot and gets no completion, so its credit stays spent. ``ERROR_INFO`` holds only the last error, and after two errors between reads you cannot tell which send was refused. The three codes come only from settings that software makes itself:

- code 2, the valid bit of the QP context,
- code 3, a VL of 8 to 14 in the address vector,
- code 4, more than 16 gather entries in the send.

Check all three before you post a send. A refused send is then a driver fault, and you recover from it with a core reset (section Behavior in reset), which returns every credit.

The engine charges a send to the VL that it reads from the address vector when it accepts the send, and that can be some time after you post it. Change the VL of a QP's address vector only while the QP has no send that is posted and not yet completed. If the VL must change earlier, charge each such send to both the old and the new VL, in their classes and against their caps, until its completion, and then return both credits. Otherwise the engine counts the send against the new VL while the host counted it against the old one, and the host's credit counts drift.

A host that keeps these rules never sees a send wait for a slot or the cap. A host that breaks them sees the waits listed above, and ``CAP_STALLS`` counts the cycles of the cap wait for each VL.

A data VL without flow-control credit keeps its messages outstanding until credit comes, so it can hold at most ``SLOT_CAP`` of the shared credits. The other data VLs keep ``SLOTS`` minus 1 minus k times ``SLOT_CAP`` credits while k VLs have no flow-control credit, and VL15 always keeps its own. With 4 slots and the reset value of 2, one such VL leaves one credit for the other data VLs. Two such VLs can take all three, and the host then holds sends for the other data VLs until a completion. Set ``SLOT_CAP`` to 1 to keep a credit for the other data VLs while two VLs have no credit.

A send that waits in its slot behind an earlier message of its QP (section West: work requests) holds that slot and counts against the cap of its own VL for as long as it waits. When the earlier message is on another VL that has no flow-control credit (the QP's VL was changed between the two sends), the later send keeps a shared credit and a place under its own VL's cap until the starved VL gets credit, although its own VL has credit. The credit rules above already count the send on its own VL, so the port is not held, but the other data VLs have one credit fewer for that time.

West: DMA read requests
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``dma_req_valid``
     - out
     - A read request is offered
   * - ``dma_req_ready``
     - in
     - The host DMA accepts it
   * - ``dma_req_addr[63:0]``
     - out
     - Host byte address
   * - ``dma_req_len[12:0]``
     - out
     - Length in bytes, 1 to 4096

The engine reads a packet's payload only after the packet is granted. Its payload is split into one read for each piece that lies in one gather entry, in order. A read never crosses a gather entry or a packet.

West: payload
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``dma_rsp_valid``
     - in
     - A payload beat is offered
   * - ``dma_rsp_ready``
     - out
     - The engine accepts it
   * - ``dma_rsp_data[511:0]``
     - in
     - 64 bytes, the byte at the lowest address in bits 7:0

The host DMA returns the data of every read in request order, in ceil(length / 64) beats. Each read starts in a new beat at bits 7:0. Bytes past the length in the last beat are ignored. Staging space is reserved for every beat before its read is issued, so ``dma_rsp_ready`` is high in every cycle in which the core is not in reset.

East: packets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tx_valid``
     - out
     - A packet beat is offered
   * - ``tx_ready``
     - in
     - The link layer accepts it
   * - ``tx_data[511:0]``
     - out
     - 64 bytes of the packet, byte 64k + i of the packet in bits 8i+7:8i of beat k
   * - ``tx_sop``
     - out
     - First beat of a packet
   * - ``tx_eop``
     - out
     - Last beat of a packet
   * - ``tx_byte_valid[63:0]``
     - out
     - Bit i is high when byte i of the beat belongs to the packet. All ones except on the last beat, where bytes 0 to n-1 are valid

A packet starts with ``tx_sop`` and ends with ``tx_eop``. A packet of one beat has both. The arbiter starts a packet at most once every two cycles, so while ``tx_ready`` stays high a one-beat packet can be followed by an idle cycle.

East: credit updates
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``fc_valid``
     - in
     - An update is present in this cycle. It has no ready
   * - ``fc_vl[3:0]``
     - in
     - The VL
   * - ``fc_fccl[11:0]``
     - in
     - The new flow-control credit limit (FCCL) of that VL

An update sets FCCL of VL 0 to 7 to ``fc_fccl``. Updates for VL 8 to 15 are ignored, and so are updates in every cycle in which ``rst_active`` is high except the last (section Behavior in reset). A grant of the same VL in the same cycle sees the old FCCL.

The partner must advertise at most 2048 blocks beyond its ABR (section 7.9.4). The credit check below is exact only under that bound.

South: APB
~~~~~~~~~~

The APB4 slave runs on ``pclk`` and is reset by ``presetn``. Its ports are ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``, ``pstrb[3:0]``, ``pprot[2:0]`` (in) and ``prdata[31:0]``, ``pready``, ``pslverr`` (out). Every access inserts wait states while the request crosses to the core and the response comes back, typically 4 to 8 ``pclk`` cycles. ``pstrb`` selects the bytes written. ``pprot`` is ignored.

Packets
-------

The engine sends SEND packets of the RC and UC transports: FIRST, MIDDLE, LAST and ONLY. A packet is:

.. list-table::
   :header-rows: 1

   * - Part
     - Bytes
   * - LRH (section 7.7)
     - 8
   * - GRH (section 8.3), when the address vector asks for it
     - 40
   * - BTH (section 9.2)
     - 12
   * - payload
     - 0 to MTU
   * - pad, zeros
     - 0 to 3, to a multiple of 4
   * - ICRC (section 7.8.1)
     - 4
   * - VCRC (section 7.8.2)
     - 2

Header fields are sent most significant byte first.

Segmentation
~~~~~~~~~~~~

A message of length L with the QP's MTU (256, 512, 1024, 2048 or 4096 bytes) is sent as ceil(L / MTU) packets, or one packet when L is 0. Each packet carries MTU bytes except the last, which carries the rest. The opcode is ONLY for a single packet, otherwise FIRST, MIDDLE and LAST. The first packet takes the PSN stored in the QP context, each further packet the next PSN modulo 2\ :sup:`24`, and the PSN after the last packet is written back to the context when the message's slot is released.

Header fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - LRH.VL
     - address vector VL
   * - LRH.LVer
     - 0
   * - LRH.SL
     - address vector SL
   * - LRH.LNH
     - 3 (GRH follows) or 2 (BTH follows)
   * - LRH.DLID
     - address vector DLID
   * - LRH.PktLen
     - (header + payload + pad + 4) / 4, in words from LRH through ICRC
   * - LRH.SLID
     - ``PORT_LID`` as it stands when the packet's header is formed
   * - GRH.IPVer, TClass, FlowLabel
     - 6, address vector traffic class, address vector flow label
   * - GRH.PayLen
     - 12 + payload + pad + 4, in bytes from BTH through ICRC
   * - GRH.NxtHdr, HopLmt
     - 0x1B, address vector hop limit
   * - GRH.SGID, DGID
     - ``SGID0`` to ``SGID3`` as they stand when the packet's header is formed, address vector DGID
   * - BTH.OpCode
     - RC: 0x00 FIRST, 0x01 MIDDLE, 0x02 LAST, 0x04 ONLY. UC: 0x20, 0x21, 0x22, 0x24
   * - BTH.SE
     - solicited event of the send, in LAST and ONLY packets, else 0
   * - BTH.M
     - QP context migrated bit
   * - BTH.PadCnt
     - pad bytes
   * - BTH.TVer
     - 0
   * - BTH.P_Key
     - QP context P_Key
   * - BTH.Resv8a
     - 0
   * - BTH.DestQP
     - QP context destination QP
   * - BTH.A
     - 1 in LAST and ONLY packets of RC, else 0
   * - BTH.PSN
     - as above

Reserved bits are zero.

CRCs
~~~~

The ICRC is the CRC-32 of Ethernet (polynomial 0x04C11DB7, bits reflected, initial value all ones, final inversion, as computed by zlib's ``crc32``). It covers the packet from the first byte of LRH through the pad, with the variant fields set to ones (section 7.8.1). The fields set to ones are:

.. list-table::
   :header-rows: 1

   * - Packet
     - Bytes set to ones
   * - without GRH
     - LRH.VL (the high four bits of LRH byte 0) and BTH.Resv8a (BTH byte 4)
   * - with GRH
     - all eight LRH bytes (bits 63:0 of the first beat), GRH.TClass, GRH.FlowLabel and GRH.HopLmt (GRH bytes 0 to 3 except the IPVer nibble, and byte 7), and BTH.Resv8a (BTH byte 4)

The LRH of a packet with a GRH is replaced by ones because a router rewrites it. The four ICRC bytes are sent least significant byte first.

The VCRC is a CRC-16 with polynomial 0x100B, bits reflected, initial value 0xFFFF and final inversion. It covers the packet from the first byte of LRH through the ICRC, with no field masked. The two VCRC bytes are sent least significant byte first.

Flow control and VL arbitration
-------------------------------

Credits
~~~~~~~

Each data VL 0 to 7 has a 12-bit count of total blocks sent (FCTBS) and a 12-bit credit limit (FCCL), both zero after reset (section 7.9.4). A packet occupies ceil(bytes / 64) blocks, counting every byte from LRH through VCRC. A packet of a data VL may be granted only when (FCCL - (FCTBS + blocks)) modulo 4096 is at most 2048. The grant adds its blocks to FCTBS, modulo 4096, within two cycles. VL15 has no credit check.

Arbitration
~~~~~~~~~~~

Packets of one VL leave in the order in which they were queued. A VL has a packet for the arbiter once that packet's descriptor is in its queue. The arbiter picks the VL of the next packet as in section 7.6.9:

1. A queued VL15 packet goes first.
2. Otherwise a data VL packet that has credit is chosen from the high-priority table or the low-priority table. Each table has 16 entries of a VL and a weight in units of 64 bytes. Entries of weight 0 and entries that name VL 8 to 15 are skipped.
3. Within a table, the current entry keeps the grant while its VL has a packet with credit and its remaining weight is above zero. Each grant subtracts the packet's blocks from the remaining weight, down to zero. Otherwise the next entry in table order whose VL has a packet with credit becomes current, with its full weight. After a core reset the search of each table starts at entry 0.
4. The high-priority table goes first. When a low-priority packet with credit is waiting, a high-priority packet is chosen only while the high-priority packets granted since the last low-priority packet total fewer than ``HIGH_LIMIT`` × 64 blocks, counted as for credit, so the packet that crosses the limit is sent whole. With ``HIGH_LIMIT`` 0 one high-priority packet is sent, and 255 sets no limit. The count also runs while no low-priority packet waits.

A VL that appears in neither table is never sent. The arbiter grants at most one packet every two cycles.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1

   * - Where requests meet
     - Outcome
   * - Two messages of one QP
     - All packets of the first leave before any of the second, and the PSNs run on from the first to the second. The second is accepted into its own slot without waiting, and its packets are formed only after the first's slot is released, as defined in section West: work requests.
   * - Messages of different QPs on one VL
     - Packets leave in the order of their descriptors, and descriptors of messages in different slots interleave round-robin.
   * - Packets on different VLs
     - The order follows the arbitration above and the credits, and is not otherwise fixed.
   * - Gather write and a later send that uses the entry
     - The send sees the new entry.
   * - Gather write and APB write to one gather entry
     - The order is free: the entry holds whichever lands last.
   * - APB access and the scheduler on one SRAM
     - The scheduler goes first, but an APB access waits no more than 8 ``clk`` cycles for the SRAM.
   * - APB write to the QP context of a QP that holds a slot
     - Completes with ``pslverr`` and changes nothing.
   * - APB write to the QP context or address vector of a completed message whose headers are not yet formed
     - Takes effect. The message's remaining headers are built from the fields that it read at its start.
   * - APB write to an address vector in use
     - Takes effect. A message in progress keeps the header fields that it read at its start. A send that is posted but not yet accepted takes the new fields, its VL among them (section Slot credits).
   * - Gather write or APB write to a gather entry of a message before its completion
     - Not allowed (section West: work requests). The entry is written, and the message reads gather entries as it goes. Its first entry is read when its first packet is queued, before the grant, and each later entry can be read as soon as the previous one is used up, ahead of the packet that needs it, so the message may send either the old or the new entry's bytes.
   * - Message longer than its gather entries
     - The bytes past the last entry are sent as zeros, and ``ERRORS`` counts the message once with code 5. No port is held.

Registers
---------

Registers are 32 bits wide at word addresses. An address whose bits 1:0 are not zero is unmapped. A read of an unmapped address returns zero with ``pslverr``. A write to a read-only or unmapped address changes nothing and completes with ``pslverr``. Bits outside a register's listed fields read as zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54584501
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``: sends are accepted from the work-request port
   * - 0x008
     - ``SLOTS``
     - RO
     - ``SLOTS``
     - bits 4:0 number of slots, bits 12:8 slots in use
   * - 0x00C
     - ``SLOT_CAP``
     - RW
     - ``SLOTS``/2
     - bits 4:0 most slots that one data VL may hold
   * - 0x010
     - ``PORT_LID``
     - RW
     - 0
     - bits 15:0 source LID
   * - 0x014
     - ``HIGH_LIMIT``
     - RW
     - 0
     - bits 7:0 limit of high priority
   * - 0x020 to 0x02C
     - ``SGID0`` to ``SGID3``
     - RW
     - 0
     - source GID, ``SGID0`` bits 31:24 are GID byte 0 (sent first)
   * - 0x040 + 4n
     - ``VLARB_HIGH[n]``, n = 0 to 15
     - RW
     - 0
     - bits 3:0 VL, bits 15:8 weight
   * - 0x080 + 4n
     - ``VLARB_LOW[n]``, n = 0 to 15
     - RW
     - VL n, weight 64 for n below 8; 0 otherwise
     - bits 3:0 VL, bits 15:8 weight
   * - 0x100 + 4v
     - ``CREDIT[v]``, v = 0 to 7
     - RO
     - 0
     - bits 11:0 FCTBS, bits 27:16 FCCL
   * - 0x120 + 4v
     - ``CAP_STALLS[v]``, v = 0 to 7
     - RO
     - 0
     - cycles in which a send waited at the port for the slot cap of VL v
   * - 0x140
     - ``PACKETS``
     - RO
     - 0
     - packets sent
   * - 0x144
     - ``ERRORS``
     - RO
     - 0
     - refused sends and short gather lists
   * - 0x148
     - ``ERROR_INFO``
     - RO
     - 0
     - bits 3:0 code of the last error, bits 15:8 its QP number. For code 1, bits 15:8 hold bits 15:8 of the word
   * - 0x200
     - ``MEM_ADDRESS``
     - RW
     - 0
     - bits 9:0 entry index, bits 13:12 table: 0 QP context, 1 address vector, 2 gather list
   * - 0x204
     - ``MEM_COMMAND``
     - WO
     - 0
     - write 1 to read the entry into ``MEM_DATA``, 2 to write ``MEM_DATA`` to it. A read returns zero without ``pslverr``
   * - 0x220 + 4n
     - ``MEM_DATA[n]``, n = 0 to 7
     - RW
     - 0
     - entry bits 32n+31:32n

Counters are 32 bits wide and wrap. A write to ``MEM_COMMAND`` completes when the SRAM access is done. The command is the value of the bytes that ``pstrb`` selects, with the other bytes taken as zero. The write completes with ``pslverr``, and nothing is written, for table 3, for any other command value, and for a write to the QP context of a QP that holds a slot. QP context and address vector entries use index bits 7:0. Gather entries use ``MEM_DATA0`` to ``MEM_DATA3``, and a gather read leaves ``MEM_DATA4`` to ``MEM_DATA7`` unchanged.

Tables
~~~~~~

QP send context, 256 bits for each QP:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 1
     - transport: 0 RC, 1 UC
   * - 2
     - migrated (BTH.M)
   * - 6:4
     - MTU: 1 = 256, 2 = 512, 3 = 1024, 4 = 2048, 5 = 4096 bytes. Other values are taken as 4096
   * - 31:8
     - destination QP
   * - 47:32
     - P_Key
   * - 87:64
     - next PSN, written back at the end of every message

Address vector, 256 bits for each QP:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - DLID
   * - 19:16
     - SL
   * - 23:20
     - VL: 0 to 7, or 15
   * - 24
     - GRH present
   * - 39:32
     - traffic class
   * - 59:40
     - flow label
   * - 71:64
     - hop limit
   * - 255:128
     - DGID, bits 255:248 are GID byte 0 (sent first)

Gather entry, 128 bits: address in bits 63:0, length in bytes in bits 95:64, bits 127:96 unused.

All other bits are stored and read back, and have no effect.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Payload rate
     - one 64-byte beat per cycle, sustained, for payloads whose gather entries are multiples of 64 bytes except the last of each packet
   * - 4 KB-MTU packet with GRH (4162 bytes, 66 beats)
     - one every 66 cycles, back to back
   * - Latency
     - at most 12 cycles, from the edge at which a payload beat is accepted on ``dma_rsp`` to the edge at which the last packet beat that carries any of its bytes is accepted on ``tx``, with no other traffic and ``tx_ready`` high. For the last payload beat of a packet that beat is the one that carries the VCRC. When that packet beat also carries bytes of later payload beats, of the same read or another, the latency grows by the cycles beyond one between the payload beat and the last of them
   * - Zero-byte send to wire, idle engine
     - 16 cycles without GRH and 17 with GRH, from the edge at which ``wqe`` takes the send to the edge at which ``tx`` takes the packet's last beat, with no other traffic, ``tx_ready`` high and credit on the VL. A send on VL15 takes one cycle less
   * - Packet start
     - at most one packet every two cycles
   * - DMA latency covered at full rate
     - about 60 cycles, with the 128-beat staging buffer
   * - Short messages, ``SLOTS`` at 4
     - a message holds its slot for 14 cycles from its send to its completion with one 5-beat packet and a DMA latency of 2, and 11 cycles with no payload, so a host that posts on each returned credit gets one 256-byte message every 5 cycles, the full rate, and one zero-byte message every 4 cycles, against 2 at the full rate. The 256-byte messages hold their slots 14 cycles and keep the full rate at every DMA latency up to 60 cycles

Each extra partial beat of a gather entry costs one input cycle.
