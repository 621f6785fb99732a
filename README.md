# Scaup-EMB

Scaup-EMB is the embedding cache and all-to-all staging unit of a recommendation-training accelerator, one per HBM
stack. Lookups arrive on eight west lanes, are cached in eight identical slices (`emb_slice`, four SRAM macros
each), fetch missing rows from remote shards over the east edge, and leave as FP32 sums pooled per sample. The top
level (`scaup_emb`) holds the 8x8 crossbar, the request arbiter, the configuration decoder, memory BIST and an
IEEE 1149.1 TAP. It is implemented in ASAP7 for 850 MHz.

![placed top](runs/img/018_top_placed.png)

The picture is a placement-density map of the placed top from run 018: eight slices in a ring around the island,
each with its macro corner shaded, the keep-out at the island's west side, the west lanes in a strip along the
island's west edge with their pooled ports in four bands beside the pin groups on the west edge, and repeaters in the
vertical channels.

## Status

The slice of run 015 is routed, extracted and through GDS, and a whole `signoff run` on it gives SIGNOFF PASS
(runs/015, commit `4eec523`). Since then the slice leaves M6 outside its macro corner to the top (design review P1,
runs/016). Rebuilt with that change, the slice routes clean in about 4 hours, passes the scan shift through its 8
chains and the four-state run on its final netlist, and its whole `signoff run` passes 26 checks and fails one: slew
at three pins, up to 330.5 ps against the library's 320 ps (runs/017). So this slice is not signed off. The slice's
global route now repairs slew and capacitance to 80% of their limits (43 nets, 75 buffers, setup +4.9 ps and hold
+7.2 ps after the repair, runs/018); the slice is rebuilt to that stage but not yet detail-routed with it.

A layout that spread the slice's pins over its inner edges, meant to relieve the top's north-west corner, was built
and measured and then taken back: the top overflowed more (168,976 against 144,063 after one iteration) and setup
after the tree fell to -160.3 ps (runs/018, design review Q7 to Q13).

The top's global route had never finished because the global router drops the clock nets' routing rules one net at
a time and restarts its iterations after each (GRT-0273). The tree stage now takes those rules off. On trial
databases, 12 iterations then finish in about 67 minutes at 33,670 overflow, and at 29,344 with the strip kept
16 um below the island's north edge, which the placement now does. What is left lies at the island's two west
corners, where each corner's two slices, their lanes and the way past the keep-out to the hub meet; the east
corners overflow about 1,000 each. The top rebuilt with these changes on views of the slice's tree database has
setup -36.3 ps at SS after its tree (TNS -1,486 ps, estimated wires), with hold met at SS and FF. It is not globally routed in the flow yet, so it has no detailed route, GDS or
sign-off, and the unit is not signed off. Figures come from these commits: the slice's placement `07f5fb2` (run
005), its clock tree and global route `72b1ad9` (run 009), its first detailed route and sign-off `ae91755` (run
010), its power grid and second route `4eec523` (run 015), its route with M6 left to the top and that route's
sign-off run `e990d0f` (runs 016, 017), its final database with the post-route stage's slew swaps `24d7034` (run
017, not signed off again), its global route with the repair margin `cb086bc` (run 018); the top's tree without
clock routing rules and its strip below the island's north edge `5dc8057` (run 018), its placement, tree and one
global-route iteration `4480102` (run 017), before that `1a293f6` (run 016), `bca80fe` (run 014), `d8b0bd3` (run
007) and `f2e2a8e` (runs 011, 012); the bench `3eeb43d`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 1.176 ns, every mode | routed and extracted: func WNS +10.1 ps, TNS 0 (sign-off timing passes in every mode and corner) | runs/017 |
| hold, slice | 8 ps uncertainty, SS and FF | +4.4 ps worst (sign-off, every mode and corner) | runs/017 |
| core clock at SS, top | 1.176 ns | after the clock tree: func WNS -36.3 ps, TNS -1,486 ps (estimated wires, views of the slice's tree database), on the request arbiter and the pooled ports' entries: **open** | runs/018 |
| hold, top | SS and FF | after the clock tree: +7.7 ps SS, +5.0 ps FF (estimated wires); not routed: **open** | runs/018 |
| top routing, west column (R11) | the crossing fits M2, M4 and M6 | the crossing fits (1,124 of 4,265 usable tracks) and after 12 iterations the west column overflows 510, but 29,344 remain at the island's west corners (trial database, clock routing rules off): **open** | runs/018 |
| skew through the hierarchy | at most 100 ps | on the routed slice and the top's tree database (estimated wires): 362.2 ps at SS, 319.4 ps at FF over 135,923 registers: **open** (`make clock-skew`) | runs/017 |
| pool rate, `pool_rate_ratio` | at most 1.10 | 1.012 (8.097 cycles a lookup, worst slice, at `POOL_LANES` = 4) | bench `test=workload` |
| isolated miss, west pin to east pin | at most 9 cycles | 8 | bench `test=latency` |
| `POOL_LANES` | 4 or 8 | 4 (runs/001) | runs/001 |
| slice size | about 25,000 cells | 76,779 cells after synthesis, 11,998 um2 of cells: far over the plan | runs/017 |
| top size | about 15,000 cells of its own | 58,281 cells after synthesis with the lanes split: far over the plan | runs/014 |
| slice outline at 53% | 158 x 108 um planned | 212.544 x 146.880 um at 53.0% | runs/005 |
| SLVT share | at most 32% | slice 18.3% routed, top none | runs/015 |
| scan chains | 8 per slice, 4 in the top, equal within two | slice: 8 of 1,970 to 1,971 flops; top: chains 8-11 of 2,418 to 2,419 flops, chains 0-7 of 15,765 flops through the 8 slices, 56 lockup latches between slices | runs/005, 014 |
| die, ring, channels, keep-out | 1.4:1, 12 um channels, 40 x 40 um keep-out | 684.828 x 486.0 um (1.409:1), channels 10.8 to 11.99 um, keep-out blocked | runs/006 |
| coverage | 90% of lines and branches | top 99.9% lines, 99.7% branches; slice 99.8%, 99.8% | `signoff --only coverage` |
| no control output unknown after reset | four-state simulation | passes on the RTL and with the final slice netlist of run 016 in every slice (top from RTL); the top's final netlist does not exist yet | `make fourstate`, runs/016 |
| IR drop | 0.4% slice, 2.0% top | slice 0.388% VDD, 0.185% VSS (sign-off `ir`); top not run | runs/015 |
| scan shift, BIST through the TAP | every chain, every macro | shift passes through the 8 chains of the final slice netlist of run 016 (13,893 shifts) and, on placed netlists, through the 12 unit chains; BIST reports a faulty macro alone on placed netlists | `make scan-shift-slice`, runs/010, 016 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | slice: SIGNOFF FAIL, a whole run with `--record` on the routed slice of run 016 (26 checks passed, electrical failed on slew at three pins, up to 330.5 ps against 320 ps; hold +4.4 ps, setup +10.1 ps; runs/signoff.csv). The slice of run 015 had SIGNOFF PASS. Top: lock, design and bench pass, nothing else run: **open** | runs/017 |

Closed in this state: the slice's RTL, the bench (twelve runs pass, coverage above the bar at both levels),
the Murphi models and the hub model (`make model`), the slice of run 015 to GDS with its views and its static IR drop, the
west lanes' split in the RTL, the floorplan and scan target check on both placed levels, the four-state reset
simulation on the RTL and with the final slice netlist.

Open:

- The slice with M6 left to the top (runs/016, 017): its whole `signoff run` fails on slew at three pins (330.5 ps at
  SS on `u_cache/u_miss_queue/_10428_/A`, 320.1 ps at FF on two pins of one slot-table net). The slew ECO on the
  routed slice (`make slice-eco`) stopped in four tries on scan-enable pins without access points (DRT-1231). The
  slice's global route now repairs slew to 80% of the limit (runs/018); next is its detailed route (about 4 hours),
  the finishing stages and a whole `signoff run`.
- The top's timing after its tree (runs/018): -36.3 ps at SS, on the request arbiter (a slice's `request_shard`
  through ten levels of pick logic) and the pooled ports' second entries. The `rst_n` bound in capture and shift
  mode keeps 5.2 ps (50.8 ps in run 017).
- The top's global route (runs/012 to 018). With the clock routing rules off, 12 iterations finish and the west
  column clears, but 29,344 overflow remains at the island's two west corners (trial database of run 018). There
  each corner's two slices, the strip's lanes and the way past the keep-out to the hub meet; the east corners, with
  the same slice pairs, overflow about 1,000 each. Spreading the slice's pins did not help (runs/018). Next: give
  the west corners room in the island's west part, where the strip and the keep-out stand, then run the flow's own
  stage, which has not run with the new tree stage.
- Clock skew through the hierarchy (runs/017): 362.2 ps at SS on stand-ins. The slices' registers lie within 132 ps
  of each other, the top's own span 417 to 779 ps.
- Mutants: the checks pass their bars at both levels (top 28 of 30 and 20 of 20 in control logic, slice 29 of 30 and
  19 of 20, one more proved equivalent). Survivors: top `emb_xbar_source.sv:152` (`pending_valid` reset) and
  `emb_tap.sv:130` (`dr_length - 1`, bit 1), slice `emb_hash.sv:12` (one bit of the hash mix) and
  `emb_row_buffer.sv:153` (one bit of a fill write buffer entry). No port can see any of the four: the hub reads a
  source's valid only in the four cycles after its own grant, the changed TAP subtraction feeds one compare whose
  result is the same for every instruction length, the hash mutant XORs every hash with one constant so rows still
  share buckets and tags exactly as before, and no fill and read sequence that the slice's ports allow uses the third
  write buffer entry of bank 0. These are reasoned, not proved by the tool, whose equivalence step ran out of memory
  at the top. The top's mutants were not run again on the split lanes here; CI runs them.
- Both levels are two to three times the planned cell counts: about 680,000 cells for the unit against about
  215,000 in the requirements. The pooling accumulators, the slot table and the staging pool set the flop count
  (runs/002, 005), and the lanes' split adds 733 flops a lane. The size check of `signoff` passes at both levels.
- Not finished yet: the top's detailed route, its GDS and sign-off, and the project's own checks on the final top:
  flat timing, clock skew through the hierarchy, the unit's scan shift and the BIST run on final netlists. The RTL
  is not frozen, because the top's timing may still call for changes in the request arbiter and the west lanes.
- `make signoff` rebuilds both levels to GDS and then runs the command and the project's own checks; it has not
  been run end to end.

## Building and testing

The tools are the ones installed on the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus, KLayout, rumur (for `make model`), and the `signoff` command,
which is the project's sign-off and which the project needs.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the steps in `tests/ci_steps.txt` and closes with a line `N passed, N failed`: the bench and mutants at both
levels (`signoff run ... --only lock,design,bench,mutants`), the slice flow to placement and the placed slice's
views, the early checks of both levels on the placed slice and the synthesized top, the floorplan and scan target
check and its fault case, and the top's synthesis on those views. The bench steps run beside the flow steps; a run
from a clean checkout took 32 minutes on the shared 15-core machine.

Other targets (`make help` lists them all):

| target | what it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs its twelve runs |
| `make model` | the Murphi models and the hub and pooling model (outside CI, about 3 minutes) |
| `make slice-synth` ... `slice-place`, `slice-cts`, `slice-global-route`, `slice-route`, `slice-final`, `slice-views` | the slice flow to GDS, one database a stage, and its views for the top |
| `make top-synth` ... `top-place`, `top-image` | the top flow on the slice's views |
| `make top-cts`, `top-groute`, `top-route`, `top-final` | the top's clock tree, routing and GDS |
| `make fourstate`, `make fourstate-fault` | the four-state reset simulation in Icarus, and its fault case |
| `make arbiter-equiv`, `make arbiter-equiv-fault` | the request arbiter proved equal to its two-pass reference (Yosys), and its fault case |
| `make scan-report-top`, `scan-shift-slice`, `scan-shift-top`, `bist-netlist` | test-floor descriptions from the database, shift through every chain, BIST through the TAP on netlists |
| `make flat-timing`, `clock-skew`, `slvt-share` | flat timing and clock arrival across both levels, SLVT share (on final netlists and SPEF) |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make slice-views-fault` | the slice's abstract must stop on a slice wire on the top's M6 and on a slice without its M6 blockage |
| `make signoff` | both levels to GDS, every sign-off check at both levels and the project's own checks (hours) |

`build/` holds every generated file. Each stage reruns when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/slice`, `rtl/top` | SystemVerilog, one module a file; `emb_pkg` holds the shared sizes |
| `tb`, `tests` | the top-level bench and its macro models, CI steps, the floorplan check and its cases |
| `model` | reference model (Python), hub and pooling model, Murphi models |
| `constraints` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) |
| `flow`, `mk` | ORFS synthesis settings and the project's own Tcl stages, make fragments |
| `signoff`, `designs` | sign-off configurations with the locked limits, design descriptions |
| `doc` | plan, interface, design review, models, integration notes |
| `runs` | the table of runs and a record of each decisive run |
