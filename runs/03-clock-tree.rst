First clock trees
=================

Five clock-tree runs on the placement of ``place32``, each with
``make cts NUM_CORES=8``. Figures are from the flow's logs and from
``report_clock_latency`` on the saved database at the graded slow corner,
with placement parasitics and clock wires estimated as M6. None of them is
from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers (log)
     - Hold after repair (ps)
     - Setup after repair (ps)
     - ``clk`` latency (ps)
     - ``clk`` skew (ps)
   * - ``cts32a``
     - stock tree of BUFx12, SRAM clock pins joined to the nearest leaf net
     - 8,892
     - -89.3
     - +6.5
     - 377 to 749
     - 372
   * - ``cts32b``
     - a BUFx12 beside each SRAM, fed from the nearest net of the free tree
     - 12,247, then stopped (RSZ-0060)
     - -
     - -
     - -
     - 294 (setup skew)
   * - ``cts32c``
     - as ``cts32b``, no insertion-delay padding, HB delay cells allowed in
       hold repair
     - 7,741
     - -1.5
     - +6.8
     - 290 to 568
     - 277
   * - ``cts32d``
     - as ``cts32c``, with the wide clock gates cloned into clusters of 32
       registers (``flow/clock_gate_clone.tcl``)
     - 88
     - +4.5
     - +21.7
     - 335 to 561
     - 226

A fifth run, ``cts32e``, cloned every gate into clusters of 16, sized the
gates to ICGx3 and built trees on the two root nets only
(``-clk_nets "clk reg_clk"``), so that each gate drove its cluster directly.
Before repair it read -150.6 ps of setup, -141.3 ps of hold at 5,422
endpoints and a setup skew of 206 ps. It was stopped there and its settings
were not kept.

The hold-buffer figures are the repair's own summary line
(``RSZ-0032 Inserted N hold buffers``), which counts only its last round. The
databases of ``cts32c`` and ``cts32d`` hold 10,134 and 7,200 cells named
``hold*`` respectively, so those are the real counts. The database of
``cts32a`` was overwritten and was not counted.

``cts32d`` (commit 9d6b1e9, ``NUM_CORES=6``) is the tree that goes on to
routing. Its ``reg_clk`` tree spans 88 to 207 ps, a skew of 119 ps.

Diagnosis
---------

In ``cts32a`` the latest pin was the clock of message-table bank 0, which
hung 133 um from the leaf buffer that drove it, because no register of the
free tree lies in the northwest. Its own buffer in ``cts32b`` removed that
wire from the leaf net, but the buffer still starts from a net about 120 um
away.

The rest of the skew comes from the structure of the tree. In ``cts32c`` a
free register is reached through the root and three buffer levels (290 ps),
while a register behind a clock gate is reached through the root, two
levels, a leaf buffer, the gate and three more levels below it (568 ps).
The gates of the wide registers (the 704-bit ingress and payload stages and
the 713-bit FIFO entries) each drive about 700 flops, so their subtrees are
as deep as the free tree. The builder's padding in ``cts32a`` put six
delay buffers ahead of the free registers but still left them 100 ps apart
from the gated ones. The wire from the ``clk`` pin to the root buffer at
the middle of the block adds about 130 ps before the first branch.

The hold repair is mostly on shift paths (``SI`` pins), because chains are
stitched by placement across branches that are far apart in arrival.

Fix
---

``cts32d`` clones each gate that drives more than 32 registers, one clone for
each cluster of nearby registers, found by splitting the cluster's box in
half along its longer side. 45 of the 111 gates were split into 449 clones.
A gated register is then reached through the tree, its clone and at most
one buffer, about as deep as a free register. The clones share the original
gate's clock, enable and test enable, so the logic is unchanged and the RTL
keeps one gate for each enable. The hold buffers fell from 10,134 to 7,200
and the repair met its margin, but most of the remaining ones are still on
shift paths, so chains ordered by clock leaf remain worth doing.

``scripts/scan_shift.sh`` on the database of ``cts32d`` shifted through all
16 chains (``SCAN PASS 16 chains``), so the clones and hold buffers left
every chain whole.

The spread of arrival is still 226 ps, from 335 ps at the DMA context
registers to 561 ps at the pending words of the interrupt generator in the
northwest, so insertion delay and skew remain open.

Next
----

- Put the root buffer at the ``clk`` pin and run the trunk to the middle of
  the block on M7.
- Give the northwest macros a branch of their own from the trunk.
- Order each chain by clock leaf after the tree is built, so that
  neighbouring flops share a leaf and shift paths need no hold buffers.
- Measure the spread by region at every corner from extracted parasitics,
  and give the late northwest branches a shorter path from the root.
