# l1d_store

`l1d_store` is the coalescing store buffer and L1 data array of one out-of-order application-processor core,
in ASAP7 at 933 MHz. It takes two retired stores a cycle from the load-store unit, coalesces them into 42
line-sized entries, obtains ownership of each line from the L2 over a credit link, drains the entries in
order into a 32 KB 8-way data array, and merges buffered store bytes into the results of two load pipes.
An AHB-Lite slave on the fabric clock holds the configuration and eight event counters. The block is flat,
with about 52,000 standard cells, eight `fakeram_256x128` data banks and eight `fakeregfile_64x64` entry
lane RAMs.

![routed layout](doc/layout.png)

The picture is the routed layout of run layout_second (metals M3 to M7, macro outlines in black), drawn
from its GDS by `make layout-image`. It is not clean: its detailed routing was one pass and left 244,408
violations.

## RTL freeze

The RTL is frozen at commit 99e661d. From then on an RTL change needs a reason from a report, a review or a
failing test, and coverage runs in CI.

| item | value |
| --- | --- |
| `ENTRIES` | 42 |
| cells at synthesis | 52,343 (8,718 flops) |
| standard-cell area (LEF) | 7,349 um2 |
| macro area | 13,108 um2 (16 macros) |
| core | 174.474 x 209.250 um, 56.0% utilization, 1.199:1 |
| die | 177.174 x 211.950 um, 37,552 um2 |

## Targets

Figures come from commit 30f6eb9 and the runs named. The block is **not signed off**. The first full
`signoff run` (runs/signoff_first.rst) ran on the GDS of layout_second and failed 13 checks. Its worst
fault, a clock tree stage that rewired logic when it moved the scan chain ends, is mended, and the third
layout (runs/layout_third.rst) is being routed on the mended flow.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 933 MHz (1.071 ns), SS 0.63 V 100 C, OCV | -666.9 ps by signoff on layout_second; layout_third +2.3 ps after the clock tree (placement parasitics), -218.6 ps at global route without repair | signoff_first, layout_third |
| fabric clock | 400 MHz | met by signoff on layout_second | signoff_first |
| hold, also at FF | no violation | layout_second by signoff: -23.8 ps (SS) to -79.7 ps (FF) in func, removal -226.2 ps in capture; layout_third -100.6 ps at global route, before routing | signoff_first, layout_third |
| equivalence with the synthesized netlist | no difference | layout_second fails (114 points, runs/signoff_first.rst); layout_third's clock tree passes | signoff_first, layout_third |
| size | about 50,000 cells | 52,343 at synthesis (RTL freeze) | flow/synth |
| outline | rectangle, 1.2:1 | core 174.474 x 209.250 um, 1.199 | `make check-layout` |
| starting utilization | 56% | 56.0%; 63.1% after the clock tree of layout_third | `make check-layout`, layout_third |
| SLVT share | at most 25% of cells | 1.28% of cells, 1.07% of area after the clock tree of layout_third | `make check-layout`, layout_third |
| clock-pin slew at TT | 60 ps (sign-off) | 217.9 ps on layout_second; 122.4 ps on the tree of layout_third (placement parasitics, own script), 284 flops over | signoff_first, layout_third |
| port registers' clock arrival | within 53.6 ps of the mean (sign-off) | 148.6 ps on layout_second; all 1,487 within on the tree of layout_third (placement parasitics, own script) | signoff_first, layout_third |
| clock skew, `core_clk` | 10% of the period (plan) | 108.5 ps slow, 100.6 ps fast after the tree of layout_third | `make check-layout`, layout_third |
| insertion delay | 450 ps (plan) | 522.3 ps slow, 358.9 ps fast after the tree of layout_third | `make check-layout`, layout_third |
| pin sides | west, east, north, south as planned | 1,502 ports on their edges and layers | `make check-layout` |
| routing layers | signals M1 to M7, M8 and M9 for power | M2 to M7; global overflow 4,710 gcells on layout_second, 731 on layout_third; layout_second's routing check found 97,193 markers | signoff_first, layout_third |
| static IR drop | within 3% per rail | not measured: the activity run fails on layout_second's netlist | signoff_first |
| sustained store rate | 2.0 stores a cycle | 2.00 | bench `test=workload` |
| coverage | 90% of lines and branches | 100% and 100% | `signoff run --only mutants,coverage` |
| mutants | signoff's bars | passed in the full run | signoff_first |

Timing before routing uses the placer's or the global router's wire estimate, and every figure rests on
the SRAMs' typical-only Liberty with a 10% derate, so it is an estimate.

## What is closed and what is open

Closed:

- the specification (`doc/interface.rst`) and plan (`doc/plan.rst`), the design review table
  (`doc/design_review.rst`, DR-1 to DR-18, including the five cases of the second review) and the
  floorplan notes;
- the Murphi models of the L2 link (with replacement and two entries of one line) and of the store
  pipeline, and the two broken-L2 variants that must fail (`make model`, `make model-broken`);
- the RTL of every unit, frozen at 99e661d;
- the bench: all twelve runs pass through `signoff run --only lock,design,bench`; mutants 30 of 30 and
  19 of 20; coverage 100% of lines and branches, in CI from the freeze on;
- the project's own checks: four-state reset simulation, scan shift through all 16 chains (also on the
  clock tree netlist of layout_third), the reset structure check, the layout check, and the cycle-exact
  comparison against 690b5d3 (runs/compare_base.rst). Each was seen to fail on a bad input;
- the sign-off configuration's unread inputs and crossings: structure and crossings pass on layout_second
  (`signoff run --only structure,crossings`);
- the first full `signoff run` with `--record` (runs/signoff_first.rst, runs/signoff.csv), every miss in
  signoff/pending.

Open:

- routing. layout_third's global route left 731 gcells of overflow along the entry RAM columns and in the
  load pipes south-west of them; its detailed routing is running (runs/layout_third.rst);
- timing. -218.6 ps at global route on layout_third, mostly into the banks' write data, and repair after
  global routing has not been run on it. Hold in capture mode is not timed by the flow;
- the clock tree against sign-off's clock-pin slew of 60 ps at TT: the leaves of the entry rows' gated
  trees are long and thin, and the tree builder's dummy loads kept a leaf-splitting variant off them.
  Skew (108.5 ps) and insertion delay (522.3 ps) are just over the plan's budgets;
- every sign-off check that failed on layout_second (signoff/pending) until a full run on layout_third;
- the IR drop, which needs a netlist whose workload passes;
- the snoop-hold ECO revision;
- one mutant survives (94, SNAP_BUSY one read earlier after the COUNT registers already hold the copy),
  which the interface allows;
- `make signoff` from a clean checkout has not been timed. On layout_third the stages up to detailed
  routing took about 50 minutes (placement 16 minutes at 3 threads, clock tree 20 at 6, global route 14
  at 8), and the full sign-off run took 56 minutes at `-j 8`.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, and the ASAP7 kit of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` installs Debian's `rumur` when it is missing.

| command | what it does |
| --- | --- |
| `make check` | what CI runs: lock, design, bench, mutants and coverage through `signoff`, the flow to placement, the floorplan check and the early sign-off |
| `make place`, `make cts`, `make grt`, `make route` | the flow under `build/flow`, each stage from the last one's database |
| `make gds views` | the final database, netlists, SPEF, abstract LEF, GDS, a Liberty view for each corner and an SDC for each mode |
| `make signoff` | the whole flow to GDS and the views, a full `signoff run --record`, then the project's own checks on the final netlist and layout |
| `make layout-image` | the picture of the routed layout from the final GDS |
| `make model`, `make model-broken` | both Murphi models, and the two broken-L2 variants that must fail |
| `make sim-reset` | four-state reset check in Icarus |
| `make sim-scan` | shift through all 16 chains on a netlist (`SCAN_NETLIST`, with `SCAN_CHAINS` from the clock tree stage for a netlist after it) |
| `make compare-base` | cycle-exact comparison of the RTL against commit 690b5d3 |
| `make check-layout`, `make check-resets`, `make check-floorplan` | the project's own layout, reset and floorplan checks |
| `make power-sources` | the IR feed points of the assumed bump plan, from the power grid |

`NUM_THREADS` (default 8) sets the flow's threads, and runs repeat exactly only at a fixed count. A stage
runs again when the content of its inputs changes. `FLOW_ROUTE_REPAIR=0` leaves out the repair after
global routing, and `FLOW_DROUTE_ITERATIONS` sets the index of the detailed router's last pass (0 for one pass, 64 by default). From a clean clone of a1d5e2e, `make check` passed in 25.5 minutes on this machine (4
passed, 0 failed), over the 20 minutes aimed at, and placement reproduced 52,343 cells and WNS -4.95 ps.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros and the own simulation benches |
| `model/`, `tb/`, `tests/cases/` | reference model, bench and its directed cases |
| `murphi/` | protocol models |
| `constraints/` | SDC for the func, capture and shift modes |
| `flow/`, `mk/` | stage scripts and their make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, the bump feed points and the pending list |
| `doc/` | specification, plan, review, floorplan, models and integration notes |
| `runs/` | the run table and the records of runs that decided something |
