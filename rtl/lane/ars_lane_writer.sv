// ============================================================================
// ars_lane_writer.sv : source row write packer
// ============================================================================

module ars_lane_writer
  import ars_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // slice beats
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [15:0]          in_data,
  input  logic                 in_row_start,
  input  logic                 in_strip_start,

  // bank map
  input  logic [3:0]           free_bank,
  input  logic                 has_free,
  input  logic [1:0]           busy_tag,
  output logic                 alloc,
  output logic                 alloc_strip,
  output logic                 alloc_tag,
  output logic [ROW_W-1:0]     alloc_row,
  output logic [3:0]           fill_bank,
  output logic                 fill_done,
  output logic                 fill_abort,

  // line buffer
  output logic [BANKS-1:0]     wr_sel,
  output logic [WORD_AW-1:0]   wr_addr,
  output logic [31:0]          wr_data,

  output logic                 input_err
);

  logic             discard;
  logic [8:0]       beat;
  logic [3:0]       bank;
  logic             tag;
  logic [ROW_W-1:0] row;
  logic [15:0]      low_half;

  logic             drop;
  logic             first;
  logic             need_bank;
  logic             take;
  logic [8:0]       beat_pos;
  logic             marker_err;

  // beat classification
  assign drop       = discard && !in_strip_start;
  assign first      = in_strip_start || beat == '0;
  assign need_bank  = !drop && first;
  assign beat_pos   = in_strip_start ? '0 : beat;
  assign marker_err = (in_row_start != (beat == '0)) || (in_strip_start && !in_row_start);

  // A row waits for a free bank, and a strip start also waits until no
  // bank holds a row of the tag that it is about to take.
  assign in_ready = !(need_bank && !has_free) && !(in_strip_start && busy_tag[!tag]);
  assign take     = in_valid && in_ready;

  // bank map requests
  assign alloc       = take && need_bank;
  assign alloc_strip = alloc && in_strip_start;
  assign alloc_tag   = in_strip_start ? !tag : tag;
  assign alloc_row   = in_strip_start ? '0 : row;
  assign fill_bank   = bank;
  assign fill_abort  = take && in_strip_start && !discard && beat != '0;

  // row position
  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b1;
      beat    <= '0;
      tag     <= 1'b0;
      row     <= '0;
    end else if (take && !drop) begin
      beat <= in_strip_start ? 9'd1 : beat + 9'd1;
      if (alloc) begin
        row <= in_strip_start ? ROW_W'(1) : row + 1'b1;
      end
      if (in_strip_start) begin
        discard <= 1'b0;
        tag     <= !tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      bank <= free_bank;
    end
  end

  // word packing
  always_ff @(posedge clk) begin
    if (take && !drop && !beat_pos[0]) begin
      low_half <= in_data;
    end
    if (take && !drop && beat_pos[0]) begin
      wr_addr <= beat_pos[8:1];
      wr_data <= {in_data, low_half};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_sel    <= '0;
      fill_done <= 1'b0;
    end else begin
      wr_sel    <= '0;
      fill_done <= 1'b0;
      if (take && !drop && beat_pos[0]) begin
        wr_sel[bank] <= 1'b1;
        fill_done    <= &beat_pos;
      end
    end
  end

  // input errors
  always_ff @(posedge clk) begin
    if (rst) begin
      input_err <= 1'b0;
    end else begin
      input_err <= take && (drop || marker_err);
    end
  end

endmodule
