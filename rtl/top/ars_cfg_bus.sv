// ============================================================================
// ars_cfg_bus.sv : pipelined configuration bus to the lanes
// ============================================================================

module ars_cfg_bus
  import ars_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // register access, fields held until done
  input  logic                   start,
  input  logic                   write,
  input  logic                   broadcast,
  input  logic [1:0]             lane,
  input  logic [9:0]             addr,
  input  logic [63:0]            wdata,
  output logic                   done,
  output logic [63:0]            rdata,

  // lanes
  output logic [LANES-1:0]       cfg_valid,
  output logic [LANES-1:0]       cfg_write,
  output logic [LANES-1:0][9:0]  cfg_addr,
  output logic [LANES-1:0][63:0] cfg_wdata,
  input  logic [LANES-1:0]       cfg_rvalid,
  input  logic [LANES-1:0][63:0] cfg_rdata
);

  // the lanes take at most one access every 8 cycles
  localparam int SPACING = 8;

  logic                   pending;
  logic                   waiting;
  logic [2:0]             quiet;
  logic                   issue;
  logic [LANES-1:0]       out_valid;
  logic                   out_write;
  logic [9:0]             out_addr;
  logic [63:0]            out_wdata;
  logic [LANES-1:0]       read_select;
  logic [LANES-1:0]       return_valid;
  logic [LANES-1:0][63:0] return_data;
  logic                   gather_valid;
  logic [63:0]            return_any;
  logic [63:0]            gather_data;

  assign issue = (start || pending) && quiet == '0;

  // issue and spacing
  always_ff @(posedge clk) begin
    if (rst) begin
      pending      <= 1'b0;
      waiting      <= 1'b0;
      quiet        <= '0;
      out_valid    <= '0;
      gather_valid <= 1'b0;
      done         <= 1'b0;
    end else begin
      pending <= (start || pending) && !issue;
      if (issue) begin
        quiet <= 3'(SPACING - 1);
      end else if (quiet != '0) begin
        quiet <= quiet - 1'b1;
      end
      for (int l = 0; l < LANES; l++) begin
        out_valid[l] <= issue && (broadcast || lane == 2'(l));
      end
      if (issue) begin
        waiting <= !write;
      end else if (|return_valid) begin
        waiting <= 1'b0;
      end
      gather_valid <= waiting && |return_valid;
      done         <= (issue && write) || gather_valid;
    end
  end

  // first stage, shared
  always_ff @(posedge clk) begin
    if (issue) begin
      out_write <= write;
      out_addr  <= addr;
      out_wdata <= wdata;
    end
  end

  // second stage and read return, one per lane
  // Only the lane that was read passes its return on, so the read data of
  // the four lanes meet in an OR one stage later, and no select crosses
  // the lanes.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_valid[l]    <= 1'b0;
        return_valid[l] <= 1'b0;
      end else begin
        cfg_valid[l]    <= out_valid[l];
        return_valid[l] <= cfg_rvalid[l] && read_select[l];
      end
      if (issue) begin
        read_select[l] <= lane == 2'(l);
      end
      if (out_valid[l]) begin
        cfg_write[l] <= out_write;
        cfg_addr[l]  <= out_addr;
        cfg_wdata[l] <= out_wdata;
      end
      if (cfg_rvalid[l] && read_select[l]) begin
        return_data[l] <= cfg_rdata[l];
      end else begin
        return_data[l] <= '0;
      end
    end
  end

  // gather of the four lanes' returns
  always_comb begin
    return_any = '0;
    for (int l = 0; l < LANES; l++) begin
      return_any = return_any | return_data[l];
    end
  end

  always_ff @(posedge clk) begin
    gather_data <= return_any;
  end

  // read data, held until the next read
  always_ff @(posedge clk) begin
    if (gather_valid) begin
      rdata <= gather_data;
    end
  end

endmodule
