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

The block is not signed off yet. The figures marked *snapshot* come from the
hand-off views of a routed snapshot of the present layout (DEF sha256
``b40d4d8c512aef68``, run record Hand-off views of the present layout). They
will be replaced by those of the closed layout, whose outline is expected to
change to about 223 µm by 159 µm, the outline goal of the specification's
limits. Every other figure names the run record that it comes from.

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
copy sits on the bumps in the same way (see Power).

Pins
----

The abstract has one pin for each bit of the netlist's 45 ports, each a
single rectangle on the die edge. Signals use M1 to M7 inside the block,
and M8 and M9 carry only the supply straps.

.. list-table:: Pins by edge (snapshot, read-back report)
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
     - y = 32.8 to 100.5 µm
     - 0.096 µm on M4, 0.128 µm on M6
   * - East
     - ``mesh_*``
     - M4, M6
     - 343
     - y = 2.0 to 102.3 µm
     - 0.096 µm on M4, 0.128 µm on M6
   * - North
     - ``wlk_*``, ``inv_*``
     - M5, M7
     - 200
     - x = 21.5 to 179.5 µm
     - 0.096 µm on M5, 0.128 µm on M7
   * - South
     - ``reg_*``, clocks, resets, ``scan_*``
     - M5, M7
     - 120
     - x = 2.0 to 117.6 µm
     - 0.096 µm on M5, 0.128 µm on M7

The least pitch is also the usual one: in the dense stretches a pin sits on
every track. ``core_clk`` (x = 103.31 µm) and ``reg_clk`` (x = 105.36 µm) are
on M7 in the middle of the south edge, and the scan ports lie between
x = 91.0 and 117.6 µm beside them (snapshot).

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

.. list-table:: Supply straps (snapshot, abstract)
   :header-rows: 1
   :widths: 12 22 22 44

   * - Layer
     - Width
     - Pitch for each rail
     - Extent
   * - M9
     - 2 µm
     - 6 µm, VDD and VSS alternating
     - vertical, y = 1.07 to 147.97 µm, 34 VDD and 35 VSS straps
   * - M8
     - 0.98 µm
     - 3 µm, VDD and VSS alternating
     - horizontal, across the core, 49 straps of each rail

The static IR figure assumed bumps on a 25 µm lattice centred on the block,
with VDD on the points that are even in both directions and VSS on those
that are odd in both, so each rail's bumps are 50 µm apart. Each bump is a
16 µm pad that lands on the M9 straps below it, and the feed points are the
M9 strap segments under each pad. In the snapshot the first VDD pad is
centred at (16.83, 12.02) µm from the block's origin and the first VSS pad
at (41.83, 37.02) µm. Place your bumps at those points. If a copy can't sit
so, the block's IR figure does not hold for it, and its drop must be read
again with your bump positions as feed points.

.. list-table:: Static IR drop at TT (run record Power grid via stacks on M6 and M7)
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Drop inside the block
     - Where
   * - VDD
     - 0.944% (6.61 mV)
     - ``u_context.u_ctx.u_ram``
   * - VSS
     - 1.482% (10.4 mV)
     - ``u_buffer.u_data5.u_ram``

The run took the macro powers of the requirements (1.5 mW for each
``fakeram_256x64``, 1.2 mW for each ``fakeregfile_128x64``, 0.3 mW for each
small macro, 24.6 mW in all). The specification's 2% per rail (14 mV) is the
block's own share, counted from its M9 feed points. Your drop from the bumps
down to the block's M9 adds to it, so leave the block 2% of the supply
within your budget for each rail. The sign-off power check gave 116.7 mW for
one copy on the testbench's workload (run record Whole sign-off, first pass,
on the first-pass layout). Its macro share is the requirements' figure, so
the total is an estimate.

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

.. list-table:: Clock arrival from the clock pin, late, functional mode (snapshot, trunk-layer report)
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
     - 209.7
     - 226.5
     - 247.9
     - 38.2
   * - SS
     - ``core_clk``
     - 30 macros
     - 156.3
     - 197.5
     - 236.0
     - 79.7
   * - SS
     - ``reg_clk``
     - 56 registers
     - 107.5
     - 111.8
     - 114.3
     - 6.8
   * - FF
     - ``core_clk``
     - 10,059 registers
     - 127.8
     - 138.7
     - 153.6
     - 25.8
   * - FF
     - ``core_clk``
     - 30 macros
     - 98.7
     - 122.6
     - 144.9
     - 46.2
   * - FF
     - ``reg_clk``
     - 56 registers
     - 66.3
     - 70.0
     - 71.8
     - 5.5

The spread is the latest arrival less the earliest over the group, a global
skew. The macro clocks arrive early on purpose, for the macros' input hold.
The registers on port paths lie within 30 ps of the mean arrival by the
plan, and the sign-off command measured 11.3 ps (run record Whole sign-off,
first pass). The hand-off does not measure it.

The Liberty models carry the tree from the clock pin as clock tree paths.
At a sharp edge the SS model gives 206.9 ps (max) and 118.4 ps (min) for
``core_clk``, and the FF model 137.1 and 81.8 ps (snapshot, read-back
report). These figures were not compared with the arrivals above.

Drive ``core_clk`` with a transition of at most 32 ps at SS, the limit of
the SS model. The block's constraints assumed a ``BUFx4_ASAP7_75t_R`` at the
pin, which gives about 37 ps there, so a driver of that size is too weak.
The FF model allows 73.9 ps, and ``reg_clk`` 74.1 ps at SS.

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

.. list-table:: Reference registers, clock arrival early and late (snapshot, SDC headers)
   :header-rows: 1
   :widths: 10 46 22 22

   * - Corner
     - Register clock pin
     - Early (ps)
     - Late (ps)
   * - SS
     - ``u_context.head[86]`` (``core_clk``)
     - 186.34
     - 226.65
   * - SS
     - ``u_regs.read_data[11]`` (``reg_clk``)
     - 94.28
     - 112.91
   * - FF
     - ``u_ingress.main_entry[336]`` (``core_clk``)
     - 118.82
     - 138.94
   * - FF
     - ``u_regs.read_data[11]`` (``reg_clk``)
     - 61.31
     - 71.02

With these budgets the snapshot met setup at SS with the grade by 26.14 ps and
hold at FF by 9.67 ps in the functional mode (snapshot, timing reports).

.. list-table:: Sample ports as your timer reads them from the models (snapshot, read-back report)
   :header-rows: 1
   :widths: 22 30 24 24

   * - Port
     - Figure from the clock pin, worse edge
     - SS (ps)
     - FF (ps)
   * - ``tl_data[0]``
     - setup
     - 38.21
     - -14.08
   * - ``tl_ready``
     - clock to output, late
     - 528.01
     - 294.50
   * - ``mesh_credit``
     - setup
     - 116.18
     - 32.05
   * - ``mesh_valid``
     - clock to output, late
     - 515.59
     - 275.79
   * - ``wlk_rsp_ppn[0]``
     - setup
     - -25.84
     - -42.90
   * - ``wlk_req_valid``
     - clock to output, late
     - 599.87
     - 326.00
   * - ``inv_req_valid``
     - setup
     - 278.77
     - 113.09
   * - ``inv_ack_valid``
     - clock to output, late
     - 525.86
     - 298.18

The clock-to-output figures include the grade's cell derate, which your
timer puts on the model's arcs. They lie within 1.9 ps of the block's
timing. The setup figures are those of the models' checks.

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
synchronizers and to the outputs that they force low. The snapshot reaches
the synchronizers 48 to 50 ps after the pin at SS (setup report, group
asynchronous). Hold both resets high in shift mode.

Scan
----

The block has 16 scan chains of SDFH flip-flops, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 and 8 hold 631 flops and the others 632, 10,110
in all (snapshot, scan chain report). Chain 0 starts in the ``reg_clk``
domain and passes into the ``core_clk`` domain through the one lockup latch,
a ``DLLx1`` clocked by ``reg_clk``. Every other chain stays in ``core_clk``.
The reset synchronizers are on no chain. Chains 0 and 8 invert from
``scan_in`` to ``scan_out`` and the others don't (snapshot, scan chain
report).

Shift with ``scan_en`` high and both clocks at 100 MHz in phase. Every clock
gate is open while ``scan_en`` is high. In shift mode every port has half of
the 10 ns period outside the block, and the snapshot met setup at SS by
4,437.22 ps (``scan_out[15]``) and hold at FF by 9.67 ps (timing reports).

Neither mode times ``scan_en`` itself, because each holds it by case
analysis. With that lifted in the shift mode, ``scan_en`` met setup at SS by
3,678.49 ps and missed hold by 9.28 ps at SS and 12.26 ps at FF, at the scan
enable of ``u_drain.mesh_data[15]`` (snapshot, ``scan_en`` reports). Change
``scan_en`` at least 12.3 ps after the clock reaches the block's reference
register, and within 5 ns of that edge. Keep ``scan_en`` low in functional
use. In functional mode ``scan_in`` and ``scan_out`` carry only a 1.0 ns
bound inside the block, since no clock samples them there.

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
edge (x = 0.024 µm), as in the copy: 0.035 µm of via enclosure and the
0.072 µm spacing, rounded up. Where the real stripes reach closer, the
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
       latency and trunk layers at SS and FF, ``scan_en``, the scan chains
       and the read-back.
   * - ``snapshot.sha256``
     - Checksums of the copied files.

A script reads each view back as the chip would use it and fails on any
mismatch: the pins of the LEF and the models against the netlist, the LEF
against the DEF, the GDS's top cell, the models in a one-cell chip against the
block's reports at the sample ports, and the netlist with the
stand-alone SDC against the block's timing. On the snapshot everything
matched except two points of the models, which stay open.

Open points
-----------

- The SS model states a minimum period of 1,192.4 ps for ``core_clk``,
  where the least period of the block is 1,084.9 ps, so your timer reports a
  violation of 81.4 ps at the clock pin at 1.111 ns. The FF model is
  31.5 ps above its block too. The block's internal paths meet 1.111 ns at SS
  by 26.14 ps (snapshot), and the cause in the model is not known.
- The SS model's 32 ps limit at ``core_clk`` is below the transition that
  the block's constraints assumed (see Clocks).
- The trunk-layer check fails: 4 of 162 trunk nets leave M6 and M7 beyond
  1 µm of a pin (snapshot, trunk-layer report), as the pending list of
  sign-off states.
- ``scan_en`` misses hold by 12.26 ps at FF against a change at the clock
  edge (see Scan).
