Release 2.1
===========

Release 2.1 is the 64-slot derivative laid out again with an entry buffer at
each clock pin (run record Clock entry of the derivative), together with
release 1.2.1's views of release 1.2's frozen layout (run record Views of
release 1.2.1). Two runs make up the release record, on this machine:

#. ``make signoff THREADS=4`` at commit ``fd6303d`` (the release build), in
   a clean clone with an empty build folder linked outside it. It started
   at 16:21 and ended at 19:32 on 2026-12-26 (11,485 s) with exit status 0:
   ``make release-digests`` (synthesis, the 1.1 layout and the ECO, both
   final DEFs as recorded, about 10 minutes), ``make eco-handoff`` (release
   1.2.1's views, ``handoff: PASS``), ``make eco-rebuilt`` (``PASS rebuilt
   10 of 10``), the derivative's sources, synthesis and layout to GDS,
   ``make wou64-digest`` (final DEF sha256 ``52248cb54f6a``, as recorded),
   ``make wou64-handoff`` (``handoff: PASS``), the whole sign-off of
   ``signoff/wou64.toml`` with ``--record`` (91 minutes) and the own checks
   with the clock entry check (``own-checks: PASS``, ``clock entry check:
   PASS``). The clone stood where no ``../shared/lock`` lies beside it, so
   the sign-off's lock check had nothing to compare (N/A).
#. ``signoff run signoff/wou64.toml --release -j 8 --out
   build/signoff/wou64_release`` at commit ``552698c`` (the release run),
   which adds the build's record rows to ``runs/signoff.csv``, in a clone
   beside the specification's lock, on the release build's folder. It
   started at 19:27 and ended at 20:17 (3,010 s), ``SIGNOFF PASS wou64: 30
   passed``, its lock and record checks among them.

Beside them, on the same layout in the working tree: nine DRC draws with
their own seeds, ``make wou64-worst-paths``, the model arc trace, and the
layout of release 2.0.1 rebuilt from commit ``45c9177`` to its digest
(``1f4f7ff7cee4``, in a clone of its own) to compare the stages' figures.

Verdicts
--------

The release build's sign-off (``runs/release_2_1/signoff_build.txt``)::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  slack        42 of 42 items passed, 1666 s
   PASS  clocks       16 of 16 items passed, 4100 s
   PASS  drc          3 of 3 items passed, 5283 s
   PASS  mutants      2 of 2 items passed, 5451 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wou64: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The release run (``runs/release_2_1/signoff_release_run.txt``)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      10 of 10 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  lvs          7 of 7 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  crossings    11 of 11 items passed, 456 s
   PASS  parasitics   3 of 3 items passed, 468 s
   PASS  electrical   13 of 13 items passed, 469 s
   PASS  slack        42 of 42 items passed, 473 s
   PASS  corners      11 of 11 items passed, 473 s
   PASS  power        4 of 4 items passed, 1550 s
   PASS  coverage     3 of 3 items passed, 1612 s
   PASS  ir           2 of 2 items passed, 2357 s
   PASS  macros       19 of 19 items passed, 2360 s
   PASS  routing      5 of 5 items passed, 2428 s
   PASS  exceptions   3 of 3 items passed, 2509 s
   PASS  clocks       16 of 16 items passed, 2509 s
   PASS  constrained  19 of 19 items passed, 2510 s
   PASS  sdc          23 of 23 items passed, 2511 s
   PASS  bench        16 of 16 items passed, 2516 s
   PASS  rtl          7 of 7 items passed, 2598 s
   PASS  gatesim      24 of 24 items passed, 2729 s
   PASS  drc          3 of 3 items passed, 2865 s
   PASS  mutants      2 of 2 items passed, 3000 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wou64: 30 passed; not applicable: frozen, antenna, levels, faults

The record rows changed from release 2.0's: setup 0.052976 ns against
0.092237, hold 0.01184 against 0.011225, power 119.89 mW against 118.139,
cell area 10,924 against 10,789 µm², wire 586,307 against 580,437 µm, and
``core_area_um2`` 27,058 against 18,903. That last figure equals the
bounding box of the cell rows in the final DEF (18,903.3 µm² for release
2.0's rows from y = 36.99 µm up, 27,057.7 µm² for release 2.1's, whose
island rows start at y = 1.35 µm); the outline and the rows' own area did
not grow with it.

Hand-off views
--------------

Both hand-offs of the release build wrote their views equal to the
committed ones (the rebuilt checks, 10 of 10 each) and read them back with
no mismatch (``runs/release_2_1/readback_excerpt.txt`` and
``readback_1_2_1_excerpt.txt``); their figures equal those of the working
tree's runs of the same procedures.

.. list-table:: Clock-pin limits (``reports/clock_slew_*.rpt``, ``runs/release_2_1/clock_slew_*.txt``)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - 2.1 ``core_clk``
     - 2.1 ``reg_clk``
     - 1.2.1 ``core_clk``
     - 1.2.1 ``reg_clk``
   * - SS
     - 44.29 ps
     - 44.25 ps
     - 39.00 ps
     - 38.95 ps
   * - TT
     - 44.26 ps
     - 44.26 ps
     - 38.76 ps
     - 38.72 ps
   * - FF
     - 44.33 ps
     - 44.33 ps
     - 38.40 ps
     - 38.35 ps

Every limit of release 2.1 is over 44 ps; the ramp keeps the entry buffer's
input at 45.00 ps, and the driven bound sets the limit at SS and TT. With
ramps of the limit, release 2.1 keeps setup +52.98 ps and hold +31.51 ps at
SS, and hold +11.95 ps at FF; the stand-in reads 19.83 ps at the SS
``core_clk`` pin. Release 1.2.1's read-back drove the pins with
``BUFx4f_ASAP7_75t_R`` (33.78 and 34.75 ps at SS, within 39.00 and
38.95 ps) and reported the stand-in's 39.10 ps at the SS ``reg_clk`` pin,
0.15 ps over, beside it.

Figures
-------

============================== ================ =====================
Figure                         Release 2.1      Limit or target
============================== ================ =====================
Setup, SS / TT / FF, func      +53.0 / +248.9 / >= 0
                               +315.0 ps
Hold, SS / TT / FF             +31.5 / +19.4 /  >= 0
                               +11.8 ps
Shift setup at SS              +925.2 ps        >= 0
``scan_en`` at SS              +3.86 ns         >= 0
Port registers, SS             13.2 ps          30 ps
Mean ``core_clk`` arrival,     250.8 / 189.5 /  reported
SS / TT / FF                   159.1 ps
Data transition, worst at SS   72.3 ps          80 ps
Power at TT, workload          119.9 mW         reported
Static IR drop                 1.02% VDD,       2%
                               1.77% VSS
Synthesized cells              47,384           100,000
Mutants, control mutants       96.7%, 95.0%     85%, 70%
Lines and branches covered     100%, 100%       90%
Clock slew, own checks         38.5 / 32.0 /    45 ps
                               29.4 ps
Trunk nets off M6 and M7       0 of 284         0
SLVT share                     8.4%             28%
Placed cells, spares           77,526, 885      76,200 planned;
                               (1.13%)          1 to 2%
============================== ================ =====================

The sign-off figures are the release build's (``report.json``), which the
release run's record check compared; the last four rows come from the own
checks (``runs/release_2_1/own_checks_excerpt.txt``). The worst paths on
the own extraction are in ``runs/release_2_1/worst_paths.txt``: setup
+53.0 ps at SS from ``u_context.active[2]`` to ``free_index[2]``, hold
+11.9 ps at FF between two ``u_context.active`` scan flops.

Setup against release 2.0
-------------------------

The router's figures at each stage, for release 2.0's layout rebuilt from
commit ``45c9177`` and for release 2.1's:

============== ============ ============
Stage          Release 2.0  Release 2.1
============== ============ ============
Placed         +56.0 ps     +90.9 ps
After the tree +22.6 ps     +22.3 ps
Global route   +81.2 ps     +13.4 ps
Routed         +84.1 ps     +15.0 ps
Repaired       +84.1 ps     +43.5 ps
============== ============ ============

At global routing release 2.0's repair began 13.3 ps over its aim, and its
final sizing of all cells together took it to +82.1 ps (1,985 cells
resized). Release 2.1's began 0.5 ps short of its aim, on the output
``mesh_be[10]``, resized 14,693 cells over 20 rounds and ended at +12.8 ps
before hold repair. The repair after routing, aimed at 40 ps, brought it to
+43.5 ps. Why the final sizing gained so much less on release 2.1 was not
traced.

DRC windows
-----------

Each draw judges 82 of the derivative's 408 windows (24 columns of
9.623 µm by 17 rows of 9.704 µm). Besides the release build's draw, nine
draws with their own seeds ran on the same layout in the working tree
(``signoff run signoff/wou64.toml --only drc --seed N -j 3``, seeds 1 to 9,
three side by side, 1,126 to 1,279 s each), and every one passed with no
judged marker. ``scripts/drc_windows.py`` places the windows: together the
ten draws judged 233 windows (``runs/wou64/drc_windows.csv`` and
``drc_windows.txt``, which now hold release 2.1's windows); the other 175
are not DRC-checked: 88 in placement blockages, 47 over the translation
macros, 11 over the buffer macros, 26 in cell rows and 3 outside the rows.
The release run's draw took the same 82 windows as the build's (default seed).

CI
--

``.ci/run`` on a clean clone of commit ``d8d1ec7`` with an empty home and
build folder, beside the release build: ``ci: 10 passed, 0 failed in 1215
s``; and on commit ``2a0dffd``, the release's last documents: ``ci: 10
passed, 0 failed in 1206 s``. A first attempt on commit ``fd6303d`` ran with an emptied environment
by mistake (no ``FLOW_HOME``) and failed 4 steps on it; it is not counted.

Open
----

The items that stay open are in the README's Open items and in
``signoff/pending``: the pins that moved against release 2.0.1's abstract,
the setup loss against release 2.0, the two undecided proofs and the
surviving mutants 99 and 1, the model arc trace's stop on the
clock-to-output arcs, and the 175 DRC windows not judged.
