// Send scheduler

module txe_sched
  import txe_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 request_word_valid,
  output logic                 request_word_ready,
  input  logic [255:0]         request_word,
  input  logic                 request_next_valid,
  input  logic [15:0]          request_next,

  input  logic                 enable,
  input  logic [4:0]           slot_cap,
  output logic [4:0]           slots_in_use,
  output logic [7:0]           cap_stall,
  output logic                 error_valid,
  output logic [3:0]           error_code,
  output logic [7:0]           error_qp,

  input  logic                 mem_request,
  input  logic                 mem_write,
  input  logic [1:0]           mem_table,
  input  logic [9:0]           mem_index,
  input  logic [255:0]         mem_write_data,
  output logic                 mem_done,
  output logic                 mem_error,
  output logic [255:0]         mem_read_data,

  output logic                 gather_store_valid,
  input  logic                 gather_store_ready,
  output logic [9:0]           gather_store_index,
  output logic [127:0]         gather_store_data,
  output logic                 gather_access_request,
  output logic                 gather_access_write,
  output logic [9:0]           gather_access_index,
  output logic [127:0]         gather_access_write_data,
  input  logic                 gather_access_done,
  input  logic [127:0]         gather_access_read_data,
  input  logic                 short_error_valid,
  input  logic [7:0]           short_error_qp,

  input  logic [8:0]           queue_space,
  input  logic                 write_next,
  output logic                 enqueue_valid,
  output logic [3:0]           enqueue_vl,
  output logic [6:0]           enqueue_blocks,
  output descriptor_t          enqueue_descriptor,

  output slot_context_t        header_context [CONTEXTS],
  output logic [CONTEXT_BITS-1:0] slot_context_index [SLOTS],
  input  logic                 header_done,
  input  logic [CONTEXT_BITS-1:0] header_done_context,
  input  logic                 header_done_last,
  input  logic                 message_read_done,
  input  logic [SLOT_BITS-1:0] message_read_slot,
  input  logic                 message_empty_done,
  input  logic [SLOT_BITS-1:0] message_empty_slot,
  output logic                 message_open,
  output logic [SLOT_BITS-1:0] message_open_slot,
  output logic [7:0]           message_open_qp,
  output logic [9:0]           message_open_gather_index,
  output logic [4:0]           message_open_gather_count,
  output logic                 message_open_empty,

  output logic                 done_valid,
  output logic [7:0]           done_qp,
  output logic [3:0]           done_vl
);

  localparam logic [3:0] KIND_GATHER = 4'd1;
  localparam logic [3:0] KIND_SEND = 4'd2;

  localparam logic [3:0] ERROR_KIND = 4'd1;
  localparam logic [3:0] ERROR_CONTEXT = 4'd2;
  localparam logic [3:0] ERROR_VL = 4'd3;
  localparam logic [3:0] ERROR_ENTRIES = 4'd4;
  localparam logic [3:0] ERROR_SHORT = 4'd5;

  localparam int APB_FORCE_WAIT = 6;
  localparam int INDEX_BITS = $clog2(SLOTS);

  // Slot state
  logic                 slot_active [SLOTS];
  logic                 slot_releasing [SLOTS];
  logic [SLOTS-1:0]     slot_behind [SLOTS];
  logic                 slot_chain_load [SLOTS];
  logic                 slot_segmenting [SLOTS];
  logic                 slot_first [SLOTS];
  logic [7:0]           slot_qp [SLOTS];
  logic                 slot_solicited [SLOTS];
  logic [9:0]           slot_gather_index [SLOTS];
  logic [4:0]           slot_gather_count [SLOTS];
  logic [23:0]          slot_packets_left [SLOTS];
  logic                 slot_final [SLOTS];
  logic [12:0]          slot_last_payload [SLOTS];
  logic [6:0]           slot_last_blocks [SLOTS];
  logic [2:0]           slot_mtu [SLOTS];
  logic [23:0]          slot_psn [SLOTS];
  logic                 slot_unreliable [SLOTS];
  logic                 slot_migrated [SLOTS];
  logic [15:0]          slot_pkey [SLOTS];
  logic [23:0]          slot_dest_qp [SLOTS];
  logic [3:0]           slot_vl [SLOTS];
  logic                 slot_grh [SLOTS];
  logic [39:0]          slot_context_high [SLOTS];
  logic [15:0]          slot_context_spare [SLOTS];
  logic [2:0]           slot_context_bits [SLOTS];
  logic [CONTEXT_BITS-1:0] context_of_slot [SLOTS];
  logic [CONTEXTS-1:0]     context_owned;
  logic [CONTEXTS-1:0]     context_owed;
  logic [CONTEXT_BITS-1:0] context_free_entry;
  logic                    context_free_found;
  logic [SLOTS-1:0]        slot_context_owed;
  logic [SLOTS-1:0]        release_ready;
  logic                    release_swap;

  logic [4:0]           vl_slots [DATA_VLS];
  logic [4:0]           data_slots;

  // Work-request word fields
  logic [3:0]   word_kind;
  logic         word_solicited;
  logic [7:0]   word_qp;
  logic [31:0]  word_length;
  logic [9:0]   word_gather_index;
  logic [4:0]   word_gather_count;
  logic         word_is_send;
  logic         word_is_gather;

  assign word_kind = request_word[3:0];
  assign word_solicited = request_word[4];
  assign word_qp = request_word[15:8];
  assign word_length = request_word[63:32];
  assign word_gather_index = request_word[73:64];
  assign word_gather_count = request_word[84:80];
  assign word_is_send = request_word_valid & (word_kind == KIND_SEND);
  assign word_is_gather = request_word_valid & (word_kind == KIND_GATHER);

  // Next word, waiting in the port's skid entry behind the head
  logic       next_is_send;
  logic [7:0] next_qp;

  assign next_is_send = request_next_valid & (request_next[3:0] == KIND_SEND);
  assign next_qp = request_next[15:8];

  // Context SRAMs
  logic         qpc0_enable;
  logic         qpc0_write;
  logic [7:0]   qpc0_address;
  logic [127:0] qpc0_write_data;
  logic [127:0] qpc0_read_data;
  logic         qpc1_enable;
  logic [127:0] qpc1_read_data;
  logic         av_enable;
  logic         av_write;
  logic [7:0]   av_address;
  logic [127:0] av0_read_data;
  logic [127:0] av1_read_data;

  txe_sram_sp256x128 u_qpc_mem0 (
    .clk        (clk),
    .enable     (qpc0_enable),
    .write      (qpc0_write),
    .address    (qpc0_address),
    .write_data (qpc0_write_data),
    .read_data  (qpc0_read_data)
  );

  txe_sram_sp256x128 u_qpc_mem1 (
    .clk        (clk),
    .enable     (qpc1_enable),
    .write      (mem_write),
    .address    (mem_index[7:0]),
    .write_data (mem_write_data[255:128]),
    .read_data  (qpc1_read_data)
  );

  txe_sram_sp256x128 u_av_mem0 (
    .clk        (clk),
    .enable     (av_enable),
    .write      (av_write),
    .address    (av_address),
    .write_data (mem_write_data[127:0]),
    .read_data  (av0_read_data)
  );

  txe_sram_sp256x128 u_av_mem1 (
    .clk        (clk),
    .enable     (av_enable),
    .write      (av_write),
    .address    (av_address),
    .write_data (mem_write_data[255:128]),
    .read_data  (av1_read_data)
  );

  // Indirect access from the registers
  logic       access_busy;
  logic       access_pending;
  logic       access_context;
  logic       access_held;
  logic       access_refuse;
  logic       access_go;
  logic [3:0] access_wait;
  logic       access_force;
  logic       access_done_context;
  logic       access_done_vector;
  logic       access_done_write;
  logic       access_done_error;

  assign access_context = mem_table == 2'd0;
  assign access_pending = mem_request & ~access_busy & ~mem_table[1];
  assign access_force = access_wait >= 4'(APB_FORCE_WAIT);

  always_comb begin
    access_held = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_active[s] && slot_qp[s] == mem_index[7:0]) begin
        access_held = 1'b1;
      end
    end
  end

  assign access_refuse = access_pending & mem_write & access_context & access_held;

  // Hold a served request until the registers drop it
  always_ff @(posedge clk) begin
    if (reset) begin
      access_busy <= 1'b0;
    end else if (access_go | access_refuse) begin
      access_busy <= 1'b1;
    end else if (~mem_request) begin
      access_busy <= 1'b0;
    end
  end

  // Count the cycles that an access waits for the port
  always_ff @(posedge clk) begin
    if (reset) begin
      access_wait <= '0;
    end else if (access_pending & ~access_go & ~access_refuse) begin
      if (~access_force) begin
        access_wait <= access_wait + 4'd1;
      end
    end else begin
      access_wait <= '0;
    end
  end

  // Write back the next PSN with the rest of context word 0 from the slot's copy, because
  // the macro has no write mask. The copy holds, since a context write is refused while
  // its QP holds a slot.
  logic                  writeback_request;
  logic                  writeback_write_now;
  logic [INDEX_BITS-1:0] writeback_slot;
  logic [SLOTS-1:0]      writeback_select;
  logic [7:0]            writeback_qp;
  logic [23:0]           writeback_psn;
  logic [127:0]          slot_context_word [SLOTS];

  // Release a slot once its last read has left the DMA port, or once its packet without
  // payload has started. The header fields stay in the message's header context, so the
  // release does not wait for the header. The events come from flops, so a release writes
  // back in its own cycle unless the port is taken, and waits in slot_releasing otherwise.
  logic [SLOTS-1:0] release_now;
  logic [SLOTS-1:0] release_pending;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      release_now[s] = message_read_done & (message_read_slot == SLOT_BITS'(s))
                     | message_empty_done & (message_empty_slot == SLOT_BITS'(s));
      release_pending[s] = slot_releasing[s] | release_now[s];
    end
  end

  always_comb begin
    writeback_request = 1'b0;
    writeback_slot = '0;
    writeback_select = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (release_pending[s] & release_ready[s]) begin
        writeback_request = 1'b1;
        writeback_slot = INDEX_BITS'(s);
        writeback_select = SLOTS'(1) << s;
      end
    end
  end

  assign writeback_qp = slot_qp[writeback_slot];
  assign writeback_psn = slot_psn[writeback_slot];

  // Head read of the context for a send
  logic                 head_loaded;
  logic                 head_known;
  logic                 head_reading;
  logic                 head_read_request;
  logic                 head_read_go;
  logic                 head_stale;
  logic [INDEX_BITS-1:0] head_target;
  logic                 head_target_valid;
  logic                 head_context_valid;
  logic [3:0]           head_vl;
  logic [2:0]           head_mtu;
  logic                 head_grh;

  assign head_read_request = word_is_send & ~head_loaded & ~head_reading;

  // Read ahead the context of a send behind the head, while the head is decided
  logic                  next_loaded;
  logic                  next_reading;
  logic                  next_read_request;
  logic                  next_read_go;
  logic                  next_stale;
  logic [INDEX_BITS-1:0] next_target;
  logic                  next_target_valid;
  logic                  next_context_valid;
  logic [3:0]            next_vl;
  logic [2:0]            next_mtu;
  logic                  next_grh;

  assign next_read_request = next_is_send & ~next_loaded & ~next_reading;

  // Grant the context port
  always_comb begin
    access_go = 1'b0;
    writeback_write_now = 1'b0;
    head_read_go = 1'b0;
    next_read_go = 1'b0;
    if (access_pending & ~access_refuse & (access_force | ~(writeback_request | head_read_request | next_read_request))) begin
      access_go = 1'b1;
    end else if (writeback_request) begin
      writeback_write_now = 1'b1;
    end else if (head_read_request) begin
      head_read_go = 1'b1;
    end else if (next_read_request) begin
      next_read_go = 1'b1;
    end
  end

  // Drive the context SRAMs, never while the core is in reset
  assign qpc0_enable = ~reset & (head_read_go | next_read_go | writeback_write_now | (access_go & access_context));
  assign qpc0_write = writeback_write_now | (access_go & mem_write);
  assign qpc1_enable = ~reset & access_go & access_context;
  assign av_enable = ~reset & (head_read_go | next_read_go | (access_go & ~access_context));
  assign av_write = access_go & mem_write;

  always_comb begin
    if (writeback_write_now) begin
      qpc0_address = writeback_qp;
    end else if (head_read_go) begin
      qpc0_address = word_qp;
    end else if (next_read_go) begin
      qpc0_address = next_qp;
    end else begin
      qpc0_address = mem_index[7:0];
    end
  end

  always_comb begin
    if (head_read_go) begin
      av_address = word_qp;
    end else if (next_read_go) begin
      av_address = next_qp;
    end else begin
      av_address = mem_index[7:0];
    end
  end

  always_comb begin
    if (writeback_write_now) begin
      qpc0_write_data = slot_context_word[writeback_slot];
    end else begin
      qpc0_write_data = mem_write_data[127:0];
    end
  end

  // Answer the registers one cycle after the port was taken
  always_ff @(posedge clk) begin
    if (reset) begin
      access_done_context <= 1'b0;
      access_done_vector <= 1'b0;
      access_done_write <= 1'b0;
      access_done_error <= 1'b0;
    end else begin
      access_done_context <= access_go & access_context & ~mem_write;
      access_done_vector <= access_go & ~access_context & ~mem_write;
      access_done_write <= access_go & mem_write;
      access_done_error <= access_refuse;
    end
  end

  assign mem_done = access_done_context | access_done_vector | access_done_write | access_done_error | gather_access_done;
  assign mem_error = access_done_error;

  always_comb begin
    mem_read_data = '0;
    if (access_done_context) begin
      mem_read_data = {qpc1_read_data, qpc0_read_data};
    end
    if (access_done_vector) begin
      mem_read_data = {av1_read_data, av0_read_data};
    end
    if (gather_access_done) begin
      mem_read_data = {128'b0, gather_access_read_data};
    end
  end

  // Pass gather-list accesses to the fetch unit
  assign gather_access_request = mem_request & (mem_table == 2'd2);
  assign gather_access_write = mem_write;
  assign gather_access_index = mem_index;
  assign gather_access_write_data = mem_write_data[127:0];

  // Pick the lowest free slot as the target of a read, apart from the other word's target
  logic                  head_holds_target;
  logic                  next_holds_target;
  logic                  head_any_free;
  logic [INDEX_BITS-1:0] head_free_slot;
  logic                  next_any_free;
  logic [INDEX_BITS-1:0] next_free_slot;

  assign head_holds_target = (head_reading | head_loaded) & head_target_valid;
  assign next_holds_target = (next_reading | next_loaded) & next_target_valid;

  always_comb begin
    head_any_free = 1'b0;
    head_free_slot = '0;
    next_any_free = 1'b0;
    next_free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_active[s] && !(next_holds_target && next_target == INDEX_BITS'(s))) begin
        head_any_free = 1'b1;
        head_free_slot = INDEX_BITS'(s);
      end
      if (!slot_active[s] && !(head_holds_target && head_target == INDEX_BITS'(s))) begin
        next_any_free = 1'b1;
        next_free_slot = INDEX_BITS'(s);
      end
    end
  end

  // Mark the loaded context stale when its SRAM words or the free slots change
  logic [SLOTS-1:0] head_qp_slots;
  logic [SLOTS-1:0] next_qp_slots;

  logic access_hits_head;
  logic writeback_hits_head;
  logic release_hits_head;
  logic access_hits_next;
  logic writeback_hits_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head_qp_slots[s] = slot_active[s] & (slot_qp[s] == word_qp);
      next_qp_slots[s] = slot_active[s] & (slot_qp[s] == next_qp);
    end
  end

  assign access_hits_head = access_go & mem_write & (mem_index[7:0] == word_qp);
  assign writeback_hits_head = writeback_write_now & ((writeback_select & head_qp_slots) != '0);
  assign head_stale = access_hits_head | writeback_hits_head | (~head_target_valid & head_any_free);

  // Hold a send off while a slot of its QP releases, whether or not the write-back gets the port,
  // which keeps the port grant out of the decision
  assign release_hits_head = (release_pending & head_qp_slots) != '0;

  assign access_hits_next = access_go & mem_write & (mem_index[7:0] == next_qp);
  assign writeback_hits_next = writeback_write_now & ((writeback_select & next_qp_slots) != '0);
  assign next_stale = access_hits_next | writeback_hits_next | (~next_target_valid & next_any_free);

  // Decide on a loaded send
  logic       head_refuse;
  logic [3:0] head_refuse_code;
  logic       head_data_vl;
  logic       head_at_cap;
  logic       head_cap_full;
  logic       head_no_slot;
  logic       head_accept;
  logic       head_error;
  logic       head_consume;

  assign head_data_vl = ~head_vl[3];

  always_comb begin
    if (!head_context_valid) begin
      head_refuse_code = ERROR_CONTEXT;
    end else if (head_vl[3] && head_vl != 4'd15) begin
      head_refuse_code = ERROR_VL;
    end else if (word_gather_count > 5'd16) begin
      head_refuse_code = ERROR_ENTRIES;
    end else begin
      head_refuse_code = 4'd0;
    end
  end

  assign head_refuse = word_is_send & head_loaded & (head_refuse_code != 4'd0);
  assign head_at_cap = head_data_vl & (vl_slots[head_vl[2:0]] >= slot_cap);

  // Register the slot checks of every VL, so that a send is decided in its first loaded
  // cycle. The registered checks miss the send accepted at the last edge, so add it.
  logic [DATA_VLS-1:0] vl_full;
  logic [DATA_VLS-1:0] vl_near_full;
  logic                data_full;
  logic                data_near_full;
  logic                accepted_data;
  logic [2:0]          accepted_vl;
  logic                head_write_pending;

  always_ff @(posedge clk) begin
    for (int v = 0; v < DATA_VLS; v++) begin
      vl_full[v] <= vl_slots[v] >= slot_cap;
      vl_near_full[v] <= (vl_slots[v] + 5'd1) >= slot_cap;
    end
    data_full <= data_slots >= 5'(SLOTS - 1);
    data_near_full <= (data_slots + 5'd1) >= 5'(SLOTS - 1);
    accepted_vl <= head_vl[2:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_data <= 1'b0;
    end else begin
      accepted_data <= head_accept & head_data_vl;
    end
  end

  assign head_cap_full = (accepted_data & (accepted_vl == head_vl[2:0])) ? vl_near_full[head_vl[2:0]] : vl_full[head_vl[2:0]];
  assign head_no_slot = ~head_target_valid | (head_data_vl & (accepted_data ? data_near_full : data_full));

  // Never start a send in a cycle in which an APB write to its context may land
  assign head_write_pending = access_pending & mem_write & (mem_index[7:0] == word_qp);

  assign head_accept = word_is_send & head_loaded & (head_refuse_code == 4'd0) & enable & ~(head_data_vl & head_cap_full)
                     & ~head_no_slot & ~head_write_pending & ~release_hits_head;

  // Take error reports from the fetch unit first, and hold a refused word for a cycle
  assign head_error = ~short_error_valid & (head_refuse | (request_word_valid & ~word_is_send & ~word_is_gather));

  assign gather_store_valid = word_is_gather;
  assign gather_store_index = request_word[17:8];
  assign gather_store_data = request_word[255:128];

  assign head_consume = head_accept | head_error | (word_is_gather & gather_store_ready);
  assign request_word_ready = head_consume;

  // Track the head read. A consumed head hands over to the next word with its read-ahead.
  logic next_read_now;
  logic next_known;

  assign next_read_now = next_reading & ~next_stale;
  assign next_known = (next_loaded | next_reading) & ~next_stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_loaded <= 1'b0;
      head_known <= 1'b0;
      head_reading <= 1'b0;
    end else begin
      head_reading <= head_read_go | (head_consume & next_read_go);
      if (head_consume) begin
        head_loaded <= next_known;
        head_known <= next_known;
      end else begin
        if (head_stale) begin
          head_loaded <= 1'b0;
        end else if (head_reading) begin
          head_loaded <= 1'b1;
        end
        if (head_reading & ~head_stale) begin
          head_known <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_target_valid <= 1'b0;
    end else if (head_read_go) begin
      head_target_valid <= head_any_free;
    end else if (head_consume & next_read_go) begin
      head_target_valid <= next_any_free;
    end else if (head_consume) begin
      head_target_valid <= next_target_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_read_go) begin
      head_target <= head_free_slot;
    end else if (head_consume & next_read_go) begin
      head_target <= next_free_slot;
    end else if (head_consume) begin
      head_target <= next_target;
    end
  end

  always_ff @(posedge clk) begin
    if (head_reading | (head_consume & next_read_now)) begin
      head_context_valid <= qpc0_read_data[0];
      head_vl <= av0_read_data[23:20];
      head_mtu <= qpc0_read_data[6:4];
      head_grh <= av0_read_data[24];
    end else if (head_consume) begin
      head_context_valid <= next_context_valid;
      head_vl <= next_vl;
      head_mtu <= next_mtu;
      head_grh <= next_grh;
    end
  end

  // Track the read-ahead, which ends when the head is consumed
  always_ff @(posedge clk) begin
    if (reset) begin
      next_reading <= 1'b0;
      next_loaded <= 1'b0;
    end else if (head_consume) begin
      next_reading <= 1'b0;
      next_loaded <= 1'b0;
    end else begin
      next_reading <= next_read_go;
      if (next_stale) begin
        next_loaded <= 1'b0;
      end else if (next_reading) begin
        next_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_target_valid <= 1'b0;
    end else if (next_read_go) begin
      next_target_valid <= next_any_free;
    end
  end

  always_ff @(posedge clk) begin
    if (next_read_go) begin
      next_target <= next_free_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (next_reading) begin
      next_context_valid <= qpc0_read_data[0];
      next_vl <= av0_read_data[23:20];
      next_mtu <= qpc0_read_data[6:4];
      next_grh <= av0_read_data[24];
    end
  end

  // Count the cycles that a send waits for its VL's slot cap
  logic [7:0] cap_stall_next;

  always_comb begin
    cap_stall_next = '0;
    if (word_is_send & head_known & (head_refuse_code == 4'd0) & head_at_cap) begin
      cap_stall_next[head_vl[2:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cap_stall <= '0;
    end else begin
      cap_stall <= cap_stall_next;
    end
  end

  // Report errors
  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= short_error_valid | head_error;
    end
  end

  always_ff @(posedge clk) begin
    if (short_error_valid) begin
      error_code <= ERROR_SHORT;
      error_qp <= short_error_qp;
    end else if (head_error) begin
      error_code <= word_is_send ? head_refuse_code : ERROR_KIND;
      error_qp <= word_qp;
    end
  end

  // Split the message length by the MTU
  logic [3:0]  head_mtu_shift;
  logic [12:0] head_mtu_mask;
  logic [23:0] head_full_packets;
  logic [12:0] head_remainder;
  logic [23:0] head_packets;
  logic [12:0] head_last_payload;

  always_comb begin
    case (head_mtu)
      3'd1: head_mtu_shift = 4'd8;
      3'd2: head_mtu_shift = 4'd9;
      3'd3: head_mtu_shift = 4'd10;
      3'd4: head_mtu_shift = 4'd11;
      default: head_mtu_shift = 4'd12;
    endcase
  end

  assign head_mtu_mask = (13'd1 << head_mtu_shift) - 13'd1;
  assign head_full_packets = 24'(word_length >> head_mtu_shift);
  assign head_remainder = word_length[12:0] & head_mtu_mask;

  always_comb begin
    if (word_length == 32'd0) begin
      head_packets = 24'd1;
      head_last_payload = 13'd0;
    end else if (head_remainder == 13'd0) begin
      head_packets = head_full_packets;
      head_last_payload = head_mtu_mask + 13'd1;
    end else begin
      head_packets = head_full_packets + 24'd1;
      head_last_payload = head_remainder;
    end
  end

  // Count blocks of the last packet from LRH through VCRC, rounded up to 64 bytes
  logic [12:0] head_last_bytes;
  logic [6:0]  head_last_blocks;

  assign head_last_bytes = ((head_last_payload + 13'd3) & ~13'd3) + (head_grh ? 13'd66 : 13'd26);
  assign head_last_blocks = head_last_bytes[12:6] + {6'd0, |head_last_bytes[5:0]};

  // Pick the next slot to segment in each cycle before a queue write cycle
  localparam int QUEUES = DATA_VLS + 1;

  logic                  segment_valid;
  logic [INDEX_BITS-1:0] segment_slot;
  logic [INDEX_BITS-1:0] segment_pointer;
  logic [INDEX_BITS-1:0] queue_pointer [QUEUES];
  logic [3:0]            slot_queue [SLOTS];
  logic [SLOTS-1:0]      segment_eligible;
  logic [SLOTS-1:0]      slot_turn_upper;
  logic [SLOTS-1:0]      queue_winner;
  logic                  pick_found;
  logic [INDEX_BITS-1:0] pick_slot;
  logic                  pick_upper_found;
  logic [INDEX_BITS-1:0] pick_upper_slot;
  logic                  pick_lower_found;
  logic [INDEX_BITS-1:0] pick_lower_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic space;
      slot_queue[s] = slot_vl[s][3] ? 4'(DATA_VLS) : {1'b0, slot_vl[s][2:0]};
      space = slot_vl[s][3] ? queue_space[8] : queue_space[{1'b0, slot_vl[s][2:0]}];
      segment_eligible[s] = slot_segmenting[s] & space & (slot_behind[s] == '0);
      slot_turn_upper[s] = INDEX_BITS'(s) >= queue_pointer[slot_queue[s]];
    end
  end

  // Keep the turn among the slots of each VL queue apart from the other queues, so
  // that picks for one VL never move the turn of another VL while its queue is full
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      queue_winner[s] = segment_eligible[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && segment_eligible[t] && slot_queue[t] == slot_queue[s]) begin
          if ((slot_turn_upper[t] & ~slot_turn_upper[s]) | ((slot_turn_upper[t] == slot_turn_upper[s]) & (t < s))) begin
            queue_winner[s] = 1'b0;
          end
        end
      end
    end
  end

  // Share the queue writes among the queues round-robin
  always_comb begin
    pick_upper_found = 1'b0;
    pick_upper_slot = '0;
    pick_lower_found = 1'b0;
    pick_lower_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (queue_winner[s]) begin
        pick_lower_found = 1'b1;
        pick_lower_slot = INDEX_BITS'(s);
        if (INDEX_BITS'(s) >= segment_pointer) begin
          pick_upper_found = 1'b1;
          pick_upper_slot = INDEX_BITS'(s);
        end
      end
    end
  end

  assign pick_found = pick_lower_found;
  assign pick_slot = pick_upper_found ? pick_upper_slot : pick_lower_slot;

  // Let a message take the write cycle in the cycle of its acceptance when no slot is eligible
  logic                  start_space;
  logic                  start_pick;
  logic                  segment_take;
  logic [INDEX_BITS-1:0] take_slot;
  logic [3:0]            take_queue;

  assign start_space = head_vl[3] ? queue_space[8] : queue_space[{1'b0, head_vl[2:0]}];
  assign start_pick = head_accept & start_space & (head_qp_slots == '0);
  assign segment_take = write_next & (pick_found | start_pick);
  assign take_slot = pick_found ? pick_slot : head_target;
  assign take_queue = pick_found ? slot_queue[pick_slot] : (head_vl[3] ? 4'(DATA_VLS) : {1'b0, head_vl[2:0]});

  always_ff @(posedge clk) begin
    if (reset) begin
      segment_valid <= 1'b0;
      segment_pointer <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        queue_pointer[q] <= '0;
      end
    end else begin
      segment_valid <= segment_take;
      if (segment_take) begin
        segment_pointer <= (take_slot == INDEX_BITS'(SLOTS - 1)) ? '0 : take_slot + 1'b1;
        queue_pointer[take_queue] <= (take_slot == INDEX_BITS'(SLOTS - 1)) ? '0 : take_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (segment_take) begin
      segment_slot <= take_slot;
    end
  end

  // Build the descriptor of the picked slot's next packet
  logic        build_last;
  logic [12:0] build_mtu_bytes;
  logic [6:0]  build_mtu_blocks;
  logic [12:0] build_payload;
  logic        build_grh;
  logic [23:0] build_psn;

  assign build_grh = slot_grh[segment_slot];
  assign build_psn = slot_psn[segment_slot];
  assign build_last = slot_final[segment_slot];

  always_comb begin
    case (slot_mtu[segment_slot])
      3'd1: build_mtu_bytes = 13'd256;
      3'd2: build_mtu_bytes = 13'd512;
      3'd3: build_mtu_bytes = 13'd1024;
      3'd4: build_mtu_bytes = 13'd2048;
      default: build_mtu_bytes = 13'd4096;
    endcase
  end

  // Add one block for a 26-byte header and trailer, two with GRH
  assign build_mtu_blocks = build_mtu_bytes[12:6] + (build_grh ? 7'd2 : 7'd1);
  assign build_payload = build_last ? slot_last_payload[segment_slot] : build_mtu_bytes;

  assign enqueue_valid = segment_valid;
  assign enqueue_vl = slot_vl[segment_slot];
  assign enqueue_blocks = build_last ? slot_last_blocks[segment_slot] : build_mtu_blocks;

  always_comb begin
    enqueue_descriptor.qp = slot_qp[segment_slot];
    enqueue_descriptor.gather_index = slot_gather_index[segment_slot];
    enqueue_descriptor.gather_count = slot_gather_count[segment_slot];
    enqueue_descriptor.packet.slot = SLOT_BITS'(segment_slot);
    enqueue_descriptor.packet.first = slot_first[segment_slot];
    enqueue_descriptor.packet.last = build_last;
    enqueue_descriptor.packet.solicited = slot_solicited[segment_slot] & build_last;
    enqueue_descriptor.packet.psn = build_psn;
    enqueue_descriptor.packet.payload_length = build_payload;
  end

  // Open the fetch cursor as the first descriptor is queued, so that the first gather
  // entry is read while the packet waits for its grant. A message that waits behind an
  // earlier one of its QP reads nothing until it is segmented.
  always_ff @(posedge clk) begin
    if (reset) begin
      message_open <= 1'b0;
    end else begin
      message_open <= enqueue_valid & enqueue_descriptor.packet.first;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_valid) begin
      message_open_slot <= enqueue_descriptor.packet.slot;
      message_open_qp <= enqueue_descriptor.qp;
      message_open_gather_index <= enqueue_descriptor.gather_index;
      message_open_gather_count <= enqueue_descriptor.gather_count;
      message_open_empty <= enqueue_descriptor.packet.payload_length == 13'd0;
    end
  end

  // Hold a message behind the earlier messages of its QP until they are released. The
  // last of them to go hands over its next PSN, which the context does not yet hold.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_chain_load[s] = writeback_write_now & slot_behind[s][writeback_slot]
                         & ((slot_behind[s] & ~(SLOTS'(1) << writeback_slot)) == '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_behind[s] <= '0;
      end else if (head_accept && head_target == INDEX_BITS'(s)) begin
        slot_behind[s] <= head_qp_slots;
      end else if (writeback_write_now) begin
        slot_behind[s][writeback_slot] <= 1'b0;
      end
    end
  end

  // Update the slots
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_active[s] <= 1'b0;
        slot_releasing[s] <= 1'b0;
        slot_segmenting[s] <= 1'b0;
        slot_first[s] <= 1'b0;
      end else begin
        if (head_accept && head_target == INDEX_BITS'(s)) begin
          slot_active[s] <= 1'b1;
          slot_segmenting[s] <= 1'b1;
          slot_first[s] <= 1'b1;
        end
        if (segment_valid && segment_slot == INDEX_BITS'(s)) begin
          slot_first[s] <= 1'b0;
          slot_segmenting[s] <= ~build_last;
        end
        if (release_now[s]) begin
          slot_releasing[s] <= 1'b1;
        end
        if (writeback_write_now && writeback_slot == INDEX_BITS'(s)) begin
          slot_releasing[s] <= 1'b0;
          slot_active[s] <= 1'b0;
        end
      end
    end
  end

  // Load the target slot from the context SRAMs, through a clock gate per slot
  logic slot_load [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_load[s] = (head_reading & head_target_valid & (head_target == INDEX_BITS'(s)))
                   | (next_reading & next_target_valid & (next_target == INDEX_BITS'(s)));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_load
    logic        load_clk;
    logic        grh;
    logic        unreliable;
    logic        migrated;
    logic [3:0]  vl;
    logic [15:0] pkey;
    logic [23:0] dest_qp;
    logic [2:0]  mtu;
    logic [39:0] context_high;
    logic [15:0] context_spare;
    logic [2:0]  context_bits;

    txe_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      grh <= av0_read_data[24];
      unreliable <= qpc0_read_data[1];
      migrated <= qpc0_read_data[2];
      vl <= av0_read_data[23:20];
      pkey <= qpc0_read_data[47:32];
      dest_qp <= qpc0_read_data[31:8];
      mtu <= qpc0_read_data[6:4];
      context_high <= qpc0_read_data[127:88];
      context_spare <= qpc0_read_data[63:48];
      context_bits <= {qpc0_read_data[7], qpc0_read_data[3], qpc0_read_data[0]};
    end

    assign slot_grh[s] = grh;
    assign slot_unreliable[s] = unreliable;
    assign slot_migrated[s] = migrated;
    assign slot_vl[s] = vl;
    assign slot_pkey[s] = pkey;
    assign slot_dest_qp[s] = dest_qp;
    assign slot_mtu[s] = mtu;
    assign slot_context_high[s] = context_high;
    assign slot_context_spare[s] = context_spare;
    assign slot_context_bits[s] = context_bits;
  end

  // Hand out header contexts. A slot holds one at every time. A released message keeps its
  // context until its last header is formed, and its slot then takes a free one at the
  // release, so the header builder can fall behind the releases by up to CONTEXTS - SLOTS
  // messages. With none free, the release waits, so that a completion never returns a slot
  // that cannot take a send.
  always_comb begin
    context_free_found = 1'b0;
    context_free_entry = '0;
    for (int p = CONTEXTS - 1; p >= 0; p--) begin
      if (!context_owned[p] && !context_owed[p]) begin
        context_free_found = 1'b1;
        context_free_entry = CONTEXT_BITS'(p);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_context_owed[s] = context_owed[context_of_slot[s]];
      release_ready[s] = ~slot_context_owed[s] | context_free_found;
    end
  end

  assign release_swap = writeback_write_now & slot_context_owed[writeback_slot];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        context_of_slot[s] <= CONTEXT_BITS'(s);
      end else if (release_swap && writeback_slot == INDEX_BITS'(s)) begin
        context_of_slot[s] <= context_free_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < CONTEXTS; p++) begin
      if (reset) begin
        context_owned[p] <= p < SLOTS;
        context_owed[p] <= 1'b0;
      end else begin
        if (release_swap && context_free_entry == CONTEXT_BITS'(p)) begin
          context_owned[p] <= 1'b1;
        end else if (release_swap && context_of_slot[writeback_slot] == CONTEXT_BITS'(p)) begin
          context_owned[p] <= 1'b0;
        end
        if (head_accept && context_of_slot[head_target] == CONTEXT_BITS'(p)) begin
          context_owed[p] <= 1'b1;
        end else if (header_done && header_done_last && header_done_context == CONTEXT_BITS'(p)) begin
          context_owed[p] <= 1'b0;
        end
      end
    end
  end

  assign slot_context_index = context_of_slot;

  // Load a slot's header context from the context SRAMs with the slot, through a clock
  // gate per context
  for (genvar p = 0; p < CONTEXTS; p++) begin : g_header_context
    logic          load;
    logic          load_clk;
    slot_context_t fields;

    always_comb begin
      load = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        load = load | (slot_load[s] & (context_of_slot[s] == CONTEXT_BITS'(p)));
      end
    end

    txe_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      fields.grh <= av0_read_data[24];
      fields.unreliable <= qpc0_read_data[1];
      fields.migrated <= qpc0_read_data[2];
      fields.vl <= av0_read_data[23:20];
      fields.service_level <= av0_read_data[19:16];
      fields.dlid <= av0_read_data[15:0];
      fields.traffic_class <= av0_read_data[39:32];
      fields.flow_label <= av0_read_data[59:40];
      fields.hop_limit <= av0_read_data[71:64];
      fields.dgid <= av1_read_data;
      fields.pkey <= qpc0_read_data[47:32];
      fields.dest_qp <= qpc0_read_data[31:8];
    end

    assign header_context[p] = fields;
  end

  // Advance the segmented slot once, for every slot to share
  logic [23:0] segment_next_psn;
  logic [23:0] segment_packets_left;
  logic [23:0] segment_next_left;
  logic        segment_next_final;

  assign segment_next_psn = build_psn + 24'd1;
  assign segment_packets_left = slot_packets_left[segment_slot];
  assign segment_next_left = segment_packets_left - 24'd1;
  assign segment_next_final = segment_packets_left == 24'd2;

  // Start a message in the target slot and count its packets, through clock gates per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_message
    logic        psn_clk;
    logic        start_clk;
    logic        count_clk;
    logic        psn_load;
    logic        psn_chain;
    logic        start;
    logic        segment;
    logic [23:0] psn;
    logic [7:0]  qp;
    logic        solicited;
    logic [9:0]  gather_index;
    logic [4:0]  gather_count;
    logic [12:0] last_payload;
    logic [6:0]  last_blocks;
    logic [23:0] packets_left;
    logic        final_packet;

    assign psn_load = slot_load[s];
    assign psn_chain = slot_chain_load[s];
    assign start = head_accept & (head_target == INDEX_BITS'(s));
    assign segment = segment_valid & (segment_slot == INDEX_BITS'(s));

    // Keep the next PSN, loaded with the context and advanced per packet
    txe_clock_gate u_psn_gate (
      .clk         (clk),
      .enable      (psn_load | psn_chain | segment),
      .test_enable (scan_en),
      .gated_clk   (psn_clk)
    );

    always_ff @(posedge psn_clk) begin
      if (psn_chain) begin
        psn <= writeback_psn;
      end else if (psn_load) begin
        psn <= qpc0_read_data[87:64];
      end else begin
        psn <= segment_next_psn;
      end
    end

    txe_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      qp <= word_qp;
      solicited <= word_solicited;
      gather_index <= word_gather_index;
      gather_count <= word_gather_count;
      last_payload <= head_last_payload;
      last_blocks <= head_last_blocks;
    end

    txe_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (start | segment),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      packets_left <= start ? head_packets : segment_next_left;
      final_packet <= start ? head_packets == 24'd1 : segment_next_final;
    end

    assign slot_psn[s] = psn;
    assign slot_qp[s] = qp;
    assign slot_solicited[s] = solicited;
    assign slot_gather_index[s] = gather_index;
    assign slot_gather_count[s] = gather_count;
    assign slot_last_payload[s] = last_payload;
    assign slot_last_blocks[s] = last_blocks;
    assign slot_packets_left[s] = packets_left;
    assign slot_final[s] = final_packet;
  end

  // Rebuild context word 0 of each slot for its write-back
  for (genvar s = 0; s < SLOTS; s++) begin : g_context_word
    logic [2:0] bits;

    assign bits = slot_context_bits[s];
    assign slot_context_word[s] = {slot_context_high[s], slot_psn[s], slot_context_spare[s], slot_pkey[s], slot_dest_qp[s],
                                   bits[2], slot_mtu[s], bits[1], slot_migrated[s], slot_unreliable[s], bits[0]};
  end

  // Count slots per VL and in use
  logic [2:0] release_vl;
  logic       release_data_vl;

  assign release_vl = slot_vl[writeback_slot][2:0];
  assign release_data_vl = ~slot_vl[writeback_slot][3];

  always_ff @(posedge clk) begin
    if (reset) begin
      data_slots <= '0;
      slots_in_use <= '0;
      for (int v = 0; v < DATA_VLS; v++) begin
        vl_slots[v] <= '0;
      end
    end else begin
      for (int v = 0; v < DATA_VLS; v++) begin
        logic up;
        logic down;
        up = head_accept & head_data_vl & (head_vl[2:0] == 3'(v));
        down = writeback_write_now & release_data_vl & (release_vl == 3'(v));
        if (up & ~down) begin
          vl_slots[v] <= vl_slots[v] + 5'd1;
        end else if (down & ~up) begin
          vl_slots[v] <= vl_slots[v] - 5'd1;
        end
      end
      if ((head_accept & head_data_vl) & ~(writeback_write_now & release_data_vl)) begin
        data_slots <= data_slots + 5'd1;
      end else if (~(head_accept & head_data_vl) & (writeback_write_now & release_data_vl)) begin
        data_slots <= data_slots - 5'd1;
      end
      if (head_accept & ~writeback_write_now) begin
        slots_in_use <= slots_in_use + 5'd1;
      end else if (~head_accept & writeback_write_now) begin
        slots_in_use <= slots_in_use - 5'd1;
      end
    end
  end

  // Report each release with its message's QP and VL
  assign done_valid = writeback_write_now;
  assign done_qp = writeback_qp;
  assign done_vl = slot_vl[writeback_slot];

endmodule
