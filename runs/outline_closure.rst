Outline at the routed area
==========================

The specification's limits now hold the outline as a goal, a die of 34,500
to 36,700 µm² at 52% utilization of the routed area. The layout of commit
``47abe2c`` had a die of 208.7 µm by 149.0 µm (31,098 µm²) sized from the
synthesized cells, and repair brought it to 59.4%. This run sized the core
from that layout's routed cell area (9,504 µm² with taps and repair
buffers, no fill) and the macros (8,576 µm²): (9,504 + 8,576) / 0.52 =
34,770 µm². The flow built a die of 223.776 µm by 159.840 µm (35,768 µm²,
ratio 1.400), and the routed design measured 51.9% (``check_floorplan.py``
on ``final.def``). Pins, the power grid and the bump feed points follow the
die, and the feed points of ``signoff/wou.toml`` were taken again from the
grid stage's list. Every layout ran ``make gds`` on 8 threads of the router,
each to global route in about a minute and to GDS in about two and a half.

Congestion
----------

The first try opened the placement blockages at both ends of the south row.
The ingress moved into the south-west corner and the drain and the buffer
macros' read muxes into the south-east one, and their nets to the macro
channels crossed the row on M6, the only free horizontal layer over the
macros. Global routing overflowed by 434 tracks (``GRT-9010``). The corners
were closed again, with that reason in the plan, and a placement density of
0.55 in place of 0.62 let the band spread to the west and east edges. The
read muxes (374 cells that load the buffer macros' read pins) gather one bit
from all four channels, and packed along the row's top edge they filled its
horizontal tracks, so they got two sites of padding a side.

.. list-table:: Overflow of the last global route by layer (tracks)
   :header-rows: 1

   * - Run
     - M2
     - M4
     - M6
     - Total
   * - ``outline_before`` (47abe2c, old die)
     - 46
     - 38
     - 97
     - 181
   * - ``outline_open_corners``
     - 79
     - 14
     - 341
     - 434
   * - ``outline_closed_corners``
     - 33
     - 14
     - 92
     - 139
   * - ``outline_mux_padding`` (kept)
     - 26
     - 15
     - 64
     - 105
   * - ``outline_south_stacks_4`` (dropped)
     - 30
     - 17
     - 30
     - 77

All the overflow is horizontal and lies over the south row and in the first
rows above it, between x = 60 µm and 140 µm. On every such edge the router
still has free tracks (``GRT-9010 ... all have free tracks``), and detailed
routing ended with 0 markers and 0 wiring faults. The overflow is a miss all
the same, since the aim was none before detailed routing. Three further
tries did not remove it: a routability aim of 0.9 in the placer (153
tracks), region adjustments of 0 on M6 and M7 over the macro rows (160, the
capacity fell), and M6 and M7 adjustments of 0.05 (127). The largest single
cause found is the power grid's M5 to M8 via stacks over the south row: with
stacks of four rows there in place of eight, M6's overflow fell from 64 to
30 tracks. That change was not kept, because the VSS drop at the data
macros is already 1.92% of the 2% limit with eight rows.

Clock trunks
------------

Four of 162 trunk nets had left M6 and M7 for up to 5.1 µm near buffer
pins. Every routing stage now gives the trunk nets (nets that drive only
clock buffers and inverters, also below the clock gates) a layer range of
M6 to M7 through the router's hook ``keep_net_layers``. The trunk check then
passed at both corners with 173 trunk nets and none off M6 and M7.

Timing before and after
-----------------------

``make worst-paths`` (scripts/worst_paths.tcl and scripts/path_table.py)
timed both layouts in OpenSTA with the flow's extraction: setup at SS with
the grade and the macro estimate, hold at FF unaged, mode ``func``. Skew is
the capture clock's arrival less the launch clock's. Before, on the layout
of ``47abe2c``:

::

   Start                                  End                                        Slack Stages   Cells   Wires    Skew  Limit
   u_buffer.free[1]$_SDFFE_PP1P_          u_buffer.line_candidate[5]$_SDFF_PP0_       37.5     28   985.8     1.6   -41.5  logic depth, 28 stages, capture clock 41 ps early
   u_context.count[367]$_SDFFE_PP0P_      u_context.slot_room[0]$_SDFF_PP0_           39.1     34   983.3     2.1   -33.4  logic depth, 34 stages, capture clock 33 ps early
   u_buffer.free[1]$_SDFFE_PP1P_          u_buffer.line_candidate[1]$_SDFF_PP0_       39.5     30   982.7     2.3   -41.5  logic depth, 30 stages, capture clock 41 ps early
   u_context.count[367]$_SDFFE_PP0P_      u_context.slot_room[1]$_SDFF_PP0_           41.6     34   981.3     2.1   -33.5  logic depth, 34 stages, capture clock 34 ps early
   u_buffer.free[1]$_SDFFE_PP1P_          u_buffer.line_candidate[6]$_SDFF_PP0_       50.8     30   972.2     2.1   -41.4  logic depth, 30 stages, capture clock 41 ps early
   u_buffer.free[1]$_SDFFE_PP1P_          u_buffer.line_candidate[0]$_SDFF_PP0_       51.5     29   971.4     2.1   -41.4  logic depth, 29 stages, capture clock 41 ps early
   u_buffer.free[1]$_SDFFE_PP1P_          u_buffer.line_candidate[4]$_SDFF_PP0_       59.9     28   961.9     2.9   -41.5  logic depth, 28 stages, capture clock 41 ps early
   u_buffer.free[1]$_SDFFE_PP1P_          u_buffer.line_candidate[2]$_SDFF_PP0_       60.0     29   954.5     2.7   -41.7  logic depth, 29 stages, capture clock 42 ps early
   u_context.count[367]$_SDFFE_PP0P_      u_context.slot_room[2]$_SDFF_PP0_           61.0     33   973.8     2.1   -33.5  logic depth, 33 stages, capture clock 34 ps early
   u_buffer.free[1]$_SDFFE_PP1P_          u_buffer.line_candidate[3]$_SDFF_PP0_       62.0     27   960.9     1.5   -41.6  logic depth, 27 stages, capture clock 42 ps early

After, on the layout of ``bf4be34``:

::

   Start                                  End                                        Slack Stages   Cells   Wires    Skew  Limit
   u_buffer.candidate_onehot[2]$_SDFF_PP0 u_buffer.line_candidate[0]$_SDFF_PP0_       44.4     18   989.0     1.5   -39.2  logic depth, 18 stages, capture clock 39 ps early
   u_drain.above_last[27]$_SDFFE_PP0P_    u_drain.above_last[47]$_SDFFE_PP0P_         54.1     25   955.9     1.1   -53.2  logic depth, 25 stages, capture clock 53 ps early
   u_context.head_ready[43]$_SDFFE_PP0P_  u_drain.picked_onehot[114]$_DFFE_PP_        56.5     30   952.1     4.8   -46.9  logic depth, 30 stages, capture clock 47 ps early
   u_buffer.candidate_onehot[8]$_SDFF_PP0 u_buffer.line_candidate[6]$_SDFF_PP0_       57.3     29   963.6     2.7   -39.2  logic depth, 29 stages, capture clock 39 ps early
   u_context.head_ready[43]$_SDFFE_PP0P_  u_drain.picked_onehot[2]$_DFFE_PP_          57.4     30   949.0     5.3   -39.5  logic depth, 30 stages, capture clock 39 ps early
   u_context.head_ready[43]$_SDFFE_PP0P_  u_drain.picked_onehot[116]$_DFFE_PP_        57.5     28   950.8     5.3   -46.8  logic depth, 28 stages, capture clock 47 ps early
   u_context.head_ready[43]$_SDFFE_PP0P_  u_drain.picked_onehot[4]$_DFFE_PP_          57.7     28   948.2     5.8   -39.5  logic depth, 28 stages, capture clock 39 ps early
   u_context.head_ready[43]$_SDFFE_PP0P_  u_drain.picked_onehot[98]$_DFFE_PP_         58.8     30   950.5     4.6   -47.1  logic depth, 30 stages, capture clock 47 ps early
   u_buffer.candidate_onehot[8]$_SDFF_PP0 u_buffer.line_candidate[5]$_SDFF_PP0_       60.1     28   960.7     2.7   -39.2  logic depth, 28 stages, capture clock 39 ps early
   u_context.head_ready[43]$_SDFFE_PP0P_  u_drain.picked_onehot[100]$_DFFE_PP_        60.1     28   949.0     5.1   -47.1  logic depth, 28 stages, capture clock 47 ps early

Hold at FF before:

::

   Start                                  End                                        Slack Stages   Cells   Wires    Skew  Limit
   reg_addr[13]                           u_regs.held_word[11]$_DFFE_PP_               9.8      1    19.2     0.1     0.4  data 19 ps against 0 ps of skew
   u_context.rank[207]$_SDFFE_PP0P_       u_context.round0_rank_q[207]$_SDFF_PP0_      9.9      1    35.0     0.0    23.0  data 35 ps against 23 ps of skew
   reg_addr[7]                            u_regs.held_word[5]$_DFFE_PP_                9.9      1    19.2     0.1     0.3  data 19 ps against 0 ps of skew
   reg_addr[9]                            u_regs.held_word[7]$_DFFE_PP_               10.3      1    19.4     0.2     0.3  data 20 ps against 0 ps of skew
   reg_addr[2]                            u_regs.held_word[0]$_DFFE_PP_               10.4      1    19.3     0.2     0.2  data 20 ps against 0 ps of skew

and after:

::

   Start                                  End                                        Slack Stages   Cells   Wires    Skew  Limit
   u_buffer.pending_line[2]$_DFFE_PP_     u_buffer.is_head[12]$_SDFFE_PP0P_           12.1      1    30.4     0.1    21.0  data 30 ps against 21 ps of skew
   u_buffer.waiting[18]$_SDFFE_PP0P_      u_buffer.response_hits[13]$_SDFF_PP0_       12.2      1    34.6     0.0    25.5  data 35 ps against 26 ps of skew
   u_buffer.resolved[10]$_SDFFE_PP0P_     u_buffer.response_hits[64]$_SDFF_PP0_       12.3      1    34.3     0.0    25.1  data 34 ps against 25 ps of skew
   u_buffer.waiting[32]$_SDFFE_PP0P_      u_buffer.response_hits[34]$_SDFF_PP0_       12.4      1    34.7     0.0    25.2  data 35 ps against 25 ps of skew
   u_buffer.resolved[14]$_SDFFE_PP0P_     u_buffer.complete[16]$_SDFFE_PP0P_          12.6      1    34.2     0.0    24.5  data 34 ps against 24 ps of skew

The worst setup paths are logic-bound C1 loops of the buffer (free line
candidates) and of the drain (pick and last-beat masks), 18 to 30 stages of
AND and AO gates, and in each the capture register's clock arrives 39 to
53 ps before the launch register's. The next step on the worst path would
be useful skew: delay the leaf clock of the ``line_candidate`` registers by
about 30 ps with a buffer on their leaf net after the tree, once the paths
that start at those registers are seen to have that much slack. The worst
hold paths are single-gate paths between registers of the buffer whose
capture clock arrives 21 to 26 ps late. They meet with 12 ps.

Sign-off
--------

A whole sign-off ran on the layout of ``bf4be34`` (``signoff run`` with
``--record`` on a copy of the final views, run so3, 38 minutes at ``-j 4``)
while the bench was being extended in the working tree. It passed 28 checks
and failed only record, whose pending row had nothing under it, so the row
was removed:

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
   PASS  goals        5 of 5 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row wou:record: remove the row
   SIGNOFF FAIL wou (not signed off): 28 passed; failed: record

.. list-table:: Sign-off figures, before and after
   :header-rows: 1

   * - Figure
     - 47abe2c (runs alone)
     - bf4be34 (run so3)
   * - Die
     - 31,098 µm²
     - 35,768 µm²
   * - Setup at SS, ``func``
     - +34.7 ps
     - +42.9 ps
   * - Hold, worst corner and mode
     - +9.4 ps
     - +11.2 ps (FF, ``shift``)
   * - Clock slew at TT
     - not rerun
     - 14.9 ps
   * - Port register skew at SS
     - not rerun
     - 19.5 ps of 55.6 ps
   * - Static drop VDD / VSS
     - 0.94% / 1.48%
     - 0.94% / 1.92%
   * - Power at TT
     - 116.7 mW
     - 116.6 mW

The VSS drop grew because the bumps of each rail move with the die: the
first row of VSS pads now lies at y = 36 µm, above the south row, while
VDD's first row lies over it. The worst VSS node is at ``u_data3``.

Unchecked
---------

The deck ran on 74 of the 368 windows of 10 µm in this run. Other draws are
recorded in the release run's record. The bench was being changed while
this run read it, so its bench, coverage and mutant figures are not those of
a committed bench.
