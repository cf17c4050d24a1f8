SRAM clocks and the clock slew limit
====================================

The clock tree stage (``4_1_cts``) builds the trees of ``core_clk`` and
``reg_clk`` with the SRAM clock pins taken off their nets, because the tree
builder would otherwise put the 20 macros on a tree of their own. The first
runs hung each SRAM clock pin on the nearest leaf net afterwards. On the
synthesized netlist of 42,337 cells, and then of 49,098 cells, the clock
slew limit of 45 ps failed at the SRAM pins and on the leaf nets that took
them.

Cause
-----

The leaf nets ran up the pin channels to the clock pins, which sit at the
top of each macro. The channels between the macros of a pair are closed to
cells, so no buffer could stand near the pins.

::

   u_tlb.u_xlat0.u_ram/clk                45.00  139.64  -94.64 (VIOLATED)
   clockgate$_1737/CLK                    45.00  126.84  -81.84 (VIOLATED)
   clkbuf_leaf_33_core_clk/Y              45.00  110.73  -65.73 (VIOLATED)

Fix
---

These changes followed, each judged on the slew report of the tree stage and
of global routing at SS:

1. Each SRAM gets a clock buffer at the mouth of its pin channel, in the logic
   band next to the macro row. A ``BUFx4`` driving both clock pins of a
   register file reached 146 ps, so the buffer became a ``BUFx12``, and later
   one for each clock pin.
2. The north row is turned upside down (``R180`` and ``MX`` in place of
   ``MY`` and ``R0``). Its clock and address pins were 40 µm up the channel
   from the logic, and the clock pins read 84 to 87 ps. They now sit at the
   channel mouth, and the read data pins at the far end.
3. The SRAM buffers hang on a branch above the leaves, not on a leaf. On the
   net just above the nearest leaf buffer, global routing left 30 clock pins
   over the limit. On the net two levels above, 9 are left, the macros are
   clocked about one buffer ahead of the registers round them (Equuleus-WOU
   plan, Clock plan), and no leaf net takes extra load.

The clock gates are held at their sizes from the tree on, because a gate
sized up by the timing repair loaded its leaf net past the limit. The tree is
aimed at 32 ps, below the limit, for the wire that routing adds. That setting
is one of the router's own and stands with the router's files.

.. list-table:: Clock pins over 45 ps at SS
   :header-rows: 1

   * - SRAM clocks
     - After the tree
     - After global routing
   * - Leaf nets run up to the SRAM pins
     - worst 139.6 ps (not counted)
     - not run
   * - One ``BUFx12`` for each SRAM, north row upright
     - the 8 north clock pins at 84 to 87 ps
     - worst 70.6 ps (not counted)
   * - One ``BUFx12`` for each pin, north row flipped, on the net above the
       nearest leaf buffer
     - 0
     - 30, worst 49.9 ps
   * - The same, two levels above the nearest leaf buffer
     - 0
     - 9, worst 50.7 ps

The last two rows come from the netlist of 49,118 cells. With the macros two
levels above the leaves, ``u_tag0`` was clocked at 190.6 ps at SS against
214.6 to 236.5 ps at the registers, and the hold check into its address
pins met by 29.8 ps at FF.

Not checked
-----------

The slews are estimates from placement and from global routes, not from
extracted parasitics, and the 9 clock pins over the limit after global
routing are not repaired by the flow yet. The clock slew at TT is not read
by the flow, and the registers on port paths have not been compared with the
mean clock arrival. Both are left to sign-off.
