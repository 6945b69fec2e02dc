// ============================================================================
// tb_reset_lane.sv : lane outputs known after a minimum reset
// ============================================================================

// Test notes: a copy of the bank map whose bank states hold through reset
// (build/checks/bad/reset/) leaves row_ready unknown, and the bench fails.

`timescale 1ns/1ps

module tb_reset_lane;

  localparam realtime CLK_PERIOD = 0.689;
  localparam int      MIN_CLK    = 32;
  localparam int      AFTER      = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] scan_out;
  logic        src_ready;
  logic [9:0]  dst_data;
  logic        dst_valid;
  logic        dst_row_start;
  logic        dst_strip_start;
  logic        row_ready;
  logic        cfg_rvalid;
  logic [63:0] cfg_rdata;
  int          misses = 0;
  int          checks = 0;

  always #(CLK_PERIOD / 2) clk = !clk;

  // idle inputs
  ars_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .src_data       ('0),
    .src_valid      (1'b0),
    .src_ready      (src_ready),
    .src_row_start  (1'b0),
    .src_strip_start(1'b0),
    .dst_data       (dst_data),
    .dst_valid      (dst_valid),
    .dst_row_start  (dst_row_start),
    .dst_strip_start(dst_strip_start),
    .row_ready      (row_ready),
    .row_go         (1'b0),
    .row_go_strip   (1'b0),
    .cfg_valid      (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       ('0),
    .cfg_wdata      ('0),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .corr_valid     (1'b0),
    .corr_seg       ('0),
    .corr_du        ('0),
    .corr_dv        ('0)
  );

  // control outputs
  task automatic check(string phase);
    checks++;
    if ($isunknown({src_ready, dst_valid, dst_row_start, dst_strip_start, row_ready, cfg_rvalid})) begin
      misses++;
      $error("%s, %.3f ns: output unknown: src_ready=%b dst_valid=%b dst_row_start=%b dst_strip_start=%b row_ready=%b cfg_rvalid=%b",
             phase, $realtime, src_ready, dst_valid, dst_row_start, dst_strip_start, row_ready, cfg_rvalid);
    end
  endtask

  initial begin
    repeat (MIN_CLK) @(posedge clk);
    #0.1;
    check("end of reset");
    rst_n = 1'b1;
    repeat (AFTER) begin
      @(negedge clk);
      check("after release");
    end
    if (misses == 0) begin
      $display("reset ars_lane: pass, %0d checks, no unknown control output", checks);
    end else begin
      $display("reset ars_lane: FAIL, %0d of %0d checks saw an unknown control output", misses, checks);
    end
    $finish;
  end

endmodule
