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
  input  logic [txe_pkg::CONTEXT_BITS-1:0] packet_context,
  input  logic [txe_pkg::CONTEXTS-1:0]   packet_select,
  input  txe_pkg::slot_context_t         header_context [txe_pkg::CONTEXTS],
  input  logic [15:0]                    port_lid,
  input  logic [127:0]                   sgid,
  output logic                           header_done,
  output logic [txe_pkg::CONTEXT_BITS-1:0] header_done_context,
  output logic                           header_done_last,
  output logic                           header_valid,
  input  logic                           header_taken,
  output logic [479:0]                   header_data,
  output logic                           header_grh,
  output logic                           header_empty,
  output logic [3:0]                     header_tail
);

  txe_pkg::slot_context_t selected;
  txe_pkg::slot_context_t context_held;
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

  // Select the packet's header context
  always_comb begin
    selected = '0;
    for (int p = 0; p < txe_pkg::CONTEXTS; p++) begin
      selected = selected | (header_context[p] & {$bits(txe_pkg::slot_context_t){packet_select[p]}});
    end
  end

  // Hold one packet until the aligner takes its header
  assign packet_ready = (~header_valid | header_taken) & ~reset;
  assign load = packet_valid & packet_ready;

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
    first_held <= packet.first;
    last_held <= packet.last;
    solicited_held <= packet.solicited;
    psn_held <= packet.psn;
    length_held <= packet.payload_length;
    context_held <= selected;
    header_grh <= selected.grh;
    header_empty <= packet.payload_length == 13'd0;
    header_tail <= (selected.grh ? 4'd15 : 4'd5) + packet.payload_length[5:2] + {3'd0, |packet.payload_length[1:0]};
  end

  // Report the header context read
  always_ff @(posedge clk) begin
    if (reset) begin
      header_done <= 1'b0;
      header_done_context <= '0;
      header_done_last <= 1'b0;
    end else begin
      header_done <= load;
      if (load) begin
        header_done_context <= packet_context;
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
