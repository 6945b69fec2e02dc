// ============================================================================
// ars_slice_spine.sv : skid-buffer chain of one swath slice
// ============================================================================

module ars_slice_spine #(
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  // west edge
  input  logic [15:0] src_data,
  input  logic        src_valid,
  output logic        src_ready,
  input  logic        src_row_start,
  input  logic        src_strip_start,

  // lane
  output logic [15:0] lane_data,
  output logic        lane_valid,
  input  logic        lane_ready,
  output logic        lane_row_start,
  output logic        lane_strip_start
);

  localparam int W = 18;

  logic [STAGES:0][W-1:0] stage_data;
  logic [STAGES:0]        stage_valid;
  logic [STAGES:0]        stage_ready;

  // west edge, closed while the block is disabled
  assign stage_data[0]  = {src_strip_start, src_row_start, src_data};
  assign stage_valid[0] = src_valid && enable;
  assign src_ready      = stage_ready[0] && enable;

  // chain
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    ars_skid #(
      .W(W)
    ) u_skid (
      .clk      (clk),
      .rst      (rst),
      .in_valid (stage_valid[s]),
      .in_ready (stage_ready[s]),
      .in_data  (stage_data[s]),
      .out_valid(stage_valid[s+1]),
      .out_ready(stage_ready[s+1]),
      .out_data (stage_data[s+1])
    );
  end

  // lane
  assign stage_ready[STAGES] = lane_ready;
  assign lane_valid          = stage_valid[STAGES];
  assign lane_data           = stage_data[STAGES][15:0];
  assign lane_row_start      = stage_data[STAGES][16];
  assign lane_strip_start    = stage_data[STAGES][17];

endmodule
