// APB4 slave

module txe_apb (
  input  logic        pclk,
  input  logic        preset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error,
  input  logic        core_reset
);

  logic acknowledge_seen;
  logic core_reset_seen;
  logic [1:0] core_reset_delayed;
  logic core_reset_recent;
  logic access;
  logic start;

  // Synchronize the handshake and the core reset
  txe_sync u_acknowledge_sync (
    .clk   (pclk),
    .reset (preset),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Keep the core reset synchronizer running through an APB reset
  txe_sync u_core_reset_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (core_reset),
    .q     (core_reset_seen)
  );

  // Hold the core reset for two more cycles. The first access after presetn is
  // judged two cycles late, once preset falls, and must still be refused if the
  // core was in reset when its setup phase began.
  always_ff @(posedge pclk) begin
    core_reset_delayed <= {core_reset_delayed[0], core_reset_seen};
  end

  assign core_reset_recent = core_reset_seen | core_reset_delayed[0] | core_reset_delayed[1];

  // Serve every transfer from its access phase. The cycle in which pready
  // is high ends the previous transfer, so it never starts a new one.
  assign access = psel & penable & ~pready & ~request;
  assign start = access & ~core_reset_recent & ~acknowledge_seen;

  // Raise a request once the previous acknowledge has gone
  always_ff @(posedge pclk) begin
    if (preset) begin
      request <= 1'b0;
    end else if (request) begin
      if (acknowledge_seen || core_reset_seen) begin
        request <= 1'b0;
      end
    end else if (start) begin
      request <= 1'b1;
    end
  end

  // Hold the request fields until the next request
  always_ff @(posedge pclk) begin
    if (start) begin
      request_address <= paddr;
      request_write <= pwrite;
      request_write_data <= pwdata;
      request_strobe <= pstrb;
    end
  end

  // Complete with the core's response, or with an error while the core is in reset
  always_ff @(posedge pclk) begin
    if (preset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else if (request && acknowledge_seen) begin
      pready <= 1'b1;
      pslverr <= response_error;
      prdata <= response_read_data;
    end else if ((request || access) && core_reset_recent) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= 32'd0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
  end

endmodule
