# Scaup-EMB

Scaup-EMB is the embedding cache and all-to-all staging unit of a recommendation-training accelerator, one per HBM
stack. Lookups arrive on eight west lanes, are cached in eight identical slices (`emb_slice`, four SRAM macros
each), fetch missing rows from remote shards over the east edge, and leave as FP32 sums pooled per sample. The top
level (`scaup_emb`) holds the 8x8 crossbar, the request arbiter, the configuration decoder, memory BIST and an
IEEE 1149.1 TAP. It is implemented in ASAP7 for 850 MHz.

![placed slice](runs/img/005_slice_placed.png)

The picture is the placed slice of run 005: the four macros in the south-west, the ports at the north-east corner, the M5 and M6 straps across it.

## Status

This is a trial netlist: full RTL, testbench, models, constraints for every mode and both levels through
placement. Nothing is signed off. Figures below are from commit `COMMIT` unless a run is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 1.176 ns | slice placed: func WNS +27.6 ps, TNS 0; capture and bist the same; shift +3,649 ps | runs/004 |
| top placed WNS at SS | no worse than -59 ps at placement | TOP_WNS | TOP_RUN |
| hold at SS (ideal clocks) | 8 ps uncertainty | slice +13.4 ps in every mode | runs/004 |
| pool rate, `pool_rate_ratio` | at most 1.10 | 1.019 (8.155 cycles a lookup at `POOL_LANES` = 4) | bench `test=workload` |
| isolated miss, west pin to east pin | at most 9 cycles | 8 | bench `test=latency` |
| `POOL_LANES` | 4 or 8 | 4 (runs/001) | runs/001 |
| slice size | about 25,000 cells | 82,143 cells, 11,015 um2 of cells | runs/004 |
| top size | about 15,000 cells | about 45,000 cells | runs/002 |
| slice outline at 53% | 158 x 108 um planned | 219.456 x 151.200 um at 52.1% | runs/004 |
| SLVT share | at most 32% | slice 21.1% | runs/004 |
| scan chains | 8 per slice equal within two | 8 of 2,073 to 2,074 flops, 9 lockup latches | runs/004 |
| keep-out, channels, ring | 40 x 40 um, 12 um | TOP_FLOORPLAN | TOP_RUN |
| IR drop | 0.4% slice, 2.0% top | not run | |

Closed: the RTL of both levels, the bench (twelve runs pass), the Murphi models and the hub model (`make model`),
the slice's placement within the period in every mode.

Open, with the reason in `signoff/pending` where the sign-off command judges it:

- OPEN_ITEMS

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
