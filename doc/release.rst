Release 1.2
===========

Release 1.2 of ``siov_engine`` is the commit that last changed this note.
Its layout, views and figures come from run ``rel12b``: ``make signoff``
in a fresh clone of commit 3039092 with an empty build folder and no
settings on the command line (10 threads for the flow, 12 for the sign-off
command). That one command built the flow from grading to GDS, the
routed-block repair, the hand-off views and the sign-off run, which ended
in SIGNOFF PASS with 28 checks passed and the rest not applicable
(``runs/signoff.csv``), and then ran the project's own checks. It took
2 h 16 min, with a peak of 27.6 GB in detailed routing. The LEF, Liberty
and SDC views that it built are committed in ``handoff`` (commit aaa32a2),
and ``signoff run signoff/siov_engine.toml --release`` on the same build
compared them with the built views and ended in SIGNOFF PASS.

The own checks' summary at the end of ``make signoff`` first failed on
``test-handoff``: its planted input, a slow model renamed as the fast one,
looked for the library line at the top of the file, where the views now
carry their generator's comment. With that test input mended (aaa32a2),
the own checks ran again on the same build and the summary read OPEN, on
the clock-wire check alone, which ``signoff/pending`` lists.

What the release contains
-------------------------

- The RTL, frozen at commit fb0aa2f, its testbench and reference model.
- The constraints of the ``func`` and ``shift`` modes.
- The flow from synthesis to GDS, with the grade script, the clock
  distribution, the trunk guides and trunk routing, the pending-word
  clusters, the spare cells, the scan stitch and reorder, and the
  routed-block repair.
- The hand-off views of ``rel12b``: the LEF abstract, the Liberty models at
  SS, TT and FF and the SDC of each mode, committed in ``handoff``; and
  from ``make handoff`` the GDS, the netlists with and without supply pins
  and the SPEF at each corner, which are not committed. Each view was read
  back by a tool.
- The integration notes, the pin order and the routed clock-wire report.

Changes since release 1.1
-------------------------

Release 1.1 came from ``eco36e``, the repair of ``route36``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (``eco36e``)
     - Release 1.2 (``rel12b``)
   * - Setup, ``func`` at SS, sign-off
     - +16.0 ps
     - +17.1 ps
   * - Hold at FF, sign-off
     - +4.2 ps
     - +3.7 ps
   * - Clock skew, ``clk`` at SS
     - 70.1 ps
     - 53.3 ps
   * - Insertion delay, ``clk`` at SS
     - 320.2 ps
     - 313.4 ps
   * - Cells without taps, after the repair
     - 59,567
     - 60,417, with 900 spare cells and 60 tie cells
   * - Cell area, sign-off
     - 10,108.5 um2
     - 10,266.9 um2
   * - Power at TT, sign-off
     - 89.9 mW
     - 90.2 mW
   * - IR drop on VDD and VSS, sign-off
     - 1.80% and 1.74%
     - 1.80% and 1.74%
   * - Trunk nets of ``clk`` below M6 beyond pin access
     - 13 nets, 18.2 um
     - 19 nets, 44.6 um

- Spare cells: 60 groups on a 16 um grid, each of two INVx2, two NAND2x1,
  two NOR2x1, two AOI22x1, one OAI22x1, two AO22x2 as the 2:1 mux, one
  BUFx8 and three SDFHx1, with a TIELOx1 that ties their inputs low. The
  integration notes list them.
- Trunk routing: the trunk nets are routed alone at the end of global
  routing, with M2 to M5 blocked outside a window round each pin, and held
  while the other nets are routed. It did not bring the trunks onto M6 and
  M7 (see below).
- ``make signoff`` builds the hand-off views and ends with a summary of the
  verdict and every own check, and the committed views are compared with
  the built ones by the sign-off command.

Open at release
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in ``rel12b``
     - Reason
   * - Clock trunks on M6 and M7 (the project's own clock-wire check)
     - 19 trunk nets of ``clk``, 44.6 um below M6 beyond pin access
     - The leaf drivers of one mid buffer stand a row or two apart. Their
       pin windows join, and inside them the router runs M3 and M4 from
       pin to pin. Four attempts are recorded in ``runs/``.

Setup and hold in both modes at every corner, slew and capacitance, clock
skew and insertion delay, the port-skew check, every logic and function
check, DRC, LVS, IR drop and the SLVT share meet their targets. The README's
table gives each figure with its run and commit.
