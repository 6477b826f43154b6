// AXI read engine: fetches state records (ARID 0) and intensity beats (ARID 1) into their staging rings.
// A burst is issued only when its ring has room for all of its beats, so every R beat is written to staging
// without waiting for the dealer. R beats pass a port register and a four-entry FIFO, because a staging write
// may wait a cycle for a dealer read and rready is a registered output.
module bce_axi_read (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic run_load,
  input  logic run_go,
  input  logic run_stop,
  input  logic run_clear,
  input  logic [19:0] run_count,
  input  logic [35:0] run_record_base,
  input  logic [35:0] run_intensity_base,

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

  output logic fill_valid,
  output logic [1:0] fill_sram,
  output logic [7:0] fill_addr,
  output logic [127:0] fill_data,
  input  logic fill_grant,

  output logic [19:0] records_landed,
  output logic [18:0] intensities_landed,
  input  logic [19:0] records_freed,
  input  logic [18:0] intensities_freed,

  output logic idle,
  output logic error
);

  localparam int RECORD_RING = 512;
  localparam int INTENSITY_RING = 128;
  localparam int MAX_BURSTS = 16;
  localparam int FIFO_DEPTH = 4;

  logic running;
  logic [19:0] count;
  logic [18:0] slots;
  logic [19:0] record_next;
  logic [18:0] intensity_next;
  logic [35:0] record_address;
  logic [35:0] intensity_address;
  logic [4:0] record_length;
  logic [4:0] intensity_length;
  logic record_ok;
  logic intensity_ok;
  logic issued;
  logic [4:0] outstanding;

  // Burst lengths and ring room
  logic [8:0] record_to_page;
  logic [8:0] intensity_to_page;
  logic [19:0] record_left;
  logic [18:0] intensity_left;
  logic [4:0] record_length_next;
  logic [4:0] intensity_length_next;

  assign record_to_page = 9'd256 - {1'b0, record_address[7:0]};
  assign intensity_to_page = 9'd256 - {1'b0, intensity_address[7:0]};

  always_comb begin
    record_length_next = 5'd16;
    if (record_to_page < 9'd16)
      record_length_next = record_to_page[4:0];
    if (record_left < 20'(record_length_next))
      record_length_next = record_left[4:0];
    intensity_length_next = 5'd16;
    if (intensity_to_page < 9'd16)
      intensity_length_next = intensity_to_page[4:0];
    if (intensity_left < 19'(intensity_length_next))
      intensity_length_next = intensity_left[4:0];
  end

  // The decision uses values registered a cycle earlier, so no issue follows another or the run start directly.
  always_ff @(posedge clk) begin
    record_length <= record_length_next;
    intensity_length <= intensity_length_next;
    record_ok <= (record_left != 20'd0)
               && (21'(record_next) + 21'(record_length_next) - 21'(records_freed) <= 21'(RECORD_RING));
    intensity_ok <= (intensity_left != 19'd0)
                  && (20'(intensity_next) + 20'(intensity_length_next) - 20'(intensities_freed)
                      <= 20'(INTENSITY_RING));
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
  logic [27:0] intensity_page_next;

  always_ff @(posedge clk) begin
    record_page_next <= record_address[35:8] + 28'd1;
    intensity_page_next <= intensity_address[35:8] + 28'd1;
  end

  // Valid at the port
  // The registers clear on the first clk edge of a reset, but AXI4 wants ARVALID low from the moment
  // ARESETn falls. The synchronised reset falls with rst_n, so it also gates the ports.
  logic address_valid;

  assign m_axi_arvalid = address_valid && rst_n;

  // AR issue, intensities first
  logic issue;
  logic issue_intensity;

  assign issue = running && !run_stop && !issued && !address_valid
              && (outstanding < 5'(MAX_BURSTS)) && (record_ok || intensity_ok);
  assign issue_intensity = intensity_ok;

  page_kept: assert property (@(posedge clk) disable iff (!rst_n) !issue || (issue_intensity
    ? 9'(intensity_address[7:0]) + 9'(intensity_length) <= 9'd256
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
      else if (m_axi_arready)
        address_valid <= 1'b0;
    end
  end

  // Run count, copied before the run goes, and the slot total derived from it a cycle later
  always_ff @(posedge clk) begin
    if (run_load)
      count <= run_count;
    slots <= 19'((21'(count) + 21'd3) >> 2);
  end

  copies_loaded: assert property (@(posedge clk) disable iff (!rst_n) !run_go || $past(run_load, 5));

  always_ff @(posedge clk) begin
    if (run_go) begin
      record_next <= '0;
      intensity_next <= '0;
      record_left <= count;
      intensity_left <= slots;
      record_address <= run_record_base;
      intensity_address <= run_intensity_base;
    end else if (issue) begin
      if (issue_intensity) begin
        intensity_next <= intensity_next + 19'(intensity_length);
        intensity_left <= intensity_left - 19'(intensity_length);
        intensity_address <= advance(intensity_address, intensity_page_next, intensity_length);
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
    m_axi_arid <= {3'b000, issue_intensity};
    m_axi_araddr <= {(issue_intensity ? intensity_address : record_address), 4'b0000};
    m_axi_arlen <= {3'b000, issue_intensity ? intensity_length - 5'd1 : record_length - 5'd1};
  end

  assign m_axi_arsize = 3'b100;
  assign m_axi_arburst = 2'b01;

  // R port register
  logic beat_valid;
  logic beat_stream;
  logic beat_last;
  logic [1:0] beat_response;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= m_axi_rvalid && m_axi_rready;
    beat_stream <= m_axi_rid != 4'd0;
    beat_last <= m_axi_rlast;
    beat_response <= m_axi_rresp;
    beat_data <= m_axi_rdata;
  end

  assign error = beat_valid && (beat_response != 2'b00);

  // Outstanding bursts
  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + 5'(issue) - 5'(beat_valid && beat_last);
  end

  // R FIFO
  logic [FIFO_DEPTH-1:0][127:0] fifo_data;
  logic [FIFO_DEPTH-1:0] fifo_stream;
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic [2:0] fifo_count;
  logic [2:0] fifo_count_next;
  logic pop;

  assign pop = fill_grant;
  assign fifo_count_next = fifo_count + 3'(beat_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      m_axi_rready <= 1'b0;
    end else begin
      if (beat_valid)
        fifo_write <= fifo_write + 2'd1;
      if (pop)
        fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count_next;
      // Room for the beat that may be taken now and one more. The staging grant arrives late, so both outcomes
      // are formed and the grant selects one.
      m_axi_rready <= pop ? (fifo_count + 3'(beat_valid) + 3'(m_axi_rready) <= 3'(FIFO_DEPTH))
                          : (fifo_count + 3'(beat_valid) + 3'(m_axi_rready) <= 3'(FIFO_DEPTH - 1));
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic entry_clk;

    bce_clock_gate u_entry_gate (
      .clk(clk),
      .enable(beat_valid && (fifo_write == 2'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_data[e] <= beat_data;
      fifo_stream[e] <= beat_stream;
    end
  end

  // Staging write of the FIFO head
  logic [19:0] record_written;
  logic [18:0] intensity_written;

  assign fill_valid = fifo_count != 3'd0;
  assign fill_data = fifo_data[fifo_read];
  assign fill_sram = fifo_stream[fifo_read] ? 2'd2 : {1'b0, record_written[0]};
  assign fill_addr = fifo_stream[fifo_read] ? {1'b0, intensity_written[6:0]} : record_written[8:1];

  // The counts load through clock gates, because the grant arrives late from the staging arbiter
  logic record_lands;
  logic intensity_lands;
  logic record_count_clk;
  logic intensity_count_clk;

  bce_clock_gate u_record_count_gate (
    .clk(clk),
    .enable(run_go || record_lands),
    .test_enable(scan_en),
    .gated_clk(record_count_clk)
  );

  bce_clock_gate u_intensity_count_gate (
    .clk(clk),
    .enable(run_go || intensity_lands),
    .test_enable(scan_en),
    .gated_clk(intensity_count_clk)
  );

  always_ff @(posedge record_count_clk)
    record_written <= run_go ? '0 : record_written + 20'd1;

  always_ff @(posedge intensity_count_clk)
    intensity_written <= run_go ? '0 : intensity_written + 19'd1;

  assign records_landed = record_written;
  assign record_lands = pop && !fifo_stream[fifo_read];
  assign intensity_lands = pop && fifo_stream[fifo_read];
  assign intensities_landed = intensity_written;
  assign idle = (outstanding == 5'd0) && !address_valid && !beat_valid && (fifo_count == 3'd0);

endmodule
