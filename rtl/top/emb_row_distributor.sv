// Returned-row beats from the east port register to the slice that asked.
module emb_row_distributor
  import emb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_up,

  // EAST PINS
  input  logic                 row_valid,
  input  logic [2:0]           row_slice,
  input  logic [SLOT_BITS-1:0] row_slot,
  input  logic [1:0]           row_beat,
  input  logic [BEAT_BITS-1:0] row_data,

  // SLICES
  output logic [SLICES-1:0]    slice_row_valid,
  output logic [SLOT_BITS-1:0] slice_row_slot,
  output logic [1:0]           slice_row_beat,
  output logic [BEAT_BITS-1:0] slice_row_data
);

  // EAST PORT REGISTER
  // The slice is decoded at the pins, so that the path across the east
  // column to the distribution register is wire alone.
  logic [SLICES-1:0]    port_valid;
  logic [SLOT_BITS-1:0] port_slot;
  logic [1:0]           port_beat;
  logic [BEAT_BITS-1:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        port_valid[k] <= row_valid && link_up && (row_slice == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    port_slot <= row_slot;
    port_beat <= row_beat;
    port_data <= row_data;
  end

  // DISTRIBUTION REGISTER
  // The data fields are shared by all slices, and only the addressed slice
  // sees row_valid, so the four beats of a row stay back to back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_row_valid <= '0;
    end else begin
      slice_row_valid <= port_valid & {SLICES{link_up}};
    end
  end

  always_ff @(posedge clk) begin
    slice_row_slot <= port_slot;
    slice_row_beat <= port_beat;
    slice_row_data <= port_data;
  end

endmodule
