Equuleus-WOU release 1.2.1
==========================

Release 1.2.1 is release 1.2 of ``wou`` with its hand-off views written
again. The layout is release 1.2's, unchanged (final DEF sha256
``c9faa6149518``), and so are the netlist, the RTL, the bench and every
figure of the sign-off. The views in ``handoff/`` now state the block's own
limit at its clock pins. ``make eco-handoff`` writes them from the layout,
and the run record Views of release 1.2.1 holds the run. Release 1.2's note
is Equuleus-WOU release 1.2.

The figures below come from the release build of release 2.1, ``make
signoff THREADS=4`` from a clean checkout of commit ``fd6303d`` with an
empty build folder (run record Release 2.1). Its ``make eco-handoff`` wrote
these views equal to the committed ones and its read-back passed with no
mismatch, and release 1.2's rebuilt check passed 10 of 10 on them; run 5
of run record Views of release 1.2.1 gave the same figures.

Why the views changed
---------------------

Release 1.2's models stated a ``max_transition`` of about 74 ps at
``core_clk`` and ``reg_clk``, the limit of the cells behind the pins, and
the integration notes told you to keep your clock edge within the models'
limits. The root buffers of both clock trees stand 37 µm up a macro channel
from the pins, and the sign-off's timer adds the slew of that wire to the
edge at the pin. A chip that kept to 74 ps could therefore put more than
the grade's 45 ps of clock slew on the root buffers. The limit stated now is
the largest slew that your timer may read at the pin on the model for every
pin of the block's clock tree, root buffer inputs included, to stay within
45 ps. It is found as for release 2.0.1, and at every corner a ramp at the
pin binds it.

What changed
------------

* Each model's ``core_clk`` and ``reg_clk`` pins carry the limit as their
  ``max_transition``:

  ====== ============ ============ ===================
  Corner ``core_clk`` ``reg_clk``  Release 1.2 stated
  ====== ============ ============ ===================
  SS     39.00 ps     38.95 ps     74.01, 73.96 ps
  TT     38.76 ps     38.72 ps     73.77, 73.72 ps
  FF     38.40 ps     38.35 ps     73.41, 73.36 ps
  ====== ============ ============ ===================

* Each SDC view drives both clock ports by a ramp of the limit
  (``set_input_transition``) in place of the stand-in's
  ``BUFx4_ASAP7_75t_R``.
* The integration notes name the driver to put at each clock pin: a
  ``BUFx4f_ASAP7_75t_R`` or stronger. Of the buffers that the hand-off
  reads on the model (``HB1xp67`` to ``BUFx8``), it is the weakest that
  keeps both pins within the limit at SS, with 33.78 ps at ``core_clk`` and
  34.75 ps at ``reg_clk``. The stand-in ``BUFx4_ASAP7_75t_R`` gives
  38.15 ps at ``core_clk``, within its limit, and 39.10 ps at ``reg_clk``,
  0.15 ps over it.
* ``make eco-handoff`` runs the new procedure ``make handoff-limit-edit``:
  the 1.x procedure, then the limit, timing at the limit, the edit of those
  lines and the read-back. ``make handoff`` (release 1.1) and ``make
  handoff-limit`` (the derivative) write what they wrote before.

With ramps of the limit at both clock ports, setup at SS is +27.56 ps, as
with the stand-in, and hold at FF is +6.87 ps (+5.84 ps with the stand-in).
The least periods are those of release 1.2 to 0.01 ps, so each model's
``minimum_period`` stays. Every sample arc of the models lies within
2.07 ps of the block's timing at the limit and within 2.54 ps at the
stand-in.

What did not change
-------------------

The layout, the netlist, the abstract ``handoff/wou.lef`` and every other
line of the models and SDC views are release 1.2's. The views of the 1.x
procedure on this layout were equal to the committed release 1.2 views,
all ten of them, before the edit, and the edited files differ from them in
two lines each. The period, the clocks, the port budgets and their
reference registers, the input drivers and the output loads of the SDC
views are unchanged.

What stays open
---------------

* The SDC views keep the reference registers of release 1.2. The project's
  constraints, timed at the limit, count the budgets from registers nearer
  the mean arrival there, so a port path of the views reads up to 0.47 ps
  (``core_clk`` at FF) from the block's own timing at the limit. The
  read-back allows each path that difference and no more.
* The views were read back in the open timer alone. Your timer may read
  the lumped clock pin otherwise.
* Only release 1.2's rebuilt check was run on the new views; release 1.2's
  whole sign-off was not run again, since its layout and netlist did not
  change.
* Everything else that release 1.2 left open stays open (Equuleus-WOU
  release 1.2).
