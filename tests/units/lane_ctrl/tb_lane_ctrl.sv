// ============================================================================
// tb_lane_ctrl.sv : unit testbench of the lane control
// ============================================================================

module tb_lane_ctrl;
  import ars_pkg::*;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = !clk;

  // ==========================================================================
  // Device under test, driven as if from the lane's input registers
  // ==========================================================================

  logic                row_go;
  logic                row_go_strip;
  logic                cfg_valid;
  logic                cfg_write;
  logic [9:0]          cfg_addr;
  logic [63:0]         cfg_wdata;
  logic                cfg_rvalid;
  logic [63:0]         cfg_rdata;
  logic                corr_valid;
  logic [5:0]          corr_seg;
  logic [31:0]         corr_du;
  logic [31:0]         corr_dv;
  logic                coef_req;
  logic                coef_write;
  logic                coef_axis;
  logic [6:0]          coef_addr;
  logic [63:0]         coef_wdata;
  logic [63:0]         coef_rdata;
  logic                row_start;
  logic                pix_valid;
  logic                strip_first;
  logic [39:0]         u_p_row;
  logic [39:0]         u_d_row;
  logic [39:0]         v_p_row;
  logic [39:0]         v_d_row;
  logic [39:0]         u_a;
  logic [39:0]         v_a;
  logic                delta_apply;
  logic [31:0]         delta_u;
  logic [31:0]         delta_v;
  logic signed [11:0]  run_lo;
  logic signed [11:0]  run_hi;
  logic                run_tag;
  logic signed [11:0]  next_lo;
  logic signed [11:0]  next_hi;
  logic                next_tag;
  logic                row_release;
  logic                strip_release;
  logic signed [11:0]  release_lo;
  logic                release_tag;
  logic                swath_err;
  logic                row_err;
  logic                window_err;
  logic                input_err;

  ars_lane_ctrl u_ctrl (.*);

  // coefficient tables: raw SRAM data one cycle after the request
  logic [63:0] coef_mem [2][128];

  always_ff @(posedge clk) begin
    if (coef_req) begin
      if (coef_write) begin
        coef_mem[coef_axis][coef_addr] <= coef_wdata;
      end
      coef_rdata <= coef_mem[coef_axis][coef_addr];
    end else begin
      coef_rdata <= 'x;
    end
  end

  // ==========================================================================
  // Edge count and checks
  // ==========================================================================

  int edge_count;
  int errors;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  task automatic wait_edge(input int t);
    while (edge_count < t) begin
      @(posedge clk);
      #1;
    end
  endtask

  // strip parameters
  typedef struct {
    logic [39:0]       pos [10];
    logic signed [5:0] row_lo;
    logic signed [5:0] row_hi;
    int                cols;
    int                rows;
  } strip_t;

  typedef struct {
    int    go_edge;
    int    strip;
    int    index;
    int    segments_missing;
    int    segment_wrong;
    bit    early;
  } row_t;

  strip_t strips [3];
  row_t   rows   [$];

  function automatic logic [39:0] p_of(input int s, input int axis, input int j);
    return strips[s].pos[5 * axis] + 40'(j) * strips[s].pos[5 * axis + 1];
  endfunction

  function automatic logic [39:0] d_of(input int s, input int axis, input int j);
    return strips[s].pos[5 * axis + 2] + 40'(j) * strips[s].pos[5 * axis + 3];
  endfunction

  function automatic logic signed [11:0] base_of(input int s, input int j);
    logic [39:0] p;
    p = p_of(s, 1, j);
    return p[39:28];
  endfunction

  function automatic logic signed [11:0] lo_of(input int s, input int j);
    logic signed [11:0] lo;
    lo = base_of(s, j) + 12'(strips[s].row_lo);
    return lo < 0 ? 12'sd0 : lo;
  endfunction

  function automatic logic signed [11:0] hi_of(input int s, input int j);
    return base_of(s, j) + 12'(strips[s].row_hi);
  endfunction

  function automatic logic [31:0] du_of(input int r, input int k);
    return 32'hA000_0000 + 32'(r * 256 + k);
  endfunction

  function automatic logic [31:0] dv_of(input int r, input int k);
    return 32'h5000_0000 - 32'(r * 4096 + k);
  endfunction

  // row monitor
  int row_seen;
  int pixels;
  int applies;
  int corr_errors;
  int row_releases;
  int releases [$];
  int rvalid_edges [$];
  logic [63:0] rdata_seen [$];

  always @(posedge clk) begin
    int now;
    now = edge_count + 1;
    if (!rst) begin
      if (row_start) begin
        if (row_seen > 0 && pixels != strips[rows[row_seen-1].strip].cols) begin
          fail($sformatf("row %0d had %0d pixels", row_seen - 1, pixels));
        end
        if (row_seen >= rows.size()) begin
          fail("row start without row_go");
        end else begin
          row_t r;
          int   s;
          int   j;
          r = rows[row_seen];
          s = r.strip;
          j = r.index;
          if (now != r.go_edge + 16) begin
            fail($sformatf("row %0d starts at E+%0d", row_seen, now - r.go_edge));
          end
          if (!pix_valid) begin
            fail("row start without pix_valid");
          end
          if (strip_first != (j == 0)) begin
            fail("strip_first wrong");
          end
          if (u_p_row != p_of(s, 0, j) || v_p_row != p_of(s, 1, j)) begin
            fail($sformatf("row %0d P %h %h, expected %h %h", row_seen, u_p_row, v_p_row, p_of(s, 0, j), p_of(s, 1, j)));
          end
          if (u_d_row != d_of(s, 0, j) || v_d_row != d_of(s, 1, j)) begin
            fail($sformatf("row %0d D %h %h, expected %h %h", row_seen, u_d_row, v_d_row, d_of(s, 0, j), d_of(s, 1, j)));
          end
          if (u_a != strips[s].pos[4] || v_a != strips[s].pos[9]) begin
            fail($sformatf("row %0d A wrong", row_seen));
          end
          if (run_lo != lo_of(s, j) || run_hi != hi_of(s, j)) begin
            fail($sformatf("row %0d set %0d..%0d, expected %0d..%0d", row_seen, run_lo, run_hi, lo_of(s, j), hi_of(s, j)));
          end
        end
        row_seen++;
        pixels = 0;
      end

      if (pix_valid) begin
        row_t r;
        int   n;
        int   k;
        r = rows[row_seen-1];
        n = now - r.go_edge - 16;
        if (n != pixels) begin
          fail($sformatf("pixel %0d at E+%0d", pixels, now - r.go_edge));
        end
        k = n / 16;
        if (delta_apply != (n % 16 == 0)) begin
          fail($sformatf("delta_apply %0b at pixel %0d", delta_apply, n));
        end
        if (delta_apply) begin
          logic ok;
          ok = k != r.segments_missing && k != r.segment_wrong;
          applies++;
          if (delta_u != (ok ? du_of(row_seen - 1, k) : '0) || delta_v != (ok ? dv_of(row_seen - 1, k) : '0)) begin
            fail($sformatf("row %0d segment %0d applies %h %h", row_seen - 1, k, delta_u, delta_v));
          end
          corr_errors += int'(!ok);
        end
        pixels++;
      end else if (delta_apply) begin
        fail("delta_apply outside a row");
      end

      if (row_release) begin
        row_t r;
        r = rows[row_seen-1];
        row_releases++;
        if (now != r.go_edge + 20 || release_lo != lo_of(r.strip, r.index) || release_tag != r.strip[0] ^ 1'b1) begin
          fail($sformatf("row release at E+%0d below %0d tag %0b", now - r.go_edge, release_lo, release_tag));
        end
      end
      if (strip_release) begin
        releases.push_back(now);
        if (release_tag != rows[row_seen-1].strip[0] ^ 1'b1) begin
          fail("strip release with the wrong tag");
        end
      end
      if (cfg_rvalid) begin
        rvalid_edges.push_back(now);
        rdata_seen.push_back(cfg_rdata);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic cfg_access(input logic write, input logic [9:0] addr, input logic [63:0] data);
    int start;
    start     = edge_count;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    wait_edge(start + 1);
    cfg_valid = 1'b0;
    wait_edge(start + 8);
  endtask

  task automatic write_strip(input int s);
    for (int i = 0; i < 10; i++) begin
      cfg_access(1'b1, 10'(2 * i), {32'hDEAD_BEEF, strips[s].pos[i][31:0]});
      cfg_access(1'b1, 10'(2 * i + 1), {56'hFFFF_FFFF_FFFF_FF, strips[s].pos[i][39:32]});
    end
    cfg_access(1'b1, 10'h014, 64'({strips[s].row_hi, 2'b0, strips[s].row_lo}));
    cfg_access(1'b1, 10'h016, 64'({12'(strips[s].rows), 6'b0, 10'(strips[s].cols)}));
  endtask

  // read and check one register, and that the answer comes 4 edges later
  task automatic cfg_read(input logic [9:0] addr, input logic [63:0] want);
    int capture;
    capture = edge_count;
    rvalid_edges.delete();
    rdata_seen.delete();
    cfg_access(1'b0, addr, 64'h0123_4567_89AB_CDEF);
    if (rvalid_edges.size() != 1 || rvalid_edges[0] != capture + 4) begin
      fail($sformatf("read of %h answered %0d times, first at C+%0d", addr, rvalid_edges.size(),
                     rvalid_edges.size() > 0 ? rvalid_edges[0] - capture : -1));
    end else if (rdata_seen[0] !== want) begin
      fail($sformatf("read of %h gives %h, expected %h", addr, rdata_seen[0], want));
    end
  endtask

  // An early row fills both queue entries and pushes on the pop edges.
  localparam int EARLY [5] = '{5, 6, 30, 40, 46};

  task automatic issue_row(input int go, input int s, input int j, input int missing = -1, input int wrong = -1,
                           input bit early = 1'b0);
    int r;
    r = rows.size();
    rows.push_back('{go, s, j, missing, wrong, early});
    fork
      begin
        wait_edge(go);
        row_go       = 1'b1;
        row_go_strip = j == 0;
        wait_edge(go + 1);
        row_go       = 1'b0;
        row_go_strip = 1'b0;
      end
      begin
        for (int k = 0; k < strips[s].cols / 16; k++) begin
          if (k != missing) begin
            int at;
            at = early ? go + EARLY[k] : go + 16 * k + 5;
            wait_edge(at);
            corr_valid = 1'b1;
            corr_seg   = k == wrong ? 6'(k + 7) : 6'(k);
            corr_du    = du_of(r, k);
            corr_dv    = dv_of(r, k);
            wait_edge(at + 1);
            corr_valid = 1'b0;
          end
        end
      end
    join_none
  endtask

  task automatic check_next(input int s, input int j, input logic tag);
    if (next_lo != lo_of(s, j) || next_hi != hi_of(s, j) || next_tag != tag) begin
      fail($sformatf("next set %0d..%0d tag %0b, expected %0d..%0d tag %0b", next_lo, next_hi, next_tag,
                     lo_of(s, j), hi_of(s, j), tag));
    end
  endtask

  initial begin
    errors       = 0;
    edge_count   = 0;
    row_seen     = 0;
    pixels       = 0;
    applies      = 0;
    corr_errors  = 0;
    row_releases = 0;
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
    swath_err    = 1'b0;
    row_err      = 1'b0;
    window_err   = 1'b0;
    input_err    = 1'b0;

    strips[0].pos    = '{40'h00_1234_5678, 40'h00_0800_0000, 40'h00_1000_0000, 40'hFF_FFF0_0000, 40'h00_0000_1000,
                         40'h00_5000_0000, 40'h00_1200_0000, 40'h00_0000_4000, 40'h00_0000_0010, 40'hFF_FFFF_F000};
    strips[0].row_lo = -6'sd3;
    strips[0].row_hi = 6'sd5;
    strips[0].cols   = 48;
    strips[0].rows   = 3;
    strips[1].pos    = '{40'h0F_0000_0001, 40'h00_0700_0000, 40'h00_0F00_0000, 40'h00_0001_0000, 40'h00_0000_0200,
                         40'h00_1000_0000, 40'h00_0E00_0000, 40'hFF_FFFF_C000, 40'h00_0000_0020, 40'h00_0000_0800};
    strips[1].row_lo = -6'sd2;
    strips[1].row_hi = 6'sd4;
    strips[1].cols   = 80;
    strips[1].rows   = 2;
    strips[2].pos    = '{40'h00_0000_0000, 40'h00_0000_0000, 40'h00_1000_0000, 40'h00_0000_0000, 40'h00_0000_0100,
                         40'h00_3000_0000, 40'h00_1000_0000, 40'h00_0000_0000, 40'h00_0000_0000, 40'h00_0000_0100};
    strips[2].row_lo = -6'sd1;
    strips[2].row_hi = 6'sd3;
    strips[2].cols   = 16;
    strips[2].rows   = 1;

    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    wait_edge(10);

    // configuration reads and writes at the fixed latency
    cfg_read(10'h015, 64'h0);
    write_strip(0);
    cfg_read(10'h000, 64'(strips[0].pos[0][31:0]));
    cfg_read(10'h001, 64'(strips[0].pos[0][39:32]));
    cfg_read(10'h013, 64'(strips[0].pos[9][39:32]));
    cfg_read(10'h012, 64'(strips[0].pos[9][31:0]));
    cfg_read(10'h014, 64'h0000_0000_0000_053D);
    cfg_read(10'h016, 64'h0000_0000_0003_0030);
    cfg_read(10'h017, 64'h0);
    cfg_access(1'b1, 10'h105, 64'h0123_4567_89AB_CDEF);
    cfg_access(1'b1, 10'h185, 64'hFEDC_BA98_7654_3210);
    cfg_read(10'h105, 64'h0123_4567_89AB_CDEF);
    cfg_read(10'h185, 64'hFEDC_BA98_7654_3210);
    check_next(0, 0, 1'b1);

    // strip 0: three rows back to back, shadow rewritten under it
    issue_row(400, 0, 0);
    issue_row(448, 0, 1, 1);
    issue_row(496, 0, 2);
    wait_edge(410);
    check_next(0, 1, 1'b1);
    write_strip(1);
    wait_edge(506);
    check_next(1, 0, 1'b0);
    if (strip_release) begin
      fail("strip released early");
    end

    // strip 1: two rows, the first with a wrong segment number
    issue_row(992, 1, 0, -1, 0);
    issue_row(1072, 1, 1, -1, -1, 1'b1);
    wait_edge(1000);
    check_next(1, 1, 1'b0);
    write_strip(2);
    wait_edge(1082);
    check_next(2, 0, 1'b1);

    // strip 2: one row with an illegal span
    issue_row(1536, 2, 0);
    wait_edge(1600);
    check_next(2, 0, 1'b0);

    // releases at E+20+R-1 of each strip's last row
    if (releases.size() != 3 || releases[0] != 496 + 67 || releases[1] != 1072 + 99 || releases[2] != 1536 + 35) begin
      fail($sformatf("strip releases at %p", releases));
    end
    if (row_releases != 6) begin
      fail($sformatf("%0d row releases", row_releases));
    end
    if (row_seen != 6 || applies != 3 + 3 + 3 + 5 + 5 + 1 || corr_errors != 2) begin
      fail($sformatf("%0d rows, %0d deltas, %0d bad", row_seen, applies, corr_errors));
    end

    // sticky flags and write 1 to clear
    cfg_read(10'h015, 64'h21);
    @(negedge clk);
    swath_err = 1'b1;
    @(negedge clk);
    swath_err  = 1'b0;
    row_err    = 1'b1;
    window_err = 1'b1;
    input_err  = 1'b1;
    @(negedge clk);
    row_err    = 1'b0;
    window_err = 1'b0;
    input_err  = 1'b0;
    wait_edge(edge_count + 2);
    cfg_read(10'h015, 64'h3F);
    cfg_access(1'b1, 10'h015, 64'h0000_0000_FFFF_FF09);
    cfg_read(10'h015, 64'h36);
    cfg_access(1'b1, 10'h015, 64'h3F);
    cfg_read(10'h015, 64'h0);

    $display("tb_lane_ctrl: %0d rows, %0d deltas, %0d strip releases", row_seen, applies, releases.size());
    if (errors == 0) begin
      $display("PASS tb_lane_ctrl");
    end else begin
      $display("FAIL tb_lane_ctrl: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
