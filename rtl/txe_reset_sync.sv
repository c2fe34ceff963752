// Reset synchronizer

module txe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset,
  output logic reset_early
);

  logic reset_n_synced;

  // Synchronize the raw reset, which reaches nothing else
  txe_sync u_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (reset_n_in),
    .q     (reset_n_synced)
  );

  // Register the domain reset
  assign reset_early = ~reset_n_synced;

  always_ff @(posedge clk) begin
    reset <= reset_early;
  end

endmodule
