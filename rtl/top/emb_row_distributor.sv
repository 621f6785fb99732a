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
  // One register for the slices whose ports face the island's west corners
  // and one for those at its east corners, each loaded from the port
  // register, so that no path crosses both the east column and the island
  // after a register that also feeds the near slices. The data fields are
  // shared by the slices of a side, and only the addressed slice sees
  // row_valid, so the four beats of a row stay back to back.
  localparam logic [SLICES-1:0] WEST_CORNER_SLICES = 8'b1110_0001;  // SW, N, NW and W

  logic [SLOT_BITS-1:0] west_slot;
  logic [1:0]           west_beat;
  logic [BEAT_BITS-1:0] west_data;
  logic [SLOT_BITS-1:0] east_slot;
  logic [1:0]           east_beat;
  logic [BEAT_BITS-1:0] east_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_row_valid <= '0;
    end else begin
      slice_row_valid <= port_valid & {SLICES{link_up}};
    end
  end

  always_ff @(posedge clk) begin
    west_slot <= port_slot;
    west_beat <= port_beat;
    west_data <= port_data;
    east_slot <= port_slot;
    east_beat <= port_beat;
    east_data <= port_data;
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    assign slice_row_slot[k*SLOT_BITS +: SLOT_BITS] = WEST_CORNER_SLICES[k] ? west_slot : east_slot;
    assign slice_row_beat[k*2 +: 2] = WEST_CORNER_SLICES[k] ? west_beat : east_beat;
    assign slice_row_data[k*BEAT_BITS +: BEAT_BITS] = WEST_CORNER_SLICES[k] ? west_data : east_data;
  end

endmodule
