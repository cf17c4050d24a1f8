Release 2.0.1
=============

Release 2.0.1 is release 2.0's layout of the 64-slot derivative with its
hand-off views written again (run record Hand-off views of the derivative).
Two runs make up the release record, both in a clean checkout with an empty
build folder linked outside it, on this machine:

#. ``make signoff THREADS=4`` at commit ``45c9177`` (the release build). It
   started at 08:32 and ended at 10:32 (about 7,190 s) with exit status 2:
   ``make release-digests`` (synthesis, the 1.1 layout and the ECO, 4
   minutes), the derivative's sources, synthesis and layout to GDS (3),
   ``make wou64-handoff`` (31), the whole sign-off of ``signoff/wou64.toml``
   with ``--record`` (76, beside the release run's first minutes at the end)
   and the own checks (6). The
   rebuilt 1.1 final DEF had sha256 ``d96e3982d3aaeea5`` and the ECO's
   final DEF ``c9faa6149518``, both as recorded, and the derivative's final
   DEF ``1f4f7ff7cee4``, that of release 2.0.
#. ``signoff run signoff/wou64.toml --release -j 8 --out
   build/signoff/wou64_release`` at commit ``45c9177`` (the release run),
   on the same build folder, so that the build's own report in
   ``build/signoff/wou64`` stays. It started at 10:28 and ended at
   11:19 (3,080 s).

An earlier release build at commit ``1c333e9`` was stopped in its sign-off:
its rebuilt check failed, ``handoff/wou64/wou_*.lib: 3 files are committed
and 9 built``, because the hand-off wrote the two raw models of each corner
into ``lib/`` beside the views. Commit ``45c9177`` moved them to
``models/``.

Verdicts
--------

The release build's sign-off ended as release 2.0's did, with the same
figures to the last digit, so its record rows in ``runs/signoff.csv`` did
not change::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS wou64: 29 passed; not applicable: frozen, antenna, levels, faults, record

The mutants check drew the same survivors, 1 and 99 (run record Proofs of
the derivative). The DRC check drew the same 82 windows as release 2.0's
build, so the windows judged stay 231 of 408. The own checks passed (clock
slew and trunk layers, cell counts and SLVT share of 9.9%, clock gating,
scan shift through the 16 chains, and the four-state reset check).

``make wou64-handoff`` wrote every view, equal to the committed ones, and
ended ``handoff: FAIL, the views are written and the read-back found
mismatches`` on the one listed miss, found twice::

   FAIL  SS core_clk: the stand-in gives 39.31 ps at the model's pin, within the limit of 38.39 ps
   FAIL  SS: 1 limits broken: u_wou/core_clk 38.39 39.31 -0.92 (VIOLATED)
   FAIL, 2 mismatches

The release run ended, its record check among them::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      10 of 10 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS wou64: 30 passed; not applicable: frozen, antenna, levels, faults

Both sign-off reports are kept: the build's in ``build/signoff/wou64`` and
the release run's in ``build/signoff/wou64_release`` (excerpts in
``runs/release_2_0_1/``).

Figures
-------

The release build's sign-off report (``build/signoff/wou64/report.json``),
with the same figures as release 2.0's:

============================== ================ =====================
Figure                         Release 2.0.1    Limit or target
============================== ================ =====================
Setup, SS / TT / FF, func      +92.2 / +280.9 /  >= 0
                               +336.7 ps
Hold, SS / TT / FF             +28.9 / +16.5 /   >= 0
                               +11.2 ps
Shift setup at SS              +962.0 ps         >= 0
Port registers, SS             15.9 ps           30 ps
Power at TT, workload          118.1 mW          reported
Static IR drop                 1.95%             2%
Synthesized cells              47,384            100,000
Mutants, control mutants       96.7%, 95.0%      85%, 70%
Lines and branches covered     100%, 100%        90%
============================== ================ =====================

The hand-off's figures are in run record Hand-off views of the derivative,
from the same build: clock-pin limits of 38.39 and 38.35 ps at SS, every
sample arc within 2.6 ps at the stand-in and 1.94 ps at the limit, and the
writer's least periods within 0.01% of the block's.
