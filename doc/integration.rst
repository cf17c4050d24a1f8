Equuleus-WOU integration notes
==============================

Equuleus-WOU is the write ordering unit of one accelerator root port, hardened
as one flat block ``wou`` on ASAP7. The die carries sixteen instances, one
per x8 port. Each instance takes posted writes from its port's transaction
layer on the west edge, sends them to the coherent mesh on the east edge,
talks to the IOMMU walker and the invalidation source on the north edge and
to the register host on the south edge. What is seen at the ports is defined
in Equuleus-WOU interface, and how the block is built in Equuleus-WOU plan.

Instances on the die
--------------------

The sixteen instances share no state and no signal inside the block. Give
each its own transaction layer, mesh port, walker channel, invalidation
channel and register port. They can share ``core_clk``, ``reg_clk``,
``scan_en`` and the resets, provided that the reset rules below hold for
every instance's partners.

Every instance returns the same ``ID`` value (0x574F_0001), so software tells
the instances apart by the address at which the chip decodes each register
port. Each instance has 16 scan chains of its own, 256 on the die.

Place each instance unrotated, with its west edge toward the port's
transaction layer and its east edge toward the mesh. The block is timed and
checked in that orientation only.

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

Both clock pins are on M7 in the middle of the south edge. The block builds
its own tree from each pin, routed on M6 and M7 down to the last buffer
level, so the chip only delivers a clock edge to each pin. The insertion
delay from the pin to the registers is in the block's Liberty views. Every
crossing between the two clocks is inside the block, through synchronizers,
so the chip needs no relation between them.

Resets
------

Each clock domain has its own active-low reset. Both are asserted
asynchronously and may be released at any time, because the block releases
them through its own synchronizers.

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

Both resets are bounded to 1.0 ns from the pin to the synchronizers and to
the outputs that they force low. Hold both resets high in shift mode.

Port budgets
------------

Every budget is the time outside the block, counted from the mean arrival of
the clock at the block's registers, not from the clock pin. Your logic on
the other side of each port must fit in that time at the slow corner with
the same derates as the block. The block's hold checks take 0 ns as the
minimum delay outside, so your side must not change an input before the
mean clock arrival at the block's registers.

.. list-table::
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

Inputs are timed as driven by ``BUFx4_ASAP7_75t_R`` and outputs as driving
5 fF. Every port has a register next to its pin, and every port that
switches has a buffer. No path runs through the block from an input to an
output, except that the ready and valid outputs of a domain fall while its
reset is asserted.

Scan
----

The block has 16 scan chains of SDFH flip-flops, ``scan_in[i]`` to
``scan_out[i]``. At 64 slots the run Layout of the latest netlist stitched
them with 706 or 707 flops each. The lengths at the present 48 slots are not
recorded yet. Shift with ``scan_en`` high and both clocks
at 100 MHz in phase. Every clock gate is open while ``scan_en`` is high.

One chain starts in the ``reg_clk`` domain and passes into the ``core_clk``
domain through a lockup latch. Every other chain stays in ``core_clk``. The
reset synchronizers are not on any chain. ``scan_out`` is low until the
chains are stitched, so an RTL simulation sees it low.

Keep ``scan_en`` low in functional use. The block does not time
``scan_in`` or ``scan_out`` in functional mode.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal, shared
by the cells and the macros. Its grid has rails on M1 and M2, straps on M5,
only vias on M6 and M7, and a mesh on M8 and M9. The feed points are the M9
strap segments that lie under the die's bump pads (16 µm pads at a 50 µm
pitch). Place each instance so that its M9 straps lie under the pads.

Static IR drop inside the block is within 2% per rail at TT, measured from
those feed points. That is the block's own share. The chip's drop from the
bumps down to the block's M9 adds to it, so the chip's budget must leave
room for it.

.. list-table:: Macro powers used for IR
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Each
     - Total
   * - ``fakeram_256x64``
     - 8
     - 1.5 mW
     - 12.0 mW
   * - ``fakeregfile_128x64``
     - 10
     - 1.2 mW
     - 12.0 mW
   * - ``fakeram7_64x28``, ``fakeram7_64x21``
     - 2
     - 0.3 mW
     - 0.6 mW
   * - All macros
     - 20
     -
     - 24.6 mW

The cell power of one instance will be entered here from the first sign-off
power run on the testbench's workload.

Hand-off views
--------------

``make handoff`` builds every view from the final layout into build/handoff/.
None of them is committed, because each is rebuilt from the checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - The block's layout with the macros' and cells' layouts merged.
   * - LEF
     - Abstract with pins by edge, the M1 to M7 obstruction and the M8 and
       M9 power straps.
   * - Liberty
     - Timing model at SS, TT and FF. The macro timing inside rests on a
       typical-only view, so its figures are estimates.
   * - Netlist
     - Verilog of the final layout, with scan stitched.
   * - SPEF
     - Parasitics of the final layout, one file per corner.
   * - SDC
     - Constraints of the functional and shift modes, as the block was
       signed off with.
