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
   :widths: 22 48 15 15

   * - Run
     - Property
     - Verdict
     - Time
   * - ``reset_active``
     - When more than one ``u_context.active`` bit changed at the last
       edge, ``core_reset_q`` is asserted now.
     - PASS (k-induction)
     - 19 s
   * - ``reset_lines``
     - At most one ``u_buffer.free`` bit is cleared at an edge, and more
       than one is set only while ``core_reset_q`` is asserted.
     - PASS (k-induction)
     - 25 s
   * - ``lines_witness``
     - Refutes that two ``u_buffer.free`` bits never change in one edge
       outside reset, to find such an edge.
     - FAIL, as expected: a trace from reset in which one line is taken and
       another freed in one edge
     - 54 s

So the 64 ``active`` bits change together only in reset, and the free-line
search sees two inputs change in one edge in function, one rising and one
falling, which the sign-off times as two single transitions. On sources
whose core reset is taken from the first synchronizer stage
(``wou64/proofs/bad_reset.patch``), ``reset_active`` and ``reset_lines``
both fail (``slots_under_reset``, ``lines_under_reset``), in 20 and 24 s.

The proof holds only with ``scan_en`` low. In scan shift every edge loads
all 64 bits from the chains, and ``core_reset_q`` is on a chain, so the
capture edge after the last shift can take ``free_index`` from such a
transition with reset released. Equuleus-WOU integration notes, Release
2.0, ask for that capture on the 100 MHz shift clock.

These figures come from ``make wou64-proofs-reset`` and the bad-input runs
at commit 45c9177's sources, run on this machine at 10:30.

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
``wou64/proofs/bad_count.patch`` plants a fault that must break them. The
proof, a k-induction over those invariants with the ingress, the teardown
engine and the register port cut to free outputs, had not concluded when
this release landed: runs of up to 60 minutes ended without a verdict while
the invariants were still being strengthened. Mutant 99 stays a survivor,
and ``make wou64-proofs`` fails until that proof passes. Its last runs,
11:10 to 11:56: ``slot_bindings`` (a free pair of active slots has distinct
PASIDs) timed out at 600 s, and ``slot_count`` ended UNKNOWN after 378 s
with the induction failing on ``link_slot``. In that trace ``match`` has two
bits set while the check's ``bad_match`` reads 0, against the assumption
``!bad_match``. The netlist computes ``bad_match`` correctly, so whether the
trace is shown wrongly or the assumption is not applied under ``multiclock
on`` is not known; it must be settled before the split into ``bindings``
and ``counts`` is relied on. On the planted fault (a reset that leaves every
count at 255) ``slot_count`` fails at step 1, in 167 s.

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
