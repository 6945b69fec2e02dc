// ============================================================================
// ars_interpolator.sv : vertical and horizontal filters with rounding
// ============================================================================

module ars_interpolator
  import ars_pkg::*;
(
  input  logic                                 clk,

  // tap rows and vertical coefficients, edge 23
  input  logic [TAPS-1:0][TAPS-1:0][PIX_W-1:0] tap_pixels,
  input  logic [TAPS-1:0][COEF_W-1:0]          v_taps,

  // horizontal coefficients, edge 25
  input  logic [TAPS-1:0][COEF_W-1:0]          u_taps,

  // clipped pixel, edge 31
  output logic [OUT_W-1:0]                     out_data
);

  // signed widths, exact for up to eight taps
  localparam int VPROD_W = PIX_W + COEF_W;
  localparam int V_W     = VPROD_W + 3;
  localparam int W_W     = V_W - 6;
  localparam int HPROD_W = W_W + COEF_W;
  localparam int H_W     = HPROD_W + 3;
  localparam int Q_W     = H_W - 8;

  logic signed [VPROD_W-1:0] vprod [TAPS][TAPS];
  logic signed [V_W-1:0]     vsum  [TAPS];
  logic signed [W_W-1:0]     vert  [TAPS];
  logic signed [HPROD_W-1:0] hprod [TAPS];
  logic signed [H_W-1:0]     hsum;
  logic signed [Q_W-1:0]     quarter;
  logic [OUT_W-1:0]          clipped;
  logic [OUT_W-1:0]          out_28;
  logic [OUT_W-1:0]          out_29;
  logic [OUT_W-1:0]          out_30;

  // vertical products, edge 24
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      for (int c = 0; c < TAPS; c++) begin
        vprod[t][c] <= signed'({1'b0, tap_pixels[t][c]}) * signed'(v_taps[t]);
      end
    end
  end

  // vertical sums and rounding, edge 25
  always_comb begin
    for (int c = 0; c < TAPS; c++) begin
      vsum[c] = V_W'(32);
      for (int t = 0; t < TAPS; t++) begin
        vsum[c] = vsum[c] + V_W'(vprod[t][c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < TAPS; c++) begin
      vert[c] <= vsum[c][V_W-1:6];
    end
  end

  // horizontal products, edge 26
  always_ff @(posedge clk) begin
    for (int c = 0; c < TAPS; c++) begin
      hprod[c] <= vert[c] * signed'(u_taps[c]);
    end
  end

  // horizontal sum and rounding, edge 27
  always_comb begin
    hsum = H_W'(128);
    for (int c = 0; c < TAPS; c++) begin
      hsum = hsum + H_W'(hprod[c]);
    end
  end

  always_ff @(posedge clk) begin
    quarter <= hsum[H_W-1:8];
  end

  // clipping, edge 28
  always_comb begin
    if (quarter < 0) begin
      clipped = '0;
    end else if (quarter > Q_W'((1 << OUT_W) - 1)) begin
      clipped = '1;
    end else begin
      clipped = quarter[OUT_W-1:0];
    end
  end

  // Three more edges keep the lane latency fixed. They also carry the
  // pixel north from the interpolator to the lane's port register.
  always_ff @(posedge clk) begin
    out_28   <= clipped;
    out_29   <= out_28;
    out_30   <= out_29;
    out_data <= out_30;
  end

endmodule
