Pending-word clusters and the routed-block repair in two rounds
===============================================================

Run ``route36``: the whole flow from grading to GDS on 10 threads, with
each pending word of the interrupt generator placed
as one cluster. Its build folder began with copies of ``route35``'s graded
libraries and first stages, and every stage was rebuilt from grading on.
Grading to the clock tree ran at commit 87ae50c's inputs (the trial of the
clusters, so that the tree could be judged before routing), and ``make
signoff`` went on from global routing at 42fa3bb. Its repair stage was
changed four times before it passed (``eco36a`` to ``eco36e`` below), and
``make signoff`` was started again each time from the repair stage.
``eco36e`` is the repair of commit 1196e35, and the whole sign-off run and
the own checks ran on it. Runs
``eco35f`` to ``eco35h`` tried the repair on ``route35``'s database while
``route36`` ran, on 4 threads. A run of the flow at e50351e, without the
clusters, was stopped in global routing once the clusters had passed the
tree.

.. image:: 11-pending-clusters.png

Pending-word enables
--------------------

Cause. The 1,024 pending bits are 32 words of 32 registers, each word behind
one clock gate whose enable comes from the update decode. The update bit
decode and the read multiplexer are shared by bit, so the placer put bit b of
all 32 words together. Each word then spread over the whole array, 75 by 65
um, and the tree script split its gate into about ten clones. The gate's
enable had to reach all of them, and the flow's repair strung buffers along
it. After the tree of ``route35``:

.. list-table::
   :header-rows: 1

   * - Figure
     - route35
     - route36
   * - Clones of the 32 pending gates
     - 332
     - 128
   * - Widest spread of one word's clones (x plus y)
     - 129.7 um
     - 6.8 um
   * - Buffers in series on a pending enable, worst
     - 19
     - 0
   * - Buffers that the enable repair inserted before the tree (all gates)
     - 1,234 in 161 nets
     - 479 in 136 nets
   * - Worst setup slack before the tree's repair
     - -247.0 ps
     - -45.7 ps
   * - Worst setup and hold slack after it (flow's estimate)
     - +3.2 and +6.0 ps
     - +5.6 and +6.0 ps
   * - Hold buffers from the tree's repair
     - 1,702
     - 1,584
   * - Cells after the tree
     - 63,003
     - 62,335

The last three slew pins of ``eco35e`` sat on such an enable: an OAI21x1
drove 9.2 fF of wire to a clone and into a chain of 17 BUFx2, and the chain
alone took 445 ps.

Fences first. ``odb::dbRegion_create`` with one exclusive fence of 5.6 by
4.3 um for each word stopped the global placer at once::

    [INFO GPL-0019] Utilization:                    -0.205 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Every fence reported 5,354 um2 of fixed cells inside its 24 um2, so the
placer's density for small regions cannot be used here, and the fences were
dropped.

Fix. ``flow/pending_clusters.tcl`` gives the global placer one
``placement_cluster`` for each word: its 32 registers, its clock gate and the
cell that drives the gate's enable, 34 cells. The placer keeps each cluster
together and places the clusters freely, and the detailed placer spreads each
one over about 3.5 by 4 um. At placement, against ``route35``:

.. list-table::
   :header-rows: 1

   * - Figure after detailed placement
     - route35
     - route36
   * - Worst setup slack (flow's estimate)
     - +19.0 ps
     - +22.3 ps
   * - Estimated wire length
     - 492,321 um
     - 512,002 um
   * - Cells, taps included
     - 59,983
     - 60,288

The shared bit nets now cross the array, which adds 4% of wire, and the
enables no longer do.

Second repair round
-------------------

``eco35f`` buffered the nets that the flow's extraction read over the slew
limit after ``repair_design``. It ended exactly as ``eco35e``, with 3 pins over
on pending word 22's enable, because that net keeps its pins through
``repair_design`` and reads under the limit on Steiner estimates. Its wire is
dropped by the incremental global route and laid again with detours.

The repair now buffers every net that is over the limit as extracted before
``repair_design`` (a two-pin net halfway, any other beside its driver, with a
BUFx6f), keeps ``repair_timing`` from removing buffers, and ``make eco`` runs
it twice, so that the second round reads the extraction of the first
round's new routes. ``eco35g`` missed the net, since the escaped database name
was escaped again for the timer. ``eco35h``, the second round on ``eco35f``:

::

    eco:  135 s  1 nets over the slew limit as extracted
    eco:  144 s  slew over the limit on net u_egress_path.u_irq.u_pending.g_word\[22\].u_gate.enable of 3 pins, buffered beside its driver
    eco:  416 s  detailed route done, 0 router violations
    eco:  512 s  after  slow setup    18.5 ps, hold    20.6 ps, max slew violations 0, max cap violations 0
    eco:  513 s  after  fast setup   295.4 ps, hold     4.0 ps, max slew violations 0, max cap violations 0

Routing
-------

Global routing of ``route36`` had no overflow and read setup at +8.2 ps
(``route35``: +8.6). Detailed routing took 69 minutes and 26.9 GB at its peak
and ended with no violation::

    [INFO DRT-0267] cpu time = 10:36:06, elapsed time = 01:08:43, memory = 23299.14 (MB), peak = 26865.68 (MB)

Before the repair, the flow's extraction read setup at +4.5 ps, hold at
+23.0 ps at SS and +2.1 ps at FF, and 23 slew pins over the limit at SS (10
at FF). None was on a pending enable now. All were on the scan-enable nets
of the ingress port gate's clones (two nets of 25 and 27 pins behind a
BUFx16f each), on a macro's data pin and on a few two-pin nets.

Repair of route36
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - flow/eco.tcl
     - Outcome
   * - eco36a
     - 9765963
     - stopped in the first round: the timer did not find the macro pin
       ``u_bank1.u_macro/wd_in[88]`` with its brackets escaped
   * - eco36b
     - 66b4b01
     - first round done; a BUFx6f after each of the two BUFx16f raised the
       slew pins from 23 to 31 at SS and from 10 to 23 at FF; stopped
   * - eco36c
     - e392c86
     - first round done with the two buffers sized to BUFx24: 16 pins at
       SS and 15 at FF, up to 108 ps at both corners, so the wire alone set
       the slew; stopped
   * - eco36d
     - 0a1c7fe
     - the loads of one net were looked up by pattern and missed; stopped
   * - eco36e
     - 1196e35
     - see below

In ``eco36e`` a net over the limit behind a buffer of x12 or more has its
loads split in two along the longer side of their box, each half behind a
BUFx12f at its centre. The first round took 15 minutes on 10 threads, and
the second found nothing to change::

    eco:  217 s  slew over the limit on net net30549 of 27 pins, loads split in two behind buffers
    eco:  217 s  slew over the limit on net net24922 of 4 pins, driver BUFx3_ASAP7_75t_L sized to BUFx16f_ASAP7_75t_L
    eco:  217 s  slew over the limit on net net30548 of 25 pins, loads split in two behind buffers
    eco:  245 s  4 two-pin nets split halfway, 4 nets buffered beside their drivers, 1 drivers sized up
    eco: 1015 s  after  slow setup    16.0 ps, hold    23.0 ps, max slew violations 0, max cap violations 0
    eco: 1016 s  after  fast setup   282.5 ps, hold     4.2 ps, max slew violations 0, max cap violations 0

Trunk spacing
-------------

The spacing rule of 64 nm on M6 and M7 for the 33 upper trunk nets is on in
the flow (``CLOCK_TRUNK_SPACING``). Global routing of ``route36`` kept it on
every one of them with no overflow, in 2 minutes.

Clock wires of ``route36`` (``scripts/clock_wires.py``): 13 trunk nets of
``clk`` have wire below M6 beyond pin access, 18.2 um in all, against 15
nets and 84.4 um in ``route35``. None of them is an upper trunk now: all 13
run from a mid buffer into leaf drivers, keep the default rule, and lie
within 4.1 um of their allowance each. The worst, ``clk_mid79``, has 17.1 um
below M6 against 13.0. This was the third attempt at the item, which stays
in ``signoff/pending`` with this figure.

Sign-off
--------

The whole ``signoff run --record`` on ``eco36e`` (``runs/signoff.csv``),
started by ``make signoff``, took 27 minutes on 12 threads::

    PASS  electrical   13 of 13 items passed, 274 s
    PASS  slack        39 of 39 items passed, 288 s
    PASS  clocks       16 of 16 items passed, 1596 s
    SIGNOFF PASS siov_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless stated)
     - eco35e
     - eco36e
   * - Setup in ``func`` at SS
     - +13.3 ps
     - +16.0 ps
   * - Hold at SS, TT, FF
     - +20.7, +11.3, +3.8 ps
     - +23.6, +11.4, +4.2 ps
   * - Slew pins over the limit
     - 3 (108.4 ps worst)
     - 0 (99.8 ps worst, a macro's data pin at SS)
   * - ``clk`` skew at SS, TT, FF (``make clock-report``)
     - 63.2, 49.9, 44.7 ps
     - 70.1, 59.8, 56.1 ps
   * - ``clk`` insertion delay at SS
     - 327.6 ps
     - 320.2 ps
   * - Cells without taps
     - 59,913
     - 59,567
   * - Hold cells (traced on the final database)
     - 2,047
     - 2,141
   * - SLVT share
     - 6.88%
     - 6.28%
   * - Power at TT, IR drop on VDD
     - 90.3 mW, 1.80%
     - 89.9 mW, 1.80%
   * - Routed wire
     - 603,590 um
     - 624,170 um

``signoff run --release`` on the same database, with its own output folder,
took 28 minutes on 10 threads and compared the recorded figures too::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS siov_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``clk`` skew rose by 6.9 ps at SS and stays under the 80 ps limit. The
own checks that ``make signoff`` runs afterwards: ``check-floorplan``,
``check-slvt``, ``fourstate``, the scan shift and every test target passed,
and ``clock-report`` failed only on the trunk wires above.

Worst endpoints and clock wires
-------------------------------

The worst endpoints of ``eco36e`` were read from the release sign-off run's
own timing reports with ``make worst-paths``. Its endpoint list ranks every
endpoint of ``func`` by slack, setup at SS and hold at FF, and its path
reports give the cells of each of the three worst, so no separate timing run
was needed.

.. Generated by scripts/worst_paths.py from the sign-off reports of run eco36e. Do not edit by hand.

.. list-table:: Worst endpoints, run ``eco36e``, mode ``func``
   :header-rows: 1
   :widths: 8 8 10 26 26 22

   * - Check
     - Corner
     - Slack (ps)
     - Startpoint
     - Endpoint
     - RTL units, in path order
   * - Setup
     - SS
     - 16.0
     - ``u_ingress_path.u_combiner.provisional$_SDFF_PP0_/QN``
     - ``u_ingress_path.u_combiner.g_entry[1].u_gate.u_gate_clone3/ENA``
     - ``u_ingress_path.u_combiner``, with 19 of 21 pins on unnamed cells
   * - Setup
     - SS
     - 28.2
     - ``u_ingress_path.u_combiner.provisional$_SDFF_PP0_/QN``
     - ``u_ingress_path.u_combiner.g_entry[1].u_gate.u_gate_clone2/ENA``
     - ``u_ingress_path.u_combiner``, with 19 of 21 pins on unnamed cells
   * - Setup
     - SS
     - 30.3
     - ``u_ingress_path.u_ingress.port_hdr[68]$_DFF_P_/QN``
     - ``u_ingress_path.u_lookup.u_payload_gate1.u_gate_clone31/ENA``
     - ``u_ingress_path.u_ingress``, ``u_ingress_path.u_lookup.u_payload_gate1``, with 18 of 20 pins on unnamed cells
   * - Hold
     - FF
     - 4.2
     - ``u_egress_path.u_dma.g_port[0].read_header_q[99]$_DFF_P_/QN``
     - ``u_egress_path.u_dma.lane0_data[99]$_DFF_P_/D``
     - ``u_egress_path.u_dma``, with 1 of 3 pins on unnamed cells
   * - Hold
     - FF
     - 4.2
     - ``u_ingress_path.u_lookup.payload1[474]$_DFF_P_/QN``
     - ``u_ingress_path.u_lookup.payload1[479]$_DFF_P_/SI``
     - ``u_ingress_path.u_lookup``, with 0 of 2 pins on unnamed cells
   * - Hold
     - FF
     - 4.3
     - ``u_ingress_path.u_combiner.g_entry[31].content[10]$_DFF_P_/QN``
     - ``u_ingress_path.u_combiner.g_entry[10].content[10]$_DFF_P_/SI``
     - ``u_ingress_path.u_combiner``, with 0 of 2 pins on unnamed cells

Synthesis and the repair steps name their cells without the RTL hierarchy (``_57898_``, ``place23501``), so such cells are counted and not assigned to a unit.

All three setup endpoints are clock gate enables. Two are clones of the
combiner's entry 1 gate, fed by its ``provisional`` register through 19
cells of synthesized logic and repair buffers, and the third is a clone of
the lookup's payload gate, fed from the ingress header register. The hold
endpoints are register-to-register paths inside the DMA unit, the lookup
and the combiner, two of them scan inputs, each with 4.2 to 4.3 ps of slack.

.. image:: 11-clock-wires.png

``make picture-clocks`` drew the placement density beside the routed wires
of the ``clk`` and ``reg_clk`` trees by layer, 1,680 nets (176 trunk and
1,504 leaf nets, as the clock-wire check counts them). The trunks run on M6
(blue, horizontal) and M7 (red, vertical), and the leaf nets mostly on M2
and M3. The 13 trunk nets that the clock-wire check refuses leave M6 and M7
by at most 4.1 um each beyond pin access, 18.2 um in all, which the picture
does not resolve.
