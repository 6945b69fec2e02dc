// ============================================================================
// tb_oversize_ready.sv : bank map readiness for oversize and legal sets
// ============================================================================

module tb_oversize_ready;
  import ars_pkg::*;

  localparam int SETTLE = 6;
  localparam int HOLD   = 40;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = !clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                     alloc;
  logic                     alloc_strip;
  logic                     alloc_tag;
  logic [ROW_W-1:0]         alloc_row;
  logic [3:0]               fill_bank;
  logic                     fill_done;
  logic                     fill_abort;
  logic [3:0]               free_bank;
  logic                     has_free;
  logic [1:0]               busy_tag;
  logic [BANKS-1:0]         filling;
  logic signed [11:0]       next_lo;
  logic signed [11:0]       next_hi;
  logic                     next_tag;
  logic                     row_ready;
  logic signed [11:0]       run_lo;
  logic                     run_tag;
  logic [MAX_SPAN-1:0][3:0] slot_bank;
  logic                     row_release;
  logic                     strip_release;
  logic signed [11:0]       release_lo;
  logic                     release_tag;

  ars_bank_map u_bank_map (
    .clk          (clk),
    .rst          (rst),
    .alloc        (alloc),
    .alloc_strip  (alloc_strip),
    .alloc_tag    (alloc_tag),
    .alloc_row    (alloc_row),
    .fill_bank    (fill_bank),
    .fill_done    (fill_done),
    .fill_abort   (fill_abort),
    .free_bank    (free_bank),
    .has_free     (has_free),
    .busy_tag     (busy_tag),
    .filling      (filling),
    .next_lo      (next_lo),
    .next_hi      (next_hi),
    .next_tag     (next_tag),
    .row_ready    (row_ready),
    .run_lo       (run_lo),
    .run_tag      (run_tag),
    .slot_bank    (slot_bank),
    .row_release  (row_release),
    .strip_release(strip_release),
    .release_lo   (release_lo),
    .release_tag  (release_tag)
  );

  // ==========================================================================
  // Bank loading
  // ==========================================================================

  int errors = 0;
  int cases  = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s", what);
  endtask

  task automatic reset_map();
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  // allocated, and complete one edge later unless held filling
  task automatic load_row(input int row, input logic tag, input logic first, input logic complete = 1'b1);
    int bank;
    @(negedge clk);
    if (!has_free) begin
      fail($sformatf("no free bank for row %0d", row));
      return;
    end
    alloc       = 1'b1;
    alloc_strip = first;
    alloc_tag   = tag;
    alloc_row   = ROW_W'(row);
    bank        = int'(free_bank);
    @(negedge clk);
    alloc       = 1'b0;
    alloc_strip = 1'b0;
    fill_done   = complete;
    fill_bank   = 4'(bank);
    @(negedge clk);
    fill_done   = 1'b0;
  endtask

  task automatic finish_row(input int bank);
    @(negedge clk);
    fill_done = 1'b1;
    fill_bank = 4'(bank);
    @(negedge clk);
    fill_done = 1'b0;
  endtask

  task automatic offer_set(input int lo, input int hi, input logic tag);
    @(negedge clk);
    next_lo  = 12'(lo);
    next_hi  = 12'(hi);
    next_tag = tag;
  endtask

  // row_ready must be 1 within the settling time and stay there
  task automatic expect_ready(input string what);
    int seen;
    seen = 0;
    repeat (SETTLE) @(posedge clk);
    repeat (HOLD) begin
      @(posedge clk);
      #1;
      seen += int'(row_ready);
    end
    cases++;
    if (seen == HOLD) begin
      $display("%s: pass, ready", what);
    end else begin
      fail($sformatf("%s: row_ready 1 in %0d of %0d cycles, expected 1 throughout", what, seen, HOLD));
    end
  endtask

  // row_ready must stay 0
  task automatic expect_waiting(input string what);
    int seen;
    seen = 0;
    repeat (SETTLE) @(posedge clk);
    repeat (HOLD) begin
      @(posedge clk);
      #1;
      seen += int'(row_ready);
    end
    cases++;
    if (seen == 0) begin
      $display("%s: pass, waiting", what);
    end else begin
      fail($sformatf("%s: row_ready 1 in %0d of %0d cycles with a row missing", what, seen, HOLD));
    end
  endtask

  // ==========================================================================
  // Oversize sets
  // ==========================================================================

  // The running set starts at base and the next set, of the same size, at
  // base + 3. The banks hold the twelve rows from base, so the next set
  // lacks at least one row and no bank is free for it.
  task automatic oversize(input int rows, input int base);
    string what;
    what = $sformatf("oversize set of %0d rows, next set %0d..%0d", rows, base + 3, base + 3 + rows - 1);
    reset_map();
    offer_set(base, base + rows - 1, 1'b1);
    for (int row = base; row < base + BANKS; row++) begin
      load_row(row, 1'b1, row == base);
    end
    if (has_free) begin
      fail($sformatf("%s: a bank left free", what));
    end
    offer_set(base + 3, base + 3 + rows - 1, 1'b1);
    expect_ready(what);
  endtask

  // ==========================================================================
  // Legal sets
  // ==========================================================================

  // all rows present under the tag
  task automatic legal_present(input int rows, input int base);
    string what;
    what = $sformatf("legal set %0d..%0d with every row", base + 3, base + 3 + rows - 1);
    reset_map();
    for (int row = base; row < base + 3 + rows; row++) begin
      load_row(row, 1'b0, row == base);
    end
    offer_set(base + 3, base + 3 + rows - 1, 1'b0);
    expect_ready(what);
  endtask

  // One row of the set is missing, then arrives. Other rows fill the banks
  // that the missing row leaves, so the count alone is not enough.
  task automatic legal_missing(input int rows, input int base, input int missing);
    string what;
    int    lo;
    int    hi;
    lo   = base + 3;
    hi   = base + 3 + rows - 1;
    what = $sformatf("legal set %0d..%0d without row %0d", lo, hi, missing);
    reset_map();
    for (int row = base; row <= hi; row++) begin
      if (row != missing) begin
        load_row(row, 1'b0, row == base);
      end
    end
    offer_set(lo, hi, 1'b0);
    expect_waiting(what);
    load_row(missing, 1'b0, 1'b0);
    expect_ready($sformatf("legal set %0d..%0d once row %0d is full", lo, hi, missing));
  endtask

  // the missing row still filling, then complete
  task automatic legal_filling(input int rows, input int base);
    string what;
    int    lo;
    int    hi;
    int    bank;
    lo   = base + 3;
    hi   = base + 3 + rows - 1;
    what = $sformatf("legal set %0d..%0d with row %0d filling", lo, hi, hi);
    reset_map();
    for (int row = base; row < hi; row++) begin
      load_row(row, 1'b0, row == base);
    end
    bank = int'(free_bank);
    load_row(hi, 1'b0, 1'b0, 1'b0);
    offer_set(lo, hi, 1'b0);
    expect_waiting(what);
    finish_row(bank);
    expect_ready($sformatf("legal set %0d..%0d once row %0d is full", lo, hi, hi));
  endtask

  // the missing row present under the other strip's tag only
  task automatic legal_other_tag(input int rows, input int base);
    string what;
    int    lo;
    int    hi;
    lo   = base + 3;
    hi   = base + 3 + rows - 1;
    what = $sformatf("legal set %0d..%0d with row %0d of the other strip", lo, hi, lo);
    reset_map();
    load_row(lo, 1'b1, 1'b1);
    for (int row = lo + 1; row <= hi; row++) begin
      load_row(row, 1'b0, row == lo + 1);
    end
    offer_set(lo, hi, 1'b0);
    expect_waiting(what);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    rst           = 1'b1;
    alloc         = 1'b0;
    alloc_strip   = 1'b0;
    alloc_tag     = 1'b0;
    alloc_row     = '0;
    fill_bank     = '0;
    fill_done     = 1'b0;
    fill_abort    = 1'b0;
    next_lo       = '0;
    next_hi       = -12'sd1;
    next_tag      = 1'b0;
    run_lo        = '0;
    run_tag       = 1'b0;
    row_release   = 1'b0;
    strip_release = 1'b0;
    release_lo    = '0;
    release_tag   = 1'b0;

    // ROW_HI - ROW_LO of 9 to 12, 15, 40 and 62
    oversize(10, 2);
    oversize(11, 2);
    oversize(12, 2);
    oversize(13, 2);
    oversize(16, 2);
    oversize(41, 2);
    oversize(63, 2);
    oversize(10, 1500);
    oversize(13, 2020);

    legal_present(9, 0);
    legal_present(6, 2038);
    legal_missing(9, 0, 7);
    legal_missing(9, 0, 11);
    legal_missing(6, 2, 5);
    legal_missing(9, 2036, 2047);
    legal_filling(9, 0);
    legal_filling(6, 100);
    legal_other_tag(9, 0);

    $display("tb_oversize_ready: %0d cases, %0d failed", cases, errors);
    if (errors == 0) begin
      $display("PASS tb_oversize_ready");
    end else begin
      $display("FAIL tb_oversize_ready");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL tb_oversize_ready: watchdog");
    $finish;
  end

endmodule
