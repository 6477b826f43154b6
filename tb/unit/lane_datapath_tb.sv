// Unit testbench of bce_lane_datapath against vectors from gen_lane_vectors.py.

module lane_datapath_tb;

  localparam longint LATENCY = longint'(bce_pkg::LANE_DATAPATH_LATENCY);
  localparam longint INTERVAL = longint'(bce_pkg::lane_interval(8));
  localparam int CAPACITY = 65536;
  localparam real PERIOD_NS = 0.909;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_record = '0;
  logic [31:0] in_intensity = '0;
  logic [71:0] in_gain = '0;
  logic [63:0] in_cycle = '0;
  logic [15:0] in_tag = '0;
  logic out_valid;
  logic [127:0] out_record;
  logic [7:0] out_call;
  logic [71:0] out_innovation;
  logic [15:0] out_tag;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  bce_lane_datapath dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(in_valid),
    .in_record(in_record),
    .in_intensity(in_intensity),
    .in_gain(in_gain),
    .in_cycle(in_cycle),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_record(out_record),
    .out_call(out_call),
    .out_innovation(out_innovation),
    .out_tag(out_tag)
  );

  // Vectors: {gap, cycle, record, intensity, gain} and {record, call, innovation}
  logic [303:0] stimulus [0:CAPACITY-1];
  logic [207:0] expected [0:CAPACITY-1];
  logic [31:0] count_file [0:0];
  int count;

  initial begin
    string prefix;
    if (!$value$plusargs("vectors=%s", prefix))
      prefix = "build/unit/lane_datapath/lane";
    $readmemh({prefix, "_count.hex"}, count_file);
    $readmemh({prefix, "_stimulus.hex"}, stimulus);
    $readmemh({prefix, "_expect.hex"}, expected);
    count = int'(count_file[0]);
    if (count <= 0 || count > CAPACITY) begin
      $display("BENCH FAIL: no vectors under %s", prefix);
      $finish;
    end
  end

  // Cycle count and outstanding clusters
  longint cycle_number = 0;
  int issued_index [$];
  longint issued_cycle [$];
  int checked = 0;
  int errors = 0;

  always @(posedge clk)
    cycle_number <= cycle_number + 1;

  always @(posedge clk)
    if (rst_n && in_valid) begin
      issued_index.push_back(int'(in_tag));
      issued_cycle.push_back(cycle_number);
    end

  // Output check
  always @(posedge clk)
    if (rst_n && out_valid) begin
      int index;
      longint start;
      logic [127:0] want_record;
      logic [7:0] want_call;
      logic [71:0] want_innovation;

      if (issued_index.size() == 0) begin
        $display("BENCH FAIL: out_valid with no cluster in flight at cycle %0d", cycle_number);
        errors++;
      end else begin
        index = issued_index.pop_front();
        start = issued_cycle.pop_front();
        {want_record, want_call, want_innovation} = expected[index];
        if (cycle_number - start != LATENCY) begin
          $display("ERROR cluster %0d: latency %0d", index, cycle_number - start);
          errors++;
        end
        if (out_tag != 16'(index) || out_record !== want_record || out_call !== want_call
            || out_innovation !== want_innovation) begin
          if (errors < 20) begin
            $display("ERROR cluster %0d tag %h", index, out_tag);
            $display("  record     %h want %h", out_record, want_record);
            $display("  call       %h want %h", out_call, want_call);
            $display("  innovation %h want %h", out_innovation, want_innovation);
          end
          errors++;
        end
        checked++;
      end
    end

  // Stimulus
  task automatic wait_idle();
    while (issued_index.size() != 0)
      @(posedge clk);
    repeat (int'(INTERVAL)) @(posedge clk);
  endtask

  initial begin
    longint gap;
    logic [7:0] gap_field;
    logic [63:0] cycle;
    logic [127:0] record;
    logic [31:0] intensity;
    logic [71:0] gain;
    longint last_issue;

    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    last_issue = -100;

    for (int index = 0; index < count; index++) begin
      {gap_field, cycle, record, intensity, gain} = stimulus[index];
      gap = longint'(gap_field);

      // The cycle word changes only between runs, with no cluster in flight.
      if (cycle != in_cycle || index == 0) begin
        wait_idle();
        @(negedge clk);
        in_cycle = cycle;
        repeat (int'(index % 8)) @(negedge clk);
        last_issue = -100;
      end

      while (cycle_number < last_issue + INTERVAL + gap)
        @(negedge clk);
      in_valid = 1'b1;
      in_record = record;
      in_intensity = intensity;
      in_gain = gain;
      in_tag = 16'(index);
      last_issue = cycle_number;
      @(negedge clk);
      in_valid = 1'b0;
      in_record = 'x;
      in_intensity = 'x;
      in_gain = 'x;
      in_tag = 'x;
    end

    wait_idle();
    repeat (int'(LATENCY)) @(posedge clk);
    $display("FIGURE clusters_checked %0d", checked);
    if (errors == 0 && checked == count)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d of %0d clusters checked", errors, checked, count);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 2000000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
