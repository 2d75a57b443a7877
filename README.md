# l1d_store

`l1d_store` is the coalescing store buffer and L1 data array of one out-of-order application-processor core,
in ASAP7 at 933 MHz. It takes two retired stores a cycle from the load-store unit, coalesces them into 42
line-sized entries, obtains ownership of each line from the L2 over a credit link, drains the entries in
order into a 32 KB 8-way data array, and merges buffered store bytes into the results of two load pipes.
An AHB-Lite slave on the fabric clock holds the configuration and eight event counters. The block is flat,
with about 52,000 standard cells, eight `fakeram_256x128` data banks and eight `fakeregfile_64x64` entry
lane RAMs.

![routed layout](doc/layout.png)

The picture is the routed layout of run layout_fourth (metals M3 to M7, macro outlines in black), drawn
from its GDS by `make layout-image`. It is not clean: its detailed routing was one pass and left 93,689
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

Figures come from commit 6cd804b and the runs named; the last full sign-off run is runs/signoff_fourth.rst,
on the GDS of layout_fourth, whose verdict is SIGNOFF OPEN (21 checks pass, 7 open, every open item in
signoff/pending). The block is **not signed off**. The final netlist is equivalent to the RTL and passes
every gate-level run, and routing, timing, clock slew, port skew and IR drop are open. Routing has now
missed on three layouts (layout_second, layout_third, layout_fourth), and its best figure and cause stand
in signoff/pending.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 933 MHz (1.071 ns), SS 0.63 V 100 C, OCV | -362.8 ps at SS (5,796 endpoints), -137.2 ps at TT, -15.0 ps at FF | signoff_fourth |
| fabric clock | 400 MHz | +737.4 ps at SS (flow's extraction) | layout_fourth |
| hold, also at FF | no violation | -355.9 ps at SS, -331.3 ps at FF behind two clock leaves that routing stretched; removal -317.5 ps in capture | signoff_fourth |
| equivalence, gate-level bench | no difference, every run passes | equivalent to the synthesized netlist and the RTL; all gate-level runs pass | signoff_fourth |
| size | about 50,000 cells | 52,343 at synthesis (RTL freeze) | flow/synth |
| outline | rectangle, 1.2:1 | core 174.474 x 209.250 um, 1.199 | `make check-layout` |
| starting utilization | 56% | 56.0%; 64.1% routed (check-layout), 64.6% (sign-off) | `make check-layout`, signoff_fourth |
| SLVT share | at most 25% of cells | 1.74% of cells, 1.77% of area | `make check-layout`, layout_fourth |
| clock-pin slew at TT | 60 ps (sign-off) | 354.9 ps, 1,695 of 8,718 pins over | signoff_fourth |
| port registers' clock arrival | within 53.6 ps of the mean (sign-off) | up to 148.7 ps, 687 of 1,513 over at SS | signoff_fourth |
| clock skew, `core_clk` | 10% of the period (plan) | 182.1 ps slow, 168.6 ps fast (placement parasitics) | `make check-layout`, layout_fourth |
| insertion delay | 450 ps (plan) | 669.7 ps slow, 449.8 ps fast (placement parasitics) | `make check-layout`, layout_fourth |
| pin sides | west, east, north, south as planned | 1,502 ports on their edges and layers | `make check-layout` |
| routing layers | signals M1 to M7, M8 and M9 for power | M2 to M7; 93,689 router violations after one pass (206,767 on layout_third), 73,256 markers and 19,748 shorts by the routing check | layout_fourth, signoff_fourth |
| static IR drop | within 3% per rail | 4.64% VDD, 4.90% VSS, at an entry RAM | signoff_fourth |
| power | (none) | 160.3 mW at the workload's activity, 135.9 mW of it in the SRAMs | signoff_fourth |
| sustained store rate | 2.0 stores a cycle | 2.00 | signoff_fourth (bench) |
| coverage | 90% of lines and branches | 100% and 100% | signoff_fourth |
| mutants | signoff's bars | 100% of mutants, 95% of control mutants | signoff_fourth |
| ECO cells | at most 300 added or moved | 183 cells added (2 flops), none moved, 73 dead gates swept (`eco_cells` = 183 by the frozen check) | runs/eco_trial.rst |

Every figure rests on the SRAMs' typical-only Liberty with a 10% derate, so timing and power are
estimates.

## What is closed and what is open

Closed:

- the specification (`doc/interface.rst`) and plan (`doc/plan.rst`), the design review table
  (`doc/design_review.rst`, DR-1 to DR-18, including the five cases of the second review) and the
  floorplan notes;
- the Murphi models of the L2 link (with replacement and two entries of one line) and of the store
  pipeline, and the two broken-L2 variants that must fail (`make model`, `make model-broken`);
- the RTL of every unit, frozen at 99e661d;
- the bench: all twelve runs pass through `signoff run --only lock,design,bench`; coverage 100% of lines
  and branches, in CI from the freeze on;
- the project's own checks: four-state reset simulation, scan shift through all 16 chains, the reset
  structure check, the layout check, and the cycle-exact comparison against 690b5d3
  (runs/compare_base.rst). Each was seen to fail on a bad input;
- three full `signoff run`s with `--record` (runs/signoff_first.rst, runs/signoff_third.rst,
  runs/signoff_fourth.rst); every open item of the last one stands in signoff/pending;
- on layout_fourth: equivalence, the RTL comparison, every gate-level run, power, structure, crossings,
  mutants, the grid, the macros and the constraints checks pass;
- the snoop-hold ECO's RTL and bench patches (`eco/`): `test=snoop_hold` fails on the base RTL and passes
  with every other run on the ECO RTL (runs/eco_bench.rst); the ECO on layout_fourth is routed and
  streamed to GDS, and its routed database passes sign-off's equivalence and frozen checks and the scan
  shift through all 16 chains (runs/eco_trial.rst).

Open:

- routing, missed on three layouts. One routing pass left 244,408 violations on layout_second, 206,767
  on layout_third and 93,689 on layout_fourth, whose cells are padded and whose placer and router keep
  track reserves (runs/layout_fourth.rst). The west half's logic needs more tracks than it has, and the
  entry RAM columns, over which only M6 runs west to east, limit how far it can spread. Further passes of
  the router were not run on layout_fourth;
- timing: setup -362.8 ps at SS, hold to -355.9 ps behind two clock leaves that routing stretched, no
  repair after global routing, and test-mode removal from `fabric_rst_n`, which the flow does not time;
- the clock tree against sign-off's clock-pin slew (354.9 ps against 60 at TT) and port-register skew
  (148.7 ps against 53.6); the wider placement of layout_fourth lengthened the tree by about 125 ps;
- static IR drop of 4.9% at the east entry RAM column;
- the snoop-hold ECO's sign-off: its routing is one pass, as the base's is (95,466 router violations),
  and no full sign-off run of the ECO has been made;
- one mutant survives (94, SNAP_BUSY one read earlier after the COUNT registers already hold the copy),
  which the interface allows;
- `make signoff` now also builds and signs off the ECO, and no clean-checkout run of it has finished. On layout_fourth
  the stages took: synthesis to scan 6 minutes, placement 10 at 3 threads, the clock tree 26 at 6, global
  route 26 at 8, detailed routing 30 for one pass at 14, finish, GDS and views 17 at 8, and
  `make signoff` on the built layout 93 minutes (84 for the sign-off run at `-j 8`, 9 for the project's
  own checks).

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, and the ASAP7 kit of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` installs Debian's `rumur` when it is missing.

| command | what it does |
| --- | --- |
| `make check` | what CI runs: lock, design, bench, mutants and coverage through `signoff`, the flow to placement, the floorplan check and the early sign-off |
| `make place`, `make cts`, `make grt`, `make route` | the flow under `build/flow`, each stage from the last one's database |
| `make gds views` | the final database, netlists, SPEF, abstract LEF, GDS, a Liberty view for each corner and an SDC for each mode |
| `make signoff` | the whole flow to GDS and the views, a full `signoff run --record`, the project's own checks on the final netlist and layout, then the same for the ECO |
| `make layout-image` | the picture of the routed layout from the final GDS |
| `make model`, `make model-broken` | both Murphi models, and the two broken-L2 variants that must fail |
| `make sim-reset` | four-state reset check in Icarus |
| `make sim-scan` | shift through all 16 chains on a netlist (`SCAN_NETLIST`, with `SCAN_CHAINS` from the clock tree stage for a netlist after it) |
| `make compare-base` | cycle-exact comparison of the RTL against commit 690b5d3 |
| `make check-layout`, `make check-resets`, `make check-floorplan` | the project's own layout, reset and floorplan checks |
| `make power-sources` | the IR feed points of the assumed bump plan, from the power grid |
| `make eco-source`, `make eco-synth`, `make eco-bench` | the snoop-hold revision: patched copy of the sources under `build/eco`, its synthesis, and its bench through `signoff/l1d_store_eco.toml` |
| `make eco`, `make eco-gds`, `make eco-equiv` | the ECO's patch on the base's final database, routed from the guides of every net, its GDS, and its equivalence with the ECO synthesis |
| `make eco-signoff`, `make eco-sim-scan` | the ECO's full `signoff run --record` and its scan shift, both part of `make signoff` |

`NUM_THREADS` (default 8) sets the flow's threads, and runs repeat exactly only at a fixed count. A stage
runs again when the content of its inputs changes, and the routing stage also when `FLOW_DROUTE_ITERATIONS` changes. `FLOW_ROUTE_REPAIR=0` leaves out the repair after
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
