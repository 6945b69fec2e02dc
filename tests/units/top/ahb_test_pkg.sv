// ============================================================================
// ahb_test_pkg.sv : transfer types of the AHB-Lite test master
// ============================================================================

package ahb_test_pkg;

  typedef struct {
    bit        other;
    bit [15:0] addr;
    bit        write;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        gap;
  } item_t;

  typedef struct {
    item_t     item;
    bit        error;
    bit        dropped;
    bit [31:0] rdata;
    int        waits;
  } result_t;

  function automatic item_t make(input bit [15:0] addr, input bit write, input bit [31:0] wdata,
                                 input bit [2:0] size = 3'd2, input int gap = 0,
                                 input bit other = 1'b0);
    item_t item;
    item = '{other: other, addr: addr, write: write, size: size, wdata: wdata, gap: gap};
    return item;
  endfunction

endpackage
