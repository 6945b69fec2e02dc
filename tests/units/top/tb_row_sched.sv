// ============================================================================
// tb_row_sched.sv : row scheduler test
// ============================================================================

module tb;

  timeunit 1ps;
  timeprecision 100fs;

  import ars_pkg::*;

  localparam int LAG      = 8;
  localparam int DRAIN    = 38;
  localparam int MAX_ROWS = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #344.5 clk = !clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              enable = 1'b0;
  logic              commit_pending = 1'b0;
  logic [COLS_W-1:4] geom_segments = '0;
  logic [ROWS_W-1:0] geom_rows = '0;
  logic [LANES-1:0]  lane_row_ready;
  logic [LANES-1:0]  lane_row_go;
  logic [LANES-1:0]  lane_row_go_strip;
  logic              slot_start;
  logic              slot_edge;
  logic              strip_switch;
  logic [COLS_W-1:4] segments;
  logic              busy;

  ars_row_sched u_dut (
    .clk              (clk),
    .rst              (rst),
    .rst_n_pin        (!rst),
    .enable           (enable),
    .commit_pending   (commit_pending),
    .geom_segments    (geom_segments),
    .geom_rows        (geom_rows),
    .lane_row_ready   (lane_row_ready),
    .lane_row_go      (lane_row_go),
    .lane_row_go_strip(lane_row_go_strip),
    .slot_start       (slot_start),
    .slot_edge        (slot_edge),
    .strip_switch     (strip_switch),
    .segments         (segments),
    .busy             (busy)
  );

  int failures = 0;
  int checks   = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  // ==========================================================================
  // Lanes: a captured row_go takes the lane out of readiness for a while,
  // and row_ready shows it only after the longest allowed lag.
  // ==========================================================================

  int slow_max = 0;
  int cycle    = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bit       can_go = 1'b1;
    int       busy_left = 0;
    bit [LAG:0] history = '1;

    always @(posedge clk) begin
      if (lane_row_go[l]) begin
        check(can_go, $sformatf("lane %0d takes row_go only when ready (cycle %0d)", l, cycle));
        busy_left = slow_max == 0 ? 0 : $urandom_range(0, slow_max);
        can_go    = busy_left == 0;
      end else if (busy_left > 0) begin
        busy_left--;
        can_go = busy_left == 0;
      end
      history = {history[LAG-1:0], can_go};
    end

    assign lane_row_ready[l] = history[LAG];
  end

  // ==========================================================================
  // Record of every cycle, sampled between edges
  // ==========================================================================

  int row_edge[$];
  int row_cols[$];
  bit row_strip[$];
  bit busy_seen[int];
  bit enable_seen[int];
  int last_switch = -1;

  always @(negedge clk) begin
    if (!rst) begin
      busy_seen[cycle]   = busy;
      enable_seen[cycle] = enable;
      if (u_dut.row_go) begin
        check(u_dut.phase == '0, $sformatf("row_go on a grid point (cycle %0d)", cycle));
        row_edge.push_back(cycle);
        row_cols.push_back(16 * int'(segments));
        row_strip.push_back(u_dut.row_go_strip);
      end
      if (slot_start) begin
        check(slot_edge, $sformatf("first slot on a slot edge (cycle %0d)", cycle));
      end
      if (strip_switch) begin
        check(slot_start, "strip switch only with a row");
        last_switch = cycle;
      end
      if (lane_row_go != '0) begin
        check(row_edge.size() > 0 && row_edge[$] == cycle - (GO_STAGES - 1),
              $sformatf("lanes see row_go two stages after the scheduler (cycle %0d)", cycle));
        check(lane_row_go_strip == (row_strip[$] ? '1 : '0), "row_go_strip travels with row_go");
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      cycle++;
    end
  end

  // register model: COMMIT_PENDING clears at the strip switch
  always @(posedge clk) begin
    if (strip_switch) begin
      commit_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic commit(input int cols, input int rows);
    wait (!commit_pending);
    @(posedge clk);
    #1;
    geom_segments = (COLS_W-4)'(cols / 16);
    geom_rows     = ROWS_W'(rows);
    commit_pending = 1'b1;
  endtask

  task automatic wait_rows(input int count);
    while (row_edge.size() < count) begin
      @(posedge clk);
    end
  endtask

  task automatic check_strip(input int first, input int rows, input int cols,
                             input int previous_cols, input bit tight, input string what);
    check(row_strip[first], {what, ": first row starts the strip"});
    for (int i = 1; i < rows; i++) begin
      check(!row_strip[first + i], $sformatf("%s: row %0d continues the strip", what, i));
      check(row_cols[first + i] == cols, $sformatf("%s: row %0d width", what, i));
      if (tight) begin
        check(row_edge[first + i] - row_edge[first + i - 1] == cols,
              $sformatf("%s: row %0d back to back (%0d)", what, i,
                        row_edge[first + i] - row_edge[first + i - 1]));
      end else begin
        check(row_edge[first + i] - row_edge[first + i - 1] >= cols,
              $sformatf("%s: row %0d spacing", what, i));
      end
    end
    if (first > 0) begin
      if (tight) begin
        check(row_edge[first] - row_edge[first - 1] == previous_cols + STRIP_GAP,
              $sformatf("%s: strip gap %0d", what, row_edge[first] - row_edge[first - 1]));
      end else begin
        check(row_edge[first] - row_edge[first - 1] >= previous_cols + STRIP_GAP,
              $sformatf("%s: strip gap %0d", what, row_edge[first] - row_edge[first - 1]));
      end
    end
  endtask

  initial begin
    int commit_cycle;
    int last_end;

    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (20) @(posedge clk);
    check(!busy && row_edge.size() == 0, "idle after reset");

    // nothing starts without a commit
    #1;
    enable = 1'b1;
    repeat (100) @(posedge clk);
    check(row_edge.size() == 0, "no row without a commit");

    // back-to-back strips with the commit ahead of time
    commit(16, 6);
    commit(64, 4);
    commit(896, 2);
    wait_rows(12);
    check_strip(0, 6, 16, 0, 1'b1, "strip 16x6");
    check_strip(6, 4, 64, 16, 1'b1, "strip 64x4");
    check_strip(10, 2, 896, 64, 1'b1, "strip 896x2");

    // the next strip waits for its commit
    repeat (2000) @(posedge clk);
    check(row_edge.size() == 12, "strip waits for the commit");
    commit_cycle = cycle;
    commit(32, 8);
    wait_rows(13);
    check(row_edge[12] - commit_cycle <= GRID + 3, $sformatf("strip starts at the grid point after the commit (%0d)",
                                                             row_edge[12] - commit_cycle));

    // slow lanes, and ENABLE cleared within the strip
    slow_max = 70;
    wait_rows(16);
    #1;
    enable = 1'b0;
    repeat (300) @(posedge clk);
    check(row_edge.size() <= 17, "no row starts while disabled");
    #1;
    enable = 1'b1;
    wait_rows(20);
    check_strip(12, 8, 32, 896, 1'b0, "strip 32x8 with slow lanes");

    // slow lanes on the shortest rows, where row_ready is read at the next grid point
    slow_max = 20;
    commit(16, 10);
    wait_rows(30);
    check_strip(20, 10, 16, 32, 1'b0, "strip 16x10 with slow lanes");

    // one-row strips
    slow_max = 0;
    commit(16, 1);
    wait_rows(31);
    commit(48, 1);
    wait_rows(32);
    commit(16, 2);
    wait_rows(34);
    check_strip(30, 1, 16, 16, 1'b0, "strip 16x1");
    check_strip(31, 1, 48, 16, 1'b1, "strip 48x1");
    check_strip(32, 2, 16, 48, 1'b1, "strip 16x2");

    // drain
    #1;
    enable = 1'b0;
    last_end = row_edge[$] + row_cols[$] + DRAIN;
    repeat (1200) @(posedge clk);
    check(!busy, "BUSY falls after the drain");

    // BUSY in every cycle: ENABLE, or a row decided and not yet out of the east edge
    foreach (busy_seen[t]) begin
      bit expected;
      expected = enable_seen[t];
      foreach (row_edge[i]) begin
        if (t >= row_edge[i] - 2 && t < row_edge[i] + row_cols[i] + DRAIN) begin
          expected = 1'b1;
        end
      end
      if (busy_seen[t] != expected) begin
        check(1'b0, $sformatf("BUSY is %0d in cycle %0d", busy_seen[t], t));
      end
    end
    check(!busy_seen[last_end] && busy_seen[last_end - 1], "BUSY ends as the last pixel leaves");

    $display("%0d rows issued at %p", row_edge.size(), row_edge);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("tb_row_sched failed");
    end
    $finish;
  end

endmodule
