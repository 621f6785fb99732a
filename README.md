# Scaup-EMB

Scaup-EMB is the embedding cache and all-to-all staging unit of a recommendation-training accelerator, one per HBM
stack. Lookups arrive on eight west lanes, are cached in eight identical slices (`emb_slice`, four SRAM macros
each), fetch missing rows from remote shards over the east edge, and leave as FP32 sums pooled per sample. The top
level (`scaup_emb`) holds the 8x8 crossbar, the request arbiter, the configuration decoder, memory BIST and an
IEEE 1149.1 TAP. It is implemented in ASAP7 for 850 MHz.

![placed top](runs/img/019_top_placed.png)

The picture is a placement-density map of the placed top from run 019: eight slices in a ring around the island,
each with its macro corner shaded, the keep-out at the island's west side, the west lanes in a strip along the
island's west edge with their pooled ports in four bands beside the pin groups on the west edge, and no cells in the
channels between the slices.

## Status

The unit is not signed off. The slice of run 015 had SIGNOFF PASS (runs/015, commit `4eec523`). The slice that
leaves M6 outside its macro corner to the top (design review P1), with its global route repairing slew and
capacitance to 80% of their limits (runs/018), routes clean in 2 h 19 min, and its whole `signoff run` gives SIGNOFF
OPEN: 26 checks pass, and electrical fails on slew at nine scan-enable pins, up to 325.8 ps against the library's
320 ps at FF (runs/020). Every functional pin now meets the limit.

The top's overflow sat at the island's two west corners (29,344 after 12 global-route iterations, runs/018). The
placer had filled the vertical channel between the SW and S slices, which the SW slice's pin edge faces, with lane
cells and repeaters, and the strip's bands started at the corners. Both vertical channels between the slice
columns are now blocked like the horizontal ones, the strip leaves the first and last 16 um of the island's rows to
the corners, and cells pulled into their areas are spread over them: 4,011 after 12 iterations on a trial (runs/019).
Through the flow's own global-route stage (run K), 12 iterations end at 3,610 overflow, at the west edge channel's
port bands, the two west corners and over the W slice's free M6. On the global route's parasitics setup falls to
-344.3 ps at SS. The loss is in the wires that cross a slice column, about 230 um with no row for a repeater, which
the router had put on M2 in the columns' channels (420 to 580 ps each). The stage now routes with the router's
resistance-aware mode for the tenth of the nets with the least slack, which moves them to M6 and M7: -209.9 ps at
SS and +137.3 ps at FF before repair, at the same overflow (runs/020). The top's tree lands its branches within
17 to 64 ps of the slices' register window on the same parasitics. The stage's repair did not finish in 40 minutes
in run 019 and has not been run again.

The request arbiter's pick is one level of decode and one pass shallower, proved equal to the old module in Yosys
(`make arbiter-equiv`), and the RTL is frozen at that commit, `6e3cb2e`. From there on an RTL change needs a reason
from a report, a review or a failing test, named in its commit, and CI measures coverage at both levels. The top's
tree was reworked to balance the top's registers into the slices' window; skew through the hierarchy on stand-ins
fell from 362.2 to 130.4 ps at SS and from 319.4 to 166.8 ps at FF, still over the 100 ps target.

The top has no detailed route, GDS or sign-off run. Figures come from these commits: the slice's placement
`07f5fb2` (run 005), its clock tree and global route `72b1ad9` (run 009), its first detailed route and sign-off
`ae91755` (run 010), its power grid and second route `4eec523` (run 015), its route with M6 left to the top and that
route's sign-off run `e990d0f` (runs 016, 017), its final database with the post-route stage's slew swaps `24d7034`
(run 017, not signed off again), its global route with the repair margin `cb086bc` (run 018), its detailed route
and whole sign-off run with that margin `942e8fd` (run 020); the top's floorplan,
placement and tree `5c06083` with the tree of `d992de6` and the RTL of `6e3cb2e` (run 019), its tree without clock
routing rules `5dc8057` (run 018), before that `4480102` (run 017), `1a293f6` (run 016), `bca80fe` (run 014),
`d8b0bd3` (run 007) and `f2e2a8e` (runs 011, 012); the bench `3eeb43d`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 1.176 ns, every mode | routed and extracted: +6.3 ps worst, TNS 0 (sign-off timing passes in every mode and corner) | runs/020 |
| hold, slice | 8 ps uncertainty, SS and FF | +5.5 ps worst (sign-off, every mode and corner) | runs/020 |
| core clock at SS, top | 1.176 ns | after the clock tree: func WNS -8.6 ps, TNS -150 ps (estimated wires, run 017's slice views), on the pooled ports' entries; on the global route's parasitics before repair -209.9 ps (TNS -54,405) with resistance-aware routing (-344.3 ps without), on wires that cross a slice column: **open** | runs/019, 020 |
| hold, top | SS and FF | after the clock tree: +5.0 ps SS, +3.7 ps FF (estimated wires); not routed: **open** | runs/019 |
| top routing, west column (R11) | the crossing fits M2, M4 and M6 | the crossing fits (1,151 wires on 4,265 usable tracks); after 12 iterations 3,610 overflow remain (M6 2,318; 3,607 with resistance-aware routing), at the west edge channel, the island's west corners and over the W slice: **open** | runs/019, 020 |
| skew through the hierarchy | at most 100 ps | on stand-ins (run 016's routed slice, the top's tree database on a trial placement, estimated wires): 130.4 ps at SS, 166.8 ps at FF: **open** (`make clock-skew`) | runs/019 |
| pool rate, `pool_rate_ratio` | at most 1.10 | 1.012 (8.097 cycles a lookup, worst slice, at `POOL_LANES` = 4) | bench `test=workload` |
| isolated miss, west pin to east pin | at most 9 cycles | 8 | bench `test=latency` |
| `POOL_LANES` | 4 or 8 | 4 (runs/001) | runs/001 |
| slice size | about 25,000 cells | 76,779 cells after synthesis, 11,998 um2 of cells: far over the plan | runs/017 |
| top size | about 15,000 cells of its own | 58,281 cells after synthesis with the lanes split: far over the plan | runs/014 |
| slice outline at 53% | 158 x 108 um planned | 212.544 x 146.880 um at 53.0% | runs/005 |
| SLVT share | at most 32% | slice 18.3% routed, top none | runs/015 |
| scan chains | 8 per slice, 4 in the top, equal within two | slice: 8 of 1,970 to 1,971 flops; top: chains 8-11 of 2,418 to 2,419 flops, chains 0-7 of 15,765 flops through the 8 slices, 56 lockup latches between slices | runs/005, 014 |
| die, ring, channels, keep-out | 1.4:1, 12 um channels, 40 x 40 um keep-out | 684.828 x 486.0 um (1.409:1), channels 10.8 to 11.99 um, keep-out blocked | runs/006 |
| coverage | 90% of lines and branches | top 99.875% lines, 99.728% branches on the frozen RTL; slice 99.8%, 99.8% | `signoff --only coverage`, runs/019 |
| no control output unknown after reset | four-state simulation | passes on the RTL and with the final slice netlist of run 020 in every slice (top from RTL); the top's final netlist does not exist yet | `make fourstate`, runs/020 |
| IR drop | 0.4% slice, 2.0% top | slice 0.385% (sign-off `ir`, worst rail); top not run | runs/020 |
| scan shift, BIST through the TAP | every chain, every macro | shift passes through the 8 chains of the final slice netlist of run 020 (13,893 shifts) and, on placed netlists, through the 12 unit chains; BIST reports a faulty macro alone on placed netlists | `make scan-shift-slice`, runs/010, 020 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | slice: SIGNOFF OPEN, a whole run with `--record` on the routed slice of run 020 (26 checks passed, electrical open on slew at nine scan-enable pins, up to 325.8 ps against 320 ps at FF; setup +6.3 ps, hold +5.5 ps; runs/signoff.csv). The slice of run 015 had SIGNOFF PASS. Top: lock, design, bench, mutants and coverage pass, nothing else run: **open** | runs/020, 019 |

Closed in this state: the slice's RTL, the bench (twelve runs pass, coverage above the bar at both levels),
the Murphi models and the hub model (`make model`), the slice of run 015 to GDS with its views and its static IR drop, the
west lanes' split in the RTL, the floorplan and scan target check on both placed levels, the four-state reset
simulation on the RTL and with the final slice netlist.

Open:

- The slice (runs/020): slew at nine scan-enable pins of the fill buffer and the pooled output, up to 325.8 ps
  against 320 ps at FF. The global route judged them at 80% of the limit and extraction made them up to 27% slower.
  The slew ECO stage leaves scan-enable nets alone, because routing them again stopped on a pin without an access
  point (DRT-1231, runs/017). The scan-enable tree needs its own tighter limit before the detailed route (about
  2 h 20 min at 8 threads, 28 GB, which must run alone on the machine's memory).
- The top's global route (runs/019, 020): 3,607 overflow after 12 iterations with resistance-aware routing, and
  setup -209.9 ps at SS before repair, on paths with a 230 um column crossing (about 230 ps on M6) plus logic: the
  shard credits and the returned-row valid into the arbiter, and the pooled ports' entries whose status bits come
  from the island. Next: place the registers on either side of each crossing at the column's edges, then the repair
  (which did not finish in 40 minutes in run 019), then the detailed route.
- The top's timing after its tree (runs/019): -8.6 ps at SS on the pooled ports' second entries, whose input path
  from `pooled_ready` carries two hold buffers against an early clock at the west edge. The plan's latency table
  names an east port register that the RTL does not have (design review Q16).
- Clock skew through the hierarchy (runs/019): 130.4 ps at SS and 166.8 ps at FF on stand-ins. The stand-in estimates
  the top's clock wires at the platform's 51 ohm/um and the tree stage at M5's 19 ohm/um, which puts the west groups
  50 to 80 ps late; the tree stage also balances the trunk and the edge jumps with M5 where they can only route on
  M7, M6 or M4 (design review Q17).
- Mutants: the checks pass their bars at both levels (top 28 of 30 and 20 of 20 in control logic, slice 29 of 30 and
  19 of 20, one more proved equivalent). Survivors: top `emb_xbar_source.sv:152` (`pending_valid` reset) and
  `emb_tap.sv:130` (`dr_length - 1`, bit 1), slice `emb_hash.sv:12` (one bit of the hash mix) and
  `emb_row_buffer.sv:153` (one bit of a fill write buffer entry). No port can see any of the four: the hub reads a
  source's valid only in the four cycles after its own grant, the changed TAP subtraction feeds one compare whose
  result is the same for every instruction length, the hash mutant XORs every hash with one constant so rows still
  share buckets and tags exactly as before, and no fill and read sequence that the slice's ports allow uses the third
  write buffer entry of bank 0. These are reasoned, not proved by the tool, whose equivalence step ran out of memory
  at the top. On the frozen RTL the top's mutants give the same figures and survivors (runs/019).
- Both levels are two to three times the planned cell counts: about 680,000 cells for the unit against about
  215,000 in the requirements. The pooling accumulators, the slot table and the staging pool set the flop count
  (runs/002, 005), and the lanes' split adds 733 flops a lane. The size check of `signoff` passes at both levels.
- Not finished yet: the top's detailed route, its GDS and sign-off, and the project's own checks on the final top:
  flat timing, clock skew through the hierarchy, the unit's scan shift and the BIST run on final netlists.
- `make signoff` rebuilds both levels to GDS and then runs the command and the project's own checks; it has not
  been run end to end.

## Building and testing

The tools are the ones installed on the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus, KLayout, rumur (for `make model`), and the `signoff` command,
which is the project's sign-off and which the project needs.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the steps in `tests/ci_steps.txt` and closes with a line `N passed, N failed`: the bench, mutants and
coverage at both levels (`signoff run ... --only lock,design,bench,mutants,coverage`), the slice flow to placement
and the placed slice's views, the early checks of both levels on the placed slice and the synthesized top, the
floorplan and scan target check and its fault case, the request arbiter's equivalence proof and its fault case, and
the top's synthesis on those views. The bench steps run beside the flow steps; a run
from a clean checkout took 32 minutes on the shared 15-core machine.

Other targets (`make help` lists them all):

| target | what it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs its twelve runs |
| `make model` | the Murphi models and the hub and pooling model (outside CI, about 3 minutes) |
| `make slice-synth` ... `slice-place`, `slice-cts`, `slice-global-route`, `slice-route`, `slice-final`, `slice-views` | the slice flow to GDS, one database a stage, and its views for the top |
| `make top-synth` ... `top-place`, `top-image` | the top flow on the slice's views |
| `make top-cts`, `top-groute`, `top-grepair`, `top-route`, `top-final` | the top's clock tree, global route and its repair, detailed route and GDS |
| `make fourstate`, `make fourstate-fault` | the four-state reset simulation in Icarus, and its fault case |
| `make arbiter-equiv`, `make arbiter-equiv-fault` | the request arbiter proved equal to its two-pass reference (Yosys), and its fault case |
| `make scan-report-top`, `scan-shift-slice`, `scan-shift-top`, `bist-netlist` | test-floor descriptions from the database, shift through every chain, BIST through the TAP on netlists |
| `make flat-timing`, `clock-skew`, `slvt-share` | flat timing and clock arrival across both levels, SLVT share (on final netlists and SPEF) |
| `make check-floorplan`, `make check-floorplan-fault-top` | floorplan and scan targets of both placed levels, and the top's fault case (a cell in a channel that stays free) |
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
