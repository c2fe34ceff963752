// Register slice with skid entry

module txe_slice #(
  parameter int WIDTH = 8,
  parameter int CLEARED = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             peek_valid,
  output logic [WIDTH-1:0] peek_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;

  assign accept = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;

  // Track the skid entry, which fills when the output holds a beat
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  // Track the input while the skid entry is empty, so that its load
  // enable is a flop and the output ready drives only the output register.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      skid_data <= in_data;
    end
  end

  // Show the skid entry, so that the consumer can look ahead
  assign peek_valid = skid_valid;
  assign peek_data = skid_data;

  // Load the output from the skid entry first
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid | accept;
    end
  end

  // Clear the top CLEARED bits in reset, so that framing outputs are known
  // from reset on rather than from the first beat
  localparam int KEPT = WIDTH - CLEARED;

  logic [WIDTH-1:0] next_data;

  assign next_data = skid_valid ? skid_data : in_data;

  if (CLEARED > 0) begin : clear_top
    always_ff @(posedge clk) begin
      if (reset) begin
        out_data[WIDTH-1:KEPT] <= '0;
      end else if (advance) begin
        out_data[WIDTH-1:KEPT] <= next_data[WIDTH-1:KEPT];
      end
    end
  end

  if (KEPT > 0) begin : hold_rest
    always_ff @(posedge clk) begin
      if (advance) begin
        out_data[KEPT-1:0] <= next_data[KEPT-1:0];
      end
    end
  end

endmodule
