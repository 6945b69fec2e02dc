// ============================================================================
// tb_bank_map.sv : unit testbench of the bank map with writer and banks
// ============================================================================

module tb_bank_map;
  import ars_pkg::*;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = !clk;

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic                     in_valid;
  logic                     in_ready;
  logic [15:0]              in_data;
  logic                     in_row_start;
  logic                     in_strip_start;
  logic [3:0]               free_bank;
  logic                     has_free;
  logic [1:0]               busy_tag;
  logic                     alloc;
  logic                     alloc_strip;
  logic                     alloc_tag;
  logic [ROW_W-1:0]         alloc_row;
  logic [3:0]               fill_bank;
  logic                     fill_done;
  logic                     fill_abort;
  logic [BANKS-1:0]         wr_sel;
  logic [WORD_AW-1:0]       wr_addr;
  logic [31:0]              wr_data;
  logic                     input_err;
  logic [BANKS-1:0]         filling;
  logic                     rd_en;
  logic [WORD_AW-1:0]       rd_addr;
  logic [BANKS-1:0][31:0]   rd_data;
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

  ars_lane_writer u_writer (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_row_start  (in_row_start),
    .in_strip_start(in_strip_start),
    .free_bank     (free_bank),
    .has_free      (has_free),
    .busy_tag      (busy_tag),
    .alloc         (alloc),
    .alloc_strip   (alloc_strip),
    .alloc_tag     (alloc_tag),
    .alloc_row     (alloc_row),
    .fill_bank     (fill_bank),
    .fill_done     (fill_done),
    .fill_abort    (fill_abort),
    .wr_sel        (wr_sel),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .input_err     (input_err)
  );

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

  ars_line_buffer u_line_buffer (
    .clk    (clk),
    .wr_sel (wr_sel),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .filling(filling),
    .rd_en  (rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  // ==========================================================================
  // Edge count and reference bank states
  // ==========================================================================

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;

  int         edge_count;
  int         errors;
  int         writer_strip;
  int         max_used;

  logic [1:0] ref_state [BANKS];
  logic       ref_tag   [BANKS];
  int         ref_row   [BANKS];
  int         ref_strip [BANKS];
  logic [1:0] ref_closed;
  int         freed_on_close;
  int         ready_changed;
  logic       ready_ref;

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // The reference follows the bank rules from the writer's requests and
  // the reader's releases, and the map's outputs are compared against it.
  always @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BANKS; b++) begin
        ref_state[b] = FREE;
      end
      ref_closed = '0;
    end else begin
      logic [1:0] next_state [BANKS];
      logic [1:0] next_closed;
      logic [3:0] lowest;
      logic       any_free;
      int         used;

      // outputs against the state before this edge
      lowest   = '0;
      any_free = 1'b0;
      used     = 0;
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (ref_state[b] == FREE) begin
          lowest   = 4'(b);
          any_free = 1'b1;
        end else begin
          used++;
        end
        if (filling[b] != (ref_state[b] == FILLING)) begin
          fail($sformatf("bank %0d filling %0b", b, filling[b]));
        end
      end
      max_used = used > max_used ? used : max_used;
      if (has_free != any_free || (any_free && free_bank != lowest)) begin
        fail($sformatf("free bank %0d (%0b), expected %0d (%0b)", free_bank, has_free, lowest, any_free));
      end
      for (int t = 0; t < 2; t++) begin
        logic busy;
        busy = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          busy |= ref_state[b] != FREE && ref_tag[b] == 1'(t);
        end
        if (busy_tag[t] != busy) begin
          fail($sformatf("busy_tag[%0d] %0b", t, busy_tag[t]));
        end
      end

      // row_ready follows the reference within a few edges
      begin
        logic now_ready;
        now_ready = 1'b1;
        for (int row = int'(next_lo); row <= int'(next_hi); row++) begin
          logic found;
          found = 1'b0;
          for (int b = 0; b < BANKS; b++) begin
            found |= ref_state[b] == FULL && ref_tag[b] == next_tag && ref_row[b] == row;
          end
          now_ready &= found;
        end
        if (now_ready != ready_ref) begin
          ready_ref     = now_ready;
          ready_changed = edge_count;
        end else if (edge_count - ready_changed > 4 && row_ready != ready_ref) begin
          fail($sformatf("row_ready %0b for set %0d..%0d", row_ready, next_lo, next_hi));
        end
      end

      // updates at this edge
      next_state  = ref_state;
      next_closed = ref_closed;
      if (row_release) begin
        for (int b = 0; b < BANKS; b++) begin
          if (ref_state[b] == FULL && ref_tag[b] == release_tag && ref_row[b] < int'(release_lo)) begin
            next_state[b] = FREE;
          end
        end
      end
      if (strip_release) begin
        for (int b = 0; b < BANKS; b++) begin
          if (ref_state[b] == FULL && ref_tag[b] == release_tag) begin
            next_state[b] = FREE;
          end
        end
        next_closed[release_tag] = 1'b1;
      end
      if (alloc) begin
        if (!any_free || ref_state[lowest] != FREE) begin
          fail("allocation without a free bank");
        end
        next_state[lowest] = FILLING;
        ref_tag[lowest]    = alloc_tag;
        ref_row[lowest]    = int'(alloc_row);
        ref_strip[lowest]  = writer_strip;
        if (alloc_strip) begin
          next_closed[alloc_tag] = 1'b0;
        end
      end
      if (fill_done) begin
        if (ref_state[fill_bank] != FILLING) begin
          fail("row done in a bank that is not filling");
        end
        if (ref_closed[ref_tag[fill_bank]] || (strip_release && release_tag == ref_tag[fill_bank])) begin
          next_state[fill_bank] = FREE;
          freed_on_close++;
        end else begin
          next_state[fill_bank] = FULL;
        end
      end
      if (fill_abort) begin
        next_state[fill_bank] = FREE;
      end
      ref_state  = next_state;
      ref_closed = next_closed;
    end
  end

  // ==========================================================================
  // Source rows
  // ==========================================================================

  function automatic logic [15:0] pixel_pair(input int strip, input int row, input int beat);
    return 16'(strip * 40503 + row * 2654 + beat * 97 + 13);
  endfunction

  function automatic logic [31:0] word_of(input int strip, input int row, input int word);
    return {pixel_pair(strip, row, 2 * word + 1), pixel_pair(strip, row, 2 * word)};
  endfunction

  int gap_percent;
  int held;

  task automatic send(input logic [15:0] data, input logic row_start, input logic strip_start);
    logic accepted;
    accepted = 1'b0;
    while (!accepted) begin
      @(negedge clk);
      if (int'($urandom_range(99)) < gap_percent) begin
        in_valid = 1'b0;
        continue;
      end
      in_valid       = 1'b1;
      in_data        = data;
      in_row_start   = row_start;
      in_strip_start = strip_start;
      #1;
      accepted = in_ready;
      held += int'(!in_ready);
    end
    @(posedge clk);
    #1;
    in_valid = 1'b0;
  endtask

  task automatic send_row(input int strip, input int row, input int percent = 10);
    writer_strip = strip;
    gap_percent  = percent;
    for (int b = 0; b < 512; b++) begin
      send(pixel_pair(strip, row, b), b == 0, row == 0 && b == 0);
    end
  endtask

  // ==========================================================================
  // Output rows, issued as the row scheduler and lane control would
  // ==========================================================================

  typedef struct {
    int   strip;
    int   base;
    int   row_lo;
    int   row_hi;
    int   cols;
    logic last;
    int   gate;
  } out_row_t;

  out_row_t plan [$];
  int       last_go;
  int       rows_checked;
  int       tag_of_strip [4];
  int       same_edge_release;
  int       final_go;
  logic     gate_open [3];

  function automatic int lo_of(input out_row_t r);
    return r.base + r.row_lo < 0 ? 0 : r.base + r.row_lo;
  endfunction

  function automatic logic set_present(input out_row_t r);
    for (int row = lo_of(r); row <= r.base + r.row_hi; row++) begin
      logic found;
      found = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        found |= ref_state[b] == FULL && ref_strip[b] == r.strip && ref_row[b] == row;
      end
      if (!found) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_edge(input int t);
    while (edge_count < t) begin
      @(posedge clk);
      #1;
    end
  endtask

  // slot table and bank contents at the row start
  task automatic check_row(input out_row_t r, input int go);
    int lo;
    lo = lo_of(r);
    wait_edge(go + 15);
    rd_en   = 1'b1;
    rd_addr = 8'd0;
    wait_edge(go + 16);
    if (r.strip == 1 && (slot_bank[0] != 4'd7 || slot_bank[4] != 4'd11 || slot_bank[5] != 4'd0)) begin
      fail("strip 1 set not in banks 7 to 11 and 0");
    end
    for (int s = 0; s <= r.base + r.row_hi - lo; s++) begin
      int b;
      b = int'(slot_bank[s]);
      if (ref_state[b] != FULL || ref_strip[b] != r.strip || ref_row[b] != lo + s) begin
        fail($sformatf("strip %0d set %0d slot %0d names bank %0d", r.strip, lo, s, b));
      end else if (rd_data[b] !== word_of(r.strip, lo + s, 0)) begin
        fail($sformatf("bank %0d word 0 reads %h", b, rd_data[b]));
      end
    end
    rd_addr = 8'd201;
    wait_edge(go + 17);
    for (int s = 0; s <= r.base + r.row_hi - lo; s++) begin
      int b;
      b = int'(slot_bank[s]);
      if (rd_data[b] !== word_of(r.strip, lo + s, 201)) begin
        fail($sformatf("bank %0d word 201 reads %h", b, rd_data[b]));
      end
    end
    rd_en = 1'b0;
    rows_checked++;
  endtask

  // releases at the first read slot and after the strip's last slot
  task automatic run_row(input out_row_t r, input int go);
    wait_edge(go + 2);
    run_lo  = 12'(lo_of(r));
    run_tag = 1'(tag_of_strip[r.strip]);
    check_row(r, go);
    wait_edge(go + 19);
    row_release = 1'b1;
    release_lo  = 12'(lo_of(r));
    release_tag = 1'(tag_of_strip[r.strip]);
    wait_edge(go + 20);
    row_release = 1'b0;
    if (r.last) begin
      wait_edge(go + 18 + r.cols);
      strip_release = 1'b1;
      release_tag   = 1'(tag_of_strip[r.strip]);
      same_edge_release = fill_done ? same_edge_release + 1 : same_edge_release;
      wait_edge(go + 19 + r.cols);
      strip_release = 1'b0;
    end
  endtask

  task automatic reader();
    int previous_cols;
    previous_cols = 16;
    for (int i = 0; i < plan.size(); i++) begin
      out_row_t r;
      int       spacing;
      int       go;
      r = plan[i];
      spacing = (i == 0 || plan[i-1].last) ? previous_cols + STRIP_GAP : previous_cols;

      // next row's set, then wait for readiness on the grid
      wait_edge(last_go + 3);
      next_lo  = 12'(lo_of(r));
      next_hi  = 12'(r.base + r.row_hi);
      next_tag = 1'(tag_of_strip[r.strip]);
      go = last_go + 16;
      forever begin
        wait_edge(go);
        if (go - last_go >= spacing && row_ready && gate_open[r.gate]) begin
          break;
        end
        go += 16;
      end
      if (!set_present(r)) begin
        fail($sformatf("row_ready for strip %0d set %0d before its rows are full", r.strip, lo_of(r)));
      end
      last_go       = go;
      previous_cols = r.cols;
      if (r.gate == 2) begin
        final_go = go;
      end
      fork
        run_row(r, go);
      join_none
    end
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  initial begin
    errors              = 0;
    edge_count          = 0;
    max_used            = 0;
    freed_on_close      = 0;
    rows_checked        = 0;
    same_edge_release   = 0;
    ready_changed       = 0;
    ready_ref           = 1'b0;
    final_go            = 0;
    held                = 0;
    gate_open           = '{1'b1, 1'b0, 1'b0};
    in_valid            = 1'b0;
    in_data             = '0;
    in_row_start        = 1'b0;
    in_strip_start      = 1'b0;
    rd_en               = 1'b0;
    rd_addr             = '0;
    next_lo             = '0;
    next_hi             = '0;
    next_tag            = 1'b0;
    run_lo              = '0;
    run_tag             = 1'b0;
    row_release         = 1'b0;
    strip_release       = 1'b0;
    release_lo          = '0;
    release_tag         = 1'b0;
    writer_strip        = 0;
    gap_percent         = 0;
    last_go             = 0;
    tag_of_strip        = '{1, 0, 1, 0};

    // strip 0: four rows, sets 0..3 up to 1..6, the last one held back
    // until strip 1 has filled every other bank
    for (int j = 0; j < 4; j++) begin
      plan.push_back('{0, j, -2, 3, 896, j == 3, j == 3 ? 1 : 0});
    end
    // strip 1: one row, set 0..5, which lands in banks 7 to 11 and 0
    plan.push_back('{1, 2, -2, 3, 16, 1'b1, 0});
    // strip 2: two rows, sets 0..5 and 1..6, and a late extra row
    plan.push_back('{2, 2, -2, 3, 32, 1'b0, 0});
    plan.push_back('{2, 3, -2, 3, 32, 1'b1, 0});
    // strip 3: one row whose release meets the last row's completion
    plan.push_back('{3, 2, -2, 3, 16, 1'b1, 2});

    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    wait_edge(10);

    fork
      begin
        for (int row = 0; row < 7; row++) begin
          send_row(0, row);
        end
        for (int row = 0; row < 5; row++) begin
          send_row(1, row);
        end
        gate_open[1] = 1'b1;
        send_row(1, 5);

        // strip 2 waits for strip 0's tag to clear
        if (!busy_tag[1]) begin
          fail("strip 0 released before strip 2 was offered");
        end
        held = 0;
        send_row(2, 0);
        if (held < 50) begin
          fail($sformatf("strip 2 start held for %0d cycles only", held));
        end
        for (int row = 1; row < 7; row++) begin
          send_row(2, row);
        end
        send_row(2, 7, 97);

        // the last beat of strip 3 lands on the edge of its strip release
        for (int row = 0; row < 6; row++) begin
          send_row(3, row);
        end
        gap_percent = 0;
        for (int b = 0; b < 511; b++) begin
          send(pixel_pair(3, 6, b), b == 0, 1'b0);
        end
        gate_open[2] = 1'b1;
        wait (final_go != 0);
        @(negedge clk);
        while (edge_count + 2 != final_go + 18 + 16) begin
          @(negedge clk);
        end
        send(pixel_pair(3, 6, 511), 1'b0, 1'b0);
      end
      reader();
    join
    wait_edge(last_go + 80);

    // everything released, strip 0 scattered strip 1, closed rows freed
    for (int b = 0; b < BANKS; b++) begin
      if (ref_state[b] != FREE) begin
        fail($sformatf("bank %0d left in use", b));
      end
    end
    if (rows_checked != plan.size()) begin
      fail($sformatf("%0d rows checked", rows_checked));
    end
    if (max_used != BANKS) begin
      fail($sformatf("at most %0d banks in use", max_used));
    end
    if (freed_on_close != 2 || same_edge_release != 1) begin
      fail($sformatf("%0d rows freed on a closed tag, %0d on the release edge", freed_on_close, same_edge_release));
    end

    $display("tb_bank_map: %0d rows checked, %0d banks at most, %0d rows freed on a closed tag",
             rows_checked, max_used, freed_on_close);
    if (errors == 0) begin
      $display("PASS tb_bank_map");
    end else begin
      $display("FAIL tb_bank_map: %0d errors", errors);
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
