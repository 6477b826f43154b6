// Four-phase request and acknowledge crossing with a held payload.
// The source loads its payload register and raises request; the destination copies the payload when it sees
// request, pulses destination_valid and raises acknowledge, and both sides then return to idle. The payload has
// no reset. It is loaded only while the source is out of reset and idle, sees the destination up and sees both
// acknowledge and the destination's synchronised request low, so it stays still from the moment the destination
// may capture until it has, and a reset of either side alone delivers a transfer whole or not at all. The
// destination's up flag returns to the source, which drops a request that a destination in reset would never
// acknowledge. The destination leaves reset with acknowledge high and captures nothing until it has seen request
// low, so a request raised before its reset is acknowledged but never served twice, even when the source's clock
// has stopped. Payloads wider than a few bits load through clock gates.
module bce_handshake #(
  parameter int WIDTH = 1,
  parameter bit SOURCE_CLEAR = 1'b0,
  parameter bit DESTINATION_CLEAR = 1'b0
) (
  input  logic scan_en,
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_valid,
  input  logic [WIDTH-1:0] source_data,
  output logic source_ready,
  output logic source_link_up,
  output logic source_link_lost,

  input  logic destination_clk,
  input  logic destination_rst_n,
  input  logic destination_ready,
  output logic destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  logic request;
  logic request_next;
  logic link_previous;
  logic [WIDTH-1:0] payload;
  logic acknowledge_seen;
  logic up_seen;
  logic request_echo;
  logic load;

  logic acknowledge;
  logic acknowledge_next;
  logic destination_up;
  logic request_seen;
  logic capture;

  // Source side
  bce_sync2 #(.WIDTH(1)) u_acknowledge_sync (
    .clk(source_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  bce_sync2 #(.WIDTH(1)) u_up_sync (
    .clk(source_clk),
    .d(destination_up),
    .q(up_seen)
  );

  // The destination's synchronised request comes back, so that a request that fell without a lasting
  // acknowledge, through a reset of either side, holds the payload until the destination has seen it drop
  bce_sync2 #(.WIDTH(1)) u_echo_sync (
    .clk(source_clk),
    .d(request_seen),
    .q(request_echo)
  );

  assign source_ready = source_rst_n && !request && !acknowledge_seen && !request_echo && up_seen;
  assign load = source_valid && source_ready;
  assign source_link_up = up_seen;
  assign source_link_lost = link_previous && !up_seen;

  always_comb begin
    request_next = request;
    if (load) begin
      request_next = 1'b1;
    end else if (acknowledge_seen || !up_seen) begin
      request_next = 1'b0;
    end
  end

  if (SOURCE_CLEAR) begin : source_async
    always_ff @(posedge source_clk or negedge source_rst_n) begin
      if (!source_rst_n) begin
        request <= 1'b0;
        link_previous <= 1'b0;
      end else begin
        request <= request_next;
        link_previous <= up_seen;
      end
    end
  end else begin : source_sync
    always_ff @(posedge source_clk) begin
      if (!source_rst_n) begin
        request <= 1'b0;
        link_previous <= 1'b0;
      end else begin
        request <= request_next;
        link_previous <= up_seen;
      end
    end
  end

  localparam bit GATED = WIDTH > 8;

  if (GATED) begin : g_payload_gated
    logic payload_clk;

    bce_clock_gate u_payload_gate (
      .clk(source_clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(payload_clk)
    );

    always_ff @(posedge payload_clk)
      payload <= source_data;
  end else begin : g_payload
    always_ff @(posedge source_clk)
      if (load)
        payload <= source_data;
  end

  // Destination side
  bce_sync2 #(.WIDTH(1)) u_request_sync (
    .clk(destination_clk),
    .d(request),
    .q(request_seen)
  );

  assign capture = request_seen && !acknowledge && destination_ready;

  always_comb begin
    acknowledge_next = acknowledge;
    if (capture) begin
      acknowledge_next = 1'b1;
    end else if (!request_seen) begin
      acknowledge_next = 1'b0;
    end
  end

  if (DESTINATION_CLEAR) begin : destination_async
    always_ff @(posedge destination_clk or negedge destination_rst_n) begin
      if (!destination_rst_n) begin
        acknowledge <= 1'b1;
        destination_up <= 1'b0;
        destination_valid <= 1'b0;
      end else begin
        acknowledge <= acknowledge_next;
        destination_up <= 1'b1;
        destination_valid <= capture;
      end
    end
  end else begin : destination_sync
    always_ff @(posedge destination_clk) begin
      if (!destination_rst_n) begin
        acknowledge <= 1'b1;
        destination_up <= 1'b0;
        destination_valid <= 1'b0;
      end else begin
        acknowledge <= acknowledge_next;
        destination_up <= 1'b1;
        destination_valid <= capture;
      end
    end
  end

  // The payload settles one destination period before capture at the latest; the constraints bound that path
  if (GATED) begin : g_capture_gated
    logic capture_clk;

    bce_clock_gate u_capture_gate (
      .clk(destination_clk),
      .enable(capture),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk)
      destination_data <= payload;
  end else begin : g_capture
    always_ff @(posedge destination_clk)
      if (capture)
        destination_data <= payload;
  end

endmodule
