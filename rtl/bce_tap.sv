// IEEE 1149.1 test access port with IDCODE, BYPASS and the two BIST instructions.
// The sixteen-state controller, the 4-bit instruction register and one 184-bit data shift register run on tck;
// the data register's length follows the instruction (1, 32 or 184 bits). Every register is cleared directly
// by trst_n, so the port resets with tck stopped, and TDO is registered on the falling edge of tck.
module bce_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic jtag_tms,
  input  logic jtag_tdi,
  output logic jtag_tdo,
  output logic bist_start,
  input  logic [183:0] bist_result
);

  import bce_pkg::*;

  typedef enum logic [3:0] {
    EXIT2_DR = 4'h0,
    EXIT1_DR = 4'h1,
    SHIFT_DR = 4'h2,
    PAUSE_DR = 4'h3,
    SELECT_IR_SCAN = 4'h4,
    UPDATE_DR = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR_SCAN = 4'h7,
    EXIT2_IR = 4'h8,
    EXIT1_IR = 4'h9,
    SHIFT_IR = 4'hA,
    PAUSE_IR = 4'hB,
    RUN_TEST_IDLE = 4'hC,
    UPDATE_IR = 4'hD,
    CAPTURE_IR = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'h2;
  localparam logic [3:0] INSTRUCTION_BIST_START = 4'h8;
  localparam logic [3:0] INSTRUCTION_BIST_RESULT = 4'h9;

  // Bits 1:0 are 01 as the standard asks
  localparam logic [3:0] INSTRUCTION_CAPTURE = 4'b0001;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [183:0] data_shift;
  logic [183:0] data_shifted;
  logic select_idcode;
  logic select_result;
  logic select_start;

  // Controller
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: begin
        if (jtag_tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      RUN_TEST_IDLE: begin
        if (jtag_tms) begin
          state_next = SELECT_DR_SCAN;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_DR_SCAN: begin
        if (jtag_tms) begin
          state_next = SELECT_IR_SCAN;
        end else begin
          state_next = CAPTURE_DR;
        end
      end
      CAPTURE_DR: begin
        if (jtag_tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      SHIFT_DR: begin
        if (jtag_tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      EXIT1_DR: begin
        if (jtag_tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      PAUSE_DR: begin
        if (jtag_tms) begin
          state_next = EXIT2_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      EXIT2_DR: begin
        if (jtag_tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      UPDATE_DR: begin
        if (jtag_tms) begin
          state_next = SELECT_DR_SCAN;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_IR_SCAN: begin
        if (jtag_tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = CAPTURE_IR;
        end
      end
      CAPTURE_IR: begin
        if (jtag_tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      SHIFT_IR: begin
        if (jtag_tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      EXIT1_IR: begin
        if (jtag_tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      PAUSE_IR: begin
        if (jtag_tms) begin
          state_next = EXIT2_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      EXIT2_IR: begin
        if (jtag_tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      UPDATE_IR: begin
        if (jtag_tms) begin
          state_next = SELECT_DR_SCAN;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
      instruction_shift <= '0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        instruction <= INSTRUCTION_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end

      if (state == CAPTURE_IR) begin
        instruction_shift <= INSTRUCTION_CAPTURE;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
      end
    end
  end

  // Data registers
  // EXTEST, SAMPLE/PRELOAD and every unassigned code select BYPASS
  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_result = instruction == INSTRUCTION_BIST_RESULT;
  assign select_start = instruction == INSTRUCTION_BIST_START;

  always_comb begin
    data_shifted = {jtag_tdi, data_shift[183:1]};
    if (select_idcode) begin
      data_shifted[31] = jtag_tdi;
    end else if (!select_result) begin
      data_shifted[0] = jtag_tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_result) begin
        data_shift <= bist_result;
      end else if (select_idcode) begin
        data_shift[31:0] <= TAP_IDCODE;
      end else begin
        data_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  assign bist_start = state == UPDATE_DR && select_start && data_shift[0];

  // Test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= data_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
