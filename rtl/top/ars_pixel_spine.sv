// ============================================================================
// ars_pixel_spine.sv : output pixel stages and lane comparison
// ============================================================================

module ars_pixel_spine
  import ars_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // lanes
  input  logic [LANES-1:0][OUT_W-1:0] lane_data,
  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0]            lane_row_start,
  input  logic [LANES-1:0]            lane_strip_start,

  // east edge
  output logic [LANES*OUT_W-1:0]      dst_data,
  output logic                        dst_valid,
  output logic                        dst_row_start,
  output logic                        dst_strip_start,

  // status
  output logic                        mismatch
);

  logic [DST_STAGES-1:0][LANES*OUT_W-1:0] data_stage;
  logic [DST_STAGES-1:1][2:0]             marker_stage;
  logic [LANES-1:0]                       valid_first;
  logic [LANES-1:0]                       row_first;
  logic [LANES-1:0]                       strip_first;
  logic [LANES-1:1]                       lane_differs;

  // data of every lane
  always_ff @(posedge clk) begin
    data_stage[0] <= lane_data;
    for (int s = 1; s < DST_STAGES; s++) begin
      data_stage[s] <= data_stage[s-1];
    end
  end

  // markers, compared in the first stage and carried on for lane 0 only
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_first  <= '0;
      row_first    <= '0;
      strip_first  <= '0;
      marker_stage <= '0;
    end else begin
      valid_first     <= lane_valid;
      row_first       <= lane_row_start;
      strip_first     <= lane_strip_start;
      marker_stage[1] <= {strip_first[0], row_first[0], valid_first[0]};
      for (int s = 2; s < DST_STAGES; s++) begin
        marker_stage[s] <= marker_stage[s-1];
      end
    end
  end

  // east edge
  assign dst_data        = data_stage[DST_STAGES-1];
  assign dst_valid       = marker_stage[DST_STAGES-1][0];
  assign dst_row_start   = marker_stage[DST_STAGES-1][1];
  assign dst_strip_start = marker_stage[DST_STAGES-1][2];

  // lane comparison
  // Each lane is compared with lane 0 in a stage of its own, and the flag
  // gathers the results a cycle later, so that no path crosses the four
  // lanes in one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_differs <= '0;
      mismatch     <= 1'b0;
    end else begin
      for (int l = 1; l < LANES; l++) begin
        lane_differs[l] <= {strip_first[l], row_first[l], valid_first[l]}
                        != {strip_first[0], row_first[0], valid_first[0]};
      end
      mismatch <= |lane_differs;
    end
  end

endmodule
