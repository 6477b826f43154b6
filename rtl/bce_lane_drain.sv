// Drain port of the lane. Calls wait in a queue sized for every cluster in flight; an updated record read from
// its bank waits in a two-beat buffer. The output register sends a record's second half first, then calls, then
// a record's first half, and it reloads when it is empty or its beat is taken.
module bce_lane_drain #(parameter int CALL_DEPTH = 16) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic call_write,
  input  logic [7:0] call,
  output logic call_pop,
  input  logic read_grant,
  input  logic [127:0] read_record,
  output logic read_free,
  output logic idle,
  output logic drain_valid,
  input  logic drain_ready,
  output logic [1:0] drain_kind,
  output logic [63:0] drain_data
);

  localparam int POINTER_WIDTH = $clog2(CALL_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(CALL_DEPTH - 1);

  localparam logic [1:0] KIND_RECORD_LOW = 2'd0;
  localparam logic [1:0] KIND_RECORD_HIGH = 2'd1;
  localparam logic [1:0] KIND_CALL = 2'd2;

  logic [7:0] call_queue [CALL_DEPTH];
  logic [POINTER_WIDTH-1:0] call_write_entry;
  logic [POINTER_WIDTH-1:0] call_read_entry;
  logic [POINTER_WIDTH:0] call_count;
  logic call_available;

  logic [2:0] read_pending;
  logic [63:0] record_low;
  logic [63:0] record_high;
  logic low_valid;
  logic high_valid;

  logic output_free;
  logic send_high;
  logic send_call;
  logic send_low;

  // Output selection
  assign output_free = !drain_valid || drain_ready;
  assign call_available = call_count != '0;
  assign send_high = output_free && high_valid && !low_valid;
  assign send_call = output_free && !send_high && call_available;
  assign send_low = output_free && !send_high && !send_call && low_valid;
  assign call_pop = send_call;

  // Call queue
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      call_write_entry <= '0;
      call_read_entry <= '0;
      call_count <= '0;
    end else begin
      if (call_write) begin
        call_write_entry <= call_write_entry == LAST_ENTRY ? '0 : call_write_entry + 1'b1;
      end
      if (send_call) begin
        call_read_entry <= call_read_entry == LAST_ENTRY ? '0 : call_read_entry + 1'b1;
      end
      call_count <= call_count + (POINTER_WIDTH + 1)'(call_write) - (POINTER_WIDTH + 1)'(send_call);
    end
  end

  always_ff @(posedge clk) begin
    if (call_write) begin
      call_queue[call_write_entry] <= call;
    end
  end

  // Record buffer
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_pending <= '0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], read_grant};
      if (read_pending[2]) begin
        low_valid <= 1'b1;
        high_valid <= 1'b1;
      end else begin
        if (send_low) begin
          low_valid <= 1'b0;
        end
        if (send_high) begin
          high_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending[2]) begin
      record_low <= read_record[63:0];
      record_high <= read_record[127:64];
    end
  end

  assign read_free = read_pending == '0 && !low_valid && !high_valid;
  assign idle = read_free && !call_available && !drain_valid;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      drain_valid <= 1'b0;
    end else if (output_free) begin
      drain_valid <= send_high || send_call || send_low;
    end
  end

  always_ff @(posedge clk) begin
    if (send_high) begin
      drain_kind <= KIND_RECORD_HIGH;
      drain_data <= record_high;
    end else if (send_call) begin
      drain_kind <= KIND_CALL;
      drain_data <= {56'b0, call_queue[call_read_entry]};
    end else if (send_low) begin
      drain_kind <= KIND_RECORD_LOW;
      drain_data <= record_low;
    end
  end

  // Queue bound
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(call_write && !send_call && call_count == (POINTER_WIDTH + 1)'(CALL_DEPTH)));

endmodule
