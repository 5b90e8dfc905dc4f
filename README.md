# siov_engine

`siov_engine` is the Scalable IOV interface engine of a 400GbE NIC. It sits
between the PCIe transaction layer and the NIC's queue scheduler, DMA engines
and descriptor logic, and serves up to 512 assignable device interfaces of one
physical function. It combines doorbell writes for the queue scheduler, routes
64-byte shared-queue enqueues to their interface by PASID, tags the requests
of two DMA ports with the PASID of the queue's interface, and turns completion
events into MSI writes. Software reaches every table through a four-phase
register port on its own clock. The block is implemented flat on ASAP7 at
900 MHz with the long-life grade applied, with fourteen SRAM macros.

![Routed siov_engine](runs/11-pending-clusters.png)

The routed and repaired block (run `eco36e` on `route36`): macros in brown,
standard-cell density in blue. The clock enters at the southwest corner.
`signoff` passes on it (SIGNOFF PASS, 28 checks). One of the project's own
checks is still open: 13 trunk nets of `clk` leave M6 and M7 beyond pin
access (listed below and in `signoff/pending`).

The flow has changed since `eco36e`: spare cells, trunk routing ahead of
the signal nets and a summary at the end of `make signoff` (see Status).
No full run of the changed flow has been made yet, so the table below still
reads `eco36e`, and release 1.2 is not made.

## Targets and results

Figures at the graded slow corner unless stated. `route36` is the flow from
grading to GDS with the pending words placed as clusters (commit 87ae50c to
the clock tree, 42fa3bb from global routing), and `eco36e` is its
routed-block repair (`flow/eco.tcl` of 1196e35), run by `make signoff`
together with the whole `signoff run --record` (`runs/signoff.csv`) and the
own checks, at commit f02a8e2.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock `clk`, 900 MHz at the graded SS corner | setup slack >= 0 | +16.0 ps in `func`, extracted, sign-off | eco36e | f02a8e2 |
| Setup in `shift`, 100 MHz | setup slack >= 0 | +4,579.7 ps, extracted, sign-off | eco36e | f02a8e2 |
| Hold, 8 ps uncertainty | slack >= 0 at SS and FF | +23.6 ps at SS, +11.4 at TT, +4.2 at FF in both modes, sign-off (route36 before the repair: +2.1 ps at FF, flow's extraction) | eco36e | f02a8e2 |
| Slew, capacitance and fanout | 100 ps on data, 50 ps on clocks | no pin over at any corner in either mode, worst 99.8 ps at SS (a macro's data pin), sign-off (route36 before the repair: 23 pins at SS) | eco36e | f02a8e2 |
| Port budgets, skew at port registers | within 5% of the period of the mean arrival | 28.7 ps of 55.6 on `clk` at SS, 0 of 2,178 port registers over, both modes, every corner, sign-off | eco36e | f02a8e2 |
| Clock tree skew | 80 ps | 70.1 ps on `clk` at SS, 59.8 at TT, 56.1 at FF; 18.7, 13.7 and 11.5 ps on `reg_clk` (extracted, `make clock-report`) | eco36e | f02a8e2 |
| Clock insertion delay | 350 ps | 320.2 ps on `clk` at SS, 253.1 at TT, 225.1 at FF; 109.5 ps on `reg_clk` at SS | eco36e | f02a8e2 |
| Clock trunks on M6 and M7 | none below M6 beyond pin access | 13 trunk nets, 18.2 um beyond the pin allowance, all into leaf drivers (route35: 15 nets, 84.4 um; route33: 37 nets, 767.2 um), `scripts/clock_wires.py`. Trunks routed alone with windows (`trunk4`, on route36's global route, trunk step only): 3 nets, 4.0 um, measured on the held shapes | route36 | 42fa3bb |
| Spare cells | about 1% to 2% of the cells | 900 spares in 60 groups on a 16 um grid (1.5%), placed and through the clock tree in trial `spare1`; not yet routed | spare1 | 135084a |
| Throughput | 100% | 100% (`bench_throughput_pct`), sign-off | eco36e | f02a8e2 |
| Enqueue latency | 6 cycles at most | 4 cycles (`bench_enqueue_latency_cycles`), sign-off | eco36e | f02a8e2 |
| Placed cells | about 50,000 | 53,440 without taps after placement (place32), 59,567 after the repair, at the smallest accepted `COMBINER_ENTRIES` (32) | eco36e | f02a8e2 |
| Hold cells | no limit set | 2,141 (route32l: about 7,955): 1,526 on paths from input ports, which meet the ports' hold budgets, 382 on scan inputs, and 233 on internal data paths (traced on the final database; eco35e read 2,047 by the same tracing) | eco36e | f02a8e2 |
| SLVT share of cells | 25% at most | 6.28% of the routed cells (3,743 of 59,567), the clock tree's cells among them | eco36e | f02a8e2 |
| Outline | rectangle, 1.25:1 | core 165.294 x 206.550 um (1.2496:1), die 167.454 x 208.710 um (34,949 um2, frozen) | place32 | 75223a2 |
| Starting utilization | 52% | 52.14% | place32 | 75223a2 |
| Signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 (sign-off routing check) | eco36e | f02a8e2 |
| Static IR drop | 2.5% per rail | 1.80% on VDD (12.6 mV) and 1.74% on VSS, sign-off, with 89.9 mW in all at TT, the SRAMs' share from their Liberty views (an estimate) | eco36e | f02a8e2 |
| Line and branch coverage | 90% | 99.5% lines, 99.4% branches | eco36e sign-off | f02a8e2 |
| Mutants caught | signoff's bars | 96.7% of all, 95% of control (2 survivors, listed below) | eco36e sign-off | f02a8e2 |
| Gate-level simulation | every bench run on both netlists | 20 of 20 | eco36e sign-off | f02a8e2 |
| Equivalence, RTL match, crossings, structure | pass | pass | eco36e sign-off | f02a8e2 |
| DRC, LVS, antennas | clean | router 0 violations; the kit's DRC deck passes sign-off's bar (258 rules run, markers only in classes that a stock block of the kit also has); LVS traced pass (no deck in the kit); the kit has no antenna rules | eco36e sign-off | f02a8e2 |
| Scan shift, every chain | pass | 16 of 16 chains on the repaired netlist, chains in leaf order | eco36e | f02a8e2 |

## Status

Closed:
- The specification, the interface specification and the design review
  table (`doc/`), which names a bench run or check for every finding.
- The reference model, the RTL at full size and the self-checking testbench:
  14 of 14 bench items pass in `signoff`, with coverage and mutants. The
  `reg_withdraw` test withdraws register accesses while their acknowledge
  is in flight and catches one of the three mutants that survived.
- The grade script and its check, which refuses a loosened value
  (`make check-grade`).
- The constraints of the `func` and `shift` modes, which pass
  `signoff run --early` on the placed database.
- Synthesis, floorplan, power grid, scan insertion and placement, held to the
  floorplan and scan targets by `make check-floorplan`.
- RTL freeze at commit fb0aa2f, its last change, and the frozen outline in
  the locked limits (`die_area_um2` at most 34,950 um2).
- The clock distribution (`flow/clock_tree.tcl`, `runs/09-designed-tree.rst`):
  a trunk and an H-tree of fixed buffers down to taps, mid buffers and one
  leaf level of clock gate clones and leaf buffers. Extracted skew and
  insertion delay meet their limits on both clocks at every corner. Every
  trunk net is typed as clock, and global routing stops if one is not.
- The trunks' global-route guides are moved to M6 and M7 after global
  routing (`flow/trunk_guides.tcl`, `runs/10-trunk-guides.rst`), and the flow
  stops if one is left below M6 away from a pin.
- The scan chains are reordered by clock leaf after the tree
  (`flow/scan_restitch.tcl`), which nearly halved the hold cells (`cts34`).
- Sign-off: `make signoff` on `route36` ended in SIGNOFF PASS, 28 checks
  passed and the rest not applicable (`runs/11-pending-clusters.rst`,
  `runs/signoff.csv`). It ran from global routing to its end as one command
  at 42fa3bb; its repair stage was changed four times and the command was
  started again from that stage each time, the last time at f02a8e2. The
  stages up to the clock tree ran in the same build folder before it, at
  87ae50c's inputs.
- The pending words of the interrupt generator are placed as clusters
  (`flow/pending_clusters.tcl`), so each word's clock gate sits among its
  registers and no pending enable needs a buffer.
- The routed-block repair (`make eco`), a stage of `make signoff`: it
  buffers or sizes the drivers of the nets that the extraction reads over
  the slew limit, repairs slew, setup and hold, and reroutes only the
  changed nets, in windows of bounded memory. It runs twice, so that the
  second round reads the extraction of the first round's new routes, and
  it fails if a net is left unrouted (`make test-eco-unrouted`).
- The hand-off views (`make handoff`): GDS, LEF, netlists, SPEF, SDC by mode
  and timing models by corner, each written in a session of its own and read
  back by a tool; the pin order (`doc/pin_order.rst`) and the integration
  notes (`doc/integration.rst`), rebuilt from `eco36e`.
- Spare cells (`flow/spare_cells.tcl`, the specification's floorplan
  section): 60 groups of 15 cells and a tie cell on a 16 um grid, inputs
  tied low, outputs open, gates dont_touch, flops on `clk` and on no scan
  chain. `make check-floorplan` counts them by kind and place and fails on
  a spare with a floating input (`make test-check-floorplan`). In trial
  `spare1` (placement and clock tree only, 4 threads) the tree built with
  them, the chains were unchanged and setup after the tree was +7.2 ps.
- `make signoff` builds the hand-off views before the sign-off command and
  ends with one summary of the verdict and each own check
  (`scripts/signoff_summary.py`). It fails on an own check that
  `signoff/pending` does not list, which `make test-signoff-summary` shows
  on a planted failure. `NUM_CORES` defaults to 10, the recorded run's count.
- The slot guard of the interrupt generator
  (`tests/bench/siov_irq_slot_guard.sv`): the condition that makes the
  surviving mutant at `siov_irq.sv` line 195 harmless holds in all ten
  bench runs (`make bench`), and a planted defect fails it
  (`make test-irq-slot-guard`). The mutant alone cannot make it fire, since
  the guard watches the condition and not the mutant's effect. The sign-off
  bench refuses a bench that reaches inside the design, so the guard runs in
  the project's own bench script, not in `signoff`.
- The integration notes take their tables from one run through
  `make integration-doc` (`scripts/integration_tables.py`, now `eco36e`),
  and `make worst-paths` and `make picture-clocks` write a run record's
  worst endpoints and its clock wires by layer (`runs/11-pending-clusters.rst`).
- CI (`.ci/run`), green on a clean checkout with an empty HOME: 8 passed
  and 0 failed in 38 minutes at commit 8c55348, placement with the spare
  cells and the shared chain tracing among them (only the README and run
  records changed after it).

Open:
- 13 trunk nets of `clk` still leave M6 and M7 beyond pin access, 18.2 um
  in all (`route36`; 15 nets and 84.4 um in `route35`, 37 nets and 767.2 um
  in `route33`). All 13 feed leaf drivers, and each is within 4.1 um of its
  allowance. The detailed router leaves the guides there: between two leaf
  drivers a few um apart it runs up to 4 um of M4 through routing cells
  that have no M4 guide (`clk_mid79` at y = 98.5 um), since a low wire costs
  less than two via stacks. Three attempts acted on the global route
  (typing, guides, spacing). The fourth, in the flow now
  (`flow/trunk_route.tcl`), routes the trunks alone with M2 to M5 blocked
  outside a window round each pin, then holds them while the rest is
  routed. On route36's global route the trunk step alone left 3 nets over,
  4.0 um in all (measured on the held shapes, which count the patches too);
  its detailed route of the other nets, the repair and sign-off have not
  run yet. The item stays in `signoff/pending`, and `make clock-report`
  fails on it.
- No full run of the current flow (spare cells, trunk routing, the shared
  chain tracing, the new summary) has been made. The committed hand-off
  views and their `[[rebuilt]]` entries wait for that run, since a view can
  only be committed from the database that it is checked against. Release
  1.2 is not made.
- Two mutants survive (`siov_reg_front.sv` line 72 and `siov_irq.sv` line
  195), and both are equivalent at the specified clocks: the first only lets
  the front end start the next access up to two `reg_clk` cycles sooner, and
  the acknowledge of a withdrawn access always falls before the front end's
  next sample while `clk` runs at its specified frequency; the second's
  condition cannot occur from reset, because a retry never meets a
  completion with its interrupt disabled in the update stage.
- `duplicates` lists helper procedures shared by `flow/scan_trace.tcl` and
  `scripts/check_floorplan.tcl`. They are kept apart on purpose, so that the
  check does not reuse the code that it checks. The chain tracing of the
  two scan scripts is now one file, `flow/scan_trace.tcl`; CI places the
  design with it, and the chain reorder after the tree has not run with it.
- Found with the slot guard: started from a random state, the RTL's own
  `count_within_size` assertion (`siov_combiner.sv` line 265) fires before
  the first reset, since its `disable iff` covers only the reset. The
  sign-off bench starts from zeros and does not see it. The RTL is frozen
  and is not changed.

## Release

Release 1.1 (`doc/release.rst`) hands the block over from `eco36e`, which
passes `signoff`, with the views of `make handoff` built from it; every
read-back passed. `signoff run --release` on `eco36e` ended in SIGNOFF
PASS (29 checks passed, the recorded figures among them). The project's own
clock-wire check is still open on 13 trunk nets, listed above.

## Using the repository

The tools must be on PATH: `signoff` (the sign-off command, required),
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, with the asap7 platform),
Yosys with read_slang, Icarus Verilog, Verilator, Python 3 and GNU make.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command that `.ci/run` calls) |
| `make function` | `signoff` on the lock, design, bench, coverage and mutants |
| `make place` | grade, synthesis, floorplan and placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design and the flow's settings against the floorplan and scan targets |
| `make check-slvt`, `make check-grade`, `make fourstate` | the project's own checks, each with its bad input |
| `make bench`, `make test-irq-slot-guard` | every bench run with the slot guard of the interrupt generator bound in, and the guard on a planted defect |
| `make cts`, `make route`, `make final` | clock tree, routing, final report and GDS |
| `make scan-shift`, `make clock-report` | scan shift through every chain, and clock latency, skew and wire layers, each with a bad-input test target |
| `make signoff` | everything to GDS, the hand-off views, the whole `signoff` run, the own checks and their summary |
| `make integration-doc`, `make worst-paths`, `make picture-clocks` | the integration notes' tables, a run's worst endpoints and its clock wires by layer, from a release run (`DOC_RUN`) |
| `make eco` | slew, capacitance and hold repair of the routed block, with only the changed nets rerouted |
| `make handoff`, `make test-handoff` | the hand-off views, each read back, and the read-backs on planted defects |
| `make clock-wires-doc` | the routed clock-wire report, `doc/clock_wires.rst`, from the final database |

Every stage is rebuilt when the content of its inputs changes. The build
goes to `build/flow` (set `BUILD` to move it) and uses 10 threads for the
flow and 12 for the sign-off command (set `NUM_CORES` and `SIGNOFF_CORES`),
the counts of the recorded run; runs repeat exactly at a fixed thread
count.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, pin order and clock-wire report |
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `sim/` | simulation models of the macros and the clock gate |
| `constraints/` | the SDC, by mode |
| `flow/` | flow settings by stage, the grade script and the hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs of the project's own checks, bad inputs among them |
