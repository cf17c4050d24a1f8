Equuleus-WOU integration notes
==============================

Equuleus-WOU is the write ordering unit of one accelerator root port,
hardened as one flat block ``wou`` on ASAP7 for 900 MHz at the long-life
grade. The die carries sixteen copies, one per x8 port. Each copy takes
posted writes from its port's transaction layer on the west edge, sends them
to the coherent mesh on the east edge, talks to the IOMMU walker and the
invalidation source on the north edge, and to the register host on the south
edge. What is seen at the ports is defined in Equuleus-WOU interface, and how
the block is built in Equuleus-WOU plan.

Every figure here comes from the release layout (DEF sha256
``82c32c61d2c0e07e``, die 223.776 µm by 159.840 µm). The release build made
it with ``make signoff`` from a clean checkout of commit ``57d143d``, whose
RTL holds the translation cache in the cycle of a wrap flush request.
Figures marked *handoff_rel* come from the hand-off views and reports of
that layout, and those marked *handoff_doc* from timing sessions on the same
views (run record Hand-off views of the release layout). Figures marked
*release build* come from the build's whole sign-off and its own checks (run
record Release 1.0). The whole sign-off passed its 28 checks (SIGNOFF PASS).

Placing the copies
------------------

Place each copy unrotated and unmirrored (R0), with its west edge toward its
port's transaction layer and its east edge toward the mesh. The block was
timed and checked in that orientation only, and its power hookup below
assumes it.

The copies share no state and no signal inside the block. Give each its own
transaction layer, mesh port, walker channel, invalidation channel and
register port. They can share ``core_clk``, ``reg_clk``, ``scan_en`` and the
resets, provided that the reset rules below hold for the partners of each
copy. All copies return the same ``ID`` value (0x574F_0001), so software
tells them apart by the address at which the chip decodes each register
port.

Step the copies by whole multiples of 50 µm in both directions, so that each
copy sits on the bumps of both rails in the same way (see Power). The
smallest steps that clear the outline are 250 µm east to west and 200 µm
north to south, which leave channels of 26.2 µm and 40.2 µm between
neighbouring copies.

Pins
----

The abstract has one pin for each bit of the netlist's 45 ports, each a
single rectangle on the die edge. Signals use M1 to M7 inside the block,
and M8 and M9 carry only the supply straps.

.. list-table:: Pins by edge (handoff_rel, read-back report)
   :header-rows: 1
   :widths: 10 28 10 10 22 20

   * - Edge
     - Ports
     - Layers
     - Pins
     - Span along the edge
     - Least pitch
   * - West
     - ``tl_*``
     - M4, M6
     - 375
     - y = 32.1 to 111.8 µm
     - 0.096 µm on M4, 0.128 µm on M6
   * - East
     - ``mesh_*``
     - M4, M6
     - 343
     - y = 2.0 to 109.5 µm
     - 0.096 µm on M4, 0.128 µm on M6
   * - North
     - ``wlk_*``, ``inv_*``
     - M5, M7
     - 200
     - x = 29.1 to 181.6 µm
     - 0.096 µm on M5, 0.128 µm on M7
   * - South
     - ``reg_*``, clocks, resets, ``scan_*``
     - M5, M7
     - 120
     - x = 2.0 to 125.2 µm
     - 0.096 µm on M5, 0.128 µm on M7

The least pitch is also the usual one, because in the dense stretches a pin
sits on every track. On the south edge the register port lies between
x = 2.0 and 44.1 µm, and the scan ports between x = 98.6 and 125.2 µm.
``core_clk`` (x = 110.86 µm), ``reg_clk`` (x = 112.91 µm), ``reg_rst_n``
(x = 98.58 µm) and ``core_rst_n`` (x = 103.44 µm) are on M7 among them
(handoff_rel, abstract).

The abstract blocks M1 to M7 over the whole outline, pin rectangles included,
so reach each pin at the edge from outside the outline. It has no
obstruction on M8 and M9, where the block holds only its supply straps, and
your signal routes must not cross the block on those layers.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal, shared
by the cells and the macros. Its grid has rails on M1 and M2, straps on M5,
only the vias of the grid on M6 and M7, and a mesh on M8 and M9. In the
abstract, each M8 and M9 strap is a pin shape of its supply.

.. list-table:: Supply straps (handoff_rel, abstract)
   :header-rows: 1
   :widths: 12 14 24 50

   * - Layer
     - Width
     - Pitch for each rail
     - Extent
   * - M9
     - 2 µm
     - 6 µm, VDD and VSS alternating
     - vertical, y = 1.07 to 158.77 µm, 37 VDD and 37 VSS straps
   * - M8
     - 0.98 µm
     - 3 µm, VDD and VSS alternating
     - horizontal, across the core, 52 VDD and 53 VSS straps

The block's IR figure assumes bumps on a 25 µm lattice centred on the block.
VDD takes the points that are even in both directions and VSS those that
are odd in both, so each rail's bumps are 50 µm apart. Each bump is a
16 µm pad that lands on the M9 straps below it, and the feed points are the
M9 strap segments under each pad. On this outline the lattice holds 15 VDD
pads, the first centred at (11.888, 17.420) µm from the block's origin, and
12 VSS pads, the first at (36.888, 42.420) µm. Place your bumps at those
points. If a copy can't sit so, the block's IR figure does not hold for it,
and its drop must be read again with your bump positions as feed points.

.. list-table:: Static IR drop inside the block at TT (release build)
   :header-rows: 1
   :widths: 20 30 50

   * - Rail
     - Drop
     - Worst node
   * - VDD
     - 0.94% (6.6 mV)
     - ``u_context.u_ctx.u_ram``, at (28.40, 109.82) µm
   * - VSS
     - 1.92% (13.4 mV)
     - ``u_buffer.u_data3.u_ram``, at (102.66, 17.76) µm

VSS drops further than VDD because its first row of pads lies above the
south row of buffer macros, while VDD's first row lies over it. The
specification's 2% per rail (14 mV) is the block's own share, counted from
its M9 feed points, and the block uses 13.4 mV of it on VSS. Your drop from
the bumps down to the block's M9 adds to it, so leave the block its full 2%
of the supply on each rail within your budget.

The sign-off power check gave 116.6 mW for one copy at TT on the testbench's
workload (release build). The macros' 100.3 mW of that come from their
typical-only views, so the total and the IR figures are estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - Clock
     - Functional mode
     - Shift mode
     - Source
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - 100 MHz (10 ns)
     - The chip's core clock, and the tester's shift clock in shift mode.
   * - ``reg_clk``
     - 200 MHz (5.0 ns), asynchronous to ``core_clk``
     - 100 MHz, in phase with ``core_clk``
     - The register host's clock, and the tester's shift clock in shift mode.

The block builds a tree from each clock pin, routed on M6 and M7 down
to the last buffer level, so you deliver one clock edge to each pin. All
crossings between the two clocks are inside the block, through synchronizers,
so the chip needs no relation between them. Balance your tree to the block
by the insertion delay below.

.. list-table:: Clock arrival, late, functional mode (handoff_rel, trunk-layer report)
   :header-rows: 1
   :widths: 10 14 16 15 15 15 15

   * - Corner
     - Clock
     - Clock pins
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
   * - SS
     - ``core_clk``
     - 10,059 registers
     - 227.8
     - 244.2
     - 262.3
     - 34.5
   * - SS
     - ``core_clk``
     - 30 macros
     - 153.7
     - 224.4
     - 249.5
     - 95.8
   * - SS
     - ``reg_clk``
     - 56 registers
     - 117.4
     - 120.7
     - 122.4
     - 4.9
   * - FF
     - ``core_clk``
     - 10,059 registers
     - 136.0
     - 148.1
     - 161.5
     - 25.5
   * - FF
     - ``core_clk``
     - 30 macros
     - 95.6
     - 137.3
     - 152.4
     - 56.8
   * - FF
     - ``reg_clk``
     - 56 registers
     - 74.8
     - 77.0
     - 78.1
     - 3.3

These arrivals count from the input of the ``BUFx4_ASAP7_75t_R`` that the
block's constraints assume at each clock pin. At SS that driver and its
38.2 ps edge add 23.1 ps to the mean ``core_clk`` arrival at the registers,
so from a sharp edge at the pin the mean is 221.1 ps at SS and 138.5 ps at
FF (handoff_doc). The spread is the latest arrival less the earliest over
the group, a global skew. The clocks of the ten SRAMs arrive early on
purpose, for the macros' input hold (153.7 to 226.0 ps at SS). The read and
write clock pins of the buffer's ten register files are reached at 214.6 to
249.5 ps, around the registers' mean.

The sign-off command measured a mean ``core_clk`` arrival of 224.3 ps at SS,
167.1 ps at TT and 138.9 ps at FF, and a mean ``reg_clk`` arrival of
112.1 ps, 85.3 ps and 72.7 ps (release build). The registers on port paths
must lie within 30 ps of the mean by the plan, and the farthest lay 17.3 ps
from it at SS, 14.5 ps at TT and 13.0 ps at FF (release build, port register
skew).

The Liberty models carry the tree from the clock pin as clock tree paths.
At a sharp edge the SS model gives 219.97 ps (max) and 117.22 ps (min) for
``core_clk``, and the FF model 144.69 and 79.91 ps (handoff_rel, read-back
report). Only the SS maximum was set against the arrivals above, and it lies
1.1 ps below the mean register arrival from a sharp edge.

The models allow a transition of 74.4 ps at ``core_clk`` and ``reg_clk`` at
SS and 73.8 ps at FF. The block's constraints assumed a
``BUFx4_ASAP7_75t_R`` at each clock pin, which gives 38.2 ps at ``core_clk``
at SS, and the block met its timing with that driver.

Port budgets
------------

Every budget is the time outside the block, counted from the mean arrival of
the clock at the block's registers, not from the clock pin. Your logic on the
other side of each port must fit in that time at SS with the same derates as
the block. The block's hold checks take 0 ns as the minimum delay outside, so
your side must not change an input before the mean clock arrival at the
block's registers.

.. list-table:: Budgets that the block was closed to (specification)
   :header-rows: 1
   :widths: 12 22 18 48

   * - Edge
     - Ports
     - Clock
     - Budget outside
   * - West
     - ``tl_*``
     - ``core_clk``
     - 500 ps for inputs and for ``tl_ready``
   * - East
     - ``mesh_*``
     - ``core_clk``
     - 560 ps for outputs and for ``mesh_credit``
   * - North
     - ``wlk_*``, ``inv_*``
     - ``core_clk``
     - 440 ps each way
   * - South
     - ``reg_*``
     - ``reg_clk``
     - 2.0 ns each way
   * - All
     - every port in shift mode
     - 10 ns shift clock
     - 5 ns (half the period)

Inputs were timed as driven by ``BUFx4_ASAP7_75t_R`` and outputs as driving
5 fF. Each port has a register next to its pin, and no path runs through the
block from an input to an output, except that the ready and valid outputs of
a domain fall while its reset is asserted. The stand-alone SDC counts each
budget from a reference register near the mean, and its header gives that
register's clock arrival.

The SS model limits the transition at 148 inputs to less than 79 ps, and
the FF model at 153. The lowest limit is that of ``wlk_rsp_did[11]``,
65.48 ps at SS and 65.29 ps at FF. Drive each input within the limit that its
model states. With the
assumed drivers and loads, your timer reports no broken transition limit
(handoff_rel, read-back report).

.. list-table:: Reference registers, clock arrival early and late (handoff_rel, SDC headers)
   :header-rows: 1
   :widths: 10 46 22 22

   * - Corner
     - Register clock pin
     - Early (ps)
     - Late (ps)
   * - SS
     - ``u_miss.g_entry[3].ppn_q[32]`` (``core_clk``)
     - 202.10
     - 244.59
   * - SS
     - ``u_regs.read_data[23]`` (``reg_clk``)
     - 101.67
     - 121.81
   * - FF
     - ``u_miss.wlk_req_did[14]`` (``core_clk``)
     - 127.75
     - 148.43
   * - FF
     - ``u_reg_reset_sync.stage1`` (``reg_clk``)
     - 67.15
     - 77.00

With these budgets the block meets setup at SS with the grade by 24.58 ps
and hold at FF by 11.28 ps in the functional mode (handoff_rel, timing
reports). The models are written in the same sessions, with the hand-off's
own extraction. The sign-off command read +40.0 ps and +11.3 ps with its own
timer and extraction (release build).

.. list-table:: Sample ports as your timer reads them from the models (handoff_rel, read-back report)
   :header-rows: 1
   :widths: 22 30 24 24

   * - Port
     - Figure from the clock pin, worse edge
     - SS (ps)
     - FF (ps)
   * - ``tl_data[0]``
     - setup
     - 5.76
     - -33.33
   * - ``tl_ready``
     - clock to output, late
     - 533.12
     - 305.69
   * - ``mesh_credit``
     - setup
     - -1.05
     - -33.18
   * - ``mesh_valid``
     - clock to output, late
     - 528.01
     - 305.62
   * - ``wlk_rsp_ppn[0]``
     - setup
     - -9.13
     - -38.33
   * - ``wlk_req_valid``
     - clock to output, late
     - 536.11
     - 301.91
   * - ``inv_req_valid``
     - setup
     - 249.15
     - 96.47
   * - ``inv_ack_valid``
     - clock to output, late
     - 571.41
     - 317.38

The clock-to-output figures include the grade's cell derate, which your
timer puts on the model's arcs. They lie within 1.75 ps of the block's own
timing at these ports. The setup figures are those of the models' checks.

Resets
------

Each clock domain has its own active-low reset. Both are asserted
asynchronously and may be released at any time, because the block releases
them through synchronizers of their own.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Reset
     - Minimum length
     - Partners that must be reset with it
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles, with ``core_clk`` running
     - The transaction layer, the mesh port, the walker and the
       invalidation source.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with ``reg_clk`` running
     - None. The register host may keep running, and its access in flight
       is abandoned.

The block forgets every write, miss entry, slot, credit and counter on
``core_rst_n``, so each ``core_clk`` partner must forget its side of each
channel at the same time:

* The walker must drop its outstanding requests. After reset the block
  reuses miss tags from 0, and an old response would translate a new write.
* The mesh must hold no credit in flight and have room for 16 flits. The
  block restarts its credit counter at 16.
* The invalidation source must expect no acknowledgement for an
  invalidation taken before the reset.
* The transaction layer must start again with the first beat of a write. A
  second beat sent after the reset would be taken as a write of its own.

After ``core_rst_n`` is released, ``tl_ready``, ``inv_req_ready`` and
``wlk_rsp_ready`` stay low for the reset sweep of 256 cycles. A register
access can be made at any time, and one in flight across either reset ends
as stated in Equuleus-WOU interface, section Resets.

Inside the block both resets are bounded to 1.0 ns from the pin to the
synchronizers and to the outputs that they force low. They reach the
synchronizers 50.4 to 53.9 ps after the input of the assumed driver at SS
(handoff_rel, setup report, group asynchronous). Hold both resets high in
shift mode.

Scan
----

The block has 16 scan chains of SDFH flip-flops, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 and 8 hold 631 flops and the others 632, 10,110
in all (handoff_rel, scan chain report of the hand-off netlist). Chain 0
starts in the ``reg_clk`` domain and passes into the ``core_clk`` domain
through the one lockup latch, a ``DLLx1`` clocked by ``reg_clk``. Every
other chain stays in ``core_clk``. The reset synchronizers are on no chain.
Chains 0 and 8 invert from ``scan_in`` to ``scan_out`` and the others don't.

Shift with ``scan_en`` high and both clocks at 100 MHz in phase. Every clock
gate is open while ``scan_en`` is high. In shift mode every port has half of
the 10 ns period outside the block. The block meets setup at SS by
959.51 ps (the reset synchronizers against their 1.0 ns bound) and by
4,472.94 ps at its worst port path (``inv_req_valid`` to the enable of a
clock gate), and hold at FF by 11.28 ps (handoff_rel, timing reports).

Neither mode times ``scan_en`` itself, because each holds it by case
analysis. With that lifted in the shift mode, ``scan_en`` meets setup at SS
by 3,846.10 ps and misses hold by 27.06 ps at SS and 22.94 ps at FF, at the
scan enable of ``u_drain.mesh_data[7]`` (handoff_rel, ``scan_en``
reports). Change ``scan_en`` no sooner than 27.1 ps after the clock edge
reaches the reference register named in the SDC header, and within 5 ns of
that edge. Keep ``scan_en`` low in functional use. In functional mode
``scan_in`` and ``scan_out`` carry only a 1.0 ns bound inside the block,
since no clock samples them there.

Macros
------

The 20 SRAM macros are the kit's abstracts with a typical view only, so every
timing figure of a path that starts or ends at a macro is an estimate. The
grade script scales the macros at SS by the kit's slow-to-typical ratio of
cell delays, 1.51 (run record Macro derate at the slow corner), with the
grade on top.

.. list-table:: Macro derates of the grade
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Late, delays and setup checks
     - Early
   * - SS
     - 1.51 × 1.05 × 1.04 = 1.649
     - 0.90
   * - TT, FF
     - 1.10
     - 0.90

The macros' hold checks are not scaled early. All ports are registered at
the block's edge, so no arc of the Liberty models runs through a macro.

Register file abstract
~~~~~~~~~~~~~~~~~~~~~~

The kit's abstract of ``fakeregfile_128x64`` puts 80 of its 210 signal pins
at the height of its own M4 supply stripes or within 0.072 µm of one, closer
than the M4 spacing to wide metal, so no route to those pins can be clean.
The layout therefore reads a copy of the abstract with the west end of every
M4 supply stripe moved to x = 0.144 µm, which ``scripts/pull_back_supply.py``
writes, and the ten register files routed with no marker (Equuleus-WOU plan,
section Register file pins). The kit ships no layout for the macros, so the
block's GDS holds an empty cell for each.

When you merge the real memories, check in the real register file's views
that its M4 supply metal stays at least 0.12 µm from the signal pins' inner
edge (x = 0.024 µm), as in the copy. That is 0.035 µm of via enclosure and
the 0.072 µm spacing, rounded up. Where the real stripes reach closer, the
block's routes to those pins break spacing, and the block must be routed
again with the real abstract. Run DRC and LVS with the real layouts of all
four macro types.

Hand-off views
--------------

``make handoff`` writes the views from the routed database of the layout
into ``build/handoff``. The router writes them, each corner in a session of
its own, and none is committed, because each is rebuilt from the checkout.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``wou.odb``, ``wou.def``
     - The routed database and its DEF.
   * - ``wou.gds``
     - The layout with the cells' layouts merged, and empty macro cells.
   * - ``wou.v``
     - The netlist of the layout, with scan stitched.
   * - ``wou.lef``
     - Abstract: pins on their edges and layers, M1 to M7 blocked, the M8
       and M9 straps as supply pins.
   * - ``lib/wou_SS.lib``, ``lib/wou_FF.lib``
     - Timing models at SS with the grade and at FF unaged, each made from
       the corner's functional SDC without ``set_driving_cell``, which
       stands beside it. No TT model is written.
   * - ``spef/wou_SS.spef``, ``spef/wou_FF.spef``
     - Parasitics, one extraction for each corner. The kit's rules hold one
       model, so the two files are equal.
   * - ``sdc/wou_MODE_CORNER.sdc``
     - Constraints of ``func`` and ``shift`` at SS and FF, written by the
       timing session of that corner. They source no file and hold numbers
       and object names only.
   * - ``grade.tcl``
     - The grade script that the constraints were written with.
   * - ``reports/``
     - Setup at SS and hold at FF in both modes, the sample ports, clock
       latency and trunk layers at SS and FF, ``scan_en``, the scan chains,
       the least period of each clock and the read-back.
   * - ``views.sha256``
     - Checksums of the copied files.

A script reads each view back as the chip would use it and fails on any
mismatch. It compares the pins of the LEF and the models with the netlist,
the LEF with the DEF, the GDS's top cell with the die, the models in a
one-cell chip with the block's reports at the sample ports, and the netlist
with the stand-alone SDC against the block's timing.

``make handoff`` was run on the release layout (handoff_rel). It wrote
every view, passed the clock trunk check at SS and FF with none of 202
trunk nets off M6 and M7, and ended in FAIL with 2 mismatches of the
read-back. Both come from the minimum period of ``core_clk`` in the SS
model, which is compared with the block's least period and is also the one
limit that the chip's session breaks. Every other comparison matched, the
FF model included.

Open points
-----------

- The SS model states a minimum period for ``core_clk`` of 1,117.20 ps,
  where the block's least period is 1,086.42 ps (handoff_rel, least period
  reports), so at 1.111 ns your timer reports a period violation of 6.20 ps
  at the clock pin of the SS model. The FF model states 602.92 ps, equal to
  the block. The model writer reads the long paths from several groups of
  registers 29 to 41 ps slower than the block does (handoff_doc), and the
  cause inside the writer is not known. Use the block's least period and
  its timing reports in place of the SS model's minimum period, and waive
  that check at the block's clock pin.
- ``scan_en`` misses hold by 27.06 ps at SS and 22.94 ps at FF against a
  change at the clock edge (see Scan).
- The SRAM and register file timing rests on typical-only views (see
  Macros), so the figures of paths that touch a macro, the power and the IR
  drop are estimates.

Two points that were open on the layout of commit ``bf4be34`` do not appear
on the release layout. The SS model allows 74.4 ps at ``core_clk`` where it
allowed only 32 ps, and no clock tree pin reads over the specification's
45 ps in the hand-off's SS session, whose worst is 39.89 ps at a clock gate
input (handoff_rel, clock slew table). The own checks read at most 39.3 ps
at SS, 31.3 ps at TT and 30.4 ps at FF in both modes (release build, clock
slew). The sign-off command reads the clock slew at the clock pins of the
registers at TT only, and measured 16.4 ps there (release build).
