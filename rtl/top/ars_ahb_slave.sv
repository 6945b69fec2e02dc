// ============================================================================
// ars_ahb_slave.sv : AHB-Lite slave in front of the register bridge
// ============================================================================

module ars_ahb_slave (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        core_rst,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // bridge
  output logic        access_start,
  output logic [15:0] access_addr,
  output logic        access_write,
  output logic        access_size_ok,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t     state;
  logic       addr_phase;
  logic [2:0] reset_phase;
  logic       early;

  assign addr_phase = hsel && (htrans == NONSEQ || htrans == SEQ) && hready;

  // An address phase can arrive while the synchronized reset is still
  // asserted after hresetn has risen. Such a phase is kept for three edges,
  // long enough for the synchronizer to release, and answered with ERROR.
  // A shift register rather than a held flag clears itself from power-up.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      reset_phase <= {reset_phase[1:0], addr_phase};
    end else begin
      reset_phase <= '0;
    end
  end

  assign early = reset_phase != '0;

  // transfer control
  always_ff @(posedge hclk) begin
    if (hrst) begin
      state     <= IDLE;
      hreadyout <= !(addr_phase || early);
      hresp     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (early) begin
            state     <= ERROR;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (addr_phase && core_rst) begin
            state     <= ERROR;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (addr_phase) begin
            state     <= DATA;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
        DATA: begin
          state <= core_rst ? ERROR : WAIT;
          hresp <= core_rst;
        end
        WAIT: begin
          if (core_rst || (access_done && access_error)) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (access_done) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // address phase
  always_ff @(posedge hclk) begin
    if (state == IDLE && addr_phase) begin
      access_addr    <= haddr;
      access_write   <= hwrite;
      access_size_ok <= hsize == 3'd2;
    end
  end

  // data phase
  assign access_start = state == DATA && !core_rst;
  assign access_wdata = hwdata;

  always_ff @(posedge hclk) begin
    if (state == WAIT && access_done) begin
      hrdata <= access_rdata;
    end
  end

endmodule
