Engine specification
====================

``siov_engine`` is the Scalable IOV interface engine of a 400GbE NIC. It sits
between the PCIe transaction layer and the NIC's queue scheduler, DMA engines
and descriptor logic. Up to 512 assignable device interfaces and 512 queues
share one physical function. The engine

- combines doorbell writes and passes them to the queue scheduler,
- routes 64-byte shared-queue enqueues to their device interface by PASID,
- tags the requests of two DMA ports with the PASID of the queue's interface,
- turns completion events into MSI writes,
- and gives software access to all of its tables through a register port.

What is seen at the ports and registers, with every field and every rule that
a testbench needs, is in the interface specification. This document describes
the design that meets it, its floorplan and clocking, and how the main sizes
and margins were derived.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, with 5% OCV and the long-life
       grade
   * - Register clock ``reg_clk``
     - 200 MHz (5.0 ns), asynchronous to ``clk``
   * - Scan shift
     - 100 MHz on both clocks
   * - Uncertainty
     - Setup 33 ps on ``clk`` and 150 ps on ``reg_clk``, hold 8 ps at SS and FF
   * - Port budgets
     - West PCIe ports 50% of the period, east ports 40%, register port 45%
   * - Clock tree
     - Skew 80 ps, insertion delay 350 ps, trunks on M6 and M7
   * - Throughput
     - One posted write and one request on each DMA port in every cycle
   * - Enqueue latency
     - 6 cycles or fewer from input port to output port
   * - Threshold voltage
     - SLVT at most 25% of cells
   * - Outline
     - Rectangle, 1.25:1 height to width, 52% starting utilization
   * - Layers
     - Signals on M1 to M7, M8 and M9 for power
   * - Static IR drop
     - 2.5% on each rail

The long-life grade is applied at build time from the installed kit. Every
delay of the SS Liberty, macro views included, is 4% longer to allow for
aging. Data nets are held to 100 ps of transition and clock nets to 50 ps.
Clock nets from the root to the last buffer level before the flops are
routed on M6 and M7 only.

Throughput. The NIC handles 595 Mpps of minimum-size packets at about 1.5
translations each, which is 893 million translations a second. One
translation a cycle at 900 MHz covers that with 0.8% to spare, so the engine
must never lose a cycle on its ingress or DMA ports in steady traffic.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Memories
   * - Ingress decoder
     - ``siov_ingress``
     -
   * - PASID lookup
     - ``siov_lookup``
     - 4 x ``fakeram7_256x32``, one way each
   * - Enqueue path and east FIFO
     - ``siov_enq_fifo``
     -
   * - Queue state, doorbell half
     - ``siov_qstate_db``
     - 2 x ``fakeregfile_128x64``
   * - Doorbell combiner
     - ``siov_combiner``
     -
   * - DMA tagging, both ports
     - ``siov_dma_tag``
     - 2 x ``fakeram_256x64``, one copy for each port
   * - Queue state, completion half
     - ``siov_qstate_cpl``
     - 2 x ``fakeregfile_128x64``
   * - Interrupt generator and lane 2
     - ``siov_irq``
     - 4 x ``fakeram_256x128``
   * - Register port front end
     - ``siov_reg_front``
     -
   * - Register access engine
     - ``siov_reg_engine``
     -
   * - Initialization sequencer
     - ``siov_init``
     -

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``siov_sram_256x32``, ``siov_sram_256x64``, ``siov_sram_256x128``,
``siov_regfile_128x64``, ``siov_clock_gate``, ``siov_sync_bit`` and
``siov_reset_sync``.

Ingress and enqueue path
~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from the edge that accepts a beat (edge 0), which captures
it in the port register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Enqueue
     - Doorbell
   * - 0
     - Port register
     - Port register
   * - 1
     - Classified, and the hashed set address latched by the four lookup
       SRAMs
     - Classified, and the queue-state row latched by its register file
   * - 2
     - Way compare, parity and select registered
     - Checks registered
   * - 3
     - Beat written into the east FIFO, or straight into its head register
       when the FIFO is empty
     - Tail written, and match, merge or allocate in the combiner
   * - 4
     - ``enq_valid`` high at the port
     -
   * - 5
     -
     - Earliest issue into the doorbell output register

The 704-bit beat is carried in two pipeline registers beside the lookup banks
and written into the FIFO on edge 3. The FIFO holds six entries, and its head
is the output register, so an enqueue reaches the port four edges after it
was accepted. The limit is six.

``pcie_wr_ready`` is registered, so the engine lowers it early enough for
every beat already in flight to find room. The east FIFO and the combiner
each count the entries that they have promised: one for every beat of their
own kind in the stages registered on edges 1 and 2, and one each, whatever
its kind, for the beat in the port register and for the beat that the
present ready may accept. Ready stays high only if one more beat would still
fit. An entry is free when it is neither in use nor promised to a classified
beat. The two beats counted in both take two free entries, so an enqueue beat
never waits for a doorbell or the reverse while the east FIFO and the
combiner each have three or more free entries. With two free entries in
either, the port accepts at most two beats in three cycles, and with one at
most one.

Queue state
~~~~~~~~~~~

The state of each queue is split by stream, so doorbells and completions
never compete for a register-file port. Each half is 32 bits a queue, two
queues a 64-bit row, in two register files: the file is ``queue[0]``, the row
is ``queue[8:2]`` and the half of the row is ``queue[1]``. A write goes
through ``wmask_in`` to its half alone, so it needs no read of the other
queue.

A register file reads on one edge and writes on a later one. Every stage that
holds a write not yet in the file is compared with the queue being read, and
the newest match replaces the file's data. Back-to-back doorbells or
completions to one queue therefore see each other's results.

Doorbell combiner
~~~~~~~~~~~~~~~~~

The combiner is a circular buffer of ``COMBINER_ENTRIES`` entries, in order
of allocation. Allocation writes at the tail and issue reads at the head, so
the oldest entry is always issued first. Each entry holds the queue, the
latest tail, the count, a newest-of-its-queue bit and an issue-eligible bit.
A doorbell is compared with every valid entry at once. At most one entry of a
queue carries the newest bit, so the match is one-hot, and match, merge and
allocate complete in one cycle. Eligibility is set one edge after
allocation, which keeps the head from being issued before the next doorbell
of its queue could merge.

A disabling register write travels the doorbell pipeline in order with the
doorbells and marks every entry of its queue deleted. A deleted entry at the
head is freed without being issued. The write is acknowledged once no entry
of the queue is in the doorbell output register.

DMA tagging
~~~~~~~~~~~

Each DMA port has its own pipeline and its own copy of the context table, two
32-bit entries a 64-bit row (row ``queue[8:1]``, half ``queue[0]``). The
request header is registered at the port, the row is read on the next edge,
and the tag is formed and registered on the edge after. The tagged request
then enters its lane's egress FIFO. The two copies are always written
together. The SRAM has no write mask, so a register write of one entry reads
the row in one slot and writes it back, merged, in the next, with both ports
held for both cycles.

Interrupt generator
~~~~~~~~~~~~~~~~~~~

A completion reads and writes its queue's completion half (head, vector and
interrupt enable), then reads message entry ``vector`` from bank
``vector[1:0]``, row ``vector[9:2]``. The 1,024 pending bits are flops. The
pending bit is set and tested in the same stage in which the message entry's
mask is known, and register accesses to the message table travel the same
pipeline in order with completions, so an unmask and a pending set are never
lost against each other. A register write to the message table is a read in
one slot and a merged write in the next.

MSI writes wait in a lane-2 queue. Each carries the number of DMA requests
accepted on each port before its cause, and it leaves only when both lanes
have sent at least that many. When a mask clear finds the lane-2 queue full,
the vector is kept in a retry set, and the engine sends it when room returns.

Register port and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``siov_reg_front`` runs on ``reg_clk``. It captures the address, direction
and data of a new request in hold registers and raises a request level. The
level crosses to ``clk`` through a two-flop synchronizer. The core copies the
held fields into its own registers when it first sees the level, and starts
the access only if the level is still high three cycles later, so fields
caught while a register-port reset drops the level are never used. The
acknowledge level crosses back the same way, with the read data held stable
behind it. After a reset of its own or a withdrawn request,
the front end takes no request until the synchronized acknowledge has read
low for three cycles.

``siov_reg_engine`` decodes the address and sends table accesses to the unit
that owns the table. Only one access is outstanding at a time. Each unit
gives a waiting access the next slot of its pipeline, ahead of traffic, so
the wait is bounded. The engine holds the identity register, the combiner
status and the six error counters.

Internal table interface
~~~~~~~~~~~~~~~~~~~~~~~~

Every unit that owns a table has one such interface for each table, driven by
``siov_reg_engine``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction at the unit
     - Description
   * - ``*_start``
     - in
     - One-cycle pulse that starts an access
   * - ``*_write``
     - in
     - 1 for a write, held from start to done
   * - ``*_index``
     - in
     - Word index within the table, held from start to done
   * - ``*_wdata[31:0]``
     - in
     - Write data, held from start to done
   * - ``*_done``
     - out
     - One-cycle pulse when the access is complete
   * - ``*_rdata[31:0]``
     - out
     - Read data, valid with done

A write is complete when a transfer accepted on the next edge would see it.

Initialization
~~~~~~~~~~~~~~

``siov_init`` starts when the core leaves reset. For 256 cycles it drives a
row number to every unit, which writes zeros to that row of each of its
memories (register files use the low seven bits). Every ready output is low
and register accesses wait until it ends.

Clocks, resets and test
-----------------------

``clk`` enters at the southwest corner, where the NIC's clock spine ends.
Its distribution is built by the flow's own script (``flow/clock_tree.tcl``)
rather than grown by the tree builder, so that every register and SRAM clock
pin is reached through the same eight cells. ``reg_clk`` has its own small tree
in the south, made by the tree builder from a BUFx24 at its pin down to that
clock's leaf drivers. Every net from a clock pin down to a leaf driver's input
is a trunk, typed as clock and routed on M6 and M7. Only the leaf nets, from a
leaf driver to its registers, use the lower layers. Every pin of both clock
networks is held to 50 ps of slew at every corner.

The levels of ``clk`` are these:

- a BUFx24 at the pin and a second one halfway to the core centre;
- an H-tree of BUFx24 at fixed points: the core centre, two half-die nodes a
  quarter of the core width to either side, four quadrant nodes a quarter of
  the height above and below those, and sixteen end points an eighth of the
  width and height from the quadrant nodes;
- at each end point, one tap for every five mid buffers in its sixteenth of
  the core;
- mid buffers, each at the centre of at most 16 leaf drivers within 40 um;
- the leaf drivers, each at the centre of at most 12 registers within 20 um.

Every buffer of the H-tree drives one branch. The centre drives a buffer at
each half-die node for each of its two quadrants, and each of those drives a
buffer at its quadrant node for each end point. A net above the taps
therefore runs along one branch, with its loads at the far end. With one
buffer at each node, a quadrant net ran to all four end points and up to nine
taps, and a tap drove up to ten mid buffers over its whole sixteenth. Their
far pins read up to 69 ps of slew at SS after extraction.

The RTL has one clock gate for each enable, and some of them gate up to 713
flops. The script splits every gate into clones, one for each cluster of its
registers, so that the clone is the leaf driver of its cluster and its enable
travels to it as data. Free registers get a leaf buffer (BUFx6f) in the same
way, and each SRAM a BUFx24 beside its clock pins, since a register file has
two clock pins of 25 fF each. Points of the H-tree that fall on a macro move
to the nearest free space beyond it, and an end point with no registers in its
sixteenth of the core gets no tap.

Each of the 32 pending words of the interrupt generator is placed as one
cluster: its 32 registers, its clock gate and the driver of the gate's
enable. Left to itself, the placer groups these registers by bit, because
the update decode and the read multiplexer are shared by bit. Each word's
gate then needs about ten clones spread over the whole array, and its enable
reaches them through chains of small buffers. As a cluster, each word has
four clones within 7 um and its enable needs no buffer.

The table gives the budget of the path from the ``clk`` pin to a register at
the graded SS corner. It was measured on the placed design with M6 wire
estimates and without the constraints' derates (run dev1 in ``runs/``).

=============================  ==============  ========  ===================
Stage                          Cell            Count     Arrival at output
                                                         (ps)
=============================  ==============  ========  ===================
Pin buffer                     BUFx24          1         35
Trunk repeater                 BUFx24          1         75
Core centre                    BUFx24          1         119
Half-die nodes                 BUFx24          4         155 to 156
Quadrant nodes                 BUFx24          16        193 to 197
Taps                           BUFx24          39        222 to 235
Mid buffers                    BUFx24          140       250 to 273
Leaf drivers                   ICGx5, BUFx6f,  1,497     277 to 307
                               BUFx24
Register and SRAM clock pins                             265 to 310
=============================  ==============  ========  ===================

The pins arrive 265 to 310 ps after the clock edge, 45 ps of skew, with 40 ps
left under the insertion delay limit of 350 ps for routing and extraction.
Most of the skew builds up below the quadrant nodes, since the wire from an
end point to a mid buffer and the number of leaf drivers that a mid buffer
drives differ. At TT and FF every stage is faster, and so the spread shrinks
with the delays. After routing and extraction (run dev1) the pins arrive
252.2 to 305.6 ps after the edge at SS, 53.4 ps of skew, and the skew is
45.3 ps at TT and 42.4 ps at FF. The worst clock pin slew is 45.4 ps at SS,
43.4 ps at TT and 45.1 ps at FF, on a mid buffer's input. These figures come
from the clock report (``make clock-report``) on the flow's extraction.

``reg_clk`` drives 96 registers in the south. Its two clock gates are split
into nine clones in the same way, and its free registers get three leaf
buffers, so that the tree builder balances leaf drivers only. The tree
builder places its root buffer at the centre of the tree, 37 um from the pin,
and the buffer at the pin keeps the port's weak driving cell off that wire.
In dev1 the pins of ``reg_clk`` arrive 98.9 to 118.7 ps after the edge at SS,
19.8 ps of skew.

The tree builder's double-spacing rule is taken off the clock nets before
routing, because the clock nets held to M6 and M7 overflowed with it. Global
routing stops if a trunk net is not typed as clock, since the global router
holds only clock nets to the clock layers.

The global router also leaves out of the clock layers any clock net with a
pin that the timer counts as a register clock, and a clock gate's CLK pin is
one. The mid-level trunks, which feed the clock gates' clones, are therefore
routed on the signal layers. After global routing, the flow moves the guides
of every trunk net onto M6 and M7: away from the net's pins, each guide goes
to the clock layer of its direction, and in a routing cell that a pin
overlaps, the guides stand on every layer from the pin up to M7. The flow
stops if a trunk guide below M6 is left outside a pin's cell.

The upper trunk nets, from the pin down to the mid buffers' inputs, are
spaced 64 nm on M6 and M7 (``CLOCK_TRUNK_SPACING``). The layers allow no
width between 32 and 160 nm, so the rule gives spacing only. The nets into
the leaf drivers keep the default rule, because with every trunk net spaced
the global router overflowed on M6 and M7.

The detailed router leaves a guide where a low wire is cheaper than a via
stack, and routed with the other nets it joined nearby leaf drivers of one
mid buffer on M3 and M4 and ran along M5 in place of M7. The trunk nets are
therefore routed first and alone, as the last step of global routing
(``flow/trunk_route.tcl``). Every other signal net is held as a special net
without guides, and M2 to M5 are blocked except in a window of 0.6 um
either side of each trunk pin and 0.8 um above and below it, which leaves
room for the via stack to step around a power strap. The detailed routing
stage then holds the trunks as special wires, shape for shape, while it
routes the other nets (``flow/trunk_hold.tcl``), and gives them back as
routing afterwards (``flow/trunk_release.tcl``). The two routes run in
separate sessions, since a second detailed route in one session keeps the
first one's view of which nets are special. If a trunk is left open or with
a violation after twelve repair iterations, the flow says so and routes the
trunks with the other nets instead, and the clock-wire check then reports
them.

The crossings between ``clk`` and ``reg_clk`` are two-flop synchronizers on
the request and acknowledge levels, with data held stable by the four-phase
protocol and qualified by those levels, plus a reset synchronizer in each
domain.

Each reset synchronizer (``siov_reset_sync``) catches its reset pin in two of
the kit's flops with asynchronous set and clear, so a pulse of any width is
seen. Their output is not used by any logic directly. It passes through a
plain flop, whose output resets the ready and valid output flops, and a
second plain flop, whose output resets the rest of the domain synchronously.
The outputs therefore change only on clock edges, so no neighbour sees a
ready or valid output fall inside its setup window, and the output flops
enter reset one cycle before the logic behind them. ``test_mode`` holds both
synchronizers released, and their four asynchronous flops are on no chain.

Every other flop is a scan flop. The kit's scan flops have no asynchronous
reset, so every other reset is synchronous. Clock gates are the kit's ICG
cells with their test enable on ``scan_en``. Chains 0 to 14 hold the ``clk``
flops and chain 15 the ``reg_clk`` flops, so no chain crosses a domain.
Chains are stitched in placement order.

Floorplan
---------

The origin is the southwest corner of the core. The core size below is the
first estimate, from 7,350 um2 of cells and 9,550 um2 of macros at 52%. It is
recomputed from the first synthesis. At 32 combiner entries the synthesized
cells take 7,025 um2, the scan flops add 1,052 um2 and the taps 137 um2, so
the core is 165.294 by 206.550 um (34,141 um2) and the die 167.454 by
208.710 um. The macro and pin scripts scale the regions below to that core.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Northwest
     - 0 to 94
     - 114 to 202
     - Message tables, four macros in a row, pins in two facing pairs
   * - North center and northeast
     - 97 to 161
     - 118 to 202
     - Queue-state register files in two facing pairs against the north
       edge, the combiner below them, doorbell and completion pins on the
       east edge
   * - Center
     - 50 to 112
     - 62 to 108
     - PASID lookup SRAMs in two facing pairs
   * - Center band
     - 0 to 161
     - 46 to 114
     - Ingress port registers at the west edge, payload stages beside the
       lookup, enqueue FIFO at the east edge
   * - Southeast
     - 112 to 159
     - 2 to 46
     - DMA context SRAMs, one facing pair, DMA pins on the east edge
   * - South band
     - 0 to 112
     - 0 to 46
     - Tagged requests running west, egress FIFOs and lane 2 at the
       southwest, register port logic at the south center

Every macro keeps a channel of at least 10 um on its pin side for hold
buffers and routing, and sits in N or FN orientation. A facing pair places
one macro in FN and one in N with their pin edges across one shared channel.
The grid uses M1 and M2 rails, straps on M5 to M7 and top straps on M8 and
M9, with macro grids on M5 over the macros' M4 pins. The drop is computed
with 3 mW for each 256x128 macro and 1.5 mW for each smaller one.

Spare cells
~~~~~~~~~~~

Spare cells let you make a logic fix by changing the metal layers only. They
are added after global placement, once the scan chains are stitched, in
groups on a 16 um grid centred on the core. A grid point is used only if it
lies at least 4 um from every macro and every channel blockage, which keeps
60 of the grid's 120 points. At that pitch every standard cell away from the
macros is within 8 um of a group in x and in y, well inside a clock leaf's
20 um span, so a fix reaches a spare over a short wire. A 20 um pitch keeps
only 42 points clear of the macros.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
     - Total
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 120
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 120
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 120
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 2
     - 120
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 60
   * - ``mux``
     - ``AO22x2_ASAP7_75t_R``
     - 2
     - 120
   * - ``buf``
     - ``BUFx8_ASAP7_75t_R``
     - 1
     - 60
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 3
     - 180
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 60

The 900 spares are 1.5% of the 59,600 cells of the routed block without
them. They are sized for a fix such as a new 32-bit register with its write
decode and read-back and a gate in a data path. Such a fix takes about 32
flops, 32 muxes to hold the register between writes, 32 AOI22 cells to merge
it into the read data, six NAND2 or NOR2 cells for the address decode, and a
gate and a strong buffer in the data path. At three flops and two muxes a
group, the register takes the spares of about 16 groups, a quarter of the
block, so a second fix of that size can still be made elsewhere. The kit has
no 2:1 mux, so an AO22 with one of the group's inverters on its select
serves as one. Every spare is RVT and adds nothing to the SLVT share.

Every input of a group, the flops' ``D``, ``SI`` and ``SE`` included, is
tied low by the group's own TIELO cell, and every output is left open. With
``SE`` low the spare flops stay out of scan, and the chain scripts leave
them off the chains. The gates, the tie cells and the tie nets are
dont_touch, so the resizer neither removes nor retypes them. The spare flops
are not dont_touch, because OpenDB refuses to move a pin of a dont_touch
cell (ODB-0369 and ODB-0370), which would stop the clock tree.

The spare flops' clock pins are on ``clk``. The clock tree therefore hangs
each of them on the leaf driver of its neighbours, and a flop that a fix
takes into use already has a balanced clock, so only its ``D`` and ``QN``
need new wires. A tied clock pin would need a new branch from a leaf driver
at the time of the fix, which adds load and skew to a leaf that was balanced
without it.

Spares are named ``spare_c<column>r<row>_<kind>_<index>``, counted from the
southwest grid point. The tie cell is ``spare_c<column>r<row>_tielo`` and
its net ``spare_c<column>r<row>_low``. To use a spare, you take its inputs
off the tie net and clear its dont_touch. The floorplan check counts the
spares by kind against the table and fails if an input is not on its
group's tie cell, an output is loaded, a flop is on a chain or is clocked by
anything but ``clk``, the dont_touch flags differ from the above, a spare
lies more than 6 um from its grid point in x or y, or a spare overlaps a
macro's 2 um halo or a channel.

Sizing parameter
----------------

``COMBINER_ENTRIES`` sets the area more than anything else and is accepted
from 32 to 96. Throughput does not depend on it. More entries hold more
distinct queues while the scheduler holds ``db_ready`` low. It is set after
the first synthesis to bring the block nearest 50,000 placed cells.

The first synthesis at 64 entries gave 50,060 cells, 14 of them macros, and
15,674 flops. Its placement held 58,729 cells without taps, about 8,700 of
them buffers added by placement and repair. Each entry costs 39 flops and
about 120 cells, so the smallest accepted size comes nearest the target, and
``COMBINER_ENTRIES`` is 32. The combiner then holds 32 distinct queues while
``db_ready`` is low, and the throughput is unchanged.
