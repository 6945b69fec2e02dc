// ============================================================================
// tb_interpolator.sv : filter arithmetic against the specification's formulas
// ============================================================================

module tb_interpolator;
  import ars_pkg::*;

  // the interpolator takes its inputs at edge 23 and u taps at edge 25
  localparam int LATENCY = 8;
  localparam int U_LATE  = 2;
  localparam int COUNT   = 20000;

  logic                                 clk = 1'b0;
  logic [TAPS-1:0][TAPS-1:0][PIX_W-1:0] tap_pixels;
  logic [TAPS-1:0][COEF_W-1:0]          v_taps;
  logic [TAPS-1:0][COEF_W-1:0]          u_taps;
  logic [OUT_W-1:0]                     out_data;

  logic [TAPS-1:0][COEF_W-1:0]          u_list [COUNT];
  int                                   expected [COUNT];
  int passed = 0;
  int failed = 0;
  int low_clips = 0;
  int high_clips = 0;

  ars_interpolator dut (
    .clk       (clk),
    .tap_pixels(tap_pixels),
    .v_taps    (v_taps),
    .u_taps    (u_taps),
    .out_data  (out_data)
  );

  always #1 clk = !clk;

  // section 4.6, with arithmetic shifts on plain integers
  function automatic int reference(input logic [TAPS-1:0][TAPS-1:0][PIX_W-1:0] p,
                                   input logic [TAPS-1:0][COEF_W-1:0] cv,
                                   input logic [TAPS-1:0][COEF_W-1:0] cu);
    longint h;
    longint v;
    longint q;
    h = 0;
    for (int c = 0; c < TAPS; c++) begin
      v = 0;
      for (int t = 0; t < TAPS; t++) begin
        v += longint'($signed(cv[t])) * longint'(p[t][c]);
      end
      h += longint'($signed(cu[c])) * ((v + 32) >>> 6);
    end
    q = (h + 128) >>> 8;
    if (q < 0) begin
      return 0;
    end
    if (q > 1023) begin
      return 1023;
    end
    return int'(q);
  endfunction

  // a coefficient set: random, extreme, or a phase that sums to unity
  function automatic logic [TAPS-1:0][COEF_W-1:0] coefficients(input int kind);
    logic [TAPS-1:0][COEF_W-1:0] set;
    int rest;
    rest = 256;
    for (int k = 0; k < TAPS; k++) begin
      case (kind)
        0: set[k] = COEF_W'($urandom);
        1: set[k] = $urandom_range(0, 1) ? 10'h200 : 10'h1ff;
        default: begin
          set[k] = k == TAPS - 1 ? COEF_W'(rest) : COEF_W'($urandom_range(0, 120) - 40);
          rest   = rest - int'($signed(set[k]));
        end
      endcase
    end
    return set;
  endfunction

  function automatic logic [PIX_W-1:0] pixel(input int kind);
    case (kind)
      0: return PIX_W'($urandom);
      1: return $urandom_range(0, 1) ? 8'hff : 8'h00;
      default: return 8'hff - PIX_W'($urandom_range(0, 3));
    endcase
  endfunction

  initial begin
    for (int i = 0; i < COUNT + LATENCY; i++) begin
      @(negedge clk);
      if (i < COUNT) begin
        int pixel_kind;
        int coef_kind;
        pixel_kind = $urandom_range(0, 2);
        coef_kind  = $urandom_range(0, 2);
        for (int t = 0; t < TAPS; t++) begin
          for (int c = 0; c < TAPS; c++) begin
            tap_pixels[t][c] = pixel(pixel_kind);
          end
        end
        v_taps      = coefficients(coef_kind);
        u_list[i]   = coefficients($urandom_range(0, 2));
        expected[i] = reference(tap_pixels, v_taps, u_list[i]);
      end
      if (i >= U_LATE && i - U_LATE < COUNT) begin
        u_taps = u_list[i-U_LATE];
      end
      if (i >= LATENCY) begin
        if (out_data === OUT_W'(expected[i-LATENCY])) begin
          passed++;
        end else begin
          failed++;
          if (failed < 10) begin
            $display("FAIL pixel %0d: %0d expected %0d", i - LATENCY, out_data, expected[i-LATENCY]);
          end
        end
        low_clips  += expected[i-LATENCY] == 0 ? 1 : 0;
        high_clips += expected[i-LATENCY] == 1023 ? 1 : 0;
      end
    end
    $display("clipped low %0d, clipped high %0d", low_clips, high_clips);
    if (low_clips == 0 || high_clips == 0) begin
      $display("FAIL clipping at both ends was not reached");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
