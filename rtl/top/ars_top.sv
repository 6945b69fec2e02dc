// ============================================================================
// ars_top.sv : resampler top level with four lanes
// ============================================================================

module ars_top
  import ars_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // swath slices
  input  logic [63:0] src_data,
  input  logic [3:0]  src_valid,
  output logic [3:0]  src_ready,
  input  logic [3:0]  src_row_start,
  input  logic [3:0]  src_strip_start,

  // output pixels
  output logic [39:0] dst_data,
  output logic        dst_valid,
  output logic        dst_row_start,
  output logic        dst_strip_start,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [67:0] scan_in,
  output logic [67:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic fabric_rst;
  logic core_rst_fabric;
  logic bridge_rst;
  logic lane_rst_n;

  ars_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst      (core_rst)
  );

  ars_reset_sync u_fabric_reset (
    .clk      (hclk),
    .rst_n    (hresetn),
    .test_mode(test_mode),
    .rst      (fabric_rst)
  );

  ars_reset_sync u_core_reset_fabric (
    .clk      (hclk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst      (core_rst_fabric)
  );

  assign bridge_rst = fabric_rst || core_rst_fabric;
  assign lane_rst_n = !core_rst;

  // ==========================================================================
  // AHB-Lite slave and register bridge
  // ==========================================================================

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

  ars_ahb_slave u_ahb (
    .hclk          (hclk),
    .hrst          (fabric_rst),
    .core_rst      (core_rst_fabric),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .access_start  (slave_start),
    .access_addr   (slave_addr),
    .access_write  (slave_write),
    .access_size_ok(slave_size_ok),
    .access_wdata  (slave_wdata),
    .access_done   (slave_done),
    .access_error  (slave_error),
    .access_rdata  (slave_rdata)
  );

  ars_bridge_fabric u_bridge_fabric (
    .hclk          (hclk),
    .rst           (bridge_rst),
    .access_start  (slave_start),
    .access_addr   (slave_addr),
    .access_write  (slave_write),
    .access_size_ok(slave_size_ok),
    .access_wdata  (slave_wdata),
    .access_done   (slave_done),
    .access_error  (slave_error),
    .access_rdata  (slave_rdata),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_size_ok   (req_size_ok),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata)
  );

  ars_bridge_core u_bridge_core (
    .clk           (clk),
    .rst           (core_rst),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_size_ok   (req_size_ok),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .access_valid  (access_valid),
    .access_addr   (access_addr),
    .access_write  (access_write),
    .access_size_ok(access_size_ok),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata)
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic              enable;
  logic              commit_pending;
  logic [COLS_W-1:4] geom_segments;
  logic [ROWS_W-1:0] geom_rows;
  logic              busy;
  logic              strip_switch;
  logic              lane_mismatch;
  logic              bus_start;
  logic              bus_write;
  logic              bus_broadcast;
  logic [1:0]        bus_lane;
  logic [9:0]        bus_addr;
  logic [63:0]       bus_wdata;
  logic              bus_done;
  logic [63:0]       bus_rdata;
  logic              table_start;
  logic              table_live;
  logic              table_write;
  logic [7:0]        table_entry;
  logic [63:0]       table_wdata;
  logic              table_done;
  logic [63:0]       table_rdata;

  ars_regs u_regs (
    .clk           (clk),
    .rst           (core_rst),
    .access_valid  (access_valid),
    .access_addr   (access_addr),
    .access_write  (access_write),
    .access_size_ok(access_size_ok),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata),
    .busy          (busy),
    .strip_switch  (strip_switch),
    .lane_mismatch (lane_mismatch),
    .enable        (enable),
    .commit_pending(commit_pending),
    .geom_segments (geom_segments),
    .geom_rows     (geom_rows),
    .cfg_start     (bus_start),
    .cfg_write     (bus_write),
    .cfg_broadcast (bus_broadcast),
    .cfg_lane      (bus_lane),
    .cfg_addr      (bus_addr),
    .cfg_wdata     (bus_wdata),
    .cfg_done      (bus_done),
    .cfg_rdata     (bus_rdata),
    .table_start   (table_start),
    .table_live    (table_live),
    .table_write   (table_write),
    .table_entry   (table_entry),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata)
  );

  // ==========================================================================
  // Lane control: configuration bus, row lockstep and corrections
  // ==========================================================================

  logic [LANES-1:0]              cfg_valid;
  logic [LANES-1:0]              cfg_write;
  logic [LANES-1:0][9:0]         cfg_addr;
  logic [LANES-1:0][63:0]        cfg_wdata;
  logic [LANES-1:0]              cfg_rvalid;
  logic [LANES-1:0][63:0]        cfg_rdata;
  logic [LANES-1:0]              row_ready;
  logic [LANES-1:0]              row_go;
  logic [LANES-1:0]              row_go_strip;
  logic                          slot_start;
  logic                          slot_edge;
  logic [COLS_W-1:4]             segments;
  logic [LANES-1:0]              corr_valid;
  logic [LANES-1:0][5:0]         corr_seg;
  logic [LANES-1:0][DELTA_W-1:0] corr_du;
  logic [LANES-1:0][DELTA_W-1:0] corr_dv;

  ars_cfg_bus u_cfg_bus (
    .clk       (clk),
    .rst       (core_rst),
    .start     (bus_start),
    .write     (bus_write),
    .broadcast (bus_broadcast),
    .lane      (bus_lane),
    .addr      (bus_addr),
    .wdata     (bus_wdata),
    .done      (bus_done),
    .rdata     (bus_rdata),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata (cfg_rdata)
  );

  ars_row_sched u_row_sched (
    .clk              (clk),
    .rst              (core_rst),
    .rst_n_pin        (rst_n),
    .enable           (enable),
    .commit_pending   (commit_pending),
    .geom_segments    (geom_segments),
    .geom_rows        (geom_rows),
    .lane_row_ready   (row_ready),
    .lane_row_go      (row_go),
    .lane_row_go_strip(row_go_strip),
    .slot_start       (slot_start),
    .slot_edge        (slot_edge),
    .strip_switch     (strip_switch),
    .segments         (segments),
    .busy             (busy)
  );

  ars_corr_seq u_corr_seq (
    .clk         (clk),
    .rst         (core_rst),
    .rst_n_pin   (rst_n),
    .slot_start  (slot_start),
    .slot_edge   (slot_edge),
    .strip_switch(strip_switch),
    .segments    (segments),
    .table_start (table_start),
    .table_live  (table_live),
    .table_write (table_write),
    .table_entry (table_entry),
    .table_wdata (table_wdata),
    .table_done  (table_done),
    .table_rdata (table_rdata),
    .corr_valid  (corr_valid),
    .corr_seg    (corr_seg),
    .corr_du     (corr_du),
    .corr_dv     (corr_dv)
  );

  // ==========================================================================
  // Slices, west edge to lanes
  // ==========================================================================

  logic [LANES-1:0][15:0] slice_data;
  logic [LANES-1:0]       slice_valid;
  logic [LANES-1:0]       slice_ready;
  logic [LANES-1:0]       slice_row_start;
  logic [LANES-1:0]       slice_strip_start;

  // One stage per lane pitch along the spine, and one at the west edge.
  for (genvar i = 0; i < LANES; i++) begin : g_slice
    ars_slice_spine #(
      .STAGES(i + 2)
    ) u_spine (
      .clk             (clk),
      .rst             (core_rst),
      .enable          (enable),
      .src_data        (src_data[16*i+15:16*i]),
      .src_valid       (src_valid[i]),
      .src_ready       (src_ready[i]),
      .src_row_start   (src_row_start[i]),
      .src_strip_start (src_strip_start[i]),
      .lane_data       (slice_data[i]),
      .lane_valid      (slice_valid[i]),
      .lane_ready      (slice_ready[i]),
      .lane_row_start  (slice_row_start[i]),
      .lane_strip_start(slice_strip_start[i])
    );
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0][OUT_W-1:0] pixel_data;
  logic [LANES-1:0]            pixel_valid;
  logic [LANES-1:0]            pixel_row_start;
  logic [LANES-1:0]            pixel_strip_start;

  ars_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0]),
    .src_data       (slice_data[0]),
    .src_valid      (slice_valid[0]),
    .src_ready      (slice_ready[0]),
    .src_row_start  (slice_row_start[0]),
    .src_strip_start(slice_strip_start[0]),
    .dst_data       (pixel_data[0]),
    .dst_valid      (pixel_valid[0]),
    .dst_row_start  (pixel_row_start[0]),
    .dst_strip_start(pixel_strip_start[0]),
    .row_ready      (row_ready[0]),
    .row_go         (row_go[0]),
    .row_go_strip   (row_go_strip[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_wdata      (cfg_wdata[0]),
    .cfg_rvalid     (cfg_rvalid[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .corr_valid     (corr_valid[0]),
    .corr_seg       (corr_seg[0]),
    .corr_du        (corr_du[0]),
    .corr_dv        (corr_dv[0])
  );

  ars_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16]),
    .src_data       (slice_data[1]),
    .src_valid      (slice_valid[1]),
    .src_ready      (slice_ready[1]),
    .src_row_start  (slice_row_start[1]),
    .src_strip_start(slice_strip_start[1]),
    .dst_data       (pixel_data[1]),
    .dst_valid      (pixel_valid[1]),
    .dst_row_start  (pixel_row_start[1]),
    .dst_strip_start(pixel_strip_start[1]),
    .row_ready      (row_ready[1]),
    .row_go         (row_go[1]),
    .row_go_strip   (row_go_strip[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_wdata      (cfg_wdata[1]),
    .cfg_rvalid     (cfg_rvalid[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .corr_valid     (corr_valid[1]),
    .corr_seg       (corr_seg[1]),
    .corr_du        (corr_du[1]),
    .corr_dv        (corr_dv[1])
  );

  ars_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32]),
    .src_data       (slice_data[2]),
    .src_valid      (slice_valid[2]),
    .src_ready      (slice_ready[2]),
    .src_row_start  (slice_row_start[2]),
    .src_strip_start(slice_strip_start[2]),
    .dst_data       (pixel_data[2]),
    .dst_valid      (pixel_valid[2]),
    .dst_row_start  (pixel_row_start[2]),
    .dst_strip_start(pixel_strip_start[2]),
    .row_ready      (row_ready[2]),
    .row_go         (row_go[2]),
    .row_go_strip   (row_go_strip[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write[2]),
    .cfg_addr       (cfg_addr[2]),
    .cfg_wdata      (cfg_wdata[2]),
    .cfg_rvalid     (cfg_rvalid[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .corr_valid     (corr_valid[2]),
    .corr_seg       (corr_seg[2]),
    .corr_du        (corr_du[2]),
    .corr_dv        (corr_dv[2])
  );

  ars_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48]),
    .src_data       (slice_data[3]),
    .src_valid      (slice_valid[3]),
    .src_ready      (slice_ready[3]),
    .src_row_start  (slice_row_start[3]),
    .src_strip_start(slice_strip_start[3]),
    .dst_data       (pixel_data[3]),
    .dst_valid      (pixel_valid[3]),
    .dst_row_start  (pixel_row_start[3]),
    .dst_strip_start(pixel_strip_start[3]),
    .row_ready      (row_ready[3]),
    .row_go         (row_go[3]),
    .row_go_strip   (row_go_strip[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write[3]),
    .cfg_addr       (cfg_addr[3]),
    .cfg_wdata      (cfg_wdata[3]),
    .cfg_rvalid     (cfg_rvalid[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .corr_valid     (corr_valid[3]),
    .corr_seg       (corr_seg[3]),
    .corr_du        (corr_du[3]),
    .corr_dv        (corr_dv[3])
  );
  // ==========================================================================
  // Pixels, lanes to east edge
  // ==========================================================================

  ars_pixel_spine u_pixel_spine (
    .clk             (clk),
    .rst             (core_rst),
    .lane_data       (pixel_data),
    .lane_valid      (pixel_valid),
    .lane_row_start  (pixel_row_start),
    .lane_strip_start(pixel_strip_start),
    .dst_data        (dst_data),
    .dst_valid       (dst_valid),
    .dst_row_start   (dst_row_start),
    .dst_strip_start (dst_strip_start),
    .mismatch        (lane_mismatch)
  );

  // top chains, stitched by the layout flow
  assign scan_out[67:64] = '0;

endmodule
