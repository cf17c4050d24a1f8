Hand-off views of the derivative
================================

Release 2.0's read-back of ``handoff/wou64/`` found three mismatches on the
derivative's layout (final DEF sha256 ``1f4f7ff7cee4``): the SS model stated
a ``max_transition`` of 32 ps on ``core_clk`` and a least period of
1,139.9 ps, and two clock-to-output arcs read late (``wlk_req_valid`` at SS
by 5.09 ps, ``mesh_valid`` at FF by 3.19 ps). This record traces each cause
on the same layout, gives the fix, and records the trials that moved the
clock roots. The hand-off runs were made on the layout of the release 2.0
build, with the scripts of commit e176595 (``make wou64-handoff`` into a
scratch folder, then into ``build/wou64/handoff``), and the views they wrote
are the ones committed in ``handoff/wou64/``.

The writer's warning
--------------------

The router's model writer, at its default, printed at SS:

.. code-block:: text

   [WARNING STA-3432] paths inside, as to u_context.free_index\[2\]$_SDFF_PP0_/D, fail if a
   parent's resets make inputs of gates switch as one. The model lowers the slew limits of the
   ports before them.

The paths it means end at the six ``u_context.free_index`` registers. Their
fan-in in the writer's session (``get_fanin -startpoints_only``) holds the 64
``u_context.active`` bits, the 64 ``u_context.free_onehot`` bits,
``free_valid``, ``core_reset_q``, the 1,280 PASID bits of the slots and 14
single registers of the ingress, TLB and miss units, through 5,853 cells.
Of these, only the ``active`` bits change together in one edge: every one of
them is cleared by ``core_reset_q``, the register behind the core reset
synchronizer (port ``core_rst_n``), and set only one at a time by a bind.
``free_onehot`` is one-hot, so a reset clears at most one of its bits. The
free-line search of the buffer (``u_buffer.free``, 128 bits that a reset
sets at once) feeds ``u_buffer.line_candidate`` and is not in this fan-in,
and the writer names no path of it. Holding ``core_rst_n`` or ``reg_rst_n``
at 1 by case analysis in the writer's session left the warning and every
figure of the model unchanged, so the writer judges from the registers'
shared synchronous reset, not from the port.

The writer gives no path report of its own timing. Its figures, and those of
the same session's ordinary timing, are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``core_clk``, derivative's layout
     - SS
     - TT
     - FF
   * - Least period stated by the writer, inputs together
     - 1,139.94 ps
     - 794.12 ps
     - 635.26 ps
   * - Least period stated by the writer, inputs one by one
     - 1,018.82 ps
     - 718.36 ps
     - 585.16 ps
   * - Least period of the block's timing session
     - 1,018.76 ps
     - 718.37 ps
     - 585.18 ps
   * - ``core_clk`` pin limit stated, inputs together
     - 32.00 ps
     - 73.15 ps
     - 72.76 ps

Timed one by one, the worst paths into ``free_index[5]`` and
``free_index[2]`` have +119.46 ps and +128.30 ps of setup slack at SS at
1,111 ps. Timed together they fail: the writer's period of 1,139.94 ps is
28.94 ps over the clock, which is why it warns at SS and lowers the pin
limit there, while at TT and FF the longer period still fits the clock and
it warns of nothing. With the ``free_index`` endpoints set false in a
scratch session, the warning and the lowered limit went away, and the
together period at SS fell to 1,113.08 ps, so other reset-cleared paths are
also timed slower by that setting, though none that the writer judges to
fail.

Release 1.2, at 48 slots, has no warning: its writer stated 1,083.66 ps at
SS with the inputs together against 1,083.44 ps in the block's session, and
at 48 slots the least period is set by other paths. The worst 48-slot path
into ``free_index[3]`` has +63.8 ps one by one, less than at 64 slots, so
the slack alone does not say why 64 slots fail. The writer's together delay
grows with the number of inputs of each gate that switch in one edge, and at
64 slots the search's gates take more ``active`` bits each. That is an
inference from the structure, since the writer reports no per-path figure.

The proof and the setting
-------------------------

The proof that more than one ``active`` bit changes at an edge only while
``core_reset_q`` is asserted, in functional use, is in run record Proofs of
the derivative. With it, the models are written with the router's setting
that times the inputs of every gate one by one (``tools/model_hooks.tcl``),
which is how the sign-off times the block.

Both models are written at every corner and compared arc by arc, at the
index points that both hold (``scripts/liberty_compare.py``,
``reports/model_settings_CORNER.rpt``). The writer's session also writes
each port's worst slack with both settings, and an arc change counts as
accounted for by the port's own paths when the port's slack moves by as much
(within 0.5 ps or a quarter of the change):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Differences of 0.005 ps or more
     - SS
     - TT
     - FF
   * - All
     - 823
     - 855
     - 839
   * - Clock pins: least period and pin limit
     - 3
     - 2
     - 2
   * - Port arcs matched by the port's own slack
     - 519
     - 539
     - 549
   * - Port arcs not matched
     - 301
     - 314
     - 288

The clock pins' entries are the writer's reaction to the reset analysis
above. The matched port arcs come from the router's ordinary timing of gates
whose inputs carry one port signal: at SS, ``tl_pasid[13]``'s hold
requirement is 26.54 ps larger with the inputs together, and its hold slack
in the same session falls by 26.44 ps, because an ``AO32x2`` that takes the
bit on two inputs reads 25.65 ps with both switching and 38.79 ps one by
one, the figure that the sign-off's timer gives. The unmatched ones are
setup and hold arcs of input buses (``tl_pasid``, ``tl_addr``,
``inv_req_pasid``, ``inv_ack_ready`` and others), up to 11.45 ps at SS,
whose ports' slacks move by 1 ps or so in the ordinary timing. They follow
the writer's treatment of inputs that a parent's reset switches together,
by the wording of its warning. That is an attribution, not a proof: the
proof covers the ``active`` bits, and these arcs lie outside it. The
sign-off times every one of those paths one by one, and the one-by-one
model agrees with the block's timing within 2.6 ps at every sample port.

Clock-pin limit
---------------

``scripts/handoff_clock_slew.tcl`` finds, at each corner, the largest slew
at each clock pin that keeps every clock-tree pin within the grade's 45 ps.
It bounds it two ways and takes the lower: a ramp at the port, which the
chip's timer reads on the model as it is, and the stand-in's family of
drivers (``BUFx4`` to ``HB1xp67`` with slow edges into them), read on the
model where the block's tree passes 45 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner, clock
     - Ramp bound
     - Driven bound
     - Limit
     - Stand-in on the model
     - Stand-in, block's port
     - Stand-in, slowest tree pin
   * - SS ``core_clk``
     - 38.398
     - 42.937
     - 38.39
     - 39.314
     - 35.887
     - 41.886
   * - SS ``reg_clk``
     - 38.359
     - 42.868
     - 38.35
     - 38.141
     - 35.037
     - 40.719
   * - TT ``core_clk``
     - 38.145
     - 41.514
     - 38.14
     - 25.462
     - 24.460
     - 35.233
   * - TT ``reg_clk``
     - 38.110
     - 41.777
     - 38.11
     - 24.736
     - 23.939
     - 32.117
   * - FF ``core_clk``
     - 37.754
     - 41.720
     - 37.75
     - 18.415
     - 18.487
     - 33.523
   * - FF ``reg_clk``
     - 37.725
     - 41.608
     - 37.72
     - 17.914
     - 18.140
     - 31.410

All figures are in ps. The ramp binds at every corner and its binding pin is
the root buffer's input, ``clkbuf_0_core_clk/A`` and ``clkbuf_0_reg_clk/A``.
The sign-off's timer adds the slew of the wire from the pin to the root
buffer to a ramp at the port: at SS a ramp of 0 ps reads 6.60 ps at the root
buffer and one of 38.40 ps reads 45.00 ps. That wire runs 37.6 µm on M7 up
the channel between two south-row macros, in whose foot the clock pins sit.
A driver reads differently: the stand-in gives 35.9 ps at the block's port
and 41.9 ps at the root buffer, and the chip's timer reads 39.3 ps on the
lumped pin.

The limit goes into the models' clock pins and, as input transition, into
the SDC views. With ramps of the limit at both clock ports the block keeps
its slack at every corner and mode (setup +92.24 ps at SS, hold +11.23 ps
at FF, the same as with the stand-in), and the views read back at the limit
with every sample arc within 1.94 ps. At SS the stand-in's 39.31 ps is
0.92 ps over the ``core_clk`` limit, and the read-back fails on it. A
``BUFx4f_ASAP7_75t_R`` at the pin gives 34.97 ps on the model at SS and a
``BUFx5_ASAP7_75t_R`` 32.42 ps, so a chip can meet the limit with one size
up from the stand-in.

Two trials tried to raise the limit, each as a whole layout of the
derivative's netlist in a scratch folder, not committed:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Trial
     - Result
     - Why
   * - Root buffers moved to their pins after the tree is built
     - The legalizer put ``clkbuf_0_core_clk`` back at (113.08, 36.99) µm,
       37 µm from the pin; ramp bound 38.41 ps at SS; setup +29.5 ps at SS
       and hold +10.9 ps at FF by the sign-off's slack check
     - No row lies within 35 µm of the south edge there: the channel
       blockage and the macro row's end blockages cover it.
   * - The pin nets on a rule of twice the width on M6 and M7
     - The router tapered the whole M7 run from the pin to default width;
       setup +85.5 ps and hold +8.8 ps by the router's timer
     - A wire that starts at a pin is routed at the pin's width.

So raising the limit needs rows at the foot of the clock channel for the
two root buffers, or the clock pins moved to where rows reach the edge.
Both change the floorplan, which would make a release 2.1 on a new layout,
and neither was done here.

Long clock-to-output arcs
-------------------------

``mesh_valid``'s latest path at FF runs from ``u_core_reset_sync.stage2``
through the output gating to the port. The router's timer and the sign-off's
timer read it alike on the same netlist and parasitics: 319.64 ps and
319.72 ps at the port. The difference lay in the read-back. It took the
block's figure from the clock pin on by subtracting the clock port's row,
and the open timer counts into that row (10.10 ps) the wire from the pin to
the root buffer as well, which the router's report shows apart (6.78 ps for
the driver and 3.31 ps for the wire). The model's arcs start at the pin and
hold that wire. The SS arcs carried the same 4.5 ps of wire.

The read-back now counts every figure from its sources, drivers included,
for the block and for the chip alike:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Model against the block, stand-in
     - Release 2.0
     - Release 2.0.1
     - Tolerance
   * - ``wlk_req_valid`` clock to output, SS
     - +5.09 ps
     - +2.51 ps
     - 5.25 ps
   * - ``mesh_valid`` clock to output, FF
     - +3.19 ps
     - +0.97 ps
     - 3.20 ps
   * - Largest difference of any sample arc
     - +5.15 ps
     - +2.58 ps
     -

Release 1.2's committed views read back with the corrected script with no
mismatch, their FF clock-to-output arcs within 0.72 ps.

Views and read-back
-------------------

The read-back of the new views (``reports/readback.rpt``) passes every item
but one, found twice: at SS the stand-in gives 39.31 ps at the ``core_clk``
pin against the limit of 38.39 ps, once in the script's own check of the
limit and once in the chip session's limit report. The clock pins driven at
the limit itself read a slack of -0.00 ps from rounding, which the check
takes as met. The stand-alone constraints equal the project's at the limit
to 0.000 ps at 24 endpoints in each corner and mode, and both periods of
each model lie within 0.01% of the block's.

Each new check was run once on a bad input and failed: the model edit on a
model without the writer's stamp and on one with two ``max_transition``
lines in the ``core_clk`` pin, the model comparison on a model with
``mesh_valid``'s pin taken out, and the read-back on a copy whose hold
report at the limit read -1.50 ps at FF.

Not checked here: the views were read back in the open timer alone, and a
chip's own timer may read the lumped clock pin otherwise.
