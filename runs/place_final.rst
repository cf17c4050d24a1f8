Layout of the latest netlist
============================

This run took the RTL of commit ``449fda4`` through synthesis and the layout
stages up to global routing, with ``make synth SYNTH_DIR=build/layout/synth_final``
and then ``make global-route layout-check layout-ir layout-image`` on that
netlist. The netlist in ``build/synth`` was still the one of an older
RTL at the time. The synthesized netlist has 47,373 cells, 11,313 of them
registers, and 1,765 clock gates.

Floorplan
---------

The core is sized from the netlist's cell area (7,215.2 µm²), the growth of
the scan swap (824.4 µm²) and the macros' LEF area (8,576.4 µm²) for 52%
utilization, in a die 1.4 times as wide as tall.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 214.704 µm × 153.360 µm
   * - Core
     - 212.544 µm × 151.200 µm, 1.08 µm inside the die
   * - Utilization at the floorplan
     - 51.7% (netlist with scan flops and macros)
   * - Utilization after placement
     - 57.9% (taps, buffers and repair added)

.. list-table:: Macros
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
   * - North edge
     - ``u_tag0`` ``u_xlat0`` ``u_tag1`` ``u_xlat1`` ``u_tag2`` ``u_xlat2``
       ``u_tag3`` ``u_xlat3``, 8 µm pin channels inside each way
     - tags ``R180``, translations ``MX``
   * - South edge
     - ``u_head1`` ``u_data0`` to ``u_data7`` ``u_head0`` in five pairs,
       10 µm pin channels
     - west of each pair ``MY``, east ``R0``
   * - West band
     - ``u_ctx`` and under it ``u_domain``, 20 µm from the west edge below the
       north row
     - ``MY``, pins east

Every pin channel is under a hard placement blockage, and the south row's
level is closed to cells at both ends.

Results
-------

.. list-table:: Stages at SS with the grade (hold at SS and FF from the tree on)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells with taps
     - Utilization
   * - ``3_3_place``
     - +38.8
     - 0.0
     - −5.8 (SS, ideal clocks)
     - 73,417
     - 57.9%
   * - ``4_1_cts``
     - +25.4
     - 0.0
     - +27.2 SS, +5.0 FF
     - 76,403
     - 59.1%
   * - ``5_1_groute``
     - +13.0
     - 0.0
     - +22.6 SS, +5.0 FF
     - 78,189
     - 59.6%

The placed target is no worse than −56 ps. The worst placed path runs in the
context unit, from ``u_context.count[329]`` to ``u_context.slot_room[0]``.

- Scan: 11,309 scan flops in 16 chains of 706 or 707, one lockup latch
  (``reg_clk`` to ``core_clk`` in chain 0), 4 reset synchronizer flops left
  out, all 1,765 clock gates' test enables on ``scan_en``.
- Clock tree: ``core_clk`` latency 220.3 to 238.2 ps at SS with 17.9 ps of
  skew and at most 27.2 ps of slew at a register, 815 buffers; ``reg_clk``
  99.0 to 103.2 ps.
- Global route: 638 tracks of overflow on 605 gcell edges, mostly on M6
  (306), M2 (193) and M4 (137).
- Slew: 24 clock pins and 26 data pins over their limits after global
  routing, the worst clock pins the inputs of the SRAM clock buffers of the
  middle pair (72.2 ps).
- Static IR estimate: worst 1.02% (VDD) and 0.90% (VSS), both in the logic
  band, with sign-off's M9 resistance on both mesh layers (see Static IR
  estimate before routing for the method).
- The floorplan and scan check passed all 84 items.

The picture ``runs/wou_place.png`` was drawn from ``3_3_place.def`` by
``scripts/layout_image.tcl`` (``make layout-image``).

Open
----

- The 24 clock pins over 45 ps after global routing. The tree meets the limit
  at registers (27.2 ps), but the nets into the SRAM clock buffers and some
  leaf buffers run on the trunk layers and lengthen on the routes.
- The 638 tracks of overflow, and the register file abstract's pin-edge
  spacing, which left 1,944 markers in a detailed route trial (see Detailed
  route trial).
- The registers on port paths have not been compared with the mean clock
  arrival, nor the clock slew read at TT.
- The placed cell count (about 78,000 without macros after global routing,
  taps included) is far above the 50,000 of the plan's estimate, though under
  the specification's ceiling of 100,000. Most of the difference is buffers
  from limit and timing repair.
