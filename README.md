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

![Routed siov_engine](runs/15-clock-slew.png)

ECO 1 on run `dev1`: macros in brown, standard-cell density in blue. The
clock enters at the southwest corner. The signed-off design is ECO 1 (the
RTL's assertions wait for the first reset) on the layout of `dev1`, whose
clock tree holds every clock pin under 50 ps (see Clock slew). Its sign-off
configuration, `signoff/siov_engine_eco1.toml`, passes on run `dev1s4`
(SIGNOFF PASS, 30 checks passed), `make signoff` at cadb10a on the build of
`dev1`. One of the project's own checks is still open: 18 trunk nets of
`clk` leave M6 and M7 beyond pin access (listed below and in
`signoff/pending`), so the block is not fully signed off.

## Targets and results

Figures at the graded slow corner unless stated. `dev1` is the flow from
the placement of 4b3b590 (`base15`) with the clock tree of e65dbd4, to GDS
and the routed-block repair of cc53d5f. `dev1s4` is `make signoff` at
cadb10a on that build: ECO 1, the hand-off views, the `signoff run
--record` on ECO 1's configuration (`runs/signoff.csv`) and the own checks
(`runs/15-clock-slew.rst`). No fresh clone was built for it.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock `clk`, 900 MHz at the graded SS corner | setup slack >= 0 | +15.3 ps in `func`, extracted, sign-off | dev1s4 | cadb10a |
| Setup in `shift`, 100 MHz | setup slack >= 0 | +4,573.8 ps, extracted, sign-off | dev1s4 | cadb10a |
| Hold, 8 ps uncertainty | slack >= 0 at SS and FF | +24.0 ps at SS, +11.8 at TT, +4.0 at FF in both modes, sign-off | dev1s4 | cadb10a |
| Slew, capacitance and fanout | 100 ps on data, 50 ps on clocks | no data pin over at any corner in either mode, worst 97.3 ps at SS (sign-off); every pin of both clock networks under 50 ps, worst 45.4 ps at SS, 43.4 at TT and 45.1 at FF (`make clock-report`, since the sign-off command's electrical check leaves the clock-path limit out) | dev1s4 | cadb10a |
| Port budgets, skew at port registers | within 5% of the period of the mean arrival | 22.2 ps of 55.6 on `clk` at SS, 0 of 2,176 port registers over, both modes, every corner, sign-off | dev1s4 | cadb10a |
| Clock tree skew | 80 ps | 53.4 ps on `clk` at SS, 45.3 at TT, 42.4 at FF; 19.8, 14.1 and 11.9 ps on `reg_clk` (extracted, `make clock-report`) | dev1s4 | cadb10a |
| Clock insertion delay | 350 ps | 305.6 ps on `clk` at SS, 241.7 at TT, 215.4 at FF; 118.7 ps on `reg_clk` at SS | dev1s4 | cadb10a |
| Clock trunks on M6 and M7 | none below M6 beyond pin access | **open**: 18 trunk nets, 47.4 um beyond the pin allowance, 1,260 of 7,204 um of trunk wire on M2 to M5 with pin access, trunks routed alone (`scripts/clock_wires.py`, `doc/clock_wires.rst`) | dev1s4 | cadb10a |
| Spare cells | about 1% to 2% of the cells | 900 spares and 60 tie cells in 60 groups on a 16 um grid, 1.49% of the 60,440 cells, counted by kind and place (`make check-floorplan`) | dev1s4 | cadb10a |
| Throughput | 100% | 100% (`bench_throughput_pct`), sign-off | dev1s4 | cadb10a |
| Enqueue latency | 6 cycles at most | 4 cycles (`bench_enqueue_latency_cycles`), sign-off | dev1s4 | cadb10a |
| Placed cells | about 50,000 | 60,440 without taps after the repair, 960 spare and tie cells among them, at the smallest accepted `COMBINER_ENTRIES` (32) | dev1s4 | cadb10a |
| Hold cells | no limit set | 1,792 cells named `hold*` by the flow's repairs, counted by name on the final database | dev1s4 | cadb10a |
| SLVT share of cells | 25% at most | 6.24% of the routed cells (3,770 of 60,440), the clock tree's cells among them | dev1s4 | cadb10a |
| Outline | rectangle, 1.25:1 | core 165.294 x 206.550 um (1.2496:1), die 167.454 x 208.710 um (34,949 um2, frozen), sign-off | dev1s4 | cadb10a |
| Starting utilization | 52% | 52.14% | place32 | 75223a2 |
| Signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 (sign-off routing check) | dev1s4 | cadb10a |
| Static IR drop | 2.5% per rail | 1.85% on VDD (13.0 mV) and 1.74% on VSS, sign-off, with 90.6 mW in all at TT, the SRAMs' share from their Liberty views (an estimate) | dev1s4 | cadb10a |
| Line and branch coverage | 90% | 99.5% lines, 99.4% branches | dev1s4 sign-off | cadb10a |
| Mutants caught | signoff's bars | 96.7% of all, 95% of control (2 survivors, listed below) | dev1s4 sign-off | cadb10a |
| Gate-level simulation | every bench run on both netlists | 22 of 22 | dev1s4 sign-off | cadb10a |
| Equivalence, RTL match, crossings, structure | pass | pass | dev1s4 sign-off | cadb10a |
| DRC, LVS, antennas | clean | router 0 violations after the repair; the kit's DRC deck passes sign-off's bar (258 rules run, 51,302 markers, all in rules that stock blocks of the kit break too); LVS traced pass (no deck in the kit); the kit has no antenna rules | dev1s4 sign-off | cadb10a |
| Scan shift, every chain | pass | 16 of 16 chains on the repaired netlist, chains in leaf order | dev1s4 | cadb10a |
| Hand-off views | committed views equal the built ones | LEF, Liberty at SS, TT and FF and the SDC of each mode in `handoff/`, 6 of 6 equal (`[[rebuilt]]` in the sign-off run) | dev1s4 sign-off | cadb10a |
| ECO 1: layout unchanged | no cell or wire changed | 0 cells added, removed, resized or moved and 0 nets rerouted; `[frozen]` 26 of 26 against the repaired block (ports, netlist, clock tree, logic, placement, base layers, pins, pin order, outline and 17 routing layers) | dev1s4 sign-off | cadb10a |
| ECO 1: power-up in reset | no assertion fires before the reset has acted | 20 of 20 random starts of `powerup` pass with every assertion on (`make powerup`; the frozen RTL fails 6 of 20); in the four-state run every assertion is held off before the first reset and on after it (`make fourstate`) | dev1s4 | cadb10a |

## Status

Closed:
- The specification, the interface specification and the design review
  table (`doc/`), which names a bench run or check for every finding.
- The reference model, the RTL at full size and the self-checking testbench:
  15 of 15 bench items pass in `signoff` on the sources of ECO 1, with
  coverage and mutants. The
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
- ECO 1 (see below): every assertion of the RTL waits for its domain's
  first reset, shown failing on the frozen RTL and passing after the patch
  from random and from unknown power-up states, with the routed block
  unchanged and signed off again (`rel14`, and on the new clock tree in
  `dev1s4`).
- The clock distribution (`flow/clock_tree.tcl`, `runs/09-designed-tree.rst`):
  a trunk and an H-tree of fixed buffers down to taps, mid buffers and one
  leaf level of clock gate clones and leaf buffers. Extracted skew and
  insertion delay meet their limits on both clocks at every corner, and
  every clock pin is under 50 ps of slew (see Clock slew). Every
  trunk net is typed as clock, and global routing stops if one is not.
- The trunks' global-route guides are moved to M6 and M7 after global
  routing (`flow/trunk_guides.tcl`, `runs/10-trunk-guides.rst`), and the flow
  stops if one is left below M6 away from a pin.
- The scan chains are reordered by clock leaf after the tree
  (`flow/scan_restitch.tcl`), which nearly halved the hold cells (`cts34`).
- Sign-off of ECO 1 on the new clock tree (`dev1s4`): `make signoff` at
  cadb10a on the build of `dev1` ended in SIGNOFF PASS, 30 checks passed
  and antenna, levels, faults and record not applicable
  (`runs/15-clock-slew.rst`, `runs/signoff.csv`). On the layout of release
  1.2, `rel14` (`make signoff` in a fresh clone of d4b5b31) and `eco1b`
  gave SIGNOFF PASS as well (`runs/14-eco1-reset-checks.rst`). The
  frozen design's own sign-off is `rel12b`: `make signoff` in a fresh clone
  of 3039092 ran through as one command in 2 h 16 min, with SIGNOFF PASS
  and 28 checks passed, and `signoff run --release` on the same build ended
  in SIGNOFF PASS as well (`runs/13-release-1.2.rst`).
- The pending words of the interrupt generator are placed as clusters
  (`flow/pending_clusters.tcl`), so each word's clock gate sits among its
  registers and no pending enable needs a buffer.
- The routed-block repair (`make eco`), a stage of `make signoff`: it
  buffers or sizes the drivers of the nets that the extraction reads over
  the slew limit, repairs slew, setup and hold, and reroutes only the
  changed nets and both nets of any violation that detailed routing left
  against a held trunk, in windows of bounded memory. It runs twice, so that the
  second round reads the extraction of the first round's new routes, and
  it fails if a net is left unrouted (`make test-eco-unrouted`).
- The hand-off views (`make handoff`, on the repaired block): GDS, LEF,
  netlists, SPEF, SDC by mode and timing models by corner, each written in a
  session of its own and read back by a tool; the pin order
  (`doc/pin_order.rst`) and the integration notes (`doc/integration.rst`),
  rebuilt from `rel12b`. The LEF, the Liberty models and the SDC files are
  committed in `handoff/`, and `[[rebuilt]]` entries make the sign-off
  command compare them with the views just built (6 of 6 equal in
  `rel12b`). The netlists, GDS and SPEF are built by `make handoff` and
  are not committed.
- Spare cells (`flow/spare_cells.tcl`, the specification's floorplan
  section): 60 groups of 15 cells and a tie cell on a 16 um grid, inputs
  tied low, outputs open, gates dont_touch, flops on `clk` and on no scan
  chain. `make check-floorplan` counts them by kind and place and fails on
  a spare with a floating input (`make test-check-floorplan`). In `rel12b`
  the 900 spares and 60 ties are 1.49% of the cells, and every group of
  `signoff` passes with them.
- `make signoff` builds the hand-off views before the sign-off command and
  ends with one summary of the verdict and each own check
  (`scripts/signoff_summary.py`). It fails on an own check that
  `signoff/pending` does not list, which `make test-signoff-summary` shows
  on a planted failure. `NUM_CORES` defaults to 10, the recorded run's count.
- The slot guard of the interrupt generator
  (`tests/bench/siov_irq_slot_guard.sv`): the condition that makes the
  surviving mutant at `siov_irq.sv` line 195 harmless holds in all eleven
  bench runs of ECO 1's sources (`make bench`), and a planted defect fails it
  (`make test-irq-slot-guard`). The mutant alone cannot make it fire, since
  the guard watches the condition and not the mutant's effect. The sign-off
  bench refuses a bench that reaches inside the design, so the guard runs in
  the project's own bench script, not in `signoff`.
- The integration notes take their tables from one run through
  `make integration-doc` (`scripts/integration_tables.py`, now `dev1r`,
  the spare cells among them), and `make worst-paths`, `make picture-clocks`
  and `make picture-nets` write a run record's worst endpoints, its clock
  wires by layer and chosen trunk nets zoomed (`runs/13-release-1.2.rst`).
- CI (`.ci/run`), green on a clean checkout with an empty HOME: 9 passed
  and 0 failed in 22 minutes at commit 35f295f and in 23 at 4fbeae5, with the function checks,
  the four-state run and the `powerup` run on ECO 1's sources.

Open:
- 18 trunk nets of `clk` still leave M6 and M7 beyond pin access, 47.4 um
  in all beyond the allowance of 1 um a pin (`dev1s4`, `doc/clock_wires.rst`;
  19 nets and 44.6 um in `rel12b` and `rel14`).
  `route36`, whose trunks were routed with the other nets on another
  placement, read 13 nets and 18.2 um; route35 15 nets and 84.4 um, route33
  37 nets and 767.2 um. Three attempts acted on the global route (typing,
  guides lifted, spacing). The fourth, now in the flow, routes the trunks
  alone at the end of global routing with M2 to M5 blocked outside a window
  of 0.6 by 0.8 um round each pin (`flow/trunk_route.tcl`), and holds them
  while the rest is routed (`flow/trunk_hold.tcl`). It ran through sign-off
  in `rel12b` and did not close the item. The zoomed nets of
  `runs/13-trunk-nets.png` show the cause that is left: the leaf drivers of
  one mid buffer stand a row or two apart, their windows join, and inside
  the joined windows the router runs M3 and M4 from pin to pin. The
  control, the same global route with the trunks routed among the other
  nets (`ctl12`), read 19 nets and 52.3 um, so the trunk step took 15% off
  the excess on this placement and the placement of the leaf drivers sets
  the rest (`runs/13-release-1.2.rst`). The item stays in
  `signoff/pending`, and `make clock-report` fails on it.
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
  two scan scripts is now one file, `flow/scan_trace.tcl`, used by the
  placement and the chain reorder of `rel12b`. It also lists the wire-path loop that
  `scripts/layout_picture.py` shares with `scripts/clock_wires.py`; the
  picture is kept apart from the check in the same way.
- The bench runs `clk` and `reg_clk` only at their rated frequencies. The
  interface specification's clock ratio (`clk` at least four times
  `reg_clk`) and the acknowledge up to three `reg_clk` edges after `rst_n`
  falls were derived from the RTL, and no bench run checks either.

## ECO 1

The RTL stays frozen at fb0aa2f, so that `make` rebuilds the signed-off
block. A change to it is an ECO: patches in `eco/` that make applies to a
copy of the RTL, the testbench and `design.json`, a script on the signed-off
database, and a sign-off configuration of its own with the same locked
limits, a `[frozen]` table and its own goals. The routed-block repair
(`make eco`) is a stage of the frozen flow, not an ECO of this kind. ECO 1
is the first ECO, so no earlier ECO's scripts are kept.

ECO 1 holds every assertion of the RTL off until its domain's reset has
acted once (`eco/eco1/reset_checks.patch`). Each module with assertions
opens them through `siov_check_enable`, a flop that `logic_rst` sets and
whose initial value is 0, so an unknown reset keeps them off in a
four-state simulator too. The assertions, the enable and the logic that
serves only them are under `ifndef SYNTHESIS`. A second patch
(`eco/eco1/powerup_test.patch`) adds the `powerup` bench run, which powers
the block up with both resets asserted before the first clock edge.

The patched RTL synthesizes to 45,148 mapped cells where the frozen RTL gave
45,264, because the frozen synthesis carried the assertions through coarse
optimization. `signoff` proves the routed netlist equal to the new
synthesis (`equiv`) and to the patched RTL (`rtl`), so the routed block
stays as it is. `make eco1` writes it as the ECO's database, and the
`[frozen]` table compares that with the DEF that the repaired block's final
report wrote, since the command refuses a start that is byte for byte the
final layout. `make signoff` builds ECO 1 and runs the sign-off command on
`signoff/siov_engine_eco1.toml`, and `make function`, `make bench`,
`make fourstate` and CI run on ECO 1's sources. ECO 1 itself changes no
hand-off view.

## Clock slew

The constraints hold every clock path to 50 ps of transition
(`set_max_transition 50 -clock_path`), as the grade requires. The timer's
max slew check leaves that limit out, so the sign-off command's electrical
check and the flow's repairs judged clock pins against the 100 ps data
limit only. On the layout of release 1.2, 15 clock pins were over 50 ps
at SS in both modes, up to 69.4 ps at a tap input, and 8 at TT and FF.

The tree now gives every H-tree buffer one branch, one tap to five mid
buffers, a BUFx24 to each SRAM and a BUFx24 at the `reg_clk` pin
(`doc/spec.rst`, Clocks, resets and test). `make clock-report` reads every
pin of both clock networks at SS, TT and FF and fails above 50 ps, with a
bad input that must fail (`make test-clock-report`). It stands in for the
sign-off command's electrical check on clock pins. In `dev1s4` the worst
clock pin reads 45.4 ps at SS, 43.4 ps at TT and 45.1 ps at FF, and no pin
is over (`runs/15-clock-slew.rst`). The clock report reads the `func`
constraints, since the clock network is the same in `shift`.

## Release

Release 1.2 (`doc/release.rst`) hands the block over from `rel12b`: one
`make signoff` in a fresh clone of 3039092, which builds the flow, the
repair, the hand-off views (`make handoff`), the sign-off run and the own
checks. Its views of the LEF, the Liberty models and the SDC are committed
in `handoff/` (aaa32a2), and `signoff run signoff/siov_engine.toml --release`
on that build, with those views, ended in SIGNOFF PASS with nothing open
(`runs/13-release-1.2.rst`). The project's own clock-wire check is still
open, listed above. Release 1.1 came from `eco36e`.

The clock tree has changed since release 1.2 (see Clock slew), so the
Liberty models and the mode constraints in `handoff/` are now those of
`dev1` (cadb10a), and the LEF is unchanged. `dev1s4`'s sign-off run found
them equal to the views that it built, and `signoff run
signoff/siov_engine_eco1.toml --release` on the same build (`dev1r`) ended in
SIGNOFF PASS, 31 passed. The integration notes' tables come from `dev1r`.
`doc/release.rst` still describes release 1.2, and no new release note has
been written.

## Using the repository

The tools must be on PATH: `signoff` (the sign-off command, required),
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, with the asap7 platform),
Yosys with read_slang, Icarus Verilog, Verilator, Python 3 and GNU make.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command that `.ci/run` calls) |
| `make function` | `signoff` on the lock, design, bench, coverage and mutants of ECO 1's sources |
| `make place` | grade, synthesis, floorplan and placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design and the flow's settings against the floorplan and scan targets |
| `make check-slvt`, `make check-grade`, `make fourstate` | the project's own checks, each with its bad input |
| `make bench`, `make test-irq-slot-guard` | every bench run of ECO 1's sources with the slot guard of the interrupt generator bound in, and the guard on a planted defect |
| `make cts`, `make route`, `make final` | clock tree, routing, final report and GDS |
| `make scan-shift`, `make clock-report` | scan shift through every chain, and clock latency, skew, the slew of every clock pin and wire layers, each with a bad-input test target |
| `make signoff` | everything to GDS, the hand-off views, the whole `signoff` run, the own checks and their summary |
| `make integration-doc`, `make worst-paths`, `make picture-clocks`, `make picture-nets` | the integration notes' tables, a run's worst endpoints, its clock wires by layer and chosen trunk nets zoomed, from a release run (`DOC_RUN`) |
| `make eco` | slew, capacitance and hold repair of the routed block, with only the changed nets rerouted |
| `make eco1`, `make eco1-source` | ECO 1 on the repaired block, and the patched copy of the RTL and bench that it signs off |
| `make powerup`, `make test-powerup` | the `powerup` bench run from 20 random power-up states with every assertion on, on ECO 1's sources, and on the frozen RTL, where it must fail |
| `make handoff`, `make test-handoff` | the hand-off views of the repaired block, each read back (GDS, netlists and SPEF are built only here), and the read-backs on planted defects |
| `make clock-wires-doc` | the routed clock-wire report, `doc/clock_wires.rst`, from a final database (`CLOCK_ODB`, `CLOCK_WIRES_RUN`) |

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
| `signoff/` | sign-off configurations of the frozen design and of ECO 1, their shared settings, locked limits and the list of open items |
| `eco/` | ECOs of the frozen design: RTL and bench patches, the script that applies them to a copy, and each ECO's make rules and database script |
| `handoff/` | the committed hand-off views: LEF, Liberty at SS, TT and FF, SDC of each mode, each generated by `make handoff` |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs of the project's own checks, bad inputs among them |
