# Scaup-EMB

Scaup-EMB is the embedding cache and all-to-all staging unit of a recommendation-training accelerator, one per HBM
stack. Lookups arrive on eight west lanes, are cached in eight identical slices (`emb_slice`, four SRAM macros
each), fetch missing rows from remote shards over the east edge, and leave as FP32 sums pooled per sample. The top
level (`scaup_emb`) holds the 8x8 crossbar, the request arbiter, the configuration decoder, memory BIST and an
IEEE 1149.1 TAP. It is implemented in ASAP7 for 850 MHz.

![placed top](runs/img/007_top_placed.png)

The picture is a placement-density map of the placed top from run 007: eight slices in a ring around the island,
the keep-out at the island's west side, the lanes' port logic in the west edge channel and repeaters in the
vertical channels.

## Status

Both levels are placed within the period, with full scan at both levels. The slice has its clock tree and global route,
but not its detailed route; the top's clock-tree stage does not complete yet. Nothing is signed off. The slice's figures come from commit
`07f5fb2` (run 005, reproduced unchanged from a fresh checkout), the top's from commit `d8b0bd3` (run 007), the top's
clock tree from commit `0a87af1` (run 008), the slice's clock tree and global route from commit `72b1ad9` (run 009),
and the bench's from commit `b577f48`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice placed | 1.176 ns | func WNS +3.3 ps, TNS 0; capture and bist the same; shift +3,633 ps | runs/005 |
| core clock at SS, top placed | no worse than -59 ps at placement | func WNS +3.8 ps, TNS 0 | runs/007 |
| hold at SS, ideal clocks | 8 ps uncertainty | slice +12.4 ps, top +12.4 ps | runs/005, 007 |
| core clock with clock trees | 1.176 ns at SS, hold at SS and FF | slice after global route: setup +11.6 ps, hold +28.9 ps SS, +9.9 ps FF; top: stage stops in legalization after hold repair (-376 ps setup, -261 ps hold before repair): **open** | runs/008, 009 |
| skew through the hierarchy | at most 100 ps | not measured on a finished tree; the slice's own tree spreads over 91 ps at SS (254 to 345 ps), against the 60 ps it is given | runs/009 |
| pool rate, `pool_rate_ratio` | at most 1.10 | 1.019 (8.155 cycles a lookup, worst slice, at `POOL_LANES` = 4) | bench `test=workload` |
| isolated miss, west pin to east pin | at most 9 cycles | 8 | bench `test=latency` |
| `POOL_LANES` | 4 or 8 | 4 (runs/001) | runs/001 |
| slice size | about 25,000 cells | 76,779 cells, 10,321 um2 of cells: far over the plan | runs/005 |
| top size | about 15,000 cells of its own | 45,690 cells after synthesis: far over the plan | runs/007 |
| slice outline at 53% | 158 x 108 um planned | 212.544 x 146.880 um at 53.0% | runs/005 |
| SLVT share | at most 32% | slice 18.2% after its global route, top none, unit 16.6% (`make slvt-share` on netlists written from those databases, not final ones) | runs/009 |
| scan chains | 8 per slice, 4 in the top, equal within two | slice: 8 of 1,970 to 1,971 flops; top: chains 8-11 of 1,872 to 1,873 flops, chains 0-7 of 15,765 flops through the 8 slices, 56 lockup latches between slices | runs/005, 007 |
| die, ring, channels, keep-out | 1.4:1, 12 um channels, 40 x 40 um keep-out | 684.828 x 486.0 um (1.409:1), channels 10.8 to 11.99 um, keep-out blocked | runs/006 |
| coverage | 90% of lines and branches | top 99.9% lines, 99.7% branches; slice 99.8%, 99.8% | `signoff --only coverage` |
| no control output unknown after reset | four-state simulation | passes on the RTL and on the synthesized netlists | `make fourstate` |
| IR drop | 0.4% slice, 2.0% top | not run | |
| scan shift, BIST through the TAP | every chain, every macro | shift passes through the 8 slice chains and the 12 unit chains, BIST reports a faulty macro alone, both on placed netlists (`make scan-shift-slice scan-shift-top bist-netlist`); final netlists not built | |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | lock, design, bench, coverage, mutants and size pass at both levels; early checks pass on the placed slice and on the synthesized and the placed top; nothing else run | |

Closed in this state: the RTL of both levels, the bench (twelve runs pass, coverage above the bar at both levels),
the Murphi models and the hub model (`make model`), both levels placed within the period in `func` with their scan
chains, the floorplan and scan target check on both placed levels, the four-state reset simulation.

Open:

- The top's clock tree (runs/008): the island's branches spread over 20 to 290 ps each, the tree sits near 1 ns at
  SS, and the branches can be balanced at one corner only, so hold needs more than 10,000 buffers, which overfill
  the west lane bands. Sign-off also wants the port registers within 5% of the period of the mean arrival at every
  corner.
- Mutants: the checks pass their bars at both levels (top 28 of 30 and 20 of 20 in control logic, slice 29 of 30 and
  19 of 20, one more proved equivalent). Survivors: top `emb_xbar_source.sv:152` (`pending_valid` reset) and
  `emb_tap.sv:130` (`dr_length - 1`, bit 1), slice `emb_hash.sv:12` (one bit of the hash mix) and
  `emb_row_buffer.sv:153` (one bit of a fill write buffer entry). No port can see any of the four: the hub reads a source's valid only in the four cycles after its own grant, the
  changed TAP subtraction feeds one compare whose result is the same for every instruction length, the hash mutant
  XORs every hash with one constant so rows still share buckets and tags exactly as before, and no fill and read
  sequence that the slice's ports allow uses the third write buffer entry of bank 0. These are reasoned, not proved
  by the tool, whose equivalence step ran out of memory at the top.
- Both levels are two to three times the planned cell counts: about 660,000 cells for the unit against about
  215,000 in the requirements. The pooling accumulators, the slot table and the staging pool set the flop count
  (runs/002, 005). The size check of `signoff` passes at both levels.
- The slice has its clock tree (setup -2.4 ps, hold +23.1 ps at SS and +7.7 ps at FF) and its global route
  (setup +11.6 ps, hold +28.9 and +9.9 ps, no overflow), but its detailed route has not finished: one attempt was
  stopped for memory (27 GB) in its first optimization pass.
- Not finished yet: routing and GDS of either level, the hand-off views from the routed slice, IR analysis, the
  west-column congestion report (a global route of the placed top did not clear its overflow in 75 minutes), and
  every layout and timing check of `signoff`. Flat timing, clock skew, the scan shift, the BIST run and the
  four-state run have scripts and fault cases, but have run only on stand-in netlists. The RTL is not frozen.
- `make signoff` rebuilds both levels to GDS and then runs the command and the project's own checks; it stops at the
  top's clock tree for now.

## Building and testing

The tools are the ones installed on the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus, KLayout, rumur (for `make model`), and the `signoff` command,
which is the project's sign-off and which the project needs.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the steps in `tests/ci_steps.txt` and closes with a line `N passed, N failed`: the bench and mutants at both
levels (`signoff run ... --only lock,design,bench,mutants`), the slice flow to placement and its views, the early
checks of both levels on the placed slice and the synthesized top, the floorplan and scan target check and its
fault case, and the top's synthesis. It takes about 90 minutes on 15 cores.

Other targets (`make help` lists them all):

| target | what it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs its twelve runs |
| `make model` | the Murphi models and the hub and pooling model (outside CI, about 3 minutes) |
| `make slice-synth` ... `slice-place`, `slice-views` | the slice flow, one database a stage |
| `make top-synth` ... `top-place`, `top-image` | the top flow on the slice's views |
| `make top-cts`, `top-groute`, `top-route`, `top-final` | the top's clock tree, routing and GDS (the clock tree does not complete yet) |
| `make fourstate`, `make fourstate-fault` | the four-state reset simulation in Icarus, and its fault case |
| `make scan-report-top`, `scan-shift-slice`, `scan-shift-top`, `bist-netlist` | test-floor descriptions from the database, shift through every chain, BIST through the TAP on netlists |
| `make flat-timing`, `clock-skew`, `slvt-share` | flat timing and clock arrival across both levels, SLVT share (on final netlists and SPEF) |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make signoff` | every sign-off check at both levels; fails until the routing stages exist |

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
