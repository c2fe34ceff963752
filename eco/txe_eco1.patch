diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 00:50:49.821163528 +0000
+++ b/design.json	2026-12-25 00:50:49.829715644 +0000
@@ -41,8 +41,8 @@
       "+test=mixed,arbitration +seed=2",
       "+test=fragments,credits,slots",
       "+test=apb,reset_core",
-      "+test=reset_apb,reset_both",
-      "+test=gather_release",
+      "+test=reset_apb,reset_both,reset_overlap",
+      "+test=gather_release,gather_rewrite",
       "+test=done",
       "+test=credits_slots",
       "+test=icrc_grh",
diff -ruN a/rtl/txe_apb.sv b/rtl/txe_apb.sv
--- a/rtl/txe_apb.sv	2026-12-24 23:23:52.097997871 +0000
+++ b/rtl/txe_apb.sv	2026-12-25 00:19:12.948602752 +0000
@@ -26,6 +26,8 @@
 
   logic acknowledge_seen;
   logic core_reset_seen;
+  logic [1:0] core_reset_delayed;
+  logic core_reset_recent;
   logic access;
   logic start;
 
@@ -37,17 +39,27 @@
     .q     (acknowledge_seen)
   );
 
+  // Keep the core reset synchronizer running through an APB reset
   txe_sync u_core_reset_sync (
     .clk   (pclk),
-    .reset (preset),
+    .reset (1'b0),
     .d     (core_reset),
     .q     (core_reset_seen)
   );
 
+  // Hold the core reset for two more cycles. The first access after presetn is
+  // judged two cycles late, once preset falls, and must still be refused if the
+  // core was in reset when its setup phase began.
+  always_ff @(posedge pclk) begin
+    core_reset_delayed <= {core_reset_delayed[0], core_reset_seen};
+  end
+
+  assign core_reset_recent = core_reset_seen | core_reset_delayed[0] | core_reset_delayed[1];
+
   // Serve every transfer from its access phase. The cycle in which pready
   // is high ends the previous transfer, so it never starts a new one.
   assign access = psel & penable & ~pready & ~request;
-  assign start = access & ~core_reset_seen & ~acknowledge_seen;
+  assign start = access & ~core_reset_recent & ~acknowledge_seen;
 
   // Raise a request once the previous acknowledge has gone
   always_ff @(posedge pclk) begin
@@ -82,7 +94,7 @@
       pready <= 1'b1;
       pslverr <= response_error;
       prdata <= response_read_data;
-    end else if ((request || access) && core_reset_seen) begin
+    end else if ((request || access) && core_reset_recent) begin
       pready <= 1'b1;
       pslverr <= 1'b1;
       prdata <= 32'd0;
diff -ruN a/tb/txe_tb.sv b/tb/txe_tb.sv
--- a/tb/txe_tb.sv	2026-12-25 00:50:49.820748860 +0000
+++ b/tb/txe_tb.sv	2026-12-25 00:50:49.829226978 +0000
@@ -102,14 +102,24 @@
     end
   end
 
+  // A stretch is taken once, by the half period that starts next. The reset
+  // sweep uses it to place a pclk edge at a chosen phase of clk.
+  real pclk_stretch_ns = 0.0;
+  real clk_edge_ns = 0.0;
+
   initial begin
+    real half;
     #(pclk_phase_ns);
     forever begin
-      #5.0;
+      half = 5.0 + pclk_stretch_ns;
+      pclk_stretch_ns = 0.0;
+      #(half);
       pclk = ~pclk;
     end
   end
 
+  always @(posedge clk) clk_edge_ns = $realtime;
+
   // Configuration mirror
 
   bit [255:0] mirror_context[256];
@@ -129,6 +139,7 @@
     bit              first_of_packet;
     bit              last_of_packet;
     int              tag;
+    int              offset;
   } read_t;
 
   typedef struct {
@@ -187,6 +198,20 @@
   int            psn_candidates[256][$];
   int            packets_of_qp[256];
 
+  // Gather entries rewritten between a send and its completion. The message may
+  // send the old or the new entry, so the scoreboard follows the new one when the
+  // entry's first read names it.
+  typedef struct {
+    int              qp;
+    longint unsigned old_address;
+    longint unsigned new_address;
+    int              length;
+  } entry_rewrite_t;
+
+  bit             rewrite_watch = 1'b0;
+  entry_rewrite_t rewrites_in_flight[$];
+  int             rewrites_followed = 0;
+
   // Responder of each RC QP, which acknowledges a message at its last packet,
   // takes a duplicate PSN and reports a gap when it checks the QP's PSNs
   int            acknowledged_messages[256];
@@ -531,6 +556,7 @@
           read.first_of_packet = (reads == 0);
           read.last_of_packet = 1'b0;
           read.tag = message_tag;
+          read.offset = int'(low - start);
           expected_reads[qp].push_back(read);
           reads++;
           read_total++;
@@ -616,9 +642,96 @@
     end
   endfunction
 
+  // Keep each rewrite of an entry that an outstanding message has still to read
+  function automatic void watch_rewrite(int index, bit [127:0] entry);
+    entry_rewrite_t rewrite;
+    bit [127:0] old_entry;
+    old_entry = mirror_gather[index];
+    for (int qp = 0; qp < 256; qp++) begin
+      foreach (done_records[qp][i]) begin
+        if (((index - done_records[qp][i].first_entry) & 1023) < done_records[qp][i].entry_count) begin
+          if (old_entry[95:64] != entry[95:64]) begin
+            fail($sformatf("gather entry %0d of a message of qp %0d rewritten with another length, which the scoreboard cannot follow",
+                           index, qp));
+          end else if (old_entry[95:64] != 0) begin
+            rewrite.qp = qp;
+            rewrite.old_address = old_entry[63:0];
+            rewrite.new_address = entry[63:0];
+            rewrite.length = old_entry[95:64];
+            rewrites_in_flight.push_back(rewrite);
+          end
+        end
+      end
+    end
+  endfunction
+
+  // Put host bytes into an expected packet's payload and redo its ICRC and VCRC
+  function automatic void refill_payload(ExpectedPacket packet, int offset, longint unsigned address, int length);
+    bit grh;
+    int header_length;
+    bit [31:0] icrc;
+    bit [15:0] vcrc;
+    grh = (packet.data[1] & 3) == 3;
+    header_length = grh ? 60 : 20;
+    for (int i = 0; i < length; i++) packet.data[header_length + offset + i] = memory_byte(address + longint'(i));
+    repeat (6) void'(packet.data.pop_back());
+    icrc = icrc_of(packet.data, packet.data.size(), grh);
+    for (int i = 0; i < 4; i++) packet.data.push_back(icrc[8 * i +: 8]);
+    vcrc = vcrc_of(packet.data, packet.data.size());
+    packet.data.push_back(vcrc[7:0]);
+    packet.data.push_back(vcrc[15:8]);
+  endfunction
+
+  // Move every read of a rewritten entry to its new address, with the bytes of its packets
+  function automatic void switch_entry(entry_rewrite_t rewrite);
+    longint unsigned offset;
+    foreach (expected_reads[rewrite.qp][i]) begin
+      read_t read;
+      read = expected_reads[rewrite.qp][i];
+      if (read.address >= rewrite.old_address && read.address < rewrite.old_address + longint'(rewrite.length)) begin
+        offset = read.address - rewrite.old_address;
+        expected_reads[rewrite.qp][i].address = rewrite.new_address + offset;
+        foreach (expected_packets[rewrite.qp][k]) begin
+          if (expected_packets[rewrite.qp][k].psn == read.psn) begin
+            refill_payload(expected_packets[rewrite.qp][k], read.offset, rewrite.new_address + offset, read.length);
+          end
+        end
+      end
+    end
+  endfunction
+
+  // Take a first read of a rewritten entry at its new address, or -1
+  function automatic int follow_rewrite(longint unsigned address, int length);
+    entry_rewrite_t rewrite;
+    foreach (rewrites_in_flight[r]) begin
+      rewrite = rewrites_in_flight[r];
+      if (expected_reads[rewrite.qp].size() > 0 && expected_reads[rewrite.qp][0].address == rewrite.old_address &&
+          expected_reads[rewrite.qp][0].length == length && address == rewrite.new_address) begin
+        switch_entry(rewrite);
+        rewrites_in_flight.delete(r);
+        rewrites_followed++;
+        return rewrite.qp;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Drop a rewrite once the entry's first read has taken the old address
+  function automatic void settle_rewrite(int qp, longint unsigned address);
+    foreach (rewrites_in_flight[r]) begin
+      if (rewrites_in_flight[r].qp == qp && rewrites_in_flight[r].old_address == address) begin
+        rewrites_in_flight.delete(r);
+        return;
+      end
+    end
+  endfunction
+
   function automatic void word_accepted(bit [255:0] word);
     case (word[3:0])
-      4'd1: mirror_gather[word[17:8]] = word[255:128];
+      4'd1: begin
+        if (rewrite_watch) watch_rewrite(word[17:8], word[255:128]);
+        mirror_gather[word[17:8]] = word[255:128];
+      end
       4'd2: process_send(word);
       default: expect_error(1, word[15:8]);
     endcase
@@ -638,6 +751,7 @@
         end
       end
     end
+    if (found < 0) found = follow_rewrite(address, length);
     if (found < 0) begin
       string heads;
       heads = "";
@@ -649,6 +763,7 @@
       fail($sformatf("unexpected DMA read %h length %0d; next expected reads:%s", address, length, heads));
     end else begin
       read = expected_reads[found].pop_front();
+      settle_rewrite(found, read.address);
       reads_accepted_total++;
       if (read_first_cycle[found] < 0) read_first_cycle[found] = cycle;
       read_last_cycle[found] = cycle;
@@ -839,6 +954,7 @@
     error_last_code = 0;
     error_last_qp = 0;
     for (int v = 0; v < 16; v++) arb_blocks[v].delete();
+    rewrites_in_flight.delete();
   endfunction
 
   function automatic void core_reset_ended();
@@ -1880,6 +1996,8 @@
     captured_packets.delete();
     host_rule_on = 1'b0;
     rewrite_on_done = 1'b0;
+    rewrite_watch = 1'b0;
+    rewrites_in_flight.delete();
     fc_probe_armed = 1'b0;
     fc_probe_pending = 1'b0;
     fc_probe_hold = 1'b0;
@@ -3529,13 +3647,203 @@
     recover_after_core_reset(slots_total / 2);
   endtask
 
-  // Both resets with presetn released first, and rst_n released across the two
-  // pclk cycles in which the waiting write is already requested
+  // Release sweep of both resets at their minimum lengths. The first access after
+  // presetn has its setup edge at one of SWEEP_PHASES phases of clk, and rst_n is
+  // released half a clk period after each clk edge from SWEEP_FIRST_EDGE to
+  // SWEEP_LAST_EDGE counted from that setup edge. Each phase writes and reads one
+  // register, MEM_DATA at even phases and VLARB_LOW at odd ones, to keep the run short.
+
+  localparam int SWEEP_PHASES = 4;
+  localparam int SWEEP_FIRST_EDGE = -30;
+  localparam int SWEEP_LAST_EDGE = 42;
+
+  int  sweep_trials = 0;
+  int  sweep_failed = 0;
+  int  sweep_refused[4] = '{default: 0};
+  int  sweep_served[4] = '{default: 0};
+  real rst_active_fall_ns = 0.0;
+
+  always @(negedge rst_active) rst_active_fall_ns = $realtime;
+
+  function automatic string sweep_kind_name(int kind);
+    case (kind)
+      0: return "MEM_DATA[5] write";
+      1: return "MEM_DATA[5] read";
+      2: return "VLARB_LOW[3] write";
+      default: return "VLARB_LOW[3] read";
+    endcase
+  endfunction
+
+  // One access across both resets, judged by the rules of the reset windows
+  task automatic sweep_trial(input int kind, input int phase, input int edge_offset, output string miss, output string detail);
+    bit [11:0] address;
+    bit        write;
+    bit [31:0] reset_value;
+    bit [31:0] mask;
+    bit [31:0] value;
+    bit [31:0] read_data;
+    bit [31:0] after;
+    bit        error;
+    bit        abandoned;
+    int        waits;
+    int        window;
+    int        resets_before;
+    int        lead_cycles;
+    longint    setup_edge;
+    real       phase_ns;
+    real       release_ns;
+    real       setup_ns;
+    real       offset_ns;
+    real       stretch_ns;
+    string     label;
+    string     problem;
+
+    address = (kind < 2) ? REG_MEM_DATA + 20 : REG_VLARB_LOW + 12;
+    write = (kind % 2) == 0;
+    reset_value = (kind < 2) ? 32'h0 : 32'h4003;
+    mask = (kind < 2) ? 32'hFFFF_FFFF : 32'hFF0F;
+
+    // Pick a value to write, or leave one before a read that only the reset clears
+    if (kind < 2) begin
+      value = random32() | 32'h1;
+    end else begin
+      value = {16'h0, (8'(random32()) & 8'h7E) | 8'h01, 4'h0, 4'(random32())};
+    end
+    if (!write) reg_write(address, value);
+
+    // Place the setup edge at the phase, far enough ahead for both resets
+    phase_ns = period_ns * (phase + 0.5) / SWEEP_PHASES;
+    release_ns = (edge_offset + 0.5) * period_ns - phase_ns;
+    lead_cycles = int'($ceil(((core_reset_length() - release_ns > 44.0) ? core_reset_length() - release_ns : 44.0) / 10.0));
+    @(posedge pclk);
+    setup_ns = $realtime + 10.0 * (lead_cycles + 1);
+    offset_ns = setup_ns - clk_edge_ns;
+    stretch_ns = phase_ns - (offset_ns - period_ns * $floor(offset_ns / period_ns));
+    if (stretch_ns < 0.0) stretch_ns += period_ns;
+    pclk_stretch_ns = stretch_ns;
+    setup_ns += stretch_ns;
+
+    // Hold both resets for their minimum lengths, and start the access as presetn rises
+    resets_before = core_resets;
+    fork
+      begin
+        #(setup_ns - 44.0 - $realtime);
+        presetn = 1'b0;
+        #40.0;
+        presetn = 1'b1;
+        apb_transfer(write, address, value, 4'hF, 1'b1, read_data, error, waits, abandoned, setup_edge);
+      end
+      begin
+        #(setup_ns + release_ns - core_reset_length() - $realtime);
+        rst_n = 1'b0;
+        #(core_reset_length());
+        rst_n = 1'b1;
+      end
+    join
+
+    // Read the register back once the core is out of reset
+    wait (core_resets == resets_before + 1 && !core_in_reset);
+    repeat (3) @(posedge pclk);
+    reg_read(address, after);
+
+    // Judge the outcome
+    window = core_window(setup_edge);
+    miss = "";
+    detail = "";
+    problem = "";
+    if (abandoned) begin
+      miss = "abandoned";
+      problem = "abandoned with presetn high";
+    end else if (error && read_data != 0) begin
+      miss = "refused with data";
+      problem = $sformatf("refused with prdata %h", read_data);
+    end else if (error && (after & mask) != reset_value) begin
+      miss = "refused yet written";
+      problem = $sformatf("refused, yet the register reads %h, not its reset value %h", after & mask, reset_value);
+    end else if (!error && write && (after & mask) != (value & mask)) begin
+      miss = "served yet not written";
+      problem = $sformatf("served, yet the register reads %h, not the written %h", after & mask, value & mask);
+    end else if (!error && !write && (read_data != reset_value || (after & mask) != reset_value)) begin
+      miss = "served with wrong data";
+      problem = $sformatf("served, with read data %h and then %h, not the reset value %h", read_data, after & mask, reset_value);
+    end else if (window == 0 && !error) begin
+      miss = "served in reset";
+      problem = "served, though it started 3 pclk cycles into the core reset";
+    end else if (window == 1 && error) begin
+      miss = "refused out of reset";
+      problem = "refused, though it started 3 pclk cycles after the core reset";
+    end
+    if (error) sweep_refused[kind]++;
+    else sweep_served[kind]++;
+    sweep_trials++;
+    if (miss != "") begin
+      sweep_failed++;
+      label = $sformatf("%s, setup edge %0.3f ns after a clk edge, rst_n released %0.3f ns after presetn, rst_active fell %0.3f ns after the setup edge",
+                        sweep_kind_name(kind), phase_ns, release_ns + 4.0, rst_active_fall_ns - setup_ns);
+      detail = $sformatf("%s: %s", label, problem);
+      fail($sformatf("reset_overlap: %s", detail));
+    end
+  endtask
+
+  task automatic reset_sweep();
+    string miss;
+    string detail;
+    string misses[string];
+    string first_detail[string];
+    string summary;
+    int    kind;
+    int    refused;
+    int    served;
+    int    row_failed;
+    note($sformatf("reset_overlap: sweep of %0d trials, a write and a read at %0d clk phases, rst_n released after clk edges %0d to %0d",
+                   2 * SWEEP_PHASES * (SWEEP_LAST_EDGE - SWEEP_FIRST_EDGE + 1), SWEEP_PHASES, SWEEP_FIRST_EDGE, SWEEP_LAST_EDGE));
+    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
+      for (int direction = 0; direction < 2; direction++) begin
+        kind = 2 * (phase % 2) + direction;
+        misses.delete();
+        first_detail.delete();
+        refused = sweep_refused[kind];
+        served = sweep_served[kind];
+        row_failed = 0;
+        for (int edge_offset = SWEEP_FIRST_EDGE; edge_offset <= SWEEP_LAST_EDGE; edge_offset++) begin
+          sweep_trial(kind, phase, edge_offset, miss, detail);
+          if (miss != "") begin
+            row_failed++;
+            if (!misses.exists(miss)) first_detail[miss] = detail;
+            misses[miss] = {misses[miss], $sformatf(" %0d", edge_offset)};
+          end
+        end
+
+        // List the failed edges of the row by the kind of miss
+        summary = "";
+        foreach (misses[name]) summary = {summary, $sformatf(", %s at edges%s", name, misses[name])};
+        note($sformatf("reset_overlap: %s, phase %0d: %0d refused, %0d served, %0d failed%s", sweep_kind_name(kind), phase,
+                       sweep_refused[kind] - refused, sweep_served[kind] - served, row_failed, summary));
+        foreach (first_detail[name]) note($sformatf("reset_overlap:   first %s: %s", name, first_detail[name]));
+      end
+    end
+
+    // Each kind must see both outcomes, or the sweep missed the window
+    for (int kind = 0; kind < 4; kind++) begin
+      if (sweep_refused[kind] == 0 || sweep_served[kind] == 0) begin
+        fail($sformatf("reset_overlap: %s saw %0d refused and %0d served accesses, not both", sweep_kind_name(kind),
+                       sweep_refused[kind], sweep_served[kind]));
+      end
+    end
+    note($sformatf("reset_overlap: sweep done, %0d trials, %0d failed", sweep_trials, sweep_failed));
+
+    // Check the engine after the last reset, and set it up for traffic
+    recover_after_core_reset(slots_total / 2);
+  endtask
+
+  // The sweep, then both resets with presetn released first in mid-traffic, and
+  // rst_n released across the cycles in which the waiting write meets the core reset
   task automatic test_reset_overlap();
     start_up();
+    reset_sweep();
     reset_traffic_setup();
-    for (int trial = 0; trial < 12; trial++) begin
-      overlap_trial(1'b0, 8.0 + trial * 2.0 + random_range(0, 4) / 10.0);
+    for (int trial = 0; trial < 4; trial++) begin
+      overlap_trial(1'b0, 8.0 + trial * 6.0 + random_range(0, 4) / 10.0);
     end
     traffic_on = 1'b0;
     wait_quiet(60000, "reset_overlap end");
@@ -3764,6 +4072,121 @@
     check_registers("gather_release");
   endtask
 
+  // Sweep of a gather rewrite across the fetch read of the rewritten entry
+
+  localparam int REWRITE_FIRST_DELAY = 4;
+  localparam int REWRITE_LAST_DELAY = 24;
+  localparam int REWRITE_INDEX = 960;
+
+  // One send of 200 bytes, and a rewrite of one of its entries offered a number
+  // of cycles after the send is taken, or none for a negative delay. Kind 0
+  // rewrites the only entry, which a cursor load reads, and kind 1 the second
+  // of two, which is read ahead while the first is cut.
+  task automatic rewrite_trial(input int qp, input int kind, input int delay, output bit took_new,
+                               output longint read_offset);
+    int pieces[$];
+    int followed;
+    longint accepted;
+
+    // Start on an even cycle, since the descriptor queue reads only on alternate cycles
+    @(negedge clk);
+    if (cycle % 2 != 0) @(negedge clk);
+
+    if (kind == 0) pieces = '{200};
+    else pieces = '{64, 136};
+    foreach (pieces[i]) begin
+      wqe_queue.push_back(gather_write_word(REWRITE_INDEX + i, allocate(qp, pieces[i]), pieces[i], random32()));
+    end
+    wqe_queue.push_back(send_word(qp, 200, REWRITE_INDEX, pieces.size(), 1'b0));
+    followed = rewrites_followed;
+
+    // Offer the rewrite once the send has been taken and the delay has passed
+    while (done_records[qp].size() == 0) @(negedge clk);
+    accepted = cycle;
+    if (delay >= 0) begin
+      while (cycle < accepted + delay) @(negedge clk);
+      wqe_queue.push_back(gather_write_word(REWRITE_INDEX + kind, allocate(qp, pieces[kind]), pieces[kind], random32()));
+    end
+    wait_qp_done(qp, 3000, "gather_rewrite trial");
+
+    // The entry's read is the message's last
+    took_new = rewrites_followed != followed;
+    read_offset = read_last_cycle[qp] - accepted;
+    rewrites_in_flight.delete();
+  endtask
+
+  task automatic rewrite_sweep(int qp, int kind);
+    bit         took_new;
+    longint     base_offset;
+    longint     read_offset;
+    int         last_new;
+    int         first_old;
+    int         met;
+    string      outcomes;
+    string      label;
+    bit [255:0] entry;
+    int         waits;
+
+    label = (kind == 0) ? "only entry, loaded" : "second entry, read ahead";
+    rewrite_trial(qp, kind, -1, took_new, base_offset);
+    note($sformatf("gather_rewrite: %s, read %0d cycles after the send is taken without a rewrite", label, base_offset));
+
+    last_new = -1;
+    first_old = -1;
+    met = 0;
+    outcomes = "";
+    for (int delay = REWRITE_FIRST_DELAY; delay <= REWRITE_LAST_DELAY; delay++) begin
+      rewrite_trial(qp, kind, delay, took_new, read_offset);
+      outcomes = {outcomes, took_new ? "n" : "o"};
+
+      // A rewrite that meets the fetch read of its entry takes the SRAM first and
+      // delays the read, which nothing else in these trials does. The read must
+      // then return the new entry.
+      if (read_offset != base_offset) begin
+        met++;
+        note($sformatf("gather_rewrite: %s, the rewrite at %0d cycles met the fetch read, which moved from %0d to %0d cycles and sent the %s entry",
+                       label, delay, base_offset, read_offset, took_new ? "new" : "old"));
+        if (!took_new) fail($sformatf("gather_rewrite: %s, the rewrite met the fetch read and the old entry was sent", label));
+      end
+
+      // Once a read has taken the old entry, a later rewrite must not show
+      if (took_new && first_old >= 0) begin
+        fail($sformatf("gather_rewrite: %s, the new entry sent for a rewrite offered at %0d cycles, the old one for %0d",
+                       label, delay, first_old));
+      end
+      if (took_new) last_new = delay;
+      else if (first_old < 0) first_old = delay;
+    end
+    note($sformatf("gather_rewrite: %s, delays %0d to %0d: %s (n new entry, o old entry)", label, REWRITE_FIRST_DELAY,
+                   REWRITE_LAST_DELAY, outcomes));
+    if (last_new < 0 || first_old < 0) fail($sformatf("gather_rewrite: %s, the sweep saw only one outcome", label));
+    if (met == 0) fail($sformatf("gather_rewrite: %s, no rewrite met the fetch read and went first", label));
+
+    // The entry holds the last rewrite, and the next send reads it
+    mem_read(TABLE_GATHER, REWRITE_INDEX + kind, entry, waits);
+    if (entry[127:0] != mirror_gather[REWRITE_INDEX + kind]) begin
+      fail($sformatf("gather_rewrite: entry %0d reads %h after the sweep, expected %h", REWRITE_INDEX + kind, entry[127:0],
+                     mirror_gather[REWRITE_INDEX + kind]));
+    end
+    wqe_queue.push_back(send_word(qp, 200, REWRITE_INDEX, kind + 1, 1'b0));
+    wait_qp_done(qp, 3000, "send after the sweep");
+  endtask
+
+  task automatic test_gather_rewrite();
+    int qp;
+
+    start_up();
+    clear_read_cycles();
+    set_stalls(0, 0, 0);
+    ready_mode = '{READY_HIGH, READY_HIGH};
+    rewrite_watch = 1'b1;
+    qp = 60;
+    setup_qp(qp, random_context(qp, 1), random_vector(0, 1'b1));
+    for (int kind = 0; kind < 2; kind++) rewrite_sweep(qp, kind);
+    note($sformatf("gather_rewrite: %0d rewrites sent as the new entry", rewrites_followed));
+    check_registers("gather_rewrite");
+  endtask
+
   task automatic test_done_port();
     int qps[$];
     int qp;
@@ -4362,6 +4785,7 @@
   `TXE_TEST_PROCESS("reset_apb", test_reset_apb())
   `TXE_TEST_PROCESS("reset_both", test_reset_both())
   `TXE_TEST_PROCESS("gather_release", test_gather_release())
+  `TXE_TEST_PROCESS("gather_rewrite", test_gather_rewrite())
   `TXE_TEST_PROCESS("done", test_done_port())
   `TXE_TEST_PROCESS("credits_slots", test_credits_slots())
   `TXE_TEST_PROCESS("icrc_grh", test_icrc_grh())
@@ -4402,8 +4826,8 @@
     foreach (test_list[i]) begin
       current_test = test_list[i];
       if (!(current_test inside {"workload", "mixed", "fragments", "credits", "slots", "arbitration", "apb", "reset_core",
-                                 "reset_apb", "reset_both", "gather_release", "done", "credits_slots", "icrc_grh",
-                                 "ready_toggle", "reset_late_dma", "reset_overlap"})) begin
+                                 "reset_apb", "reset_both", "gather_release", "gather_rewrite", "done", "credits_slots",
+                                 "icrc_grh", "ready_toggle", "reset_late_dma", "reset_overlap"})) begin
         fail($sformatf("unknown test %s", current_test));
         continue;
       end
