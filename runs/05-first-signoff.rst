First sign-off pass
===================

The routed database of ``route32`` went through the GDS step and then
through ``signoff`` with the configuration of commit aef5f4e. The GDS was
written by the flow's ``do-gds`` step from ``6_final.def`` in 25 s. The sign-off run was split into its
six groups, each started as
``signoff run signoff/siov_engine.toml --only GROUP --out build/so-r32-GROUP``
at the same time (timing on 4 threads, function on 3, layout, decks and
logic on 2, project on 1). The longest, timing, took 65 minutes. No single
run of every check with ``--record`` has been made yet, so there is no
``runs/signoff.csv``.

.. image:: 05-first-signoff.png

The routed block: macros in brown, standard-cell density in blue.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failure
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
     - 13 of 13 bench runs; 98.4% lines, 97.7% branches; mutants 96.7% and
       90% with the three known survivors; 18 of 18 gate-level runs on the
       synthesized and final netlists
   * - size, equiv, crossings
     - pass
     - 45,264 synthesized cells; final netlist equal to the synthesized one
   * - structure
     - fail, then pass
     - 64 constant outputs (``pcie_rq2_data[127:64]``)
   * - rtl
     - fail, then pass
     - 3,078 of 14,406 registers unmatched or different
   * - placement, macros, grid, routing, power, ir
     - pass
     - utilization 59.9%, 609,214 um of wire, no router violation,
       88.4 mW, static drop 1.80% (12.6 mV)
   * - lvs
     - pass
     - the kit has no LVS deck, so metal and vias were traced to the pins
   * - drc
     - pass
     - the kit's deck, in windows, 80 minutes; every marker is of a class that
       a stock block also has
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - open
     - setup +11.8 ps at SS; hold -4.8 ps at FF on 8 endpoints
   * - electrical
     - open
     - 222 pins over the 100 ps slew limit at SS, worst 157.4 ps
   * - clocks
     - open
     - 105 of 2,166 port registers more than 55.6 ps from the mean arrival
       at SS, worst 111.1 ps
   * - goals
     - fail
     - the project group alone measures no throughput figure

Setup and hold by mode and corner, from the timing group's figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - ``func``
     - +11.8
     - +211.7
     - +285.0
     - +2.3
     - +2.2
     - -4.8
   * - ``shift``
     - +4,493.0
     - +4,656.2
     - +4,729.6
     - +2.3
     - +2.2
     - -4.8

Diagnosis and fixes
-------------------

``structure`` found the 64 upper bits of the lane 2 header constant. An
MSI write is always a one-dword memory write, so those header fields never
change. They are now listed under ``[[allow]]`` with that reason.

``rtl`` matched the final netlist to the RTL by register name and found
registers on both sides with no partner. Synthesis had merged registers
that load the same value on the same clock, such as the three copies of
the register write data in the DMA context, queue-state and message-table
stages, which became one register in the DMA tagging unit. What the
unmatched registers fed then compared as different. The merged registers are now
listed under ``[[retimed]]``, and ``--only rtl,structure`` passed on the
same database (136 of 46,407 compare points rest on 20,000 random cycles)::

    PASS  structure    7 of 7 items passed, 65 s
    PASS  rtl          7 of 7 items passed, 601 s

The hold misses are all on SRAM write-data pins, launched from the lookup
stage's own registers::

    fail hold/func/FF: -0.004848 ns (at least 0), u_ingress_path.u_lookup.access_data[3]$_DFFE_PP_/QN
         to u_ingress_path.u_lookup.u_way0.u_macro/wd_in[3]; 8 of 30775 endpoints miss, by 0.02103 ns in all

The flow's last hold repair runs at global routing with a 6 ps margin on
estimated parasitics, and the extracted wires took those 8 endpoints below
zero. A repair on the routed database with extracted parasitics is the
fix.

The slew misses have two causes. Data nets such as ``_26273_`` (a NOR2x2
driving 15 fF of wire, detoured by the router) came out up to 57 ps over
their global-route estimate. The clock pins at 138 ps are the leaf net of
one clone of the payload stage's gate: CTS gave the clone's 12 registers,
spread over 60 um, a single leaf buffer, and the net was routed on M2 and
M3. The global-route repair now works to a 20% slew margin, the clone
clusters are limited to 40 um, and a repair on the routed database takes
what is left.

The port-skew misses follow from the tree itself (``runs/03-clock-tree.rst``
and ``runs/06-clock-root.rst``): the earliest port registers are the
queue state's completion port at 341 ps, against a mean of 452 ps.

The macro power came only from the SRAM Liberty views, so power and drop
are estimates. The configuration now also gives the specification's 3 mW
for each 256x128 macro and 1.5 mW for each smaller one
(``runs/08-second-pass.rst`` says what that changed).

Own checks on the same database
-------------------------------

::

    SCAN PASS 16 chains                                  (scripts/scan_shift.sh on 6_final.odb)
    check_slvt: 2224 of 66579 cells are SLVT (3.34%, limit 25%)

The clock figures from extracted parasitics are in
``runs/04-first-route.rst``.
