// Returned-row check: passes beats of pending slots to the row buffer and marks rows filled.
module emb_fill (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         row_valid,
  input  logic [6:0]   row_slot,
  input  logic [1:0]   row_beat,
  input  logic [127:0] row_data,

  output logic [6:0]   check_slot,
  input  logic         check_pending,

  output logic         fill_valid,
  output logic [6:0]   fill_slot,
  output logic [1:0]   fill_beat,
  output logic [127:0] fill_data,

  output logic         done,            // beat 3 of a pending slot passed
  output logic [6:0]   done_slot
);

  logic         beat_valid;
  logic [6:0]   beat_slot;
  logic [1:0]   beat_number;
  logic [127:0] beat_data;
  logic         accept;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_slot <= row_slot;
    beat_number <= row_beat;
    beat_data <= row_data;
  end

  // CHECK
  // A row is taken or dropped whole at its beat 0. A repeat that starts while
  // its slot is free would otherwise fill the slot with its later beats if a
  // lookup allocated the slot in the middle of the row.
  logic row_taken;

  assign check_slot = beat_slot;
  assign accept = beat_valid && (beat_number == 2'd0 ? check_pending : row_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_taken <= 1'b0;
    end else if (beat_valid && beat_number == 2'd0) begin
      row_taken <= check_pending;
    end
  end

  assign done = accept && (beat_number == 2'd3);
  assign done_slot = beat_slot;

  // The port register feeds the row buffer directly, so an accepted beat is on fill_* in the cycle
  // in which its slot is checked.
  assign fill_valid = accept;
  assign fill_slot = beat_slot;
  assign fill_beat = beat_number;
  assign fill_data = beat_data;

  // BEAT ORDER
  // Beats 0 to 3 of one row arrive in consecutive cycles.
  logic       previous_valid;
  logic [6:0] previous_slot;
  logic [1:0] previous_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= beat_valid;
    end
    previous_slot <= beat_slot;
    previous_beat <= beat_number;
  end

`ifndef SYNTHESIS
  logic [3:0] reset_history = '0;  // rst_n low at each of the last four edges
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    reset_seen <= reset_seen || &reset_history;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && beat_valid && beat_number != 2'd0) begin
      assert (previous_valid && previous_slot == beat_slot && previous_beat == beat_number - 2'd1);
    end
    if (rst_n && reset_seen && previous_valid && previous_beat != 2'd3) begin
      assert (beat_valid && beat_slot == previous_slot && beat_number == previous_beat + 2'd1);
    end
  end
`endif

endmodule
