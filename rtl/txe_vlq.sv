// Per-VL descriptor queues

module txe_vlq
  import txe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        enqueue_valid,
  input  logic [3:0]  enqueue_vl,
  input  logic [6:0]  enqueue_blocks,
  input  descriptor_t enqueue_descriptor,
  output logic [8:0]  queue_space,
  output logic        write_next,

  output logic [7:0]  head_valid,
  output logic [6:0]  head_blocks [DATA_VLS],
  output logic        vl15_head_valid,
  input  logic        grant_valid,
  input  logic [3:0]  grant_vl,

  output logic        descriptor_valid,
  output descriptor_t descriptor,
  input  logic        descriptor_pop
);

  localparam int DEPTH = 16;
  localparam int OUTSTANDING_LIMIT = 16;
  localparam int DESCRIPTOR_BITS = $bits(descriptor_t);

  // Let the SRAM write in any cycle after a cycle without one. A grant reads in its own
  // cycle unless a write holds the port, and then in the next, which never writes.
  logic read_free;

  assign write_next = ~enqueue_valid;
  assign read_free = ~enqueue_valid;

  // Data VL queue state
  logic [3:0] head_index [DATA_VLS];
  logic [3:0] tail_index [DATA_VLS];
  logic [4:0] count [DATA_VLS];
  logic [6:0] blocks [DATA_VLS][DEPTH];

  // VL15 queue in flops
  descriptor_t vl15_entry [2];
  logic        vl15_head;
  logic        vl15_tail;
  logic [1:0]  vl15_count;

  // Write descriptors in write cycles only, which the scheduler keeps to by
  // picking while write_next is high, so never in two cycles in a row
  logic       enqueue_data_vl;
  logic [2:0] enqueue_queue;

  assign enqueue_data_vl = enqueue_valid & ~enqueue_vl[3];
  assign enqueue_queue = enqueue_vl[2:0];

  // Register the push for the flop side of the queue, to keep the scheduler's
  // enqueue path off the block count gates. Enqueues are two cycles apart, so the
  // tail has moved before the next descriptor write.
  logic       push_valid;
  logic [2:0] push_queue;
  logic [6:0] push_blocks;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= enqueue_data_vl;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_data_vl) begin
      push_queue <= enqueue_queue;
      push_blocks <= enqueue_blocks;
    end
  end

  // Space left, counting the registered push
  always_comb begin
    for (int v = 0; v < DATA_VLS; v++) begin
      logic held;
      held = push_valid & (push_queue == 3'(v));
      queue_space[v] = (count[v] + 5'(held)) < 5'(DEPTH);
    end
    queue_space[8] = vl15_count != 2'd2;
  end

  // Hold off the arbiter while the fetch queue is full
  logic [4:0] outstanding;
  logic       hold;

  assign hold = outstanding >= 5'(OUTSTANDING_LIMIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else if (grant_valid & ~descriptor_pop) begin
      outstanding <= outstanding + 5'd1;
    end else if (descriptor_pop & ~grant_valid) begin
      outstanding <= outstanding - 5'd1;
    end
  end

  // Heads for the arbiter
  always_comb begin
    for (int v = 0; v < DATA_VLS; v++) begin
      head_valid[v] = (count[v] != 5'd0) & ~hold;
    end
  end

  // Read a grant in its own cycle, or in the next when a write takes the port
  logic       grant_data_vl;
  logic       read_now;
  logic       read_pending;
  logic       pending_vl15;
  logic [6:0] pending_address;
  logic       pending_vl15_index;
  logic       read_vl15;
  logic [6:0] read_address;
  logic       read_vl15_index;
  logic       read_go;

  assign grant_data_vl = grant_valid & ~grant_vl[3];
  assign read_now = grant_valid & read_free;
  assign read_go = read_now | read_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else if (grant_valid & ~read_free) begin
      read_pending <= 1'b1;
    end else if (read_go) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      pending_vl15 <= ~grant_data_vl;
      pending_address <= {grant_vl[2:0], head_index[grant_vl[2:0]]};
      pending_vl15_index <= vl15_head;
    end
  end

  // Take the address from the grant flops, which is no deeper than the enqueue address
  always_comb begin
    if (read_now) begin
      read_vl15 = ~grant_data_vl;
      read_address = {grant_vl[2:0], head_index[grant_vl[2:0]]};
      read_vl15_index = vl15_head;
    end else begin
      read_vl15 = pending_vl15;
      read_address = pending_address;
      read_vl15_index = pending_vl15_index;
    end
  end

  // Hide a VL15 entry from the arbiter once granted, and free it at its read
  logic vl15_granted;

  assign vl15_granted = read_pending & pending_vl15;
  assign vl15_head_valid = (vl15_count != {1'b0, vl15_granted}) & ~hold;

  // Update the queue pointers and the block counts
  always_ff @(posedge clk) begin
    for (int v = 0; v < DATA_VLS; v++) begin
      if (reset) begin
        head_index[v] <= '0;
        tail_index[v] <= '0;
        count[v] <= '0;
      end else begin
        logic push;
        logic pop;
        push = push_valid & (push_queue == 3'(v));
        pop = grant_data_vl & (grant_vl[2:0] == 3'(v));
        if (push) begin
          tail_index[v] <= tail_index[v] + 4'd1;
        end
        if (pop) begin
          head_index[v] <= head_index[v] + 4'd1;
        end
        if (push & ~pop) begin
          count[v] <= count[v] + 5'd1;
        end else if (pop & ~push) begin
          count[v] <= count[v] - 5'd1;
        end
      end
    end
  end

  // Write each block count through its own clock gate
  for (genvar v = 0; v < DATA_VLS; v++) begin : g_queue
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic       entry_clk;
      logic [6:0] entry;

      txe_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push_valid & (push_queue == 3'(v)) & (tail_index[v] == 4'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= push_blocks;
      end

      assign blocks[v][i] = entry;
    end
  end

  // Register each head's block count, so that the arbiter sees no read mux
  always_ff @(posedge clk) begin
    for (int v = 0; v < DATA_VLS; v++) begin
      logic push;
      logic pop;
      push = push_valid & (push_queue == 3'(v));
      pop = grant_data_vl & (grant_vl[2:0] == 3'(v));
      if (pop & (count[v] > 5'd1)) begin
        head_blocks[v] <= blocks[v][head_index[v] + 4'd1];
      end else if (push & (count[v] == (pop ? 5'd1 : 5'd0))) begin
        head_blocks[v] <= push_blocks;
      end
    end
  end

  // VL15 queue
  logic vl15_push;
  logic vl15_pop;
  logic vl15_free;

  assign vl15_push = enqueue_valid & enqueue_vl[3];
  assign vl15_pop = grant_valid & grant_vl[3];
  assign vl15_free = read_go & read_vl15;

  always_ff @(posedge clk) begin
    if (reset) begin
      vl15_head <= 1'b0;
      vl15_tail <= 1'b0;
      vl15_count <= '0;
    end else begin
      if (vl15_push) begin
        vl15_tail <= ~vl15_tail;
      end
      if (vl15_pop) begin
        vl15_head <= ~vl15_head;
      end
      if (vl15_push & ~vl15_free) begin
        vl15_count <= vl15_count + 2'd1;
      end else if (vl15_free & ~vl15_push) begin
        vl15_count <= vl15_count - 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_vl15
    logic        entry_clk;
    descriptor_t entry;

    txe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (vl15_push & (vl15_tail == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= enqueue_descriptor;
    end

    assign vl15_entry[e] = entry;
  end

  // Descriptor SRAMs
  logic         sram_enable;
  logic [6:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  assign sram_enable = ~reset & (enqueue_data_vl | (read_go & ~read_vl15));
  assign sram_address = enqueue_data_vl ? {enqueue_queue, tail_index[enqueue_queue]} : read_address;
  assign sram_write_data = 128'(enqueue_descriptor);

  txe_sram_sp128x64 u_desc_mem0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (enqueue_data_vl),
    .address    (sram_address),
    .write_data (sram_write_data[63:0]),
    .read_data  (sram_read_data[63:0])
  );

  txe_sram_sp128x64 u_desc_mem1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (enqueue_data_vl),
    .address    (sram_address),
    .write_data (sram_write_data[127:64]),
    .read_data  (sram_read_data[127:64])
  );

  // Pass the granted descriptor on in the cycle after its read. A freed VL15
  // entry can be written again only from the cycle after that.
  logic output_vl15;
  logic output_vl15_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      output_vl15 <= read_vl15;
      output_vl15_index <= read_vl15_index;
    end
  end

  assign descriptor = output_vl15 ? vl15_entry[output_vl15_index] : descriptor_t'(sram_read_data[DESCRIPTOR_BITS-1:0]);

endmodule
