Release 1.1
===========

Release 1.1 of ``siov_engine`` is the commit that last changed this note.
Its layout, views and figures come from run ``eco36e``: the flow with the
pending words placed as clusters (``route36``) and the routed-block repair
in two rounds (``flow/eco.tcl`` of commit 1196e35), run by ``make signoff``.
The whole sign-off run on it ended in SIGNOFF PASS, with 28 checks passed
and the rest not applicable (``runs/signoff.csv``), and ``signoff run
signoff/siov_engine.toml --release`` on it ended in SIGNOFF PASS with 29
checks passed, the recorded figures among them. Release 1.0 was handed over
from ``eco35e`` before the block passed.

What the release contains
-------------------------

- The RTL, frozen at commit fb0aa2f, its testbench and reference model.
- The constraints of the ``func`` and ``shift`` modes.
- The flow from synthesis to GDS, with the grade script, the clock
  distribution and trunk guide scripts, the pending-word clusters, the scan
  stitch and reorder, and the routed-block repair.
- The hand-off views from ``make handoff`` on ``eco36e``: GDS, LEF,
  netlists with and without supply pins, SPEF and timing models for SS, TT
  and FF, and an SDC for each mode. Each view was read back by a tool.
- The integration notes, the pin order and the routed clock-wire report.

Open at release
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in ``eco36e``
     - Reason
   * - Clock trunks on M6 and M7 (the project's own clock-wire check)
     - 13 trunk nets of ``clk``, 18.2 um below M6 beyond pin access, each
       within 4.1 um of its allowance
     - The detailed router takes these mid-buffer nets below their guides
       on M6 and M7. Three attempts are recorded in ``runs/``.

Setup and hold in both modes at every corner, slew and capacitance, clock
skew and insertion delay, the port-skew check, every logic and function
check, DRC, LVS, IR drop and the SLVT share meet their targets. The README's
table gives each figure with its run and commit.
