Proofs of the derivative
========================

The derivative's formal proofs run with SBY on its own sources
(``build/wou64/src``, made by ``make wou64-src``), with the memory macros as
black boxes whose outputs are free, every input port free, and ``scan_en``
assumed low, which is the functional assumption. ``make wou64-proofs`` runs
them all and ``make wou64-proofs-bad`` runs them on sources with a planted
fault, where each must fail. ``make wou64-proofs-reset`` runs the reset
proofs alone, and CI runs it. Each proof has a time limit, and a run that
ends without a verdict is a failure (``wou64/proofs/prove.sh`` reads the
verdict from SBY's status file and compares it with the one expected).
The proofs use SBY's smtbmc engine with Yices 2.7.0, which misjudges one form
of expression (see The solver and the slot match below), so the properties
must not use it.

Reset and the free searches
---------------------------

The start state is free, so it stands for any power-up state, and both
clocks are free (``multiclock on``, with ``core_rst_n`` free between
edges as well). The property module (``wou64/proofs/reset_search.sv``,
bound into ``wou``) arms on the first assertion of ``core_rst_n`` and judges
every ``core_clk`` edge after the next one. It also proves, as steps of the
induction, the order of the two synchronizer stages, that the register
behind them is asserted while the first stage alone is high, that the slots
and lines are reset while the second stage is high and ``core_reset_q``
low, and that ``free_onehot`` is one-hot once a reset has passed.

.. list-table::
   :header-rows: 1
   :widths: 20 46 20 14

   * - Run
     - Property
     - Verdict
     - Time
   * - ``reset_active``
     - When more than one ``u_context.active`` bit changed at the last
       edge, ``core_reset_q`` is asserted now.
     - PASS (k-induction)
     - 18 s
   * - ``reset_lines``
     - At most one ``u_buffer.free`` bit is cleared at an edge, and more
       than one is set only while ``core_reset_q`` is asserted.
     - PASS (k-induction)
     - 34 s
   * - ``lines_witness``
     - Refutes that two ``u_buffer.free`` bits never change in one edge
       outside reset, to find such an edge.
     - FAIL, as expected: a trace from reset in which one line is taken and
       another freed in one edge
     - 49 s
   * - ``pasid_gate``
     - A slot's PASID (``u_context.g_pasid[s].pasid_q``) changes only at a
       ``core_clk`` edge before which ``bind_fire`` and ``bind_onehot[s]``
       were both high.
     - PASS (k-induction)
     - 30 s
   * - ``pasid_gate_scan``
     - The same, with ``scan_en`` free.
     - FAIL, as expected, at step 1
     - 17 s

So the 64 ``active`` bits change together only in reset, and the free-line
search sees two inputs change in one edge in function, one rising and one
falling, which the sign-off times as two single transitions. On sources
whose core reset is taken from the first synchronizer stage
(``wou64/proofs/bad_reset.patch``), ``reset_active`` and ``reset_lines``
both fail (``slots_under_reset``, ``lines_under_reset``), in 20 and 23 s.

The proof holds only with ``scan_en`` low. In scan shift every edge loads
all 64 bits from the chains, and ``core_reset_q`` is on a chain, so the
capture edge after the last shift can take ``free_index`` from such a
transition with reset released. Equuleus-WOU integration notes, Release
2.0, ask for that capture on the 100 MHz shift clock.

These figures come from ``make wou64-proofs-reset``, run from 14:04 to
14:07, and ``make wou64-proofs-bad``, run from 14:00 to 14:03, on the
derivative's sources (RTL and patches unchanged since commit ee42f2d) with the proof files committed with this record. The five
runs of ``make wou64-proofs-reset`` took 148 s together.

The two reset proofs by a second engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the SMT solver was seen to answer wrongly on the slot match (see The
solver and the slot match), ``make wou64-proofs`` also runs the two reset
proofs under ABC's ``pdr``, which does not use that solver, as ``pdr_active``
and ``pdr_lines`` (tasks ``active_pdr`` and ``lines_pdr`` of
``reset_search.sby``, limits of 2,400 s). The SMT runs' ``$onehot0``
checks are lowered by Yosys to a bit count, not to ``x & (x - 1)``, so the
fault seen there does not bear on them directly. Both ran on 2026-12-26
from 15:27, one thread each, on the sources of commit 28aa2f3:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Run
     - Engine
     - Verdict
     - Time
   * - ``pdr_active``
     - ABC ``pdr``
     - PASS
     - 1,565 s
   * - ``pdr_lines``
     - ABC ``pdr``
     - TIMEOUT, undecided
     - 2,403 s

``reset_active`` is so proved by both engines. ``pdr_lines`` is undecided,
so it is a failure of ``make wou64-proofs``, listed in ``signoff/pending``;
``reset_lines`` rests on the SMT solver alone. The limit of 600 s on the
SMT tasks was tried once on ``reset_active`` (PASS in 19 s).

The scan_en assumption
----------------------

The scan chains are stitched after synthesis, so in the RTL ``scan_en``
reaches only the test enables of the clock gates, and ``reset_active`` or
``reset_lines`` would pass with the assumption removed as well. The PASID
gate shows that the assumption is applied under ``multiclock on``. Each
slot's PASID register is clocked by its own gate ``u_pasid_gate``, whose
enable is ``bind_fire & bind_onehot[s]`` and whose test enable is
``scan_en``. The property module samples both the PASIDs and the enables at
every ``core_clk`` edge, and a register on ``core_clk`` takes the values of
the step before the edge, which are the ones that the gate's latch holds
while the clock is high. ``pasid_gate`` proves that a PASID changes only at
an edge for which its slot's enable was high, and ``pasid_gate_scan`` runs
the same property with the assumption left out (``SCAN_FREE``), where it
must fail. Both use the reset proofs' options, with a search depth of 3
because the property is 1-inductive, and leave out the synchronizer steps.

The counterexample of ``pasid_gate_scan`` (``trace.vcd``) shows the test
enable opening the gate of a slot that is not being bound:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Signal
     - Step 0
     - Step 1
   * - ``core_clk``
     - 0
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``bind_fire``, ``bind_onehot``
     - 1, slot 0 only
     - 0, none
   * - ``g_pasid[63]`` gate ``ENA``, ``enable_latched``
     - 0, 1
     - 0, 1
   * - ``g_pasid[63].pasid_clk``
     - 0
     - 1
   * - ``g_pasid[63].pasid_q``
     - 0x40000
     - 0x00000

The failure is reported as ``failed assertion
wou.u_reset_search_check.pasid_hold ... step 1``.

The solver and the slot match
-----------------------------

The induction failure of ``slot_count`` on ``link_slot``, with two bits of
``match`` set while ``bad_match`` reads 0, is a wrong answer of the solver.
None of the three suspected causes holds. The assumption is applied, because
the model's ``$assume`` cell is enabled by ``armed`` at every global step and
smtbmc asserts the assumptions in every step of the induction. ``match`` in
the trace is the same net that ``bad_match`` reads, because the check's port
is connected to ``u_context.match`` in the prepared model and ``bad_match`` is
the reduction of ``match & (match - 1)``. The trace shows what the solver
answered: Yosys' ``sim`` replays the witness (``trace_induct.yw``) on the
prepared model and reports the assumption at ``slot_count.sv`` line 497 as
failed in steps 0, 1 and 3, and smtbmc run again with the witness as its
constraints finds the same trace in 42 s.

The run ``slot_count_repro`` (12:48 to 12:53, UNKNOWN after 326 s) gave the
same trace as the recorded one:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Signal
     - Step 0
     - Step 1
     - Step 2
     - Step 3
   * - ``core_clk``
     - 0
     - 0
     - 0
     - 1
   * - ``u_context.match``
     - slots 62, 63
     - slots 62, 63
     - none
     - slots 62, 63
   * - ``bad_match``
     - 0
     - 0
     - 0
     - 0
   * - ``armed``
     - 1
     - 1
     - 1
     - 1
   * - ``bad_link_slot``
     - 0
     - 0
     - 0
     - 1

With the model's one-state problem fed to Yices directly (680 lines of
SMT-LIB from smtbmc's own encoding, with ``match`` set to slots 62 and 63),
Yices answers ``sat`` with ``match`` = 0xC000000000000000, ``match - 1`` =
0xBFFFFFFFFFFFFFFF and ``match & (match - 1)`` = 0. The fault reduces to a
64-bit vector that is a concatenation of single bits, as ``match`` is in the
model. For such a vector set to two top bits, Yices 2.7.0 finds
``x & (x - 1) == 0`` satisfiable and ``x & (x - 1) != 0`` unsatisfiable,
so it errs in both directions and can hide a failing assertion as well as
weaken an assumption. The same problem at widths 2 to 32, 63, 65 and 128, and
on a plain 64-bit variable, is answered correctly.

``wou64/proofs/pairs_solver.sv`` is the small experiment. It binds 64 slots
as the slot table does, matches a PASID against them, and asserts at every
global step that ``match & (match - 1)`` is non-zero exactly when a bit-serial
search finds two matches:

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - Run
     - Engine
     - Verdict
     - Time
   * - ``pairs_yices``
     - smtbmc yices, ``multiclock on``
     - FAIL at step 0
     - 1 s
   * - ``pairs_yices_single``
     - smtbmc yices, one clock
     - FAIL at step 0
     - 0 s
   * - ``pairs_abc``
     - ABC ``bmc3``, ``multiclock on``
     - PASS
     - 2 s

Both yices traces show ``match`` with slots 62 and 63 set, the masked form 0
and the bit-serial form 1, so the fault does not depend on ``multiclock``.
``make wou64-proofs`` runs ``pairs_yices`` (expected FAIL) and ``pairs_abc``
(expected PASS), so a change of solver is noticed.

The setup was wrong in using that form. ``bad_match`` and ``bad_linked``
now search for a second set bit with a running OR. Earlier verdicts of the
slot count proof that rest on ``bad_match`` or ``bad_linked`` are void.
Of the other properties, only mutant 1's proof uses the form, on the 8-bit
``join_match``, a width that Yices answers correctly in the test above.
Which other forms the solver misjudges is not known.

These runs and the experiment ran from 12:48 to 13:28 on the derivative's
sources (unchanged since commit ee42f2d) with the proof files committed with this record, and ``slot_count.sv``
as it was before this attempt's changes.

Mutant 99
---------

Mutant 99 holds bit 7 of slot 6's count (``u_context.count[55]``) at 0 as
the operand of the increment, so it differs from the design only when slot
6 is counted up while its count is 128 or more, on a 129th link. The
``registers`` run already holds every slot at 128 lines, so no test can
show it. ``wou64/proofs/slot_count.sv`` states the invariants of the slot
table, the buffer's lines and chains, the C3 record and the drain, among
them that every slot's count is at most 128 and that the increment is never
taken at a count of 128 (``limit``, ``increment``), and
``wou64/proofs/bad_count.patch`` plants a fault that must break them.

The proof is a k-induction over those invariants with the ingress, the
teardown engine and the register port cut to free outputs, in two tasks.
``slot_bindings`` proves that a pair of active slots has distinct PASIDs and
that the free slot is one-hot and unbound. ``slot_count`` takes from it
that one slot at most matches, as an assumption, and proves the rest.

Three changes were made to the setup for this attempt. The pair searches of
``bad_match`` and ``bad_linked`` are bit-serial, for the reason given in The
solver and the slot match. The PASIDs of the pair, the chosen slot's count, a
slot's head or tail and a line's owner are selected with a decoded index
instead of an indexed part-select, which kept multipliers in the solver's
problem. ``slot_bindings`` also cuts the buffer, the translation cache, the
miss entries and the drain, whose outputs only delay or allow a binding, so
its model shrinks from about 230,000 cells to 5,700.

.. list-table::
   :header-rows: 1
   :widths: 20 36 22 10 12

   * - Run
     - Setup
     - Verdict
     - Time
     - Ran at
   * - ``slot_bindings``
     - wider cut, indexed PASID select
     - TIMEOUT, one-step induction unanswered
     - 601 s
     - 13:28
   * - ``slot_bindings``
     - wider cut, decoded PASID select
     - PASS (k-induction)
     - 211 s
     - 13:40
   * - ``slot_bindings``
     - as above, ABC ``pdr`` as a second engine
     - TIMEOUT, one of two assertions proved
     - 602 s
     - 13:44
   * - ``slot_count``
     - bit-serial pairs, indexed selects
     - TIMEOUT, one-step induction unanswered
     - 1,802 s
     - 13:28
   * - ``slot_count``
     - bit-serial pairs, decoded selects, limit 3,000 s
     - TIMEOUT, one-step induction unanswered
     - 3,002 s
     - 13:59
   * - ``slot_bindings``
     - final sources
     - PASS (k-induction)
     - 216 s
     - 14:04

The base case of ``slot_count`` passes to depth 3 in both runs, in under a
minute. The solver processes of this attempt took 6,094 s in total, on the
derivative's sources (RTL and patches unchanged since commit ee42f2d) with the proof files committed with this record. The last
two runs used the final ``slot_count.sv``, and the earlier ones differ from
it as the setup column says. The ABC run and the 3,000 s run used copies of
``slot_count.sby``, the ABC one with the shift cells mapped to gates, which
its AIGER model needs.

``slot_count`` is still undecided, so it is a failure, and ``make
wou64-proofs`` keeps failing on it. In both runs the induction's check at
step 2, one step from a state that meets every invariant, was still open
when the limit was reached. No counterexample to induction came out, so
there is no trace that shows which invariant is too weak, and none was
strengthened. Mutant 99 stays a survivor: no test can reach a 129th link,
and the invariants that exclude it (``limit``, ``increment``) are not
proved. ``slot_bindings`` now passes, and it gives ``slot_count`` its
assumption that one slot at most matches.

On the planted fault (``wou64/proofs/bad_count.patch``, a reset that leaves
every count at 255) ``slot_count`` fails on ``count`` at step 1, in 174 s,
at 14:01.

In the witness trace of ``lines_witness``, at the edge after cycle 275,
line 9 is taken for a write that binds slot 4 while the faulted line 0 of
slot 0 leaves, so ``free[9]`` falls and ``free[0]`` rises with
``core_reset_q`` high: the take and the leave are independent branches of
the buffer's line update. The witness assumes every tag invalid (faults
write no fill) and starts from a zero state.

Mutant 1
--------

Mutant 1 holds ``u_buffer.response_hits[65]`` at 0 in the select of the
response's clear of ``u_buffer.waiting[65]``. The resolved and faulted marks
of line 65 have their own copy of that condition and are set as usual, so
only ``waiting[65]`` differs, from the cycle after the response until line
65 leaves, and it is read only by the next state of ``response_hits[65]``.

No legal port sequence that shows the mutant was found, and no phase was
added for it. With the mutant planted as the sign-off plants it, in a
scratch copy of the derivative's sources, the 18 runs of ``make
wou64-bench`` passed. A scratch probe checked in every cycle, for all 128
lines, that no response can reach a line whose mark the mutant would leave
set; it held in those runs and in ``random`` seeds 3 to 42, while line 65
diverged for 6,419 cycles in ``miss``. The probe failed at once on a copy
that frees a miss entry one line early. The sign-off's own proof of the
mutant gave no result.

``make wou64-proof-mutant1`` (``wou64/proofs/mutant1/``) proves that the
mutant's response term for line 65 equals the design's in every state after
reset, with ``scan_en`` low. A shadow bit follows ``waiting[65]`` as the
mutant would, and ghost count trees follow which lines each miss entry
counts. The proof keeps the buffer, the miss entries, the drain and a model
of the header memory's hit and entry bits, and cuts the other units and the
macros to free outputs. A cut to the buffer and the miss entries alone is
too weak: a free ``leave_entry`` can free an entry that line 65 still
counts on, and a bounded search finds that false trace at step 12. It
passed in 127 s with 15 of 15 runs proved, and a cover run reached a state
in which the two bits differ at step 8. On a copy that frees an entry one
line early (``wou64/proofs/mutant1/early_free.patch``) the proof does not
pass and a bounded search from reset finds the mutant taking a second
response for a reallocated entry at step 12 (148 s).

The proof takes ten facts about the slot table, the C3 record and the drain
as assumptions. Each is an assertion of the slot count proof, or follows
from one, so mutant 1 is equivalent only once that proof holds.
That proof is still undecided, so mutant 1 stays a survivor.
``make wou64-proof-mutant1`` was not run in this attempt.
