Release 1.2: trunks routed alone, spare cells, hand-off from one run
====================================================================

Runs
----

``rel12a`` was ``make signoff`` in a fresh clone of ec63abc with an empty
build folder, 10 threads for the flow. Synthesis to global routing ran in
32 minutes. The trunk step then routed the 178 trunk nets alone, clean
after 4 iterations in 688 s, but the detailed route of the other nets, the
second ``detailed_route`` of the same session, stopped at once with
DRT-0218 (a guide not connected to its pins) on ordinary signal nets::

    trunk_route: 178 trunk nets, 61401 other nets held
    trunk_route: 1864 pin windows, 13256 blockages on M2 to M5
    trunk_route: 178 trunk nets routed and held
    [WARNING DRT-0216] Pin PIN/dma0_hdr[68] not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net net25883
    Error: detail_route.tcl, 54 DRT-0218

A read of the held nets' guides before holding and after release, on
``rel12a``'s ``5_1_grt.odb``, found the same 656,559 guides, box for box.
The guides were therefore not the cause. A second call of the detailed
router in one session updates the design that it read in the first call
rather than reading it again, and so kept the 61,401 nets that were held in
the first call as special nets. The trunk step now runs at the end of
global routing (``flow/global_route_post.tcl``, commit e67982f), and the
detailed routing stage, a session of its own, holds the routed trunks
(``flow/trunk_hold.tcl``) while it routes the rest. A trial on ``rel12a``'s
global route at 4 threads routed the trunks in the global-route session,
and a new session that held them read every guide and started detailed
routing without a DRT-0216 or DRT-0218 message. It was stopped there.

``rel12b`` is the release run: ``make signoff`` in a fresh clone of
3039092 with an empty build folder, with no settings on the command line
(10 threads for the flow, 12 for the sign-off command).

``rel12b``
----------

Stage times at 10 threads, from the flow's logs, with the peak memory of
each stage's process:

==============================  ==========  ===========
Stage                           Time        Peak memory
==============================  ==========  ===========
Synthesis and floorplan         2.9 min     1.0 GB
Placement                       11.2 min    1.5 GB
Clock tree                      4.3 min     1.9 GB
Global route and trunk step     30.6 min    20.2 GB
Detailed route                  36.2 min    26.9 GB
Fill and final report           4.3 min     2.8 GB
Repair, two rounds              about 13 min
Hand-off views                  about 5 min
Sign-off run, 12 jobs           about 14 min
Own checks                      about 10 min
==============================  ==========  ===========

``make signoff`` as a whole took 2 h 16 min, with a peak resident set of
27.6 GB (``/usr/bin/time``).

The trunk step at the end of global routing routed the 178 trunk nets
alone in 757 s, clean after 4 iterations, and the detailed routing stage
held them::

    trunk_route: 178 trunk nets, 61401 other nets held
    trunk_route: 1864 pin windows, 13256 blockages on M2 to M5
    [INFO DRT-0199]   Number of violations = 375.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    trunk_route: 178 trunk nets routed
    trunk_hold: 178 of 178 trunk nets held
    trunk_release: 178 trunk nets released

Setup at global route was +9.6 ps after repair, the detailed route ended
with 0 violations, and the repair's two rounds read +17.1 ps of setup at SS
and +4.1 ps of hold at FF on the flow's extraction, with nothing left to
repair in the second round.

Sign-off (``signoff run --record``): SIGNOFF PASS, 28 checks passed, the
rest not applicable (frozen, antenna, rebuilt, levels, faults, record). The
own checks: 14 of 15 pass and ``clock-report`` fails on the trunk wires,
which ``signoff/pending`` lists. The summary at the end of the command
failed first on ``test-handoff``, as the release note says, and read OPEN
after the test input was mended and the own checks ran again on the same
build.

Release sign-off (``signoff run --release`` on this build, with the views
committed in ``handoff`` and their ``[[rebuilt]]`` entries):
``SIGNOFF PASS siov_engine: 30 passed; not applicable: frozen, antenna,
levels, faults``. ``rebuilt`` passed 6 of 6 (the LEF, three Liberty models
and two SDC files equal to the built ones), and ``record`` found the main
figures within 2% of ``runs/signoff.csv``. The release run took about 14
minutes at 12 jobs.

Worst paths
-----------

.. list-table:: Worst endpoints, run ``rel12b``, mode ``func``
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
     - 17.1
     - ``u_ingress_path.u_combiner.provisional$_SDFF_PP0_/QN``
     - ``u_ingress_path.u_combiner.g_entry[1].u_gate.u_gate_clone3/ENA``
     - ``u_ingress_path.u_combiner``, with 19 of 21 pins on unnamed cells
   * - Setup
     - SS
     - 29.2
     - ``u_ingress_path.u_ingress.port_hdr[68]$_DFF_P_/QN``
     - ``u_ingress_path.u_lookup.u_payload_gate1.u_gate_clone53/ENA``
     - ``u_ingress_path.u_ingress``, ``u_ingress_path.u_lookup.u_payload_gate1``, with 19 of 21 pins on unnamed cells
   * - Setup
     - SS
     - 29.3
     - ``u_ingress_path.u_ingress.port_hdr[68]$_DFF_P_/QN``
     - ``u_ingress_path.u_lookup.u_payload_gate1.u_gate_clone54/ENA``
     - ``u_ingress_path.u_ingress``, ``u_ingress_path.u_lookup.u_payload_gate1``, with 19 of 21 pins on unnamed cells
   * - Hold
     - FF
     - 3.7
     - ``reg_wdata[6]``
     - ``u_reg_front.hold_wdata[6]$_DFF_P_/D``
     - port, ``u_reg_front``, with 2 of 4 pins on unnamed cells
   * - Hold
     - FF
     - 3.9
     - ``reg_wdata[7]``
     - ``u_reg_front.hold_wdata[7]$_DFF_P_/D``
     - port, ``u_reg_front``, with 2 of 4 pins on unnamed cells
   * - Hold
     - FF
     - 4.1
     - ``u_ingress_path.u_lookup.hit_payload[609]$_DFF_P_/QN``
     - ``u_ingress_path.u_enq_fifo.g_entry[4].content[533]$_DFF_P_/SI``
     - ``u_ingress_path.u_lookup``, ``u_ingress_path.u_enq_fifo``, with 0 of 2 pins on unnamed cells

Synthesis and the repair steps name their cells without the RTL hierarchy (``_57898_``, ``place23501``), so such cells are counted and not assigned to a unit.

Generated by ``make worst-paths DOC_RUN=rel12b DOC_SIGNOFF=build/signoff-release``
from the release sign-off's timing reports.

What limits them, read from the same reports:

- Setup at SS: the three worst endpoints are clock-gate enables. The
  worst runs 20 cells from the combiner's ``provisional`` flag, through
  its fan-out buffers, to the enable of one entry's gate clone
  (0.97 ns from clock to enable). The gate clone is a leaf driver and
  takes its clock from a mid buffer, 74 ps ahead of the launching
  register's clock, which is a level further down; with 33 ps of
  uncertainty and 42 ps of the gate's setup time that leaves 17.1 ps. The
  next two run from the ingress port header to the lookup's payload gate
  clones, and also end at gate enables.
- Hold at FF: the two worst are ``reg_wdata`` bits, which reach their
  holding register through two buffers (25 ps) after the port budget's
  reference register; the capture register's clock stands 10 ps later
  behind another gate clone, and 8 ps of uncertainty and 3.9 ps of hold
  time leave 3.7 ps. The flow's hold repair works to a margin of 6 ps on
  its own extraction (``HOLD_SLACK_MARGIN``) and stops there. The third is
  a scan input (``SI``) of the enqueue FIFO at 4.1 ps.

Clock trunks
------------

.. image:: 13-clock-wires.png

Placement density, and the clock wires of ``clk`` and ``reg_clk`` by layer
(``make picture-clocks``). The trunks on M6 (blue) and M7 (red) run from
the pin in the southwest corner through the H-tree to the mid buffers; the
leaf wires are on M2 to M4.

``scripts/clock_wires.py`` on the final database reads 19 trunk nets of
``clk`` with wire below M6 beyond the allowance of 1 um a pin, 44.6 um in
all, and 1,241 of 6,800 um of trunk wire on M2 to M5. ``reg_clk``'s trunks
pass. The three worst nets are ``clk_mid35`` (18.8 um below M6 against
13.0 allowed), ``clk_mid51`` (18.6 against 13.0) and ``clk_mid77`` (18.0
against 12.0).

.. image:: 13-trunk-nets.png

Three trunk nets zoomed, left to right ``clk_mid35``, ``clk_mid77`` and
``clk_mid79`` (``make picture-nets``): the cells on the net in grey, vias in
black, wires by layer with the lower layers drawn last. ``clk_mid35``'s
leaf drivers stand in two columns a few rows apart, and the router joins
them with vertical M3 runs from pin to pin, with one M7 run from the mid
buffer down to them. ``clk_mid77`` is joined the same way on M3
and M4, with M5 in place of M7 at two places. ``clk_mid79``, over in
``route36``, now passes: its leaf drivers stand further apart, and its
trunk runs mostly on M6 and M7, with short M3 and M5 steps at two pins.

A count of the pin windows (each pin's box grown by 0.6 um in x and 0.8 um
in y) on the final database: ``clk_mid35``'s 13 pins fall into 4 joined
groups (6, 3 and 3 pins and one alone), ``clk_mid77``'s 12 pins into 4 (9
in one). Nets that pass have joined groups too (``clk_mid3``: 6, 4 and 2),
so a joined window does not fail a net by itself; the long runs come where
many leaf drivers stand in one column. Two nets over by little
(``clk_tap_buffer10_1_out`` by 3.9 um, ``clk_mid83`` by 0.1 um) have no
joined windows; their wires were not read.

Next at the cause: place the leaf drivers of one mid buffer at least a
window apart (a spacing rule among them when the tree is legalised), or
give each pin a window of its own that no other pin of the net shares.

Control ``ctl12``: ``rel12b``'s ``5_1_grt.odb`` with the 178 trunk wires
destroyed, and every net routed together by one ``detailed_route`` with the
flow's iteration limit (6 threads, 70 minutes, 0 violations), measured by
the same script on the routed database without fill or repair:

========  ==========================  ==========  ==================
Run       Trunks                      Nets over   Beyond allowance
========  ==========================  ==========  ==================
ctl12     routed with the other nets  19          52.3 um
rel12b    routed alone, then held     19          44.6 um
========  ==========================  ==========  ==================

Trunk wire on M2 to M5 was 1,291 um in ``ctl12`` and 1,241 um in
``rel12b``. On the same placement the trunk step took 15% off the excess
and left the count of nets as it was; 10 of the 19 nets are over in both.
``route36``'s 13 nets and 18.2 um came from another placement, before the
spare cells. The placement of the leaf drivers, not the order of routing,
sets this figure.

Spare cells
-----------

``make check-floorplan`` on the placed database counted 60 of 60 groups,
every kind at its planned number, every input tied, every output open, the
gates dont_touch and the flops free, and every spare within reach of its
grid point and clear of the macros and channels. The integration notes list
them from the final database: 900 spares and 60 ties, 1.49% of the 60,417
cells.
