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

The slice is routed, extracted and through GDS, and `signoff run` on it passes every check but the static IR drop,
which misses the slice's share by a few hundredths of a percent, and the gate-level runs, whose bench faults are
fixed but whose whole run is not repeated (runs/010). The top's clock tree now
completes (runs/011), but the top misses setup at its west port inputs by about 420 ps, and its global route
overflows where the west lanes leave the west edge channel (runs/012), so the top is not routed. Nothing is signed
off. Figures come from these commits: the slice's placement `07f5fb2` (run 005), its clock tree and
global route `72b1ad9` (run 009), its detailed route, final database and sign-off `ae91755` (run 010); the top's
placement `d8b0bd3` (run 007), its clock tree and global route `f2e2a8e` (runs 011, 012); the bench `3eeb43d`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 1.176 ns, every mode | routed and extracted: func WNS +27.5 ps, TNS 0 (sign-off timing passes in every mode and corner) | runs/010 |
| hold, slice | 8 ps uncertainty, SS and FF | +8.7 ps SS, +4.0 ps FF (sign-off) | runs/010 |
| core clock at SS, top | 1.176 ns | after the clock tree: func WNS -426 ps, TNS -99,925 ps, on the west lanes' inputs: **open** | runs/011 |
| hold, top | SS and FF | after the clock tree: +7.8 ps SS, +0.9 ps FF (estimated wires) | runs/011 |
| top routing, west column (R11) | the crossing fits M2, M4 and M6 | 1,215 nets cross, 402 in the channels and 813 over the slices; total overflow 1,003,041: **open** | runs/012 |
| skew through the hierarchy | at most 100 ps | on the routed slice and the top's clock-tree stand-in (estimated wires): 273.6 ps at SS, 201.2 ps at FF over 134,411 registers: **open** (`make clock-skew`) | runs/013 |
| pool rate, `pool_rate_ratio` | at most 1.10 | 1.012 (8.097 cycles a lookup, worst slice, at `POOL_LANES` = 4) | bench `test=workload` |
| isolated miss, west pin to east pin | at most 9 cycles | 8 | bench `test=latency` |
| `POOL_LANES` | 4 or 8 | 4 (runs/001) | runs/001 |
| slice size | about 25,000 cells | 77,830 cells, 11,988 um2 of cells: far over the plan | runs/010 |
| top size | about 15,000 cells of its own | 45,690 cells after synthesis: far over the plan | runs/007 |
| slice outline at 53% | 158 x 108 um planned | 212.544 x 146.880 um at 53.0% | runs/005 |
| SLVT share | at most 32% | slice 18.2% routed, top none | runs/010 |
| scan chains | 8 per slice, 4 in the top, equal within two | slice: 8 of 1,970 to 1,971 flops; top: chains 8-11 of 1,872 to 1,873 flops, chains 0-7 of 15,765 flops through the 8 slices, 56 lockup latches between slices | runs/005, 007 |
| die, ring, channels, keep-out | 1.4:1, 12 um channels, 40 x 40 um keep-out | 684.828 x 486.0 um (1.409:1), channels 10.8 to 11.99 um, keep-out blocked | runs/006 |
| coverage | 90% of lines and branches | top 99.9% lines, 99.7% branches; slice 99.8%, 99.8% | `signoff --only coverage` |
| no control output unknown after reset | four-state simulation | passes on the RTL and with the final slice netlist in every slice (top from RTL); the top's final netlist does not exist yet | `make fourstate` |
| IR drop | 0.4% slice, 2.0% top | slice 0.406% VDD, 0.466% VSS: **open**; top not run | runs/010 |
| scan shift, BIST through the TAP | every chain, every macro | shift passes through the 8 chains of the final slice netlist (13,893 shifts) and, on placed netlists, through the 12 unit chains; BIST reports a faulty macro alone on placed netlists | `make scan-shift-slice`, runs/010 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | slice: a whole run passed every check but `ir`, `gatesim`, `structure` and `record`; `structure` now passes with the unread inputs listed, the two bench faults behind `gatesim` are fixed (15 runs on the synthesized netlist passed again before that run was stopped for memory, the rest not repeated), and a run of every other check with `--record` gives 23 passed, `ir` open (runs/signoff.csv); top: lock, design, bench, coverage, mutants, size and the early checks pass, nothing else run | runs/010 |

Closed in this state: the slice's RTL, the bench (twelve runs pass, coverage above the bar at both levels),
the Murphi models and the hub model (`make model`), the slice to GDS with its views, the top's clock tree, the
floorplan and scan target check on both placed levels, the four-state reset simulation on the RTL and with the
final slice netlist.

Open:

- The top's timing after its clock tree (runs/011). The tree sits at about 825 ps at SS, set by the west branch,
  and the port budgets count from the mean clock arrival, so 5% OCV costs each port path about 80 ps on each side.
  Hold at FF then needs up to 130 ps on every west input, because the west branch also arrives 70 ps after the
  island at FF. The hold buffers on the `pooled_ready` inputs and the port register's own logic (a chain of four
  fanout buffers and three mux gates of x1 drive) leave those paths 420 ps short.
- The slice's static IR drop: 0.406% on VDD and 0.466% on VSS against its 0.4% share. The M2 rails reach the M5
  straps every 5.4 um; a denser strap pitch needs the slice placed and routed again.
- Mutants: the checks pass their bars at both levels (top 28 of 30 and 20 of 20 in control logic, slice 29 of 30 and
  19 of 20, one more proved equivalent). Survivors: top `emb_xbar_source.sv:152` (`pending_valid` reset) and
  `emb_tap.sv:130` (`dr_length - 1`, bit 1), slice `emb_hash.sv:12` (one bit of the hash mix) and
  `emb_row_buffer.sv:153` (one bit of a fill write buffer entry). No port can see any of the four: the hub reads a
  source's valid only in the four cycles after its own grant, the changed TAP subtraction feeds one compare whose
  result is the same for every instruction length, the hash mutant XORs every hash with one constant so rows still
  share buckets and tags exactly as before, and no fill and read sequence that the slice's ports allow uses the third
  write buffer entry of bank 0. These are reasoned, not proved by the tool, whose equivalence step ran out of memory
  at the top.
- Both levels are two to three times the planned cell counts: about 670,000 cells for the unit against about
  215,000 in the requirements. The pooling accumulators, the slot table and the staging pool set the flop count
  (runs/002, 005). The size check of `signoff` passes at both levels.
- The top's global route (runs/012). The west edge channel holds all eight lanes' port logic (4,360 registers, their
  gates and about 2,000 hold buffers) in 12 um, whose own wiring fills M2 and M3, so 813 of the 1,215 nets that
  cross the west column are routed over the slices, where no horizontal track is free. The plan's fallback (an M6
  band left free in the slices) covers only that crossing; the lane logic must also shrink or leave the edge channel,
  which is an architecture change for the design review.
- The west lanes' new place (runs/013, design review L1 to L4): all of each lane in a strip along the island's west
  edge shortens the tree by about 200 ps and cuts the setup miss from -426 to -253 ps, but `pooled_ready` cannot
  cross the west column and fan out in one cycle. The lane must be split in the RTL into an edge part (the pooled port
  register and its spare) and a strip part joined only through registers, with plain input registers for the lookup
  pins. The lookup side is in the RTL (commit `f5e38ea`: input registers and three entries, latency still 8 cycles);
  the pooled side's split and the placement are next. Runs 011 to 013 used the RTL before it.
- Not finished yet: the top's detailed route, its GDS and sign-off, and the project's own checks on the final top:
  flat timing, clock skew through the hierarchy, the unit's scan shift and the BIST run on final netlists. The RTL
  is not frozen, because the west lanes and their port paths still need the change above.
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
| `make scan-report-top`, `scan-shift-slice`, `scan-shift-top`, `bist-netlist` | test-floor descriptions from the database, shift through every chain, BIST through the TAP on netlists |
| `make flat-timing`, `clock-skew`, `slvt-share` | flat timing and clock arrival across both levels, SLVT share (on final netlists and SPEF) |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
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
