Interface specification
=======================

This document gives everything that can be seen at the ports and registers of
``siov_engine``. A testbench written from it alone can predict every output,
or the set of outputs that the engine is free to choose between. The design
behind the ports is described in the engine specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, at most 900 MHz (1.111 ns). Every port except the register
       port is sampled and driven on its rising edge.
   * - ``reg_clk``
     - Register-port clock, at most 200 MHz (5.0 ns), asynchronous to
       ``clk``. ``clk`` must run at least four times as fast as ``reg_clk``.
   * - ``rst_n``
     - Core reset, active low, asynchronous at the pin.
   * - ``reg_rst_n``
     - Register-port reset, active low, asynchronous at the pin.
   * - ``scan_en``, ``test_mode``
     - Test controls. Both must be low in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Scan chains, used only with ``scan_en`` high.

Each reset is caught asynchronously, so a pulse of any width on ``rst_n`` or
``reg_rst_n`` resets its domain, and then acts on the logic synchronously.
Counting rising edges of the domain's clock from the first edge after the
reset pin falls (edge 1):

.. list-table::
   :header-rows: 1

   * - Edge
     - Effect
   * - 1 and 2
     - Transfers still complete at the ports. They are discarded with every
       other transfer that the domain holds.
   * - 2
     - Every ready and valid output of the domain is low after this edge.
   * - 3
     - The rest of the domain is in reset.

If the pin falls inside the setup window of an edge, each effect can come one
edge later. After the pin rises, the domain leaves reset on the third or
fourth edge. A core reset is then followed by initialization, which writes
zeros to every table. Initialization takes 260 cycles or fewer, and every
ready output stays low until it ends. A core reset therefore clears every
table, the pending bits, the error counters and the combiner.

The first cycle in which a ready output is high again is the first cycle in
which a transfer can be accepted, and the engine accepts a transfer in that
cycle.

Handshake ports
---------------

Every streaming port uses valid and ready. A transfer takes place on a rising
edge of ``clk`` at which both are high. A sender holds valid and the data
stable until the transfer. The engine's ready outputs are registered and do
not depend on its valid inputs in the same cycle. Its valid outputs do not
depend on the ready inputs in the same cycle, and a valid output, once high,
stays high with the same data until the transfer.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Direction of data
   * - PCIe posted writes
     - ``pcie_wr_valid``, ``pcie_wr_ready``, ``pcie_wr_data[511:0]``,
       ``pcie_wr_hdr[127:0]``, ``pcie_wr_be[63:0]``
     - in
   * - Tagged requests, lanes 0 and 1
     - ``pcie_rq0_valid``, ``pcie_rq0_ready``, ``pcie_rq0_data[159:0]``, and
       the same for ``pcie_rq1_``
     - out
   * - MSI writes, lane 2
     - ``pcie_rq2_valid``, ``pcie_rq2_ready``, ``pcie_rq2_data[159:0]``
     - out
   * - Enqueue payload
     - ``enq_valid``, ``enq_ready``, ``enq_payload[703:0]``, ``enq_iface[8:0]``
     - out
   * - DMA request ports 0 and 1
     - ``dma0_valid``, ``dma0_ready``, ``dma0_hdr[127:0]``, and the same for
       ``dma1_``
     - in
   * - Doorbells
     - ``db_valid``, ``db_ready``, ``db_data[31:0]``
     - out
   * - Completion events
     - ``cpl_valid``, ``cpl_ready``, ``cpl_event[15:0]``
     - in

With every sink ready, the engine accepts one posted write and one request
on each DMA port in every cycle, indefinitely, for any mix of doorbells,
enqueues, DMA requests and completions. It also accepts one completion in
every cycle while lane 2 drains. Register accesses to a table take slots from
that table's traffic, and a read of ``PENDING`` takes one slot from the
completions (see Register accesses).

``pcie_wr_ready`` is registered, so the engine keeps room for every posted
write that may still arrive. The east FIFO holds six enqueues, the one that
drives the enqueue port included, and the combiner holds ``COMBINER_ENTRIES``
entries, of which ``COMBINER`` gives the number in use. An entry is free when
it is not in use and is not reserved for a doorbell or enqueue that has been
classified but not yet placed or dropped. An enqueue beat never waits for a
doorbell or the reverse while the east FIFO and the combiner each have three
or more free entries. With two free entries in either, the port accepts at
most two beats in three cycles, and with one free entry at most one. With
none, ``pcie_wr_ready`` stays low.

PCIe posted writes
------------------

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``pcie_wr_hdr``
     - Field
   * - 63:0
     - Byte address
   * - 73:64
     - Length in 32-bit words
   * - 74
     - PASID present
   * - 94:75
     - PASID
   * - 95
     - Privileged
   * - 111:96
     - Requester ID
   * - 127:112
     - Reserved, passed through

Data is aligned to a 64-byte boundary. Byte ``n`` of the beat is
``pcie_wr_data[8n+7:8n]`` and is enabled by ``pcie_wr_be[n]``. The engine
decodes only address bits 23 to 0.

Classification
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Address[23:21]
     - Other conditions
   * - Doorbell
     - 000
     - Address[11:0] is 0, length is 1, ``pcie_wr_be`` is ``64'hF``
   * - Enqueue
     - 001
     - Address[5:0] is 0, length is 16, every byte enabled, PASID present
   * - Other
     - any
     - Any write that is neither of the above

An other write is dropped and counted in ``ERR_OTHER``.

Doorbells
~~~~~~~~~

Doorbell page ``address[20:12]`` belongs to interface ``address[20:12]``. The
written word is ``pcie_wr_data[31:0]``, with the tail in bits 15:0 and the
queue in bits 24:16. Bits 31:25 are ignored.

A doorbell is checked against the doorbell half of its queue's state (see
Tables), in this order, and the first failing check drops it:

.. list-table::
   :header-rows: 1

   * - Check
     - Counter when it fails
   * - The queue is enabled
     - ``ERR_DISABLED``
   * - The queue's interface equals the page's interface
     - ``ERR_NOT_OWNER``
   * - The tail is below the queue size, 2 to the power ``log2size``
     - ``ERR_TAIL_RANGE``

A ``log2size`` of 16 or more allows every tail. A doorbell that passes writes
its tail into the queue state and goes to the combiner.

Enqueues
~~~~~~~~

The PASID selects one of 256 sets of the PASID table:

``set = pasid[7:0] ^ pasid[15:8] ^ {4'b0000, pasid[19:16]}``

Each of the four ways of the set is a 32-bit entry (see Tables). A way whose
bits 30 to 0 have odd parity is a parity error. If any way of the set has a
parity error, the enqueue is dropped and counted in ``ERR_PARITY``. Otherwise
a way hits when it is valid and its PASID equals the enqueue's. The lowest
way that hits gives the interface. With no hit the enqueue is dropped and
counted in ``ERR_PASID_MISS``.

An enqueue that hits leaves on the enqueue port:

.. list-table::
   :header-rows: 1

   * - Port bits
     - Content
   * - ``enq_payload[511:0]``
     - ``pcie_wr_data``
   * - ``enq_payload[639:512]``
     - ``pcie_wr_hdr``
   * - ``enq_payload[703:640]``
     - ``pcie_wr_be``
   * - ``enq_iface[8:0]``
     - Interface of the hit

Enqueues leave in the order in which they were accepted. If ``enq_ready`` has
been high on every edge since the oldest enqueue still in the engine was
accepted, an enqueue accepted on edge k is offered by edge k+6 at the latest,
that is, ``enq_valid`` is high with its payload when sampled on edge k+6.

Doorbell combining
------------------

Each doorbell that passes its checks is combined with earlier doorbells of
its queue that have not been issued. The combiner holds ``COMBINER_ENTRIES``
entries (32 in this build). An entry holds a queue, the latest tail and a
count of the doorbells merged into it.

.. list-table::
   :header-rows: 1

   * - Bits of ``db_data``
     - Field
   * - 15:0
     - Latest tail
   * - 24:16
     - Queue
   * - 31:25
     - Count of merged doorbells, 1 to 127

The rules, taking a doorbell that reaches the combiner on edge k:

- It merges into the newest entry of its queue if that entry holds fewer than
  127 doorbells and is not being issued on edge k. The entry takes the new
  tail and its count grows by one.
- Otherwise it allocates a new entry with a count of one.
- An entry allocated on edge k can be issued on edge k+2 or later, so a
  doorbell that reaches the combiner on the next edge always merges.
- Entries are issued oldest first. An entry is issued on the edge at which it
  enters the output register that drives ``db_valid`` and ``db_data``.
- When no entry is free, ``pcie_wr_ready`` stays low and every posted write
  waits (see Handshake ports).

A steady stream of doorbells to one queue with ``db_ready`` high therefore
leaves as doorbells with a count of two. For each queue, the counts of its
issued doorbells add up to the number of doorbells that passed their checks,
in order, and each issued tail is the tail of the last doorbell merged into
it. Doorbells of different queues leave in the order in which their entries
were allocated.

DMA tagging
-----------

.. list-table::
   :header-rows: 1

   * - Bits of ``dma0_hdr`` and ``dma1_hdr``
     - Field
   * - 63:0
     - Address
   * - 73:64
     - Length in 32-bit words
   * - 74
     - Write (1) or read (0)
   * - 83:75
     - Queue
   * - 127:84
     - Passed through

Only the queue is interpreted. Each request leaves on the lane of its port
(port 0 on lane 0, port 1 on lane 1), in the order in which it was accepted,
with the tag taken from the queue's DMA context entry:

.. list-table::
   :header-rows: 1

   * - Bits of ``pcie_rq0_data`` and ``pcie_rq1_data``
     - Field
   * - 127:0
     - The request header, unchanged
   * - 147:128
     - PASID
   * - 148
     - PASID valid
   * - 149
     - Privileged
   * - 150
     - Execute
   * - 159:151
     - Interface

When the context entry is valid, the tag carries its PASID, privileged,
execute and interface fields with PASID valid set. When it is not valid, the
tag is all zeros.

Completions and MSI writes
--------------------------

``cpl_event[8:0]`` is the queue and ``cpl_event[15:9]`` the number of
descriptors completed (0 to 127). Each completion advances the queue's head
by that number, modulo the queue size (2 to the power ``log2size`` of the
completion half, at most 65,536). If the queue's interrupt is enabled, the
engine then reads message entry ``vector`` of the queue:

- if the entry is unmasked, it sends one MSI write;
- if the entry is masked, it sets the vector's pending bit.

A completion for a queue whose interrupt is disabled only advances the head.

An MSI write leaves on lane 2:

.. list-table::
   :header-rows: 1

   * - Bits of ``pcie_rq2_data``
     - Field
   * - 63:0
     - Message address
   * - 73:64
     - Length, always 1
   * - 74
     - Write, always 1
   * - 127:75
     - Zero
   * - 159:128
     - Message data

A vector whose pending bit is set while its entry is unmasked is sent as one
MSI write, and its pending bit is cleared when that write is queued for lane
2. This happens when a register write clears the mask of an entry whose
pending bit is set. If lane 2 has no room at that moment, the register write
still completes, the pending bit stays set and the MSI write is sent as soon
as there is room. If a vector is masked again before the MSI write of its
mask clear has left, that write is either sent or held, with the pending bit
set, until the mask is cleared again. If the message address or data of the
vector is rewritten after the mask clear and before that write has left, the
write carries the old or the new value of each word. Pending bits never set
themselves and no MSI write is sent twice for one pending bit. A completion
for an unmasked vector whose pending bit is still set sends one MSI write for
both and clears the bit.

Ordering. An MSI write leaves lane 2 only after every DMA request that was
accepted on either DMA port at an earlier edge than its cause has left lane 0
or lane 1. The cause is the completion for a direct MSI write, and the
register write that cleared the mask for one sent from a pending bit. A DMA
request accepted on the same edge as the cause may leave before or after the
MSI write. MSI writes of completions leave in the order of their causes. MSI
writes sent from pending bits after mask clears can leave in any order among
themselves. Against the MSI writes of completions they keep the order of
their causes.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request level
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - Word address
   * - ``reg_wdata[31:0]``
     - in
     - Write data
   * - ``reg_ack``
     - out
     - Acknowledge level
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high after a read

Every signal is sampled and driven on the rising edge of ``reg_clk``. An
access is a four-phase handshake:

1. With ``reg_ack`` low, the requester drives ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` and raises ``reg_req``. It holds them stable until
   ``reg_ack`` rises, or until it withdraws the access.
2. The engine performs the access and raises ``reg_ack``.
3. The requester lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The next access can start once it is low.

The requester can withdraw an access by lowering ``reg_req`` before
``reg_ack`` rises. A withdrawn access is performed completely or not at all,
and never after a later access. ``reg_ack`` can still rise for it on the
first ``reg_clk`` edge that samples ``reg_req`` low, and on no later edge. If
it rises, the access was performed, a read returns its data, and the
handshake ends with phase 4. Otherwise the next access can start at once.

Every access to an unmapped address is acknowledged, a write is ignored and a
read returns zero.

A table access waits at most 16 ``clk`` cycles for its slot, counted from the
end of initialization, except the disabling write of a queue, which also
waits for the doorbell output register as described below.

Resets and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register-port reset alone leaves the core running, and ``reg_ack`` is low
from the second ``reg_clk`` edge after ``reg_rst_n`` falls. An access that the
reset cuts short is either performed completely, with its own address and
data, or not at all, and it is never acknowledged. After the reset ends the
register port takes no request until the core has finished that access. An
access that starts in the first cycle after the reset ends is then carried
out normally.

A core reset alone does not reset the register port. An access that the core
performed before the reset acted can still be acknowledged up to three
``reg_clk`` edges after ``rst_n`` falls. Initialization then clears what it
wrote. From the fourth edge ``reg_ack`` is low, and every other access that
is waiting or starts during the core reset is carried out after
initialization, on the cleared tables, and acknowledged then.

Registers
---------

Addresses are word addresses on ``reg_addr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x0000``
     - ``IDENT``
     - read
     - ``0x5349_0100``
   * - ``0x0001``
     - ``COMBINER``
     - read
     - Bits 7:0 ``COMBINER_ENTRIES``. Bits 23:16 count the entries that hold
       doorbells not yet issued. A deleted entry counts until it reaches the
       head of the order. The doorbell in the output register is not
       counted. For one cycle after a doorbell enters the output register,
       or merges into the entry at the head of the order, the count can be
       one higher.
   * - ``0x0010``
     - ``ERR_PASID_MISS``
     - read, write clears
     - Enqueues with no PASID hit
   * - ``0x0011``
     - ``ERR_PARITY``
     - read, write clears
     - Enqueues that met a parity error
   * - ``0x0012``
     - ``ERR_NOT_OWNER``
     - read, write clears
     - Doorbells to a queue of another interface
   * - ``0x0013``
     - ``ERR_DISABLED``
     - read, write clears
     - Doorbells to a disabled queue
   * - ``0x0014``
     - ``ERR_TAIL_RANGE``
     - read, write clears
     - Doorbells with a tail out of range
   * - ``0x0015``
     - ``ERR_OTHER``
     - read, write clears
     - Writes that are neither doorbell nor enqueue
   * - ``0x0100`` to ``0x011F``
     - ``PENDING``
     - read
     - Bit b of word w is the pending bit of vector 32w + b
   * - ``0x1000`` to ``0x13FF``
     - PASID table
     - read, write
     - Way ``address[9:8]``, set ``address[7:0]``
   * - ``0x2000`` to ``0x21FF``
     - Queue state, doorbell half
     - read, write
     - Queue ``address[8:0]``
   * - ``0x2400`` to ``0x25FF``
     - Queue state, completion half
     - read, write
     - Queue ``address[8:0]``
   * - ``0x3000`` to ``0x31FF``
     - DMA context
     - read, write
     - Queue ``address[8:0]``
   * - ``0x4000`` to ``0x4FFF``
     - Message table
     - read, write
     - Vector ``address[11:2]``, word ``address[1:0]``

Error counters are 16 bits wide in bits 15:0 and stop at ``0xFFFF``. Bits
31:16 read as zero. A write clears the counter, whatever its data. An error
whose transfer is accepted between the rise of ``reg_req`` and the
acknowledge of the clearing write may be counted before or after the clear.
An error accepted before that window is cleared, and one accepted after it
is counted. Writes to ``IDENT``, ``COMBINER`` and ``PENDING`` are ignored.

Tables
~~~~~~

Every table entry is 32 bits. Bits marked reserved are stored and read back
as written, and have no effect.

.. list-table:: PASID table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - PASID
   * - 28:20
     - Interface
   * - 29
     - Valid
   * - 30
     - Parity, chosen so that bits 30 to 0 have even parity
   * - 31
     - Reserved

The engine stores the parity bit as written, so software computes it.

.. list-table:: Queue state, doorbell half
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Tail, written by every doorbell that passes its checks
   * - 20:16
     - ``log2size``
   * - 29:21
     - Owning interface
   * - 30
     - Enable
   * - 31
     - Reserved

.. list-table:: Queue state, completion half
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Head, advanced by every completion
   * - 20:16
     - ``log2size``
   * - 30:21
     - Vector
   * - 31
     - Interrupt enable

.. list-table:: DMA context entry
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - PASID
   * - 20
     - Valid
   * - 21
     - Privileged
   * - 22
     - Execute
   * - 31:23
     - Interface

.. list-table:: Message table entry, one word each
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Message address, bits 31:0
   * - 1
     - Message address, bits 63:32
   * - 2
     - Message data
   * - 3
     - Bit 0 mask, bits 31:1 reserved

Register accesses
~~~~~~~~~~~~~~~~~

A table access takes slots of that table's pipeline, so its order against
traffic is fixed inside the engine. A table write is used by every transfer
that is accepted after the write is acknowledged. A transfer that is accepted
before the acknowledge may see the old or the new entry, never a mixture.
A read returns the entry as it stands in its slot.

A write to the doorbell half of a queue that leaves its enable bit clear also
deletes every doorbell of that queue that waits in the combiner, and its
acknowledge waits until no doorbell of that queue is held in the doorbell
output register. After that acknowledge no doorbell accepted before it leaves
for that queue.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - PASID table write against an enqueue of the same set
     - The enqueue uses the old or the new entry as described under Register
       accesses. Enqueues accepted after the acknowledge use the new one.
   * - Doorbell against its queue's entry being issued
     - The doorbell allocates a new entry.
   * - Doorbell against a full entry (count 127)
     - The doorbell allocates a new entry. Counts never wrap.
   * - Doorbells or completions to one queue in consecutive cycles
     - Each sees the queue state that the one before it wrote, as if they
       were handled one at a time in order of acceptance.
   * - Register write to a queue's state against its doorbells or completions
     - Handled in one order inside the engine. Transfers accepted after the
       acknowledge see the new state.
   * - Disabling write against a waiting doorbell of the queue
     - The doorbell is deleted, as described under Register accesses.
   * - Completion against a mask clear of the same vector
     - Exactly one MSI write is sent, whichever is handled first.
   * - Mask clear with lane 2 full
     - The write completes, the pending bit stays set and the MSI write
       follows when there is room, unless the vector is masked again first
       (see Completions and MSI writes).
   * - MSI write against DMA requests
     - As described under Ordering.
   * - Register write to a DMA context entry against requests of the same
       row
     - Both DMA ports pause for two cycles. The entry that shares the row is
       unchanged.
   * - Error against the clearing write of its counter
     - The counter reads 0 or 1 afterwards.
