// Header builder

module txe_hdr #(
  parameter int SLOTS = 8
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           packet_valid,
  output logic                           packet_ready,
  input  txe_pkg::packet_t               packet,
  input  txe_pkg::slot_context_t         slot_context [SLOTS],
  input  logic [15:0]                    port_lid,
  input  logic [127:0]                   sgid,
  output logic                           header_done,
  output logic [txe_pkg::SLOT_BITS-1:0]  header_done_slot,
  output logic                           header_done_last,
  output logic                           header_valid,
  input  logic                           header_taken,
  output logic [479:0]                   header_data,
  output logic                           header_grh,
  output logic                           header_empty,
  output logic [3:0]                     header_tail
);

  localparam int RECORD_DEPTH = 16;
  localparam int RECORD_BITS = $clog2(RECORD_DEPTH);

  typedef struct packed {
    logic                   first;
    logic                   last;
    logic                   solicited;
    logic [23:0]            psn;
    logic [12:0]            payload_length;
    txe_pkg::slot_context_t fields;
  } record_t;

  txe_pkg::slot_context_t selected;
  txe_pkg::slot_context_t context_held;
  record_t                incoming;
  record_t                queue_entry [RECORD_DEPTH];
  record_t                source;
  logic [RECORD_BITS-1:0] queue_write;
  logic [RECORD_BITS-1:0] queue_read;
  logic [RECORD_BITS:0]   queue_count;
  logic                   capture;
  logic                   held_free;
  logic                   bypass;
  logic                   queue_pop;
  logic                   first_held;
  logic                   last_held;
  logic                   solicited_held;
  logic [23:0]            psn_held;
  logic [12:0]            length_held;
  logic                   load;
  logic                   held_clk;
  logic [10:0]            payload_words;
  logic [1:0]             pad;
  logic [10:0]            packet_words;
  logic [15:0]            grh_payload_length;
  logic [7:0]             opcode;
  logic [63:0]            lrh;
  logic [319:0]           grh;
  logic [95:0]            bth;
  logic [479:0]           network_order;

  // Select the slot context
  always_comb begin
    selected = '0;
    for (int s = 0; s < SLOTS; s++) begin
      selected = selected | (slot_context[s] & {$bits(txe_pkg::slot_context_t){packet.slot == txe_pkg::SLOT_BITS'(s)}});
    end
  end

  // Capture each record with a copy of its slot context as it arrives, so that the slot can be
  // released while earlier packets still wait for their payload. The queue covers about 60 cycles of
  // host DMA latency for packets of five beats.
  assign packet_ready = (queue_count != (RECORD_BITS + 1)'(RECORD_DEPTH)) & ~reset;
  assign capture = packet_valid & packet_ready;

  assign incoming.first = packet.first;
  assign incoming.last = packet.last;
  assign incoming.solicited = packet.solicited;
  assign incoming.psn = packet.psn;
  assign incoming.payload_length = packet.payload_length;
  assign incoming.fields = selected;

  // Load each entry through an enable rather than a clock gate. An entry's 271 flops spread over
  // the header builder, and a gated branch that wide arrives too unevenly for hold repair.
  for (genvar e = 0; e < RECORD_DEPTH; e++) begin : g_record
    record_t entry;

    always_ff @(posedge clk) begin
      if (capture & (queue_write == RECORD_BITS'(e))) begin
        entry <= incoming;
      end
    end

    assign queue_entry[e] = entry;
  end

  // Load the held header from the queue, or straight from the port when the queue is empty. A record
  // that goes straight through is still written to its entry, which the pointers then skip.
  assign held_free = ~header_valid | header_taken;
  assign bypass = capture & (queue_count == '0) & held_free;
  assign queue_pop = (queue_count != '0) & held_free;
  assign load = bypass | queue_pop;
  assign source = queue_pop ? queue_entry[queue_read] : incoming;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (capture) begin
        queue_write <= queue_write + 1'b1;
      end
      if (load) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (RECORD_BITS + 1)'(capture) - (RECORD_BITS + 1)'(load);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else if (load) begin
      header_valid <= 1'b1;
    end else if (header_taken) begin
      header_valid <= 1'b0;
    end
  end

  txe_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // Capture the packet and its slot context. The tail is the number of words
  // from LRH through pad in the last covered beat, with 0 for a full beat.
  always_ff @(posedge held_clk) begin
    first_held <= source.first;
    last_held <= source.last;
    solicited_held <= source.solicited;
    psn_held <= source.psn;
    length_held <= source.payload_length;
    context_held <= source.fields;
    header_grh <= source.fields.grh;
    header_empty <= source.payload_length == 13'd0;
    header_tail <= (source.fields.grh ? 4'd15 : 4'd5) + source.payload_length[5:2] + {3'd0, |source.payload_length[1:0]};
  end

  // Report each slot context copy
  always_ff @(posedge clk) begin
    if (reset) begin
      header_done <= 1'b0;
      header_done_slot <= '0;
      header_done_last <= 1'b0;
    end else begin
      header_done <= capture;
      if (capture) begin
        header_done_slot <= packet.slot;
        header_done_last <= packet.last;
      end
    end
  end

  // Count lengths in words
  assign payload_words = length_held[12:2] + {10'd0, |length_held[1:0]};
  assign pad = 2'd0 - length_held[1:0];
  assign packet_words = (context_held.grh ? 11'd16 : 11'd6) + payload_words;
  assign grh_payload_length = {3'd0, payload_words, 2'b00} + 16'd16;

  // Choose the opcode
  always_comb begin
    if (first_held & last_held) begin
      opcode = {2'b00, context_held.unreliable, 5'h04};
    end else if (first_held) begin
      opcode = {2'b00, context_held.unreliable, 5'h00};
    end else if (last_held) begin
      opcode = {2'b00, context_held.unreliable, 5'h02};
    end else begin
      opcode = {2'b00, context_held.unreliable, 5'h01};
    end
  end

  // Pack the header fields, most significant byte first
  assign lrh = {
    context_held.vl,
    4'd0,
    context_held.service_level,
    2'b00,
    context_held.grh ? 2'd3 : 2'd2,
    context_held.dlid,
    5'd0,
    packet_words,
    port_lid
  };

  assign grh = {
    4'd6,
    context_held.traffic_class,
    context_held.flow_label,
    grh_payload_length,
    8'h1B,
    context_held.hop_limit,
    sgid,
    context_held.dgid
  };

  assign bth = {
    opcode,
    solicited_held & last_held,
    context_held.migrated,
    pad,
    4'd0,
    context_held.pkey,
    8'd0,
    context_held.dest_qp,
    ~context_held.unreliable & last_held,
    7'd0,
    psn_held
  };

  assign network_order = context_held.grh ? {lrh, grh, bth} : {lrh, bth, 320'd0};

  // Put the first byte in bits 7:0
  always_comb begin
    for (int k = 0; k < 60; k++) begin
      header_data[8*k +: 8] = network_order[479-8*k -: 8];
    end
  end

endmodule
