// Wrapper of the 256x128 SRAM macro with its BIST collar
module bce_sram_256x128 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic bist_select,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [127:0] bist_wdata,
  input  logic bist_compare,
  input  logic [127:0] bist_expect,
  output logic bist_mismatch
);

  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic compare_read;
  logic compare_pending;
  logic [127:0] expect_pending;

  // Collar
  assign macro_ce = bist_select ? bist_ce : ce;
  assign macro_we = bist_select ? bist_we : we;
  assign macro_addr = bist_select ? bist_addr : addr;
  assign macro_wdata = bist_select ? bist_wdata : wdata;

  fakeram_256x128 u_macro (
    .rd_out(macro_rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // The macro output is registered before any logic, because its access time comes from a typical-only
  // view and is derated. The register loads every cycle, so a read is seen exactly two cycles after its ce.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

  // Comparator
  // The registered read data is compared, so that only that register follows the macro's output. The March
  // engine sends the expected word a cycle after its compare flag, and the flag waits here a cycle more, so both
  // meet rdata. A mismatch therefore shows three cycles after the compare flag.
  always_ff @(posedge clk) begin
    compare_read <= bist_select & bist_compare;
    compare_pending <= compare_read;
    expect_pending <= bist_expect;
    bist_mismatch <= compare_pending & (rdata != expect_pending);
  end

endmodule
