// ============================================================================
// ars_bridge_core.sv : core half of the register bridge
// ============================================================================

module ars_bridge_core (
  input  logic        clk,
  input  logic        rst,

  // crossing
  input  logic        req,
  input  logic [15:0] req_addr,
  input  logic        req_write,
  input  logic        req_size_ok,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,

  // registers
  output logic        access_valid,
  output logic [15:0] access_addr,
  output logic        access_write,
  output logic        access_size_ok,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    HOLD
  } state_t;

  state_t state;
  logic   req_seen;
  logic   armed;
  logic   withdrawn;

  ars_sync2 u_req_sync (
    .clk(clk),
    .d  (req),
    .q  (req_seen)
  );

  // After a reset the request must be seen low once, so a request raised
  // before the reset is never taken twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!req_seen) begin
      armed <= 1'b1;
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      ack          <= 1'b0;
      access_valid <= 1'b0;
      withdrawn    <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (req_seen && armed) begin
            state        <= BUSY;
            access_valid <= 1'b1;
            withdrawn    <= 1'b0;
          end
        end
        BUSY: begin
          // A request withdrawn by a fabric reset completes without response.
          if (access_done) begin
            state <= withdrawn || !req_seen ? IDLE : HOLD;
            ack   <= !withdrawn && req_seen;
          end else if (!req_seen) begin
            withdrawn <= 1'b1;
          end
        end
        default: begin
          if (!req_seen) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // request fields, stable since before the request rose
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen && armed) begin
      access_addr    <= req_addr;
      access_write   <= req_write;
      access_size_ok <= req_size_ok;
      access_wdata   <= req_wdata;
    end
  end

  // response, held until the request falls
  always_ff @(posedge clk) begin
    if (state == BUSY && access_done) begin
      ack_error <= access_error;
      ack_rdata <= access_rdata;
    end
  end

endmodule
