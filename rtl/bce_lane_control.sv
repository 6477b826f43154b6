// Run control of the lane: slot counters, admission into the datapath, write-back, drain order and gains.
// Four counters walk the run's slots in order: records written into the banks, clusters admitted, clusters written
// back and records drained. A batch's work starts once its records are all in; its records are drained once its
// last cluster is written back; and a record goes into the bank only after the record of two batches before in the
// same place has been read out. A cluster is admitted when its intensities are at the head of their queue and the
// call queue has room for it and every cluster in flight, at most once every lane interval.
module bce_lane_control #(
  parameter int INTERVAL = 8,
  parameter int CALL_DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [17:0] count,
  input  logic abort,
  input  logic abort_now,
  output logic busy,
  output logic fetch_open,
  output logic clear,
  input  logic gain_valid,
  output logic gain_ready,
  input  logic [71:0] gain_data,
  input  logic [17:0] gain_slot,
  input  logic intensity_available,
  output logic intensity_pop,
  input  logic record_available,
  output logic record_pop,
  output logic admit_request,
  output logic [9:0] admit_slot,
  input  logic admit_grant,
  output logic drain_request,
  output logic [9:0] drain_slot,
  input  logic drain_grant,
  input  logic drain_read_free,
  input  logic drain_idle,
  output logic prefetch_request,
  output logic [9:0] prefetch_slot,
  input  logic prefetch_grant,
  input  logic call_pop,
  output logic datapath_valid,
  output logic [71:0] datapath_gain,
  output logic [15:0] datapath_tag,
  input  logic result_valid,
  input  logic [15:0] result_tag,
  output logic result_accept,
  output logic [9:0] result_slot
);

  localparam int TIMER_WIDTH = $clog2(INTERVAL);
  localparam int RESERVE_WIDTH = $clog2(CALL_DEPTH + 1);

  logic running;
  logic opened;
  logic [5:0] epoch;
  logic [17:0] records_written;
  logic [17:0] clusters_admitted;
  logic [17:0] clusters_done;
  logic [17:0] records_drained;
  logic [17:0] admitted_slot;
  logic [TIMER_WIDTH-1:0] admit_timer;
  logic [2:0] admit_pipeline;
  logic [RESERVE_WIDTH-1:0] calls_reserved;

  logic [71:0] active_gain;
  logic [71:0] pending_gain;
  logic [17:0] pending_slot;
  logic pending_valid;
  logic pending_valid_next;
  logic gain_take;
  logic gain_keep;
  logic gain_switch;

  logic batch_records_in;
  logic drain_batch_done;
  logic [17:0] prefetch_lead;
  logic finished;

  // Run state
  assign finished = running && records_drained == count && calls_reserved == '0 && drain_idle;
  assign clear = abort || start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      opened <= 1'b0;
      epoch <= '0;
    end else if (abort) begin
      running <= 1'b0;
      opened <= 1'b0;
    end else if (start) begin
      running <= count != '0;
      opened <= 1'b1;
      epoch <= epoch + 6'd1;
    end else if (finished) begin
      running <= 1'b0;
    end
  end

  assign busy = running;
  assign fetch_open = running && !finished && !abort_now;

  // Slot counters
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      records_written <= '0;
      clusters_admitted <= '0;
      clusters_done <= '0;
      records_drained <= '0;
    end else begin
      if (prefetch_grant) begin
        records_written <= records_written + 18'd1;
      end
      if (admit_grant) begin
        clusters_admitted <= clusters_admitted + 18'd1;
      end
      if (result_accept) begin
        clusters_done <= clusters_done + 18'd1;
      end
      if (drain_grant) begin
        records_drained <= records_drained + 18'd1;
      end
    end
  end

  // Prefetch write
  // The record two batches back in the same place must have been read for draining first.
  assign prefetch_lead = records_written - records_drained;
  assign prefetch_request = running && records_written != count && record_available && !record_pop &&
                            prefetch_lead[17:10] == '0;
  assign prefetch_slot = records_written[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      record_pop <= 1'b0;
    end else begin
      record_pop <= prefetch_grant;
    end
  end

  // Admission
  assign batch_records_in = records_written == count || records_written[17:9] > clusters_admitted[17:9];
  assign admit_request = running && clusters_admitted != count && batch_records_in && intensity_available &&
                         admit_timer == '0 && calls_reserved != RESERVE_WIDTH'(CALL_DEPTH);
  assign admit_slot = clusters_admitted[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      admit_timer <= '0;
      admit_pipeline <= '0;
    end else begin
      if (admit_grant) begin
        admit_timer <= TIMER_WIDTH'(INTERVAL - 1);
      end else if (admit_timer != '0) begin
        admit_timer <= admit_timer - 1'b1;
      end
      admit_pipeline <= {admit_pipeline[1:0], admit_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (admit_grant) begin
      admitted_slot <= clusters_admitted;
    end
  end

  // Calls reserved from admission until the call leaves
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      calls_reserved <= '0;
    end else begin
      calls_reserved <= calls_reserved + RESERVE_WIDTH'(admit_grant) - RESERVE_WIDTH'(call_pop);
    end
  end

  // Datapath entry, three cycles after the read grant, when the record leaves its SRAM
  assign datapath_valid = admit_pipeline[2];
  assign intensity_pop = admit_pipeline[2];
  assign datapath_tag = {epoch, admitted_slot[9:0]};
  assign gain_switch = datapath_valid && pending_valid && pending_slot == admitted_slot;
  assign datapath_gain = gain_switch ? pending_gain : active_gain;

  // Results of the current run only
  assign result_accept = result_valid && running && result_tag[15:10] == epoch;
  assign result_slot = result_tag[9:0];

  // Drain read once the slot's batch is written back
  assign drain_batch_done = clusters_done == count || clusters_done[17:9] > records_drained[17:9];
  assign drain_request = running && records_drained != count && drain_batch_done && drain_read_free;
  assign drain_slot = records_drained[9:0];

  // Gains
  // A set is kept only while a run is open and when its slot is in the run; any other set is taken and dropped.
  assign gain_take = gain_valid && gain_ready;
  assign gain_keep = (running || start) && pending_slot < count;
  assign pending_valid_next = gain_take || (pending_valid && gain_keep && !gain_switch);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      pending_valid <= 1'b0;
      gain_ready <= 1'b0;
    end else begin
      pending_valid <= pending_valid_next;
      gain_ready <= opened && !abort_now && !pending_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_take) begin
      pending_gain <= gain_data;
      pending_slot <= gain_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_gain <= '0;
    end else if (gain_switch) begin
      active_gain <= pending_gain;
    end
  end

  // Ordering rules
  assert property (@(posedge clk) disable iff (!rst_n)
                   !prefetch_grant || records_written - records_drained < 18'd1024);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !drain_grant || clusters_done > records_drained);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !admit_grant || records_written > clusters_admitted);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(datapath_valid && pending_valid) || pending_slot >= admitted_slot);

endmodule
