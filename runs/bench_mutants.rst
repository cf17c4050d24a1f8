Bench, coverage and mutants at 48 slots
=======================================

The sign-off command's function group was run on commit 4dd3044 (RTL at 48
slots, the bench with the model counterexamples replayed) with
``signoff run signoff/wou.toml --only lock,design,bench,coverage,mutants -j 4``.
It took 7 minutes 38 seconds and gave SIGNOFF PARTIAL with all five checks
passing.

=================== =========== ========
Figure              Measured    Bar
=================== =========== ========
Hit bytes per cycle 32.0        >= 32
Hit latency         7 cycles    <= 8
Lines covered       100.0%      90%
Branches covered    100.0%      90%
Mutants caught      27 of 30    26
Control mutants     17 of 20    14
=================== =========== ========

Survivors
---------

Each survivor is listed here with what a test would need to show it. None
was removed by a change to the design.

- 1, ``u_buffer.response_hits[65]`` stuck at 0 in the wake-up of waiting
  lines. A line's miss entry can't be reused until the line leaves, and
  leaving clears the waiting mark. The reasoning says it can't be seen at
  the ports, but it is not proved.
- 7, reset value of ``u_tlb.victim_way`` bit 0 stuck at 1. The ways are
  interchangeable and the replacement way is not specified, so no port
  shows the starting way.
- 17, bit 2 of ``u_buffer.join_line`` stuck at 1 in the join decode. It
  marks a waiting head ready while the line four above is joining. A test
  needs such a head four lines away from a join, with only eight miss
  entries, and was not built.
- 98, bit 7 of one slot's write count stuck at 0 in its increment (bit 55
  of the flattened counts, slot 6). The bit is set only when one slot holds
  128 writes. A test needs one PASID to fill all 128 lines with the mesh
  stopped and read ``SLOT[s]``; not built.
- 102, bit 5 of slot 30's epoch inverted (bit 245 of the flattened epochs). A test needs slot 30 to hit with
  that epoch bit in play; not analysed.
- 107, the translation memories' read enable stuck at 1 in a fill cycle.
  This changes power, not function, and is not seen at the ports.
