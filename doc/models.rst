Protocol models
===============

The ordering, translation and teardown rules of ``wou`` are checked in two
Murphi models before the RTL of the context, buffer, drain and teardown units
is written. The message model follows writes, walks, invalidations and mesh
credits as messages, each handled in one atomic step. The pipeline model
follows the same protocol cycle by cycle through stages I and C1 to C6, with
the tables that the pipeline reads and writes. Both are checked with Rumur,
an explicit-state model checker, at the smallest sizes at which requests meet
on one slot, line, miss entry or epoch.

Each rule that the models needed is a constant in the model source. At 1 the
rule is in force and the model passes. At 0 the checker must find a
counterexample, which is kept as a stimulus for the testbench (see
Model counterexamples in the test cases).

Running the models
------------------

You run both models from the repository root with ``make model``, which needs
the ``rumur`` package and a C compiler and installs nothing. It is not part of
CI. ``make model-rules`` removes each rule in turn and fails if any removal
goes unnoticed.

============================== =================================================
Target                         Result
============================== =================================================
``make model``                 Both models pass with every rule in force.
``make model-rules``           Every rule removed gives a counterexample.
============================== =================================================

The checkers are generated into ``build/model`` and compiled with ``-O2
-mcx16``. The passing runs use two threads. The runs with a rule removed use
one thread, so that the search is breadth-first and the counterexample is a
shortest one. A run is cut off after 300 s and then fails. The log of each
run, with its full trace, stays in ``build/model``.

Message model
-------------

The message model (``model/murphi/wou_messages.m``) contains:

* two PASIDs that write one-beat and two-beat writes to one virtual page,
* one slot, so that the two PASIDs take turns in it and the slot is rebound,
* two buffer lines with their lists, two miss entries and one translation
  cache entry,
* an ingress queue of two items in handshake order (beats and invalidations),
* a walker that answers each outstanding request in any order, with a page
  or a fault,
* one mesh credit and a drain that sends one write at a time,
* three epochs, with the cache flushed before an epoch wraps.

A physical page is named by the PASID and epoch that it was walked for, so a
flit that carries any other page is a data error. Each write carries its
sequence number within its PASID, and each invalidation counts the earlier
writes of its PASID that have not left.

A message that the receiving state does not expect is an assertion: a walker
response for an entry that is not walking, a second request on a tag, a
second beat without an open write, a credit returned with the counter full,
and a beat that finds no slot, line or miss entry.

The model checks:

========================= ======================================================
Property                  Check
========================= ======================================================
Ownership                 Every listed line is on exactly one list, of the slot
                          bound to its PASID. A waiting line has one walking
                          entry of its own slot, epoch and page.
Data                      Every translated line and every flit holds the page of
                          its own PASID and epoch. A hit is checked the same way.
                          A valid domain ID is of the slot's current epoch.
Order                     Writes of one PASID leave in handshake order. An
                          acknowledgement is given only when every earlier write
                          of its PASID has left, and is never held by later writes.
Deadlock                  From every reachable state a state with no write, beat
                          or invalidation left is reachable (Rumur liveness), and
                          no state is stuck.
========================= ======================================================

The walker and the mesh are fair in the sense of the liveness check: a state
from which progress needs a walker response or a credit counts as live.

Pipeline model
--------------

The pipeline model (``model/murphi/wou_pipeline.m``) has one rule, a
``core_clk`` cycle, in which every stage moves at once from the state at the
start of the cycle. The inputs of the cycle are a beat or an invalidation on
the west and north edges, a walker response and a mesh credit. It contains:

* stage registers I, C1, C2 and C3 for beats and invalidations, C4 for the
  pick, C5 for the read of each half and C6 for the flit,
* two slots with state, PASID, head, tail, listed and held line counts and
  domain valid bit, and the epoch of each slot,
* two lines with state, next pointer, beat count and page, and two miss
  entries keyed on slot and epoch,
* one translation cache entry (valid, slot, epoch, page), read in C1 and
  compared in C2,
* the slot and line candidates, computed a cycle ahead,
* the pending epoch write of u_ctx and the pending domain write of u_domain,
  each of which needs its single port,
* three PASIDs, so that a third PASID must rebind a slot, three epochs per
  slot and one mesh credit.

It has the stalls and bypasses that the specification states and no others:

* ``tl_ready`` is low unless free lines and takeable slots exceed the first
  beats in I and C1, and free miss entries exceed the first beats in I to C3,
  and it is low in the cycle after an invalidation's handshake,
* ``wlk_rsp_ready`` is low when C1 holds a first beat, so a fill never meets a
  lookup,
* the pop-and-link bypass,
* the candidates masked with the slot and line of C1 in the same cycle,
* a join to a responded entry is translated at once, and a join in the
  cycle of the entry's last departure holds the entry,
* a join in the cycle of the response takes the response's result.

The RTL differs from the model in two of these stalls. It keeps
``wlk_rsp_ready`` high and stalls C1 for the cycle of a fill instead, and it
lowers ``tl_ready`` in the cycle in which ``inv_req_ready`` is high rather
than in the cycle after the invalidation's handshake. Both still keep a fill
apart from a lookup and a write apart from an invalidation in one cycle,
which is what the model relies on, but the model has not been run with the
RTL's form of them.

The properties are those of the message model, checked as assertions in the
cycle where the event happens, plus: a slot candidate is takeable when it is
used, and a line candidate is free when it is used.

Each run is bounded at four writes and one invalidation, with at most two
writes of one PASID outstanding (three in the message model). When they are spent
and the block is idle, the run starts again from reset, so a state that is
not idle and has no way forward shows as a deadlock (Rumur's stuttering
check).

Sizes and run times
-------------------

========================= ============== =========== ======== ===============
Model                     States         Rules fired Time     Threads
========================= ============== =========== ======== ===============
Message model             2,103,615      6,630,806   30 s     2
Pipeline model            1,588,687      4,263,670   157 s    2
========================= ============== =========== ======== ===============

The figures are from the ``make model`` run that accompanies this version of
the models, with Rumur 2025.02.02. The runs of ``make model-rules`` take from
under a second to 13 s each.

What the models leave out
-------------------------

The models are small, and some of the block is not in them:

* Both models use one virtual page and one cache set. Set index, way
  replacement and the tag and translation SRAM fields are not modelled.
* The message model has one slot and the pipeline model two, so the LRU
  order of reuse is replaced by the lowest eligible slot.
* The flush before an epoch wrap is one atomic step. The 256-cycle sweep,
  the reset sweep and ``CONTROL.flush`` are not modelled.
* The byte enables, data, halves and beat-rule errors of the west edge, the
  register port, counters and fault capture are not modelled.
* The head-ready bit of each slot is taken from the state of the head line in
  the same cycle, not kept as a separate register.
* The pipeline model's liveness check was removed because Rumur's liveness
  pass on 1.6 million states did not end in 300 s. Deadlock is checked there
  as stuck states only, so a livelock of the pipeline would not be found.
  The message model checks liveness in full.
* The pipeline run is bounded at four writes and one invalidation, so a
  hazard that needs two invalidations in flight or a third write behind
  two others is checked only in the message model, and only at its level of
  detail.
* Resets, scan and the register clock domain are not modelled.

Rules settled by the models
---------------------------

The rules below are written so that the specification can adopt them as they
stand.

#. Each slot's epoch is held in the slot registers and is read and
   incremented there in C1, in the cycle of the bind or of the invalidation's
   match, so the next beat in C1 sees the new epoch. The copy in u_ctx is
   not read by C1. (The RTL writes the copy one cycle later, which the
   model's same-cycle write does not show. The copy is read only for walker
   requests.)
#. A line counts as held by its slot until its last flit is sent or it is
   retired, and the slot's tail register keeps that line until then.
#. A line that joins a miss entry in the cycle of the entry's walker response
   takes that response's page or fault.
#. A pending domain write is dropped when its slot's epoch changes before the
   write takes the u_domain port.
#. A beat that binds a slot is a miss whatever the tags hold, and its miss
   entry records the slot's new epoch.
#. When the drain pops the last line of a list in the cycle in which C1 links
   a new line to it, the head takes the new line.
#. The slot candidate and line candidate are masked with the slot and line
   that C1 takes in the same cycle.
#. ``tl_ready`` is low unless the free miss entries exceed the first beats in
   stages I to C3.
#. A miss entry stays responded until its last line has left, and a line that
   joins a responded entry is translated in C3 at once.
#. Miss entries are keyed on slot, epoch and page, and a response fills the
   cache and records the domain ID only if the slot's epoch still equals the
   entry's.
#. An invalidation enters C1 in handshake order with the writes and does its
   match, epoch write and tail record there.
#. Every epoch write clears the slot's domain valid bit in the same cycle.
#. An invalidation whose slot's tail line leaves in the cycle of the
   invalidation's match counts that line as left.
#. A faulted line passes through C4, C5 and C6 like a write and is retired in
   C6 without a flit or a credit, so it never overtakes an earlier line of its
   PASID in the drain.

Rules 1, 13 and 14 are new. Rule 1 replaces the read-modify-write of the
epoch in u_ctx, which the specification implies and which can't finish in
one cycle on a single-port SRAM. Rule 13 closes a deadlock that the pipeline
model found with every stated rule in force: the acknowledgement waited for a
line that had already left. Rule 14 closes an order fault that it found next:
a faulted line retired at the pick while the earlier write of its PASID was
still in C5.

A block-wide epoch counter was tried in the pipeline model as an alternative
to rule 1, with the new epoch taken from the counter and written to u_ctx in
C1. The model rejected it: a slot that keeps its epoch across the counter's
wrap gets a cache fill after the flush, and a later rebind gives the slot the
same epoch again, so the new PASID hits the old translation.

Points the specification leaves open
------------------------------------

The models had to decide the following, which the specification does not
state:

* A two-beat write takes its place in the order of writes and invalidations
  at the handshake of its first beat. An invalidation may be taken between
  the two beats, and its acknowledgement then waits for the second beat and
  the write's departure.
* A join in C3 in the cycle in which the entry's last waiting line leaves
  keeps the entry. The specification states this for joins in general. The
  pipeline model needed it in the same cycle as a retirement at the pick.
* ``tl_ready`` counts every first beat in stages I to C3 against the free
  miss entries, whether it will hit, join or allocate. With one entry free,
  every write waits until the entries drain. The same holds for slots: when
  no slot can be taken, a write of a PASID that already holds a slot waits
  too. Both follow the specification and cost throughput only.
* The cycle that an epoch write takes from ingress is not needed once rule 1
  is adopted. The pipeline model keeps ``tl_ready`` low in the cycle after
  an invalidation's handshake, as stated, and does not depend on it.

Counterexamples with a rule removed
-----------------------------------

Each line gives the model, the rule removed, the length of the shortest
counterexample in steps (messages or cycles) and what it shows. The test
case names refer to Model counterexamples in the test cases.

.. list-table::
   :header-rows: 1
   :widths: 12 22 7 59

   * - Model
     - Rule removed
     - Steps
     - Counterexample
   * - Message
     - Entry keyed on epoch (10)
     - 6
     - A write behind an invalidation joins the walk of the earlier write's
       epoch (``mc_join_old_epoch``).
   * - Message
     - Response epoch check (10)
     - 5
     - A walk that was requested before an invalidation records its domain ID
       after it (``mc_late_domain``).
   * - Message
     - Invalidation in order (11)
     - 3
     - An invalidation matched at its handshake misses an earlier write still
       in stage I and is acknowledged at once (``mc_inv_passes_write``).
   * - Message
     - Held to last flit (2)
     - 7
     - The acknowledgement is given when the earlier write is popped, before
       its flit is sent (``mc_ack_before_flit``).
   * - Message
     - Responded entry (9)
     - 5
     - A write joins an entry that has already answered with a fault and waits
       forever (``mc_join_after_fault``).
   * - Pipeline
     - Epoch in registers (1)
     - 8
     - An invalidation one cycle behind a bind of its slot reads the old epoch
       from u_ctx, its increment is lost, and the next write hits the earlier
       walk's translation (``pc_epoch_behind_bind``).
   * - Pipeline
     - Held to last flit (2)
     - 8
     - The acknowledgement is given in the pick cycle, two cycles before the
       earlier write's flit (``pc_ack_in_drain``).
   * - Pipeline
     - Join in the response cycle (3)
     - 6
     - A line that joins in C3 in the cycle of the response is left waiting on
       a responded entry (``pc_join_in_response``).
   * - Pipeline
     - Drop stale domain write (4)
     - 7
     - A domain write that waits for u_domain behind an invalidation is written
       after the epoch change (``pc_domain_after_inv``).
   * - Pipeline
     - Binding beat misses (5), with rule 1 also removed
     - 16
     - A third PASID rebinds a slot, reads the old epoch and hits the old
       PASID's translation (``pc_rebind_hit``). With rule 1 in force and rule 5
       removed, the one-thread search found no counterexample before it was
       cut off at 300 s, so that run is unfinished, not a pass.
   * - Pipeline
     - Pop-and-link bypass (6)
     - 7
     - The only line of a PASID is popped as C1 links the next one, and the
       list loses its head (``pc_pop_and_link``).
   * - Pipeline
     - Masked candidates (7)
     - 4
     - Two first beats in consecutive cycles take the same line
       (``pc_same_line``).
   * - Pipeline
     - ``tl_ready`` covers C3 (8), with one miss entry
     - 7
     - A second cold write, taken while the first was in C1, reaches C3 with
       no free entry (``pc_entry_shortage``).
   * - Pipeline
     - Responded entry (9)
     - 7
     - A write that read the cache before the fill joins the responded entry
       and is never translated (``pc_join_after_response``).
   * - Pipeline
     - Entry keyed on epoch (10)
     - 13
     - A write behind an invalidation joins the earlier write's responded
       entry and leaves with the old page (``pc_join_old_epoch``).
   * - Pipeline
     - Invalidation in order (11)
     - 3
     - An invalidation matched at its handshake finds no slot while the
       earlier write is in stage I (``pc_inv_passes_write``).
   * - Pipeline
     - Domain cleared at the epoch write (12)
     - 8
     - A domain ID recorded just before an invalidation stays valid after
       the epoch change (``pc_domain_not_cleared``).
   * - Pipeline
     - Tail leaving at the match (13)
     - 11
     - The invalidation records a tail line that leaves in the same cycle and
       is never acknowledged (deadlock, ``pc_tail_leaves_at_match``).
   * - Pipeline
     - Faulted line through the drain (14)
     - 10
     - A faulted line is retired at the pick while the earlier write of its
       PASID is in C5 (``pc_fault_overtakes``).
