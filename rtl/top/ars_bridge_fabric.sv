// ============================================================================
// ars_bridge_fabric.sv : fabric half of the register bridge
// ============================================================================

module ars_bridge_fabric (
  input  logic        hclk,
  input  logic        rst,

  // slave
  input  logic        access_start,
  input  logic [15:0] access_addr,
  input  logic        access_write,
  input  logic        access_size_ok,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // crossing
  output logic        req,
  output logic [15:0] req_addr,
  output logic        req_write,
  output logic        req_size_ok,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  logic ack_seen;
  logic pending;

  ars_sync2 u_ack_sync (
    .clk(hclk),
    .d  (ack),
    .q  (ack_seen)
  );

  // The request rises only once the previous acknowledge has fallen, so an
  // acknowledge left over from an access cut short by a reset is never taken
  // for the next one.
  always_ff @(posedge hclk) begin
    if (rst) begin
      pending <= 1'b0;
      req     <= 1'b0;
    end else if (req) begin
      req <= !ack_seen;
    end else if (pending && !ack_seen) begin
      pending <= 1'b0;
      req     <= 1'b1;
    end else if (access_start) begin
      pending <= 1'b1;
    end
  end

  // held from the start until the next access
  always_ff @(posedge hclk) begin
    if (access_start) begin
      req_addr    <= access_addr;
      req_write   <= access_write;
      req_size_ok <= access_size_ok;
      req_wdata   <= access_wdata;
    end
  end

  // response, held by the core while the acknowledge is high
  assign access_done  = req && ack_seen;
  assign access_error = ack_error;
  assign access_rdata = ack_rdata;

endmodule
