// Payload aligner

module txe_align (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               fragment_valid,
  output logic               fragment_ready,
  input  txe_pkg::fragment_t fragment,
  input  logic               header_valid,
  output logic               header_taken,
  input  logic [479:0]       header_data,
  input  logic               header_grh,
  input  logic               header_empty,
  input  logic [3:0]         header_tail,
  input  logic               stage_available,
  output logic               stage_read,
  input  logic [511:0]       stage_data,
  output logic               aligned_valid,
  output logic [511:0]       aligned_data,
  output logic               aligned_sop,
  output logic               aligned_eop,
  output logic               aligned_last_data,
  output logic               aligned_spill,
  output logic [3:0]         aligned_tail,
  output logic               aligned_grh
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    FLUSH,
    SPILL
  } phase_t;

  // Fragments
  logic                current_valid;
  logic [12:0]         current_remaining;
  logic                current_zero;
  logic                current_last;
  logic                spare_valid;
  txe_pkg::fragment_t  spare;
  logic                current_final;
  logic [6:0]          current_bytes;
  logic [12:0]         remaining_less;
  logic                current_done;
  logic                current_load;

  // Sequencer
  phase_t              phase;
  phase_t              phase_next;
  logic [5:0]          fill;
  logic                sop_pending;
  logic [3:0]          packet_tail;
  logic                packet_grh;
  logic                start;
  logic                input_step;
  logic                data_ready;
  logic                issue;
  logic [5:0]          next_offset;
  logic [6:0]          next_bytes;
  logic [6:0]          next_sum;
  logic                packet_input_end;
  logic                next_emit;
  logic                next_last_data;
  logic [3:0]          next_tail;
  logic                next_grh;
  logic                spill_needed;
  logic                next_first;
  logic                next_zero;
  logic [63:0]         below_offset;

  // Step register
  logic                step_valid;
  logic                step_first;
  logic [5:0]          step_rotate [8];
  logic [7:0]          rotate_select [6];
  logic                step_emit;
  logic                step_sop;
  logic                step_eop;
  logic                step_last_data;
  logic                step_spill;
  logic [3:0]          step_tail;
  logic                step_grh;
  logic                step_zero;
  logic [6:0]          step_sum;
  logic [63:0]         step_beat_header;
  logic [63:0]         step_beat_residue;
  logic                step_clk;

  // Merge
  logic [511:0]        residue;
  logic [511:0]        header_wide;
  logic [511:0]        rotated;
  logic [511:0]        merged;
  logic [511:0]        residue_next;
  logic [63:0]         beat_payload;
  logic [63:0]         keep_header;
  logic [63:0]         keep_residue;
  logic [63:0]         keep_payload;
  logic                residue_clk;
  logic                aligned_clk;

  // Decode the length of the next step of a fragment
  function automatic logic [7:0] step_length(logic [12:0] remaining);
    logic final_step;
    final_step = ~|remaining[12:7] & ~(remaining[6] & |remaining[5:0]);
    return {final_step, final_step ? remaining[6:0] : 7'd64};
  endfunction

  assign data_ready = current_valid & (current_zero | stage_available);

  // Start each header once
  assign start = header_valid & ~(step_valid & step_first);

  // Choose the next step
  always_comb begin
    input_step = 1'b0;
    issue = 1'b0;
    case (phase)
      IDLE: begin
        input_step = ~header_empty;
        issue = start & (header_empty | data_ready);
      end
      DATA: begin
        input_step = 1'b1;
        issue = data_ready;
      end
      default: begin
        issue = 1'b1;
      end
    endcase
    issue = issue & advance & ~reset;
  end

  always_comb begin
    case (phase)
      IDLE: next_offset = header_grh ? 6'd60 : 6'd20;
      SPILL: next_offset = 6'd0;
      default: next_offset = fill;
    endcase
  end

  assign next_bytes = input_step ? current_bytes : 7'd0;
  assign next_sum = {1'b0, next_offset} + next_bytes;
  assign packet_input_end = input_step & current_final & current_last;
  assign next_tail = (phase == IDLE) ? header_tail : packet_tail;
  assign next_grh = (phase == IDLE) ? header_grh : packet_grh;
  assign spill_needed = (next_tail == 4'd0) | (next_tail == 4'd15);

  // Complete a beat at 64 bytes and at the end of the packet
  always_comb begin
    if (input_step) begin
      next_emit = next_sum[6] | packet_input_end;
      next_last_data = packet_input_end & ~(next_sum[6] & |next_sum[5:0]);
    end else begin
      next_emit = 1'b1;
      next_last_data = phase != SPILL;
    end
  end

  always_comb begin
    if (input_step & ~packet_input_end) begin
      phase_next = DATA;
    end else if (input_step & ~next_last_data) begin
      phase_next = FLUSH;
    end else if (next_last_data & spill_needed) begin
      phase_next = SPILL;
    end else begin
      phase_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      sop_pending <= 1'b0;
    end else if (issue) begin
      phase <= phase_next;
      sop_pending <= (next_first | sop_pending) & ~next_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fill <= next_sum[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (issue & (phase == IDLE)) begin
      packet_tail <= header_tail;
      packet_grh <= header_grh;
    end
  end

  // Read staging for a step of a fragment with data
  assign stage_read = issue & input_step & ~current_zero;

  // Keep the current fragment and one spare, so that ready comes from a flop
  assign fragment_ready = ~spare_valid & ~reset;
  assign current_done = issue & input_step & current_final;
  assign current_load = ~current_valid | current_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (current_load) begin
        current_valid <= spare_valid | fragment_valid;
        spare_valid <= 1'b0;
      end else if (fragment_valid & ~spare_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // Hold the step length in flops, because it starts the issue path
  assign remaining_less = {current_remaining[12:6] - 7'd1, current_remaining[5:0]};

  always_ff @(posedge clk) begin
    if (current_load & spare_valid) begin
      current_remaining <= spare.length;
      {current_final, current_bytes} <= step_length(spare.length);
      current_zero <= spare.zero;
      current_last <= spare.last;
    end else if (current_load) begin
      current_remaining <= fragment.length;
      {current_final, current_bytes} <= step_length(fragment.length);
      current_zero <= fragment.zero;
      current_last <= fragment.last;
    end else if (issue & input_step) begin
      current_remaining <= remaining_less;
      {current_final, current_bytes} <= step_length(remaining_less);
    end
  end

  always_ff @(posedge clk) begin
    if (fragment_valid & fragment_ready) begin
      spare <= fragment;
    end
  end

  // Register the step
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else if (advance) begin
      step_valid <= issue;
    end
  end

  // Decode the bytes below the fill one stage early
  assign next_first = phase == IDLE;
  assign next_zero = ~input_step | current_zero;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      below_offset[i] = 6'(i) < next_offset;
    end
  end

  txe_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_first <= next_first;
    step_emit <= next_emit;
    step_sop <= next_emit & (next_first | sop_pending);
    step_eop <= (next_last_data & ~spill_needed) | (phase == SPILL);
    step_last_data <= next_last_data;
    step_spill <= phase == SPILL;
    step_tail <= next_tail;
    step_grh <= next_grh;
    step_zero <= next_zero;
    step_sum <= next_sum;
    step_beat_header <= {64{next_first}} & below_offset;
    step_beat_residue <= {64{~next_first}} & below_offset;
  end

  // Keep one copy of the rotate amount for each 64-bit lane, so that a select
  // drives 64 muxes and not 512. The keep attribute stops synthesis from
  // merging the copies.
  for (genvar lane = 0; lane < 8; lane++) begin : g_rotate
    logic [5:0] copy;

    (* keep *)
    always_ff @(posedge step_clk) begin
      copy <= next_offset;
    end

    assign step_rotate[lane] = copy;
  end

  // Release the header when its first step is merged
  assign header_taken = advance & step_valid & step_first;

  // Rotate staging data up by the fill of the beat
  function automatic logic [511:0] rotate_stage(logic [511:0] data, logic [7:0] select, int distance);
    logic [511:0] result;
    for (int j = 0; j < 64; j++) begin
      result[8*j +: 8] = select[j/8] ? data[8*((j + 64 - distance) % 64) +: 8] : data[8*j +: 8];
    end
    return result;
  endfunction

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int lane = 0; lane < 8; lane++) begin
        rotate_select[k][lane] = step_rotate[lane][k];
      end
    end
    rotated = stage_data;
    for (int k = 0; k < 6; k++) begin
      rotated = rotate_stage(rotated, rotate_select[k], 1 << k);
    end
  end

  // Decode the payload bytes while the staging read is under way
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      beat_payload[i] = ~step_zero & ~step_beat_header[i] & ~step_beat_residue[i] & (7'(i) < step_sum);
      keep_header[i] = ~step_emit & step_beat_header[i];
      keep_residue[i] = ~step_emit & step_beat_residue[i];
      if (step_emit) begin
        keep_payload[i] = ~step_zero & step_sum[6] & (6'(i) < step_sum[5:0]);
      end else begin
        keep_payload[i] = beat_payload[i];
      end
    end
  end

  // Merge the header or residue with the rotated data
  assign header_wide = {32'd0, header_data};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      merged[8*i +: 8] = (header_wide[8*i +: 8] & {8{step_beat_header[i]}})
                       | (residue[8*i +: 8] & {8{step_beat_residue[i]}})
                       | (rotated[8*i +: 8] & {8{beat_payload[i]}});
      residue_next[8*i +: 8] = (header_wide[8*i +: 8] & {8{keep_header[i]}})
                             | (residue[8*i +: 8] & {8{keep_residue[i]}})
                             | (rotated[8*i +: 8] & {8{keep_payload[i]}});
    end
  end

  txe_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (advance & step_valid),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue <= residue_next;
  end

  txe_clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (advance & step_valid & step_emit),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_data <= merged;
    aligned_sop <= step_sop;
    aligned_eop <= step_eop;
    aligned_last_data <= step_last_data;
    aligned_spill <= step_spill;
    aligned_tail <= step_tail;
    aligned_grh <= step_grh;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned_valid <= 1'b0;
    end else if (advance) begin
      aligned_valid <= step_valid & step_emit;
    end
  end

endmodule
