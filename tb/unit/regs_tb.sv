// Unit bench of the AHB-Lite register file and its crossings into clk
`timescale 1ns / 1ps

module regs_tb;

  import bce_pkg::*;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDRESS_CLUSTER_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_CYCLE_INDEX = 12'h014;
  localparam logic [11:0] ADDRESS_RECORD_BASE_LO = 12'h018;
  localparam logic [11:0] ADDRESS_RECORD_BASE_HI = 12'h01C;
  localparam logic [11:0] ADDRESS_INTENSITY_BASE_LO = 12'h020;
  localparam logic [11:0] ADDRESS_INTENSITY_BASE_HI = 12'h024;
  localparam logic [11:0] ADDRESS_CALL_BASE_LO = 12'h028;
  localparam logic [11:0] ADDRESS_CALL_BASE_HI = 12'h02C;
  localparam logic [11:0] ADDRESS_GAIN_STEP = 12'h030;
  localparam logic [11:0] ADDRESS_GAIN_G00 = 12'h034;
  localparam logic [11:0] ADDRESS_GAIN_G11 = 12'h040;
  localparam logic [11:0] ADDRESS_CLUSTERS_DONE = 12'h044;
  localparam logic [11:0] ADDRESS_TABLE_INDEX = 12'h048;
  localparam logic [11:0] ADDRESS_TABLE_DATA_LO = 12'h04C;
  localparam logic [11:0] ADDRESS_TABLE_DATA_HI = 12'h050;

  localparam int KIND_START = 0;
  localparam int KIND_ABORT = 1;
  localparam int KIND_TABLE_READ = 2;
  localparam int KIND_TABLE_WRITE = 3;

  // Minimum reset lengths of the specification at the nominal periods
  localparam int SPEC_RESET_CLK_CYCLES = 100;
  localparam int SPEC_RESET_HCLK_CYCLES = 6;

  typedef struct {
    int kind;
    logic [283:0] payload;
    realtime issued;
    bit arrived;
  } command_t;

  // Clocks and resets
  realtime hclk_period = 2.5;
  realtime clk_period = 0.909;
  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hresetn_pin = 1'b1;
  logic rst_n_pin = 1'b1;
  logic [1:0] hreset_stages;
  logic [1:0] reset_stages;
  logic hresetn;
  logic rst_n;

  // AHB
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;

  // clk side
  logic run_start;
  logic [19:0] run_count;
  logic [6:0] run_cycle_index;
  logic [35:0] run_record_base;
  logic [35:0] run_intensity_base;
  logic [35:0] run_call_base;
  logic [3:0] run_gain_step;
  logic [71:0] run_gain_init;
  logic run_abort;
  logic table_request;
  logic table_write;
  logic [6:0] table_index;
  logic [63:0] table_wdata;
  logic table_ack;
  logic [63:0] table_rdata;
  logic status_busy;
  logic status_bist_active;
  logic event_done;
  logic event_aborted;
  logic event_axi_error;
  logic event_start_refused;
  logic [19:0] clusters_done;
  logic gains_final_valid;
  logic [71:0] gains_final;

  int errors = 0;
  int seed = 1;
  string test_name = "basic";
  command_t issued[$];
  int arrival_pointer = 0;
  realtime last_reset_end = 0;
  realtime last_reset_start = -1;
  event data_phase;

  bce_ahb_regs dut (
    .scan_en(1'b0),
    .hclk(hclk),
    .hresetn(hresetn),
    .hresetn_async(hresetn_pin),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hreadyout),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .clk(clk),
    .rst_n(rst_n),
    .run_start(run_start),
    .run_count(run_count),
    .run_cycle_index(run_cycle_index),
    .run_record_base(run_record_base),
    .run_intensity_base(run_intensity_base),
    .run_call_base(run_call_base),
    .run_gain_step(run_gain_step),
    .run_gain_init(run_gain_init),
    .run_abort(run_abort),
    .table_request(table_request),
    .table_write(table_write),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_ack(table_ack),
    .table_rdata(table_rdata),
    .status_busy(status_busy),
    .status_bist_active(status_bist_active),
    .event_done(event_done),
    .event_aborted(event_aborted),
    .event_axi_error(event_axi_error),
    .event_start_refused(event_start_refused),
    .clusters_done(clusters_done),
    .gains_final_valid(gains_final_valid),
    .gains_final(gains_final)
  );

  always #(hclk_period / 2) hclk = !hclk;
  always #(clk_period / 2) clk = !clk;

  // Reset synchronisers as the top builds them: asynchronous assert, two-stage release
  always @(posedge hclk or negedge hresetn_pin) begin
    if (!hresetn_pin) begin
      hreset_stages <= 2'b00;
    end else begin
      hreset_stages <= {hreset_stages[0], 1'b1};
    end
  end

  always @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      reset_stages <= 2'b00;
    end else begin
      reset_stages <= {reset_stages[0], 1'b1};
    end
  end

  assign hresetn = hreset_stages[1];
  assign rst_n = reset_stages[1];

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $realtime, message);
  endtask

  // HREADYOUT is high at every hclk edge while hresetn is low, from any power-up state
  always @(posedge hclk) begin
    if (!hresetn_pin && ahb_hreadyout !== 1'b1)
      fail("HREADYOUT low at an hclk edge while hresetn is low");
  end

  // Run control model
  int run_left = 0;
  int run_total = 0;
  logic [71:0] run_gains_seen;

  always @(posedge clk) begin
    event_done <= 1'b0;
    event_aborted <= 1'b0;
    event_axi_error <= 1'b0;
    event_start_refused <= 1'b0;
    gains_final_valid <= 1'b0;
    if (!rst_n) begin
      status_busy <= 1'b0;
      clusters_done <= '0;
      run_left = 0;
    end else begin
      if (run_start) begin
        if (status_busy) begin
          event_start_refused <= 1'b1;
        end else begin
          status_busy <= 1'b1;
          clusters_done <= '0;
          run_left = 300 + ($urandom % 200);
          run_total = 0;
          run_gains_seen = run_gain_init;
        end
      end else if (run_abort && status_busy) begin
        status_busy <= 1'b0;
        event_aborted <= 1'b1;
        event_axi_error <= ($urandom % 2) == 1;
        gains_final_valid <= 1'b1;
        gains_final <= run_gains_seen ^ 72'h1;
        run_left = 0;
      end else if (status_busy) begin
        run_left--;
        run_total++;
        clusters_done <= clusters_done + 20'd1;
        if (run_left == 0) begin
          status_busy <= 1'b0;
          event_done <= 1'b1;
          gains_final_valid <= 1'b1;
          gains_final <= {run_gains_seen[53:0], run_gains_seen[71:54]};
        end
      end
    end
  end

  // Cycle table model: the SRAM keeps its contents through rst_n
  logic [63:0] table_memory [128];
  int table_delay = 0;
  logic [63:0] last_table_answer;

  always @(posedge clk) begin
    table_ack <= 1'b0;
    if (!rst_n) begin
      table_delay = 0;
    end else if (table_request && !table_ack) begin
      if (table_delay == 0) begin
        table_delay = 1 + ($urandom % 5);
      end
      table_delay--;
      if (table_delay == 0) begin
        table_ack <= 1'b1;
        if (table_write) begin
          table_memory[table_index] <= table_wdata;
        end else begin
          table_rdata <= table_memory[table_index];
          last_table_answer = table_memory[table_index];
        end
      end
    end
  end

  // Arrival monitor: each command that reaches clk is one that was issued, whole, at most once and in order
  logic table_request_previous = 1'b0;
  bit monitor_on = 1'b0;

  function automatic logic [283:0] start_payload(input logic [19:0] count, input logic [6:0] cycle,
                                                  input logic [35:0] record, input logic [35:0] intensity,
                                                  input logic [35:0] call, input logic [3:0] step,
                                                  input logic [71:0] gains);
    return {2'd0, count, cycle, record, intensity, call, step, gains, 71'd0};
  endfunction

  task automatic arrive(input int kind, input logic [283:0] payload);
    int found = -1;
    for (int i = arrival_pointer; i < issued.size(); i++) begin
      if (issued[i].kind == kind && issued[i].payload == payload) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("command of kind %0d arrived that was not issued (corrupt or repeated)", kind));
    end else begin
      for (int i = arrival_pointer; i < found; i++) begin
        if (issued[i].issued < last_reset_start) begin
          $display("note: command %0d of kind %0d dropped by a reset", i, issued[i].kind);
        end else begin
          fail($sformatf("command %0d of kind %0d overtaken without a reset", i, issued[i].kind));
        end
      end
      issued[found].arrived = 1'b1;
      arrival_pointer = found + 1;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && monitor_on) begin
      if (run_start) begin
        arrive(KIND_START, start_payload(run_count, run_cycle_index, run_record_base, run_intensity_base,
                                         run_call_base, run_gain_step, run_gain_init));
      end
      if (run_abort) begin
        arrive(KIND_ABORT, '0);
      end
      if (table_request && !table_request_previous) begin
        if (table_write) begin
          arrive(KIND_TABLE_WRITE, {213'd0, table_index, table_wdata});
        end else begin
          arrive(KIND_TABLE_READ, {213'd0, table_index, 64'd0});
        end
      end
    end
    table_request_previous <= rst_n && table_request;
  end

  // AHB master: one transfer at a time, inputs driven at the falling edge and sampled a quarter period later
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                              output int waits);
    bit ready_now;
    bit error_wait;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    do begin
      #(hclk_period / 4);
      ready_now = ahb_hreadyout;
      @(negedge hclk);
    end while (!ready_now);

    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'hxxxx_xxxx;
    -> data_phase;
    waits = 0;
    error_wait = 1'b0;
    forever begin
      #(hclk_period / 4);
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        error = ahb_hresp;
        break;
      end
      error_wait = ahb_hresp;
      waits++;
      @(negedge hclk);
    end

    if (error && !error_wait) begin
      fail($sformatf("ERROR response at %h without its first cycle", address));
    end
    if (!error && error_wait) begin
      fail($sformatf("first ERROR cycle at %h followed by OKAY", address));
    end
  endtask

  // A write whose data phase overlaps the address phase of a read, as a pipelined master issues them
  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] wdata,
                                 input logic [11:0] read_address, output logic [31:0] rdata, output int waits);
    bit ready_now;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = write_address;
    ahb_hsize = 3'b010;
    do begin
      #(hclk_period / 4);
      ready_now = ahb_hreadyout;
      @(negedge hclk);
    end while (!ready_now);

    ahb_hwdata = wdata;
    ahb_hwrite = 1'b0;
    ahb_haddr = read_address;
    waits = 0;
    do begin
      #(hclk_period / 4);
      ready_now = ahb_hreadyout;
      if (ahb_hresp) fail("ERROR in a pipelined write");
      if (!ready_now) waits++;
      @(negedge hclk);
    end while (!ready_now);

    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do begin
      #(hclk_period / 4);
      ready_now = ahb_hreadyout;
      if (!ready_now) begin
        waits++;
        @(negedge hclk);
      end
    end while (!ready_now);
    rdata = ahb_hrdata;
    if (ahb_hresp) fail("ERROR in a pipelined read");
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    int waits;
    ahb_transfer(1'b1, address, 3'b010, data, unused, error, waits);
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    ahb_transfer(1'b0, address, 3'b010, 32'd0, data, error, waits);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    write_word(address, data, error);
    if (error) begin
      fail($sformatf("write of %h got ERROR", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    read_word(address, data, error);
    if (error || data !== expected) begin
      fail($sformatf("read %h gave %h error %0d, expected %h", address, data, error, expected));
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    read_word(address, data, error);
    if (error) begin
      fail($sformatf("read of %h got ERROR", address));
    end
  endtask

  // Register image kept by the bench
  logic [19:0] image_count;
  logic [6:0] image_cycle;
  logic [35:0] image_record;
  logic [35:0] image_intensity;
  logic [35:0] image_call;
  logic [3:0] image_step;
  logic [17:0] image_gain [4];
  logic [6:0] image_table_index;

  task automatic image_reset();
    image_count = '0;
    image_cycle = '0;
    image_record = '0;
    image_intensity = '0;
    image_call = '0;
    image_step = '0;
    image_gain[0] = 18'h08000;
    image_gain[1] = '0;
    image_gain[2] = '0;
    image_gain[3] = 18'h08000;
    image_table_index = '0;
  endtask

  task automatic set_parameters();
    logic [31:0] value;
    image_count = 20'($urandom);
    image_cycle = 7'($urandom);
    image_record = {$urandom, 4'($urandom)};
    image_intensity = {$urandom, 4'($urandom)};
    image_call = {$urandom, 4'($urandom)};
    image_step = 4'($urandom);
    write_ok(ADDRESS_CLUSTER_COUNT, {12'($urandom), image_count});
    write_ok(ADDRESS_CYCLE_INDEX, {25'($urandom), image_cycle});
    write_ok(ADDRESS_RECORD_BASE_LO, {image_record[27:0], 4'($urandom)});
    write_ok(ADDRESS_RECORD_BASE_HI, {24'($urandom), image_record[35:28]});
    write_ok(ADDRESS_INTENSITY_BASE_LO, {image_intensity[27:0], 4'($urandom)});
    write_ok(ADDRESS_INTENSITY_BASE_HI, {24'($urandom), image_intensity[35:28]});
    write_ok(ADDRESS_CALL_BASE_LO, {image_call[27:0], 4'($urandom)});
    write_ok(ADDRESS_CALL_BASE_HI, {24'($urandom), image_call[35:28]});
    write_ok(ADDRESS_GAIN_STEP, {28'($urandom), image_step});
    for (int g = 0; g < 4; g++) begin
      image_gain[g] = 18'($urandom);
      value = {14'($urandom), image_gain[g]};
      write_ok(ADDRESS_GAIN_G00 + 12'(4 * g), value);
    end
  endtask

  function automatic logic [283:0] image_start_payload();
    return start_payload(image_count, image_cycle, image_record, image_intensity, image_call, image_step,
                         {image_gain[3], image_gain[2], image_gain[1], image_gain[0]});
  endfunction

  task automatic issue(input int kind, input logic [283:0] payload);
    command_t command;
    command.kind = kind;
    command.payload = payload;
    command.issued = $realtime;
    command.arrived = 1'b0;
    issued.push_back(command);
  endtask

  task automatic start_run();
    issue(KIND_START, image_start_payload());
    write_ok(ADDRESS_CONTROL, 32'h1);
  endtask

  task automatic table_write_entry(input logic [6:0] entry, input logic [63:0] data, output bit error);
    write_ok(ADDRESS_TABLE_INDEX, {25'd0, entry});
    write_ok(ADDRESS_TABLE_DATA_LO, data[31:0]);
    issue(KIND_TABLE_WRITE, {213'd0, entry, data});
    write_word(ADDRESS_TABLE_DATA_HI, data[63:32], error);
  endtask

  task automatic table_read_entry(input logic [6:0] entry, output logic [63:0] data, output bit error);
    logic [31:0] high;
    logic [31:0] low;
    bit error_low;
    write_ok(ADDRESS_TABLE_INDEX, {25'd0, entry});
    issue(KIND_TABLE_READ, {213'd0, entry, 64'd0});
    read_word(ADDRESS_TABLE_DATA_HI, high, error);
    read_word(ADDRESS_TABLE_DATA_LO, low, error_low);
    data = {high, low};
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_ok(ADDRESS_STATUS, status);
      polls++;
    end while (status[0] && polls < limit);
    if (status[0]) begin
      fail("run never finished");
    end
  endtask

  // Reset pulses at the minimum length
  int reset_clk_cycles;
  int reset_hclk_cycles;

  task automatic pulse_hclk_reset();
    last_reset_start = $realtime;
    hresetn_pin = 1'b0;
    #(reset_hclk_cycles * hclk_period);
    hresetn_pin = 1'b1;
    last_reset_end = $realtime;
  endtask

  task automatic pulse_clk_reset();
    last_reset_start = $realtime;
    rst_n_pin = 1'b0;
    #(reset_clk_cycles * clk_period);
    rst_n_pin = 1'b1;
    last_reset_end = $realtime;
  endtask

  // Tests
  task automatic test_registers();
    logic [31:0] data;
    bit error;
    int waits;

    expect_read(ADDRESS_ID, ENGINE_ID);
    expect_read(ADDRESS_STATUS, 32'h0);
    expect_read(ADDRESS_GAIN_G00, 32'h0000_8000);
    expect_read(ADDRESS_GAIN_G11, 32'h0000_8000);
    expect_read(ADDRESS_GAIN_G00 + 12'h4, 32'h0);
    expect_read(ADDRESS_CONTROL, 32'h0);
    expect_read(12'h054, 32'h0);
    expect_read(12'hFFC, 32'h0);

    set_parameters();
    expect_read(ADDRESS_CLUSTER_COUNT, {12'd0, image_count});
    expect_read(ADDRESS_CYCLE_INDEX, {25'd0, image_cycle});
    expect_read(ADDRESS_RECORD_BASE_LO, {image_record[27:0], 4'd0});
    expect_read(ADDRESS_RECORD_BASE_HI, {24'd0, image_record[35:28]});
    expect_read(ADDRESS_INTENSITY_BASE_LO, {image_intensity[27:0], 4'd0});
    expect_read(ADDRESS_INTENSITY_BASE_HI, {24'd0, image_intensity[35:28]});
    expect_read(ADDRESS_CALL_BASE_LO, {image_call[27:0], 4'd0});
    expect_read(ADDRESS_CALL_BASE_HI, {24'd0, image_call[35:28]});
    expect_read(ADDRESS_GAIN_STEP, {28'd0, image_step});
    for (int g = 0; g < 4; g++) begin
      expect_read(ADDRESS_GAIN_G00 + 12'(4 * g), {{14{image_gain[g][17]}}, image_gain[g]});
    end

    write_ok(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFF5);
    expect_read(ADDRESS_IRQ_ENABLE, 32'h5);
    write_ok(ADDRESS_IRQ_ENABLE, 32'h0);

    // ERROR responses
    write_word(ADDRESS_ID, 32'h1234, error);
    if (!error) fail("write to ID was not refused");
    write_word(ADDRESS_CLUSTERS_DONE, 32'h1234, error);
    if (!error) fail("write to CLUSTERS_DONE was not refused");
    expect_read(ADDRESS_ID, ENGINE_ID);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_transfer(1'b1, ADDRESS_CLUSTER_COUNT, 3'(size), 32'hABCDE, data, error, waits);
        if (!error) fail($sformatf("write of size %0d was not refused", size));
        ahb_transfer(1'b0, ADDRESS_ID, 3'(size), 32'h0, data, error, waits);
        if (!error) fail($sformatf("read of size %0d was not refused", size));
      end
    end
    expect_read(ADDRESS_CLUSTER_COUNT, {12'd0, image_count});
    write_ok(12'h100, 32'hFFFF_FFFF);
    expect_read(12'h100, 32'h0);

    // Pipelined transfers, one of them with wait states
    write_then_read(ADDRESS_CLUSTER_COUNT, 32'h0_1234, ADDRESS_CLUSTER_COUNT, data, waits);
    if (data !== 32'h0_1234 || waits != 0) fail($sformatf("pipelined read back %h, %0d waits", data, waits));
    image_count = 20'h0_1234;
    write_ok(ADDRESS_TABLE_INDEX, 32'd5);
    write_ok(ADDRESS_TABLE_DATA_LO, 32'h89AB_CDEF);
    issue(KIND_TABLE_WRITE, {213'd0, 7'd5, 64'h0123_4567_89AB_CDEF});
    write_then_read(ADDRESS_TABLE_DATA_HI, 32'h0123_4567, ADDRESS_TABLE_INDEX, data, waits);
    if (data !== 32'd6) fail($sformatf("TABLE_INDEX %h after a pipelined commit", data));
    write_ok(ADDRESS_TABLE_INDEX, 32'd5);
    issue(KIND_TABLE_READ, {213'd0, 7'd5, 64'd0});
    write_then_read(ADDRESS_IRQ_ENABLE, 32'h0, ADDRESS_TABLE_DATA_HI, data, waits);
    if (data !== 32'h0123_4567 || waits == 0) fail($sformatf("pipelined table read %h, %0d waits", data, waits));
    expect_read(ADDRESS_TABLE_DATA_LO, 32'h89AB_CDEF);
  endtask

  task automatic test_runs();
    logic [31:0] status;
    logic [31:0] data;
    logic [71:0] expected_gains;
    logic [17:0] previous_gain;

    write_ok(ADDRESS_IRQ_ENABLE, 32'h1);
    set_parameters();
    start_run();
    if (irq) fail("irq before done");
    read_ok(ADDRESS_STATUS, status);
    if (!status[0]) fail("busy not shown right after the start");

    // Writes while busy are ignored
    repeat (20) @(posedge hclk);
    read_ok(ADDRESS_STATUS, status);
    if (!status[0]) fail("busy not seen during a run");
    write_ok(ADDRESS_CLUSTER_COUNT, 32'h12345);
    expect_read(ADDRESS_CLUSTER_COUNT, {12'd0, image_count});
    previous_gain = image_gain[1];
    write_ok(ADDRESS_GAIN_G00 + 12'h4, 32'h3_0000);
    expect_read(ADDRESS_GAIN_G00 + 12'h4, {{14{previous_gain[17]}}, previous_gain});

    // A second start while busy is refused by the register file and never reaches clk
    write_ok(ADDRESS_CONTROL, 32'h1);
    read_ok(ADDRESS_STATUS, status);
    if (status[4:0] !== 5'b10001) fail($sformatf("STATUS %h right after a start while busy", status));
    wait_idle(500);
    read_ok(ADDRESS_STATUS, status);
    if (status[1] !== 1'b1) fail("done not set");
    if (status[4] !== 1'b1) fail("start_refused not set");
    if (!irq) fail("irq not raised for done");
    read_ok(ADDRESS_CLUSTERS_DONE, data);
    if (data !== 32'(run_total)) fail($sformatf("CLUSTERS_DONE %0d, expected %0d", data, run_total));

    expected_gains = {run_gains_seen[53:0], run_gains_seen[71:54]};
    for (int g = 0; g < 4; g++) begin
      expect_read(ADDRESS_GAIN_G00 + 12'(4 * g),
                  {{14{expected_gains[18 * g + 17]}}, expected_gains[18 * g +: 18]});
      image_gain[g] = expected_gains[18 * g +: 18];
    end

    // W1C
    write_ok(ADDRESS_STATUS, 32'h2);
    repeat (3) @(posedge hclk);
    if (irq) fail("irq stays after done was cleared");
    expect_read(ADDRESS_STATUS, 32'h10);
    write_ok(ADDRESS_STATUS, 32'h10);
    expect_read(ADDRESS_STATUS, 32'h0);

    // Abort
    write_ok(ADDRESS_IRQ_ENABLE, 32'h2);
    set_parameters();
    start_run();
    repeat (10) @(posedge hclk);
    issue(KIND_ABORT, '0);
    write_ok(ADDRESS_CONTROL, 32'h2);
    wait_idle(100);
    read_ok(ADDRESS_STATUS, status);
    if (status[2] !== 1'b1) fail("aborted not set");
    repeat (3) @(posedge hclk);
    if (!irq) fail("irq not raised for abort");
    write_ok(ADDRESS_STATUS, 32'hFF);
    expect_read(ADDRESS_STATUS, 32'h0);
    write_ok(ADDRESS_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_table();
    logic [63:0] contents [128];
    logic [63:0] data;
    logic [31:0] word;
    bit error;

    for (int i = 0; i < 128; i++) begin
      contents[i] = {$urandom, $urandom};
    end

    // Burst write with auto-increment
    write_ok(ADDRESS_TABLE_INDEX, 32'd0);
    for (int i = 0; i < 128; i++) begin
      write_ok(ADDRESS_TABLE_DATA_LO, contents[i][31:0]);
      issue(KIND_TABLE_WRITE, {213'd0, 7'(i), contents[i]});
      write_ok(ADDRESS_TABLE_DATA_HI, contents[i][63:32]);
    end
    expect_read(ADDRESS_TABLE_INDEX, 32'd0);

    // Burst read with auto-increment
    for (int i = 0; i < 128; i++) begin
      issue(KIND_TABLE_READ, {213'd0, 7'(i), 64'd0});
      read_ok(ADDRESS_TABLE_DATA_HI, word);
      if (word !== contents[i][63:32]) fail($sformatf("table %0d high %h", i, word));
      expect_read(ADDRESS_TABLE_DATA_LO, contents[i][31:0]);
    end

    // Random single accesses, also during a run
    set_parameters();
    start_run();
    for (int n = 0; n < 40; n++) begin
      int entry = $urandom % 128;
      if ($urandom % 2) begin
        contents[entry] = {$urandom, $urandom};
        table_write_entry(7'(entry), contents[entry], error);
        if (error) fail("table write got ERROR");
      end else begin
        table_read_entry(7'(entry), data, error);
        if (error || data !== contents[entry]) fail($sformatf("table %0d read %h", entry, data));
      end
    end
    wait_idle(500);
    write_ok(ADDRESS_STATUS, 32'hFF);
  endtask

  // hresetn in the first cycles after it rises: the transfer waits and completes
  task automatic test_access_after_reset();
    logic [31:0] data;
    bit error;
    image_reset();
    fork
      pulse_hclk_reset();
    join_none
    #(reset_hclk_cycles * hclk_period);
    write_word(ADDRESS_CLUSTER_COUNT, 32'h5A5A5, error);
    if (error) fail("write right after hresetn got ERROR");
    expect_read(ADDRESS_CLUSTER_COUNT, 32'h5A5A5);
    image_count = 20'h5A5A5;
    fork
      pulse_hclk_reset();
    join_none
    #(reset_hclk_cycles * hclk_period);
    expect_read(ADDRESS_ID, ENGINE_ID);
    image_reset();
    expect_read(ADDRESS_CLUSTER_COUNT, 32'h0);

    // Start while clk is in reset is refused
    rst_n_pin = 1'b0;
    last_reset_start = $realtime;
    repeat (reset_clk_cycles + 4) @(posedge clk);
    write_ok(ADDRESS_CONTROL, 32'h1);
    expect_read(ADDRESS_STATUS, 32'h50);
    write_word(ADDRESS_TABLE_DATA_HI, 32'h1, error);
    if (!error) fail("table write with clk in reset was not refused");
    read_word(ADDRESS_TABLE_DATA_HI, data, error);
    if (!error) fail("table read with clk in reset was not refused");
    rst_n_pin = 1'b1;
    last_reset_end = $realtime;
    repeat (30) @(posedge hclk);
    write_ok(ADDRESS_STATUS, 32'hFF);
    expect_read(ADDRESS_STATUS, 32'h0);
  endtask

  // hresetn alone during a run: busy holds until the end and done arrives
  task automatic test_hclk_reset_in_run();
    logic [31:0] status;
    set_parameters();
    start_run();
    repeat (8) @(posedge hclk);
    pulse_hclk_reset();
    image_reset();
    read_ok(ADDRESS_STATUS, status);
    if (status_busy && !status[0]) fail("busy lost after hresetn during a run");
    wait_idle(500);
    read_ok(ADDRESS_STATUS, status);
    if (status[6]) fail("clk_reset_seen after hresetn alone");
    write_ok(ADDRESS_STATUS, 32'hFF);
  endtask

  // rst_n alone during a run: busy falls and clk_reset_seen is set
  task automatic test_clk_reset_in_run();
    logic [31:0] status;
    set_parameters();
    start_run();
    repeat (8) @(posedge hclk);
    pulse_clk_reset();
    repeat (3) @(posedge hclk);
    read_ok(ADDRESS_STATUS, status);
    if (status[0] || status[1] || status[2] || !status[6]) fail($sformatf("STATUS %h after rst_n in a run", status));
    write_ok(ADDRESS_STATUS, 32'hFF);
    expect_read(ADDRESS_STATUS, 32'h0);
  endtask

  // A reset of one side at a random point of a command's crossing; the monitor judges every arrival
  task automatic test_reset_sweep(input int rounds);
    logic [63:0] data;
    logic [63:0] written;
    logic [63:0] previous;
    bit error;
    int entry;
    realtime offset;
    int which;

    for (int round = 0; round < rounds; round++) begin
      entry = $urandom % 128;
      which = $urandom % 3;
      offset = (round % 40) * (hclk_period / 4.0) + ($urandom % 1000) * 0.001 * clk_period;
      write_ok(ADDRESS_TABLE_INDEX, {25'd0, 7'(entry)});
      table_read_entry(7'(entry), previous, error);
      written = {$urandom, $urandom};
      write_ok(ADDRESS_TABLE_INDEX, {25'd0, 7'(entry)});
      write_ok(ADDRESS_TABLE_DATA_LO, written[31:0]);
      issue(KIND_TABLE_WRITE, {213'd0, 7'(entry), written});
      fork
        begin
          write_word(ADDRESS_TABLE_DATA_HI, written[63:32], error);
        end
        begin
          @(data_phase);
          #(offset);
          if (which == 0) begin
            pulse_hclk_reset();
          end else if (which == 1) begin
            pulse_clk_reset();
          end else begin
            fork
              pulse_hclk_reset();
              pulse_clk_reset();
            join
          end
        end
      join
      if (which != 1) begin
        image_reset();
      end
      repeat (4) @(posedge hclk);

      // The entry holds the old or the new value, never a mix
      table_read_entry(7'(entry), data, error);
      if (error) begin
        repeat (20) @(posedge hclk);
        table_read_entry(7'(entry), data, error);
      end
      if (error) begin
        fail("table read after a reset got ERROR");
      end else if (data !== previous && data !== written) begin
        fail($sformatf("entry %0d holds %h, neither %h nor %h", entry, data, previous, written));
      end

      // A read in flight across rst_n returns its entry or ERROR
      if (which == 1) begin
        logic [31:0] high;
        write_ok(ADDRESS_TABLE_INDEX, {25'd0, 7'(entry)});
        issue(KIND_TABLE_READ, {213'd0, 7'(entry), 64'd0});
        fork
          read_word(ADDRESS_TABLE_DATA_HI, high, error);
          begin
            @(data_phase);
            #(offset);
            pulse_clk_reset();
          end
        join
        if (!error && high !== data[63:32]) begin
          fail($sformatf("read across rst_n gave %h, expected %h", high, data[63:32]));
        end
        repeat (20) @(posedge hclk);
      end

      // A run started in the same round arrives whole or not at all
      set_parameters();
      fork
        start_run();
        begin
          @(data_phase);
          #(offset);
          if (which == 0) begin
            pulse_hclk_reset();
          end else begin
            pulse_clk_reset();
          end
        end
      join
      if (which == 0) begin
        image_reset();
      end
      repeat (4) @(posedge hclk);
      wait_idle(1000);
      write_ok(ADDRESS_STATUS, 32'hFF);
      write_ok(ADDRESS_STATUS, 32'hFF);
    end
  endtask

  // Watchdog
  initial begin
    #(2ms);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin
    int rounds;
    bit random_clocks;

    rounds = 60;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    random_clocks = $test$plusargs("random_clocks");
    void'($urandom(seed));

    if (random_clocks) begin
      hclk_period = 1.6 + ($urandom % 3000) * 0.001;
      clk_period = 0.6 + ($urandom % 2000) * 0.001;
    end

    // Minimum reset lengths: the specification's at the nominal periods, else from the handshake bound
    // (own reset covers 4 periods of the other clock and 3 of its own)
    if (random_clocks) begin
      reset_clk_cycles = int'($ceil((4.0 * hclk_period + 3.0 * clk_period) / clk_period));
      reset_hclk_cycles = int'($ceil((4.0 * clk_period + 3.0 * hclk_period) / hclk_period));
    end else begin
      reset_clk_cycles = SPEC_RESET_CLK_CYCLES;
      reset_hclk_cycles = SPEC_RESET_HCLK_CYCLES;
    end
    if ($test$plusargs("short_clk_reset")) begin
      reset_clk_cycles = int'($ceil((4.0 * hclk_period + 3.0 * clk_period) / clk_period));
    end
    void'($value$plusargs("hclk_reset=%d", reset_hclk_cycles));
    void'($value$plusargs("clk_reset=%d", reset_clk_cycles));
    $display("hclk %0.3f ns, clk %0.3f ns, resets %0d hclk and %0d clk cycles", hclk_period, clk_period,
             reset_hclk_cycles, reset_clk_cycles);

    status_bist_active = 1'b0;
    gains_final = '0;
    table_rdata = '0;
    image_reset();
    #(0.1);
    fork
      pulse_hclk_reset();
      pulse_clk_reset();
    join
    monitor_on = 1'b1;
    repeat (10) @(posedge hclk);

    case (test_name)
      "basic": begin
        test_registers();
        test_runs();
        test_table();
      end
      "resets": begin
        test_access_after_reset();
        test_hclk_reset_in_run();
        test_clk_reset_in_run();
        test_reset_sweep(rounds);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (50) @(posedge hclk);
    for (int i = 0; i < issued.size(); i++) begin
      if (!issued[i].arrived && issued[i].issued > last_reset_end && i >= arrival_pointer) begin
        fail($sformatf("command %0d of kind %0d never arrived", i, issued[i].kind));
      end
    end
    $display("commands issued %0d", issued.size());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish(0);
  end

endmodule
