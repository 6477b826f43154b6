// Unit bench of the TAP and the BIST sequencer, with models of the collars, the lanes and run control
`timescale 1ns / 1ps

module tap_tb;

  import bce_pkg::*;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'h2;
  localparam logic [3:0] INSTRUCTION_BIST_START = 4'h8;
  localparam logic [3:0] INSTRUCTION_BIST_RESULT = 4'h9;
  localparam int RESULT_BITS = 184;

  // Minimum reset lengths of the specification at the nominal periods
  localparam int SPEC_RESET_CLK_CYCLES = 100;
  localparam int SPEC_RESET_TCK_CYCLES = 4;

  realtime tck_period = 20.0;
  realtime clk_period = 0.909;
  logic tck = 1'b0;
  logic clk = 1'b0;
  bit tck_running = 1'b1;
  logic trst_n = 1'b1;
  logic rst_n_pin = 1'b1;
  logic [1:0] reset_stages;
  logic rst_n;

  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic tap_bist_start;
  logic [183:0] tap_bist_result;

  logic bist_request;
  logic bist_grant = 1'b0;
  logic bist_refused = 1'b0;
  logic bist_finished;
  logic bist_active;

  logic staging_bist_select;
  logic staging_bist_ce;
  logic staging_bist_we;
  logic [7:0] staging_bist_addr;
  logic [127:0] staging_bist_wdata;
  logic staging_bist_compare;
  logic [127:0] staging_bist_expect;
  logic [2:0] staging_bist_mismatch;
  logic table_bist_select;
  logic table_bist_ce;
  logic table_bist_we;
  logic [6:0] table_bist_addr;
  logic [63:0] table_bist_wdata;
  logic table_bist_compare;
  logic [63:0] table_bist_expect;
  logic table_bist_mismatch;
  logic lane_bist_start;
  logic [3:0] lane_bist_done;
  logic [15:0] lane_bist_fail;
  logic [127:0] lane_bist_fail_addr;

  int errors = 0;
  int seed = 1;
  string test_name = "tap";
  int reset_clk_cycles;
  int reset_tck_cycles;

  bce_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .bist_start(tap_bist_start),
    .bist_result(tap_bist_result)
  );

  bce_mbist_top u_mbist (
    .scan_en(1'b0),
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tap_bist_start(tap_bist_start),
    .tap_bist_result(tap_bist_result),
    .bist_request(bist_request),
    .bist_grant(bist_grant),
    .bist_refused(bist_refused),
    .bist_finished(bist_finished),
    .bist_active(bist_active),
    .staging_bist_select(staging_bist_select),
    .staging_bist_ce(staging_bist_ce),
    .staging_bist_we(staging_bist_we),
    .staging_bist_addr(staging_bist_addr),
    .staging_bist_wdata(staging_bist_wdata),
    .staging_bist_compare(staging_bist_compare),
    .staging_bist_expect(staging_bist_expect),
    .staging_bist_mismatch(staging_bist_mismatch),
    .table_bist_select(table_bist_select),
    .table_bist_ce(table_bist_ce),
    .table_bist_we(table_bist_we),
    .table_bist_addr(table_bist_addr),
    .table_bist_wdata(table_bist_wdata),
    .table_bist_compare(table_bist_compare),
    .table_bist_expect(table_bist_expect),
    .table_bist_mismatch(table_bist_mismatch),
    .lane_bist_start(lane_bist_start),
    .lane_bist_done(lane_bist_done),
    .lane_bist_fail(lane_bist_fail),
    .lane_bist_fail_addr(lane_bist_fail_addr)
  );

  always #(clk_period / 2) clk = !clk;

  always begin
    #(tck_period / 2);
    if (tck_running) begin
      tck = !tck;
    end
  end

  always @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      reset_stages <= 2'b00;
    end else begin
      reset_stages <= {reset_stages[0], 1'b1};
    end
  end

  assign rst_n = reset_stages[1];

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $realtime, message);
  endtask

  // TDO may only change on a falling edge of tck or when trst_n clears it
  realtime last_fall = -1.0;

  always @(negedge tck) last_fall = $realtime;

  always @(jtag_tdo) begin
    if (trst_n && $realtime != last_fall && $realtime > 0) begin
      fail("TDO changed away from a falling edge of tck");
    end
  end

  // Collar models of the top's SRAMs: macro output, read register, then the compare against the expected word
  // that the March engine sends a cycle after its compare flag
  int staging_stuck_macro = -1;
  int staging_stuck_address = 0;
  int staging_stuck_bit = 0;
  bit staging_stuck_value = 1'b0;
  bit table_stuck = 1'b0;
  int table_stuck_address = 0;
  int table_stuck_bit = 0;
  bit table_stuck_value = 1'b0;

  logic [127:0] staging_memory [3][256];
  logic [127:0] staging_read [3];
  logic [127:0] staging_rdata [3];
  logic [2:0] staging_compare_read;
  logic [2:0] staging_compare_held;
  logic [127:0] staging_expect_held;
  logic [63:0] table_memory [128];
  logic [63:0] table_read;
  logic [63:0] table_rdata;
  logic table_compare_read;
  logic table_compare_held;
  logic [63:0] table_expect_held;

  always @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      staging_compare_read[m] <= 1'b0;
      if (staging_bist_select && staging_bist_ce) begin
        if (staging_bist_we) begin
          staging_memory[m][staging_bist_addr] <= staging_bist_wdata;
        end else begin
          logic [127:0] word;
          word = staging_memory[m][staging_bist_addr];
          if (m == staging_stuck_macro && int'(staging_bist_addr) == staging_stuck_address) begin
            word[staging_stuck_bit] = staging_stuck_value;
          end
          staging_read[m] <= word;
          staging_compare_read[m] <= staging_bist_compare;
        end
      end
      staging_rdata[m] <= staging_read[m];
      staging_compare_held[m] <= staging_compare_read[m];
      staging_bist_mismatch[m] <= staging_compare_held[m] && staging_rdata[m] != staging_expect_held;
    end
    staging_expect_held <= staging_bist_expect;

    table_compare_read <= 1'b0;
    if (table_bist_select && table_bist_ce) begin
      if (table_bist_we) begin
        table_memory[table_bist_addr] <= table_bist_wdata;
      end else begin
        logic [63:0] word;
        word = table_memory[table_bist_addr];
        if (table_stuck && int'(table_bist_addr) == table_stuck_address) begin
          word[table_stuck_bit] = table_stuck_value;
        end
        table_read <= word;
        table_compare_read <= table_bist_compare;
      end
    end
    table_rdata <= table_read;
    table_compare_held <= table_compare_read;
    table_bist_mismatch <= table_compare_held && table_rdata != table_expect_held;
    table_expect_held <= table_bist_expect;
  end

  // Lane models: two boundary registers each way, a test of lane_cycles, then the planned result. While a lane
  // test runs, every lane address byte carries the same running count, so a torn snapshot shows up.
  logic [15:0] lane_plan_fail = '0;
  logic [127:0] lane_plan_addr = '0;
  int lane_cycles = 300;
  logic [2:0] lane_start_pipe;
  int lane_count = 0;
  bit lane_running = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_start_pipe <= '0;
      lane_bist_done <= '0;
      lane_bist_fail <= '0;
      lane_bist_fail_addr <= '0;
      lane_running = 1'b0;
    end else begin
      lane_start_pipe <= {lane_start_pipe[1:0], lane_bist_start};
      if (bist_request) begin
        lane_bist_fail_addr <= '0;
      end
      if (lane_start_pipe[2]) begin
        lane_bist_done <= '0;
        lane_running = 1'b1;
        lane_count = 0;
      end else if (lane_running) begin
        lane_count++;
        lane_bist_fail_addr <= {16{8'(lane_count)}};
        if (lane_count == lane_cycles) begin
          lane_running = 1'b0;
          lane_bist_done <= '1;
          lane_bist_fail <= lane_plan_fail;
          lane_bist_fail_addr <= lane_plan_addr;
        end
      end
    end
  end

  // Run control model: grants unless told to refuse
  bit refuse_next = 1'b0;
  bit owner_bist = 1'b0;
  int grants = 0;
  int requests = 0;
  int starts = 0;

  always @(posedge clk) begin
    bist_grant <= 1'b0;
    bist_refused <= 1'b0;
    if (!rst_n) begin
      owner_bist = 1'b0;
    end else begin
      if (bist_request) begin
        requests++;
        if (refuse_next || owner_bist) begin
          bist_refused <= 1'b1;
        end else begin
          bist_grant <= 1'b1;
          owner_bist = 1'b1;
          grants++;
        end
      end
      if (bist_finished) begin
        if (!owner_bist) fail("bist_finished without a grant");
        owner_bist = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && staging_bist_select && !owner_bist) fail("collars selected without a grant");
  end

  // BIST timing
  longint clk_cycle = 0;
  longint grant_cycle = -1;
  longint finished_cycle = -1;
  realtime finished_time = 0.0;
  realtime result_done_time = 0.0;

  always @(posedge clk) begin
    clk_cycle++;
    if (bist_grant) grant_cycle = clk_cycle;
    if (bist_finished) begin
      finished_cycle = clk_cycle;
      finished_time = $realtime;
    end
  end

  always @(posedge tap_bist_result[0]) result_done_time = $realtime;

  // JTAG driver: TMS and TDI change on the falling edge, TDO is sampled on the rising edge
  task automatic clock_tap(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic reset_by_tms();
    bit unused;
    repeat (5) clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    bit tdo;
    clock_tap(1'b1, 1'b0, tdo);
    clock_tap(1'b1, 1'b0, tdo);
    clock_tap(1'b0, 1'b0, tdo);
    clock_tap(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, value[i], tdo);
      captured[i] = tdo;
    end
    clock_tap(1'b1, 1'b0, tdo);
    clock_tap(1'b0, 1'b0, tdo);
  endtask

  task automatic shift_dr(input int length, input logic [255:0] value, output logic [255:0] captured);
    bit tdo;
    captured = '0;
    clock_tap(1'b1, 1'b0, tdo);
    clock_tap(1'b0, 1'b0, tdo);
    clock_tap(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      clock_tap(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    clock_tap(1'b1, 1'b0, tdo);
    clock_tap(1'b0, 1'b0, tdo);
  endtask

  task automatic select(input logic [3:0] instruction);
    logic [3:0] captured;
    shift_ir(instruction, captured);
    if (captured !== 4'b0001) fail($sformatf("IR capture %b", captured));
  endtask

  task automatic read_result(output logic [183:0] result);
    logic [255:0] captured;
    select(INSTRUCTION_BIST_RESULT);
    shift_dr(RESULT_BITS, '0, captured);
    result = captured[183:0];
  endtask

  task automatic check_snapshot(input logic [183:0] result);
    logic [7:0] first;
    first = result[24 +: 8];
    if (result[1] && result[0]) fail("result both active and done");
    if (result[3] !== (result[0] && !(|result[23:4]))) fail("result pass bit inconsistent");
    for (int k = 1; k < 16; k++) begin
      if (result[24 + 8 * k +: 8] !== first && result[1]) fail("torn result snapshot");
    end
  endtask

  task automatic start_bist();
    logic [255:0] captured;
    select(INSTRUCTION_BIST_START);
    starts++;
    shift_dr(1, 256'd1, captured);
  endtask

  task automatic run_bist(output logic [183:0] result);
    int polls = 0;
    start_bist();
    do begin
      read_result(result);
      check_snapshot(result);
      polls++;
    end while (!result[0] && !result[2] && polls < 40);
  endtask

  task automatic expect_result(input logic [183:0] result, input logic [19:0] fails,
                               input logic [159:0] addresses, input bit refused);
    if (result[0] !== !refused || result[1] !== 1'b0 || result[2] !== refused) begin
      fail($sformatf("result flags %b", result[3:0]));
    end
    if (!refused) begin
      if (result[23:4] !== fails) fail($sformatf("fail bits %h, expected %h", result[23:4], fails));
      for (int k = 0; k < 20; k++) begin
        if (fails[k] && result[24 + 8 * k +: 8] !== addresses[8 * k +: 8]) begin
          fail($sformatf("macro %0d first failing address %h, expected %h", k, result[24 + 8 * k +: 8],
                         addresses[8 * k +: 8]));
        end
      end
    end
  endtask

  task automatic trst_pulse_stopped();
    tck_running = 1'b0;
    #(tck_period * 1.3);
    trst_n = 1'b0;
    #(tck_period * 0.7);
    if (jtag_tdo !== 1'b0) fail("TDO not cleared by trst_n with tck stopped");
    if (tap_bist_start !== 1'b0) fail("bist_start not cleared by trst_n with tck stopped");
    trst_n = 1'b1;
    #(tck_period * 2.1);
    tck_running = 1'b1;
  endtask

  // Tests
  task automatic test_tap();
    logic [255:0] captured;
    logic [255:0] pattern;
    logic [3:0] ir;
    logic [183:0] result;

    // IDCODE after trst_n with tck stopped, no IR scan needed
    trst_pulse_stopped();
    jtag_tms = 1'b0;
    repeat (2) @(posedge tck);
    shift_dr(32, '0, captured);
    if (captured[31:0] !== TAP_IDCODE) fail($sformatf("IDCODE %h after trst_n", captured[31:0]));

    // IR capture and IDCODE
    shift_ir(INSTRUCTION_IDCODE, ir);
    if (ir !== 4'b0001) fail($sformatf("IR capture %b", ir));
    pattern = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    shift_dr(64, pattern, captured);
    if (captured[31:0] !== TAP_IDCODE || captured[63:32] !== pattern[31:0]) begin
      fail($sformatf("IDCODE shift %h", captured[63:0]));
    end

    // BYPASS for every code that is not an instruction of its own
    for (int code = 0; code < 16; code++) begin
      if (code != 2 && code != 8 && code != 9) begin
        select(4'(code));
        pattern = {$urandom, $urandom};
        shift_dr(40, pattern, captured);
        if (captured[0] !== 1'b0 || captured[39:1] !== pattern[38:0]) begin
          fail($sformatf("BYPASS of code %h shifted %h", code, captured[39:0]));
        end
      end
    end

    // Test-Logic-Reset by TMS restores IDCODE
    select(4'hF);
    reset_by_tms();
    shift_dr(32, '0, captured);
    if (captured[31:0] !== TAP_IDCODE) fail("IDCODE not selected after TMS reset");

    // trst_n in the middle of a scan, tck stopped
    select(4'hF);
    fork
      begin
        bit tdo;
        clock_tap(1'b1, 1'b0, tdo);
        clock_tap(1'b0, 1'b0, tdo);
        clock_tap(1'b0, 1'b0, tdo);
        repeat (5) clock_tap(1'b0, 1'b1, tdo);
      end
    join
    trst_pulse_stopped();
    jtag_tms = 1'b0;
    repeat (2) @(posedge tck);
    shift_dr(32, '0, captured);
    if (captured[31:0] !== TAP_IDCODE) fail("IDCODE not selected after trst_n in a scan");

    // BIST_START with 0 starts nothing
    select(INSTRUCTION_BIST_START);
    shift_dr(1, '0, captured);
    repeat (3) @(posedge tck);
    read_result(result);
    if (result[3:0] !== 4'b0000 || grants != 0) fail("BIST started by a 0");
  endtask

  task automatic test_bist();
    logic [183:0] result;
    logic [159:0] addresses;
    logic [19:0] fails;

    // Clean memories
    run_bist(result);
    expect_result(result, '0, '0, 1'b0);
    if (result[3] !== 1'b1) fail("clean BIST did not pass");

    // A stuck bit in each top macro and failures reported by two lanes
    for (int macro = 16; macro < 20; macro++) begin
      fails = '0;
      addresses = '0;
      lane_plan_fail = 16'h0201;
      lane_plan_addr = '0;
      lane_plan_addr[7:0] = 8'h3C;
      lane_plan_addr[8 * 9 +: 8] = 8'hA5;
      fails[15:0] = lane_plan_fail;
      addresses[7:0] = 8'h3C;
      addresses[8 * 9 +: 8] = 8'hA5;
      if (macro < 19) begin
        staging_stuck_macro = macro - 16;
        staging_stuck_address = $urandom % 256;
        staging_stuck_bit = $urandom % 128;
        staging_stuck_value = $urandom % 2;
        table_stuck = 1'b0;
        addresses[8 * macro +: 8] = 8'(staging_stuck_address);
      end else begin
        staging_stuck_macro = -1;
        table_stuck = 1'b1;
        table_stuck_address = $urandom % 128;
        table_stuck_bit = $urandom % 64;
        table_stuck_value = $urandom % 2;
        addresses[8 * macro +: 8] = 8'(table_stuck_address);
      end
      fails[macro] = 1'b1;
      run_bist(result);
      expect_result(result, fails, addresses, 1'b0);
      if (result[3] !== 1'b0) fail("failing BIST passed");
    end
    staging_stuck_macro = -1;
    table_stuck = 1'b0;
    lane_plan_fail = '0;

    // Refused by run control
    refuse_next = 1'b1;
    run_bist(result);
    expect_result(result, '0, '0, 1'b1);
    refuse_next = 1'b0;
    run_bist(result);
    expect_result(result, '0, '0, 1'b0);
  endtask

  // Worked example of the interface description
  // The bit table of the example is read from the document itself, so that the text and the bench cannot part.
  // A bit string holds 0 and 1, "_" as a separator, and "{n}" after a bit for n of that bit.
  function automatic bit expand(input string text, output bit bits[$]);
    bits = {};
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "0" || text[i] == "1") begin
        bits.push_back(text[i] == "1");
      end else if (text[i] == "{" && bits.size() > 0) begin
        int close;
        int count;
        close = i + 1;
        while (close < text.len() && text[close] != "}") close++;
        count = text.substr(i + 1, close - 1).atoi();
        if (close == text.len() || count < 1) return 1'b0;
        repeat (count - 1) bits.push_back(bits[bits.size() - 1]);
        i = close;
      end else if (text[i] != "_") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic test_example();
    string path = "doc/interface.rst";
    string line;
    string tms_text;
    string tdi_text;
    string tdo_text;
    bit tms[$];
    bit tdi[$];
    bit tdo[$];
    bit seen;
    int file;
    int rows = 0;
    int bits_driven = 0;
    int borders = 0;
    bit in_table = 1'b0;

    void'($value$plusargs("interface=%s", path));
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end

    // The example starts in Test-Logic-Reset with a BIST ready to find one stuck bit
    staging_stuck_macro = 1;
    staging_stuck_address = 201;
    staging_stuck_bit = 100;
    staging_stuck_value = 1'b1;
    repeat (5) clock_tap(1'b1, 1'b0, seen);

    while ($fgets(line, file) != 0) begin
      if (!in_table) begin
        if ($sscanf(line, "%s %s %s", tms_text, tdi_text, tdo_text) == 3 && tms_text == "TMS" &&
            tdi_text == "TDI" && tdo_text == "TDO") begin
          in_table = 1'b1;
        end
        continue;
      end
      if (line.len() >= 3 && line.substr(0, 2) == "===") begin
        borders++;
        if (borders == 2) break;
        continue;
      end
      if (line.len() == 0 || line[0] == " " || line[0] == "\n") continue;
      if ($sscanf(line, "%s %s %s", tms_text, tdi_text, tdo_text) != 3 || !expand(tms_text, tms) ||
          !expand(tdi_text, tdi) || !expand(tdo_text, tdo) || tms.size() != tdi.size() ||
          tms.size() != tdo.size()) begin
        fail($sformatf("example row %0d cannot be read: %s", rows + 1, line));
        break;
      end
      rows++;
      foreach (tms[i]) begin
        clock_tap(tms[i], tdi[i], seen);
        if (seen !== tdo[i]) begin
          fail($sformatf("example row %0d, bit %0d: TDO %b, documented %b", rows, i, seen, tdo[i]));
        end
      end
      bits_driven += tms.size();
    end
    $fclose(file);
    starts++;
    staging_stuck_macro = -1;

    if (rows == 0 || borders != 2) fail($sformatf("no complete example table in %s", path));
    $display("example: %0d rows, %0d tck cycles from %s", rows, bits_driven, path);
    $display("example: BIST ran %0d clk cycles from the grant to bist_finished", finished_cycle - grant_cycle);
    $display("example: done reached the TAP %0.1f ns after bist_finished", result_done_time - finished_time);
  endtask

  // Resets of either side during a BIST and during the result's crossing
  task automatic test_resets(input int rounds);
    logic [183:0] result;
    for (int round = 0; round < rounds; round++) begin
      // Odd rounds reset while the start itself crosses into clk, even rounds during the test
      fork
        start_bist();
        begin
          if (round % 2 == 1) begin
            @(posedge tap_bist_start);
            repeat ($urandom % 8) @(posedge clk);
          end else begin
            @(negedge tap_bist_start);
            repeat ($urandom % 400) @(posedge clk);
          end
          case (round % 3)
            0: begin
              rst_n_pin = 1'b0;
              repeat (reset_clk_cycles) @(posedge clk);
              rst_n_pin = 1'b1;
            end
            1: begin
              trst_n = 1'b0;
              repeat (reset_tck_cycles) @(posedge tck);
              @(negedge tck);
              trst_n = 1'b1;
            end
            default: begin
              trst_pulse_stopped();
            end
          endcase
        end
      join
      jtag_tms = 1'b0;
      reset_by_tms();

      if (round % 3 == 0) begin
        read_result(result);
        check_snapshot(result);
        if (result[1:0] !== 2'b00) fail($sformatf("result flags %b after rst_n", result[3:0]));
      end

      // Snapshots stay whole while the test runs on or restarts
      repeat (6) begin
        read_result(result);
        check_snapshot(result);
      end
      run_bist(result);
      expect_result(result, '0, '0, 1'b0);
    end
  endtask

  initial begin
    #(5ms);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin
    int rounds;
    rounds = 12;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));
    if ($test$plusargs("random_clocks")) begin
      tck_period = 10.0 + ($urandom % 30000) * 0.001;
      clk_period = 0.6 + ($urandom % 2000) * 0.001;
      reset_clk_cycles = int'($ceil((4.0 * tck_period + 3.0 * clk_period) / clk_period));
      reset_tck_cycles = int'($ceil((4.0 * clk_period + 3.0 * tck_period) / tck_period));
    end else begin
      reset_clk_cycles = SPEC_RESET_CLK_CYCLES;
      reset_tck_cycles = SPEC_RESET_TCK_CYCLES;
    end
    $display("tck %0.3f ns, clk %0.3f ns, resets %0d tck and %0d clk cycles", tck_period, clk_period,
             reset_tck_cycles, reset_clk_cycles);

    #(0.1);
    trst_n = 1'b0;
    rst_n_pin = 1'b0;
    repeat (reset_clk_cycles) @(posedge clk);
    #(reset_tck_cycles * tck_period);
    trst_n = 1'b1;
    rst_n_pin = 1'b1;
    jtag_tms = 1'b0;
    repeat (4) @(posedge tck);

    case (test_name)
      "tap": test_tap();
      "bist": test_bist();
      "resets": test_resets(rounds);
      "example": test_example();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (requests > starts) fail($sformatf("%0d BIST requests from %0d starts", requests, starts));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish(0);
  end

endmodule
