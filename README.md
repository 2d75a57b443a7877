# l1d_store

`l1d_store` is the coalescing store buffer and L1 data array of one out-of-order application-processor core,
in ASAP7 at 933 MHz. It takes two retired stores a cycle from the load-store unit, coalesces them into 42
line-sized entries, obtains ownership of each line from the L2 over a credit link, drains the entries in
order into a 32 KB 8-way data array, and merges buffered store bytes into the results of two load pipes.
An AHB-Lite slave on the fabric clock holds the configuration and eight event counters. The block is flat,
with about 52,000 standard cells, eight `fakeram_256x128` data banks and eight `fakeregfile_64x64` entry
lane RAMs.

![routed layout](doc/layout.png)

The picture is the routed layout of run layout_ninth (metals M3 to M7, macro outlines in black), drawn
from its GDS by `make layout-image`: the row floorplan (DR-19), with the entry RAMs in one row along the
north edge over the banks. It is not clean: three passes of detailed routing left 17,919 violations, 106
of them M6 shorts (runs/layout_ninth.rst).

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

Figures come from the flow of commit b9e71e4 (row floorplan) and the runs named. The flow now also keeps a
gap between the two rows of banks, draws M7 pairs over the entry RAMs and runs the testhold stage
(DR-20); its run layout_tenth (runs/layout_tenth.rst) is routed, and its sign-off had not finished when
this was written, so the table still shows layout_ninth. The last full sign-off
run is part of runs/layout_ninth.rst, which built the row floorplan from an empty build folder and ran
three routing passes. Its verdict is SIGNOFF OPEN (21 checks pass, 7 open, every open item in
signoff/pending). The block is **not signed off**. The final netlist is equivalent to the RTL and passes
every gate-level run; routing, timing, clock slew, port skew and IR drop are open.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 933 MHz (1.071 ns), SS 0.63 V 100 C, OCV | -187.3 ps at SS (3,824 endpoints, 143.7 ns in all) | layout_ninth |
| fabric clock | 400 MHz | +737.3 ps at SS (flow's extraction of layout_fifth; not read again) | layout_fifth |
| hold, also at FF | no violation | -158.5 ps at SS, -188.0 ps at FF; removal -125.2 ps in capture and shift from `fabric_rst_n` | layout_ninth |
| equivalence, gate-level bench | no difference, every run passes | equivalent to the synthesized netlist and the RTL; all gate-level runs pass | layout_ninth |
| size | about 50,000 cells | 52,343 at synthesis (RTL freeze) | flow/synth |
| outline | rectangle, 1.2:1 | core 174.474 x 209.250 um, 1.199 | `make check-layout` |
| starting utilization | 56% | 56.0%; 63.6% routed (check-layout) | `make check-layout`, layout_ninth |
| SLVT share | at most 25% of cells | 2.47% of cells, 2.22% of area | `make check-layout`, layout_ninth |
| clock-pin slew at TT | 60 ps (sign-off) | 220.1 ps, 95 of 8,718 pins over | layout_ninth |
| port registers' clock arrival | within 53.6 ps of the mean (sign-off) | up to 72.2 ps, 4 of 1,504 over at SS | layout_ninth |
| clock skew, `core_clk` | 10% of the period (plan) | 192.0 ps slow, 157.5 ps fast (placement parasitics) | `make check-layout`, layout_ninth |
| insertion delay | 450 ps (plan) | 679.6 ps slow, 436.1 ps fast (placement parasitics) | `make check-layout`, layout_ninth |
| pin sides | west, east, north, south as planned | 1,502 ports on their edges and layers | `make check-layout` |
| routing layers | signals M1 to M7, M8 and M9 for power | M2 to M7; 17,919 router violations after three passes; 17,655 markers and 2,744 shorts by the routing check; 732 LVS shorts; DRC markers in 15 of 18 rules | layout_ninth |
| static IR drop | within 3% per rail | 5.46% VDD, 4.49% VSS, at the entry RAM row | layout_ninth |
| power | (none) | 159.9 mW at the workload's activity | layout_ninth |
| sustained store rate | 2.0 stores a cycle | 2.00 | layout_ninth (bench) |
| coverage | 90% of lines and branches | 100% and 100% | layout_ninth |
| mutants | signoff's bars | pass (one control mutant survives, 94) | layout_ninth |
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
- six full `signoff run`s with `--record` (runs/signoff_first.rst, runs/signoff_third.rst,
  runs/signoff_fourth.rst, runs/layout_fifth.rst, runs/layout_sixth.rst, runs/layout_ninth.rst); every
  open item of the last one stands in signoff/pending;
- `make signoff` of the base from a clean checkout of cabff07: 4 hours 47 minutes at 14 threads with
  four routing passes, 65 minutes of it sign-off (runs/layout_fifth.rst). It reproduced layout_fourth up
  to the first routing pass;
- on layout_sixth, which ran the flow again from a541176 after the build folder was lost and reproduced
  layout_fifth up to the fourth routing pass: equivalence, the RTL comparison, every gate-level run, power,
  structure, crossings, mutants, the grid, the macros and the constraints checks pass;
- the snoop-hold ECO's RTL and bench patches (`eco/`): `test=snoop_hold` fails on the base RTL and passes
  with every other run on the ECO RTL (runs/eco_bench.rst); the ECO on layout_fourth is routed and
  streamed to GDS, and its routed database passes sign-off's equivalence and frozen checks and the scan
  shift through all 16 chains (runs/eco_trial.rst).

Open:

- routing on the row floorplan: layout_ninth (flow of b9e71e4, runs/layout_ninth.rst), rebuilt from an
  empty build folder, ran three passes, 55,054 then 19,305 then 17,919 violations, 106 of them M6 shorts;
  layout_eighth (1432f5c) had reached 14,973 and 72 on the same floorplan without repair after global
  routing. The later rows of the router's schedule (`make reroute`) have not run on either. The global
  route overflows 4,549 gcells, nearly all horizontal, in the north-west corner and in the channel
  between bank chunks 2 and 3, which the L2 ports' nets and the pins of two chunks share, with only M6
  running west to east over the banks;
- repair after global routing: design-rule and setup repair now run outside an incremental global route
  in 11 minutes (setup -252.2 to -148.1 ps at SS); hold repair there reroutes the whole grid for every
  buffer and does not finish, so the flow leaves it out, and the flow's final extraction of layout_ninth
  misses hold by up to 158.5 ps, behind a clock leaf of load pipe 1 that routing stretched to 279 ps;
- the entry RAM lanes' clock taps: the bound on the first tap ran in layout_ninth and changed nothing for
  the lanes, since no leaf near lanes 5 to 7 has a driver within 50 um; they arrive 73 ps later at global
  route than with placement parasitics. A repeater of their own near the lanes has not been tried;
- test-mode removal from `fabric_rst_n`: a probe on layout_ninth's tree found 26 endpoints failing,
  worst -177.8 ps at SS, and capture-mode hold repair cleared them with 206 buffers. The flow's new
  `testhold` stage does that repair after the tree; on layout_ninth's tree it ran through global routing,
  which then overflowed 6,484 gcells against 4,549 and showed setup -379.4 ps before repair (-252.2
  without), and it has not been routed;
- routing, missed on three layouts of the column floorplan. One routing pass left 244,408 violations on
  layout_second, 206,767 on layout_third and 93,689 on layout_fourth; on the same global route six passes
  left 22,030 (layout_sixth), and thirteen further passes of the new `reroute` stage, one at a time on
  layout_sixth's routed database, took them to 11,377 before a pass that rips up all nets raised them to
  51,809 (runs/reroute_sixth.rst). The M6 shorts over the entry RAM columns (2,759 at best) do not fall:
  the west region between the core edge and the columns (48 um) did not hold the ingest, the entry table
  and the load pipes, a third of the byte masks went east of the columns, and 474 wires crossed the lowest
  west lane on M6 against 373 tracks (runs/floorplan_row.rst). Twelve placement trials
  (runs/placement_density.rst) and a density of 0.70 (runs/layout_seventh.rst) did not help. The flow
  therefore puts the entry RAMs in one row over the array (DR-19): its global route after the clock tree
  overflows 2,872 gcells against 47,157, with a tenth less wire, and its first routing pass left 49,950
  violations against 93,689 (a trial; the passes after the first have not run);
- timing at sign-off of layout_ninth: setup -187.3 ps at SS (3,824 endpoints), hold -158.5 ps at SS and
  -188.0 ps at FF behind load pipe 1's stage-4 clock leaves, removal -125.2 ps from `fabric_rst_n` in
  capture and shift; no timing repair runs on the routed database yet;
- the clock tree against sign-off's clock-pin slew (220.1 ps against 60 at TT, 95 pins, on layout_ninth;
  335.3 ps and 1,674 pins on the columns) and port-register skew (72.2 ps against 53.6, 4 registers), and
  the layout check's skew (192.0 ps) and insertion delay (679.6 ps). On the column floorplan, each
  entry row's clock gate drives registers 150 um apart; a trial that clones such gates
  (runs/cts_split.rst) cut the clock pins over 60 ps at placement parasitics from 1,201 to 168, the hold
  buffers by 2,001 and the global route's hold miss from -359.5 to -107.8 ps, but setup TNS at global
  route grew from -537.1 to -882.6 ns. Cloning only the gates outside the entry table gave -127.2 ps of
  hold and -810.0 ns of setup TNS at global route, so the flow uses neither;
- static IR drop: 5.46% on VDD and 4.49% on VSS at the entry RAM row of layout_ninth, against 3%; the grid
  has not been redrawn for the row floorplan;
- the snoop-hold ECO's sign-off: it was routed on layout_fourth with one pass (95,466 router
  violations), and no full sign-off run of the ECO has been made. Its script now keeps the base's wires
  and routes only the nets that the patch touched (doc/eco.rst); that version has not run;
- one mutant survives (94, SNAP_BUSY one read earlier after the COUNT registers already hold the copy),
  which the interface allows;
- the ECO in `make signoff`: the target now builds and signs off the ECO too, and no clean-checkout run
  of that has been made. The ECO's base is the base flow's final database, which the row floorplan
  reached in layout_ninth; the ECO has not run on it.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, and the ASAP7 kit of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` installs Debian's `rumur` when it is missing.

| command | what it does |
| --- | --- |
| `make check` | what CI runs: lock, design, bench, mutants and coverage through `signoff`, the flow to placement, the floorplan check and the early sign-off |
| `make place`, `make cts`, `make testhold`, `make grt`, `make route`, `make reroute` | the flow under `build/flow`, each stage from the last one's database; `testhold` repairs hold and removal with the capture constraints after the tree; `reroute` runs further rows of the router's schedule on the routed database (`FLOW_REROUTE_ROWS`, none by default) |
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
| `make eco`, `make eco-gds`, `make eco-equiv` | the ECO's patch on the base's final database, routed incrementally on the touched nets, its GDS, and its equivalence with the ECO synthesis |
| `make eco-signoff`, `make eco-sim-scan` | the ECO's full `signoff run --record` and its scan shift, both part of `make signoff` |

`NUM_THREADS` (default 8) sets the flow's threads, and runs repeat exactly only at a fixed count. A stage
runs again when the content of its inputs changes, the routing stage also when `FLOW_DROUTE_ITERATIONS` changes, and the `reroute` stage when `FLOW_REROUTE_ROWS` or `FLOW_REROUTE_DEADLINE` changes. `FLOW_ROUTE_REPAIR=0` leaves out the repair after
global routing, `FLOW_ROUTE_HOLD=1` adds hold repair to it (off by default, runs/layout_tenth.rst), and `FLOW_DROUTE_ITERATIONS` sets the index of the detailed router's last pass (0 for one pass, 64 by default). From a clean clone of f362db2, `.ci/run` (`make check`) passed in 22.9 minutes (1,373 s) on this machine
with an empty `HOME` (4 passed, 0 failed), over the 20 minutes aimed at, and its placement of the row
floorplan reproduced the trial's (52,343 cells, WNS -6.71 ps, TNS -18.05 ps, 22,511 um2).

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
