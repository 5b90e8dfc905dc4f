First placement at 32 combiner entries
======================================

Run ``place32``: ``make place NUM_CORES=8`` from a clean build folder, on the
commit that first holds the flow scripts. It took 43 minutes, most of it in
timing-driven global placement. The run was made twice and gave the same
figures both times.

Floorplan
---------

The core is sized from the synthesized netlist by ``flow/core_size.tcl``::

    core_size: cells 7025.1 um2, scan flops 14426 adding 1051.7 um2, taps 136.6 um2, macros 9550.5 um2
    core_size: core 165.294 x 206.550 um (34141 um2) at 52% starting utilization, height 1.250 times width
    scan_swap: 14426 flops swapped (SDFHx1_ASAP7_75t_L 14424, SDFHx1_ASAP7_75t_SL 2); 4 asynchronous-reset flops kept

``make check-floorplan`` then reads 52.14% starting utilization, a height of
1.2496 times the width, every macro in N or FN orientation, a narrowest
pin-side channel of 13.56 um, every pin on its interface's edge, and 16
chains of 955 or 956 flops on ``clk`` and 96 on ``reg_clk``.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells, taps included
     - 59,166
   * - Standard cells without taps
     - 53,440
   * - Macros
     - 14
   * - Standard-cell area, taps included
     - 9,281 um2
   * - SLVT share of cells
     - 3.15%
   * - Setup worst slack, graded slow corner, ideal clocks
     - +41.6 ps
   * - Setup TNS
     - 0
   * - Hold worst slack, fast corner, ideal clocks
     - -6.5 ps at 49 endpoints, before the hold repair after the clock tree

From ``3_detailed_place.rpt``::

    Startpoint: u_egress_path.u_qstate_cpl.read_valid_q$_SDFF_PP0_
    Endpoint: u_egress_path.u_irq.u_bank0.u_macro
    Path Group: clk
    Corner: slow
                     24.68    2.53  984.40 ^ u_egress_path.u_irq.u_bank0.u_macro/addr_in[3] (fakeram_256x128)
                             -33.00 1078.00   clock uncertainty
                             -52.00 1026.00   library setup time
                                      41.60   slack (MET)

The worst setup path runs from ``u_egress_path.u_qstate_cpl.read_valid_q``
through the message-table bank select to ``addr_in[3]`` of
``u_irq.u_bank0`` in the northwest, with five repeaters on the wire. At 64
entries the same path was 37 ps short. The placed setup slack is within the
56 ps asked for at this stage, with scan flops, clock gates, OCV and
uncertainty in, but with ideal clocks and placement parasitics only.

The doorbell combiner, whose match, merge and allocate must close in one
cycle, has its worst endpoint 217.5 ps inside the period in this placement
(from ``u_combiner.output_gen`` to ``g_entry[24].content[26]``, graded slow
corner, ideal clocks). No placement of the combiner on its own is recorded
here.

Eight nets were over the 100 ps slew limit after placement
(``detailedplace__timing__drv__max_slew`` 8, worst by 0.47 ps), which the
repair after the clock tree is expected to clear.

``signoff run --early`` on this database passed lock, placement (taps),
exceptions and constrained, and failed sdc because the scan ports and the
shift mode had no port budget in the sign-off configuration. With those
entries added it passed all five checks.

The supply check added to ``make check-floorplan`` later found 22,930
supply pins open on this database: the cells that placement and repair
add are joined to VDD and VSS only at the final report. The flow now runs
``global_connect`` after detailed placement (``flow/place_post.tcl``).

.. image:: 02-first-placement.png
