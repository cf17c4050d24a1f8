Hand-off views of the release layout
====================================

``make handoff`` ran on the release layout, ``build/layout/final.def``
(DEF sha256 ``82c32c61d2c0e07e``, die 223.776 × 159.840 µm), and wrote the
views and reports into ``build/handoff``, with its log in
``build/handoff_rel.log``. This run is named handoff_rel below. The release
build made the layout with ``make signoff`` from a clean checkout of commit
``57d143d``. The DEF, database and netlist that the hand-off copied have the
same sha256 as the release build's layout, and the two GDS files differ only
in the dates of the library and cell headers (294 records of 10,701,852,
compared record by record).

The run took about a minute by the times of its files. Its sessions ran on
3 threads, where
handoff_final ran on 4. It wrote every view and report, passed the clock
trunk check at both corners and the scan chain trace, and ended in FAIL
because the read-back found 2 mismatches. Both come from the minimum period
of ``core_clk`` in the SS model. The FF model now passes, and the SS
model's transition limit at ``core_clk`` is no longer lowered.

The earlier version of this record was made on the closed layout of commit
``bf4be34`` (run handoff_final, DEF sha256 ``d0daf096e746284b``, the same
die). Its figures appear below only in the comparison.

What changed
------------

One RTL change was made after ``bf4be34``. The translation cache holds C1 in
the cycle of a wrap flush request (commit ``7e98d9e``, for the failing test
``wrap_stale``, Equuleus-WOU design review, X9, and Equuleus-WOU plan,
section Flushes). The release build synthesized and laid out that RTL again
with the same flow and die. No script of the hand-off and no constraint changed
after handoff_final.

Report excerpts
---------------

::

   Setup at SS with the grade, mode func
   Layout      build/layout/final.def (sha256 82c32c61d2c0)
   worst slack max 24.58
   tns max 0.00
   u_context.round2_rank_q[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1267.00 1242.41   24.58 (MET)
   u_context.round2_rank_q[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1266.94 1242.27   24.66 (MET)
   u_context.slot_room[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1270.89 1243.44   27.45 (MET)

   Setup at SS with the grade, mode shift
   worst slack max 959.51
   u_reg_reset_sync.stage2$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL) 1013.40   53.89  959.51 (MET)
   clockgate$_1171/ENA (ICGx8DC_ASAP7_75t_R) 10030.27 5557.33 4472.94 (MET)
   scan_out[15] (output)                5185.40  692.22 4493.18 (MET)

   Hold at FF, unaged, mode func
   worst slack min 11.28
   u_buffer.response_hits[111]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)  146.79  158.07   11.28 (MET)
   u_buffer.complete[51]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)  147.37  159.54   12.16 (MET)

   Hold at FF, unaged, mode shift
   worst slack min 11.28
   u_buffer.response_hits[111]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)  146.79  158.07   11.28 (MET)

The hand-off times the layout with its own extraction and reads less setup
slack than the other timers of the release build. The sign-off command read
+40.0 ps of setup at SS and +11.3 ps of hold at FF in mode ``func``, and the
own checks' worst paths +43.0 ps and +11.9 ps. On ``bf4be34`` the same three
read +32.75, +42.9 and +44.4 ps of setup. The endpoint of the hand-off's
worst setup path, ``u_context.round2_rank_q[0]``, has 56.4 ps in the own
checks' list (from ``u_context.round1_valid_q[0]``). The difference between
the extractions was not traced.

The trunk-layer report (late arrival from the clock pin, counting the
assumed ``BUFx4_ASAP7_75t_R`` at the pin, ps):

::

   corner clock     pins       count  earliest      mean    latest    spread  latest pin
   SS     core_clk  macros        30     153.7     224.4     249.5      95.8  u_buffer.u_data0.u_ram/wclk
   SS     core_clk  registers  10059     227.8     244.2     262.3      34.5  u_context.c2_addr[61]$_DFFE_PP_/CLK
   SS     reg_clk   registers     56     117.4     120.7     122.4       4.9  u_regs.read_data[9]$_SDFF_PP0_/CLK
   FF     core_clk  macros        30      95.6     137.3     152.4      56.8  u_buffer.u_data4.u_ram/wclk
   FF     core_clk  registers  10059     136.0     148.1     161.5      25.5  u_context.c2_addr[61]$_DFFE_PP_/CLK
   FF     reg_clk   registers     56      74.8      77.0      78.1       3.3  u_regs.read_data[15]$_SDFF_PP0_/CLK
   clock_trunk: PASS, 202 trunk nets, 0 off the trunk layers

Timing sessions on the views, named handoff_doc, read the model's
constraints, which have no driving cell, and write only into
``build/handoff_doc``. One of them gave a mean register arrival of 221.1 ps
at SS and 138.5 ps at FF from a sharp edge at ``core_clk``, so the assumed
driver adds 23.1 ps and 9.6 ps. The SS model's clock tree path of 219.97 ps
lies 1.1 ps below that mean.

The spread of the macro clocks doubled. The SRAM clocks arrive at 153.7 to
226.0 ps at SS (184.0 to 227.1 ps on ``bf4be34``), but the read and write
clocks of the ten register files arrive at 214.6 to 249.5 ps (mean
240.0 ps), where on ``bf4be34`` they arrived at 207.0 to 233.5 ps (mean
218.6 ps). The early macro clock of Equuleus-WOU plan, section Clock plan,
therefore holds for the SRAMs but no longer for the register files. Hold is
met in the hand-off, the sign-off and the own checks, the register files'
inputs included, so this is listed as a change and not as a miss. Its cause
in the clock tree was not traced.

The scan chain script traced 16 chains of 631 or 632 flops, 10,110 in all,
with one lockup latch in chain 0. Chains 0 and 8 invert.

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
   * - LEF size and pin shapes, database die, components (325,022), pins
       (1,040) and nets (69,412), all against the DEF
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
     - largest difference +1.75 ps (``wlk_req_valid`` at SS)
     - pass, 40 of 40
   * - Worst slack of every path group and at the sample ports, project SDC
       on the database against stand-alone SDC on the netlist
     - 0.000 ps difference, 25 endpoints in ``func`` and 23 in ``shift``
     - pass, 4 of 4
   * - ``minimum_period`` of ``core_clk`` against the block's least period
     - 1,117.20 against 1,086.42 ps at SS, 602.92 against 602.92 ps at FF
     - fail at SS
   * - ``minimum_period`` of ``reg_clk``
     - 635.30 against 635.30 ps at SS, 318.64 against 318.64 ps at FF
     - pass
   * - Limits of the model broken in the chip's session
     - 1 at SS (the period), 0 at FF
     - fail at SS

::

   FAIL  core_clk: minimum_period 1117.20 ps in the model, least period 1086.42 ps in the block's session
   pass  core_clk: minimum_period 602.92 ps in the model, least period 602.92 ps in the block's session
   FAIL  SS: 1 limits broken: u_wou/core_clk 1111.00 1117.20 -6.20 (VIOLATED)

   core_clk: max_transition 74.44836 ps, clock tree path at 0 ps slew, rising: max 219.97 ps, min 117.22 ps
   inputs whose max_transition is under 79 ps: 148, lowest 65.48 ps at wlk_rsp_did[11]

Minimum period of the model
---------------------------

A chip session at 1.111 ns reports a period violation of 6.20 ps at the
clock pin of the SS model. The block's least period at SS is the clock
period less its worst setup slack (1,111 − 24.58 = 1,086.42 ps), so the
block meets 1.111 ns and the model does not.

On ``bf4be34`` most of the excess came from the paths that start at the
slot flags ``u_context.active``, which the model timed about 131 ps longer
than the block (without derates). That is no longer so. Probe sessions of
handoff_doc cut groups of paths with ``set_false_path -from`` and wrote a
model of their own. They ran on 4 threads, and the session with nothing cut reproduced
1,117.20 ps.

.. list-table:: Model and block periods at SS with paths cut (handoff_doc, ps)
   :header-rows: 1

   * - Paths cut
     - Model ``minimum_period``
     - Block's least period
   * - none
     - 1,117.20
     - 1,086.42
   * - from ``u_context.active*``
     - 1,117.20
     - 1,086.42
   * - from ``u_context.*``
     - 1,117.20
     - 1,076.66
   * - from ``u_buffer.*``
     - 1,115.26
     - 1,086.42
   * - from ``u_buffer.*`` and ``u_context.*``
     - 1,111.81
     - 1,071.74
   * - from ``u_*``
     - 862.40
     - 808.69

The model's figure comes from the paths that start in ``u_buffer``, and
next from those that start in ``u_context``. The block's worst path from
``u_buffer`` (``u_buffer.free[0]`` to ``u_buffer.line_candidate[0]``) needs
1,076.66 ps, 40.5 ps less than the model, and its worst from ``u_context``
needs 1,086.42 ps, 28.8 ps less than the model's 1,115.26 ps. The model
therefore reads the long paths of several groups 29 to 41 ps slower than the
block, and no one group accounts for the excess. On ``bf4be34`` one AND4
stage was found to read 8.1 ps slower in the model, and a small excess on
every stage would fit these two paths of 22 and 29 stages. The stage delays
were not compared on the release layout, and the cause inside the model
writer is still not known.

As before, no path is cut in the model's constraints and no figure is
edited into the file. The model is handed over as written and the read-back
keeps failing on it. The chip must take the block's least period
(1,086.42 ps at SS) and the hand-off timing reports in place of the SS
model's minimum period.

Transition limit at the clock pin
---------------------------------

The 32 ps limit at ``core_clk`` is gone. The SS model allows 74.45 ps at
``core_clk`` and ``reg_clk``, and the FF model 73.85 ps. The model writer's
log no longer holds its warning that paths to ``u_context.free_index[0]``
fail under the synchronous resets, which came with the lowered limit on
``bf4be34``. Note that the earlier record tied the 32 ps to a model period
above the 1.111 ns clock. The present SS model states 1,117.20 ps and keeps
74.45 ps, so that link did not hold. On both layouts the lowered limit came
with the writer's warning, not with the period.

Clock slew in the hand-off sessions
-----------------------------------

The worst clock tree pin of the hand-off's SS session now reads 39.89 ps
(``clockgate$_1476/CLK``), and no pin reads over 40 ps at SS or FF. The two
SRAM clock buffer inputs that read over 45 ps on ``bf4be34`` read 35.36 ps
(``u_tlb.u_tag0.u_ram_clk_buffer/A``) and 35.34 ps
(``u_context.u_ctx.u_ram_clk_buffer/A``), and the worst SRAM clock buffer
input is 36.62 ps (``u_tlb.u_tag1.u_ram_clk_buffer/A``). The own clock-slew
check of the release build read at most 39.3 ps at SS, 31.3 ps at TT and
30.4 ps at FF in both modes, with no pin over 45 ps. The miss found by
probing on ``bf4be34`` is closed.

``scan_en``
-----------

With its case analysis lifted in the shift sessions, ``scan_en`` meets
setup by 3,846.10 ps at SS and misses hold by 27.06 ps at SS and 22.94 ps at
FF, at the scan enable of ``u_drain.mesh_data[7]``, against the mode's 0 ns
of minimum delay outside. At FF the reference register of the SDC
(``u_miss.wlk_req_did[14]``) takes its early clock at 127.75 ps, and the
clock of ``u_drain.mesh_data[7]``, which is below the drain's flit clock
gate, arrives at 158.90 ps. The path from ``scan_en`` through two inverters
takes 23.2 ps, less than that 31.2 ps of skew plus 8 ps of uncertainty and
7.03 ps of hold time.

::

   u_drain.mesh_data[7]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  277.87  250.81  -27.06 (VIOLATED)
   u_drain.mesh_data[7]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  173.93  150.99  -22.94 (VIOLATED)

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``bf4be34`` (handoff_final)
     - Release layout (handoff_rel)
   * - Die
     - 223.776 × 159.840 µm
     - 223.776 × 159.840 µm
   * - Setup at SS, ``func``
     - +32.75 ps
     - +24.58 ps
   * - Setup at SS, ``shift``
     - +931.04 ps
     - +959.51 ps
   * - Hold at FF, ``func`` and ``shift``
     - +11.54 ps
     - +11.28 ps
   * - Trunk nets off M6 and M7
     - 0 of 173
     - 0 of 202
   * - ``core_clk`` mean arrival at registers, SS and FF
     - 245.6 and 149.2 ps
     - 244.2 and 148.1 ps
   * - ``core_clk`` register spread, SS and FF
     - 36.3 and 22.5 ps
     - 34.5 and 25.5 ps
   * - ``core_clk`` macro spread, SS
     - 49.5 ps
     - 95.8 ps
   * - Model ``minimum_period`` of ``core_clk``, SS
     - 1,191.46 ps (block 1,078.25 ps)
     - 1,117.20 ps (block 1,086.42 ps)
   * - The same at FF
     - 632.74 ps (block 594.94 ps)
     - 602.92 ps (block 602.92 ps)
   * - Model limit at ``core_clk``, SS
     - 32 ps
     - 74.45 ps
   * - Worst clock tree pin, SS session
     - 45.39 ps
     - 39.89 ps
   * - ``scan_en`` hold at SS and FF
     - −8.82 and −10.87 ps
     - −27.06 and −22.94 ps
   * - Resets to the synchronizers at SS
     - 80.7 to 84.0 ps
     - 50.4 to 53.9 ps
   * - Read-back mismatches
     - 3
     - 2
   * - Sign-off setup at SS and hold at FF, ``func``
     - +42.9 and +11.3 ps (run so3)
     - +40.0 and +11.3 ps (release build)

Unchecked
---------

- TT views are not written.
- The model check covers the 10 sample ports. The other ports are checked
  only for their names, directions and shapes.
- The chip session takes the design-wide derates alone, since no arc of the
  model runs through a macro.
- The model's cell area is the sum of the cells (17,840.9 µm²), not the
  outline (35,768.4 µm²).
- The read-back's own bad inputs (a LEF pin removed, a Liberty pin renamed,
  raised setup tables, a ``source`` line in the SDC) were run on an earlier
  snapshot and not repeated on these views. The script is unchanged.
- The cause of the SS model's excess period was not found. The probes ran
  at SS only and cut whole groups of registers, and no stage delay was
  compared.
- The difference in setup slack between the hand-off's extraction and
  those of the sign-off command and the own checks was not traced.
- The FF model's clock tree paths were not set against the FF arrivals.
- The hand-off ran on 3 threads, not the default of 4. A probe on 4 threads
  gave the same SS model period, and the other figures were not compared
  across thread counts.
- The release build's whole sign-off ran without ``--release``, so the
  release bars were not applied in that run.
- The SS model's minimum period of ``core_clk`` stays open, and the
  read-back fails on it. The ``scan_en`` hold miss stays open.
