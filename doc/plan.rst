Equuleus-WOU plan
=================

Equuleus-WOU is the write ordering unit of one accelerator root port. It
takes posted writes from the transaction layer on the west edge, translates
each write's I/O virtual address through a PASID-tagged translation cache,
holds the data in an 8 KB write buffer and sends the writes to the coherent
mesh on the east edge. Writes of one PASID leave in the order in which they
were taken, and writes of different PASIDs may pass each other. Misses go to
the IOMMU walker on the north edge, which also carries PASID invalidations.
The register port is on the south edge, in its own clock domain.

You build the block flat, as one level ``wou``, on ASAP7 at 900 MHz for the
long-life grade. It holds 20 SRAM macros and about 70,300 placed cells with
taps. The first estimate of 50,000 cells left out the buffers that the
repair of the transition limit adds (see `Size against NUM_SLOTS`_). What is seen at the ports and registers is
defined in Equuleus-WOU interface, and this plan does not repeat it. Every
target comes from Equuleus-WOU requirements, and the locked limits of the
specification hold the figures that sign-off measures.

Figures in this plan are estimates unless a run is named with them. Figures
that rest on the macros' typical-only timing model are always estimates.

Data flow and pipeline
----------------------

A write is one or two beats of 32 bytes in one aligned 64-byte line. Each
beat is taken into stage I and moves down a fixed pipeline of six core
cycles to the east output register. Stage I is the west input register and
one skid register behind it. A beat that C1 can't take waits in stage I, and
a beat that has left stage I never waits inside the pipeline.

.. list-table:: Hit path
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - I
     - The beat is registered at the west edge together with its PASID,
       address and byte enables. An invalidation is registered in the same
       place and takes its turn in C1 like a beat. While the input register
       is held, a new entry goes to the skid register.
   * - C1
     - The PASID is compared with every slot's PASID register. A first beat
       with no match binds a slot. A first beat takes a buffer line, which
       is linked at the tail of the slot's list. The slot's epoch is taken
       from its register, and the tag and translation memories are read at
       set ``addr[19:12] ^ pasid[7:0]``. The beat's data is written to its
       four data memories and its byte enables to header memory H1.
   * - C2
     - The four tags are compared on the memory outputs (valid, slot, epoch
       and ``addr[63:20]``). The lowest way that hits selects the physical
       page, which is registered.
   * - C3
     - Header memory H0 is written once for the line. On a hit it holds the
       physical line address, and on a miss the miss entry and line offset.
       The line is marked translated or waiting, and a miss allocates or
       joins a miss entry.
   * - C4
     - The drain picks, round robin, a slot whose head line is translated
       and complete, and registers the slot and line.
   * - C5
     - The line's mesh credit is taken, and at the line's first step both
       halves are read from the data memories, with H0 and H1.
   * - C6
     - The flit is assembled from the memory outputs and registered at the
       east edge. The physical page comes from H0 or, for a line that
       missed, from its miss entry. A faulted line is retired here with no
       flit.

C1 doesn't take the entry in stage I while a fill or a sweep holds the tag
memories, or while a first beat finds no slot, no free line or no miss entry
to spare. The beat then waits in stage I. Its data and byte enables are
written to the memories in every cycle that it waits, at the line that it
will take, so that the write enables depend on registers only.

``tl_ready`` is a register. It is high in a cycle only if the skid register
stays free, no flush or reset sweep runs, ``inv_req_ready`` is low (see
`Teardown`_), and the next beat at the port either closes a write that is
open there or finds room. Room means that a buffer line, a miss entry and a
takeable slot remain after every first beat ahead of it. Every entry in
stage I counts as a first beat, the miss entries also count the first beats
in C2 and C3, and the slots those in C2. The slots are counted against a
registered count of the slots that a first beat can take, free or idle,
capped at 4 because stage I never holds more than three first beats ahead of
a new one.

A one-beat write's flit is loaded into the east output register six cycles
after its beat was loaded into the west input register. A two-beat write's
line is complete only when its second beat passes C3, so when its beats come
in consecutive cycles, each of its flits leaves seven cycles after its own
beat. The limit is eight cycles. The testbench run ``workload`` prints
``FIGURE hit_latency_cycles 7``, the worst over 32 single writes of one and
two beats. One register stage is therefore left for distance. Add it only where placed timing shows that a wire needs
one. The pick has a stage of its own because a 48-way round robin, a 48-to-1
head select and the wire to the south macro row don't fit in one cycle ahead
of the macros' setup.

A beat takes one cycle at stage I and a flit one cycle at the east edge. A
stream of two-beat writes that hit therefore gives one 64-byte write every
two cycles, which is 32 bytes a cycle or 28.8 GB/s at 900 MHz. The testbench
run ``workload`` prints ``FIGURE hit_bytes_per_cycle 32.00`` for such a
stream over four PASIDs, measured over 4,000 flits. The rate holds because no
resource on the hit path is used twice per beat:

* The data and header memories have separate read and write ports. C1 writes
  and C5 reads, and a line is read only after it is complete, so the two
  ports never meet on one line.
* The tag and translation memories are read once per beat in C1. They are
  written only by a fill, a flush or the reset sweep, none of which happen
  in a stream of hits. The context and domain memories are not on the hit
  path.
* Each slot keeps its own head-ready bit, so C4 needs no lookup by line.
* The mesh returns one credit per flit. With 16 credits the rate holds while
  the mesh returns each credit at most 12 cycles after the cycle in which
  its flit's ``mesh_valid`` is high.

Every port is registered at the block edge, and no combinational path runs
from an input to an output. The only exception is the ready and valid
outputs, which are ANDed with the output of their domain's reset
synchronizer, so that they drop as soon as the reset is asserted.

Units
-----

The RTL has one module per file, and every file is named after its module.

.. list-table:: RTL units
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``wou``
     - Top level, edge registers and the gating of ready and valid outputs
       by reset.
   * - ``wou_ingress``
     - Stage I (input and skid registers), ``tl_ready``,
       ``inv_req_ready`` and the choice between a beat and an invalidation.
   * - ``wou_context``
     - Slot registers (PASID, epoch, state, list head and tail, head-ready,
       writes held, rank), match, binding, reuse, epoch changes and the
       context memory ``u_ctx``.
   * - ``wou_tlb``
     - Tag and translation memories, compare, fill, replacement, the reset
       sweep and flushes.
   * - ``wou_miss``
     - Miss entries, the domain valid bits, the domain memory ``u_domain``
       and the walker request and response.
   * - ``wou_buffer``
     - Free line choice, line links and state, data and header memories.
   * - ``wou_drain``
     - Round-robin pick over the slot heads, mesh credits and the east
       output register.
   * - ``wou_teardown``
     - Invalidation tails and acknowledgements.
   * - ``wou_regs``
     - Register port on ``reg_clk``, its crossing to ``core_clk``, the
       register file, counters and fault capture.
   * - ``wou_pkg``
     - Parameters and shared types.
   * - ``wou_sram_*``, ``wou_clock_gate``, ``wou_sync``, ``wou_reset_sync``
     - Wrappers for the macros, the clock gate cell, the synchronizer and the
       reset synchronizer.

The slot count is the parameter ``NUM_SLOTS``. The specification plans 64
and accepts 48 to 64, and the number of PASIDs that can hold lines at once
equals it. The block is built with 48 slots (see `Size against
NUM_SLOTS`_). Runs named below with 64 slots were made before that change.

Memories
--------

All 20 macros are the kit's SRAM abstracts, with models written by the
project. Each memory has exactly one owner in each cycle. Where two requests
want a single-port macro in one cycle, the table gives the order, and the
request that loses waits for the next cycle.

.. list-table:: Macros
   :header-rows: 1
   :widths: 20 20 30 30

   * - Instances
     - Macro
     - Contents
     - Owners
   * - ``u_data0`` to ``u_data3``
     - ``fakeregfile_128x64`` (1R1W)
     - Lower half of each line (beat 0), at the line's index.
     - Write port by C1, read port by C5.
   * - ``u_data4`` to ``u_data7``
     - ``fakeregfile_128x64`` (1R1W)
     - Upper half of each line (beat 1).
     - Write port by C1, read port by C5.
   * - ``u_head0``
     - ``fakeregfile_128x64`` (1R1W)
     - Hit flag, miss entry, physical page and the first beat's
       ``addr[11:0]``.
     - Written once per line in C3, read by C5.
   * - ``u_head1``
     - ``fakeregfile_128x64`` (1R1W)
     - The line's 64 byte enables, one half per beat through the write mask.
     - Write port by C1, read port by C5.
   * - ``u_tag0`` to ``u_tag3``
     - ``fakeram_256x64`` (1RW)
     - One way each: valid, slot, epoch, ``addr[63:20]``.
     - Reset sweep or flush, then fill, then the C1 lookup.
   * - ``u_xlat0`` to ``u_xlat3``
     - ``fakeram_256x64`` (1RW)
     - One way each: ``pa[51:12]``.
     - Fill, then the C1 lookup.
   * - ``u_ctx``
     - ``fakeram7_64x28`` (1RW)
     - Copy of each slot's PASID tag (20 bits) and epoch (8 bits).
     - Reset sweep, then the copy written after an epoch change, then the
       read for a walker request.
   * - ``u_domain``
     - ``fakeram7_64x21`` (1RW)
     - Second-stage domain ID of each slot, written with a valid bit.
     - Reset sweep, then a walker response's domain write, then the read
       for a walker request.

Only the tag and translation memories serve the hit path. A fill or a sweep
takes their cycle from the lookup, C1 waits, and the beat stays in stage I.
A fill writes one way of the tag and translation memories. A fill that falls
in a flush or the reset sweep is dropped, because the sweep clears the set
anyway if it hasn't passed it yet. The data and header memories have no
conflicts to settle, and H0 is written exactly once for each line.

After ``core_rst_n`` is released, the block clears the tag valid bits of all
four ways together (256 cycles) and writes zeros to the 64 words of
``u_ctx`` and ``u_domain`` in the first cycles of the same sweep.
``tl_ready``, ``inv_req_ready`` and ``wlk_rsp_ready`` stay low until the
sweep ends.

Replacement
~~~~~~~~~~~

A fill writes the way named by one 2-bit counter for the whole cache, which
steps on every fill. The set is not read before the fill, so one slot, epoch
and page can be cached in two ways of a set. This happens when a write
looked up the set before the first fill and reaches C3 after the first
entry was freed, so it is walked again. The compare takes the lowest way that
hits.

Ordering, translation and teardown
----------------------------------

Slots
~~~~~

A slot is free from reset until it is first bound, and then active or in
teardown. Slots never return to free except by reset, so the bound slot count
in ``STATUS`` is the number of slots bound since reset. A new PASID takes the
lowest free slot. If there is none, it takes the least recently used active
slot that holds no write, no miss entry and is not in teardown. A line counts
as held by its slot from C1 until its last flit is sent or it is retired, not
only while it is on the slot's list. If no slot can be taken, ``tl_ready``
stays low until one can.

The order of use is kept as a distinct 6-bit rank per slot, 0 for the most
recent. A link moves its slot to rank 0 and every slot ranked ahead of it one
place back. The update takes the link a cycle late, which keeps it off the
C1 loop. The reuse candidate is the eligible slot of highest rank, found in
three registered rounds of four behind a registered copy of the ranks and
eligibility, so it describes the slots of about four cycles earlier. C1
checks the candidate again against the slot's present state and binds it
only if it is still eligible. After a rebinding the candidate stays stale
until the rounds have seen the new state, so back-to-back rebindings take
place about one every five cycles.

The free slot and the next free line are computed a cycle ahead. In C1 they
are masked with the slot bound and the line taken in that same cycle, so
neither is given out twice. A slot linked in C1 is not eligible in the next
cycle either, because its count of held lines is updated a cycle late.

When a slot is bound to a new PASID, C1 loads its PASID register and
increments its epoch register, and the valid bit of its domain ID is cleared
in the next cycle. The beat that binds the slot is a miss whatever the tags
hold, and its miss entry records the new epoch.

Epochs
~~~~~~

Each slot's epoch is a register beside its PASID register. A binding or an
invalidation reads and increments the epoch in its own C1 cycle, so the write
directly behind it compares its tags with the new epoch (case S1 of
Equuleus-WOU design review). The domain valid bits are registers as well,
one per slot, and every epoch change clears its slot's bit in the next
cycle.

``u_ctx`` keeps a copy of each slot's PASID tag and epoch, written from the
registers one cycle after the change, and is read only for the PASID of a
walker request (``wlk_req_pasid``). Two assertions check the copy: the epoch
read from ``u_ctx`` must equal the slot's register, and the PASID read must
equal the one held by the miss entry. ``u_domain`` keeps the domain IDs. The
requirement that the context unit keeps PASID tags and epochs in SRAM is met
by the copy.

An earlier version of this plan read the epoch from ``u_ctx`` at the matched
slot in C1 and wrote the increment back two cycles later, with a forwarding
register for the beats in between. That path from the match through the
macro missed timing, and no run record of that timing is kept. The registers
are needed because the compare of every beat must use the epoch left by the
beat just ahead of it, and only a register can give it in the next cycle. A
block-wide epoch counter in place of the slot epochs was rejected by the
pipeline model (Protocol models, section Rules settled by the models).

Flushes
~~~~~~~

A flush clears the valid bits of all four ways, one set a cycle, for 256
cycles. It starts on a write of ``CONTROL.flush``, and by itself when an
epoch change brings any epoch to 255, so that no tag can match a reused epoch
after the wrap from 255 to 0. The request is registered, so C1 also waits in
the cycle between that epoch change and the first set of the sweep, because
a lookup then would still find the tags cached at 255 one wrap earlier. A
new start during a flush begins again at set 0. ``tl_ready`` is low while a
flush runs. ``wlk_rsp_ready`` stays high, and
a response taken during a flush translates the lines that wait on its entry
and records the domain ID, but fills nothing. A flush doesn't hold
``inv_req_ready``, but an invalidation taken then waits in stage I until the
flush ends. During the reset sweep ``inv_req_ready`` and ``wlk_rsp_ready``
are low as well.

Lists and the drain
~~~~~~~~~~~~~~~~~~~

Each slot keeps a list of its lines, linked in C1 and popped by the drain in
the cycle after the pick. When the drain pops the last line of a list in the
cycle in which C1 links a new one, the head takes the new line. This bypass
lies inside the one-cycle C1 loop.

Each slot's head-ready bit is set when its head line is complete and
translated, and cleared when the drain picks the slot. When the drain pops a
head, the slot's new bit is computed from the next line's state with the C3
marks, joins and walker responses of that same cycle included. Otherwise a
line that is translated in the cycle of the pop would never set the bit.

The drain picks round robin among the slots whose head-ready bit is set,
starting after the slot that it picked last. Because the bit is cleared at
the pick and set again at the pop, one PASID's one-beat writes leave at most
one every two cycles. Writes of different PASIDs can leave at one flit a
cycle. Both halves of a line and both headers are read at the line's first
step, and the memories hold their outputs for the second flit.

A flit's credit is taken when its read is issued in C5, two cycles before
``mesh_valid``. The credit counter starts at ``MESH_CREDITS`` (16) and
gains one for each cycle with ``mesh_credit`` asserted, and a credit that
would take it above 16 is dropped. A two-beat line's two flits are sent back
to back in flit order. If the second waits for a credit, no other flit is
sent before it.

A faulted line passes C4 to C6 like a write and is retired in C6 without a
flit or a credit, so it never overtakes an earlier line of its PASID. It
waits in C5 while no credit is held, as a write does.

Miss entries
~~~~~~~~~~~~

On a miss, C3 allocates one of the eight miss entries for the slot, epoch
and virtual page, or joins an entry whose three fields are equal. Stage I
keeps a miss entry in reserve for every first beat from stage I to C3 (see
`Data flow and pipeline`_), so a line that reaches C3 always finds an entry.
This reservation is conservative and can stall a stream of cold misses before
all eight entries are busy.

Requests go to the walker lowest entry first, at most one every three
cycles. In the first cycle ``u_ctx`` and ``u_domain`` are read for the
entry's slot, in the second the request register loads, and the next read
can start in the cycle after the handshake. A copy write to ``u_ctx`` or a
domain write to ``u_domain`` goes ahead of the read. ``wlk_req_did_valid``
is the slot's domain valid bit as the request register loads, and it is low
if the slot's epoch changes in that cycle.

The response translates every line that waits on the entry. It fills the
cache and writes the domain ID only if it is not a fault and the slot's
epoch still equals the entry's epoch. A pending domain write is dropped when
its slot's epoch changes, so a late response can't restore a domain ID that
an invalidation has just cleared. A response whose tag has no walk
outstanding is ignored.

The entry then stays responded, holding its physical page or fault, until
its last waiting line has left. A line that joins it later is translated in
C3 at once. A line that joins in the cycle of the response takes the
response's result, and the join holds the entry. A fault marks every line on
the entry faulted, fills nothing and records no domain ID. A faulted line is
retired in the drain as above, counted in ``FAULTS``, and the PASID and
address of the first fault since reset or ``CONTROL.clear`` are captured.

Teardown
~~~~~~~~

An invalidation enters stage I from the north port and takes its turn in C1
in handshake order with the writes. ``inv_req_ready`` is a register that
opens in the cycle after ``inv_req_valid`` is seen, and ``tl_ready`` is low
in that cycle, so the two handshakes never fall in one cycle. An invalidation
can be taken between the two beats of a write, and that write counts as
earlier.

In C1 the invalidation takes the match in place of a beat. If a slot holds
the PASID, its epoch is incremented and its domain valid bit cleared, as for
a binding. If the slot also holds a line, it goes into teardown and its
youngest held line is recorded. That line may already have been popped and
may be waiting in the drain for a credit. The acknowledgement is offered
when the recorded line has left (its last flit sent, or retired), and a line
that leaves in the cycle of the match counts as left. If no slot or no held
line was found, the acknowledgement is offered two cycles after C1. The slot
returns to active at the acknowledgement's handshake.

Writes behind the invalidation miss, can't join an entry of the old epoch,
are walked again and never delay the acknowledgement. One invalidation is
handled at a time, and ``inv_req_ready`` stays low from its handshake until
the cycle after the acknowledgement's handshake.

Counters
~~~~~~~~

The counters of the register file count their events at the points below.

.. list-table:: Counting points
   :header-rows: 1
   :widths: 28 72

   * - Register
     - Event
   * - ``WRITES``
     - A write's first beat passes C1.
   * - ``MISSES``
     - A first beat misses in C3, joins and binding beats included.
   * - ``WALKS``
     - A walker request's handshake.
   * - ``FLITS``
     - The east output register loads a flit.
   * - ``FAULTS``
     - A faulted line is retired.
   * - ``INVALIDATIONS``
     - An acknowledgement's handshake.
   * - ``BEAT_ERRORS``
     - A beat that breaks the beat rules passes C1.

Clocks, resets and modes
------------------------

.. list-table:: Clocks and modes
   :header-rows: 1
   :widths: 12 26 38 24

   * - Mode
     - ``core_clk``
     - ``reg_clk``
     - Settings
   * - ``func``
     - 1.111 ns (900 MHz)
     - 5.0 ns (200 MHz), asynchronous to ``core_clk``
     - ``scan_en`` low
   * - ``shift``
     - 10 ns (100 MHz)
     - 10 ns, in phase with ``core_clk``
     - ``scan_en`` high

Uncertainty is 33 ps for setup and 8 ps for hold in both modes. The corners
are the kit's SS (0.63 V, 100 C) with maximum RC, TT, and FF with minimum RC.

Each domain has its own active-low reset, ``core_rst_n`` and ``reg_rst_n``.
A reset is asserted asynchronously at the port and released through a
two-stage synchronizer with asynchronous reset flops in its own domain. The
ready and valid outputs of a domain are ANDed with the synchronizer's
output, so they drop as soon as its reset is asserted and no port accepts or
offers a transfer while the logic behind it is in reset. The other registers
reset synchronously, because the kit's scan flip-flops have no reset pin. In
the ``core_clk`` domain the units take their synchronous reset from one more
register after the synchronizer, so that the synchronizer drives only the
port gates. The minimum lengths and the behaviour of each reset alone are in
Equuleus-WOU interface, section Resets.

The register port crosses to ``core_clk`` by a four-phase handshake. The
request and acknowledge each pass a two-stage synchronizer, and the access
fields and the read data are held stable while the other side may sample
them. After ``core_rst_n`` the core side waits 15 cycles before it takes a
request, because the ``reg_clk`` side can still act on an acknowledge that
was high before the reset. The read data register has no reset for the same
reason. A core reset in the middle of an access can therefore return the
value before the reset or the reset value, and a write to ``CONTROL`` can
take effect twice, as Equuleus-WOU interface, section Resets states. The
fault capture keeps the first fault since reset or ``CONTROL.clear``.

Grade
-----

The grade is applied by the project's grade script from the installed kit.

.. list-table:: Derates
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Cells and nets, late
     - Macros, late
     - Early
   * - SS
     - cells 1.05 × 1.04 = 1.092, nets 1.05
     - r × 1.05 × 1.04 = 1.51 × 1.092 = 1.649
     - 0.95 cells and nets, 0.90 macros
   * - TT
     - 1.05
     - 1.10
     - 0.95 cells and nets, 0.90 macros
   * - FF
     - 1.05
     - 1.10
     - 0.95 cells and nets, 0.90 macros

The macros have a typical view only. A 10% derate alone would leave them
under 5% to cover the step from typical to SS (1.10 / 1.05 = 1.048), while
the kit's cells slow by about half. At SS the typical macro delays and setup
checks are therefore first scaled by r, the kit's SS-to-TT cell delay ratio,
and then carry OCV and aging. The macro derate script compares every delay
table point that the kit's SS and TT Liberty files share, within the 80 ps
slew limit. The run Macro derate at the slow corner gives a median of 1.51
over 1,301 arcs of the SRAM-flavour cells (1.44 over RVT). The grade script
takes r = 1.51, because an array is built of such devices, so the late
derate of the macros at SS is 1.51 × 1.05 × 1.04 = 1.649. This is an
estimate, since the macros have no SS view.

Early derates and hold checks of the macros are not scaled. A factor under 1
would shrink the 50 ps hold requirement, and the macros' 218 ps
clock-to-output leaves the hold checks behind them far from their limit. At
TT and FF the macros keep the 10% derate of a typical-only view.

The SDC sets a maximum transition of 80 ps on the design and 45 ps on clock
paths. Clock nets from the root to the last buffer level are routed on M6
and M7 only. Hold is checked unaged at TT and FF. Sign-off times setup and
hold in one session for each corner, so at SS the aged late derate also
reaches the capture clock of hold checks. That check is more pessimistic than
an unaged one. It is kept, because leaving the launch clock unaged in setup
would be optimistic.

Ports and budgets
-----------------

Port budgets are the delay outside the block, counted from the mean clock
arrival at the block's registers. The requirements give one figure for each
edge, and it binds both directions there.

.. list-table:: Ports by edge
   :header-rows: 1
   :widths: 10 22 38 10 20

   * - Edge
     - Group
     - Signals
     - Clock
     - Budget outside
   * - West
     - ``tl_``
     - ``valid``, ``ready``, ``last``, ``pasid[19:0]``, ``addr[63:0]``,
       ``be[31:0]``, ``data[255:0]`` (375 pins)
     - core
     - 500 ps in and out
   * - East
     - ``mesh_``
     - ``valid``, ``last``, ``addr[51:0]``, ``be[31:0]``, ``data[255:0]``,
       ``credit`` (343 pins)
     - core
     - 560 ps out and in
   * - North
     - ``wlk_req_``, ``wlk_rsp_``, ``inv_req_``, ``inv_ack_``
     - walker request (94 pins), response (62), invalidation request and
       acknowledgement (22 each)
     - core
     - 440 ps each way
   * - South
     - ``reg_``
     - ``req``, ``we``, ``addr[15:0]``, ``wdata[31:0]``, ``ack``,
       ``rdata[31:0]`` (83 pins)
     - reg
     - 2.0 ns
   * - South
     - clocks, resets, scan
     - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     -
     - 50% of 10 ns in ``shift``

Minimum input delays are 0 ns. Inputs are driven by ``BUFx4_ASAP7_75t_R``
and outputs drive 5 fF. The resets are asynchronous inputs, bounded by
``set_max_delay`` within 1.0 ns. In ``func`` the scan ports carry no timing
and are held by case analysis or an exception with its reason. In ``shift``
every port has half of the 10 ns period outside the block.

Inside the block the budgets leave the following at SS, with 33 ps of
uncertainty and about 40 ps of capture setup. An input has the period less
the budget, the uncertainty and the setup from its pin to its register. An
output has the period less the budget and the uncertainty from the mean
clock arrival, through its register, to its pin.

.. list-table:: Time inside the block
   :header-rows: 1
   :widths: 20 40 40

   * - Edge
     - Inputs
     - Outputs
   * - West
     - 1,111 − 500 − 33 − 40 = 538 ps
     - 1,111 − 500 − 33 = 578 ps
   * - East
     - 1,111 − 560 − 33 − 40 = 478 ps
     - 1,111 − 560 − 33 = 518 ps
   * - North
     - 1,111 − 440 − 33 − 40 = 598 ps
     - 1,111 − 440 − 33 = 638 ps
   * - South
     - 5,000 − 2,000 − 33 − 40 = 2,927 ps
     - 5,000 − 2,000 − 33 = 2,967 ps

Every port register is placed next to its pin, so these budgets hold with a
wide margin and the edge registers only need to be near the mean clock
arrival.

Floorplan
---------

The outline is a rectangle 1.4 times as wide east to west as it is tall, at
52% utilization of the core by the cells and macros of the routed design.
The first estimate of about 7,000 µm² of cells and 8,576 µm² of macros gave
a core of about 30,000 µm² (see Budgets), and the first routed layout of the
frozen RTL showed that repair adds about a third to the synthesized cells.
The outline is therefore sized from the routed area of that RTL. The run
Double the power grid's via stacks (commit 47abe2c) held 9,504 µm² of cells,
taps and repair buffers without fill, so the core needs

  (9,504 + 8,576) / 0.52 = 34,770 µm²,

or a height of √(34,770 / 1.4) = 157.6 µm and a width of 220.6 µm. The
flow snaps the height to whole rows (146 rows of 1.08 µm, 157.680 µm),
takes the width that gives a die of 1.4 with the 1.08 µm margin
(221.616 µm), and builds a die of 223.776 µm by 159.840 µm (35,768 µm²).
The routed cell area is a setting of the flow (``routed_cell_area``), used
in place of the synthesized area whenever it is the larger. The floorplan
check holds both the planned and the routed utilization to 52 ± 1.5
points, and the run Outline at the routed area measured 51.9%.

.. code-block:: text

                               north pins
     +-------------------------------------------------------------+
     | ctx dom | tag0 xlat0 | tag1 xlat1 | tag2 xlat2 | tag3 xlat3 |
     |  slot   |  compare, hold buffers, miss handler            E |
   W |  regs   |                                                 A |
   E | ingress |         middle rows: buffer control,            S |
   S | free    |         teardown, pipeline registers            T |
   T | lines   |                                          drain  |
     | reg     | h1 d0 | d1 d2 | d3 d4 | d5 d6 | d7 h0 |  flits   |
     +-------------------------------------------------------------+
                      south pins, clocks in the middle

Macro signal pins are all on one side (M4), so every macro row is made of
mirrored pairs whose pins face a shared channel.

* North row. The eight translation cache macros stand along the north edge,
  the tag and translation macro of each way paired. Their channels are
  narrower than the 14 µm that a row needs to get taps, so they carry
  routing only, under a placement blockage. The compare, the hold buffers of
  the macro inputs and the miss handler sit in the rows just below.
* South row. The ten buffer macros stand along the south edge in five
  mirrored pairs (H1 with data 0, data 1 with 2, 3 with 4, 5 with 6, data 7
  with H0). The data macros are nearest the middle, H1 is at the west end
  where beats come in, and H0 is at the east end near the drain.
* West band. The input register, the context unit, the slot registers and
  the free line list, with ``u_ctx`` and ``u_domain`` beside the slot
  registers below the north row's west end.
* East band. The drain, the flit assembly and the east output register.
* The register port and its crossing sit at the south-west corner, and the
  scan ports in the middle of the south edge.

A channel between two macros is either at least 18 µm wide (14 µm of rows
and two 2 µm halos) or blocked for placement. Every macro keeps a 2 µm halo.

Four more placement blockages close the corners beside each macro row, from
the row's end to the core edge and over the row's height:

* South corners (44.0 µm by 35.7 µm each). Over the buffer macros M6 is the only
  free horizontal layer. With these corners open (run Outline at the routed
  area, first try), the ingress moved into the south-west corner and the
  drain and the read muxes into the south-east one, and global routing
  overflowed by 434 tracks, 341 of them on M6 at the row's two ends. Closed,
  the overflow fell to 139 tracks.
* North corners (27.9 µm by 44.1 µm each). Cells there served the ways at each
  end, and nets between the two corners ran up to 170 µm over the row on M6,
  where no repair buffer can stand, and broke the slew limit after routing
  (run First full pass to GDS).

No other blockage is placed.
The pin channels are 8 µm wide in the north row and 10 µm in the south row,
all under a hard placement blockage. Wider south channels (14 µm) were tried
in the run Detailed route trial and gave more overflow (521 tracks against
417), so they stayed at 10 µm.

Pins are placed by edge as in Ports and budgets. West and east pins are on
M4 and M6, spread over the edge in bus order. North and south pins are on
M5 and M7. The macros obstruct M1 to M4 only, so the north and south pins
reach their logic over the macro rows. The clock pins are on M7 in the
middle of the south edge.

Register file pins
~~~~~~~~~~~~~~~~~~

The kit's abstract of ``fakeregfile_128x64`` places 80 of its 210 signal
pins at the height of its own M4 supply stripes or within 0.072 µm of one
(``wdata_in[0]``, for example, at y = 9.600 µm beside a ``VDD`` stripe that
starts 0.024 µm from it). No route to such a pin can meet the M4 spacing.
The run Detailed route trial left 1,944 markers, 1,400 of them at these pins.
The flow therefore reads a copy of the abstract written at run time by the
supply pull-back script, with the west end of every M4 stripe moved to
x = 0.144 µm. With the copy, the run Register file pin access routed with no
marker. This is a known problem and stays open for two reasons. The
sign-off configuration still names the kit's abstract for the register
file, so sign-off must be pointed at the same copy. And whether a real
register file would accept stripes that end further in can't be known,
because the macro is a model with no layout.

Power grid
~~~~~~~~~~

Signals are routed on M1 to M7, and M8 and M9 carry power only. The grid
has:

* Rails on M1 and M2 along the cell rows.
* Vertical straps on M5, which also cross the macros' horizontal M4 power
  pins and connect to them.
* Nothing on M6 and M7 but the vias of the grid, because the 256-bit bus and
  the clock trunks need those layers.
* A mesh on M8 and M9.

The die's bumps sit on a 50 µm pitch, each a 16 µm pad that lands on the M9
straps below it. The feed points are therefore the M9 strap segments under
each pad, not single points. The macros alone draw 24.6 mW (8 × 1.5, 10 × 1.2
and 2 × 0.3 mW), or 0.82 W/mm² over the core. The south row draws 12 mW in a
band of about 205 µm by 36 µm, about 1.6 W/mm² before the cells beside it are
added, so the M5 straps are placed at a closer pitch over the south row. The
drop is estimated by region before routing and must stay within 2% per rail
(14 mV at TT, 0.7 V) with the macro powers above.

The grid as built has M5 straps of 0.12 µm at a 5.4 µm pitch for each rail
(1.8 µm over the south row) and a mesh of 2 µm straps on M8 and M9 at a 6 µm
pitch. The run Static IR estimate before routing gave a worst drop of 0.82%
(VSS, logic band), and the run Layout of the latest netlist 1.02% (VDD, logic
band). Both rest on a flat activity of 0.2 and on estimated M8 and M9
resistance. The sign-off IR check needs the workload's power on the final
netlist and has not run.

Clock plan
----------

``core_clk`` enters on M7 in the middle of the south edge. Its trunk runs on
M7 north to the middle of the core and branches on M6 and M7 to the leaf
buffers. Only the nets below the last buffer level use M2 to M5. The 45 ps
slew limit binds at every clock pin at every corner and mode. Slew is worst
at the slow corner, so build the tree to meet the limit there. Sign-off reads
the clock slew at typical only, so the project's own script reads it at every
corner and mode on the final layout.

The port budgets count from the mean arrival, so the registers on port paths
must lie within 30 ps of the mean clock arrival at every corner. Keep them on
leaf buffers of the same depth as the core's.

The macros need 50 ps of input hold in the kit's view, and hold has 8 ps of
uncertainty on top. At FF a scan flop's clock-to-output is about 35 ps, so
without help every one of the roughly 2,100 macro inputs would need about
25 ps of delay cells, which is several thousand cells. Give the macro clock
pins a branch with fewer buffers, so that their clock arrives about 30 ps
ahead of the registers' mean at FF (about 40 ps at SS), and let hold repair
fill the rest. Paths into the macros lose that time in setup and paths out
of them gain it, which the budgets below allow for. Each SRAM clock pin has a
``BUFx12`` at the mouth of its pin channel, hung two buffer levels above the
leaves.

The register files of the south row stand side by side, so up to six of
their clock buffers would share one branch net, whose long wire then breaks
the slew limit. Each such group is driven by one more ``BUFx12`` among the
buffers, and that driver hangs one level higher than the branch, so that the
register files are clocked as early as the other SRAMs. On the 1.0 layout the
driver hung on the branch itself, which put the register files one buffer
later (214.6 to 249.5 ps at SS, mean 240.0 ps, against the registers' mean
of 244.2 ps). With the driver one level up, the release 1.1 build clocks
them at 186.5 to 224.0 ps at SS (mean 203.7 ps), with the SRAMs at 197.9 to
235.0 ps, against a mean of 257.6 ps at the registers. The 30 macro clock
pins arrive 51.2 ps ahead of the registers' mean at SS and 28.9 ps ahead at
FF (release build, hand-off clock trunk report, counted from the input of
the driver that the constraints assume at the clock pin). The setup paths
into the macros that this costs are met (release build, sign-off slack), and
the read paths out of the register files gain the same time.

``reg_clk`` has its own small tree for the register port at the south-west
corner, under the same layer and slew rules. The two trees are not balanced
to each other.

Scan
----

The design uses SDFH scan flip-flops, whose only output is QN. There are 16
chains, stitched by location after global placement, one region of the core
per chain. The run Layout of the latest netlist (64 slots) stitched 11,309
scan flops into chains of 706 or 707. The longest chain is at most 10% above the
mean. A chain changes clock domain at most once, and where it does, a lockup
latch clocked by the launching domain (``DLLx1``, open while its clock is
low) sits between the two flops. Only the chain that covers the south-west
corner crosses from ``reg_clk`` to ``core_clk``.

Every clock gate (``ICGx1``) has ``scan_en`` as its test enable, so every
gated clock runs in ``shift``. Synthesis gates registers that share a load
enable, and the RTL gates the wide fields that load together (slot PASIDs,
miss entry keys and pages, the C3 record and the flit).

Clock gating is incomplete, and this is an open point. The run First
synthesis of the full RTL (64 slots) left 916 register bits with a load
enable and no clock gate. They are single-bit flags that each load under an
enable of their own (line flags, slot flags, the domain valid bits and miss
entry flags), so a gate would serve one bit and cost about as much area as
the flip-flop that it gates. They keep their multiplexers until either the
requirement is relaxed for single-bit flags or the RTL groups them under
shared enables. The reset synchronizers use flops with an asynchronous reset,
which have no scan form and are left out of the chains. Both resets are held
high while shifting. ``scan_out`` is tied low in the RTL until the chains are
stitched.

Spare cells
-----------

The block carries spare cells, so that a logic fix found late in its life can
be made in the metal and via layers alone. They stand in clusters on a grid
over the standard-cell area. Each cluster holds the cells that a small fix
needs, with every input tied low by the cluster's own tie cell and every
output open.

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 14 22 10 54

   * - Kind
     - Cell
     - Count
     - Use
   * - ``flop``
     - ``SDFHx1``
     - 2
     - a register, as the design's scan flop (QN only)
   * - ``nand``, ``nor``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating and decoding
   * - ``inv``, ``buf``
     - ``INVx1``, ``BUFx2``
     - 2, 1
     - polarity, a select inverter, a buffered branch
   * - ``aoi``, ``oai``
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - an and-or term in one cell
   * - ``mux``
     - ``AO22x1``
     - 1
     - the kit has no MUX2, so AO22 with a spare inverter on the select
       stands in for it
   * - ``xor``
     - ``XOR2x1``
     - 1
     - a compare or parity bit
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the low tie drives every input of the cluster, the high one is spare

A cluster has 15 cells of 1.87 µm² in two abutted rows about 3.5 µm wide.
The cells are named ``spare_<column>_<row>_<kind><index>`` (for example
``spare_4_3_nand1``), and the tie net ``spare_<column>_<row>_low``, so that
every check can tell them from the logic by name.

The grid has an 18 µm pitch both ways, 12 columns by 8 rows over the core.
A point is used when it lies in the standard-cell area, clear of the macros,
their halos and the placement blockages, and its cluster is placed at the
nearest free place within 8 rows and 16 µm of it, or the stage fails.
Build ``build/h_spares`` used 49 points, so the block has 735 spare cells,
about 1.1% of its placed cells (run record Spare cells). The reach, the largest Manhattan distance
from any register to the middle of its nearest cluster, is 25.6 µm on the
global placement of that build, and the mean is 9.6 µm. At about 0.8 ps/µm
of repeated wire at SS (see Wire distance), the wire to a spare costs a fix
at most about 20 ps.

The spares are RVT, like 9,865 of the 10,110 scan flops of the release
layout and most of the logic. A spare flop then times like the register that
it joins, and cells that idle for the life of the part leak least in RVT of
the three flavours that the block uses. A fix that needs a faster cell can't
get one in metal, so a path that misses by more than an RVT gate can give
must be taken to a base-layer change.

The flow puts the spares in at stage ``3_3_spares``, after the chains are
stitched and before detailed placement, so the design's cells are legalized
around them. Every spare and every tie net is fixed and held against repair,
so neither the tree builder, the repair steps, the routed ECO rounds nor fill
moves, sizes or removes one. The spare flops' clock pins go to the tie as well,
because a held flop on a clock net stops the tree builder. Every later stage
checks that each spare stands at its place, master and tie, and fails if one
is lost. The spares are in no scan chain and gate nothing. The cell count, SLVT
share, clock gating and scan chain checks count them apart, and the plan's
68,450 placed cells leave them out.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change in metal starts from the routed, filled database of the release that
it patches, and never from a rebuild of a changed RTL. The change is written
as a patch file in ``eco/``: each spare that it uses, what the spare becomes,
the nets that its pins take, and each pin of an existing cell that moves from
one net to another. A spare's pins that the patch does not name stay on the
cluster's tie. Used spares leave the database's spare record, and the rest
stay fixed, held and tied.

Only the changed nets are routed again: the new nets, the nets that gain or
lose a pin, and the tie nets of the clusters whose spares leave the tie. The
router moves other wires too, even fixed ones, so the ECO stage holds every
other net by making it a special net, with its wires as special wires, in a
scratch copy of the layout. It routes the changed nets there and splices their
new wiring into the patched DEF. No cell is added, removed, moved or resized,
so the fillers stay and the base layers are those of the start.

The masks are planned as follows:

=================== ============================================================
Layers              Use in a metal-only change
=================== ============================================================
M2 to M5, V1 to V4  The changed nets' wires and vias, with V1 onto the cells'
                    M1 pins. Register port pins that a change reads (for
                    example ``reg_wdata[3]`` and ``[4]``) are on M5.
M1                  Unchanged: the cells' own pins and the rails.
M6 and M7           Unchanged: the clock trunks and the grid's M6 and M7
                    straps, which signals share.
M8, M9, V5 to V9    Unchanged: the power grid.
=================== ============================================================

A net that can't be closed within M2 to M5 gets the fewest layers that close
it, and the change record says why. The stage compares the result with its
start layer by layer and fails on any change outside the patch's layers, on a
net that the patch does not name and on any moved, added, removed or resized
cell. A layer-by-layer XOR of the two GDS files lists the GDS layers that the
change touches, which is the mask change list that the integration notes give.

Budgets
-------

Setup at SS
~~~~~~~~~~~

A ``core_clk`` cycle leaves 1,111 − 33 = 1,078 ps. The kit's SS Liberty gives
an SDFH clock-to-QN of about 90 ps at a light load and a setup of about
40 ps. With the late derate the launch costs 90 × 1.092 = 98 ps. About 20 ps
more goes to skew and to the derate on the part of the clock path that
launch and capture don't share. That leaves about 1,078 − 98 − 40 − 20 =
920 ps for logic and wire between two flops, or about 840 ps of SS delay
before derates. At about 37 ps per derated gate this is 20 to 25 levels.

SRAM read
~~~~~~~~~

The kit's typical view gives 218 ps from clock to output and 50 ps of setup
on every input. At SS, with the macro derate of 1.649, a read costs
218 × 1.649 = 360 ps and a setup 50 × 1.649 = 82 ps. With 1.10 × 1.04 =
1.144 alone they would be 249 ps and 57 ps, so the scaling takes 111 ps more
from every stage that starts at a macro and 25 ps more from every stage that
ends at one.

The macro clock arrives about 40 ps ahead of the registers at SS (see Clock
plan). A stage that starts at a macro gains those 40 ps, and a stage that
ends at one loses them.

.. list-table:: Stages that touch a macro, at SS (estimates)
   :header-rows: 1
   :widths: 28 52 20

   * - Stage
     - Cost in ps
     - Left of 1,078
   * - C2, tag compare
     - 360 read − 40 early clock + about 320 compare and way select
       (8 levels) + 40 setup + 20 clock = 700
     - about 380 ps
   * - C5, pick to data address
     - 98 launch + about 100 wire to the south row + 82 macro setup + 40
       early clock + 20 clock = 340
     - about 740 ps
   * - C6, data to east register
     - 360 read − 40 early clock + about 170 wire + 40 select + 40 setup +
       20 clock = 590
     - about 490 ps
   * - C1, beat to data macros
     - 98 launch + about 150 wire + 82 macro setup + 40 early clock + 20
       clock = 390
     - about 690 ps

C1 loop
~~~~~~~

The match, binding and tail link for back-to-back writes of one PASID must
close in one cycle, fanning out to all 48 slots. An estimate at SS, derated:

.. list-table:: C1 loop
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Estimate
   * - Input register clock-to-QN
     - 98 ps
   * - PASID fanout to 48 comparators (three buffer levels)
     - 100 ps
   * - 20-bit compare (XNOR and three levels of AND)
     - 150 ps
   * - One-hot match to the tail select (48-way AND-OR)
     - 150 ps
   * - Victim mask and pop-and-link bypass
     - 80 ps
   * - Tail decode to the 128 next-pointer enables
     - 110 ps
   * - Enable fanout (three buffer levels)
     - 100 ps
   * - Setup and clock
     - 60 ps
   * - Total
     - about 850 ps of 1,078 ps

About 230 ps remain, which is thin for a loop of this fanout. The match is
one-hot with no encoder ahead of the tail registers, the free slot and free
line come from registers, and the rank and held counts are updated a cycle
after the link, so nothing else can be taken out of the loop. The run Layout
of the latest netlist (64 slots) met setup at SS by 38.8 ps after placement
and by 13.0 ps after global routing. Its worst placed path runs in the
context unit, from ``u_context.count`` to ``u_context.slot_room``. No layout
at 48 slots is recorded yet.

Wire distance
~~~~~~~~~~~~~

The kit's RC table gives about 20 Ω/µm and 0.19 fF/µm on M4 and M5. A wire
repeated with ``BUFx4`` every 100 µm then costs about 0.8 ps/µm at SS, so a
full crossing of 205 µm costs about 165 ps, or 180 ps derated. No stage of
the hit path crosses the whole width in one cycle. The longest wire of one
stage runs from the south row to the east output register in C6, and the
table above already counts it. The spare stage of the latency limit is
therefore not expected to be needed.

Area
~~~~

The macros' LEF sizes add up to 8,576 µm²:

* ``fakeram_256x64``: 8 × 16.72 µm × 42.0 µm = 5,617.9 µm²
* ``fakeregfile_128x64``: 10 × 8.36 µm × 33.6 µm = 2,809.0 µm²
* ``fakeram7_64x28``: 14.63 µm × 6.0 µm = 87.8 µm²
* ``fakeram7_64x21``: 5.51 µm × 11.2 µm = 61.7 µm²

The cells are estimated from the state the design must hold:

.. list-table:: Flops by function (estimate at 64 slots, made with the epochs in SRAM)
   :header-rows: 1
   :widths: 60 40

   * - State
     - Flops
   * - 64 slots × 51 bits (PASID, state, head, tail, head-ready, writes
       held, age)
     - 3,264
   * - 128 lines × 13 bits (next pointer, state, miss entry)
     - 1,664
   * - 8 miss entries × about 140 bits
     - 1,120
   * - Pipeline and edge registers (input 375, flit 343, C1 to C4)
     - about 1,000
   * - Register file, counters and crossing
     - about 450
   * - Total
     - about 7,500

At 0.3645 µm² per ``SDFHx1`` the flops take about 2,730 µm². The other
42,500 cells, at about 0.10 µm² each, take about 4,250 µm², so the cells come
to about 7,000 µm². The core is (7,000 + 8,576) / 0.52 = 29,950 µm², about
30,000 µm², and with a ratio of 1.4 its height is √(30,000 / 1.4) = 146 µm
and its width 205 µm.

The run First synthesis of the full RTL (64 slots) gave 49,098 standard
cells of 7,487.9 µm², 11,914 of them flip-flops, in place of these
estimates.

Size against ``NUM_SLOTS``
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slots move the size most. The plan estimated each slot at about 51
flops, 30 cells of match, 60 of list update and a share of the wide selects,
about 180 cells in all. ``NUM_SLOTS`` is set within 48 to 64 to come
nearest 50,000 placed cells, and logic is never added to reach the figure.

The run First synthesis of the full RTL gave 49,118 cells at 64 slots and
44,188 at 48, about 310 cells a slot. Every placed count at 64 slots lay
above 50,000, so release 1.x is built with the fewest slots accepted, 48.
The derivative (release 2.0) is built with 64, and its size is in Release
2.0: the 64-slot derivative.

The estimate of 50,000 placed cells left out the repair of the 80 ps
transition limit, which buffers every wide fan-out and every long net. At
the frozen RTL (48 slots) the planned size is therefore about 70,300 placed
cells with taps, made up as below (run Outline at the routed area). The
synthesized netlist's logic, flip-flops and clock gates pass to the layout
unchanged. Buffers, inverters and ties are added by the tree and by repair,
and taps by the floorplan.

.. list-table:: Planned size at 48 slots
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Synthesized
     - Placed
     - Added by layout
   * - Logic gates
     - 22,861
     - 22,861
     - 0
   * - Flip-flops (scan flops after the swap)
     - 10,114
     - 10,114
     - 0
   * - Clock gates
     - 1,581
     - 1,581
     - 0
   * - Buffers (clock tree and repair)
     - 358
     - 17,001
     - 16,643
   * - Inverters
     - 7,333
     - 16,178
     - 8,845
   * - Ties and the lockup latch
     - 2
     - 716
     - 714
   * - Taps
     - 0
     - 1,851
     - 1,851
   * - Standard cells
     - 42,249
     - 70,302
     - 28,053

The own cell count check reports the placed cells without taps and fillers
(68,451) against this plan of 68,450, and the design is neither padded nor
cut to reach a figure. After the one RTL change since the freeze, the
release build synthesized 41,654 cells and placed 67,644 without taps
(69,495 with them), 1% under the plan (run record Release 1.0).

The limit ``cells`` of the specification (100,000) is a ceiling at twice the
estimate, because synthesis settings alone move the count by half. The count
at each synthesis is reported against ``NUM_SLOTS`` in the run table.

Flat timing
-----------

The block is one flat level, so the timing that sign-off reports on the
final layout is the whole timing of the block. No timing model of a lower
level stands in for its paths and no budget is split between levels. The
port budgets above are the only interface to the chip's timing. The 2% IR
limit is the block's own share, counted from its M9 feed points. The chip's
drop down to the bumps adds to it, as stated in Equuleus-WOU integration
notes, section Power.

Verification
------------

The specification and a reference model (``wou_ref_model``) come before the
RTL. The model takes the port traffic and predicts every flit, walker
request, acknowledgement and register value, with the order left free where
Equuleus-WOU interface, section Collisions leaves it free.

The ordering and teardown rules are model-checked in Murphi before
``wou_context``, ``wou_buffer``, ``wou_drain`` and ``wou_teardown`` are
written (see Protocol models). The message model checks the invalidation
and walker protocol against the writes. The pipeline model follows stages I
to C6 with their tables and the stalls and bypasses of an earlier version of
this plan. Both are run at the smallest size at which requests collide and
check ownership, data, order and deadlock. ``make model`` runs them outside
CI. Each counterexample found with a rule removed is replayed by the
testbench runs ``miss``, ``invalidate`` and ``slots`` (see Model
counterexamples).

The testbench is self-checking, written from the specification by someone
other than the RTL's author, and must pass in under 40 s over at most twelve
runs chosen by ``+test=NAME``. The reference model checks every run at the
ports.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Traffic
   * - ``workload``
     - A sustained stream of hits. It prints ``FIGURE hit_bytes_per_cycle``
       and ``FIGURE hit_latency_cycles`` and gives the activity for power.
   * - ``mix``
     - One- and two-beat writes over more PASIDs than slots, with broken
       beats.
   * - ``miss``
     - Cold pages, slow and reordered walks, faults, responses in each
       cycle around a join, and a join in the cycle before a cold write of
       another PASID at every depth of the buffer.
   * - ``invalidate``
     - Invalidations in each cycle around writes of their PASID, with the
       buffer full, around walker responses, up to an epoch wrap, and the
       wrap flush at the 255th epoch of every slot.
   * - ``slots``
     - Binding, reuse, the last slot taken with the mesh stopped, and the
       rebinding cases of the review.
   * - ``credits``
     - Credits withheld, returned beyond the counter, and at random.
   * - ``registers``
     - Every register, the slot table, flush and clear.
   * - ``reset_core``, ``reset_reg``, ``reset_both``
     - Each reset alone and both together, at the minimum length, in
       mid-traffic and in each cycle of a register transfer.
   * - ``random``
     - Random traffic on every port.

The runs against the review's cases are listed in Equuleus-WOU design
review. The twelve runs of the sign-off's bench pass at 48 slots in 7.1 s
together, the longest (``miss``) in 3.1 s, and ``workload`` prints ``FIGURE
hit_bytes_per_cycle 32.00`` and ``FIGURE hit_latency_cycles 7`` (run record
Bench, coverage and mutants at 48 slots). ``make bench`` also runs
``flush_response``, which fails on the 1.1 RTL (Equuleus-WOU design review,
X7). The patched copy of release 1.2 runs the hold and flush-response phases
inside ``miss``, ``registers`` and ``reset_core``, and ``make eco-bench``
runs them alone too.

The last phases of ``invalidate`` (also ``make bench-one TEST=wrap_stale``)
cache a page while its slot's epoch is 255, step the epoch 256 times back to
255 and offer a write of the page in the cycle after the last invalidation's
handshake. The frozen RTL of d87b6a0 sent that write with the old
translation, because its lookup fell in the cycle before the wrap flush's
sweep. The RTL was changed for this failing test (C1 waits in that cycle, see
Flushes), and the run now passes.

A second file of the testbench, ``tb/wou_slot_bounds.sv``, binds a bound
check into ``wou`` for every 6-bit slot index of the design. Each index must
stay below ``NUM_SLOTS`` in the cycles in which its valid or enable lets it
act. The addresses of ``u_ctx`` and ``u_domain`` are checked only outside
the reset sweep, which walks all 64 words of both memories. ``make bench``
compiles the check into every run. Sign-off runs the bench without it,
because there the bench must not reach inside the design, and its gate-level
runs take the same bench to netlists. ``+slot_bound=N`` gives the check a
wrong bound, to see it fail.

The register ``slot_room`` of ``wou_context`` counts the slots that a first
beat can take (free, or bound and holding no write, miss entry or
invalidation), capped at 4, and stage I holds ``tl_ready`` low when the count
doesn't cover the first beats ahead. Sign-off's rtl check compares
``slot_room[0]`` and ``slot_room[2]`` of the final netlist with the RTL over
random cycles only. The testbench covers both bits in run ``slots``. A count
that is too high fails the phase "slot held until its last flit leaves",
because a new PASID is taken while every slot holds a write. A count of 0 in
place of 1 fails the phase "the last slot taken with the mesh stopped",
because a new PASID is refused with one slot idle. A count of 0 in place of
4 keeps the west edge from taking a first beat, and every run but
``reset_both`` fails. Each of these failures was seen with the bit stuck at
0, stuck at 1 or inverted in a scratch copy of the RTL, with the RTL's
assertions removed (run record Bench, coverage and mutants at 48 slots).

Sign-off is the installed ``signoff`` command on the flat level. The
project's own scripts cover the scan shift simulation through every chain, a
short four-state simulation in which no control output is unknown after
reset, the clock slew at every corner and mode, and the floorplan and scan
targets. The SLVT share (at most 28% of cells) is checked by a script of the
project's own, because sign-off doesn't measure it.

RTL freeze
----------

The RTL is frozen at commit d87b6a0. A later RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason. The
outline is fixed from the routed area of that RTL (see Floorplan), and the
run Outline at the routed area (commit bf4be34) gave:

=========================== ========================
Figure                      Value
=========================== ========================
Die                         223.776 × 159.840 µm (35,768 µm²)
Core                        221.616 × 157.680 µm (34,944 µm²)
Standard cell area          9,574.2 µm² (70,302 cells with taps, no fill)
Macro area                  8,576 µm² (20 macros)
Utilization of the core     51.9%
=========================== ========================

One RTL change has been made since the freeze, at commit 7e98d9e, for the
failing test ``wrap_stale`` (Equuleus-WOU design review, X9): the translation
cache holds C1 in the cycle of a wrap flush request. The release layout is
built from that RTL, and its outline figures are in the run record Release
1.0.

Release 1.2 changes the function after the freeze, without a new base layer:
the drain hold (``CONTROL.hold_set``, ``hold_release`` and ``hold``, and
``STATUS.quiet``, see Equuleus-WOU interface, Drain hold), for a chip that must
stop each port's writes toward the mesh while it reconfigures the mesh or
enters a power state (Equuleus-WOU design review, table Release 1.1 review,
S1). The frozen RTL and scripts stay as they are, so that ``make`` still
rebuilds the 1.1 database. The RTL change is the patch ``eco/rtl.patch``, which
``make`` applies to a copy of the sources, and its gates are 55 spare cells of
the 1.1 layout with 4 rewired pins, named in the patch file
``eco/drain_hold.toml`` (see Spare cells, Metal-only changes). The drain gates
the issue of a write's first flit on the credit term, which had 270.8 ps of
setup slack at SS on release 1.1, rather than on the pick, whose round-robin
path ends the worst path of the block. The drain takes hold into a register of
its own, because the wire from the register port, with a buffer every 36 µm,
took about 280 ps and left the credit term's path to the buffer memories' read
enables with 2.9 ps by the router's timer. The same patch drops the fill of a
walker response taken in the last two sets of a sweep, which the test
``flush_response`` found on the 1.1 RTL (Equuleus-WOU design review, X7).

Release 2.0: the 64-slot derivative
-----------------------------------

The derivative is the same block at ``NUM_SLOTS = 64``, with the function of
release 1.2 (the drain hold and the fix of X7) in its RTL. It is signed off
as its own level, ``wou64``, by ``signoff/wou64.toml``, which includes the
specification's limits of the derivative alone. The top module stays ``wou``,
and its clocks, modes and port prefixes keep their names. Only the outline
changes, and every target of the specification applies unchanged.

Sources
~~~~~~~

``rtl/``, ``tb/``, ``eco/`` and the flow's settings for release 1.1 stay as
released, so that ``make signoff`` still rebuilds the 1.1 final DEF and the
ECO's final DEF to their recorded digests (``make release-digests`` checks
both). ``make wou64-src`` copies the sources to ``build/wou64/src`` and applies
``eco/rtl.patch`` and ``eco/bench.patch``, then the derivative's own patches
``wou64/rtl.patch`` and ``wou64/bench.patch``. The slot count stands in the
derivative's own ``wou.sv`` and bench, and no parameter is overridden. The
layout reads ``wou64/settings.tcl`` after ``flow/settings.tcl``, and it sets
only the routed cell area that sizes the outline.

The drain hold's registers are ordinary registers of the RTL here. Synthesis
gates their clocks like those of their neighbours, and the scan swap puts
them on the chains.

Record of changes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - ``NUM_SLOTS`` 48 to 64 in ``wou.sv`` and in the bench
     - The requirements plan 64 slots, and the number of processes that can
       hold writes at once follows the slot count (design review, table
       Release 1.2 review, D1).
   * - ``ID`` reads 0x574F_4002: the slot count in [15:8] and the release
       major in [7:0]
     - Software must tell the derivative from release 1.x and read its slot
       count (D1). Release 1.x reads 0x574F_0001 (Equuleus-WOU interface,
       Registers).

No change was made for timing. The ten worst placed paths at SS with the full
grade have +56.0 ps or more, above the +35 ps that the review asks before
the first route (D4, G2), and of them only the drain's pick grows with the
slot count (see Timing at 64 slots below).

Size at 64 slots
~~~~~~~~~~~~~~~~

The first synthesis of the derivative gave 47,384 standard cells (the 20
macros apart, as the sign-off counts them), against 41,500 for
release 1.2 at 48 slots, or about 370 cells a slot. The plan's estimate of
about 46,500 cells is corrected to that figure. Synthesis then held
11,320 flip-flops and 1,768 clock gates.

.. list-table:: Size at 64 slots (run record Derivative at 64 slots)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.2 (48 slots)
     - Derivative (64 slots)
   * - Synthesized cells
     - 41,500
     - 47,384
   * - Placed cells without taps and unused spares, routed
     - 66,703
     - 76,792
   * - Routed cell area without fill
     - 9,489.1 µm²
     - 10,849.9 µm²
   * - Spare cells
     - 735 (679 left after the ECO)
     - 885 in 59 clusters

The placed count is planned at 76,200, the first synthesis times release
1.2's ratio of placed to synthesized cells (1.607), and the own cell count
check reports the layout's 76,792 against it (101%). The limit ``cells`` of
100,000 stays a ceiling at twice the requirements' estimate.

Outline
~~~~~~~

The outline follows the derivative's own routed cell area at 52% and 1.4:1,
as for release 1.1. The core was first sized from the plan's estimate of
10,700 µm² of routed cells: with the 8,576.4 µm² of macros at 52% this gives
a core of 37,069 µm², laid out in whole rows and sites at 1.4:1. That layout
(run record Derivative at 64 slots, ``wou64_first``) routed to 10,849.9 µm² of
cells, taps and repair buffers without fill, 52.2% of its core. Sized from
that figure instead (``wou64_outline``), the core grew by 0.76 × 0.54 µm and
routed to 51.5%, with less setup slack and more read-back mismatches of its
views, so the first outline was kept:

=========================== ========================
Figure                      Value
=========================== ========================
Die                         230.958 × 164.970 µm (38,101 µm²)
Core                        228.798 × 162.810 µm (37,251 µm²)
Aspect ratio                1.400
Utilization, planned        51.7%
Utilization, routed         52.2%
=========================== ========================

The floorplan check holds the derivative to 52 ± 1.5 points and 1.4:1 against
``wou64/settings.tcl``, as it holds release 1.1, and runs in CI on the
derivative's global placement.

Floorplan at 64 slots
~~~~~~~~~~~~~~~~~~~~~

The flow places the macros, pins, grid and spare clusters from the die's own
dimensions, so the arrangement of release 1.1 is kept on the larger die: the
eight translation macros along the north edge and the ten buffer macros along
the south edge in mirrored pairs, ``u_ctx`` and ``u_domain`` in the west band,
the register port at the south-west corner and the clock pins on M7 in the
middle of the south edge. Each edge keeps its pins in their order and on
their layers, spread over the longer edges.

The 16 more slots' registers were left to the placer, with no region. On the
chosen layout they stand among the first 48 slots' registers in the west half
of the logic band, and the field of slot registers grows from 121.8 × 33.2 µm
on release 1.1 to 135.6 × 42.9 µm (``scripts/slot_placement.py``, on the
PASID, active, linked, head-ready and non-empty registers of each slot):

.. list-table:: Slot registers on the placed layouts
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (48 slots)
     - Derivative (64 slots)
   * - Centre of slots 0 to 47
     - (51.4, 65.5) µm
     - (63.0, 60.7) µm
   * - Centre of slots 48 to 63
     - none
     - (58.1, 58.3) µm
   * - Box of all slot registers
     - 121.8 × 33.2 µm
     - 135.6 × 42.9 µm
   * - Mean distance of a slot's registers from the centre
     - 30.2 µm
     - 30.4 µm (slots 0 to 47), 33.8 µm (48 to 63)

The C1 loop's match and binding wires therefore span about 14 µm more in x
and 10 µm more in y, and a new slot's registers lie about 3 µm further out
than an old one's. No C1 path is among the ten worst placed paths, and the
worst slot-indexed path after routing, ``u_context.count`` to
``u_context.slot_room``, kept +108.5 ps at SS in the sign-off, so no region
was set for the slots.

The grid keeps its pitches and is rebuilt for the die, with 108 VDD and 108
VSS feed points on the M9 straps under the bumps, which the power grid stage
writes for ``signoff/wou64.toml``. The spare grid of 18 µm gives 59 clusters
of 15 cells, whose farthest reach from a register is 20.2 to 22.4 µm by kind
(``runs/wou64/spare_reach.txt``).

Timing at 64 slots
~~~~~~~~~~~~~~~~~~

The worst placed paths at SS with scan flops, clock gates, OCV, the aging
derate and uncertainty are those of the free-line search of the write buffer
and the drain's round-robin pick, which now picks among 64 heads:

.. list-table:: Ten worst placed setup paths at SS (run record Derivative at 64 slots)
   :header-rows: 1
   :widths: 34 34 12 10

   * - Start
     - End
     - Slack (ps)
     - Stages
   * - ``u_buffer.free[0]``
     - ``u_buffer.line_candidate[1]``
     - 56.0
     - 31
   * - ``u_buffer.free[0]``
     - ``u_buffer.line_candidate[2]``
     - 62.3
     - 29
   * - ``u_buffer.candidate_onehot[0]``
     - ``u_buffer.line_candidate[0]``
     - 65.9
     - 22
   * - ``u_buffer.free[0]``
     - ``u_buffer.line_candidate[6]``
     - 70.9
     - 30
   * - ``u_buffer.candidate_onehot[0]``
     - ``u_buffer.line_candidate[5]``
     - 74.7
     - 24
   * - ``u_drain.above_last[0]``
     - ``u_drain.above_last[63]``
     - 85.3
     - 30
   * - ``u_buffer.free[0]``
     - ``u_buffer.line_candidate[3]``
     - 85.8
     - 29
   * - ``u_buffer.free[0]``
     - ``u_buffer.line_candidate[4]``
     - 86.8
     - 29
   * - ``u_buffer.candidate_onehot[0]``
     - ``u_buffer.candidate_onehot[126]``
     - 93.8
     - 25
   * - ``u_buffer.candidate_onehot[0]``
     - ``u_buffer.candidate_onehot[127]``
     - 98.7
     - 25

The free-line search does not depend on the slot count. The pick's path runs
30 stages over 64 heads, and ``u_context.count`` to ``u_context.slot_room``,
which limited the 64-slot layout of commit 449fda4, is not among the worst
placed paths. The timing repair after global routing gained more than the
wires cost on this layout (+81.2 ps at global route and +84.1 ps routed, by
the router's timer), and the sign-off read +92.2 ps at SS on the pick. The
same netlist on an outline 0.76 µm wider (``wou64_outline``) placed at
+46.0 ps and routed to +27.2 ps, so on this block the placed figure alone
foretells the routed one only to some 60 ps.

Verification at 64 slots
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's bench is the release 1.2 bench at 64 slots with every check
kept and the slot-index bounds at 64 (see Equuleus-WOU design review, table
Release 1.2 review, D5, for its new runs). The Murphi models check one slot
(message model) and two slots (pipeline model), with every slot alike and no
rule that counts slots, so they are unchanged by the slot count and were not
run again for the derivative.

Release 2.0.1: the derivative's hand-off views
----------------------------------------------

Release 2.0.1 keeps the derivative's layout (final DEF sha256
``1f4f7ff7cee4``) and writes its views again, so that a chip team can read
them as they are. The hand-off of the derivative (``make wou64-handoff``)
differs from that of release 1.x in three ways.

The timing models are written with the inputs of every gate timed one by
one, as the sign-off times the block. The router's writer otherwise times
inputs that carry one signal, and registers that one reset changes at once,
as switching together. It then judged that the free-slot search, fed by the
64 ``active`` bits that only ``core_reset_q`` clears together, fails, and
lowered the ``core_clk`` pin limit for it. A formal proof shows that more
than one ``active`` bit changes at an edge only while ``core_reset_q`` is
asserted in functional use, so ``free_index`` is then held in reset and no
such transition is captured. Scan capture runs on the 100 MHz shift clock,
where that path has time. Both models are written and every arc and limit
compared, and each difference is accounted for in the run record.

The clock pins carry the block's own slew limit, at each corner the largest
slew that the chip's timer may read on the model for every clock-tree pin to
stay within the grade's 45 ps. The hand-off derives it on the block, times
setup and hold with ramps of that slew at the clock ports, writes it into
the models and the SDC views, and reads the views back at the stand-in and
at the limit. The models are edited only in that limit and in the least
period.

The read-back counts every figure from its sources, drivers included, so
the block's figures keep the wire from each pin to its first buffer, as the
models' arcs do.


Release 2.1: the derivative's clock entry
-----------------------------------------

Release 2.0.1's clock-pin limit (37.7 to 38.4 ps) lay 6.6 ps under the
grade's 45 ps because each clock pin drove the 37 µm of wire up the middle
south channel, between ``u_data3`` and ``u_data4``, into the root buffer at
the channel's mouth, and the chip's ramp at the pin adds to that wire's
slew. Release 2.1 puts an entry buffer at each pin on a new layout of the
same netlist. The RTL, the bench, the patches, the outline (230.958 ×
164.970 µm) and the shared flow in ``flow/``, which rebuilds release 1.2,
are unchanged; only ``wou64/settings.tcl`` and ``wou64/clock_entry.tcl``
differ (run record Clock entry of the derivative).

Floorplan
~~~~~~~~~

The south row keeps its ten buffer macros in mirrored pairs, but its two
halves stand 4.25 µm further apart, so that the middle channel under the
clock pins is 18.5 µm wide. After the macros' 2 µm halos its rows are
14.5 µm long, over the tapper's minimum row of 14.0 µm plus two sites. The
channel is blocked from 2.160 µm up to the row's top at 34.800 µm; below it
an island of the core's first rows keeps three tapped rows, 1.350 to
2.160 µm above the core's edge. The row keeps 43.5 µm free at each end of
the south edge, and the other channels stay as in release 2.0.

Each clock has an entry buffer, a ``BUFx16f_ASAP7_75t_SL`` like the roots,
placed and fixed in the island after the taps at the free place whose input
lies nearest its pin: 1.463 µm of wire for ``core_clk`` and 1.467 µm for
``reg_clk``. Placement blockages keep every other cell out of the island
until the last ECO round, so that no port buffer, synchronizer or repair
buffer is legalized into it, and the fill closes its rows at the end.

Clocking
~~~~~~~~

The tree builder builds each tree from its pin as in release 2.0, with its
root legalized at the channel's mouth. Right after the tree, and before
its repair, each entry buffer goes in between its pin and that root: the
pin drives the entry buffer alone, which drives the channel wire (34.56
and 34.61 µm) into the root alone, and the rest of the tree keeps its
structure. The entry buffer adds its own delay to the insertion delay of
every sink of its clock; with the tree built anew below it, the mean
``core_clk`` arrival at the registers is 250.8 ps at SS, 3.1 ps later than
release 2.0's, and the mean ``reg_clk`` arrival 126.5 ps, 3.9 ps earlier
(sign-off of release 2.1's release build).

The tree is aimed at 20 ps of slew, not the flow's 25 ps. At 25 ps five
tree pins passed 45 ps at SS on the sign-off's parasitics, up to 50.6 ps on
a leaf net under the drain's flit gate with stacks of five or six vias at
each of its 13 pins; the tree builder's own estimate leaves the vias out.
At 20 ps the worst tree pin reads 38.5 ps at SS. The repair after routing
aims at 40 ps of setup, since the tighter tree made the drain's ordering
chain capture up to 47 ps early and the flow's 5 ps margin left it at
+15.0 ps.

Every stage from the taps on checks that each entry buffer stands fixed,
its input within 5 µm of wire of its pin, and from the tree on that the
pin drives it alone and it drives the root alone. The floorplan check
(``make wou64-layout-check``) fails when no row lies within 5 µm of wire of
a clock pin, and on legal placements when any cell stands in the channel
above the island.

Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Risk
     - Plan
   * - One-cycle match, binding and tail link for back-to-back writes of one
       PASID across all slots
     - The free slot and line come from registers and are masked in C1, the
       match is one-hot, the pop-and-link bypass is inside the loop, and the
       epochs are registers incremented in C1. The loop met setup at SS after
       global routing in the run Layout of the latest netlist (64 slots).
   * - The 256-bit bus crosses the die, and the tag compare rides the SRAM
       read
     - The macros stand along the flow from west to east, the compare sits
       just below the tag macros, and one spare stage exists against the
       latency limit (two for one-beat writes).
   * - The macros' SS timing is not known
     - The typical view is scaled by the kit's SS-to-TT ratio (run Macro
       derate at the slow corner), and every figure that rests on it is
       marked as an estimate.
   * - The register file abstract puts signal pins against its own supply
       stripes
     - The flow reads a copy with the stripes pulled back. Sign-off must
       read the same copy (see `Register file pins`_).
   * - The placed cell count is far above the 50,000 estimate
     - 48 slots, the fewest accepted. The plan is corrected to about 70,300
       placed cells with taps (see `Size against NUM_SLOTS`_), under the
       limit of 100,000, and the count is reported at each layout.
   * - 916 single-bit flags with a load enable have no clock gate
     - Open (see Scan).
   * - Clock trunks compete with the bus for M6 and M7
     - No power straps on M6 and M7, the bus is routed mainly on M4 and M5,
       and the trunk layers are reported at both corners.
