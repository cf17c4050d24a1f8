Release 1.2
===========

Release 1.2 is the routed 1.1 layout with the drain hold and the fix of
design review X7 made in metal alone, from the patch ``eco/drain_hold.toml``
(run record Drain hold in metal). Two runs make up the release record, both
in a clean checkout with an empty build folder linked outside it, on this
machine:

#. ``make signoff THREADS=4`` at commit ``fc3a0d8`` (the release build). It
   started at 20:48 and ended at 22:01 (4,399 s): synthesis and the 1.1
   layout to GDS (3 minutes), the ECO stage and its mask change list (2),
   the patched RTL's synthesis (2), ``make eco-handoff`` (14), the whole
   sign-off of ``signoff/wou_eco.toml`` with ``--record`` (48) and the own
   checks on the ECO's layout (4). The rebuilt 1.1 final DEF had the digest
   of run record Release 1.1 (sha256 ``d96e3982d3aaeea5``), which the ECO
   stage checks, and the ECO's final DEF (sha256 ``c9faa6149518``) was
   that of trial build ``build/eco_try11``, byte for byte.
#. ``signoff run signoff/wou_eco.toml --release -j 4`` at commit
   ``04cff2b``, which adds the recorded figures, the slack report through
   the patch and documents (the release run), on the same build folder.

Verdicts
--------

The release build's sign-off ended::

   PASS  rebuilt      10 of 10 items passed
   PASS  frozen       17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS wou_eco: 30 passed; not applicable: antenna, levels, faults, record

The hand-off that it ran first ended ``handoff: PASS`` (read-back at SS, TT
and FF with no mismatch), and its own checks::

   clock_trunk: PASS, 180 trunk nets, 0 off the trunk layers
   clock_slew: PASS
   slvt_share: pass, SLVT is 7.6% of 66703 cells (limit 28%), 679 spare cells apart, 56 used spare cells among the standard cells
   cell_count: 66703 placed standard cells without taps, fillers and unused spares, 56 of them used spares, 97% of the 68450 planned (-1747)
   cell_count: 679 unused spare cells, all fixed, 1.01% of the placed cells with them
   clock_gating: PASS
   scan_chains: PASS, 10110 scan flops on 16 chains, 1 lockup latches, 91 spare flops apart, 0 used spare flops on chains and 7 unscanned
   SCAN PASS: 16 chains shifted 96 bits intact
   own-checks: PASS

The release run ended::

   PASS  rebuilt      10 of 10 items passed
   PASS  frozen       17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS wou_eco: 31 passed; not applicable: antenna, levels, faults

It took 2,798 s.

Frozen check
------------

==================== =======
Figure               Value
==================== =======
``cells_added``      0
``cells_removed``    0
``cells_moved``      0
``cells_resized``    0
``nets_rerouted``    91
==================== =======

Ports, pins, pin order, outline, placement, base layers and the clock tree
are unchanged, the clock tree but for the seven spare flops that the patch
clocks (``frozen.except``), and so are M6 to M9 and V5 to V9. The ECO stage's
own comparison (``runs/release_1_2/eco_compare.txt``) finds wire added on M2
to M5 only, 878.0 µm in all (M4 468.3 µm, M5 356.9 µm, M3 28.4 µm, M2
24.5 µm), and the mask change list (``runs/release_1_2/mask_changes.txt``)
finds M2 to M5 and V1 to V4 changed and every other layer's XOR empty.

Worst paths of 1.1 and 1.2
--------------------------

The ten worst setup paths at SS and the five worst hold paths at FF
(``make worst-paths``, which times on the own extraction and reads up to
2.3 ps more setup slack than the sign-off) are those of 1.1 for setup. For
hold, the registers of the held access got two more flops on their gated
clock, whose arrival moved 1.8 ps later, and the port path into
``held_word[13]`` lost 3.6 ps:

=================================================== ========== ==========
Path                                                1.1 (ps)   1.2 (ps)
=================================================== ========== ==========
Setup, ``head_ready[8]`` to ``above_last[47]``, SS  +29.9      +29.9
Setup, ``free[0]`` to ``line_candidate[2]``, SS     +36.7      +36.7
Setup, ``count[290]`` to ``slot_room[0]``, SS       +37.6      +37.6
Hold, ``reg_addr[15]`` to ``held_word[13]``, FF     +9.5       +5.9
Hold, ``active[2]`` to ``active[0]``, FF            +9.1       +9.1
Hold, ``access_word[5]`` to ``access_word[11]``, FF +10.3      +10.3
=================================================== ========== ==========

The sign-off's own figures are +27.56 ps setup at SS (the same path as 1.1)
and +5.84 ps hold at FF (``reg_addr[15]`` to ``held_word[13]``; 1.1 had
+8.73 ps on another path). ``runs/release_1_2/worst_setup_SS.txt`` and
``worst_hold_FF.txt`` hold the 1.2 tables, from trial build
``build/eco_try11``, whose final DEF is the release build's.

Through the patch (``make eco-paths``, ``runs/eco_paths/``), the worst setup
path at SS has +175.8 ps, on the new write enables of the translation
memories, and the issue path through the rewired OR gate +237.3 ps. The
worst hold at FF has +30.1 ps in the functional mode and +14.1 ps in the
shift mode, on the path from ``held_control[2]`` (reg_clk) to the hold
register; the functional mode has no hold check on that crossing.

Not run or open
---------------

- The DRC deck judged 74 of the die's 368 windows in each run, as on 1.1.
  The ECO changed wires inside the windows of its clusters; no draw with
  other seeds was run on 1.2.
- The seven new registers are on no scan chain (see Drain hold in metal).
- The models' read-back keeps the tolerance of 3 ps or 1%, because the
  router still writes them (design review, S4).
