// BIST collar: puts the four macros of the slice on the March command and checks their reads.
module emb_bist_collar (
  input  logic         clk,

  // March command from the top
  input  logic         bist_en,
  input  logic [3:0]   bist_sel,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [3:0]   bist_fail,

  // Functional side
  input  logic         bucket_ce,
  input  logic         bucket_we,
  input  logic [7:0]   bucket_addr,
  input  logic [127:0] bucket_wdata,
  input  logic         waiter_ce,
  input  logic         waiter_we,
  input  logic [7:0]   waiter_addr,
  input  logic [31:0]  waiter_wdata,
  input  logic         bank0_ce,
  input  logic         bank0_we,
  input  logic [7:0]   bank0_addr,
  input  logic [127:0] bank0_wdata,
  input  logic         bank1_ce,
  input  logic         bank1_we,
  input  logic [7:0]   bank1_addr,
  input  logic [127:0] bank1_wdata,

  // Macro side
  output logic         bucket_macro_ce,
  output logic         bucket_macro_we,
  output logic [7:0]   bucket_macro_addr,
  output logic [127:0] bucket_macro_wdata,
  input  logic [127:0] bucket_macro_rdata,
  output logic         waiter_macro_ce,
  output logic         waiter_macro_we,
  output logic [7:0]   waiter_macro_addr,
  output logic [31:0]  waiter_macro_wdata,
  input  logic [31:0]  waiter_macro_rdata,
  output logic         bank0_macro_ce,
  output logic         bank0_macro_we,
  output logic [7:0]   bank0_macro_addr,
  output logic [127:0] bank0_macro_wdata,
  input  logic [127:0] bank0_macro_rdata,
  output logic         bank1_macro_ce,
  output logic         bank1_macro_we,
  output logic [7:0]   bank1_macro_addr,
  output logic [127:0] bank1_macro_wdata,
  input  logic [127:0] bank1_macro_rdata
);

  // The collar keeps no reset, since the functional reset is held during BIST
  // and the controller clears the fail bits before a run.

  // COMMAND REGISTER
  logic [3:0] test;
  logic       test_ce;
  logic       test_we;
  logic [7:0] test_addr;
  logic       test_data;
  logic       clear;

  always_ff @(posedge clk) begin
    test <= bist_en ? bist_sel : 4'd0;
    test_ce <= bist_ce;
    test_we <= bist_we;
    test_addr <= bist_addr;
    test_data <= bist_data;
    clear <= bist_clear;
  end

  // MACRO PORTS
  assign bucket_macro_ce = test[0] ? test_ce : bucket_ce;
  assign bucket_macro_we = test[0] ? test_we : bucket_we;
  assign bucket_macro_addr = test[0] ? test_addr : bucket_addr;
  assign bucket_macro_wdata = test[0] ? {128{test_data}} : bucket_wdata;

  assign waiter_macro_ce = test[1] ? test_ce : waiter_ce;
  assign waiter_macro_we = test[1] ? test_we : waiter_we;
  assign waiter_macro_addr = test[1] ? test_addr : waiter_addr;
  assign waiter_macro_wdata = test[1] ? {32{test_data}} : waiter_wdata;

  assign bank0_macro_ce = test[2] ? test_ce : bank0_ce;
  assign bank0_macro_we = test[2] ? test_we : bank0_we;
  assign bank0_macro_addr = test[2] ? test_addr : bank0_addr;
  assign bank0_macro_wdata = test[2] ? {128{test_data}} : bank0_wdata;

  assign bank1_macro_ce = test[3] ? test_ce : bank1_ce;
  assign bank1_macro_we = test[3] ? test_we : bank1_we;
  assign bank1_macro_addr = test[3] ? test_addr : bank1_addr;
  assign bank1_macro_wdata = test[3] ? {128{test_data}} : bank1_wdata;

  // COMPARE
  // Read data is compared as it leaves the macro, one cycle after the read
  // was applied, and the result updates the fail bit one cycle later.
  logic [3:0] check;
  logic       expect_bit;
  logic [3:0] mismatch;
  logic [3:0] mismatch_q;

  always_ff @(posedge clk) begin
    check <= test & {4{test_ce && !test_we}};
    expect_bit <= test_data;
  end

  assign mismatch[0] = check[0] && bucket_macro_rdata != {128{expect_bit}};
  assign mismatch[1] = check[1] && waiter_macro_rdata != {32{expect_bit}};
  assign mismatch[2] = check[2] && bank0_macro_rdata != {128{expect_bit}};
  assign mismatch[3] = check[3] && bank1_macro_rdata != {128{expect_bit}};

  always_ff @(posedge clk) begin
    mismatch_q <= mismatch;
    bist_fail <= clear ? 4'd0 : bist_fail | mismatch_q;
  end

endmodule
