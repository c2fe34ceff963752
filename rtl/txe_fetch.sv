// Gather lists and payload fetch

module txe_fetch
  import txe_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         descriptor_valid,
  input  descriptor_t  descriptor,
  output logic         descriptor_pop,

  input  logic         gather_store_valid,
  output logic         gather_store_ready,
  input  logic [9:0]   gather_store_index,
  input  logic [127:0] gather_store_data,
  input  logic         gather_access_request,
  input  logic         gather_access_write,
  input  logic [9:0]   gather_access_index,
  input  logic [127:0] gather_access_write_data,
  output logic         gather_access_done,
  output logic [127:0] gather_access_read_data,
  output logic         short_error_valid,
  output logic [7:0]   short_error_qp,

  output logic         dma_request_valid,
  input  logic         dma_request_ready,
  output logic [63:0]  dma_request_address,
  output logic [12:0]  dma_request_length,

  output logic         packet_valid,
  output packet_t      packet,
  input  logic         packet_ready,
  output logic         fragment_valid,
  output fragment_t    fragment,
  input  logic         fragment_ready,
  input  logic         stage_freed
);

  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int FRAGMENT_DEPTH = 64;
  localparam int FRAGMENT_BITS = $clog2(FRAGMENT_DEPTH);
  localparam int ENTRY_DEPTH = 3;
  localparam int STAGE_ENTRIES = 128;
  localparam int APB_FORCE_WAIT = 6;

  // Granted descriptors, kept until the header builder takes the packet record
  descriptor_t           queue_entry [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_fetch;
  logic [QUEUE_BITS-1:0] queue_record;
  logic [QUEUE_BITS:0]   fetch_count;
  logic [QUEUE_BITS:0]   record_count;
  logic                  record_pop;
  descriptor_t           next;

  assign next = queue_entry[queue_fetch];
  assign packet_valid = record_count != '0;
  assign packet = queue_entry[queue_record].packet;
  assign record_pop = packet_valid & packet_ready;
  assign descriptor_pop = record_pop;

  // Packet in progress
  logic                 packet_active;
  logic                 packet_start;
  logic [SLOT_BITS-1:0] packet_slot;
  logic [7:0]           packet_qp;
  logic                 packet_last;
  logic                 packet_short;
  logic [12:0]          need;
  logic                 packet_done;
  logic                 cursor_save;
  logic                 start_blocked;

  // Start the next packet in the cycle that ends this one, unless it needs this slot's cursor
  assign start_blocked = packet_active & ~(packet_done & ~(cursor_save & ~next.packet.first & (next.packet.slot == packet_slot)));
  assign packet_start = (fetch_count != '0) & ~start_blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_fetch <= '0;
      queue_record <= '0;
      fetch_count <= '0;
      record_count <= '0;
    end else begin
      if (descriptor_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (packet_start) begin
        queue_fetch <= queue_fetch + 1'b1;
      end
      if (record_pop) begin
        queue_record <= queue_record + 1'b1;
      end
      if (descriptor_valid & ~packet_start) begin
        fetch_count <= fetch_count + 1'b1;
      end else if (packet_start & ~descriptor_valid) begin
        fetch_count <= fetch_count - 1'b1;
      end
      if (packet_start & ~record_pop) begin
        record_count <= record_count + 1'b1;
      end else if (record_pop & ~packet_start) begin
        record_count <= record_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_valid) begin
      queue_entry[queue_write] <= descriptor;
    end
  end

  // Gather cursor per slot, written a cycle after the packet that moves it
  logic [9:0]           cursor_index [SLOTS];
  logic [4:0]           cursor_left [SLOTS];
  logic [31:0]          cursor_offset [SLOTS];
  logic                 cursor_short [SLOTS];
  logic [9:0]           save_index;
  logic [4:0]           save_left;
  logic [31:0]          save_offset;
  logic                 save_short;
  logic                 saved_valid;
  logic [SLOT_BITS-1:0] saved_slot;
  logic [9:0]           saved_index;
  logic [4:0]           saved_left;
  logic [31:0]          saved_offset;
  logic                 saved_short;

  always_ff @(posedge clk) begin
    if (reset) begin
      saved_valid <= 1'b0;
    end else begin
      saved_valid <= cursor_save;
    end
  end

  always_ff @(posedge clk) begin
    if (cursor_save) begin
      saved_slot <= packet_slot;
      saved_index <= save_index;
      saved_left <= save_left;
      saved_offset <= save_offset;
      saved_short <= save_short;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (saved_valid && saved_slot == SLOT_BITS'(s)) begin
        cursor_index[s] <= saved_index;
        cursor_left[s] <= saved_left;
        cursor_offset[s] <= saved_offset;
        cursor_short[s] <= saved_short;
      end
    end
  end

  // Select the cursor of the next packet's slot, taking one still on its way in
  logic [9:0]  resume_index;
  logic [4:0]  resume_left;
  logic [31:0] resume_offset;
  logic        resume_short;

  always_comb begin
    resume_index = '0;
    resume_left = '0;
    resume_offset = '0;
    resume_short = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (next.packet.slot == SLOT_BITS'(s)) begin
        resume_index = cursor_index[s];
        resume_left = cursor_left[s];
        resume_offset = cursor_offset[s];
        resume_short = cursor_short[s];
      end
    end
    if (saved_valid && saved_slot == next.packet.slot) begin
      resume_index = saved_index;
      resume_left = saved_left;
      resume_offset = saved_offset;
      resume_short = saved_short;
    end
  end

  // Prefetch gather entries from the cursor on
  logic [9:0]  prefetch_index;
  logic [4:0]  prefetch_left;
  logic        prefetch_first;
  logic [31:0] first_offset;
  logic        prefetch_request;
  logic        prefetch_go;
  logic        prefetch_arriving;
  logic [1:0]  entry_count;

  assign prefetch_request = packet_active & (prefetch_left != 5'd0) & ((entry_count + 2'(prefetch_arriving)) < 2'(ENTRY_DEPTH));

  always_ff @(posedge clk) begin
    if (packet_start) begin
      packet_slot <= next.packet.slot;
      packet_qp <= next.qp;
      packet_last <= next.packet.last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_active <= 1'b0;
    end else if (packet_start) begin
      packet_active <= next.packet.payload_length != 13'd0;
    end else if (packet_done) begin
      packet_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      if (next.packet.first) begin
        prefetch_index <= next.gather_index;
        prefetch_left <= next.gather_count;
        first_offset <= '0;
        packet_short <= 1'b0;
      end else begin
        prefetch_index <= resume_index;
        prefetch_left <= resume_left;
        first_offset <= resume_offset;
        packet_short <= resume_short;
      end
      prefetch_first <= 1'b1;
    end else if (prefetch_go) begin
      prefetch_index <= prefetch_index + 10'd1;
      prefetch_left <= prefetch_left - 5'd1;
      prefetch_first <= 1'b0;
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

  // A gather write to the entry that the prefetch wants goes first, in port order
  assign store_first = gather_store_valid & prefetch_request & (gather_store_index == prefetch_index);

  always_comb begin
    access_go = 1'b0;
    store_go = 1'b0;
    prefetch_go = 1'b0;
    if (access_pending & access_force) begin
      access_go = 1'b1;
    end else if (store_first) begin
      store_go = 1'b1;
    end else if (prefetch_request) begin
      prefetch_go = 1'b1;
    end else if (access_pending) begin
      access_go = 1'b1;
    end else if (gather_store_valid) begin
      store_go = 1'b1;
    end
  end

  assign gather_store_ready = store_go;

  assign sram_enable = access_go | store_go | prefetch_go;
  assign sram_write = store_go | (access_go & gather_access_write);
  assign sram_write_data = store_go ? gather_store_data : gather_access_write_data;

  always_comb begin
    if (store_go) begin
      sram_index = gather_store_index;
    end else if (prefetch_go) begin
      sram_index = prefetch_index;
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

  // Queue the prefetched entries, head always in position 0
  logic [63:0] entry_address [ENTRY_DEPTH];
  logic [31:0] entry_length [ENTRY_DEPTH];
  logic [9:0]  entry_index [ENTRY_DEPTH];
  logic [4:0]  entry_left [ENTRY_DEPTH];
  logic        entry_first [ENTRY_DEPTH];
  logic        entry_push;
  logic        entry_pop;
  logic [1:0]  entry_slot;
  logic [9:0]  arriving_index;
  logic [4:0]  arriving_left;
  logic        arriving_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_arriving <= 1'b0;
    end else begin
      prefetch_arriving <= prefetch_go & ~packet_done;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_go) begin
      arriving_index <= prefetch_index;
      arriving_left <= prefetch_left;
      arriving_first <= prefetch_first;
    end
  end

  assign entry_push = prefetch_arriving & ~packet_done;
  assign entry_slot = entry_pop ? entry_count - 2'd1 : entry_count;

  always_ff @(posedge clk) begin
    if (reset | packet_done) begin
      entry_count <= '0;
    end else if (entry_push & ~entry_pop) begin
      entry_count <= entry_count + 2'd1;
    end else if (entry_pop & ~entry_push) begin
      entry_count <= entry_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRY_DEPTH; e++) begin
      if (entry_pop && e < ENTRY_DEPTH - 1) begin
        entry_address[e] <= entry_address[e + 1];
        entry_length[e] <= entry_length[e + 1];
        entry_index[e] <= entry_index[e + 1];
        entry_left[e] <= entry_left[e + 1];
        entry_first[e] <= entry_first[e + 1];
      end
      if (entry_push && entry_slot == 2'(e)) begin
        entry_address[e] <= read_data[63:0];
        entry_length[e] <= read_data[95:64];
        entry_index[e] <= arriving_index;
        entry_left[e] <= arriving_left;
        entry_first[e] <= arriving_first;
      end
    end
  end

  // Bytes left in the head entry
  logic        prepared_valid;
  logic [63:0] prepared_address;
  logic        prepared_large;
  logic [12:0] prepared_available;
  logic        prepared_empty;
  logic [9:0]  prepared_index;
  logic [4:0]  prepared_left;
  logic [31:0] prepared_offset;
  logic        prepared_load;
  logic        prepared_take;
  logic [31:0] head_offset;
  logic [32:0] head_available;

  assign head_offset = entry_first[0] ? first_offset : 32'd0;
  assign head_available = {1'b0, entry_length[0]} - {1'b0, head_offset};
  assign prepared_load = (entry_count != 2'd0) & (~prepared_valid | prepared_take) & ~packet_done;
  assign entry_pop = prepared_load;

  always_ff @(posedge clk) begin
    if (reset | packet_done) begin
      prepared_valid <= 1'b0;
    end else if (prepared_load) begin
      prepared_valid <= 1'b1;
    end else if (prepared_take) begin
      prepared_valid <= 1'b0;
    end
  end

  // Register the head entry, treating one that the offset has passed as empty
  always_ff @(posedge clk) begin
    if (prepared_load) begin
      prepared_address <= entry_address[0];
      prepared_large <= ~head_available[32] & (head_available[31:13] != 19'd0);
      prepared_available <= head_available[32] ? 13'd0 : head_available[12:0];
      prepared_empty <= head_available[32] | (head_available[31:0] == 32'd0);
      prepared_index <= entry_index[0];
      prepared_left <= entry_left[0];
      prepared_offset <= head_offset;
    end
  end

  // Cut one fragment per cycle from the prepared entry
  logic        fragment_free;
  logic        covers;
  logic        consumed;
  logic [12:0] take;
  logic [12:0] need_after;
  logic [6:0]  take_blocks;
  logic        entries_exhausted;
  logic        cut;
  logic        cut_zero;

  assign covers = prepared_large | (prepared_available >= need);
  assign consumed = ~covers | (~prepared_large & (prepared_available == need));
  assign take = covers ? need : prepared_available;
  assign need_after = covers ? 13'd0 : need - prepared_available;
  assign take_blocks = take[12:6] + {6'd0, |take[5:0]};

  assign entries_exhausted = (prefetch_left == 5'd0) & ~prefetch_arriving & (entry_count == 2'd0) & ~prepared_valid;
  assign cut = packet_active & fragment_free & prepared_valid & ~prepared_empty;
  assign cut_zero = packet_active & fragment_free & entries_exhausted;
  assign prepared_take = packet_active & fragment_free & prepared_valid & (prepared_empty | consumed);
  assign packet_done = (cut & covers) | cut_zero;

  always_ff @(posedge clk) begin
    if (packet_start) begin
      need <= next.packet.payload_length;
    end else if (cut) begin
      need <= need_after;
    end
  end

  // Save the cursor for the slot's next packet
  assign cursor_save = packet_done & ~packet_last;

  always_comb begin
    if (cut_zero) begin
      save_index = prefetch_index;
      save_left = 5'd0;
      save_offset = 32'd0;
      save_short = 1'b1;
    end else if (consumed) begin
      save_index = prepared_index + 10'd1;
      save_left = prepared_left - 5'd1;
      save_offset = 32'd0;
      save_short = packet_short;
    end else begin
      // A packet ends inside an entry only when the entry covers its whole need
      save_index = prepared_index;
      save_left = prepared_left;
      save_offset = prepared_offset + {19'd0, need};
      save_short = packet_short;
    end
  end

  // Report a short gather list once per message
  always_ff @(posedge clk) begin
    if (reset) begin
      short_error_valid <= 1'b0;
    end else begin
      short_error_valid <= cut_zero & ~packet_short;
    end
  end

  always_ff @(posedge clk) begin
    if (cut_zero) begin
      short_error_qp <= packet_qp;
    end
  end

  // Issue the fragment once its staging space is free
  logic        issue_valid;
  logic [63:0] issue_address;
  logic [12:0] issue_length;
  logic        issue_zero;
  logic        issue_last;
  logic [6:0]  issue_blocks;
  logic        issue_go;
  logic        fragment_full;
  logic [7:0]  stage_free;
  logic        stage_ok;

  assign stage_ok = stage_free >= {1'b0, issue_blocks};
  assign issue_go = issue_valid & ~fragment_full & (issue_zero | (dma_request_ready & stage_ok));
  assign fragment_free = ~issue_valid | issue_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (cut | cut_zero) begin
      issue_valid <= 1'b1;
    end else if (issue_go) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cut | cut_zero) begin
      issue_address <= prepared_address + {32'd0, prepared_offset};
      issue_length <= cut_zero ? need : take;
      issue_zero <= cut_zero;
      issue_last <= cut_zero | covers;
      issue_blocks <= cut_zero ? 7'd0 : take_blocks;
    end
  end

  assign dma_request_valid = issue_valid & ~issue_zero & ~fragment_full & stage_ok;
  assign dma_request_address = issue_address;
  assign dma_request_length = issue_length;

  // Queue fragments for the aligner, which takes them only as their data arrives
  fragment_t                fragment_entry [FRAGMENT_DEPTH];
  logic [FRAGMENT_BITS-1:0] fragment_read;
  logic [FRAGMENT_BITS-1:0] fragment_write;
  logic [FRAGMENT_BITS:0]   fragment_count;
  logic                     fragment_pop;

  assign fragment_full = fragment_count == (FRAGMENT_BITS + 1)'(FRAGMENT_DEPTH);
  assign fragment_valid = fragment_count != '0;
  assign fragment = fragment_entry[fragment_read];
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

  always_ff @(posedge clk) begin
    if (issue_go) begin
      fragment_entry[fragment_write].length <= issue_length;
      fragment_entry[fragment_write].zero <= issue_zero;
      fragment_entry[fragment_write].last <= issue_last;
    end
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
