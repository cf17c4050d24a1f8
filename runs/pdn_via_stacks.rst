Power grid via stacks on M6 and M7
==================================

The power grid of wou joins its 0.12 µm M5 straps to the 2 µm M8 mesh with
stacked vias, and M6 and M7 hold only the landing pads of those stacks. A
sign-off DRC run on the layout of commit ``4990aa3`` failed two rules of the
flow's KLayout deck at those stacks, on 63 of the die's 315 windows:

::

   fail rule/M6.W.2: 465 of 'Max. vertical width of M6 : 640nm' at (71.77, 59.08), (77.17, 59.08), (71.58, 62.08) and 462 more
   fail rule/V7.M7.EN.1: 122 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (77.17, 60.05), (71.77, 60.05), (174.18, 79.10) and 119 more

This run found the cause in the via arrays that the grid generator chose,
and rebuilt the layout with shorter stacks (``make gds THREADS=8``).

Cause
-----

Each crossing of an M5 strap with an M8 strap got one stack as tall as the
crossing, with 25 rows of cuts at the 0.078 µm cut pitch. Its M6 pad was
0.054 µm wide and 1.926 µm tall, three times the 640 nm that M6 allows
across its direction. The M6 to M7 array had 25 rows and the M7 to M8 array
26, so the end cuts of V7 stood past the M7 pad of the V6 array with no
enclosure. A window of ``final.gds`` around (71.77, 59.08), cut and run
through the deck by hand, showed both rules:

::

   M6.W.2      (71.745, 58.117) to (71.799, 60.043), M6 pad
   V7.M7.EN.1  (71.756, 64.089) to (71.788, 64.121), V7 cut, M7 pad from 64.089

Over the south row the arrays were 24 and 9 rows, with pads of 1.85 and
0.68 µm.

Fix
---

``flow/pdn.tcl`` limits both M5 to M8 connections (core grid and south row
grid) to eight rows of cuts (``-max_rows``). The cut pitch stays at
0.078 µm. Each stack now has eight cuts on V5, V6 and V7, centred on the
crossing, with an M6 pad of 0.054 µm by 0.600 µm (not an even multiple of
the 32 nm minimum width either). The V6 and V7 arrays have the same rows, so
the M7 pad encloses every V7 cut by 11 nm at both ends. Nine rows would give
a 0.678 µm pad. No strap was added on M6 or M7, and the pads now take
0.6 µm of each 2 µm crossing in place of 1.93 µm.

The feed point list (``build/layout/reports/2_5_pdn_sources.toml``) is the
same as before, so the ``[power]`` table of ``signoff/wou.toml`` still
matches it.

Results
-------

The deck was run on the grid alone (M5 to M9 of ``2_5_pdn.def``, whole die)
before and after the change. That run shows no V7.M7.EN.1, before either,
because the deck passes a cut that lacks enclosure on three sides. The
rule showed up only in the routed GDS, so the windowed and sign-off runs are
the ones that judge it.

.. list-table:: DRC of the grid's via stacks
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Grid alone, whole die, M6.W.2
     - 2,151
     - 0
   * - Window (67, 55) to (77, 65) µm of ``final.gds``, M6.W.2
     - 8
     - 0
   * - Same window, V7.M7.EN.1
     - 2
     - 0
   * - Sign-off drc, 63 windows
     - fail (465 M6.W.2, 122 V7.M7.EN.1)
     - pass (0 judged markers, 38,632 in stock rules)
   * - Sign-off routing
     - pass
     - pass (0 router violations, 0 opens, 0 shorts)

.. list-table:: Flow figures of the rebuilt layout (setup at SS with the grade, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (tracks)
     - Router markers
   * - ``5_1_groute``
     - +38.1
     - 0.0
     - +8.9
     - 56
     - not routed
   * - ``5_2_droute``
     - +47.6
     - 0.0
     - +5.9
     - not read
     - 0
   * - ``final``
     - +47.6
     - 0.0
     - +5.9
     - not read
     - 0

The static drop was read by sign-off (``--only ir,grid``) on the rebuilt
layout, and the figures before are those of the sign-off run on the layout
of ``4990aa3``. Both drops sit at the same pin of ``u_miss.u_domain.u_ram``
at (23.835, 86.112) µm. The grid check passed (7 of 7).

.. list-table:: Sign-off static drop at TT, limit 2% of 0.7 V
   :header-rows: 1

   * - Rail
     - Before (25 rows)
     - After (8 rows)
   * - VDD
     - 1.151% (8.06 mV)
     - 1.887% (13.2 mV)
   * - VSS
     - 1.395% (9.76 mV)
     - 2.183% (15.3 mV), fail

The change therefore clears the DRC but breaks the drop limit on VSS,
because each stack now has a third of the cuts, and the cut resistance of
the stacks from M5 to M8 is a large share of the drop. The change is not
complete until the grid gets back those cuts by more stacks. Two ways keep
M6 and M7 free of straps: M8 straps of 1 µm at a 3 µm pitch for each rail
(the same metal, twice the crossings, M9 and the feed points unchanged), or
M5 straps at a 2.7 µm pitch in the core. Neither was built or checked in
this run. Scaling the rise of 0.79 points by the stack resistance alone
gives about 1.6% on VSS with twice the stacks, which is an estimate only.

Sign-off timing (``--only slack,electrical,clocks``) on the rebuilt layout
passed slack (42 of 42) and electrical (13 of 13). Its slack figures and the
clocks check had not been written when this record was made, so they are
not given here.

Not checked
-----------

- The static drop on VSS fails the 2% limit (2.183%), see Results.
- The clocks check of the timing run had not ended when this record was
  written.
- ``flow/pdn.tcl`` got a comment edit after the rebuild, so make will redo
  every stage from the power grid once. The commands are unchanged, and the
  rebuilt layout was not compared with this one.
- The flow's own figures of the layout before the change were overwritten
  by the rebuild, so the flow table has no before column.
- Sign-off drc reads 63 of 315 windows. The other windows were not run
  through the deck, though every stack of the grid is drawn by the same two
  via arrays and the whole-die grid run shows no M6.W.2.

More stacks for the drop
------------------------

The drop map of the eight-row layout (sign-off's ``ir/VSS.voltage.csv``,
maximum over 20 µm tiles) showed the die at 2 to 6 mV on both rails, the
south row at 10 to 12 mV on VSS, and one hot spot at the pin of
``u_miss.u_domain.u_ram`` (15.3 mV on VSS, 13.2 mV on VDD) with
``u_context.u_ctx.u_ram`` next (11.0 and 9.9 mV). Both are fakeram7 macros
5.5 µm wide in the west band. At the core's 5.4 µm pitch only one M5 strap
of each rail crosses such a macro, so its whole current passes through the
few stacks on that strap.

Two changes were made in ``flow/pdn.tcl`` and built together
(``make gds THREADS=4 PNR_THREADS=4``, 3.5 minutes):

- The M8 straps are 0.98 µm wide at a 3 µm pitch for each rail, in place of
  2 µm at 6 µm. Each M5 strap meets twice as many M8 straps, so the grid has
  twice the stacks (4,232 M6 pads of 0.054 by 0.600 µm and 66 shorter
  ones, against 2,151), each of eight rows at most. The width stays under
  1 µm, where M8 needs 0.5 µm of spacing and not 1 µm. M9 is unchanged.
- The two fakeram7 macros get a macro grid of their own with the south
  row's M5 straps (1.8 µm pitch for each rail) over the macro and its halo.

M6 and M7 still hold only the landing pads of the stacks. The feed points
that the grid stage wrote are the same as before (90 on VDD, 81 on VSS), so
the ``[power]`` table of ``signoff/wou.toml`` still matches them. The grid
stage reported the same 24 failed M2 to M5 vias at x = 28.62 µm as the
eight-row build.

Sign-off ran on the rebuilt layout with ``--only ir,grid,drc,routing -j 4``.

.. list-table:: Sign-off static drop at TT, limit 2% of 0.7 V
   :header-rows: 1

   * - Rail
     - 25 rows
     - 8 rows
     - 8 rows, M8 at 3 µm, west band at 1.8 µm
   * - VDD
     - 1.151% (8.06 mV)
     - 1.887% (13.2 mV)
     - 0.944% (6.61 mV) at ``u_context.u_ctx.u_ram``
   * - VSS
     - 1.395% (9.76 mV)
     - 2.183% (15.3 mV), fail
     - 1.482% (10.4 mV) at ``u_buffer.u_data5.u_ram``

::

   PASS  grid         7 of 7 items passed, 77 s
   PASS  routing      5 of 5 items passed, 354 s
   PASS  drc          3 of 3 items passed, 934 s
   ir drop/VDD  0.94429 % (at most 2), 6.61 mV at u_context.u_ctx.u_ram (28.395, 99.024)
   ir drop/VSS  1.4819 % (at most 2), 10.4 mV at u_buffer.u_data5.u_ram (121.82, 17.76)

The hot spot of the west band is gone. The worst VSS drop is now under the
south row (10.4 mV against 12.0 mV there before), which the VSS pads reach
only from y = 31 µm upward. The ir check itself reported fail, only because
the open item ``wou:ir:drop/VSS`` in the pending list has nothing left to
cover. That row must be removed from the pending list.

.. list-table:: Flow figures of the rebuilt layout (setup at SS with the grade, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (tracks)
     - Router markers
   * - ``5_1_groute``
     - +15.9
     - 0.0
     - +2.9
     - 181
     - not routed
   * - ``5_2_droute``
     - +25.9
     - 0.0
     - +1.6
     - not read
     - 0
   * - ``final``
     - +26.1
     - 0.0
     - +8.1
     - not read
     - 0

The global route ends with 181 tracks of overflow against 56, and the final
setup slack of the flow is +26.1 ps against +47.6 ps. The extra stack pads
on M6 and M7 are the likely cause, though this was not traced. Sign-off
timing (``--only slack -j 4``) passed 42 of 42 items with +34.7 ps of
setup and +9.4 ps of hold slack at the 1.111 ns period.

Not checked
-----------

- The sign-off runs could not start in the repository, because both
  ``tb/pending`` (empty) and ``signoff/pending`` exist and sign-off stops with
  a configuration error. They were run from a folder of links to the
  repository without the empty ``tb/pending``. One of the two lists must be
  removed.
- The two changes were built together, so their shares of the gain were
  not separated.
- Sign-off drc read 63 of 315 windows, as before.
- The clocks and electrical checks were not run on this layout.
