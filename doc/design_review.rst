Equuleus-WOU design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show, each with its
failing case. A second review took the fixed plan through the pipeline's
hazards and the grade. The plan was fixed after each review. Equuleus-WOU
plan holds the design as built, and Equuleus-WOU interface, section
Collisions holds the outcomes that the testbench checks.

The table keeps each finding under its own number. In the column Covered by:

* Testbench runs are named by their ``+test=`` argument, with the phase that
  the run prints in quotes. The reference model checks every run at the
  ports. The twelve runs of the sign-off's bench pass at 48 slots on the
  1.1 RTL, and ``make bench`` adds ``flush_response``, which fails there
  (X7). Runs of release 1.2 are those of the patched copy (``make
  eco-bench``).
* Model rules are the switches of the message model (``wou_messages``) and
  the pipeline model (``wou_pipeline``). With a rule set to 0 the checker
  finds the counterexample named beside it, and the testbench replays that
  counterexample in the phase of the same name (see Protocol models and
  Model counterexamples).
* Layout and synthesis runs are named by the titles of their records under
  runs/.
* A cover marked planned does not exist yet.

The design changed in places after the reviews. Those changes are in the
tables Found while building the design and Open weaknesses, which list the
points that the work found and the weaknesses that remain open. They have
not had a separate review. The table Release 1.0 review lists the points
on which a chip team taking release 1.0 as it stood would have sent the
hand-off back, each with the fix of release 1.1 on the same RTL. The last
table Release 1.1 review lists the change of release 1.2, made in metal on
the 1.1 layout, and the cases that a review of its plan named. The tables
Release 1.2 review, Release 2.0 review and Release 2.0.1 review do the same
for the plans of releases 2.0, 2.0.1 and 2.1; the last lists the clock
entry of release 2.1 and the clock-pin limits of release 1.2.1. The table
Documents of releases 2.1 and 1.2 lists the cases in which the plan stated
the RTL of both releases wrongly.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 25 26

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
     - ``miss``, "walker response in each cycle of a cold-page stream" and
       "second write joins a faulted walk around its retirement". Message
       model ``RULE_RESPONDED_ENTRY`` (``mc_join_after_fault``). Pipeline
       model ``RULE_RESPONDED_ENTRY`` (``pc_join_after_response``).
   * - O2
     - PASID P's only line is popped in the cycle in which C1 links P's next
       line. The head is set from the popped line's empty next pointer and
       the new line is lost.
     - Serious
     - The pop-and-link bypass is part of the one-cycle C1 loop.
     - ``slots``, "two PASIDs alternating at full rate". Pipeline model
       ``RULE_POP_LINK_BYPASS`` (``pc_pop_and_link``). Placed timing in
       Layout of the latest netlist (64 slots). Sign-off slack at 48 slots
       in Release 1.0 (setup +40.0 ps at SS).
   * - O3
     - Slot 9 (PASID P, epoch 3) is rebound to Q. Q's first beat reads epoch
       3, and P's tag in the same set matches valid, slot, epoch and page,
       so Q's data goes to P's page.
     - Serious
     - A beat that binds a slot is a miss whatever the tags hold, and its
       entry records the new epoch.
     - ``slots``, "rebound slot writes the old PASID's page". Pipeline model
       ``RULE_BIND_MISSES`` (``pc_rebind_hit``, found with
       ``RULE_EPOCH_IN_REGISTERS`` also removed). With the epoch rule in
       force, the search without ``RULE_BIND_MISSES`` was cut off
       unfinished.
   * - O4
     - The reuse candidate is computed a cycle ahead. A beat that links to
       slot 9 in C1 is not seen, and the next cycle rebinds slot 9 under its
       line.
     - Serious
     - The candidate is checked again in C1 against the slot's present
       state, and a slot linked in the cycle before is not eligible.
     - ``slots``, "every slot bound and one line free". ``mix``, "mixed
       writes" (96 PASIDs over 48 slots). ``registers``, "least recently
       used slot is taken" and "each slot in turn least recently used".
       Pipeline model ``RULE_MASK_CANDIDATES`` (``pc_same_line``).
   * - O5
     - Nine misses to new pages within one walker round trip. The ninth line
       reaches C3 with all eight entries busy and nothing to stall it there.
     - Serious
     - ``tl_ready`` is held low unless lines and entries cover every first
       beat from stage I to C3.
     - ``miss``, "more cold pages than miss entries, slow walker" and "each
       miss entry in turn the last one free". Pipeline model
       ``RULE_READY_COVERS_C3`` (``pc_entry_shortage``).

Limits, errors and resets
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 25 26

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
       departure of its lines". Message model ``RULE_JOIN_EPOCH``
       (``mc_join_old_epoch``). Pipeline model ``RULE_ENTRY_EPOCH``
       (``pc_join_old_epoch``).
   * - L2
     - A beat of P waits in stage I with the buffer full while an
       invalidation of P finds no slot and no write in C1 to C3 and is
       acknowledged first. Likewise for a beat that binds a slot in the
       cycle of the invalidation's match.
     - Serious
     - The invalidation enters the write pipeline in handshake order and
       does its match, epoch change and tail record in C1.
     - ``invalidate``, "invalidation in each cycle around a write of its
       PASID" and "invalidation with the buffer full". Message model
       ``RULE_INV_IN_ORDER`` (``mc_inv_passes_write``). Pipeline model
       ``RULE_INV_IN_ORDER`` (``pc_inv_passes_write``).
   * - L3
     - The free line is computed a cycle ahead. A beat that takes the last
       free line in C1 is not seen, and the next beat gets the same line.
     - Serious
     - The free line is masked with the line taken in C1 in the same cycle.
     - ``slots``, "every slot bound and one line free". ``miss``,
       "back-to-back first beats from each starting line" and "back-to-back
       first beats into a two-line hole at each odd depth". Pipeline model
       ``RULE_MASK_CANDIDATES`` (``pc_same_line``).
   * - L4
     - ``core_rst_n`` alone in mid-traffic with eight walks and every credit
       out. A new miss after reset gets tag 0 and takes the old tag-0
       response. The credit counter restarts at 16 with 16 flits still in
       the mesh. Registered readies are high in the cycle the reset is
       asserted.
     - Serious
     - Ready and valid outputs are ANDed with the reset synchronizer's
       output. The partners of every ``core_clk`` port are reset with
       ``core_rst_n``. Each reset has a stated minimum length.
     - ``reset_core``, "core reset in mid-traffic" and "core reset in each
       cycle of a register transfer". ``reset_reg``, "register reset in
       mid-access with core traffic running". ``reset_both``, "both resets
       from transfer offset". The four-state simulation after reset, which
       has no record under runs/.
   * - L5
     - Slot 9 is rebound from Q (domain 0x0042) to P, whose first walk
       carries domain 0x0042 as valid. A response older than an
       invalidation still writes its domain after the epoch change.
     - Serious
     - Every epoch change clears the domain valid bit. A response's domain
       is written only if the epoch is unchanged.
     - The reference model's check of ``wlk_req_did_valid`` on every walker
       request, in every run. ``miss``, "recorded domain on the next walk".
       ``invalidate``, "response and invalidation in neighbouring cycles".
       Message model ``RULE_RESPONSE_EPOCH`` (``mc_late_domain``) and its
       invariant "domain ID is of the current epoch". Pipeline model
       ``RULE_CLEAR_DOMAIN`` (``pc_domain_not_cleared``).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 25 26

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
     - Static IR estimate before routing (worst 0.82%). Layout of the latest
       netlist (worst 1.02%). Both use a flat activity. Sign-off IR check
       with the workload's power in Release 1.0 (VDD 0.94%, VSS 1.92%).
   * - B2
     - Mirrored pairs in the north row leave channels of about 10 µm of
       rows, under the 14 µm that gets taps, and the plan put hold buffers
       and the compare there.
     - Serious
     - Narrow channels carry routing only, under a placement blockage. The
       compare, hold buffers and miss handler sit in the rows below.
     - Floorplan and scan check (``make layout-check`` in CI), which passed
       all 84 items in Layout of the latest netlist. The tap rule of
       sign-off's early run, met on a placed DEF in First synthesis of the
       full RTL. Sign-off placement check on the final layout in Release
       1.0.
   * - B3
     - ``cells = 100000`` lets a synthesis of 110,000 cells pass against a
       requirement of about 50,000.
     - Not changed
     - The limit is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. The count is reported against
       ``NUM_SLOTS`` at each synthesis.
     - The run table under runs/. First synthesis of the full RTL (49,118
       cells at 64 slots, 44,188 at 48). Layout of the latest netlist
       (47,373 cells at 64 slots). Release 1.0 (41,654 synthesized cells
       and 67,644 placed without taps at 48 slots).
   * - B4
     - At SS the aged late derate reaches the capture clock of hold checks,
       while the requirements check hold unaged.
     - Minor, not changed
     - Aging on data paths only would leave the launch clock unaged in
       setup, which is optimistic. The pessimistic check is kept. Hold is
       unaged at TT and FF.
     - Hold at SS and FF in Layout of the latest netlist. Sign-off slack at
       SS, TT and FF in both modes in Release 1.0.
   * - B5
     - The pick in one cycle: a 64-way round robin, a 64-to-1 head select,
       about 200 µm of wire and 50 ps of macro setup come to about 1.3 ns at
       SS.
     - Serious
     - The pick is registered in its own stage (C4), with a head-ready bit
       per slot. Hit latency is six cycles, seven for each flit of a
       two-beat write.
     - ``workload``, "latency of single writes", which prints ``FIGURE
       hit_latency_cycles 7``. Placed timing at SS in Layout of the latest
       netlist (64 slots). Sign-off slack in Release 1.0.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 25 26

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
     - The epochs are slot registers. A binding or an invalidation reads and
       increments the epoch in its own C1 cycle, so the write directly
       behind sees the new epoch. ``u_ctx`` holds a copy, written a cycle
       later and read only for walker requests, and an assertion checks it
       on every read.
     - ``slots``, "rebound slot writes the old PASID's page" and "write
       directly behind an invalidation". ``registers``, "epochs of every
       slot". ``invalidate``, "epoch wrap". Pipeline model
       ``RULE_EPOCH_IN_REGISTERS`` (``pc_epoch_behind_bind``).
   * - S2
     - An invalidation is acknowledged while a write of its PASID is still
       in the drain (line popped, one flit waiting for a credit). The slot
       looks empty and may be reused.
     - Serious
     - A line counts as held by its slot until its last flit is sent or it
       is retired. The invalidation records the youngest held line, listed
       or not.
     - ``slots``, "slot held until its last flit leaves". ``registers``,
       "writes held and teardown state". Message model
       ``RULE_HELD_TO_LAST_FLIT`` (``mc_ack_before_flit``). Pipeline model
       ``RULE_HELD_TO_LAST_FLIT`` (``pc_ack_in_drain``) and
       ``RULE_TAIL_SAME_CYCLE`` (``pc_tail_leaves_at_match``).
   * - S3
     - A line that joins a miss entry in the cycle of the walker response is
       never woken, because the pop computed head-ready without it.
     - Serious
     - A join in the response's cycle takes the response's result, and a
       pop computes head-ready with that cycle's marks, joins and responses
       included.
     - ``miss``, "second line joins around the response" and "second line
       joins around the response, mesh stopped". Pipeline model
       ``RULE_JOIN_IN_RESPONSE`` (``pc_join_in_response``).
   * - S4
     - A delayed walker response restores a domain ID that an invalidation
       has just cleared.
     - Serious
     - A pending domain write is dropped when its slot's epoch changes, and
       a response whose slot's epoch has changed records nothing.
     - ``invalidate``, "response and invalidation in neighbouring cycles".
       Pipeline model ``RULE_DROP_STALE_DOMAIN`` (``pc_domain_after_inv``).
       Message model invariant "domain ID is of the current epoch".
   * - S5
     - The macros have a typical view only. After 5% OCV their 10% derate
       leaves 1.10 / 1.05 = 1.048 to cover typical to SS, while the kit's
       cells slow by about 1.5. SRAM paths can pass sign-off and fail in
       silicon.
     - Serious
     - At SS the typical macro delays and setups are scaled by the kit's
       SS-to-TT cell delay ratio, then by OCV and aging:
       1.51 × 1.05 × 1.04 = 1.649. TT and FF keep 1.10. An SRAM read then
       costs about 360 ps instead of 249 ps (estimate).
     - Macro derate at the slow corner (median 1.51 over the SRAM-flavour
       cells, and the derate seen in a timing run). First synthesis of the
       full RTL met the clock with it. Sign-off slack at SS in Release 1.0. The
       figures rest on a typical-only model and stay estimates.

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 25 26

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
       clock early.
     - SRAM clocks and the clock slew limit (``u_tag0`` clocked at 190.6 ps
       against 214.6 to 236.5 ps at the registers at SS, hold into its
       address pins met by 29.8 ps at FF). Hold at FF in Layout of the
       latest netlist. Sign-off hold in Release 1.0 (+11.3 ps at FF).
   * - W2
     - A walker response fills the cache during a flush after the sweep has
       passed its set, so a translation outlives a requested flush.
     - Minor
     - During a flush a response translates its lines and records the
       domain ID but fills nothing.
     - ``registers``, "flush" checks a flush alone. A response taken during
       a flush (planned).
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
     - The reservation of lines and entries for every first beat between
       stage I and C3 holds ``tl_ready`` low before all eight entries are
       busy, so a stream of cold misses walks fewer than eight pages at
       once.
     - Minor, not changed
     - Correctness needs the reservation (O5). The cost falls on misses
       only and leaves the hit rate unchanged.
     - None. No target applies.

Found while building the design
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 25 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The epoch read from ``u_ctx`` at the matched slot in C1, with a
       forwarding register for the increment, missed timing.
     - Serious
     - Epochs and domain valid bits moved to registers (see S1).
       ``u_ctx`` keeps a copy for the walker request, so the requirement
       to keep PASID tags and epochs in SRAM is still met.
     - As S1. The assertion on the copy, in every run. No run record keeps
       the timing that failed.
   * - D2
     - A registered ``tl_ready`` can't see the stalls of C1 in time, and a
       write and an invalidation could be taken in one cycle.
     - Serious
     - Stage I has a skid register. ``tl_ready`` is high only while the skid
       stays free and room remains for a first beat.
       ``inv_req_ready`` opens a cycle after ``inv_req_valid`` is seen,
       with ``tl_ready`` low in that cycle.
     - The assertion that both readies are never high together, in every
       run. The testbench's check that ``tl_ready`` holds within a cycle.
       ``invalidate``, "invalidation in each cycle around a write of its
       PASID".
   * - D3
     - A 48-way least recently used choice and its update in the cycle of
       each link would lengthen the C1 loop.
     - Minor
     - Distinct 6-bit ranks, updated a cycle after each link. The reuse
       candidate comes from three registered rounds and is checked again in
       C1, so back-to-back rebindings come about one every five cycles.
     - ``registers``, "least recently used slot is taken", "each slot in
       turn least recently used" and "least recently used slot past the
       age limit". ``mix``, "mixed writes".
   * - D4
     - Every placed count at 64 slots lay above the 50,000 cells of the
       estimate.
     - Minor
     - ``NUM_SLOTS`` is 48, the fewest accepted.
     - First synthesis of the full RTL and Layout of the latest netlist
       (64 slots). Outline at the routed area and Release 1.0 (48 slots).

Open weaknesses
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - No.
     - Weakness
     - State
   * - X1
     - The testbench holds an invalidation that has no earlier write to an
       acknowledgement within 16 cycles of its handshake, plus every cycle
       with ``tl_ready`` low. The 16 cycles are a choice of the testbench.
       The specification says only "a few cycles".
     - Closed in release 1.2: Equuleus-WOU interface, Invalidations,
       states the bound, and the testbench holds it (table Release 1.1
       review, S5).
   * - X2
     - Sign-off's mutant check on the present RTL leaves three mutants
       alive (Bench, coverage and mutants at 48 slots): the clearing of one
       line's waiting mark by a walker response, the reset value of the
       replacement counter and the top bit of one slot's count of held
       lines. It sets a fourth aside by rule, the translation memories' read
       enable in a fill cycle. The reasoning in that record finds no port
       where they can show, but no proof of it was run. The line decode of a
       join and a slot's epoch register are now caught by the runs ``miss``
       and ``invalidate``.
     - Open, with the reason for each survivor in the run record.
   * - X3
     - 916 register bits with a load enable have no clock gate (First
       synthesis of the full RTL, 64 slots). A gate per bit costs about as
       much as the flip-flop.
     - Open. The requirement asks for a gate on every such register.
   * - X4
     - The kit's register file abstract puts 80 of its 210 signal pins
       against its own M4 supply stripes. The flow reads a copy with the
       stripes pulled back, which routed with no marker (Register file pin
       access). The sign-off configuration still names the kit's abstract.
     - Open.
   * - X5
     - 24 clock pins over 45 ps after global routing, worst 72.2 ps at the
       SRAM clock buffers, and 638 tracks of overflow (Layout of the latest
       netlist). The clock slew at TT and the port registers against the
       mean clock arrival are not read by the flow.
     - Open.
   * - X6
     - The pipeline model's liveness check was removed because it did not
       end in 300 s, so a livelock of the pipeline would not be found. The
       search without ``RULE_BIND_MISSES`` alone was cut off unfinished.
     - Open (Protocol models, section What the models leave out).
   * - X7
     - No response taken during a flush is driven by the testbench (W2).
     - Closed by ``flush_response``, which failed on the 1.1 RTL: a response
       taken in the last two sets of a sweep filled the cache after the
       sweep. Fixed in release 1.2 (table Release 1.1 review, S3).
   * - X8
     - No synthesis, layout or timing of the present RTL at 48 slots was
       recorded under runs/.
     - Closed by Outline at the routed area and Release 1.0.
   * - X9
     - The wrap flush starts one cycle after the epoch step that brings a
       slot's epoch to 255. The write taken in the cycle after that
       invalidation's handshake looks up the tags in that cycle, before the
       sweep, and hits a translation that the slot cached while its epoch
       was 255 one wrap earlier. Testbench run ``wrap_stale`` shows it: the
       reference model reports the write "translated by generation 254,
       taken at 510 (stale translation)". A binding that brings an epoch to
       255 leaves the same cycle open to the write behind it, which no run
       drives.
     - Fixed after the freeze, for this failing test. The translation cache
       reports itself busy in the cycle of the wrap flush request, so C1
       waits until the sweep has started. ``invalidate`` now ends with the
       phases of ``wrap_stale`` and passes, and fails on the RTL of d87b6a0.
       The binding case is closed by the same wait, by reasoning, since no
       run drives it.

Release 1.0 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - R1
     - The SS timing model gives ``core_clk`` a minimum period of
       1,117.20 ps where the block's least period is 1,086.42 ps, so a chip
       session at 1.111 ns reports a 6.2 ps violation at the block's clock
       pin, and the integration notes asked the chip to waive it.
     - Clock reconvergence removal was tested first and is not the cause:
       without it the block needs 1,108.04 ps at SS. The model writer states
       more than its own timer reports, for a reason inside the writer that
       was not found. The hand-off sets each model's ``minimum_period`` of
       both clocks to the least period of that corner's timing session, and
       fails unless exactly those four values change.
     - ``make handoff``, read-back of the models' periods at SS, TT and FF
       (run record Hand-off timing against the sign-off). In the release
       build of 1.1 the SS model states 1,083.44 ps, the block's least
       period (run record Release 1.1).
   * - R2
     - On the 1.0 layout the hand-off read +24.6 ps of setup at SS, the
       sign-off +40.0 ps and the own checks +43.0 ps.
     - Two causes. The router's extraction gave 90.70 pF of net capacitance
       against the sign-off's 82.91 pF and no via resistance, and the
       router's timer reads some complex cells above every arc of their
       Liberty tables. The hand-off now extracts in OpenROAD with the kit's
       via resistances, which gives the sign-off's parasitics line for line,
       and times in OpenSTA. The router still writes the abstract and the
       models, so the models' arcs may read up to 1% slower than the block.
     - Hand-off against sign-off within 0.21 ps at every corner and mode on
       the 1.0 layout (run record Hand-off timing against the sign-off).
   * - R3
     - ``scan_en`` was held by case analysis in both modes. With it lifted
       on 1.0 it missed hold by 27.06 ps at SS and 22.94 ps at FF into the
       scan enable of ``u_drain.mesh_data[7]``.
     - The shift mode times ``scan_en`` as a port with the shift budget of
       the other scan ports and no case analysis, so the clock gates' test
       enables are timed too. The functional mode keeps it at 0. The flow's
       shift ECO round now mends its hold.
     - Sign-off slack in both modes at SS, TT and FF (run record Release
       1.1). ``scan_en`` meets hold by 15.0 ps at FF (hand-off ``scan_en``
       report of the release build) and setup by 3.94 ns at SS (sign-off).
       The integration notes give its port budget in place of the former
       chip requirement.
   * - R4
     - The DRC deck judges 74 of the die's 368 windows a run, weighted
       toward wiring, and nine draws on 1.0 covered 194 of them.
     - Further draws with seeds 1 to 21 on the 1.1 layout, each window
       placed on the die by ``scripts/drc_windows.py``, until the draws
       reached 0 to 3 new windows each. 249 of the 368 windows were judged,
       all clean, and the 119 others are listed by place.
     - Run record DRC windows of release 1.1, with every draw's windows in
       ``runs/drc_windows.csv``. Open for the 119 windows never judged.
   * - R5
     - The block had no spare cells for a metal-only ECO.
     - 735 spare cells in 49 clusters on an 18 µm grid (1.1% of the placed
       cells, every register within 25.6 µm of a cluster), put in by stage
       ``3_3_spares`` before detailed placement, fixed and held against
       repair, with inputs tied low (Equuleus-WOU plan, Spare cells).
     - Run record Spare cells. The cell count, SLVT share, clock gating and
       scan chain checks report the spares apart.
   * - R6
     - The views that the chip reads were rebuilt on each checkout and held
       to nothing by the sign-off, and no TT views were written.
     - The LEF abstract, Liberty at SS, TT and FF and the stand-alone SDC
       of each mode and corner are committed in ``handoff/``, and the
       sign-off's rebuilt check holds them to the views that ``make
       signoff`` writes before it runs the sign-off.
     - Sign-off rebuilt check, 10 of 10 views equal in the release build
       (run record Release 1.1).
   * - R7
     - Equuleus-WOU plan, Clock plan, puts the macro clocks ahead of the
       registers' mean, but on 1.0 the register files' clocks arrived at
       214.6 to 249.5 ps at SS (mean 240.0 ps) against the registers' 244.2
       ps. The driver that the south row's register file buffers share hung
       on the branch itself and added one buffer.
     - The driver hangs one buffer higher, so the register files are clocked
       with the other SRAMs.
     - Hand-off clock trunk report of the release build: the 30 macro clock
       pins 51.2 ps ahead of the registers' mean at SS. Equuleus-WOU plan,
       Clock plan.

Release 1.1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - S1
     - A chip that reconfigures its mesh or enters a power state can't stop
       the port's writes toward the mesh without losing or reordering any.
       The plan's review named the cases to cover: a CONTROL write of flush
       or clear while hold is in force, each reset alone with hold in force,
       a core reset in each cycle of a CONTROL transfer, and the own checks
       on the used spares.
     - The drain hold (Equuleus-WOU interface, Drain hold): write-1
       commands ``hold_set`` and ``hold_release``, ``CONTROL.hold`` and
       ``STATUS.quiet``. The drain starts no write while hold is in force,
       and a part-sent write sends the rest.
     - ECO bench runs ``hold`` (hold under full hit traffic, a part-sent
       write, misses and fills, an invalidation with held writes, a flush
       and a clear under hold, read-back) and ``hold_reset`` (each reset
       alone and both with hold in force, and a core reset and a register
       reset in each cycle of a ``hold_set`` and a ``hold_release``
       transfer); both fail on the 1.1 RTL, and the sign-off's bench runs
       them inside ``registers`` and ``reset_core``. ``workload`` unchanged
       at 32.00 bytes a cycle and 7 cycles. Mutants of the patched RTL, 29
       of 30 and 19 of 20 caught, among them both drawn in the new logic
       (the hold set term and ``u_tlb.swept_response``, each stuck at 0).
       Own checks on the ECO's layout with ``eco/drain_hold.toml`` (run
       record Release 1.2).
   * - S2
     - The change must be made in metal alone on the taped-out 1.1 layout,
       and the 1.1 worst path (``u_context.head_ready[8]`` to
       ``u_drain.above_last[47]``) ends beside the drain's issue decision.
     - 55 spare cells and 4 rewires (``eco/drain_hold.toml``), routed on
       M2 to M5 by the ECO stage with every other net held; the issue is
       gated on the credit term, and the drain takes hold into a register
       of its own so that no wire from the register port lies on the issue
       path.
     - ECO stage comparison and mask change list (M1 and M6 to M9
       unchanged), sign-off frozen, equiv and rtl checks, ``make
       eco-stage-test`` (run record Release 1.2).
   * - S3
     - A walker response taken in the last two sets of a flush's sweep
       fills the cache two cycles later, after the sweep has ended (X7).
     - The translation cache keeps the sweep of the response's cycle for
       two cycles and drops that fill, in the same ECO.
     - ``flush_response`` fails on the 1.1 RTL and passes on 1.2.
   * - S4
     - The hand-off's Liberty models come from the router's timer, whose
       clock-to-output arcs read up to 4.5 ps over the block at SS, so the
       read-back tolerance of model arcs was widened to 1%.
     - The open timer's model writer was tried in the hand-off's own
       timing session and failed 62 of 121 read-back checks at 3 ps: it
       drops the grade's derates from the checks, writes no early arcs and
       no minimum_period. The router's models and the 1% tolerance stay.
     - Run record Hand-off timing against the sign-off, section on the
       open timer's models. Open.
   * - S5
     - The interface left the invalidation acknowledgement to "a few
       cycles", while the testbench held 16 (X1).
     - Equuleus-WOU interface, Invalidations, states the bound: the third
       cycle after the handshake, plus one for each cycle with ``tl_ready``
       low, each walker response taken from the cycle before and each fall
       of ``tl_ready``. Hold does not lengthen it.
     - Every bench run holds that figure (``invalidate`` has a phase for
       each cause; ``+ack_base=2`` makes it fail).

Release 1.2 review
------------------

The plan of release 2.0 (Equuleus-WOU plan, Release 2.0: the 64-slot
derivative) was reviewed against the budgets and the sign-off's rules before
any work on it. D1 to D7 are the plan's own items, each with its failing
case, and G1 to G3 the cases that the review found in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - D1
     - A derivative built by editing ``rtl/``, ``tb/`` or a shared flow
       setting would no longer rebuild release 1.2 to the layouts on
       record, and software could not tell a 64-slot block from a 48-slot
       one.
     - The derivative's sources are made by ``make wou64-src`` from the
       released ones, with ``eco/`` and then ``wou64/rtl.patch`` and
       ``wou64/bench.patch``. ``NUM_SLOTS`` is 64 in the derivative's own
       ``wou.sv`` and bench, and ``ID`` reads 0x574F_4002 (slot count in
       [15:8]). The layout reads ``wou64/settings.tcl`` after the shared
       settings. The drain hold's registers are ordinary registers, scanned
       and gated by the same rule as their neighbours.
     - ``make release-digests``: the 1.1 final DEF (d96e3982d3aaeea5) and
       the ECO's final DEF (c9faa6149518) rebuilt equal to their records
       after every change to a shared script or setting, and in the release
       build. The bench's ID check and ``registers`` run.
   * - D2
     - The size at 64 slots rested on an estimate (about 46,500 cells
       synthesized and 75,000 placed).
     - The plan is corrected from the first synthesis: 47,384 cells, about
       370 a slot over release 1.2, and 76,200 placed cells without taps
       and spares (the first synthesis times release 1.2's ratio of placed
       to synthesized cells). Nothing was added or cut to reach a figure.
     - Run record Derivative at 64 slots; the run table's ``num_slots``
       column.
   * - D3
     - A die sized for 48 slots can't hold 64, and the floorplan, grid,
       pins, clock and spares were placed for release 1.1's outline.
     - The outline follows the derivative's routed cell area at 52% and
       1.4:1 (230.958 × 164.970 µm). The flow places the macros, pins,
       grid, feed points and spare clusters from the die's dimensions, so
       the 1.1 arrangement is kept on the larger die. The 16 more slots'
       registers stand among the first 48 (Equuleus-WOU plan, Floorplan
       at 64 slots).
     - Floorplan check in CI and in the own checks; sign-off grid and ir;
       ``runs/wou64/slot_placement.txt`` and ``runs/wou64/spare_reach.txt``.
   * - D4
     - The C1 loop fans out to 64 slots and the drain's pick chooses among
       64 heads, so the worst paths of 1.1 could fail after routing.
     - The placed paths were judged before the first route. The worst,
       the free-line search and the pick, kept +56.0 ps at SS with the full
       grade, so no RTL change was needed. The layout then closed as 1.1
       did.
     - ``runs/wou64/placed_paths.txt``; sign-off slack, clocks and
       electrical; own checks (run record Derivative at 64 slots and
       Release 2.0).
   * - D5
     - The release 1.2 bench at 48 slots never binds slots 48 to 63.
     - The derivative's bench binds all 64 slots and reuses them
       (``slot_reuse``), invalidates each slot from 48 to 63 with writes
       held and idle (``invalidate_upper``), and rebinds slot 63 after an
       invalidation and after idling (``rebind_63``), inside the twelve
       sign-off runs.
     - Sign-off bench, coverage and mutants on the derivative's RTL; a
       planted fault that keeps slot 63's epoch fails all three phases.
   * - D6
     - The derivative needs its own configuration, views and CI without
       pushing CI past its 20 minutes.
     - ``signoff/wou64.toml`` with both modes, the crossing entries and
       ``[[rebuilt]]`` entries for ``handoff/wou64/``; CI runs the function
       checks of all three configurations and the layout checks of
       ``wou64`` alone.
     - CI's time in the run record Release 2.0; the sign-off's rebuilt
       check.
   * - D7
     - The plan's own review (G1 to G3 below).
     - As below.
     - As below.
   * - G1
     - Named ``wou``, the derivative would include 1.1's die-area goal
       (34,500 to 36,700 µm²), fail it at about 38,000 µm² and be recorded
       against 1.1's rows.
     - The derivative is the level ``wou64``: ``signoff/wou64.toml`` has no
       ``name`` key and includes ``signoff/wou64.limits.toml`` alone.
     - The derivative's lock, goals and record checks, and its own rows in
       runs/signoff.csv (run record Release 2.0).
   * - G2
     - Placed slack within 5% of the period routes at about -80 to -90 ps
       on this block.
     - The bar before the first route is +35 ps placed at SS with the full
       grade. The derivative placed at +56.0 ps.
     - ``runs/wou64/placed_paths.txt``, the ten worst placed paths,
       recorded before the first route (run record Derivative at 64 slots).
   * - G3
     - CI with all three configurations in full would take about 21 to 23
       minutes before any layout step.
     - Coverage, mutants and the layout steps run on ``wou64`` alone, and
       the 1.x function checks run beside the derivative's.
     - CI's time, recorded in the run record Release 2.0: 1,295 s in series
       and 1,065 s with the 1.x checks beside the derivative's.

Release 2.0 review
------------------

The plan of release 2.0.1 (Equuleus-WOU plan, Release 2.0.1: the
derivative's hand-off views) was reviewed before the work against the
budgets and the purpose of the hand-off, where a chip team takes the views
into its own timing at the grade. H1 to H7 are the plan's items, each with
its failing case, and J1 to J4 the cases that the review found in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - H1
     - The router's model writer warned that paths into
       ``u_context.free_index`` fail when a parent's resets switch the
       inputs of gates together, stated 1,139.9 ps at SS against the
       block's 1,018.8 ps and lowered the ``core_clk`` pin limit to 32 ps.
     - Traced in the writer's session: the fan-in of ``free_index`` holds
       the 64 ``active`` bits, which only ``core_reset_q`` changes
       together; ``u_buffer.free`` lies outside it. One by one the paths
       have +119.5 ps at SS, together they need 28.9 ps more than the
       clock. Release 1.2's writer stated its period within 0.22 ps.
     - Run record Hand-off views of the derivative, section The writer's
       warning.
   * - H2
     - Without a proof, a model written with the inputs timed one by one
       could hide a real capture of a reset transition.
     - SBY proves on the derivative's RTL, with ``core_rst_n``, ``scan_en``
       and every input free and ``scan_en`` assumed low, that more than one
       ``active`` bit changes at an edge only while ``core_reset_q`` is
       asserted, and that more than one line of ``u_buffer.free`` is set
       only then too. The models are written one by one, and every arc and
       limit is compared with the writer's default at each corner.
     - ``make wou64-proofs-reset`` (PASS, in CI), which fails on sources
       whose reset is taken from the first synchronizer stage (run record
       Proofs of the derivative); the model comparison (run record Hand-off
       views of the derivative).
   * - H3
     - The writer's limit on the clock pins followed the 80 ps data limit,
       so a chip timer would accept a clock edge that the block was never
       timed at.
     - The hand-off derives at each corner the largest pin slew that keeps
       every clock-tree pin within 45 ps: 38.39 and 38.35 ps at SS, 38.14
       and 38.11 at TT, 37.75 and 37.72 at FF for ``core_clk`` and
       ``reg_clk``. Setup and hold are timed with ramps of it, and it stands
       in the models and the SDC views. It lies below the stand-in's
       39.31 ps at SS for ``core_clk``. Moving the root buffers to the pins
       was tried twice and needs a new floorplan, so it is not done.
     - The read-back at the limit and at the stand-in in ``make signoff``;
       the SS stand-in's 0.92 ps over the limit is a listed miss (run
       record Hand-off views of the derivative, section Clock-pin limit).
   * - H4
     - ``mesh_valid`` at FF and ``wlk_req_valid`` at SS read 3.19 and
       5.09 ps late in the model.
     - Traced: both timers read the paths alike, and the read-back took the
       open timer's port row off the block's figure, which holds the wire
       from the pin to the root buffer. The read-back now counts from the
       sources, and the arcs read +0.97 and +2.51 ps.
     - The read-back of every corner in the release build; release 1.2's
       views read back with it with no mismatch.
   * - H5
     - The views of release 2.0 did not hold.
     - ``handoff/wou64/`` written again, read back at SS, TT and FF in both
       modes, held by ``[[rebuilt]]``; the integration notes give each
       model's least period and clock-pin limit.
     - The sign-off's rebuilt check in the release build; the read-back
       report.
   * - H6
     - Mutants 99 and 1 of the derivative rested on reasoning alone.
     - A proof that no slot is linked while its count is 128 (the slot count
       proof), and a proof that mutant 1's response term always equals the
       design's, which takes ten assertions of the slot count proof as
       assumptions. No port sequence that shows mutant 1 was found, so no
       phase was added to the bench patch.
     - ``make wou64-proof-mutant1``: 15 of 15 runs proved in 127 s, and a
       failure on a planted early free of a miss entry. The slot count proof
       had not concluded at this release, so both mutants stay survivors
       (run record Proofs of the derivative).
   * - H7
     - A release whose views fail their read-back, and whose build's
       sign-off report is emptied by the release run.
     - The release build, ``make signoff`` from a clean checkout, and the
       release run with ``--out`` in a folder of its own.
     - Run record Release 2.0.1.
   * - J1
     - A clock-pin limit of 45 ps or more would let a chip drive the pin
       at a slew that takes the tree past 45 ps.
     - The limit is derived on the block and the model at each corner
       (H3), with the ramp and the driven bounds both taken.
     - Hand-off timing at the limit at SS, TT and FF; the read-back at the
       limit.
   * - J2
     - Scan shift loads all 64 ``active`` bits at once with
       ``core_reset_q`` on a chain, and a bench assertion covers only the
       bench's sequences.
     - The formal proof (H2) with ``core_rst_n`` and ``scan_en`` free and
       ``scan_en`` assumed low; capture on the 100 MHz shift clock in the
       integration notes; both models written and compared.
     - The proof's run; the model comparison (run record Hand-off views of
       the derivative); Equuleus-WOU integration notes, Release 2.0,
       Timing models and clock pins.
   * - J3
     - The FF mismatch was not read beyond any table, so fixing the
       warning could not by itself clean the read-back.
     - The long arcs are an item of their own (H4).
     - The read-back of every corner in the release build.
   * - J4
     - The planned test for mutant 99 already runs in ``registers``.
     - A proof that no slot is linked while its count is 128 (H6).
     - The slot count proof, not concluded at this release; mutant 99 stays
       a survivor.

Release 2.0.1 review
--------------------

The plan of release 2.1 (Equuleus-WOU plan, Release 2.1: the derivative's
clock entry) was reviewed against the budgets, the limits and the mode
changes before the work. K1 to K8 are the plan's items, each with its
failing case, and L1 to L5 the cases that the review found in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - K1
     - Release 2.0.1's root buffers stand 37 µm up the channel between
       ``u_data3`` and ``u_data4``, where no row reaches the south edge, so
       the clock-pin limit was 37.7 to 38.4 ps and the read-back's BUFx4
       stand-in (39.31 ps at SS) broke it.
     - The middle south channel widens to 18.5 µm, an island of three
       tapped rows stays at its foot and the channel above it is blocked.
       An entry buffer per clock stands fixed in the island from the taps
       on, its input 1.46 µm from its pin, and goes in between the pin and
       the tree's root at the channel mouth once the tree is built. Only
       the derivative's settings and scripts changed; ``flow/`` is as
       released.
     - The floorplan check (a row within 5 µm of wire of each clock pin),
       which fails on the 2.0.1 floorplan at 36.955 µm; the tree stage's
       entry check, which fails on the 2.0.1 floorplan with the entry
       buffers 37.103 and 37.107 µm from their pins
       (``tests/cases/clock_entry_2_0_1_floorplan.tcl``) and failed on the
       first trial; the close views of the channel foot (run record Clock
       entry of the derivative).
   * - K2
     - A new layout could miss a target that 2.0 met.
     - The tree is aimed at 20 ps, since with the flow's 25 ps five tree
       pins passed 45 ps at SS on the sign-off's parasitics; the repair
       after routing aims at 40 ps of setup. Setup at SS is +53.0 ps
       against 2.0's +92.2 ps, on the same kinds of path (the free-slot
       search, the drain's ordering chain, the buffer's line search): at
       global routing 2.0's repair reached +81.2 ps and 2.1's +13.4 ps, and
       the repair after routing brought 2.1 to +43.5 ps by the router's
       timer. Why the repair at global routing gained less was not traced.
     - The release build of ``fd6303d``: ``SIGNOFF PASS wou64: 28
       passed`` (setup +53.0 ps at SS, hold +11.8 ps, port registers
       13.2 ps, IR 1.77%), the own checks (clock slew 38.5, 32.0 and
       29.4 ps in both modes, 284 trunk nets on M6 and M7, SLVT 8.4%, 885
       spares at 1.13% with reach 19.4 to 21.9 µm, scan, gating, the clock
       entry check) and the release run (run record Release 2.1). The
       loss against 2.0 lies in the repair at global routing (run record
       Release 2.1, Setup against release 2.0).
   * - K3
     - The limit must reach 44 ps, and an interpolation between two drives
       took a pin that no drive reaches as the one that passes the limit,
       which put the SS ``core_clk`` bound at 40.99 ps; at FF no drive of
       the family reached the ramp bound at all.
     - The driven bound interpolates the pin that passes the limit at both
       drives, and two weaker inverters join the family. The limits are
       44.29 and 44.25 ps at SS, 44.26 ps at TT and 44.33 ps at FF for
       ``core_clk`` and ``reg_clk``, each bound by a ramp at an SRAM
       driver's or a tree buffer's input or by the driven bound; setup
       +52.98 ps and hold +31.51 ps at SS with ramps of the limit.
     - The hand-off's limit derivation, timing at the limit and read-back
       in ``make signoff``.
   * - K4
     - Release 1.2's models state 74 ps at the clock pins, so a chip that
       follows its notes can put more than 45 ps on its root buffers.
     - Release 1.2's layout, unchanged (final DEF ``c9faa6149518``), gets its
       limit derived as for the derivative (39.00 ps for ``core_clk`` and
       38.95 ps for ``reg_clk`` at SS, a ramp binding at the root buffer's
       input), timed at it, and written into the clock pins'
       ``max_transition`` of each model and the clock ports' input
       transition of each SDC view, two lines each, by ``make
       eco-handoff``. The notes name ``BUFx4f_ASAP7_75t_R``, the weakest
       buffer of the list that keeps both SS pins within the limit.
     - The read-back of ``make eco-handoff``: the views against the 1.x
       procedure's, line by line; the models at the stand-in, at the limit
       and with the named driver; release 1.2's rebuilt check on the
       committed views (run records Views of release 1.2.1 and Release
       2.1).
   * - K5
     - The ``scan_en`` assumption could not be shown applied, and the slot
       count proof's induction trace was unexplained.
     - ``pasid_gate`` passes and ``pasid_gate_scan`` (``scan_en`` free)
       fails at step 1. The trace is a wrong answer of Yices 2.7.0 on
       ``x & (x - 1)`` over a vector of single bits; the check now searches
       bit by bit. The last attempt (6,094 s of solver time) left
       ``slot_count`` undecided at 3,002 s, so mutants 99 and 1 stay
       survivors.
     - ``make wou64-proofs-reset`` (in CI), ``make wou64-proofs`` (fails
       on ``slot_count``, listed in ``signoff/pending``), run record Proofs
       of the derivative.
   * - K6
     - 301 SS port arcs in which the one-by-one models differ from the
       writer's default were put down to a reset without proof.
     - Traced: 300 of them come from the router's ordinary timing of one
       net on two inputs of a gate, and the comparison had matched each
       against the other edge's slack. The three largest (``tl_pasid[9]``,
       ``[3]``, ``[5]`` setup, +10.8 to +11.5 ps) are ingress AO32 cells
       with the port bit on A2 and A3, which switch together in function.
       5.83 ps of the rising ``inv_ack_ready`` setup stay unexplained. On
       release 2.1's hand-off the trace stops at the first of 47
       clock-to-output arcs (0.54 ps each), which it does not take; listed
       in ``signoff/pending``.
     - ``make wou64-model-arcs``; run record Model arcs of the derivative;
       integration notes, Release 2.0, Timing models and clock pins.
   * - K7
     - 2.0.1's read-back miss stood in no pending list.
     - Every miss of an own check stands in ``signoff/pending`` under a key
       without a colon, with its figure.
     - ``signoff/pending``.
   * - K8
     - A release whose build and run disagree, or whose earlier release
       cannot be rebuilt.
     - The release build and the release run with a folder of its own;
       release 2.0.1 stays buildable from commit 45c9177, whose layout was
       rebuilt to its digest (``1f4f7ff7cee4``) in a clone of it.
     - Run record Release 2.1.
   * - L1
     - Moving the root alone to the pin puts the channel wire ahead of the
       root's whole load (``reg_clk`` level 1 would reach 47 to 52 ps).
     - The entry buffer drives the wire into the root alone (K1).
     - The own clock-slew check at every tree pin, level 1 included:
       38.5 ps at SS, 32.0 at TT, 29.4 at FF (release build, own checks).
   * - L2
     - An island 18.0 µm wide leaves rows under the tapper's minimum.
     - 18.5 µm, rows of 14.418 µm after the halos.
     - The floorplan check on the 2.0.1 floorplan (fails) and on the new
       one (passes at 1.315 µm).
   * - L3
     - Port buffers and synchronizers would be legalized into the island
       before the tree.
     - Entry buffers fixed in the island from the taps on, blockages over
       its free sites until the fill.
     - The tree stage's entry check; the clock entry check's channel test
       on the legal placement; the close view of the placed channel foot.
   * - L4
     - Release 1.2's limit would come out near 38.4 ps, and the BUFx4
       stand-in would fail its read-back.
     - The notes name the weakest driver that meets the limit at SS,
       ``BUFx4f_ASAP7_75t_R`` (33.78 and 34.75 ps at the pins), and the
       read-back times the models with it; the stand-in's figure (39.10 ps
       at ``reg_clk``, 0.15 ps over) is reported beside it, not judged.
     - The read-back of release 1.2.1's views in ``make signoff``.
   * - L5
     - ``reset_active`` without the ``scan_en`` assumption would still
       pass, so it could not show the assumption applied.
     - The PASID gate's pair of runs (K5).
     - ``pasid_gate`` PASS, ``pasid_gate_scan`` FAIL, in CI.

Documents of releases 2.1 and 1.2
---------------------------------

In these cases the RTL of both releases does what the requirements need and
the plan stated it wrongly. Only the documents changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - M1
     - Every slot bound, the drain hold set and one write of every PASID
       but X held. An invalidation of X, whose slot holds no write, is
       taken, and ``inv_ack_ready`` stays low. A write of a new PASID Y
       then takes X's slot while the acknowledgement is still offered,
       which the plan's rule (no write, no miss entry and no invalidation)
       forbids. The block excludes only slots in teardown.
     - Equuleus-WOU plan, Slots, and Equuleus-WOU interface, Slots and
       Same slot, exclude a slot in teardown; the interface's ``SLOT[s]``
       row says when a slot is in teardown.
     - No bench run was added for this case, and whether a present run
       reaches it was not checked.
   * - M2
     - The plan held the rate while the mesh's credit round trip is at most
       16 cycles and took a flit's credit one cycle before ``mesh_valid``.
       The credit is taken two cycles before ``mesh_valid`` and a returned
       credit is used two cycles after its ``mesh_credit`` cycle, so a
       mesh that turns a credit round in 16 cycles of its own slows a
       stream of hits below 32 bytes a cycle.
     - Equuleus-WOU plan, Data flow and pipeline and Lists and the drain,
       and Equuleus-WOU integration notes, Resets: the mesh returns each
       credit at most 12 cycles after its flit's ``mesh_valid`` cycle.
     - ``workload`` returns each credit 2 to 6 cycles after its flit's
       ``mesh_valid`` cycle, so it measures no return at 12 cycles or
       more; none was added for this change.
