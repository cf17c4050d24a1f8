Equuleus-WOU design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show, each with its
failing case. A second review took the fixed plan through the pipeline's
hazards and the grade. The plan was fixed after each review. Equuleus-WOU
plan holds the fixed design, and Equuleus-WOU interface, section Collisions
holds the outcomes that the testbench checks.

The table keeps each finding under its own number. Bench runs are named by
their ``+test=`` argument, with the phase that the run prints in quotes. The
reference model checks every run at the ports. The message model
(``wou_messages``) and the cycle model are the Murphi models run by ``make
model``. A rule switch set to 0 in the message model must give the case's
counterexample. Sign-off runs and layout runs are recorded under runs/. A
cover marked planned does not exist yet, and none of the covers below has
been run against the RTL so far.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - One-beat writes stream to a cold page. The beat that reads the tags in
       the cycle before the fill misses and joins the entry after the
       response has translated its lines. It waits forever, the entry never
       frees and the buffer fills.
     - Serious
     - An entry stays responded (page or fault) until its last line leaves.
       A later join is translated in C3 at once, and a join in the
       response's cycle holds the entry.
     - ``miss``, "walker response in each cycle of a cold-page stream".
       Message model, ``RULE_RESPONDED_ENTRY``. Cycle model (planned).
   * - O2
     - PASID P's only line is popped in the cycle in which C1 links P's next
       line. The head is set from the popped line's empty next pointer and
       the new line is lost.
     - Serious
     - The pop-and-link bypass is part of the one-cycle C1 loop.
     - ``slots``, "two PASIDs alternating at full rate". Cycle model
       (planned). Placed timing of the C1 loop from the first placement
       (planned).
   * - O3
     - Slot 9 (PASID P, epoch 3) is rebound to Q. Q's first beat reads epoch
       3, and P's tag in the same set matches valid, slot, epoch and page,
       so Q's data goes to P's page.
     - Serious
     - A beat that binds a slot is a miss whatever the tags hold, and its
       entry records the new epoch.
     - ``slots``, "rebound slot writes the old PASID's page".
   * - O4
     - The reuse candidate is computed a cycle ahead. A beat that links to
       slot 9 in C1 is not seen, and the next cycle rebinds slot 9 under its
       line.
     - Serious
     - The candidate is masked with the C1 match of the same cycle.
     - ``slots``, "every slot bound and one line free". ``mix`` (96
       PASIDs over 64 slots). Cycle model (planned).
   * - O5
     - Nine misses to new pages within one walker round trip. The ninth line
       reaches C3 with all eight entries busy and nothing to stall it there.
     - Serious
     - ``tl_ready`` is held low unless lines and entries cover every write
       from stage I to C3.
     - ``miss``, "more cold pages than miss entries, slow walker".

Limits, errors and resets
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A's walk (epoch 7) has returned and A is still buffered. An
       invalidation moves the epoch to 8. Write B to the same page joins A's
       entry, takes the old page and leaves after the acknowledgement.
     - Serious
     - Entries are keyed on slot, epoch and page. A response fills and
       records the domain only if the epoch is unchanged.
     - ``invalidate``, "invalidation between a walk response and the
       departure of its lines". Message model, ``RULE_JOIN_EPOCH``.
   * - L2
     - A beat of P waits in stage I with the buffer full while an
       invalidation of P finds no slot and no write in C1 to C3 and is
       acknowledged first. Likewise for a beat that binds a slot in the
       cycle of the invalidation's match.
     - Serious
     - The invalidation enters the write pipeline in handshake order and
       does its match, epoch write and tail record in C1.
     - ``invalidate``, "invalidation in each cycle around a write of its
       PASID" and "invalidation with the buffer full". Message model,
       ``RULE_INV_IN_ORDER``. Cycle model (planned).
   * - L3
     - The free line is computed a cycle ahead. A beat that takes the last
       free line in C1 is not seen, and the next beat gets the same line.
     - Serious
     - The free line is masked with the line taken in C1 in the same cycle.
     - ``slots``, "every slot bound and one line free". Cycle model
       (planned).
   * - L4
     - ``core_rst_n`` alone in mid-traffic with eight walks and every credit
       out. A new miss after reset gets tag 0 and takes the old tag-0
       response. The credit counter restarts at 16 with 16 flits still in
       the mesh. Registered readies are high in the cycle the reset is
       asserted.
     - Serious
     - Ready and valid outputs drop when reset is asserted. The partners of
       every ``core_clk`` port are reset with ``core_rst_n``. Each reset has
       a stated minimum length.
     - ``reset_core``, ``reset_reg`` and ``reset_both``, each at the
       minimum length, in mid-traffic, with an access in the first cycle
       after the reset.
   * - L5
     - Slot 9 is rebound from Q (domain 0x0042) to P, whose first walk
       carries domain 0x0042 as valid. A response older than an
       invalidation still writes its domain after the epoch change.
     - Serious
     - Every epoch write clears the domain valid bit. A response's domain
       is written only if the epoch is unchanged.
     - The reference model's check of ``wlk_req_did_valid`` on every walker
       request, in every run. ``invalidate``, "response and invalidation in
       neighbouring cycles". Message model, invariant "domain ID is of the
       current epoch".

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Each rail fed at single M9 points on a 50 µm bump pitch, with about
       1.2 W/mm² over the block and 2.4 W/mm² over the south row. A case
       measured on this kit read 2.7% at 1.6 W/mm².
     - Serious
     - The feed points are the M9 strap segments under each 16 µm pad. The
       grid is widened over the south row, and the drop is estimated by
       region before routing.
     - Sign-off IR check with the stated macro powers (planned). Regional
       estimate recorded under runs/ before routing (planned).
   * - B2
     - Mirrored pairs in the north row leave channels of about 10 µm of
       rows, under the 14 µm that gets taps, and the plan put hold buffers
       and the compare there.
     - Serious
     - Narrow channels carry routing only, under a placement blockage. The
       compare, hold buffers and miss handler sit in the rows below.
     - Floorplan check in CI (keep-outs, macro orientation), planned.
       Sign-off placement check for taps (planned).
   * - B3
     - ``cells = 100000`` lets a synthesis of 110,000 cells pass against a
       requirement of about 50,000.
     - Not changed
     - The limit is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. The count is reported against
       ``NUM_SLOTS`` at each synthesis.
     - Size at each synthesis in the run table under runs/ (planned).
   * - B4
     - At SS the aged late derate reaches the capture clock of hold checks,
       while the requirements check hold unaged.
     - Minor, not changed
     - Aging on data paths only would leave the launch clock unaged in
       setup, which is optimistic. The pessimistic check is kept. Hold is
       unaged at TT and FF.
     - Sign-off slack at every corner (planned).
   * - B5
     - The pick in one cycle: a 64-way round robin, a 64-to-1 head select,
       about 200 µm of wire and 50 ps of macro setup come to about 1.3 ns at
       SS.
     - Serious
     - The pick is registered in its own stage (C4), with a head-ready bit
       per slot. Hit latency is six cycles.
     - ``workload``, ``FIGURE hit_latency_cycles``. Placed timing at SS of
       the drain stage (planned).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The epoch write takes more than one cycle on the single-port context
       memory. Slot S held PASID 0x00010 at epoch 7 with page V cached.
       PASID 0x00110 (same low byte, so the same set) takes S and sends two
       one-beat writes to V back to back. The second reads epoch 7 and hits
       the old process's translation.
     - Serious
     - Every pending epoch write forwards its slot and new epoch to the C2
       compare until the write lands. The epoch write takes its cycle from
       ingress.
     - ``slots``, "rebound slot writes the old PASID's page" (this case)
       and "write directly behind an invalidation". Cycle model (planned).
   * - S2
     - An invalidation is acknowledged while a write of its PASID is still
       in the drain (line popped, one flit waiting for a credit). The slot
       looks empty and may be reused.
     - Serious
     - A line counts as held by its slot until its last flit is sent or it
       is retired. The invalidation records the youngest held line, listed
       or not.
     - ``slots``, "slot held until its last flit leaves" (an invalidation
       and a new PASID while the last flit waits for a credit). Message
       model, ``RULE_HELD_TO_LAST_FLIT``.
   * - S3
     - A line that joins a miss entry in the cycle of the walker response is
       never woken, because the pop computed head-ready without it.
     - Serious
     - A join in the response's cycle takes the response's result, and a
       pop computes head-ready with that cycle's marks and responses
       included.
     - ``miss``, "second line joins around the response". Cycle model
       (planned).
   * - S4
     - A delayed walker response restores a domain ID that an invalidation
       has just cleared.
     - Serious
     - A pending domain write is dropped when its slot's epoch changes. A
       fill and an epoch write in one cycle go epoch write first.
     - ``invalidate``, "response and invalidation in neighbouring cycles".
       Message model, invariant "domain ID is of the current epoch".
   * - S5
     - The macros have a typical view only. After 5% OCV their 10% derate
       leaves 1.10 / 1.05 = 1.048 to cover typical to SS, while the kit's
       cells slow by about 1.5. SRAM paths can pass sign-off and fail in
       silicon.
     - Serious
     - At SS the typical macro delays and setups are scaled by the kit's
       SS-to-TT cell delay ratio, then by OCV and aging. The macro derate
       script gives a median of 1.51 over the SRAM-flavour cells (1.44 over
       RVT), and the grade script uses 1.51, so the SS macro derate is
       1.51 × 1.05 × 1.04 = 1.649. An SRAM read then costs 360 ps instead
       of 249 ps, and the stages that touch a macro still keep 380 ps or
       more (estimate).
     - Sign-off timing at SS with the grade script (planned). The figures
       rest on a typical-only model and stay estimates.

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The macros need 50 ps of input hold. At FF a flop's clock-to-output
       is about 35 ps, so each of about 2,100 macro inputs needs about 25 ps
       of delay cells, several thousand cells in all.
     - Minor
     - The macro clock pins take a shorter branch of the tree and see the
       clock about 30 ps early at FF.
     - First clock tree run, hold slack at FF and the cell count
       (planned).
   * - W2
     - A walker response fills the cache during a flush after the sweep has
       passed its set, so a translation outlives a requested flush.
     - Minor
     - During a flush a response translates its lines and records the
       domain ID but fills nothing.
     - ``registers``, "flush" tests a flush alone. A response in flight
       during the flush is planned in that phase.
   * - W3
     - ``core_rst_n`` while the register port's acknowledge is crossing.
       The ``reg_clk`` side can still see the acknowledge and sample read
       data that the reset has cleared.
     - Serious
     - The read data register has no reset, and the core side waits 15
       cycles after reset before it takes a request.
     - ``reset_core``, "core reset in each cycle of a register transfer".
       ``reset_both``, "both resets from transfer offset".
   * - W4
     - The reservation of lines and entries for every write between stage I
       and C3 holds ``tl_ready`` low before all eight entries are busy, so a
       stream of cold misses walks fewer than eight pages at once.
     - Minor, not changed
     - Correctness needs the reservation (O5). The cost falls on misses
       only and leaves the hit rate unchanged.
     - None. No target applies.
