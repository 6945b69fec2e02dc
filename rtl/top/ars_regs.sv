// ============================================================================
// ars_regs.sv : control registers, decode and table access
// ============================================================================

module ars_regs
  import ars_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // bridge, fields held through the access
  input  logic              access_valid,
  input  logic [15:0]       access_addr,
  input  logic              access_write,
  input  logic              access_size_ok,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic              access_error,
  output logic [31:0]       access_rdata,

  // status
  input  logic              busy,
  input  logic              strip_switch,
  input  logic              lane_mismatch,

  // control
  output logic              enable,
  output logic              commit_pending,
  output logic [COLS_W-1:4] geom_segments,
  output logic [ROWS_W-1:0] geom_rows,

  // configuration bus
  output logic              cfg_start,
  output logic              cfg_write,
  output logic              cfg_broadcast,
  output logic [1:0]        cfg_lane,
  output logic [9:0]        cfg_addr,
  output logic [63:0]       cfg_wdata,
  input  logic              cfg_done,
  input  logic [63:0]       cfg_rdata,

  // correction tables
  output logic              table_start,
  output logic              table_live,
  output logic              table_write,
  output logic [7:0]        table_entry,
  output logic [63:0]       table_wdata,
  input  logic              table_done,
  input  logic [63:0]       table_rdata
);

  localparam logic [31:0] ID_VALUE     = 32'h4152_5301;
  localparam logic [9:0]  LANE_GEOM    = 10'h016;
  localparam logic [4:0]  LANE_STATUS  = 5'h15;
  localparam logic [6:0]  LANE_END     = 7'h58;
  localparam int          MAX_COLS     = 896;

  typedef enum logic [3:0] {
    OP_REFUSE,
    OP_READ,
    OP_CTRL,
    OP_STATUS,
    OP_GEOM,
    OP_LANE,
    OP_STAGE,
    OP_CAPTURE,
    OP_COEF_WRITE,
    OP_COEF_READ,
    OP_CORR_WRITE,
    OP_CORR_READ
  } op_t;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT
  } state_t;

  state_t      state;
  op_t         op;
  op_t         decoded;
  logic [31:0] staging;
  logic [31:0] capture;
  logic [1:0]  read_lane;
  logic [COLS_W-1:0] geom_cols;
  logic        lane_mismatch_flag;
  logic        geom_err;
  logic        geom_valid;
  logic [31:0] reg_rdata;
  logic [63:0] reply_data;
  logic        reply_done;
  logic        via_cfg;
  logic        busy_seen;

  // address decode
  logic aligned;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_geom;
  logic is_lane;
  logic is_coef;
  logic is_next;
  logic is_live;
  logic is_table;
  logic lane_shadow;
  logic mapped;
  logic refused;

  assign aligned     = access_addr[1:0] == 2'd0;
  assign is_id       = access_addr == 16'h0000;
  assign is_ctrl     = access_addr == 16'h0004;
  assign is_status   = access_addr == 16'h0008;
  assign is_geom     = access_addr == 16'h000C;
  assign is_lane     = access_addr[15:10] == '0
                    && (access_addr[9:8] == 2'b01 || access_addr[9:8] == 2'b10)
                    && access_addr[6:0] < LANE_END
                    && aligned;
  assign is_coef     = access_addr[15:11] == 5'b00010 && aligned;
  assign is_next     = access_addr[15:11] == 5'b00100 && aligned;
  assign is_live     = access_addr[15:11] == 5'b00110 && aligned;
  assign is_table    = is_coef || is_next || is_live;
  assign lane_shadow = is_lane && access_addr[6:2] != LANE_STATUS;
  assign mapped      = is_id || is_ctrl || is_status || is_geom || is_lane || is_table;

  // error cases
  assign refused = !access_size_ok
                || !mapped
                || (is_coef && busy_seen)
                || (access_write && commit_pending && (is_geom || lane_shadow || is_next))
                || (access_write && (is_id || is_live));

  always_comb begin
    if (refused) begin
      decoded = OP_REFUSE;
    end else if (is_lane) begin
      decoded = OP_LANE;
    end else if (is_table && access_write) begin
      if (!access_addr[2]) begin
        decoded = OP_STAGE;
      end else if (is_coef) begin
        decoded = OP_COEF_WRITE;
      end else begin
        decoded = OP_CORR_WRITE;
      end
    end else if (is_table) begin
      if (access_addr[2]) begin
        decoded = OP_CAPTURE;
      end else if (is_coef) begin
        decoded = OP_COEF_READ;
      end else begin
        decoded = OP_CORR_READ;
      end
    end else if (!access_write) begin
      decoded = OP_READ;
    end else if (is_ctrl) begin
      decoded = OP_CTRL;
    end else if (is_status) begin
      decoded = OP_STATUS;
    end else begin
      decoded = OP_GEOM;
    end
  end

  assign geom_segments = geom_cols[COLS_W-1:4];

  // geometry check at commit
  assign geom_valid = geom_cols[3:0] == '0
                   && geom_cols != '0
                   && geom_cols <= COLS_W'(MAX_COLS)
                   && geom_rows != '0;

  // small registers
  always_comb begin
    case (access_addr[3:2])
      2'd0:    reg_rdata = ID_VALUE;
      2'd1:    reg_rdata = {26'd0, read_lane, 3'd0, enable};
      2'd2:    reg_rdata = {28'd0, geom_err, lane_mismatch_flag, commit_pending, busy_seen};
      default: reg_rdata = {4'd0, geom_rows, 6'd0, geom_cols};
    endcase
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      access_done <= 1'b0;
      cfg_start   <= 1'b0;
      table_start <= 1'b0;
    end else begin
      access_done <= 1'b0;
      cfg_start   <= 1'b0;
      table_start <= 1'b0;
      case (state)
        IDLE: begin
          if (access_valid) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          case (op)
            OP_GEOM, OP_LANE, OP_COEF_WRITE, OP_COEF_READ: begin
              state     <= WAIT;
              cfg_start <= 1'b1;
            end
            OP_CORR_WRITE, OP_CORR_READ: begin
              state       <= WAIT;
              table_start <= 1'b1;
            end
            default: begin
              state       <= IDLE;
              access_done <= 1'b1;
            end
          endcase
        end
        default: begin
          if (reply_done) begin
            state       <= IDLE;
            access_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && access_valid) begin
      op      <= decoded;
      via_cfg <= decoded == OP_GEOM
              || decoded == OP_LANE
              || decoded == OP_COEF_WRITE
              || decoded == OP_COEF_READ;
    end
  end

  // Register values and the capture register are read at the decode, so
  // that the response takes no decision of its own. Lane and table data
  // are taken as they arrive.
  assign reply_done = cfg_done || table_done;
  assign reply_data = via_cfg ? cfg_rdata : table_rdata;

  always_ff @(posedge clk) begin
    if (state == IDLE && access_valid) begin
      access_error <= refused;
      access_rdata <= is_table && access_addr[2] ? capture : reg_rdata;
    end else if (reply_done) begin
      access_rdata <= reply_data[31:0];
    end
  end

  // staging and capture
  always_ff @(posedge clk) begin
    if (state == EXECUTE && op == OP_STAGE) begin
      staging <= access_wdata;
    end
    if (reply_done && (op == OP_COEF_READ || op == OP_CORR_READ)) begin
      capture <= reply_data[63:32];
    end
  end

  // configuration and table requests, held until done
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      cfg_write     <= access_write;
      cfg_broadcast <= op != OP_LANE && op != OP_COEF_READ;
      cfg_lane      <= op == OP_COEF_READ ? read_lane : {access_addr[9], access_addr[7]};
      table_live    <= access_addr[12];
      table_write   <= access_write;
      table_entry   <= access_addr[10:3];
      case (op)
        OP_GEOM: begin
          cfg_addr  <= LANE_GEOM;
          cfg_wdata <= {36'd0, access_wdata[27:16], 6'd0, access_wdata[9:0]};
        end
        OP_LANE: begin
          cfg_addr  <= {5'd0, access_addr[6:2]};
          cfg_wdata <= {32'd0, access_wdata};
        end
        default: begin
          cfg_addr  <= {2'b01, access_addr[10:3]};
          cfg_wdata <= {access_wdata, staging};
        end
      endcase
      table_wdata <= {access_wdata, staging};
    end
  end

  // BUSY is taken one cycle late to keep the drain counter off the decode.
  // It can only rise after a CTRL write, long before the next access.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= busy;
    end
  end

  // control, geometry and status
  always_ff @(posedge clk) begin
    if (rst) begin
      enable             <= 1'b0;
      read_lane          <= '0;
      commit_pending     <= 1'b0;
      geom_cols          <= '0;
      geom_rows          <= '0;
      geom_err           <= 1'b0;
      lane_mismatch_flag <= 1'b0;
    end else begin
      if (state == EXECUTE && op == OP_CTRL) begin
        enable    <= access_wdata[0];
        read_lane <= access_wdata[5:4];
      end
      if (strip_switch) begin
        commit_pending <= 1'b0;
      end else if (state == EXECUTE && op == OP_CTRL && access_wdata[1] && !commit_pending) begin
        commit_pending <= geom_valid;
      end
      if (state == EXECUTE && op == OP_CTRL && access_wdata[1] && !commit_pending && !geom_valid) begin
        geom_err <= 1'b1;
      end else if (state == EXECUTE && op == OP_STATUS && access_wdata[3]) begin
        geom_err <= 1'b0;
      end
      if (lane_mismatch) begin
        lane_mismatch_flag <= 1'b1;
      end else if (state == EXECUTE && op == OP_STATUS && access_wdata[2]) begin
        lane_mismatch_flag <= 1'b0;
      end
      if (state == EXECUTE && op == OP_GEOM) begin
        geom_cols <= access_wdata[9:0];
        geom_rows <= access_wdata[27:16];
      end
    end
  end

endmodule
