// Invertible XOR-shift mix of a row ID into bucket index and bucket tag.
module emb_hash (
  input  logic [31:0] row,
  output logic [7:0]  bucket,
  output logic [23:0] tag
);

  logic [31:0] mix1;
  logic [31:0] mix2;
  logic [31:0] mix3;

  assign mix1 = row ^ (row << 13);
  assign mix2 = mix1 ^ (mix1 >> 17);
  assign mix3 = mix2 ^ (mix2 << 5);

  assign bucket = mix3[7:0];
  assign tag = mix3[31:8];

endmodule
