# Icarus Verilog 13 does not compile the RTL as written. It rejects the
# concurrent assertions (a property with |-> under disable iff), a variable
# index into a two-dimensional packed array in always_comb (emb_slot_table,
# emb_xbar_source), and an enum assigned from a conditional of two enum
# constants (emb_waiter). The RTL is therefore elaborated by Yosys's
# SystemVerilog front end and written back as plain Verilog, with the same
# registers and no optimization, and Icarus runs that.
set output $::env(FOURSTATE_OUT)
set slice_files $::env(FOURSTATE_SLICE_RTL)
set top_files $::env(FOURSTATE_TOP_RTL)

# MACROS AND KIT CELLS AS BLACK BOXES
# Icarus takes their behaviour from the fakeram models and the kit's cell models.
set stubs $output/stubs.v
set file [open $stubs w]
puts $file "(* blackbox *) module fakeram_256x128 (input clk, input ce_in, input we_in, input \[7:0\] addr_in, input \[127:0\] wd_in, output \[127:0\] rd_out); endmodule"
puts $file "(* blackbox *) module fakeram7_256x32 (input clk, input ce_in, input we_in, input \[7:0\] addr_in, input \[31:0\] wd_in, output \[31:0\] rd_out); endmodule"
puts $file "(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule"
close $file

# SLICE
yosys read_verilog -sv $stubs
yosys read_slang --ignore-assertions --top emb_slice {*}$slice_files
yosys hierarchy -top emb_slice
yosys proc
yosys bwmuxmap
yosys opt_clean
yosys write_verilog -noattr $output/emb_slice.v
yosys blackbox emb_slice
yosys write_verilog -blackboxes $output/emb_slice_stub.v
yosys design -reset

# TOP, WITH THE SLICE AS A BLACK BOX
yosys read_verilog -sv $output/emb_slice_stub.v
yosys read_slang --ignore-assertions --top scaup_emb {*}$top_files
yosys hierarchy -top scaup_emb
yosys proc
yosys bwmuxmap
yosys opt_clean
yosys write_verilog -noattr $output/scaup_emb.v
