// ============================================================================
// tb_corr_seq.sv : correction sequencer test
// ============================================================================

module tb;

  timeunit 1ps;
  timeprecision 100fs;

  import ars_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #344.5 clk = !clk;

  // ==========================================================================
  // Design: the scheduler drives the sequencer as in the top
  // ==========================================================================

  logic                          enable = 1'b0;
  logic                          commit_pending = 1'b0;
  logic [COLS_W-1:4]             geom_segments = '0;
  logic [ROWS_W-1:0]             geom_rows = '0;
  logic [LANES-1:0]              lane_row_go;
  logic [LANES-1:0]              lane_row_go_strip;
  logic                          slot_start;
  logic                          slot_edge;
  logic                          strip_switch;
  logic [COLS_W-1:4]             segments;
  logic                          busy;
  logic                          table_start = 1'b0;
  logic                          table_live = 1'b0;
  logic                          table_write = 1'b0;
  logic [7:0]                    table_entry = '0;
  logic [63:0]                   table_wdata = '0;
  logic                          table_done;
  logic [63:0]                   table_rdata;
  logic [LANES-1:0]              corr_valid;
  logic [LANES-1:0][5:0]         corr_seg;
  logic [LANES-1:0][DELTA_W-1:0] corr_du;
  logic [LANES-1:0][DELTA_W-1:0] corr_dv;

  ars_row_sched u_sched (
    .clk              (clk),
    .rst              (rst),
    .enable           (enable),
    .commit_pending   (commit_pending),
    .geom_segments    (geom_segments),
    .geom_rows        (geom_rows),
    .lane_row_ready   ('1),
    .lane_row_go      (lane_row_go),
    .lane_row_go_strip(lane_row_go_strip),
    .slot_start       (slot_start),
    .slot_edge        (slot_edge),
    .strip_switch     (strip_switch),
    .segments         (segments),
    .busy             (busy)
  );

  ars_corr_seq u_dut (
    .clk         (clk),
    .rst         (rst),
    .rst_n_pin   (!rst),
    .slot_start  (slot_start),
    .slot_edge   (slot_edge),
    .strip_switch(strip_switch),
    .segments    (segments),
    .table_start (table_start),
    .table_live  (table_live),
    .table_write (table_write),
    .table_entry (table_entry),
    .table_wdata (table_wdata),
    .table_done  (table_done),
    .table_rdata (table_rdata),
    .corr_valid  (corr_valid),
    .corr_seg    (corr_seg),
    .corr_du     (corr_du),
    .corr_dv     (corr_dv)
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
  // Table contents as the macros should hold them
  // ==========================================================================

  bit [63:0] contents [2][256];
  bit        live = 1'b0;
  int        cycle = 0;

  always @(posedge clk) begin
    if (!rst) begin
      cycle++;
    end
  end

  // register model: COMMIT_PENDING clears and the live table swaps at the switch
  always @(posedge clk) begin
    if (strip_switch) begin
      commit_pending <= 1'b0;
      live = !live;
    end
  end

  // ==========================================================================
  // Correction bus: lane l takes entry 64 l + k at edge g + 16 k + 4 l + 4
  // ==========================================================================

  typedef struct {
    int        edge_at;
    int        lane;
    int        seg;
    bit [63:0] data;
  } delivery_t;

  delivery_t expected[$];
  int        delivered = 0;
  int        rows_seen = 0;

  always @(negedge clk) begin
    if (!rst && u_sched.row_go) begin
      rows_seen++;
      for (int k = 0; k < int'(segments); k++) begin
        for (int l = 0; l < LANES; l++) begin
          delivery_t d;
          d = '{edge_at: cycle + 16 * k + 4 * l + 4, lane: l, seg: k, data: contents[live][64 * l + k]};
          expected.push_back(d);
        end
      end
    end
  end

  // values seen in a cycle are captured by the lane at the next edge
  always @(negedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        if (corr_valid[l]) begin
          int found;
          found = -1;
          foreach (expected[i]) begin
            if (expected[i].lane == l && expected[i].edge_at == cycle + 1) begin
              found = i;
            end
          end
          delivered++;
          if (found < 0) begin
            check(1'b0, $sformatf("unexpected delivery to lane %0d captured at edge %0d", l, cycle + 1));
          end else begin
            check(corr_seg[l] == 6'(expected[found].seg)
                  && {corr_dv[l], corr_du[l]} == expected[found].data,
                  $sformatf("lane %0d segment %0d data at edge %0d", l, expected[found].seg, cycle + 1));
            expected.delete(found);
          end
        end
      end
      foreach (expected[i]) begin
        if (expected[i].edge_at <= cycle) begin
          check(1'b0, $sformatf("missed delivery to lane %0d segment %0d at edge %0d",
                                expected[i].lane, expected[i].seg, expected[i].edge_at));
          expected.delete(i);
          break;
        end
      end
    end
  end

  // ==========================================================================
  // Register-side accesses
  // ==========================================================================

  int live_reads = 0;
  int max_wait   = 0;

  task automatic access(input bit use_live, input bit write, input bit [7:0] entry,
                        input bit [63:0] wdata, output bit [63:0] rdata);
    int waited;
    @(posedge clk);
    #1;
    table_start = 1'b1;
    table_live  = use_live;
    table_write = write;
    table_entry = entry;
    table_wdata = wdata;
    @(posedge clk);
    #1;
    table_start = 1'b0;
    waited = 1;
    while (!table_done) begin
      @(posedge clk);
      #1;
      waited++;
    end
    rdata = table_rdata;
    if (waited > max_wait) begin
      max_wait = waited;
    end
  endtask

  task automatic write_next(input bit [7:0] entry, input bit [63:0] value);
    bit [63:0] unused;
    check(!commit_pending, "inactive table written only without a pending commit");
    access(1'b0, 1'b1, entry, value, unused);
    contents[!live][entry] = value;
  endtask

  task automatic read_table(input bit use_live, input bit [7:0] entry, input string what);
    bit [63:0] value;
    bit        macro;
    access(use_live, 1'b0, entry, 0, value);
    macro = use_live ? live : !live;
    check(value == contents[macro][entry], $sformatf("%s entry %0d reads %h", what, entry, value));
  endtask

  task automatic fill_next(input bit [31:0] salt);
    for (int e = 0; e < 256; e++) begin
      write_next(8'(e), {salt ^ 32'(e * 7919), 32'($urandom)});
    end
  endtask

  task automatic commit(input int cols, input int rows);
    @(posedge clk);
    #1;
    geom_segments  = (COLS_W-4)'(cols / 16);
    geom_rows      = ROWS_W'(rows);
    commit_pending = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;
    enable = 1'b1;

    // next table filled and read back while idle
    fill_next(32'hA5A5_0000);
    for (int e = 0; e < 256; e += 17) begin
      read_table(1'b0, 8'(e), "idle next");
    end

    // strip 1: its table becomes live; the other is filled during the strip
    commit(64, 6);
    wait (rows_seen == 1);
    fill_next(32'h3C3C_0000);
    wait (rows_seen == 6);

    // strip 2, the widest rows: live reads at every offset from the grid
    commit(896, 2);
    wait (rows_seen == 7);
    repeat (20) @(posedge clk);
    for (int i = 0; i < 64; i++) begin
      read_table(1'b1, 8'($urandom), "live during a row");
      live_reads++;
      repeat (i % 5) @(posedge clk);
    end
    fill_next(32'h0F0F_0000);
    wait (rows_seen == 8);

    // strip 3, the shortest rows, with reads of both tables between slots
    commit(16, 40);
    wait (rows_seen == 9);
    for (int i = 0; i < 48; i++) begin
      read_table(1'b1, 8'($urandom), "live, short rows");
      read_table(1'b0, 8'($urandom), "next, short rows");
      live_reads++;
      repeat (i % 3) @(posedge clk);
    end
    wait (rows_seen == 48);
    repeat (1200) @(posedge clk);

    check(expected.size() == 0, $sformatf("%0d deliveries outstanding", expected.size()));
    check(max_wait <= 8, $sformatf("register access waits at most 8 cycles (%0d)", max_wait));
    $display("%0d rows, %0d deliveries, %0d live reads, longest access %0d cycles",
             rows_seen, delivered, live_reads, max_wait);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("tb_corr_seq failed");
    end
    $finish;
  end

endmodule
