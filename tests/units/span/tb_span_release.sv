// ============================================================================
// tb_span_release.sv : release bound and readiness of failing row sets
// ============================================================================

module tb_span_release;
  import ars_pkg::*;

  // waits in edges, and sweep findings printed
  localparam int SETTLE  = 6;
  localparam int HOLD    = 4;
  localparam int TIMEOUT = 200;
  localparam int SHOWN   = 20;

  localparam logic [9:0] REG_V_P0    = 10'd10;
  localparam logic [9:0] REG_V_DP    = 10'd12;
  localparam logic [9:0] REG_ROWSPAN = 10'd20;
  localparam logic [9:0] REG_STATUS  = 10'd21;
  localparam logic [9:0] REG_GEOM    = 10'd22;

  localparam int STRIP_COLS = 16;
  localparam int STRIP_ROWS = 2;
  localparam int BASES [4]  = '{100, 2, 2000, 517};

  logic clk = 1'b0;
  logic rst;

  always #5 clk = !clk;

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic                     row_go;
  logic                     row_go_strip;
  logic                     cfg_valid;
  logic                     cfg_write;
  logic [9:0]               cfg_addr;
  logic [63:0]              cfg_wdata;
  logic                     cfg_rvalid;
  logic [63:0]              cfg_rdata;
  logic                     corr_valid;
  logic [5:0]               corr_seg;
  logic [DELTA_W-1:0]       corr_du;
  logic [DELTA_W-1:0]       corr_dv;
  logic                     coef_req;
  logic                     coef_write;
  logic                     coef_axis;
  logic [PHASE_W-1:0]       coef_addr;
  logic [63:0]              coef_wdata;
  logic [63:0]              coef_rdata;
  logic                     row_start;
  logic                     pix_valid;
  logic                     strip_first;
  logic [POS_W-1:0]         u_p_row;
  logic [POS_W-1:0]         u_d_row;
  logic [POS_W-1:0]         v_p_row;
  logic [POS_W-1:0]         v_d_row;
  logic [POS_W-1:0]         u_a;
  logic [POS_W-1:0]         v_a;
  logic                     delta_apply;
  logic [DELTA_W-1:0]       delta_u;
  logic [DELTA_W-1:0]       delta_v;
  logic signed [11:0]       run_lo;
  logic signed [11:0]       run_hi;
  logic                     run_tag;
  logic signed [11:0]       next_lo;
  logic signed [11:0]       next_hi;
  logic                     next_tag;
  tri0                      next_bad;
  logic                     row_release;
  logic                     strip_release;
  logic signed [11:0]       release_lo;
  logic                     release_tag;
  logic                     swath_err;
  logic                     row_err;
  logic                     window_err;
  logic                     input_err;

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
  logic                     row_ready;
  logic [MAX_SPAN-1:0][3:0] slot_bank;

  // The two blocks are joined by name, as in ars_lane. Release 1.4 has no
  // next_bad port, so there the net is left undriven and reads 0 through
  // its pull-down. That keeps the bench building on every release.
  ars_lane_ctrl u_ctrl (.*);
  ars_bank_map  u_bank_map (.*);

  // ==========================================================================
  // Reference rules
  // ==========================================================================

  function automatic bit fails_check(input int lo, input int hi);
    return !(hi - lo < MAX_SPAN && lo <= -LEFT && hi >= RIGHT);
  endfunction

  function automatic int bound_of(input int base, input int lo);
    return base + lo < 0 ? 0 : base + lo;
  endfunction

  // ==========================================================================
  // Findings
  // ==========================================================================

  typedef struct {
    int lo;
    int hi;
    int base;
  } span_t;

  span_t sets [$];
  span_t current;
  int    checked = 0;
  int    failed  = 0;
  int    shown   = 0;
  int    listed  = 0;
  int    set_errors;

  task automatic fail(input string what);
    set_errors++;
    if (checked >= listed) begin
      shown++;
    end
    if (shown <= SHOWN) begin
      $display("FAIL set %0d..%0d from row %0d: %s", current.lo, current.hi, current.base, what);
    end
  endtask

  int strip_count = 0;

  always @(posedge clk) begin
    if (!rst && strip_release) begin
      strip_count <= strip_count + 1;
    end
  end

  task automatic wait_for(ref logic signal, input string what);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!signal && waited < TIMEOUT);
    if (!signal) begin
      fail($sformatf("no %s within %0d edges", what, TIMEOUT));
    end
  endtask

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  task automatic cfg_put(input logic [9:0] addr, input logic [63:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic cfg_get(input logic [9:0] addr, output logic [63:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = addr;
    @(negedge clk);
    cfg_valid = 1'b0;
    wait_for(cfg_rvalid, "read answer");
    data = cfg_rdata;
  endtask

  task automatic write_shadow(input span_t s);
    logic [POS_W-1:0] v_p0;
    v_p0 = POS_W'(s.base) << POS_FRAC;
    cfg_put(REG_ROWSPAN, 64'({6'(s.hi), 2'b0, 6'(s.lo)}));
    cfg_put(REG_V_P0, 64'(v_p0[31:0]));
    cfg_put(REG_V_P0 + 10'd1, 64'(v_p0[POS_W-1:32]));
  endtask

  // ==========================================================================
  // Row and bank stimulus
  // ==========================================================================

  task automatic issue_row(input logic first);
    @(negedge clk);
    row_go       = 1'b1;
    row_go_strip = first;
    @(negedge clk);
    row_go       = 1'b0;
    row_go_strip = 1'b0;
  endtask

  task automatic load_row(input int row, input logic tag, input logic first);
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
    fill_done   = 1'b1;
    fill_bank   = 4'(bank);
    @(negedge clk);
    fill_done   = 1'b0;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic expect_next(input int base, input bit bad, input string where);
    repeat (SETTLE) @(negedge clk);
    if (next_lo != 12'(bound_of(base, current.lo)) || next_hi != 12'(base + current.hi)) begin
      fail($sformatf("next set %0d..%0d %s, expected %0d..%0d", next_lo, next_hi, where,
                     bound_of(base, current.lo), base + current.hi));
    end
    if (next_bad !== bad) begin
      fail($sformatf("next_bad %0b %s, expected %0b", next_bad, where, bad));
    end
  endtask

  task automatic expect_ready(input bit want, input string where);
    int seen;
    seen = 0;
    repeat (HOLD) begin
      @(negedge clk);
      seen += int'(row_ready);
    end
    if (seen != (want ? HOLD : 0)) begin
      fail($sformatf("row_ready %s %s, expected %0b", seen == 0 ? "0" : $sformatf("1 in %0d of %0d cycles", seen, HOLD),
                     where, want));
    end
  endtask

  // Called at the negedge before the edge that takes row_release, which is
  // also the edge that frees the banks.
  task automatic expect_release(input int index, input logic tag, input int first_row, input int last_row,
                                input bit bad);
    int    bound;
    bit    held [int];
    string kept;
    string freed;
    bound = bound_of(current.base + index, current.lo);

    if (release_tag != tag) begin
      fail($sformatf("row %0d release under tag %0b, expected %0b", index, release_tag, tag));
    end
    if (bad && !release_lo[11]) begin
      fail($sformatf("row %0d release bound %0d has bit 11 clear, expected set for a failing set",
                     index, release_lo));
    end
    if (!bad && release_lo != 12'(bound)) begin
      fail($sformatf("row %0d release bound %0d (%h), expected %0d", index, release_lo, release_lo, bound));
    end

    @(posedge clk);
    #1;
    for (int b = 0; b < BANKS; b++) begin
      if (u_bank_map.full[b] && u_bank_map.tag[b] == tag) begin
        held[int'(u_bank_map.row[b])] = 1'b1;
      end
    end
    for (int row = first_row; row <= last_row; row++) begin
      bit keep;
      keep = !bad && row >= bound;
      if (held.exists(row) && !keep) begin
        kept = {kept, $sformatf(" %0d", row)};
      end
      if (!held.exists(row) && keep) begin
        freed = {freed, $sformatf(" %0d", row)};
      end
    end
    if (kept != "") begin
      fail($sformatf("row %0d release left source rows%s in their banks, expected them freed", index, kept));
    end
    if (freed != "") begin
      fail($sformatf("row %0d release freed source rows%s, expected them kept", index, freed));
    end
  endtask

  // ==========================================================================
  // One strip per set
  // ==========================================================================

  // The shadow already holds the set. Rows from six below the base to three
  // above it are loaded under the strip's tag before activation, so a legal
  // set keeps some and loses some at each release, and the next row's set
  // always lacks its top row.
  task automatic run_set(input int k);
    bit          bad;
    logic        tag;
    int          base;
    int          first_row;
    int          last_row;
    logic [63:0] status;
    string       kind;

    current    = sets[k];
    set_errors = 0;
    bad        = fails_check(current.lo, current.hi);
    kind       = bad ? "failing" : "legal";
    base       = current.base;
    first_row  = base < 6 ? 0 : base - 6;
    last_row   = base + 3;

    // strip start
    expect_next(base, bad, "at the strip start");
    expect_ready(bad, "at the strip start");
    tag = next_tag;

    // bank load
    while (strip_count < k) begin
      @(negedge clk);
    end
    for (int row = first_row; row <= last_row; row++) begin
      load_row(row, tag, row == first_row);
    end

    // first row
    issue_row(1'b1);
    wait_for(row_release, "release of row 0");
    expect_release(0, tag, first_row, last_row, bad);

    if (k + 1 < sets.size()) begin
      write_shadow(sets[k + 1]);
    end

    // within the strip
    expect_next(base + 1, bad, "within the strip");
    expect_ready(bad, "within the strip");

    cfg_get(REG_STATUS, status);
    if (status[0] != bad) begin
      fail($sformatf("CFG_ERR %0b, expected %0b", status[0], bad));
    end
    cfg_put(REG_STATUS, 64'h1);

    // second row
    issue_row(1'b0);
    wait_for(row_release, "release of row 1");
    expect_release(1, tag, first_row, last_row, bad);

    checked++;
    if (set_errors > 0) begin
      failed++;
    end else if (k < listed) begin
      $display("set %0d..%0d from row %0d: pass, %s", current.lo, current.hi, base, kind);
    end
  endtask

  // ==========================================================================
  // Sets
  // ==========================================================================

  localparam int FAILING [14][2] = '{
    '{-32, -32}, '{20, 28}, '{-8, 10}, '{-5, 10}, '{-28, 3}, '{-32, 31}, '{10, -10},
    '{-1, 3}, '{-6, 2}, '{-9, 6}, '{-5, 4}, '{-2, 7}, '{-6, 3}, '{-2, 2}
  };

  localparam int LEGAL [7][2] = '{
    '{-2, 3}, '{-5, 3}, '{-2, 6}, '{-3, 3}, '{-4, 4}, '{-3, 5}, '{-2, 4}
  };

  function automatic void add_set(input int lo, input int hi, input int base);
    sets.push_back(span_t'{lo, hi, base});
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst          = 1'b1;
    row_go       = 1'b0;
    row_go_strip = 1'b0;
    cfg_valid    = 1'b0;
    cfg_write    = 1'b0;
    cfg_addr     = '0;
    cfg_wdata    = '0;
    corr_valid   = 1'b0;
    corr_seg     = '0;
    corr_du      = '0;
    corr_dv      = '0;
    coef_rdata   = '0;
    swath_err    = 1'b0;
    row_err      = 1'b0;
    window_err   = 1'b0;
    input_err    = 1'b0;
    alloc        = 1'b0;
    alloc_strip  = 1'b0;
    alloc_tag    = 1'b0;
    alloc_row    = '0;
    fill_bank    = '0;
    fill_done    = 1'b0;
    fill_abort   = 1'b0;

    // Listed sets alternate legal and failing, so that the shadow set often
    // differs in kind from the running one. The sweep then takes every pair.
    for (int i = 0; i < 14; i++) begin
      if (i < 7) begin
        add_set(LEGAL[i][0], LEGAL[i][1], BASES[i % 4]);
      end
      add_set(FAILING[i][0], FAILING[i][1], BASES[i % 4]);
    end
    listed = sets.size();
    for (int lo = -32; lo < 32; lo++) begin
      for (int hi = -32; hi < 32; hi++) begin
        add_set(lo, hi, BASES[(lo + hi + 64) % 4]);
      end
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // one output row per source row
    cfg_put(REG_V_DP, 64'(40'd1 << POS_FRAC));
    cfg_put(REG_V_DP + 10'd1, 64'h0);
    cfg_put(REG_GEOM, 64'({12'(STRIP_ROWS), 6'b0, 10'(STRIP_COLS)}));
    write_shadow(sets[0]);

    for (int k = 0; k < sets.size(); k++) begin
      run_set(k);
    end

    if (shown > SHOWN) begin
      $display("%0d further findings of the sweep not shown", shown - SHOWN);
    end
    if (failed == 0) begin
      $display("tb_span_release: PASS (%0d sets checked, 0 failed)", checked);
      $finish;
    end else begin
      $display("tb_span_release: FAIL (%0d sets checked, %0d failed)", checked, failed);
      $fatal(1, "tb_span_release: %0d of %0d sets failed", failed, checked);
    end
  end

  initial begin
    #100ms;
    $display("tb_span_release: FAIL (watchdog, %0d sets checked, %0d failed)", checked, failed);
    $fatal(1, "tb_span_release: watchdog");
  end

endmodule
