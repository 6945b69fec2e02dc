// ============================================================================
// tb_top_regs.sv : top-level registers, error cases and row timing test
// ============================================================================

module tb;

  timeunit 1ps;
  timeprecision 100fs;

  import ars_pkg::*;
  import ahb_test_pkg::*;

  localparam logic [15:0] ID_ADDR     = 16'h0000;
  localparam logic [15:0] CTRL_ADDR   = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] GEOM_ADDR   = 16'h000C;
  localparam logic [15:0] COEF_U      = 16'h1000;
  localparam logic [15:0] COEF_V      = 16'h1400;
  localparam logic [15:0] CORR_NEXT   = 16'h2000;
  localparam logic [15:0] CORR_LIVE   = 16'h3000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #344.5 clk = !clk;

  initial begin
    #917;
    forever #1250 hclk = !hclk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [63:0] src_data = '0;
  logic [3:0]  src_valid = '0;
  logic [3:0]  src_ready;
  logic [3:0]  src_row_start = '0;
  logic [3:0]  src_strip_start = '0;
  logic [39:0] dst_data;
  logic        dst_valid;
  logic        dst_row_start;
  logic        dst_strip_start;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [67:0] scan_out;

  ars_top u_dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .src_data(src_data), .src_valid(src_valid), .src_ready(src_ready),
    .src_row_start(src_row_start), .src_strip_start(src_strip_start),
    .dst_data(dst_data), .dst_valid(dst_valid), .dst_row_start(dst_row_start),
    .dst_strip_start(dst_strip_start),
    .ahb_hsel(hsel), .ahb_haddr(haddr), .ahb_htrans(htrans), .ahb_hwrite(hwrite),
    .ahb_hsize(hsize), .ahb_hwdata(hwdata), .ahb_hready(hready),
    .ahb_hreadyout(hreadyout), .ahb_hresp(hresp), .ahb_hrdata(hrdata),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  ahb_master u_master (
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans),
    .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata), .hready(hready),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata)
  );

  initial begin
    u_dut.u_lane0.lane_index = 0;
    u_dut.u_lane1.lane_index = 1;
    u_dut.u_lane2.lane_index = 2;
    u_dut.u_lane3.lane_index = 3;
  end

  // ==========================================================================
  // Checks and bus access
  // ==========================================================================

  int failures = 0;
  int checks   = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic run(input item_t item, output result_t result);
    int first;
    first = u_master.results.size();
    u_master.queue.push_back(item);
    u_master.wait_results(first + 1, 4000);
    if (u_master.results.size() <= first) begin
      failures++;
      $display("FAIL transfer to %h never completed", item.addr);
      result = '{item: item, error: 1, dropped: 1, rdata: 0, waits: 0};
    end else begin
      result = u_master.results[first];
    end
  endtask

  task automatic write(input bit [15:0] addr, input bit [31:0] value, input bit refused = 1'b0,
                       input bit [2:0] size = 3'd2);
    result_t r;
    run(make(addr, 1'b1, value, size), r);
    check(r.error == refused, $sformatf("write %h to %h answers %s", value, addr,
                                        r.error ? "ERROR" : "OKAY"));
  endtask

  task automatic read(input bit [15:0] addr, output bit [31:0] value, input bit refused = 1'b0,
                      input bit [2:0] size = 3'd2);
    result_t r;
    run(make(addr, 1'b0, 0, size), r);
    check(r.error == refused, $sformatf("read of %h answers %s", addr, r.error ? "ERROR" : "OKAY"));
    value = r.rdata;
  endtask

  task automatic expect_read(input bit [15:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] value;
    read(addr, value);
    check(value == expected, $sformatf("%s: %h reads %h, expected %h", what, addr, value, expected));
  endtask

  function automatic bit [15:0] lane_reg(input int lane, input int offset);
    return 16'(16'h0100 + 16'h80 * lane + offset);
  endfunction

  // ==========================================================================
  // Rows seen by the top and the lanes
  // ==========================================================================

  int cycle;
  int go_edges[$];
  int go_cols[$];
  bit go_strip[$];
  bit [63:0] next_table [256];
  bit [63:0] live_table [256];
  bit [63:0] row_table [$][256];
  int dst_errors = 0;
  int dst_pixels = 0;

  assign cycle = u_dut.u_lane0.edge_count;

  always @(negedge clk) begin
    if (u_dut.u_row_sched.strip_switch) begin
      live_table = next_table;
    end
    if (u_dut.u_row_sched.row_go) begin
      go_edges.push_back(cycle);
      go_cols.push_back(16 * int'(u_dut.u_row_sched.segments));
      go_strip.push_back(u_dut.u_row_sched.row_go_strip);
      row_table.push_back(live_table);
    end
  end

  // east edge: pixel n of the row issued at g leaves at g + 38 + n
  always @(negedge clk) begin
    bit        expect_valid;
    bit        expect_row;
    bit        expect_strip;
    bit [39:0] expect_data;
    expect_valid = 1'b0;
    expect_row   = 1'b0;
    expect_strip = 1'b0;
    foreach (go_edges[i]) begin
      int n;
      n = cycle - (go_edges[i] + GO_STAGES + POS_START + READ_LAG + LANE_LAT + DST_STAGES);
      if (n >= 0 && n < go_cols[i]) begin
        expect_valid = 1'b1;
        expect_row   = n == 0;
        expect_strip = n == 0 && go_strip[i];
        for (int l = 0; l < LANES; l++) begin
          expect_data[10*l +: 10] = u_dut.u_lane0.pixel(l, i, n);
        end
      end
    end
    if (u_dut.core_rst === 1'b0 && (dst_valid !== expect_valid || dst_row_start !== expect_row || dst_strip_start !== expect_strip
        || (expect_valid && dst_data !== expect_data))) begin
      dst_errors++;
      if (dst_errors < 5) begin
        $display("east edge differs in cycle %0d", cycle);
      end
    end
    if (dst_valid) begin
      dst_pixels++;
    end
  end

  task automatic check_rows(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      int g;
      g = go_edges[i];
      for (int l = 0; l < LANES; l++) begin
        int found;
        found = 0;
        case (l)
          0: foreach (u_dut.u_lane0.rows[j]) if (u_dut.u_lane0.rows[j].edge_at == g + GO_STAGES) found++;
          1: foreach (u_dut.u_lane1.rows[j]) if (u_dut.u_lane1.rows[j].edge_at == g + GO_STAGES) found++;
          2: foreach (u_dut.u_lane2.rows[j]) if (u_dut.u_lane2.rows[j].edge_at == g + GO_STAGES) found++;
          default: foreach (u_dut.u_lane3.rows[j]) if (u_dut.u_lane3.rows[j].edge_at == g + GO_STAGES) found++;
        endcase
        check(found == 1, $sformatf("row %0d: lane %0d captures row_go at g + 3", i, l));
        for (int k = 0; k < go_cols[i] / 16; k++) begin
          int edge_at;
          bit [63:0] data;
          edge_at = g + GO_STAGES + 16 * k + 4 * l + 1;
          data = row_table[i][64 * l + k];
          found = 0;
          case (l)
            0: foreach (u_dut.u_lane0.deltas[j]) if (u_dut.u_lane0.deltas[j].edge_at == edge_at && u_dut.u_lane0.deltas[j].seg == k && u_dut.u_lane0.deltas[j].data == data) found++;
            1: foreach (u_dut.u_lane1.deltas[j]) if (u_dut.u_lane1.deltas[j].edge_at == edge_at && u_dut.u_lane1.deltas[j].seg == k && u_dut.u_lane1.deltas[j].data == data) found++;
            2: foreach (u_dut.u_lane2.deltas[j]) if (u_dut.u_lane2.deltas[j].edge_at == edge_at && u_dut.u_lane2.deltas[j].seg == k && u_dut.u_lane2.deltas[j].data == data) found++;
            default: foreach (u_dut.u_lane3.deltas[j]) if (u_dut.u_lane3.deltas[j].edge_at == edge_at && u_dut.u_lane3.deltas[j].seg == k && u_dut.u_lane3.deltas[j].data == data) found++;
          endcase
          check(found == 1, $sformatf("row %0d: lane %0d captures segment %0d at E + %0d",
                                      i, l, k, 16 * k + 4 * l + 1));
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit [31:0] value;
    bit [63:0] word;
    int        beats_before;
    bit [15:0] unmapped[] = '{16'h0010, 16'h00FC, 16'h0158, 16'h017C, 16'h0300, 16'h0FFC,
                              16'h1800, 16'h1FFC, 16'h2800, 16'h2FFC, 16'h3800, 16'h4000,
                              16'hFFFC, 16'h0005, 16'h0102, 16'h2001};
    bit [31:0] bad_geometry[] = '{32'h0000_0020, 32'h0003_0390, 32'h0003_0000, 32'h0003_03F0,
                                  32'h0003_0000};

    repeat (40) @(posedge clk);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);

    // reset values
    expect_read(ID_ADDR, 32'h4152_5301, "ID");
    expect_read(CTRL_ADDR, 32'h0, "CTRL after reset");
    expect_read(STATUS_ADDR, 32'h0, "STATUS after reset");
    expect_read(GEOM_ADDR, 32'h0, "GEOM after reset");
    check(src_ready == '0, "src_ready low while disabled");

    // CTRL fields, COMMIT reads 0
    write(CTRL_ADDR, 32'h0000_0030);
    expect_read(CTRL_ADDR, 32'h0000_0030, "CTRL.READ_LANE");
    write(CTRL_ADDR, 32'h0000_0000);

    // ERROR: size
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        read(ID_ADDR, value, 1'b1, 3'(size));
        write(GEOM_ADDR, 32'h0003_0010, 1'b1, 3'(size));
        write(COEF_U, 32'h1234, 1'b1, 3'(size));
      end
    end
    expect_read(GEOM_ADDR, 32'h0, "GEOM after refused writes");

    // ERROR: unmapped, including an address that is not a multiple of 4
    foreach (unmapped[i]) begin
      read(unmapped[i], value, 1'b1);
      write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // ERROR: writes to read-only registers and the live table
    write(ID_ADDR, 32'h0, 1'b1);
    write(CORR_LIVE, 32'h1, 1'b1);
    write(CORR_LIVE + 4, 32'h1, 1'b1);
    expect_read(ID_ADDR, 32'h4152_5301, "ID after a refused write");

    // lane registers go to one lane only
    for (int l = 0; l < LANES; l++) begin
      write(lane_reg(l, 16'h00), 32'hC0DE_0000 + l);
      write(lane_reg(l, 16'h4C), 32'h0000_00A0 + l);
      write(lane_reg(l, 16'h50), 32'h0000_3F3E);
    end
    for (int l = 0; l < LANES; l++) begin
      expect_read(lane_reg(l, 16'h00), 32'hC0DE_0000 + l, $sformatf("lane %0d U_P0_LO", l));
      expect_read(lane_reg(l, 16'h4C), 32'h0000_00A0 + l, $sformatf("lane %0d V_A_HI", l));
    end
    check(u_dut.u_lane2.regs[0] == 32'hC0DE_0002 && u_dut.u_lane2.regs[19] == 32'hA2,
          "lane 2 holds its own values");

    // GEOM goes to every lane at lane address 0x016
    write(GEOM_ADDR, 32'hFFFF_FFFF);
    expect_read(GEOM_ADDR, 32'h0FFF_03FF, "GEOM fields");
    write(GEOM_ADDR, 32'h0003_0020);
    expect_read(GEOM_ADDR, 32'h0003_0020, "GEOM");
    check(u_dut.u_lane0.regs[22] == 32'h0003_0020 && u_dut.u_lane3.regs[22] == 32'h0003_0020,
          "GEOM written to the lanes");

    // coefficients: staging, all four lanes, capture, READ_LANE
    write(COEF_U + 8 * 5, 32'h1111_2222);
    check(u_dut.u_lane1.coef[5] == 64'h0, "a low-word write alone changes no entry");
    write(COEF_U + 8 * 5 + 4, 32'h3333_4444);
    write(COEF_V + 8 * 127, 32'h5555_6666);
    write(COEF_V + 8 * 127 + 4, 32'h7777_8888);
    for (int l = 0; l < LANES; l++) begin
      case (l)
        0: word = u_dut.u_lane0.coef[128 + 127];
        1: word = u_dut.u_lane1.coef[128 + 127];
        2: word = u_dut.u_lane2.coef[128 + 127];
        default: word = u_dut.u_lane3.coef[128 + 127];
      endcase
      check(word == 64'h7777_8888_5555_6666, $sformatf("coefficient written to lane %0d", l));
    end
    check(u_dut.u_lane2.coef[5] == 64'h3333_4444_1111_2222, "u coefficient entry 5");
    u_dut.u_lane2.coef[9] = 64'hAAAA_0002_BBBB_0002;
    u_dut.u_lane3.coef[9] = 64'hAAAA_0003_BBBB_0003;
    write(CTRL_ADDR, 32'h0000_0020);
    expect_read(COEF_U + 8 * 9, 32'hBBBB_0002, "low word from READ_LANE 2");
    expect_read(COEF_U + 8 * 9 + 4, 32'hAAAA_0002, "high word from the capture register");
    write(CTRL_ADDR, 32'h0000_0030);
    expect_read(COEF_U + 8 * 9, 32'hBBBB_0003, "low word from READ_LANE 3");
    expect_read(CORR_NEXT + 8 * 3 + 4, 32'hAAAA_0003, "capture register shared by all tables");
    expect_read(COEF_V + 8 * 127, 32'h5555_6666, "v coefficient low word");
    expect_read(COEF_V + 8 * 127 + 4, 32'h7777_8888, "v coefficient high word");

    // staging register shared by all tables
    write(CORR_NEXT + 8 * 40, 32'h9999_0000);
    write(COEF_U + 8 * 6 + 4, 32'h9999_1111);
    check(u_dut.u_lane0.coef[6] == 64'h9999_1111_9999_0000, "staging register shared by all tables");

    // correction table of the first strip, read back through the capture register
    for (int e = 0; e < 256; e++) begin
      word = {32'($urandom), 32'($urandom)};
      write(CORR_NEXT + 16'(8 * e), word[31:0]);
      write(CORR_NEXT + 16'(8 * e) + 4, word[63:32]);
      next_table[e] = word;
    end
    for (int e = 0; e < 256; e += 51) begin
      expect_read(CORR_NEXT + 16'(8 * e), next_table[e][31:0], "next table low word");
      expect_read(CORR_NEXT + 16'(8 * e) + 4, next_table[e][63:32], "next table high word");
    end

    // commit with an invalid geometry, then a valid one
    write(GEOM_ADDR, 32'h0003_0018);
    write(CTRL_ADDR, 32'h0000_0002);
    expect_read(STATUS_ADDR, 32'h0000_0008, "GEOM_ERR after a bad commit");
    write(STATUS_ADDR, 32'h0000_0008);
    expect_read(STATUS_ADDR, 32'h0000_0000, "GEOM_ERR cleared");
    foreach (bad_geometry[i]) begin
      write(GEOM_ADDR, bad_geometry[i]);
      write(CTRL_ADDR, 32'h0000_0002);
      expect_read(STATUS_ADDR, 32'h0000_0008, $sformatf("geometry %h refused at commit", bad_geometry[i]));
      write(STATUS_ADDR, 32'h0000_0008);
    end
    write(GEOM_ADDR, 32'h0003_0020);
    write(CTRL_ADDR, 32'h0000_0002);
    expect_read(STATUS_ADDR, 32'h0000_0002, "COMMIT_PENDING");

    // ERROR while COMMIT_PENDING: shadow writes, reads still allowed
    write(GEOM_ADDR, 32'h0001_0010, 1'b1);
    write(lane_reg(1, 16'h08), 32'h1, 1'b1);
    write(lane_reg(1, 16'h50), 32'h1, 1'b1);
    write(CORR_NEXT, 32'h1, 1'b1);
    write(CORR_NEXT + 4, 32'h1, 1'b1);
    write(lane_reg(1, 16'h54), 32'h3F);
    expect_read(GEOM_ADDR, 32'h0003_0020, "GEOM kept while pending");
    expect_read(lane_reg(1, 16'h08), 32'h0, "lane shadow kept while pending");
    expect_read(CORR_NEXT + 8 * 7, next_table[7][31:0], "next table readable while pending");
    write(CTRL_ADDR, 32'h0000_0002);
    expect_read(STATUS_ADDR, 32'h0000_0002, "COMMIT while pending has no further effect");

    // run the strip: BUSY refuses coefficient accesses
    check(src_ready == '0, "src_ready low before ENABLE");
    write(CTRL_ADDR, 32'h0000_0001);
    repeat (4) @(posedge clk);
    check(src_ready == '1, "src_ready high with ENABLE");
    read(COEF_U, value, 1'b1);
    write(COEF_U, 32'h1, 1'b1);
    write(COEF_V + 4, 32'h1, 1'b1);
    read(COEF_V + 4, value, 1'b1);
    while (go_edges.size() < 3) begin
      @(posedge clk);
    end
    expect_read(STATUS_ADDR, 32'h0000_0001, "BUSY, commit taken");
    for (int e = 0; e < 256; e += 37) begin
      expect_read(CORR_LIVE + 16'(8 * e), live_table[e][31:0], "live table low word");
      expect_read(CORR_LIVE + 16'(8 * e) + 4, live_table[e][63:32], "live table high word");
    end

    // second strip with its own table, written while the first runs
    for (int e = 0; e < 256; e++) begin
      word = {32'($urandom), 32'($urandom)};
      write(CORR_NEXT + 16'(8 * e), word[31:0]);
      write(CORR_NEXT + 16'(8 * e) + 4, word[63:32]);
      next_table[e] = word;
    end
    write(GEOM_ADDR, 32'h0002_0010);
    write(CTRL_ADDR, 32'h0000_0003);
    while (go_edges.size() < 5) begin
      @(posedge clk);
    end
    check(go_strip[3] && !go_strip[4] && go_cols[3] == 16, "second strip starts with its own geometry");

    // ENABLE cleared: BUSY until the last pixel has left, then coefficients open
    write(CTRL_ADDR, 32'h0000_0000);
    check(src_ready == '0, "src_ready low after ENABLE is cleared");
    repeat (200) @(posedge clk);
    expect_read(STATUS_ADDR, 32'h0000_0000, "BUSY cleared after the drain");
    write(COEF_U + 8 * 100, 32'h0000_0064);
    write(COEF_U + 8 * 100 + 4, 32'h0000_0001);
    check(go_edges.size() == 5, "five rows issued");
    check_rows(0, 5);

    // lane mismatch, sticky and write 1 to clear
    u_dut.u_lane3.skew_valid = 1'b1;
    write(GEOM_ADDR, 32'h0001_0010);
    write(CTRL_ADDR, 32'h0000_0003);
    while (go_edges.size() < 6) begin
      @(posedge clk);
    end
    write(CTRL_ADDR, 32'h0000_0000);
    repeat (100) @(posedge clk);
    u_dut.u_lane3.skew_valid = 1'b0;
    expect_read(STATUS_ADDR, 32'h0000_0004, "LANE_MISMATCH");
    write(STATUS_ADDR, 32'h0000_0004);
    expect_read(STATUS_ADDR, 32'h0000_0000, "LANE_MISMATCH cleared");

    // slices: beats pass only with ENABLE
    beats_before = u_dut.u_lane3.beats;
    @(posedge clk);
    #1;
    src_valid = '1;
    repeat (50) @(posedge clk);
    check(u_dut.u_lane3.beats == beats_before, "no beat taken while disabled");
    write(CTRL_ADDR, 32'h0000_0001);
    repeat (50) @(posedge clk);
    check(u_dut.u_lane3.beats > beats_before + 40, "beats flow with ENABLE");
    write(CTRL_ADDR, 32'h0000_0000);
    #1;
    src_valid = '0;

    // core reset: ERROR while in reset, registers cleared after it
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    check(src_ready == '0, "src_ready low in reset");
    read(ID_ADDR, value, 1'b1);
    write(GEOM_ADDR, 32'h0001_0010, 1'b1);
    rst_n = 1'b1;
    repeat (10) @(posedge hclk);
    expect_read(GEOM_ADDR, 32'h0, "GEOM cleared by the core reset");
    expect_read(STATUS_ADDR, 32'h0, "STATUS cleared by the core reset");

    check(dst_errors == 0, $sformatf("east edge matches in every cycle (%0d cycles differ)", dst_errors));
    check(dst_pixels == 3 * 32 + 2 * 16 + 16, $sformatf("east edge carried %0d pixel cycles", dst_pixels));
    check(u_dut.u_lane0.cfg_errors == 0, "configuration accesses at least 8 cycles apart");
    check(u_master.shape_errors == 0, "ERROR responses have two cycles");
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("tb_top_regs failed");
    end
    $finish;
  end

endmodule
