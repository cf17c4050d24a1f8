Hand-off views of the present layout
====================================

``make handoff`` was rebuilt so that every view comes from a session of its
own on the routed database, and so that a script reads each view back as the
chip would use it. It ran on a routed snapshot of the present layout, the DEF
with sha256 ``b40d4d8c512aef68`` (die 208.656 × 149.040 µm), with
``CHECK_LAYOUT_DIR`` pointed at the snapshot and ``CHECK_THREADS=4``. Every
figure below comes from that run and belongs to the snapshot. The final
figures will come from the closed layout, whose outline will change.

The run took about a minute. It wrote every view, and then the read-back stopped
``make handoff`` with 3 mismatches, all of them in the timing model (see
Mismatches).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - Before
     - Now
   * - SPEF
     - One extraction by the own checks, copied to SS, TT and FF
     - One extraction for each of SS and FF in a session of its own. The
       kit's rules hold one model, so both files are equal byte for byte.
   * - LEF
     - Supply pins on M9 only, under an obstruction on M8 and M9 as large
       as the die
     - Supply pins on the M8 and M9 straps, obstructions on M1 to M7 only.
       A database without supply pins gets them from its straps.
   * - Liberty
     - SS, TT and FF, from a copy of the project's SDC that still sourced
       the grade, the reset file and the sign-off helper
     - SS with the grade and FF unaged, each in a session of its own, from
       the stand-alone SDC of the corner without ``set_driving_cell``
   * - SDC
     - Copies of the project's files, which source the grade, the reset
       file and the sign-off command's helper by its installed path
     - Written by ``write_sdc`` in the timing session of each corner and
       mode, refused if it holds ``source``, a variable or any Tcl command
       other than object queries
   * - Reports
     - None
     - Setup at SS, hold at FF, both modes, the sample ports, ``scan_en``,
       clock latency and trunk layers at SS and FF, the scan chains and the
       read-back

Each session reads the copied database and the corner's libraries, which are
the releases that the layout flow reads. The router runs every step,
including the timing reports, the SDC and both models. The own checks'
clock timing script and the trunk-layer and scan-chain scripts were reused
as they are. OpenSTA was tried once as a model writer at SS, outside the
target, and was not taken (see Not done).

The SDC keeps each port delay counted from the clock at a named reference
register, as sign-off times it, and its header gives that register's clock
arrival at the corner. A fixed number in its place would lose the credit for
the clock path that an output check shares with the reference register,
15.97 ps on ``mesh_valid`` at SS. The reference register and the grade differ
by corner, so the SDC is written for each corner as well as each mode.

Report excerpts
---------------

::

   Setup at SS with the grade, mode func
   Layout      build/handoff_dev/in/final.def (sha256 b40d4d8c512a)
   worst slack max 26.14
   tns max 0.00
   u_context.slot_room[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1245.13 1218.99   26.14 (MET)
   u_buffer.line_candidate[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1257.45 1230.93   26.53 (MET)
   u_buffer.line_candidate[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1257.02 1228.91   28.11 (MET)

   Setup at SS with the grade, mode shift
   worst slack max 964.09
   u_reg_reset_sync.stage2$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL) 1012.32   48.22  964.09 (MET)
   scan_out[15] (output)                5163.98  726.76 4437.22 (MET)

   Hold at FF, unaged, mode func
   worst slack min 9.67
   u_context.round0_rank_q[207]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)  139.76  150.02   10.26 (MET)
   u_regs.held_word[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)   76.27   85.93    9.67 (MET)

   Hold at FF, unaged, mode shift
   worst slack min 9.67
   u_regs.held_word[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)   76.27   85.93    9.67 (MET)

The worst setup path at SS runs from ``u_context.count[367]`` to
``u_context.slot_room[0]``. The flow's own final figure of the run Power grid
via stacks on M6 and M7 is the same, +26.1 ps. The sign-off command read
+34.7 ps of setup and +9.4 ps of hold on its layout with its own timer.

The trunk-layer report (latency from the clock ports, late arrivals, ps):

::

   corner clock     pins       count  earliest      mean    latest    spread
   SS     core_clk  macros        30     156.3     197.5     236.0      79.7
   SS     core_clk  registers  10059     209.7     226.5     247.9      38.2
   SS     reg_clk   registers     56     107.5     111.8     114.3       6.8
   FF     core_clk  macros        30      98.7     122.6     144.9      46.2
   FF     core_clk  registers  10059     127.8     138.7     153.6      25.8
   FF     reg_clk   registers     56      66.3      70.0      71.8       5.5
   clock_trunk: FAIL, 162 trunk nets, 4 off the trunk layers

The trunk check fails as listed in the pending list (``clock_trunk``), and
the hand-off keeps the report. The scan chain script traced 16 chains of 631
or 632 flops, 10,110 in all, with one lockup latch.

Read-back
---------

``scripts/handoff_readback.py`` compares the views with each other and with
the block's own reports, and fails on any mismatch. Two router sessions
stand in for the chip. One reads the netlist, the SPEF and the stand-alone
SDC of each corner and mode. The other puts the Liberty model of each corner
into a one-cell top with the block's drivers, loads and design-wide derates
and propagated clocks.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Compared
     - Found
     - Result
   * - LEF and Liberty pins against the netlist's 45 ports (1,038 bits, 21
       buses): names, directions, bus bounds
     - equal
     - pass
   * - LEF supply pins
     - VDD 49 shapes on M8 and 34 on M9, VSS 49 and 35
     - pass
   * - LEF obstructions
     - M1 to M7 over the whole outline, none on M8 and M9
     - pass
   * - LEF size and pin shapes against the DEF, the database's die,
       components, pins and nets against the DEF
     - equal
     - pass
   * - Pin edges and layers (plan's pin layers by edge, clocks on M7)
     - 1,038 of 1,038
     - pass
   * - GDS top cell and extent
     - ``wou``, within the die
     - pass
   * - Setup, hold and clock-to-output at 10 sample ports (``tl_``,
       ``mesh_``, ``wlk_``, ``inv_``), SS and FF, model against the block's
       report from the clock pin on, 3.0 ps allowed
     - largest difference +1.88 ps (``inv_ack_valid`` at SS)
     - pass, 40 of 40
   * - Worst slack of every path group and at the sample ports, project SDC
       on the database against stand-alone SDC on the netlist
     - 0.000 ps difference, 23 to 25 endpoints each
     - pass, 4 of 4
   * - ``minimum_period`` of ``core_clk`` in the model against the block's
       least period
     - 1,192.43 against 1,084.86 ps at SS, 640.59 against 609.12 ps at FF
     - fail
   * - ``minimum_period`` of ``reg_clk``
     - 541.18 against 541.17 ps at SS, 281.76 against 281.76 ps at FF
     - pass
   * - Limits of the model broken in the chip's session
     - 2 at SS, 0 at FF
     - fail at SS

The model's delay arcs carry no derate, and its checks carry the grade. A
chip session that sources the grade scales the arcs by the cell derate, and
then reads the clock-to-output times within 1.9 ps of the block at SS. The
block's wires carry the smaller net derate (1.05 against 1.092), so the model
reads up to that much slower.

Mismatches
----------

The SS model states a minimum period of 1,192.43 ps for ``core_clk``, so a
chip session at 1,111 ps reports a violation of 81.43 ps at the clock pin.
The block's own least period at SS is 1,084.86 ps, which is the 1,111 ps
period less its 26.14 ps of slack. The FF model is 31.5 ps above its block
as well. The cause was not found. The figure stayed the same with another
period, without port delays, with the crossing exceptions replaced by clock
groups and with the macros' arcs disabled. It fell by exactly the 33 ps of
uncertainty when that was removed, and to 1,080.83 ps with every derate at 1.
The model is handed over as written, and the read-back keeps failing on it.

The SS model limits the transition at ``core_clk`` to 32 ps. The block's
constraints assume a ``BUFx4_ASAP7_75t_R`` at every input, which gives 36.75
ps at the pin of the model and 38.34 ps at the pin of the block, so the chip
session reports 4.75 ps over. The FF model allows 73.86 ps.

``scan_en`` is held by case analysis in both modes, so no check of either
mode reaches its loads. The shift sessions lift it and report it apart. Its
setup slack is +3,678.49 ps at SS, and its hold slack is -9.28 ps at SS and
-12.26 ps at FF, at the scan enable of ``u_drain.mesh_data[15]``, against the
mode's 0 ns of minimum delay outside. The integration notes ask the chip to
change ``scan_en`` later than that.

Seen to fail
------------

The read-back was run on copies of the hand-off folder in
``build/handoff_dev/bad``, each with one view spoiled. Each run added its own
mismatches to the 3 above and exited 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Added mismatches
   * - LEF with the pin ``tl_data[17]`` removed
     - 1 netlist bit without a LEF pin, 1 bus with bits missing, 1 pin shape
       unlike the DEF
   * - SS Liberty with ``mesh_valid`` renamed
     - 1 netlist bit without a Liberty pin, 1 Liberty pin not in the netlist
   * - SS Liberty with the setup tables of ``tl_data[0]`` raised by 10 ps,
       read by the chip session again
     - ``tl_data[0]`` setup at SS: block 38.07 ps, model 48.21 ps
   * - Shift SDC at FF with a ``source`` line added
     - 1 source line

The timing session refuses an SDC that needs another file before it writes
it. That refusal was seen once, on the first run, when it took the ``$`` in
register names for variables and stopped. It now ignores braced names.

Not done
--------

- TT views are not written.
- OpenSTA's model of the SS corner was written once from the same session
  inputs. It had no minimum period, but its clock-to-output arcs carry the
  derate on the clock path only (474.5 ps for ``mesh_valid`` at 2.88 fF,
  against 498.0 ps derated and 457.1 ps underated), so it was not taken.
- The model check covers 10 sample ports. The other ports are checked only
  for their names, directions and shapes.
- The chip session takes the design-wide derates alone. The macro derates
  name cells that it does not hold, and no arc of the model runs through a
  macro, since every port is registered at the edge.
- The model's cell area is the sum of the cells (17,845.9 µm²), not the
  outline (31,098.1 µm²).
- No whole sign-off ran on the snapshot.
