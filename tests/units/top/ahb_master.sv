// ============================================================================
// ahb_master.sv : AHB-Lite master and interconnect for unit tests
// ============================================================================

module ahb_master
  import ahb_test_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  item_t   queue[$];
  result_t results[$];
  int      other_waits  = 3;
  int      shape_errors = 0;

  // phases on the bus
  bit      address_valid;
  item_t   address_item;
  bit      data_valid;
  item_t   data_item;
  int      data_waits;
  int      other_left;
  bit      error_first;

  // interconnect: hready from the slave that owns the data phase
  assign hready = !data_valid ? 1'b1 : data_item.other ? other_left == 0 : hreadyout;

  task automatic drive(input item_t item);
    address_valid <= 1'b1;
    address_item  <= item;
    hsel          <= !item.other;
    haddr         <= item.addr;
    htrans        <= NONSEQ;
    hwrite        <= item.write;
    hsize         <= item.size;
  endtask

  task automatic drive_idle();
    address_valid <= 1'b0;
    hsel          <= 1'b0;
    htrans        <= IDLE;
    haddr         <= 16'hxxxx;
    hwrite        <= 1'bx;
    hsize         <= 3'bxxx;
  endtask

  // Transfers in flight at a reset are reported as dropped.
  always @(posedge hclk) begin
    result_t r;
    if (!hresetn) begin
      if (data_valid) begin
        r = '{item: data_item, error: 0, dropped: 1, rdata: 0, waits: data_waits};
        results.push_back(r);
      end
      if (address_valid) begin
        r = '{item: address_item, error: 0, dropped: 1, rdata: 0, waits: 0};
        results.push_back(r);
      end
      data_valid  <= 1'b0;
      error_first <= 1'b0;
      drive_idle();
    end else begin
      // two-cycle ERROR shape of this slave
      if (data_valid && !data_item.other) begin
        if (hresp && hreadyout && !error_first) begin
          shape_errors++;
        end
        if (error_first && !(hresp && hreadyout)) begin
          shape_errors++;
        end
        error_first <= hresp && !hreadyout;
      end
      if (hready) begin
        if (data_valid) begin
          r = '{item: data_item, error: data_item.other ? 1'b0 : hresp,
                dropped: 0, rdata: hrdata, waits: data_waits};
          results.push_back(r);
        end
        data_valid <= address_valid;
        data_item  <= address_item;
        data_waits <= 0;
        other_left <= address_valid && address_item.other ? $urandom_range(0, other_waits) : 0;
        hwdata     <= address_valid ? address_item.wdata : 32'hxxxx_xxxx;
        if (queue.size() > 0 && queue[0].gap == 0) begin
          drive(queue.pop_front());
        end else begin
          if (queue.size() > 0) begin
            queue[0].gap--;
          end
          drive_idle();
        end
      end else begin
        data_waits <= data_waits + 1;
        if (other_left > 0) begin
          other_left <= other_left - 1;
        end
      end
    end
  end

  // address phase placed on the bus at once, for the first cycle after a reset
  task automatic drive_now(input item_t item);
    drive(item);
  endtask

  task automatic wait_results(input int count, input int limit);
    int cycles;
    cycles = 0;
    while (results.size() < count && cycles < limit) begin
      @(posedge hclk);
      cycles++;
    end
  endtask

  initial begin
    address_valid = 1'b0;
    data_valid    = 1'b0;
    error_first   = 1'b0;
    other_left    = 0;
    hsel          = 1'b0;
    htrans        = IDLE;
  end

endmodule
