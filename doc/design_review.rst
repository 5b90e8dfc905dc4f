Design review
=============

The plan was reviewed twice before the RTL was written, each time against the
requirements and the plan alone. Every finding below was worked through as a
concrete case. The fix is in the engine specification or the interface
specification, and the last column names the testbench run or flow run that
covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A registered ``enq_ready`` repeats or drops a transfer. With
       ``enq_ready`` held high, beat B1 is taken at edge 5, the engine
       learns it only after edge 5 and offers B1 again at edge 6.
     - serious
     - A ready input drives only the load enable of its own output register.
     - ``test=backpressure``: random ready on every output, the scoreboard
       fails on a duplicated or lost transfer
   * - R2
     - A register-port reset alone lets a stale acknowledge complete the next
       access. Access B arrives in the first cycle after the reset and gets
       A's acknowledge and data.
     - serious
     - The core raises no acknowledge for an access whose request level has
       fallen. After its reset the front end takes no request until the
       synchronized acknowledge reads low.
     - ``test=reg_reset``: reset in the middle of an access, then an access
       in the first cycle after the reset
   * - R3
     - Partial writes to the tables without a write mask overwrite the row
       partner, and a mask clear that races a completion loses the MSI.
     - serious
     - Context and message-table writes are a read and a merged write in two
       adjacent slots with the owning ports held. Pending bits are flops,
       set and tested in one stage, and message-table accesses travel the
       interrupt pipeline in order with completions.
     - ``test=races`` (context write beside its row partner's traffic),
       ``test=interrupts`` (mask clear against a completion)
   * - R4
     - A reset that is sampled synchronously misses a pulse shorter than a
       period, and accepts beats for three edges after ``rst_n`` falls.
     - serious
     - The reset is caught by flops with asynchronous set and clear, so any
       pulse is seen. It then acts on clock edges (see S3): ready and valid
       are low after the second edge, and beats taken on the first two edges
       are discarded with the rest of the domain's work.
     - ``test=core_reset``: short and long pulses in mid-traffic, a transfer
       in the first cycle after each
   * - R5
     - Doorbells and completions share one register-file port, so either
       ingress runs at half rate or completions starve.
     - serious
     - The queue state is split by stream into a doorbell half and a
       completion half, two register files each, two queues a row through
       ``wmask_in``.
     - ``test=workload``: doorbells and completions to the same queues at
       full rate, ``throughput_pct`` of 100
   * - R6
     - MSI writes on the DMA lanes take DMA slots and can't be told from
       tagged requests.
     - serious
     - MSI writes leave on their own lane 2, after every DMA request
       accepted before their cause.
     - ``test=workload`` (completions with both DMA ports at full rate),
       ``test=interrupts`` (ordering behind a blocked lane 0)
   * - R7
     - Back-to-back doorbells to one queue never combine when an entry can
       be issued on the edge after its allocation.
     - serious
     - An entry is issued no earlier than the second edge after its
       allocation, so a steady stream leaves with counts of two.
     - ``test=combiner``: steady stream with ``db_ready`` high, and the
       issue-cycle case
   * - R8
     - The area estimate left out the scan flops, so 52% utilization could
       not be met.
     - serious
     - Starting utilization is counted after the scan swap, and the core is
       sized from the first synthesis.
     - Floorplan check in CI, which reports starting utilization and aspect
       ratio
   * - R9
     - Raising ``COMBINER_ENTRIES`` to reach a cell count adds logic to
       reach a size.
     - rejected
     - No change. The entries are the sizing parameter that the
       requirements name, and more entries hold more queues while
       ``db_ready`` is low.
     - ``test=combiner``: combiner full at the chosen size
   * - R10
     - A register access during initialization waits longer than 16 cycles.
     - minor
     - Register accesses wait for initialization, and the bound counts from
       its end.
     - ``test=core_reset``: a register access pending across a core reset
   * - R11
     - Four lookup macros with channels do not fit the 54 um region.
     - minor
     - The lookup SRAMs are placed as two facing pairs in a 62 um region.
     - Floorplan check in CI, which reports macro orientation and channels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A doorbell waiting in the combiner survives the reassignment of its
       queue. With ``db_ready`` low, queue 7 is disabled, given to another
       interface and enabled, and the old tail then leaves for the new
       owner.
     - serious
     - A write that leaves a queue disabled travels the doorbell pipeline,
       deletes the queue's waiting entries, and is acknowledged only when no
       doorbell of the queue is in the output register.
     - ``test=combiner``: disabling write while doorbells of the queue wait
   * - S2
     - A register-port reset during a waiting write clears the held address
       and data, and the core then writes a wrong entry.
     - serious
     - The core copies the held fields when it first sees the request and
       starts the access only if the request is still high three cycles
       later. It starts no new access until the old one has ended.
     - ``test=reg_reset``: short and long resets in the waiting window; the
       entry holds the old value or the new one
   * - S3
     - An asynchronously asserted reset forces ready and valid low inside a
       neighbour's setup window.
     - serious
     - The caught reset passes through plain flops, so ready and valid
       change only on edges. Ready and valid flops enter reset one cycle
       before the logic behind them.
     - ``test=core_reset``, and the timing of the reset paths in sign-off
   * - S4
     - A mask clear while lane 2 is blocked either loses the MSI or holds up
       register access far beyond 16 cycles.
     - serious
     - The write completes, the pending bit stays set, and the vector is
       sent from a retry set when lane 2 has room.
     - ``test=interrupts``: mask clear with ``pcie_rq2_ready`` held low
   * - S5
     - The merged-write count overflows its field while ``db_ready`` is low.
     - serious
     - ``db_data`` has a 7-bit count. A full entry takes no more merges, and
       a doorbell merges only into the newest entry of its queue.
     - ``test=combiner``: more than 127 doorbells to one queue while
       ``db_ready`` is low
