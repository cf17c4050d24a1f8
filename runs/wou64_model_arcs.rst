Model arcs of the derivative left unmatched by the port slacks
==============================================================

The derivative's SS model is written twice by the router's model writer,
with the inputs of a gate that carry one signal timed one by one (the model
that is handed off) and with the router's default, which times them
together. The model comparison of the release 2.0.1 build counts 823
differences at SS, of which 301 port arcs were left unmatched by the ports'
own slacks and were put down to the writer's treatment of inputs that a reset
switches together (run record Hand-off views of the derivative). This record
traces those arcs in a session like the writer's and finds that all but one
come from the router's ordinary timing of one net on two inputs of a gate.

The trace ran on a copy of the release 2.0.1 build's hand-off folder in
``build/h_arcs/handoff`` (layout DEF sha256 ``1f4f7ff7cee4``, database
sha256 ``004703901ced``), at two threads:

.. code-block:: text

   make wou64-model-arcs HANDOFF_DIR=build/h_arcs/handoff THREADS=2

``scripts/model_arc_trace.tcl`` takes the largest unmatched arcs from
``reports/model_settings_SS.rpt`` (three by default, ``W64_MODEL_ARCS``),
times the worst path of each arc's own data edge with both settings through
the procs of ``tools/model_hooks.tcl``, and times the default's path again
one by one, cell by cell. It writes ``reports/model_arcs_SS.rpt`` into the
hand-off folder. The session reads the layout, the SS parasitics and the
model constraints (``lib/wou_SS_model.sdc``) as the writer's session does,
and a model with the inputs together that was written in it equals
``models/wou_SS_together.lib`` of the hand-off at every index point (0
differences in the model comparison).

The three largest arcs
----------------------

Each of the three is the setup arc of a rising bit of ``tl_pasid``. The
model's figures are those of the comparison, and the slack changes are
taken from the trace with the inputs timed one by one less the slack with
the inputs together:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 21 21

   * - Port, setup on a rise
     - Model, one by one
     - Model, together
     - Change
     - Worst slack of both edges moves
     - Worst slack of the rise moves
   * - ``tl_pasid[9]``
     - 20.33 ps
     - 31.78 ps
     - +11.45 ps
     - +1.04 ps
     - +11.446 ps (340.812 to 329.366 ps)
   * - ``tl_pasid[3]``
     - 27.90 ps
     - 38.94 ps
     - +11.04 ps
     - +1.06 ps
     - +10.875 ps (332.687 to 321.812 ps)
   * - ``tl_pasid[5]``
     - 17.82 ps
     - 28.66 ps
     - +10.84 ps
     - +0.89 ps
     - +10.705 ps (343.045 to 332.340 ps)

The comparison matched each arc against the port's worst setup slack over
both edges. That slack is set by the falling bit, which moves by only about
1 ps, so the rising arc was left unmatched. On its own edge every one of the
three lies within 0.17 ps of the model's change, and the whole change is in
the data arrival. The capture clock's required time does not move.

Each path runs from the port through its two input buffers and two
multiplexers of the ingress into ``u_ingress.main_entry[352+n]``, the PASID
field of the input register. Synthesis mapped each multiplexer onto an
``AO32`` cell with the data bit on both ``A2`` and ``A3``, and those two
pins are the inputs that the router times together:

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 14 12 12 12

   * - Port
     - Cell
     - Type
     - Inputs on one net
     - One by one
     - Together
     - Change
   * - ``tl_pasid[9]``
     - ``_078898_``
     - ``AO32x2_ASAP7_75t_L``
     - ``A2``, ``A3``
     - 48.590 ps
     - 54.130 ps
     - +5.540 ps
   * -
     - ``_078900_``
     - ``AO32x2_ASAP7_75t_R``
     - ``A2``, ``A3``
     - 56.855 ps
     - 62.761 ps
     - +5.906 ps
   * - ``tl_pasid[3]``
     - ``_078880_``
     - ``AO32x2_ASAP7_75t_L``
     - ``A2``, ``A3``
     - 48.407 ps
     - 53.149 ps
     - +4.742 ps
   * -
     - ``_078882_``
     - ``AO32x2_ASAP7_75t_R``
     - ``A2``, ``A3``
     - 62.366 ps
     - 68.499 ps
     - +6.133 ps
   * - ``tl_pasid[5]``
     - ``_078886_``
     - ``AO32x2_ASAP7_75t_L``
     - ``A2``, ``A3``
     - 48.108 ps
     - 53.490 ps
     - +5.382 ps
   * -
     - ``_078888_``
     - ``AO32x1_ASAP7_75t_R``
     - ``A2``, ``A3``
     - 43.992 ps
     - 49.316 ps
     - +5.324 ps

The first cell forms the port entry (``inv_ready_q`` selects between
``tl_pasid`` and ``inv_req_pasid``), and the fan-in of its ``A2`` and ``A3``
is the port alone. The second selects between the port entry and
``u_ingress.skid_entry`` for the input register. Its ``A2`` and ``A3`` carry
the first cell's output, whose start points are the two ports and
``u_ingress.inv_ready_q``. No other cell on the paths moves.

No reset is involved in these arcs. The two inputs timed together are one
net, so they switch together on every edge on which the bit rises, and by the
RTL of the ingress the block captures that edge in function: the input
register loads the port entry at every write beat it takes. The proofs of
the derivative do not cover these nets, which lie outside the ``active`` bits
and the free-line search. The writer adds nothing of its own on these arcs,
since the same session's ordinary timing gives the whole change.

All unmatched arcs
------------------

The same script, run with ``MODEL_ARC_COUNT`` set to every unmatched arc,
gave these counts (reports in ``build/h_arcs``, not committed):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unmatched arcs of the comparison
     - SS
     - TT
     - FF
   * - Listed
     - 301
     - 314
     - 288
   * - Matched by the slack of their own edge
     - 300
     - 313
     - 288
   * - Largest difference of a matched arc from its edge
     - 0.194 ps
     - 0.204 ps
     - 0.201 ps

At SS, 289 of the 301 arcs have on the default's worst path a cell that
takes one net on two or more inputs, as above, on the edge that the port's
worst slack does not show. The hold arcs among them are matched on their own
edge too, for example ``tl_addr[45]`` (+9.89 ps in the model, +9.882 ps on
the fall). The other 12 are hold arcs that move by 2.5 ps or less and are
matched all the same. Their causes are listed below.

What stays unexplained
----------------------

One arc is left at SS and at TT, the setup arc of a rising
``inv_ack_ready``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``inv_ack_ready``, setup on a rise
     - SS
     - TT
   * - Model, one by one and together
     - 167.18 ps and 177.49 ps (+10.31 ps)
     - 93.07 ps and 99.66 ps (+6.59 ps)
   * - Worst slack of the rise moves
     - +4.468 ps, into ``u_context.teardown[36]``
     - +2.786 ps, into ``u_context.teardown[42]``
   * - Cell that takes one net on two inputs
     - ``_068830_`` (``AO221x1``, ``A1`` and ``B1``), +4.200 ps
     - ``_068865_`` (``AO221x1``, ``A1`` and ``B1``), +2.671 ps

At SS the model's one-by-one figure at zero slews (166.87 ps) equals the
session's worst path into ``teardown[36]`` within 0.01 ps, but its figure
with the inputs together (177.17 ps) lies 5.83 ps above the session's own
timing of that path (171.34 ps). That excess belongs to the writer. Scratch
runs of the router in ``build/h_arcs/exp`` (not committed) narrowed it down as
follows. With the setup check of ``teardown[36]`` disabled, the writer's
figure fell to 169.95 ps, 0.18 ps above the session's next path, into
``teardown[42]``. With that one disabled too, it read 168.44 ps until the
check of ``teardown[20]`` was disabled as well, which gives the same 5.84 ps
above that path's 162.60 ps. The paths into ``teardown[36]`` and
``teardown[20]`` pass one slot decoder (``_068708_``, an ``AND4x1`` on
``u_teardown.done_slot``), and the path into ``teardown[42]`` passes
another. The writer's figure stayed at 177.17 ps when eight side inputs of the
cells on the path were disabled one at a time (176.78 ps with eleven
disabled at once), when the end register's scan checks were disabled, and
when the clock-to-output arcs of ``u_teardown.ack_valid_q``,
``u_teardown.slot_held`` or ``core_reset_q`` were disabled. So the gate and the reset behind the excess
were not found, and neither was whether those inputs can switch in one edge
outside reset. The ordinary part of the change, ``A1`` and ``B1`` of one
net, switches together on every handshake of the acknowledgement for the
slot, which by the RTL of the teardown engine is a functional capture. At TT the excess was not traced.

The 12 matched hold arcs at SS without such a cell were not traced further:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Arcs
     - Change of the edge
     - Where the change lies
   * - ``inv_req_valid`` on a rise, ``inv_ack_ready`` on a fall
     - +1.23 ps, +1.21 ps
     - The hold requirement at the end register, with the data arrival
       unchanged
   * - ``tl_addr[46]`` on a fall
     - +0.73 ps
     - The worst path ends at ``main_entry[334]`` with the inputs together
       and at ``skid_entry[334]`` one by one
   * - Nine bits of ``inv_req_pasid``, ``tl_pasid`` and ``tl_addr``
     - 0.32 to 0.62 ps
     - A hold buffer behind the port, whose delay moves with no input of
       its own on one net

Failing inputs
--------------

The trace was run on three bad copies of the SS comparison, and each failed
with exit status 2 from make: one with the table name taken out of an
unmatched line (unparsed line), one without the accounting line, and one
with an unmatched line removed (301 counted, 300 listed).

Not checked here
----------------

Which of the two figures a gate with one net on two inputs really shows was
not checked, for example by a circuit simulation of ``AO32x2`` with ``A2``
and ``A3`` tied. The kit's tables hold one input switching, which is how the
sign-off's timer times every gate. ``make wou64-model-arcs`` traces SS only,
and the TT and FF counts above come from runs of the script by hand.

On release 2.1's hand-off
-------------------------

``make wou64-model-arcs THREADS=2`` on the hand-off of release 2.1's layout
(``build/wou64/handoff`` of the default build folder, final DEF sha256
``52248cb54f6a``), on 2026-12-26, stopped with exit status 2 before timing
any arc::

   Error: model_arc_trace.tcl, 40 model_arc_trace: no trace for a rising_edge cell_rise arc in build/wou64/handoff/reports/model_settings_SS.rpt: inv_ack_valid      rising_edge core_clk #2          cell_rise            545.690     545.150    -0.540  UNMATCHED +0.00 ...

The SS comparison of that layout leaves 349 arcs unmatched (318 at TT, 292
at FF): 249 setup and 53 hold arcs, and 47 clock-to-output arcs, the second
``rising_edge`` arc of outputs such as ``inv_ack_valid``, ``inv_req_ready``
and ``mesh_be[10]``, each 0.54 ps earlier with the default. That is just
over the comparison's tolerance of 0.5 ps, and the ports' own slacks do not
move. The trace takes setup and hold arcs only, so none of release 2.1's
arcs is traced, and ``signoff/pending`` lists the miss. The largest
unmatched setup and hold arcs there are of the same kind as release 2.0.1's
(``tl_valid`` hold +13.12 ps, ``inv_req_pasid[10]`` setup +10.85 ps,
``tl_pasid[12]`` setup +10.75 ps, ``inv_ack_ready`` setup +9.37 ps), and
the integration notes give their figures beside the default's.
