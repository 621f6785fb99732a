// Two-entry release queue fed by hits on filled slots and by the waiter walk.
module emb_release (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hit_valid,       // caller checked hit_space
  input  logic [6:0]  hit_slot,
  input  logic [15:0] hit_tag,
  output logic        hit_space,

  input  logic        walk_valid,
  input  logic [6:0]  walk_slot,
  input  logic [15:0] walk_tag,
  output logic        walk_ready,

  output logic        release_valid,
  output logic [6:0]  release_slot,
  output logic [15:0] release_tag,
  input  logic        release_ready
);

  logic [1:0]  count;
  logic [22:0] entry0;
  logic [22:0] entry1;
  logic        push;
  logic        pop;
  logic [22:0] push_data;

  assign hit_space = (count != 2'd2);
  assign walk_ready = hit_space && !hit_valid;
  assign push = hit_valid || (walk_valid && walk_ready);
  assign push_data = hit_valid ? {hit_slot, hit_tag} : {walk_slot, walk_tag};
  assign pop = release_valid && release_ready;

  assign release_valid = (count != 2'd0);
  assign release_slot = entry0[22:16];
  assign release_tag = entry0[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry0 <= (count == 2'd2) ? entry1 : push_data;
    end else if (count == 2'd0) begin
      entry0 <= push_data;
    end
    if (count == 2'd2 && pop) begin
      entry1 <= push_data;
    end else if (count == 2'd1 && !pop) begin
      entry1 <= push_data;
    end
  end

endmodule
