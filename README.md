# Scaup-EMB

Scaup-EMB is the embedding cache and all-to-all staging unit of a recommendation-training accelerator, one per HBM
stack. Lookups arrive on eight west lanes, are cached in eight identical slices (`emb_slice`, four SRAM macros
each), fetch missing rows from remote shards over the east edge, and leave as FP32 sums pooled per sample. The top
level (`scaup_emb`) holds the 8x8 crossbar, the request arbiter, the configuration decoder, memory BIST and an
IEEE 1149.1 TAP. It is implemented in ASAP7 for 850 MHz.

![placed top](runs/img/016_top_placed.png)

The picture is a placement-density map of the placed top from run 016: eight slices in a ring around the island,
each with its macro corner shaded, the keep-out at the island's west side, the west lanes in a strip along the
island's west edge with their pooled ports beside the four pin groups on the west edge, and repeaters in the vertical
channels.

## Status

The slice of run 015 is routed, extracted and through GDS, and a whole `signoff run` on it gives SIGNOFF PASS
(runs/015, commit `4eec523`). Since then the slice leaves M6 outside its macro corner to the top (design review P1,
runs/016): its own router is blocked there and its abstract covers M6 over the macro corner only. Rebuilt with
that change, the slice routes clean (about 4 hours against 1 h 46 min), meets setup by 10.1 ps and hold by 4.4 ps
in the flow's own report, passes the scan shift through its 8 chains and the four-state run on its final netlist;
a whole `signoff run` on it had passed lock, placement, size, structure, design, grid, equiv, lvs, macros, coverage and crossings when this state was recorded, and its timing, DRC, IR, bench, mutant and gate-level checks had not finished, so this slice is not signed off. The top is placed, its tree built and balanced at both corners (hold met at
SS and FF after the tree), and globally routed. Its global route still overflows, now beside the west slices' macro
corners and in the island's north-west part (271,365 after one iteration, was 642,090), so the top is not detailed
routed, and the unit is not signed off. Figures come from these commits: the slice's placement `07f5fb2` (run 005),
its clock tree and global route `72b1ad9` (run 009), its first detailed route and sign-off `ae91755` (run 010), its
power grid and second route `4eec523` (run 015); the top's placement, tree and global route with M6 over the slices
`1a293f6` (run 016), before that `bca80fe` (run 014), `d8b0bd3` (run 007) and `f2e2a8e` (runs 011, 012); the bench
`3eeb43d`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 1.176 ns, every mode | routed and extracted: func WNS +20.3 ps, TNS 0 (sign-off timing passes in every mode and corner) | runs/015 |
| hold, slice | 8 ps uncertainty, SS and FF | +3.2 ps worst (sign-off, every mode and corner) | runs/015 |
| core clock at SS, top | 1.176 ns | after the clock tree: func WNS -193.4 ps, TNS -21,692 ps (estimated wires), on the pooled ports' reset and `pooled_ready`: **open** | runs/016 |
| hold, top | SS and FF | after the clock tree: +8.4 ps SS, +4.4 ps FF (estimated wires); not routed: **open** | runs/016 |
| top routing, west column (R11) | the crossing fits M2, M4 and M6 | the crossing takes 282 of 2,180 channel tracks and 838 of 1,608 M6 tracks over the west slices, but global route overflows beside the west slices' macro corners (271,365 after one iteration): **open** | runs/016 |
| skew through the hierarchy | at most 100 ps | on the routed slice and the top's clock-tree stand-in (estimated wires): 273.6 ps at SS, 201.2 ps at FF over 134,411 registers: **open** (`make clock-skew`) | runs/013 |
| pool rate, `pool_rate_ratio` | at most 1.10 | 1.012 (8.097 cycles a lookup, worst slice, at `POOL_LANES` = 4) | bench `test=workload` |
| isolated miss, west pin to east pin | at most 9 cycles | 8 | bench `test=latency` |
| `POOL_LANES` | 4 or 8 | 4 (runs/001) | runs/001 |
| slice size | about 25,000 cells | 77,827 cells, 11,987 um2 of cells: far over the plan | runs/015 |
| top size | about 15,000 cells of its own | 58,281 cells after synthesis with the lanes split: far over the plan | runs/014 |
| slice outline at 53% | 158 x 108 um planned | 212.544 x 146.880 um at 53.0% | runs/005 |
| SLVT share | at most 32% | slice 18.3% routed, top none | runs/015 |
| scan chains | 8 per slice, 4 in the top, equal within two | slice: 8 of 1,970 to 1,971 flops; top: chains 8-11 of 2,418 to 2,419 flops, chains 0-7 of 15,765 flops through the 8 slices, 56 lockup latches between slices | runs/005, 014 |
| die, ring, channels, keep-out | 1.4:1, 12 um channels, 40 x 40 um keep-out | 684.828 x 486.0 um (1.409:1), channels 10.8 to 11.99 um, keep-out blocked | runs/006 |
| coverage | 90% of lines and branches | top 99.9% lines, 99.7% branches; slice 99.8%, 99.8% | `signoff --only coverage` |
| no control output unknown after reset | four-state simulation | passes on the RTL and with the final slice netlist of run 016 in every slice (top from RTL); the top's final netlist does not exist yet | `make fourstate`, runs/016 |
| IR drop | 0.4% slice, 2.0% top | slice 0.388% VDD, 0.185% VSS (sign-off `ir`); top not run | runs/015 |
| scan shift, BIST through the TAP | every chain, every macro | shift passes through the 8 chains of the final slice netlist of run 016 (13,893 shifts) and, on placed netlists, through the 12 unit chains; BIST reports a faulty macro alone on placed netlists | `make scan-shift-slice`, runs/010, 016 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | slice: **SIGNOFF PASS**, a whole run with `--record` on the routed slice of run 015 (27 checks passed; frozen, antenna, rebuilt, levels, goals, faults and record not applicable; hold +3.2 ps, setup +20.3 ps; runs/signoff.csv); top: lock, design and bench pass on the split lanes, nothing else run on them | runs/015 |

Closed in this state: the slice's RTL, the bench (twelve runs pass, coverage above the bar at both levels),
the Murphi models and the hub model (`make model`), the slice of run 015 to GDS with its views and its static IR drop, the
west lanes' split in the RTL, the floorplan and scan target check on both placed levels, the four-state reset
simulation on the RTL and with the final slice netlist.

Open:

- The slice with M6 left to the top (runs/016): routed clean and through GDS with its views, but its whole `signoff
  run` did not finish in this pass (timing, DRC, IR, bench, mutants and gate-level runs not reached), so the
  sign-off of run 015 does not carry over to it yet.
- The top's timing after its clock tree (runs/016): -193 ps at SS. The worst paths are the pooled ports' reset from
  the reset synchronizer across the island and the west column, and `pooled_ready` into the pooled port behind a
  hold buffer, then the request arbiter's paths. The tree is balanced at both corners and hold after the tree is met,
  but the island's branches stay about 40 ps off the slices' registers at each corner, because their delay is
  buffers and the slices' insertion partly wire (design review M1, P2).
- The top's global route (runs/012, 014, 016). With the slices' M6 free outside their macro corners, the corner gaps
  no longer overflow and the west column's crossing fits (282 of 2,180 channel tracks and 838 of 1,608 M6 tracks over
  the slices). What overflows is the west edge beside the west slices' macro corners, where the pin groups of lanes
  0, 1, 6 and 7 and their pooled ports stand, and the island's north-west part. The router still loops on taking off
  double-width rules (GRT-0273) after its 12 iterations. Next: the edge pin groups moved to the M6 bands that the SW
  and NW slices leave free (a trial is in runs/016).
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
- Clock skew through the hierarchy (runs/013): 273.6 ps at SS on a tree that is not final; not measured again.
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
