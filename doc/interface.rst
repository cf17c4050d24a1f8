Equuleus-WOU interface
======================

The write ordering unit ``wou`` takes posted writes from the transaction
layer on its west edge, translates each write's I/O virtual address through a
PASID-tagged translation cache, and sends the writes to the coherent mesh on
its east edge. Misses are walked by the IOMMU walker on the north edge, which
also carries PASID invalidations. Configuration and status use a register port
on the south edge, in its own clock domain.

This document defines everything that can be seen at the ports and in the
registers. It is the reference for the testbench and the reference model.

Parameters
----------

================ ======= ===================================================
Parameter        Value   Meaning
================ ======= ===================================================
``NUM_SLOTS``    48, 64  Slot registers, and so the number of PASIDs that can
                         hold lines at once: 48 in release 1.x and 64 in the
                         derivative (release 2.0). ``ID`` gives the count.
``NUM_LINES``    128     Write buffer lines of 64 bytes.
``NUM_MISSES``   8       Miss entries, and so outstanding walker requests.
``MESH_CREDITS`` 16      Mesh credits after reset.
================ ======= ===================================================

Ports
-----

Every ``core_clk`` port is sampled and driven on the rising edge of
``core_clk``; every ``reg_`` port on the rising edge of ``reg_clk``. Every
output is driven from a register, except that ready and valid outputs are
also forced low while their domain's reset is asserted (see `Resets`_). On
every valid/ready channel, valid and its fields stay unchanged from the
cycle in which valid rises until the handshake.

West edge, transaction layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== =============================================
Port                Dir   Width Meaning
=================== ===== ===== =============================================
``tl_valid``        in    1     A beat is offered.
``tl_ready``        out   1     The block takes the beat in this cycle.
``tl_last``         in    1     Last beat of the write.
``tl_pasid``        in    20    Process address space ID.
``tl_addr``         in    64    I/O virtual byte address of the beat.
``tl_be``           in    32    Byte enables of the 32-byte half.
``tl_data``         in    256   Data of the 32-byte half.
=================== ===== ===== =============================================

A beat is transferred in each cycle in which ``tl_valid`` and ``tl_ready``
are both high. ``tl_ready`` does not depend on ``tl_valid`` in the same
cycle. A write is one or two beats in one aligned 64-byte line:

* A one-beat write has ``tl_last`` high. ``tl_addr[5]`` selects the half
  that it carries.
* A two-beat write gives the lower half first with ``tl_addr[5]`` low and
  ``tl_last`` low, then the upper half with ``tl_addr[5]`` high and
  ``tl_last`` high. Both beats carry the same PASID and the same
  ``tl_addr[63:6]``.

``tl_addr[4:0]`` is ignored. A beat with every byte enable low is legal and
is sent to the mesh as it is.

**Beats that break the rules.** The first beat of a write with ``tl_last``
low is taken as the lower half, and the next beat as the upper half,
whatever their ``tl_addr[5]`` says. The second beat's PASID and line address
are ignored, and the write keeps those of its first beat. Each beat that
differs from the rules above (``tl_addr[5]`` high on a first beat with
``tl_last`` low, ``tl_addr[5]`` low on a second beat, or a different PASID or
line address on a second beat, or ``tl_last`` low on a second beat)
increments ``BEAT_ERRORS`` and is otherwise handled as stated. A second beat
always closes its write, whatever its ``tl_last`` says. A write is never
dropped.

East edge, mesh
~~~~~~~~~~~~~~~

=================== ===== ===== =============================================
Port                Dir   Width Meaning
=================== ===== ===== =============================================
``mesh_valid``      out   1     A flit is sent in this cycle.
``mesh_last``       out   1     Last flit of the write.
``mesh_addr``       out   52    Physical byte address of the flit's half.
``mesh_be``         out   32    Byte enables.
``mesh_data``       out   256   Data.
``mesh_credit``     in    1     One credit is returned in this cycle.
=================== ===== ===== =============================================

Each beat leaves as one flit, so a two-beat write gives two flits and a
one-beat write one, each flit with the beat's byte enables and data.
``mesh_addr`` is ``{ppn[39:0], tl_addr[11:6], half, 5'b0}``, where ``ppn``
is the physical page of the translation and ``half`` is the flit's half
(0 for the lower). ``mesh_last`` is high on the write's last flit. The two
flits of a write are sent in consecutive flits of the mesh: no flit of
another write is sent between them, although a cycle without a credit may
separate them. There is no ready: the block sends a flit only when it holds a
credit. The credit counter starts at ``MESH_CREDITS`` after reset, loses one
for each flit sent and gains one in each cycle with ``mesh_credit`` high. A
returned credit that would take it above ``MESH_CREDITS`` is lost (see
`Mesh credits`_).

North edge, walker
~~~~~~~~~~~~~~~~~~

======================= ===== ===== =========================================
Port                    Dir   Width Meaning
======================= ===== ===== =========================================
``wlk_req_valid``       out   1     A walk is requested.
``wlk_req_ready``       in    1     The walker takes the request.
``wlk_req_tag``         out   3     Miss entry that owns the walk.
``wlk_req_pasid``       out   20    PASID of the write.
``wlk_req_vpn``         out   52    Virtual page, ``tl_addr[63:12]``.
``wlk_req_did``         out   16    Second-stage domain ID of the slot.
``wlk_req_did_valid``   out   1     ``wlk_req_did`` is known.
``wlk_rsp_valid``       in    1     A walk result is offered.
``wlk_rsp_ready``       out   1     The block takes the result.
``wlk_rsp_tag``         in    3     Miss entry of the request.
``wlk_rsp_ppn``         in    40    Physical page, ``pa[51:12]``.
``wlk_rsp_did``         in    16    Second-stage domain ID used by the walk.
``wlk_rsp_fault``       in    1     The walk failed.
======================= ===== ===== =========================================

Both channels are valid/ready. At most one request per tag is
outstanding. The walker may answer requests in any order, at any latency.
A response whose tag has no outstanding request is taken and ignored.
``wlk_req_did_valid`` is high only when the slot has recorded a domain ID
from a response of its current epoch (see `Translation`_).

North edge, invalidations
~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ===== ===== =========================================
Port                    Dir   Width Meaning
======================= ===== ===== =========================================
``inv_req_valid``       in    1     An invalidation of one PASID is offered.
``inv_req_ready``       out   1     The block takes it.
``inv_req_pasid``       in    20    PASID to invalidate.
``inv_ack_valid``       out   1     An invalidation is complete.
``inv_ack_ready``       in    1     The source takes the acknowledgement.
``inv_ack_pasid``       out   20    PASID of the completed invalidation.
======================= ===== ===== =========================================

One invalidation is handled at a time: ``inv_req_ready`` stays low from the
request's handshake until its acknowledgement's handshake.

South edge, register port
~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== =============================================
Port                Dir   Width Meaning
=================== ===== ===== =============================================
``reg_req``         in    1     An access is requested.
``reg_we``          in    1     The access is a write.
``reg_addr``        in    16    Byte address, a multiple of 4.
``reg_wdata``       in    32    Write data.
``reg_ack``         out   1     The access is complete (one cycle).
``reg_rdata``       out   32    Read data, valid while ``reg_ack`` is high.
=================== ===== ===== =============================================

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds all four until it sees ``reg_ack`` high, which lasts one
``reg_clk`` cycle. The host drops ``reg_req`` in the cycle after the ack and
keeps it low for at least one cycle before the next access. ``reg_rdata`` is
0 when ``reg_ack`` is low and after a write. The access is carried out in the
``core_clk`` domain. At the rated clocks ``reg_ack`` rises at most six
``reg_clk`` cycles after ``reg_req``, unless a reset is asserted during the
access or ended less than 20 ``core_clk`` cycles or four ``reg_clk`` cycles
before ``reg_req`` rose (see `Resets`_). ``reg_addr[1:0]`` is ignored.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== =============================================
Port                Dir   Width Meaning
=================== ===== ===== =============================================
``core_clk``        in    1     Core clock.
``reg_clk``         in    1     Register clock, asynchronous.
``core_rst_n``      in    1     Reset of the ``core_clk`` domain, active low.
``reg_rst_n``       in    1     Reset of the ``reg_clk`` domain, active low.
``scan_en``         in    1     Scan shift enable; low in functional use.
``scan_in``         in    16    Scan chain inputs.
``scan_out``        out   16    Scan chain outputs (low until stitched).
=================== ===== ===== =============================================

Outside scan shift, ``core_clk`` runs at up to 900 MHz and ``reg_clk`` at 100
to 200 MHz, with ``core_clk`` at least 1.5 times as fast as ``reg_clk``.

Ordering
--------

Writes of one PASID leave the east edge in the order of their handshakes on
the west edge, each write's flits together. Writes of different PASIDs may
leave in any order. The drain takes the slots whose oldest write is
translated and complete in round-robin order, one write at a time.

A write is complete when its last beat has been taken. A write can't leave
before it is complete.

Translation
-----------

The translation cache holds completed translations, each for one slot, one
epoch and one virtual page. A write hits when a valid entry of its set
(``tl_addr[19:12] ^ tl_pasid[7:0]``) matches its slot, the slot's current
epoch and ``tl_addr[63:20]``. A write whose first beat binds a slot always
misses.

On a miss the block allocates a miss entry for the slot, epoch and virtual
page, or joins the entry that already holds all three, and sends one walker
request per entry. The response fills the cache and the slot's domain ID,
but only if the slot's epoch is still the entry's epoch, and translates every
write that waits on the entry or joins it later, including a write that joins
in the cycle of the response. An entry is freed when its last waiting write
has left. A response with ``wlk_rsp_fault`` high marks every write on the
entry faulted. It fills nothing in the cache and records no domain ID, so a
later write to the page misses and is walked again.

A faulted write is retired when it reaches the head of its PASID's order: it
sends no flit and takes no credit, although it waits while the block holds
no credit. It increments ``FAULTS``, and its PASID and line address
(``tl_addr[63:6]``, with bits 5 to 0 read as 0) are captured in
``FAULT_PASID`` and ``FAULT_ADDR_LO``/``FAULT_ADDR_HI``.

Invalidations
-------------

An invalidation takes its place in the order of writes: a write whose
handshake comes before the invalidation's is earlier, and a write whose
handshake comes in the same cycle or later is later. When ``inv_req_valid``
and ``tl_valid`` are both high, the block takes only one of them in a cycle.

When the PASID holds no slot, or its slot holds no earlier write that has not
left, the acknowledgement is offered as soon as the invalidation has passed
the match stage: ``inv_ack_valid`` rises at the earliest in the third cycle
after the handshake, and at the latest one cycle later for each cycle with
``tl_ready`` low after the handshake, each fall of ``tl_ready`` and each
walker response taken from the cycle before the handshake, counted until it
rises. A translation cache flush holds ``tl_ready`` low, so it lengthens the
wait by up to 256 cycles, and more when it is started again. The drain hold
does not lengthen it. Otherwise it rises at the latest in the cycle after the
last earlier write of that PASID sends its last flit or is retired, or at the
bound above if that is later. Under the drain hold that write waits for the
hold to be released. An invalidation also makes every translation of the PASID
stale and clears its domain ID, so a later write of the PASID misses and is
walked again with ``wlk_req_did_valid`` low, and can't join a miss entry made
before the invalidation. Later writes never delay the acknowledgement.

Slots
-----

A PASID takes a slot at its first write. A slot is free, active or in
teardown, and a slot once bound is never free again until reset. If no slot
is free, the least recently used active slot that holds no write (not yet
left), no miss entry and is not in teardown is taken. The order of use
is the one of about four cycles before the binding, so a slot that became
takeable within those cycles may be passed over for a more recently used
one.
If no slot can be taken, ``tl_ready`` stays low until one can. Rebinding a
slot makes its old translations stale and clears its domain ID.

Flow control
------------

``tl_ready`` is low when the next beat might not find a buffer line, a miss
entry or a slot, while the block's input stage is full, while the
translation cache is being cleared or flushed, in every cycle in which
``inv_req_ready`` is high, and during reset. ``inv_req_ready`` rises only in
the cycle after ``inv_req_valid`` is seen high, so the two handshakes never
fall in one cycle. It is low while an invalidation is outstanding, while the
input stage is full, while the cache is cleared, and during reset.
``wlk_rsp_ready`` is low while the cache is cleared and during reset, and
stays high during a flush.

Drain hold
----------

Release 1.2 adds a drain hold, so that the chip can stop each port's writes
toward the mesh while it reconfigures the mesh or enters a power state,
without losing or reordering any. You set it by writing 1 to
``CONTROL.hold_set`` and release it by writing 1 to ``CONTROL.hold_release``.
Both are commands that read 0, so a flush or clear written by other software
never changes hold. ``CONTROL.hold`` reads the hold in force. A write with
both command bits at 1 sets hold.

While hold is in force the block starts no write on the mesh and retires no
faulted write. A write whose first flit has been sent sends the rest, so a
write is never split. Everything else goes on: beats are taken while buffer
lines, slots and miss entries last (``tl_ready`` then falls as usual), misses
are walked, translations are filled and mesh credits are counted as they
return. The writes that were held leave in the usual order once hold is
released. ``STATUS.quiet`` is 1 while hold is in force at the drain and no
write has sent part of its flits.

Hold changes at the ``core_clk`` edge that ends the cycle in which the
``CONTROL`` write is carried out, and the drain acts on it one ``core_clk``
cycle later. The same edge raises the access's acknowledge in the ``core_clk``
domain, and ``reg_ack`` follows at least two ``reg_clk`` cycles later, which
last at least three ``core_clk`` cycles within the clock limits (see `Clocks,
resets and test`_) and about nine at 900 and 200 MHz. Hold is therefore in
force at the drain, or released, 0 ``core_clk`` cycles after ``reg_ack`` at
the latest. The first flit of a write that was issued in the cycle before the
drain took hold reaches ``mesh_valid`` within the next two ``core_clk``
cycles, which also lie before ``reg_ack``. After ``reg_ack`` of a ``hold_set``
write, the mesh therefore sees only the remaining flit of a write that was
part-sent, and after ``reg_ack`` of a ``STATUS`` read that returns ``quiet``
at 1, it sees no flit until hold is released.

An invalidation is acknowledged only once every earlier write of its PASID
has left, so under hold an invalidation whose PASID holds writes waits until
hold is released and those writes have left. You must therefore never make
the release of hold wait on an invalidation's acknowledgement. An
invalidation whose PASID holds no write is acknowledged as usual.

A translation cache flush, the reset sweep and the flush that the block
starts before an epoch wraps run under hold as at any other time: they
neither wait for hold nor change it. ``core_rst_n`` clears hold, and
``reg_rst_n`` alone leaves it as it is.

Resets
------

Each domain has its own reset. A reset is asserted asynchronously and
released through a two-stage synchronizer in its own domain.

``core_rst_n``
  Must be held low for at least 4 ``core_clk`` cycles. From its falling edge
  ``tl_ready``, ``mesh_valid``, ``wlk_req_valid``, ``wlk_rsp_ready``,
  ``inv_req_ready`` and ``inv_ack_valid`` are low. Every write, miss entry,
  slot binding, credit and counter is lost, and the credit counter restarts
  at ``MESH_CREDITS``. The transaction layer, the mesh, the walker and the
  invalidation source must be reset with ``core_rst_n``. After release the
  block clears the translation cache and the context and domain memories
  (256 cycles), and ``tl_ready``, ``inv_req_ready`` and ``wlk_rsp_ready``
  rise when that sweep ends, at most 261 ``core_clk`` cycles after
  ``core_rst_n`` rises. A register access in flight completes once the
  reset has ended. A read then returns either the value before the reset or
  the reset value, and a write to ``CONTROL`` may take effect twice. Every
  bit that it writes is a command, so the second time has no further effect,
  except that a ``hold_set`` or ``hold_release`` write carried out again
  after the reset sets or releases hold once more. Hold may therefore be in
  force after a core reset: read ``CONTROL`` back after one.

``reg_rst_n``
  Must be held low for at least 4 ``reg_clk`` cycles. ``reg_ack`` is low
  during it. A register access in flight is abandoned, and a write in flight
  may or may not take effect. A host that holds ``reg_req`` and its fields
  across the reset has the access carried out after the release, so a write
  may take effect twice. The ``core_clk`` domain keeps running.

Registers
---------

Accesses to an address not listed read 0 and ignore writes. Counters are 32
bits, wrap at 2\ :sup:`32`, and are cleared by reset and by ``CONTROL.clear``.

========= ================= ===== ===========================================
Address   Name              Kind  Fields
========= ================= ===== ===========================================
0x0000    ``ID``            RO    [31:16] 0x574F. [15:8] slot count,
                                  0 on release 1.x (48 slots) and 0x40 on
                                  the derivative (64 slots). [7:0] release
                                  major, 0x01 or 0x02. Release 1.x reads
                                  0x574F_0001, the derivative 0x574F_4002.
0x0004    ``CONTROL``       RW    [0] ``flush``: write 1 to flush the
                                  translation cache (reads 0). [1] ``clear``:
                                  write 1 to clear every counter and the
                                  fault capture (reads 0). [2] ``hold``
                                  (read only): the drain hold is in force.
                                  [3] ``hold_set``: write 1 to set hold
                                  (reads 0). [4] ``hold_release``: write 1
                                  to release hold (reads 0).
0x0008    ``STATUS``        RO    [0] ready: the reset sweep has ended.
                                  [1] flush or sweep running. [2] an
                                  invalidation is outstanding. [3]
                                  ``quiet``: hold is in force and no write
                                  is part-sent. [15:8] free
                                  lines (0 to 128). [22:16] bound slots.
0x000C    ``CREDITS``       RO    [4:0] mesh credits held.
0x0010    ``WRITES``        RO    Writes taken on the west edge.
0x0014    ``FLITS``         RO    Flits sent on the east edge.
0x0018    ``MISSES``        RO    Writes that missed in the cache.
0x001C    ``WALKS``         RO    Walker requests sent.
0x0020    ``FAULTS``        RO    Writes retired as faulted.
0x0024    ``INVALIDATIONS`` RO    Invalidations acknowledged.
0x0028    ``BEAT_ERRORS``   RO    Beats that broke the beat rules.
0x002C    ``FAULT_PASID``   RO    [31] valid, [19:0] PASID of the first
                                  faulted write since reset or clear.
0x0030    ``FAULT_ADDR_LO`` RO    ``tl_addr[31:6]`` of that write, bits
                                  5 to 0 read 0.
0x0034    ``FAULT_ADDR_HI`` RO    ``tl_addr[63:32]`` of that write.
0x0100 +  ``SLOT[s]``       RO    For slot s (0 to ``NUM_SLOTS`` - 1):
4s                                [31:30] state (0 free, 1 active,
                                  2 teardown), [27:20] writes held,
                                  [19:0] PASID. A slot is in teardown
                                  from the invalidation that finds a
                                  write held by it until the
                                  acknowledgement's handshake.
========= ================= ===== ===========================================

Bits not listed read 0, and so does ``SLOT[s]`` of a free slot.

A flush makes every cached translation invalid (256 cycles) while writes are
held off, and is also started by the block itself before any slot's epoch
wraps from 255 to 0.

Collisions
----------

This section gives the outcome wherever two requests can meet on one PASID,
line, slot, miss entry, memory or reset. Where it says that the order is
free, the testbench and the reference model must accept every order that
the rule allows.

Same PASID
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Writes of one PASID in consecutive cycles
     - They leave in handshake order, as in `Ordering`_.
   * - A write and an invalidation of one PASID offered in one cycle
     - Only one is taken in a cycle. Which one is free, and the one taken
       first is the earlier. A request that stays offered is taken even
       while the other one also stays offered.
   * - An invalidation taken between the two beats of a write
     - A write is ordered by its first beat's handshake, so the write is
       earlier and the acknowledgement waits until it has left.
   * - Two invalidations of one PASID
     - The second is taken only after the first's acknowledgement handshake,
       and is acknowledged at once if no write of the PASID has been taken
       between them.

Same line
~~~~~~~~~

Two writes to one line are two writes. Each takes its own buffer line and
sends its own flits, and they are never merged, even where their byte
enables overlap. Writes of one PASID to one line leave in handshake order,
so the mesh sees the later write's data last. Writes of different PASIDs to
one physical line leave in either order.

Same slot
~~~~~~~~~

A write counts as held by its slot from the cycle in which its first beat is
matched to the slot until its last flit is sent or it is retired, including while its flits wait in the
drain for a credit. ``SLOT[s]`` counts it as a write held for that time. A
slot that holds a write or a miss entry, or is in teardown, is never taken
for another PASID.

A write of a PASID that takes a slot over from another PASID never hits a
translation of the slot's earlier PASID. This holds for the write that binds
the slot and for every write behind it, however close, and whatever the
translation cache holds for the same set and page.

A write whose PASID loses its slot to another PASID before the write is
matched binds a slot again and misses.

Same miss entry
~~~~~~~~~~~~~~~

While a miss entry is held, every write of its slot, epoch and virtual page
that misses is translated from it, and no second walker request is sent for
that page and epoch. This includes a write that joins in the cycle of the
response and a write that was looked up before the response filled the
cache. A fault response marks every such write faulted, including those that
join after the response.

A response whose entry belongs to an older epoch of the slot (after an
invalidation or a rebinding) still translates the writes that wait on it,
which are earlier writes, with its page or fault. It fills nothing and
records no domain ID. Writes of the new epoch send their own request, so the
walker can see two requests for one PASID and page outstanding at once,
under different tags.

Same memory
~~~~~~~~~~~

The translation cache, context and domain memories have one port each. A
walker response's fill, a flush and the reset sweep win over the lookup of a
write, which then waits in the block's input stage. ``tl_ready`` falls when
that stage is full. An epoch change takes no memory cycle from a write. Such
a conflict can delay a write and never changes the order of writes, their
translation or their data.

A walker response taken while a flush runs translates the writes that wait
on its entry and records the domain ID as at any other time, but does not
fill the cache. On release 1.1 a response taken in the last two sets of the
sweep still filled it; release 1.2 drops that fill. ``CONTROL.flush``
written while a flush runs starts the flush again from its first set, so
writes are held off for up to 256 cycles more. A ``CONTROL.flush`` written
during the reset sweep starts the reset sweep again, so ``tl_ready``,
``inv_req_ready`` and ``wlk_rsp_ready`` stay low and ``STATUS.ready`` reads
0 until it ends. The cache is empty when either ends.

Invalidation against writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier write is still earlier while it waits for a walk, while it waits
at the head of its PASID's order, and while its flits wait for a mesh
credit. An earlier write that waits for a walk leaves with the result of its
own walk, even when the response comes after the invalidation.

``inv_ack_valid`` is never high before the cycle in which the last flit of
the last earlier write is sent, or that write is retired. Later writes of the
PASID may leave before the acknowledgement is taken.

Walker response against lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of the same slot, epoch and page that is looked up in the cycle of a
fill, or before it, misses and takes the responded entry's result, as in
`Same miss entry`_. A write looked up after the fill hits. Either way it
sends no walker request and its flits are the same, so only ``MISSES`` tells
the two apart.

Mesh credits
~~~~~~~~~~~~

A credit returned in cycle t is counted together with the credit of a flit
sent in cycle t + 3, and is lost only if the counter would then exceed
``MESH_CREDITS``.

Register access against reset and clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access that the ``core_clk`` domain had already carried out when
``core_rst_n`` was asserted can be acknowledged during the reset, with the
value read before it, or carried out again after the reset.

A register read returns the value that the register held in one
``core_clk`` cycle between ``reg_req`` rising and ``reg_ack``. The fields of
``STATUS`` are all taken in one cycle, and so are those of ``SLOT[s]``.

An event in the cycle in which ``CONTROL.clear`` takes effect is not counted,
and a faulted write retired in that cycle is not captured.

An access started in the first ``reg_clk`` cycle after either reset ends is
carried out normally. It may be acknowledged later than usual, while the
block finishes an abandoned access or waits out the end of ``core_rst_n``.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``core_rst_n`` is asserted, ``tl_valid``, ``wlk_req_ready``,
``wlk_rsp_valid``, ``inv_req_valid``, ``inv_ack_ready`` and ``mesh_credit``
are ignored. The counters and the fault capture are cleared by
``core_rst_n`` and by ``CONTROL.clear`` only.

``reg_rst_n`` alone changes nothing in the ``core_clk`` domain but an access
in flight, and leaves the drain hold as it is. Writes, flits, walks, invalidations, counters and the fault
capture go on as if it had not been asserted.

When both resets are asserted, each domain behaves as it does alone, and the
register port is idle once both have ended.
