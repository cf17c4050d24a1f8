Release 1.0
===========

Release 1.0 is the layout of commit ``57d143d`` (RTL of commit ``7e98d9e``,
the frozen RTL of ``d87b6a0`` with the one change for the failing test
``wrap_stale``). Three runs make up the release record, all in a clean
checkout with an empty build folder linked outside it, on this machine:

#. ``make signoff THREADS=4`` at commit ``57d143d`` (the release build):
   synthesis at 4 threads, every layout stage to GDS with the router at 8,
   the whole sign-off with ``--record`` at ``-j 4``, and the own checks. The
   layout took about 3.5 minutes and the sign-off 37. The synthesized
   netlist and the final DEF (sha256 ``82c32c61d2c0e07e``) were the same as
   those of ``make gds`` in the working tree, byte for byte.
#. ``make own-checks`` again at commit ``77579e5``, on the same build.
#. ``signoff run signoff/wou.toml --release -j 4`` at commit ``77579e5``
   (the release run), 43 minutes.

Verdicts
--------

The release build's sign-off ended ``SIGNOFF PASS wou: 28 passed`` and wrote
runs/signoff.csv. Its own checks passed but for the clock gating check,
which failed on its own exception list: the entry for
``u_ingress.tl_ready_q`` matched no ungated register. The check's random
search for a load enable drew leaf values in the order of a set of net
names, which Python hashes differently in each process, so that flag, whose
enable holds only under a rare combination, was found in one run and missed
in another. The search was made to repeat exactly (one seed for each
register, leaves in sorted order), two runs under different hash seeds then
gave the same report, and the own checks passed in full (run 2):

::

   clock_trunk: PASS, 202 trunk nets, 0 off the trunk layers
   clock_slew: PASS
   slvt_share: pass, SLVT is 7.9% of 67644 cells (limit 28%)
   check_floorplan: PASS
   cell_count: 67644 placed standard cells without taps and fillers, 99% of the 68450 planned (-806)
   clock_gating: PASS
   SCAN PASS: 16 chains shifted 96 bits intact
   xcheck reset=core PASS, reset=reg PASS, reset=both PASS
   own-checks: PASS

The release run ended:

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS wou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - Setup at SS with the grade, ``func``
     - +40.0 ps (``u_context.count[265]`` to ``u_context.slot_room[1]``)
   * - Hold, worst corner
     - +11.3 ps at FF
   * - Shift mode at 100 MHz
     - setup +4.48 ns, hold +11.3 ps
   * - Clock slew, own check (SS, TT, FF)
     - 39.3, 31.3 and 30.4 ps, limit 45
   * - Port register skew at SS
     - 17.3 ps
   * - Worst data transition at SS
     - 74.5 ps, limit 80
   * - Static drop, VDD and VSS
     - 0.94% and 1.92% (13.4 mV at ``u_buffer.u_data3``)
   * - Power at TT, workload
     - 116.6 mW
   * - Die
     - 223.776 × 159.840 µm, 35,768 µm², routed utilization 51.8%
   * - Cells
     - 41,654 synthesized, 67,644 placed without taps, 69,495 with taps
   * - Global route overflow
     - 154 tracks over the adjusted capacity (M6 93, M2 44, M4 16), all on
       edges with free tracks
   * - Mutants, coverage
     - 28 of 30 and 19 of 20; 100% of lines and branches

Worst paths
-----------

``make worst-paths`` on the release build, setup at SS with the grade:

::

   Start                                End                                        Slack Stages   Cells   Wires    Skew  Limit
   u_context.count[265]$_SDFFE_PP0P_    u_context.slot_room[1]$_SDFF_PP0_           43.0     33   983.6     1.2   -34.6  logic depth, 33 stages, capture clock 35 ps early
   u_context.head_ready[8]$_SDFFE_PP0P_ u_drain.above_last[34]$_SDFFE_PP0P_         45.2     27   985.5     1.1   -43.4  logic depth, 27 stages, capture clock 43 ps early
   u_buffer.free[0]$_SDFFE_PP1P_        u_buffer.line_candidate[0]$_SDFF_PP0_       47.1     29   963.3     3.9   -43.5  logic depth, 29 stages, capture clock 44 ps early
   u_context.active[0]$_SDFFE_PP0P_     u_context.free_index[5]$_SDFF_PP0_          47.2     27   965.9     2.7   -48.1  logic depth, 27 stages, capture clock 48 ps early
   u_buffer.free[0]$_SDFFE_PP1P_        u_buffer.line_candidate[6]$_SDFF_PP0_       48.6     29   961.9     4.2   -42.9  logic depth, 29 stages, capture clock 43 ps early
   u_context.count[265]$_SDFFE_PP0P_    u_context.slot_room[0]$_SDFF_PP0_           49.7     33   978.3     1.2   -34.6  logic depth, 33 stages, capture clock 35 ps early
   u_buffer.free[0]$_SDFFE_PP1P_        u_buffer.line_candidate[2]$_SDFF_PP0_       53.7     29   956.0     4.4   -43.6  logic depth, 29 stages, capture clock 44 ps early
   u_buffer.free[0]$_SDFFE_PP1P_        u_buffer.line_candidate[1]$_SDFF_PP0_       55.4     30   954.5     4.3   -43.6  logic depth, 30 stages, capture clock 44 ps early
   u_context.round1_valid_q[0]$_SDFF_PP u_context.round2_rank_q[1]$_DFFE_PP_        56.0     23   956.4     3.3   -45.4  logic depth, 23 stages, capture clock 45 ps early
   u_context.round1_valid_q[0]$_SDFF_PP u_context.round2_rank_q[0]$_DFFE_PP_        56.4     23   956.0     3.3   -45.4  logic depth, 23 stages, capture clock 45 ps early

and hold at FF:

::

   Start                                End                                        Slack Stages   Cells   Wires    Skew  Limit
   u_buffer.waiting[94]$_SDFFE_PP0P_    u_buffer.response_hits[111]$_SDFF_PP0_      11.9      1    34.0     0.0    25.5  data 34 ps against 26 ps of skew
   u_buffer.resolved[50]$_SDFFE_PP0P_   u_buffer.complete[51]$_SDFFE_PP0P_          12.5      1    35.6     0.1    26.7  data 36 ps against 27 ps of skew
   u_tlb.c3_line[4]$_DFF_P_             u_tlb.c3_line[6]$_DFF_P_                    12.7      1    25.3     0.0    18.0  data 25 ps against 18 ps of skew
   u_buffer.waiting_entry[260]$_DFFE_PP u_buffer.free[120]$_SDFFE_PP1P_             13.1      1    35.5     0.0    25.8  data 36 ps against 26 ps of skew
   u_buffer.waiting[61]$_SDFFE_PP0P_    u_buffer.response_hits[62]$_SDFF_PP0_       13.1      1    34.8     0.0    25.3  data 35 ps against 25 ps of skew

DRC windows
-----------

The deck draws 74 of the die's 368 windows of 10 µm a run, weighted toward
windows with more signal wire. The release run and the further runs
``signoff run signoff/wou.toml --only drc --seed N`` on the release layout
found no judged marker in any window drawn. Nine runs were made: the release
run and seeds 2, 3, 4, 5, 6, 7, 9 and 10, each with its own ``--out``. Counted
by the place of the cell shapes in each run's window files, together they
drew 194 of the 368 windows. The other 174 windows, mostly over the macros
and in the closed corners where the weighting favours them least, have not
been drawn, so the layout is not DRC-checked there.

Not checked
-----------

The hand-off views were written from the same layout in the working tree
(run record Hand-off views of the release layout) and their read-back fails
on the timing model's minimum period. ``scan_en`` is held by case analysis
in both sign-off modes, so its transitions are not signed off. TT hand-off
views were not written.
