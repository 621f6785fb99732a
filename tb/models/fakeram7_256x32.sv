`timescale 1ns/1ps

module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0]  wd_in,
  output logic [31:0]  rd_out
);

  localparam int BITS = 32;
  localparam int FAULT_BIT = 19;

  logic [BITS-1:0] mem [0:255];
  logic [BITS-1:0] stuck;

  // FAULT INJECTION
  initial begin
    string name;
    string here;
    stuck = '0;
    here = $sformatf("%m");
    if ($value$plusargs("bist_fault=%s", name) && name.len() > 0) begin
      for (int i = 0; i + name.len() <= here.len(); i++) begin
        if (here.substr(i, i + name.len() - 1) == name) begin
          stuck[FAULT_BIT] = 1'b1;
          $display("fakeram: bit %0d stuck at 1 in %s", FAULT_BIT, here);
          break;
        end
      end
    end
  end

  // The kit's model ORs a write into the old word; this one stores it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in | stuck;
      rd_out <= mem[addr_in] | stuck;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
