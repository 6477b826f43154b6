// AXI write engine: writes updated records (AWID 0) from the collector and packed calls (AWID 1) from staging.
// A record burst is issued once its first record has reached the collector's output, and record bursts end at
// lane batch boundaries, so the rest of an issued burst always comes from a batch that is already draining. A
// call burst is issued only when all its beats are in staging. W beats leave in AW order through a four-entry
// output buffer, so wready loads only that buffer.
module bce_axi_write (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic run_load,
  input  logic run_go,
  input  logic run_stop,
  input  logic run_clear,
  input  logic [19:0] run_count,
  input  logic [35:0] run_record_base,
  input  logic [35:0] run_call_base,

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

  input  logic record_valid,
  input  logic [19:0] record_index,
  input  logic [127:0] record_data,
  output logic record_ready,

  input  logic [16:0] call_beats_written,
  output logic [16:0] call_beats_read,
  output logic call_read_valid,
  output logic [6:0] call_read_addr,
  input  logic call_read_grant,
  input  logic [127:0] call_read_data,

  output logic [19:0] clusters_done,
  output logic finished,
  output logic idle,
  output logic error
);

  localparam int MAX_BURSTS = 16;
  localparam int QUEUE_DEPTH = 4;
  localparam int LANE_BATCH_CLUSTERS = bce_pkg::LANES * bce_pkg::LANE_BATCH;

  logic running;
  logic [19:0] count;
  logic [16:0] call_total;
  logic [19:0] record_next;
  logic [16:0] call_next;
  logic [35:0] record_address;
  logic [35:0] call_address;
  logic [4:0] record_length;
  logic [4:0] call_length;
  logic record_ok;
  logic call_ok;
  logic issued;
  logic [4:0] outstanding;

  // Burst lengths
  logic [8:0] record_to_page;
  logic [8:0] call_to_page;
  logic [11:0] record_to_batch;
  logic [19:0] record_left;
  logic [16:0] call_left;
  logic [4:0] record_length_next;
  logic [4:0] call_length_next;

  assign record_to_page = 9'd256 - {1'b0, record_address[7:0]};
  assign call_to_page = 9'd256 - {1'b0, call_address[7:0]};
  assign record_to_batch = 12'(LANE_BATCH_CLUSTERS) - {1'b0, record_next[10:0]};

  always_comb begin
    record_length_next = 5'd16;
    if (record_to_page < 9'd16)
      record_length_next = record_to_page[4:0];
    if (record_to_batch < 12'(record_length_next))
      record_length_next = record_to_batch[4:0];
    if (record_left < 20'(record_length_next))
      record_length_next = record_left[4:0];
    call_length_next = 5'd16;
    if (call_to_page < 9'd16)
      call_length_next = call_to_page[4:0];
    if (call_left < 17'(call_length_next))
      call_length_next = call_left[4:0];
  end

  always_ff @(posedge clk) begin
    record_length <= record_length_next;
    call_length <= call_length_next;
    record_ok <= (record_left != 20'd0) && record_valid && (record_index == record_next);
    call_ok <= (call_left != 17'd0) && (call_beats_written >= call_next + 17'(call_length_next));
  end

  // Bursts stay inside a 4 KiB page, so an address step carries out of its low 8 bits at most into the page
  // number. The incremented page number is registered ahead, because two issues are at least two cycles apart.
  function automatic logic [35:0] advance(input logic [35:0] address, input logic [27:0] page_next,
                                          input logic [4:0] length);
    logic [8:0] offset;
    offset = {1'b0, address[7:0]} + 9'(length);
    return {offset[8] ? page_next : address[35:8], offset[7:0]};
  endfunction

  logic [27:0] record_page_next;
  logic [27:0] call_page_next;

  always_ff @(posedge clk) begin
    record_page_next <= record_address[35:8] + 28'd1;
    call_page_next <= call_address[35:8] + 28'd1;
  end

  // Valid at the port
  // The registers clear on the first clk edge of a reset, but AXI4 wants AWVALID and WVALID low from the moment
  // ARESETn falls. The synchronised reset falls with rst_n, so it also gates the ports.
  logic address_valid;

  assign m_axi_awvalid = address_valid && rst_n;

  // AW issue, calls first
  logic [2:0] queue_count;
  logic issue;
  logic issue_call;

  assign issue = running && !run_stop && !issued && !address_valid && (outstanding < 5'(MAX_BURSTS))
              && (queue_count < 3'(QUEUE_DEPTH)) && (record_ok || call_ok);
  assign issue_call = call_ok;

  page_kept: assert property (@(posedge clk) disable iff (!rst_n) !issue || (issue_call
    ? 9'(call_address[7:0]) + 9'(call_length) <= 9'd256
    : 9'(record_address[7:0]) + 9'(record_length) <= 9'd256));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      issued <= 1'b0;
      address_valid <= 1'b0;
    end else begin
      issued <= issue || run_go;
      if (run_go)
        running <= 1'b1;
      else if (run_clear)
        running <= 1'b0;
      if (issue)
        address_valid <= 1'b1;
      else if (m_axi_awready)
        address_valid <= 1'b0;
    end
  end

  // Run count, copied before the run goes, and the call beat total derived from it a cycle later
  always_ff @(posedge clk) begin
    if (run_load)
      count <= run_count;
    call_total <= 17'((21'(count) + 21'd15) >> 4);
  end

  copies_loaded: assert property (@(posedge clk) disable iff (!rst_n) !run_go || $past(run_load, 5));

  always_ff @(posedge clk) begin
    if (run_go) begin
      record_next <= '0;
      call_next <= '0;
      record_left <= count;
      call_left <= call_total;
      record_address <= run_record_base;
      call_address <= run_call_base;
    end else if (issue) begin
      if (issue_call) begin
        call_next <= call_next + 17'(call_length);
        call_left <= call_left - 17'(call_length);
        call_address <= advance(call_address, call_page_next, call_length);
      end else begin
        record_next <= record_next + 20'(record_length);
        record_left <= record_left - 20'(record_length);
        record_address <= advance(record_address, record_page_next, record_length);
      end
    end
  end

  logic issue_clk;

  bce_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    m_axi_awid <= {3'b000, issue_call};
    m_axi_awaddr <= {(issue_call ? call_address : record_address), 4'b0000};
    m_axi_awlen <= {3'b000, issue_call ? call_length - 5'd1 : record_length - 5'd1};
  end

  assign m_axi_awsize = 3'b100;
  assign m_axi_awburst = 2'b01;

  // Queue of issued bursts in AW order
  logic queue_kind [QUEUE_DEPTH];
  logic [4:0] queue_length [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic queue_pop;
  logic head_kind;
  logic [4:0] head_length;

  assign head_kind = queue_kind[queue_read];
  assign head_length = queue_length[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (issue)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(issue) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      queue_kind[queue_write] <= issue_call;
      queue_length[queue_write] <= issue_call ? call_length : record_length;
    end
  end

  // W output buffer, a ring of four entries read at out_read. A call beat is read from staging only with room
  // for it, counted without the beat that may leave now. Four entries cover the two-cycle staging read and that
  // beat, so a call burst goes out at one beat a cycle. It holds W meanwhile, and the lanes' drain ports stop
  // once the collector's record FIFOs fill, so a slower call burst would stall the lanes. The entries never
  // shift, so that wready reaches only the two pointers' and the count's registers and no clock gate enable.
  localparam int OUT_DEPTH = 4;

  logic [2:0] out_count;
  logic [1:0] out_read;
  logic [1:0] out_write;
  logic [OUT_DEPTH-1:0][127:0] out_data;
  logic [OUT_DEPTH-1:0][15:1] out_strobe;
  logic [OUT_DEPTH-1:0] out_last;
  logic push;
  logic [127:0] push_data;
  logic [15:1] push_strobe;
  logic push_last;
  logic out_pop;

  assign out_pop = m_axi_wvalid && m_axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      out_read <= '0;
      out_write <= '0;
    end else begin
      out_count <= out_count + 3'(push) - 3'(out_pop);
      out_read <= out_read + 2'(out_pop);
      out_write <= out_write + 2'(push);
    end
  end

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out
    logic load;
    logic entry_clk;

    assign load = push && (out_write == 2'(i));

    bce_clock_gate u_entry_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      out_data[i] <= push_data;
      out_strobe[i] <= push_strobe;
      out_last[i] <= push_last;
    end
  end

  assign m_axi_wvalid = (out_count != 3'd0) && rst_n;
  assign m_axi_wdata = out_data[out_read];
  // Strobe bit 0 is set in every beat, since a partial call beat still holds the first call, so it has no
  // register.
  assign m_axi_wstrb = {out_strobe[out_read], 1'b1};
  assign m_axi_wlast = out_last[out_read];

  // Call beats from staging: a read is issued only when the buffer will have room for its data.
  logic [3:0] push_beat;
  logic [4:0] call_read_beat;
  logic [1:0] call_in_flight;
  logic call_arrives;
  logic [16:0] call_sent;
  logic call_partial;

  assign call_read_valid = running && (queue_count != 3'd0) && head_kind
                        && (call_read_beat < head_length)
                        && (out_count + 3'(call_in_flight[0]) + 3'(call_in_flight[1]) < 3'(OUT_DEPTH));
  assign call_read_addr = call_beats_read[6:0];
  assign call_arrives = call_in_flight[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      call_in_flight <= '0;
    else
      call_in_flight <= {call_in_flight[0], call_read_grant};
  end

  // Records enter only while the queue head is a record burst.
  assign record_ready = (queue_count != 3'd0) && !head_kind && (out_count < 3'(OUT_DEPTH));
  assign push = call_arrives || (record_ready && record_valid);
  assign push_data = call_arrives ? call_read_data : record_data;
  assign call_partial = (call_sent == call_total - 17'd1) && (count[3:0] != 4'd0);
  assign push_strobe = (call_arrives && call_partial) ? 15'(((17'd1 << count[3:0]) - 17'd1) >> 1) : 15'h7FFF;
  assign push_last = push_beat == 4'(head_length - 5'd1);
  assign queue_pop = push && push_last;

  always_ff @(posedge clk) begin
    if (run_go || !rst_n) begin
      push_beat <= '0;
      call_read_beat <= '0;
      call_sent <= '0;
    end else begin
      if (push)
        push_beat <= push_last ? 4'd0 : push_beat + 4'd1;
      if (queue_pop)
        call_read_beat <= '0;
      else if (call_read_grant)
        call_read_beat <= call_read_beat + 5'd1;
      if (call_arrives)
        call_sent <= call_sent + 17'd1;
    end
  end

  // Staging read count, through a clock gate because the grant arrives late from the staging arbiter
  logic call_count_clk;

  bce_clock_gate u_call_count_gate (
    .clk(clk),
    .enable(run_go || !rst_n || call_read_grant),
    .test_enable(scan_en),
    .gated_clk(call_count_clk)
  );

  always_ff @(posedge call_count_clk)
    call_beats_read <= (run_go || !rst_n) ? '0 : call_beats_read + 17'd1;

  // B responses, in order within each ID
  logic response_valid;
  logic response_call;
  logic [1:0] response_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      response_valid <= m_axi_bvalid && m_axi_bready;
      m_axi_bready <= 1'b1;
    end
    response_call <= m_axi_bid != 4'd0;
    response_code <= m_axi_bresp;
  end

  assign error = response_valid && (response_code != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + 5'(issue) - 5'(response_valid);
  end

  // Lengths of the bursts awaiting B, one FIFO per ID
  logic [MAX_BURSTS-1:0][4:0] record_pending;
  logic [MAX_BURSTS-1:0][4:0] call_pending;
  logic [3:0] record_pending_write;
  logic [3:0] record_pending_read;
  logic [3:0] call_pending_write;
  logic [3:0] call_pending_read;
  logic [19:0] record_acked;
  logic [16:0] call_acked;
  logic [20:0] call_clusters;

  for (genvar k = 0; k < MAX_BURSTS; k++) begin : g_pending
    logic call_clk;
    logic record_clk;

    bce_clock_gate u_call_gate (
      .clk(clk),
      .enable(issue && issue_call && call_pending_write == 4'(k)),
      .test_enable(scan_en),
      .gated_clk(call_clk)
    );

    bce_clock_gate u_record_gate (
      .clk(clk),
      .enable(issue && !issue_call && record_pending_write == 4'(k)),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge call_clk)
      call_pending[k] <= call_length;

    always_ff @(posedge record_clk)
      record_pending[k] <= record_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pending_write <= '0;
      record_pending_read <= '0;
      call_pending_write <= '0;
      call_pending_read <= '0;
    end else begin
      if (issue && issue_call)
        call_pending_write <= call_pending_write + 4'd1;
      if (issue && !issue_call)
        record_pending_write <= record_pending_write + 4'd1;
      if (response_valid && response_call)
        call_pending_read <= call_pending_read + 4'd1;
      if (response_valid && !response_call)
        record_pending_read <= record_pending_read + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (run_load || !rst_n) begin
      record_acked <= '0;
      call_acked <= '0;
    end else if (response_valid && (response_code == 2'b00)) begin
      if (response_call)
        call_acked <= call_acked + 17'(call_pending[call_pending_read]);
      else
        record_acked <= record_acked + 20'(record_pending[record_pending_read]);
    end
  end

  assign call_clusters = (21'(call_acked) << 4) > 21'(count) ? 21'(count) : 21'(call_acked) << 4;
  assign finished = running && (record_acked == count) && (call_acked == call_total);

  // Progress for the status snapshots, a cycle behind the responses and cleared with the counts
  always_ff @(posedge clk)
    if (run_load)
      clusters_done <= '0;
    else
      clusters_done <= (21'(record_acked) < call_clusters) ? record_acked : call_clusters[19:0];

  assign idle = (outstanding == 5'd0) && !address_valid && (queue_count == 3'd0) && (out_count == 3'd0)
             && (call_in_flight == 2'b00);

endmodule
