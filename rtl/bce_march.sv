// March C- engine for a group of SRAMs of one size, tested in parallel through their collars.
// It issues one operation a cycle: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0), with all-zero
// and all-one words. The collars report a mismatch three cycles after the compared read, so the address follows
// the operations down a three-stage line and is recorded with the first mismatch of each macro.
module bce_march #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 128,
  parameter int MACROS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic active,
  output logic done,
  output logic bist_ce,
  output logic bist_we,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic [DATA_WIDTH-1:0] bist_wdata,
  output logic bist_compare,
  output logic [DATA_WIDTH-1:0] bist_expect,
  input  logic [MACROS-1:0] bist_mismatch,
  output logic [MACROS-1:0] fail,
  output logic [MACROS*ADDR_WIDTH-1:0] fail_addr
);

  localparam logic [ADDR_WIDTH-1:0] TOP_ADDRESS = '1;

  logic issuing;
  logic [2:0] element;
  logic [ADDR_WIDTH-1:0] address;
  logic second;
  logic [2:0] flush;
  logic write_bit;
  logic expect_bit;
  logic [ADDR_WIDTH-1:0] address_read;
  logic [ADDR_WIDTH-1:0] address_delayed;
  logic [ADDR_WIDTH-1:0] address_compared;

  logic two_operations;
  logic descending;
  logic operation_write;
  logic operation_value;
  logic element_last;
  logic [2:0] element_next;

  // Operation of the current step
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign operation_write = element == 3'd0 || second;
  assign operation_value = second ? element[0] : element != 3'd0 && !element[0];
  assign element_last = descending ? address == '0 : address == TOP_ADDRESS;
  assign element_next = element + 3'd1;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      active <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      address <= '0;
      second <= 1'b0;
      flush <= 3'd0;
    end else if (start) begin
      issuing <= 1'b1;
      active <= 1'b1;
      done <= 1'b0;
      element <= 3'd0;
      address <= '0;
      second <= 1'b0;
    end else if (issuing) begin
      if (two_operations && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!element_last) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element == 3'd5) begin
          issuing <= 1'b0;
          flush <= 3'd4;
        end else begin
          element <= element_next;
          address <= (element_next == 3'd3 || element_next == 3'd4) ? TOP_ADDRESS : '0;
        end
      end
    end else if (active) begin
      flush <= flush - 3'd1;
      if (flush == 3'd1) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Collar drive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      bist_ce <= issuing && !start;
      bist_we <= issuing && !start && operation_write;
      bist_compare <= issuing && !start && !operation_write;
    end
  end

  // The expected word follows its compare flag by a cycle, when the collars register the read data.
  always_ff @(posedge clk) begin
    bist_addr <= address;
    write_bit <= operation_value;
    expect_bit <= write_bit;
    address_read <= bist_addr;
    address_delayed <= address_read;
    address_compared <= address_delayed;
  end

  assign bist_wdata = {DATA_WIDTH{write_bit}};
  assign bist_expect = {DATA_WIDTH{expect_bit}};

  // First failure of each macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
      fail_addr <= '0;
    end else if (start) begin
      fail <= '0;
      fail_addr <= '0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (active && bist_mismatch[macro] && !fail[macro]) begin
          fail[macro] <= 1'b1;
          fail_addr[macro*ADDR_WIDTH +: ADDR_WIDTH] <= address_compared;
        end
      end
    end
  end

endmodule
