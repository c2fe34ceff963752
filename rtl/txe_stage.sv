// Payload staging FIFO

module txe_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         payload_valid,
  input  logic [511:0] payload_data,
  input  logic         advance,
  input  logic         read_request,
  output logic         available,
  output logic [511:0] read_data,
  output logic         stage_freed
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [6:0] held_address;
  logic       outstanding;
  logic       read_enable;
  logic [6:0] read_address;

  // Write every payload beat, because space is reserved upstream
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
    end else if (payload_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // Allow a read from the edge after the write
  assign available = write_pointer != read_pointer;

  // Repeat the last read while the pipeline stalls, because the macro
  // output is valid only in the cycle after an enabled read.
  assign read_enable = advance ? read_request : outstanding;
  assign read_address = advance ? read_pointer[6:0] : held_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 8'd0;
    end else if (read_request) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      held_address <= read_pointer[6:0];
    end
  end

  // Free an entry once the aligner has taken its data
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 1'b0;
      stage_freed <= 1'b0;
    end else begin
      stage_freed <= advance & outstanding;
      if (advance) begin
        outstanding <= read_request;
      end
    end
  end

  // Staging macros, 64 bits each
  txe_sram_tp128x64 u_stage_mem0 (
    .clk           (clk),
    .write_enable  (payload_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (payload_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  txe_sram_tp128x64 u_stage_mem1 (
    .clk           (clk),
    .write_enable  (payload_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (payload_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

  txe_sram_tp128x64 u_stage_mem2 (
    .clk           (clk),
    .write_enable  (payload_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (payload_data[191:128]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[191:128])
  );

  txe_sram_tp128x64 u_stage_mem3 (
    .clk           (clk),
    .write_enable  (payload_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (payload_data[255:192]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[255:192])
  );

  txe_sram_tp128x64 u_stage_mem4 (
    .clk           (clk),
    .write_enable  (payload_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (payload_data[319:256]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[319:256])
  );

  txe_sram_tp128x64 u_stage_mem5 (
    .clk           (clk),
    .write_enable  (payload_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (payload_data[383:320]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[383:320])
  );

  txe_sram_tp128x64 u_stage_mem6 (
    .clk           (clk),
    .write_enable  (payload_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (payload_data[447:384]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[447:384])
  );

  txe_sram_tp128x64 u_stage_mem7 (
    .clk           (clk),
    .write_enable  (payload_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (payload_data[511:448]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[511:448])
  );

endmodule
