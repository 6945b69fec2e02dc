// ============================================================================
// tb_lane_writer.sv : unit testbench of the write packer and line buffer
// ============================================================================

module tb_lane_writer;
  import ars_pkg::*;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = !clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                   in_valid;
  logic                   in_ready;
  logic [15:0]            in_data;
  logic                   in_row_start;
  logic                   in_strip_start;
  logic [3:0]             free_bank;
  logic                   has_free;
  logic [1:0]             busy_tag;
  logic                   alloc;
  logic                   alloc_strip;
  logic                   alloc_tag;
  logic [ROW_W-1:0]       alloc_row;
  logic [3:0]             fill_bank;
  logic                   fill_done;
  logic                   fill_abort;
  logic [BANKS-1:0]       wr_sel;
  logic [WORD_AW-1:0]     wr_addr;
  logic [31:0]            wr_data;
  logic                   input_err;
  logic [BANKS-1:0]       filling;
  logic                   rd_en;
  logic [WORD_AW-1:0]     rd_addr;
  logic [BANKS-1:0][31:0] rd_data;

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
  // Bank states standing in for the bank map
  // ==========================================================================

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;

  logic [1:0]       bank_state [BANKS];
  logic             bank_tag   [BANKS];
  logic [ROW_W-1:0] bank_row   [BANKS];
  logic [BANKS-1:0] release_mask;

  always_comb begin
    free_bank = '0;
    has_free  = 1'b0;
    busy_tag  = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_state[b] == FREE) begin
        free_bank = 4'(b);
        has_free  = 1'b1;
      end else begin
        busy_tag[bank_tag[b]] = 1'b1;
      end
      filling[b] = bank_state[b] == FILLING;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_state[b] <= FREE;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (release_mask[b]) begin
          bank_state[b] <= FREE;
        end
      end
      if (alloc) begin
        bank_state[free_bank] <= FILLING;
        bank_tag[free_bank]   <= alloc_tag;
        bank_row[free_bank]   <= alloc_row;
      end
      if (fill_done) begin
        bank_state[fill_bank] <= FULL;
      end
      if (fill_abort) begin
        bank_state[fill_bank] <= FREE;
      end
    end
  end

  // ==========================================================================
  // Reference behaviour
  // ==========================================================================

  int          errors;
  int          beats_taken;
  int          input_errs;
  int          allocs;
  int          aborts;
  int          rows_done;

  logic        ref_discard;
  logic [8:0]  ref_beat;
  logic        ref_tag;
  int          ref_row;
  logic [3:0]  ref_bank;
  logic [15:0] ref_low;
  logic [31:0] ref_mem [BANKS][256];

  logic        exp_write;
  logic [3:0]  exp_bank;
  logic [7:0]  exp_addr;
  logic [31:0] exp_data;
  logic        exp_done;
  logic        exp_err;

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  always @(posedge clk) begin
    if (rst) begin
      ref_discard = 1'b1;
      ref_beat    = '0;
      ref_tag     = 1'b0;
      ref_row     = 0;
      exp_write   = 1'b0;
      exp_done    = 1'b0;
      exp_err     = 1'b0;
    end else begin
      // outputs of the previous beat
      if (wr_sel != (exp_write ? BANKS'(1) << exp_bank : '0)) begin
        fail($sformatf("wr_sel %b, expected bank %0d write %0b", wr_sel, exp_bank, exp_write));
      end
      if (exp_write && (wr_addr != exp_addr || wr_data != exp_data)) begin
        fail($sformatf("write %h at %0d, expected %h at %0d", wr_data, wr_addr, exp_data, exp_addr));
      end
      if (fill_done != exp_done) begin
        fail("fill_done out of step");
      end
      if (input_err != exp_err) begin
        fail("input_err out of step");
      end
      if (exp_write) begin
        ref_mem[exp_bank][exp_addr] = exp_data;
      end
      rows_done += int'(fill_done);
      input_errs += int'(input_err);

      exp_write = 1'b0;
      exp_done  = 1'b0;
      exp_err   = 1'b0;

      // this cycle's beat
      if (in_valid && in_ready) begin
        logic       drop;
        logic       first;
        logic [8:0] pos;

        beats_taken++;
        drop    = ref_discard && !in_strip_start;
        exp_err = drop || (in_row_start != (ref_beat == 0)) || (in_strip_start && !in_row_start);
        first   = !drop && (in_strip_start || ref_beat == 0);
        pos     = in_strip_start ? 9'd0 : ref_beat;

        if (alloc != first || alloc_strip != (first && in_strip_start)) begin
          fail("alloc out of step");
        end
        if (fill_abort != (!drop && in_strip_start && ref_beat != 0)) begin
          fail("fill_abort out of step");
        end
        aborts += int'(fill_abort);

        if (!drop) begin
          if (first) begin
            allocs++;
            if (alloc_tag != (in_strip_start ? !ref_tag : ref_tag)) begin
              fail("alloc_tag wrong");
            end
            if (int'(alloc_row) != (in_strip_start ? 0 : ref_row)) begin
              fail($sformatf("alloc_row %0d, expected %0d", alloc_row, ref_row));
            end
            ref_bank = free_bank;
            ref_row  = (in_strip_start ? 0 : ref_row) + 1;
          end
          if (in_strip_start) begin
            ref_tag     = !ref_tag;
            ref_discard = 1'b0;
          end
          if (!pos[0]) begin
            ref_low = in_data;
          end else begin
            exp_write = 1'b1;
            exp_bank  = ref_bank;
            exp_addr  = pos[8:1];
            exp_data  = {in_data, ref_low};
            exp_done  = &pos;
          end
          ref_beat = pos + 9'd1;
        end
      end else if (alloc || fill_abort) begin
        fail("bank request without a beat");
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int unsigned seed;
  int          gap_percent;
  int          ready_low;

  function automatic logic [15:0] pixel_pair(input int strip, input int row, input int beat);
    return 16'(strip * 40503 + row * 2654 + beat * 97 + 13);
  endfunction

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
      ready_low += int'(!in_ready);
    end
    @(posedge clk);
    #1;
    in_valid = 1'b0;
  endtask

  task automatic send_row(input int strip, input int row, input logic strip_start, input int beats = 512);
    for (int b = 0; b < beats; b++) begin
      send(pixel_pair(strip, row, b), b == 0, strip_start && b == 0);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic release_banks(input logic [BANKS-1:0] mask);
    @(negedge clk);
    release_mask = mask;
    @(negedge clk);
    release_mask = '0;
  endtask

  task automatic check_count(input string what, input int got, input int want);
    if (got != want) begin
      fail($sformatf("%s: %0d, expected %0d", what, got, want));
    end
  endtask

  // read every full bank back through the line buffer
  task automatic read_back();
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      rd_en   = 1'b1;
      rd_addr = 8'(a);
      @(posedge clk);
      #1;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_state[b] == FULL && rd_data[b] !== ref_mem[b][a]) begin
          fail($sformatf("bank %0d word %0d reads %h, expected %h", b, a, rd_data[b], ref_mem[b][a]));
        end
      end
    end
    @(negedge clk);
    rd_en = 1'b0;
  endtask

  initial begin
    errors       = 0;
    beats_taken  = 0;
    input_errs   = 0;
    allocs       = 0;
    aborts       = 0;
    rows_done    = 0;
    ready_low    = 0;
    gap_percent  = 0;
    in_valid     = 1'b0;
    in_row_start = 1'b0;
    in_strip_start = 1'b0;
    in_data      = '0;
    release_mask = '0;
    rd_en        = 1'b0;
    rd_addr      = '0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    rst = 1'b1;
    idle(4);
    rst = 1'b0;

    // discard until the first strip start
    send(16'h1111, 1'b1, 1'b0);
    send(16'h2222, 1'b0, 1'b0);
    send(16'h3333, 1'b0, 1'b0);
    idle(3);
    check_count("errors while discarding", input_errs, 3);
    check_count("allocations while discarding", allocs, 0);

    // three clean rows of strip 1
    gap_percent = 20;
    send_row(1, 0, 1'b1);
    send_row(1, 1, 1'b0);
    send_row(1, 2, 1'b0);
    idle(3);
    check_count("errors on clean rows", input_errs, 3);
    check_count("rows written", rows_done, 3);
    if (bank_state[0] != FULL || bank_state[1] != FULL || bank_state[2] != FULL || !bank_tag[0]) begin
      fail("strip 1 rows not in banks 0 to 2 with tag 1");
    end
    read_back();

    // misplaced, missing and lone markers
    for (int b = 0; b < 512; b++) begin
      send(pixel_pair(1, 3, b), b == 0 || b == 100, 1'b0);
    end
    for (int b = 0; b < 512; b++) begin
      send(pixel_pair(1, 4, b), 1'b0, 1'b0);
    end
    idle(3);
    check_count("errors after marker faults", input_errs, 5);
    check_count("rows after marker faults", rows_done, 5);
    check_count("row number of row 4", int'(bank_row[4]), 4);

    // a lone strip start realigns mid-row and frees the open bank
    send_row(1, 5, 1'b0, 77);
    send(pixel_pair(2, 0, 0), 1'b0, 1'b1);
    for (int b = 1; b < 512; b++) begin
      send(pixel_pair(2, 0, b), 1'b0, 1'b0);
    end
    idle(3);
    check_count("errors after lone strip start", input_errs, 6);
    check_count("aborted rows", aborts, 1);
    if (bank_state[5] != FREE || bank_state[6] != FULL || bank_tag[6] || bank_row[6] != 0) begin
      fail("aborted row not freed, or strip 2 row 0 misplaced");
    end

    // fill every bank, then the next row waits for a free one
    for (int r = 1; r < 7; r++) begin
      send_row(2, r, 1'b0);
    end
    idle(3);
    if (has_free) begin
      fail("banks left free");
    end
    gap_percent = 0;
    ready_low   = 0;
    fork
      send_row(2, 7, 1'b0);
      begin
        idle(40);
        release_banks(12'b0000_0000_0001);
      end
    join
    idle(3);
    if (ready_low < 40) begin
      fail($sformatf("row start held for %0d cycles only", ready_low));
    end
    if (bank_state[0] != FULL || bank_row[0] != 7) begin
      fail("row 7 did not take the freed bank 0");
    end
    read_back();

    // a strip start waits while its tag is still in use (banks 1 to 4)
    release_banks(12'b0000_0010_0000);
    ready_low   = 0;
    fork
      send_row(3, 0, 1'b1);
      begin
        idle(20);
        release_banks(12'b0000_0000_0110);
        idle(20);
        release_banks(12'b0000_0001_1000);
      end
    join
    idle(3);
    if (ready_low < 40) begin
      fail($sformatf("strip start held for %0d cycles only", ready_low));
    end
    if (bank_state[1] != FULL || !bank_tag[1] || bank_row[1] != 0) begin
      fail("strip 3 row 0 not in bank 1 with tag 1");
    end
    check_count("errors at the end", input_errs, 6);
    read_back();

    idle(5);
    $display("tb_lane_writer: %0d beats, %0d rows, %0d input errors", beats_taken, rows_done, input_errs);
    if (errors == 0) begin
      $display("PASS tb_lane_writer");
    end else begin
      $display("FAIL tb_lane_writer: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
