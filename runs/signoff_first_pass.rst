Whole sign-off, first pass
==========================

The first whole sign-off of a routed GDS of the 48-slot RTL (d87b6a0) ran
on a copy of the layout that ``make gds`` built at commit 4990aa3, in both
modes and at SS, TT and FF, with
``signoff run signoff/wou.toml -j 4`` pointed at that copy. It took 31
minutes and ended SIGNOFF FAIL: 27 checks passed, and drc and record
failed.

Result
------

=================== ============================= ==========================
Figure              Measured                      Limit
=================== ============================= ==========================
Setup slack         +27.9 ps (func, SS)           >= 0
Hold slack          +10.5 ps (FF, both modes)     >= 0
Clock skew          24.3 ps                       reported
Port registers      11.3 ps from the mean arrival 30 ps
Clock slew          15.4 ps at register pins (TT) 45 ps
Static IR drop      1.39% (9.8 mV)                2%
Power               116.7 mW on the workload      reported
Router violations   0                             0
DRC                 573 markers in 2 rules        0 beyond stock blocks
Placed cells        68,253                        100,000 ceiling
=================== ============================= ==========================

Failures
--------

- drc: 459 markers of M6.W.2 (M6 wider than 640 nm in the vertical
  direction) and 114 of V7.M7.EN.1 (V7 enclosure by M7), all at the power
  grid's via stacks from the M5 straps to the M8 mesh, which leave M6 and
  M7 pads as wide as the M8 strap. The deck ran on 63 of the die's 315
  windows, so the whole die holds about five times as many. See Power grid
  via stacks.
- record: runs/signoff.csv had no row yet. It is written by a run with
  ``--record``.

Report lines
------------

::

   signoff 1.6d: wou (block, asap7); logs in /var/cache/wou-build/so2/out
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 41 s
           note: the design has 41889 of the 100000 cells planned
   PASS  structure    7 of 7 items passed, 51 s
           note: latches that are listed: 1
           note: unread inputs that are listed: 32
   PASS  grid         7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  lvs          7 of 7 items passed, 204 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x21, fakeram7_64x28, fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    7 of 7 items passed, 220 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 395 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  parasitics   3 of 3 items passed, 418 s
   PASS  electrical   13 of 13 items passed, 419 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 420 s
           note: paths that touch fakeram7_64x21, fakeram7_64x28, fakeram_256x64 and 1 more are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 420 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      5 of 5 items passed, 434 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed, 1080 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram7_64x28, fakeram7_64x21, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  coverage     3 of 3 items passed, 1193 s
   PASS  bench        16 of 16 items passed, 1258 s
   PASS  clocks       16 of 16 items passed, 1375 s
   PASS  exceptions   3 of 3 items passed, 1375 s
   PASS  constrained  19 of 19 items passed, 1376 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, reg_rst_n
   PASS  sdc          23 of 23 items passed, 1376 s
   PASS  macros       19 of 19 items passed, 1386 s
   PASS  ir           2 of 2 items passed, 1405 s
           note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 81 points of power.sources
   PASS  rtl          7 of 7 items passed, 1440 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 2 of 32961 compare points rest on 20000 random cycles (u_context.slot_room[0], u_context.slot_room[2])
   PASS  gatesim      24 of 24 items passed, 1798 s
   FAIL  drc          3 of 5 items passed, 1859 s
           fail rule/M6.W.2: 459 of 'Max. vertical width of M6 : 640nm' at (179.58, 80.08) in wou, (184.98, 80.08) in wou, (179.77, 83.08) in wou and 456 more; stock blocks have none
           fail rule/V7.M7.EN.1: 114 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (179.77, 88.10) in wou, (185.17, 88.10) in wou, (103.98, 49.11) in wou and 111 more; stock blocks have none
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x21, fakeram7_64x28, fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 63 of the die's 315 windows; --seed draws others
           note: 53737 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2064 s
           note: control: set aside by rule, without proof, and redrawn: 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wou: run once with --record, and commit it
   figures: bench_hit_bytes_per_cycle=32 bench_hit_latency_cycles=7 synth_cells=42249 die_area_um2=31098 core_area_um2=13771 cell_area_um2=9390.6 wire_length_um=5.0518e+05 power_mw=116.74 period_ns=1.111 setup_slack_ns=0.027881 hold_slack_ns=0.010469 timed_endpoints=47406 exceptions=12 excepted_endpoints=184 max_delays_ns=1
   SIGNOFF FAIL wou (not signed off): 27 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, levels, faults
