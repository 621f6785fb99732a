# Scaup-EMB

Scaup-EMB is the embedding cache and all-to-all staging unit of a recommendation-training accelerator, one per HBM
stack. Lookups arrive on eight west lanes, are cached in eight identical slices (`emb_slice`, four SRAM macros
each), fetch missing rows from remote shards over the east edge, and leave as FP32 sums pooled per sample. The top
level (`scaup_emb`) holds the 8x8 crossbar, the request arbiter, the configuration decoder, memory BIST and an
IEEE 1149.1 TAP. It is implemented in ASAP7 for 850 MHz.

![routed top](runs/img/030_top_trial_route.png)

The picture is the top of run 030 (build T) after two detailed-route iterations of a trial, 56,467 violations left,
supply grid hidden: eight slices, drawn as their abstracts, in a ring around the island, the keep-out as the dark
square at the island's west side, and the top's wires, densest where the west lanes cross the W column and enter the
island. The detailed router's violations lie mostly around the keep-out, on M2 to M4.

## Status

The unit is not signed off. The latest top RTL and flow carry these repairs: configuration reads leave the lookup
entry at once and wait in a four-entry status queue per lane, so a lane with up to four unanswered reads keeps taking
packets; LINK reads bit 2; a shard credit pulse counts only while `request_link_up` is high at the pin; BIST start,
run state and status cross between `tck` and `clk` as one request and one answer a run, Test-Logic-Reset through
`tms` stops a run, and a functional reset of any length gives one link fall and one rise; the top's chains are
stitched again on the clock tree's leaf nets with a lockup latch at every change (run 027); every bump stands 50 um
from every other (run 026). The bench checks each of these, and each check was seen to fail on the RTL before the
repair. `make bench` passes every run, and `signoff run --only lock,design,bench,mutants,coverage` passes all five
checks on the current bench (run 029). The latest layout of the top is build T of run 030 (`9830e79`, on the final
views of the slice signed off in run 029): with the request pins facing the E slice's band that is free on M6, the
request outputs cross the slice on M6, and after setup sizing and hold repair at global route setup misses by 13.5 ps
at one endpoint, with hold +5.3 ps at SS and +2.4 ps at FF (build S of run 029: -182.1 ps). Its global route still
overflows 2,626 times (build S: 3,156), 1,847 of them where the west lanes and the W column slices' corner pins enter
the island beside the keep-out, and its detailed route, started to see how it converges, left 99,058 violations after
the first iteration and 56,467 after the second, most of them in the island around the keep-out on M2 to M4. The top
is not routed. The slice was rebuilt in run 029 with its chains stitched again after its tree (904 lockup latches, one at every change of leaf net) and routed clean; scan shift through its 8 chains passes on its netlist. Its whole `signoff run --record` gives SIGNOFF PASS (27 checks, setup +12.1 ps and hold +2.0 ps in every mode and corner, runs/029 and runs/signoff.csv), so the slice is signed off again with the chains that the flow now builds.
The slice of run 021 repairs its scan-enable nets to a tighter limit at global route,
routes clean in 65 minutes, and its whole `signoff run --record` gives SIGNOFF PASS (runs/021). Its worst slew is
295.4 ps against the library's 320 ps, setup +5.1 ps and hold +5.5 ps in every mode and corner, and static IR 0.385%.
Scan shift through its 8 chains and the four-state run pass on its final netlist. With its assertions that wait for a
core reset (`71a1837`, simulation only), the same routed slice gives SIGNOFF PASS again in a whole `signoff run
--record` (27 checks, runs/023). After the build machine was replaced, the slice was rebuilt from a clean checkout
at `bef1160` and routed clean again, and its whole `signoff run --record` gave SIGNOFF PASS with the same recorded
figures (runs/025).

The top has its first detailed route, GDS and sign-off run (runs/022), on the RTL before run 023. Its global route
overflowed 4,121 times after 12 iterations, the router was stopped after three detailed-route iterations for a trial
(22,004 violations), and on the extracted top setup missed by 368.6 ps at SS, every large miss on a crossing of the
west column or the island with logic at one end (design review Q20). Run 023 registers those crossings in the RTL: a
lookup port beside the pins, the slice lane from the head entry alone, a beat register in the strip, the taken
configuration packet registered in its lane, a returned-row register for each corner of the island and each scan hop's
lockup latch at the next slice. The isolated miss is now 9 cycles, the whole budget, and the twelve bench runs pass.
Two top builds of that RTL reached global route and neither is routed: the first put a fourth pooled entry beside the
pins and overflowed 71,100 times in the west edge channel; the second overflowed 5,628 times, and after the hold repair
setup misses by 766.7 ps at SS on the returned rows' west register, which the placer spread over the island's middle.
A third build with that register kept to the strip overflows 5,529 times at global route and misses by 544.1 ps before
repair, on one register's 207 fF net to four slices at both west corners (runs/023, 024). Run 024 gives each island
corner its own returned-row register, keeps one reset flop and one set of BIST collar flops for each slice, and
strengthens the top grid for IR. Its build reaches global route at 6,096 overflows and -210.3 ps before repair, and
its detailed route, a trial of four iterations at 6 threads, left 83,080, 46,440 and 46,198 violations after the first
three (run 022's build P: 53,741, 23,511 and 22,004). The build machine was replaced during the fourth iteration and
the databases were lost, so that route has no GDS or sign-off run. Run 025 traced most of the overflow to the west
edge channel, where the inner lanes' queues stood in the way of the edge pairs' wires, and moved the inner pairs'
bands 24 um toward the die's middle. On the slice's tree views the overflow falls from 6,123 to 3,053 and setup before
repair from -290.6 to -199.7 ps, and the first detailed-route iteration leaves 64,777 violations (83,080 in run 024).
After the second iteration 28,385 are left (run 024: 46,440), most of them in the strip and in the west edge channel
beside lane 1's band. On the routed slice's views the committed flow gives 2,729 overflows and -243.1 ps before repair
(build M), on the same reset path to the east credit registers as in run 024. What is left of the overflow lies where
every west lane and the W column slices' corner pins cross into the island. The figures of run 022 stand for the top in
signoff/pending until a new build is routed.

The request arbiter's pick is one level of decode and one pass shallower, proved equal to the old module in Yosys
(`make arbiter-equiv`), and the RTL is frozen at that commit, `6e3cb2e`. From there on an RTL change needs a reason
from a report, a review or a failing test, named in its commit: the two east crossings of run 021 (`671f30e`), the
crossings of run 023 (`42fcb48`, `a6d614a`) and the slice assertions that wait for a core reset (`71a1837`). CI measures coverage at both levels. Skew through the hierarchy on the final netlists of run 022 is 115.3 ps at SS
and 77.4 ps at FF, over the 100 ps target at SS.

Figures come from these commits: the slice's placement `07f5fb2` (run 005), its clock tree and global route `72b1ad9`
(run 009), its first detailed route and sign-off `ae91755` (run 010), its power grid and second route `4eec523` (run
015), its route with M6 left to the top `e990d0f` (runs 016, 017), its global route with the repair margin `cb086bc`
(run 018), its detailed route and sign-off with that margin `942e8fd` (run 020), its scan-enable repair, route and
sign-off `3a0a09c` (run 021); the top's build P of run 022, its route, GDS and own checks, from
placement on at `b5a404a` on the synthesis of `ebc6c2a`, with the sign-off configuration of `d07cd40`, and trial A
on run 021's top; the top's builds of run 023 at `a6d614a` (second) and `7ae00ee` (third), to global route; the top's build of run 024 at `f819b89` with the grid of `969d46e`, to global route; the top's build of run 021 `671f30e` (its repair stage and route trial at the commit that adds record 021), its floorplan, placement and tree before that
`5c06083` with the tree of `d992de6` (run 019), `5dc8057` (run 018), `4480102` (run 017), `1a293f6` (run 016),
`bca80fe` (run 014), `d8b0bd3` (run 007) and `f2e2a8e` (runs 011, 012); the slice's rebuild and sign-off at `bef1160` (run 025); the top's builds C and D of run 025 on the slice's tree views, at `bef1160` and with the bands of `225ca8b` (the picture is build D's), and its build M at `225ca8b` on the routed slice's views; the top's build R of run 028 at `bb88333` on the slice's tree views, and the slice's rebuild to a clean route in the same run; the bump array of run 026 at `3746e59`; the top's tree stage of run 027 at `6837cd9`; the top's build S of run 029 at `e0f60fd` on the tree views of the slice rebuilt in that run, and that slice's rebuild, route and sign-off from the checkout of `f50de62` (its flow is the same at `e0f60fd`); the function checks of run 029 at `f50de62`; the top's build T of run 030 at `9830e79` on the final views of run 029's slice; the bench's figures at
`a6d614a`, and its new checks on the repaired RTL in `make bench` at `f50de62` (every run passes).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 1.176 ns, every mode | routed and extracted: +12.1 ps worst, TNS 0 (sign-off timing passes in every mode and corner; run 021: +5.1 ps) | runs/029 |
| hold, slice | 8 ps uncertainty, SS and FF | +2.0 ps worst (sign-off, every mode and corner; run 021: +5.5 ps) | runs/029 |
| core clock at SS, top | 1.176 ns | old RTL, routed (trial, three detailed-route iterations) and extracted, sign-off: setup -368.6 ps in `func`, `capture` and `bist` (1,744 endpoints), on the column and island crossings (design review Q20); crossings and corner registers in the RTL, global route before repair: -210.3 ps; with the inner lanes' bands moved, -199.7 ps on the slice's tree views; current RTL, build S, after setup sizing at global route: -182.1 ps (east request outputs); build T, request pins facing the E slice, on the slice's final views: -13.5 ps after repair at global route, one endpoint: **open** | runs/022, 023, 024, 025, 029, 030 |
| hold, top | SS and FF | sign-off on the trial route: passes at SS and FF, -0.2 ps at TT on one scan input: **open** | runs/022 |
| top routing, west column (R11) | the crossing fits M2, M4 and M6 | the crossing fits (1,197 wires on 4,265 usable tracks); 4,121 overflow after 12 global-route iterations (M6 2,601); 22,004 violations after three detailed-route iterations; new RTL: 6,096 overflow at global route (run 024), 3,053 with the inner lanes' bands moved (run 025, on the slice's tree views); 28,385 violations after two detailed-route iterations of that build; current RTL, build S: 3,156 overflow at global route; build T: 2,626, and 99,058 violations after the first detailed-route iteration, 56,467 after the second (trial): **open** | runs/022, 023, 024, 025, 029, 030 |
| skew through the hierarchy | at most 100 ps | final netlists and SPEF of build P: 115.3 ps at SS, 77.4 ps at FF; each slice 74 ps, the top's own registers set the spread: **open** (`make clock-skew`) | runs/022 |
| pool rate, `pool_rate_ratio` | at most 1.10 | 1.025 (8.197 cycles a lookup, worst slice, at `POOL_LANES` = 4; runs/023) | bench `test=workload` |
| isolated miss, west pin to east pin | at most 9 cycles | 9 (runs/023; 8 before the lookup port) | bench `test=latency` |
| pooling read, source request to first beat at the pooling input | at most 9 cycles in an idle hub | 8 (bench probe, `make bench` only, since sign-off's bench may not reach inside the design; `make bench-pool-latency-fault` sees it fail on a beat delayed two cycles) | bench `test=latency`, run 028 |
| bump pitch | 50 um | one checkerboard array, nearest two bumps 50.000 um apart (70 VSS, 69 VDD) | runs/026 |
| `POOL_LANES` | 4 or 8 | 4 (runs/001) | runs/001 |
| slice size | about 25,000 cells | 76,779 cells after synthesis, 11,998 um2 of cells: far over the plan | runs/017 |
| top size | about 15,000 cells of its own; sign-off size at most 45,000 | 53,224 cells of the synthesized top, buffers and ties aside (58,281 with them): **open** | runs/022 |
| slice outline at 53% | 158 x 108 um planned | 212.544 x 146.880 um at 53.0% | runs/005 |
| SLVT share | at most 32% | slice 18.2% on the routed slice of run 029 (14,241 of 78,101 cells), top none | runs/029 |
| scan chains | 8 per slice, 4 in the top, equal within two | slice: 8 of 1,970 to 1,971 flops, 904 lockup latches on the tree's leaf nets; top: chains 8-11 of 3,026 to 3,027 flops with 645 lockup latches, chains 0-7 of 15,765 flops through the 8 slices with 911 latches each, 7 of them between slices (slice's tree database of run 029, top's of run 030) | runs/005, 029, 030 |
| die, ring, channels, keep-out | 1.4:1, 12 um channels, 40 x 40 um keep-out | 684.828 x 486.0 um (1.409:1), channels 10.8 to 11.99 um, keep-out blocked | runs/006 |
| coverage | 90% of lines and branches | top 99.875% lines, 99.728% branches on the frozen RTL; slice 99.8%, 99.8% | `signoff --only coverage`, runs/019 |
| no control output unknown after reset | four-state simulation | passes on the RTL, with the final slice netlist of run 021 and with the synthesized top of the current RTL, alone and with the final slice netlist of run 025; the stall on run 022's final netlists was a zero-delay clock race of the flop models, not an unknown, and the flop models now switch 10 ps after the clock; the current RTL has no final top netlist yet: **open** | `make fourstate`, runs/021, 022, 025 |
| IR drop | 0.4% slice, 2.0% top | slice 0.385% VDD, 0.185% VSS; top 2.27% VDD, 2.94% VSS at the bumps (sign-off `ir`, run 022); on the 50 um checkerboard bump array of run 026, 1.84% VDD and 1.91% VSS by the same method on the grid stage's database without the top's own cells (an estimate; run 024's denser array gave 1.39% and 1.48%): **open** | runs/021, 022, 024, 026 |
| scan shift, BIST through the TAP | every chain, every macro | on the final netlists of both levels (run 022): shift passes through the 12 unit chains (110,451 shifts, 0 errors), and BIST reports each of two faulty macros alone | `make scan-shift-top`, `make bist-netlist`, runs/022 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, a whole run with `--record` on the routed slice of run 021 (27 checks pass; setup +5.1 ps, hold +5.5 ps, worst slew 295.4 ps; runs/signoff.csv), again with the same figures on the rebuild of run 025; and SIGNOFF PASS again on the rebuild of run 029 with its chains stitched on the tree (27 checks; setup +12.1 ps, hold +2.0 ps). Top, build P without drc, mutants and coverage: 15 checks pass, 10 fail (size, equiv, rtl, gatesim, routing, lvs, ir, slack, clocks, electrical); equiv passes since, with the slices' scan inputs held in the comparison: **open** | runs/021, 022 |

Closed in this state: the slice's RTL, the bench (twelve runs pass, coverage above the bar at both levels),
the Murphi models and the hub model (`make model`), the slice of run 021 to GDS with its views, its static IR drop and SIGNOFF PASS, the
west lanes' split in the RTL, the floorplan and scan target check on both placed levels, the four-state reset
simulation on the RTL and with the final slice netlist, the slice's slew (runs/021), the plan's latency table
against the RTL (design review Q16). On the top's trial route of run 022 these sign-off checks pass: structure,
crossings, placement, grid, power, macros, parasitics, corners, bench, sdc, constrained, exceptions, levels and goals,
hold at SS and FF, and the port registers' skew; equiv passes on the same database with the slices' scan inputs held.
The unit's scan shift through its 12 chains and the BIST run through the TAP pass on the final netlists of both levels.

Open:

- The top's setup: -368.6 ps at SS on the extracted trial route of run 022 (old RTL), TNS -129,521 ps, on the
  crossings of the west column and of the island (design review Q20). The RTL now registers those crossings (runs/023),
  and the new RTL's second build gives -766.7 ps at SS after the hold repair at global route, on the returned rows' west
  register spread over the island's middle with one unbuffered gate driving four slices. With a register for each
  island corner (runs/024), the global route misses by 210.3 ps before repair: the reset of the shard credit
  registers beside the east pins (-210.3 ps), the hub's input data (-196.8 ps) and the pooled ports' entries behind
  the beat register (-167.1 ps). On the current RTL, build T (runs/030), with the request pins facing the E slice's band free on M6
  and on the slice's final views, sizing and swaps at global route take setup from -202.3 to -13.5 ps at one
  endpoint (the returned-row port register to the north-west corner's register); hold is +5.3 ps at SS and +2.4 ps
  at FF. 3,561 pins are over the slew limit at that stage, the worst on the unbuffered wires across the W column. The slew and long-wire repair after global route is still missing (design
  review Q21).
- The top's tree stage on the routed slice's views now ends at -151.3 ps of setup after its hold repair and
  legalization (run 024: -3.9 ps), and the cause was not traced (runs/025). The west edge channel still holds 8,060
  of build D's 25,184 detailed-route markers, 7,057 of them beside lane 1's band (runs/025).
- The top's routing (runs/022): 4,121 overflow after 12 global-route iterations (M6 2,601), and 22,004 violations
  after the trial's three detailed-route iterations, with 1,001 shorts in trial A's traced layout. Slew on the
  crossings is not repaired (worst 1,052.6 ps at SS): repair at global route put the repeaters at the column edges
  and overflowed 34,030 times, so it is hold only now (design review Q21). Build T of run 030 overflows 2,626 times at
  global route, 1,847 of them where the west lanes and the W column slices' corner pins enter the island beside the
  keep-out, and its detailed route left 99,058 violations after its first iteration and 56,467 after the second, most in the
  island around the keep-out on M2 to M4.
- The gate-level bench (runs/022) stopped at the first clock edge on slice assertions that judged state before any
  reset had reached the slice. They now wait until the slice's `rst_n` has been low at four edges in a row (`71a1837`,
  simulation only, the slice's netlist is unchanged), and the `gatesim` check passes 24 of 24 on build P's final
  netlists. The new top RTL has no gate-level netlist yet.
- The `rtl` check of run 022 failed with the slices' scan inputs not yet held in the comparison; with them held, build
  P's final database passes it. The top's synthesis now maps register arrays to flops before synth, so every flop
  keeps its RTL name, and keeps register copies apart (`266a95b`, `a6d614a`). The slice reset register of the reset
  controller and the BIST controller's collar controls are split into single-bit flops before synth, because wreduce
  had narrowed each to one flop (runs/024).
- Clock skew through the hierarchy (runs/022): 115.3 ps at SS and 77.4 ps at FF on the final netlists. Each slice
  spreads 74 ps at SS, and the top's own registers set the spread, from the east port registers (577.8 ps) to the
  west pooled ports (693.1 ps). The tree stage balances the trunk and the edge jumps with M5's resistance where they
  can only route on M7, M6 or M4 (design review Q17).
- Mutants: the checks pass their bars at both levels (top 28 of 30 and 20 of 20 in control logic on the current
  bench, run 029; slice 29 of 30 and 19 of 20, one more proved equivalent, run 025). Survivors: top
  `emb_xbar_source.sv:164` (`pending_valid` reset) and `emb_tap.sv:131` (bit 1 of `dr_length - 1` stuck at 1 in the
  shift condition), slice `emb_hash.sv:12` (one bit of the hash mix) and `emb_row_buffer.sv:153` (one bit of a fill
  write buffer entry). No port can see them: the hub reads a source's valid only in the four cycles after its own
  grant; the TAP mutant changes the shift length only where bit 1 of `dr_length - 1` is 0 (BYPASS, BIST_CTRL and
  BIST_STATUS), and there it shifts only flops above the register's own length, which every Capture-DR reloads and
  nothing reads; the hash mutant XORs every hash with one constant, so rows still share buckets and tags exactly as
  before; and no fill and read sequence that the slice's ports allow uses the third write buffer entry of bank 0.
  These are reasoned, not proved by the tool: at the top its equivalence step and its unused-difference step are two
  Yosys runs that each passed 20 GB, and the kernel stopped one (run 029). The earlier draw of the TAP mutant, the
  same bit inverted, is visible: IDCODE then shifts only below bit 29, and the bench's 48-bit IDCODE integrity scan
  fails on it (`make bench-tap-mutant`, run 029).
- Both levels are two to three times the planned cell counts: about 680,000 cells for the unit against about
  215,000 in the requirements. The pooling accumulators, the slot table and the staging pool set the flop count
  (runs/002, 005), and the lanes' split adds 733 flops a lane. The size check of `signoff` passes at the slice and fails at the top (53,224 cells against at most 45,000, runs/022).
- Not finished yet: a clean detailed route of the top, its drc run, and a whole sign-off run with mutants and
  coverage on the final top (see runs/022 for what ran on build P). The skew through the hierarchy is 115.3 ps at SS
  on the final netlists, over the 100 ps target.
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
the top's synthesis on those views. The bench steps run beside the flow steps. A run from a clean checkout took 31
minutes on the shared 15-core machine, most of it in the top's mutants at 3 jobs; the top's function checks now get 5
jobs, which has not been timed yet.

Other targets (`make help` lists them all):

| target | what it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs its twelve runs |
| `make model` | the Murphi models and the hub and pooling model (outside CI, about 3 minutes) |
| `make slice-synth` ... `slice-place`, `slice-cts`, `slice-global-route`, `slice-route`, `slice-final`, `slice-views` | the slice flow to GDS, one database a stage, and its views for the top |
| `make top-synth` ... `top-place`, `top-image` | the top flow on the slice's views |
| `make top-cts`, `top-groute`, `top-grepair`, `top-route`, `top-final`, `top-final-image` | the top's clock tree, global route and its setup (sizing only) and hold repair, detailed route (`TOP_ROUTE_END_ITER` stops it early for a trial), GDS and a picture of the routed top; the power-grid stage checks that `signoff/scaup_emb_power.toml`, the bumps' feed points for sign-off, equals the list it writes |
| `make fourstate`, `make fourstate-fault` | the four-state reset simulation in Icarus, and its fault case |
| `make arbiter-equiv`, `make arbiter-equiv-fault` | the request arbiter proved equal to its two-pass reference (Yosys), and its fault case |
| `make scan-report-top`, `scan-shift-slice`, `scan-shift-top`, `bist-netlist` | test-floor descriptions from the database, shift through every chain, BIST through the TAP on netlists |
| `make flat-timing`, `clock-skew`, `slvt-share` | flat timing and clock arrival across both levels, SLVT share (on final netlists and SPEF) |
| `make check-floorplan`, `make check-floorplan-fault-top` | floorplan and scan targets of both placed levels, and the top's fault case (a cell in a channel that stays free) |
| `make check-scan-tree`, `check-scan-tree-slice` and their `-fault` targets | a lockup latch at every change of leaf net on each level's clock tree database, and the fault cases (a latch removed, a latch on the capturing flop's leaf net) |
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
