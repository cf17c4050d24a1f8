Release 2.0
===========

Release 2.0 is the derivative at 64 slots (run record Derivative at 64
slots), signed off as the level ``wou64``. Two runs make up the release
record, both in a clean checkout with an empty build folder linked outside
it, on this machine:

#. ``make signoff THREADS=4`` at commit ``85f3508`` (the release build). It
   started at 02:00 and ended at 03:37 (5,801 s): ``make release-digests``
   (synthesis, the 1.1 layout and the ECO, 3 minutes), the derivative's
   sources, synthesis and layout to GDS (4), ``make wou64-handoff`` (18),
   the whole sign-off of ``signoff/wou64.toml`` with ``--record`` (68) and
   the own checks (4).
   The rebuilt 1.1 final DEF had sha256 ``d96e3982d3aaeea5`` and the ECO's
   final DEF ``c9faa6149518``, both as recorded, and the derivative's final
   DEF ``1f4f7ff7cee4``, equal to that of the trial layout ``wou64_first``.
#. ``signoff run signoff/wou64.toml --release -j 8`` at commit ``3b14421``,
   which adds the recorded figures (the release run), on the same build
   folder. It started at 03:40 and ended at 04:18 (2,257 s).

Verdicts
--------

The release build's sign-off ended::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS wou64: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make wou64-handoff`` wrote every view and ended ``handoff: FAIL, the
views are written and the read-back found mismatches``::

   FAIL  SS     wlk_req_valid    max  clock to output   fall    506.17    511.26     +5.09   41.17
   FAIL  FF     mesh_valid       max  clock to output   fall    309.62    312.81     +3.19   19.96
   FAIL  SS: 1 limits broken: u_wou/core_clk 32.00 39.31 -7.31 (VIOLATED)
   FAIL, 3 mismatches

so ``make signoff`` ended with exit status 2 after the sign-off and the own
checks had passed. The own checks (``runs/release_2_0/own_checks_excerpt.txt``)::

   Clock slew at every clock tree pin, limit 45 ps
   corner mode       pins     over   worst_ps  worst pin
   SS     func      17233        0       41.7  clkbuf_0_core_clk/A (BUFx16f_ASAP7_75t_SL)
   SS     shift     17233        0       41.7  clkbuf_0_core_clk/A (BUFx16f_ASAP7_75t_SL)
   TT     func      17233        0       30.2  clkbuf_leaf_2__012594_/A (BUFx12_ASAP7_75t_SL)
   TT     shift     17233        0       30.2  clkbuf_leaf_2__012594_/A (BUFx12_ASAP7_75t_SL)
   FF     func      17233        0       28.2  clkbuf_leaf_2__012594_/A (BUFx12_ASAP7_75t_SL)
   FF     shift     17233        0       28.2  clkbuf_leaf_2__012594_/A (BUFx12_ASAP7_75t_SL)
   clock_trunk: PASS, 255 trunk nets, 0 off the trunk layers, report in build/wou64/checks/clock_trunk.rpt
   slvt_share: pass, SLVT is 9.9% of 76792 cells (limit 28%), 885 spare cells apart
   pass  routed utilization 52.2% (cells and taps 10850 um2 without fill, macros 8576 um2), target 52% +/-1.5 points
   check_floorplan: PASS
   cell_count: 76792 placed standard cells without taps, fillers and spares, 101% of the 76200 planned (+592)
   cell_count: 885 spare cells, all fixed, 1.14% of the placed cells with them
   clock_gating: PASS, report in build/wou64/checks/clock_gating.rpt
   scan_chains: PASS, 11316 scan flops on 16 chains, 1 lockup latches, 118 spare flops apart, wrote build/wou64/checks/scan/wou_scan_chains.svh
   SCAN PASS: 16 chains shifted 96 bits intact
   xcheck reset=core PASS
   xcheck reset=reg PASS
   xcheck reset=both PASS
   own-checks: PASS

The release run ended::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS wou64: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

.. list-table:: Release 2.0 against release 1.2 (sign-off figures of the release run; own checks of the release build)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 1.2
   * - Setup at SS, func
     - +92.2 ps (``u_drain.above_last[0]`` to ``[63]``)
     - +27.6 ps
   * - Hold, worst corner
     - +11.2 ps (FF)
     - +5.8 ps (FF)
   * - Shift mode at SS: setup, ``scan_en``
     - +962.0 ps, +3.98 ns
     - +935.6 ps, +3.94 ns
   * - Port registers from the mean arrival, SS
     - 15.5 ps (limit 55.6 ps in the sign-off, 30 ps by the plan)
     - 23.3 ps
   * - Mean ``core_clk`` arrival, SS, TT, FF
     - 247.7, 184.8, 153.6 ps
     - 236.1, 174.4, 143.7 ps (1.1)
   * - Data transition, worst at SS
     - 76.4 ps (limit 80)
     - 74.5 ps
   * - Clock slew, own checks, SS, TT, FF
     - 41.7, 30.2, 28.2 ps
     - 42.1, 32.3, 29.5 ps
   * - Static drop, VDD and VSS
     - 1.00%, 1.95%
     - 0.95%, 1.92%
   * - Power at TT, workload
     - 118.1 mW (macros 100.2 mW)
     - 116.3 mW
   * - Die
     - 230.958 × 164.970 µm, 38,101 µm²
     - 223.776 × 159.840 µm, 35,768 µm²
   * - Synthesized cells, flip-flops
     - 47,384, 11,320
     - 41,500, 10,121
   * - Placed cells without taps and spares, spares
     - 76,792, 885 (1.14%)
     - 66,703, 679 left (1.01%)
   * - SLVT share
     - 9.9%
     - 7.6%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The ten worst setup paths at SS and the five worst hold paths at FF, timed
by the own checks' session on the same layout (``make wou64-worst-paths``),
are in ``runs/release_2_0/setup_SS.txt`` and ``hold_FF.txt``. The worst
setup path is the drain's round-robin pick over 64 heads
(``u_drain.above_last[0]`` to ``u_drain.above_last[63]``, 32 stages, +98.2
ps in that session, +92.2 ps in the sign-off), and the worst hold paths are
one-cell paths between neighbouring registers (+11.3 ps at FF).

Hand-off read-back
------------------

The read-back's three mismatches are those of the trial layout
``wou64_first`` (run record Derivative at 64 slots). The router's model
writer warned that paths into ``u_context.free_index`` fail "if a parent's
resets make inputs of gates switch as one", wrote a least period of
1,139.9 ps for ``core_clk`` at SS (the hand-off script states the block's
1,018.8 ps) and lowered the pin's ``max_transition`` to 32 ps. The
read-back's stand-in for the chip drives ``core_clk`` at 39.3 ps, so the
limit check fails, and two clock-to-output arcs read beyond the models'
clock-slew range. No change was made to the views, and the item stays open.

DRC windows
-----------

The sign-off's DRC deck draws 82 of the derivative's 408 windows (24
columns of 9.623 µm by 17 rows of 9.704 µm) in a run. Besides the release
run's draw, nine draws with their own seeds ran on the same layout in the
working tree (``signoff run signoff/wou64.toml --only drc --seed N``, seeds
1 to 5 one after another at ``-j 4``, 11 to 13 minutes each, and 6 to 9 side
by side at ``-j 3``, 16 to 17 minutes each), and every one passed with no judged
marker. The release build's draw was emptied by the release run before its
windows were read. Together the draws judged 231 windows
(``scripts/drc_windows.py``, ``runs/wou64/drc_windows.csv`` and
``drc_windows.txt``); the other 177 are not DRC-checked: 86 in placement
blockages (the closed corners and the macro channels), 48 over the
translation macros, 16 over the buffer macros, 22 in cell rows and 5
outside the rows. The draws' weight for signal wire favours the logic band,
so each further draw added fewer new windows (82, 49, 29, 21, 14, 10, 9, 7,
3, 7 for the ten draws in turn).

CI
--

``.ci/run`` was run three times on a clean clone with an empty home and
build folder:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Clone
     - Verdict
     - Steps
   * - ``461903a``, with the release build running beside it
     - 9 passed in 1,212 s
     - ``wou64`` lock, design, bench, coverage and mutants 810 s;
       ``wou`` and ``wou_eco`` function checks 85 s and 172 s; flow through
       global placement 56 s; equivalence 11 s; early sign-off 76 s
   * - ``444e05f``, alone on the machine
     - 9 passed in 1,295 s
     - 847 s; 101 s and 187 s; 63 s; 12 s; 82 s
   * - ``444e05f`` with the ``scripts/ci.sh`` of the next commit, alone
     - 9 passed in 1,065 s
     - 899 s, with the ``wou`` and ``wou_eco`` function checks beside it
       on four threads each (92 s and 196 s); 69 s; 10 s; 84 s

The run alone took 21.6 minutes, over the 20 that CI aims at, so the
function checks of the two 1.x configurations now run in the background on
four threads each while the derivative's checks run on eight, and CI took
17.8 minutes. In every run the equivalence proof of the placed netlist
against the derivative's RTL ended EQUIVALENT, a conclusive verdict.
