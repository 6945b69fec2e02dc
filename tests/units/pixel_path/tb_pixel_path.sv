// ============================================================================
// tb_pixel_path.sv : whole pixel path against a direct evaluation
// ============================================================================

module tb_pixel_path;
  import ars_pkg::*;

  localparam longint unsigned MASK = (64'd1 << POS_W) - 1;
  localparam int CYCLES  = 24000;
  localparam int ROWS    = 400;
  localparam int WRITER  = 3;
  localparam int TO_OUT  = 15;
  localparam int ROW_LO  = -LEFT - 1;
  localparam int ROW_HI  = RIGHT + 2;

  // stimulus, one entry per cycle
  logic                     stim_valid [CYCLES];
  logic                     stim_first [CYCLES];
  logic                     stim_strip [CYCLES];
  logic                     stim_delta [CYCLES];
  logic [DELTA_W-1:0]       stim_du    [CYCLES];
  logic [DELTA_W-1:0]       stim_dv    [CYCLES];
  int                       stim_row   [CYCLES];
  logic                     stim_check [CYCLES];
  logic                     stim_error [CYCLES];
  int                       stim_out   [CYCLES];

  // per row
  logic [POS_W-1:0]         row_up     [ROWS];
  logic [POS_W-1:0]         row_ud     [ROWS];
  logic [POS_W-1:0]         row_vp     [ROWS];
  logic [POS_W-1:0]         row_vd     [ROWS];
  logic [POS_W-1:0]         row_ua     [ROWS];
  logic [POS_W-1:0]         row_va     [ROWS];
  int                       row_set_lo [ROWS];
  int                       row_set_hi [ROWS];
  logic [MAX_SPAN-1:0][3:0] row_banks  [ROWS];
  int                       used;
  int                       rows_made;

  // tables and source rows
  logic [63:0]              coef_u [128];
  logic [63:0]              coef_v [128];
  logic [31:0]              mem [BANKS][256];

  logic                           clk = 1'b0;
  logic                           rst = 1'b1;
  logic                           row_start = 1'b0;
  logic                           pix_valid = 1'b0;
  logic                           strip_first = 1'b0;
  logic [POS_W-1:0]               u_p_row;
  logic [POS_W-1:0]               u_d_row;
  logic [POS_W-1:0]               v_p_row;
  logic [POS_W-1:0]               v_d_row;
  logic [POS_W-1:0]               u_a;
  logic [POS_W-1:0]               v_a;
  logic                           delta_apply = 1'b0;
  logic [DELTA_W-1:0]             delta_u;
  logic [DELTA_W-1:0]             delta_v;
  logic signed [ROWS_W-1:0]       set_lo;
  logic signed [ROWS_W-1:0]       set_hi;
  logic [MAX_SPAN-1:0][3:0]       slot_bank;
  logic                           rd_en;
  logic [WORD_AW-1:0]             rd_addr;
  logic [BANKS-1:0][31:0]         rd_data;
  logic                           coef_req = 1'b0;
  logic                           coef_write = 1'b0;
  logic                           coef_axis = 1'b0;
  logic [PHASE_W-1:0]             coef_addr;
  logic [63:0]                    coef_wdata;
  logic [63:0]                    coef_rdata;
  logic                           out_valid;
  logic                           out_row_start;
  logic                           out_strip_start;
  logic [OUT_W-1:0]               out_data;
  logic                           swath_err;
  logic                           row_err;
  logic                           window_err;

  int passed = 0;
  int failed = 0;
  int checked_pixels = 0;
  int error_pulses = 0;
  int expected_errors = 0;

  always #1 clk = !clk;

  ars_pixel_path dut (.*, .scan_en(1'b0));

  // line buffer; the writer's bank returns unknown data
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      rd_data[b] <= (rd_en && b != WRITER) ? mem[b][rd_addr] : 'x;
    end
  end

  function automatic longint signed signed40(input longint unsigned value);
    return longint'(value << 24) >>> 24;
  endfunction

  function automatic int integer_part(input longint unsigned position);
    return int'(signed40(position) >>> POS_FRAC);
  endfunction

  function automatic int phase_of(input longint unsigned position);
    return int'((position >> (POS_FRAC - PHASE_W)) & 127);
  endfunction

  function automatic int coef(input logic [63:0] word, input int k);
    return int'($signed(word[COEF_W*k +: COEF_W]));
  endfunction

  // section 4.6
  function automatic int filter(input int r, input int xu, input int yv, input int pu, input int pv);
    longint h;
    longint v;
    longint q;
    int bank;
    int column;
    h = 0;
    for (int c = 0; c < TAPS; c++) begin
      v = 0;
      column = xu - LEFT + c;
      for (int t = 0; t < TAPS; t++) begin
        bank = int'(row_banks[r][yv - LEFT + t - row_set_lo[r]]);
        v += longint'(coef(coef_v[pv], t)) * longint'(mem[bank][column / 4][8 * (column % 4) +: 8]);
      end
      h += longint'(coef(coef_u[pu], c)) * ((v + 32) >>> 6);
    end
    q = (h + 128) >>> 8;
    return q < 0 ? 0 : (q > 1023 ? 1023 : int'(q));
  endfunction

  // a uniform integer from -range to range
  function automatic int spread(input int range);
    int value;
    value = int'($urandom_range(0, 2 * range));
    return value - range;
  endfunction

  // fixed-point value of a real number of pixels
  function automatic logic [POS_W-1:0] fixed(input real pixels);
    return POS_W'(longint'(pixels * 268435456.0));
  endfunction

  // A row with scales of 0.875 to 1.125, a small rotation and corrections.
  task automatic make_row(input logic strip);
    int r;
    int cols;
    int gap;
    int base;
    longint unsigned s1u;
    longint unsigned s2u;
    longint unsigned s1v;
    longint unsigned s2v;
    longint unsigned du;
    longint unsigned dv;
    int order [BANKS-1];

    r    = rows_made;
    cols = 16 * $urandom_range(1, 6);
    gap  = strip ? 32 : ($urandom_range(0, 2) == 0 ? $urandom_range(1, 5) : 0);
    for (int g = 0; g < gap && used < CYCLES; g++) begin
      stim_valid[used] = 1'b0;
      stim_first[used] = 1'b0;
      stim_strip[used] = 1'b0;
      stim_delta[used] = 1'b0;
      stim_check[used] = 1'b0;
      stim_row[used]   = -1;
      used++;
    end

    row_up[r] = fixed(real'($urandom_range(0, 1023 - 2 * cols)) + real'($urandom_range(0, 999)) / 1000.0);
    row_ud[r] = fixed(0.875 + 0.25 * real'($urandom_range(0, 1000)) / 1000.0);
    row_ua[r] = fixed(real'(spread(100)) * 1.0e-7);
    row_vp[r] = fixed(real'($urandom_range(0, 2030)) + real'($urandom_range(0, 999)) / 1000.0);
    row_vd[r] = fixed(real'(spread(200)) * 1.0e-5);
    row_va[r] = fixed(real'(spread(100)) * 1.0e-7);
    if ($urandom_range(0, 5) == 0) begin
      row_vp[r] = fixed(real'($urandom_range(0, 3)) + real'($urandom_range(0, 999)) / 1000.0);
    end

    base = integer_part(row_vp[r]);
    row_set_lo[r] = base + ROW_LO < 0 ? 0 : base + ROW_LO;
    row_set_hi[r] = base + ROW_HI;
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

    s1u = row_ud[r];
    s2u = row_up[r];
    s1v = row_vd[r];
    s2v = row_vp[r];
    for (int n = 0; n < cols && used < CYCLES; n++) begin
      int xu;
      int yv;
      logic off;
      du = 0;
      dv = 0;
      stim_delta[used] = n % 16 == 0;
      if (n % 16 == 0) begin
        stim_du[used] = DELTA_W'($urandom_range(0, 1 << 27) - (1 << 26));
        stim_dv[used] = DELTA_W'($urandom_range(0, 1 << 25) - (1 << 24));
        du = longint'($signed(stim_du[used])) & MASK;
        dv = longint'($signed(stim_dv[used])) & MASK;
      end
      if (n > 0) begin
        s2u = (s2u + s1u + du) & MASK;
        s1u = (s1u + row_ua[r]) & MASK;
        s2v = (s2v + s1v + dv) & MASK;
        s1v = (s1v + row_va[r]) & MASK;
      end else begin
        s2u = (s2u + du) & MASK;
        s2v = (s2v + dv) & MASK;
      end
      xu  = integer_part(s2u);
      yv  = integer_part(s2v);
      off = xu - LEFT < 0 || xu + RIGHT > 1023 || yv - LEFT < row_set_lo[r] || yv + RIGHT > row_set_hi[r];

      stim_valid[used] = 1'b1;
      stim_first[used] = n == 0;
      stim_strip[used] = n == 0 && strip;
      stim_row[used]   = r;
      stim_error[used] = off;
      stim_check[used] = !off;
      stim_out[used]   = off ? 0 : filter(r, xu, yv, phase_of(s2u), phase_of(s2v));
      expected_errors += off ? 1 : 0;
      used++;
    end
    rows_made++;
  endtask

  // a phase of coefficients summing to unity, or an extreme one
  function automatic logic [63:0] table_word();
    logic [63:0] word;
    int rest;
    word = {$urandom, $urandom};
    rest = 256;
    if ($urandom_range(0, 7) != 0) begin
      for (int k = 0; k < TAPS; k++) begin
        int c;
        c = k == TAPS - 1 ? rest : $urandom_range(0, 140) - 40;
        rest -= c;
        word[COEF_W*k +: COEF_W] = COEF_W'(c);
      end
    end
    return word;
  endfunction

  task automatic check(input logic ok, input string what, input int k);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s, cycle %0d row %0d", what, k, stim_row[k]);
      end
    end
  endtask

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < 256; w++) begin
        mem[b][w] = $urandom;
      end
    end
    for (int e = 0; e < 128; e++) begin
      coef_u[e] = table_word();
      coef_v[e] = table_word();
    end

    used      = 0;
    rows_made = 0;
    while (used < CYCLES - 400 && rows_made < ROWS) begin
      make_row(rows_made == 0 || $urandom_range(0, 15) == 0);
    end
    while (used < CYCLES) begin
      stim_valid[used] = 1'b0;
      stim_first[used] = 1'b0;
      stim_strip[used] = 1'b0;
      stim_delta[used] = 1'b0;
      stim_check[used] = 1'b0;
      stim_row[used]   = -1;
      used++;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // coefficient tables through the configuration port
    for (int e = 0; e < 256; e++) begin
      @(negedge clk);
      coef_req   = 1'b1;
      coef_write = 1'b1;
      coef_axis  = e >= 128;
      coef_addr  = PHASE_W'(e);
      coef_wdata = e >= 128 ? coef_v[e-128] : coef_u[e];
    end
    for (int i = 0; i < 64; i++) begin
      int e;
      e = $urandom_range(0, 255);
      @(negedge clk);
      coef_req   = 1'b1;
      coef_write = 1'b0;
      coef_axis  = e >= 128;
      coef_addr  = PHASE_W'(e);
      coef_wdata = 'x;
      @(negedge clk);
      coef_req   = 1'b0;
      check(coef_rdata === (e >= 128 ? coef_v[e-128] : coef_u[e]), "table read-back", 0);
    end
    @(negedge clk);
    coef_req   = 1'b0;
    coef_write = 1'b0;

    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);

      // output of the pixel driven sixteen cycles back
      if (k >= TO_OUT + 1) begin
        int j;
        j = k - TO_OUT - 1;
        check(out_valid === stim_valid[j] && out_row_start === stim_first[j]
              && out_strip_start === stim_strip[j], "markers", j);
        if (stim_check[j]) begin
          check(out_data === OUT_W'(stim_out[j]), "pixel", j);
          checked_pixels++;
        end
      end
      error_pulses += (swath_err || row_err) ? 1 : 0;
      check(window_err !== 1'b1, "window_err", k);

      pix_valid   = stim_valid[k];
      row_start   = stim_first[k];
      strip_first = stim_first[k] ? stim_strip[k] : 1'bx;
      delta_apply = stim_delta[k];
      delta_u     = stim_delta[k] ? stim_du[k] : 'x;
      delta_v     = stim_delta[k] ? stim_dv[k] : 'x;
      if (stim_first[k]) begin
        u_p_row   = row_up[stim_row[k]];
        u_d_row   = row_ud[stim_row[k]];
        v_p_row   = row_vp[stim_row[k]];
        v_d_row   = row_vd[stim_row[k]];
        set_lo    = ROWS_W'(row_set_lo[stim_row[k]]);
        set_hi    = ROWS_W'(row_set_hi[stim_row[k]]);
        slot_bank = row_banks[stim_row[k]];
      end else begin
        u_p_row   = 'x;
        u_d_row   = 'x;
        v_p_row   = 'x;
        v_d_row   = 'x;
        set_lo    = 'x;
        set_hi    = 'x;
        slot_bank = 'x;
      end
      if (stim_valid[k]) begin
        u_a = row_ua[stim_row[k]];
        v_a = row_va[stim_row[k]];
      end
    end

    check(error_pulses == expected_errors, "error pulse count", 0);
    $display("rows %0d, pixels checked %0d, pixels with swath or row errors %0d, pulses %0d",
             rows_made, checked_pixels, expected_errors, error_pulses);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && checked_pixels > 10000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
