// Send engine top

module txe #(
  parameter int SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         rst_active,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         wqe_valid,
  output logic         wqe_ready,
  input  logic [255:0] wqe_data,
  output logic         wqe_done_valid,
  output logic [7:0]   wqe_done_qp,
  output logic [3:0]   wqe_done_vl,

  output logic         dma_req_valid,
  input  logic         dma_req_ready,
  output logic [63:0]  dma_req_addr,
  output logic [12:0]  dma_req_len,

  input  logic         dma_rsp_valid,
  output logic         dma_rsp_ready,
  input  logic [511:0] dma_rsp_data,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [511:0] tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [63:0]  tx_byte_valid,

  input  logic         fc_valid,
  input  logic [3:0]   fc_vl,
  input  logic [11:0]  fc_fccl,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  import txe_pkg::*;

  // Resets
  logic reset;
  logic reset_early;
  logic preset;

  txe_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset       (reset),
    .reset_early (reset_early)
  );

  txe_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .reset       (preset),
    .reset_early ()
  );

  assign rst_active = reset;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Work-request port
  logic         request_word_valid;
  logic         request_word_ready;
  logic [255:0] request_word;
  logic         request_next_valid;
  logic [255:0] request_next;

  txe_slice #(
    .WIDTH (256)
  ) u_wqe_slice (
    .clk       (clk),
    .reset     (reset_early),
    .in_valid  (wqe_valid),
    .in_ready  (wqe_ready),
    .in_data   (wqe_data),
    .out_valid  (request_word_valid),
    .out_ready  (request_word_ready),
    .out_data   (request_word),
    .peek_valid (request_next_valid),
    .peek_data  (request_next)
  );

  // DMA read request port
  logic        dma_request_valid;
  logic        dma_request_ready;
  logic [63:0] dma_request_address;
  logic [12:0] dma_request_length;

  logic                 dma_request_final;
  logic [SLOT_BITS-1:0] dma_request_slot;
  logic                 dma_port_final;
  logic [SLOT_BITS-1:0] dma_port_slot;

  // Carry the slot and the message's last read beside the request, to tell when the port takes it
  txe_slice #(
    .WIDTH (78 + SLOT_BITS)
  ) u_dma_req_slice (
    .clk       (clk),
    .reset     (reset_early),
    .in_valid  (dma_request_valid),
    .in_ready  (dma_request_ready),
    .in_data   ({dma_request_final, dma_request_slot, dma_request_address, dma_request_length}),
    .out_valid (dma_req_valid),
    .out_ready (dma_req_ready),
    .out_data  ({dma_port_final, dma_port_slot, dma_req_addr, dma_req_len})
  );

  // Payload port, always ready because staging space is reserved ahead
  logic         payload_valid;
  logic [511:0] payload_data;

  txe_slice #(
    .WIDTH (512)
  ) u_dma_rsp_slice (
    .clk       (clk),
    .reset     (reset_early),
    .in_valid  (dma_rsp_valid),
    .in_ready  (dma_rsp_ready),
    .in_data   (dma_rsp_data),
    .out_valid (payload_valid),
    .out_ready (1'b1),
    .out_data  (payload_data)
  );

  // Packet port
  logic         beat_valid;
  logic         beat_ready;
  logic [511:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [63:0]  beat_byte_valid;

  txe_slice #(
    .WIDTH   (578),
    .CLEARED (66)
  ) u_tx_slice (
    .clk       (clk),
    .reset     (reset_early),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   ({beat_sop, beat_eop, beat_byte_valid, beat_data}),
    .out_valid (tx_valid),
    .out_ready (tx_ready),
    .out_data  ({tx_sop, tx_eop, tx_byte_valid, tx_data})
  );

  // Credit update edge registers
  logic        credit_valid;
  logic [3:0]  credit_vl;
  logic [11:0] credit_fccl;

  always_ff @(posedge clk) begin
    if (reset_early) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= fc_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_vl <= fc_vl;
    credit_fccl <= fc_fccl;
  end

  // APB slave and its crossing
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;

  txe_apb u_apb (
    .pclk               (pclk),
    .preset             (preset),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .pstrb              (pstrb),
    .pprot              (pprot),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .core_reset         (reset)
  );

  // Registers
  logic        enable;
  logic [4:0]  slot_cap;
  logic [15:0] port_lid;
  logic [7:0]  high_limit;
  logic [127:0] sgid;
  arb_entry_t  vlarb_high [16];
  arb_entry_t  vlarb_low [16];
  logic [4:0]  slots_in_use;
  logic [11:0] fctbs [8];
  logic [11:0] fccl [8];
  logic [7:0]  cap_stall;
  logic        packet_sent;
  logic        error_valid;
  logic [3:0]  error_code;
  logic [7:0]  error_qp;
  logic        mem_request;
  logic        mem_write;
  logic [1:0]  mem_table;
  logic [9:0]  mem_index;
  logic [255:0] mem_write_data;
  logic        mem_done;
  logic        mem_error;
  logic [255:0] mem_read_data;

  txe_regs #(
    .SLOTS (SLOTS)
  ) u_regs (
    .clk                (clk),
    .reset              (reset),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .apb_reset          (preset),
    .enable             (enable),
    .slot_cap           (slot_cap),
    .port_lid           (port_lid),
    .high_limit         (high_limit),
    .sgid               (sgid),
    .vlarb_high         (vlarb_high),
    .vlarb_low          (vlarb_low),
    .slots_in_use       (slots_in_use),
    .fctbs              (fctbs),
    .fccl               (fccl),
    .cap_stall          (cap_stall),
    .packet_sent        (packet_sent),
    .error_valid        (error_valid),
    .error_code         (error_code),
    .error_qp           (error_qp),
    .mem_request        (mem_request),
    .mem_write          (mem_write),
    .mem_table          (mem_table),
    .mem_index          (mem_index),
    .mem_write_data     (mem_write_data),
    .mem_done           (mem_done),
    .mem_error          (mem_error),
    .mem_read_data      (mem_read_data)
  );

  // Credit and VL arbiter
  logic       grant_valid;
  logic [3:0] grant_vl;
  logic [7:0] head_valid;
  logic [6:0] head_blocks [8];
  logic       vl15_head_valid;

  txe_arb u_arb (
    .clk             (clk),
    .reset           (reset),
    .fc_valid        (credit_valid),
    .fc_vl           (credit_vl),
    .fc_fccl         (credit_fccl),
    .head_valid      (head_valid),
    .head_blocks     (head_blocks),
    .vl15_head_valid (vl15_head_valid),
    .vlarb_high      (vlarb_high),
    .vlarb_low       (vlarb_low),
    .high_limit      (high_limit),
    .grant_valid     (grant_valid),
    .grant_vl        (grant_vl),
    .fctbs           (fctbs),
    .fccl            (fccl)
  );

  // Scheduler
  slot_context_t         header_context [CONTEXTS];
  logic [CONTEXT_BITS-1:0] slot_context_index [SLOTS];
  logic                  header_done;
  logic [CONTEXT_BITS-1:0] header_done_context;
  logic                  header_done_last;
  logic                  message_read_done;
  logic [SLOT_BITS-1:0]  message_read_slot;
  logic                  message_empty_done;
  logic [SLOT_BITS-1:0]  message_empty_slot;
  logic                  message_open;
  logic [SLOT_BITS-1:0]  message_open_slot;
  logic [7:0]            message_open_qp;
  logic [9:0]            message_open_gather_index;
  logic [4:0]            message_open_gather_count;
  logic                  message_open_empty;
  logic                  done_valid;
  logic [7:0]            done_qp;
  logic [3:0]            done_vl;
  logic [8:0]            queue_space;
  logic                  write_next;
  logic                  enqueue_valid;
  logic [3:0]            enqueue_vl;
  logic [6:0]            enqueue_blocks;
  descriptor_t           enqueue_descriptor;
  logic                  gather_store_valid;
  logic                  gather_store_ready;
  logic [9:0]            gather_store_index;
  logic [127:0]          gather_store_data;
  logic                  gather_access_request;
  logic                  gather_access_write;
  logic [9:0]            gather_access_index;
  logic [127:0]          gather_access_write_data;
  logic                  gather_access_done;
  logic [127:0]          gather_access_read_data;
  logic                  short_error_valid;
  logic [7:0]            short_error_qp;

  txe_sched #(
    .SLOTS (SLOTS)
  ) u_sched (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .request_word_valid       (request_word_valid),
    .request_word_ready       (request_word_ready),
    .request_word             (request_word),
    .request_next_valid       (request_next_valid),
    .request_next             (request_next[15:0]),
    .enable                   (enable),
    .slot_cap                 (slot_cap),
    .slots_in_use             (slots_in_use),
    .cap_stall                (cap_stall),
    .error_valid              (error_valid),
    .error_code               (error_code),
    .error_qp                 (error_qp),
    .mem_request              (mem_request),
    .mem_write                (mem_write),
    .mem_table                (mem_table),
    .mem_index                (mem_index),
    .mem_write_data           (mem_write_data),
    .mem_done                 (mem_done),
    .mem_error                (mem_error),
    .mem_read_data            (mem_read_data),
    .gather_store_valid       (gather_store_valid),
    .gather_store_ready       (gather_store_ready),
    .gather_store_index       (gather_store_index),
    .gather_store_data        (gather_store_data),
    .gather_access_request    (gather_access_request),
    .gather_access_write      (gather_access_write),
    .gather_access_index      (gather_access_index),
    .gather_access_write_data (gather_access_write_data),
    .gather_access_done       (gather_access_done),
    .gather_access_read_data  (gather_access_read_data),
    .short_error_valid        (short_error_valid),
    .short_error_qp           (short_error_qp),
    .queue_space              (queue_space),
    .write_next               (write_next),
    .enqueue_valid            (enqueue_valid),
    .enqueue_vl               (enqueue_vl),
    .enqueue_blocks           (enqueue_blocks),
    .enqueue_descriptor       (enqueue_descriptor),
    .header_context           (header_context),
    .slot_context_index       (slot_context_index),
    .header_done              (header_done),
    .header_done_context      (header_done_context),
    .header_done_last         (header_done_last),
    .message_read_done        (message_read_done),
    .message_read_slot        (message_read_slot),
    .message_empty_done       (message_empty_done),
    .message_empty_slot       (message_empty_slot),
    .message_open             (message_open),
    .message_open_slot        (message_open_slot),
    .message_open_qp          (message_open_qp),
    .message_open_gather_index (message_open_gather_index),
    .message_open_gather_count (message_open_gather_count),
    .message_open_empty       (message_open_empty),
    .done_valid               (done_valid),
    .done_qp                  (done_qp),
    .done_vl                  (done_vl)
  );

  // Message completion edge registers
  always_ff @(posedge clk) begin
    if (reset_early) begin
      wqe_done_valid <= 1'b0;
      wqe_done_qp <= '0;
      wqe_done_vl <= '0;
    end else begin
      wqe_done_valid <= done_valid;
      if (done_valid) begin
        wqe_done_qp <= done_qp;
        wqe_done_vl <= done_vl;
      end
    end
  end

  // VL descriptor queues
  logic        descriptor_valid;
  descriptor_t descriptor;
  logic        descriptor_pop;

  txe_vlq u_vlq (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .enqueue_valid      (enqueue_valid),
    .enqueue_vl         (enqueue_vl),
    .enqueue_blocks     (enqueue_blocks),
    .enqueue_descriptor (enqueue_descriptor),
    .queue_space        (queue_space),
    .write_next         (write_next),
    .head_valid         (head_valid),
    .head_blocks        (head_blocks),
    .vl15_head_valid    (vl15_head_valid),
    .grant_valid        (grant_valid),
    .grant_vl           (grant_vl),
    .descriptor_valid   (descriptor_valid),
    .descriptor         (descriptor),
    .descriptor_pop     (descriptor_pop)
  );

  // Gather lists and DMA reads
  logic       packet_valid;
  packet_t    packet;
  logic [CONTEXT_BITS-1:0] packet_context;
  logic [CONTEXTS-1:0] packet_select;
  logic       packet_ready;
  logic       fragment_valid;
  fragment_t  fragment;
  logic       fragment_ready;
  logic       stage_freed;

  txe_fetch #(
    .SLOTS (SLOTS)
  ) u_fetch (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .descriptor_valid         (descriptor_valid),
    .descriptor               (descriptor),
    .descriptor_pop           (descriptor_pop),
    .gather_store_valid       (gather_store_valid),
    .gather_store_ready       (gather_store_ready),
    .gather_store_index       (gather_store_index),
    .gather_store_data        (gather_store_data),
    .gather_access_request    (gather_access_request),
    .gather_access_write      (gather_access_write),
    .gather_access_index      (gather_access_index),
    .gather_access_write_data (gather_access_write_data),
    .gather_access_done       (gather_access_done),
    .gather_access_read_data  (gather_access_read_data),
    .short_error_valid        (short_error_valid),
    .short_error_qp           (short_error_qp),
    .dma_request_valid        (dma_request_valid),
    .dma_request_ready        (dma_request_ready),
    .dma_request_address      (dma_request_address),
    .dma_request_length       (dma_request_length),
    .dma_request_final        (dma_request_final),
    .dma_request_slot         (dma_request_slot),
    .dma_port_valid           (dma_req_valid),
    .dma_port_ready           (dma_req_ready),
    .dma_port_final           (dma_port_final),
    .dma_port_slot            (dma_port_slot),
    .message_read_done        (message_read_done),
    .message_read_slot        (message_read_slot),
    .message_empty_done       (message_empty_done),
    .message_empty_slot       (message_empty_slot),
    .slot_context_index       (slot_context_index),
    .message_open             (message_open),
    .message_open_slot        (message_open_slot),
    .message_open_qp          (message_open_qp),
    .message_open_gather_index (message_open_gather_index),
    .message_open_gather_count (message_open_gather_count),
    .message_open_empty       (message_open_empty),
    .packet_valid             (packet_valid),
    .packet                   (packet),
    .packet_context           (packet_context),
    .packet_select            (packet_select),
    .packet_ready             (packet_ready),
    .fragment_valid           (fragment_valid),
    .fragment                 (fragment),
    .fragment_ready           (fragment_ready),
    .stage_freed              (stage_freed)
  );

  // Transmit datapath nets
  logic                           stage_available;
  logic                           stage_read;
  logic [511:0]                   stage_data;
  logic                           datapath_advance;
  logic                           header_valid;
  logic                           header_taken;
  logic [479:0]                   header_data;
  logic                           header_grh;
  logic                           header_empty;
  logic [3:0]                     header_tail;
  logic                           aligned_valid;
  logic [511:0]                   aligned_data;
  logic                           aligned_sop;
  logic                           aligned_eop;
  logic                           aligned_last_data;
  logic                           aligned_spill;
  logic [3:0]                     aligned_tail;
  logic                           aligned_grh;

  // Staging FIFO
  txe_stage u_stage (
    .clk             (clk),
    .reset           (reset),
    .payload_valid   (payload_valid),
    .payload_data    (payload_data),
    .advance         (datapath_advance),
    .read_request    (stage_read),
    .available       (stage_available),
    .read_data       (stage_data),
    .stage_freed     (stage_freed)
  );

  // Header builder
  txe_hdr #(
    .SLOTS (SLOTS)
  ) u_hdr (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .packet_valid     (packet_valid),
    .packet_ready     (packet_ready),
    .packet           (packet),
    .packet_context   (packet_context),
    .packet_select    (packet_select),
    .header_context   (header_context),
    .port_lid         (port_lid),
    .sgid             (sgid),
    .header_done      (header_done),
    .header_done_context (header_done_context),
    .header_done_last (header_done_last),
    .header_valid     (header_valid),
    .header_taken     (header_taken),
    .header_data      (header_data),
    .header_grh       (header_grh),
    .header_empty     (header_empty),
    .header_tail      (header_tail)
  );

  // Aligner
  txe_align u_align (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .advance           (datapath_advance),
    .fragment_valid    (fragment_valid),
    .fragment_ready    (fragment_ready),
    .fragment          (fragment),
    .header_valid      (header_valid),
    .header_taken      (header_taken),
    .header_data       (header_data),
    .header_grh        (header_grh),
    .header_empty      (header_empty),
    .header_tail       (header_tail),
    .stage_available   (stage_available),
    .stage_read        (stage_read),
    .stage_data        (stage_data),
    .aligned_valid     (aligned_valid),
    .aligned_data      (aligned_data),
    .aligned_sop       (aligned_sop),
    .aligned_eop       (aligned_eop),
    .aligned_last_data (aligned_last_data),
    .aligned_spill     (aligned_spill),
    .aligned_tail      (aligned_tail),
    .aligned_grh       (aligned_grh)
  );

  // ICRC, VCRC and packet beat output
  txe_crc u_crc (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .aligned_valid     (aligned_valid),
    .aligned_data      (aligned_data),
    .aligned_sop       (aligned_sop),
    .aligned_eop       (aligned_eop),
    .aligned_last_data (aligned_last_data),
    .aligned_spill     (aligned_spill),
    .aligned_tail      (aligned_tail),
    .aligned_grh       (aligned_grh),
    .advance           (datapath_advance),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_sop          (beat_sop),
    .beat_eop          (beat_eop),
    .beat_byte_valid   (beat_byte_valid),
    .packet_sent       (packet_sent)
  );

endmodule
