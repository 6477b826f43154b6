// AXI staging buffers: two record SRAMs striped by cluster parity and one for intensities and calls.
// Each SRAM has one port, shared by fixed priority: the dealer's reads first, then call reads for the W
// channel, then call beats from the collector, then R beats. A call burst holds the W channel, so its reads
// go ahead of everything but the dealer. A call beat that waits stops the lanes' drain ports once the
// collector's two call buffers are full, so it goes ahead of R beats, which wait in the read engine's FIFO
// and lose at most one cycle in 32. Addresses 0 to 127 of the third SRAM hold intensities and 128 to 255
// hold calls. Read data is valid two cycles after the granted request.
module bce_staging (
  input  logic clk,

  input  logic fill_valid,
  input  logic [1:0] fill_sram,
  input  logic [7:0] fill_addr,
  input  logic [127:0] fill_data,
  output logic fill_grant,

  input  logic record_read,
  input  logic [7:0] record_read_addr,
  output logic record_read_grant,
  output logic [127:0] record_even_data,
  output logic [127:0] record_odd_data,

  input  logic intensity_read,
  input  logic [6:0] intensity_read_addr,
  output logic intensity_read_grant,

  input  logic call_write_valid,
  input  logic [6:0] call_write_addr,
  input  logic [127:0] call_write_data,
  output logic call_write_grant,

  input  logic call_read_valid,
  input  logic [6:0] call_read_addr,
  output logic call_read_grant,

  output logic [127:0] third_data,

  input  logic bist_select,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [127:0] bist_wdata,
  input  logic bist_compare,
  input  logic [127:0] bist_expect,
  output logic [2:0] bist_mismatch
);

  // Record SRAMs
  logic [1:0] record_ce;
  logic [1:0] record_we;
  logic [7:0] record_addr [2];

  assign record_read_grant = record_read;

  for (genvar s = 0; s < 2; s++) begin : g_record
    logic fill_here;

    assign fill_here = fill_valid && (fill_sram == 2'(s)) && !record_read;
    assign record_ce[s] = record_read || fill_here;
    assign record_we[s] = !record_read && fill_here;
    assign record_addr[s] = record_read ? record_read_addr : fill_addr;
  end

  bce_sram_256x128 u_record_even (
    .clk(clk),
    .ce(record_ce[0]),
    .we(record_we[0]),
    .addr(record_addr[0]),
    .wdata(fill_data),
    .rdata(record_even_data),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_mismatch(bist_mismatch[0])
  );

  bce_sram_256x128 u_record_odd (
    .clk(clk),
    .ce(record_ce[1]),
    .we(record_we[1]),
    .addr(record_addr[1]),
    .wdata(fill_data),
    .rdata(record_odd_data),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_mismatch(bist_mismatch[1])
  );

  // Intensity and call SRAM
  logic fill_third;
  logic third_ce;
  logic third_we;
  logic [7:0] third_addr;
  logic [127:0] third_wdata;

  assign fill_third = fill_valid && (fill_sram == 2'd2);
  assign intensity_read_grant = intensity_read;
  assign call_read_grant = call_read_valid && !intensity_read;
  assign call_write_grant = call_write_valid && !intensity_read && !call_read_valid;
  assign fill_grant = (fill_sram == 2'd2) ? (fill_valid && !intensity_read && !call_read_valid && !call_write_valid)
                                          : (fill_valid && !record_read);

  // The write data is chosen by the call beat alone, which wins over an R beat, so that the wide multiplexer
  // waits for no other request.
  assign third_wdata = call_write_valid ? call_write_data : fill_data;

  always_comb begin
    third_ce = 1'b1;
    third_we = 1'b0;
    third_addr = {1'b1, call_write_addr};
    if (intensity_read) begin
      third_addr = {1'b0, intensity_read_addr};
    end else if (call_read_valid) begin
      third_addr = {1'b1, call_read_addr};
    end else if (call_write_valid) begin
      third_we = 1'b1;
    end else if (fill_third) begin
      third_we = 1'b1;
      third_addr = fill_addr;
    end else begin
      third_ce = 1'b0;
    end
  end

  bce_sram_256x128 u_third (
    .clk(clk),
    .ce(third_ce),
    .we(third_we),
    .addr(third_addr),
    .wdata(third_wdata),
    .rdata(third_data),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_mismatch(bist_mismatch[2])
  );

endmodule
