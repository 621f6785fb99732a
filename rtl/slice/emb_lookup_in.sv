// Lookup lane input: skid buffer, split of lookups from sample ends.
module emb_lookup_in
  import emb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        swept,

  input  logic        lookup_valid,
  input  logic [1:0]  lookup_kind,
  input  logic [31:0] lookup_row,
  input  logic [15:0] lookup_tag,
  output logic        lookup_ready,

  // lookups toward the bucket pipeline
  output logic        head_valid,
  output logic [31:0] head_row,
  output logic [15:0] head_tag,
  input  logic        head_take,

  output logic        end_valid,
  output logic [15:0] end_tag,
  output logic [7:0]  end_count,
  input  logic        end_ready,

  output logic        count_lookup
);

  logic        main_valid;
  logic        main_end;
  logic [31:0] main_row;
  logic [15:0] main_tag;
  logic        skid_valid;
  logic        skid_end;
  logic [31:0] skid_row;
  logic [15:0] skid_tag;
  logic        transfer;
  logic        end_load;
  logic        pop;

  assign transfer = lookup_valid && lookup_ready;

  // HEAD OF THE LANE
  assign head_valid = main_valid && !main_end;
  assign head_row = main_row;
  assign head_tag = main_tag;

  assign end_load = main_valid && main_end && (!end_valid || end_ready);
  assign pop = end_load || (head_valid && head_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      lookup_ready <= 1'b0;
    end else begin
      if (pop || !main_valid) begin
        if (skid_valid) begin
          main_valid <= 1'b1;
        end else begin
          main_valid <= transfer;
        end
        skid_valid <= 1'b0;
      end else if (transfer) begin
        skid_valid <= 1'b1;
      end
      lookup_ready <= swept && !(skid_valid && !pop) && !(transfer && main_valid && !pop);
    end
  end

  // DATA PATH
  always_ff @(posedge clk) begin
    if (pop || !main_valid) begin
      if (skid_valid) begin
        main_end <= skid_end;
        main_row <= skid_row;
        main_tag <= skid_tag;
      end else begin
        main_end <= (lookup_kind == KIND_SAMPLE_END);
        main_row <= lookup_row;
        main_tag <= lookup_tag;
      end
    end
    if (transfer) begin
      skid_end <= (lookup_kind == KIND_SAMPLE_END);
      skid_row <= lookup_row;
      skid_tag <= lookup_tag;
    end
  end

  // SAMPLE ENDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else if (end_load) begin
      end_valid <= 1'b1;
    end else if (end_ready) begin
      end_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (end_load) begin
      end_tag <= main_tag;
      end_count <= main_row[7:0];
    end
  end

  // LOOKUP EVENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_lookup <= 1'b0;
    end else begin
      count_lookup <= transfer && (lookup_kind == KIND_LOOKUP);
    end
  end

endmodule
