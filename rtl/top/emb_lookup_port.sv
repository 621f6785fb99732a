// Lookup port of one west lane, placed beside its pins.
module emb_lookup_port
  import emb_pkg::*;
(
  input  logic                   clk,

  // LOOKUP PINS
  input  logic                   lookup_valid,
  input  logic [1:0]             lookup_kind,
  input  logic [ROW_ID_BITS-1:0] lookup_row,
  input  logic [TAG_BITS-1:0]    lookup_tag,
  output logic                   lookup_ready,
  output logic                   lookup_credit,

  // STRIP
  output logic                   in_valid,
  output logic [1:0]             in_kind,
  output logic [ROW_ID_BITS-1:0] in_row,
  output logic [TAG_BITS-1:0]    in_tag,
  input  logic                   ready_next,       // ready register of the strip
  input  logic                   credit_next       // credit register of the strip
);

  // PORT REGISTERS
  // The pins reach only these flops, and the strip's registers drive the
  // column crossing toward them, so no gate stands at either end of it. None
  // has a reset: the strip clears ready and credit while the lane is in reset,
  // and ignores in_valid then.
  always_ff @(posedge clk) begin
    in_valid <= lookup_valid && lookup_ready;
    in_kind <= lookup_kind;
    in_row <= lookup_row;
    in_tag <= lookup_tag;
    lookup_ready <= ready_next;
    lookup_credit <= credit_next;
  end

endmodule
