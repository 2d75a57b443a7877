# l1d_store

`l1d_store` is the coalescing store buffer and L1 data array of one out-of-order application-processor core,
in ASAP7 at 933 MHz. It takes two retired stores a cycle from the load-store unit, coalesces them into 42
line-sized entries, obtains ownership of each line from the L2 over a credit link, drains the entries in
order into a 32 KB 8-way data array, and merges buffered store bytes into the results of two load pipes.
An AHB-Lite slave on the fabric clock holds the configuration and eight event counters. The block is flat,
with about 52,000 standard cells, eight `fakeram_256x128` data banks and eight `fakeregfile_64x64` entry
lane RAMs.

![routed layout](doc/layout.png)

The picture is the routed layout of run layout_third (metals M3 to M7, macro outlines in black), drawn
from its GDS by `make layout-image`. It is not clean: its detailed routing was one pass and left 206,767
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

Figures come from commit 30f6eb9 and the runs named; the last full sign-off run is runs/signoff_third.rst,
on the GDS of layout_third, whose verdict is SIGNOFF OPEN (21 checks pass, 7 open, all in signoff/pending).
The block is **not signed off**. The final netlist is equivalent to the RTL
and passes every gate-level run, and routing, timing, clock slew, port skew and IR drop are open.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 933 MHz (1.071 ns), SS 0.63 V 100 C, OCV | -373.1 ps at SS (5,081 endpoints), +7.4 ps at TT, +156.7 ps at FF | signoff_third |
| fabric clock | 400 MHz | +735.9 ps at SS (flow's extraction) | layout_third |
| hold, also at FF | no violation | -87.2 ps at SS, -111.3 ps at FF on scan inputs; removal -34.8 ps in capture | signoff_third |
| equivalence, gate-level bench | no difference, every run passes | equivalent to the synthesized netlist and the RTL; all gate-level runs pass | signoff_third |
| size | about 50,000 cells | 52,343 at synthesis (RTL freeze) | flow/synth |
| outline | rectangle, 1.2:1 | core 174.474 x 209.250 um, 1.199 | `make check-layout` |
| starting utilization | 56% | 56.0%; 63.7% routed | `make check-layout`, signoff_third |
| SLVT share | at most 25% of cells | 1.28% of cells, 1.07% of area | `make check-layout`, layout_third |
| clock-pin slew at TT | 60 ps (sign-off) | 203.8 ps, 994 of 8,718 pins over | signoff_third |
| port registers' clock arrival | within 53.6 ps of the mean (sign-off) | up to 68.4 ps, 174 of 1,512 over at SS | signoff_third |
| clock skew, `core_clk` | 10% of the period (plan) | 108.5 ps slow, 100.6 ps fast (placement parasitics) | `make check-layout`, layout_third |
| insertion delay | 450 ps (plan) | 522.3 ps slow, 358.9 ps fast (placement parasitics) | `make check-layout`, layout_third |
| pin sides | west, east, north, south as planned | 1,502 ports on their edges and layers | `make check-layout` |
| routing layers | signals M1 to M7, M8 and M9 for power | M2 to M7; 731 gcells of global overflow, 206,767 router violations after one pass, 91,121 markers by the routing check | layout_third, signoff_third |
| static IR drop | within 3% per rail | 4.65% VDD, 4.90% VSS, at an entry RAM | signoff_third |
| power | (none) | 158.1 mW at the workload's activity, 135.8 mW of it in the SRAMs | signoff_third |
| sustained store rate | 2.0 stores a cycle | 2.00 | signoff_third (bench) |
| coverage | 90% of lines and branches | 100% and 100% | signoff_third |
| mutants | signoff's bars | 100% of mutants, 95% of control mutants | signoff_third |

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
- the project's own checks: four-state reset simulation, scan shift through all 16 chains of the final
  netlist of layout_third, the reset structure check, the layout check, and the cycle-exact comparison
  against 690b5d3 (runs/compare_base.rst). Each was seen to fail on a bad input;
- two full `signoff run`s with `--record` (runs/signoff_first.rst on layout_second,
  runs/signoff_third.rst on layout_third); every open item of the last one stands in signoff/pending;
- on layout_third: equivalence, the RTL comparison, every gate-level run, power, structure, crossings,
  mutants, the grid, the macros and the constraints checks pass.

Open:

- routing. layout_third's global route left 731 gcells of overflow, and detailed routing 206,767
  violations after one pass, with a second pass not converging. The violations crowd the load pipes'
  logic south-west of the entry RAMs (runs/layout_third.rst), which the next placement must spread;
- timing: setup -373.1 ps at SS on the drain's RAM-to-RAM path, hold to -111.3 ps at FF, no repair after
  global routing yet, and test-mode removal from `fabric_rst_n`, which the flow does not time;
- the clock tree against sign-off's clock-pin slew (203.8 ps against 60 at TT) and port-register skew
  (68.4 ps against 53.6): the entry rows' gated leaves are long and thin;
- static IR drop of 4.9% at the east entry RAM column;
- the snoop-hold ECO revision;
- one mutant survives (94, SNAP_BUSY one read earlier after the COUNT registers already hold the copy),
  which the interface allows;
- `make signoff` from a clean checkout has not been timed. On layout_third the stages up to detailed
  routing took about 50 minutes (placement 16 minutes at 3 threads, clock tree 20 at 6, global route 14
  at 8), detailed routing 45 minutes for one pass at 14, finish, GDS and views 9, and the full sign-off
  run 52 minutes at `-j 8`.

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
