// Run control: owns the engine (idle, run or BIST) and sequences a run.
// A run reads its cycle word, passes it to the lanes, starts the lanes, then the gain filter and the AXI
// units, and ends when every record and call burst has its B response and the filter has folded the final
// batch. An abort or an AXI error stops new bursts; once every issued burst has completed, the lanes and the
// filter are told to drop their work. A run start and a BIST request in the same cycle: the run wins.
module bce_run_control (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic run_start,
  input  logic [19:0] run_count,
  input  logic [71:0] run_gain_init,
  input  logic run_abort,

  input  logic bist_request,
  output logic bist_grant,
  output logic bist_refused,
  input  logic bist_finished,

  output logic table_run_read,
  input  logic table_run_valid,
  input  logic [63:0] table_run_word,

  output logic lane_cycle_valid,
  output logic [63:0] lane_cycle_data,
  output logic lane_start,
  output logic [71:0] lane_count,
  output logic lane_abort,

  output logic filter_start,
  output logic [19:0] filter_count,
  output logic filter_abort,
  input  logic filter_final_valid,
  input  logic [71:0] filter_final_gains,

  output logic run_load,
  output logic run_go,
  output logic run_stop,
  output logic run_clear,
  input  logic read_idle,
  input  logic write_idle,
  input  logic write_finished,
  input  logic read_error,
  input  logic write_error,

  output logic status_busy,
  output logic status_bist_active,
  output logic event_done,
  output logic event_aborted,
  output logic event_axi_error,
  output logic event_start_refused,
  output logic gains_final_valid,
  output logic [71:0] gains_final
);

  typedef enum logic [3:0] {
    IDLE,
    TABLE,
    CYCLE,
    START,
    GO,
    RUN,
    STOP,
    FLUSH,
    EMPTY,
    BIST
  } state_t;

  state_t state;
  logic abort_seen;
  logic error_seen;
  logic final_seen;
  logic [71:0] final_gains;
  logic bist_allowed;

  assign bist_allowed = read_idle && write_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      abort_seen <= 1'b0;
      error_seen <= 1'b0;
      final_seen <= 1'b0;
      table_run_read <= 1'b0;
      lane_cycle_valid <= 1'b0;
      lane_start <= 1'b0;
      lane_abort <= 1'b0;
      filter_start <= 1'b0;
      filter_abort <= 1'b0;
      run_load <= 1'b0;
      run_go <= 1'b0;
      run_clear <= 1'b0;
      bist_grant <= 1'b0;
      bist_refused <= 1'b0;
      event_done <= 1'b0;
      event_aborted <= 1'b0;
      event_axi_error <= 1'b0;
      event_start_refused <= 1'b0;
      gains_final_valid <= 1'b0;
    end else begin
      table_run_read <= 1'b0;
      lane_cycle_valid <= 1'b0;
      lane_start <= 1'b0;
      lane_abort <= 1'b0;
      filter_start <= 1'b0;
      filter_abort <= 1'b0;
      run_load <= 1'b0;
      run_go <= 1'b0;
      run_clear <= 1'b0;
      bist_grant <= 1'b0;
      bist_refused <= 1'b0;
      event_done <= 1'b0;
      event_aborted <= 1'b0;
      event_axi_error <= 1'b0;
      event_start_refused <= 1'b0;
      gains_final_valid <= 1'b0;

      // Refused requests
      if (run_start && (state != IDLE))
        event_start_refused <= 1'b1;
      if (bist_request && ((state != IDLE) || run_start || !bist_allowed))
        bist_refused <= 1'b1;

      // Stop conditions, remembered from the start of the run
      if (state != IDLE && state != BIST) begin
        if (run_abort)
          abort_seen <= 1'b1;
        if (read_error || write_error) begin
          abort_seen <= 1'b1;
          error_seen <= 1'b1;
        end
        if (filter_final_valid)
          final_seen <= 1'b1;
      end

      unique case (state)
        IDLE: begin
          abort_seen <= 1'b0;
          error_seen <= 1'b0;
          final_seen <= 1'b0;
          // The units copy the run parameters with every start taken, and run_go follows exactly five cycles
          // later, which leaves time for the constants they derive from those copies. A run of zero clusters
          // also loads them, so that CLUSTERS_DONE restarts from 0, and raises done a cycle later, when that 0
          // goes into the same status snapshot.
          if (run_start) begin
            run_load <= 1'b1;
            if (run_count == 20'd0) begin
              state <= EMPTY;
            end else begin
              table_run_read <= 1'b1;
              state <= TABLE;
            end
          end else if (bist_request && bist_allowed) begin
            bist_grant <= 1'b1;
            state <= BIST;
          end
        end
        TABLE: begin
          if (table_run_valid) begin
            lane_cycle_valid <= 1'b1;
            state <= CYCLE;
          end
        end
        CYCLE: begin
          lane_start <= 1'b1;
          state <= START;
        end
        START: begin
          filter_start <= 1'b1;
          run_go <= 1'b1;
          state <= GO;
        end
        GO: begin
          state <= RUN;
        end
        RUN: begin
          if (abort_seen)
            state <= STOP;
          else if (write_finished && final_seen) begin
            event_done <= 1'b1;
            gains_final_valid <= 1'b1;
            run_clear <= 1'b1;
            state <= IDLE;
          end
        end
        STOP: begin
          if (read_idle && write_idle)
            state <= FLUSH;
        end
        FLUSH: begin
          lane_abort <= 1'b1;
          filter_abort <= 1'b1;
          run_clear <= 1'b1;
          event_aborted <= 1'b1;
          event_axi_error <= error_seen;
          state <= IDLE;
        end
        EMPTY: begin
          event_done <= 1'b1;
          gains_final_valid <= 1'b1;
          state <= IDLE;
        end
        BIST: begin
          if (bist_finished)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Wide registers, loaded through clock gates
  logic final_from_init;
  logic final_load;
  logic cycle_load;
  logic final_clk;
  logic cycle_clk;
  logic count_clk;

  assign final_from_init = state == IDLE && run_start && run_count == 20'd0;
  assign final_load = rst_n && (final_from_init || (state != IDLE && state != BIST && filter_final_valid));
  assign cycle_load = rst_n && state == TABLE && table_run_valid;

  bce_clock_gate u_final_gate (
    .clk(clk),
    .enable(final_load),
    .test_enable(scan_en),
    .gated_clk(final_clk)
  );

  bce_clock_gate u_cycle_gate (
    .clk(clk),
    .enable(cycle_load),
    .test_enable(scan_en),
    .gated_clk(cycle_clk)
  );

  bce_clock_gate u_count_gate (
    .clk(clk),
    .enable(state == CYCLE),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge final_clk)
    final_gains <= final_from_init ? run_gain_init : filter_final_gains;

  always_ff @(posedge cycle_clk)
    lane_cycle_data <= table_run_word;

  // Lane l gets clusters l, l + 4, ...: ceil((N - l) / 4) of them
  always_ff @(posedge count_clk)
    for (int l = 0; l < 4; l++)
      lane_count[18*l +: 18] <= (run_count > 20'(l)) ? 18'((21'(run_count) - 21'(l) + 21'd3) >> 2) : 18'd0;

  // The gain filter's own copy of the count, which the placer keeps beside the filter
  always_ff @(posedge count_clk)
    filter_count <= run_count;

  assign gains_final = final_gains;
  assign run_stop = abort_seen;
  assign status_busy = (state != IDLE) && (state != BIST);
  assign status_bist_active = state == BIST;

endmodule
