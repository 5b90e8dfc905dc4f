ECO 1: assertions held off until the first reset
=================================================

The failure
-----------

Every concurrent assertion of the frozen RTL was written
``disable iff (logic_rst)``. ``logic_rst`` is the second plain flop behind
the reset catch (``siov_reset_sync``), so for the first two ``clk`` edges
after ``rst_n`` falls it holds its own power-up value, and the flops that
the assertions read hold theirs. The new ``powerup`` bench run powers the
block up as the integration notes say, with both resets low before the
first edge of either clock, and holds them for 16 ``clk`` edges (four
``reg_clk`` edges). Under Verilator with random initial state
(``+verilator+rand+reset+2``) and the frozen RTL, 6 of 20 starts stopped
at 1 ns, on the first ``clk`` edge (``make test-powerup``)::

    bench: +test=powerup from random start 7 FAIL (exit 1)
    [1.000 ns] %Error: siov_combiner.sv:265: Assertion failed in
      siov_engine_tb.dut.u_ingress_path.u_combiner.count_within_size: 'assert' failed.
    BENCHRUN FAIL 6 of 20 runs

Verilator stops at the first failed assertion, so each run shows one. The
sign-off bench starts from zeros, where no assertion fires.

The mend
--------

The RTL is frozen, so the change is a patch that ``make eco1-source``
applies to a copy of the RTL, the bench and ``design.json``
(``eco/eco1/reset_checks.patch``). Each module with assertions opens them
through ``siov_check_enable``, a flop that ``logic_rst`` sets and whose
initial value is 0, and adds ``|| !checks_on`` to each ``disable iff``.
The enable, the assertions and the logic that serves only them (the
combiner's newest-entry comparison and the register engine's start
vector) are under ``ifndef SYNTHESIS``. A second patch
(``eco/eco1/powerup_test.patch``) adds the ``powerup`` run.

=============================================  ================  ============
Run                                            Frozen RTL        ECO 1
=============================================  ================  ============
``powerup``, 20 random starts                  14 pass, 6 fail   20 pass
Sign-off bench items, from zeros               14 of 14          15 of 15
Four-state run, assertion enables              none              probed
=============================================  ================  ============

Icarus, the four-state simulator here, does not run concurrent assertions.
The four-state run (``make fourstate``) therefore binds a probe
(``tests/fourstate/siov_check_enable_probe.sv``) that judges each of the
ten checking instances' disable terms on every ``clk`` edge. From a power-up
with every flop unknown, the terms were true on all 30 instance edges before
the first reset and the enables were on for all 5,600 after it. With the
initial value dropped (``tests/cases/fourstate/enable_unset``) the probe
fails on 20 instance edges.

Synthesis and equivalence
-------------------------

The patched RTL does not synthesize to the frozen netlist. With the flow's
own settings (``make eco1-synth``) it gives 45,148 mapped cells against
45,264, with other counts in 104 of the 119 cell kinds and the same
14,430 flops. The flow's synthesis removes formal cells (``chformal -remove``) only after
its coarse optimization, so the frozen synthesis carried the assertions, and
the logic that feeds them, through that optimization.

A trial configuration with the frozen ``1_synth.odb`` as the final layout
and the new synthesis as ``files.synth`` (run ``eco1t``) settled it before
the layout run::

    PASS  equiv        6 of 6 items passed, 32 s
    PASS  rtl          7 of 7 items passed, 195 s
            note: not a full proof: 136 of 46407 compare points rest on 20000 random cycles

So the frozen logic is equal to the new synthesis and matches the patched
RTL, and the routed block can stay. ``make eco1`` writes the repaired block
as the ECO's database (``eco/eco1/carry_over.tcl``) with its GDS, SPEF and
SDC.

Runs
----

``rel13`` is ``make eco`` in a fresh clone of 3713837 with an empty build
folder (10 threads), which built the frozen design to GDS and repaired it
in 1 h 41 min, while CI ran beside it for 20 minutes. Detailed routing took
35.0 min at a peak of 27.7 GB. The trunk step and the repair printed what
``rel12b`` printed (178 trunk nets, 1,864 pin windows, +17.1 ps of setup at
SS and +4.1 ps of hold at FF after the repair), and the sign-off figures
below are ``rel12b``'s to the last digit.

``eco1a`` was ``make signoff`` at f8c2a17 on ``rel13``'s build. No stage of
the flow was rebuilt. ECO 1's synthesis, database and the hand-off views
were built, and the sign-off run reported the frozen check as an error::

    ERROR frozen       0 of 1 items passed, 125 s
            error run: frozen.start is the final layout itself

The ECO's database is byte for byte the repaired block's ``6_final.odb``,
which was the start. The run was stopped. The start is now the DEF that
the repaired block's final report wrote (762e8bb), and a run of the frozen
check alone on the same build read 0 changes in every kind and layer.

``eco1b`` is ``make signoff`` at 762e8bb on the same build, 23 min with a
peak of 9.9 GB::

    PASS  frozen       26 of 26 items passed, 222 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... synth_cells=45148 ... setup_slack_ns=0.017092 hold_slack_ns=0.003676
    SIGNOFF PASS siov_engine_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SUMMARY OPEN SIGNOFF PASS siov_engine_eco1: 30 passed; not applicable: antenna, levels,
      faults, record, 1 of 17 own checks open: clock-report

=================================  ==================  ==================
Figure                             ``rel12b``          ``eco1b``, ECO 1
=================================  ==================  ==================
Setup, ``func``, SS                +17.1 ps            +17.1 ps
Hold at SS, TT and FF              +22.7, +10.9, +3.7  +22.7, +10.9, +3.7
Placed cells                       60,417              60,417
Power at TT                        90.2 mW             90.2 mW
Static IR drop, VDD and VSS        1.80%, 1.74%        1.80%, 1.74%
Bench items                        14 of 14            15 of 15
Gate-level runs                    20 of 20            22 of 22
Coverage, lines and branches       99.5%, 99.4%        99.5%, 99.4%
Mutants, all and control           96.7%, 95%          96.7%, 95%
Synthesized cells (``size``)       45,264              45,148
Trunk wire beyond pin access       19 nets, 44.6 um    19 nets, 44.6 um
=================================  ==================  ==================

``rel14`` is the same as one command: ``make signoff`` in a fresh clone of
d4b5b31 with an empty build folder and no settings on the command line. It
took 2 h 10 min with a peak of 27.6 GB, ended in the same verdict and the
same 16 figures in ``runs/signoff.csv``, and its own checks read as
``eco1b``'s::

    SUMMARY OPEN SIGNOFF PASS siov_engine_eco1: 30 passed; not applicable: antenna, levels,
      faults, record, 1 of 17 own checks open: clock-report

.. figure:: 14-eco1.png

   ECO 1's database from ``rel14`` (``scripts/layout_picture.py``): macros in
   brown, standard-cell density in blue, the same layout as ``rel12b``.

The own checks of both runs: 16 of 17 pass, among them ``powerup`` (20 of 20 random
starts), ``test-powerup`` (the frozen RTL fails 6 of 20 on
``count_within_size``), ``fourstate`` with the assertion-enable probe and
its bad input, and ``bench`` (11 of 11 runs with the slot guard).
``clock-report`` fails on the trunk wires as in ``rel12b``, and the clock-wire
report written from ``rel13``'s database equals ``doc/clock_wires.rst``.

Not run
-------

``signoff run --release`` was not run on ECO 1. No four-state simulator here runs
concurrent assertions, so the four-state case rests on the probe of the
disable terms and not on the assertions themselves.
