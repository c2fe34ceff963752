// Descriptor queues, original and mutant, under the engine's rules

module vlq_environment #(
  parameter bit SPACE_RULE = 1'b1,
  parameter bit HEAD_RULE = 1'b1
) (
  input logic        reset,
  input logic        enqueue_valid,
  input logic [3:0]  enqueue_vl,
  input logic [6:0]  enqueue_blocks,
  input logic [66:0] enqueue_descriptor,
  input logic        grant_valid,
  input logic [3:0]  grant_vl,
  input logic        descriptor_pop,
  input logic [63:0] read_data0,
  input logic [63:0] read_data1
);

  logic       clk = 1'b0;
  logic [8:0] queue_space;
  logic [7:0] head_valid;

  // Toggle the core clock on every step
  always @($global_clock) begin
    clk <= !clk;
  end

  // Both queues share their inputs and the SRAM read data, and the miter
  // asserts that every output and every SRAM input pin matches
  vlq_miter u_miter (
    .in_clk                         (clk),
    .in_reset                       (reset),
    .in_scan_en                     (1'b0),
    .in_enqueue_valid               (enqueue_valid),
    .in_enqueue_vl                  (enqueue_vl),
    .in_enqueue_blocks              (enqueue_blocks),
    .in_enqueue_descriptor          (enqueue_descriptor),
    .in_grant_valid                 (grant_valid),
    .in_grant_vl                    (grant_vl),
    .in_descriptor_pop              (descriptor_pop),
    .\in_u_desc_mem0.u_macro.rd_out (read_data0),
    .\in_u_desc_mem1.u_macro.rd_out (read_data1),
    .gold_queue_space               (queue_space),
    .gold_head_valid                (head_valid)
  );

  // The scheduler enqueues only into a data VL queue with space, and the
  // arbiter grants only a data VL with a head packet
  always @* begin
    if (SPACE_RULE && enqueue_valid && !enqueue_vl[3]) assume (queue_space[enqueue_vl[2:0]]);
    if (HEAD_RULE && grant_valid && !grant_vl[3]) assume (head_valid[grant_vl[2:0]]);
  end

endmodule
