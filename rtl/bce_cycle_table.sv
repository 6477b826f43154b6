// Cycle table: the 128x64 SRAM of per-cycle priors and noise, shared by register accesses and the run's read.
//
// A register request is taken on the rising edge of table_request and goes to the SRAM in the first cycle
// without a run read, so a run read wins a tie and the request follows one cycle later. Requests also wait
// while BIST owns the macro. Read data leave with their pulse two cycles after the SRAM access, and a write is
// acknowledged in the cycle after it.
module bce_cycle_table (
  input  logic clk,
  input  logic rst_n,
  input  logic table_request,
  input  logic table_write,
  input  logic [6:0] table_index,
  input  logic [63:0] table_wdata,
  output logic table_ack,
  output logic [63:0] table_rdata,
  input  logic run_read,
  input  logic [6:0] run_index,
  output logic run_valid,
  output logic [63:0] run_word,
  input  logic bist_select,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [6:0] bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic bist_compare,
  input  logic [63:0] bist_expect,
  output logic bist_mismatch
);

  // Request arbitration
  logic request_seen;
  logic request_waiting;
  logic request_issue;

  // The request level stays high until after the acknowledge, so only its rising edge starts an access
  assign request_issue = (request_waiting || (table_request && !request_seen)) && !run_read && !bist_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      request_waiting <= 1'b0;
    end else begin
      request_seen <= table_request;
      request_waiting <= (request_waiting || (table_request && !request_seen)) && !request_issue;
    end
  end

  // SRAM
  logic [63:0] rdata;

  bce_sram_128x64 u_sram (
    .clk(clk),
    .ce(run_read || request_issue),
    .we(request_issue && !run_read && table_write),
    .addr(run_read ? run_index : table_index),
    .wdata(table_wdata),
    .rdata(rdata),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_mismatch(bist_mismatch)
  );

  // Read returns
  logic [1:0] run_stage;
  logic [1:0] table_read_stage;
  logic write_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_stage <= '0;
      table_read_stage <= '0;
      write_done <= 1'b0;
    end else begin
      run_stage <= {run_stage[0], run_read};
      table_read_stage <= {table_read_stage[0], request_issue && !table_write};
      write_done <= request_issue && table_write;
    end
  end

  assign run_valid = run_stage[1];
  assign run_word = rdata;
  assign table_ack = table_read_stage[1] || write_done;
  assign table_rdata = rdata;

endmodule
