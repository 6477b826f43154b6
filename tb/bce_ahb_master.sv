// AHB-Lite master of the engine testbench
`timescale 1ns/1ps
module bce_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  int errors = 0;
  int transfers = 0;
  int wait_limit = 2000;

  // Outcome of the last transfer
  bit last_error = 1'b0;
  bit last_reset = 1'b0;
  int last_waits = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    hwdata = '0;
  end

  function automatic void report(string message);
    errors++;
    $display("BENCH FAIL: ahb at %0t: %s", $time, message);
  endfunction

  // Inputs are taken at the falling edge and outputs change a little after the rising edge, so that neither
  // races the slave's own registers in a simulator that resumes the bench in the same step as the edge
  realtime drive_delay = 0.25;

  task automatic sample(output logic ready, output logic response, output logic [31:0] data);
    @(negedge hclk);
    ready = hreadyout;
    response = hresp;
    data = hrdata;
    @(posedge hclk);
    #(drive_delay);
  endtask

  task automatic perform(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          input logic [2:0] size, input bit immediate, output logic [31:0] read_data,
                          output bit error);
    logic ready;
    logic response;
    logic [31:0] data;
    bit previous_error;
    int waits;

    if (!immediate) begin
      @(posedge hclk);
      #(drive_delay);
    end
    if (!hresetn) begin
      last_reset = 1'b1;
      error = 1'b0;
      read_data = '0;
      return;
    end
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    last_reset = 1'b0;
    waits = 0;

    // Address phase
    do begin
      sample(ready, response, data);
      if (!hresetn) begin
        last_reset = 1'b1;
        break;
      end
      if (!ready && response)
        report("ERROR response while the bus was idle");
      waits++;
      if (waits > wait_limit) begin
        report($sformatf("address phase at %h held more than %0d cycles", address, wait_limit));
        break;
      end
    end while (!ready);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    if (write)
      hwdata = write_data;
    if (last_reset) begin
      error = 1'b0;
      read_data = '0;
      return;
    end

    // Data phase
    waits = 0;
    previous_error = 1'b0;
    do begin
      sample(ready, response, data);
      if (!hresetn) begin
        last_reset = 1'b1;
        break;
      end
      if (ready && response && !previous_error)
        report($sformatf("one-cycle ERROR response at %h", address));
      if (previous_error && !response)
        report($sformatf("ERROR response at %h not held for its second cycle", address));
      previous_error = response && !ready;
      waits++;
      if (waits > wait_limit) begin
        report($sformatf("data phase at %h held more than %0d cycles", address, wait_limit));
        break;
      end
    end while (!ready);
    read_data = data;
    error = response;
    last_error = response;
    last_waits = waits - 1;
    transfers++;
  endtask

  // Requests are served by one process, so the bus code is built once however many callers there are
  bit request = 1'b0;
  bit request_burst;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  bit request_immediate;
  logic [11:0] burst_addresses [$];
  logic [31:0] burst_values [$];
  logic [31:0] reply_data;
  bit reply_error;

  // A master in reset drives IDLE at once, or with registered_reset set from the first hclk edge of the reset, as a
  // master whose outputs come from registers with a synchronous reset does
  bit registered_reset = 1'b0;

  always @(negedge hresetn) begin
    if (registered_reset) begin
      @(posedge hclk);
      #(drive_delay);
    end
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  end

  initial begin
    forever begin
      wait (request);
      if (request_burst)
        perform_burst();
      else
        perform(request_write, request_address, request_data, request_size, request_immediate, reply_data,
                reply_error);
      request = 1'b0;
    end
  end

  // One transfer. With immediate set, the address phase is driven at once instead of after the next edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          input logic [2:0] size, input bit immediate, output logic [31:0] read_data,
                          output bit error);
    wait (!request);
    request_burst = 1'b0;
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_size = size;
    request_immediate = immediate;
    request = 1'b1;
    wait (!request);
    read_data = reply_data;
    error = reply_error;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    transfer(1'b1, address, data, WORD, 1'b0, ignored, error);
    if (error)
      report($sformatf("ERROR response to a word write at %h", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(1'b0, address, '0, WORD, 1'b0, data, error);
    if (error)
      report($sformatf("ERROR response to a word read at %h", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      report($sformatf("%s at %h reads %h, expected %h (mask %h)", name, address, data, expected, mask));
  endtask

  // Pipelined writes: each address phase overlaps the previous data phase
  task automatic write_burst(input logic [11:0] addresses [$], input logic [31:0] values [$]);
    wait (!request);
    burst_addresses = addresses;
    burst_values = values;
    request_burst = 1'b1;
    request = 1'b1;
    wait (!request);
  endtask

  task automatic perform_burst();
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic ready;
    logic response;
    logic [31:0] data;
    int waits;
    addresses = burst_addresses;
    values = burst_values;
    @(posedge hclk);
    #(drive_delay);
    for (int i = 0; i <= addresses.size(); i++) begin
      if (i < addresses.size()) begin
        hsel = 1'b1;
        haddr = addresses[i];
        htrans = NONSEQ;
        hwrite = 1'b1;
        hsize = WORD;
      end else begin
        hsel = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
      end
      if (i > 0)
        hwdata = values[i - 1];
      waits = 0;
      do begin
        sample(ready, response, data);
        if (response && ready)
          report($sformatf("ERROR response to a pipelined write at %h", addresses[i - 1]));
        waits++;
        if (waits > wait_limit) begin
          report("pipelined write held too long");
          return;
        end
      end while (!ready);
      transfers++;
    end
  endtask

endmodule
