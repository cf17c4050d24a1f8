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

Section Release 2.0 gives the derivative at 64 slots, with its own outline
and views in ``handoff/wou64/`` (written again for release 2.0.1 on the same
layout), and what differs from release 1.2. The rest
of these notes is for release 1.2, the layout of release 1.1 (DEF sha256
``d96e3982d3aaeea5``) with one metal-only change: the drain hold, and the fix
of a translation fill after a flush, made from spare cells with wires on M2
to M5 alone. The cells, their places, the clock tree, M1 and M6 to M9 are
those of release 1.1, so every figure below that does not name release 1.2
is release 1.1's and holds for it. Section Release 1.2 gives what changed:
the registers, the new input arcs, the mask change list and the spare cells
left. The views in ``handoff/`` are release 1.2's, and release 1.1's stand in
``handoff/release_1_1/``.

Release 1.1 has the RTL and the die of release 1.0 (commit ``57d143d``) and
differs from it in the flow and the hand-off. The block carries spare cells
for metal-only fixes, ``scan_en`` is timed in the shift mode as a port, the
register files are clocked early with the other SRAMs, and the views are
extracted and timed as the sign-off does, at SS, TT and FF. The LEF
abstract, the Liberty models and the stand-alone SDC are committed with the
design.

The release 1.1 build made the layout with ``make signoff`` from a clean
checkout of commit ``b4001c9``. It ran synthesis, every layout stage to GDS,
the hand-off, the whole sign-off and the own checks. The sign-off ended
SIGNOFF PASS with 29 checks passed, the rebuilt check of the committed views
among them, and the own checks passed (run record Release 1.1). Figures
marked *release build, hand-off* come from the hand-off views and reports of
that build, those marked *release build, sign-off* from its sign-off report,
and those marked *release build, own checks* from its own checks. Figures
of release 1.0 are marked *release 1.0*, and those of the release 1.2 build
(run record Release 1.2) *release 1.2 build*.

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

The abstract has one pin for each of the 1,038 bits of the netlist's 45
ports, each a single rectangle on the die edge. Signals use M1 to M7 inside
the block, and M8 and M9 carry only the supply straps.

.. list-table:: Pins by edge (release build, hand-off read-back report)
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
``reg_rst_n`` (x = 98.58 µm), ``core_rst_n`` (x = 103.44 µm), ``core_clk``
(x = 110.86 µm) and ``reg_clk`` (x = 112.91 µm) are on M7 among them
(release build, hand-off abstract).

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

.. list-table:: Supply straps (release build, hand-off abstract)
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
12 VSS pads, the first at (36.888, 42.420) µm (release build, feed points of
the layout's power grid stage). Place your bumps at those points. If a copy
can't sit so, the block's IR figure does not hold for it, and its drop must
be read again with your bump positions as feed points.

.. list-table:: Static IR drop inside the block at TT (release build, sign-off)
   :header-rows: 1
   :widths: 20 30 50

   * - Rail
     - Drop
     - Worst node
   * - VDD
     - 0.95% (6.67 mV)
     - the register file clock driver ``clknet_leaf_13_core_clk_sram_driver``,
       at (90.72, 37.53) µm
   * - VSS
     - 1.92% (13.4 mV)
     - ``u_buffer.u_data3.u_ram``, at (102.66, 17.76) µm

VSS drops further than VDD because its first row of pads lies above the
south row of buffer macros, while VDD's first row lies over it. The
specification's 2% per rail (14 mV) is the block's own share, counted from
its M9 feed points, and the block uses 13.4 mV of it on VSS.
Your drop from the bumps down to the block's M9 adds to it, so leave the
block its full 2% of the supply on each rail within your budget.

The sign-off power check gave 116.3 mW for one copy at TT on the testbench's
workload (release build, sign-off). The macros' 100.3 mW of that come from
their typical-only views, so the total and the IR figures are estimates.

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
     - Up to 900 MHz (1.111 ns), at least 1.5 times as fast as ``reg_clk``
     - 100 MHz (10 ns)
     - The chip's core clock, and the tester's shift clock in shift mode.
   * - ``reg_clk``
     - 100 to 200 MHz (10 to 5.0 ns), asynchronous to ``core_clk``
     - 100 MHz, in phase with ``core_clk``
     - The register host's clock, and the tester's shift clock in shift mode.

The block builds a tree from each clock pin, routed on M6 and M7 down to the
last buffer level, so you deliver one clock edge to each pin. All crossings
between the two clocks are inside the block, through synchronizers, so the
chip needs no phase relation between them, only the frequencies in the table.
Balance your tree to the block by the insertion delay below.

.. list-table:: Clock arrival, late, functional mode (release build, hand-off clock trunk report)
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
     - 240.2
     - 257.6
     - 283.5
     - 43.3
   * - SS
     - ``core_clk``
     - 30 macros
     - 186.5
     - 206.4
     - 235.0
     - 48.5
   * - SS
     - ``reg_clk``
     - 56 registers
     - 131.6
     - 134.0
     - 138.1
     - 6.6
   * - TT
     - ``core_clk``
     - 10,059 registers
     - 174.6
     - 187.1
     - 205.6
     - 31.0
   * - TT
     - ``core_clk``
     - 30 macros
     - 137.4
     - 151.0
     - 172.3
     - 34.9
   * - TT
     - ``reg_clk``
     - 56 registers
     - 97.0
     - 99.2
     - 102.3
     - 5.3
   * - FF
     - ``core_clk``
     - 10,059 registers
     - 143.4
     - 153.9
     - 168.8
     - 25.4
   * - FF
     - ``core_clk``
     - 30 macros
     - 114.5
     - 125.0
     - 143.1
     - 28.6
   * - FF
     - ``reg_clk``
     - 56 registers
     - 81.3
     - 83.4
     - 85.8
     - 4.5

These arrivals count from the input of the ``BUFx4_ASAP7_75t_R`` that the
block's constraints assume at each clock pin. At SS that driver gives the
``core_clk`` pin an edge of 39.8 ps and a delay of 18.4 ps (release build,
hand-off sample-port report). The spread is the latest arrival less the
earliest over the group, a global skew. The 98 spare flops have their clock
pins tied and are not counted.

The clocks of all 20 macros arrive early on purpose, for the macros' input
hold. The driver of each group of register file clock buffers now hangs one
buffer higher in the tree than on release 1.0, so the read and write clock
pins of the buffer's ten register files are reached with the SRAMs, ahead of
the registers' mean.

.. list-table:: Macro clock arrival against the registers (release build, hand-off clock latency tables)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Ten SRAMs (ps)
     - Ten register files, 20 pins (ps)
     - Registers' mean (ps)
   * - SS
     - 197.9 to 235.0
     - 186.5 to 224.0
     - 257.6
   * - TT
     - 144.1 to 172.3
     - 137.4 to 163.8
     - 187.1
   * - FF
     - 118.9 to 143.1
     - 114.5 to 135.8
     - 153.9

Every clock tree pin stays within the specification's 45 ps of transition in
the hand-off's sessions of the functional mode. The worst is at the input of
the clock buffer of ``u_tlb.u_tag1``, with 44.45 ps at SS, 37.92 ps at TT
and 35.78 ps at FF (release build, hand-off clock slew tables). The own
check, which reads every clock tree pin in both modes from its own
extraction, found at most 42.1 ps at SS, 32.3 ps at TT and 29.5 ps at FF
(release build, own checks).

The sign-off measures the clock arrival itself, from a sharp edge at the
pin. It measured a mean ``core_clk`` arrival of 236.1 ps at SS, 174.4 ps at
TT and 143.7 ps at FF, and a mean ``reg_clk`` arrival of 123.6 ps, 92.8 ps
and 78.1 ps. The registers on port paths must lie within 30 ps of the mean
by the plan, and the farthest lay 23.3 ps from it at SS, 17.0 ps at TT and
13.7 ps at FF (release build, sign-off port register skew).

The Liberty models carry the tree from each clock pin as clock tree paths,
and state the transition that each clock pin allows. Your timer reads the
block's least period at each corner as the ``minimum_period`` of its clock
pins, so at 1.111 ns and 5.0 ns it reports no period violation at the block.

.. list-table:: Clock pins of the Liberty models (release build, hand-off read-back report)
   :header-rows: 1
   :widths: 12 16 28 22 22

   * - Corner
     - Clock
     - Clock tree path at a sharp edge, max and min (ps)
     - Maximum transition (ps)
     - Minimum period (ps)
   * - SS
     - ``core_clk``
     - 238.32, 146.53
     - 74.01
     - 1,083.44
   * - SS
     - ``reg_clk``
     - 104.22, 93.80
     - 73.96
     - 607.69
   * - TT
     - ``core_clk``
     - 181.96, 114.89
     - 73.77
     - 754.08
   * - TT
     - ``reg_clk``
     - 83.33, 74.83
     - 73.72
     - 405.19
   * - FF
     - ``core_clk``
     - 151.17, 97.69
     - 73.41
     - 599.13
   * - FF
     - ``reg_clk``
     - 72.02, 64.70
     - 73.36
     - 306.94

The block's constraints assumed a ``BUFx4_ASAP7_75t_R`` at each clock pin,
which gives 39.8 ps at ``core_clk`` at SS, and the block met its timing with
that driver. Keep your clock edge at the pins within the models' limits.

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

.. list-table:: Reference registers, clock arrival early and late (release build, hand-off SDC headers)
   :header-rows: 1
   :widths: 10 46 22 22

   * - Corner
     - Register clock pin
     - Early (ps)
     - Late (ps)
   * - SS
     - ``u_context.epoch[296]`` (``core_clk``)
     - 214.44
     - 257.55
   * - SS
     - ``u_regs.read_data[31]`` (``reg_clk``)
     - 113.20
     - 134.00
   * - TT
     - ``u_context.tail[210]`` (``core_clk``)
     - 161.48
     - 187.21
   * - TT
     - ``u_regs.read_data[3]`` (``reg_clk``)
     - 86.58
     - 99.32
   * - FF
     - ``u_context.epoch[193]`` (``core_clk``)
     - 133.34
     - 153.99
   * - FF
     - ``u_regs.read_data[3]`` (``reg_clk``)
     - 72.98
     - 83.48

Both modes use the same reference registers at each corner. With these
budgets the block meets setup and hold at every corner in both modes.

.. list-table:: Worst slack, every check of its kind (release build, hand-off timing reports)
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - Corner
     - Mode
     - Setup (ps)
     - Hold (ps)
     - Worst setup endpoint
   * - SS
     - ``func``
     - +27.56
     - +25.43
     - ``u_drain.above_last[47]``
   * - SS
     - ``shift``
     - +935.59
     - +25.43
     - ``u_core_reset_sync.stage2`` (reset)
   * - TT
     - ``func``
     - +253.59
     - +14.76
     - output ``mesh_be[27]``
   * - TT
     - ``shift``
     - +960.92
     - +14.76
     - ``u_core_reset_sync.stage2`` (reset)
   * - FF
     - ``func``
     - +315.50
     - +8.73
     - output ``mesh_be[27]``
   * - FF
     - ``shift``
     - +971.19
     - +8.73
     - ``u_core_reset_sync.stage2`` (reset)

Hold is worst at the scan input of ``u_context.active[0]`` in every case. The block's least
period at SS is therefore 1,111 − 27.56 = 1,083.44 ps. The hand-off
extracts and times the layout as the sign-off does, and on release 1.0 the
two lay within 0.21 ps of each other at every corner and mode (run record
Hand-off timing against the sign-off). The release build's sign-off read the
same worst slack, +27.56 ps of setup at SS and +8.73 ps of hold at FF in
the functional mode (release build, sign-off).

The SS model limits the transition at 152 inputs to less than 79 ps, the TT
model at 154 and the FF model at 155. The lowest limit is that of
``inv_ack_ready``, 64.90 ps at SS, 64.79 ps at TT and 64.63 ps at FF. Drive
each input within the limit that its model states. With the assumed drivers
and loads, your timer reports no broken limit at any corner (release build,
hand-off read-back report).

.. list-table:: Sample ports as your timer reads them from the models (release build, hand-off read-back report)
   :header-rows: 1
   :widths: 22 27 17 17 17

   * - Port
     - Figure from the clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``tl_data[0]``
     - setup
     - 7.49
     - -20.59
     - -32.54
   * - ``tl_ready``
     - clock to output, late
     - 559.34
     - 393.48
     - 313.86
   * - ``mesh_credit``
     - setup
     - 0.27
     - -21.53
     - -31.42
   * - ``mesh_valid``
     - clock to output, late
     - 560.86
     - 392.16
     - 310.43
   * - ``wlk_rsp_ppn[0]``
     - setup
     - -48.34
     - -55.84
     - -56.29
   * - ``wlk_req_valid``
     - clock to output, late
     - 510.69
     - 358.69
     - 285.90
   * - ``inv_req_valid``
     - setup
     - 190.65
     - 114.81
     - 82.36
   * - ``inv_ack_valid``
     - clock to output, late
     - 535.64
     - 375.23
     - 298.09

Each figure is that of the worse edge. The clock-to-output figures include
the grade's cell derate, which your timer puts on the model's arcs. At SS the
latest clock-to-output times of the model read 3.97 to 4.49 ps (at most
0.9%) later than the block's own timing, and every other figure lies within
1.91 ps of it. At TT and FF every figure lies within 2.85 ps. The setup
figures are those of the models' checks.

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
       is abandoned. A host that holds ``reg_req`` and its fields across the
       reset has the access carried out after the release, so a write may
       take effect twice.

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

Outside reset too, the mesh must return each credit at most 12 cycles after
the cycle in which its flit's ``mesh_valid`` is high, or a stream of hits
falls below 32 bytes a cycle (28.8 GB/s at 900 MHz).

After ``core_rst_n`` is released, ``tl_ready``, ``inv_req_ready`` and
``wlk_rsp_ready`` stay low for the reset sweep of 256 cycles, and rise at most
261 ``core_clk`` cycles after the release. A register access can be made at
any time, and one in flight across either reset ends as stated in Equuleus-WOU
interface, section Resets.

Inside the block both resets are bounded to 1.0 ns from the pin to the
synchronizers and to the outputs that they force low. At SS they reach the
synchronizers 52.9 ps (``reg_rst_n``) and 79.5 ps (``core_rst_n``) after the
input of the assumed driver (release build, hand-off setup report of the
shift mode). Hold both resets high in shift mode.

Scan
----

The block has 16 scan chains of SDFH flip-flops, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 and 8 hold 631 flops and the others 632, 10,110
in all (release build, hand-off scan chain report). Chain 0 starts in the
``reg_clk`` domain and passes into the ``core_clk`` domain through the one
lockup latch, a ``DLLx1`` clocked by ``reg_clk``. Every other chain stays in
``core_clk``. The reset synchronizers and the 98 spare flops are on no
chain. Chains 0 and 8 invert from ``scan_in`` to ``scan_out`` and the others
don't.

Shift with ``scan_en`` high and both clocks at 100 MHz in phase. Every clock
gate is open while ``scan_en`` is high. In shift mode every port has half of
the 10 ns period outside the block. The block meets setup at SS by
935.59 ps (the reset synchronizers against their 1.0 ns bound) and by
3,940.12 ps at its worst port path, which is that of ``scan_en``, and hold
at FF by 8.73 ps (release build, hand-off timing reports).

``scan_en`` is timed in the shift mode as one of the scan ports, with the
same budget of 5 ns outside and 0 ns minimum, counted from the mean clock
arrival at the registers, and no case analysis holds it. Change it as you
change ``scan_in``, within that budget after a clock edge, so that its rise
before the shift and its fall before capture reach every scan flop and clock
gate in time. It meets
setup at SS by 3,940.12 ps at the test enable of the clock gate of
``u_context.g_pasid[33]``. It meets hold into the scan enable of
``u_drain.mesh_data[7]`` by 52.46 ps at SS, 33.78 ps at TT and 15.00 ps at
FF (release build, hand-off ``scan_en`` reports). The functional mode holds
``scan_en`` at 0 by case analysis, so keep it low in functional use. In functional mode
``scan_in`` and ``scan_out`` carry only a 1.0 ns bound inside the block,
since no clock samples them there.

Spare cells
-----------

The block carries 735 spare cells for logic fixes that change metal and
vias only. They stand in 49 clusters of 15 cells on an 18 µm grid over the
standard-cell area, between the north and south macro rows, at
x = 12.9 to 210.8 µm and y = 37.3 to 107.2 µm. Every register lies within
25.6 µm of a cluster, and 9.6 µm on average, measured on the global
placement (release build, layout's spare cell report).

.. list-table:: One spare cluster (Equuleus-WOU plan, Spare cells)
   :header-rows: 1
   :widths: 30 40 30

   * - Cell
     - Use
     - Count
   * - ``SDFHx1_ASAP7_75t_R``
     - register, QN output only
     - 2
   * - ``NAND2x1_ASAP7_75t_R``
     - gating and decoding
     - 2
   * - ``NOR2x1_ASAP7_75t_R``
     - gating and decoding
     - 2
   * - ``INVx1_ASAP7_75t_R``
     - polarity, select inverter
     - 2
   * - ``BUFx2_ASAP7_75t_R``
     - buffered branch
     - 1
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - and-or term
     - 1 each
   * - ``AO22x1_ASAP7_75t_R``
     - multiplexer, with a spare inverter on the select
     - 1
   * - ``XOR2x1_ASAP7_75t_R``
     - compare or parity bit
     - 1
   * - ``TIELOx1_ASAP7_75t_R``
     - drives every input of the cluster
     - 1
   * - ``TIEHIx1_ASAP7_75t_R``
     - spare high tie
     - 1

The cells are RVT and named ``spare_<column>_<row>_<kind><index>``, and each
cluster's tie net ``spare_<column>_<row>_low``. Every input is tied low,
every output is open, and the spare flops' clock pins are on the tie as
well. The spares and their tie nets are fixed. They are on no scan chain and
gate nothing.

To use a spare in a metal-only fix, lift the hold on it and on its tie net,
take its inputs off the tie, connect them and its output to the logic, and
route the changed nets again. The cells stay where they are, so only metal
and via layers change. Take each used cell out of the spare list that the
database records (property ``spare_cells`` of the block), or the flow's
spare check fails the next stage on it. A path that needs a faster cell than
an RVT spare can give must go to a base-layer change. Release 1.2 is such a
fix (section Release 1.2, and Equuleus-WOU plan, Spare cells, Metal-only
changes).

Release 1.2
-----------

Release 1.2 adds the drain hold to the register port (Equuleus-WOU
interface, Drain hold): ``CONTROL`` bits 3 (``hold_set``) and 4
(``hold_release``) are write-1 commands, bit 2 reads the hold in force, and
``STATUS`` bit 3 (``quiet``) is 1 while hold is in force and no write is
part-sent. It also drops the translation cache's fill of a walker response
taken in the last two sets of a flush, which release 1.1 kept (Equuleus-WOU
design review, X7). Nothing else that you see at the ports changes.

Use the hold as follows:

* Set hold, then read ``STATUS`` until ``quiet`` reads 1. From that read's
  ``reg_ack`` on, no flit leaves until you release hold.
* Never make the release of hold wait on an invalidation's acknowledgement.
  An invalidation whose PASID holds writes is acknowledged only after those
  writes leave, which under hold is after the release.
* Read ``CONTROL`` back after a core reset. A ``CONTROL`` write in flight at
  ``core_rst_n`` may be carried out again after the reset, so hold may be in
  force then.
* ``reg_rst_n`` alone leaves hold as it is.

``reg_wdata[3]`` and ``reg_wdata[4]`` were unread on release 1.1 and now
reach registers on ``reg_clk``. Each pin drives a buffer about 64 to 82 µm
into the block, so its capacitance is higher than that of the other data
pins, and the models carry setup and hold arcs for both:

.. list-table:: New input arcs, from the committed models (ps and fF)
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Pin
     - Corner
     - Capacitance
     - Setup to ``reg_clk``
     - Hold to ``reg_clk``
   * - ``reg_wdata[3]``
     - SS
     - 7.51
     - 24.9 to 73.4
     - -14.0 to 35.0
   * - ``reg_wdata[4]``
     - SS
     - 8.81
     - 47.6 to 97.8
     - -35.6 to 17.4
   * - ``reg_wdata[3]``
     - FF
     - 7.58
     - -7.2 to 20.2
     - 9.5 to 35.2
   * - ``reg_wdata[4]``
     - FF
     - 8.88
     - 5.6 to 31.1
     - -2.9 to 22.9
   * - ``reg_wdata[0]``, for comparison
     - SS
     - 4.51
     - -17.9 to 25.2
     - 28.4 to 75.2

The ranges span the models' tables of input slew and clock slew. Both pins
keep the register port's budget of 2 ns (see Port budgets), which these
arcs meet with wide margin.

The change touches these GDS layers only (release 1.2 build, mask change
list of ``make eco-mask-changes``, a layer-by-layer XOR of the 1.1 and 1.2
GDS): M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0),
V4 (45/0) and M5 (50/0). M1 (19/0) has 60 more shapes, the M1 pads of new
V1 vias, which all lie inside the cells' own M1 pins, so its XOR is empty.
Every other layer, M6 to M9 and V5 to V9 included, is unchanged.

The patch uses 56 of the 735 spare cells. The 679 left are, by kind, with
their reach (the largest Manhattan distance from a register to the nearest
spare of that kind) and mean distance (``runs/spare_reach_1_2.txt``, written
by ``scripts/spare_reach.py`` from the release 1.2 build's DEF):

=========== ====== ============ ===========
Kind        Left   Reach (µm)   Mean (µm)
=========== ====== ============ ===========
``flop``    91     33.2         9.9
``nand``    93     32.7         9.7
``nor``     90     32.7         10.3
``inv``     85     38.2         10.4
``buf``     35     60.4         14.7
``aoi``     47     32.8         10.1
``oai``     47     32.3         10.0
``mux``     45     32.5         10.3
``xor``     48     31.9         9.9
``tiehi``   49     25.0         9.6
``tielo``   49     25.2         9.6
=========== ====== ============ ===========

The buffers are the scarcest kind. A net between two clusters, which stand
18 µm apart, needs a buffer or an inverter, because a spare NOR2 or a
flop's QN misses the 80 ps slew limit at SS over that distance, and a buffer
drives at most about 36 µm (run record Drain hold in metal). A spare
tie-high that starts to drive a net counts as an added cell in the
sign-off's frozen check, because it has no pin on any net before.

Clock pins of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 gives release 1.2's layout new views in ``handoff/``. They
differ from release 1.2's in the ``max_transition`` of the clock pins of
each model and in the drive of the clock ports of each SDC view, which is a
ramp of the limit in place of the stand-in. Figures in this subsection are
marked *release 1.2.1 hand-off* and come from ``make eco-handoff`` in the
release build of release 2.1, ``make signoff`` from a clean checkout of
commit ``fd6303d`` (run record Release 2.1; run record Views of release
1.2.1 gives the procedure), whose views are the committed ones.

The limit is the largest slew that your timer may read at the pin on the
model for every pin of the block's clock tree to stay within the grade's
45 ps. The root buffers of both trees stand 37 µm up the macro channel from
the pins, at y = 36.99 µm, and the sign-off's timer adds the slew of that
wire to the edge at the pin, so the limit lies about 6 ps under 45 ps. It
replaces the 74 ps that release 1.2's models stated at the clock pins,
which is the cells' own limit, so keep your clock edge within the limit of
this table and not within 74 ps:

.. list-table:: Clock-pin limits and drivers, read on the model (release 1.2.1 hand-off, read-back report)
   :header-rows: 1
   :widths: 10 16 16 29 29

   * - Corner
     - ``core_clk`` limit
     - ``reg_clk`` limit
     - ``BUFx4f_ASAP7_75t_R`` at the pin
     - ``BUFx4_ASAP7_75t_R`` at the pin
   * - SS
     - 39.00 ps
     - 38.95 ps
     - 33.78 ps, 34.75 ps
     - 38.15 ps, 39.10 ps
   * - TT
     - 38.76 ps
     - 38.72 ps
     - 21.70 ps, 22.31 ps
     - 24.74 ps, 25.33 ps
   * - FF
     - 38.40 ps
     - 38.35 ps
     - 15.59 ps, 16.01 ps
     - 17.92 ps, 18.32 ps

Drive each clock pin with at least a ``BUFx4f_ASAP7_75t_R`` or its
equivalent next to the pin. Of the buffers ``HB1xp67``, ``HB2xp67``,
``BUFx2``, ``BUFx3``, ``BUFx4``, ``BUFx4f``, ``BUFx5``, ``BUFx6f`` and
``BUFx8``, each read at the pin with a sharp edge into it, it is the
weakest that keeps both pins within the limit at SS. With an edge of 45 ps
into it, it gives 34.38 ps and 35.34 ps there. The stand-in of the block's
constraints, a ``BUFx4_ASAP7_75t_R``, breaks the SS limit of ``reg_clk`` by
0.15 ps, so your timer will flag that pin with it.

With ramps of the limit at both clock ports, the block keeps a setup slack
of +27.56 ps at SS, as with the stand-in, and a hold slack of +6.87 ps at
FF (+5.84 ps with the stand-in). Its least periods do not change, so each
model's ``minimum_period`` stays. Every sample arc of the models lies
within 2.07 ps of the block's own timing at the limit (release 1.2.1
hand-off, read-back report).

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

The views that your chip flow reads are committed in ``handoff/``, those of
release 1.2. ``make eco-handoff`` writes every view of the ECO's layout into
``build/eco/handoff`` (``make handoff`` does the same for the 1.1 layout into
``build/handoff``), and ``make eco-handoff-views`` copies the abstract, the
models and the SDC from there into ``handoff/``. ``make signoff`` writes the
views before the sign-off, whose rebuilt check holds the committed copies to
the ones just built. The other views are not committed and are rebuilt by
``make eco-handoff``. The paths below under ``build/handoff`` stand under
``build/eco/handoff`` for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``handoff/wou.lef``
     - Abstract: pins on their edges and layers, M1 to M7 blocked, the M8
       and M9 straps as supply pins.
   * - ``handoff/wou_SS.lib``, ``handoff/wou_TT.lib``,
       ``handoff/wou_FF.lib``
     - Timing models at SS with the grade and at TT and FF unaged, each made
       from the corner's functional SDC without ``set_driving_cell``, which
       stands beside the model in ``build/handoff/lib``. The
       ``minimum_period`` of both clocks is the block's least period at the
       corner.
   * - ``handoff/wou_MODE_CORNER.sdc``
     - Constraints of ``func`` and ``shift`` at SS, TT and FF, written by
       the timing session of that corner and mode. They source no file and
       hold numbers and object names only.
   * - ``build/handoff/wou.odb``, ``build/handoff/wou.def``
     - The routed database and its DEF.
   * - ``build/handoff/wou.gds``
     - The layout with the cells' layouts merged, and empty macro cells.
   * - ``build/handoff/wou.v``
     - The netlist of the layout, with scan stitched and the spare cells.
   * - ``build/handoff/spef/wou_SS.spef``, ``wou_TT.spef``, ``wou_FF.spef``
     - Parasitics, one extraction for each corner with the kit's via
       resistances, equal to the sign-off's. The kit's rules hold one
       model, so the three files are equal.
   * - ``build/handoff/grade.tcl``
     - The grade script that the constraints were written with.
   * - ``build/handoff/reports/``
     - Setup and hold at every corner in both modes, the sample ports, the
       least period of each clock, ``scan_en``, clock latency and slew at
       each corner, the trunk layers, the scan chains and the read-back.
   * - ``build/handoff/views.sha256``
     - Checksums of the database, DEF, GDS, netlist and grade script.

The router writes the abstract and the timing models, each corner in a
session of its own. Extraction, the timing reports, the stand-alone SDC, the
clock latency and the read-back run in OpenROAD and OpenSTA, as the sign-off
does, and on release 1.0 they lay within 0.21 ps of the sign-off at every
corner and mode (run record Hand-off timing against the sign-off). The GDS
records the time at which it was written, so its checksum changes from one
run of ``make handoff`` to the next on the same layout.

The router's model writer stated a longer period at SS than the block needs
on release 1.0 (1,117.20 ps against 1,086.42 ps), so the hand-off sets the
``minimum_period`` of ``core_clk`` and ``reg_clk`` in each model to the least
period of that corner's timing session. On release 1.1 the writer stated
1,083.66 ps at SS, and the model carries the block's 1,083.44 ps (release
build, hand-off model session log and least period report).

A script reads each view back as the chip would use it and fails on any
mismatch. It compares the pins of the LEF and the models with the netlist,
the LEF with the DEF, the GDS's top cell with the die, the models' periods
with the block's least periods, the models in a one-cell chip with the
block's reports at the sample ports, and the netlist with the stand-alone
SDC against the block's timing. A model arc may differ from the block by
3 ps or 1% of the block's figure, whichever is more, because the router's
model writer reads the long clock-to-output arcs at SS up to 0.9% slower
than the block.

``make handoff`` ran in the release build. It wrote every view, passed the
clock trunk check with none of 180 trunk nets off M6 and M7, and its
read-back passed with no mismatch. The stand-alone SDC matched the block's
timing to 0.000 ps at 24 endpoints in each corner and mode (release build,
hand-off read-back report).

In the release build the sign-off's rebuilt check found all ten committed
views equal to the ones just built (release build, sign-off). An earlier
build had found the SDC views unequal, because the constraint writer stamps
the date and lists the macro derates in no fixed order. The hand-off now
leaves out the date line and sorts those derates.

Release 2.0: the 64-slot derivative
-----------------------------------

Release 2.0 is the block at 64 slots, so 64 processes can hold writes in one
copy at once, against 48 in release 1.x. It carries the function of release
1.2 (the drain hold and the fix of X7) in its RTL, meets every target of the
specification at the same grade, and has its own outline, layout and views,
in ``handoff/wou64/``. The top module, ports, clocks, modes and registers are
those of release 1.2, except ``ID`` and the 16 more ``SLOT[s]`` registers.
Figures in this section are marked
*release 2.0 build* (its hand-off and own checks) or *release 2.0 run* (the
sign-off of the release run on the same layout), both in run record
Release 2.0, and *release 2.0.1 build* (the views written again, run record
Release 2.0.1).

What differs from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.2
     - Release 2.0
   * - Slots (``NUM_SLOTS``)
     - 48
     - 64
   * - ``ID`` (0x0000)
     - 0x574F_0001
     - 0x574F_4002: slot count 0x40 in [15:8], release major 2 in [7:0]
   * - ``STATUS[22:16]`` bound slots
     - 0 to 48
     - 0 to 64
   * - ``SLOT[s]`` registers
     - 0x0100 to 0x01BC
     - 0x0100 to 0x01FC
   * - Die
     - 223.776 × 159.840 µm (35,768 µm²)
     - 230.958 × 164.970 µm (38,101 µm²)
   * - Placed cells, spares
     - 66,703, 679 spares left
     - 76,792, 885 spares
   * - Setup at SS, hold
     - +27.6 ps, +5.8 ps (FF)
     - +92.2 ps (SS), +11.2 ps (FF)
   * - Power at TT, workload
     - 116.3 mW
     - 118.1 mW
   * - Drain hold registers
     - spare flops, unscanned
     - ordinary registers, on the scan chains

Read ``ID`` to tell the releases apart: a slot count field of 0 means
release 1.x with 48 slots. Software that walks the ``SLOT[s]`` registers
should take the count from ``ID[15:8]`` when it is not 0.

Outline and pins
~~~~~~~~~~~~~~~~

The abstract is 230.958 µm wide and 164.970 µm tall, 1.4:1, with the core
1.08 µm inside it. Place it R0, as release 1.x. Steps of 250 µm east to west
and 200 µm north to south still clear the outline and keep each copy on the
bump lattice, with channels of 19.0 µm and 35.0 µm between copies. Each edge
keeps its ports, their order and layers, spread over the longer edges
(release 2.0 build, hand-off read-back report):

.. list-table:: Pins by edge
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
     - y = 28.1 to 119.0 µm
     - 0.096 µm on M4, 0.128 µm on M6
   * - East
     - ``mesh_*``
     - M4, M6
     - 343
     - y = 2.0 to 114.4 µm
     - 0.096 µm on M4, 0.128 µm on M6
   * - North
     - ``wlk_*``, ``inv_*``
     - M5, M7
     - 200
     - x = 32.7 to 184.7 µm
     - 0.096 µm on M5, 0.128 µm on M7
   * - South
     - ``reg_*``, clocks, resets, ``scan_*``
     - M5, M7
     - 120
     - x = 2.0 to 128.8 µm
     - 0.096 µm on M5, 0.128 µm on M7

On the south edge the register port lies between x = 2.0 and 47.6 µm, and
the scan ports between x = 102.2 and 128.8 µm, with ``reg_rst_n``
(x = 102.16 µm), ``core_rst_n`` (111.89 µm), ``core_clk`` (114.45 µm) and
``reg_clk`` (116.50 µm) among them.

Power and clocks
~~~~~~~~~~~~~~~~

The grid has the pitches of release 1.x. On this outline the bump lattice
holds 15 VDD pads, the first centred at (15.479, 19.985) µm from the
block's origin, and 12 VSS pads, the first at (40.479, 44.985) µm (release
2.0 build, feed points of the power grid stage). The static drop inside the
block at TT is 1.00% on VDD and 1.95% on VSS, and one copy draws
118.1 mW at TT on the workload, 100.2 mW of it in the macros' typical
views (release 2.0 run, sign-off; estimates, as for release 1.x).

The sign-off measured a mean ``core_clk`` arrival at the registers of
247.7 ps at SS, 184.8 ps at TT and 153.6 ps at FF, and a mean ``reg_clk``
arrival of 130.4 ps, 98.7 ps and 83.4 ps, about 11 ps more than release 1.x
for ``core_clk`` at SS on the larger die. The port registers lie within
15.5 ps of the mean at SS, 10.8 ps at TT and 8.7 ps at FF (release 2.0 run,
sign-off). Balance your clock to these figures.

Timing models and clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0.1 gives the same layout new views in ``handoff/wou64/``. Each
model times the inputs of every gate one by one, as the sign-off does, and
states the block's least period of each clock and the block's limit at each
clock pin (release 2.0.1 build, hand-off read-back report):

.. list-table:: Clock pins of the models
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Corner
     - ``core_clk`` least period
     - ``reg_clk`` least period
     - ``core_clk`` limit at the pin
     - ``reg_clk`` limit at the pin
     - Stand-in at the pin
   * - SS
     - 1,018.76 ps
     - 684.74 ps
     - 38.39 ps
     - 38.35 ps
     - 39.31 ps, 38.14 ps
   * - TT
     - 718.37 ps
     - 463.73 ps
     - 38.14 ps
     - 38.11 ps
     - 25.46 ps, 24.74 ps
   * - FF
     - 585.18 ps
     - 354.54 ps
     - 37.75 ps
     - 37.72 ps
     - 18.41 ps, 17.91 ps

The limit is the ``max_transition`` of the clock pin in each model and the
input transition of the clock port in each SDC view. It is the largest slew
that your timer may read at the pin on the model for every pin of the
block's clock tree to stay within the grade's 45 ps, root buffer inputs
included. The wire from each clock pin to its root buffer runs 37 µm up a
macro channel and adds its own slew, 6.6 ps at SS by the sign-off's timer,
so the limit lies well below 45 ps. Setup and hold were timed with ramps of
the limit at both clock ports at every corner and in both modes, with the
same slack as with the stand-in: +92.24 ps setup at SS and +11.23 ps hold
at FF (release 2.0.1 build, hand-off timing at the limit).

With release 2.0.1's views, the read-back's stand-in, a
``BUFx4_ASAP7_75t_R``, gave 39.31 ps at the ``core_clk`` pin at SS and broke
that limit by 0.92 ps. Release 2.1 replaces these views (see Release 2.1:
the clock entry and its views).

The router's model writer, left at its default, times the inputs of a gate
that carry one signal as switching together, and treats registers that a
reset clears at once the same way. At SS it then warned that paths into
``u_context.free_index`` fail, lowered the ``core_clk`` pin limit to 32 ps
and stated a least period of 1,139.9 ps. The 64 ``active`` bits behind that
search change together only while ``core_reset_q`` holds the search's
registers in reset, which a formal proof on the derivative's RTL shows for
functional use (run record Proofs of the derivative), so the views are
written with every input timed one by one. The writer's least period then
lies within 0.01% of the block's at every corner.

Capture after a scan load only on the 100 MHz shift clock. The last shift
edge loads all 64 ``active`` bits at once, and ``core_reset_q`` is on a
chain, so the capture edge can take ``free_index`` from such a transition
with reset released. That path is not timed for a 900 MHz capture.

Every sample port's arcs in the models lie within 2.6 ps of the block's own
timing, with the clock ports at the stand-in and at the limit (release
2.0.1 build, hand-off read-back report).

Release 2.1: the clock entry and its views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 lays the derivative out again with an entry buffer at each
clock pin, on the same netlist and outline (final DEF sha256
``52248cb54f6a``), and ``handoff/wou64/`` holds its views. Figures in this
subsection are marked *release 2.1 build* and come from the release build
of release 2.1 (run record Release 2.1).

Take the new abstract as a whole. The outline, the port set, each port's
edge and the clock pins are those of release 2.0.1, with ``core_clk`` on M7
at x = 114.45 µm and ``reg_clk`` at x = 116.50 µm of the south edge, but the
pin placer, which ran again on the moved south row and its wider
middle region for the scan ports and resets, put 1,002 of the 1,040 pins
elsewhere along their edge, by up to 35.1 µm, 489 of them on the edge's
other layer, and the order along each edge changed. The least pitches stay
0.096 µm on M4 and M5 and 0.128 µm on M6 and M7. Your routes to the copies
follow the new pins:

.. list-table:: Pins by edge, release 2.1 (abstract of the release 2.1 build)
   :header-rows: 1
   :widths: 12 30 12 46

   * - Edge
     - Ports
     - Pins
     - Span along the edge, layers
   * - West
     - ``tl_*``
     - 375
     - y = 28.9 to 118.8 µm; 215 on M4, 160 on M6
   * - East
     - ``mesh_*``
     - 343
     - y = 2.0 to 114.2 µm; 205 on M4, 138 on M6
   * - North
     - ``wlk_*``, ``inv_*``
     - 200
     - x = 32.6 to 187.1 µm; 120 on M5, 80 on M7
   * - South
     - ``reg_*``, clocks, resets, ``scan_*``
     - 120
     - x = 2.0 to 120.3 µm; 65 on M5, 55 on M7; register port x = 2.0 to
       43.4 µm, ``reg_rst_n`` at 97.93 µm, ``core_rst_n`` at 112.53 µm

Each clock pin drives an entry buffer 1.5 µm of wire from it, which drives
the wire up the macro channel to the tree's root, so the pin no longer
sees that wire. The limit at the clock pins is near the grade's 45 ps, the
largest slew that your timer may read at the pin on the model for every
pin of the block's clock tree, the entry buffer's input first, to stay
within 45 ps (release 2.1 build, hand-off read-back report):

.. list-table:: Clock pins of the release 2.1 models
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Corner
     - ``core_clk`` least period
     - ``reg_clk`` least period
     - ``core_clk`` limit at the pin
     - ``reg_clk`` limit at the pin
     - Stand-in at the pin
   * - SS
     - 1,058.02 ps
     - 642.47 ps
     - 44.29 ps
     - 44.25 ps
     - 19.83 ps, 19.85 ps
   * - TT
     - 737.28 ps
     - 431.37 ps
     - 44.26 ps
     - 44.26 ps
     - 13.39 ps, 13.40 ps
   * - FF
     - 612.62 ps
     - 327.94 ps
     - 44.33 ps
     - 44.33 ps
     - 10.04 ps, 10.05 ps

No particular driver is needed at the clock pins: keep the edge that your
timer reads at each pin within the limit of this table, as for any clock
net of the grade. The stand-in of the block's constraints, a
``BUFx4_ASAP7_75t_R``, gives 19.83 ps at the SS pins. With ramps of the
limit at both clock ports, setup at SS is +52.98 ps and hold is +31.51 ps
at SS and +11.95 ps at FF, in both modes (release 2.1 build, hand-off
timing at the limit).

The entry buffer adds its delay to every sink of its clock, and the tree
below it was built anew. The sign-off measured a mean ``core_clk`` arrival
at the registers of 250.8 ps at SS, 189.5 ps at TT and 159.1 ps at FF, 3.1,
4.7 and 5.5 ps later than release 2.0, and a mean ``reg_clk`` arrival of
126.5, 97.5 and 83.7 ps, 3.9 and 1.2 ps earlier at SS and TT and 0.3 ps
later at FF. The port registers lie within 13.2 ps of the mean at SS,
9.9 ps at TT and 8.5 ps at FF (release 2.1 build, sign-off). Balance your
clock to these figures; the figures of Power and clocks above are release
2.0's.

As in release 2.0.1, the models time the inputs of every gate one by one,
and the model comparison lists the arcs in which the writer's default
differs. At SS 349 arcs are left unmatched by the ports' own slacks (301 in
release 2.0.1). In release 2.0.1's trace, 300 of its 301 arcs were the
router's ordinary timing of one net on two inputs of a gate, matched on
their own edge, such as the rising setup arcs of ``tl_pasid[9]``, ``[3]``
and ``[5]``, 20.33, 27.90 and 17.82 ps in the model against 31.78, 38.94
and 28.66 ps with the default; the rising setup arc of ``inv_ack_ready``
(167.18 ps in the model, 177.49 ps with the default) kept 5.83 ps
unexplained (run record Model arcs of the derivative). On release 2.1's
layout the largest unmatched arcs at SS are these (release 2.1 build,
model comparison):

.. list-table:: Largest unmatched arcs at SS, release 2.1
   :header-rows: 1
   :widths: 24 28 16 16 16

   * - Port
     - Arc
     - Model
     - Default
     - Change
   * - ``tl_valid``
     - hold, rising data
     - 120.96 ps
     - 134.08 ps
     - +13.12 ps
   * - ``inv_req_pasid[10]``
     - setup, rising data
     - 58.94 ps
     - 69.79 ps
     - +10.85 ps
   * - ``tl_pasid[12]``
     - setup, rising data
     - 13.03 ps
     - 23.78 ps
     - +10.75 ps
   * - ``inv_ack_ready``
     - setup, rising data
     - 109.46 ps
     - 118.83 ps
     - +9.37 ps

The model, with the inputs timed one by one, is the one that agrees with
the block's own timing. 47 of the 349 are clock-to-output arcs of outputs
such as ``inv_ack_valid`` and ``mesh_be[10]``, each 0.54 ps earlier with
the default, just over the comparison's tolerance of 0.5 ps, while the
ports' slacks do not move; release 2.0.1 had none. The trace of release
2.0.1's arcs takes only setup and hold arcs and stops on these, so they were
not traced (see Open points).

Open points
-----------

- The SRAM and register file timing rests on typical-only views (see
  Macros), so the figures of paths that touch a macro, the power and the IR
  drop are estimates.
- The SS model's latest clock-to-output times read up to 4.49 ps (0.9%)
  later than the block's own timing (see Port budgets). The error is on the
  safe side for your setup checks. Its cause inside the router's timer was
  not traced (run record Hand-off timing against the sign-off).
- The sign-off's DRC deck judges the die in windows, and the windows that no
  run has judged yet are listed in the README. Run DRC on the whole block in
  your chip flow.
- The seven registers of release 1.2 (``held_control[2]`` and ``[3]``,
  ``hold``, ``hold_drain``, ``snapshot_quiet``, ``swept_early`` and
  ``swept_response``) are on no scan chain, so scan leaves their stuck-at
  faults untested (the scan chains are those of release 1.1).
- Release 2.1: the pins of the abstract stand elsewhere than release
  2.0.1's along their edges (1,002 of 1,040, by up to 35.1 µm), so routes
  made to release 2.0.1's abstract do not fit (see Release 2.1: the clock
  entry and its views).
- Release 2.1: 47 clock-to-output arcs at SS in which the writer's default
  reads 0.54 ps earlier than the models were not traced, since the trace
  (``make wou64-model-arcs``) takes only setup and hold arcs and stops on
  them; the largest unmatched setup and hold arcs were traced only on
  release 2.0.1's layout.
- Release 2.0: the sign-off's DRC draws judged 231 of the derivative's
  408 windows (run record Release 2.0); run DRC on the whole block in your
  chip flow.
