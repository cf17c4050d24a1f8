Bench, coverage and mutants at 48 slots
=======================================

The sign-off command's function checks were run twice on the RTL of
d87b6a0, which is unchanged at commit 7fc20b7, with
``signoff run signoff/wou.toml --only bench,coverage,mutants -j 4 --out DIR``.
The first run took the testbench of 7fc20b7 from a clean copy of that commit.
The second took the testbench with the phases described below, with
``--out build/tb_mut/so``. Both gave SIGNOFF PARTIAL with the three checks
passing, in 6 minutes 51 seconds and 6 minutes 35 seconds.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  mutants      2 of 2 items passed, 394 s
           note: survivor 1 (all): rtl/wou_buffer.sv:218: u_buffer.response_hits[65] stuck at 0 ...
           note: survivor 7 (all): rtl/wou_tlb.sv:97: bit 0 of the value after 'victim_way <= '0;' stuck at 1 ...
           note: control: set aside by rule, without proof, and redrawn: 107. ...
           note: survivor 98 (control): rtl/wou_context.sv:314: u_context.count[55] stuck at 0 ...
   figures: bench_hit_bytes_per_cycle=32 bench_hit_latency_cycles=7

=========================== =============== =============== ========
Figure                      Before          After           Bar
=========================== =============== =============== ========
Hit bytes per cycle         32.0            32.0            >= 32
Hit latency                 7 cycles        7 cycles        <= 8
Lines covered               100.0%          100.0%          90%
Branches covered            100.0%          100.0%          90%
Mutants caught              27 of 30        28 of 30        26
Control mutants caught      18 of 20        19 of 20        14
RTL simulation, all runs    5.0 s           7.1 s           40 s
=========================== =============== =============== ========

In both runs the command set control mutant 107 aside by rule and drew
another in its place, which was caught. The record of the earlier run on
commit 4dd3044 had 107 as a survivor and 17 of 20 control mutants caught.

Survivors that now die
----------------------

17, ``u_buffer.join_line[2]`` stuck at 1 in the comparator of line 119. That
comparator then also matches a join on line 115, so the join marks line 119
resolved in the readiness of that cycle. When a cold write of another PASID
is in C3 on line 119 in that cycle, as the head of its slot, the slot is
marked ready while its walk is outstanding, and the line leaves with the
page that its miss entry held before. The run ``miss`` now has the phase
"join in the cycle before a cold head" for lines 1, 2 and 4 apart at every
depth. A walk held at line 0 keeps the owner's lines in place, a write joins
an answered entry of a faulting page (a fault fills nothing, so the join is
not turned into a hit), and a cold write takes the next free line in the
cycle behind it. No flit may leave until the walks are answered. The mutant
fails ``miss`` ("flit for page ... but the oldest write ... is to page ...").

102, bit 5 of slot 30's epoch inverted at the register output. The epoch then
steps through all 256 values in another order, the same for fills and
compares, so no stale hit shows. The wrap flush, which the plan ties to the
step that brings an epoch to 255, comes at the 223rd step after reset in
place of the 255th. The run ``invalidate`` now has the phase "wrap flush at
the 255th epoch of each slot". After a core reset every slot is bound once,
and for each slot 253 invalidations must leave a page of another slot cached
(no walk), and one more must flush it (one walk). The mutant fails
``invalidate`` ("cached page walked again after its slot's 254th epoch step,
so a flush came early").

Survivors
---------

1, ``u_buffer.response_hits[65]`` stuck at 0 in the logic of
``u_buffer.waiting``. Line 65 keeps its waiting mark after a response has
woken it, while its resolved and faulted marks are set as usual. The mark is
read only to wake the line on a later response of the same miss entry. The
entry stays valid and answered until its last waiting line has left, and the
line's leaving clears its mark, so no second response can reach line 65
while the mark is stale. No port can show it. The phases "misses at every
buffer depth" and "every line waits on one walk" put waiting lines on line
65, and the mutant passes them.

7, reset value of ``u_tlb.victim_way`` bit 0 stuck at 1, so the fills start
at way 1. Every fill steps the counter, so a fill overwrites the fill four
before it in the same set whatever the start. Only the choice of the lowest
way among two valid copies of one tag could show the start. A second copy
needs a write that reads the set before the first fill and reaches C3 after
the first entry is freed. The fill is written two cycles after the response
is taken, so such a write is in C3 by the third cycle, and the entry's
lines leave no sooner than the sixth, so the write joins the entry. By this
reasoning no second copy arises, although Equuleus-WOU plan, section
Replacement, describes one. No proof of it was run.

98, ``u_context.count[55]`` (bit 7 of slot 6's count of held writes) stuck at
0 in the increment. The increment goes wrong only from a count of 128. A slot
holds at most ``NUM_LINES`` (128) writes, and a link needs a free line, so
the increment is never taken at 128. The ``registers`` phase "one PASID
holding every line" brings every slot, slot 6 among them, to 128 writes and
reads ``SLOT[s]``, and the mutant passes it.

107, ``u_tlb.lookup_read`` stuck at 1 in the enable of the translation
memories. They are then also read in fill, sweep and idle cycles. Their data
is used only in C2, the cycle after a lookup's own read, so no output sees
the extra reads, and only the power changes. The command set it aside by rule
in both runs.

Slot index bound
----------------

``tb/wou_slot_bounds.sv`` binds a check into ``wou`` for every 6-bit slot
index of the context, miss, buffer, drain and teardown units and the register
file, 26 signals in all (one of them the slots of the eight miss entries).
Each is qualified by the valid or enable of the cycle that uses it, as the
file states beside it, and the addresses of ``u_ctx`` and ``u_domain`` only
outside the reset sweep, which walks all 64 words. ``make bench`` compiles it
into every run. It was seen to fail with a wrong bound:

.. code-block:: text

   $ make bench-one TEST=slots BENCH_DIR=build/tb_mut/bench BENCH_MORE=+slot_bound=40
   test=slots               FAIL    0.0 s  (exit 1, see build/tb_mut/bench/logs/test=slots.log)
       [1291000] %Error: wou_slot_bounds.sv:28: Assertion failed in wou_tb.dut.u_bound_free_index.unnamedblk1:
       slot bound: u_context.free_index[0] is 40 while in use, with 40 slots

With the design's own bound of 48 no index reached it in any of the twelve
runs. The four-state simulator applies the same binds: ``+slot_bound=2`` in
run ``workload`` fails on ``u_context.free_index``, ``bind_index`` and
``slot_selected``.

slot_room
---------

Each bit of ``u_context.slot_room`` that sign-off's rtl check leaves to random
cycles was stuck or inverted in a scratch copy of the RTL with its assertions
removed, and the twelve runs were made on it.

=============== ===================== =================================================
Bit, change     Runs that fail        Check that fails
=============== ===================== =================================================
0, stuck at 0   ``slots``             "the last slot taken with the mesh stopped":
                                      a new PASID refused for 200 cycles with one slot
                                      idle
0, stuck at 1   ``slots``             "slot held until its last flit leaves": a new
                                      PASID took a slot while another's last flit
                                      was still to leave
0, inverted     ``slots``             as stuck at 1
2, stuck at 0   all but               the west edge takes no first beat ("beats
                ``reset_both``        still not taken")
2, stuck at 1   ``slots``             as bit 0 stuck at 1
2, inverted     all but               as stuck at 0
                ``reset_both``
=============== ===================== =================================================

Before the phase "the last slot taken with the mesh stopped" was added to
``slots``, bit 0 stuck at 0 passed every run, because it only holds
``tl_ready`` low in cycles in which exactly one or three slots can be taken.

Failing test
------------

``make bench-one TEST=wrap_stale`` caches a page while its slot's epoch is
255, steps the epoch 256 times back to 255 and offers a write of the page in
the cycle after the last invalidation's handshake. The wrap flush starts a
cycle after that epoch step, and the write's lookup in that cycle hits the
translation cached one wrap earlier:

.. code-block:: text

   [3028000] %Error: wou_ref_model.sv:380: Assertion failed in wou_tb.model.take_flit:
   PASID 0x15176 write #2 translated by generation 254, taken at 510 (stale translation)

This was a fault of the frozen RTL, listed as X9 in Equuleus-WOU design
review. The RTL was then changed for it: the translation cache reports itself
busy in the cycle of the wrap flush request, so C1 waits until the sweep has
started. ``make bench-one TEST=wrap_stale`` then passed, and the phases were
moved to the end of the ``invalidate`` run, which with the RTL of d87b6a0
fails as below and with the changed RTL passes:

.. code-block:: text

   [103691000] %Error: wou_ref_model.sv:380: Assertion failed in wou_tb.model.take_flit:
   PASID 0x0eb32 write #964 translated by generation 254, taken at 510 (stale translation)

A binding that brings an epoch to 255 opens the same cycle to the write
behind it. The same wait closes it by reasoning, and no run drives that case.
The figures above come from the bench before the change; the whole sign-off
after it is recorded in the run record Release 1.0.

Not checked
-----------

* Sign-off's bench does not include the slot index bound, because it must not
  reach inside the design and its gate-level runs have no such names. The
  bound is checked by ``make bench`` and the four-state run only.
* The scratch copies for 17, 102 and ``slot_room`` are source edits written
  to match the command's mutants and changes, with the RTL's assertions
  removed as the command removes them. The verdicts in the table above are
  the command's own.
* Gate-level simulation was not run with the longer bench.
* ``make bench`` passes all twelve runs in 7.1 s of simulation, the longest
  (``miss``) in 3.1 s. ``make bench-poppy`` passes run ``workload`` in four
  states.
