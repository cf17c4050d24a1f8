Equuleus-WOU release 2.0.1
==========================

Release 2.0.1 is release 2.0, the 64-slot derivative, with its hand-off
views written again. The layout is unchanged (final DEF sha256
``1f4f7ff7cee4``), and so are the RTL, the bench, the sign-off's figures and
every target met. The release build, ``make signoff`` from a clean checkout
of commit ``45c9177``, rebuilt the release 1.2 layouts to their recorded
digests and the derivative's layout to its digest, wrote the views, and
signed off the derivative (``SIGNOFF PASS wou64: 29 passed``, the rebuilt check of the new views among them). The release run, ``signoff run
signoff/wou64.toml --release`` at commit ``45c9177`` with a folder of its
own, ended ``SIGNOFF PASS wou64: 30 passed``, the record check among them. ``make signoff`` ended with exit status
2 on one listed miss of the hand-off (see What stays open). The run
record Release 2.0.1 holds both runs, and the note of release 2.0 is
Equuleus-WOU release 2.0.

What changed
------------

* The timing models time the inputs of every gate one by one, as the
  sign-off does, and state the block's least period of each clock at each
  corner (1,018.76 ps for ``core_clk`` at SS). The writer's default timed
  the ``active`` bits, which a reset clears at once, as switching together;
  a formal proof shows that they change together only in reset.
* Each model's clock pins and each SDC view's clock ports carry the block's
  limit at its clock pins: 38.39 ps for ``core_clk`` and 38.35 ps for
  ``reg_clk`` at SS, 38.14 and 38.11 ps at TT, 37.75 and 37.72 ps at FF.
  Setup and hold were timed at that slew.
* The read-back counts every figure from its sources, so every sample arc
  of the models lies within 2.6 ps of the block's timing.
* Capture after a scan load runs on the 100 MHz shift clock (Equuleus-WOU
  integration notes, Release 2.0).
* Formal proofs run from make (``make wou64-proofs-reset`` also in CI):
  more than one ``active`` bit, or more than one buffer line set, changes at
  an edge only in reset (run record Proofs of the derivative).

What stays open
---------------

* The read-back's stand-in driver, a ``BUFx4_ASAP7_75t_R``, gives 39.31 ps
  at the ``core_clk`` pin at SS on the model, 0.92 ps over the block's
  limit, so the read-back and ``make signoff`` fail on it. A
  ``BUFx4f_ASAP7_75t_R`` gives 34.97 ps. Raising the limit needs the root
  buffers at the clock pins, which the macro channel at the foot of the
  pins holds no rows for, so it needs a new floorplan (release 2.1).
* The arcs of input buses that the writer times slower with its default
  (up to 11.45 ps at SS) are attributed to its treatment of inputs that a
  parent's reset switches together, not proved harmless.
* Mutants 99 and 1 of the derivative still survive. The slot count proof,
  which states that no slot is linked while its count is 128, had not
  concluded when the release landed, and the proof of mutant 1 takes ten of
  its facts as assumptions.
* DRC: 231 of the derivative's 408 windows judged, as for release 2.0.
* Macro timing, power and IR rest on typical-only macro views (estimates),
  and the 975 single-bit flags and ``u_regs.hold`` carry no clock gate, as
  for release 2.0.
