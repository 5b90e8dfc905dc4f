Integration notes
=================

``siov_engine`` is delivered to the top as a hard block. It is a flat ASAP7
layout of 167.454 by 208.710 um with fourteen SRAM macros, two clocks and
2,340 signal ports on its west, east and south edges. These notes tell you
how to build its views and what the block expects from the top around it.
The ports and registers themselves are described in the interface
specification.

.. include:: generated/run.rst

These notes go with release 1.2 of the block (the release note in ``doc``)
and with the clock tree built since, which holds every clock pin under
50 ps. The tables hold the figures of run |figures_run|, whose release sign-off
ended in |figures_verdict|, and of the hand-off views and clock report built
from the same database. Each table names its run. The
few figures of earlier runs in the text name theirs.

Hand-off views
--------------

``make handoff`` writes every view into ``handoff`` in the build folder and
reads each one back with a tool. A view whose read-back fails or cannot run
fails the target.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - View
     - Files
     - Written by
     - Read back by
   * - Layout
     - ``siov_engine.gds``
     - A copy of the flow's ``6_final.gds``
     - KLayout. The only top cell is ``siov_engine``, its outline equals the
       die, and only the SRAM cells are empty.
   * - Abstract
     - ``siov_engine.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - OpenROAD ``read_lef`` into a fresh database. The size, every pin's
       layer and shapes, VDD and VSS and the obstructions on M1 to M9 are
       compared with the routed database.
   * - Netlist
     - ``siov_engine.v``, and ``siov_engine.pg.v`` with supply pins
     - ``write_verilog``, without taps, fill and decaps
     - OpenROAD ``read_verilog`` and ``link_design`` against the kit's LEFs.
       Cells and ports are counted against the database, and in
       ``siov_engine.pg.v`` every VDD and VSS pin must be on its net.
   * - Parasitics
     - ``siov_engine_SS.spef``, ``_TT`` and ``_FF``
     - ``extract_parasitics`` with the platform's extraction rules
     - OpenSTA ``read_spef`` on the netlist view. Every driver with a load
       must be annotated.
   * - Constraints
     - ``siov_engine_func.sdc``, ``siov_engine_shift.sdc``
     - The project's constraints applied to the routed database at SS,
       then ``write_sdc``
     - OpenSTA with the netlist and SS parasitics. The worst setup and hold
       slack must equal those of the project's constraints.
   * - Timing models
     - ``siov_engine_SS.lib``, ``_TT`` and ``_FF``
     - ``write_timing_model``, in the ``func`` mode, one OpenROAD session for
       each corner
     - OpenSTA ``read_liberty``. Pins are counted, and six port paths are
       timed against the flat block.
   * - Pin order
     - The Pin order document
     - ``scripts/pin_order.tcl``
     - Written again from the database at every build and compared with the
       committed document.

The views are written from ``6_final.odb`` of the flow's results folder by
default, so run ``make final`` first. The hand-off never starts a flow
stage itself. ``HANDOFF_RESULTS`` selects another results folder and
``HANDOFF_STAGE`` another database in it. The layout is always
``6_final.gds`` of the same folder unless you set ``HANDOFF_GDS``, and it
must be newer than the database. For the repaired block, run::

    make handoff

``make test-handoff`` runs the read-backs on planted defects (a missing pin,
a missing net's parasitics, a constraint left to the sign-off helper, the
slow model passed off as the fast one, a foreign layout and a netlist
without supplies), each of which must fail for its own reason.
``make pin-order`` rewrites the Pin order document. The layout read-back
needs KLayout's Python module, which it takes from ``PYTHON_EXE``. On
``rel12b``, inside ``make signoff``, the views and their read-backs took
6.4 minutes in one job of 10 threads, and ``make test-handoff`` 33 seconds.
Each job's log is in ``handoff/logs``.

The views that the top reads for its floorplan and timing are committed in
the repository's ``handoff`` folder: ``siov_engine.lef``, the Liberty
models ``siov_engine_SS.lib``, ``siov_engine_TT.lib`` and
``siov_engine_FF.lib``, and the constraints ``siov_engine_func.sdc`` and
``siov_engine_shift.sdc``. Each begins with a comment that names its
generator. They were built in ``dev1``, and the sign-off command compares
them with the views of each new build. The GDS, the netlists and the SPEF
are not committed; ``make handoff`` builds them.

The tables of these notes are written into ``doc/generated`` by ``make
integration-doc DOC_RUN=name``. It reads the release sign-off report
(``DOC_SIGNOFF``, by default ``build/signoff-release``), the database that
the report signed off (``DOC_ODB``, the repaired block by default), the
hand-off views in ``DOC_HANDOFF``, the scan chain file and the clock
report. The database and the hand-off layout must be the ones whose
checksums the report lists. A missing file, a missing report section or a
line it cannot read stops the target before any table is written. ``make
test-integration-doc`` runs it on a report without its power check, which
must be refused.

Long-life grade
---------------

The block is signed off at the kit's SS corner (0.63 V, 100 C) with the
long-life grade applied. ``flow/grade_liberty.py`` multiplies by 1.04 every
positive number in the timing tables of a Liberty file: cell delays, output
transitions and the setup, hold, recovery, removal and minimum pulse width
constraints, as well as the ``min_period`` and ``min_pulse_width``
attributes. Zero and negative values are kept, so every delay of the SS
corner is 4% longer, the SRAMs' included. The grade lies beneath the
on-chip variation of the constraints, whose 5% derates (10% on the SRAMs)
apply on top of the graded delays.

``make grade`` is the first stage of the flow. It reads the installed kit's
SS views of every flavour (AO, INVBUF, OA, SEQ and SIMPLE cells in LVT, RVT
and SLVT) and the platform's four SRAM views from
``$FLOW_HOME/platforms/asap7/lib/NLDM``, and writes graded copies into the
``grade`` folder of the build. Synthesis, every later stage, the sign-off SS
corner and the SS timing model use the graded copies. The TT and FF views
are the kit's, unchanged. In the build of ``rel12b`` the grade scaled
3,076,448 values in 19 files.

The grade can only tighten. After writing each copy, the script compares it
line by line with its source and refuses any number that fell below its
source ("loosened to"), that grew by less than the factor, or that changed
outside the timing tables, and any other change of the text. ``make
check-grade`` runs the grade and then a planted bad input with one loosened
value, which must be refused.

Two design rules belong to the grade. Transitions are held to 100 ps on
data nets and 50 ps on clock nets at SS, and clock nets from the root to the
last buffer level before the registers are routed on M6 and M7. The SS
timing model already contains the grade, so do not grade it again with the
top's own views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period, ``func``
     - Period, ``shift``
   * - ``clk``
     - 1,111 ps (900 MHz)
     - 10,000 ps
   * - ``reg_clk``
     - 5,000 ps (200 MHz), asynchronous to ``clk``
     - 10,000 ps

These are the periods of sign-off. The interface specification, section
Clocks and resets, gives the frequencies that the block supports and the
ratio between the two clocks that the register port needs.

.. include:: generated/clock_pins.rst

The block was signed off with every input, the clock pins included, driven
by a ``BUFx2_ASAP7_75t_L``. Keep the transition at each clock pin below the
block's own clock limit of 50 ps. A slower edge adds to the insertion delay
below.

The insertion delay runs from the clock pin to the clock pins of the
registers and SRAMs. The figures come from the clock report (``make
clock-report``) on the flow's extracted parasitics, without the constraints'
5% derates. The mean arrival is that of sign-off.

.. include:: generated/insertion_delay.rst

Balance the top's tree to the block's clock pins as sinks with these mean
insertion delays, so that the top's port registers see the clock when the
block's do.

The timing models carry the insertion delay. Each has clock-tree-path arcs
on ``clk`` and ``reg_clk``, and its port arcs include the latency. Time the
models with propagated clocks. With ideal clocks, OpenSTA takes the block's
latency out of every port arc, which moved the ``clk`` port paths of
``route32l`` at SS by 243.2 ps for setup and 524.3 ps for clock to output.

Resets
------

``rst_n`` resets the core on ``clk`` and ``reg_rst_n`` the register port on
``reg_clk``. Both are active low and asynchronous at the pin, so a pulse of
any width is caught. The reset then acts on the logic synchronously, so the
domain's clock must run while its reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Every ready and valid output is low after the second ``clk`` edge
       and the core is in reset after the third. After the pin rises, the
       core leaves reset on the third or fourth edge and initializes every
       table in 260 cycles or fewer, with every ready output low. An access
       that the core performed before the reset acted can still be
       acknowledged up to three ``reg_clk`` edges after ``rst_n`` falls, and
       initialization then clears what it wrote. From the fourth edge
       ``reg_ack`` is low, and every other access that waits or starts
       during the reset is carried out on the cleared tables and
       acknowledged after initialization.
   * - ``reg_rst_n``
     - The core keeps running. ``reg_ack`` is low from the second
       ``reg_clk`` edge. An access that the reset cuts short is performed
       completely or not at all, and is never acknowledged. After the
       reset the register port takes no request until the core has
       finished that access.

At power-up, assert both resets with both clocks running for at least
three edges of each, and release them in either order. No order is
required, because an access that starts before the core has initialized
waits and is acknowledged afterwards. The interface specification, section
Clocks and resets, gives the edge-by-edge behaviour.

Each reset pin is constrained inside the block to one period of its clock
from the pin to its synchronizer, with no hold check. ``test_mode`` holds
both synchronizers released.

Register port
-------------

Every signal of the register port is sampled and driven on the rising edge
of ``reg_clk``. An access is a four-phase handshake:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Phase
     - Requester
     - Engine
   * - 1
     - With ``reg_ack`` low, drives ``reg_write``, ``reg_addr`` and
       ``reg_wdata`` and raises ``reg_req``. Holds them stable until
       ``reg_ack`` rises.
     -
   * - 2
     -
     - Performs the access and raises ``reg_ack``. After a read,
       ``reg_rdata`` is valid while ``reg_ack`` is high.
   * - 3
     - Lowers ``reg_req``.
     -
   * - 4
     -
     - Lowers ``reg_ack``. The next access can start once it is low.

The request and acknowledge levels cross between ``reg_clk`` and ``clk``
through two-flop synchronizers, and the access fields are held stable by
the handshake. A table access waits at most 16 ``clk`` cycles for its slot
after initialization. The interface specification, section Register port,
gives the exceptions.

Port budgets
------------

A port budget is the share of the clock period that the top uses outside
the block. An input's budget is the latest time after the clock edge at
the reference register at which its data may reach the pin, and an
output's budget is the time the top needs after the pin. Every port has a
minimum delay of 0, so the top must hold input data until the clock edge at
the reference register.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 16 16 14

   * - Ports
     - Clock
     - Edge
     - ``func`` (ps)
     - ``shift`` (ps)
     - Share
   * - ``pcie_wr_*``, ``pcie_rq0_*``, ``pcie_rq1_*``, ``pcie_rq2_*``
     - ``clk``
     - West
     - 555.5
     - 5,000
     - 50%
   * - ``enq_*``, ``dma0_*``, ``dma1_*``, ``db_*``, ``cpl_*``
     - ``clk``
     - East
     - 444.4
     - 4,000
     - 40%
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - South
     - 2,250
     - 4,500
     - 45%
   * - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - ``clk``
     - South
     - 555.5
     - 5,000
     - 50%
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - South
     - 2,500
     - 5,000
     - 50%
   * - ``scan_en``, ``test_mode``, ``rst_n``
     - ``clk``
     - South
     - 0
     - 0
     -
   * - ``reg_rst_n``
     - ``reg_clk``
     - South
     - 0
     - 0
     -

The block was timed with every output loaded by 5 fF and every input driven
by a ``BUFx2_ASAP7_75t_L``. The clock uncertainty is 33 ps on ``clk`` and
150 ps on ``reg_clk`` for setup, and 8 ps on both for hold. ``scan_en`` and
``test_mode`` are held by case analysis, at 0 in ``func`` and at 1 in
``shift``, so only their distribution inside the block is timed. Paths
between ``clk`` and ``reg_clk`` are bounded to one ``clk`` period and have
no hold check.

Scan
----

The block has 16 scan chains. Chains 0 to 14 hold the ``clk`` flops and
chain 15 the ``reg_clk`` flops, so no chain crosses a domain. Chain ``n``
runs from ``scan_in[n]`` to ``scan_out[n]``. The chains are stitched in
placement order and stitched again in the order of the clock tree's leaves,
and the chain order file in the flow's results folder lists every stage.

.. include:: generated/scan_chains.rst

The kit's scan flop has only an inverted output, so each stage takes the
previous stage's ``QN`` and inverts. A chain with an odd number of flops
therefore shifts out the inverse of what was shifted in.

Hold ``scan_en`` high to shift and low to capture, and hold ``test_mode``
high for the whole test. ``test_mode`` keeps both reset synchronizers
released, and their four asynchronous flops are on no chain. The 180 spare
flops are on no chain either, with ``D``, ``SI`` and ``SE`` tied low (the
specification, Floorplan section, Spare cells). The clock gates' test enable
is ``scan_en``, so gated registers shift too. Both pins must be low in
functional operation. The chains shift at 100 MHz on both clocks, the
``shift`` mode's period.

Time ``shift`` with the clock gates' arcs freed of their ``when``
conditions. OpenSTA passes no clock edge through an ICG whose test enable
is held at 1, which leaves every gated register untimed and moves the
reference register of the port budgets. The hand-off build takes the
condition off the graded SEQ views for both modes' constraints, as
sign-off does.

Spare cells
-----------

Spare cells let a late logic fix change the metal layers only. They stand
in groups on a 16 um grid over the standard-cell area, clear of the macros
and their channels. In each group a ``TIELOx1`` cell ties every spare input
low, and every spare output is open. The gates and ties are dont_touch. The
flops are left free, since a dont_touch flop stops the clock tree builder.
Their clocks are on the ``clk`` tree like any register, and they are on no scan
chain. The specification, Floorplan section, Spare cells, gives the reasons
for the mix and the pitch.

.. include:: generated/spares.rst

To use a spare, reconnect its inputs from the group's tie cell to the fix's
nets and its output to the loads. Then route the changed nets again,
leaving the other wires as they are.

Power
-----

.. include:: generated/power.rst

The specification assumes 27 mW for the fourteen SRAMs, that is 3 mW for
each 256x128 macro and 1.5 mW for each smaller one. The SRAMs' Liberty
views give more, and the total above is the power that the drop analysis
used. The SRAMs are the platform's placeholder macros, so replace both
figures once the real SRAMs' power is known.

Supply pins and grid
--------------------

VDD and VSS are each eight M9 straps, 1.6 um wide, that run from
y = 1.071 um to 207.639 um. VDD straps are centered at x = 6.28 um plus
multiples of 21.6 um, up to 157.48 um, and VSS straps 3.2 um to their left,
from 3.08 um to 154.28 um. The Pin order document lists them.

Inside the block, M1 and M2 rails follow the cell rows, straps run on M5
and M6 at a 5.4 um pitch and on M7 at 10.8 um, and M8 straps of 1.6 um at a
21.6 um pitch cross the M9 pins. Each SRAM has M5 straps over its M4 rails.

.. include:: generated/ir_drop.rst

Connect all sixteen straps along their full length, for example with the
top's own M9 straps at the same positions.

Placement, orientation and layers
---------------------------------

The die is 167.454 by 208.710 um, and the block's core is inset 1.08 um on
every side. Signals inside are routed on M2 to M7, and M8 and M9 carry only
the grid. The abstract covers M1 to M9 with obstructions over the whole
block, so the top routes nothing across it.

.. include:: generated/signal_pins.rst

The north edge has no pins. On the west and east edges, consecutive pins
alternate between M4 and M6 and stand 0.1 to 0.12 um apart, so each layer
carries a pin every 0.2 to 0.25 um. The pins' wires must leave straight on
their layers, so keep the top's macros back from the three pin edges far
enough for the wires to turn. The block keeps 10 um channels in front of
its own SRAM pins for the same reason, and that width is a reasonable
start. Logic or macros of the top may abut the north edge.

The block is built and checked in R0. It may be mirrored (MY, MX) or turned
by 180 degrees (R180), which keeps each pin's layer along its edge, but it
must not be rotated by 90 degrees, which would turn the pins and the M9
straps across their routing directions. In R0, place its origin on a
multiple of 0.048 um in x and 0.192 um in y from the top's track origin.
With the platform's tracks, the M5 pins then lie on M5 tracks and the M4
and M6 pins on theirs.

The GDS holds the four SRAM masters as empty cells, as the platform
delivers them. Merge the real SRAM layouts into the top's GDS.

Timing views
------------

Each timing model describes the ``func`` mode at one corner and was written
in a session with only that corner's views loaded. With several corners
loaded, the fast model gets the slow clock-to-output, which hides hold
misses at the top.

.. list-table::
   :header-rows: 1

   * - Model
     - Standard cells
     - SRAMs
   * - ``siov_engine_SS.lib``
     - The graded SS views
     - The graded views
   * - ``siov_engine_TT.lib``
     - The kit's TT views
     - The platform's views
   * - ``siov_engine_FF.lib``
     - The kit's FF views
     - The platform's views

Each model uses the parasitics of its corner. The platform's extraction
rules hold a single process corner, so the three SPEF files are equal. The
models were written from constraints without ``set_driving_cell``, since
``write_timing_model`` otherwise adds the clock pin's driver into every
arc.

The models hold no on-chip variation. ``write_timing_model`` sets the
constraints' derates aside, so apply the top's derates to the block's arcs
(the block was signed off with 5% early and late, 10% on the SRAMs). VDD
and VSS appear in the models as input pins without arcs.

The read-back times six port paths through the models with propagated
clocks and compares them with the flat block at SS. Setup is the time an
input must be stable before the clock edge at the block's clock pin, and
the clock-to-output time counts from that edge with 5 fF on the output.

.. include:: generated/port_paths.rst

A negative setup means that the data may arrive after the edge at the clock
pin, because the registers see that edge later.

The constraint views hold every value as a number and source nothing of the
project. Times are in ps and capacitance in fF. Port delays keep a
reference pin, the clock pin of the register nearest the mean arrival at
SS, which is named at the top of each file. Sign-off chooses that register
at each corner, so at TT and FF the budgets of these files differ from
sign-off's by the distance of the SS register from that corner's mean. For
the block alone, time ``siov_engine.v`` with the corner's SPEF and a mode's
constraints. There is no model of the ``shift`` mode.

Open items
----------

- One figure in the text is still that of ``route32l``: the shift of the
  port paths under ideal clocks. Take it again with the next hand-off build.
- ``signoff`` passes on ``dev1r``. 18 trunk nets of ``clk`` leave M6 and
  M7 beyond pin access, 47.4 um in all, which the project's own clock-wire
  check does not accept.
- The SRAMs are placeholders, without layout and with power from their
  Liberty views.
