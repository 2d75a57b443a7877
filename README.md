# l1d_store

`l1d_store` is the coalescing store buffer and L1 data array of one out-of-order application-processor core,
in ASAP7 at 933 MHz. It takes two retired stores a cycle from the load-store unit, coalesces them into 42
line-sized entries, obtains ownership of each line from the L2 over a credit link, drains the entries in
order into a 32 KB 8-way data array, and merges buffered store bytes into the results of two load pipes.
An AHB-Lite slave on the fabric clock holds the configuration and eight event counters. The block is flat,
with about 52,000 standard cells, eight `fakeram_256x128` data banks and eight `fakeregfile_64x64` entry
lane RAMs.

![routed layout](doc/layout.png)

The picture is the placed design of run place_final (macros orange, cells blue and green). No layout has
been routed clean yet, so there is no routed picture.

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

Figures come from commit 8410d23 and the runs named. The block is **not signed off**: the first layout
did not finish detailed routing, so no full `signoff run` has been made, and every figure that needs
routing or extracted parasitics is open.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 933 MHz (1.071 ns), SS 0.63 V 100 C, OCV | -4.95 ps at placement; -118.8 ps after the clock tree (placement parasitics); -703 ps at global route before repair | place and cts_second, runs/cts_first.rst, runs/route_first.rst |
| fabric clock | 400 MHz | +594 ps after the clock tree | runs/cts_first.rst |
| hold, also at FF | no violation | met after the clock tree with 11,536 hold buffers; -187 ps at global route | runs/cts_first.rst, runs/route_first.rst |
| size | about 50,000 cells | 52,343 at synthesis (RTL freeze) | flow/synth |
| outline | rectangle, 1.2:1 | core 174.474 x 209.250 um, 1.199 | `make check-layout` |
| starting utilization | 56% | 56.0% | `make check-layout` |
| SLVT share | at most 25% of cells | 2.7% of cells, 2.5% of area after the clock tree | `make check-layout` |
| clock skew, `core_clk` | 10% of the period (plan) | 206.5 ps slow, 198.2 ps fast after the tree (open) | `make check-layout`, cts_second |
| insertion delay | 450 ps (plan) | 693.7 ps slow, 504.2 ps fast after the tree (open) | `make check-layout`, cts_second |
| pin sides | west, east, north, south as planned | 1,502 ports on their edges and layers | `make check-layout` |
| routing layers | signals M1 to M7, M8 and M9 for power | M2 to M7; 2,012 gcells of global overflow, 186,188 router violations after the first pass (open) | runs/route_first.rst |
| static IR drop | within 3% per rail | not yet run; feed points of the assumed bumps in signoff/l1d_store.power.toml | open |
| sustained store rate | 2.0 stores a cycle | 2.00 | bench `test=workload` |
| coverage | 90% of lines and branches | 100% and 100% | `signoff run --only mutants,coverage` |
| mutants | signoff's bars | 30 of 30, 19 of 20 | `signoff run --only mutants,coverage` |

Timing after the clock tree uses the placer's wire estimate and the SRAMs' typical-only Liberty with a 10%
derate, so it is an estimate. signoff/pending lists the misses of the project's own checks.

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
- the project's own checks: four-state reset simulation, scan shift through all 16 chains on the
  placed netlist of ce22b44 (chains of 322, 557 and 556 flops), the reset structure check, the layout
  check, and the cycle-exact comparison against 690b5d3 (5,001 core and 2,286 fabric cycles, no
  mismatch, runs/compare_base.rst). Each was seen to fail on a bad input;
- the flow through synthesis, floorplan, power grid, scan, placement, clock tree and global routing.

Open:

- routing. Global routing of the first layout left 2,012 gcells of overflow, mostly where the pins of
  the four R0 data banks and of the entry RAMs stand in blocked gcells, and detailed routing ended its
  first pass with 186,188 violations (runs/route_first.rst). The floorplan around the macro pins must change;
- clock tree quality. Skew and insertion delay miss the plan's budgets, and 11,536 hold buffers went in,
  mostly on scan shift paths that cross between gated and ungated branches and on the SRAM inputs
  (runs/cts_first.rst). The scan chains must be stitched again after the tree, in leaf order, and the SRAM
  clock buffers driven from a buffer at the macro;
- the GDS, the hand-off views and the first full `signoff run`, with its pending rows and
  runs/signoff.csv. The scripts for the final database, GDS and views (`flow/finish.tcl`,
  `flow/finish.py`, `flow/views.tcl`) exist but have not run on a routed database;
- the IR drop;
- the snoop-hold ECO revision;
- one mutant survives (94, SNAP_BUSY one read earlier after the COUNT registers already hold the copy),
  which the interface allows;
- `make signoff` from a clean checkout has not been timed.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, and the ASAP7 kit of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` installs Debian's `rumur` when it is missing.

| command | what it does |
| --- | --- |
| `make check` | what CI runs: lock, design, bench, mutants and coverage through `signoff`, the flow to placement, the floorplan check and the early sign-off |
| `make place`, `make cts`, `make grt`, `make route` | the flow under `build/flow`, each stage from the last one's database |
| `make gds views` | the final database, netlists, SPEF, abstract LEF, GDS, a Liberty view for each corner and an SDC for each mode |
| `make signoff` | the whole flow to GDS and the views, then a full `signoff run` |
| `make model`, `make model-broken` | both Murphi models, and the two broken-L2 variants that must fail |
| `make sim-reset` | four-state reset check in Icarus |
| `make sim-scan` | shift through all 16 chains on a netlist (`SCAN_NETLIST`) |
| `make compare-base` | cycle-exact comparison of the RTL against commit 690b5d3 |
| `make check-layout`, `make check-resets`, `make check-floorplan` | the project's own layout, reset and floorplan checks |
| `make power-sources` | the IR feed points of the assumed bump plan, from the power grid |

`NUM_THREADS` (default 8) sets the flow's threads, and runs repeat exactly only at a fixed count. A stage
runs again when the content of its inputs changes. `FLOW_ROUTE_REPAIR=0` leaves out the repair after
global routing, and `FLOW_DROUTE_ITERATIONS` bounds the detailed router's passes (64 by default). From a clean clone of a1d5e2e, `make check` passed in 25.5 minutes on this machine (4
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
