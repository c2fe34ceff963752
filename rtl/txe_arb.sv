// Credit and VL arbiter

module txe_arb
  import txe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         fc_valid,
  input  logic [3:0]   fc_vl,
  input  logic [11:0]  fc_fccl,
  input  logic [7:0]   head_valid,
  input  logic [6:0]   head_blocks [8],
  input  logic         vl15_head_valid,
  input  arb_entry_t   vlarb_high [16],
  input  arb_entry_t   vlarb_low [16],
  input  logic [7:0]   high_limit,
  output logic         grant_valid,
  output logic [3:0]   grant_vl,
  output logic [11:0]  fctbs [8],
  output logic [11:0]  fccl [8]
);

  // Credit available per VL, kept equal to FCCL - FCTBS modulo 4096
  logic [11:0] available [8];
  logic [7:0]  credit_ok;
  logic [7:0]  vl_ready;

  // Table entries
  logic [2:0]  high_entry_vl [16];
  logic [7:0]  high_entry_weight [16];
  logic [15:0] high_entry_live;
  logic [2:0]  low_entry_vl [16];
  logic [7:0]  low_entry_weight [16];
  logic [15:0] low_entry_live;

  // Table state: current entry (one-hot), entries after it, remaining weight
  logic [15:0] high_current;
  logic [15:0] high_after;
  logic [7:0]  high_remaining;
  logic [15:0] low_current;
  logic [15:0] low_after;
  logic [7:0]  low_remaining;

  // High-priority blocks sent since the last low-priority packet
  logic [14:0] high_count;
  logic        high_allowed;

  // Arbitration results
  logic [15:0] high_ok;
  logic [15:0] low_ok;
  logic [7:0]  high_listed;
  logic [7:0]  low_listed;
  logic [2:0]  high_current_vl;
  logic [2:0]  low_current_vl;
  logic        high_current_live;
  logic        low_current_live;
  logic        high_keep;
  logic        low_keep;
  logic [15:0] high_select;
  logic [15:0] low_select;
  logic        high_any;
  logic        low_any;
  logic        choose_vl15;
  logic        choose_high;
  logic        choose_low;
  logic [2:0]  high_vl;
  logic [2:0]  low_vl;
  logic        arbitrate;

  // Registered with the grant, to update state in the grant cycle
  logic        granted_high;
  logic        granted_low;
  logic [6:0]  granted_blocks;
  logic        high_granted_keep;
  logic [15:0] high_granted_entry;
  logic [7:0]  high_granted_weight;
  logic        low_granted_keep;
  logic [15:0] low_granted_entry;
  logic [7:0]  low_granted_weight;
  logic [7:0]  debit;

  // Check credit for each VL head. The rule (FCCL - (FCTBS + blocks)) mod 4096
  // <= 2048 holds exactly when blocks <= available <= 2048 + blocks.
  always_comb begin
    for (int v = 0; v < DATA_VLS; v++) begin
      if (available[v][11]) begin
        credit_ok[v] = (available[v][10:7] == 4'd0) && (available[v][6:0] <= head_blocks[v]);
      end else begin
        credit_ok[v] = (available[v][10:7] != 4'd0) || (available[v][6:0] >= head_blocks[v]);
      end
      vl_ready[v] = head_valid[v] & credit_ok[v];
    end
  end

  // Skip entries of weight 0 and entries that name no data VL. Each entry
  // is copied whole before its fields are read, which Icarus needs.
  always_comb begin
    arb_entry_t entry;
    for (int i = 0; i < 16; i++) begin
      entry = vlarb_high[i];
      high_entry_vl[i] = entry.vl[2:0];
      high_entry_weight[i] = entry.weight;
      high_entry_live[i] = entry.weight != 8'd0 && !entry.vl[3];
      entry = vlarb_low[i];
      low_entry_vl[i] = entry.vl[2:0];
      low_entry_weight[i] = entry.weight;
      low_entry_live[i] = entry.weight != 8'd0 && !entry.vl[3];
    end
  end

  // Mark table entries whose VL has a packet with credit
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      high_ok[i] = high_entry_live[i] && vl_ready[high_entry_vl[i]];
      low_ok[i] = low_entry_live[i] && vl_ready[low_entry_vl[i]];
    end
  end

  // Find which VLs each table lists, from the configuration alone, so that
  // the test for a waiting packet needs no pass over the 16 entries.
  always_comb begin
    high_listed = 8'd0;
    low_listed = 8'd0;
    for (int i = 0; i < 16; i++) begin
      if (high_entry_live[i]) begin
        high_listed[high_entry_vl[i]] = 1'b1;
      end
      if (low_entry_live[i]) begin
        low_listed[low_entry_vl[i]] = 1'b1;
      end
    end
  end

  assign high_any = |(high_listed & vl_ready);
  assign low_any = |(low_listed & vl_ready);

  // Read the current entries from the configuration, ahead of the credit check
  always_comb begin
    high_current_vl = 3'd0;
    low_current_vl = 3'd0;
    for (int i = 0; i < 16; i++) begin
      high_current_vl = high_current_vl | ({3{high_current[i]}} & high_entry_vl[i]);
      low_current_vl = low_current_vl | ({3{low_current[i]}} & low_entry_vl[i]);
    end
    high_current_live = (|(high_current & high_entry_live)) && high_remaining != 8'd0;
    low_current_live = (|(low_current & low_entry_live)) && low_remaining != 8'd0;
  end

  // Keep the current entry or search onward from it
  assign high_keep = high_current_live && vl_ready[high_current_vl];
  assign low_keep = low_current_live && vl_ready[low_current_vl];

  assign high_select = high_keep ? high_current : txe_arb_next(high_ok, high_after);
  assign low_select = low_keep ? low_current : txe_arb_next(low_ok, low_after);

  // Read the VL of each selected entry
  always_comb begin
    high_vl = 3'd0;
    low_vl = 3'd0;
    for (int i = 0; i < 16; i++) begin
      high_vl = high_vl | ({3{high_select[i]}} & high_entry_vl[i]);
      low_vl = low_vl | ({3{low_select[i]}} & low_entry_vl[i]);
    end
  end

  // Hold high priority to its limit while low priority waits
  assign high_allowed = (high_limit == 8'd255) || (high_count == 15'd0) || (high_count < {1'b0, high_limit, 6'd0});

  // Choose VL15, then high, then low, in every second cycle at most
  assign arbitrate = ~grant_valid;
  assign choose_vl15 = arbitrate & vl15_head_valid;
  assign choose_high = arbitrate & ~vl15_head_valid & high_any & (high_allowed | ~low_any);
  assign choose_low = arbitrate & ~vl15_head_valid & low_any & ~(high_any & (high_allowed | ~low_any));

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_vl <= 4'd0;
      granted_high <= 1'b0;
      granted_low <= 1'b0;
    end else begin
      grant_valid <= choose_vl15 | choose_high | choose_low;
      granted_high <= choose_high;
      granted_low <= choose_low;
      if (choose_vl15) begin
        grant_vl <= 4'd15;
      end else if (choose_high) begin
        grant_vl <= {1'b0, high_vl};
      end else if (choose_low) begin
        grant_vl <= {1'b0, low_vl};
      end
    end
  end

  // Register both tables' choices, and let the grant pick one next cycle
  always_ff @(posedge clk) begin
    high_granted_keep <= high_keep;
    high_granted_entry <= high_select;
    low_granted_keep <= low_keep;
    low_granted_entry <= low_select;
  end

  // Take the granted packet's size while its queue still shows it
  assign granted_blocks = head_blocks[grant_vl[2:0]];

  // Start from the remaining weight, or from the full weight of a new entry
  always_comb begin
    high_granted_weight = high_remaining;
    low_granted_weight = low_remaining;
    if (!high_granted_keep) begin
      high_granted_weight = 8'd0;
      for (int i = 0; i < 16; i++) begin
        high_granted_weight = high_granted_weight | ({8{high_granted_entry[i]}} & high_entry_weight[i]);
      end
    end
    if (!low_granted_keep) begin
      low_granted_weight = 8'd0;
      for (int i = 0; i < 16; i++) begin
        low_granted_weight = low_granted_weight | ({8{low_granted_entry[i]}} & low_entry_weight[i]);
      end
    end
  end

  // Update the table that granted
  always_ff @(posedge clk) begin
    // Start at entry 15, so that the first search begins at entry 0
    if (reset) begin
      high_current <= 16'h8000;
      high_after <= 16'h0000;
      high_remaining <= 8'd0;
      low_current <= 16'h8000;
      low_after <= 16'h0000;
      low_remaining <= 8'd0;
    end else begin
      if (granted_high) begin
        high_remaining <= txe_arb_spend(high_granted_weight, granted_blocks);
        if (!high_granted_keep) begin
          high_current <= high_granted_entry;
          high_after <= txe_arb_above(high_granted_entry);
        end
      end
      if (granted_low) begin
        low_remaining <= txe_arb_spend(low_granted_weight, granted_blocks);
        if (!low_granted_keep) begin
          low_current <= low_granted_entry;
          low_after <= txe_arb_above(low_granted_entry);
        end
      end
    end
  end

  // Count high-priority blocks until a low-priority packet is sent. The count
  // stops once bit 14 is set, because that is past every limit below 255.
  always_ff @(posedge clk) begin
    if (reset) begin
      high_count <= 15'd0;
    end else if (granted_low) begin
      high_count <= 15'd0;
    end else if (granted_high && !high_count[14]) begin
      high_count <= high_count + 15'(granted_blocks);
    end
  end

  // Debit FCTBS in the cycle after the grant and take credit updates
  always_comb begin
    for (int v = 0; v < DATA_VLS; v++) begin
      debit[v] = grant_valid && (grant_vl == 4'(v));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int v = 0; v < DATA_VLS; v++) begin
        fctbs[v] <= 12'd0;
        fccl[v] <= 12'd0;
        available[v] <= 12'd0;
      end
    end else begin
      for (int v = 0; v < DATA_VLS; v++) begin
        if (fc_valid && fc_vl == 4'(v)) begin
          fccl[v] <= fc_fccl;
          available[v] <= fc_fccl - fctbs[v] - (debit[v] ? 12'(granted_blocks) : 12'd0);
        end else if (debit[v]) begin
          available[v] <= available[v] - 12'(granted_blocks);
        end
        if (debit[v]) begin
          fctbs[v] <= fctbs[v] + 12'(granted_blocks);
        end
      end
    end
  end

  // Pick the first candidate after the current entry, wrapping around
  function automatic logic [15:0] txe_arb_next(input logic [15:0] candidates, input logic [15:0] after);
    logic [15:0] later;
    later = candidates & after;
    if (later != 16'd0) begin
      return later & ~(later - 16'd1);
    end
    return candidates & ~(candidates - 16'd1);
  endfunction

  // Subtract a packet from a weight, down to zero
  function automatic logic [7:0] txe_arb_spend(input logic [7:0] weight, input logic [6:0] blocks);
    if (weight > {1'b0, blocks}) begin
      return weight - {1'b0, blocks};
    end
    return 8'd0;
  endfunction

  // Mark the entries after a one-hot entry
  function automatic logic [15:0] txe_arb_above(input logic [15:0] entry);
    logic [15:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      above[i] = above[i-1] | entry[i-1];
    end
    return above;
  endfunction

endmodule
