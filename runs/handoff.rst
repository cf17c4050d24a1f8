Hand-off views of the closed layout
===================================

``make handoff`` ran on the closed layout of commit ``bf4be34``, the views
of run so3 in ``build/so3/in`` (DEF sha256 ``d0daf096e746284b``, die
223.776 × 159.840 µm), with ``CHECKS_DIR`` and ``HANDOFF_DIR`` in
``build/handoff_final`` and ``CHECK_THREADS=4``. This run is named
handoff_final below. It took 56 s, wrote every view and report, passed the
clock trunk check at both corners, and then ended in FAIL because the
read-back found 3 mismatches, all of them in the timing models. Most of
each comes from the models' timing of one group of paths (see Minimum
period of the model and Transition limit at the clock pin).

The earlier version of this record was made on a routed snapshot of the
layout of commit ``47abe2c`` (DEF sha256 ``b40d4d8c512aef68``, die
208.656 × 149.040 µm). Its figures appear below only in the comparison.

What changed
------------

The clock trunk check failed on the snapshot, so the hand-off kept its
report and went on. It passes on the closed layout, and a failed trunk
check now stops ``make handoff`` like any other failure. On the snapshot,
through the new recipe, the hand-off stopped at that step:

::

   clock_trunk: FAIL, 162 trunk nets, 4 off the trunk layers, report in build/handoff_final/bad_trunk/handoff/reports/clock_trunk.rpt
   handoff: trunk-layer check failed, see build/handoff_final/bad_trunk/handoff/reports/clock_trunk.rpt
   make: *** [signoff/checks.mk:152: handoff] Error 1

The checksum file of the copied views is now ``views.sha256``. No other
script or view changed.

Report excerpts
---------------

::

   Setup at SS with the grade, mode func
   Layout      build/so3/in/final.def (sha256 d0daf096e746)
   worst slack max 32.75
   tns max 0.00
   u_buffer.line_candidate[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1286.19 1253.45   32.75 (MET)
   u_drain.above_last[47]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1261.12 1221.24   39.88 (MET)
   u_drain.picked_onehot[114]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1256.01 1213.36   42.65 (MET)

   Setup at SS with the grade, mode shift
   worst slack max 931.04
   u_core_reset_sync.stage2$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL) 1015.04   83.99  931.04 (MET)
   scan_out[1] (output)                 5197.81  726.06 4471.74 (MET)

   Hold at FF, unaged, mode func
   worst slack min 11.54
   u_buffer.complete[16]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)  145.16  156.70   11.54 (MET)
   u_regs.held_word[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)   80.31   93.18   12.87 (MET)

   Hold at FF, unaged, mode shift
   worst slack min 11.54
   u_buffer.complete[16]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)  145.16  156.70   11.54 (MET)

The sign-off command read +42.9 ps of setup at SS and +11.3 ps of hold at
FF in mode ``func`` on the same layout with its own timer and extraction
(run so3).

The trunk-layer report (late arrival from the clock pin, counting the
assumed ``BUFx4_ASAP7_75t_R`` at the pin, ps):

::

   corner clock     pins       count  earliest      mean    latest    spread
   SS     core_clk  macros        30     184.0     212.6     233.5      49.5
   SS     core_clk  registers  10059     230.0     245.6     266.3      36.3
   SS     reg_clk   registers     56     111.6     113.7     115.9       4.2
   FF     core_clk  macros        30     112.7     130.8     143.7      31.0
   FF     core_clk  registers  10059     138.5     149.2     161.0      22.5
   FF     reg_clk   registers     56      69.3      70.9      72.6       3.3
   clock_trunk: PASS, 173 trunk nets, 0 off the trunk layers

The scan chain script traced 16 chains of 631 or 632 flops, 10,110 in all,
with one lockup latch.

Read-back
---------

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Compared
     - Found
     - Result
   * - LEF and Liberty pins against the netlist's 45 ports (1,038 bits, 21
       buses)
     - equal
     - pass
   * - LEF supply pins
     - VDD 52 shapes on M8 and 37 on M9, VSS 53 and 37
     - pass
   * - LEF obstructions
     - M1 to M7 over the whole outline, none on M8 and M9
     - pass
   * - LEF size and pin shapes, database die, components, pins and nets,
       all against the DEF
     - equal
     - pass
   * - Pin edges and layers
     - 1,038 of 1,038
     - pass
   * - GDS top cell and extent
     - ``wou``, within the die
     - pass
   * - Setup, hold and clock-to-output at the 10 sample ports, SS and FF,
       model against the block, 3.0 ps allowed
     - largest difference +1.92 ps (``inv_ack_valid`` at SS)
     - pass, 40 of 40
   * - Worst slack of every path group and at the sample ports, project SDC
       on the database against stand-alone SDC on the netlist
     - 0.000 ps difference, 23 to 26 endpoints each
     - pass, 4 of 4
   * - ``minimum_period`` of ``core_clk`` against the block's least period
     - 1,191.46 against 1,078.25 ps at SS, 632.74 against 594.94 ps at FF
     - fail
   * - ``minimum_period`` of ``reg_clk``
     - 614.49 against 614.48 ps at SS, 312.11 against 312.11 ps at FF
     - pass
   * - Limits of the model broken in the chip's session
     - 2 at SS, 0 at FF
     - fail at SS

::

   FAIL  core_clk: minimum_period 1191.46 ps in the model, least period 1078.25 ps in the block's session
   FAIL  core_clk: minimum_period 632.74 ps in the model, least period 594.94 ps in the block's session
   FAIL  SS: 2 limits broken: u_wou/core_clk 32.00 36.24 -4.24 (VIOLATED); u_wou/core_clk 1111.00 1191.46 -80.46 (VIOLATED)

Minimum period of the model
---------------------------

A chip session at 1.111 ns reports a period violation of 80.46 ps at the
clock pin of the SS model. The cause was looked for in probe sessions that
read the model's own inputs (``build/handoff_final/probe``), for about three
quarters of an hour, and was narrowed down but not removed.

The figure is not a check of the macros, whose views ask for 157 ps, nor a
pulse width, which the model gives as 100 ps high and 162 ps low. Setting
the setup uncertainty to 0 lowers the model and the block by exactly 33 ps,
so the uncertainty is counted once. Without any derate the model still states
1,076.82 ps against the block's 980.20 ps, and without parasitics
1,005.52 ps against 917.29 ps. Slow input transitions and the case analysis
on ``scan_en`` leave the block's figure unchanged.

The figure comes from paths that start at the slot flags
``u_context.active``, each of which is clocked through a clock gate of its
own. With the paths from all 48 flags cut in a probe, the FF model states
595.04 ps, within 0.1 ps of the block, and the SS model 1,097.04 ps. With
those of ``u_context.active[1]`` alone cut, the figures without derates fall
from 1,076.82 to 1,069.45 ps. Raising the delay of that flag's clock gate or
leaf buffer by hand moved the model exactly as far as it moved the block's
path from the flag into ``u_context.free_index[3]``. The block times that
path with 62.53 ps of slack at SS, and the model about 131 ps longer
(without derates). Its stages read slower in the model. Fixing one AND4
stage of the path at 100 ps moved the block by 64.3 ps and the model by
56.1 ps, so the model had read that stage 8.1 ps slower.

No option of the model writer and no line of the SDC that it reads changes
how it times these paths. Cutting them in the model's constraints would
hide real paths, and editing the figure into the file would make the model
disagree with its own tables, so neither was done. The model is handed
over as written and the read-back keeps failing on it. The chip must take
the block's least period (1,078.25 ps at SS, 594.94 ps at FF) and the
hand-off timing reports in place of the model's minimum period.

Transition limit at the clock pin
---------------------------------

The SS model limits ``core_clk`` to 32 ps. The assumed driver gives 36.24 ps
at the model's pin, so the chip session reports 4.24 ps over. The router's
model writer lowers the limits of the ports ahead of internal paths that it
finds failing, with the note that they fail when the synchronous resets
make several inputs of one gate switch together, and it names
``u_context.free_index[0]``. The failing paths are those of the minimum
period above. In every probe whose model period exceeded the 1.111 ns
clock the limit was 32 ps, and in every other it was 74.58 ps. Without
derates the model
states 1,076.82 ps and 74.58 ps, with the cell derate alone 1,182.75 ps and
32 ps, and with the whole grade but the paths from ``u_context.active`` cut
1,097.04 ps and 74.58 ps. At FF the period stays short of the clock and the
limit is 73.98 ps. The 32 ps is therefore not the 45 ps limit on clock
paths, nor a limit of the root buffer, which has none of its own beyond the
library's 320 ps. It follows from the same timing of the paths from
``u_context.active`` and has no fix of its own.

In the SS session the worst clock tree pin read 45.39 ps
(``u_tlb.u_tag0.u_ram_clk_buffer/A``), and 45.05 ps at
``u_context.u_ctx.u_ram_clk_buffer/A``, for every transition at
``core_clk`` from 0 to 36 ps. At 40 ps the root buffer's input passed 45 ps
as well. These two pins are over the specification's 45 ps in this
session's extraction. The hand-off does not check clock slew, and the own
clock-slew check on the closed layout was not run as part of this record.

``scan_en``
-----------

With its case analysis lifted in the shift sessions, ``scan_en`` meets
setup by 3,948.19 ps at SS and misses hold by 8.82 ps at SS and 10.87 ps at
FF, at the scan enable of ``u_drain.mesh_data[43]``, against the mode's
0 ns of minimum delay outside.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Snapshot of ``47abe2c``
     - ``bf4be34`` (handoff_final)
   * - Die
     - 208.656 × 149.040 µm
     - 223.776 × 159.840 µm
   * - Setup at SS, ``func``
     - +26.14 ps
     - +32.75 ps
   * - Setup at SS, ``shift``
     - +964.09 ps
     - +931.04 ps
   * - Hold at FF, ``func`` and ``shift``
     - +9.67 ps
     - +11.54 ps
   * - Trunk nets off M6 and M7
     - 4 of 162 (fail, kept)
     - 0 of 173 (pass)
   * - ``core_clk`` mean arrival at registers, SS and FF
     - 226.5 and 138.7 ps
     - 245.6 and 149.2 ps
   * - ``core_clk`` register spread, SS and FF
     - 38.2 and 25.8 ps
     - 36.3 and 22.5 ps
   * - Model ``minimum_period`` of ``core_clk`` over the block's, SS
     - +107.57 ps
     - +113.21 ps
   * - The same at FF
     - +31.47 ps
     - +37.80 ps
   * - Model limit at ``core_clk``, SS
     - 32 ps
     - 32 ps
   * - ``scan_en`` hold at FF
     - −12.26 ps
     - −10.87 ps
   * - Read-back mismatches
     - 3
     - 3

Unchecked
---------

- TT views are not written.
- The model check covers the 10 sample ports. The other ports are checked
  only for their names, directions and shapes.
- The chip session takes the design-wide derates alone, since no arc of the
  model runs through a macro.
- The model's cell area is the sum of the cells (17,907.6 µm²), not the
  outline (35,768.4 µm²).
- The read-back's own bad inputs (a LEF pin removed, a Liberty pin renamed,
  raised setup tables, a ``source`` line in the SDC) were run on the
  snapshot and not repeated on these views. The script is unchanged.
- The remaining 18.8 ps between the SS model and the block, once the paths
  from ``u_context.active`` are cut, were not traced.
- Clock slew is not checked by the hand-off. Its SS session reads two
  SRAM clock buffer inputs over 45 ps (see Transition limit at the clock
  pin), which is listed here as a miss found by probing.
- The models' minimum period of ``core_clk`` and the SS model's limit at
  ``core_clk`` stay open, and the read-back fails on them.
