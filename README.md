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

The unit is not signed off. The slice of run 021 repairs its scan-enable nets to a tighter limit at global route,
routes clean in 65 minutes, and its whole `signoff run --record` gives SIGNOFF PASS (runs/021). Its worst slew is
295.4 ps against the library's 320 ps, setup +5.1 ps and hold +5.5 ps in every mode and corner, and static IR 0.385%.
Scan shift through its 8 chains and the four-state run pass on its final netlist.

The top was rebuilt on views of the slice's tree database. Two RTL changes at the east pins make both column
crossings from there wire alone: the returned-row port register decodes the slice at the pins, and the shard credits
pass a second register in the island (runs/021). On the global route's parasitics setup is -272.1 ps at SS before
repair, at 4,479 overflow after 12 iterations, and the failing paths are now a lane's pass-through from the strip to
a slice on the island's far side, the configuration decoder spread over the island, the pooled ports' entries behind
the west column crossing, and the shared row distribution register. The repair at global route is a stage of its own;
it repairs in about a minute, but the incremental route of the 1,500 changed nets had not ended after 30 minutes.
A detailed route of the unrepaired global route left 54,998 violations after its first iteration (43 minutes, mostly on
M2) and was stopped in its second, so the top still has no clean route, GDS or sign-off run.

The request arbiter's pick is one level of decode and one pass shallower, proved equal to the old module in Yosys
(`make arbiter-equiv`), and the RTL is frozen at that commit, `6e3cb2e`. From there on an RTL change needs a reason
from a report, a review or a failing test, named in its commit: the two east crossings of run 021 (`671f30e`) are the
only ones so far. CI measures coverage at both levels. Skew through the hierarchy on stand-ins is 130.4 ps at SS and
166.8 ps at FF, over the 100 ps target, and was not measured again.

Figures come from these commits: the slice's placement `07f5fb2` (run 005), its clock tree and global route `72b1ad9`
(run 009), its first detailed route and sign-off `ae91755` (run 010), its power grid and second route `4eec523` (run
015), its route with M6 left to the top `e990d0f` (runs 016, 017), its global route with the repair margin `cb086bc`
(run 018), its detailed route and sign-off with that margin `942e8fd` (run 020), its scan-enable repair, route and
sign-off `3a0a09c` (run 021); the top's build of run 021 `671f30e` (its repair stage and route trial at the commit that adds record 021), its floorplan, placement and tree before that
`5c06083` with the tree of `d992de6` (run 019), `5dc8057` (run 018), `4480102` (run 017), `1a293f6` (run 016),
`bca80fe` (run 014), `d8b0bd3` (run 007) and `f2e2a8e` (runs 011, 012); the bench `3eeb43d`, with the RTL of
`671f30e` for its twelve runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 1.176 ns, every mode | routed and extracted: +5.1 ps worst, TNS 0 (sign-off timing passes in every mode and corner) | runs/021 |
| hold, slice | 8 ps uncertainty, SS and FF | +5.5 ps worst (sign-off, every mode and corner) | runs/021 |
| core clock at SS, top | 1.176 ns | after the clock tree: func WNS -12.9 ps, TNS -190 ps (estimated wires, views of the slice's tree database); on the global route's parasitics before repair -272.1 ps (TNS -62,509), on a lane's pass-through to the far slices, the configuration decoder, the pooled ports' entries and the row distribution register: **open** | runs/021 |
| hold, top | SS and FF | after the clock tree: +6.3 ps SS, +3.0 ps FF (estimated wires); on the global route before repair -27.0 ps SS, -31.8 ps FF: **open** | runs/021 |
| top routing, west column (R11) | the crossing fits M2, M4 and M6 | the crossing fits (1,126 wires on 4,265 usable tracks); after 12 iterations 4,479 overflow remain (M6 2,613), at the west edge channel, the island's west corners and over the W slice: **open** | runs/021 |
| skew through the hierarchy | at most 100 ps | on stand-ins (run 016's routed slice, the top's tree database on a trial placement, estimated wires): 130.4 ps at SS, 166.8 ps at FF: **open** (`make clock-skew`) | runs/019 |
| pool rate, `pool_rate_ratio` | at most 1.10 | 1.012 (8.097 cycles a lookup, worst slice, at `POOL_LANES` = 4) | bench `test=workload` |
| isolated miss, west pin to east pin | at most 9 cycles | 8 | bench `test=latency` |
| `POOL_LANES` | 4 or 8 | 4 (runs/001) | runs/001 |
| slice size | about 25,000 cells | 76,779 cells after synthesis, 11,998 um2 of cells: far over the plan | runs/017 |
| top size | about 15,000 cells of its own | 58,281 cells after synthesis with the lanes split: far over the plan | runs/014 |
| slice outline at 53% | 158 x 108 um planned | 212.544 x 146.880 um at 53.0% | runs/005 |
| SLVT share | at most 32% | slice 18.1% after its global route (14,146 of 78,074 cells), top none | runs/021 |
| scan chains | 8 per slice, 4 in the top, equal within two | slice: 8 of 1,970 to 1,971 flops; top: chains 8-11 of 2,418 to 2,419 flops, chains 0-7 of 15,765 flops through the 8 slices, 56 lockup latches between slices | runs/005, 014 |
| die, ring, channels, keep-out | 1.4:1, 12 um channels, 40 x 40 um keep-out | 684.828 x 486.0 um (1.409:1), channels 10.8 to 11.99 um, keep-out blocked | runs/006 |
| coverage | 90% of lines and branches | top 99.875% lines, 99.728% branches on the frozen RTL; slice 99.8%, 99.8% | `signoff --only coverage`, runs/019 |
| no control output unknown after reset | four-state simulation | passes on the RTL and with the final slice netlist of run 021 in every slice (top from RTL); the top's final netlist does not exist yet | `make fourstate`, runs/021 |
| IR drop | 0.4% slice, 2.0% top | slice 0.385% VDD, 0.185% VSS (sign-off `ir`); top not run | runs/021 |
| scan shift, BIST through the TAP | every chain, every macro | shift passes through the 8 chains of the final slice netlist of run 021 (13,893 shifts) and, on placed netlists, through the 12 unit chains; BIST reports a faulty macro alone on placed netlists | `make scan-shift-slice`, runs/010, 021 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, a whole run with `--record` on the routed slice of run 021 (27 checks pass; setup +5.1 ps, hold +5.5 ps, worst slew 295.4 ps; runs/signoff.csv) Top: lock, design, bench, mutants and coverage pass, nothing else run: **open** | runs/021, 019 |

Closed in this state: the slice's RTL, the bench (twelve runs pass, coverage above the bar at both levels),
the Murphi models and the hub model (`make model`), the slice of run 021 to GDS with its views, its static IR drop and SIGNOFF PASS, the
west lanes' split in the RTL, the floorplan and scan target check on both placed levels, the four-state reset
simulation on the RTL and with the final slice netlist, the slice's slew (runs/021), the plan's latency table
against the RTL (design review Q16).

Open:

- The top's setup on its global route (runs/021): -272.1 ps at SS before repair. A lane's input register in the strip
  passes its lookup straight to its slice through a mux, and lanes whose slice stands on the island's far side (lane
  2 to the SE slice) cross the island behind that mux. The configuration decoder's cells are spread over the island's
  height. The pooled ports' entries are fed by the strip's beat mux across the west column and then by the queue's
  own mux, and a register stage there would lengthen the lane's credit loop past its three entries. The shared row
  distribution register stands at the island's east end and reaches the west slices over 440 um.
- The top's global route (runs/021): 4,479 overflow after 12 iterations (M6 2,613). The repair stage repairs in a
  minute, but legalization moves its long-wire repeaters, which have no row over a slice, to the column edges, and
  the incremental route of the changed nets had not ended after 30 minutes. Long wires need their repeaters before
  the global route.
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
- Not finished yet: the top's repaired global route, its clean detailed route, GDS and sign-off, and the project's own
  checks on the final top: flat timing, clock skew through the hierarchy, the unit's scan shift and the BIST run on
  final netlists. The top of run 021 was built on views of the slice's tree database, not of the routed slice.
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
