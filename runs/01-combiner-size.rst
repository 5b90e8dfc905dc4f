Combiner size from the first synthesis
======================================

Run ``synth64``, RTL of commit 5396bb3 (``COMBINER_ENTRIES`` = 64), with the
flow scripts of the working tree before their first commit, which were still
changing at the time. The logs of this run were not kept, so the figures
below are as they were read from its reports then, and the run cannot be
repeated exactly.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - At 64 entries
   * - Cells after synthesis, macros included
     - 50,060
   * - Flops
     - 15,674
   * - Synthesized cell area
     - 17,133 um2, macros included
   * - Cells after placement, without taps
     - 58,729
   * - Setup WNS at placement, graded slow corner
     - -37 ps (``siov_qstate_cpl`` read data into the message-table bank
       enable)

Placement and repair added about 8,700 buffers. Each combiner entry costs
39 flops and about 120 cells, so no accepted size reaches 50,000 placed
cells and the smallest one comes nearest.

Decision
--------

``COMBINER_ENTRIES`` is 32 from commit fb0aa2f on. The bench passes
unchanged at 32 entries, with ``throughput_pct`` at 100 and the combiner-full
case at the new size. The placement at 32 entries is recorded in
``02-first-placement.rst``.
