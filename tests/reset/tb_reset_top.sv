// ============================================================================
// tb_reset_top.sv : top outputs known after a minimum reset
// ============================================================================

// Test notes: a copy of the AHB-Lite slave whose transfer control has no
// reset branch (build/checks/bad/reset/) leaves ahb_hresp unknown until the
// first edge after release, and the bench fails on it.

`timescale 1ns/1ps

module tb_reset_top;

  localparam realtime CLK_PERIOD  = 0.689;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam int      MIN_CLK     = 32;
  localparam int      MIN_HCLK    = 4;
  localparam int      AFTER       = 64;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [3:0]  src_ready;
  logic [39:0] dst_data;
  logic        dst_valid;
  logic        dst_row_start;
  logic        dst_strip_start;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [67:0] scan_out;
  int          misses = 0;
  int          checks = 0;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #0.3705;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // idle inputs
  ars_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .src_data       ('0),
    .src_valid      ('0),
    .src_ready      (src_ready),
    .src_row_start  ('0),
    .src_strip_start('0),
    .dst_data       (dst_data),
    .dst_valid      (dst_valid),
    .dst_row_start  (dst_row_start),
    .dst_strip_start(dst_strip_start),
    .ahb_hsel       (1'b0),
    .ahb_haddr      ('0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     ('0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // control outputs
  task automatic check_core(string phase);
    checks++;
    if ($isunknown({src_ready, dst_valid, dst_row_start, dst_strip_start})) begin
      misses++;
      $error("%s, %.3f ns: core output unknown: src_ready=%b dst_valid=%b dst_row_start=%b dst_strip_start=%b",
             phase, $realtime, src_ready, dst_valid, dst_row_start, dst_strip_start);
    end
  endtask

  task automatic check_fabric(string phase);
    checks++;
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      misses++;
      $error("%s, %.3f ns: fabric output unknown: ahb_hreadyout=%b ahb_hresp=%b",
             phase, $realtime, ahb_hreadyout, ahb_hresp);
    end
  endtask

  // The reset ends at the longer of 32 clk cycles and 4 hclk periods.
  initial begin
    fork
      repeat (MIN_CLK) @(posedge clk);
      repeat (MIN_HCLK) @(posedge hclk);
    join
    #0.1;
    check_core("end of reset");
    check_fabric("end of reset");
    rst_n   = 1'b1;
    hresetn = 1'b1;
    fork
      repeat (AFTER) begin
        @(negedge clk);
        check_core("after release");
      end
      repeat (AFTER / 4) begin
        @(negedge hclk);
        check_fabric("after release");
      end
    join
    if (misses == 0) begin
      $display("reset ars_top: pass, %0d checks, no unknown control output", checks);
    end else begin
      $display("reset ars_top: FAIL, %0d of %0d checks saw an unknown control output", misses, checks);
    end
    $finish;
  end

endmodule
