diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 23:23:52.109738776 +0000
+++ b/design.json	2026-12-24 23:24:44.079727297 +0000
@@ -41,7 +41,7 @@
       "+test=mixed,arbitration +seed=2",
       "+test=fragments,credits,slots",
       "+test=apb,reset_core",
-      "+test=reset_apb,reset_both",
+      "+test=reset_apb,reset_both,reset_overlap",
       "+test=gather_release",
       "+test=done",
       "+test=credits_slots",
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
--- a/tb/txe_tb.sv	2026-12-24 23:23:52.084709884 +0000
+++ b/tb/txe_tb.sv	2026-12-24 23:47:00.613389153 +0000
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
@@ -3529,13 +3539,203 @@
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
