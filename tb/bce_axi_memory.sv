// AXI4 slave memory of the engine testbench
`timescale 1ns/1ps
module bce_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  typedef struct {
    logic [3:0]  id;
    logic [35:0] beat;
    logic [7:0]  length;
    longint      due;
    int          index;
    int          serial;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } write_beat_t;

  typedef struct {
    logic [3:0] id;
    logic [1:0] response;
    longint     due;
    int         beats;
  } response_t;

  // Settings, changed by the testbench between runs
  int read_latency_min = 200;
  int read_latency_max = 200;
  int slow_id = 0;
  int slow_id_latency = 0;
  int write_latency_min = 8;
  int write_latency_max = 40;
  int arready_percent = 100;
  int rvalid_percent = 100;
  int awready_percent = 100;
  int wready_percent = 100;
  int bvalid_percent = 100;
  int read_capacity = 32;
  int write_capacity = 32;
  bit reorder = 1'b0;
  bit interleave = 1'b0;

  // Error injection: a beat address (byte address bits 39:4) and the response it gets, OKAY for none
  logic [35:0] read_error_beat = '0;
  logic [1:0]  read_error_response = OKAY;
  logic [35:0] write_error_beat = '0;
  logic [1:0]  write_error_response = OKAY;

  // A request whose valid rises after this cycle is an error (abort and error tests)
  longint issue_deadline = NEVER;
  bit stop_after_error = 1'b0;
  int stop_margin = 32;

  // State seen by the testbench
  longint cycle = 0;
  int errors = 0;
  int reads_outstanding = 0;
  int writes_outstanding = 0;
  int write_beats_owed = 0;
  int read_requests = 0;
  int write_requests = 0;
  int read_beats = 0;
  int write_beats = 0;
  int responses = 0;
  int acked_beats [2] = '{0, 0};   // beats whose B has been taken, ID 0 (records) and ID 1 (calls)
  longint error_cycle = NEVER;
  longint last_request_cycle = 0;

  logic [127:0] memory [logic [35:0]];
  logic [15:0]  written [logic [35:0]];
  int           rewrites [logic [35:0]];
  longint       address_cycle [logic [35:0]];   // cycle of the first AW at each beat address

  burst_t      read_queue [$];
  burst_t      write_queue [$];
  write_beat_t data_queue [$];
  response_t   response_queue [$];

  int     read_serial = 0;
  int     read_sending = -1;
  int     response_beats = 0;

  // Regions of the run: reads only of its records (ID 0) and intensities (ID 1), writes only of its records
  // (ID 0) and calls (ID 1)
  bit          regions_set = 1'b0;
  logic [35:0] region_low [3];
  logic [35:0] region_high [3];
  int          read_count [logic [35:0]];
  int     write_index = 0;

  logic         reset_seen = 1'b0;
  logic         ar_waiting = 1'b0;
  logic         aw_waiting = 1'b0;
  logic         w_waiting = 1'b0;
  logic [3:0]   ar_id_held;
  logic [39:0]  ar_address_held;
  logic [7:0]   ar_length_held;
  logic [3:0]   aw_id_held;
  logic [39:0]  aw_address_held;
  logic [7:0]   aw_length_held;
  logic [127:0] w_data_held;
  logic [15:0]  w_strobe_held;
  logic         w_last_held;

  function automatic void report(string message);
    errors++;
    $display("BENCH FAIL: axi memory cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit chance(int percent);
    return percent >= 100 || int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic int latency(int low, int high);
    if (high <= low)
      return low;
    return int'($urandom_range(high, low));
  endfunction

  function automatic logic [127:0] fill_pattern(logic [35:0] beat);
    return {4{~beat[31:0]}};
  endfunction

  function automatic logic [127:0] read_beat(logic [35:0] beat);
    if (memory.exists(beat))
      return memory[beat];
    return fill_pattern(beat);
  endfunction

  // Testbench access
  function automatic void load(logic [35:0] beat, logic [127:0] data);
    memory[beat] = data;
  endfunction

  function automatic logic [127:0] peek(logic [35:0] beat);
    return read_beat(beat);
  endfunction

  function automatic logic [15:0] written_mask(logic [35:0] beat);
    if (written.exists(beat))
      return written[beat];
    return 16'h0;
  endfunction

  function automatic int written_beats();
    return written.num();
  endfunction

  function automatic int rewritten_bytes();
    int count;
    count = 0;
    foreach (rewrites[beat])
      if (rewrites[beat] > 0)
        count++;
    return count;
  endfunction

  function automatic longint write_address_cycle(logic [35:0] beat);
    if (address_cycle.exists(beat))
      return address_cycle[beat];
    return -1;
  endfunction

  function automatic void show_writes_outside(logic [35:0] low0, logic [35:0] high0, logic [35:0] low1,
                                              logic [35:0] high1);
    int shown;
    shown = 0;
    foreach (written[beat]) begin
      if ((beat >= low0 && beat < high0) || (beat >= low1 && beat < high1) || shown >= 8)
        continue;
      shown++;
      $display("write outside the record and call regions at %h, strobes %h", {beat, 4'h0}, written[beat]);
    end
  endfunction

  function automatic void clear_memory();
    memory.delete();
  endfunction

  function automatic void clear_log();
    written.delete();
    rewrites.delete();
    address_cycle.delete();
    read_requests = 0;
    write_requests = 0;
    read_beats = 0;
    write_beats = 0;
    responses = 0;
    acked_beats = '{0, 0};
    error_cycle = NEVER;
    issue_deadline = NEVER;
    read_count.delete();
  endfunction

  function automatic bit idle();
    return reads_outstanding == 0 && writes_outstanding == 0 && write_beats_owed == 0 && data_queue.size() == 0;
  endfunction

  function automatic void set_back_pressure(int percent);
    arready_percent = percent;
    rvalid_percent = percent;
    awready_percent = percent;
    wready_percent = percent;
    bvalid_percent = percent;
  endfunction

  function automatic void check_request(string channel, logic [39:0] address, logic [7:0] length, logic [2:0] size,
                                        logic [1:0] burst);
    if (size != 3'b100)
      report($sformatf("%s size %0d, expected 16 bytes", channel, size));
    if (burst != 2'b01)
      report($sformatf("%s burst type %0d, expected INCR", channel, burst));
    if (address[3:0] != 4'h0)
      report($sformatf("%s address %h not 16-byte aligned", channel, address));
    if (length > 8'd15)
      report($sformatf("%s length %0d beats, more than 16", channel, length + 1));
    if ({1'b0, address[11:4]} + {1'b0, length} > 9'd255)
      report($sformatf("%s burst at %h of %0d beats crosses a 4 KiB boundary", channel, address, length + 1));
  endfunction

  // Oldest burst of each ID that is due; a burst once begun is finished first unless interleaving
  function automatic int pick_read();
    int candidates [$];
    bit seen [logic [3:0]];
    foreach (read_queue[i]) begin
      if (!interleave && read_queue[i].index > 0)
        return i;
    end
    foreach (read_queue[i]) begin
      if (!seen.exists(read_queue[i].id)) begin
        seen[read_queue[i].id] = 1'b1;
        if (read_queue[i].due <= cycle)
          candidates.push_back(i);
      end
    end
    if (candidates.size() == 0)
      return -1;
    if (!reorder)
      return candidates[0];
    return candidates[$urandom_range(candidates.size() - 1, 0)];
  endfunction

  function automatic void set_regions(logic [35:0] record_beat, int records, logic [35:0] intensity_beat,
                                      int intensities, logic [35:0] call_beat, int calls);
    region_low[0] = record_beat;
    region_high[0] = record_beat + 36'(records);
    region_low[1] = intensity_beat;
    region_high[1] = intensity_beat + 36'(intensities);
    region_low[2] = call_beat;
    region_high[2] = call_beat + 36'(calls);
    regions_set = 1'b1;
  endfunction

  function automatic int reads_of(logic [35:0] beat);
    if (read_count.exists(beat))
      return read_count[beat];
    return 0;
  endfunction

  function automatic void check_region(string channel, logic [3:0] id, logic [35:0] beat, logic [7:0] length);
    int region;
    region = channel == "AR" ? (id == 4'd0 ? 0 : id == 4'd1 ? 1 : -1) : (id == 4'd0 ? 0 : id == 4'd1 ? 2 : -1);
    if (!regions_set)
      return;
    if (region < 0) begin
      report($sformatf("%s ID %0d at %h, expected 0 or 1", channel, id, {beat, 4'h0}));
      return;
    end
    if (beat < region_low[region] || beat + 36'(length) >= region_high[region])
      report($sformatf("%s ID %0d burst at %h of %0d beats outside its region %h to %h", channel, id, {beat, 4'h0},
                       length + 1, {region_low[region], 4'h0}, {region_high[region], 4'h0}));
  endfunction

  function automatic int pick_response();
    int candidates [$];
    bit seen [logic [3:0]];
    foreach (response_queue[i]) begin
      if (!seen.exists(response_queue[i].id)) begin
        seen[response_queue[i].id] = 1'b1;
        if (response_queue[i].due <= cycle)
          candidates.push_back(i);
      end
    end
    if (candidates.size() == 0)
      return -1;
    if (!reorder)
      return candidates[0];
    return candidates[$urandom_range(candidates.size() - 1, 0)];
  endfunction

  function automatic void store_beats();
    while (write_queue.size() > 0 && data_queue.size() > 0) begin
      burst_t burst;
      write_beat_t beat;
      logic [35:0] address;
      burst = write_queue[0];
      beat = data_queue.pop_front();
      address = burst.beat + 36'(write_index);
      write_beats_owed--;
      if (beat.last != (write_index == int'(burst.length)))
        report($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %h", beat.last, write_index,
                         burst.length + 1, {burst.beat, 4'h0}));
      if (write_error_response == OKAY || address != write_error_beat) begin
        logic [127:0] old;
        old = read_beat(address);
        for (int b = 0; b < 16; b++)
          if (beat.strobe[b])
            old[8*b +: 8] = beat.data[8*b +: 8];
        memory[address] = old;
        if (!written.exists(address)) begin
          written[address] = '0;
          rewrites[address] = 0;
        end
        if ((written[address] & beat.strobe) != 16'h0)
          rewrites[address] = rewrites[address] + 1;
        written[address] = written[address] | beat.strobe;
      end
      if (write_index == int'(burst.length) || beat.last) begin
        response_t response;
        logic [1:0] code;
        code = OKAY;
        for (int i = 0; i <= int'(burst.length); i++)
          if (write_error_response != OKAY && burst.beat + 36'(i) == write_error_beat)
            code = write_error_response;
        response.id = burst.id;
        response.response = code;
        response.due = cycle + longint'(latency(write_latency_min, write_latency_max));
        response.beats = int'(burst.length) + 1;
        response_queue.push_back(response);
        void'(write_queue.pop_front());
        write_beats_owed -= int'(burst.length) - write_index;
        write_index = 0;
      end else begin
        write_index++;
      end
    end
  endfunction

  function automatic void clear_state();
    read_queue.delete();
    write_queue.delete();
    data_queue.delete();
    response_queue.delete();
    read_sending = -1;
    write_index = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    write_beats_owed = 0;
  endfunction

  // AXI4 wants ARVALID, AWVALID and WVALID low from the moment ARESETn falls, before any clock edge
  always @(negedge rst_n) begin
    #0.05;
    if (!rst_n && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0))
      report($sformatf("valid high as ARESETn falls (ARVALID %b AWVALID %b WVALID %b)", arvalid, awvalid, wvalid));
  end

  // Protocol rules on the master's side
  always @(posedge clk) begin
    if (!rst_n) begin
      if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0)
        report($sformatf("valid high during reset (ARVALID %b AWVALID %b WVALID %b)", arvalid, awvalid, wvalid));
      if (reset_seen && (rready || bready))
        report($sformatf("ready high during reset (RREADY %0d BREADY %0d)", rready, bready));
      reset_seen <= 1'b1;
      ar_waiting <= 1'b0;
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
    end else begin
      reset_seen <= 1'b0;
      if (ar_waiting && !arvalid)
        report("ARVALID fell before ARREADY");
      if (ar_waiting && arvalid && (arid != ar_id_held || araddr != ar_address_held || arlen != ar_length_held))
        report("AR payload changed while waiting for ARREADY");
      if (aw_waiting && !awvalid)
        report("AWVALID fell before AWREADY");
      if (aw_waiting && awvalid && (awid != aw_id_held || awaddr != aw_address_held || awlen != aw_length_held))
        report("AW payload changed while waiting for AWREADY");
      if (w_waiting && !wvalid)
        report("WVALID fell before WREADY");
      if (w_waiting && wvalid && (wdata != w_data_held || wstrb != w_strobe_held || wlast != w_last_held))
        report("W payload changed while waiting for WREADY");
      if (arvalid && !ar_waiting) begin
        last_request_cycle = cycle;
        if (cycle > issue_deadline)
          report($sformatf("new AR at %h after the stop at cycle %0d", araddr, issue_deadline));
      end
      if (awvalid && !aw_waiting) begin
        last_request_cycle = cycle;
        if (cycle > issue_deadline)
          report($sformatf("new AW at %h after the stop at cycle %0d", awaddr, issue_deadline));
      end
      ar_waiting <= arvalid && !arready;
      aw_waiting <= awvalid && !awready;
      w_waiting <= wvalid && !wready;
      ar_id_held <= arid;
      ar_address_held <= araddr;
      ar_length_held <= arlen;
      aw_id_held <= awid;
      aw_address_held <= awaddr;
      aw_length_held <= awlen;
      w_data_held <= wdata;
      w_strobe_held <= wstrb;
      w_last_held <= wlast;
    end
  end

  // Slave
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      clear_state();
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
      bid <= '0;
      bresp <= '0;
    end else begin

      // Read requests
      if (arvalid && arready) begin
        burst_t burst;
        check_request("AR", araddr, arlen, arsize, arburst);
        check_region("AR", arid, araddr[39:4], arlen);
        burst.id = arid;
        burst.beat = araddr[39:4];
        burst.length = arlen;
        burst.due = cycle + longint'(latency(read_latency_min, read_latency_max));
        if (int'(arid) == slow_id)
          burst.due += longint'(slow_id_latency);
        burst.index = 0;
        burst.serial = read_serial++;
        for (int i = 0; i <= int'(arlen); i++)
          read_count[araddr[39:4] + 36'(i)] = reads_of(araddr[39:4] + 36'(i)) + 1;
        read_queue.push_back(burst);
        reads_outstanding++;
        read_requests++;
      end
      arready <= read_queue.size() < read_capacity && chance(arready_percent);

      // Read data
      if (rvalid && rready) begin
        read_beats++;
        if (rresp != OKAY && error_cycle == NEVER) begin
          error_cycle = cycle;
          if (stop_after_error)
            issue_deadline = cycle + longint'(stop_margin);
        end
        foreach (read_queue[i]) begin
          if (read_queue[i].serial == read_sending) begin
            if (rlast) begin
              read_queue.delete(i);
              reads_outstanding--;
            end else begin
              read_queue[i].index++;
            end
            break;
          end
        end
      end
      if (!rvalid || rready) begin
        int choice;
        choice = pick_read();
        if (choice >= 0 && chance(rvalid_percent)) begin
          burst_t burst;
          logic [35:0] address;
          burst = read_queue[choice];
          address = burst.beat + 36'(burst.index);
          read_sending = burst.serial;
          rvalid <= 1'b1;
          rid <= burst.id;
          rdata <= read_beat(address);
          rresp <= (read_error_response != OKAY && address == read_error_beat) ? read_error_response : OKAY;
          rlast <= burst.index == int'(burst.length);
        end else begin
          rvalid <= 1'b0;
          rdata <= '0;
          rlast <= 1'b0;
        end
      end

      // Write requests and data, paired in order
      if (awvalid && awready) begin
        burst_t burst;
        check_request("AW", awaddr, awlen, awsize, awburst);
        check_region("AW", awid, awaddr[39:4], awlen);
        burst.id = awid;
        burst.beat = awaddr[39:4];
        burst.length = awlen;
        burst.due = cycle;
        if (!address_cycle.exists(burst.beat))
          address_cycle[burst.beat] = cycle;
        write_queue.push_back(burst);
        writes_outstanding++;
        write_requests++;
        write_beats_owed += int'(awlen) + 1;
      end
      if (wvalid && wready) begin
        write_beat_t beat;
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        data_queue.push_back(beat);
        write_beats++;
      end
      store_beats();
      awready <= write_queue.size() < write_capacity && chance(awready_percent);
      wready <= data_queue.size() < 64 && chance(wready_percent);

      // Write responses
      if (bvalid && bready) begin
        responses++;
        if (bid <= 4'd1)
          acked_beats[bid] += response_beats;
        writes_outstanding--;
        if (bresp != OKAY && error_cycle == NEVER) begin
          error_cycle = cycle;
          if (stop_after_error)
            issue_deadline = cycle + longint'(stop_margin);
        end
      end
      if (!bvalid || bready) begin
        int choice;
        choice = pick_response();
        if (choice >= 0 && chance(bvalid_percent)) begin
          bvalid <= 1'b1;
          bid <= response_queue[choice].id;
          response_beats <= response_queue[choice].beats;
          bresp <= response_queue[choice].response;
          response_queue.delete(choice);
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
