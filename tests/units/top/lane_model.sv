// ============================================================================
// lane_model.sv : lane stand-in for top-level unit tests
// ============================================================================

module ars_lane
  import ars_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic [15:0] src_data,
  input  logic        src_valid,
  output logic        src_ready,
  input  logic        src_row_start,
  input  logic        src_strip_start,
  output logic [9:0]  dst_data,
  output logic        dst_valid,
  output logic        dst_row_start,
  output logic        dst_strip_start,
  output logic        row_ready,
  input  logic        row_go,
  input  logic        row_go_strip,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [63:0] cfg_rdata,
  input  logic        corr_valid,
  input  logic [5:0]  corr_seg,
  input  logic [31:0] corr_du,
  input  logic [31:0] corr_dv
);

  localparam int READ_DELAY = 4;

  typedef struct {
    int        edge_at;
    int        seg;
    bit [63:0] data;
  } delta_t;

  typedef struct {
    int edge_at;
    int cols;
    bit strip;
  } row_t;

  // state visible to the testbench
  int        lane_index = 0;
  int        edge_count = 0;
  bit [31:0] regs [32];
  bit [63:0] coef [256];
  delta_t    deltas[$];
  row_t      rows[$];
  int        beats = 0;
  int        cfg_errors = 0;
  bit        hold_ready = 1'b0;
  bit        skew_valid = 1'b0;
  int        last_cfg = -100;

  int        active_cols = 0;
  int        row_index = 0;
  int        pixel_start = 0;
  int        pixel_cols = 0;
  bit        pixel_strip = 1'b0;
  bit [63:0] read_pipe [READ_DELAY];
  bit        read_valid [READ_DELAY];

  assign scan_out = scan_in;

  function automatic bit [9:0] pixel(input int lane, input int row, input int n);
    return 10'((n * 7 + lane * 101 + row * 13) % 1024);
  endfunction

  always @(posedge clk) begin
    int n;
    edge_count++;
    if (!rst_n) begin
      src_ready  <= 1'b0;
      dst_valid  <= 1'b0;
      dst_row_start <= 1'b0;
      dst_strip_start <= 1'b0;
      row_ready  <= 1'b0;
      cfg_rvalid <= 1'b0;
      pixel_cols = 0;
      foreach (read_valid[i]) begin
        read_valid[i] = 1'b0;
      end
    end else begin
      src_ready <= 1'b1;
      row_ready <= !hold_ready;
      if (src_valid && src_ready) begin
        beats++;
      end

      // configuration: read data leaves 4 edges after the capture
      cfg_rvalid <= read_valid[READ_DELAY-1];
      cfg_rdata  <= read_pipe[READ_DELAY-1];
      for (int i = READ_DELAY - 1; i > 0; i--) begin
        read_valid[i] = read_valid[i-1];
        read_pipe[i]  = read_pipe[i-1];
      end
      read_valid[0] = cfg_valid && !cfg_write;
      read_pipe[0]  = cfg_addr[9:8] == 2'b01 ? coef[cfg_addr[7:0]] : 64'(regs[cfg_addr[4:0]]);
      if (cfg_valid) begin
        if (edge_count - last_cfg < 8) begin
          cfg_errors++;
        end
        last_cfg = edge_count;
        if (cfg_write && cfg_addr[9:8] == 2'b01) begin
          coef[cfg_addr[7:0]] = cfg_wdata;
        end else if (cfg_write && cfg_addr[4:0] == 5'h15) begin
          regs[21] = regs[21] & ~cfg_wdata[31:0];
        end else if (cfg_write) begin
          regs[cfg_addr[4:0]] = cfg_wdata[31:0];
        end
      end

      // rows: pixel n in the output register at E + 32 + n
      if (row_go) begin
        row_t r;
        if (row_go_strip) begin
          active_cols = int'(regs[22][9:0]);
        end
        r = '{edge_at: edge_count, cols: active_cols, strip: row_go_strip};
        rows.push_back(r);
      end
      if (corr_valid) begin
        delta_t d;
        d = '{edge_at: edge_count, seg: int'(corr_seg), data: {corr_dv, corr_du}};
        deltas.push_back(d);
      end
      foreach (rows[i]) begin
        if (rows[i].edge_at + POS_START + READ_LAG + LANE_LAT == edge_count) begin
          pixel_start = edge_count;
          pixel_cols  = rows[i].cols;
          pixel_strip = rows[i].strip;
          row_index   = i;
        end
      end
      n = edge_count - pixel_start;
      if (n < pixel_cols) begin
        dst_valid       <= skew_valid ? n != 0 : 1'b1;
        dst_row_start   <= n == 0;
        dst_strip_start <= n == 0 && pixel_strip;
        dst_data        <= pixel(lane_index, row_index, n);
      end else begin
        dst_valid       <= 1'b0;
        dst_row_start   <= 1'b0;
        dst_strip_start <= 1'b0;
      end
    end
  end

endmodule
