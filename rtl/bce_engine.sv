// Rosendale-BCE base-call engine, top level.
// Four lane partitions do the per-cluster work; the top fetches records and intensities over AXI into its
// staging SRAMs, deals them to the lanes in lockstep, collects updated records and calls back in cluster
// order and writes them out. Every functional lane port is registered on the top side; the lanes' scan ports
// and the reset are not.
module bce_engine (
  input  logic clk,
  input  logic rst_n,

  output logic [3:0] m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0] m_axi_wstrb,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  input  logic [3:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  output logic [3:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [3:0] m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  input  logic hclk,
  input  logic hresetn,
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

  input  logic tck,
  input  logic trst_n,
  input  logic jtag_tms,
  input  logic jtag_tdi,
  output logic jtag_tdo,

  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,
  input  logic scan_en,
  input  logic scan_mode
);

  localparam int LANES = bce_pkg::LANES;

  // Resets
  logic clk_rst_n;
  logic hclk_rst_n;

  bce_reset_sync u_reset_clk (
    .clk(clk),
    .async_rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n(clk_rst_n)
  );

  bce_reset_sync u_reset_hclk (
    .clk(hclk),
    .async_rst_n(hresetn),
    .scan_mode(scan_mode),
    .rst_n(hclk_rst_n)
  );

  // The scan script reconnects the chain tails into these gates.
  assign scan_out = scan_in & {32{scan_mode}};

  // Registers and crossings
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

  bce_ahb_regs u_ahb_regs (
    .scan_en(scan_en),
    .hclk(hclk),
    .hresetn(hclk_rst_n),
    .hresetn_async(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .clk(clk),
    .rst_n(clk_rst_n),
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

  // Test access port and memory BIST
  logic tap_bist_start;
  logic [183:0] tap_bist_result;
  logic bist_request;
  logic bist_grant;
  logic bist_refused;
  logic bist_finished;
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

  bce_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .bist_start(tap_bist_start),
    .bist_result(tap_bist_result)
  );

  bce_mbist_top u_mbist_top (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .tck(tck),
    .trst_n(trst_n),
    .tap_bist_start(tap_bist_start),
    .tap_bist_result(tap_bist_result),
    .bist_request(bist_request),
    .bist_grant(bist_grant),
    .bist_refused(bist_refused),
    .bist_finished(bist_finished),
    .bist_active(),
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

  // Run control
  logic table_run_read;
  logic table_run_valid;
  logic [63:0] table_run_word;
  logic lane_cycle_valid;
  logic [63:0] lane_cycle_data;
  logic lane_start;
  logic [71:0] lane_count;
  logic lane_abort;
  logic filter_start;
  logic [19:0] filter_count;
  logic filter_abort;
  logic filter_final_valid;
  logic [71:0] filter_final_gains;
  logic run_load;
  logic run_go;
  logic run_stop;
  logic run_clear;
  logic read_idle;
  logic write_idle;
  logic write_finished;
  logic read_error;
  logic write_error;

  bce_run_control u_run_control (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .run_start(run_start),
    .run_count(run_count),
    .run_gain_init(run_gain_init),
    .run_abort(run_abort),
    .bist_request(bist_request),
    .bist_grant(bist_grant),
    .bist_refused(bist_refused),
    .bist_finished(bist_finished),
    .table_run_read(table_run_read),
    .table_run_valid(table_run_valid),
    .table_run_word(table_run_word),
    .lane_cycle_valid(lane_cycle_valid),
    .lane_cycle_data(lane_cycle_data),
    .lane_start(lane_start),
    .lane_count(lane_count),
    .lane_abort(lane_abort),
    .filter_start(filter_start),
    .filter_count(filter_count),
    .filter_abort(filter_abort),
    .filter_final_valid(filter_final_valid),
    .filter_final_gains(filter_final_gains),
    .run_load(run_load),
    .run_go(run_go),
    .run_stop(run_stop),
    .run_clear(run_clear),
    .read_idle(read_idle),
    .write_idle(write_idle),
    .write_finished(write_finished),
    .read_error(read_error),
    .write_error(write_error),
    .status_busy(status_busy),
    .status_bist_active(status_bist_active),
    .event_done(event_done),
    .event_aborted(event_aborted),
    .event_axi_error(event_axi_error),
    .event_start_refused(event_start_refused),
    .gains_final_valid(gains_final_valid),
    .gains_final(gains_final)
  );

  // Cycle table
  bce_cycle_table u_cycle_table (
    .clk(clk),
    .rst_n(clk_rst_n),
    .table_request(table_request),
    .table_write(table_write),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_ack(table_ack),
    .table_rdata(table_rdata),
    .run_read(table_run_read),
    .run_index(run_cycle_index),
    .run_valid(table_run_valid),
    .run_word(table_run_word),
    .bist_select(table_bist_select),
    .bist_ce(table_bist_ce),
    .bist_we(table_bist_we),
    .bist_addr(table_bist_addr),
    .bist_wdata(table_bist_wdata),
    .bist_compare(table_bist_compare),
    .bist_expect(table_bist_expect),
    .bist_mismatch(table_bist_mismatch)
  );

  // AXI master
  logic fill_valid;
  logic [1:0] fill_sram;
  logic [7:0] fill_addr;
  logic [127:0] fill_data;
  logic fill_grant;
  logic [19:0] records_landed;
  logic [18:0] intensities_landed;
  logic [19:0] records_freed;
  logic [18:0] intensities_freed;
  logic record_valid;
  logic [19:0] record_index;
  logic [127:0] record_data;
  logic record_ready;
  logic [16:0] call_beats_written;
  logic [16:0] call_beats_read;
  logic call_read_valid;
  logic [6:0] call_read_addr;
  logic call_read_grant;
  logic [127:0] third_data;

  bce_axi_read u_axi_read (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .run_load(run_load),
    .run_go(run_go),
    .run_stop(run_stop),
    .run_clear(run_clear),
    .run_count(run_count),
    .run_record_base(run_record_base),
    .run_intensity_base(run_intensity_base),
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
    .fill_valid(fill_valid),
    .fill_sram(fill_sram),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_grant(fill_grant),
    .records_landed(records_landed),
    .intensities_landed(intensities_landed),
    .records_freed(records_freed),
    .intensities_freed(intensities_freed),
    .idle(read_idle),
    .error(read_error)
  );

  bce_axi_write u_axi_write (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .run_load(run_load),
    .run_go(run_go),
    .run_stop(run_stop),
    .run_clear(run_clear),
    .run_count(run_count),
    .run_record_base(run_record_base),
    .run_call_base(run_call_base),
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
    .record_valid(record_valid),
    .record_index(record_index),
    .record_data(record_data),
    .record_ready(record_ready),
    .call_beats_written(call_beats_written),
    .call_beats_read(call_beats_read),
    .call_read_valid(call_read_valid),
    .call_read_addr(call_read_addr),
    .call_read_grant(call_read_grant),
    .call_read_data(third_data),
    .clusters_done(clusters_done),
    .finished(write_finished),
    .idle(write_idle),
    .error(write_error)
  );

  // Staging SRAMs
  logic record_read;
  logic [7:0] record_read_addr;
  logic record_read_grant;
  logic [127:0] record_even_data;
  logic [127:0] record_odd_data;
  logic intensity_read;
  logic [6:0] intensity_read_addr;
  logic intensity_read_grant;
  logic call_write_valid;
  logic [6:0] call_write_addr;
  logic [127:0] call_write_data;
  logic call_write_grant;

  bce_staging u_staging (
    .clk(clk),
    .fill_valid(fill_valid),
    .fill_sram(fill_sram),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_grant(fill_grant),
    .record_read(record_read),
    .record_read_addr(record_read_addr),
    .record_read_grant(record_read_grant),
    .record_even_data(record_even_data),
    .record_odd_data(record_odd_data),
    .intensity_read(intensity_read),
    .intensity_read_addr(intensity_read_addr),
    .intensity_read_grant(intensity_read_grant),
    .call_write_valid(call_write_valid),
    .call_write_addr(call_write_addr),
    .call_write_data(call_write_data),
    .call_write_grant(call_write_grant),
    .call_read_valid(call_read_valid),
    .call_read_addr(call_read_addr),
    .call_read_grant(call_read_grant),
    .third_data(third_data),
    .bist_select(staging_bist_select),
    .bist_ce(staging_bist_ce),
    .bist_we(staging_bist_we),
    .bist_addr(staging_bist_addr),
    .bist_wdata(staging_bist_wdata),
    .bist_compare(staging_bist_compare),
    .bist_expect(staging_bist_expect),
    .bist_mismatch(staging_bist_mismatch)
  );

  // Dealer and collector
  logic [3:0] fetch_valid;
  logic [3:0] fetch_ready;
  logic [7:0] fetch_kind;
  logic [255:0] fetch_data;
  logic [3:0] drain_valid;
  logic [3:0] drain_ready;
  logic [7:0] drain_kind;
  logic [255:0] drain_data;
  logic [17:0] deal_limit;
  logic [17:0] deal_limit_raised;
  logic deal_limit_step;
  logic deal_limit_zero;
  logic [3:0] innovation_valid;
  logic [4*72-1:0] innovation_data;
  logic work_done;

  bce_dealer u_dealer (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .run_load(run_load),
    .run_go(run_go),
    .run_stop(run_stop),
    .run_clear(run_clear),
    .run_count(run_count),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_kind(fetch_kind),
    .fetch_data(fetch_data),
    .records_landed(records_landed),
    .intensities_landed(intensities_landed),
    .records_freed(records_freed),
    .intensities_freed(intensities_freed),
    .records_collected(record_index),
    .record_collects(record_valid && record_ready),
    .deal_limit(deal_limit),
    .deal_limit_raised(deal_limit_raised),
    .deal_limit_step(deal_limit_step),
    .deal_limit_zero(deal_limit_zero),
    .innovation_valid(innovation_valid),
    .work_done(work_done),
    .record_read(record_read),
    .record_read_addr(record_read_addr),
    .record_even_data(record_even_data),
    .record_odd_data(record_odd_data),
    .record_read_grant(record_read_grant),
    .intensity_read(intensity_read),
    .intensity_read_addr(intensity_read_addr),
    .intensity_data(third_data),
    .intensity_read_grant(intensity_read_grant)
  );

  bce_collector u_collector (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .run_load(run_load),
    .run_go(run_go),
    .run_stop(run_stop),
    .run_clear(run_clear),
    .run_count(run_count),
    .work_done(work_done),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_kind(drain_kind),
    .drain_data(drain_data),
    .record_valid(record_valid),
    .record_index(record_index),
    .record_data(record_data),
    .record_ready(record_ready),
    .call_write_valid(call_write_valid),
    .call_write_addr(call_write_addr),
    .call_write_data(call_write_data),
    .call_write_grant(call_write_grant),
    .call_beats_written(call_beats_written),
    .call_beats_read(call_beats_read)
  );

  // Gain filter
  logic gain_valid;
  logic [71:0] gain_data;
  logic [17:0] gain_slot;
  logic [3:0] gain_taken;
  logic filter_idle;

  bce_gain_filter u_gain_filter (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .run_start(filter_start),
    .gain_init(run_gain_init),
    .gain_step(run_gain_step),
    .cluster_count(filter_count),
    .run_abort(filter_abort),
    .innovation_valid(innovation_valid),
    .innovation_data(innovation_data),
    .gain_valid(gain_valid),
    .gain_data(gain_data),
    .gain_slot(gain_slot),
    .gain_ready(gain_taken),
    .deal_limit(deal_limit),
    .deal_limit_raised(deal_limit_raised),
    .deal_limit_step(deal_limit_step),
    .deal_limit_zero(deal_limit_zero),
    .final_valid(filter_final_valid),
    .final_gains(filter_final_gains),
    .idle(filter_idle)
  );

  // Lane port registers on the top side
  logic [3:0] lane_gain_valid;
  logic [3:0] lane_gain_ready;
  logic [3:0] gain_offered;
  logic [3:0] gain_ready_seen;
  logic [3:0] gain_forwarded;
  logic [3:0] gain_load;
  logic gain_clk;
  logic [71:0] lane_gain_data;
  logic [17:0] lane_gain_slot;
  logic [3:0] lane_innovation_valid;
  logic [71:0] lane_innovation_data [LANES];
  logic [3:0] cycle_valid;
  logic [63:0] cycle_data;
  logic [3:0] control_start;
  logic [17:0] control_count [LANES];
  logic [3:0] control_abort;
  logic [3:0] lane_busy;
  logic [3:0] control_busy;
  logic [3:0] bist_start;
  logic [3:0] lane_bist_done_port;
  logic [3:0] lane_bist_fail_port [LANES];
  logic [31:0] lane_bist_fail_addr_port [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_port
    // Gain set: offered until the lane is seen to take it; re-armed when the filter drops gain_valid.
    // An abort withdraws a set still on offer, so the lane cannot take it into the next run.
    assign gain_taken[l] = gain_offered[l] && gain_ready_seen[l];
    assign gain_load[l] = gain_valid && !gain_forwarded[l] && !lane_gain_valid[l];

    always_ff @(posedge clk) begin
      if (!clk_rst_n || lane_abort) begin
        lane_gain_valid[l] <= 1'b0;
        gain_offered[l] <= 1'b0;
        gain_ready_seen[l] <= 1'b0;
        gain_forwarded[l] <= 1'b0;
      end else begin
        gain_offered[l] <= lane_gain_valid[l];
        gain_ready_seen[l] <= lane_gain_ready[l];
        if (gain_load[l]) begin
          lane_gain_valid[l] <= 1'b1;
          gain_forwarded[l] <= 1'b1;
        end else if (gain_taken[l]) begin
          lane_gain_valid[l] <= 1'b0;
        end
        if (!gain_valid)
          gain_forwarded[l] <= 1'b0;
      end
    end

    // Innovations, run control, BIST
    always_ff @(posedge clk) begin
      if (!clk_rst_n) begin
        innovation_valid[l] <= 1'b0;
        cycle_valid[l] <= 1'b0;
        control_start[l] <= 1'b0;
        control_abort[l] <= 1'b0;
        control_busy[l] <= 1'b0;
        bist_start[l] <= 1'b0;
        lane_bist_done[l] <= 1'b0;
      end else begin
        innovation_valid[l] <= lane_innovation_valid[l];
        cycle_valid[l] <= lane_cycle_valid;
        control_start[l] <= lane_start;
        control_abort[l] <= lane_abort;
        control_busy[l] <= lane_busy[l];
        bist_start[l] <= lane_bist_start;
        lane_bist_done[l] <= lane_bist_done_port[l];
      end
    end

    always_ff @(posedge clk) begin
      innovation_data[72*l +: 72] <= lane_innovation_data[l];
      control_count[l] <= lane_count[18*l +: 18];
      lane_bist_fail[4*l +: 4] <= lane_bist_fail_port[l];
      lane_bist_fail_addr[32*l +: 32] <= lane_bist_fail_addr_port[l];
    end
  end

  // Broadcast port registers
  // One register feeds all four lanes with the gain set and one with the cycle word. The gain register loads
  // whenever a lane is handed a set, and the filter changes its set only after every lane has taken it, so no
  // lane sees the data of a set on offer change.
  bce_clock_gate u_gain_gate (
    .clk(clk),
    .enable(|gain_load),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    lane_gain_data <= gain_data;
    lane_gain_slot <= gain_slot;
  end

  always_ff @(posedge clk)
    cycle_data <= lane_cycle_data;

  // Lanes: lane scan_out is left open here and joined to the top segments by the scan script.
  bce_lane u_lane0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .fetch_valid(fetch_valid[0]),
    .fetch_ready(fetch_ready[0]),
    .fetch_kind(fetch_kind[1:0]),
    .fetch_data(fetch_data[63:0]),
    .drain_valid(drain_valid[0]),
    .drain_ready(drain_ready[0]),
    .drain_kind(drain_kind[1:0]),
    .drain_data(drain_data[63:0]),
    .gain_valid(lane_gain_valid[0]),
    .gain_ready(lane_gain_ready[0]),
    .gain_data(lane_gain_data),
    .gain_slot(lane_gain_slot),
    .innovation_valid(lane_innovation_valid[0]),
    .innovation_data(lane_innovation_data[0]),
    .cycle_valid(cycle_valid[0]),
    .cycle_data(cycle_data),
    .control_start(control_start[0]),
    .control_count(control_count[0]),
    .control_abort(control_abort[0]),
    .control_busy(lane_busy[0]),
    .bist_start(bist_start[0]),
    .bist_done(lane_bist_done_port[0]),
    .bist_fail(lane_bist_fail_port[0]),
    .bist_fail_addr(lane_bist_fail_addr_port[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:0]),
    .scan_out()
  );

  bce_lane u_lane1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .fetch_valid(fetch_valid[1]),
    .fetch_ready(fetch_ready[1]),
    .fetch_kind(fetch_kind[3:2]),
    .fetch_data(fetch_data[127:64]),
    .drain_valid(drain_valid[1]),
    .drain_ready(drain_ready[1]),
    .drain_kind(drain_kind[3:2]),
    .drain_data(drain_data[127:64]),
    .gain_valid(lane_gain_valid[1]),
    .gain_ready(lane_gain_ready[1]),
    .gain_data(lane_gain_data),
    .gain_slot(lane_gain_slot),
    .innovation_valid(lane_innovation_valid[1]),
    .innovation_data(lane_innovation_data[1]),
    .cycle_valid(cycle_valid[1]),
    .cycle_data(cycle_data),
    .control_start(control_start[1]),
    .control_count(control_count[1]),
    .control_abort(control_abort[1]),
    .control_busy(lane_busy[1]),
    .bist_start(bist_start[1]),
    .bist_done(lane_bist_done_port[1]),
    .bist_fail(lane_bist_fail_port[1]),
    .bist_fail_addr(lane_bist_fail_addr_port[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:8]),
    .scan_out()
  );

  bce_lane u_lane2 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .fetch_valid(fetch_valid[2]),
    .fetch_ready(fetch_ready[2]),
    .fetch_kind(fetch_kind[5:4]),
    .fetch_data(fetch_data[191:128]),
    .drain_valid(drain_valid[2]),
    .drain_ready(drain_ready[2]),
    .drain_kind(drain_kind[5:4]),
    .drain_data(drain_data[191:128]),
    .gain_valid(lane_gain_valid[2]),
    .gain_ready(lane_gain_ready[2]),
    .gain_data(lane_gain_data),
    .gain_slot(lane_gain_slot),
    .innovation_valid(lane_innovation_valid[2]),
    .innovation_data(lane_innovation_data[2]),
    .cycle_valid(cycle_valid[2]),
    .cycle_data(cycle_data),
    .control_start(control_start[2]),
    .control_count(control_count[2]),
    .control_abort(control_abort[2]),
    .control_busy(lane_busy[2]),
    .bist_start(bist_start[2]),
    .bist_done(lane_bist_done_port[2]),
    .bist_fail(lane_bist_fail_port[2]),
    .bist_fail_addr(lane_bist_fail_addr_port[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:16]),
    .scan_out()
  );

  bce_lane u_lane3 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .fetch_valid(fetch_valid[3]),
    .fetch_ready(fetch_ready[3]),
    .fetch_kind(fetch_kind[7:6]),
    .fetch_data(fetch_data[255:192]),
    .drain_valid(drain_valid[3]),
    .drain_ready(drain_ready[3]),
    .drain_kind(drain_kind[7:6]),
    .drain_data(drain_data[255:192]),
    .gain_valid(lane_gain_valid[3]),
    .gain_ready(lane_gain_ready[3]),
    .gain_data(lane_gain_data),
    .gain_slot(lane_gain_slot),
    .innovation_valid(lane_innovation_valid[3]),
    .innovation_data(lane_innovation_data[3]),
    .cycle_valid(cycle_valid[3]),
    .cycle_data(cycle_data),
    .control_start(control_start[3]),
    .control_count(control_count[3]),
    .control_abort(control_abort[3]),
    .control_busy(lane_busy[3]),
    .bist_start(bist_start[3]),
    .bist_done(lane_bist_done_port[3]),
    .bist_fail(lane_bist_fail_port[3]),
    .bist_fail_addr(lane_bist_fail_addr_port[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[31:24]),
    .scan_out()
  );

  // Every lane has drained its last record, and the filter has folded its last batch, when a run ends.
  idle_at_done: assert property (@(posedge clk) disable iff (!clk_rst_n)
    !event_done || ((control_busy == 4'b0000) && filter_idle));

endmodule
