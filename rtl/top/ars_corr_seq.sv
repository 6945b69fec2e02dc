// ============================================================================
// ars_corr_seq.sv : correction tables and slot reads
// ============================================================================

module ars_corr_seq
  import ars_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_n_pin,

  // row scheduler
  input  logic                          slot_start,
  input  logic                          slot_edge,
  input  logic                          strip_switch,
  input  logic [COLS_W-1:4]             segments,

  // register access, fields held until table_done
  input  logic                          table_start,
  input  logic                          table_live,
  input  logic                          table_write,
  input  logic [7:0]                    table_entry,
  input  logic [63:0]                   table_wdata,
  output logic                          table_done,
  output logic [63:0]                   table_rdata,

  // correction bus
  output logic [LANES-1:0]              corr_valid,
  output logic [LANES-1:0][5:0]         corr_seg,
  output logic [LANES-1:0][DELTA_W-1:0] corr_du,
  output logic [LANES-1:0][DELTA_W-1:0] corr_dv
);

  logic             live;
  logic             live_next;
  logic             running;
  logic [7:0]       slot_count;
  logic [7:0]       slot_now;
  logic             slot_fire;
  logic             slot_last;
  logic             fabric_pending;
  logic             grant;
  logic             fabric_macro;
  logic [1:0]       slot_sel;
  logic [1:0]       fabric_sel;
  logic [1:0]       port_ce;
  logic [1:0]       port_we;
  logic [1:0][7:0]  port_addr;
  logic [1:0][63:0] port_wdata;
  logic [1:0][63:0] macro_rdata;
  logic             port_slot;
  logic             port_read;
  logic             port_macro;
  logic [7:0]       port_count;
  logic             read_slot;
  logic             read_fabric;
  logic             read_macro;
  logic [7:0]       read_count;
  logic [LANES-1:0] bus_valid;
  logic [5:0]       bus_seg;
  logic [63:0]      bus_data;
  logic             write_done;

  // table swap, effective for the first slot of the new strip
  assign live_next = live ^ strip_switch;

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 1'b0;
    end else begin
      live <= live_next;
    end
  end

  // slot order: slot {segment, lane} reads entry 64 lane + segment
  assign slot_fire = slot_start || (running && slot_edge);
  assign slot_now  = slot_start ? '0 : slot_count;
  assign slot_last = slot_now == {segments - 1'b1, 2'd3};

  // At the strip switch the segment count is still the old strip's, which is harmless
  // because the first slot is never the last.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (slot_fire) begin
      running <= !slot_last;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_fire) begin
      slot_count <= slot_now + 1'b1;
    end
  end

  // Register accesses to either table wait for an edge that is not a slot,
  // because both macros share the read-data stage.
  assign grant        = fabric_pending && !slot_edge;
  assign fabric_macro = table_live ? live_next : !live_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      fabric_pending <= 1'b0;
    end else if (table_start) begin
      fabric_pending <= 1'b1;
    end else if (grant) begin
      fabric_pending <= 1'b0;
    end
  end

  // macro ports
  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign slot_sel[m]   = slot_fire && live_next == 1'(m);
    assign fabric_sel[m] = grant && fabric_macro == 1'(m);

    always_ff @(posedge clk) begin
      if (rst) begin
        port_ce[m] <= 1'b0;
        port_we[m] <= 1'b0;
      end else begin
        port_ce[m] <= slot_sel[m] || fabric_sel[m];
        port_we[m] <= fabric_sel[m] && table_write;
      end
      if (slot_sel[m]) begin
        port_addr[m] <= {slot_now[1:0], slot_now[7:2]};
      end else if (fabric_sel[m]) begin
        port_addr[m] <= table_entry;
      end
      if (fabric_sel[m] && table_write) begin
        port_wdata[m] <= table_wdata;
      end
    end

    ars_sram_256x64 u_table (
      .clk    (clk),
      .ce_in  (port_ce[m]),
      .we_in  (port_we[m]),
      .addr_in(port_addr[m]),
      .wd_in  (port_wdata[m]),
      .rd_out (macro_rdata[m])
    );
  end

  // read tracking: port cycle, then the macro's output cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      port_slot   <= 1'b0;
      port_read   <= 1'b0;
      read_slot   <= 1'b0;
      read_fabric <= 1'b0;
      write_done  <= 1'b0;
    end else begin
      port_slot   <= slot_fire;
      port_read   <= grant && !table_write;
      read_slot   <= port_slot;
      read_fabric <= port_read;
      write_done  <= grant && table_write;
    end
    port_macro <= slot_fire ? live_next : fabric_macro;
    read_macro <= port_macro;
    if (slot_fire) begin
      port_count <= slot_now;
    end
    if (port_slot) begin
      read_count <= port_count;
    end
  end

  // first bus stage, next to the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid  <= '0;
      table_done <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        bus_valid[l] <= read_slot && read_count[1:0] == 2'(l);
      end
      table_done <= read_fabric || write_done;
    end
    if (read_slot || read_fabric) begin
      bus_data <= macro_rdata[read_macro];
    end
    if (read_slot) begin
      bus_seg <= read_count[7:2];
    end
  end

  assign table_rdata = bus_data;

  // two further stages to each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        near_valid;
    logic [69:0] near_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        near_valid    <= 1'b0;
        corr_valid[l] <= 1'b0;
      end else begin
        near_valid    <= bus_valid[l];
        corr_valid[l] <= near_valid;
      end
      if (bus_valid[l]) begin
        near_data <= {bus_seg, bus_data};
      end
      if (near_valid) begin
        corr_seg[l] <= near_data[69:64];
        corr_dv[l]  <= near_data[63:32];
        corr_du[l]  <= near_data[31:0];
      end
    end
  end

  // A slot read never meets a register access on the same macro. Checked
  // only while the reset pin is high and its synchronized copy has ended,
  // so that a random start state before the first reset is never judged.
  assert property (@(posedge clk) !rst_n_pin || rst !== 1'b0 || (slot_sel & fabric_sel) == '0);
  assert property (@(posedge clk) !rst_n_pin || rst !== 1'b0 || !(slot_start && running));

endmodule
