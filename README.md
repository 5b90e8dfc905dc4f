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

![Placed siov_engine](runs/02-first-placement.png)

The placed block at 32 combiner entries (run `place32`): macros in brown,
standard-cell density in blue, pins in red. The clock enters at the southwest
corner.

## Targets and results

Figures at the graded slow corner unless stated. A dash means that the figure
does not exist yet.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock `clk`, 900 MHz at the graded SS corner | setup slack >= 0 | +21.7 ps after the clock tree and its repair, placement parasitics | cts32d | 9d6b1e9 |
| Placed setup, scan, clock gates, OCV and uncertainty in | within 56 ps of met | +41.6 ps (ideal clocks) | place32 | 75223a2 |
| Hold, 8 ps uncertainty | slack >= 0 at SS and FF | +4.5 ps after the clock tree, 7,200 hold buffers | cts32d | 9d6b1e9 |
| Clock tree skew | 80 ps | 266.7 ps on `clk` and 119.2 ps on `reg_clk` at SS, 173.7 and 64.6 ps at FF (extracted) | route32 | dbc41e7 |
| Clock insertion delay | 350 ps | 581.6 ps on `clk` at SS, 348.6 ps at FF (extracted) | route32 | dbc41e7 |
| Clock trunks on M6 and M7 | none below M6 beyond pin access | 2,944 of 10,491 um of trunk wire below M6, 190 trunk nets beyond pin access | route32 | dbc41e7 |
| Throughput | 100% | 100% (`FIGURE throughput_pct`) | `make function` | 2c7724d |
| Enqueue latency | 6 cycles at most | 4 cycles | `make function` | 2c7724d |
| Placed cells | about 50,000 | 53,440 without taps, at the smallest accepted `COMBINER_ENTRIES` (32) | place32 | 75223a2 |
| SLVT share of cells | 25% at most | 3.15% | place32 | 75223a2 |
| Outline | rectangle, 1.25:1 | core 165.294 x 206.550 um (1.2496:1), die 167.454 x 208.710 um | place32 | 75223a2 |
| Starting utilization | 52% | 52.14% | place32 | 75223a2 |
| Signal layers | M1 to M7, M8 and M9 for power | no signal shape above M7 after placement | place32 | 75223a2 |
| Static IR drop | 2.5% per rail | about 1.6% on VDD and VSS by the flow's own analysis with its default power; not yet by sign-off | route32 | dbc41e7 |
| Line and branch coverage | 90% | 98.4% lines, 97.7% branches | `make function` | 2c7724d |
| Mutants caught | signoff's bars | 96.7% of all, 90% of control (3 survivors, listed below) | `make function` | 2c7724d |
| DRC, LVS, antennas | clean | router: 0 violations after detailed routing; DRC and LVS not yet run (the kit has no antenna rules) | route32 | dbc41e7 |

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
  at commit 944eb18 and 59 minutes at commit 0a5c3af, with a detailed route
  running beside it. Placement is most of it.

Open:
- Clock tree. Skew and insertion delay are far over their targets. Cloning
  the wide clock gates into leaf clusters let the hold repair meet its
  margin with 7,200 buffers, most of them on shift paths. The next changes
  (a root buffer at the pin, a shorter branch to the northwest, chains
  ordered by clock leaf) are in `runs/03-clock-tree.rst`.
- Routing, GDS and the whole `signoff` run. The first routed pass routed
  globally with no overflow (setup +5.6 ps, hold +4.2 ps after its repair,
  `runs/04-first-route.rst`); its detailed routing ended with no
  violation after seven passes, and the final report was written. The GDS
  and the sign-off run had not finished when this README was written.
  The open items stand in `signoff/pending` with their figures.
- RTL freeze has not been declared. The first routed pass has not yet shown
  whether the RTL needs a change.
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
