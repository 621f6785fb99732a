// IEEE 1149.1 test access port with the BIST control and status registers.
module emb_tap
  import emb_pkg::*;
#(
  localparam int MACROS = SLICES * (MACRO_BANK1 + 1)
) (
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,

  // BIST REGISTERS
  output logic [MACROS-1:0] bist_mask,
  output logic              bist_start_write, // valid at the falling edge of tck
  output logic              test_logic_reset,
  input  logic              status_done,
  input  logic              status_running,
  input  logic [MACROS-1:0] status_fail,
  input  logic [MACROS-1:0] status_mask
);

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam int CTRL_BITS = MACROS + 1;
  localparam int STATUS_BITS = 2 * MACROS + 2;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // STATE MACHINE
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register. tdi enters at the
  // length of the selected one, and unknown codes act as BYPASS.
  logic [STATUS_BITS-1:0] dr_shift;
  int                     dr_length;

  always_comb begin
    case (ir)
      IR_IDCODE:      dr_length = 32;
      IR_BIST_CTRL:   dr_length = CTRL_BITS;
      IR_BIST_STATUS: dr_length = STATUS_BITS;
      IR_BYPASS:      dr_length = 1;
      default:        dr_length = 1;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift <= STATUS_BITS'(UNIT_ID);
        IR_BIST_CTRL:   dr_shift <= STATUS_BITS'({1'b0, bist_mask});
        IR_BIST_STATUS: dr_shift <= {status_mask, status_running, status_done, status_fail};
        default:        dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < STATUS_BITS; i++) begin
        if (i == dr_length - 1) begin
          dr_shift[i] <= tdi;
        end else if (i < dr_length - 1) begin
          dr_shift[i] <= dr_shift[i+1];
        end
      end
    end
  end

  // TEST-LOGIC-RESET FLAG
  // A flop copy of the state decode, so that the core clock side gets a
  // clean level whether the state was reached through trst_n or tms.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_logic_reset <= 1'b1;
    end else begin
      test_logic_reset <= (state_next == TEST_LOGIC_RESET);
    end
  end

  // BIST CONTROL
  // The mask and the start are updated at the falling edge of TCK in
  // Update-DR, half a TCK period before the state is left.
  assign bist_start_write = (state == UPDATE_DR) && (ir == IR_BIST_CTRL) && dr_shift[MACROS];

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_mask <= '0;
    end else if ((state == UPDATE_DR) && (ir == IR_BIST_CTRL)) begin
      bist_mask <= dr_shift[MACROS-1:0];
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
