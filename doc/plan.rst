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
long-life grade. It holds about 50,000 placed cells and 20 SRAM macros. What
is seen at the ports and registers is defined in Equuleus-WOU interface, and
this plan does not repeat it. Every target comes from Equuleus-WOU
requirements, and the locked limits of the specification hold the figures
that sign-off measures.

Figures in this plan are estimates unless a run is named with them. Figures
that rest on the macros' typical-only timing model are always estimates.

Data flow and pipeline
----------------------

A write is one or two beats of 32 bytes in one aligned 64-byte line. Each
beat is taken into the west input register (stage I) and moves down a fixed
pipeline of six core cycles to the east output register. A beat never waits
inside the pipeline on a translation hit. It waits only at stage I, where
``tl_ready`` holds it off.

.. list-table:: Hit path
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - I
     - The beat is registered at the west edge together with its PASID,
       address and byte enables.
   * - C1
     - The PASID is compared with every slot register. On a miss a slot is
       bound. The first beat of a write takes a buffer line, which is linked
       at the tail of the slot's list. The context and domain memories are
       read at the matched slot, and the tag and translation memories at set
       ``addr[19:12] ^ pasid[7:0]``. The beat's data is written to its four
       data memories and its byte enables to header memory H1.
   * - C2
     - The four tags are compared on the memory outputs (valid, slot, epoch
       and ``addr[63:20]``). The hit way selects the physical page, which is
       registered.
   * - C3
     - Header memory H0 is written once for the line. On a hit it holds the
       physical line address, and on a miss the miss entry and line offset.
       The line is marked translated or waiting, and a miss allocates or
       joins a miss entry.
   * - C4
     - The drain picks, round robin, a slot whose head line is translated
       and complete, and registers the slot and line.
   * - C5
     - The picked half is read from the data memories, with H0 and H1.
   * - C6
     - The flit is assembled from the memory outputs and registered at the
       east edge. The physical page comes from H0 or, for a line that
       missed, from its miss entry.

Each flit is loaded into the east output register six cycles after its beat
was loaded into the west input register. The limit is eight cycles, so two
register stages are left for distance. Add them only where placed timing
shows that a wire needs one. The pick has a stage of its own because a 64-way
round robin, a 64-to-1 head select and the wire to the south macro row don't
fit in one cycle ahead of the macros' setup.

A beat takes one cycle at stage I and a flit one cycle at the east edge. A
stream of two-beat writes that hit therefore gives one 64-byte write every
two cycles, which is 32 bytes a cycle or 28.8 GB/s at 900 MHz. The rate holds
because no resource on the hit path is used twice per beat:

* The data and header memories have separate read and write ports. C1 writes
  and C5 reads, and a line is read only after it is complete, so the two
  ports never meet on one line.
* The tag, translation, context and domain memories are read once per beat
  in C1. They are written only on a walker response, a binding, an
  invalidation, a flush or the reset sweep, none of which happen in a stream
  of hits to bound slots.
* Each slot keeps its own head-ready bit, so C4 needs no lookup by line.
* The mesh returns one credit per flit. With 16 credits the rate holds while
  the mesh's credit round trip is at most 16 cycles.

Every port is registered at the block edge, and no combinational path runs
from an input to an output. The only exception is that the ready and valid
outputs of a domain are forced low while its reset is asserted.

Units
-----

The RTL has one module per file, and every file is named after its module.

.. list-table:: RTL units
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``wou``
     - Top level and edge registers.
   * - ``wou_ingress``
     - West input register, beat checks, ``tl_ready`` and the choice between
       a beat and an invalidation.
   * - ``wou_context``
     - Slot registers (PASID, state, list head and tail, head-ready, writes
       held), match, binding and reuse, and the context and domain memories.
   * - ``wou_tlb``
     - Tag and translation memories, compare, fill, replacement and the
       flush sweep.
   * - ``wou_miss``
     - Miss entries and the walker request and response.
   * - ``wou_buffer``
     - Free line list, next-line pointers, line state, data and header
       memories.
   * - ``wou_drain``
     - Round-robin pick over the slot heads, mesh credits and the east
       output register.
   * - ``wou_teardown``
     - Invalidation requests, epoch changes and acknowledgements.
   * - ``wou_regs``
     - Register port on ``reg_clk``, its crossing to ``core_clk`` and the
       register file.
   * - ``wou_pkg``
     - Parameters and shared types.
   * - ``wou_sram_*``, ``wou_clock_gate``, ``wou_sync``, ``wou_reset_sync``
     - Wrappers for the macros, the clock gate cell, the synchronizer and the
       reset synchronizer.

The slot count is the parameter ``NUM_SLOTS``. The specification plans 64
and accepts 48 to 64, and the number of PASIDs that can hold lines at once
equals it. The block is built with 48 slots (see `Size against
NUM_SLOTS`_).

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
     - Physical line address, or miss entry and offset, beat count and
       halves present.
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
     - One way each: ``pa[51:12]`` and attributes.
     - Same as the tags, in the same cycles.
   * - ``u_ctx``
     - ``fakeram7_64x28`` (1RW)
     - PASID tag (20 bits) and epoch (8 bits) of each slot.
     - Reset sweep, then the epoch write, then the C1 read.
   * - ``u_domain``
     - ``fakeram7_64x21`` (1RW)
     - Second-stage domain ID and its valid bit for each slot.
     - Reset sweep, then the epoch write (clears valid), then the fill's
       domain write, then the C1 read.

The C1 lookup is the request that waits on every single-port macro. A fill,
an epoch write or a sweep takes its cycle from ingress, and the beat at stage
I stays there for that cycle. A fill writes one way of the tag and
translation memories and the domain memory in the same cycle. When an epoch
write and a fill fall in one cycle, the epoch write goes first and the fill
follows in the next free cycle, or is dropped if the epoch write was to its
slot. The data and header memories have no conflicts to settle, and H0 is
written exactly once for each line.

After ``core_rst_n`` is released, the block clears the tag valid bits of all
four ways together (256 cycles) and writes the 64 context and domain entries
in the same sweep. ``tl_ready``, ``inv_req_ready`` and ``wlk_rsp_ready`` stay
low until the sweep ends.

Ordering, translation and teardown
----------------------------------

Slots
~~~~~

A slot is free, active or in teardown. A new PASID takes a free slot. If
there is none, it takes the least recently used active slot that holds no
write, no miss entry and no invalidation. A line counts as held by its slot
from C1 until its last flit is sent or it is retired, not only while it is
on the slot's list. If no slot can be taken, ``tl_ready`` stays low until one
can.

The reuse candidate and the next free line are computed a cycle ahead. In
C1 they are masked with the slot matched and the line taken in that same
cycle, so a slot that is linked to in C1 is never taken as a victim and a
line is never given out twice.

When a slot is bound to a new PASID, its epoch is incremented, its PASID tag
is rewritten and the valid bit of its domain entry is cleared. The beat that
binds the slot is a miss whatever the tags hold, and its miss entry records
the new epoch.

Epoch writes
~~~~~~~~~~~~

An epoch change (a binding or an invalidation) can't finish in one cycle on
the single-port context memory. The old epoch is read in C1, incremented in
C2 and written back in C3. A beat of the same slot that is in C1 or C2 in
the meantime has read, or is reading, the old epoch. To avoid a hit on the
old process's translation, every epoch write leaves its slot and new epoch
in a forwarding register from C2 until the write has landed, and the C2
compare of any beat of that slot takes the forwarded epoch. At most two
epoch writes are pending at once, and the forwarding register holds both.
Before any epoch wraps from 255 to 0, the whole translation cache is flushed
by the sweep, so no tag can match a reused epoch.

Lists and the drain
~~~~~~~~~~~~~~~~~~~

Each slot keeps a list of its lines, linked in C1 and popped by the drain in
C4. When the drain pops the last line of a list in the cycle in which C1
links a new one, the head takes the new line. This bypass lies inside the
one-cycle C1 loop.

Each slot's head-ready bit is set when its head line is complete and
translated. When the drain pops a head, the slot's new bit is computed from
the next line's state with the C3 marks and walker responses of that same
cycle included. Otherwise a line that is translated in the cycle of the pop
would never set the bit.

The drain sends a flit only with a mesh credit. The credit counter starts at
``MESH_CREDITS`` (16) and gains one for each cycle with ``mesh_credit``
asserted. A two-beat line's two flits are sent back to back in flit order.
If the second waits for a credit, no other flit is sent before it.

Miss entries
~~~~~~~~~~~~

On a miss, C3 allocates one of the eight miss entries for the slot, epoch
and virtual page, or joins an entry whose three fields are equal. The
walker request carries the PASID, the virtual page and the slot's domain ID
when it is valid. ``tl_ready`` is held low unless enough buffer lines and miss
entries are free for every write between stage I and C3, so a line that
reaches C3 always finds an entry. This reservation is conservative and can
stall a stream of cold misses before all eight entries are busy.

The response translates every line that waits on the entry. It fills the
cache and writes the domain ID only if the slot's epoch still equals the
entry's epoch. During a flush the sweep owns the tag and translation
memories, so a response then writes the domain ID and fills nothing. A
pending domain write is dropped when its slot's epoch changes, so a late
response can't restore a domain ID that an invalidation has just cleared.

The entry then stays responded, holding its physical page or fault, until
its last waiting line has left. A line that joins it later is translated in
C3 at once. A line that joins in the cycle of the response takes the
response's result, and the join holds the entry. A fault marks every line on
the entry faulted. A faulted line is retired at the head of its list with no
flit, counted, and its PASID and address are captured.

Teardown
~~~~~~~~

An invalidation names one PASID and enters C1 in handshake order with the
writes, taking the match in place of a beat. If no slot holds the PASID, or
its slot holds no write, no earlier write remains and the acknowledgement is
offered at once. Otherwise the slot goes into teardown, its epoch write
starts as described above with the domain valid bit cleared, and the slot's
youngest held line is recorded in C1. That line may already have been popped
and may be waiting in the drain for a credit. The slot returns to active
when the acknowledgement is taken. The acknowledgement is offered when the recorded line has left (its
last flit sent, or retired). Writes behind the invalidation miss, can't join
an entry of the old epoch, are walked again and never delay the
acknowledgement. One invalidation is handled at a time.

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
other registers reset synchronously, because the kit's scan flip-flops have
no reset pin. The ready and valid outputs of a domain drop as soon as its
reset is asserted, so no port accepts or offers a transfer while the logic
behind it is in reset. The minimum lengths and the behaviour of each reset
alone are in Equuleus-WOU interface, section Resets.

The register port crosses to ``core_clk`` by a four-phase handshake. The
request and acknowledge each pass a two-stage synchronizer, and the access
fields and the read data are held stable while the other side may sample
them. After ``core_rst_n`` the core side waits 15 cycles before it takes a
request, because the ``reg_clk`` side can still act on an acknowledge that
was high before the reset. The read data register has no reset for the same
reason.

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
slew limit, and gives a median of 1.51 over 1,301 arcs of the SRAM-flavour
cells (1.44 over RVT). The grade script takes r = 1.51, because an array is
built of such devices. This is an estimate, since the macros have no SS view.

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
52% utilization. The estimate of about 7,000 µm² of cells and 8,576 µm² of
macros gives a core of about 30,000 µm², or 205 µm by 146 µm (see Budgets).
The first synthesis gives the cell area, and the outline is recomputed from
it and frozen at RTL freeze.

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

Pins are placed by edge as in Ports and budgets. West and east pins are on
M4 and M6, spread over the edge in bus order. North and south pins are on
M5 and M7. The macros obstruct M1 to M4 only, so the north and south pins
reach their logic over the macro rows. The clock pins are on M7 in the
middle of the south edge.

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

The regional estimate before routing will be entered here from the first
floorplan run.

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
of them gain it, which the budgets below allow for. The first clock tree run
will give the macro arrival actually reached.

``reg_clk`` has its own small tree for the register port at the south-west
corner, under the same layer and slew rules. The two trees are not balanced
to each other.

Scan
----

The design uses SDFH scan flip-flops, whose only output is QN. There are 16
chains of about 470 flops each, stitched by location after global placement,
one region of the core per chain. The longest chain is at most 10% above the
mean. A chain changes clock domain at most once, and where it does, a lockup
latch clocked by the launching domain (``DLLx1``, open while its clock is
low) sits between the two flops. Only the chain that covers the south-west
corner crosses from ``reg_clk`` to ``core_clk``.

Every register with a load enable is behind an integrated clock gate
(``ICGx1``) whose test enable is ``scan_en``, so every gated clock runs in
``shift``. The reset synchronizers use flops with an asynchronous reset,
which have no scan form and are left out of the chains. Both resets are held
high while shifting. ``scan_out`` is tied low in the RTL until the chains are
stitched.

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
close in one cycle, fanning out to all 64 slots. An estimate at SS, derated:

.. list-table:: C1 loop
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Estimate
   * - Input register clock-to-QN
     - 98 ps
   * - PASID fanout to 64 comparators (three buffer levels)
     - 100 ps
   * - 20-bit compare (XNOR and three levels of AND)
     - 150 ps
   * - One-hot match to the tail select (64-way AND-OR)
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
one-hot with no encoder ahead of the tail registers, and the free slot and
free line come from registers, so nothing else can be taken out of the loop.
The loop is timed placed from the first synthesis on.

Wire distance
~~~~~~~~~~~~~

The kit's RC table gives about 20 Ω/µm and 0.19 fF/µm on M4 and M5. A wire
repeated with ``BUFx4`` every 100 µm then costs about 0.8 ps/µm at SS, so a
full crossing of 205 µm costs about 165 ps, or 180 ps derated. No stage of
the hit path crosses the whole width in one cycle. The longest wire of one
stage runs from the south row to the east output register in C6, and the
table above already counts it. The two spare stages of the latency limit are
therefore not expected to be needed.

Area
~~~~

The macros' LEF sizes add up to 8,576 µm²:

* ``fakeram_256x64``: 8 × 16.72 µm × 42.0 µm = 5,617.9 µm²
* ``fakeregfile_128x64``: 10 × 8.36 µm × 33.6 µm = 2,809.0 µm²
* ``fakeram7_64x28``: 14.63 µm × 6.0 µm = 87.8 µm²
* ``fakeram7_64x21``: 5.51 µm × 11.2 µm = 61.7 µm²

The cells are estimated from the state the design must hold:

.. list-table:: Flops by function (estimate)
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

The first synthesis will give the cell count and area that replace these
estimates.

Size against ``NUM_SLOTS``
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slots move the size most. Each slot costs about 51 flops, 30 cells of
match, 60 of list update and a share of the 64-way selects, about 180 cells
in all. The 64 planned slots are therefore about 11,500 cells, and 48 slots
would save about 2,900 cells, or 6% of the block.

At the first synthesis you count the cells at 64 slots and set
``NUM_SLOTS`` within 48 to 64 to come nearest 50,000 placed cells.
The first synthesis gave 49,118 cells at 64 slots, about 310 cells a slot,
and its placement held about 62,000 cells without taps, most of the
difference being buffers for the 80 ps transition limit (run records
First synthesis of the full RTL and Layout of the latest netlist). Every count lies above
50,000, so the block is built with the fewest slots accepted, 48. Synthesis
then gave 42,664 cells. Logic is
never added to reach the figure. The limit ``cells`` of the specification
(100,000) is a ceiling at twice the estimate, because synthesis settings
alone move the count by half. The count at each synthesis is reported
against ``NUM_SLOTS`` in the run table.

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
written. The message model checks the invalidation and walker protocol
against the writes. The cycle model follows the C1 to C4 pipeline with its
tables and only the stalls and bypasses stated here. Both are run at the
smallest size at which requests collide and check ownership, data, order
and deadlock. ``make model`` runs them outside CI, and each counterexample
becomes a testbench run.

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
     - Cold pages, slow and reordered walks, faults, and responses in each
       cycle around a join.
   * - ``invalidate``
     - Invalidations in each cycle around writes of their PASID, with the
       buffer full, around walker responses, and up to an epoch wrap.
   * - ``slots``
     - Binding, reuse and the rebinding cases of the review.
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
review. No run has passed against the RTL yet. The first bench run on the
RTL will give the figures of ``workload`` here.

Sign-off is the installed ``signoff`` command on the flat level. The
project's own scripts cover the scan shift simulation through every chain, a
short four-state simulation in which no control output is unknown after
reset, the clock slew at every corner and mode, and the floorplan and scan
targets. The SLVT share (at most 28% of cells) is checked by a script of the
project's own, because sign-off doesn't measure it.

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
       loop is timed placed from the first synthesis.
   * - The 256-bit bus crosses the die, and the tag compare rides the SRAM
       read
     - The macros stand along the flow from west to east, the compare sits
       just below the tag macros, and two spare stages exist against the
       latency limit.
   * - The macros' SS timing is not known
     - The typical view is scaled by the kit's measured SS-to-TT ratio, and
       every figure that rests on it is marked as an estimate.
   * - Clock trunks compete with the bus for M6 and M7
     - No power straps on M6 and M7, the bus is routed mainly on M4 and M5,
       and the trunk layers are reported at both corners.
