Equuleus-WOU release 2.0
========================

Release 2.0 is the derivative of ``wou`` at 64 slots, so that 64 processes
can hold writes in one copy at once, with the function of release 1.2 (the
drain hold and the fix of X7) in its RTL. It meets every target of the
specification at the same grade on its own outline, and is signed off as the
level ``wou64`` by ``signoff/wou64.toml``. The release build, ``make
signoff`` from a clean checkout of commit ``85f3508``, rebuilt the
release 1.2 layouts to their recorded digests and then built the
derivative, whose sign-off ended ``SIGNOFF PASS wou64: 29 passed``. The
release run, ``signoff run signoff/wou64.toml --release`` at commit
``3b14421``, ended ``SIGNOFF PASS wou64: 30 passed``. ``make signoff``
itself ended with an error, on the read-back of the hand-off views (see What
stays open). The run record Release 2.0 holds both runs. Release 1.2 stays
signed off and buildable from the same checkout, and its note is
Equuleus-WOU release 1.2.

What changed
------------

* ``NUM_SLOTS`` is 64 (48 in release 1.x), so ``STATUS[22:16]`` counts up to
  64 and ``SLOT[s]`` runs to 0x01FC.
* ``ID`` reads 0x574F_4002, with the slot count in [15:8] and the release
  major in [7:0] (Equuleus-WOU interface, Registers).
* The drain hold's registers are ordinary registers of the RTL, on the scan
  chains; ``u_regs.hold`` is a single-bit state and, like its neighbours,
  has no clock gate (listed with the reason).
* The die is 230.958 × 164.970 µm, sized at 52% of the derivative's routed
  area. Pins keep their edges, order and layers (Equuleus-WOU integration
  notes, Release 2.0).
* The views are in ``handoff/wou64/``; release 1.2's stay in ``handoff/``.

Main figures
------------

============================== =============================================
Figure                         Release 2.0
============================== =============================================
Clock                          900 MHz at SS with the long-life grade,
                               setup +92.2 ps, hold +11.2 ps (FF)
Shift mode                     100 MHz, setup +962.0 ps, ``scan_en``
                               +3.98 ns
Die                            230.958 × 164.970 µm (38,101 µm²), 1.4:1,
                               52.2% of the routed area
Cells                          47,384 synthesized; 76,792 placed without
                               taps and spares; 885 spares in 59 clusters
Slots                          64; ``ID`` 0x574F_4002
Static drop                    1.00% VDD, 1.95% VSS
Power at TT                    118.1 mW on the workload (estimate)
Hit throughput and latency     32 bytes a cycle, 7 cycles
Bench, coverage, mutants       12 runs pass, with every slot bound and
                               reused, slots 48 to 63 invalidated and slot
                               63 rebound; 100% lines and branches; 29 of
                               30 and 19 of 20
Scan                           16 chains of 11,316 scan flops shifted
                               intact, the drain hold's registers on them
============================== =============================================

The sign-off figures come from the release run, which signed off the
release build's layout again, and the others from the release build's
hand-off and own checks.

What stays open
---------------

- The read-back of the hand-off views found three mismatches: the SS
  model's ``core_clk`` slew limit of 32 ps, which the router's model writer
  lowered for paths into ``u_context.free_index`` (it assumes that a reset
  switches the inputs of their gates together), and the clock-to-output
  arcs of ``wlk_req_valid`` at SS (+5.09 ps) and ``mesh_valid`` at FF
  (+3.19 ps), both later than the block. ``make signoff`` therefore ends
  with an error after the sign-off has passed (Equuleus-WOU integration
  notes, Release 2.0).
- The sign-off's DRC draws judged 231 of the derivative's 408
  windows, with no judged marker in any draw; the others are not
  DRC-checked (run record Release 2.0).
- ``u_regs.hold`` and the 975 single-bit flags of release 1.x carry a load
  enable and no clock gate, listed with their reasons.
- Mutants 1 (``u_buffer.response_hits[65]``) and 99 (bit 7 of
  ``u_context.count[55]``) survive; both are judged unobservable by
  reasoning, which no proof backs.
- Macro timing, power and IR rest on the kit's typical-only macro views, as
  for release 1.x, and global routing ends 209 tracks over the adjusted
  capacity on edges that keep free tracks, with detailed routing clean.
- The timing models still come from the router (design review, S4).
