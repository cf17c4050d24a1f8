Equuleus-WOU release 1.2
========================

Release 1.2 of ``wou`` is the routed layout of release 1.1 with one change
made in metal alone: the drain hold, and the fix of a translation fill taken
after a flush. It is built from a clean checkout by ``make signoff``, which
rebuilds the 1.1 layout from the frozen RTL and scripts, runs the ECO on it
and signs off the result on ``signoff/wou_eco.toml``: the release build of
commit ``fc3a0d8`` ended ``SIGNOFF PASS wou_eco: 30 passed``, and the release
run ``signoff run signoff/wou_eco.toml --release`` at commit ``04cff2b``,
which adds the recorded figures, ``SIGNOFF PASS wou_eco: 31 passed``. The run record Release
1.2 holds the release build's and the release run's output and figures, and
the run record Drain hold in metal the trials that led to the patch. Release
1.1 stays buildable from its commit, and its note is Equuleus-WOU release
1.1.

What changed
------------

* The drain hold (Equuleus-WOU interface, Drain hold). ``CONTROL.hold_set``
  and ``CONTROL.hold_release`` set and release it, ``CONTROL.hold`` reads
  it, and ``STATUS.quiet`` tells you when no write is part-sent under it.
  While hold is in force the block starts no write on the mesh, and
  everything else goes on.
* A walker response taken in the last two sets of a flush's sweep no longer
  fills the translation cache after the sweep (Equuleus-WOU design review,
  X7). On release 1.1 a later write of that page could hit a translation
  that the flush should have removed.
* The interface states the bound of an invalidation's acknowledgement (X1).
* The change uses 56 of the 735 spare cells and moves 7 pins of existing
  cells, with wires on M2 to M5 and vias V1 to V4 alone. No cell is added,
  removed, moved or resized, and M1, M6 to M9 and V5 to V9 are those of
  release 1.1 (mask change list in Equuleus-WOU integration notes, Release
  1.2).
* The views in ``handoff/`` are release 1.2's; release 1.1's are in
  ``handoff/release_1_1/``.

Main figures
------------

============================== =============================================
Figure                         Release 1.2
============================== =============================================
Clock                          900 MHz at SS with the long-life grade,
                               setup +27.6 ps, hold +5.8 ps (FF)
Shift mode                     100 MHz, setup +935.6 ps, ``scan_en``
                               +3.94 ns, hold +5.8 ps (FF)
Slack through the patch        setup +175.8 ps (SS), hold +30.1 ps (FF),
                               +14.1 ps in the shift mode
Die                            223.776 × 159.840 µm (35,768 µm²), unchanged
Cells                          66,703 placed without taps and unused spares,
                               56 of them used spares; 679 spares left
Frozen check                   0 cells added, removed, moved or resized;
                               91 nets routed again, wires on M2 to M5
Static drop                    VDD 0.95%, VSS 1.92%
Power at TT                    116.3 mW on the workload (estimate)
Hit throughput and latency     32 bytes a cycle, 7 cycles, unchanged
Bench, coverage, mutants       12 runs pass (the hold and flush-response
                               phases inside them); 100% lines and
                               branches; 29 of 30 and 19 of 20
============================== =============================================

The figures come from the release build's sign-off, hand-off and own checks,
and the slack through the patch from ``make eco-paths`` on the same layout.
The run record Release 1.2 tabulates the frozen check's figures and the
worst setup paths at SS and hold paths at FF of 1.1 and 1.2.

What stays open
---------------

- The hand-off's timing models still come from the router, and their
  read-back allows 3 ps or 1% per arc: the open timer's model writer, tried
  in the hand-off's own timing session, failed 62 of 121 read-back checks
  at 3 ps (design review, S4).
- The seven new registers are on no scan chain, so scan leaves their
  stuck-at faults untested.
- Hold at FF fell from +8.7 ps to +5.8 ps, on the port path from
  ``reg_addr[15]`` into the held access, because the held access's gated
  clock took the two new command registers.
- The DRC windows never judged on 1.1 stay unjudged, and no further seed was
  drawn on 1.2. Global-route overflow, macro views and the surviving
  mutants stand as on 1.1 (README, Open items).
