# l1d_store

`l1d_store` is the coalescing store buffer and L1 data array of one out-of-order application-processor core,
in ASAP7 at 933 MHz. It takes two retired stores a cycle from the load-store unit, coalesces them into 42
line-sized entries, obtains ownership of each line from the L2 over a credit link, drains the entries in
order into a 32 KB 8-way data array, and merges buffered store bytes into the results of two load pipes.
An AHB-Lite slave on the fabric clock holds the configuration and eight event counters. The block is flat,
with about 52,000 standard cells, eight `fakeram_256x128` data banks and eight `fakeregfile_64x64` entry
lane RAMs.

![routed layout](doc/layout.png)

The picture is the routed layout of run layout_eleventh (metals M3 to M7, macro outlines in black), drawn
from its GDS by `make layout-image`: the row floorplan (DR-19), with the entry RAMs in one row along the
north edge over the banks, and the two rows of banks 4.32 um apart (DR-20). It is not clean: three passes
of detailed routing left 14,628 violations, 64 of them M6 shorts (runs/layout_eleventh.rst).

## RTL freeze

The RTL was frozen at commit 99e661d. From then on an RTL change needs a reason from a report, a review or a
failing test, and coverage runs in CI. The RTL built now is that of commit 4e42630, changed for two
faults that the bench shows failing on the frozen RTL: the link state is reset only by a power-on reset
(the Interface, section Resets), and `ahb_hreadyout` stays high until a fabric reset reaches the registers
(runs/layout_twelfth.rst).

| item | value |
| --- | --- |
| `ENTRIES` | 42 |
| cells at synthesis | 52,333 (8,735 flops) at 4e42630 |
| standard-cell area (LEF) | 7,349 um2 |
| macro area | 13,108 um2 (16 macros) |
| core | 174.474 x 209.250 um, 56.0% utilization, 1.199:1 |
| die | 177.174 x 211.950 um, 37,552 um2 |

## Targets

Figures come from the flow of commit 41d15bf (the row floorplan with a gap between the bank rows, M7 over
the entry RAMs, the testhold stage, the kit's hold buffer and hold repair after global routing) and the
runs named. The last full sign-off run is part of runs/layout_eleventh.rst, which built that flow from the
floorplan in a build folder of its own and ran three routing passes; rows that name layout_tenth come from
the sign-off of the flow of 3674324 (runs/layout_tenth.rst). layout_eleventh's sign-off ended `SIGNOFF
OPEN`, with 20 groups passing and routing, IR drop, DRC, LVS, slack, clocks and electrical open, the same
groups as layout_tenth's. The block is **not signed off**. Against layout_tenth, routing and hold improved
and setup got worse; routing, timing, slew, clock slew, port skew, IR drop, DRC and LVS are open.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 933 MHz (1.071 ns), SS 0.63 V 100 C, OCV | -254.9 ps at SS (4,056 endpoints, 152.7 ns in all) behind one net that the second global route stretched; layout_tenth -105.0 ps (707, 17.3 ns) | layout_eleventh |
| fabric clock | 400 MHz | +737.3 ps at SS (flow's extraction of layout_fifth; not read again) | layout_fifth |
| hold, also at FF | no violation | -34.3 ps at SS, -45.7 ps at TT, -69.4 ps at FF (4, 8 and 21 endpoints); layout_tenth -78.1 and -101.1 ps (54 and 555); removal met | layout_eleventh |
| equivalence, gate-level bench | no difference, every run passes | equivalent to the synthesized netlist and the RTL; all gate-level runs pass | layout_eleventh |
| size | about 50,000 cells (locked plan 50,000, bar 75,000) | 52,317 by sign-off's size check, snoop-hold revision 52,182; both pass | layout_twelfth |
| outline | rectangle, 1.2:1 | core 174.474 x 209.250 um, 1.199 | `make check-layout` |
| starting utilization | 56% | 56.0%; 63.7% routed (check-layout) | `make check-layout`, layout_eleventh |
| SLVT share | at most 25% of cells | 3.29% of cells, 2.79% of area | `make check-layout`, layout_eleventh |
| clock-pin slew at TT | 60 ps (sign-off) | 160.4 ps, 97 of 8,718 pins over, worst at `fill_ready` (layout_tenth 124.8 ps, 88) | layout_eleventh |
| port registers' clock arrival | within 53.6 ps of the mean (sign-off) | up to 92.8 ps, 124 of 1,506 over at SS (layout_tenth 95.1 ps, 198) | layout_eleventh |
| clock skew, `core_clk` | 10% of the period (plan) | 230.4 ps slow, 170.4 ps fast (final database, placement parasitics) | `make check-layout`, layout_eleventh |
| insertion delay | 450 ps (plan) | 713.4 ps slow, 473.5 ps fast (final database, placement parasitics) | `make check-layout`, layout_eleventh |
| pin sides | west, east, north, south as planned | 1,502 ports on their edges and layers | `make check-layout` |
| routing layers | signals M1 to M7, M8 and M9 for power | M2 to M7; 14,628 router violations after three passes, 64 M6 shorts (layout_tenth 31,445 and 305); routing check 14,326 rule markers and 1,873 shorts, no open net (layout_tenth 31,117 and 6,295); 727 LVS shorts (700); DRC markers in 13 judged rules (17) | layout_eleventh |
| static IR drop | within 3% per rail | 6.36% VDD, 4.90% VSS, at the entry RAM row (layout_ninth 5.46%, 4.49%) | layout_eleventh |
| power | (none) | 159.0 mW at the workload's activity | layout_eleventh |
| sustained store rate | 2.0 stores a cycle | 2.00 | layout_ninth (bench) |
| coverage | 90% of lines and branches | 100% and 100% | layout_eleventh |
| mutants | signoff's bars | pass (one control mutant survives, 94) | layout_eleventh |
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
- full `signoff run`s with `--record` on seven layouts (runs/signoff_first.rst, runs/signoff_third.rst,
  runs/signoff_fourth.rst, runs/layout_fifth.rst, runs/layout_sixth.rst, runs/layout_ninth.rst,
  runs/layout_tenth.rst) and an eighth on layout_eleventh (runs/layout_eleventh.rst); every open item of
  the last one stands in signoff/pending;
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

- routing on the row floorplan. layout_tenth (runs/layout_tenth.rst) kept the rows of banks 4.32 um
  apart (DR-20) and overflowed 7,994 gcells at global route; its routing check counted 31,117 rule
  markers and 6,295 shorts, 19,977 of the markers in the north-west corner, where the store ports, their
  input registers and 1,756 BUFx2 hold buffers stand. In layout_eleventh (runs/layout_eleventh.rst) hold
  repair takes the kit's HB4xp67 hold buffer: the tree stage inserted 3,171 buffers against 7,746, and the
  global route overflowed 2,910 gcells (the corner 50 against 7,448). What remains is M6 over the south
  row of banks in chunk 3 (about 1,700 gcells between x 140 and 160 um). The hold repair after global
  routing (763 buffers, -195.9 to -2.6 ps) put buffers on the store port inputs again, and the global route
  after it overflowed 5,079 gcells, 1,645 of them in the corner; setup went to -225.9 ps there. Three
  routing passes on it left 50,852, 15,431 and 14,628 violations, 64 of them M6 shorts (layout_tenth
  31,445 and 305, layout_ninth 17,919 and 106), spread over the west half where the logic stands. The later
  rows of the router's schedule (`make reroute`) have not run on the row floorplan;
- hold at the store ports: their minimum input delay of 0 counts from a reference register's clock pin,
  and the 5% derates on some 570 ps of clock on both sides, with no common-path credit, ask some 60 ps of
  each store input (layout_tenth: reference at 500.4 ps early, capture at 566.2 ps late at `st0_data[5]`).
  The input and store gates of the ingest unit hang below five delay buffers that the whole north half of
  the tree shares; clocking them earlier within the port-register skew limit has not been tried;
- repair after global routing: design-rule and setup repair run outside an incremental global route
  (layout_eleventh: setup -136.6 to -110.3 ps at SS in 16 minutes). The hold repair there prices changed
  nets by placement over the global route's parasitics read back from SPEF. Its legalization inside an
  incremental global route crashed the router (segmentation fault in GlobalRouter::addDirtyNet), so the
  flow legalizes the hold buffers alone and routes the design again, which loses the repaired timing
  (above). Hold misses after routing sit behind clock branches that cross the array (layout_ninth: one net
  of load pipe 1's stage-4 tree, 229.8 ps on one stage);
- the entry RAM lanes' clock taps: the bound on the first tap ran in layout_ninth and changed nothing for
  the lanes, since no leaf near lanes 5 to 7 has a driver within 50 um; they arrive 73 ps later at global
  route than with placement parasitics. A repeater of their own near the lanes has not been tried;
- test-mode removal from `fabric_rst_n`: the `testhold` stage repaired it after layout_tenth's tree (25
  endpoints, -296.0 ps at SS, 89 buffers, +104.3 ps after); at that layout's sign-off, it is no longer among the misses;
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
- timing at sign-off of layout_eleventh: setup -254.9 ps at SS (4,056 endpoints, 152.7 ns) behind a
  BUFx3 net of 331.8 ps that the second global route stretched, and 417 pins over the slew limit at SS
  (worst 731.9 ps); hold -34.3 ps at SS, -45.7 ps at TT and -69.4 ps at FF (4, 8 and 21 endpoints), at
  the load pipes' stage-4 scan inputs. layout_tenth's was setup -105.0 ps and hold -78.1 ps at SS,
  -101.1 ps at FF. No timing repair runs on the routed database yet;
- the clock tree against sign-off's clock-pin slew (160.4 ps against 60 at TT, 97 pins, on layout_eleventh;
  124.8 ps and 88 pins on layout_tenth; 335.3 ps and 1,674 pins on the columns) and port-register skew
  (92.8 ps against 53.6 at SS, 124 registers; layout_tenth 95.1 ps, 198), and the layout check's skew
  (230.4 ps slow, 170.4 ps fast) and insertion delay (713.4 ps slow, 473.5 ps fast) on layout_eleventh's
  final database with placement parasitics. On the column floorplan, each
  entry row's clock gate drives registers 150 um apart; a trial that clones such gates
  (runs/cts_split.rst) cut the clock pins over 60 ps at placement parasitics from 1,201 to 168, the hold
  buffers by 2,001 and the global route's hold miss from -359.5 to -107.8 ps, but setup TNS at global
  route grew from -537.1 to -882.6 ns. Cloning only the gates outside the entry table gave -127.2 ps of
  hold and -810.0 ns of setup TNS at global route, so the flow uses neither. On the row floorplan the
  load pipes' stage-4 branches, with 272 registers each along the array, take about 243 ps below their
  gates, and the tree builder delays every other branch by two to ten delay buffers to match them; moving
  the gates to their registers and two trims of the delay buffers did not shorten the tree by more than
  some 25 ps (runs/tree_trials.rst). A gate for each row of banks (an RTL change) and a strong buffer at
  the clock pin, 120 um from the tree's root, have not been tried;
- static IR drop: 6.37% on VDD at lane 5 and 4.91% on VSS at lane 4 on layout_tenth, against 3%, with M7 pairs of the entry RAMs' own every 5.4 um
  (layout_ninth 5.46% VDD at lane 5, 4.49% VSS). The assumed bump plan's last row of VDD pads stands at
  y 175 um, below the entry RAM row. A trial with the row back at y 179.28 um overflowed 11,603 gcells at
  global route (three threads, not comparable one for one);
- the snoop-hold ECO's sign-off: it was routed on layout_fourth with one pass (95,466 router
  violations), and no full sign-off run of the ECO has been made. Its script now keeps the base's wires
  and routes only the nets that the patch touched (doc/eco.rst); that version has not run;
- one mutant survives (94, SNAP_BUSY one read earlier after the COUNT registers already hold the copy),
  which the interface allows;
- the ECO in `make signoff`: the target now builds and signs off the ECO too, and no clean-checkout run
  of that has been made. The ECO's base is the base flow's final database, which the row floorplan
  reached in layout_ninth, layout_tenth and layout_eleventh; the ECO has not run on any of them.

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
global routing, `FLOW_ROUTE_HOLD=0` leaves the hold repair out of it (runs/layout_eleventh.rst), and `FLOW_DROUTE_ITERATIONS` sets the index of the detailed router's last pass (0 for one pass, 64 by default). From a clean clone of 41d15bf, `.ci/run` (`make check`) passed in 26.5 minutes (1,589 s) on this machine
with an empty `HOME` (4 passed, 0 failed), beside a flow run and over the 20 minutes aimed at, and its
placement reproduced layout_eleventh's (WNS -2.85 ps, TNS -3.86 ps, 22,530 um2).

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
