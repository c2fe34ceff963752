// ICRC and VCRC

module txe_crc (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         aligned_valid,
  input  logic [511:0] aligned_data,
  input  logic         aligned_sop,
  input  logic         aligned_eop,
  input  logic         aligned_last_data,
  input  logic         aligned_spill,
  input  logic [3:0]   aligned_tail,
  input  logic         aligned_grh,
  output logic         advance,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_data,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [63:0]  beat_byte_valid,
  output logic         packet_sent
);

  // Reflected polynomials
  localparam logic [31:0] ICRC_POLY = 32'hEDB88320;
  localparam logic [31:0] VCRC_POLY = 32'h0000D008;

  // Move a CRC register over one zero bit, or take the move back
  function automatic logic [31:0] zero_bit(
    logic [31:0] state,
    logic [31:0] poly,
    int          width,
    logic        backward
  );
    logic feedback;
    if (backward) begin
      feedback = state[width-1];
      return ((state ^ (feedback ? poly : 32'd0)) << 1) | {31'd0, feedback};
    end
    return (state >> 1) ^ (state[0] ? poly : 32'd0);
  endfunction

  // Build the rows of a register move over a number of zero bits
  function automatic logic [1023:0] state_rows(
    logic [31:0] poly,
    int          width,
    int          bits,
    logic        backward
  );
    logic [1023:0] rows;
    logic [31:0]   column;
    rows = '0;
    for (int j = 0; j < width; j++) begin
      column = 32'd1 << j;
      for (int b = 0; b < bits; b++) begin
        column = zero_bit(column, poly, width, backward);
      end
      for (int r = 0; r < width; r++) begin
        rows[32*r+j] = column[r];
      end
    end
    return rows;
  endfunction

  // Build the rows of the data term, bit 0 entering first
  function automatic logic [16383:0] data_rows(
    logic [31:0] poly,
    int          width,
    int          bits
  );
    logic [16383:0] rows;
    logic [31:0]    column;
    for (int r = 0; r < 32; r++) begin
      rows[512*r +: 512] = '0;
    end
    column = poly;
    for (int i = bits - 1; i >= 0; i--) begin
      for (int r = 0; r < width; r++) begin
        rows[512*r+i] = column[r];
      end
      column = zero_bit(column, poly, width, 1'b0);
    end
    return rows;
  endfunction

  function automatic logic [31:0] multiply(
    logic [1023:0] rows,
    logic [31:0]   vector
  );
    logic [31:0] result;
    for (int r = 0; r < 32; r++) begin
      result[r] = ^(rows[32*r +: 32] & vector);
    end
    return result;
  endfunction

  // Build the matrices and start values
  localparam logic [16383:0] ICRC_DATA = data_rows(ICRC_POLY, 32, 512);
  localparam logic [16383:0] VCRC_DATA = data_rows(VCRC_POLY, 16, 512);
  localparam logic [16383:0] VCRC_WORD_DATA = data_rows(VCRC_POLY, 16, 32);
  localparam logic [1023:0]  ICRC_BEAT = state_rows(ICRC_POLY, 32, 512, 1'b0);
  localparam logic [1023:0]  VCRC_BEAT = state_rows(VCRC_POLY, 16, 512, 1'b0);
  localparam logic [1023:0]  VCRC_WORD = state_rows(VCRC_POLY, 16, 32, 1'b0);
  localparam logic [1023:0]  ICRC_REWIND_1 = state_rows(ICRC_POLY, 32, 32, 1'b1);
  localparam logic [1023:0]  ICRC_REWIND_2 = state_rows(ICRC_POLY, 32, 64, 1'b1);
  localparam logic [1023:0]  ICRC_REWIND_3 = state_rows(ICRC_POLY, 32, 96, 1'b1);
  localparam logic [1023:0]  ICRC_REWIND_4 = state_rows(ICRC_POLY, 32, 128, 1'b1);
  localparam logic [1023:0]  ICRC_REWIND_8 = state_rows(ICRC_POLY, 32, 256, 1'b1);
  localparam logic [1023:0]  ICRC_REWIND_12 = state_rows(ICRC_POLY, 32, 384, 1'b1);
  localparam logic [1023:0]  VCRC_REWIND_1 = state_rows(VCRC_POLY, 16, 32, 1'b1);
  localparam logic [1023:0]  VCRC_REWIND_2 = state_rows(VCRC_POLY, 16, 64, 1'b1);
  localparam logic [1023:0]  VCRC_REWIND_3 = state_rows(VCRC_POLY, 16, 96, 1'b1);
  localparam logic [1023:0]  VCRC_REWIND_4 = state_rows(VCRC_POLY, 16, 128, 1'b1);
  localparam logic [1023:0]  VCRC_REWIND_8 = state_rows(VCRC_POLY, 16, 256, 1'b1);
  localparam logic [1023:0]  VCRC_REWIND_12 = state_rows(VCRC_POLY, 16, 384, 1'b1);
  localparam logic [31:0]    ICRC_START = multiply(ICRC_BEAT, 32'hFFFFFFFF);
  localparam logic [15:0]    VCRC_START = 16'(multiply(VCRC_BEAT, 32'h0000FFFF));

  logic         term_valid;
  logic         term_sop;
  logic         term_eop;
  logic         term_last_data;
  logic         term_spill;
  logic [3:0]   term_tail;
  logic [3:0]   term_rewind;
  logic [511:0] term_data;
  logic [31:0]  term_icrc;
  logic [15:0]  term_vcrc;
  logic         term_clk;

  logic         state_valid;
  logic         state_sop;
  logic         state_eop;
  logic         state_last_data;
  logic         state_spill;
  logic [3:0]   state_tail;
  logic [1:0]   state_rewind;
  logic [511:0] state_data;
  logic [31:0]  icrc_state;
  logic [15:0]  vcrc_state;
  logic [31:0]  icrc_partial;
  logic [15:0]  vcrc_partial;
  logic         state_clk;

  logic [31:0]  icrc_hold;
  logic [15:0]  vcrc_hold;
  logic         beat_clk;

  logic [511:0] masked_data;
  logic [31:0]  icrc_next;
  logic [15:0]  vcrc_next;
  logic [31:0]  icrc_covered;
  logic [15:0]  vcrc_covered;
  logic [15:0]  vcrc_register;
  logic [31:0]  icrc_final;
  logic [15:0]  vcrc_final;
  logic [31:0]  icrc_insert;
  logic [15:0]  vcrc_insert;
  logic [15:0]  icrc_word;
  logic [15:0]  vcrc_word;
  logic [15:0]  state_icrc_word;
  logic [15:0]  state_vcrc_word;
  logic [5:0]   valid_bytes;
  logic [511:0] trailer_data;

  // Stall every stage together when the tx slice is full
  assign advance = beat_ready | ~beat_valid;

  // Set the variant fields to ones for the ICRC, the whole LRH when a GRH follows
  always_comb begin
    masked_data = aligned_data;
    if (aligned_sop) begin
      masked_data[7:4] = 4'hF;
      if (aligned_grh) begin
        masked_data[63:0] = 64'hFFFFFFFFFFFFFFFF;
        masked_data[67:64] = 4'hF;
        masked_data[95:72] = 24'hFFFFFF;
        masked_data[127:120] = 8'hFF;
        masked_data[423:416] = 8'hFF;
      end else begin
        masked_data[103:96] = 8'hFF;
      end
    end
  end

  // Compute the data terms
  txe_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (advance & aligned_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_data <= aligned_data;
    term_sop <= aligned_sop;
    term_eop <= aligned_eop;
    term_last_data <= aligned_last_data;
    term_spill <= aligned_spill;
    term_tail <= aligned_tail;
    term_rewind <= 4'd0 - aligned_tail;
    for (int r = 0; r < 32; r++) begin
      term_icrc[r] <= ^(masked_data & ICRC_DATA[512*r +: 512]);
    end
    for (int r = 0; r < 16; r++) begin
      term_vcrc[r] <= ^(aligned_data & VCRC_DATA[512*r +: 512]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else if (advance) begin
      term_valid <= aligned_valid;
    end
  end

  // Fold the beat into the running registers
  always_comb begin
    if (term_sop) begin
      icrc_next = ICRC_START ^ term_icrc;
      vcrc_next = VCRC_START ^ term_vcrc;
    end else begin
      icrc_next = multiply(ICRC_BEAT, icrc_state) ^ term_icrc;
      vcrc_next = 16'(multiply(VCRC_BEAT, {16'd0, vcrc_state})) ^ term_vcrc;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & term_valid & ~term_spill) begin
      icrc_state <= icrc_next;
      vcrc_state <= vcrc_next;
    end
  end

  // The last beat is folded in with zeros past its covered bytes, so the
  // registers are rewound over those zero words with inverse matrices. This
  // stage rewinds the first 0 to 3 words.
  always_ff @(posedge clk) begin
    if (advance & term_valid & term_last_data) begin
      case (term_rewind[1:0])
        2'd0: icrc_partial <= icrc_next;
        2'd1: icrc_partial <= multiply(ICRC_REWIND_1, icrc_next);
        2'd2: icrc_partial <= multiply(ICRC_REWIND_2, icrc_next);
        default: icrc_partial <= multiply(ICRC_REWIND_3, icrc_next);
      endcase
      case (term_rewind[1:0])
        2'd0: vcrc_partial <= vcrc_next;
        2'd1: vcrc_partial <= 16'(multiply(VCRC_REWIND_1, {16'd0, vcrc_next}));
        2'd2: vcrc_partial <= 16'(multiply(VCRC_REWIND_2, {16'd0, vcrc_next}));
        default: vcrc_partial <= 16'(multiply(VCRC_REWIND_3, {16'd0, vcrc_next}));
      endcase
    end
  end

  // Find the trailer words one stage early
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      if (term_spill) begin
        icrc_word[w] = (term_tail == 4'd0) & (w == 0);
        vcrc_word[w] = (term_tail == 4'd0) ? (w == 1) : (w == 0);
      end else begin
        icrc_word[w] = term_last_data & (term_tail != 4'd0) & (term_tail == 4'(w));
        vcrc_word[w] = term_last_data & (term_tail != 4'd0) & (term_tail != 4'd15) & (term_tail + 4'd1 == 4'(w));
      end
    end
  end

  txe_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (advance & term_valid),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_data <= term_data;
    state_sop <= term_sop;
    state_eop <= term_eop;
    state_last_data <= term_last_data;
    state_spill <= term_spill;
    state_tail <= term_tail;
    state_rewind <= term_rewind[3:2];
    state_icrc_word <= icrc_word;
    state_vcrc_word <= vcrc_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_valid <= 1'b0;
    end else if (advance) begin
      state_valid <= term_valid;
    end
  end

  // Rewind over the remaining 0, 4, 8 or 12 words, then run the VCRC over the ICRC
  always_comb begin
    case (state_rewind)
      2'd0: icrc_covered = icrc_partial;
      2'd1: icrc_covered = multiply(ICRC_REWIND_4, icrc_partial);
      2'd2: icrc_covered = multiply(ICRC_REWIND_8, icrc_partial);
      default: icrc_covered = multiply(ICRC_REWIND_12, icrc_partial);
    endcase
    case (state_rewind)
      2'd0: vcrc_covered = vcrc_partial;
      2'd1: vcrc_covered = 16'(multiply(VCRC_REWIND_4, {16'd0, vcrc_partial}));
      2'd2: vcrc_covered = 16'(multiply(VCRC_REWIND_8, {16'd0, vcrc_partial}));
      default: vcrc_covered = 16'(multiply(VCRC_REWIND_12, {16'd0, vcrc_partial}));
    endcase
    icrc_final = ~icrc_covered;
    for (int r = 0; r < 16; r++) begin
      vcrc_register[r] = (^(VCRC_WORD[32*r +: 32] & {16'd0, vcrc_covered})) ^ (^(VCRC_WORD_DATA[512*r +: 32] & icrc_final));
    end
    vcrc_final = ~vcrc_register;
  end

  // Place the trailer words, from the hold registers in a spill beat
  always_comb begin
    icrc_insert = state_spill ? icrc_hold : icrc_final;
    vcrc_insert = state_spill ? vcrc_hold : vcrc_final;
    trailer_data = state_data;
    for (int w = 0; w < 16; w++) begin
      if (state_icrc_word[w]) begin
        trailer_data[32*w +: 32] = icrc_insert;
      end
      if (state_vcrc_word[w]) begin
        trailer_data[32*w +: 16] = vcrc_insert;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance & state_valid & state_last_data) begin
      icrc_hold <= icrc_final;
      vcrc_hold <= vcrc_final;
    end
  end

  // Register the output beat
  assign valid_bytes = {state_tail, 2'b00} + 6'd6;

  txe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (advance & state_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= trailer_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_sop <= 1'b0;
      beat_eop <= 1'b0;
      beat_byte_valid <= '0;
    end else if (advance) begin
      beat_valid <= state_valid;
      if (state_valid) begin
        beat_sop <= state_sop;
        beat_eop <= state_eop;
        for (int i = 0; i < 64; i++) begin
          beat_byte_valid[i] <= ~state_eop | (6'(i) < valid_bytes);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= beat_valid & beat_ready & beat_eop;
    end
  end

endmodule
