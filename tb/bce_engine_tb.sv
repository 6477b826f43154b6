// Self-checking testbench of the base-call engine
`timescale 1ns/1ps

module bce_engine_tb;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] CLUSTER_COUNT = 12'h010;
  localparam logic [11:0] CYCLE_INDEX = 12'h014;
  localparam logic [11:0] RECORD_BASE_LO = 12'h018;
  localparam logic [11:0] RECORD_BASE_HI = 12'h01C;
  localparam logic [11:0] INTENSITY_BASE_LO = 12'h020;
  localparam logic [11:0] INTENSITY_BASE_HI = 12'h024;
  localparam logic [11:0] CALL_BASE_LO = 12'h028;
  localparam logic [11:0] CALL_BASE_HI = 12'h02C;
  localparam logic [11:0] GAIN_STEP = 12'h030;
  localparam logic [11:0] GAIN_G00 = 12'h034;
  localparam logic [11:0] GAIN_G01 = 12'h038;
  localparam logic [11:0] GAIN_G10 = 12'h03C;
  localparam logic [11:0] GAIN_G11 = 12'h040;
  localparam logic [11:0] CLUSTERS_DONE = 12'h044;
  localparam logic [11:0] TABLE_INDEX = 12'h048;
  localparam logic [11:0] TABLE_DATA_LO = 12'h04C;
  localparam logic [11:0] TABLE_DATA_HI = 12'h050;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 2;
  localparam int START_REFUSED = 4;
  localparam int BIST_ACTIVE = 5;
  localparam int CLK_RESET_SEEN = 6;
  localparam logic [31:0] STATUS_CLEAR = 32'h0000_005E;

  localparam logic [31:0] ENGINE_ID = 32'h4243_4501;
  localparam logic [31:0] IDCODE = 32'h1BCE_0FFF;

  // TAP instructions
  localparam logic [3:0] IR_EXTEST = 4'h0;
  localparam logic [3:0] IR_SAMPLE = 4'h1;
  localparam logic [3:0] IR_IDCODE = 4'h2;
  localparam logic [3:0] IR_BIST_START = 4'h8;
  localparam logic [3:0] IR_BIST_RESULT = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam int RESULT_BITS = 184;
  localparam int MACROS = 20;
  localparam int BIST_CYCLE_LIMIT = 50_000;
  localparam int TABLE_MARCH_CYCLES = 10 * 128;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int RESET_CLK_CYCLES = 100;
  localparam int RESET_HCLK_CYCLES = 6;
  localparam int RESET_TCK_CYCLES = 4;

  localparam int LANE_BATCH_CLUSTERS = 2048;
  localparam int REQUIRED_CLUSTERS_PER_KCYCLE = 500;
  localparam int MAX_CLUSTERS = 16384;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Clocks and resets
  realtime clk_period = 0.909;
  realtime hclk_period = 2.5;
  realtime tck_period = 20.0;
  realtime clk_high;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit tck_stopped = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;

  // Engine ports
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;

  bce_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .tck(tck),
    .trst_n(trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  bce_axi_memory memory (
    .clk(clk),
    .rst_n(rst_n),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  bce_ahb_master ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  bce_tap_driver tap (
    .tck(tck),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo)
  );

  // Test data of one case
  string        case_name;
  logic [63:0]  case_params [0:9];
  logic [63:0]  case_table [0:127];
  logic [127:0] case_records [0:MAX_CLUSTERS-1];
  logic [127:0] case_intensities [0:MAX_CLUSTERS/4-1];
  logic [127:0] case_expect_records [0:MAX_CLUSTERS-1];
  logic [127:0] case_expect_calls [0:MAX_CLUSTERS/16-1];
  logic [63:0]  case_expect_gains [0:3];
  int           case_count;
  logic [6:0]   case_cycle_index;
  logic [39:0]  record_base;
  logic [39:0]  intensity_base;
  logic [39:0]  call_base;
  logic [3:0]   case_gain_step;
  logic [17:0]  case_gains [0:3];

  // Clusters whose results are undefined after an error response on their beat
  int undefined_first = -1;
  int undefined_last = -1;

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit reset_done = 1'b0;
  realtime watchdog_ns = 400_000.0;

  // Checks
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (at %0t)", message, $time);
  endfunction

  function automatic int total_errors();
    return errors + memory.errors + ahb.errors + tap.errors;
  endfunction

  task automatic finish_bench();
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  always @(posedge clk)
    if (reset_done && scan_out !== 32'h0)
      fail($sformatf("scan_out %h outside scan mode", scan_out));

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog at %0t in test %s", $time, test_name));
    finish_bench();
  end

  // Case files
  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name};
    foreach (case_params[i])
      case_params[i] = '1;
    $readmemh({path, ".params"}, case_params);
    if (case_params[9] === '1) begin
      fail($sformatf("%s.params not read", path));
      finish_bench();
    end
    case_name = name;
    case_count = int'(case_params[0]);
    case_cycle_index = case_params[1][6:0];
    record_base = case_params[2][39:0];
    intensity_base = case_params[3][39:0];
    call_base = case_params[4][39:0];
    case_gain_step = case_params[5][3:0];
    for (int k = 0; k < 4; k++)
      case_gains[k] = case_params[6 + k][17:0];
    if (case_count < 1 || case_count > MAX_CLUSTERS) begin
      fail($sformatf("%s has %0d clusters, the bench takes 1 to %0d", name, case_count, MAX_CLUSTERS));
      finish_bench();
    end
    case_records[case_count - 1] = '1;
    case_expect_records[case_count - 1] = '1;
    case_expect_gains[3] = '1;
    $readmemh({path, ".table"}, case_table);
    $readmemh({path, ".records"}, case_records);
    $readmemh({path, ".intensities"}, case_intensities);
    $readmemh({path, ".expect_records"}, case_expect_records);
    $readmemh({path, ".expect_calls"}, case_expect_calls);
    $readmemh({path, ".expect_gains"}, case_expect_gains);
    if (case_records[case_count - 1] === '1 || case_expect_records[case_count - 1] === '1 ||
        case_expect_gains[3] === '1) begin
      fail($sformatf("%s: records, expected records or expected gains not read in full", path));
      finish_bench();
    end
    $display("case %s: %0d clusters, cycle %0d, records %h, intensities %h, calls %h", name, case_count,
             case_cycle_index, record_base, intensity_base, call_base);
  endtask

  function automatic logic [35:0] beat_of(logic [39:0] address);
    return address[39:4];
  endfunction

  // Memory image of the case; the call region keeps the model's fill pattern
  function automatic void load_memory();
    memory.clear_memory();
    for (int i = 0; i < case_count; i++)
      memory.load(beat_of(record_base) + 36'(i), case_records[i]);
    for (int i = 0; i < (case_count + 3) / 4; i++)
      memory.load(beat_of(intensity_base) + 36'(i), case_intensities[i]);
  endfunction

  // Run programming and control
  task automatic write_table_entry(input logic [6:0] index, input logic [63:0] value);
    ahb.write(TABLE_INDEX, {25'h0, index});
    ahb.write(TABLE_DATA_LO, value[31:0]);
    ahb.write(TABLE_DATA_HI, value[63:32]);
  endtask

  task automatic read_table_entry(input logic [6:0] index, output logic [63:0] value);
    ahb.write(TABLE_INDEX, {25'h0, index});
    ahb.read(TABLE_DATA_HI, value[63:32]);
    ahb.read(TABLE_DATA_LO, value[31:0]);
  endtask

  task automatic perform_program_run(input int count);
    ahb.write(CLUSTER_COUNT, count);
    ahb.write(CYCLE_INDEX, {25'h0, case_cycle_index});
    ahb.write(RECORD_BASE_LO, record_base[31:0]);
    ahb.write(RECORD_BASE_HI, {24'h0, record_base[39:32]});
    ahb.write(INTENSITY_BASE_LO, intensity_base[31:0]);
    ahb.write(INTENSITY_BASE_HI, {24'h0, intensity_base[39:32]});
    ahb.write(CALL_BASE_LO, call_base[31:0]);
    ahb.write(CALL_BASE_HI, {24'h0, call_base[39:32]});
    ahb.write(GAIN_STEP, {28'h0, case_gain_step});
    ahb.write(GAIN_G00, {{14{case_gains[0][17]}}, case_gains[0]});
    ahb.write(GAIN_G01, {{14{case_gains[1][17]}}, case_gains[1]});
    ahb.write(GAIN_G10, {{14{case_gains[2][17]}}, case_gains[2]});
    ahb.write(GAIN_G11, {{14{case_gains[3][17]}}, case_gains[3]});
    write_table_entry(case_cycle_index, case_table[case_cycle_index]);
    memory.set_regions(beat_of(record_base), count, beat_of(intensity_base), (count + 3) / 4, beat_of(call_base),
                       (count + 15) / 16);
  endtask

  task automatic clear_status();
    ahb.write(STATUS, STATUS_CLEAR);
  endtask

  task automatic start_run();
    memory.clear_log();
    ahb.write(CONTROL, 32'h1);
  endtask

  // Polls STATUS until the run has ended (busy low and done or aborted) or, with any_end, busy alone is low
  task automatic perform_wait_end(input realtime limit_ns, input bit any_end, output logic [31:0] status);
    realtime limit;
    limit = $realtime + limit_ns;
    forever begin
      repeat (40)
        @(posedge hclk);
      ahb.read(STATUS, status);
      if (!status[BUSY] && (any_end || status[DONE] || status[ABORTED]))
        return;
      if ($realtime > limit) begin
        fail($sformatf("run of %s did not end within %0.0f ns, STATUS %h", case_name, limit_ns, status));
        return;
      end
    end
  endtask

  function automatic logic [15:0] call_mask(int beat, int count);
    logic [15:0] mask;
    for (int b = 0; b < 16; b++)
      mask[b] = beat * 16 + b < count;
    return mask;
  endfunction

  // Every beat written must hold the expected value; with complete set, exactly the run's beats were written
  task automatic perform_check_writes(input int count, input bit complete, input string label);
    int shown;
    int bad;
    int expected_beats;
    shown = 0;
    bad = 0;
    expected_beats = 0;
    for (int i = 0; i < count; i++) begin
      logic [35:0] beat;
      logic [15:0] mask;
      beat = beat_of(record_base) + 36'(i);
      mask = memory.written_mask(beat);
      if (mask == 16'h0 && !complete)
        continue;
      if (i >= undefined_first && i <= undefined_last) begin
        expected_beats++;
        continue;
      end
      expected_beats++;
      if (mask != 16'hFFFF || memory.peek(beat) !== case_expect_records[i]) begin
        bad++;
        shown++;
        if (shown <= 8)
          fail($sformatf("%s: record %0d strobes %h, %h, expected %h", label, i, mask, memory.peek(beat),
                         case_expect_records[i]));
      end
    end
    for (int k = 0; k < (count + 15) / 16; k++) begin
      logic [35:0] beat;
      logic [15:0] mask;
      logic [15:0] expected_mask;
      logic [127:0] data;
      bit wrong;
      beat = beat_of(call_base) + 36'(k);
      mask = memory.written_mask(beat);
      expected_mask = call_mask(k, count);
      if (mask == 16'h0 && !complete)
        continue;
      expected_beats++;
      data = memory.peek(beat);
      wrong = complete ? mask != expected_mask : (mask & ~expected_mask) != 16'h0;
      for (int b = 0; b < 16; b++)
        if (mask[b] && expected_mask[b] && data[8*b +: 8] !== case_expect_calls[k][8*b +: 8] &&
            !(k * 16 + b >= undefined_first && k * 16 + b <= undefined_last))
          wrong = 1'b1;
      if (wrong) begin
        bad++;
        shown++;
        if (shown <= 8)
          fail($sformatf("%s: call beat %0d strobes %h (expected %h), %h, expected %h", label, k, mask,
                         expected_mask, data, case_expect_calls[k]));
      end
    end
    if (complete) begin
      for (int i = 0; i < count; i++) begin
        if (memory.reads_of(beat_of(record_base) + 36'(i)) != 1) begin
          bad++;
          shown++;
          if (shown <= 8)
            fail($sformatf("%s: record %0d read %0d times", label, i, memory.reads_of(beat_of(record_base) + 36'(i))));
        end
      end
      for (int k = 0; k < (count + 3) / 4; k++) begin
        if (memory.reads_of(beat_of(intensity_base) + 36'(k)) != 1) begin
          bad++;
          shown++;
          if (shown <= 8)
            fail($sformatf("%s: intensity beat %0d read %0d times", label, k,
                           memory.reads_of(beat_of(intensity_base) + 36'(k))));
        end
      end
    end
    if (memory.rewritten_bytes() != 0) begin
      bad++;
      fail($sformatf("%s: %0d beats had bytes written twice", label, memory.rewritten_bytes()));
    end
    if (memory.written_beats() != expected_beats) begin
      bad++;
      fail($sformatf("%s: %0d beats written, %0d expected", label, memory.written_beats(), expected_beats));
      memory.show_writes_outside(beat_of(record_base), beat_of(record_base) + 36'(count), beat_of(call_base),
                                 beat_of(call_base) + 36'((count + 15) / 16));
    end
    if (bad > 0)
      fail($sformatf("%s: %0d wrong or missing beats of %0d clusters", label, bad, count));
    else
      $display("%s: %0d beats checked", label, expected_beats);
  endtask

  // The final gains, or with initial set the gains the run started with
  task automatic perform_check_gain_registers(input string label, input bit initial_gains);
    logic [11:0] addresses [4];
    addresses = '{GAIN_G00, GAIN_G01, GAIN_G10, GAIN_G11};
    for (int k = 0; k < 4; k++) begin
      logic [31:0] value;
      logic [31:0] expected;
      ahb.read(addresses[k], value);
      expected = {{14{case_expect_gains[k][17]}}, case_expect_gains[k][17:0]};
      if (initial_gains)
        expected = {{14{case_gains[k][17]}}, case_gains[k]};
      if (value !== expected)
        fail($sformatf("%s: gain register %0d reads %h, expected %h", label, k, value, expected));
    end
  endtask

  // One run to its end with every check; count below the case's size runs a prefix (gains not judged)
  task automatic perform_run_case(input int count, input string label);
    logic [31:0] status;
    logic [31:0] done_count;
    load_memory();
    perform_program_run(count);
    clear_status();
    ahb.write(IRQ_ENABLE, 32'h1);
    start_run();
    perform_wait_end(8.0 * count + 20_000.0, 1'b0, status);
    if (status[6:0] != 7'b0000010)
      fail($sformatf("%s: STATUS %h at the end, expected done alone", label, status));
    if (irq !== 1'b1)
      fail($sformatf("%s: irq %b with done enabled and set", label, irq));
    perform_check_writes(count, 1'b1, label);
    ahb.read(CLUSTERS_DONE, done_count);
    if (done_count != count)
      fail($sformatf("%s: CLUSTERS_DONE %0d, expected %0d", label, done_count, count));
    if (count == case_count)
      perform_check_gain_registers(label, 1'b0);
    if (!memory.idle())
      fail($sformatf("%s: AXI transactions still open after done", label));
    clear_status();
    repeat (4)
      @(posedge hclk);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq %b after done was cleared", label, irq));
    ahb.write(IRQ_ENABLE, 32'h0);
  endtask

  // Long helper sequences run in one process, so that their code is built once and not at every call
  localparam int OPERATION_PROGRAM = 0;
  localparam int OPERATION_WAIT_END = 1;
  localparam int OPERATION_CHECK_WRITES = 2;
  localparam int OPERATION_CHECK_GAINS = 3;
  localparam int OPERATION_RUN_CASE = 4;
  localparam int OPERATION_LOAD_MEMORY = 5;

  bit          operation_request = 1'b0;
  int          operation;
  int          operation_count;
  bit          operation_flag;
  string       operation_label;
  realtime     operation_limit;
  logic [31:0] operation_status;

  initial begin
    forever begin
      wait (operation_request);
      case (operation)
        OPERATION_PROGRAM: perform_program_run(operation_count);
        OPERATION_WAIT_END: perform_wait_end(operation_limit, operation_flag, operation_status);
        OPERATION_CHECK_WRITES: perform_check_writes(operation_count, operation_flag, operation_label);
        OPERATION_CHECK_GAINS: perform_check_gain_registers(operation_label, operation_flag);
        OPERATION_RUN_CASE: perform_run_case(operation_count, operation_label);
        default: load_memory();
      endcase
      operation_request = 1'b0;
    end
  end

  task automatic request_operation(input int code);
    operation = code;
    operation_request = 1'b1;
    wait (!operation_request);
  endtask

  task automatic program_run(input int count);
    operation_count = count;
    request_operation(OPERATION_PROGRAM);
  endtask

  task automatic wait_end(input realtime limit_ns, input bit any_end, output logic [31:0] status);
    operation_limit = limit_ns;
    operation_flag = any_end;
    request_operation(OPERATION_WAIT_END);
    status = operation_status;
  endtask

  task automatic check_writes(input int count, input bit complete, input string label);
    operation_count = count;
    operation_flag = complete;
    operation_label = label;
    request_operation(OPERATION_CHECK_WRITES);
  endtask

  task automatic check_gain_registers(input string label);
    operation_label = label;
    operation_flag = 1'b0;
    request_operation(OPERATION_CHECK_GAINS);
  endtask

  task automatic check_initial_gains(input string label);
    operation_label = label;
    operation_flag = 1'b1;
    request_operation(OPERATION_CHECK_GAINS);
  endtask

  task automatic run_case(input int count, input string label);
    operation_count = count;
    operation_label = label;
    request_operation(OPERATION_RUN_CASE);
  endtask

  task automatic reload_memory();
    request_operation(OPERATION_LOAD_MEMORY);
  endtask

  // Memory timing
  task automatic memory_default();
    memory.read_latency_min = 200;
    memory.read_latency_max = 200;
    memory.write_latency_min = 8;
    memory.write_latency_max = 40;
    memory.set_back_pressure(100);
    memory.reorder = 1'b0;
    memory.interleave = 1'b0;
    memory.read_error_response = 2'b00;
    memory.write_error_response = 2'b00;
    memory.stop_after_error = 1'b0;
    memory.slow_id_latency = 0;
  endtask

  task automatic memory_fast();
    memory_default();
    memory.read_latency_min = 8;
    memory.read_latency_max = 24;
    memory.write_latency_min = 2;
    memory.write_latency_max = 8;
  endtask

  task automatic memory_random(input int pressure);
    memory.read_latency_min = 1;
    memory.read_latency_max = 400;
    memory.write_latency_min = 0;
    memory.write_latency_max = 120;
    memory.arready_percent = int'($urandom_range(100, pressure));
    memory.rvalid_percent = int'($urandom_range(100, pressure));
    memory.awready_percent = int'($urandom_range(100, pressure));
    memory.wready_percent = int'($urandom_range(100, pressure));
    memory.bvalid_percent = int'($urandom_range(100, pressure));
    memory.reorder = 1'b1;
    memory.interleave = 1'b1;
    $display("memory: read latency 1 to 400, ready or valid percent AR %0d R %0d AW %0d W %0d B %0d",
             memory.arready_percent, memory.rvalid_percent, memory.awready_percent, memory.wready_percent,
             memory.bvalid_percent);
  endtask

  // Resets, each held for its own number of rising edges of its clock
  // A reset is asserted a fraction of a period after the caller's edge, never on an edge
  task automatic pulse_clk_reset(input int cycles);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (cycles)
      @(posedge clk);
    #(clk_period / 3);
    rst_n = 1'b1;
  endtask

  task automatic pulse_hclk_reset(input int cycles);
    #(hclk_period * 0.3);
    hresetn = 1'b0;
    repeat (cycles)
      @(posedge hclk);
    #(hclk_period / 5);
    if (irq !== 1'b0)
      fail("irq high at the end of hresetn");
    hresetn = 1'b1;
  endtask

  task automatic pulse_tck_reset(input int cycles);
    #(tck_period * 0.3);
    trst_n = 1'b0;
    repeat (cycles)
      @(posedge tck);
    #(tck_period / 3);
    trst_n = 1'b1;
  endtask

  task automatic pulse_all_resets();
    fork
      pulse_clk_reset(RESET_CLK_CYCLES);
      pulse_hclk_reset(RESET_HCLK_CYCLES);
      pulse_tck_reset(RESET_TCK_CYCLES);
    join
  endtask

  task automatic settle();
    repeat (8)
      @(posedge hclk);
    repeat (4)
      @(posedge tck);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // Waits for AXI traffic of the kind asked: 0 reads outstanding, 1 writes outstanding with W owed, 2 both
  task automatic wait_traffic(input int kind, input int reads, output bit found);
    found = 1'b0;
    for (int i = 0; i < 50_000; i++) begin
      @(posedge clk);
      if ((kind == 0 || kind == 2) && memory.reads_outstanding < reads)
        continue;
      if ((kind == 1 || kind == 2) && (memory.writes_outstanding < 1 || memory.write_beats_owed < 1))
        continue;
      found = 1'b1;
      $display("traffic at cycle %0d: %0d reads and %0d writes outstanding, %0d W beats owed", memory.cycle,
               memory.reads_outstanding, memory.writes_outstanding, memory.write_beats_owed);
      return;
    end
    fail($sformatf("no AXI traffic of kind %0d seen", kind));
  endtask

  // TAP sequences
  task automatic check_idcode(input string label);
    logic [255:0] captured;
    tap.dr_scan('0, 32, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE %h, expected %h", label, captured[31:0], IDCODE));
  endtask

  task automatic bist_request();
    logic [255:0] captured;
    tap.select(IR_BIST_START);
    tap.dr_scan(256'h1, 1, captured);
  endtask

  task automatic bist_result(output logic [RESULT_BITS-1:0] result);
    logic [255:0] captured;
    tap.select(IR_BIST_RESULT);
    tap.dr_scan('0, RESULT_BITS, captured);
    result = captured[RESULT_BITS-1:0];
  endtask

  // Time of the last poll that still read the BIST as running
  realtime bist_busy_ns;

  // Polls BIST_RESULT (instruction already selected) until done; returns the clk cycle of the capture
  task automatic wait_bist(output logic [RESULT_BITS-1:0] result, output longint done_cycle);
    logic [255:0] captured;
    done_cycle = -1;
    for (int i = 0; i < 400; i++) begin
      tap.dr_scan('0, RESULT_BITS, captured);
      result = captured[RESULT_BITS-1:0];
      if (result[0]) begin
        done_cycle = memory.cycle;
        return;
      end
      bist_busy_ns = $realtime;
    end
    fail("BIST never reported done");
  endtask

  function automatic void check_bist_pass(logic [RESULT_BITS-1:0] result, string label);
    if (result[0] !== 1'b1 || result[1] !== 1'b0 || result[3] !== 1'b1 || result[23:4] !== '0)
      fail($sformatf("%s: BIST result done %b active %b pass %b fail %h", label, result[0], result[1], result[3],
                     result[23:4]));
  endfunction

  // Macros given a stuck bit by the run, and their first failing addresses
  logic [MACROS-1:0] bist_expected_fail = '0;
  int bist_expected_address [MACROS];

  task automatic read_bist_expectation();
    int macro;
    int address;
    string names [4][2];
    names = '{'{"expect_macro=%d", "expect_address=%d"}, '{"expect_macro2=%d", "expect_address2=%d"},
              '{"expect_macro3=%d", "expect_address3=%d"}, '{"expect_macro4=%d", "expect_address4=%d"}};
    foreach (bist_expected_address[k])
      bist_expected_address[k] = 0;
    for (int k = 0; k < 4; k++) begin
      if (!$value$plusargs(names[k][0], macro))
        continue;
      if (!$value$plusargs(names[k][1], address))
        address = 0;
      if (macro < 0 || macro >= MACROS) begin
        fail($sformatf("expected failing macro %0d out of range", macro));
        continue;
      end
      bist_expected_fail[macro] = 1'b1;
      bist_expected_address[macro] = address;
    end
  endtask

  // Exactly the macros with a stuck bit fail, each at its address; a passing macro reports address 0
  function automatic void check_bist_expected(logic [RESULT_BITS-1:0] result, string label);
    if (result[0] !== 1'b1 || result[1] !== 1'b0 || result[2] !== 1'b0 || result[3] !== (bist_expected_fail == '0) ||
        result[23:4] !== bist_expected_fail)
      fail($sformatf("%s: BIST result done %b active %b refused %b pass %b fail %h, expected fail %h", label,
                     result[0], result[1], result[2], result[3], result[23:4], bist_expected_fail));
    for (int k = 0; k < MACROS; k++)
      if (result[24 + 8 * k +: 8] !== 8'(bist_expected_address[k]))
        fail($sformatf("%s: macro %0d fail %b at address %h, expected %0d", label, k, result[4 + k],
                       result[24 + 8 * k +: 8], bist_expected_address[k]));
  endfunction

  // Tests
  // Polls STATUS and CLUSTERS_DONE until the run has ended. CLUSTERS_DONE never falls during a run and never
  // passes the clusters whose record and call beats have had their B response.
  task automatic watch_progress(input int count, input string label, output logic [31:0] status);
    logic [31:0] done_count;
    int last_count;
    int reads;
    int records_acked;
    int calls_acked;
    bit wrong;
    realtime limit;
    limit = $realtime + 8.0 * count + 20_000.0;
    last_count = 0;
    reads = 0;
    wrong = 1'b0;
    forever begin
      ahb.read(STATUS, status);
      ahb.read(CLUSTERS_DONE, done_count);
      records_acked = memory.acked_beats[0];
      calls_acked = 16 * memory.acked_beats[1] < count ? 16 * memory.acked_beats[1] : count;
      reads++;
      if (!wrong && (int'(done_count) < last_count || int'(done_count) > records_acked ||
                     int'(done_count) > calls_acked)) begin
        fail($sformatf("%s: CLUSTERS_DONE %0d after %0d, with %0d records and %0d calls acknowledged", label,
                       done_count, last_count, records_acked, calls_acked));
        wrong = 1'b1;
      end
      last_count = int'(done_count);
      if (!status[BUSY] && (status[DONE] || status[ABORTED]))
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: run did not end, STATUS %h", label, status));
        break;
      end
    end
    $display("%s: CLUSTERS_DONE read %0d times during the run", label, reads);
  endtask

  task automatic test_workload();
    longint start_cycle;
    longint end_cycle;
    int batches;
    int full_batches;
    longint marks [$];
    longint window;
    longint clusters;
    logic [31:0] status;
    logic [31:0] done_count;
    load_case("workload");
    batches = (case_count + LANE_BATCH_CLUSTERS - 1) / LANE_BATCH_CLUSTERS;
    full_batches = case_count / LANE_BATCH_CLUSTERS;
    if (full_batches < 4)
      fail($sformatf("workload has %0d full lane batches, at least 4 needed", full_batches));

    // Aligned bases, fixed latencies and no back-pressure, so that the steady state repeats every lane batch
    record_base[11:0] = '0;
    intensity_base[11:0] = '0;
    call_base[11:0] = '0;
    $display("workload: records %h, intensities %h, calls %h", record_base, intensity_base, call_base);
    memory_default();
    memory.write_latency_min = 40;
    memory.write_latency_max = 40;
    start_cycle = memory.cycle;
    reload_memory();
    program_run(case_count);
    clear_status();
    ahb.write(IRQ_ENABLE, 32'h1);
    start_run();
    watch_progress(case_count, "workload", status);
    end_cycle = memory.cycle;
    if (status[6:0] != 7'b0000010)
      fail($sformatf("workload: STATUS %h at the end, expected done alone", status));
    if (irq !== 1'b1)
      fail($sformatf("workload: irq %b with done enabled and set", irq));
    check_writes(case_count, 1'b1, "workload");
    ahb.read(CLUSTERS_DONE, done_count);
    if (done_count != case_count)
      fail($sformatf("workload: CLUSTERS_DONE %0d, expected %0d", done_count, case_count));
    check_gain_registers("workload");
    if (!memory.idle())
      fail("workload: AXI transactions still open after done");
    clear_status();
    ahb.write(IRQ_ENABLE, 32'h0);

    // Lane entry is not seen at the ports. The AW of the call burst that holds the last 256 calls of batch b
    // goes out a fixed time after the batch's last slot entered the lanes, as long as batch b + 1 is full
    // too, so these marks for batches 0 to F - 2 (F full batches) are whole lane batch periods apart. The
    // window runs from the entry of batch 1 to that of batch F - 1, and the figure is rounded down.
    for (int b = 0; b <= full_batches - 2; b++) begin
      marks.push_back(memory.write_address_cycle(beat_of(call_base) + 36'((b + 1) * LANE_BATCH_CLUSTERS / 16 - 16)));
      if (marks[b] < 0)
        fail($sformatf("no call burst AW at the end of lane batch %0d", b));
      else if (b > 0)
        $display("lane batch %0d: %0d cycles", b, marks[b] - marks[b - 1]);
    end
    window = marks[full_batches - 2] - marks[0];
    clusters = longint'(full_batches - 2) * LANE_BATCH_CLUSTERS;
    if (window <= 0) begin
      fail("throughput window not seen on the AW channel");
    end else begin
      $display("throughput window: %0d clusters in %0d cycles (%0d to %0d)", clusters, window, marks[0],
               marks[full_batches - 2]);
      $display("FIGURE clusters_per_kcycle %0d", 1000 * clusters / window);
      if (1000 * clusters < longint'(REQUIRED_CLUSTERS_PER_KCYCLE) * window)
        fail($sformatf("throughput %0d clusters in %0d cycles, below %0d per 1,000 cycles", clusters, window,
                       REQUIRED_CLUSTERS_PER_KCYCLE));
    end
    $display("workload: %0d clusters in %0d lane batches, %0d cycles from program to done", case_count, batches,
             end_cycle - start_cycle);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [63:0] table_values [0:127];
    logic [63:0] entry;
    logic [11:0] rw_addresses [13];
    logic [31:0] rw_masks [13];
    bit rw_signed [13];

    // Identity and reset values
    ahb.read_expect(ID, ENGINE_ID, '1, "ID");
    ahb.read_expect(CONTROL, 32'h0, '1, "CONTROL");
    ahb.read_expect(STATUS, 32'h0, 32'hFFFF_FFBF, "STATUS");
    ahb.read_expect(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE");
    ahb.read_expect(CLUSTER_COUNT, 32'h0, '1, "CLUSTER_COUNT");
    ahb.read_expect(CYCLE_INDEX, 32'h0, '1, "CYCLE_INDEX");
    ahb.read_expect(RECORD_BASE_LO, 32'h0, '1, "RECORD_BASE_LO");
    ahb.read_expect(RECORD_BASE_HI, 32'h0, '1, "RECORD_BASE_HI");
    ahb.read_expect(INTENSITY_BASE_LO, 32'h0, '1, "INTENSITY_BASE_LO");
    ahb.read_expect(INTENSITY_BASE_HI, 32'h0, '1, "INTENSITY_BASE_HI");
    ahb.read_expect(CALL_BASE_LO, 32'h0, '1, "CALL_BASE_LO");
    ahb.read_expect(CALL_BASE_HI, 32'h0, '1, "CALL_BASE_HI");
    ahb.read_expect(GAIN_STEP, 32'h0, '1, "GAIN_STEP");
    ahb.read_expect(GAIN_G00, 32'h0000_8000, '1, "GAIN_G00");
    ahb.read_expect(GAIN_G01, 32'h0, '1, "GAIN_G01");
    ahb.read_expect(GAIN_G10, 32'h0, '1, "GAIN_G10");
    ahb.read_expect(GAIN_G11, 32'h0000_8000, '1, "GAIN_G11");
    ahb.read_expect(CLUSTERS_DONE, 32'h0, '1, "CLUSTERS_DONE");
    ahb.read_expect(TABLE_INDEX, 32'h0, '1, "TABLE_INDEX");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // Unmapped addresses read 0 and ignore writes
    for (int a = 'h054; a < 'h1000; a += 'h1A4) begin
      ahb.write(12'(a), 32'hFFFF_FFFF);
      ahb.read_expect(12'(a), 32'h0, '1, "unmapped");
    end
    ahb.read_expect(12'hFFC, 32'h0, '1, "unmapped");

    // Read and write, with the width of each field
    rw_addresses = '{IRQ_ENABLE, CLUSTER_COUNT, CYCLE_INDEX, RECORD_BASE_LO, RECORD_BASE_HI, INTENSITY_BASE_LO,
                     INTENSITY_BASE_HI, CALL_BASE_LO, CALL_BASE_HI, GAIN_STEP, GAIN_G00, GAIN_G01, TABLE_INDEX};
    rw_masks = '{32'hF, 32'hF_FFFF, 32'h7F, 32'hFFFF_FFF0, 32'hFF, 32'hFFFF_FFF0, 32'hFF, 32'hFFFF_FFF0, 32'hFF,
                 32'hF, 32'h3_FFFF, 32'h3_FFFF, 32'h7F};
    rw_signed = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0};
    for (int pass = 0; pass < 4; pass++) begin
      logic [31:0] written [13];
      for (int r = 0; r < 13; r++) begin
        written[r] = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'h0 : pass == 2 ? 32'hA5A5_5A5A : $urandom;
        if (rw_addresses[r] == IRQ_ENABLE)
          written[r] = 32'h0;
        ahb.write(rw_addresses[r], written[r]);
      end
      for (int r = 0; r < 13; r++) begin
        logic [31:0] expected;
        expected = written[r] & rw_masks[r];
        if (rw_signed[r])
          expected = {{14{written[r][17]}}, written[r][17:0]};
        ahb.read_expect(rw_addresses[r], expected, '1, $sformatf("register %h pass %0d", rw_addresses[r], pass));
      end
    end
    ahb.write(GAIN_G10, 32'h0002_0001);
    ahb.write(GAIN_G11, 32'hFFFD_FFFF);
    ahb.read_expect(GAIN_G10, 32'hFFFE_0001, '1, "GAIN_G10 sign");
    ahb.read_expect(GAIN_G11, 32'h0001_FFFF, '1, "GAIN_G11 sign");
    ahb.write(IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb.read_expect(IRQ_ENABLE, 32'hF, '1, "IRQ_ENABLE");
    if (irq !== 1'b0)
      fail("irq high with no STATUS bit set");
    ahb.write(IRQ_ENABLE, 32'h0);

    // Writes to ID and CLUSTERS_DONE get ERROR and change nothing
    ahb.transfer(1'b1, ID, 32'h0, 3'b010, 1'b0, value, error);
    if (!error)
      fail("write to ID got OKAY");
    ahb.read_expect(ID, ENGINE_ID, '1, "ID after write");
    ahb.transfer(1'b1, CLUSTERS_DONE, 32'hFFFF, 3'b010, 1'b0, value, error);
    if (!error)
      fail("write to CLUSTERS_DONE got OKAY");
    ahb.read_expect(CLUSTERS_DONE, 32'h0, '1, "CLUSTERS_DONE after write");
    ahb.write(STATUS, 32'h0000_0021);
    ahb.read_expect(STATUS, 32'h0, 32'hFFFF_FFBF, "STATUS after write of busy and bist_active");

    // Other sizes get a two-cycle ERROR and change nothing
    ahb.write(CLUSTER_COUNT, 32'h0000_1234);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb.transfer(1'b1, CLUSTER_COUNT, 32'h0000_5678, 3'(size), 1'b0, value, error);
      if (!error)
        fail($sformatf("write of size %0d got OKAY", size));
      ahb.transfer(1'b0, CLUSTER_COUNT, 32'h0, 3'(size), 1'b0, value, error);
      if (!error)
        fail($sformatf("read of size %0d got OKAY", size));
    end
    ahb.transfer(1'b1, CONTROL, 32'h1, 3'b000, 1'b0, value, error);
    if (!error)
      fail("byte write to CONTROL got OKAY");
    ahb.read_expect(CLUSTER_COUNT, 32'h0000_1234, '1, "CLUSTER_COUNT after refused writes");
    ahb.read_expect(STATUS, 32'h0, 32'hFFFF_FFBF, "STATUS after a refused start");

    // Pipelined writes
    addresses = '{CLUSTER_COUNT, CYCLE_INDEX, GAIN_STEP, RECORD_BASE_HI};
    values = '{32'h0000_0777, 32'h0000_0055, 32'h0000_0009, 32'h0000_00C3};
    ahb.write_burst(addresses, values);
    ahb.read_expect(CLUSTER_COUNT, 32'h777, '1, "pipelined CLUSTER_COUNT");
    ahb.read_expect(CYCLE_INDEX, 32'h55, '1, "pipelined CYCLE_INDEX");
    ahb.read_expect(GAIN_STEP, 32'h9, '1, "pipelined GAIN_STEP");
    ahb.read_expect(RECORD_BASE_HI, 32'hC3, '1, "pipelined RECORD_BASE_HI");

    // Cycle table: every entry, index auto-increment on HI writes and reads
    ahb.write(TABLE_INDEX, 32'h0);
    addresses.delete();
    values.delete();
    for (int i = 0; i < 128; i++) begin
      table_values[i] = {$urandom, $urandom};
      addresses.push_back(TABLE_DATA_LO);
      values.push_back(table_values[i][31:0]);
      addresses.push_back(TABLE_DATA_HI);
      values.push_back(table_values[i][63:32]);
    end
    ahb.write_burst(addresses, values);
    ahb.read_expect(TABLE_INDEX, 32'h0, '1, "TABLE_INDEX after 128 entries");
    for (int i = 0; i < 128; i++) begin
      ahb.read(TABLE_DATA_HI, entry[63:32]);
      ahb.read(TABLE_DATA_LO, entry[31:0]);
      if (entry !== table_values[i])
        fail($sformatf("table entry %0d reads %h, expected %h", i, entry, table_values[i]));
    end
    ahb.read_expect(TABLE_INDEX, 32'h0, '1, "TABLE_INDEX after 128 reads");
    ahb.write(TABLE_INDEX, 32'h0000_0FFD);
    ahb.read_expect(TABLE_INDEX, 32'h7D, '1, "TABLE_INDEX width");
    read_table_entry(7'h7D, entry);
    if (entry !== table_values[125])
      fail($sformatf("table entry 125 reads %h, expected %h", entry, table_values[125]));
    ahb.read_expect(TABLE_INDEX, 32'h7E, '1, "TABLE_INDEX after a HI read");

    // A read of another register starts no table access, so the next TABLE_DATA_HI read answers for its own entry
    ahb.write(TABLE_INDEX, 32'h10);
    ahb.read_expect(ID, ENGINE_ID, '1, "ID between table accesses");
    read_table_entry(7'h50, entry);
    if (entry !== table_values['h50])
      fail($sformatf("table entry 80 reads %h after an ID read, expected %h", entry, table_values['h50]));

    // An empty run finishes at once; W1C and irq
    ahb.write(CLUSTER_COUNT, 32'h0);
    memory.clear_log();
    ahb.write(CONTROL, 32'h1);
    wait_end(20_000.0, 1'b0, status);
    if (status[6:0] != 7'b0000010)
      fail($sformatf("empty run: STATUS %h, expected done alone", status));
    if (memory.read_requests != 0 || memory.write_requests != 0)
      fail("empty run: AXI requests seen");
    if (irq !== 1'b0)
      fail("irq high with done set but not enabled");
    ahb.write(IRQ_ENABLE, 32'h1);
    repeat (3)
      @(posedge hclk);
    if (irq !== 1'b1)
      fail("irq low with done set and enabled");
    ahb.write(IRQ_ENABLE, 32'hE);
    repeat (3)
      @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq high with done set and only other sources enabled");
    ahb.write(STATUS, 32'h0000_005C);
    ahb.read_expect(STATUS, 32'h2, 32'h7F, "STATUS after W1C of other bits");
    ahb.write(STATUS, 32'h0000_0002);
    ahb.read_expect(STATUS, 32'h0, 32'h7F, "STATUS after W1C of done");
    ahb.write(IRQ_ENABLE, 32'h1);
    repeat (3)
      @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq high after done was cleared");

    // Writes ignored while busy; table writes allowed and not used by the run in flight
    load_case("small");
    memory_default();
    reload_memory();
    program_run(case_count);
    clear_status();
    ahb.write(IRQ_ENABLE, 32'h1);
    start_run();
    ahb.read(STATUS, status);
    while (!status[BUSY] && !status[DONE])
      ahb.read(STATUS, status);
    if (!status[BUSY])
      fail("small run never showed busy");
    ahb.write(CLUSTER_COUNT, 32'h5);
    ahb.write(CYCLE_INDEX, {25'h0, case_cycle_index + 7'h1});
    ahb.write(RECORD_BASE_LO, 32'h0001_0000);
    ahb.write(RECORD_BASE_HI, 32'h11);
    ahb.write(INTENSITY_BASE_LO, 32'h0002_0000);
    ahb.write(INTENSITY_BASE_HI, 32'h22);
    ahb.write(CALL_BASE_LO, 32'h0003_0000);
    ahb.write(CALL_BASE_HI, 32'h33);
    ahb.write(GAIN_STEP, {28'h0, ~case_gain_step});
    ahb.write(GAIN_G00, 32'h0000_1111);
    ahb.write(GAIN_G01, 32'h0000_2222);
    ahb.write(GAIN_G10, 32'h0000_3333);
    ahb.write(GAIN_G11, 32'h0000_4444);
    ahb.read(STATUS, status);
    if (!status[BUSY])
      fail("small run ended before the busy writes were checked; the check saw nothing");
    ahb.read_expect(CLUSTER_COUNT, case_count, '1, "CLUSTER_COUNT while busy");
    ahb.read_expect(CYCLE_INDEX, case_cycle_index, '1, "CYCLE_INDEX while busy");
    ahb.read_expect(RECORD_BASE_LO, record_base[31:0], '1, "RECORD_BASE_LO while busy");
    ahb.read_expect(RECORD_BASE_HI, record_base[39:32], '1, "RECORD_BASE_HI while busy");
    ahb.read_expect(INTENSITY_BASE_LO, intensity_base[31:0], '1, "INTENSITY_BASE_LO while busy");
    ahb.read_expect(CALL_BASE_HI, call_base[39:32], '1, "CALL_BASE_HI while busy");
    ahb.read_expect(GAIN_STEP, case_gain_step, '1, "GAIN_STEP while busy");
    ahb.read_expect(GAIN_G00, {{14{case_gains[0][17]}}, case_gains[0]}, '1, "GAIN_G00 while busy");
    ahb.read_expect(GAIN_G11, {{14{case_gains[3][17]}}, case_gains[3]}, '1, "GAIN_G11 while busy");
    write_table_entry(case_cycle_index, ~case_table[case_cycle_index]);
    read_table_entry(case_cycle_index, entry);
    if (entry !== ~case_table[case_cycle_index])
      fail("table write while busy did not take effect");
    wait_end(60_000.0, 1'b0, status);
    if (status[6:0] != 7'b0000010)
      fail($sformatf("busy-write run: STATUS %h, expected done alone", status));
    if (irq !== 1'b1)
      fail("irq low at the end of the busy-write run");
    check_writes(case_count, 1'b1, "busy-write run");
    check_gain_registers("busy-write run");
    clear_status();
    ahb.write(IRQ_ENABLE, 32'h0);

    // A normal run after all of that
    run_case(case_count, "small after register tests");

    // Runs shorter than the four lanes, so some lanes get no cluster
    for (int count = 1; count < 4; count++)
      run_case(count, $sformatf("run of %0d clusters", count));

    // A clk reset after a run returns CLUSTERS_DONE to 0 once the hclk side sees the clk side again
    pulse_clk_reset(RESET_CLK_CYCLES);
    settle();
    ahb.read(STATUS, status);
    if (status[6:0] != 7'b1000000)
      fail($sformatf("rst_n after a run: STATUS %h, expected clk_reset_seen alone", status));
    ahb.read_expect(CLUSTERS_DONE, 32'h0, '1, "CLUSTERS_DONE after rst_n that follows a run");
    clear_status();

    // Starts against the end of a run, and right behind another start
    registers_start_at_run_end();
    registers_start_behind_start();
  endtask

  // Memory timing of the start sweeps: reads answered 20 cycles after AR, writes 10 cycles after their last beat
  task automatic memory_steady();
    memory_default();
    memory.read_latency_min = 20;
    memory.read_latency_max = 20;
    memory.write_latency_min = 10;
    memory.write_latency_max = 10;
  endtask

  // Memory and GAIN registers after one run of a case (image 0), after a second run from its final gains
  // (image 1) and after a second run from the gains the first one started with (image 2)
  localparam int IMAGE_CLUSTERS = 48;
  logic [127:0] image_records [3][IMAGE_CLUSTERS];
  logic [127:0] image_calls [3][IMAGE_CLUSTERS / 16];
  logic [31:0]  image_gains [3][4];

  task automatic read_gains(output logic [31:0] gains [4]);
    ahb.read(GAIN_G00, gains[0]);
    ahb.read(GAIN_G01, gains[1]);
    ahb.read(GAIN_G10, gains[2]);
    ahb.read(GAIN_G11, gains[3]);
  endtask

  task automatic take_image(input int which);
    for (int i = 0; i < case_count; i++)
      image_records[which][i] = memory.peek(beat_of(record_base) + 36'(i));
    for (int k = 0; k < (case_count + 15) / 16; k++)
      image_calls[which][k] = memory.peek(beat_of(call_base) + 36'(k));
    read_gains(image_gains[which]);
  endtask

  function automatic string image_name(int which);
    if (which == 0)
      return "those of the first run alone";
    if (which == 1)
      return "those of a second run from its final gains";
    if (which == 2)
      return "those of a second run from the gains the first one started with";
    return "none of the three";
  endfunction

  // The image that memory and the GAIN registers match, or -1
  task automatic match_image(output int which);
    logic [31:0] gains [4];
    read_gains(gains);
    which = -1;
    for (int m = 0; m < 3; m++) begin
      bit same;
      same = 1'b1;
      for (int i = 0; i < case_count; i++)
        if (memory.peek(beat_of(record_base) + 36'(i)) !== image_records[m][i])
          same = 1'b0;
      for (int k = 0; k < (case_count + 15) / 16; k++)
        if (memory.peek(beat_of(call_base) + 36'(k)) !== image_calls[m][k])
          same = 1'b0;
      for (int g = 0; g < 4; g++)
        if (gains[g] !== image_gains[m][g])
          same = 1'b0;
      if (same)
        which = m;
    end
  endtask

  // A STATUS read that shows busy and a CONTROL.start in the next hclk cycle, at each cycle of the run's last
  // stretch: the start is refused, or it runs from the first run's final gains
  task automatic registers_start_at_run_end();
    logic [31:0] status;
    logic [31:0] read_status;
    logic [31:0] value;
    bit error;
    realtime start_ns;
    int done_offset;
    int refused;
    int second_runs;
    int busy_reads;

    load_case("partial");
    if (case_count > IMAGE_CLUSTERS)
      fail($sformatf("start sweep: case of %0d clusters, at most %0d", case_count, IMAGE_CLUSTERS));
    memory_steady();

    // The first run alone, then a second run from its final gains and one from the gains it started with, and the
    // hclk cycle at which STATUS first shows the first run's end
    reload_memory();
    program_run(case_count);
    clear_status();
    start_run();
    start_ns = $realtime;
    do
      ahb.transfer(1'b0, STATUS, '0, 3'b010, 1'b1, status, error);
    while (status[BUSY]);
    done_offset = int'(($realtime - start_ns) / hclk_period + 0.5);
    if (status[6:0] != 7'b0000010)
      fail($sformatf("start sweep: first run ended with STATUS %h", status));
    check_writes(case_count, 1'b1, "first run of the start sweep");
    check_gain_registers("first run of the start sweep");
    take_image(0);
    clear_status();
    start_run();
    wait_end(30_000.0, 1'b0, status);
    if (status[6:0] != 7'b0000010)
      fail($sformatf("start sweep: second run ended with STATUS %h", status));
    take_image(1);
    for (int i = 0; i < case_count; i++)
      memory.load(beat_of(record_base) + 36'(i), image_records[0][i]);
    program_run(case_count);
    clear_status();
    start_run();
    wait_end(30_000.0, 1'b0, status);
    take_image(2);
    clear_status();
    if (image_gains[0] == image_gains[1] || image_gains[1] == image_gains[2])
      fail("start sweep: the case leaves the gains as they were, so a run from stale gains would pass");
    $display("start sweep: STATUS shows done %0d hclk cycles after the start", done_offset);

    refused = 0;
    second_runs = 0;
    busy_reads = 0;
    for (int lead = 16; lead >= -1; lead--) begin
      int outcome;
      string label;
      label = $sformatf("start behind a STATUS read %0d hclk cycles before done", lead);
      reload_memory();
      program_run(case_count);
      clear_status();
      start_run();

      // The read takes two cycles from its address phase
      repeat (done_offset - lead - 2)
        @(posedge hclk);
      #(ahb.drive_delay);
      ahb.transfer(1'b0, STATUS, '0, 3'b010, 1'b1, read_status, error);
      ahb.transfer(1'b1, CONTROL, 32'h1, 3'b010, 1'b1, value, error);

      // A second run, if there is one, is under way by the time the first one's end is seen
      wait_end(30_000.0, 1'b0, status);
      wait_clk(600);
      wait_end(30_000.0, 1'b0, status);
      match_image(outcome);
      if (read_status[BUSY])
        busy_reads++;
      if (status[START_REFUSED]) begin
        refused++;
        if (status[6:0] != 7'b0010010 || outcome != 0)
          fail($sformatf("%s: refused, STATUS %h, memory and gains are %s", label, status, image_name(outcome)));
        $display("%s: STATUS read %h, start refused", label, read_status[6:0]);
      end else begin
        second_runs++;
        if (status[6:0] != 7'b0000010 || outcome != 1)
          fail($sformatf("%s: taken, STATUS %h, memory and gains are %s", label, status, image_name(outcome)));
        $display("%s: STATUS read %h, start ran", label, read_status[6:0]);
      end
      clear_status();
    end
    $display("start sweep: %0d starts behind a busy read, %0d refused, %0d second runs", busy_reads, refused,
             second_runs);
  endtask

  // A second CONTROL.start right behind the first, a CLUSTER_COUNT write right behind that and STATUS reads back
  // to back: busy reads 1 until done, the second start is refused and the count write ignored. The first start
  // moves one hclk cycle a trial, so that it meets the status stream from clk at every phase.
  task automatic registers_start_behind_start();
    logic [31:0] status;
    logic [31:0] value;
    bit error;
    realtime first_ns;

    load_case("partial");
    memory_steady();
    for (int delay = 0; delay < 12; delay++) begin
      string label;
      int spacing;
      int reads;
      int idle_reads;
      label = $sformatf("second start behind a first delayed by %0d hclk cycles", delay);
      reload_memory();
      program_run(case_count);
      clear_status();
      repeat (delay)
        @(posedge hclk);
      start_run();
      first_ns = $realtime;
      ahb.transfer(1'b1, CONTROL, 32'h1, 3'b010, 1'b1, value, error);
      spacing = int'(($realtime - first_ns) / hclk_period + 0.5);
      ahb.transfer(1'b1, CLUSTER_COUNT, 32'h5, 3'b010, 1'b1, value, error);
      if (error)
        fail($sformatf("%s: ERROR response to the CLUSTER_COUNT write", label));

      reads = 0;
      idle_reads = 0;
      do begin
        ahb.transfer(1'b0, STATUS, '0, 3'b010, 1'b1, status, error);
        reads++;
        if (!status[BUSY] && !status[DONE])
          idle_reads++;
      end while (!status[DONE] && reads < 5000);
      if (idle_reads > 0)
        fail($sformatf("%s: %0d of %0d STATUS reads show neither busy nor done", label, idle_reads, reads));
      if (status[6:0] != 7'b0010010)
        fail($sformatf("%s: STATUS %h at the end, expected done and start_refused", label, status));
      ahb.read_expect(CLUSTER_COUNT, case_count, '1, {label, ": CLUSTER_COUNT written while busy"});
      check_writes(case_count, 1'b1, label);
      $display("%s: its transfer ended %0d hclk cycles after the first's, %0d STATUS reads, %0d of them idle",
               label, spacing, reads, idle_reads);
      clear_status();
    end
  endtask

  task automatic test_gains();
    memory_random(40);
    load_case("gains");
    run_case(case_count, "gains");
    memory_random(60);
    load_case("partial");
    run_case(case_count, "partial");

    // Records, intensities and cycle word over their whole field ranges
    load_case("limits");
    run_case(case_count, "limits");

    // Intensities long after their records, so the dealer waits for them to land
    memory_default();
    memory.reorder = 1'b1;
    memory.slow_id = 1;
    memory.slow_id_latency = 3000;
    load_case("small");
    run_case(case_count, "small with late intensities");
  endtask

  task automatic test_axi_errors();
    logic [31:0] status;
    load_case("gains");
    for (int kind = 0; kind < 3; kind++) begin
      string label;
      memory_default();
      memory.read_latency_min = 60;
      memory.read_latency_max = 160;
      memory.reorder = 1'b1;
      memory.stop_after_error = 1'b1;
      case (kind)
        0: begin
          label = "SLVERR on a record read";
          memory.read_error_beat = beat_of(record_base) + 36'(case_count / 2);
          memory.read_error_response = SLVERR;
          undefined_first = case_count / 2;
          undefined_last = case_count / 2;
        end
        1: begin
          label = "DECERR on an intensity read";
          memory.read_error_beat = beat_of(intensity_base) + 36'(case_count / 8);
          memory.read_error_response = DECERR;
          undefined_first = (case_count / 8) * 4;
          undefined_last = (case_count / 8) * 4 + 3;
        end
        default: begin
          label = "SLVERR on a record write";
          memory.write_error_beat = beat_of(record_base) + 36'(case_count / 3);
          memory.write_error_response = SLVERR;
        end
      endcase
      reload_memory();
      program_run(case_count);
      clear_status();
      ahb.write(IRQ_ENABLE, 32'h4);
      start_run();
      wait_end(60_000.0, 1'b0, status);
      if (status[6:0] != 7'b0001100)
        fail($sformatf("%s: STATUS %h, expected aborted and axi_error", label, status));
      if (irq !== 1'b1)
        fail($sformatf("%s: irq low with axi_error enabled and set", label));
      if (memory.error_cycle == NEVER)
        fail($sformatf("%s: the error response was never taken", label));
      if (!memory.idle())
        fail($sformatf("%s: %0d reads, %0d writes, %0d W beats still open after the abort", label,
                       memory.reads_outstanding, memory.writes_outstanding, memory.write_beats_owed));
      check_writes(case_count, 1'b0, label);
      check_initial_gains(label);
      wait_clk(500);
      clear_status();
      ahb.write(IRQ_ENABLE, 32'h0);
      memory_default();
      undefined_first = -1;
      undefined_last = -1;
    end

    // Back-pressure on every channel
    memory_random(25);
    load_case("small");
    run_case(case_count, "small under back-pressure");
    memory_default();
    memory.set_back_pressure(50);
    memory.read_latency_min = 100;
    memory.read_latency_max = 300;
    memory.reorder = 1'b1;
    load_case("partial");
    run_case(case_count, "partial under back-pressure");

    // Record bursts from an unaligned base, split at pages and at a lane batch boundary, under back-pressure
    load_case("workload");
    run_case(LANE_BATCH_CLUSTERS + 100, "workload prefix under back-pressure");
  endtask

  task automatic abort_once(input int kind, input string label);
    logic [31:0] status;
    bit found;
    longint abort_cycle;
    reload_memory();
    program_run(case_count);
    clear_status();
    ahb.write(IRQ_ENABLE, 32'h2);
    start_run();
    wait_traffic(kind, 8, found);
    ahb.write(CONTROL, 32'h2);
    abort_cycle = memory.cycle;
    memory.issue_deadline = abort_cycle + 64;
    wait_end(60_000.0, 1'b0, status);
    if (status[6:0] != 7'b0000100)
      fail($sformatf("%s: STATUS %h, expected aborted alone", label, status));
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low with aborted enabled and set", label));
    if (!memory.idle())
      fail($sformatf("%s: %0d reads, %0d writes, %0d W beats still open after the abort", label,
                     memory.reads_outstanding, memory.writes_outstanding, memory.write_beats_owed));
    check_writes(case_count, 1'b0, label);
    check_initial_gains(label);
    wait_clk(1000);
    if (memory.last_request_cycle > abort_cycle + 64)
      fail($sformatf("%s: request at cycle %0d, abort at %0d", label, memory.last_request_cycle, abort_cycle));
    clear_status();
    ahb.write(IRQ_ENABLE, 32'h0);
  endtask

  // A run of no clusters after one of 15: CLUSTERS_DONE reads 0 from the status that shows done on
  task automatic empty_run_after_run();
    logic [31:0] status;
    logic [31:0] done_count;
    int polls;
    memory_default();
    reload_memory();
    run_case(15, "run of 15 before an empty run");
    ahb.write(CLUSTER_COUNT, 32'h0);
    memory.clear_log();
    ahb.write(CONTROL, 32'h1);
    polls = 0;
    do begin
      ahb.read(STATUS, status);
      polls++;
    end while ((status[BUSY] || !status[DONE]) && polls < 200);
    ahb.read(CLUSTERS_DONE, done_count);
    if (status[6:0] != 7'b0000010 || done_count != 0)
      fail($sformatf("empty run after a run of 15: STATUS %h, CLUSTERS_DONE %0d; expected done alone and 0", status,
                     done_count));
    repeat (200)
      @(posedge hclk);
    ahb.read(CLUSTERS_DONE, done_count);
    if (done_count != 0)
      fail($sformatf("empty run after a run of 15: CLUSTERS_DONE %0d after 200 hclk cycles, expected 0", done_count));
    if (memory.read_requests != 0 || memory.write_requests != 0)
      fail("empty run after a run of 15: AXI requests seen");
    clear_status();
  endtask

  task automatic test_abort();
    logic [31:0] status;
    load_case("workload");
    memory_default();
    memory.read_latency_min = 200;
    memory.read_latency_max = 300;
    memory.wready_percent = 40;
    memory.reorder = 1'b1;
    abort_once(2, "abort with reads and writes in flight");
    memory_default();
    memory.read_latency_min = 200;
    memory.read_latency_max = 300;
    abort_once(0, "abort with reads in flight");

    // Abort with no run, and start with abort, do nothing
    memory.clear_log();
    ahb.write(CONTROL, 32'h2);
    settle();
    ahb.read(STATUS, status);
    if (status[6:0] != 7'h0)
      fail($sformatf("abort with no run: STATUS %h", status));
    load_case("small");
    memory_default();
    reload_memory();
    program_run(case_count);
    ahb.write(CONTROL, 32'h3);
    settle();
    wait_clk(300);
    ahb.read(STATUS, status);
    if (status[6:0] != 7'h0 || memory.read_requests != 0)
      fail($sformatf("start and abort together: STATUS %h, %0d reads; expected no run", status,
                     memory.read_requests));
    clear_status();

    // A second start during a run is refused and the run goes on
    reload_memory();
    program_run(case_count);
    start_run();
    ahb.read(STATUS, status);
    while (!status[BUSY] && !status[DONE])
      ahb.read(STATUS, status);
    ahb.write(CONTROL, 32'h1);
    settle();
    ahb.read(STATUS, status);
    if (!status[START_REFUSED])
      fail($sformatf("start during a run: STATUS %h, expected start_refused", status));
    wait_end(60_000.0, 1'b0, status);
    if (status[6:0] != 7'b0010010)
      fail($sformatf("run with a refused second start: STATUS %h, expected done and start_refused", status));
    check_writes(case_count, 1'b1, "run with a refused second start");
    check_gain_registers("run with a refused second start");
    clear_status();

    // Abort at every stage of a short run: done or aborted, never both, and whatever was written is right
    memory_fast();
    for (int delay = 0; delay <= 400; delay += 20) begin
      string label;
      label = $sformatf("abort %0d cycles after the start", delay);
      reload_memory();
      program_run(32);
      start_run();
      wait_clk(delay);
      ahb.write(CONTROL, 32'h2);
      wait_end(30_000.0, 1'b0, status);
      if (status[6:0] != 7'b0000010 && status[6:0] != 7'b0000100)
        fail($sformatf("%s: STATUS %h, expected done or aborted alone", label, status));
      if (!memory.idle())
        fail($sformatf("%s: AXI transactions still open at the end", label));
      check_writes(32, status[DONE], label);
      $display("%s: %s", label, status[DONE] ? "done" : "aborted");
      clear_status();
    end

    empty_run_after_run();
    memory_default();
    run_case(case_count, "small after aborts");
  endtask

  task automatic test_mode_changes();
    logic [31:0] status;
    logic [RESULT_BITS-1:0] result;
    longint done_cycle;
    bit found;
    int offsets_ns [15];
    tap.idle(2);

    // BIST start during a run is refused and the run goes on
    load_case("gains");
    memory_default();
    reload_memory();
    program_run(case_count);
    clear_status();
    start_run();
    wait_traffic(0, 4, found);
    bist_request();
    bist_result(result);
    if (result[2] !== 1'b1 || result[1] !== 1'b0)
      fail($sformatf("BIST start during a run: refused %b active %b, expected refused", result[2], result[1]));
    ahb.read(STATUS, status);
    if (status[BIST_ACTIVE])
      fail("bist_active set during a run");
    wait_end(60_000.0, 1'b0, status);
    if (status[6:0] != 7'b0000010)
      fail($sformatf("run with a refused BIST start: STATUS %h, expected done alone", status));
    check_writes(case_count, 1'b1, "run with a refused BIST start");
    check_gain_registers("run with a refused BIST start");
    clear_status();

    // Run start during BIST is refused and makes no traffic
    load_case("small");
    reload_memory();
    program_run(case_count);
    clear_status();
    ahb.write(IRQ_ENABLE, 32'h8);
    bist_request();
    ahb.read(STATUS, status);
    for (int i = 0; i < 50 && !status[BIST_ACTIVE]; i++)
      ahb.read(STATUS, status);
    if (!status[BIST_ACTIVE])
      fail("bist_active never set after a BIST start");
    start_run();
    settle();
    ahb.read(STATUS, status);
    if (!status[START_REFUSED] || status[BUSY] || !status[BIST_ACTIVE])
      fail($sformatf("run start during BIST: STATUS %h, expected start_refused and bist_active", status));
    if (irq !== 1'b1)
      fail("irq low with start_refused enabled and set");
    tap.select(IR_BIST_RESULT);
    wait_bist(result, done_cycle);
    check_bist_pass(result, "BIST with a refused run start");
    if (memory.read_requests != 0 || memory.write_requests != 0)
      fail("AXI traffic from a refused run start");
    ahb.read(STATUS, status);
    if (status[BUSY] || status[BIST_ACTIVE] || status[DONE])
      fail($sformatf("after BIST: STATUS %h", status));
    clear_status();
    ahb.write(IRQ_ENABLE, 32'h0);
    run_case(case_count, "small after BIST");

    // Both at once, over a range of offsets: exactly one of them is refused
    offsets_ns = '{-20, 0, 20, 21, 22, 23, 24, 25, 26, 27, 28, 30, 40, 80, 100};
    foreach (offsets_ns[k]) begin
      logic [255:0] captured;
      logic [31:0] refused_status;
      reload_memory();
      program_run(16);
      clear_status();
      memory.clear_log();
      tap.select(IR_BIST_START);
      fork
        tap.dr_scan(256'h1, 1, captured);
        begin
          #(tck_period * 4.5 + real'(offsets_ns[k]));
          ahb.write(CONTROL, 32'h1);
        end
      join
      settle();
      ahb.read(STATUS, refused_status);
      if (refused_status[START_REFUSED]) begin
        tap.select(IR_BIST_RESULT);
        wait_bist(result, done_cycle);
        check_bist_pass(result, $sformatf("BIST that won at offset %0d", offsets_ns[k]));
        if (memory.read_requests != 0)
          fail($sformatf("offset %0d: refused run made AXI traffic", offsets_ns[k]));
      end else begin
        wait_end(30_000.0, 1'b0, status);
        if (status[6:0] != 7'b0000010)
          fail($sformatf("offset %0d: run that won ended with STATUS %h", offsets_ns[k], status));
        check_writes(16, 1'b1, $sformatf("run that won at offset %0d", offsets_ns[k]));
        bist_result(result);
        if (result[2] !== 1'b1 || result[1] !== 1'b0)
          fail($sformatf("offset %0d: run went ahead but BIST refused %b active %b", offsets_ns[k], result[2],
                         result[1]));
      end
      $display("offset %0d ns: %s", offsets_ns[k], refused_status[START_REFUSED] ? "BIST won" : "run won");
      clear_status();
    end
    run_case(case_count, "small after mode changes");
  endtask

  // Polls STATUS until a BIST has been seen active and has ended
  task automatic wait_bist_status(input string label);
    logic [31:0] status;
    realtime limit;
    bit active_seen;
    active_seen = 1'b0;
    limit = $realtime + 20_000.0;
    forever begin
      ahb.read(STATUS, status);
      active_seen |= status[BIST_ACTIVE];
      if (active_seen && !status[BIST_ACTIVE])
        return;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS %h, bist_active seen %b", label, status, active_seen));
        return;
      end
      repeat (40)
        @(posedge hclk);
    end
  endtask

  // A BIST start whose acknowledge tck never sees, because tck stops in Run-Test/Idle right after Update-DR,
  // must not be served again after rst_n alone; once tck runs again the TAP starts BIST normally
  task automatic bist_start_stopped_tck(input bit stuck);
    logic [31:0] status;
    logic [63:0] written [128];
    logic [63:0] entry;
    realtime limit;
    int reset_cycles;

    tap.reset();
    bist_request();
    tck_stopped = 1'b1;
    wait_bist_status("BIST with tck stopped");

    // Every table entry written, then the run programmed, which writes its own entry
    load_case("small");
    memory_fast();
    reload_memory();
    for (int k = 0; k < 128; k++)
      write_table_entry(7'(k), {$urandom, $urandom});
    program_run(case_count);
    clear_status();
    for (int k = 0; k < 128; k++)
      read_table_entry(7'(k), written[k]);

    // rst_n alone with tck still stopped, and a start 5 hclk cycles after it rises
    reset_cycles = int'($urandom_range(150, 100));
    pulse_clk_reset(reset_cycles);
    repeat (5)
      @(posedge hclk);
    start_run();
    limit = $realtime + 30_000.0;
    forever begin
      ahb.read(STATUS, status);
      if (status[BIST_ACTIVE])
        fail($sformatf("BIST active again after rst_n of %0d cycles with tck stopped", reset_cycles));
      if (!status[BUSY])
        break;
      if ($realtime > limit) begin
        fail($sformatf("run after rst_n with tck stopped did not end, STATUS %h", status));
        break;
      end
      repeat (40)
        @(posedge hclk);
    end
    if (status[6:0] != 7'b1000010)
      fail($sformatf("start 5 hclk cycles after rst_n with tck stopped: STATUS %h, expected done and clk_reset_seen",
                     status));
    if (!stuck)
      check_writes(case_count, 1'b1, "run after rst_n with tck stopped");
    for (int k = 0; k < 128; k++) begin
      read_table_entry(7'(k), entry);
      if (entry !== written[k])
        fail($sformatf("table entry %0d reads %h after rst_n with tck stopped, expected %h", k, entry, written[k]));
    end
    ahb.read(STATUS, status);
    if (status[BIST_ACTIVE])
      fail("BIST active after the run that followed rst_n with tck stopped");
    clear_status();

    // With tck running again the old request completes and a new start is served
    tck_stopped = 1'b0;
    bist_request();
    wait_bist_status("BIST once tck runs again");
  endtask

  task automatic test_tap_bist();
    logic [255:0] captured;
    logic [255:0] pattern;
    logic [3:0] ir_captured;
    logic [RESULT_BITS-1:0] result;
    logic [31:0] status;
    longint start_cycle;
    longint done_cycle;
    longint request_cycle;
    longint write_start_cycle;
    longint write_cycles;
    longint held_cycles;
    realtime bist_start_ns;
    logic [3:0] bypass_codes [12];
    logic [63:0] entry;
    bit stuck;

    // IDCODE selected by trst_n and by TMS reset
    tap.idle(1);
    check_idcode("after trst_n");
    tap.select(IR_BYPASS);
    tap.reset();
    check_idcode("after TMS reset");
    tap.select(IR_IDCODE);
    check_idcode("IDCODE instruction");

    // BYPASS and the codes that select it
    bypass_codes = '{IR_EXTEST, IR_SAMPLE, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'hA, 4'hB, 4'hC, 4'hE, IR_BYPASS};
    foreach (bypass_codes[k]) begin
      pattern = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      tap.ir_scan(bypass_codes[k], ir_captured);
      if (ir_captured[1:0] !== 2'b01)
        fail($sformatf("IR capture %b", ir_captured));
      tap.dr_scan(pattern, 40, captured);
      if (captured[0] !== 1'b0 || captured[39:1] !== pattern[38:0])
        fail($sformatf("instruction %h: bypass shifted %h for %h", bypass_codes[k], captured[39:0],
                       pattern[39:0]));
    end

    // Scans through Pause and Exit2, an empty BIST_START scan, and Select-IR out to Test-Logic-Reset
    tap.paused_ir_scan(IR_BYPASS, ir_captured);
    if (ir_captured !== 4'b0001)
      fail($sformatf("IR capture %b in a paused scan, expected 0001", ir_captured));
    pattern = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    tap.paused_dr_scan(pattern, 24, captured);
    if (captured[0] !== 1'b0 || captured[23:1] !== pattern[22:0])
      fail($sformatf("bypass shifted %h for %h in a paused scan", captured[23:0], pattern[23:0]));
    tap.paused_ir_scan(IR_IDCODE, ir_captured);
    tap.paused_dr_scan('0, 32, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE %h in a paused scan, expected %h", captured[31:0], IDCODE));
    tap.select(IR_BIST_START);
    tap.empty_dr();
    tap.idle(8);
    ahb.read(STATUS, status);
    if (status[BIST_ACTIVE])
      fail("BIST started by a BIST_START scan that shifted nothing");
    tap.select(IR_BYPASS);
    tap.leave_by_select();
    check_idcode("after Select-IR to Test-Logic-Reset");

    // BIST on all macros through the TAP
    read_bist_expectation();
    stuck = bist_expected_fail != '0;
    start_cycle = memory.cycle;
    memory.clear_log();
    bist_request();
    request_cycle = memory.cycle;
    ahb.read(STATUS, status);
    for (int i = 0; i < 50 && !status[BIST_ACTIVE]; i++)
      ahb.read(STATUS, status);
    if (!status[BIST_ACTIVE])
      fail("bist_active not set while BIST runs");
    bist_start_ns = $realtime;

    // A table access during BIST is held with wait states, then performed
    // The TABLE_DATA_HI write waits only for the previous command to cross, so the read after it is the transfer
    // that is held. Neither access can reach the SRAM before the table's own March C- has finished, so the read
    // returns no sooner than that many cycles after Update-DR.
    pattern = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    write_start_cycle = memory.cycle;
    write_table_entry(7'h21, pattern[63:0]);
    write_cycles = memory.cycle - write_start_cycle;
    ahb.write(TABLE_INDEX, 32'h21);
    ahb.read(TABLE_DATA_HI, entry[63:32]);
    held_cycles = memory.cycle - request_cycle;
    ahb.read(STATUS, status);
    ahb.read(TABLE_DATA_LO, entry[31:0]);
    $display("table write during BIST took %0d cycles; the read after it returned %0d cycles after Update-DR, %s",
             write_cycles, held_cycles, status[BIST_ACTIVE] ? "with BIST still active" : "after BIST");
    if (held_cycles < TABLE_MARCH_CYCLES)
      fail($sformatf("table read during BIST returned %0d cycles after Update-DR, before the table's March C- of %0d",
                     held_cycles, TABLE_MARCH_CYCLES));
    if (entry !== pattern[63:0])
      fail($sformatf("table entry written during BIST reads %h, expected %h", entry, pattern[63:0]));

    tap.select(IR_BIST_RESULT);
    bist_busy_ns = bist_start_ns;
    wait_bist(result, done_cycle);
    // The window of the BIST load for power: from the STATUS read that shows it active to the last poll that
    // still reads it running
    $display("FIGURE bist_start_ns %0d", longint'(bist_start_ns));
    $display("FIGURE bist_end_ns %0d", longint'(bist_busy_ns));
    $display("BIST done %0d cycles after the start of the TAP sequence", done_cycle - start_cycle);
    if (done_cycle - start_cycle > BIST_CYCLE_LIMIT)
      fail($sformatf("BIST took %0d cycles, limit %0d", done_cycle - start_cycle, BIST_CYCLE_LIMIT));
    check_bist_expected(result, "BIST");
    if (memory.read_requests != 0 || memory.write_requests != 0)
      fail("AXI traffic during BIST");

    // BIST leaves the table at zero, apart from the entry written during it
    read_table_entry(7'h21, entry);
    if (entry !== pattern[63:0])
      fail($sformatf("table entry written during BIST reads %h after BIST, expected %h", entry, pattern[63:0]));
    for (int k = 0; k < 128; k += 9) begin
      read_table_entry(7'(k), entry);
      if (entry !== 64'h0)
        fail($sformatf("table entry %0d reads %h after BIST, expected 0", k, entry));
    end
    ahb.read(STATUS, status);
    if (status[BIST_ACTIVE] || status[BUSY])
      fail($sformatf("after BIST: STATUS %h", status));

    // A start during BIST is ignored, and trst_n during BIST leaves it running with its result readable
    bist_request();
    bist_request();
    trst_n = 1'b0;
    #(tck_period * RESET_TCK_CYCLES + 1.0);
    trst_n = 1'b1;
    tap.idle(1);
    check_idcode("after trst_n during BIST");
    tap.select(IR_BIST_RESULT);
    wait_bist(result, done_cycle);
    check_bist_expected(result, "BIST through trst_n");

    bist_start_stopped_tck(stuck);

    // The BIST wrote over the cycle table; a run with the entry written again must pass
    load_case("small");
    memory_default();
    if (!stuck)
      run_case(case_count, "small after BIST");
  endtask

  // Reset tests
  task automatic quick_run(input string label);
    memory_fast();
    run_case(16, label);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] entry;
    bit found;
    bit error;
    int requests;
    logic [RESULT_BITS-1:0] result;

    load_case("small");

    // All three at their minimum length together, from the start state
    pulse_all_resets();
    settle();
    quick_run("after all resets at minimum length");

    // rst_n alone with reads in flight, then with a write burst in flight; the memory is reset with it
    for (int kind = 0; kind < 2; kind++) begin
      string label;
      label = kind == 0 ? "rst_n with reads in flight" : "rst_n with writes in flight";
      memory_default();
      memory.wready_percent = kind == 0 ? 100 : 30;
      reload_memory();
      program_run(case_count);
      clear_status();
      start_run();
      wait_traffic(kind, 8, found);
      pulse_clk_reset(RESET_CLK_CYCLES);
      settle();
      ahb.read(STATUS, status);
      if (status[BUSY] || status[DONE] || status[ABORTED] || !status[CLK_RESET_SEEN])
        fail($sformatf("%s: STATUS %h, expected clk_reset_seen alone", label, status));
      ahb.write(STATUS, 32'h40);
      ahb.read_expect(STATUS, 32'h0, 32'h7F, "STATUS after W1C of clk_reset_seen");
      ahb.read_expect(CLUSTERS_DONE, 32'h0, '1, {label, ": CLUSTERS_DONE after the reset"});
      check_initial_gains(label);
      check_writes(case_count, 1'b0, label);
      requests = memory.read_requests + memory.write_requests;
      wait_clk(300);
      if (memory.read_requests + memory.write_requests != requests || !memory.idle())
        fail($sformatf("%s: AXI traffic after the reset", label));
      quick_run({"after ", label});
    end

    // rst_n released as the run start reaches clk: the start must not be lost
    memory_fast();
    reload_memory();
    program_run(16);
    clear_status();
    memory.clear_log();
    fork
      pulse_clk_reset(RESET_CLK_CYCLES);
      begin
        wait_clk(RESET_CLK_CYCLES - 4);
        ahb.write(CONTROL, 32'h1);
      end
    join
    wait_end(30_000.0, 1'b1, status);
    if (status[START_REFUSED] ? status[6:0] != 7'b1010000 || memory.read_requests != 0 :
                                status[6:0] != 7'b1000010)
      fail($sformatf("start at the end of rst_n: STATUS %h, expected done or start_refused, with clk_reset_seen",
                     status));
    check_writes(16, status[DONE], "start at the end of rst_n");
    $display("start at the end of rst_n: %s", status[START_REFUSED] ? "refused" : "ran");
    clear_status();

    // A start 5 hclk cycles after rst_n rises runs normally
    reload_memory();
    program_run(16);
    pulse_clk_reset(RESET_CLK_CYCLES);
    repeat (5)
      @(posedge hclk);
    start_run();
    wait_end(30_000.0, 1'b0, status);
    if (status[6:0] != 7'b1000010)
      fail($sformatf("start 5 hclk cycles after rst_n: STATUS %h, expected done and clk_reset_seen", status));
    check_writes(16, 1'b1, "start 5 hclk cycles after rst_n");
    clear_status();

    // hresetn alone in mid-run, then a write and a read in the first cycle after it ends
    memory_default();
    reload_memory();
    program_run(case_count);
    clear_status();
    start_run();
    wait_traffic(0, 8, found);
    hresetn = 1'b0;
    repeat (RESET_HCLK_CYCLES)
      @(posedge hclk);
    #(hclk_period / 10);
    hresetn = 1'b1;
    ahb.transfer(1'b1, IRQ_ENABLE, 32'h9, 3'b010, 1'b1, value, error);
    if (error)
      fail("write in the first cycle after hresetn got ERROR");
    ahb.read_expect(IRQ_ENABLE, 32'h9, '1, "IRQ_ENABLE written in the first cycle after hresetn");
    ahb.read_expect(CLUSTER_COUNT, 32'h0, '1, "CLUSTER_COUNT after hresetn");
    ahb.read_expect(ID, ENGINE_ID, '1, "ID after hresetn");
    ahb.read(STATUS, status);
    if (!status[BUSY])
      fail("busy low after hresetn while the clk side still runs");
    wait_end(60_000.0, 1'b0, status);
    if (status[6:0] != 7'b0000010)
      fail($sformatf("run through hresetn: STATUS %h, expected done alone", status));
    check_writes(case_count, 1'b1, "run through hresetn");
    check_gain_registers("run through hresetn");
    ahb.write(IRQ_ENABLE, 32'h0);
    clear_status();
    quick_run("after hresetn in mid-run");

    // trst_n alone in mid-scan and mid-run, then a scan from the first cycle after it ends
    memory_default();
    reload_memory();
    program_run(case_count);
    clear_status();
    start_run();
    tap.idle(1);
    tap.select(IR_BYPASS);
    tap.dr_shift_partial(13);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (RESET_TCK_CYCLES)
      @(posedge tck);
    @(negedge tck);
    #(tck_period / 20);
    trst_n = 1'b1;
    tap.first_step();
    check_idcode("scan from the first cycle after trst_n");
    wait_end(60_000.0, 1'b0, status);
    if (status[6:0] != 7'b0000010)
      fail($sformatf("run through trst_n: STATUS %h", status));
    check_writes(case_count, 1'b1, "run through trst_n");
    clear_status();

    // rst_n during BIST stops it, and the result reads neither done nor active
    tap.reset();
    bist_request();
    wait_clk(800);
    pulse_clk_reset(RESET_CLK_CYCLES);
    settle();
    bist_result(result);
    if (result[0] !== 1'b0 || result[1] !== 1'b0)
      fail($sformatf("rst_n during BIST: result done %b active %b, expected neither", result[0], result[1]));
    ahb.read(STATUS, status);
    if (status[BIST_ACTIVE] || !status[CLK_RESET_SEEN])
      fail($sformatf("rst_n during BIST: STATUS %h, expected clk_reset_seen and no bist_active", status));
    clear_status();
    quick_run("after rst_n during BIST");

    // Each reset at its minimum length at a random point of a run, alone and all together
    for (int kind = 0; kind < 4; kind++) begin
      int delay;
      delay = int'($urandom_range(1500, 100));
      memory_fast();
      reload_memory();
      program_run(case_count);
      clear_status();
      start_run();
      wait_clk(delay);
      case (kind)
        0: pulse_clk_reset(RESET_CLK_CYCLES);
        1: pulse_hclk_reset(RESET_HCLK_CYCLES);
        2: pulse_tck_reset(RESET_TCK_CYCLES);
        default: pulse_all_resets();
      endcase
      settle();
      wait_end(60_000.0, 1'b1, status);
      if (kind == 1 || kind == 2)
        check_writes(case_count, 1'b1, $sformatf("run through reset %0d at cycle %0d", kind, delay));
      tap.reset();
      check_idcode($sformatf("after reset %0d at cycle %0d", kind, delay));
      clear_status();
      quick_run($sformatf("after reset %0d at cycle %0d of a run", kind, delay));
    end

    // Reset in each cycle of a table-write crossing: the entry holds the old or the new value
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 32; offset++) begin
        logic [63:0] old_value;
        logic [63:0] new_value;
        old_value = {$urandom, $urandom};
        new_value = {$urandom, $urandom};
        write_table_entry(7'h15, old_value);
        ahb.write(TABLE_INDEX, 32'h15);
        ahb.write(TABLE_DATA_LO, new_value[31:0]);
        fork
          ahb.transfer(1'b1, TABLE_DATA_HI, new_value[63:32], 3'b010, 1'b0, value, error);
          begin
            wait_clk(offset);
            case (kind)
              0: pulse_hclk_reset(RESET_HCLK_CYCLES);
              1: pulse_clk_reset(RESET_CLK_CYCLES);
              default: fork
                pulse_hclk_reset(RESET_HCLK_CYCLES);
                pulse_clk_reset(RESET_CLK_CYCLES);
              join
            endcase
          end
        join
        settle();
        if (error && kind == 0)
          fail($sformatf("ERROR response to a table write cut by hresetn alone at %0d", offset));
        read_table_entry(7'h15, entry);
        if (entry !== old_value && entry !== new_value)
          fail($sformatf("reset %0d at %0d cycles into a table write: entry %h, old %h, new %h", kind, offset,
                         entry, old_value, new_value));
        clear_status();
        quick_run($sformatf("after reset %0d at %0d cycles into a table write", kind, offset));
      end
    end

    // Reset in each cycle of a run-start crossing
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -8; offset < 32; offset++) begin
        memory_fast();
        reload_memory();
        program_run(16);
        clear_status();
        memory.clear_log();
        fork
          ahb.write(CONTROL, 32'h1);
          begin
            wait_clk(offset + 8);
            if (kind == 0)
              pulse_hclk_reset(RESET_HCLK_CYCLES);
            else
              pulse_clk_reset(RESET_CLK_CYCLES);
          end
        join
        settle();
        wait_end(30_000.0, 1'b1, status);
        check_writes(16, status[DONE], $sformatf("run start with reset %0d at %0d", kind, offset));
        clear_status();
        quick_run($sformatf("after reset %0d at %0d cycles into a run start", kind, offset));
      end
    end

    resets_transfer_at_reset_edge();
  endtask

  // HREADYOUT is high at every hclk edge while hresetn is low
  always @(posedge hclk) begin
    if (!hresetn && ahb_hreadyout !== 1'b1)
      fail($sformatf("HREADYOUT %b at an hclk edge while hresetn is low", ahb_hreadyout));
  end

  // hresetn falls just before the edge that samples a write's address phase, and the master drives IDLE only from
  // the first edge of the reset, with HREADY fed back from HREADYOUT: HREADYOUT stays high through the reset and
  // the write is never performed
  task automatic resets_transfer_at_reset_edge();
    logic [11:0] addresses [3];
    logic [31:0] values [3];
    int lengths [3];
    addresses = '{IRQ_ENABLE, CLUSTER_COUNT, CONTROL};
    values = '{32'hF, 32'h0000_1234, 32'h1};
    lengths = '{RESET_HCLK_CYCLES, 13, 20};
    ahb.registered_reset = 1'b1;
    for (int k = 0; k < 3; k++) begin
      logic [31:0] value;
      logic [31:0] status;
      bit error;
      int low_edges;
      string label;
      string read_name;
      label = $sformatf("write of %h at the edge where hresetn falls, %0d cycles of reset", addresses[k], lengths[k]);
      read_name = "the register";
      if (addresses[k] == CONTROL)
        read_name = "STATUS";
      memory.clear_log();
      low_edges = 0;
      fork
        ahb.transfer(1'b1, addresses[k], values[k], 3'b010, 1'b0, value, error);
        begin
          @(posedge ahb_hsel);
          #(hclk_period - ahb.drive_delay - 0.3);
          hresetn = 1'b0;
          repeat (lengths[k]) begin
            @(posedge hclk);
            if (ahb_hreadyout !== 1'b1)
              low_edges++;
          end
          #(hclk_period / 5);
          hresetn = 1'b1;
        end
      join
      if (!ahb.last_reset)
        fail($sformatf("%s: the transfer was not cut by the reset", label));
      settle();
      ahb.read(addresses[k] == CONTROL ? STATUS : addresses[k], value);
      if (low_edges > 0 || value != 32'h0 || memory.read_requests != 0)
        fail($sformatf("%s: HREADYOUT low at %0d of %0d edges, then %s reads %h", label, low_edges, lengths[k],
                       read_name, value));
      $display("%s: HREADYOUT low at %0d edges, register read %h afterwards", label, low_edges, value);
      clear_status();
    end
    ahb.registered_reset = 1'b0;

    // hresetn again, falling as a burst that started right after the previous reset is in its second data phase:
    // that burst's second address phase is not late, so HREADYOUT stays high through the new reset
    pulse_hclk_reset(RESET_HCLK_CYCLES);
    fork
      ahb.write_burst('{IRQ_ENABLE, CLUSTER_COUNT}, '{32'h3, 32'h77});
      begin
        #(4 * hclk_period - hclk_period / 5 - 0.3);
        hresetn = 1'b0;
        repeat (RESET_HCLK_CYCLES)
          @(posedge hclk);
        #(hclk_period / 5);
        hresetn = 1'b1;
      end
    join
    settle();
    ahb.read_expect(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after a reset that cut a burst");
    ahb.read_expect(CLUSTER_COUNT, 32'h0, '1, "CLUSTER_COUNT after a reset that cut a burst");
  endtask

  // Clocks, reset and test selection
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    clk_high = real'(int'(clk_period * 500.0)) / 1000.0;
    $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload": watchdog_ns = 150_000.0;
      "resets": watchdog_ns = 500_000.0;
      "mode_changes": watchdog_ns = 250_000.0;
      "tap_bist": watchdog_ns = 150_000.0;
      default: watchdog_ns = 100_000.0;
    endcase

    fork
      forever begin
        #(clk_period - clk_high);
        clk = 1'b1;
        #(clk_high);
        clk = 1'b0;
      end
      begin
        #(real'($urandom_range(2400, 0)) / 1000.0);
        forever begin
          #(hclk_period / 2.0);
          hclk = 1'b1;
          #(hclk_period / 2.0);
          hclk = 1'b0;
        end
      end
      begin
        #(real'($urandom_range(19000, 0)) / 1000.0);
        // tck_stopped holds tck low from its next rising edge on, as a TAP master may in Run-Test/Idle
        forever begin
          #(tck_period / 2.0);
          tck = !tck_stopped;
          #(tck_period / 2.0);
          tck = 1'b0;
        end
      end
    join_none

    // Power-on reset
    // The resets fall just after time 0, so that the asynchronous clears act before the first clock edge.
    #0.001;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #(100.0 + real'($urandom_range(3000, 0)) / 1000.0);
    rst_n = 1'b1;
    #(real'($urandom_range(3000, 0)) / 1000.0);
    hresetn = 1'b1;
    #(real'($urandom_range(3000, 0)) / 1000.0);
    trst_n = 1'b1;
    settle();
    reset_done = 1'b1;

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "resets": test_resets();
      "axi_errors": test_axi_errors();
      "abort": test_abort();
      "gains": test_gains();
      "mode_changes": test_mode_changes();
      "tap_bist": test_tap_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
