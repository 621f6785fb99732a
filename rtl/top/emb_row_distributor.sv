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
  output logic [SLICES*SLOT_BITS-1:0] slice_row_slot,
  output logic [SLICES*2-1:0]         slice_row_beat,
  output logic [SLICES*BEAT_BITS-1:0] slice_row_data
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

  // DISTRIBUTION REGISTERS
  // One register for each corner of the island, loaded from the port
  // register, feeds the two slices whose ports meet there. One register for
  // both west corners drove four slice pins 160 um apart around the
  // keep-out, a 207 fF net (-544.1 ps on the global route, run record 023).
  // Only the addressed slice sees row_valid, so the four beats of a row stay
  // back to back.
  logic [SLOT_BITS-1:0] south_west_slot;
  logic [1:0]           south_west_beat;
  logic [BEAT_BITS-1:0] south_west_data;
  logic [SLOT_BITS-1:0] south_east_slot;
  logic [1:0]           south_east_beat;
  logic [BEAT_BITS-1:0] south_east_data;
  logic [SLOT_BITS-1:0] north_east_slot;
  logic [1:0]           north_east_beat;
  logic [BEAT_BITS-1:0] north_east_data;
  logic [SLOT_BITS-1:0] north_west_slot;
  logic [1:0]           north_west_beat;
  logic [BEAT_BITS-1:0] north_west_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_row_valid <= '0;
    end else begin
      slice_row_valid <= port_valid & {SLICES{link_up}};
    end
  end

  always_ff @(posedge clk) begin
    south_west_slot <= port_slot;
    south_west_beat <= port_beat;
    south_west_data <= port_data;
    south_east_slot <= port_slot;
    south_east_beat <= port_beat;
    south_east_data <= port_data;
    north_east_slot <= port_slot;
    north_east_beat <= port_beat;
    north_east_data <= port_data;
    north_west_slot <= port_slot;
    north_west_beat <= port_beat;
    north_west_data <= port_data;
  end

  // Island corners in ring order: slices 0 and 7 at the south-west corner,
  // 1 and 2 at the south-east, 3 and 4 at the north-east, 5 and 6 at the
  // north-west
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    if (k == 0 || k == 7) begin : g_south_west
      assign slice_row_slot[k*SLOT_BITS +: SLOT_BITS] = south_west_slot;
      assign slice_row_beat[k*2 +: 2] = south_west_beat;
      assign slice_row_data[k*BEAT_BITS +: BEAT_BITS] = south_west_data;
    end else if (k <= 2) begin : g_south_east
      assign slice_row_slot[k*SLOT_BITS +: SLOT_BITS] = south_east_slot;
      assign slice_row_beat[k*2 +: 2] = south_east_beat;
      assign slice_row_data[k*BEAT_BITS +: BEAT_BITS] = south_east_data;
    end else if (k <= 4) begin : g_north_east
      assign slice_row_slot[k*SLOT_BITS +: SLOT_BITS] = north_east_slot;
      assign slice_row_beat[k*2 +: 2] = north_east_beat;
      assign slice_row_data[k*BEAT_BITS +: BEAT_BITS] = north_east_data;
    end else begin : g_north_west
      assign slice_row_slot[k*SLOT_BITS +: SLOT_BITS] = north_west_slot;
      assign slice_row_beat[k*2 +: 2] = north_west_beat;
      assign slice_row_data[k*BEAT_BITS +: BEAT_BITS] = north_west_data;
    end
  end

endmodule
