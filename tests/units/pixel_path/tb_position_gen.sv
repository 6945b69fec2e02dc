// ============================================================================
// tb_position_gen.sv : position generator against the closed-form positions
// ============================================================================

module tb_position_gen;
  import ars_pkg::*;

  localparam longint unsigned MASK = (64'd1 << POS_W) - 1;

  logic                 clk = 1'b0;
  logic                 pix_valid = 1'b0;
  logic                 row_start = 1'b0;
  logic [POS_W-1:0]     p_row;
  logic [POS_W-1:0]     d_row;
  logic [POS_W-1:0]     step;
  logic                 delta_apply = 1'b0;
  logic [DELTA_W-1:0]   delta;
  logic [POS_W-1:POS_FRAC-PHASE_W] position;

  int passed = 0;
  int failed = 0;

  ars_position_gen dut (
    .clk        (clk),
    .scan_en    (1'b0),
    .pix_valid  (pix_valid),
    .row_start  (row_start),
    .p_row      (p_row),
    .d_row      (d_row),
    .step       (step),
    .delta_apply(delta_apply),
    .delta      (delta),
    .position   (position)
  );

  always #1 clk = !clk;

  // random 40-bit value, often near the wrap points
  function automatic longint unsigned any40();
    longint unsigned value;
    value = {$urandom, $urandom} & MASK;
    case ($urandom_range(0, 3))
      0: value = value >> $urandom_range(8, 39);
      1: value = (MASK - (value >> $urandom_range(8, 39))) & MASK;
      default: ;
    endcase
    return value;
  endfunction

  // S2(n) = P + n D + A n(n-1)/2 + the deltas of segments up to n
  task automatic run_row(input int cols, input int gap);
    longint unsigned p;
    longint unsigned d;
    longint unsigned a;
    longint unsigned deltas [64];
    longint unsigned sum;
    longint unsigned expect_s2;
    longint unsigned expect_s1;
    int n;

    p = any40();
    d = any40();
    a = any40();
    for (int k = 0; k < cols / 16; k++) begin
      deltas[k] = 64'($signed($urandom));
      if ($urandom_range(0, 3) == 0) begin
        deltas[k] = 0;
      end
    end

    sum = 0;
    for (n = 0; n < cols; n++) begin
      @(negedge clk);
      pix_valid   = 1'b1;
      row_start   = n == 0;
      p_row       = n == 0 ? p[POS_W-1:0] : 'x;
      d_row       = n == 0 ? d[POS_W-1:0] : 'x;
      step        = a[POS_W-1:0];
      delta_apply = n % 16 == 0;
      delta       = n % 16 == 0 ? deltas[n/16][DELTA_W-1:0] : 'x;
      @(posedge clk);
      #0.5;
      if (n % 16 == 0) begin
        sum = sum + deltas[n/16];
      end
      expect_s2 = (p + longint'(n) * d + a * (longint'(n) * longint'(n - 1) / 2) + sum) & MASK;
      expect_s1 = (d + longint'(n) * a) & MASK;
      if (dut.s2 === expect_s2[POS_W-1:0] && dut.s1 === expect_s1[POS_W-1:0]
          && position === expect_s2[POS_W-1:POS_FRAC-PHASE_W]) begin
        passed++;
      end else begin
        failed++;
        if (failed < 10) begin
          $display("FAIL pixel %0d: S2 %h expected %h, S1 %h expected %h", n, dut.s2,
                   expect_s2[POS_W-1:0], dut.s1, expect_s1[POS_W-1:0]);
        end
      end
    end

    // the registers hold while no pixel is valid
    for (int g = 0; g < gap; g++) begin
      @(negedge clk);
      pix_valid   = 1'b0;
      row_start   = 1'b0;
      delta_apply = 1'b0;
      p_row       = 'x;
      d_row       = 'x;
      step        = 'x;
      delta       = 'x;
      @(posedge clk);
      #0.5;
      if (dut.s2 === expect_s2[POS_W-1:0]) begin
        passed++;
      end else begin
        failed++;
      end
    end
  endtask

  initial begin
    for (int r = 0; r < 200; r++) begin
      run_row(16 * $urandom_range(1, 56), $urandom_range(0, 2) == 0 ? $urandom_range(1, 4) : 0);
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
