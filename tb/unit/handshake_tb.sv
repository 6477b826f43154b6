// Unit bench of the four-phase handshake under resets of either side and stopped clocks
`timescale 1ns / 1ps

module handshake_tb;

  localparam int VARIANTS = 2;
  localparam int MAX_FAILS_SHOWN = 20;

  // Reset kinds
  localparam int KIND_SOURCE_RESET = 0;
  localparam int KIND_DESTINATION_RESET = 1;
  localparam int KIND_SOURCE_STOPPED = 2;
  localparam int KIND_DESTINATION_STOPPED = 3;

  // Clocks and resets
  realtime source_period = 0.909;
  realtime destination_period = 2.5;
  realtime fast_period;
  bit source_running = 1'b1;
  realtime destination_stretch = 0.0;
  bit destination_running = 1'b1;
  logic source_clk = 1'b0;
  logic destination_clk = 1'b0;
  logic source_rst_n_pin = 1'b1;
  logic destination_rst_n_pin = 1'b1;
  logic source_rst_n;
  logic destination_rst_n;
  int source_reset_cycles = 9;
  int destination_reset_cycles = 4;
  int ready_percent = 100;
  int phase_bins = 10;
  realtime delay_step = 0.05;
  realtime delay_span = 8.0;
  int seed = 1;
  string kinds = "01";

  int errors = 0;
  int trials = 0;
  bit covered [int];
  realtime last_destination_edge = 0.0;

  // Set from a destination clock's stop until transfers have resumed, see the trial
  bit destination_restarted = 1'b0;

  logic destination_ready = 1'b1;
  logic [31:0] source_count = '0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_FAILS_SHOWN)
      $display("BENCH FAIL %0t %s", $realtime, message);
  endfunction

  bce_reset_sync u_source_reset (
    .clk(source_clk),
    .async_rst_n(source_rst_n_pin),
    .scan_mode(1'b0),
    .rst_n(source_rst_n)
  );

  bce_reset_sync u_destination_reset (
    .clk(destination_clk),
    .async_rst_n(destination_rst_n_pin),
    .scan_mode(1'b0),
    .rst_n(destination_rst_n)
  );

  always @(posedge source_clk)
    source_count <= source_count + 1;

  always @(posedge destination_clk) begin
    last_destination_edge = $realtime;
    destination_ready <= $urandom_range(99, 0) < ready_percent;
  end

  // Variant 0 is a wide payload behind clock gates with synchronised resets on both sides (the register
  // crossings); variant 1 a narrow one cleared straight from the reset pins (the TAP's side of the BIST crossings)
  for (genvar v = 0; v < VARIANTS; v++) begin : g_variant
    localparam int WIDTH = v == 0 ? 32 : 8;
    localparam bit CLEAR = v == 1;

    logic [WIDTH-1:0] source_data;
    logic source_ready;
    logic link_up;
    logic link_lost;
    logic destination_valid;
    logic [WIDTH-1:0] destination_data;
    logic [WIDTH-1:0] loaded [$];
    logic [WIDTH-1:0] delivered;
    logic [WIDTH-1:0] payload_previous;
    logic request_seen_previous;
    realtime shown = 0.0;
    realtime changed = 0.0;
    int loads = 0;
    int captures = 0;
    bit load_now;

    assign source_data = WIDTH'(source_count ^ (source_count << 11));

    bce_handshake #(.WIDTH(WIDTH), .SOURCE_CLEAR(CLEAR), .DESTINATION_CLEAR(CLEAR)) dut (
      .scan_en(1'b0),
      .source_clk(source_clk),
      .source_rst_n(CLEAR ? source_rst_n_pin : source_rst_n),
      .source_valid(1'b1),
      .source_data(source_data),
      .source_ready(source_ready),
      .source_link_up(link_up),
      .source_link_lost(link_lost),
      .destination_clk(destination_clk),
      .destination_rst_n(CLEAR ? destination_rst_n_pin : destination_rst_n),
      .destination_ready(destination_ready),
      .destination_valid(destination_valid),
      .destination_data(destination_data)
    );

    // Loads, seen at the source's edge as the handshake sees them
    assign load_now = source_ready;

    always @(posedge source_clk) begin
      if (source_ready) begin
        loaded.push_back(source_data);
        loads++;
      end
    end

    // The payload register changes only at the source's edges, and the destination's synchronised request only
    // at its own, so both are sampled just after those edges
    always @(posedge source_clk) begin
      realtime edge_time;
      edge_time = $realtime;
      #0.0005;
      if (dut.payload !== payload_previous) begin
        changed = edge_time;
        payload_previous = dut.payload;
      end
    end

    // Each capture that delivers: the payload still since the synchroniser showed the request, settled a whole
    // period of the faster clock before the edge, and a snapshot that was loaded and not delivered before
    always @(posedge destination_clk) begin
      realtime edge_time;
      edge_time = $realtime;
      #0.001;
      if (destination_valid === 1'b1) begin
        bit found;
        captures++;
        if (!destination_restarted && changed > shown && changed <= edge_time)
          fail($sformatf("variant %0d: payload changed at %0t, after the request showed at %0t and by the capture at %0t",
                         v, changed, shown, edge_time));
        if (changed > edge_time - fast_period && changed <= edge_time)
          fail($sformatf("variant %0d: payload changed at %0t, within a period of the capture at %0t", v, changed,
                         edge_time));
        found = destination_restarted && destination_data === delivered;
        while (loaded.size() > 0 && !found) begin
          found = loaded[0] === destination_data;
          void'(loaded.pop_front());
        end
        delivered = destination_data;
        if (!found)
          fail($sformatf("variant %0d: delivered %h, which was not loaded or was delivered before", v,
                         destination_data));
      end
      if (dut.request_seen === 1'b1 && request_seen_previous !== 1'b1)
        shown = edge_time;
      request_seen_previous = dut.request_seen;
    end
  end

  // Clocks that a trial can hold low from their next rising edge
  task automatic run_clocks();
    fork
      forever begin
        #(source_period / 2.0);
        source_clk = source_running;
        #(source_period / 2.0);
        source_clk = 1'b0;
      end
      begin
        #(0.37);
        forever begin
          #(destination_period / 2.0);
          if (destination_stretch > 0.0) begin
            #(destination_stretch);
            destination_stretch = 0.0;
          end
          destination_clk = destination_running;
          #(destination_period / 2.0);
          destination_clk = 1'b0;
        end
      end
    join_none
  endtask

  // The next load of the wide variant, with the phase of the destination clock at that edge
  task automatic wait_load(output int phase);
    forever begin
      @(posedge source_clk);
      if (g_variant[0].load_now) begin
        phase = int'($floor(($realtime - last_destination_edge) / destination_period * phase_bins));
        return;
      end
    end
  endtask

  task automatic pulse_source_reset(input int cycles);
    source_rst_n_pin = 1'b0;
    repeat (cycles)
      @(posedge source_clk);
    #(source_period / 3.0);
    source_rst_n_pin = 1'b1;
  endtask

  task automatic pulse_destination_reset(input int cycles);
    destination_rst_n_pin = 1'b0;
    repeat (cycles)
      @(posedge destination_clk);
    #(destination_period / 3.0);
    destination_rst_n_pin = 1'b1;
  endtask

  // Both variants go on delivering after the trial
  task automatic check_live(input int kind, input int phase, input realtime delay);
    int counted [VARIANTS];
    realtime limit;
    counted[0] = g_variant[0].captures;
    counted[1] = g_variant[1].captures;
    limit = $realtime + 40.0 * (source_period + destination_period);
    while ($realtime < limit && (g_variant[0].captures < counted[0] + 2 || g_variant[1].captures < counted[1] + 2))
      @(posedge destination_clk);
    if (g_variant[0].captures < counted[0] + 2 || g_variant[1].captures < counted[1] + 2)
      fail($sformatf("kind %0d, phase %0d, delay %0.3f ns: no transfer after the trial", kind, phase, delay));
  endtask

  // The destination clock is held low for part of a period first, which sets its phase against the source's
  task automatic trial(input int kind, input int shift, input int step);
    int cycles;
    int phase;
    realtime delay;
    delay = step * delay_step;
    destination_stretch = (shift + real'($urandom_range(999, 0)) / 1000.0) / phase_bins * destination_period;
    wait (destination_stretch == 0.0);
    @(posedge destination_clk);
    wait_load(phase);
    covered[(kind * phase_bins + phase) * 100_000 + step] = 1'b1;
    case (kind)
      KIND_SOURCE_RESET: begin
        #(delay);
        pulse_source_reset(source_reset_cycles);
      end
      KIND_DESTINATION_RESET: begin
        #(delay);
        pulse_destination_reset(int'($urandom_range(destination_reset_cycles, 1)));
      end
      KIND_SOURCE_STOPPED: begin
        // The source's clock stops after the load, as tck may after Update-DR, and never sees the acknowledge
        source_running = 1'b0;
        #(delay);
        pulse_destination_reset(int'($urandom_range(destination_reset_cycles, 1)));
        repeat (20)
          @(posedge destination_clk);
        source_running = 1'b1;
      end
      default: begin
        // A destination clock that stops with its synchroniser's first stage holding the request from before the
        // source's reset shows it when it restarts, after the source may have loaded again. The payload then
        // changes after the request shows, but a whole destination period before the capture, and the same
        // snapshot may be delivered twice, so only the settling check and whole snapshots are judged here.
        #(delay);
        destination_restarted = 1'b1;
        destination_running = 1'b0;
        pulse_source_reset(source_reset_cycles);
        cycles = int'($urandom_range(10, 0));
        repeat (cycles)
          @(posedge source_clk);
        destination_running = 1'b1;
      end
    endcase
    check_live(kind, phase, delay);
    destination_restarted = 1'b0;
    trials++;
  endtask

  initial begin
    #(50ms);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin
    real value;
    int steps;
    if ($value$plusargs("source_ns=%f", value))
      source_period = value;
    if ($value$plusargs("destination_ns=%f", value))
      destination_period = value;
    void'($value$plusargs("source_reset=%d", source_reset_cycles));
    void'($value$plusargs("destination_reset=%d", destination_reset_cycles));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("phase_bins=%d", phase_bins));
    if ($value$plusargs("delay_step_ns=%f", value))
      delay_step = value;
    if ($value$plusargs("delay_span_ns=%f", value))
      delay_span = value;
    void'($value$plusargs("kinds=%s", kinds));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fast_period = source_period < destination_period ? source_period : destination_period;
    steps = int'($ceil(delay_span / delay_step));
    $display("source %0.3f ns, destination %0.3f ns, resets %0d and up to %0d cycles, kinds %s, %0d phases by %0d delays",
             source_period, destination_period, source_reset_cycles, destination_reset_cycles, kinds, phase_bins,
             steps);

    // Power-up: both sides in reset with their clocks running
    #(0.1);
    source_rst_n_pin = 1'b0;
    destination_rst_n_pin = 1'b0;
    run_clocks();
    repeat (source_reset_cycles + 4)
      @(posedge source_clk);
    repeat (destination_reset_cycles + 4)
      @(posedge destination_clk);
    source_rst_n_pin = 1'b1;
    destination_rst_n_pin = 1'b1;
    check_live(-1, 0, 0.0);

    // Reset time swept against the phase of both clocks
    for (int k = 0; k < kinds.len(); k++) begin
      int kind;
      int errors_earlier;
      kind = int'(kinds[k]) - 48;
      errors_earlier = errors;
      for (int step = 0; step < steps; step++)
        for (int shift = 0; shift < phase_bins; shift++)
          trial(kind, shift, step);
      $display("kind %0d: %0d trials, %0d errors", kind, phase_bins * steps, errors - errors_earlier);
    end

    $display("%0d trials over %0d of %0d pairs of phase and delay; loads %0d and %0d, deliveries %0d and %0d", trials,
             covered.num(), kinds.len() * phase_bins * steps, g_variant[0].loads, g_variant[1].loads,
             g_variant[0].captures, g_variant[1].captures);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  end

endmodule
