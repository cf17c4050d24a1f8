Clock entry of the derivative
=============================

Release 2.0.1's clock-pin limit of 37.7 to 38.4 ps came from the wire
between each clock pin and its root buffer, 37 um up the channel between
``u_data3`` and ``u_data4``, whose slew the sign-off's timer adds to the
pin's ramp (run record Hand-off views of the derivative, section Clock-pin
limit). Release 2.1 puts an entry buffer at each clock pin (Equuleus-WOU
plan, Release 2.1: the derivative's clock entry). This record gives the
floorplan change, the trials on the way, and the layout that was kept. All
runs are ``make wou64-cts`` and ``make wou64-gds`` in ``build/wou64`` at
eight threads, with the derivative's synthesis of release 2.0 (unchanged
netlist) and the scripts of the working tree on top of commit ee42f2d,
on 26 December 2026 between 12:45 and 14:04. The trials with other tree
and repair settings ran in folders of their own (``build/w21_*``) with a
settings file that sources the derivative's and sets the one value.

The floorplan
-------------

Only the derivative's files changed: ``wou64/settings.tcl`` sets the
island, and ``wou64/clock_entry.tcl`` does the work through three stage
hooks that the settings put over the flow's own procedures (the macro
check, the constraint reading and the stage end). ``flow/`` is unchanged,
so release 1.2 rebuilds as before.

- Macro placement: right after the flow has placed the south row, and
  before it blocks the channels, the row's two halves move 4.25 um apart,
  so that the middle channel is 18.5 um wide. After the 2 um halos that
  leaves rows of 14.5 um, over the tapper's minimum of 14.0 um plus two
  sites (14.108 um). The outline stays 230.958 x 164.970 um, and the row
  keeps 43.5 um free at each end of the south edge.
- The flow blocks only channels under 18 um, so the derivative blocks the
  middle channel itself from 2.160 um to the row's top at 34.800 um. Below
  that lies the island: four rows' height from the core's south edge. The
  tapper kept three rows there, 1.350 to 2.160 um, each with its endcaps.
- After the taps, the two entry buffers (``BUFx16f_ASAP7_75t_SL``, the
  root's cell) take the free place in the island whose input lies nearest
  their pin, and stand there fixed and held against repair. Five
  placement blockages cover the island's free sites around the taps and
  the buffers, so that no port buffer, synchronizer or repair buffer is
  legalized into it. They are released after the last ECO round, so that
  the fill closes the rows.
- The tree builder builds the tree from each pin as in release 2.0, with
  its root legalized at the channel mouth. The tree stage reads the
  constraints again right after the tree and before its repair; there each
  entry buffer goes in between its pin and that root, the pin's net
  keeping the pin and the buffer's input and its routing rule passing to
  the new net.

Checks
------

Every stage from the taps on checks that each entry buffer stands where
the floorplan put it, fixed, with its input within 5 um of wire
(Manhattan distance) from its pin; from the tree on, that the pin drives
the buffer alone and the buffer one buffer, the root. ``make
wou64-layout-check`` runs ``wou64/check_clock_entry.py`` after the shared
floorplan check: a row within 5 um of wire of each clock pin, and on legal
placements no cell in the middle channel above the island.

On release 2.0.1's placed layout (``3_4_place.def`` of the release 2.0.1
build) the floorplan check fails, as it should:

.. code-block:: text

   FAIL  core_clk: nearest row ROW_133 at 36.955 um of wire from the pin, reach 5.0 um
   FAIL  reg_clk: nearest row ROW_133 at 36.955 um of wire from the pin, reach 5.0 um
   pass  middle south channel 10.000 um wide, 0 cells between 41.990 and 34.800 um
   clock entry check: FAIL, 2 faults

On the new layout it passes (nearest row 1.315 um from each pin, no cell
in the channel above the island). The tree stage's check failed on the
first trial below, on a tree that had put a buffer between the pin and the
entry buffer.

The tree stage's check was also run on release 2.0.1's floorplan, on
2026-12-26 at 16:28, in a folder of its own with four threads:

.. code-block:: text

   make cts LAYOUT_DIR=build/t21/tree201 LAYOUT_NETLIST=build/wou64/synth/wou_synth.v \
     LAYOUT_SETTINGS=tests/cases/clock_entry_2_0_1_floorplan.tcl THREADS=4

``tests/cases/clock_entry_2_0_1_floorplan.tcl`` reads the derivative's
settings with the middle channel left at release 2.0.1's 10 um, so that
the macros stay where release 2.0.1 put them, lets each entry buffer take
the free place nearest its pin in the rows up to 3 um above the channel's
mouth, since there is no island, and leaves out the entry checks before the
tree. (The run above named the same file under ``build/t21``.) The entry
buffers stood 37.103 and 37.107 um of wire from their pins, and the tree
stage failed after splicing them in::

   4_1_cts: clock entry: clock_entry_core_clk/A lies 37.103 um from its pin, over 5.0 um
   4_1_cts: clock entry: clock_entry_reg_clk/A lies 37.107 um from its pin, over 5.0 um
   Error: cts.tcl, 202 4_1_cts: 2 faults at the clock entry

The shared floorplan check held every south pair to a channel under 18 um;
it now allows the middle pair up to the derivative's
``clock_entry_channel_width`` when the settings set it, and release 1.x's
settings do not. Global placement left 6 to 52 cells inside four of the
blocked 10 um channels, which the legalizer moved out; release 2.0's
global placement had left none, so CI's floorplan check had passed on it.
CI now runs the check on the legal placement (``3_4_place.def``, about
10 s more).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Trial
     - What was run
     - Result
   * - Entry buffers on the clock nets before the tree
     - The buffers were put on the clock nets at the taps stage, so that
       the tree builder saw each pin drive its entry buffer alone.
     - The tree builder built a tree of one sink on the pin's net too: it
       put a ``BUFx16f`` root between the pin and the entry buffer, and
       that root was legalized at the channel mouth, so the pin drove the
       channel wire as before. The root of the main tree stood at the
       registers' centre (117.7, 74.9 um) for ``core_clk``. The tree
       stage's check failed (``core_clk drives 1 inputs, not
       clock_entry_core_clk alone``), and the stage was not written.
   * - Entry buffers spliced in after the tree, judged after the tree
     - The buffers stand unconnected in the island until the tree is
       built, and then go in between the pin and the tree's root; kept
       for the rest of the trials.
     - Pin to entry input 1.463 um (``core_clk``) and 1.467 um
       (``reg_clk``); entry output to root input 33.53 and 35.86 um, the
       roots at (114.48, 34.83) and (118.85, 34.83) um. After the tree the
       router's timing read setup +24.8 ps and hold +5.3 ps, against
       release 2.0's +22.6 and +5.4 ps at the same stage; both layouts
       place 51.6 to 51.7% of the core. Routing was started on these
       figures and the entry checks; the close view was drawn while it
       ran.
   * - Flow's tree aim of 25 ps, first full layout
     - Spliced entry, routed to the end (final DEF ``5d166339cbc9``).
     - Router's setup +48.0 ps at SS, hold +8.9 ps at FF, overflow 200
       tracks, 0 router markers. The own clock-slew check passed (41.2 ps
       at SS), but the hand-off's limit derivation stopped at SS: with a
       sharp edge at the pin, ``clkbuf_leaf_0__012595_/A`` read 50.58 ps.
       That pin is on a net of twelve leaf buffers under the drain's flit
       gate (``u_drain.u_flit_gate``), 85 um on M6 and 27 um on M7 from a
       ``BUFx16f`` at (133.1, 40.2) um to a leaf at (65.9, 38.1) um, with a
       stack of five or six vias at each of its 13 pins. On the sign-off's
       parasitics the net holds 2,814 ohm, on the own extraction 1,463
       ohm: the own extraction left the vias at 0 ohm (fixed, see below).
       With the vias, five tree pins passed 45 ps at SS (50.58, 49.81,
       47.93, 45.87 and 45.45 ps), the worst two on that net and two at the
       inputs of the south row's SRAM drivers.
   * - Tree aim of 20 ps
     - The same with the tree aimed at 20 ps (the tree builder's own
       estimate, which leaves out the vias).
     - Worst tree pin 38.54 ps at SS on the sign-off's parasitics (an SRAM
       driver's input); 1,438 ``core_clk`` tree buffers against 1,072.
       Router's setup +15.0 ps: the drain's 64-bit ordering chain
       (``u_drain.above_last[0]`` to ``[63]``), a data path of 1,021 ps
       whose capture clock comes 47 ps early, and the repair after routing
       did nothing at its 5 ps margin.
   * - Tree aim of 16 ps
     - The same at 16 ps.
     - 6,702 ``core_clk`` tree buffers, utilization 53.9% after the tree,
       and 52.05 ps at a level 3 SRAM driver's input at SS: a tree of many
       small buffers with long upper nets. Router's setup +14.4 ps. Not
       kept.
   * - Tree aim of 20 ps and repair margin of 40 ps (kept)
     - The repair after routing aims at 40 ps of setup.
     - Router's setup +43.5 ps at SS, hold +11.3 ps at FF, overflow 199
       tracks, 0 router markers; worst tree pin 38.55 ps at SS, 31.97 ps at
       TT and 29.38 ps at FF on the sign-off's parasitics (function mode).

Three script faults stopped the first runs before any layout was judged:
a fixed macro cannot be moved (its status is set to placed for the move),
the east half must move its outer macro first, and an instance held
against repair cannot be connected (it is held once its pins are on their
nets).

Release 2.0.1's pins on the new floorplan
-----------------------------------------

The pin placer ran again on the moved south row, so the kept layout's
abstract has 1,002 of its 1,040 pins elsewhere along their edges than
release 2.0.1's, by up to 35.1 um, 489 on the edge's other layer; only the
outline, each port's edge and the clock pins stayed (Equuleus-WOU
integration notes, Release 2.1: the clock entry and its views). One trial,
after the release build had started, put every pin back where release
2.0.1's abstract has it, right after the pin placer, through a settings
file of its own on top of the derivative's (``build/t21/pins201``, eight
threads, to global route only, not kept):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Router's figures
     - Release 2.0.1's pins
     - Release 2.1 (kept)
     - Release 2.0
   * - Setup at SS, placed
     - +54.3 ps
     - +90.9 ps
     - +56.0 ps
   * - Setup at SS, after the tree
     - +26.4 ps
     - +22.3 ps
     - +22.6 ps
   * - Setup at SS, global route
     - +9.8 ps
     - +13.4 ps
     - +81.2 ps
   * - Global routing overflow
     - 152 tracks
     - 199 tracks
     - 209 tracks

So the clock entry does not itself need the pins to move, and a later
release could keep release 2.0.1's pins; that layout was not routed or
signed off, and release 2.1 keeps the pins of its own layout.

The own extraction
------------------

The own checks' extraction (``scripts/extract_rc.tcl``) left every via at
0 ohm, since the technology LEF states no cut resistance, while the
sign-off's extraction and the hand-off's give the vias the kit's
resistance. The own clock-slew and trunk checks of every earlier release
read those parasitics. The extraction now sets the vias as the hand-off's
does, through one procedure (``scripts/via_resistance.tcl``), and its SPEF
of the first layout equalled the sign-off's SS parasitics in the first
100,000 lines compared. Read again with the vias, release 2.0.1's layout
has its slowest tree pin at 41.89 ps at SS (the root's input, as its
limit derivation found) and release 1.2's at 44.45 ps at SS, 37.92 ps at
TT and 35.78 ps at FF (``u_tlb.u_tag1.u_ram_clk_buffer/A``), against
42.1 ps stated at SS in its release record; both within 45 ps.

The layout that was kept
------------------------

``wou64/settings.tcl`` holds the island, the tree aim of 20 ps and the
repair margin of 40 ps, and ``make wou64-gds`` rebuilt the kept trial
byte for byte (final DEF sha256 ``52248cb54f6a``, the same as the trial's).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Router's figures, final stage
     - Release 2.1 layout
     - Release 2.0 layout
   * - Setup at SS
     - +43.5 ps
     - +84.1 ps
   * - Hold at FF
     - +11.3 ps
     - +9.0 ps
   * - Global routing overflow
     - 199 tracks
     - 209 tracks
   * - Router markers after detailed routing
     - 0
     - 0
   * - Cells and taps without fill
     - 80,552
     - 79,776

The close views of the channel foot, placed
(``runs/wou64_entry_place.png``) and routed with the clock wires alone
(``runs/wou64_entry_route.png``), show the island's three rows, the two
entry buffers above the pins, and the two clock wires up the blocked
channel to the roots at its mouth. Pin to entry input 1.463 and 1.467 um,
entry output to root input 34.56 and 34.61 um.

The clock-pin limit
-------------------

The hand-off's limit derivation (``scripts/handoff_clock_slew.tcl``) needed
two changes for the entry buffer, each made once the first derivation on
the kept layout had been read:

- Between two drives of the stand-in's family, the driven bound took the
  tree's slowest pin at each. With the entry buffer at the pin, the slowest
  pin at the sharper drive is behind it (an SRAM driver's input at 38.55 ps
  at SS, which no drive moves), so the line drawn to the entry input's
  61.3 ps under ``HB1xp67`` crossed 45 ps at 40.99 ps at the pin. The bound
  now takes the crossing pin's own slew at both drives: 44.52 ps at SS.
- At FF no drive of the family reached past the ramp bound at the pin, so
  the driven bound could not be found there. Two weaker inverters,
  ``INVxp67_ASAP7_75t_R`` and ``INVxp33_ASAP7_75t_R``, join the family; with
  them the SS ``core_clk`` bound comes out at 44.30 ps.

``make wou64-handoff CHECK_THREADS=4`` on the kept layout, in the default
build folder on 2026-12-26 from 15:39 to 16:19, then derived these limits
(``reports/clock_slew_*.rpt`` of the hand-off; the ramp keeps the entry
buffer's input at 45.00 ps at every corner):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner, clock
     - Ramp bound
     - Driven bound
     - Limit
   * - SS ``core_clk``, ``reg_clk``
     - 44.448, 44.448 ps
     - 44.299, 44.251 ps
     - 44.29, 44.25 ps
   * - TT
     - 44.404, 44.404 ps
     - 44.262, 44.263 ps
     - 44.26, 44.26 ps
   * - FF
     - 44.336, 44.336 ps
     - 44.551, 44.545 ps
     - 44.33, 44.33 ps

All six are over the 44 ps that release 2.1 asks for. The stand-in,
``BUFx4_ASAP7_75t_R``, gives 19.83 ps at the SS ``core_clk`` pin, and the
read-back ended ``PASS, 0 mismatches``. The release build derives them
again (run record Release 2.1).
