// Record banks of the lane: two banks of two SRAMs, slot s of a bank in SRAM s[0] at address s[8:1].
// A slot is named by ten bits, the bank (the lane batch's parity) above its position. Each SRAM takes at most one
// access a cycle, granted in the order write-back, admission read, drain read, prefetch write; a write-back is
// always granted. Requests are registered in front of the SRAMs, and read data leave three cycles after the grant.
module bce_lane_banks (
  input  logic clk,
  input  logic rst_n,
  input  logic writeback_valid,
  input  logic [9:0] writeback_slot,
  input  logic [127:0] writeback_record,
  input  logic admit_request,
  input  logic [9:0] admit_slot,
  output logic admit_grant,
  output logic [127:0] admit_record,
  input  logic drain_request,
  input  logic [9:0] drain_slot,
  output logic drain_grant,
  output logic [127:0] drain_record,
  input  logic prefetch_request,
  input  logic [9:0] prefetch_slot,
  output logic prefetch_grant,
  input  logic [127:0] prefetch_record,
  input  logic bist_select,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [127:0] bist_wdata,
  input  logic bist_compare,
  input  logic [127:0] bist_expect,
  output logic [3:0] bist_mismatch
);

  logic [1:0] writeback_macro;
  logic [1:0] admit_macro;
  logic [1:0] drain_macro;
  logic [1:0] prefetch_macro;

  logic [3:0] writeback_hit;
  logic [3:0] admit_hit;
  logic [3:0] drain_hit;
  logic [3:0] prefetch_hit;

  logic [127:0] writeback_data;
  logic [3:0] macro_ce;
  logic [3:0] macro_we;
  logic [3:0] macro_from_writeback;
  logic [7:0] macro_addr [4];
  logic [127:0] macro_wdata [4];
  logic [127:0] macro_rdata [4];
  logic [1:0] admit_select;
  logic [1:0] drain_select;

  // Arbitration
  assign writeback_macro = {writeback_slot[9], writeback_slot[0]};
  assign admit_macro = {admit_slot[9], admit_slot[0]};
  assign drain_macro = {drain_slot[9], drain_slot[0]};
  assign prefetch_macro = {prefetch_slot[9], prefetch_slot[0]};

  assign admit_grant = admit_request && !(writeback_valid && writeback_macro == admit_macro);
  assign drain_grant = drain_request && !(writeback_valid && writeback_macro == drain_macro) &&
                       !(admit_grant && admit_macro == drain_macro);
  assign prefetch_grant = prefetch_request && !(writeback_valid && writeback_macro == prefetch_macro) &&
                          !(admit_grant && admit_macro == prefetch_macro) &&
                          !(drain_grant && drain_macro == prefetch_macro);

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      writeback_hit[macro] = writeback_valid && writeback_macro == 2'(macro);
      admit_hit[macro] = admit_grant && admit_macro == 2'(macro);
      drain_hit[macro] = drain_grant && drain_macro == 2'(macro);
      prefetch_hit[macro] = prefetch_grant && prefetch_macro == 2'(macro);
    end
  end

  // Request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      macro_ce <= writeback_hit | admit_hit | drain_hit | prefetch_hit;
      macro_we <= writeback_hit | prefetch_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      macro_from_writeback[macro] <= writeback_hit[macro];
      if (writeback_hit[macro]) begin
        macro_addr[macro] <= writeback_slot[8:1];
      end else if (admit_hit[macro]) begin
        macro_addr[macro] <= admit_slot[8:1];
      end else if (drain_hit[macro]) begin
        macro_addr[macro] <= drain_slot[8:1];
      end else if (prefetch_hit[macro]) begin
        macro_addr[macro] <= prefetch_slot[8:1];
      end
    end
  end

  // Write data
  always_ff @(posedge clk) begin
    if (writeback_valid) begin
      writeback_data <= writeback_record;
    end
  end

  // The prefetch record stays at the head of its queue until the cycle after its grant.
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      macro_wdata[macro] = macro_from_writeback[macro] ? writeback_data : prefetch_record;
    end
  end

  // SRAMs
  bce_sram_256x128 u_sram0 (
    .clk(clk),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .addr(macro_addr[0]),
    .wdata(macro_wdata[0]),
    .rdata(macro_rdata[0]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_mismatch(bist_mismatch[0])
  );

  bce_sram_256x128 u_sram1 (
    .clk(clk),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .addr(macro_addr[1]),
    .wdata(macro_wdata[1]),
    .rdata(macro_rdata[1]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_mismatch(bist_mismatch[1])
  );

  bce_sram_256x128 u_sram2 (
    .clk(clk),
    .ce(macro_ce[2]),
    .we(macro_we[2]),
    .addr(macro_addr[2]),
    .wdata(macro_wdata[2]),
    .rdata(macro_rdata[2]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_mismatch(bist_mismatch[2])
  );

  bce_sram_256x128 u_sram3 (
    .clk(clk),
    .ce(macro_ce[3]),
    .we(macro_we[3]),
    .addr(macro_addr[3]),
    .wdata(macro_wdata[3]),
    .rdata(macro_rdata[3]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_mismatch(bist_mismatch[3])
  );

  // Read data
  // At most one admission read and one drain read are outstanding, so the selects hold until their data leave.
  always_ff @(posedge clk) begin
    if (admit_grant) begin
      admit_select <= admit_macro;
    end
    if (drain_grant) begin
      drain_select <= drain_macro;
    end
  end

  assign admit_record = macro_rdata[admit_select];
  assign drain_record = macro_rdata[drain_select];

  // Single-port rule
  for (genvar macro = 0; macro < 4; macro++) begin : single_port
    assert property (@(posedge clk) disable iff (!rst_n)
                     2'(writeback_hit[macro]) + 2'(admit_hit[macro]) + 2'(drain_hit[macro]) +
                     2'(prefetch_hit[macro]) <= 2'd1);
  end

endmodule
