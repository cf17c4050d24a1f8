Derivative at 64 slots
======================

These runs took the derivative's sources (``make wou64-src`` at commit
``889be10``: the release 1.2 patches, then ``wou64/rtl.patch``) through
synthesis and the whole layout flow, at the derivative's pinned 8 threads,
to choose its outline and judge its timing before and after routing.

Synthesis
---------

The first synthesis at ``NUM_SLOTS = 64`` gave 47,384 standard cells (47,404
with the 20 macros), with 11,320
flip-flops and 1,768 clock gates, against 41,500 cells, 10,121 flip-flops
and 1,581 gates for release 1.2 at 48 slots. The 16 more slots cost about
370 cells each, more than the 310 a slot of the first synthesis of the full
RTL on an earlier RTL; the difference was not traced. The plan's estimate
of 46,500 was 2% low. Synthesis is repeatable: the derivative's netlist
came out with the same digest each time that the copy of the sources was
made again.

Layouts
-------

The first layout, ``wou64_first``, sized the core from the plan's estimate of
10,700 µm² of routed cells. Its routed cells came to 10,849.9 µm², so a
second layout, ``wou64_outline``, sized the core from that figure. The two
dies differ by 0.76 µm in width and 0.54 µm in height, and nothing else
changed.

.. list-table:: Layouts at 64 slots (router's figures at SS unless named)
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``wou64_first`` (10,700 µm²)
     - ``wou64_outline`` (10,849.9 µm²)
   * - Die
     - 230.958 × 164.970 µm
     - 231.714 × 165.510 µm
   * - Placed setup, full grade, ideal clocks
     - +56.0 ps
     - +46.0 ps
   * - Global route: setup, hold (FF), overflow
     - +81.2 ps, +2.4 ps, 209 tracks
     - +16.3 ps, +5.7 ps, 207 tracks
   * - Detailed route
     - 0 markers
     - 0 markers
   * - Routed setup, hold (FF)
     - +84.1 ps, +8.1 ps
     - +18.1 ps, +5.8 ps
   * - Routed cell area, utilization
     - 10,849.9 µm², 52.2%
     - 10,732.4 µm², 51.5%
   * - Sign-off setup and hold
     - see run record Release 2.0
     - +27.2 ps (SS), +10.2 ps (run ``so64_b``)
   * - Hand-off read-back
     - 3 mismatches
     - 9 mismatches

The small change of outline moved the placement enough to cost 10 ps of
placed slack and 65 ps after global routing, on the same netlist. On
``wou64_first`` the timing repair at global route found more than the
placement had; on ``wou64_outline`` the free-line search, the drain's pick
and ``u_context.active`` to ``u_context.free_index`` all ended within 3 ps
of each other (+27.2 to +28.3 ps in the sign-off). Both outlines are within
52 ± 1.5 points of their own routed area, and ``wou64_first`` is nearer to
52%, so its outline was kept, and the derivation in the plan names this
run.

Placed paths
------------

The ten worst placed setup paths of ``wou64_first`` at SS, with scan flops,
clock gates, OCV, the aging derate and uncertainty, before the first route
(``make wou64-placed-paths``, ``runs/wou64/placed_paths.txt``)::

   Start                                   End                                        Slack Stages
   u_buffer.free[0]                        u_buffer.line_candidate[1]                  56.0     31
   u_buffer.free[0]                        u_buffer.line_candidate[2]                  62.3     29
   u_buffer.candidate_onehot[0]            u_buffer.line_candidate[0]                  65.9     22
   u_buffer.free[0]                        u_buffer.line_candidate[6]                  70.9     30
   u_buffer.candidate_onehot[0]            u_buffer.line_candidate[5]                  74.7     24
   u_drain.above_last[0]                   u_drain.above_last[63]                      85.3     30
   u_buffer.free[0]                        u_buffer.line_candidate[3]                  85.8     29
   u_buffer.free[0]                        u_buffer.line_candidate[4]                  86.8     29
   u_buffer.candidate_onehot[0]            u_buffer.candidate_onehot[126]              93.8     25
   u_buffer.candidate_onehot[0]            u_buffer.candidate_onehot[127]              98.7     25

Every path is above the +35 ps that the review asks (design review, table
Release 1.2 review, G2), so no RTL change was made for timing. Eight of the
ten are the write buffer's free-line search over 128 lines, whose logic does
not depend on the slot count. The drain's round-robin pick over 64 heads is
sixth, 30 stages deep. ``u_context.count`` to ``u_context.slot_room``, which
limited the 64-slot layout of commit ``449fda4``, is not among them. On
``wou64_outline`` the same search was first at +46.0 ps, the pick second at
+47.3 ps, and the epoch-wrap detection (``u_ingress.main_entry`` to
``u_context.wrap_flush``) sixth at +70.3 ps.

Slot registers
--------------

``scripts/slot_placement.py`` reads the placed DEF and groups each slot's
PASID, active, linked, head-ready and non-empty registers
(``runs/wou64/slot_placement.txt``, and ``slot_placement_1_1.txt`` for
release 1.1)::

   release 1.1  slots 0-47   1152 registers, centre (51.4, 65.5) um, box 121.8 x 33.2 um
   wou64_first  slots 0-47   1152 registers, centre (63.0, 60.7) um, box 135.6 x 42.9 um
   wou64_first  slots 48-63   384 registers, centre (58.1, 58.3) um, box 133.3 x 38.9 um
   wou64_first  mean distance from the centre: 30.4 um (slots 0-47), 33.8 um (48-63); 30.2 um on 1.1

The placer puts the new slots among the old ones rather than beside them, so
the C1 loop's wires over the slot field grow by about 14 µm in x and 10 µm
in y, and a new slot's registers lie about 3 µm further out than an old
one's. The C1 paths kept their margin (none in the ten worst), so no region
was set for the slots.

Hand-off read-back
------------------

``make wou64-handoff`` wrote the views of both layouts and failed their
read-back. On both, the router's model writer warned (STA-3432) that paths
into ``u_context.free_index`` fail "if a parent's resets make inputs of
gates switch as one" and lowered the ``core_clk`` pin's ``max_transition``
at SS to 32 ps (73 to 74 ps on release 1.2 and at TT and FF here). The
chip's session in the read-back drives ``core_clk`` with 38 to 39 ps, so
the model's limit check fails, and the model's tables are read beyond their
clock-slew range. On ``wou64_outline`` this left 9 arcs outside 3 ps or 1%,
up to 15.3 ps on the hold check of ``tl_valid`` at SS, every one pessimistic
(the model asks more hold and gives later outputs). On ``wou64_first`` it
left 3: the limit, ``wlk_req_valid`` clock-to-output at SS (+5.09 ps) and
``mesh_valid`` at FF (+3.19 ps). The warning names a register group that the
derivative shares with release 1.2, where the writer gave no warning; its
cause in the writer was not found.
