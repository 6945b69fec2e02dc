// ============================================================================
// tb_lane.sv : lane partition port timing and pass-through pixels
// ============================================================================

module tb_lane;
  import ars_pkg::*;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic               rst_n;
  logic               test_mode;
  logic               scan_en;
  logic [15:0]        scan_in;
  logic [15:0]        scan_out;
  logic [15:0]        src_data;
  logic               src_valid;
  logic               src_ready;
  logic               src_row_start;
  logic               src_strip_start;
  logic [OUT_W-1:0]   dst_data;
  logic               dst_valid;
  logic               dst_row_start;
  logic               dst_strip_start;
  logic               row_ready;
  logic               row_go;
  logic               row_go_strip;
  logic               cfg_valid;
  logic               cfg_write;
  logic [9:0]         cfg_addr;
  logic [63:0]        cfg_wdata;
  logic               cfg_rvalid;
  logic [63:0]        cfg_rdata;
  logic               corr_valid;
  logic [5:0]         corr_seg;
  logic [DELTA_W-1:0] corr_du;
  logic [DELTA_W-1:0] corr_dv;

  ars_lane dut (.*);

  // ==========================================================================
  // Edges, source image and checks
  // ==========================================================================

  localparam int COLS    = 32;
  localparam int ROWS    = 2;
  localparam int U_START = 8;
  localparam int V_START = 4;

  int edge_count;
  int errors;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  // The bench drives just after an edge, so the lane captures at the next.
  task automatic wait_edge(input int t);
    while (edge_count < t) begin
      @(posedge clk);
      #1;
    end
  endtask

  function automatic logic [7:0] source(input int row, input int col);
    return 8'(row * 7 + col * 3 + 11);
  endfunction

  // output pixels against the pass-through source pixel, in quarter levels
  int go_edges [$];
  int pixels_seen;
  int rows_seen;

  always @(posedge clk) begin
    int now;
    now = edge_count + 1;
    if (rst_n && dst_valid) begin
      int n;
      int j;
      j = (pixels_seen / COLS) % ROWS;
      n = pixels_seen % COLS;
      if (rows_seen >= go_edges.size() || now != go_edges[rows_seen] + 33 + n) begin
        fail($sformatf("pixel %0d of row %0d leaves at an unexpected edge", n, rows_seen));
      end
      if (dst_row_start != (n == 0) || dst_strip_start != (n == 0 && j == 0)) begin
        fail($sformatf("markers wrong at pixel %0d of row %0d", n, rows_seen));
      end
      if (dst_data != {source(V_START + j, U_START + n), 2'b00}) begin
        fail($sformatf("row %0d pixel %0d is %0d, expected %0d", rows_seen, n, dst_data,
                       4 * int'(source(V_START + j, U_START + n))));
      end
      pixels_seen++;
      if (n == COLS - 1) begin
        rows_seen++;
      end
    end
  end

  // ==========================================================================
  // Port tasks
  // ==========================================================================

  task automatic cfg_access(input logic write, input logic [9:0] addr, input logic [63:0] data,
                            output logic [63:0] rdata);
    int capture;
    wait_edge(edge_count);
    capture   = edge_count + 1;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    wait_edge(capture);
    cfg_valid = 1'b0;
    cfg_addr  = 'x;
    cfg_wdata = 'x;
    rdata     = 'x;
    while (edge_count < capture + 8) begin
      @(posedge clk);
      if (cfg_rvalid) begin
        if (write || edge_count + 1 != capture + 5) begin
          fail($sformatf("cfg_rvalid at C+%0d", edge_count + 1 - capture));
        end
        rdata = cfg_rdata;
      end
      #1;
    end
  endtask

  task automatic cfg_write_word(input logic [9:0] addr, input logic [63:0] data);
    logic [63:0] unused;
    cfg_access(1'b1, addr, data, unused);
  endtask

  task automatic cfg_check(input logic [9:0] addr, input logic [63:0] want);
    logic [63:0] got;
    cfg_access(1'b0, addr, '0, got);
    if (got !== want) begin
      fail($sformatf("read of %h gives %h, expected %h", addr, got, want));
    end
  endtask

  task automatic send_row(input int row);
    for (int b = 0; b < 512; b++) begin
      @(negedge clk);
      src_valid       = 1'b1;
      src_data        = {source(row, 2 * b + 1), source(row, 2 * b)};
      src_row_start   = b == 0;
      src_strip_start = b == 0 && row == 0;
      @(posedge clk);
      while (!src_ready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    src_valid = 1'b0;
  endtask

  // row_go, with a zero delta for every segment at this lane's slots
  task automatic issue_row(input int go, input logic strip);
    go_edges.push_back(go);
    wait_edge(go - 1);
    row_go       = 1'b1;
    row_go_strip = strip;
    wait_edge(go);
    row_go       = 1'b0;
    row_go_strip = 1'b0;
    fork
      for (int k = 0; k < COLS / 16; k++) begin
        wait_edge(go + 16 * k);
        corr_valid = 1'b1;
        corr_seg   = 6'(k);
        corr_du    = '0;
        corr_dv    = '0;
        wait_edge(go + 16 * k + 1);
        corr_valid = 1'b0;
      end
    join_none
  endtask

  task automatic expect_ready(input logic want, input string when);
    if (row_ready !== want) begin
      fail($sformatf("row_ready %b %s", row_ready, when));
    end
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  initial begin
    int go;

    errors          = 0;
    edge_count      = 0;
    pixels_seen     = 0;
    rows_seen       = 0;
    rst_n           = 1'b0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    src_valid       = 1'b0;
    src_data        = '0;
    src_row_start   = 1'b0;
    src_strip_start = 1'b0;
    row_go          = 1'b0;
    row_go_strip    = 1'b0;
    cfg_valid       = 1'b0;
    cfg_write       = 1'b0;
    cfg_addr        = '0;
    cfg_wdata       = '0;
    corr_valid      = 1'b0;
    corr_seg        = '0;
    corr_du         = '0;
    corr_dv         = '0;

    // the reset reaches the logic through two flops
    wait_edge(40);
    rst_n = 1'b1;
    wait_edge(44);
    if (scan_out !== '0 || dst_valid !== 1'b0 || row_ready !== 1'b0 || src_ready !== 1'b1) begin
      fail("ports not at their reset values");
    end

    // impulse tables: unity on the centre tap of phase 0
    cfg_write_word(10'h100, 64'(256) << (COEF_W * LEFT));
    cfg_write_word(10'h180, 64'(256) << (COEF_W * LEFT));
    cfg_check(10'h100, 64'(256) << (COEF_W * LEFT));

    // u steps one column a pixel from column 8, v one row a row from row 4
    cfg_write_word(10'h000, 64'(U_START) << POS_FRAC);
    cfg_write_word(10'h001, '0);
    cfg_write_word(10'h004, 64'(1) << POS_FRAC);
    cfg_write_word(10'h005, '0);
    cfg_write_word(10'h00A, 64'(V_START) << POS_FRAC);
    cfg_write_word(10'h00B, '0);
    cfg_write_word(10'h00C, 64'(1) << POS_FRAC);
    cfg_write_word(10'h00D, '0);
    cfg_write_word(10'h014, 64'h0000_053D);
    cfg_write_word(10'h016, 64'((ROWS << 16) | COLS));
    cfg_check(10'h00A, 64'(V_START) << POS_FRAC);
    cfg_check(10'h014, 64'h0000_053D);
    cfg_check(10'h015, 64'h0);

    // rows 0 to 9 cover the first set (1 to 9), row 10 completes the second
    for (int row = 0; row < 10; row++) begin
      send_row(row);
    end
    wait_edge(edge_count + 8);
    expect_ready(1'b1, "with the first set written");

    go = (edge_count + 16) & ~15;
    issue_row(go, 1'b1);
    wait_edge(go + 7);
    expect_ready(1'b0, "in the cycle ending at E + 8, row 10 missing");
    send_row(10);
    send_row(11);
    wait_edge(edge_count + 8);
    expect_ready(1'b1, "with row 10 written");

    // last row of the strip, then the next strip's set has no rows yet
    go = (edge_count + 16) & ~15;
    issue_row(go, 1'b0);
    wait_edge(go + 7);
    expect_ready(1'b0, "in the cycle ending at E + 8 after the strip's last row_go");
    wait_edge(go + 80);

    if (rows_seen != ROWS || pixels_seen != ROWS * COLS) begin
      fail($sformatf("%0d rows and %0d pixels out", rows_seen, pixels_seen));
    end
    cfg_check(10'h015, 64'h0);

    $display("tb_lane: %0d rows, %0d pixels", rows_seen, pixels_seen);
    if (errors == 0) begin
      $display("PASS tb_lane");
    end else begin
      $display("FAIL tb_lane: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
