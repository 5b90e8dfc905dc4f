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

![Routed siov_engine](runs/05-first-signoff.png)

The routed block at 32 combiner entries (run `route32`): macros in brown,
standard-cell density in blue. The clock enters at the southwest corner.
The block is not signed off. The open items are listed below and in
`signoff/pending`.

## Targets and results

Figures at the graded slow corner unless stated. A dash means that the figure
does not exist yet.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock `clk`, 900 MHz at the graded SS corner | setup slack >= 0 | +25.0 ps in `func`, extracted, sign-off (+11.8 ps in route32) | route32l | 80baae3 |
| Setup in `shift`, 100 MHz | setup slack >= 0 | +4,474 ps, extracted, sign-off | route32l | 80baae3 |
| Hold, 8 ps uncertainty | slack >= 0 at SS and FF | +10.8 ps at SS, -8.9 ps at FF on 10 shift endpoints, extracted, sign-off (route32: -4.8 ps on 8) | route32l | 80baae3 |
| Slew, capacitance and fanout | 100 ps on data, 50 ps on clocks | 60 pins over at SS, worst 190.7 ps on a clock net, sign-off (route32: 222) | route32l | 80baae3 |
| Port budgets, skew at port registers | within 5% of the period of the mean arrival | 69 of 2,166 `clk` port registers over at SS, worst 128.1 ps, sign-off (route32: 105) | route32l | 80baae3 |
| Clock tree skew | 80 ps | 266.7 ps on `clk` and 119.2 ps on `reg_clk` at SS, 173.7 and 64.6 ps at FF (extracted); 323.3 ps on `clk` at SS in route32l | route32 | dbc41e7 |
| Clock insertion delay | 350 ps | 564.2 ps on `clk` at SS, 344.9 ps at FF (extracted; route32: 581.6 ps) | route32l | 80baae3 |
| Clock trunks on M6 and M7 | none below M6 beyond pin access | 3,852 of 14,311 um of trunk wire below M6, 213 trunk nets beyond pin access (route32: 190) | route32l | 80baae3 |
| Throughput | 100% | 100% (`FIGURE throughput_pct`) | `make function` | 2c7724d |
| Enqueue latency | 6 cycles at most | 4 cycles | `make function` | 2c7724d |
| Placed cells | about 50,000 | 53,440 without taps after placement, 66,579 routed, at the smallest accepted `COMBINER_ENTRIES` (32) | route32 | dbc41e7 |
| SLVT share of cells | 25% at most | 3.45% of the routed cells | route32l | 80baae3 |
| Outline | rectangle, 1.25:1 | core 165.294 x 206.550 um (1.2496:1), die 167.454 x 208.710 um | place32 | 75223a2 |
| Starting utilization | 52% | 52.14% | place32 | 75223a2 |
| Signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 (sign-off routing check) | route32 | dbc41e7 |
| Static IR drop | 2.5% per rail | 1.80% (12.6 mV), sign-off, SRAM power from their Liberty views (72.4 mW) | route32l | 80baae3 |
| Line and branch coverage | 90% | 98.4% lines, 97.7% branches | route32 sign-off | aef5f4e |
| Mutants caught | signoff's bars | 96.7% of all, 90% of control (3 survivors, listed below) | route32 sign-off | aef5f4e |
| Gate-level simulation | every bench run on both netlists | 18 of 18 | route32 sign-off | aef5f4e |
| Equivalence, RTL match, crossings | pass | pass (RTL match after the merged registers were listed) | route32 sign-off | f446fef |
| DRC, LVS, antennas | clean | router 0 violations; the kit's DRC deck passes; LVS traced (no deck in the kit); the kit has no antenna rules | route32l sign-off | 80baae3 |
| Scan shift, every chain | pass | 16 of 16 chains on the routed netlist | route32 | dbc41e7 |

## Status

Closed:
- The specification, the interface specification and the design review
  table (`doc/`), which names a bench run or check for every finding.
- The reference model, the RTL at full size and the self-checking testbench:
  13 of 13 bench items pass in `signoff`, with coverage and mutants.
- The grade script and its check, which refuses a loosened value
  (`make check-grade`).
- The constraints of the `func` and `shift` modes, which pass
  `signoff run --early` on the placed database.
- Synthesis, floorplan, power grid, scan insertion and placement, held to the
  floorplan and scan targets by `make check-floorplan`.
- The crossings check of `signoff`, on the synthesized netlist.
- CI (`.ci/run`), green on a clean checkout with an empty HOME: 42 minutes
  at commit 944eb18, 59 minutes at commit 0a5c3af, 53 minutes at commit
  80baae3 and 41 minutes at commit a86fd73, each with flow runs beside it.
  Placement is most of it.
- The first full pass (`route32`): routing with no router violation, GDS,
  and every group of `signoff` on the routed block
  (`runs/05-first-signoff.rst`). These checks pass on it: lock, design,
  bench, coverage, mutants, gate-level simulation, size, structure,
  equivalence, RTL match, crossings, placement, macros, grid, routing,
  power, IR drop, DRC, LVS, corners, parasitics, SDC, constrained paths and
  exceptions. The scan shift passes all 16 chains on the routed netlist.
- RTL freeze. The RTL is frozen at commit fb0aa2f, its last change. The
  first full pass called for no RTL change: the two logic checks that
  failed were settled in the sign-off configuration (the MSI header's fixed
  bits and the registers that synthesis merged).

Open:
- Clock tree. Skew and insertion delay are far over their targets, and
  69 port registers miss the port-skew bar at SS (route32l). The root wire has been
  shortened by 67 ps, the SRAMs now hang on the register tree and every
  clock gate has the drive of an ICGx4, which brought the latest arrival
  down from 561 to 507 ps before routing (`runs/06-clock-root.rst`, run
  `cts32l`). Gated registers still arrive about 150 ps after free ones,
  because the tree builder puts two buffer levels below every gate. The
  flow's tree is now `cts32n`: the clones of the wide gates drive clusters
  of at most 12 registers directly, which gave 216 ps of skew at placement
  and a global route with no overflow. It has not been routed in detail.
  In the routed `route32l` the pending words' gate-to-subtree wires left
  M6 and M7, and the extracted skew reads 323 ps.
- Hold at the fast corner misses by 8.9 ps on 10 shift endpoints between
  pending words, and 60 pins exceed the 100 ps slew limit at SS, most on
  clock nets (`route32l`). The routed-block repair (`make eco`,
  `runs/07-routed-repair.rst`) fixes such misses in its own timing, but
  its reroute has not yet finished on this machine.
- No single recorded run of every check exists yet (`runs/signoff.csv`).
  The first pass ran the six groups side by side. A second full pass from
  an empty build folder (`route32l`, `runs/08-second-pass.rst`) routed
  clean and passed every logic, function and layout check, DRC, LVS,
  SDC, constrained paths and exceptions. It fails only slack (hold),
  electrical (slew) and clocks (port skew).
- Three mutants survive. Two (`siov_reg_front.sv` lines 72 and 93) only
  change how soon the register front end takes the next access after a
  withdrawn request or a closed handshake, which no specified figure bounds.
  The third (`siov_irq.sv` line 195) cannot change the engine's behaviour from
  reset, because a retry can never meet a completion with its interrupt
  disabled in the update stage. No better test has been found for them.
- `duplicates` lists helper procedures shared by `flow/scan_stitch.tcl` and
  `scripts/check_floorplan.tcl`. They are kept apart on purpose, so that the
  check does not reuse the code that it checks.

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
| `make cts`, `make route`, `make final` | clock tree, routing, final report and GDS |
| `make scan-shift`, `make clock-report` | scan shift through every chain, and clock latency, skew and wire layers, each with a bad-input test target |
| `make signoff` | everything to GDS, the whole `signoff` run and the own checks |

Every stage is rebuilt when the content of its inputs changes. The build
goes to `build/flow` (set `BUILD` to move it) and uses 4 threads (set
`NUM_CORES`); runs repeat exactly at a fixed thread count.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification and design review |
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `sim/` | simulation models of the macros and the clock gate |
| `constraints/` | the SDC, by mode |
| `flow/` | flow settings by stage, the grade script and the hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs of the project's own checks, bad inputs among them |
