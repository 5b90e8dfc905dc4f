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
