Trunk routing ahead of the signal nets, and spare cells
=======================================================

Cause
-----

In ``route36`` 13 trunk nets of ``clk``, all from a mid buffer into leaf
drivers, had 18.2 um of wire below M6 beyond the pin allowance. A read of
the guides of ``5_1_grt.odb`` and the routed wires shows that the detailed
router leaves the guides there. ``clk_mid79`` has 4.0 um of M4 at
y = 98.5 um between leaf drivers at x = 121.4 and 125.4 um, and the routing
cells between them have guides on M6 and M7 only. Between two pins a few
um apart, a low wire costs the router less than two via stacks to M6.

Fix
---

``flow/trunk_route.tcl`` routes the 176 trunk nets alone before the other
nets. Every other signal net is held as a special net without guides, and
M2 to M5 are blocked except in a window round each trunk pin. The trunks
are then held as special wires while the flow routes the rest, and
``flow/trunk_release.tcl`` gives them back. The held-net procedures are
those of the routed-block repair, now in ``flow/held_nets.tcl``. Pin access
is cleared before each detailed route: without that, the first trial
stopped with maze failures and the second crashed writing its access
points back (``dbITerm::setAccessPoint``).

Trials on ``route36``'s global route, trunk step only, 10 to 14 threads.
Low wire is measured on the held shapes, which count the patches too, so
it reads a little above ``scripts/clock_wires.py``:

=======  ===============  ==========  ===========  ============  =========
Trial    Windows (um)     Iterations  Violations   Nets over     Excess
=======  ===============  ==========  ===========  ============  =========
route36  none (with all)  -           0            13            18.2 um
trunk3   none, trunks     4           0            17            26.3 um
trunk4   0.6 by 0.8       4           0            3             4.0 um
trunk5   0.3 by 0.5       12          10, fell back -            -
=======  ===============  ==========  ===========  ============  =========

The trunk step's log in ``trunk4``::

    trunk_route: 176 trunk nets, 61456 other nets held
    trunk_route: 1855 pin windows, 13088 blockages on M2 to M5
    [INFO DRT-0199]   Number of violations = 413.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    trunk_route: 176 trunk nets routed and held

No layout picture was made of these trials, since only the trunks were
routed. The pending row's key is now ``clock-report``, the own check that
fails on it, so that the summary of ``make signoff`` finds it.

Routed alone without windows, the trunks are no better, so the cost model
and not congestion takes them low. With windows of 0.6 um either side and
0.8 um above and below each pin, the trunk step took 20 minutes and
18 GB. The three nets still over (``clk_mid129``, ``clk_mid79``,
``clk_mid55``) have pins close enough that their windows join, and the
router runs up to 1.9 um of M4 inside them. Smaller windows did not
converge in twelve iterations, and the step then fell back to routing the
trunks with the rest, as the flow does on any open or violation.

Not run: the detailed route of the other nets with the trunks held, the
repair, sign-off and the clock-wire check on such a layout.

Spare cells
-----------

Trial ``spare1`` ran placement and the clock tree with the 900 spare cells
of the specification at 4 threads. The floorplan check passed with 60 of 60
groups, every input tied and every spare within 2.55 um of its grid point,
and failed once on a planted floating input. The tree built with the spare
flops on leaf buffers (no ODB-0370), the chain file was byte-identical to
``route36``'s, and worst setup after the tree's repair was +7.2 ps (route36
+5.6), hold +5.8 ps (+6.0).
