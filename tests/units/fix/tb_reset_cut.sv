// ============================================================================
// tb_reset_cut.sv : writes cut by an asynchronous fabric reset
// ============================================================================

module tb_reset_cut;

  timeunit 1ps;
  timeprecision 100fs;

  import ars_pkg::*;

  localparam logic [15:0] CTRL_ADDR   = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] GEOM_ADDR   = 16'h000C;
  localparam logic [15:0] CORR_NEXT   = 16'h2000;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam realtime HCLK_HALF = 1250.0;
  localparam realtime CLK_HALF  = 344.5;
  localparam realtime DRIVE     = 100.0;
  localparam realtime MIN_RESET = 32 * 2 * CLK_HALF;

  // Falls inside the data phase's first cycle, then two after its first
  // edge, where the write may land.
  localparam int      CUTS = 10;
  localparam realtime FALLS [12] = '{150.0, 400.0, 700.0, 1000.0, 1250.0, 1500.0, 1800.0, 2100.0, 2350.0,
                                     2480.0, 2600.0, 3750.0};
  localparam int      PHASES = 8;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The core clock is realigned to a chosen phase after a fabric edge
  // before each cut, by stretching one low phase.
  logic    clk = 1'b0;
  logic    hclk = 1'b0;
  realtime core_phase = 31.0;
  bit      realign = 1'b0;

  initial begin
    #917;
    forever #(HCLK_HALF) hclk = !hclk;
  end

  initial begin
    forever begin
      #(CLK_HALF);
      if (realign) begin
        @(posedge hclk);
        #(core_phase);
        realign = 1'b0;
      end
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design, with the lane stand-ins
  // ==========================================================================

  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [3:0]  src_ready;
  logic [39:0] dst_data;
  logic        dst_valid;
  logic        dst_row_start;
  logic        dst_strip_start;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [67:0] scan_out;
  logic        data_phase = 1'b0;

  assign hready = data_phase ? hreadyout : 1'b1;

  ars_top u_dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .src_data('0), .src_valid('0), .src_ready(src_ready), .src_row_start('0), .src_strip_start('0),
    .dst_data(dst_data), .dst_valid(dst_valid), .dst_row_start(dst_row_start),
    .dst_strip_start(dst_strip_start),
    .ahb_hsel(hsel), .ahb_haddr(haddr), .ahb_htrans(htrans), .ahb_hwrite(hwrite),
    .ahb_hsize(hsize), .ahb_hwdata(hwdata), .ahb_hready(hready),
    .ahb_hreadyout(hreadyout), .ahb_hresp(hresp), .ahb_hrdata(hrdata),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  initial begin
    u_dut.u_lane0.lane_index = 0;
    u_dut.u_lane1.lane_index = 1;
    u_dut.u_lane2.lane_index = 2;
    u_dut.u_lane3.lane_index = 3;
  end

  // ==========================================================================
  // Core-side writes
  // ==========================================================================

  bit          watch = 1'b0;
  int          core_writes = 0;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;

  always @(posedge clk) begin
    if (watch && u_dut.access_valid && u_dut.access_write) begin
      core_writes++;
      core_addr  = u_dut.access_addr;
      core_wdata = u_dut.access_wdata;
    end
  end

  // ==========================================================================
  // Master
  // ==========================================================================

  // Counters start at their declaration. Set at the start of the sweep
  // instead, the optimizer took them as constant across the suspended tasks.
  int errors       = 0;
  int setup_errors = 0;

  task automatic access(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic resp);
    int waited;
    @(posedge hclk);
    #(DRIVE);
    hsel   = 1'b1;
    htrans = NONSEQ;
    haddr  = addr;
    hwrite = write;
    hsize  = 3'd2;
    @(posedge hclk);
    #(DRIVE);
    data_phase = 1'b1;
    hsel       = 1'b0;
    htrans     = IDLE;
    hwdata     = wdata;
    waited     = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (!hreadyout && waited < 400);
    rdata = hrdata;
    resp  = hresp || !hreadyout;
    #(DRIVE);
    data_phase = 1'b0;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic        resp;
    access(addr, 1'b1, value, rdata, resp);
    if (resp) begin
      setup_errors++;
      $display("FAIL setup write of %h to %h answered ERROR", value, addr);
    end
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] value);
    logic resp;
    access(addr, 1'b0, '0, value, resp);
    if (resp) begin
      setup_errors++;
      $display("FAIL read of %h answered ERROR", addr);
    end
  endtask

  // Address phase sampled at edge N, the data phase's first edge N + 1.
  // At the fall the master, reset with the slave, drops to IDLE and
  // drives the inverted data.
  task automatic cut_write(input logic [15:0] addr, input logic [31:0] value, input realtime fall);
    @(posedge hclk);
    #(DRIVE);
    hsel   = 1'b1;
    htrans = NONSEQ;
    haddr  = addr;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(posedge hclk);
    watch = 1'b1;
    #(DRIVE);
    data_phase = 1'b1;
    hsel       = 1'b0;
    htrans     = IDLE;
    hwdata     = value;
    #(fall - DRIVE);
    hresetn    = 1'b0;
    data_phase = 1'b0;
    hsel       = 1'b0;
    htrans     = IDLE;
    hwdata     = ~value;
    #(MIN_RESET);
    hresetn = 1'b1;
    repeat (6) @(posedge hclk);
  endtask

  // ==========================================================================
  // Targets
  // ==========================================================================

  typedef enum int {
    SHADOW,
    CTRL,
    STATUS_CLEAR,
    LANE_STATUS_CLEAR,
    TABLE_ENTRY
  } target_t;

  localparam logic [15:0] SHADOW_ADDR      = 16'h0100 + 16'h80 * 2 + 16'h08;
  localparam logic [15:0] LANE_STATUS_ADDR = 16'h0100 + 16'h80 * 1 + 16'h54;
  localparam logic [15:0] ENTRY_ADDR       = CORR_NEXT + 16'd8 * 16'd5;
  localparam logic [31:0] SHADOW_OLD       = 32'h1234_5678;
  localparam logic [63:0] ENTRY_OLD        = 64'h3333_4444_1111_2222;
  localparam logic [31:0] STAGED_LOW       = 32'h5555_6666;

  int landed           = 0;
  int failed_cases [5] = '{default: 0};
  int cases_run    [5] = '{default: 0};

  task automatic restart();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(MIN_RESET);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
  endtask

  task automatic prepare(input target_t target);
    logic [31:0] value;
    restart();
    case (target)
      SHADOW: begin
        write(SHADOW_ADDR, SHADOW_OLD);
      end
      CTRL: begin
        write(GEOM_ADDR, 32'h0001_0010);
      end
      STATUS_CLEAR: begin
        write(CTRL_ADDR, 32'h2);
        read(STATUS_ADDR, value);
        if (value[3] !== 1'b1) begin
          setup_errors++;
          $display("FAIL setup: a commit with GEOM 0 left STATUS %h", value);
        end
      end
      LANE_STATUS_CLEAR: begin
        u_dut.u_lane1.regs[21] = 32'h3F;
      end
      default: begin
        write(ENTRY_ADDR, ENTRY_OLD[31:0]);
        write(ENTRY_ADDR + 16'd4, ENTRY_OLD[63:32]);
        write(ENTRY_ADDR, STAGED_LOW);
      end
    endcase
  endtask

  function automatic logic [15:0] address_of(input target_t target);
    case (target)
      SHADOW:            return SHADOW_ADDR;
      CTRL:              return CTRL_ADDR;
      STATUS_CLEAR:      return STATUS_ADDR;
      LANE_STATUS_CLEAR: return LANE_STATUS_ADDR;
      default:           return ENTRY_ADDR + 16'd4;
    endcase
  endfunction

  // COMMIT for CTRL, clears of nothing for the W1C registers
  function automatic logic [31:0] value_of(input target_t target, input int index);
    case (target)
      SHADOW:            return 32'h0F0F_0000 | 32'(index);
      CTRL:              return 32'h0000_0002;
      STATUS_CLEAR:      return 32'h0000_0000;
      LANE_STATUS_CLEAR: return 32'h0000_0000;
      default:           return 32'h7777_0000 | 32'(index);
    endcase
  endfunction

  // What the core shows after the cut, and whether it is allowed: the old
  // state always, the written value only when the data phase's first edge
  // came before the fall.
  task automatic judge(input target_t target, input logic [31:0] value, input logic may_land, output logic good,
                       output string seen);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] status;
    case (target)
      SHADOW: begin
        read(SHADOW_ADDR, low);
        seen = $sformatf("register %h", low);
        good = low === SHADOW_OLD || may_land && low === value;
      end
      CTRL: begin
        read(CTRL_ADDR, low);
        read(STATUS_ADDR, status);
        seen = $sformatf("CTRL %h, STATUS %h", low, status);
        good = low === 32'h0 && (status[1] === 1'b0 || may_land) && status[3] === 1'b0;
      end
      STATUS_CLEAR: begin
        read(STATUS_ADDR, status);
        seen = $sformatf("STATUS %h", status);
        good = status[3] === 1'b1;
      end
      LANE_STATUS_CLEAR: begin
        read(LANE_STATUS_ADDR, low);
        seen = $sformatf("LANE_STATUS %h", low);
        good = low === 32'h3F;
      end
      default: begin
        read(ENTRY_ADDR, low);
        read(ENTRY_ADDR + 16'd4, high);
        seen = $sformatf("entry %h_%h", high, low);
        good = {high, low} === ENTRY_OLD || may_land && {high, low} === {value, STAGED_LOW};
      end
    endcase
  endtask

  task automatic run_case(input target_t target, input int fall_index, input int phase_index);
    logic [31:0] value;
    logic        may_land;
    logic        good;
    string       seen;
    int          index;

    index    = (int'(target) * 16 + fall_index) * 16 + phase_index;
    value    = value_of(target, index);
    may_land = fall_index >= CUTS;

    prepare(target);
    core_phase = 31.0 + 86.0 * phase_index;
    realign    = 1'b1;
    wait (!realign);
    core_writes = 0;
    cut_write(address_of(target), value, FALLS[fall_index]);
    repeat (20) @(posedge hclk);
    watch = 1'b0;

    judge(target, value, may_land, good, seen);
    if (!may_land && core_writes != 0) begin
      good = 1'b0;
      seen = {seen, $sformatf(", %0d core write of %h to %h", core_writes, core_wdata, core_addr)};
    end
    landed += int'(may_land && core_writes != 0);
    if (may_land && core_writes != 0 && core_wdata !== value) begin
      good = 1'b0;
      seen = {seen, $sformatf(", core write of %h to %h", core_wdata, core_addr)};
    end

    cases_run[target]++;
    if (!good) begin
      failed_cases[target]++;
      errors++;
      $display("FAIL %s write of %h, hresetn %0.0f ps after the address edge, core clock %0.0f ps after hclk: %s",
               target.name(), value, FALLS[fall_index], core_phase, seen);
    end
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  initial begin
    target_t target;

    target = target.first();
    forever begin
      for (int fall = 0; fall < $size(FALLS); fall++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          run_case(target, fall, phase);
        end
      end
      $display("%s: %0d cases, %0d failed", target.name(), cases_run[target], failed_cases[target]);
      if (target == target.last()) begin
        break;
      end
      target = target.next();
    end

    $display("tb_reset_cut: %0d cases with the fall before the data edge, %0d after it (%0d landed), %0d failed, %0d setup errors",
             5 * CUTS * PHASES, 5 * ($size(FALLS) - CUTS) * PHASES, landed, errors, setup_errors);
    if (errors == 0 && setup_errors == 0) begin
      $display("PASS tb_reset_cut");
    end else begin
      $display("FAIL tb_reset_cut");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_reset_cut: watchdog");
    $finish;
  end

endmodule
