Release 1.1
===========

Release 1.1 is the layout of commit ``b4001c9``: the RTL of release 1.0
(commit ``7e98d9e``) on the same die and grid, with the spare cells, the
register files' clock driver one buffer higher and ``scan_en`` timed in the
shift mode. Two runs make up the release record, both in a clean checkout
with an empty build folder linked outside it, on this machine:

#. ``make signoff THREADS=4`` at commit ``b4001c9`` (the release build):
   synthesis at 4 threads, every layout stage to GDS with the router at 8,
   ``make handoff`` at 4, the whole sign-off with ``--record`` at ``-j 4``,
   and the own checks. It started at 15:41 and ended at 16:47 (synthesis and
   layout 7 minutes, hand-off 14, sign-off 40, own checks 5). The final DEF
   (sha256 ``d96e3982d3aaeea5``) and the netlist were the same as those of
   ``make gds`` in the working tree, byte for byte. Its full digest, which
   the ECO stage of release 1.2 holds its start to, is:

   final.def sha256 d96e3982d3aaeea5d1aa03350878efdae8e252e8bb113e747e0456e2d41f3d1c
#. ``signoff run signoff/wou.toml --release -j 4`` at commit ``cd5794b``,
   which adds only the figures that the release build recorded (the release
   run), on the same build folder.

An earlier release build, of commit ``6b0128a``, was stopped after its
rebuilt check had failed on the six committed SDC views. They differed from
the views just written only in the date line that the constraint writer
stamps and in the order of the macro cells' derates. The hand-off now drops
the date and sorts those derates, the views were committed again (commit
``b4001c9``), and the release build started over from a new checkout.

Verdicts
--------

The release build's sign-off ended::

   PASS  rebuilt      10 of 10 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS wou: 29 passed; not applicable: frozen, antenna, levels, faults, record

The hand-off that it ran first ended ``handoff: PASS`` (read-back at SS, TT
and FF with no mismatch), and its own checks::

   clock_trunk: PASS, 180 trunk nets, 0 off the trunk layers
   clock_slew: PASS
   slvt_share: pass, SLVT is 7.6% of 66647 cells (limit 28%), 735 spare cells apart
   cell_count: 66647 placed standard cells without taps, fillers and spares, 97% of the 68450 planned (-1803)
   cell_count: 735 spare cells, all fixed, 1.09% of the placed cells with them
   clock_gating: PASS
   SCAN PASS: 16 chains shifted 96 bits intact
   own-checks: PASS

The release run ended::

   PASS  rebuilt      10 of 10 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS wou: 30 passed; not applicable: frozen, antenna, levels, faults

It started at 16:49 and took 39 minutes. Its DRC draw judged the same 74
windows as the release build's sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS with the grade, ``func``
     - +40.0 ps
     - +27.6 ps (``u_context.head_ready[8]`` to ``u_drain.above_last[47]``)
   * - Hold, worst corner
     - +11.3 ps at FF
     - +8.7 ps at FF (``u_context.active[2]`` to ``u_context.active[0]``)
   * - Shift mode at 100 MHz
     - setup +958.5 ps, hold +11.3 ps, ``scan_en`` held at 1
     - setup +935.6 ps (reset bound), +3.94 ns from ``scan_en``, hold +8.7 ps
   * - Clock slew, own check (SS, TT, FF)
     - 39.3, 31.3 and 30.4 ps
     - 42.1, 32.3 and 29.5 ps, limit 45
   * - Port register skew at SS
     - 17.3 ps
     - 23.3 ps, limit 30
   * - Worst data transition at SS
     - 74.5 ps
     - 74.5 ps, limit 80
   * - Static drop, VDD and VSS
     - 0.94% and 1.92%
     - 0.95% and 1.92% (13.4 mV at ``u_buffer.u_data3``)
   * - Power at TT, workload
     - 116.6 mW
     - 116.3 mW
   * - Cells
     - 67,644 placed without taps
     - 66,647 placed without taps and spares, 735 spares
   * - Routed utilization
     - 51.8%
     - 51.7%
   * - Global route overflow
     - 154 tracks (M6 93, M2 44, M4 16)
     - 145 tracks (M6 89, M2 30, M4 26), all on edges with free tracks
   * - Clock trunk nets on M6 and M7
     - 202
     - 180
   * - Macro clocks against the registers' mean at SS
     - SRAMs early, register files around the mean
     - all 30 macro pins 51.2 ps early on the mean (hand-off trunk report)
   * - Model minimum period of ``core_clk`` at SS
     - 1,117.20 ps against the block's 1,086.42 ps
     - 1,083.44 ps, equal to the block's
   * - Mutants, coverage
     - 28 of 30 and 19 of 20; 100% of lines and branches
     - the same

Setup slack fell by 12.4 ps. The layout changed from the clock tree on (the
register file driver) and from detailed placement on (the spares), so the
worst path is another one. The spare cells alone cost about 2.5 ps of hold
and 11 tracks of overflow on a trial build (run record Spare cells).

Worst paths
-----------

``make worst-paths`` on the release build (the own extraction, without the
via resistance that the sign-off adds, so about 2 ps above the sign-off),
setup at SS with the grade, before (release 1.0) and after:

::

   Release 1.0
   Start                                End                                        Slack Stages   Cells   Wires    Skew  Limit
   u_context.count[265]$_SDFFE_PP0P_    u_context.slot_room[1]$_SDFF_PP0_           43.0     33   983.6     1.2   -34.6  logic depth, 33 stages, capture clock 35 ps early
   u_context.head_ready[8]$_SDFFE_PP0P_ u_drain.above_last[34]$_SDFFE_PP0P_         45.2     27   985.5     1.1   -43.4  logic depth, 27 stages, capture clock 43 ps early
   u_buffer.free[0]$_SDFFE_PP1P_        u_buffer.line_candidate[0]$_SDFF_PP0_       47.1     29   963.3     3.9   -43.5  logic depth, 29 stages, capture clock 44 ps early
   u_context.active[0]$_SDFFE_PP0P_     u_context.free_index[5]$_SDFF_PP0_          47.2     27   965.9     2.7   -48.1  logic depth, 27 stages, capture clock 48 ps early
   u_buffer.free[0]$_SDFFE_PP1P_        u_buffer.line_candidate[6]$_SDFF_PP0_       48.6     29   961.9     4.2   -42.9  logic depth, 29 stages, capture clock 43 ps early

   Release 1.1
   Start                                        End                                            Slack Stages   Cells   Wires    Skew  Limit
   u_context.head_ready[8]$_SDFFE_PP0P_         u_drain.above_last[47]$_SDFFE_PP0P_             29.9     30  1011.1     1.1   -36.2  logic depth, 30 stages, capture clock 36 ps early
   u_buffer.free[0]$_SDFFE_PP1P_                u_buffer.line_candidate[2]$_SDFF_PP0_           36.7     29   981.4     3.9   -37.2  logic depth, 29 stages, capture clock 37 ps early
   u_context.count[290]$_SDFFE_PP0P_            u_context.slot_room[0]$_SDFF_PP0_               37.6     33   980.2     1.5   -35.1  logic depth, 33 stages, capture clock 35 ps early
   u_context.count[290]$_SDFFE_PP0P_            u_context.slot_room[1]$_SDFF_PP0_               39.3     33   977.7     1.5   -35.1  logic depth, 33 stages, capture clock 35 ps early
   u_buffer.free[0]$_SDFFE_PP1P_                u_buffer.line_candidate[6]$_SDFF_PP0_           41.2     29   965.7     4.0   -41.9  logic depth, 29 stages, capture clock 42 ps early
   u_buffer.candidate_onehot[0]$_SDFF_PP0_      u_buffer.line_candidate[3]$_SDFF_PP0_           45.6     29   973.6     2.8   -41.9  logic depth, 29 stages, capture clock 42 ps early
   u_context.open_valid$_SDFFE_PP0P_            u_buffer.u_head1.u_ram                          48.2     27   858.2    10.4          logic depth, 27 stages
   u_buffer.free[0]$_SDFFE_PP1P_                u_buffer.line_candidate[0]$_SDFF_PP0_           48.9     30   968.9     4.1   -37.1  logic depth, 30 stages, capture clock 37 ps early

and hold at FF:

::

   Release 1.0
   u_buffer.waiting[94]$_SDFFE_PP0P_    u_buffer.response_hits[111]$_SDFF_PP0_      11.9      1    34.0     0.0    25.5  data 34 ps against 26 ps of skew
   u_buffer.resolved[50]$_SDFFE_PP0P_   u_buffer.complete[51]$_SDFFE_PP0P_          12.5      1    35.6     0.1    26.7  data 36 ps against 27 ps of skew

   Release 1.1
   u_context.active[2]$_SDFFE_PP0P_             u_context.active[0]$_SDFFE_PP0P_                 9.1      1    27.6     0.0    19.4  data 28 ps against 19 ps of skew
   reg_addr[15]                                 u_regs.held_word[13]$_DFFE_PP_                   9.5      1    20.6     0.3     2.6  data 21 ps against 3 ps of skew
   u_regs.access_word[5]$_SDFFE_PP0P_           u_regs.access_word[11]$_SDFFE_PP0P_             10.3      1    25.1     0.0    19.2  data 25 ps against 19 ps of skew
   u_buffer.halves[80]$_DFFE_PP_                u_drain.picked_onehot[31]$_DFFE_PP_             11.1      1    35.5     0.0    25.0  data 36 ps against 25 ps of skew
   u_buffer.halves[158]$_DFFE_PP_               u_buffer.halves[141]$_DFFE_PP_                  11.2      1    35.2     0.1    24.1  data 35 ps against 24 ps of skew

The worst setup paths are still long logic (27 to 33 stages) whose capture
register is clocked 35 to 42 ps before its launch register. The next step
on the worst path, ``u_context.head_ready[8]`` to
``u_drain.above_last[47]``, is useful skew: a delay of about 20 ps on the
leaf clock net of the ``u_drain.above_last`` registers after the tree is
built, provided that their own paths out have that much to spare, which was
not checked. It was not tried for 1.1, because setup is met by 27.6 ps.

Not checked
-----------

The DRC windows that no draw judged are listed in run record DRC windows of
release 1.1. No metal-only ECO was made with the spare cells. The macros'
timing and power rest on their typical-only views.
