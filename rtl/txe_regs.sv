// Configuration and status registers

module txe_regs
  import txe_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         request,
  input  logic [11:0]  request_address,
  input  logic         request_write,
  input  logic [31:0]  request_write_data,
  input  logic [3:0]   request_strobe,
  output logic         acknowledge,
  output logic [31:0]  response_read_data,
  output logic         response_error,
  input  logic         apb_reset,
  output logic         enable,
  output logic [4:0]   slot_cap,
  output logic [15:0]  port_lid,
  output logic [7:0]   high_limit,
  output logic [127:0] sgid,
  output arb_entry_t   vlarb_high [16],
  output arb_entry_t   vlarb_low [16],
  input  logic [4:0]   slots_in_use,
  input  logic [11:0]  fctbs [8],
  input  logic [11:0]  fccl [8],
  input  logic [7:0]   cap_stall,
  input  logic         packet_sent,
  input  logic         error_valid,
  input  logic [3:0]   error_code,
  input  logic [7:0]   error_qp,
  output logic         mem_request,
  output logic         mem_write,
  output logic [1:0]   mem_table,
  output logic [9:0]   mem_index,
  output logic [255:0] mem_write_data,
  input  logic         mem_done,
  input  logic         mem_error,
  input  logic [255:0] mem_read_data
);

  localparam logic [31:0] IDENTIFICATION = 32'h5458_4501;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    MEMORY,
    RESPOND
  } state_t;

  state_t state;
  logic   request_seen;
  logic   apb_reset_seen;

  // Request fields, held in the core once the request is seen
  logic [11:0] address;
  logic        write;
  logic [31:0] write_data;
  logic [31:0] write_mask;

  // Register contents
  logic [31:0] sgid_word [4];
  logic [3:0]  high_vl [16];
  logic [7:0]  high_weight [16];
  logic [3:0]  low_vl [16];
  logic [7:0]  low_weight [16];
  logic [31:0] cap_stall_count [8];
  logic [31:0] packet_count;
  logic [31:0] error_count;
  logic [3:0]  last_error_code;
  logic [7:0]  last_error_qp;
  logic [9:0]  memory_index;
  logic [1:0]  memory_table;
  logic [31:0] memory_data [8];

  // Address decode
  logic        word_aligned;
  logic        is_identification;
  logic        is_control;
  logic        is_slots;
  logic        is_slot_cap;
  logic        is_port_lid;
  logic        is_high_limit;
  logic        is_sgid;
  logic        is_vlarb_high;
  logic        is_vlarb_low;
  logic        is_credit;
  logic        is_cap_stalls;
  logic        is_packets;
  logic        is_errors;
  logic        is_error_info;
  logic        is_memory_address;
  logic        is_memory_command;
  logic        is_memory_data;
  logic        writable;
  logic        mapped;
  logic [31:0] read_value;
  logic [31:0] command;
  logic        command_valid;

  // Synchronize the request and the APB reset
  txe_sync u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (request),
    .q     (request_seen)
  );

  txe_sync u_apb_reset_sync (
    .clk   (clk),
    .reset (reset),
    .d     (apb_reset),
    .q     (apb_reset_seen)
  );

  // Sample the request fields, stable while the synchronized request is high
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen && !apb_reset_seen) begin
      address <= request_address;
      write <= request_write;
      write_data <= request_write_data;
      write_mask <= {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};
    end
  end

  // Decode the held address
  assign word_aligned = address[1:0] == 2'd0;
  assign is_identification = word_aligned && address[11:2] == 10'h000;
  assign is_control = word_aligned && address[11:2] == 10'h001;
  assign is_slots = word_aligned && address[11:2] == 10'h002;
  assign is_slot_cap = word_aligned && address[11:2] == 10'h003;
  assign is_port_lid = word_aligned && address[11:2] == 10'h004;
  assign is_high_limit = word_aligned && address[11:2] == 10'h005;
  assign is_sgid = word_aligned && address[11:4] == 8'h02;
  assign is_vlarb_high = word_aligned && address[11:6] == 6'h01;
  assign is_vlarb_low = word_aligned && address[11:6] == 6'h02;
  assign is_credit = word_aligned && address[11:5] == 7'h08;
  assign is_cap_stalls = word_aligned && address[11:5] == 7'h09;
  assign is_packets = word_aligned && address[11:2] == 10'h050;
  assign is_errors = word_aligned && address[11:2] == 10'h051;
  assign is_error_info = word_aligned && address[11:2] == 10'h052;
  assign is_memory_address = word_aligned && address[11:2] == 10'h080;
  assign is_memory_command = word_aligned && address[11:2] == 10'h081;
  assign is_memory_data = word_aligned && address[11:5] == 7'h11;

  assign writable = is_control || is_slot_cap || is_port_lid || is_high_limit || is_sgid || is_vlarb_high || is_vlarb_low || is_memory_address || is_memory_command || is_memory_data;

  // Select the read data
  assign mapped = writable || is_identification || is_slots || is_credit || is_cap_stalls || is_packets || is_errors || is_error_info;

  always_comb begin
    read_value = 32'd0;
    if (is_identification) begin
      read_value = IDENTIFICATION;
    end else if (is_control) begin
      read_value = {31'd0, enable};
    end else if (is_slots) begin
      read_value = {19'd0, slots_in_use, 3'd0, 5'(SLOTS)};
    end else if (is_slot_cap) begin
      read_value = {27'd0, slot_cap};
    end else if (is_port_lid) begin
      read_value = {16'd0, port_lid};
    end else if (is_high_limit) begin
      read_value = {24'd0, high_limit};
    end else if (is_sgid) begin
      read_value = sgid_word[address[3:2]];
    end else if (is_vlarb_high) begin
      read_value = {16'd0, high_weight[address[5:2]], 4'd0, high_vl[address[5:2]]};
    end else if (is_vlarb_low) begin
      read_value = {16'd0, low_weight[address[5:2]], 4'd0, low_vl[address[5:2]]};
    end else if (is_credit) begin
      read_value = {4'd0, fccl[address[4:2]], 4'd0, fctbs[address[4:2]]};
    end else if (is_cap_stalls) begin
      read_value = cap_stall_count[address[4:2]];
    end else if (is_packets) begin
      read_value = packet_count;
    end else if (is_errors) begin
      read_value = error_count;
    end else if (is_error_info) begin
      read_value = {16'd0, last_error_qp, 4'd0, last_error_code};
    end else if (is_memory_address) begin
      read_value = {18'd0, memory_table, 2'd0, memory_index};
    end else if (is_memory_data) begin
      read_value = memory_data[address[4:2]];
    end
  end

  // Refuse table 3 and unknown commands without a memory access
  assign command = write_data & write_mask;
  assign command_valid = (command == 32'd1 || command == 32'd2) && memory_table != 2'd3;

  // Run one access at a time through the four-phase handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      mem_request <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen && !apb_reset_seen) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (apb_reset_seen) begin
            state <= IDLE;
          end else if (write && is_memory_command && command_valid) begin
            mem_request <= 1'b1;
            mem_write <= command == 32'd2;
            state <= MEMORY;
          end else begin
            acknowledge <= 1'b1;
            state <= RESPOND;
          end
        end
        MEMORY: begin
          if (mem_done) begin
            mem_request <= 1'b0;
            if (apb_reset_seen) begin
              state <= IDLE;
            end else begin
              acknowledge <= 1'b1;
              state <= RESPOND;
            end
          end
        end
        default: begin
          if (!request_seen || apb_reset_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Drive the response. It has no reset, so a core reset never changes it
  // while the APB side may still be sampling it behind the acknowledge.
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      if (write) begin
        response_read_data <= 32'd0;
        response_error <= !writable || (is_memory_command && !command_valid);
      end else begin
        response_read_data <= read_value;
        response_error <= !mapped;
      end
    end else if (state == MEMORY && mem_done) begin
      response_read_data <= 32'd0;
      response_error <= mem_error;
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      slot_cap <= 5'(SLOTS / 2);
      port_lid <= 16'd0;
      high_limit <= 8'd0;
      for (int n = 0; n < 4; n++) begin
        sgid_word[n] <= 32'd0;
      end
      for (int n = 0; n < 16; n++) begin
        high_vl[n] <= 4'd0;
        high_weight[n] <= 8'd0;
        low_vl[n] <= (n < 8) ? 4'(n) : 4'd0;
        low_weight[n] <= (n < 8) ? 8'd64 : 8'd0;
      end
    end else if (state == ACCESS && write && !apb_reset_seen) begin
      if (is_control) begin
        enable <= (enable & ~write_mask[0]) | (write_data[0] & write_mask[0]);
      end
      if (is_slot_cap) begin
        slot_cap <= (slot_cap & ~write_mask[4:0]) | (write_data[4:0] & write_mask[4:0]);
      end
      if (is_port_lid) begin
        port_lid <= (port_lid & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
      if (is_high_limit) begin
        high_limit <= (high_limit & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
      end
      if (is_sgid) begin
        sgid_word[address[3:2]] <= txe_regs_merge(sgid_word[address[3:2]], write_data, write_mask);
      end
      if (is_vlarb_high) begin
        if (write_mask[0]) begin
          high_vl[address[5:2]] <= write_data[3:0];
        end
        if (write_mask[8]) begin
          high_weight[address[5:2]] <= write_data[15:8];
        end
      end
      if (is_vlarb_low) begin
        if (write_mask[0]) begin
          low_vl[address[5:2]] <= write_data[3:0];
        end
        if (write_mask[8]) begin
          low_weight[address[5:2]] <= write_data[15:8];
        end
      end
    end
  end

  assign sgid = {sgid_word[0], sgid_word[1], sgid_word[2], sgid_word[3]};

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      vlarb_high[n] = {high_vl[n], high_weight[n]};
      vlarb_low[n] = {low_vl[n], low_weight[n]};
    end
  end

  // Write the indirect access registers, and load a table entry that was read.
  // A gather entry fills MEM_DATA0 to MEM_DATA3 and leaves the rest.
  always_ff @(posedge clk) begin
    if (reset) begin
      memory_index <= 10'd0;
      memory_table <= 2'd0;
      for (int n = 0; n < 8; n++) begin
        memory_data[n] <= 32'd0;
      end
    end else if (state == ACCESS && write && !apb_reset_seen) begin
      if (is_memory_address) begin
        memory_index <= (memory_index & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
        memory_table <= (memory_table & ~write_mask[13:12]) | (write_data[13:12] & write_mask[13:12]);
      end
      if (is_memory_data) begin
        memory_data[address[4:2]] <= txe_regs_merge(memory_data[address[4:2]], write_data, write_mask);
      end
    end else if (state == MEMORY && mem_done && !mem_error && !mem_write) begin
      for (int n = 0; n < 8; n++) begin
        if (n < 4 || memory_table != 2'd2) begin
          memory_data[n] <= mem_read_data[32*n +: 32];
        end
      end
    end
  end

  assign mem_table = memory_table;
  assign mem_index = memory_index;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      mem_write_data[32*n +: 32] = memory_data[n];
    end
  end

  // Count events and keep the last error
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int v = 0; v < DATA_VLS; v++) begin
        cap_stall_count[v] <= 32'd0;
      end
      packet_count <= 32'd0;
      error_count <= 32'd0;
      last_error_code <= 4'd0;
      last_error_qp <= 8'd0;
    end else begin
      for (int v = 0; v < DATA_VLS; v++) begin
        if (cap_stall[v]) begin
          cap_stall_count[v] <= cap_stall_count[v] + 32'd1;
        end
      end
      if (packet_sent) begin
        packet_count <= packet_count + 32'd1;
      end
      if (error_valid) begin
        error_count <= error_count + 32'd1;
        last_error_code <= error_code;
        last_error_qp <= error_qp;
      end
    end
  end

  // Replace the strobed bytes of a word
  function automatic logic [31:0] txe_regs_merge(input logic [31:0] current, input logic [31:0] data, input logic [31:0] mask);
    return (current & ~mask) | (data & mask);
  endfunction

endmodule
