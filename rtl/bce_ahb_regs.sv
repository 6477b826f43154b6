// AHB-Lite register file of the engine, in hclk, with its crossing into clk.
// Every access is a 32-bit word; other sizes, writes to read-only registers and table accesses while the clk
// side is down get the two-cycle ERROR response. A write of CONTROL or TABLE_DATA_HI launches a command into
// clk and waits only while the previous command is still crossing; a read of TABLE_DATA_HI waits until the entry
// comes back. STATUS, CLUSTERS_DONE and the final gains follow the status snapshots that clk sends back, and a
// start written while STATUS shows busy is refused here.
module bce_ahb_regs (
  input  logic scan_en = 1'b0,
  input  logic hclk,
  input  logic hresetn,
  input  logic hresetn_async,
  input  logic ahb_hsel,
  input  logic ahb_hwrite,
  input  logic ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic irq,

  input  logic clk,
  input  logic rst_n,
  output logic run_start,
  output logic [19:0] run_count,
  output logic [6:0] run_cycle_index,
  output logic [35:0] run_record_base,
  output logic [35:0] run_intensity_base,
  output logic [35:0] run_call_base,
  output logic [3:0] run_gain_step,
  output logic [71:0] run_gain_init,
  output logic run_abort,
  output logic table_request,
  output logic table_write,
  output logic [6:0] table_index,
  output logic [63:0] table_wdata,
  input  logic table_ack,
  input  logic [63:0] table_rdata,
  input  logic status_busy,
  input  logic status_bist_active,
  input  logic event_done,
  input  logic event_aborted,
  input  logic event_axi_error,
  input  logic event_start_refused,
  input  logic [19:0] clusters_done,
  input  logic gains_final_valid,
  input  logic [71:0] gains_final
);

  import bce_pkg::*;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] WORD_CLUSTER_COUNT = 10'h004;
  localparam logic [9:0] WORD_CYCLE_INDEX = 10'h005;
  localparam logic [9:0] WORD_RECORD_BASE_LO = 10'h006;
  localparam logic [9:0] WORD_RECORD_BASE_HI = 10'h007;
  localparam logic [9:0] WORD_INTENSITY_BASE_LO = 10'h008;
  localparam logic [9:0] WORD_INTENSITY_BASE_HI = 10'h009;
  localparam logic [9:0] WORD_CALL_BASE_LO = 10'h00A;
  localparam logic [9:0] WORD_CALL_BASE_HI = 10'h00B;
  localparam logic [9:0] WORD_GAIN_STEP = 10'h00C;
  localparam logic [9:0] WORD_GAIN_G00 = 10'h00D;
  localparam logic [9:0] WORD_GAIN_G01 = 10'h00E;
  localparam logic [9:0] WORD_GAIN_G10 = 10'h00F;
  localparam logic [9:0] WORD_GAIN_G11 = 10'h010;
  localparam logic [9:0] WORD_CLUSTERS_DONE = 10'h011;
  localparam logic [9:0] WORD_TABLE_INDEX = 10'h012;
  localparam logic [9:0] WORD_TABLE_DATA_LO = 10'h013;
  localparam logic [9:0] WORD_TABLE_DATA_HI = 10'h014;

  localparam logic [17:0] GAIN_ONE = 18'h08000;

  // Address phase
  logic reset_previous;
  logic phase_hold;
  logic phase_valid;
  logic phase_late;
  logic phase_write;
  logic phase_size_ok;
  logic [9:0] phase_word;

  // Registers
  logic busy;
  logic busy_shown;
  logic start_parity;
  logic start_echo;
  logic bist_active;
  logic done;
  logic aborted;
  logic axi_error;
  logic start_refused;
  logic clk_reset_seen;
  logic status_current;
  logic [3:0] irq_enable;
  logic [19:0] cluster_count;
  logic [6:0] cycle_index;
  logic [35:0] record_base;
  logic [35:0] intensity_base;
  logic [35:0] call_base;
  logic [3:0] gain_step;
  logic [17:0] gain_g00;
  logic [17:0] gain_g01;
  logic [17:0] gain_g10;
  logic [17:0] gain_g11;
  logic [19:0] clusters_done_image;
  logic [6:0] table_number;
  logic [31:0] table_low;
  logic table_read_launched;
  logic error_second;

  // Decode
  logic access;
  logic control_hit;
  logic status_hit;
  logic table_high_hit;
  logic read_only_hit;
  logic error_first;
  logic legal;
  logic write_legal;
  logic read_legal;
  logic control_act;
  logic start_act;
  logic control_wait;
  logic table_write_wait;
  logic table_read_wait;
  logic status_wait;
  logic table_read_done;
  logic set_refused;
  logic parameters_open;

  // Crossing
  logic command_start;
  logic command_abort;
  logic command_table_read;
  logic command_table_write;
  logic command_ready;
  logic clock_up;
  logic clock_lost;
  logic report_valid;
  logic report_busy;
  logic report_start_echo;
  logic report_bist_active;
  logic report_done;
  logic report_aborted;
  logic report_axi_error;
  logic report_start_refused;
  logic [19:0] report_clusters_done;
  logic report_gains_valid;
  logic [71:0] report_gains;
  logic report_table_valid;
  logic [63:0] report_table_rdata;
  logic report_take;

  // The address phase has no reset. A transfer sampled in the first cycle after hresetn is released, while the
  // synchronised reset is still low, is held with one wait state (phase_late) instead of being lost. At every
  // other edge of the reset the phase registers load the bus whatever HREADY says, and a phase sampled at the
  // first edge of a reset is never late, so neither a power-up state nor a transfer that meets the falling reset
  // holds HREADYOUT low or is performed after the reset. The hold is the if-branch so that a simulation starting
  // with HREADY unknown (HREADYOUT fed back) loads the idle bus and settles.
  always_ff @(posedge hclk)
    reset_previous <= !hresetn;

  assign phase_hold = !ahb_hready && (hresetn || (phase_valid && phase_late));

  always_ff @(posedge hclk) begin
    if (phase_hold) begin
      phase_valid <= phase_valid;
      phase_late <= 1'b0;
      phase_write <= phase_write;
      phase_size_ok <= phase_size_ok;
      phase_word <= phase_word;
    end else begin
      phase_valid <= ahb_hsel && ahb_htrans[1];
      phase_late <= !hresetn && reset_previous;
      phase_write <= ahb_hwrite;
      phase_size_ok <= ahb_hsize == 3'b010;
      phase_word <= ahb_haddr[11:2];
    end
  end

  assign access = phase_valid && hresetn;
  assign control_hit = phase_word == WORD_CONTROL;
  assign status_hit = phase_word == WORD_STATUS || phase_word == WORD_CLUSTERS_DONE;
  assign table_high_hit = phase_word == WORD_TABLE_DATA_HI;
  assign read_only_hit = phase_word == WORD_ID || phase_word == WORD_CLUSTERS_DONE;

  assign error_first = access && !error_second &&
                       (!phase_size_ok || (phase_write && read_only_hit) || (table_high_hit && !clock_up));
  assign legal = access && !error_second && !error_first;
  assign write_legal = legal && phase_write;
  assign read_legal = legal && !phase_write;

  // Wait states
  // Any CONTROL write waits for the crossing, whatever its data, so that HWDATA never reaches HREADYOUT
  assign control_act = write_legal && control_hit && (ahb_hwdata[0] || ahb_hwdata[1]);
  assign control_wait = write_legal && control_hit && clock_up && (!command_ready || !status_current);
  assign table_write_wait = write_legal && table_high_hit && !command_ready;
  assign table_read_done = table_read_launched && report_take && report_table_valid;
  assign table_read_wait = read_legal && table_high_hit && !table_read_done;
  assign status_wait = read_legal && status_hit && clock_up && !status_current;

  // The late phase's wait needs the reset pin high, so that HREADYOUT is high from the moment hresetn falls, before
  // the first edge has loaded the phase registers over their power-up state
  assign ahb_hreadyout = !((phase_valid && phase_late && !hresetn && hresetn_async) || error_first || control_wait ||
                           table_write_wait || table_read_wait || status_wait);
  assign ahb_hresp = error_first || error_second;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  // Commands
  // A start is decided once its wait states end. While STATUS shows busy it is refused here and never reaches
  // clk, because busy falls only with the snapshot that carries done and the final gains into the GAIN registers,
  // and a start launched before that would run from the gains as they stood.
  assign start_act = control_act && !ahb_hwdata[1];
  assign command_abort = control_act && ahb_hwdata[1] && command_ready && status_current;
  assign command_start = start_act && command_ready && status_current && !busy_shown;
  assign command_table_write = write_legal && table_high_hit && command_ready;
  assign command_table_read = read_legal && table_high_hit && !table_read_launched && command_ready;
  assign set_refused = start_act && (!clock_up || (command_ready && status_current && busy_shown));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      table_read_launched <= 1'b0;
    end else if (command_table_read) begin
      table_read_launched <= 1'b1;
    end else if (!table_read_wait) begin
      table_read_launched <= 1'b0;
    end
  end

  // Status
  // A start that has left for clk shows as busy until a snapshot carries run control's answer to it
  assign busy_shown = busy || start_parity != start_echo;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      start_parity <= 1'b0;
      start_echo <= 1'b0;
    end else if (clock_lost) begin
      start_parity <= 1'b0;
      start_echo <= 1'b0;
    end else begin
      if (command_start) begin
        start_parity <= !start_parity;
      end else if (report_take && !status_current) begin
        start_parity <= report_start_echo;
      end

      if (report_take) begin
        start_echo <= report_start_echo;
      end
    end
  end

  // Snapshots are ignored while the clk side is seen down, so one sent just before a clk reset cannot revive busy
  assign report_take = report_valid && clock_up;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      busy <= 1'b0;
      bist_active <= 1'b0;
      status_current <= 1'b0;
      clusters_done_image <= '0;
    end else if (clock_lost) begin
      busy <= 1'b0;
      bist_active <= 1'b0;
      status_current <= 1'b0;
    end else if (report_take) begin
      busy <= report_busy;
      bist_active <= report_bist_active;
      status_current <= 1'b1;
      clusters_done_image <= report_clusters_done;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      done <= 1'b0;
      aborted <= 1'b0;
      axi_error <= 1'b0;
      start_refused <= 1'b0;
      clk_reset_seen <= 1'b0;
    end else begin
      if (write_legal && phase_word == WORD_STATUS) begin
        done <= done && !ahb_hwdata[1];
        aborted <= aborted && !ahb_hwdata[2];
        axi_error <= axi_error && !ahb_hwdata[3];
        start_refused <= start_refused && !ahb_hwdata[4];
        clk_reset_seen <= clk_reset_seen && !ahb_hwdata[6];
      end

      if (report_take && report_done) begin
        done <= 1'b1;
      end

      if (report_take && report_aborted) begin
        aborted <= 1'b1;
      end

      if (report_take && report_axi_error) begin
        axi_error <= 1'b1;
      end

      if ((report_take && report_start_refused) || set_refused) begin
        start_refused <= 1'b1;
      end

      if (clock_lost) begin
        clk_reset_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_enable & {start_refused, axi_error, aborted, done});
    end
  end

  // Run parameters and gains
  assign parameters_open = write_legal && !busy_shown;

  // Each parameter register loads through its own clock gate, which also opens for the reset
  logic [8:0] parameter_load;
  logic [8:0] parameter_clk;

  assign parameter_load[0] = write_legal && phase_word == WORD_IRQ_ENABLE;
  assign parameter_load[1] = parameters_open && phase_word == WORD_CLUSTER_COUNT;
  assign parameter_load[2] = parameters_open && phase_word == WORD_CYCLE_INDEX;
  assign parameter_load[3] = parameters_open && phase_word == WORD_RECORD_BASE_LO;
  assign parameter_load[4] = parameters_open && phase_word == WORD_RECORD_BASE_HI;
  assign parameter_load[5] = parameters_open && phase_word == WORD_INTENSITY_BASE_LO;
  assign parameter_load[6] = parameters_open && phase_word == WORD_INTENSITY_BASE_HI;
  assign parameter_load[7] = parameters_open && phase_word == WORD_CALL_BASE_LO;
  assign parameter_load[8] = parameters_open && phase_word == WORD_CALL_BASE_HI;

  for (genvar k = 0; k < 9; k++) begin : g_parameter_gate
    bce_clock_gate u_gate (
      .clk(hclk),
      .enable(parameter_load[k] || !hresetn),
      .test_enable(scan_en),
      .gated_clk(parameter_clk[k])
    );
  end

  always_ff @(posedge parameter_clk[0])
    irq_enable <= hresetn ? ahb_hwdata[3:0] : '0;

  always_ff @(posedge parameter_clk[1])
    cluster_count <= hresetn ? ahb_hwdata[19:0] : '0;

  always_ff @(posedge parameter_clk[2])
    cycle_index <= hresetn ? ahb_hwdata[6:0] : '0;

  always_ff @(posedge parameter_clk[3])
    record_base[27:0] <= hresetn ? ahb_hwdata[31:4] : '0;

  always_ff @(posedge parameter_clk[4])
    record_base[35:28] <= hresetn ? ahb_hwdata[7:0] : '0;

  always_ff @(posedge parameter_clk[5])
    intensity_base[27:0] <= hresetn ? ahb_hwdata[31:4] : '0;

  always_ff @(posedge parameter_clk[6])
    intensity_base[35:28] <= hresetn ? ahb_hwdata[7:0] : '0;

  always_ff @(posedge parameter_clk[7])
    call_base[27:0] <= hresetn ? ahb_hwdata[31:4] : '0;

  always_ff @(posedge parameter_clk[8])
    call_base[35:28] <= hresetn ? ahb_hwdata[7:0] : '0;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      gain_step <= '0;
    else if (parameters_open && phase_word == WORD_GAIN_STEP)
      gain_step <= ahb_hwdata[3:0];
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      gain_g00 <= GAIN_ONE;
      gain_g01 <= '0;
      gain_g10 <= '0;
      gain_g11 <= GAIN_ONE;
    end else if (report_take && report_gains_valid) begin
      {gain_g11, gain_g10, gain_g01, gain_g00} <= report_gains;
    end else begin
      if (parameters_open && phase_word == WORD_GAIN_G00) begin
        gain_g00 <= ahb_hwdata[17:0];
      end

      if (parameters_open && phase_word == WORD_GAIN_G01) begin
        gain_g01 <= ahb_hwdata[17:0];
      end

      if (parameters_open && phase_word == WORD_GAIN_G10) begin
        gain_g10 <= ahb_hwdata[17:0];
      end

      if (parameters_open && phase_word == WORD_GAIN_G11) begin
        gain_g11 <= ahb_hwdata[17:0];
      end
    end
  end

  // Table access
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      table_number <= '0;
      table_low <= '0;
    end else begin
      if (write_legal && phase_word == WORD_TABLE_INDEX) begin
        table_number <= ahb_hwdata[6:0];
      end else if (command_table_write || (read_legal && table_high_hit && table_read_done)) begin
        table_number <= table_number + 7'd1;
      end

      if (write_legal && phase_word == WORD_TABLE_DATA_LO) begin
        table_low <= ahb_hwdata;
      end else if (read_legal && table_high_hit && table_read_done) begin
        table_low <= report_table_rdata[31:0];
      end
    end
  end

  // Read data
  always_comb begin
    ahb_hrdata = '0;
    case (phase_word)
      WORD_ID: ahb_hrdata = ENGINE_ID;
      WORD_STATUS: begin
        ahb_hrdata = {25'd0, clk_reset_seen, bist_active, start_refused, axi_error, aborted, done, busy_shown};
      end
      WORD_IRQ_ENABLE: ahb_hrdata = {28'd0, irq_enable};
      WORD_CLUSTER_COUNT: ahb_hrdata = {12'd0, cluster_count};
      WORD_CYCLE_INDEX: ahb_hrdata = {25'd0, cycle_index};
      WORD_RECORD_BASE_LO: ahb_hrdata = {record_base[27:0], 4'd0};
      WORD_RECORD_BASE_HI: ahb_hrdata = {24'd0, record_base[35:28]};
      WORD_INTENSITY_BASE_LO: ahb_hrdata = {intensity_base[27:0], 4'd0};
      WORD_INTENSITY_BASE_HI: ahb_hrdata = {24'd0, intensity_base[35:28]};
      WORD_CALL_BASE_LO: ahb_hrdata = {call_base[27:0], 4'd0};
      WORD_CALL_BASE_HI: ahb_hrdata = {24'd0, call_base[35:28]};
      WORD_GAIN_STEP: ahb_hrdata = {28'd0, gain_step};
      WORD_GAIN_G00: ahb_hrdata = {{14{gain_g00[17]}}, gain_g00};
      WORD_GAIN_G01: ahb_hrdata = {{14{gain_g01[17]}}, gain_g01};
      WORD_GAIN_G10: ahb_hrdata = {{14{gain_g10[17]}}, gain_g10};
      WORD_GAIN_G11: ahb_hrdata = {{14{gain_g11[17]}}, gain_g11};
      WORD_CLUSTERS_DONE: ahb_hrdata = {12'd0, clusters_done_image};
      WORD_TABLE_INDEX: ahb_hrdata = {25'd0, table_number};
      WORD_TABLE_DATA_LO: ahb_hrdata = table_low;
      WORD_TABLE_DATA_HI: ahb_hrdata = report_table_rdata[63:32];
      default: ahb_hrdata = '0;
    endcase
  end

  bce_reg_crossing u_crossing (
    .scan_en(scan_en),
    .hclk(hclk),
    .hresetn(hresetn),
    .command_start(command_start),
    .command_abort(command_abort),
    .command_table_read(command_table_read),
    .command_table_write(command_table_write),
    .command_count(cluster_count),
    .command_cycle_index(cycle_index),
    .command_record_base(record_base),
    .command_intensity_base(intensity_base),
    .command_call_base(call_base),
    .command_gain_step(gain_step),
    .command_gain_init({gain_g11, gain_g10, gain_g01, gain_g00}),
    .command_table_index(table_number),
    .command_table_wdata({ahb_hwdata, table_low}),
    .command_ready(command_ready),
    .clock_up(clock_up),
    .clock_lost(clock_lost),
    .report_valid(report_valid),
    .report_busy(report_busy),
    .report_start_echo(report_start_echo),
    .report_bist_active(report_bist_active),
    .report_done(report_done),
    .report_aborted(report_aborted),
    .report_axi_error(report_axi_error),
    .report_start_refused(report_start_refused),
    .report_clusters_done(report_clusters_done),
    .report_gains_valid(report_gains_valid),
    .report_gains(report_gains),
    .report_table_valid(report_table_valid),
    .report_table_rdata(report_table_rdata),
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

endmodule
