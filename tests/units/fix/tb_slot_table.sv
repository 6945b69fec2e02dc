// ============================================================================
// tb_slot_table.sv : bank map slot table at the top of a strip
// ============================================================================

module tb_slot_table;
  import ars_pkg::*;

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

  int errors       = 0;
  int sets_checked = 0;
  int bank_of_row [int];

  task automatic reset_map();
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    bank_of_row.delete();
  endtask

  // One row: allocated at one edge, complete at the next, as the writer
  // does it after the row's last word.
  task automatic load_row(input int row, input logic tag, input logic first);
    @(negedge clk);
    if (!has_free) begin
      errors++;
      $display("FAIL no free bank for row %0d", row);
      return;
    end
    alloc       = 1'b1;
    alloc_strip = first;
    alloc_tag   = tag;
    alloc_row   = ROW_W'(row);
    bank_of_row[row] = int'(free_bank);
    @(negedge clk);
    alloc       = 1'b0;
    alloc_strip = 1'b0;
    fill_done   = 1'b1;
    fill_bank   = 4'(bank_of_row[row]);
    @(negedge clk);
    fill_done   = 1'b0;
  endtask

  // The set's rows go to banks in a shuffled order, and rows just outside
  // the set take the remaining banks, so that no slot can match by chance.
  task automatic load_set(input int lo, input int hi, input logic tag);
    int rows [$];
    int below;
    int above;
    for (int row = lo; row <= hi; row++) begin
      rows.push_back(row);
    end
    below = lo - 1;
    above = hi + 1;
    while (rows.size() < BANKS) begin
      if (above <= 2047 && (rows.size() % 2 == 0 || below < 0)) begin
        rows.push_back(above);
        above++;
      end else begin
        rows.push_back(below);
        below--;
      end
    end
    rows.shuffle();
    foreach (rows[i]) begin
      load_row(rows[i], tag, i == 0);
    end
  endtask

  // ==========================================================================
  // Slot check
  // ==========================================================================

  task automatic check_set(input int lo, input int hi);
    int wrong;
    string detail;
    reset_map();
    load_set(lo, hi, 1'b1);
    @(negedge clk);
    run_lo  = 12'(lo);
    run_tag = 1'b1;
    repeat (6) @(posedge clk);
    #1;

    wrong  = 0;
    detail = "";
    for (int s = 0; s <= hi - lo; s++) begin
      if (int'(slot_bank[s]) != bank_of_row[lo + s]) begin
        wrong++;
        detail = {detail, $sformatf(" slot %0d bank %0d (row %0d is in bank %0d);", s, slot_bank[s], lo + s,
                                    bank_of_row[lo + s])};
      end
    end
    sets_checked++;
    if (wrong == 0) begin
      $display("set %0d..%0d: pass, %0d slots", lo, hi, hi - lo + 1);
    end else begin
      errors++;
      $display("FAIL set %0d..%0d: %0d of %0d slots wrong:%s", lo, hi, wrong, hi - lo + 1, detail);
    end
  endtask

  // ==========================================================================
  // Sets
  // ==========================================================================

  initial begin
    alloc         = 1'b0;
    alloc_strip   = 1'b0;
    alloc_tag     = 1'b0;
    alloc_row     = '0;
    fill_bank     = '0;
    fill_done     = 1'b0;
    fill_abort    = 1'b0;
    next_lo       = '0;
    next_hi       = '0;
    next_tag      = 1'b0;
    run_lo        = '0;
    run_tag       = 1'b0;
    row_release   = 1'b0;
    strip_release = 1'b0;
    release_lo    = '0;
    release_tag   = 1'b0;

    // lower rows, which every release reads correctly
    check_set(0, 5);
    check_set(1019, 1027);
    check_set(2031, 2039);
    check_set(2033, 2041);

    // sets from row 2039 up to the last source row
    check_set(2039, 2044);
    check_set(2039, 2047);
    check_set(2040, 2045);
    check_set(2040, 2047);
    check_set(2041, 2046);
    check_set(2041, 2047);
    check_set(2042, 2047);

    $display("tb_slot_table: %0d sets checked, %0d failed", sets_checked, errors);
    if (errors == 0) begin
      $display("PASS tb_slot_table");
    end else begin
      $display("FAIL tb_slot_table");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL tb_slot_table: watchdog");
    $finish;
  end

endmodule
