// ============================================================================
// tb_window.sv : fetch, window and row select against the source rows
// ============================================================================

module tb_window;
  import ars_pkg::*;

  localparam int INT_W   = POS_W - POS_FRAC;
  localparam int CYCLES  = 60000;
  localparam int ROWS    = 1200;
  localparam int WRITER  = 7;
  localparam int TO_TAPS = 7;

  // stimulus, one entry per cycle
  logic                       stim_valid [CYCLES];
  logic                       stim_first [CYCLES];
  int                         stim_xu    [CYCLES];
  int                         stim_yv    [CYCLES];
  int                         stim_row   [CYCLES];
  logic                       stim_check [CYCLES];
  logic                       stim_swath [CYCLES];
  logic                       stim_rows  [CYCLES];
  int                         row_set_lo [ROWS];
  int                         row_set_hi [ROWS];
  logic [MAX_SPAN-1:0][3:0]   row_banks  [ROWS];
  logic                       row_broken [ROWS];
  logic                       row_flagged [ROWS];
  int                         used;
  int                         rows_made;

  // source rows, one per bank
  logic [31:0]                mem [BANKS][256];

  // device under test and the position-stage registers around it
  logic                                  clk = 1'b0;
  logic                                  rst = 1'b1;
  logic                                  pix_valid = 1'b0;
  logic                                  row_start = 1'b0;
  logic [INT_W-1:0]                      xu_in;
  logic [INT_W-1:0]                      yv_in;
  logic signed [ROWS_W-1:0]              set_lo;
  logic signed [ROWS_W-1:0]              set_hi;
  logic [MAX_SPAN-1:0][3:0]              slot_bank;
  logic                                  valid_16;
  logic                                  first_16;
  logic [INT_W-1:0]                      column_16;
  logic [INT_W-1:0]                      row_16;
  logic                                  rd_en;
  logic [WORD_AW-1:0]                    rd_addr;
  logic [BANKS-1:0][31:0]                rd_data;
  logic                                  win_load;
  logic [4:0]                            win_start;
  logic [BANKS-1:0][TAPS-1:0][PIX_W-1:0] bank_pixels;
  logic [TAPS-1:0][TAPS-1:0][PIX_W-1:0]  tap_pixels;
  logic                                  swath_err;
  logic                                  row_err;
  logic                                  window_err;

  int passed = 0;
  int failed = 0;
  int checked_pixels = 0;

  always #1 clk = !clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_16 <= 1'b0;
      first_16 <= 1'b0;
    end else begin
      valid_16 <= pix_valid;
      first_16 <= row_start;
    end
    column_16 <= xu_in;
    row_16    <= yv_in;
  end

  // line buffer; the writer's bank returns unknown data
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      rd_data[b] <= (rd_en && b != WRITER) ? mem[b][rd_addr] : 'x;
    end
  end

  ars_fetch u_fetch (
    .clk       (clk),
    .rst       (rst),
    .valid     (valid_16),
    .first     (first_16),
    .more      (pix_valid && !row_start),
    .column    (column_16),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .win_load  (win_load),
    .win_start (win_start),
    .swath_err (swath_err),
    .window_err(window_err)
  );

  ars_window u_window (
    .clk        (clk),
    .scan_en    (1'b0),
    .load       (win_load),
    .rd_data    (rd_data),
    .start      (win_start),
    .bank_pixels(bank_pixels)
  );

  ars_row_select u_row_select (
    .clk        (clk),
    .rst        (rst),
    .row_start  (row_start),
    .set_lo     (set_lo),
    .set_hi     (set_hi),
    .slot_bank  (slot_bank),
    .valid      (valid_16),
    .row        (row_16),
    .bank_pixels(bank_pixels),
    .tap_pixels (tap_pixels),
    .row_err    (row_err)
  );

  // words of a column
  function automatic int word_of(input int column);
    return column >= 0 ? column / 4 : -((3 - column) / 4);
  endfunction

  function automatic logic [PIX_W-1:0] source(input int bank, input int column);
    return mem[bank][column / 4][8 * (column % 4) +: 8];
  endfunction

  // One output row: its kind picks the u steps and how far v strays.
  task automatic make_row(input int kind);
    int cols;
    int gap;
    int xu;
    int base;
    int row_lo;
    int row_hi;
    int lo_first;
    int hi_prev;
    int lo;
    int hi;
    logic broken;
    int order [BANKS-1];
    int r;

    r    = rows_made;
    cols = 16 * $urandom_range(1, 4);
    gap  = $urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0;
    for (int g = 0; g < gap && used < CYCLES; g++) begin
      stim_valid[used] = 1'b0;
      stim_first[used] = 1'b0;
      stim_check[used] = 1'b0;
      stim_row[used]   = -1;
      used++;
    end

    // row set
    row_lo = -LEFT - $urandom_range(0, 1);
    row_hi = row_lo + $urandom_range(TAPS - 1, TAPS + 2);
    if (row_hi < RIGHT) begin
      row_hi = RIGHT;
    end
    base = $urandom_range(0, 4) == 0 ? $urandom_range(0, 3) : $urandom_range(0, 2030);
    row_set_lo[r] = base + row_lo < 0 ? 0 : base + row_lo;
    row_set_hi[r] = base + row_hi;
    for (int b = 0, n = 0; b < BANKS; b++) begin
      if (b != WRITER) begin
        order[n] = b;
        n++;
      end
    end
    order.shuffle();
    for (int s = 0; s < MAX_SPAN; s++) begin
      row_banks[r][s] = 4'(order[s]);
    end

    // columns
    case (kind)
      1: xu = $urandom_range(0, 1) ? $urandom_range(0, LEFT + 4) : $urandom_range(1023 - 2 * cols, 1023);
      default: xu = $urandom_range(LEFT, 1023 - RIGHT - 4 * cols);
    endcase

    broken   = 1'b0;
    lo_first = 0;
    hi_prev  = 0;
    for (int n = 0; n < cols && used < CYCLES; n++) begin
      int yv;
      if (n > 0) begin
        case (kind)
          2: xu += $urandom_range(0, 15) == 0 ? $urandom_range(5, 40) : $urandom_range(0, 2);
          3: xu += $urandom_range(0, 3) == 0 ? -$urandom_range(1, 3) : $urandom_range(0, 2);
          4: xu += $urandom_range(0, 1) ? 4 : $urandom_range(3, 4);
          5: xu += n == 1 ? -$urandom_range(1, 3) : $urandom_range(0, 2);
          default: xu += $urandom_range(0, 2);
        endcase
      end
      yv = base + ($urandom_range(0, 11) == 0 ? $urandom_range(0, 5) - 3 : $urandom_range(0, row_hi - RIGHT - row_lo - LEFT) + row_lo + LEFT);
      lo = word_of(xu - LEFT);
      hi = word_of(xu + RIGHT);
      if (n == 0) begin
        lo_first = lo;
      end else if ((hi != hi_prev && hi != hi_prev + 1) || lo < lo_first || hi - lo_first >= cols) begin
        broken = 1'b1;
      end
      hi_prev = hi;

      stim_valid[used] = 1'b1;
      stim_first[used] = n == 0;
      stim_xu[used]    = xu;
      stim_yv[used]    = yv;
      stim_row[used]   = r;
      stim_swath[used] = xu - LEFT < 0 || xu + RIGHT > 1023;
      stim_rows[used]  = yv - LEFT < row_set_lo[r] || yv + RIGHT > row_set_hi[r];
      stim_check[used] = !broken && !stim_swath[used] && !stim_rows[used];
      used++;
    end
    row_broken[r]  = broken;
    row_flagged[r] = 1'b0;
    rows_made++;
  endtask

  // expected tap pixels of a stimulus cycle
  function automatic logic [TAPS-1:0][TAPS-1:0][PIX_W-1:0] expected(input int k);
    logic [TAPS-1:0][TAPS-1:0][PIX_W-1:0] taps;
    int r;
    r = stim_row[k];
    for (int t = 0; t < TAPS; t++) begin
      for (int c = 0; c < TAPS; c++) begin
        taps[t][c] = source(int'(row_banks[r][stim_yv[k] - LEFT + t - row_set_lo[r]]), stim_xu[k] - LEFT + c);
      end
    end
    return taps;
  endfunction

  task automatic check(input logic ok, input string what, input int k);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s, cycle %0d row %0d xu %0d yv %0d", what, k, stim_row[k], stim_xu[k], stim_yv[k]);
      end
    end
  endtask

  initial begin
    int kinds [6];
    int broken_rows;
    int flagged_rows;

    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < 256; w++) begin
        mem[b][w] = $urandom;
      end
    end

    used      = 0;
    rows_made = 0;
    kinds     = '{0, 0, 0, 0, 0, 0};
    while (used < CYCLES - 80 && rows_made < ROWS) begin
      int kind;
      kind = $urandom_range(0, 11);
      kind = kind > 5 ? 0 : kind;
      kinds[kind]++;
      make_row(kind);
    end
    while (used < CYCLES) begin
      stim_valid[used] = 1'b0;
      stim_first[used] = 1'b0;
      stim_check[used] = 1'b0;
      stim_row[used]   = -1;
      used++;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);

      // pulses of the pixel two cycles back, tap rows of eight back
      if (k >= 2 && stim_valid[k-2]) begin
        check(swath_err === stim_swath[k-2], "swath_err", k - 2);
        check(row_err === stim_rows[k-2], "row_err", k - 2);
        if (window_err) begin
          row_flagged[stim_row[k-2]] = 1'b1;
        end
      end else if (k >= 2) begin
        check(!swath_err && !row_err && !window_err, "pulse in a gap", k - 2);
      end
      if (k >= TO_TAPS + 1 && stim_check[k-TO_TAPS-1]) begin
        check(tap_pixels === expected(k - TO_TAPS - 1), "tap pixels", k - TO_TAPS - 1);
        checked_pixels++;
      end

      pix_valid = stim_valid[k];
      row_start = stim_first[k];
      xu_in     = stim_valid[k] ? INT_W'(stim_xu[k]) : 'x;
      yv_in     = stim_valid[k] ? INT_W'(stim_yv[k]) : 'x;
      if (stim_first[k]) begin
        set_lo    = ROWS_W'(row_set_lo[stim_row[k]]);
        set_hi    = ROWS_W'(row_set_hi[stim_row[k]]);
        slot_bank = row_banks[stim_row[k]];
      end else begin
        set_lo    = 'x;
        set_hi    = 'x;
        slot_bank = 'x;
      end
    end

    // every row with a window break, and no other, raised window_err
    broken_rows  = 0;
    flagged_rows = 0;
    for (int r = 0; r < rows_made; r++) begin
      broken_rows  += row_broken[r] ? 1 : 0;
      flagged_rows += row_flagged[r] ? 1 : 0;
      if (row_broken[r] !== row_flagged[r]) begin
        failed++;
        if (failed < 20) begin
          $display("FAIL window_err of row %0d: %0b expected %0b", r, row_flagged[r], row_broken[r]);
        end
      end else begin
        passed++;
      end
    end

    $display("rows %0d (steady %0d, swath edge %0d, jumps %0d, backward %0d, fast %0d, back at start %0d)",
             rows_made, kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5]);
    $display("rows broken %0d, flagged %0d", broken_rows, flagged_rows);
    $display("pixels checked against the source: %0d", checked_pixels);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && checked_pixels > 10000 && broken_rows > 50) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
