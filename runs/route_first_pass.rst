First full pass to GDS
======================

This run took the RTL through synthesis (``make synth``) and every layout
stage to a merged GDS with ``make gds``, on 8 threads of the router. The RTL
changed twice during the work: to 48 slots at commit ``4dd3044`` (42,664
cells after synthesis) and again at commit ``d87b6a0`` (42,269 cells), and
the flow redid every stage each time. The flow now ends in
``build/layout/final.def``, ``final.odb`` and ``final.gds``.

Stages
------

.. list-table:: Stages after global routing
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``5_2_droute``
     - ``flow/detail_route.tcl``
     - Global route again with the stage's layers and adjustments, detailed
       route on M2 to M7, check_wiring
   * - ``5_3_repair``
     - ``flow/route_repair.tcl``
     - Setup, hold and limit repair on extracted wires at SS and FF, with a
       route after each round
   * - ``5_4_eco``
     - ``flow/eco.tcl``
     - Functional ECO: limits with ``scan_en`` free, sizing of clock drivers
       that miss the clock slew limit, setup, hold, incremental route
   * - ``5_5_eco_shift``
     - ``flow/eco.tcl``
     - The same script under the scan shift constraints, for hold
   * - ``final``
     - ``flow/fill.tcl``
     - Fillers in every row gap, taps kept, a marker check with the fillers in
   * - ``final.gds``
     - ``scripts/merge_gds.py``
     - DEF streamed by KLayout with the platform's layer map and options, the
       kit's cell layouts merged in, cells kept as instances

Every stage writes its database and DEF before extraction, because extraction
drops the router's patches.

Fixes found on the way
----------------------

- The register file abstract's M4 stripes (see Register file pin access).
- The SRAM clock branches and the ECO's sizing of clock drivers (see SRAM
  clock branches and the clock slew after routing).
- The ends of the north row closed to cells (see Global route overflow and
  the free ends of the north row).
- A sign-off run on the first routed layout (64 slots) failed two checks
  that the flow did not see. Electrical found 5,103 pins over the 80 ps slew
  limit at SS, 4,404 of them scan enable pins (worst 271 ps), because the
  functional constraints hold ``scan_en`` by case analysis and the flow's
  timer then gives its net no slew. It also found 96 ports that met logic
  with no buffer. Slack found 19 hold misses in shift mode at SS, worst
  −82 ps, from ``u_regs.held_word[9]`` to ``u_regs.access_word[9]``, a path
  between the two clocks that the functional constraints cut. Every limit
  repair now runs with the case analysis lifted (``repair_limits`` in
  ``flow/settings.tcl``), the ports are buffered before the placement repair,
  and the shift ECO round mends hold under the shift constraints (−85.7 ps
  to +5.6 ps in the flow's timer).
- Make passed the shift round's ``ECO_MODE`` on to its prerequisites, so
  that the functional round ran in shift mode once. The variable is now
  private to its target.

Results
-------

.. list-table:: Stages on the RTL of ``d87b6a0``, setup at SS with the grade, hold at FF, flow's timer
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Overflow (tracks)
     - Markers
     - Clock pins over 45 ps
     - Cells with taps
   * - ``3_3_place``
     - +44.1
     - 0.0
     - not read (SS +30.3, ideal clocks)
     - not routed
     - not routed
     - not read
     - 65,113
   * - ``4_1_cts``
     - +23.4
     - 0.0
     - +6.3
     - not routed
     - not routed
     - 0
     - 68,404
   * - ``5_1_groute``
     - +12.9
     - 0.0
     - +9.7
     - 398 (M2 142, M4 93, M6 159)
     - not routed
     - 10, worst 55.3 ps
     - 69,754
   * - ``5_2_droute``
     - +18.1
     - 0.0
     - +8.7
     - 397 (guides of this stage)
     - 0
     - not read
     - 69,754
   * - ``5_3_repair``
     - +18.1
     - 0.0
     - +8.7
     - not read
     - 0
     - 10, worst 52.6 ps
     - 69,754
   * - ``5_4_eco``
     - +18.1
     - 0.0
     - +8.2
     - not read
     - 0
     - 3, worst 47.6 ps
     - 69,754
   * - ``5_5_eco_shift``
     - shift hold −56.9 to +8.2
     - 
     - 
     - not read
     - 0
     - 3
     - 69,827
   * - ``final``
     - +18.1
     - 0.0
     - +8.7
     - not read
     - 0
     - 3, worst 47.6 ps
     - 69,827 and 139,189 fillers

The route repair found nothing to gain on extracted wires and kept the routed
design as it was. The ECO sized one clock driver of the gated tree of
``u_drain.u_flit_gate`` and mended the shift-mode hold misses with 73 cells.

Of the clock trunk nets (``clknet_*`` above the leaves) of the layout on
``4dd3044``, 5,449 µm of wire lie on M6 and M7 and 275 µm on M2 to M5, the
latter at the buffers' pins.

Sign-off (``signoff run --only slack,electrical,clocks`` and ``--only
routing,placement,macros,grid``, with the register file's copy named under
its macro entry) was run twice:

.. list-table:: Sign-off checks run
   :header-rows: 1

   * - Layout
     - Slack
     - Electrical
     - Clocks
     - Routing, placement, macros, grid
     - Setup at SS (ps)
     - Hold, worst corner (ps)
   * - RTL of ``4dd3044``, a copy whose DEF equals the flow's
     - pass (42 items)
     - pass (13)
     - pass (16)
     - pass
     - +32.1
     - +9.5 (FF, both modes)
   * - RTL of ``d87b6a0``, ``build/layout/final.def`` and ``final.gds``
     - pass (42)
     - pass (13)
     - pass (16)
     - pass, 0 router markers
     - +27.9
     - +10.5 (FF, both modes)

On the final layout sign-off's clock figures were 24.3 ps of skew, port
registers within 11.3 ps of the mean arrival, 226.5 ps of latency at SS and
15.4 ps of clock slew (its own figure, at TT). On the layout of ``4dd3044``
the flow's timer read two clock pins at 51.3 and
50.2 ps, and on the final one three at up to 47.6 ps. Sign-off's electrical
check, which holds the SDC's 45 ps on clock pins at every corner, passed both.
Sign-off's placement figures read a core 66.69 µm tall and a utilization of
130.8%. That height is the span of the rows (y from 36.99 to 103.68 µm),
which now cover the logic band alone, because both macro levels are closed
to cells from end to end. The floorplan check (84 items, all passed) reads 57.8% of the
206.5 µm by 146.9 µm core.

The picture ``runs/wou_route.png`` was drawn from ``build/layout/final.def``
(RTL of ``d87b6a0``) by ``scripts/route_image.tcl`` (``make route-image``).

Open
----

- Global routing still overflows by 398 tracks (see Global route overflow and
  the free ends of the north row).
- The flow's timer reads three clock pins of the gated tree of
  ``u_drain.u_flit_gate`` at 45.9 to 47.6 ps at SS on the final layout.
- Sign-off's drc and lvs on the GDS, power, IR and the other checks were not
  run here.
