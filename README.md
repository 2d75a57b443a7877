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

Figures come from commit 5efabf7 and the runs named. The block is **not signed off**. The second layout
reached a GDS and the hand-off views, but its routing is far from clean, and no full `signoff run` has
landed on it yet. Every sign-off figure is open, and the figures after routing are the flow's own
(OpenROAD's extraction at the slow corner).

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 933 MHz (1.071 ns), SS 0.63 V 100 C, OCV | -4.95 ps at placement; -175.2 ps after the clock tree (placement parasitics); -627.4 ps at global route, without repair; -666.9 ps on the routed layout with the flow's extraction (not signoff's) | place, cts_third and layout_second, runs/layout_second.rst |
| fabric clock | 400 MHz | +662 ps after the clock tree | cts_third |
| hold, also at FF | no violation | met after the clock tree with 8,831 hold buffers; -46.3 ps at global route; -23.8 ps on the routed layout at the slow corner (flow's report) | cts_third, runs/layout_second.rst |
| size | about 50,000 cells | 52,343 at synthesis (RTL freeze) | flow/synth |
| outline | rectangle, 1.2:1 | core 174.474 x 209.250 um, 1.199 | `make check-layout` |
| starting utilization | 56% | 56.0%; 64.0% after the clock tree | `make check-layout`, cts_third |
| SLVT share | at most 25% of cells | 3.34% of cells, 3.05% of area after the clock tree | `make check-layout`, cts_third |
| clock skew, `core_clk` | 10% of the period (plan) | 216.1 ps slow, 189.9 ps fast after the tree (open) | `make check-layout`, cts_third |
| insertion delay | 450 ps (plan) | 697.1 ps slow, 493.7 ps fast after the tree (open) | `make check-layout`, cts_third |
| pin sides | west, east, north, south as planned | 1,502 ports on their edges and layers | `make check-layout` |
| routing layers | signals M1 to M7, M8 and M9 for power | M2 to M7; 4,710 gcells of global overflow; 244,408 router violations after one pass, 97,193 by signoff's routing check (open) | runs/layout_second.rst, `signoff run --only placement,macros,grid,routing` |
| static IR drop | within 3% per rail | not yet run; feed points of the assumed bumps in signoff/l1d_store.power.toml | open |
| sustained store rate | 2.0 stores a cycle | 2.00 | bench `test=workload` |
| coverage | 90% of lines and branches | 100% and 100% | `signoff run --only mutants,coverage` |
| mutants | signoff's bars | 30 of 30, 19 of 20 | `signoff run --only mutants,coverage` |

Timing after the clock tree uses the placer's wire estimate, and every figure rests on the SRAMs'
typical-only Liberty with a 10% derate, so it is an estimate.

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
- the project's own checks: four-state reset simulation, scan shift through all 16 chains (on the
  clock tree netlist of layout_second, chains of 322, 560 and 559 flops, after the marker fix of
  61eafc9), the reset structure check, the layout check, and the cycle-exact comparison against 690b5d3
  (runs/compare_base.rst). Each was seen to fail on a bad input;
- the flow through every stage to GDS and the hand-off views (`make gds views`), run once on
  layout_second, whose routing is not clean.

Open:

- routing. Global routing of layout_second left 4,710 gcells of overflow over the abutting entry RAM
  columns and in the load pipes' logic south-west of them. Detailed routing left 247,021 violations
  after three passes (a run whose fill then failed) and 244,408 after the one pass of the GDS (runs/layout_second.rst). Three floorplan trials (lower placement density, a gap
  between the bank rows, gaps between the entry RAMs) did not route better (runs/floorplan_trials.rst).
  The load pipes need room west of the entry RAMs;
- timing. With global-route parasitics the worst setup slack was -627 ps, nearly all of it in detours
  around the overflow, and repair after global routing did not finish in useful time;
- clock tree quality. Skew (216 ps) and insertion delay (697 ps) miss the plan's budgets, because the
  tree builder balances the ungated registers against the clock gates with twelve delay buffers at the
  root. Regrouping the scan chains by leaf cut the hold buffers from 11,536 to 8,831;
- the first full `signoff run`, with its pending rows and runs/signoff.csv;
- the IR drop;
- the snoop-hold ECO revision;
- one mutant survives (94, SNAP_BUSY one read earlier after the COUNT registers already hold the copy),
  which the interface allows;
- `make signoff` from a clean checkout has not been timed. Its stages took about 3.5 hours in this
  session (placement 18 minutes, clock tree 32, global route 18, detailed route 48 minutes a pass),
  before the sign-off run.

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
