Second full pass
================

Run ``route32l``: the flow of commit 80baae3 from an empty build folder,
``make place`` and then ``make route`` and ``make final`` with
``BUILD=build/flow-full NUM_CORES=8``. The placement is byte for byte that
of ``place32``, and the tree is ``cts32l`` (``runs/06-clock-root.rst``).
The sign-off groups other than the project group (lock, goals, record)
then ran side by side on its database with
``-D results=build/flow-full/results/asap7/siov_engine/base`` and the
configuration of commit 004e263. Every group finished.

.. image:: 08-second-pass.png

Flow
----

Global routing had no overflow, and its repair added 1,775 hold buffers in
20 minutes (setup +7.1 ps, hold +3.9 ps, 76 pins over the slew limit by
1 ps at most). Detailed routing took 99 minutes on 8 threads and 26.2 GB
at its peak::

    [INFO DRT-0195] Start 0th optimization iteration.     Completing 100% with 14210 violations.
    [INFO DRT-0195] Start 3rd optimization iteration.     Completing 100% with 20 violations.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.   Completing 100% with 0 violations.
    Total wire length = 604358 um.
    Total number of vias = 713002.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route32``
     - ``route32l``
   * - Setup, ``func``, SS (ps)
     - +11.8
     - +25.0
   * - Setup, ``func``, TT (ps)
     - +211.7
     - +185.0
   * - Hold, SS (ps)
     - +2.3
     - +10.8
   * - Hold, FF (ps)
     - -4.8 (8 endpoints)
     - -8.9 (10 endpoints)
   * - Pins over the slew limit at SS
     - 222, worst 157.4 ps
     - 60, worst 190.7 ps
   * - Standard cells without taps
     - 66,579
     - 67,804
   * - SLVT share
     - 3.34%
     - 3.45%
   * - ``clk`` latency at SS, extracted (ps)
     - 314.9 to 581.6
     - 240.9 to 564.2
   * - ``clk`` skew at SS, TT, FF (ps)
     - 266.7, 204.4, 173.7
     - 323.3, 239.6, 198.9
   * - Port registers over the port-skew bar at SS
     - 105 of 2,166, worst 111.1 ps
     - 69 of 2,166, worst 128.1 ps
   * - Trunk wire below M6
     - 2,944 of 10,491 um, 190 nets
     - 3,852 of 14,311 um, 213 nets

These passed: drc (the kit's deck, 60 minutes), sdc, constrained,
exceptions, design, bench, coverage, mutants, gatesim (18 of 18), size,
structure, equiv, rtl, crossings, placement, macros, grid, routing, power,
ir, lvs, corners and parasitics. Power reads 88.7 mW, of which 72.4 mW is
in the SRAMs by their Liberty views, and the static drop 1.80% (12.6 mV).
The macro power that the configuration now gives did not change the SRAM
figure, which is already above the 27 mW that the specification assumes for
the fourteen macros. ``scripts/scan_shift.sh`` shifted through all 16
chains of the final netlist.

The slew misses of the data nets are gone, and the 20% margin at global
routing did that. What is left is mostly on the clock: the worst pin is the
input of the root buffer below a pending word's gate::

    fail slew/func/SS: 60 pins over; worst clkbuf_0_u_egress_path.u_irq.u_pending.g_word[26].u_gate.gated_clk/A 0.1907 ns (at most 0.1)

The wire from each pending word's gate to the root of its subtree is a
trunk net, so it should have stayed on M6 and M7. The routed wire report
shows it on the lower layers instead::

    clock_wires: trunk u_egress_path.u_irq.u_pending.g_word\[26\].u_gate.gated_clk: 112.4 um below M6, pin access allows 2.0

That wire also makes the pending words the latest registers again, so the
extracted skew grew although the placement-based figures of ``cts32l``
had improved. The new hold misses are shift paths between pending words
(``word_q[1]/QN`` to the next word's ``SI``), whose clocks arrive at
different times for the same reason.

Next
----

- Hold the gate-to-subtree nets on M6 and M7 through detailed routing,
  or put the pending words' gates next to their registers with their
  enables buffered by a strong cell.
- Repair the remaining hold and slew misses on the routed database
  (``runs/07-routed-repair.rst``) once its reroute works.
