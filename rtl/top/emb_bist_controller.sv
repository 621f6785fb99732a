// March C- sequencer on the core clock for the slices' macro collars.
module emb_bist_controller
  import emb_pkg::*;
#(
  localparam int SLICE_MACROS = MACRO_BANK1 + 1,
  localparam int MACROS = SLICES * SLICE_MACROS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // FROM THE TAP CROSSING
  input  logic                      start,
  input  logic [MACROS-1:0]         run_mask,
  input  logic                      cancel,

  // STATUS
  output logic                      running,
  output logic                      finished,   // one cycle at the normal end of a run
  output logic [MACROS-1:0]         fail,
  output logic [MACROS-1:0]         fail_mask,  // mask of the run that set fail

  // SLICE COLLARS
  output logic [SLICES-1:0]         bist_en,
  output logic [MACROS-1:0]         bist_sel,
  output logic [SLICES-1:0]         bist_clear,
  output logic [SLICES-1:0]         bist_ce,
  output logic [SLICES-1:0]         bist_we,
  output logic [SLICES*8-1:0]       bist_addr,
  output logic [SLICES-1:0]         bist_data,
  input  logic [MACROS-1:0]         bist_fail
);

  localparam int LAST_ELEMENT = 5;
  // Command register, collar register, macro read and compare, sticky fail
  // and the top's own fail register, with margin.
  localparam int DRAIN_CYCLES = 12;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN,
    FINISH
  } phase_t;

  // CLOCK GATE
  // The sequencer and the collar command registers only run during a test.
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = running || start || !rst_n;

  emb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RUN STATE
  phase_t     phase;
  logic [2:0] element;
  logic [7:0] step;
  logic       second_op;
  logic [3:0] drain_count;
  logic       last_step;
  logic       two_ops;

  assign two_ops = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
  assign last_step = (step == 8'hFF) && (!two_ops || second_op);

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      running <= 1'b0;
      finished <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      finished <= 1'b0;
    end else if (phase == FINISH) begin
      running <= 1'b0;
      finished <= 1'b1;
    end else begin
      finished <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || cancel) begin
      phase <= IDLE;
      element <= '0;
      step <= '0;
      second_op <= 1'b0;
      drain_count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= CLEAR;
          end
        end
        CLEAR: begin
          element <= '0;
          step <= '0;
          second_op <= 1'b0;
          phase <= MARCH;
        end
        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            step <= step + 1'b1;
          end
          if (last_step) begin
            step <= '0;
            if (element == 3'(LAST_ELEMENT)) begin
              drain_count <= 4'(DRAIN_CYCLES);
              phase <= DRAIN;
            end else begin
              element <= element + 1'b1;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 1'b1;
          if (drain_count == 4'd1) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // MARCH COMMAND
  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  logic       command_we;
  logic       command_data;
  logic [7:0] command_addr;
  logic       read_ones;

  assign read_ones = (element == 3'd2) || (element == 3'd4);
  assign command_we = (element == 3'd0) || second_op;
  assign command_data = second_op ? !read_ones : read_ones;
  assign command_addr = ((element == 3'd3) || (element == 3'd4)) ? ~step : step;

  // COLLAR COMMAND REGISTERS
  // One copy per slice, placed toward that slice's corner of the island.
  always_ff @(posedge gated_clk) begin
    if (!rst_n || cancel) begin
      bist_en <= '0;
      bist_clear <= '0;
      bist_ce <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        bist_en[k] <= (phase == CLEAR) || (phase == MARCH) || (phase == DRAIN);
        bist_clear[k] <= (phase == CLEAR);
        bist_ce[k] <= (phase == MARCH);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < SLICES; k++) begin
      bist_sel[k*SLICE_MACROS +: SLICE_MACROS] <= run_mask[k*SLICE_MACROS +: SLICE_MACROS];
      bist_we[k] <= command_we;
      bist_addr[k*8 +: 8] <= command_addr;
      bist_data[k] <= command_data;
    end
  end

  // FAIL CAPTURE
  logic [MACROS-1:0] fail_q;

  always_ff @(posedge gated_clk) begin
    fail_q <= bist_fail;
    if (phase == DRAIN && drain_count == 4'd1) begin
      fail <= fail_q & run_mask;
      fail_mask <= run_mask;
    end
  end

endmodule
