// ============================================================================
// ars_position_gen.sv : two-stage position accumulator of one axis
// ============================================================================

module ars_position_gen
  import ars_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,

  // row and pixel control
  input  logic                            pix_valid,
  input  logic                            row_start,
  input  logic [POS_W-1:0]                p_row,
  input  logic [POS_W-1:0]                d_row,
  input  logic [POS_W-1:0]                step,
  input  logic                            delta_apply,
  input  logic [DELTA_W-1:0]              delta,

  // integer part and phase of S2, S2[39:21]
  output logic [POS_W-1:POS_FRAC-PHASE_W] position
);

  logic             gclk;
  logic [POS_W-1:0] s1;
  logic [POS_W-1:0] s2;
  logic [POS_W-1:0] base;
  logic [POS_W-1:0] rate;
  logic [POS_W-1:0] correction;

  ars_clock_gate u_gate (
    .clk    (clk),
    .enable (pix_valid),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // addends of the S2 update
  assign base       = row_start ? p_row : s2;
  assign rate       = row_start ? '0 : s1;
  assign correction = delta_apply ? {{(POS_W-DELTA_W){delta[DELTA_W-1]}}, delta} : '0;

  // accumulators
  always_ff @(posedge gclk) begin
    s1 <= row_start ? d_row : s1 + step;
    s2 <= base + rate + correction;
  end

  assign position = s2[POS_W-1:POS_FRAC-PHASE_W];

endmodule
