include = ["signoff/scaup_emb.limits.toml", "signoff/scaup_emb_power.toml"]
design = "designs/scaup_emb.json"
patience = 4

# The routed slice's views; CI's early check reads those of the placed slice
[vars]
slice_views = "build/emb_slice/views"

[files]
synth = "build/scaup_emb/synth.v"
odb = "build/scaup_emb/final.odb"
gds = "build/scaup_emb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scaup_emb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scaup_emb/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/scaup_emb/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/scaup_emb/bist.sdc"]

# Every pin is driven by a buffer of the neighbouring block and sees about 25 um of wire and one buffer input
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In shift the functional ports keep the budgets that they have at speed
[[timing.port]]
name = ["lookup_*", "pooled_*"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["request_*", "row_*"]
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.64]

# Scan ports: the tester owns 40% of the core period on each side in every mode, 4 ns at the shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "emb_slice"
lef = "$slice_views/emb_slice.lef"
gds = "build/emb_slice/final.gds"
lib = { slow = "$slice_views/emb_slice_slow.lib", fast = "$slice_views/emb_slice_fast.lib", typical = "$slice_views/emb_slice_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "emb_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the unit chains run through the slices' scan inputs, which a slice reads only while scan_en is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_hop_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock branch to another, and at every hop between slices"

[[allow]]
what = "constant_output"
names = ["pooled_kind[1]", "pooled_kind[3]", "pooled_kind[5]", "pooled_kind[7]", "pooled_kind[9]", "pooled_kind[11]", "pooled_kind[13]", "pooled_kind[15]"]
reason = "the upper bit of each lane's two-bit pooled_kind is always low: the pooled stream carries sum beats (0) and status answers (1) only, as the interface specifies"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap_bist_sync.request", "u_tap_bist_sync.answer", "u_tap.test_logic_reset"]
reason = "BIST handshake between tck and clk: the request toggle and the Test-Logic-Reset flag into clk, and the answer toggle into tck, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_mask"]
to = ["u_tap_bist_sync.run_mask"]
reason = "the macro mask is written at the same Update-DR as the request toggle and is taken in clk only when the synchronized request arrives, long before the next Update-DR"

[[crossing]]
scheme = "qualified"
from = ["u_bist_controller.fail", "u_bist_controller.fail_mask", "u_tap_bist_sync.answer_done"]
to = ["u_tap_bist_sync.status_fail", "u_tap_bist_sync.status_mask", "u_tap_bist_sync.done_q"]
reason = "the fail bits, their mask and the kind of answer are written in clk no later than the answer toggle and stay until the next request, and they are taken in tck only when the synchronized answer matches the pending request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_rst_sync.meta"]
modes = ["func", "bist"]
reason = "the core reset enters clk through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizer is bypassed, so that the tester drives the core reset of every register directly"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n is the TAP's asynchronous reset (IEEE 1149.1): it clears the TAP controller, its registers, the BIST request and status flops and the answer synchronizer at once, and is released with tck stopped; it reaches clk only through the Test-Logic-Reset flag"
