// ============================================================================
// tb_ahb_bridge.sv : AHB-Lite slave and register bridge test
// ============================================================================

module tb;

  timeunit 1ps;
  timeprecision 100fs;

  import ahb_test_pkg::*;

  localparam logic [15:0] REFUSED_ADDR = 16'h0EE0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // 1.45 GHz core clock, 400 MHz fabric clock with an offset
  always #344.5 clk = !clk;

  initial begin
    #731;
    forever #1250 hclk = !hclk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_rst;
  logic        fabric_rst;
  logic        core_rst_fabric;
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
  logic        slave_start;
  logic [15:0] slave_addr;
  logic        slave_write;
  logic        slave_size_ok;
  logic [31:0] slave_wdata;
  logic        slave_done;
  logic        slave_error;
  logic [31:0] slave_rdata;
  logic        req;
  logic [15:0] req_addr;
  logic        req_write;
  logic        req_size_ok;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        access_valid;
  logic [15:0] access_addr;
  logic        access_write;
  logic        access_size_ok;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  ars_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst(core_rst));
  ars_reset_sync u_fabric_reset (.clk(hclk), .rst_n(hresetn), .test_mode(1'b0), .rst(fabric_rst));
  ars_reset_sync u_core_reset_fabric (.clk(hclk), .rst_n(rst_n), .test_mode(1'b0), .rst(core_rst_fabric));

  ahb_master u_master (
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans),
    .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata), .hready(hready),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata)
  );

  ars_ahb_slave u_slave (
    .hclk(hclk), .hrst(fabric_rst), .core_rst(core_rst_fabric),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize),
    .hwdata(hwdata), .hready(hready), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .access_start(slave_start), .access_addr(slave_addr), .access_write(slave_write),
    .access_size_ok(slave_size_ok), .access_wdata(slave_wdata), .access_done(slave_done),
    .access_error(slave_error), .access_rdata(slave_rdata)
  );

  ars_bridge_fabric u_fabric (
    .hclk(hclk), .rst(fabric_rst || core_rst_fabric),
    .access_start(slave_start), .access_addr(slave_addr), .access_write(slave_write),
    .access_size_ok(slave_size_ok), .access_wdata(slave_wdata), .access_done(slave_done),
    .access_error(slave_error), .access_rdata(slave_rdata),
    .req(req), .req_addr(req_addr), .req_write(req_write), .req_size_ok(req_size_ok),
    .req_wdata(req_wdata), .ack(ack), .ack_error(ack_error), .ack_rdata(ack_rdata)
  );

  ars_bridge_core u_core (
    .clk(clk), .rst(core_rst),
    .req(req), .req_addr(req_addr), .req_write(req_write), .req_size_ok(req_size_ok),
    .req_wdata(req_wdata), .ack(ack), .ack_error(ack_error), .ack_rdata(ack_rdata),
    .access_valid(access_valid), .access_addr(access_addr), .access_write(access_write),
    .access_size_ok(access_size_ok), .access_wdata(access_wdata), .access_done(access_done),
    .access_error(access_error), .access_rdata(access_rdata)
  );

  // ==========================================================================
  // Core-side register model with variable latency
  // ==========================================================================

  typedef struct {
    bit [15:0] addr;
    bit        write;
    bit [31:0] wdata;
  } log_t;

  bit [31:0] memory [bit [15:0]];
  log_t      executed[$];
  int        latency_min = 1;
  int        latency_max = 12;
  int        latency_left;
  bit        working = 1'b0;

  always @(posedge clk) begin
    log_t entry;
    access_done <= 1'b0;
    if (core_rst) begin
      working = 1'b0;
    end else if (access_valid) begin
      if (working) begin
        $error("access taken while the previous one is open");
      end
      working      = 1'b1;
      latency_left = $urandom_range(latency_min, latency_max);
    end else if (working) begin
      if (latency_left == 0) begin
        working      = 1'b0;
        access_done  <= 1'b1;
        access_error <= !access_size_ok || access_addr == REFUSED_ADDR;
        access_rdata <= memory.exists(access_addr) ? memory[access_addr] : {16'hDEAD, access_addr};
        if (access_size_ok && access_addr != REFUSED_ADDR) begin
          entry = '{addr: access_addr, write: access_write, wdata: access_wdata};
          executed.push_back(entry);
          if (access_write) begin
            memory[access_addr] = access_wdata;
          end
        end
      end else begin
        latency_left--;
      end
    end
  end

  // ==========================================================================
  // Checks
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
    u_master.wait_results(first + 1, 2000);
    if (u_master.results.size() <= first) begin
      failures++;
      $display("FAIL transfer to %h never completed", item.addr);
      result = '{item: item, error: 1, dropped: 1, rdata: 0, waits: 0};
    end else begin
      result = u_master.results[first];
    end
  endtask

  function automatic int times_executed(input bit [31:0] tag);
    int count;
    count = 0;
    foreach (executed[i]) begin
      if (executed[i].write && executed[i].wdata == tag) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic round_trip(input bit [15:0] addr, input bit [31:0] value, input string what);
    result_t r;
    run(make(addr, 1'b1, value), r);
    check(!r.error && !r.dropped, {what, ": write OKAY"});
    run(make(addr, 1'b0, 0), r);
    check(!r.error && !r.dropped && r.rdata == value, $sformatf("%s: read back %h", what, r.rdata));
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // reset cases reached in the core half
  int withdrawn_done   = 0;
  int withdrawn_reused = 0;

  always @(posedge clk) begin
    if (!core_rst && u_core.state == u_core.BUSY && u_core.withdrawn) begin
      if (access_done) begin
        withdrawn_done++;
      end
      if (u_core.req_seen) begin
        withdrawn_reused++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    result_t r;
    int      first;
    int      okay;
    int      refused;
    int      landed;
    bit [31:0] tag;

    wait_hclk(6);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    wait_hclk(6);

    // reads and writes
    for (int i = 0; i < 8; i++) begin
      round_trip(16'h0100 + 16'(4 * i), 32'h1111_0000 + i, $sformatf("round trip %0d", i));
    end

    // ERROR cases: size and refused address
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        first = executed.size();
        run(make(16'h0104, 1'b1, 32'hBAD0_0000 + size, 3'(size)), r);
        check(r.error, $sformatf("size %0d refused", size));
        check(executed.size() == first, $sformatf("size %0d has no effect", size));
      end
    end
    run(make(REFUSED_ADDR, 1'b0, 0), r);
    check(r.error, "refused read answered with ERROR");
    run(make(REFUSED_ADDR, 1'b1, 32'h5555_0000), r);
    check(r.error, "refused write answered with ERROR");

    // back to back, with the other slave inserting wait states
    u_master.other_waits = 4;
    first = u_master.results.size();
    for (int i = 0; i < 40; i++) begin
      u_master.queue.push_back(make(16'h0200 + 16'(4 * (i % 6)), 1'b1, 32'h2222_0000 + i,
                                    3'd2, 0, 1'b0));
      u_master.queue.push_back(make(16'h4000, 1'b1, 0, 3'd2, 0, 1'b1));
      u_master.queue.push_back(make(16'h0200 + 16'(4 * (i % 6)), 1'b0, 0, 3'd2, 0, 1'b0));
      u_master.queue.push_back(make(16'h4004, 1'b0, 0, 3'd2, $urandom_range(0, 1), 1'b1));
    end
    u_master.wait_results(first + 160, 20000);
    check(u_master.results.size() == first + 160, "back-to-back transfers complete");
    for (int i = 0; i < 40; i++) begin
      r = u_master.results[first + 4 * i + 2];
      check(!r.error && r.rdata == 32'h2222_0000 + i,
            $sformatf("back-to-back read %0d gives %h", i, r.rdata));
    end
    first = executed.size();
    for (int i = 0; i < 6; i++) begin
      u_master.queue.push_back(make(16'h0300 + 16'(4 * i), 1'b1, 32'h3333_0000 + i));
    end
    for (int i = 0; i < 6; i++) begin
      u_master.queue.push_back(make(16'h0300 + 16'(4 * i), 1'b0, 0));
    end
    u_master.wait_results(u_master.results.size() + 12, 4000);
    wait_hclk(4);
    for (int i = 0; i < 6; i++) begin
      r = u_master.results[u_master.results.size() - 6 + i];
      check(!r.error && r.rdata == 32'h3333_0000 + i, $sformatf("pipelined read %0d", i));
    end
    check(executed.size() == first + 12, "each pipelined access executed once");

    // core held in reset
    rst_n = 1'b0;
    wait_clk(40);
    first = executed.size();
    run(make(16'h0100, 1'b1, 32'h4444_0000), r);
    check(r.error, "write while the core is in reset");
    run(make(16'h0100, 1'b0, 0), r);
    check(r.error, "read while the core is in reset");
    check(executed.size() == first, "nothing reaches the core in reset");
    rst_n = 1'b1;
    wait_hclk(8);
    round_trip(16'h0100, 32'h4444_0001, "after core reset");

    // core reset at every clk edge of a transfer
    okay    = 0;
    refused = 0;
    for (int step = 0; step < 64; step++) begin
      latency_min = 1;
      latency_max = 6 + step % 10;
      tag = 32'h5000_0000 + step;
      first = u_master.results.size();
      u_master.queue.push_back(make(16'h0108, 1'b1, tag));
      @(posedge hclk);
      #1;
      wait_clk(step);
      rst_n = 1'b0;
      wait_clk(34);
      rst_n = 1'b1;
      u_master.wait_results(first + 1, 2000);
      r = u_master.results[first];
      check(times_executed(tag) <= 1, $sformatf("core reset step %0d: write taken at most once", step));
      if (!r.error) begin
        okay++;
        check(times_executed(tag) == 1, $sformatf("core reset step %0d: OKAY write landed", step));
      end else begin
        refused++;
      end
      wait_hclk(6);
      round_trip(16'h010C, tag ^ 32'h0F0F_0000, $sformatf("core reset step %0d: next access", step));
      check(times_executed(tag ^ 32'h0F0F_0000) == 1, $sformatf("core reset step %0d: no replay", step));
    end
    $display("core reset sweep: %0d OKAY, %0d ERROR", okay, refused);
    check(okay > 0 && refused > 0, "core reset sweep reaches both outcomes");

    // fabric reset at every clk edge of a transfer, with slow and fast cores
    landed = 0;
    for (int step = 0; step < 64; step++) begin
      latency_min = step < 40 ? 1 : 20;
      latency_max = step < 40 ? 4 : 40;
      tag = 32'h6000_0000 + step;
      first = u_master.results.size();
      u_master.queue.push_back(make(16'h0110, 1'b1, tag));
      @(posedge clk);
      #1;
      wait_clk(step < 40 ? step : step - 40);
      hresetn = 1'b0;
      wait_hclk(4);
      #100;
      hresetn = 1'b1;
      wait_hclk(3);
      u_master.wait_results(first + 1, 100);
      check(times_executed(tag) <= 1, $sformatf("fabric reset step %0d: write taken at most once", step));
      landed += times_executed(tag);
      round_trip(16'h0114, tag ^ 32'h00F0_F000, $sformatf("fabric reset step %0d: next access", step));
      run(make(16'h01F0, 1'b0, 0), r);
      check(!r.error && r.rdata == {16'hDEAD, 16'h01F0},
            $sformatf("fabric reset step %0d: fresh read %h", step, r.rdata));
    end
    latency_min = 1;
    latency_max = 12;
    $display("fabric reset sweep: %0d of 64 writes landed, %0d withdrawn, %0d re-requested while busy",
             landed, withdrawn_done, withdrawn_reused);
    check(landed > 0 && landed < 64 && withdrawn_done > 0 && withdrawn_reused > 0,
          "fabric reset sweep reaches every outcome");

    // address phase in each of the first cycles after hresetn rises
    for (int edge_after = 1; edge_after <= 4; edge_after++) begin
      wait_hclk(4);
      hresetn = 1'b0;
      wait_hclk(5);
      first = u_master.results.size();
      tag = 32'h7000_0000 + edge_after;
      #100;
      hresetn = 1'b1;
      if (edge_after == 1) begin
        u_master.drive_now(make(16'h011C, 1'b1, tag));
      end else begin
        wait_hclk(edge_after - 2);
        #100;
        u_master.queue.push_back(make(16'h011C, 1'b1, tag));
      end
      u_master.wait_results(first + 1, 200);
      r = u_master.results[first];
      if (edge_after <= 2) begin
        check(r.error && times_executed(tag) == 0,
              $sformatf("address phase at edge %0d after hresetn: ERROR, no effect", edge_after));
      end else begin
        check(!r.error && times_executed(tag) == 1,
              $sformatf("address phase at edge %0d after hresetn: OKAY", edge_after));
      end
      round_trip(16'h0120, tag ^ 32'h0000_FFFF, $sformatf("after early phase %0d", edge_after));
    end

    check(u_master.shape_errors == 0, $sformatf("ERROR responses have two cycles (%0d bad)",
                                                 u_master.shape_errors));
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("tb_ahb_bridge failed");
    end
    $finish;
  end

endmodule
