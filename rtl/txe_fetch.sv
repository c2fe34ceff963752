// Gather lists and payload fetch

module txe_fetch
  import txe_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 descriptor_valid,
  input  descriptor_t          descriptor,
  output logic                 descriptor_pop,

  input  logic                 gather_store_valid,
  output logic                 gather_store_ready,
  input  logic [9:0]           gather_store_index,
  input  logic [127:0]         gather_store_data,
  input  logic                 gather_access_request,
  input  logic                 gather_access_write,
  input  logic [9:0]           gather_access_index,
  input  logic [127:0]         gather_access_write_data,
  output logic                 gather_access_done,
  output logic [127:0]         gather_access_read_data,
  output logic                 short_error_valid,
  output logic [7:0]           short_error_qp,

  output logic                 dma_request_valid,
  input  logic                 dma_request_ready,
  output logic [63:0]          dma_request_address,
  output logic [12:0]          dma_request_length,
  output logic                 dma_request_final,
  output logic [SLOT_BITS-1:0] dma_request_slot,
  input  logic                 dma_port_valid,
  input  logic                 dma_port_ready,
  input  logic                 dma_port_final,
  input  logic [SLOT_BITS-1:0] dma_port_slot,
  output logic                 message_read_done,
  output logic [SLOT_BITS-1:0] message_read_slot,
  output logic                 message_empty_done,
  output logic [SLOT_BITS-1:0] message_empty_slot,
  input  logic [CONTEXT_BITS-1:0] slot_context_index [SLOTS],
  input  logic                 message_open,
  input  logic [SLOT_BITS-1:0] message_open_slot,
  input  logic [7:0]           message_open_qp,
  input  logic [9:0]           message_open_gather_index,
  input  logic [4:0]           message_open_gather_count,
  input  logic                 message_open_empty,

  output logic                 packet_valid,
  output packet_t              packet,
  output logic [CONTEXT_BITS-1:0] packet_context,
  output logic [CONTEXTS-1:0]  packet_select,
  input  logic                 packet_ready,
  output logic                 fragment_valid,
  output fragment_t            fragment,
  input  logic                 fragment_ready,
  input  logic                 stage_freed
);

  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int FRAGMENT_DEPTH = 64;
  localparam int FRAGMENT_BITS = $clog2(FRAGMENT_DEPTH);
  localparam int STAGE_ENTRIES = 128;
  localparam int APB_FORCE_WAIT = 6;
  localparam int INDEX_BITS = $clog2(SLOTS);

  typedef enum logic [1:0] {
    CURSOR_EMPTY,
    CURSOR_WAIT,
    CURSOR_LOADING,
    CURSOR_READY
  } cursor_state_t;

  // Granted packets, kept until the packet starts and the header builder takes its record
  packet_t               queue_entry [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_start;
  logic [QUEUE_BITS-1:0] queue_record;
  logic [QUEUE_BITS:0]   start_count;
  logic [QUEUE_BITS:0]   record_count;
  logic [INDEX_BITS-1:0] queue_slot [QUEUE_DEPTH];
  logic                  queue_last [QUEUE_DEPTH];
  logic [12:0]           queue_length [QUEUE_DEPTH];
  logic [CONTEXT_BITS-1:0] queue_context [QUEUE_DEPTH];
  logic [CONTEXT_BITS-1:0] arriving_context;
  logic                  record_pop;
  logic [QUEUE_BITS+1:0] record_lead;
  logic                  entry_free;
  logic [INDEX_BITS-1:0] next_slot;
  logic                  next_last;
  logic [12:0]           next_length;

  assign next_slot = queue_slot[queue_start];
  assign next_last = queue_last[queue_start];
  assign next_length = queue_length[queue_start];
  assign packet_valid = record_count != '0;
  assign packet = queue_entry[queue_record];
  assign packet_context = queue_context[queue_record];
  assign record_pop = packet_valid & packet_ready;

  // Take the header context of a granted packet's slot, which the slot keeps until
  // its last read has left
  assign arriving_context = slot_context_index[descriptor.packet.slot[INDEX_BITS-1:0]];

  // Write each entry through its own clock gate
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic                    entry_clk;
    packet_t                 entry;
    logic [CONTEXT_BITS-1:0] context_index;

    txe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (descriptor_valid & (queue_write == QUEUE_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= descriptor.packet;
      context_index <= arriving_context;
    end

    assign queue_entry[e] = entry;
    assign queue_context[e] = context_index;
    assign queue_slot[e] = entry.slot[INDEX_BITS-1:0];
    assign queue_last[e] = entry.last;
    assign queue_length[e] = entry.payload_length;
  end

  // Gather cursor per slot, holding the current entry from the next byte on
  cursor_state_t cursor_state [SLOTS];
  logic [63:0]   cursor_address [SLOTS];
  logic [31:0]   cursor_remaining [SLOTS];
  logic [9:0]    cursor_index [SLOTS];
  logic [4:0]    cursor_left [SLOTS];
  logic          cursor_short [SLOTS];
  logic [7:0]    cursor_qp [SLOTS];

  // Packet being cut, with its working copy of the cursor
  logic                  packet_active;
  logic [INDEX_BITS-1:0] packet_slot;
  logic                  packet_last;
  logic [12:0]           need;
  logic [63:0]           work_address;
  logic [31:0]           work_remaining;
  logic [9:0]            work_index;
  logic [4:0]            work_left;
  logic                  work_valid;
  logic                  work_exhausted;
  logic                  work_clk;

  // Start the next packet once its cursor is settled. It can start in the cycle
  // that ends the current packet, except on the same slot, whose cursor is
  // written back at that edge.
  cursor_state_t next_state;
  logic          next_ready;
  logic          next_empty;
  logic          packet_start;
  logic          packet_done;

  assign next_state = cursor_state[next_slot];
  assign next_empty = next_length == 13'd0;
  assign next_ready = next_empty | (next_state == CURSOR_READY) | (next_state == CURSOR_EMPTY);
  assign packet_start = (start_count != '0) & next_ready & ~(packet_active & ((next_slot == packet_slot) | ~packet_done));

  // Hand each record to the header builder as it arrives, because the descriptor
  // holds every header field. The header may then come before the packet starts,
  // which is safe because the slot is released only after the message's last read
  // has left the DMA port.
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_start <= '0;
      queue_record <= '0;
      start_count <= '0;
      record_count <= '0;
    end else begin
      if (descriptor_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (packet_start) begin
        queue_start <= queue_start + 1'b1;
      end
      if (record_pop) begin
        queue_record <= queue_record + 1'b1;
      end
      start_count <= start_count + (QUEUE_BITS + 1)'(descriptor_valid) - (QUEUE_BITS + 1)'(packet_start);
      record_count <= record_count + (QUEUE_BITS + 1)'(descriptor_valid) - (QUEUE_BITS + 1)'(record_pop);
    end
  end

  // Free an entry once both its start and its record have passed. Track how far the
  // record pointer leads the start pointer, either way.
  always_comb begin
    if (record_lead == '0) begin
      entry_free = packet_start & record_pop;
    end else if (record_lead[QUEUE_BITS+1]) begin
      entry_free = record_pop;
    end else begin
      entry_free = packet_start;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_lead <= '0;
    end else begin
      record_lead <= record_lead + (QUEUE_BITS + 2)'(record_pop) - (QUEUE_BITS + 2)'(packet_start);
    end
  end

  // Register the header builder's context select for the next record, one-hot, to keep
  // the pointer and queue multiplexers out of its 16-way select. An entry written at
  // this edge is taken from the arriving descriptor. Both selects are decoded ahead of
  // the pop, which comes late from the aligner.
  logic [QUEUE_BITS-1:0]   record_next;
  logic [CONTEXT_BITS-1:0] context_stay;
  logic [CONTEXT_BITS-1:0] context_move;
  logic [CONTEXTS-1:0]     select_stay;
  logic [CONTEXTS-1:0]     select_move;

  assign record_next = queue_record + 1'b1;

  always_comb begin
    if (descriptor_valid & (queue_write == queue_record)) begin
      context_stay = arriving_context;
    end else begin
      context_stay = queue_context[queue_record];
    end
    if (descriptor_valid & (queue_write == record_next)) begin
      context_move = arriving_context;
    end else begin
      context_move = queue_context[record_next];
    end
  end

  assign select_stay = CONTEXTS'(1) << context_stay;
  assign select_move = CONTEXTS'(1) << context_move;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_select <= '0;
    end else if (record_pop) begin
      packet_select <= select_move;
    end else begin
      packet_select <= select_stay;
    end
  end

  // Register the pop, which reaches the arbiter's hold a cycle late. The hold only
  // counts an entry for one cycle longer, so the queue still never overflows.
  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_pop <= 1'b0;
    end else begin
      descriptor_pop <= entry_free;
    end
  end

  // Gather SRAMs: 1024 entries over four macros
  logic         sram_enable;
  logic         sram_write;
  logic [9:0]   sram_index;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data [4];
  logic [1:0]   read_macro;
  logic [127:0] read_data;
  logic [63:0]  read_address;
  logic [31:0]  read_length;
  logic         read_nonzero;
  logic [3:0]   macro_enable;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_enable[m] = ~reset & sram_enable & (sram_index[9:8] == 2'(m));
    end
  end

  txe_sram_sp256x128 u_gather_mem0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (sram_write),
    .address    (sram_index[7:0]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[0])
  );

  txe_sram_sp256x128 u_gather_mem1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (sram_write),
    .address    (sram_index[7:0]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[1])
  );

  txe_sram_sp256x128 u_gather_mem2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (sram_write),
    .address    (sram_index[7:0]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[2])
  );

  txe_sram_sp256x128 u_gather_mem3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (sram_write),
    .address    (sram_index[7:0]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[3])
  );

  always_ff @(posedge clk) begin
    if (sram_enable) begin
      read_macro <= sram_index[9:8];
    end
  end

  assign read_data = sram_read_data[read_macro];
  assign read_address = read_data[63:0];
  assign read_length = read_data[95:64];
  assign read_nonzero = read_length != 32'd0;

  // Load a waiting cursor from its next entry, lowest slot first. Register the
  // pick, so that the SRAM address comes from flops. A waiting cursor keeps its
  // index, so the pick stays good while the slot still waits.
  logic                  pick_found;
  logic [INDEX_BITS-1:0] pick_slot;
  logic                  load_pick_valid;
  logic [INDEX_BITS-1:0] load_slot;
  logic [9:0]            load_index;
  logic                  load_request;
  logic                  load_go;
  logic                  load_arriving;
  logic [INDEX_BITS-1:0] load_arriving_slot;
  logic [9:0]            load_next_index;
  logic [4:0]            load_next_left;
  logic                  load_apply;

  always_comb begin
    pick_found = 1'b0;
    pick_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (cursor_state[s] == CURSOR_WAIT) begin
        pick_found = 1'b1;
        pick_slot = INDEX_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pick_valid <= 1'b0;
    end else begin
      load_pick_valid <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    load_slot <= pick_slot;
    load_index <= cursor_index[pick_slot];
  end

  assign load_request = load_pick_valid & (cursor_state[load_slot] == CURSOR_WAIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      load_arriving <= 1'b0;
    end else begin
      load_arriving <= load_go;
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      load_arriving_slot <= load_slot;
      load_next_index <= load_index + 10'd1;
      load_next_left <= cursor_left[load_slot] - 5'd1;
    end
  end

  // Read ahead the entries after the working one while the packet crosses entries
  logic        prefetch_on;
  logic [9:0]  prefetch_index;
  logic [4:0]  prefetch_left;
  logic        prefetch_request;
  logic        prefetch_go;
  logic        prefetch_arriving;
  logic [1:0]  ahead_count;

  assign prefetch_request = packet_active & prefetch_on & (prefetch_left != 5'd0)
                          & ((ahead_count + 2'(prefetch_arriving)) < 2'd2);

  always_ff @(posedge clk) begin
    if (packet_start) begin
      prefetch_on <= ~next_empty & (next_state == CURSOR_READY) & (cursor_left[next_slot] != 5'd0)
                   & (cursor_remaining[next_slot] < {19'd0, next_length});
      prefetch_index <= cursor_index[next_slot];
      prefetch_left <= cursor_left[next_slot];
    end else if (prefetch_go) begin
      prefetch_index <= prefetch_index + 10'd1;
      prefetch_left <= prefetch_left - 5'd1;
    end
  end

  // Indirect access from the registers
  logic       access_served;
  logic       access_pending;
  logic [3:0] access_wait;
  logic       access_force;
  logic       access_go;
  logic       store_go;
  logic       store_first;

  assign access_pending = gather_access_request & ~access_served;
  assign access_force = access_wait >= 4'(APB_FORCE_WAIT);

  // A gather write to the entry that a fetch read wants goes first, in port order
  assign store_first = gather_store_valid
                     & ((prefetch_request & (gather_store_index == prefetch_index))
                      | (load_request & (gather_store_index == load_index)));

  // Grant the SRAM: a waited APB access, then fetch reads, then APB, then gather writes
  always_comb begin
    access_go = 1'b0;
    store_go = 1'b0;
    prefetch_go = 1'b0;
    load_go = 1'b0;
    if (access_pending & access_force) begin
      access_go = 1'b1;
    end else if (store_first) begin
      store_go = 1'b1;
    end else if (prefetch_request) begin
      prefetch_go = 1'b1;
    end else if (load_request) begin
      load_go = 1'b1;
    end else if (access_pending) begin
      access_go = 1'b1;
    end else if (gather_store_valid) begin
      store_go = 1'b1;
    end
  end

  assign gather_store_ready = store_go;

  assign sram_enable = access_go | store_go | prefetch_go | load_go;
  assign sram_write = store_go | (access_go & gather_access_write);
  assign sram_write_data = store_go ? gather_store_data : gather_access_write_data;

  always_comb begin
    if (store_go) begin
      sram_index = gather_store_index;
    end else if (prefetch_go) begin
      sram_index = prefetch_index;
    end else if (load_go) begin
      sram_index = load_index;
    end else begin
      sram_index = gather_access_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_served <= 1'b0;
    end else if (access_go) begin
      access_served <= 1'b1;
    end else if (~gather_access_request) begin
      access_served <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_wait <= '0;
    end else if (access_pending & ~access_go) begin
      if (~access_force) begin
        access_wait <= access_wait + 4'd1;
      end
    end else begin
      access_wait <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_access_done <= 1'b0;
    end else begin
      gather_access_done <= access_go;
    end
  end

  assign gather_access_read_data = read_data;

  // Keep read-ahead entries, head always in position 0
  logic [63:0] ahead_first_address;
  logic [31:0] ahead_first_length;
  logic        ahead_first_nonzero;
  logic [63:0] ahead_second_address;
  logic [31:0] ahead_second_length;
  logic        ahead_second_nonzero;
  logic        ahead_push;
  logic        ahead_pop;
  logic        ahead_bypass;
  logic [1:0]  ahead_position;
  logic        ahead_first_push;
  logic        ahead_second_push;
  logic        ahead_first_clk;
  logic        ahead_second_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_arriving <= 1'b0;
    end else begin
      prefetch_arriving <= prefetch_go & ~packet_done;
    end
  end

  assign ahead_push = prefetch_arriving & ~ahead_bypass & ~packet_done;
  assign ahead_position = ahead_pop ? ahead_count - 2'd1 : ahead_count;

  always_ff @(posedge clk) begin
    if (reset | packet_done) begin
      ahead_count <= '0;
    end else if (ahead_push & ~ahead_pop) begin
      ahead_count <= ahead_count + 2'd1;
    end else if (ahead_pop & ~ahead_push) begin
      ahead_count <= ahead_count - 2'd1;
    end
  end

  assign ahead_first_push = ahead_push & (ahead_position == 2'd0);
  assign ahead_second_push = ahead_push & (ahead_position == 2'd1);

  txe_clock_gate u_ahead_first_gate (
    .clk         (clk),
    .enable      (ahead_first_push | ahead_pop),
    .test_enable (scan_en),
    .gated_clk   (ahead_first_clk)
  );

  always_ff @(posedge ahead_first_clk) begin
    ahead_first_address <= ahead_first_push ? read_address : ahead_second_address;
    ahead_first_length <= ahead_first_push ? read_length : ahead_second_length;
    ahead_first_nonzero <= ahead_first_push ? read_nonzero : ahead_second_nonzero;
  end

  txe_clock_gate u_ahead_second_gate (
    .clk         (clk),
    .enable      (ahead_second_push),
    .test_enable (scan_en),
    .gated_clk   (ahead_second_clk)
  );

  always_ff @(posedge ahead_second_clk) begin
    ahead_second_address <= read_address;
    ahead_second_length <= read_length;
    ahead_second_nonzero <= read_nonzero;
  end

  // Cut one fragment per cycle from the working entry
  logic        fragment_free;
  logic        cut;
  logic        covers;
  logic        exact;
  logic [12:0] take;
  logic [6:0]  take_blocks;
  logic        work_wanted;

  assign covers = work_exhausted | (work_remaining[31:13] != 19'd0) | (work_remaining[12:0] >= need);
  assign exact = (work_remaining[31:13] == 19'd0) & (work_remaining[12:0] == need);
  assign take = covers ? need : work_remaining[12:0];
  assign take_blocks = take[12:6] + {6'd0, |take[5:0]};

  assign cut = packet_active & (work_valid | work_exhausted) & fragment_free;
  assign packet_done = cut & covers;

  // Move to the next entry when the working one runs out or was empty
  assign work_wanted = packet_active & ((cut & ~covers) | (~work_valid & ~work_exhausted));
  assign ahead_pop = work_wanted & (work_left != 5'd0) & (ahead_count != 2'd0);
  assign ahead_bypass = work_wanted & (work_left != 5'd0) & (ahead_count == 2'd0) & prefetch_arriving;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_active <= 1'b0;
    end else if (packet_start) begin
      packet_active <= ~next_empty;
    end else if (packet_done) begin
      packet_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      packet_slot <= next_slot;
      packet_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      need <= next_length;
    end else if (cut & ~covers) begin
      need <= need - work_remaining[12:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      work_valid <= 1'b0;
      work_exhausted <= 1'b0;
    end else if (packet_start) begin
      work_valid <= next_state == CURSOR_READY;
      work_exhausted <= next_state == CURSOR_EMPTY;
    end else if (work_wanted) begin
      if (work_left == 5'd0) begin
        work_valid <= 1'b0;
        work_exhausted <= 1'b1;
      end else if (ahead_pop) begin
        work_valid <= ahead_first_nonzero;
      end else if (ahead_bypass) begin
        work_valid <= read_nonzero;
      end else begin
        work_valid <= 1'b0;
      end
    end
  end

  txe_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (packet_start | ahead_pop | ahead_bypass),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (packet_start) begin
      work_address <= cursor_address[next_slot];
      work_remaining <= cursor_remaining[next_slot];
      work_index <= cursor_index[next_slot];
      work_left <= cursor_left[next_slot];
    end else begin
      work_address <= ahead_pop ? ahead_first_address : read_address;
      work_remaining <= ahead_pop ? ahead_first_length : read_length;
      work_index <= work_index + 10'd1;
      work_left <= work_left - 5'd1;
    end
  end

  // Write the cursor back when a packet other than the last of its message ends
  logic                  cursor_save;
  logic [63:0]           save_address;
  logic [31:0]           save_remaining;
  logic [63:0]           cursor_write_address;
  logic [31:0]           cursor_write_remaining;
  cursor_state_t         save_state;
  logic                  cursor_start;
  logic [INDEX_BITS-1:0] start_slot;

  assign cursor_save = packet_done & ~packet_last;

  // Drop an entry that arrives as a cursor is written back, and read it again,
  // so that the cursors need only one write port for address and length.
  assign load_apply = load_arriving & ~cursor_save;
  assign save_address = work_address + {51'd0, need};
  assign save_remaining = work_remaining - {19'd0, need};

  always_comb begin
    if (work_exhausted) begin
      save_state = CURSOR_EMPTY;
    end else if (~exact) begin
      save_state = CURSOR_READY;
    end else if (work_left != 5'd0) begin
      save_state = CURSOR_WAIT;
    end else begin
      save_state = CURSOR_EMPTY;
    end
  end

  // Open the cursor when the scheduler queues the message's first packet. The queue
  // push, the grant and the descriptor read take at least three cycles, so the packet
  // never meets the cursor of the slot's previous message.
  assign cursor_start = message_open;
  assign start_slot = message_open_slot[INDEX_BITS-1:0];

  // Update the cursors. The events below never meet on one slot, because a slot
  // takes a new message only after its last packet is cut, and loads run only
  // while no packet of the slot is being cut.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        cursor_state[s] <= CURSOR_EMPTY;
      end else if (cursor_start && start_slot == INDEX_BITS'(s)) begin
        if (message_open_gather_count == 5'd0 || message_open_empty) begin
          cursor_state[s] <= CURSOR_EMPTY;
        end else begin
          cursor_state[s] <= CURSOR_WAIT;
        end
      end else if (cursor_save && packet_slot == INDEX_BITS'(s)) begin
        cursor_state[s] <= save_state;
      end else if (load_go && load_slot == INDEX_BITS'(s)) begin
        cursor_state[s] <= CURSOR_LOADING;
      end else if (load_arriving && load_arriving_slot == INDEX_BITS'(s) && cursor_state[s] == CURSOR_LOADING) begin
        if (~load_apply) begin
          cursor_state[s] <= CURSOR_WAIT;
        end else if (read_nonzero) begin
          cursor_state[s] <= CURSOR_READY;
        end else if (load_next_left != 5'd0) begin
          cursor_state[s] <= CURSOR_WAIT;
        end else begin
          cursor_state[s] <= CURSOR_EMPTY;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (cursor_start && start_slot == INDEX_BITS'(s)) begin
        cursor_index[s] <= message_open_gather_index;
        cursor_left[s] <= message_open_gather_count;
      end else if (cursor_save && packet_slot == INDEX_BITS'(s)) begin
        cursor_index[s] <= work_index;
        cursor_left[s] <= work_left;
      end else if (load_apply && load_arriving_slot == INDEX_BITS'(s) && cursor_state[s] == CURSOR_LOADING) begin
        cursor_index[s] <= load_next_index;
        cursor_left[s] <= load_next_left;
      end
    end
  end

  assign cursor_write_address = cursor_save ? save_address : read_address;
  assign cursor_write_remaining = cursor_save ? save_remaining : read_length;

  for (genvar s = 0; s < SLOTS; s++) begin : g_cursor
    logic        entry_clk;
    logic [63:0] address;
    logic [31:0] remaining;

    txe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((cursor_save & (packet_slot == INDEX_BITS'(s)))
                  | (load_apply & (load_arriving_slot == INDEX_BITS'(s)) & (cursor_state[s] == CURSOR_LOADING))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= cursor_write_address;
      remaining <= cursor_write_remaining;
    end

    assign cursor_address[s] = address;
    assign cursor_remaining[s] = remaining;
  end

  // Report a short gather list once per message
  logic cut_zero;

  assign cut_zero = cut & work_exhausted;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (cursor_start && start_slot == INDEX_BITS'(s)) begin
        cursor_short[s] <= 1'b0;
        cursor_qp[s] <= message_open_qp;
      end else if (cut_zero && packet_slot == INDEX_BITS'(s)) begin
        cursor_short[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      short_error_valid <= 1'b0;
    end else begin
      short_error_valid <= cut_zero & ~cursor_short[packet_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (cut_zero) begin
      short_error_qp <= cursor_qp[packet_slot];
    end
  end

  // Issue the fragment once its staging space is free
  logic        issue_valid;
  logic [63:0] issue_address;
  logic [12:0] issue_length;
  logic        issue_zero;
  logic        issue_last;
  logic [6:0]  issue_blocks;
  logic        issue_final;
  logic [INDEX_BITS-1:0] issue_slot;
  logic        issue_go;
  logic        request_idle;
  logic        fragment_full;
  logic [7:0]  stage_free;
  logic        stage_ok;
  logic        issue_clk;

  assign stage_ok = stage_free >= {1'b0, issue_blocks};
  assign request_idle = dma_request_ready & ~dma_port_valid;

  // Hold zeros that end a message until every earlier read has left the DMA port
  assign issue_go = issue_valid & ~fragment_full
                  & (issue_zero ? (~issue_final | request_idle) : (dma_request_ready & stage_ok));
  assign fragment_free = ~issue_valid | issue_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (cut) begin
      issue_valid <= 1'b1;
    end else if (issue_go) begin
      issue_valid <= 1'b0;
    end
  end

  txe_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (cut),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_address <= work_address;
    issue_length <= take;
    issue_zero <= work_exhausted;
    issue_last <= covers;
    issue_blocks <= work_exhausted ? 7'd0 : take_blocks;
    issue_final <= covers & packet_last;
    issue_slot <= packet_slot;
  end

  assign dma_request_valid = issue_valid & ~issue_zero & ~fragment_full & stage_ok;
  assign dma_request_address = issue_address;
  assign dma_request_length = issue_length;
  assign dma_request_final = issue_final;
  assign dma_request_slot = SLOT_BITS'(issue_slot);

  // Report the message's last read once the DMA port has taken it. The two
  // cases never meet, because the zeros wait for an empty port.
  always_ff @(posedge clk) begin
    if (reset) begin
      message_read_done <= 1'b0;
    end else begin
      message_read_done <= (dma_port_valid & dma_port_ready & dma_port_final) | (issue_go & issue_zero & issue_final);
    end
  end

  always_ff @(posedge clk) begin
    message_read_slot <= dma_port_valid ? dma_port_slot : SLOT_BITS'(issue_slot);
  end

  // Report a packet without payload as it starts. Only a message of length 0 has one.
  always_ff @(posedge clk) begin
    if (reset) begin
      message_empty_done <= 1'b0;
    end else begin
      message_empty_done <= packet_start & next_empty;
    end
  end

  always_ff @(posedge clk) begin
    message_empty_slot <= SLOT_BITS'(next_slot);
  end

  // Queue fragments for the aligner, which takes them only as their data arrives.
  // Each entry holds the length modulo 4096, because a fragment is 1 to 4096 bytes.
  logic [13:0]              fragment_entry [FRAGMENT_DEPTH];
  logic [FRAGMENT_BITS-1:0] fragment_read;
  logic [FRAGMENT_BITS-1:0] fragment_write;
  logic [FRAGMENT_BITS:0]   fragment_count;
  logic                     fragment_pop;
  logic [13:0]              fragment_head;

  assign fragment_full = fragment_count == (FRAGMENT_BITS + 1)'(FRAGMENT_DEPTH);
  assign fragment_valid = fragment_count != '0;
  assign fragment_head = fragment_entry[fragment_read];
  assign fragment.length = {fragment_head[13:2] == 12'd0, fragment_head[13:2]};
  assign fragment.zero = fragment_head[1];
  assign fragment.last = fragment_head[0];
  assign fragment_pop = fragment_valid & fragment_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fragment_read <= '0;
      fragment_write <= '0;
      fragment_count <= '0;
    end else begin
      if (issue_go) begin
        fragment_write <= fragment_write + 1'b1;
      end
      if (fragment_pop) begin
        fragment_read <= fragment_read + 1'b1;
      end
      if (issue_go & ~fragment_pop) begin
        fragment_count <= fragment_count + 1'b1;
      end else if (fragment_pop & ~issue_go) begin
        fragment_count <= fragment_count - 1'b1;
      end
    end
  end

  for (genvar e = 0; e < FRAGMENT_DEPTH; e++) begin : g_fragment
    logic        entry_clk;
    logic [13:0] entry;

    txe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (issue_go & (fragment_write == FRAGMENT_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {issue_length[11:0], issue_zero, issue_last};
    end

    assign fragment_entry[e] = entry;
  end

  // Count free staging entries, reserved at issue and returned one per read
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_free <= 8'(STAGE_ENTRIES);
    end else begin
      stage_free <= stage_free - (issue_go ? {1'b0, issue_blocks} : 8'd0) + {7'd0, stage_freed};
    end
  end

endmodule
