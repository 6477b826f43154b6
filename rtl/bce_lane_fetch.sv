// Fetch port of the lane. Each beat is registered, then sorted into the intensity queue or the record queue,
// where a record waits, assembled from its two halves, until its write into the bank is granted.
// The registered ready means room for one more beat after every beat already taken, so it falls only after a take.
module bce_lane_fetch (
  input  logic clk,
  input  logic rst_n,
  input  logic open,
  input  logic clear,
  input  logic fetch_valid,
  output logic fetch_ready,
  input  logic [1:0] fetch_kind,
  input  logic [63:0] fetch_data,
  output logic intensity_available,
  output logic [31:0] intensity,
  input  logic intensity_pop,
  output logic record_available,
  output logic [127:0] record,
  input  logic record_pop
);

  localparam int INTENSITY_DEPTH = 8;
  localparam int RECORD_BEATS = 4;

  localparam logic [1:0] KIND_RECORD_LOW = 2'd0;
  localparam logic [1:0] KIND_RECORD_HIGH = 2'd1;
  localparam logic [1:0] KIND_INTENSITY = 2'd2;

  logic beat_valid;
  logic [1:0] beat_kind;
  logic [63:0] beat_data;
  logic take;

  logic [31:0] intensity_queue [INTENSITY_DEPTH];
  logic [2:0] intensity_write;
  logic [2:0] intensity_read;
  logic [3:0] intensity_count;

  logic [63:0] record_low [2];
  logic [63:0] record_high [2];
  logic record_write;
  logic record_read;
  logic [1:0] record_count;
  logic record_half;

  logic intensity_push;
  logic record_low_push;
  logic record_high_push;
  logic [3:0] intensity_taken;
  logic [2:0] record_beats_taken;

  // Port register
  assign take = fetch_valid & fetch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    beat_kind <= fetch_kind;
    beat_data <= fetch_data;
  end

  assign intensity_push = beat_valid && beat_kind == KIND_INTENSITY;
  assign record_low_push = beat_valid && beat_kind == KIND_RECORD_LOW;
  assign record_high_push = beat_valid && beat_kind == KIND_RECORD_HIGH;

  // Ready for one more beat
  // Every beat already taken counts against both queues, because its kind is not known in time.
  assign intensity_taken = intensity_count + 4'(intensity_push) + 4'(take) + 4'd1;
  assign record_beats_taken = {record_count, record_half} + 3'(record_low_push | record_high_push) + 3'(take) + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fetch_ready <= 1'b0;
    end else begin
      fetch_ready <= open && intensity_taken <= 4'(INTENSITY_DEPTH) && record_beats_taken <= 3'(RECORD_BEATS);
    end
  end

  // Intensity queue
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      intensity_write <= '0;
      intensity_read <= '0;
      intensity_count <= '0;
    end else begin
      if (intensity_push) begin
        intensity_write <= intensity_write + 3'd1;
      end
      if (intensity_pop) begin
        intensity_read <= intensity_read + 3'd1;
      end
      intensity_count <= intensity_count + 4'(intensity_push) - 4'(intensity_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (intensity_push) begin
      intensity_queue[intensity_write] <= beat_data[31:0];
    end
  end

  assign intensity_available = intensity_count != '0;
  assign intensity = intensity_queue[intensity_read];

  // Record queue
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      record_write <= 1'b0;
      record_read <= 1'b0;
      record_count <= '0;
      record_half <= 1'b0;
    end else begin
      if (record_low_push) begin
        record_half <= 1'b1;
      end
      if (record_high_push) begin
        record_half <= 1'b0;
        record_write <= !record_write;
      end
      if (record_pop) begin
        record_read <= !record_read;
      end
      record_count <= record_count + 2'(record_high_push) - 2'(record_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (record_low_push) begin
      record_low[record_write] <= beat_data;
    end
    if (record_high_push) begin
      record_high[record_write] <= beat_data;
    end
  end

  assign record_available = record_count != '0;
  assign record = {record_high[record_read], record_low[record_read]};

  // Queue bounds
  assert property (@(posedge clk) disable iff (!rst_n) !(intensity_pop && intensity_count == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(record_pop && record_count == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(intensity_push && !intensity_pop &&
                                                         intensity_count == 4'(INTENSITY_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(record_high_push && !record_pop && record_count == 2'd2));

endmodule
