SRAM clock branches and the clock slew after routing
====================================================

The clock slew limit is 45 ps at every clock pin. At the run of the RTL of
commit ``449fda4``, global routing left 24 clock pins over it, the worst the
inputs of the SRAM clock buffers of the middle pair of the south row (72 ps).
This run found where that slew came from, changed the way the register files
are clocked and added a sizing step for the clock nets to the routed ECO.

Cause
-----

Each SRAM clock pin had its own ``BUFx12``, hung on the clock net two levels
above its nearest leaf buffer. The nearest leaves of the south row's middle
macros share a few such branch nets, so one branch took up to six of these
buffers:

::

   cts: u_buffer.u_data4.u_ram/wclk clocked from clknet_4_8__f_core_clk through a buffer at (112.4, 37.3)
   cts: u_buffer.u_data5.u_ram/wclk clocked from clknet_4_8__f_core_clk through a buffer at (129.1, 37.3)
   cts: u_buffer.u_data6.u_ram/wclk clocked from clknet_4_8__f_core_clk through a buffer at (139.1, 37.3)
   u_buffer.u_data4.u_ram_wclk_buffer/A   45.00   61.87  -16.87 (VIOLATED)

The branch nets run on M6 and M7 from the middle of the logic band down to
the channel mouths, and the six inputs of 1.2 fF each, with that wire, were
more than the branch's buffer could drive within the limit once routed.

A smaller buffer for each register file was tried first: one ``BUFx4`` for
both clock pins of a macro. Each register file clock pin loads 25 fF, so that
buffer's output reached 144 ps at the tree stage, and the buffers stayed one
for each pin.

Fix
---

- The south row's SRAM buffers on one branch now hang on a ``BUFx12`` of their
  own, placed among them at the channel mouths, which loads the branch once.
  A driver on the net above the branch was tried first. It kept the SRAMs at
  the old depth, but its input then sat on the trunk net of the level above,
  which broke the limit at six pins after the tree. On the branch itself, the
  SRAMs are clocked one buffer later than before. Before the change their
  input hold met by 60 ps and more at FF (64-slot layout), and on the final
  layout sign-off's hold check passed at every corner.
- The tree is aimed at 25 ps in place of 32 ps. On the same placement, global
  routing left 5 clock pins over the limit, worst 46.7 ps, against 9, worst
  52.0 ps.
- The routed ECO (``flow/eco.tcl``) sizes up the driver of each clock net with
  a pin over the 45 ps limit, one step a round for up to three rounds, and
  routes the touched nets again, because the router's limit repair leaves
  clock nets alone. Sizing every driver of a pin over 38 ps was tried too. It
  sized 33 drivers, whose larger inputs broke the limit on the nets above
  them (7 pins over, against 2), and hold at FF fell to +3.7 ps.

Results
-------

.. list-table:: Clock pins over 45 ps at SS
   :header-rows: 1

   * - Layout
     - After the tree
     - After global routing
     - After route repair
     - Final
   * - 64 slots, one ``BUFx12`` a pin on the branch (aim 32 ps)
     - 0
     - 20, worst 61.9 ps
     - 13, worst 55.1 ps
     - not run
   * - 64 slots, branch drivers on the net above (aim 32 ps)
     - 6, worst 51.2 ps
     - not read
     - 5, worst 54.4 ps
     - 5
   * - 64 slots, branch drivers on the branch (aim 32 ps)
     - 0
     - 1, worst 50.1 ps
     - not run
     - not run
   * - 48 slots, branch drivers on the branch (aim 32 ps)
     - not read
     - 9, worst 52.0 ps
     - 3, worst 49.2 ps
     - 3 (ECO without sizing)
   * - 48 slots, aim 25 ps, port buffers, ECO sizing at 45 ps
     - 8, worst 48.1 ps
     - 17, worst 51.9 ps
     - 15
     - 2, worst 51.3 ps
   * - 48 slots, aim 25 ps, ECO sizing at 38 ps
     - 8, worst 48.1 ps
     - 17, worst 51.9 ps
     - 15
     - 7, worst 48.6 ps (not kept)
   * - RTL of ``d87b6a0``, the kept flow
     - 0
     - 10, worst 55.3 ps
     - 10, worst 52.6 ps
     - 3, worst 47.6 ps

The other layouts of 48 slots are the RTL of commit ``4dd3044``. The fourth
and the fifth rows differ in more than the aim: the fifth also has the port
buffers and the scan enable tree of the first full pass (see First full pass
to GDS).
The clock slew was read by the flow's timer on extracted wires at SS. On the
fifth and the last layout, sign-off's electrical check, which holds every
corner to the 45 ps limit, passed all 13 items, and on the fifth its clocks
check passed all 16.

Not checked
-----------

The slew at TT and FF was not read by the flow. The SRAM input hold margin
after the change was not read on its own, only as part of sign-off's hold
check. The script that read it before the change stayed in the build folder.
