First routing
=============

Run ``route32``: ``make route NUM_CORES=10`` on the tree of ``cts32d``
(commit dbc41e7 for the routing settings).

Global routing
--------------

The first two attempts (on the trees of ``cts32c`` and ``cts32d``) spent
their time in the global router's extra rounds to remove overflow, and were
stopped after 15 and 11 rounds. The congestion report named clock nets
almost only, each with an overflow near 180 on one edge::

    violation type: Horizontal congestion
        srcs: net:u_ingress_path.u_enq_fifo.g_entry\[4\].entry_clk_clone12
        comment: capacity:19 usage:200 overflow:181

Every non-leaf clock net is held to M6 and M7, and the tree builder gives
1,130 of them a double-spacing rule. A global route of the same database
in a separate session, with the rule taken off those nets, finished in
77 s with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6              565252        134987           23.88%             0 /  0 /  0
    M7              570215         40730            7.14%             0 /  0 /  0
    Total          4043169       1034134           25.58%             0 /  0 /  0

``flow/route_pre.tcl`` now takes the rule off before global routing. With
it, ``route32`` routed globally with no overflow. The repair after global
routing left:

.. list-table::
   :header-rows: 1

   * - Figure
     - After global routing
   * - Setup worst slack, graded slow corner
     - +5.6 ps
   * - Hold worst slack, fast corner
     - +4.2 ps
   * - Setup and hold TNS
     - 0
   * - Nets over the slew limit
     - 58, worst by 0.83 ps
   * - Standard cells, taps included
     - 72,305
   * - Global-route wire length
     - 729,544 um

The hold repair at this stage worked through 2,197 endpoints within its
6 ps margin, one buffer at a time, for about 20 minutes.

Detailed routing
----------------

The first pass of the detailed router took 33 minutes on 10 threads (4 h of
CPU time, 24.7 GB at its peak) and left 21,732 violations, mostly at pin
access on M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0    975      0    242      0    137      0      7      0      2      0      1
    Metal Spacing       27      0    548      0   1185      0    175      0      9      0     15      0      3
    Recheck             13      0   3870      0   2766      0    683      0     81      0     29      0      3
    Short                0      1   2417    109    681     28    289      5     27     10    146      4     44
    eolKeepOut           0      0   5280      0    840      0    662      0     27      0      6      0      3
    Total wire length = 611504 um.

The later passes converged:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
   * - 0
     - 21,732
     - 33 min
   * - 1
     - 2,855
     - about 30 min
   * - 2
     - 1,975
     - 17 min
   * - 3
     - 43
     - about 10 min
   * - 4 to 6
     - 3, 3, then 0
     - a few minutes

Detailed routing ended with no violation (``DRT-0198 Complete detail
routing``), 609,213 um of wire and 708,691 vias.

The routed clock wires by layer, from ``scripts/clock_wires.py`` on
``5_route.odb``::

    clock_wires: 1150 trunk nets, 1380 leaf nets
    clock_wires: layer   trunk (um)   leaf (um)
    clock_wires: M2           493.0     12087.5
    clock_wires: M3           754.7     18967.2
    clock_wires: M4           704.4      5997.0
    clock_wires: M5           991.8       901.7
    clock_wires: M6          3572.0       323.1
    clock_wires: M7          3975.3         4.6
    clock_wires: trunk clknet_3_7__leaf_clk: 82.2 um below M6, pin access allows 15.0
    CLOCKWIRES FAIL 190 trunk nets below M6 beyond pin access

Of 10,491 um of trunk wire, 2,944 um lies on M2 to M5, so the global
router's layer range for clock nets did not hold every trunk on M6 and M7
through detailed routing. Most of the 190 nets are the short nets from a
clock gate to the buffers below it.

The final report then wrote ``6_final.odb`` and its SPEF. The flow's own
static drop analysis read a worst drop of 10.5 mV on VDD and 10.3 mV on
VSS (about 1.6% of 0.63 V), with power from the flow's defaults, not from
the sign-off workload. ``scripts/clock_report.tcl`` on the extracted
parasitics read::

    CLOCK FAIL slow    clk     latency   314.9 to   581.6 ps (limit 350), skew  266.7 ps (limit 80)
    CLOCK FAIL slow    reg_clk latency    79.8 to   199.0 ps (limit 350), skew  119.2 ps (limit 80)
    CLOCK FAIL typical clk     latency   220.6 to   425.1 ps (limit 350), skew  204.4 ps (limit 80)
    CLOCK FAIL typical reg_clk latency    54.9 to   137.6 ps (limit 350), skew   82.6 ps (limit 80)
    CLOCK FAIL fast    clk     latency   174.9 to   348.6 ps (limit 350), skew  173.7 ps (limit 80)
    CLOCK pass fast    reg_clk latency    43.2 to   107.8 ps (limit 350), skew   64.6 ps (limit 80)

The latest pin at every corner is a pending word of the interrupt
generator in the northwest, and the earliest a completion-half register of
the queue state. The GDS and the sign-off run had not finished when this
record was written, so extracted slack in every mode, DRC, LVS, sign-off's
IR drop and power are still unmeasured.
