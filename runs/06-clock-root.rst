Clock root and gated branches
=============================

These runs rebuilt the clock tree on one placement (the one ``make ci``
builds, equal to that of ``place32``), each in a worktree of its own with
``NUM_CORES`` of 3 or 4. The latency figures come from
``report_clock_latency`` at the graded slow corner with placement
parasitics and clock wires estimated as M6, read by one script on each
saved database, so they compare with each other and with ``cts32d``, not
with extracted figures.

Root wire
---------

The extracted clock path of ``route32`` showed six small buffers between
the ``clk`` pin and the root buffer of the tree, all added by the tree
builder's own clock-net repair (``-repair_clock_nets``)::

     1    0.8   10.6    2.7    2.7 ^ clk (in)
     1    3.8   28.8   29.4   32.1 ^ wire29269/Y (BUFx2_ASAP7_75t_L)
     1    3.8   25.4   29.4   61.5 ^ wire29268/Y (BUFx2_ASAP7_75t_SL)
     ...
     1    7.9   34.4   30.7  168.4 ^ wire29264/Y (BUFx3_ASAP7_75t_SL)
     4   26.6   41.9   46.1  214.4 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)

``flow/cts_pre.tcl`` now drives the pin's net through two BUFx24, one at
the pin and one halfway to the centre of the clock sinks, and the repair
option is gone. The tree builder skips the two single-sink nets and starts
its tree at the second buffer. The root buffer's output now comes at 147 ps
instead of 214 ps.

Gated branches and SRAMs
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the one before
     - ``clk`` latency (ps)
     - Skew (ps)
     - Setup, hold after repair (ps)
     - ``hold*`` cells
   * - ``cts32d``
     - (``runs/03-clock-tree.rst``)
     - 334.6 to 560.6
     - 226.0
     - +21.7, +4.5
     - 7,200
   * - ``cts32f``
     - root buffers at the pin, no clock-net repair
     - 250.3 to 603.5
     - 353.2
     - +16.4, -15.4
     - 7,766
   * - ``cts32g``
     - as ``cts32f``, with the builder's insertion-delay balancing
     - 190.3 to 630.5
     - 440.2
     - +5.6, +4.2
     - 7,374
   * - ``cts32h``
     - as ``cts32f``, with ``-balance_levels``
     - same as ``cts32f``
     - same
     - same
     - stopped
   * - ``cts32i``
     - as ``cts32f``, each SRAM clocked by a buffer that the tree reaches
       as a sink
     - 253.4 to 596.9
     - 343.5
     - +18.6, +5.5
     - 7,839

The latest pin in every one of them is a register of the interrupt
generator's pending words in the northwest. Each word has its own clock
gate (ICGx1) with 32 registers, so the word was never split, and the gate
stays where the placer put it, beside its enable logic. The tree builder
puts the root buffer of the word's subtree at the centre of the registers,
and the gate drives the wire between them::

     1   16.0  255.6  124.6 1508.0 ^ u_egress_path.u_irq.u_pending.g_word[26].u_gate.u_gate/GCLK (ICGx1_ASAP7_75t_R)
     4   16.5   37.9   73.4 1581.4 ^ clkbuf_0_u_egress_path.u_irq.u_pending.g_word[26].u_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)

The same wires gave the worst hold misses before repair, since the gate's
registers were clocked 100 to 200 ps after their neighbours.

Two ways of shortening that wire were tried on the tree of ``cts32i``:

- ``cts32j`` split every gate into clusters of at most 32 registers within
  20 um and moved every gate to the centre of its registers. The first
  attempt read -561.7 ps of setup before repair. The gates' enable nets,
  now long, had been buffered with chains of HB1xp67 hold cells, because
  the platform's list of barred cells is applied only after the tree
  step's first hook. ``flow/clock_gate_clone.tcl`` now applies it itself.
  With the list applied the enable of one pending-word clone still crossed
  20 wire buffers (536 ps), and setup read -328.2 ps before repair. The
  run was stopped.
- ``cts32k`` split every gate into clusters within 40 um, left the gates
  that were not split in place and gave every gate the drive of an
  ICGx4. The latency spread fell to 259.6 to 473.3 ps (213.7 ps) before
  repair, but the pending words, now split too, again had enable chains
  (setup -269.6 ps before repair). The run was stopped.

Splitting a 32-register gate only moves the long wire from the gated
clock, which the tree builder buffers with BUFx12, to the enable, which
the repair buffers with BUFx2. The flow (commit 80baae3) therefore splits
only the gates with more than 32 registers, into clusters within 40 um (the
leaf diameter of the tree builder), and gives every gate an ICGx4 to drive
the wire to its subtree. ``cts32l`` built that tree on a fresh placement
(``make route BUILD=build/flow-full NUM_CORES=8``, byte for byte the
placement of ``place32``):

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` latency (ps)
     - Skew (ps)
     - Setup, hold before repair (ps)
     - Setup, hold after repair (ps)
     - ``hold*`` cells
   * - ``cts32d``
     - 334.6 to 560.6
     - 226.0
     - +21.6, -113.5
     - +21.7, +4.5
     - 7,200
   * - ``cts32l``
     - 255.6 to 506.8
     - 251.2
     - -12.2, -153.8
     - +12.5, +6.3
     - 7,955
   * - ``cts32m``
     - 269.5 to 481.5 (before repair)
     - 212.1
     - -2.7, -109.7
     - see below
     - see below

The ICGx4 of a pending word now takes 61 ps instead of 125 ps, and the
latest arrival fell by 54 ps, but the earliest fell further, so the skew
did not improve. Every gated register is still reached through a leaf
buffer of the main tree, its gate and two more buffer levels that the tree
builder puts below every gate, about 150 ps more than a free register.

``cts32m`` (a worktree of 80baae3 with one change in ``flow/cts_pre.tcl``
and ICGx5 gates) asked the tree builder for trees only on the two root nets
and below the 39 gates whose registers are more than 32 or spread wider
than 40 um (``-clk_nets``). Every other gate, the clones included, drives
its registers directly, the way a leaf buffer does. The tree builder takes
the names literally, so they are passed without Tcl quoting: a name with
brackets, quoted, stopped it with ``CTS-0056``. Before repair it had 2,229
fewer cells than ``cts32l``, and the spread of arrivals and the hold misses
were both smaller. The pending words, whose gates keep their subtrees, are
still the latest registers.

After repair the tree of ``cts32m`` read -2.7 ps of setup and +6.3 ps of
hold at placement with 5,979 ``hold*`` cells (7,955 in ``cts32l``), and
its global route had no overflow (setup +6.1 ps, hold +3.9 ps, 70,154
cells, 708,178 um of wire). But 966 register clock pins then missed the
100 ps slew limit, up to 232.9 ps at the combiner's entries, because an
ICGx5 cannot drive 32 registers spread over 40 um, whereas the BUFx12 leaves of ``cts32l``
left 76 pins over, by 1 ps at most. ``cts32m`` was therefore not taken
into the flow. Gates that drive their registers directly need clusters
of about 12 registers, or a leaf buffer each, which brings back one of the
two levels.

.. list-table::
   :header-rows: 1

   * - Global route
     - ``cts32l``
     - ``cts32m``
   * - Overflow
     - 0
     - 0
   * - Setup, hold after repair (ps)
     - +7.1, +3.9
     - +6.1, +3.9
   * - Hold buffers added at global route
     - 1,775
     - 2,357
   * - Standard cells, taps included
     - 73,530
     - 70,154
   * - Pins over the slew limit
     - 76
     - 1,020
   * - Wire length (um)
     - 720,677
     - 708,178

``cts32n`` keeps the direct drive of ``cts32m`` but with small clusters.
Only gates with more than 32 registers are split, now into clusters of at
most 12 registers within 20 um, each driven by its ICGx5 without a subtree.
Every other gate keeps a subtree when its registers are more than 12 or
spread wider than 20 um (66 gates), so the pending words keep their
enables short. At placement it read 274.7 to 491.1 ps (216.3 ps of skew),
+12.3 ps of setup and +7.3 ps of hold after repair with 6,343 ``hold*``
cells. Its global route had no overflow, setup +4.8 ps, hold +4.9 ps, 95
pins over the slew limit by 1.2 ps at most, 71,356 cells with taps and
713,034 um of wire. It is now the flow's tree, and it has not been routed
in detail yet.

Not measured yet: any of these trees with extracted parasitics, the
clock-wire layers of any routed tree after ``route32``, and the scan shift
on any of them.
