First synthesis of the full RTL
===============================

This run counted the cells of the whole design at ``NUM_SLOTS`` = 64 and
decided the slot count. It synthesized the RTL of the commit that added the
core units (``8d578c5``), and you can repeat it with ``make synth``, which
writes the figures below into ``build/synth``.

Settings: the kit's SS libraries in RVT, LVT and SLVT, the macros' typical
views, effort ``high``, the functional constraints with the slow-corner
grade, clock gating of every register set with a load enable, registers kept
by name, and an extra 5% late derate for what placement loses. The run took
45 s of wall time on 4 threads.

Cells and area
--------------

================== ========== ==================================
Kind               Cells      Note
================== ========== ==================================
Logic              26,415
Flip-flops         11,914     11,910 ``DFFHQNx*``, 4 ``DFFASRHQNx1``
Inverters          8,523
Clock gates        1,845      1,763 inferred, 82 from the RTL
Buffers            389
Adder cells        10
Tie cells          2
Standard cells     49,098
Macros             20
================== ========== ==================================

================== =============
Area               µm²
================== =============
Standard cells     7,487.9
Macros             8,387.3
Total              15,875.3
================== =============

The macro area is the Liberty figure. The macros' LEF outlines come to
8,576 µm², the figure that the floorplan uses.

SLVT holds 2.4% of the standard cells (1,177), LVT 11.2% and RVT 86.4%, well
inside the limit of 28%. ``make synth`` fails above that limit.

The four ``DFFASRHQNx1`` cells are the reset synchronizers, which have no
scan twin and stay out of the chains. All other flip-flops have one.

Placed cells and the slot count
-------------------------------

Before any layout existed, the placed count was estimated from the
synthesized one. Buffers on the 39 nets that synthesis leaves with large
fan-outs and on the synchronized resets, taken at 5% of the cells (an
assumption), gave about 51,500 placed cells.

The layout flow then placed this netlist. Its first placement (00:55) and
its placement of 01:28, which met setup by 1.2 ps, measured far more:

====================== ============ ============
Placed netlist         00:55        01:28
====================== ============ ============
Logic                  26,419       26,417
Inverters              8,519        19,642
Buffers                12,600       12,708
Flip-flops             11,914       11,914
Clock gates            1,845        1,845
Tie cells              716          715
Adder cells, latch     11           11
Tap and end cells      2,390        2,390
Total                  64,414       75,642
Without tap cells      62,024       73,252
====================== ============ ============

The first placement's repair inserted 13,507 buffers in 4,431 nets, for
3,907 slew and 56 capacitance violations, most of them against the grade's
80 ps limit at SS. The later one also added some 11,000 inverters. After
the clock tree, hold repair and global routing the flow held 80,097 cells.
The counts move by more between repair settings than the slot count can
move them.

A second synthesis at ``NUM_SLOTS`` = 48 gave 44,188 cells, so each slot
costs about 310 cells in synthesis and, at the first placement's ratio of
1.26, about 390 placed.

============= ============ ===================== ================
``NUM_SLOTS`` Synthesis    Placed, without taps  Registers
============= ============ ===================== ================
64            49,118       62,000 to 73,000      11,914
48            44,188       56,000 (scaled)       10,810
============= ============ ===================== ================

``NUM_SLOTS`` stays at 64. The synthesized count sits at the plan's 50,000,
and the excess after placement is buffering under the slew limit, which the
slot count moves little: 48 slots would still leave about 56,000 placed
cells at the first placement's ratio and give up a quarter of the concurrent
processes. The plan sets the slot count to come nearest 50,000 placed cells,
and by that rule 48 would be chosen if the placed counts above stand once
the layout's repair settings are final. This is the main open question of
the size.

Timing at synthesis
-------------------

By the tool's estimate of the layout, which counts wires, the clock tree and
the buffers that layout adds, the clock of 1,111 ps is met with 1 ps to spare
under the grade at SS (cells 1.092, macros 1.649) and the extra 5%. The
worst paths were:

======================================= ======================================= ====== ===========
Start                                   End                                     Levels Slack (ps)
======================================= ======================================= ====== ===========
``u_regs.counter[0][0]``                ``u_regs.counter[0][31]``               20     1.3
``u_regs.counter[4][0]``                ``u_regs.counter[4][31]``               21     2.0
``u_context.head_ready[0]``             ``u_drain.above_last[61]``              27     3.5
``u_drain.mesh_valid_q``                ``mesh_valid`` (port)                   2      18.7
``u_ingress.inv_ready_q``               ``inv_req_ready`` (port)                5      28.2
======================================= ======================================= ====== ===========

No path misses by far. The 32-bit event counters of the register block and
the round-robin mask of the drain's pick run 20 to 27 levels and have
nothing left for wire. The counters can be split into two registered halves
if placement needs it, because a counter is read only through the register
port, several cycles after its events.

The output paths look tight because, before the clock tree, the tool counts
port delays from the clock's source and takes the tree's depth (155 ps) from
outputs. After the tree the budgets count from the registers' mean arrival,
which gives that time back. A timing run on the layout flow's database after
its clock tree showed ``mesh_valid`` with 283 ps to spare, its output delay
counted from a register clock pin at the mean arrival.

``build/synth/checks.rpt`` shows slacks down to -3 ns. Those paths run
through nets of 30 and more loads (macro write enables and masks, for
example) on single small gates, timed without the buffers that the layout
adds, and are not a measure of the design.

The same RTL built without the extra 5% derate:

=================== ============ ============
Extra derate        0            5%
=================== ============ ============
Cells               49,190       49,118
Area (µm²)          15,876.6     15,875.3
SLVT share          2.3%         2.4%
Slack, estimate     4 ps         1 ps
Required, worst end 1,062 ps     1,011 ps
=================== ============ ============

The derate stays, since it aims 51 ps tighter for no more cells or area.

Clock gating
------------

Synthesis put 6,809 register bits behind 1,763 inferred gates. It left 916
bits with their multiplexer even at a minimum of one bit a gate. The
register record of the build names 915 of them. They are flag vectors whose
bits each load under an enable of their own, so each set holds one bit.

============================================ =====
Registers                                    Bits
============================================ =====
``u_buffer`` line flags, 5 vectors of 128    640
``u_context`` slot flags, 2 vectors of 64    128
``u_miss.domain_valid``                      64
``u_miss`` entry flags, 6 vectors of 8       48
Sweep counters and single flags              35
============================================ =====

The line flags are ``complete``, ``free``, ``halves``, ``is_head`` and
``previous_valid``, the slot flags ``teardown`` and ``head_ready``, and the
entry flags ``valid``, ``stale``, ``responded``, ``requested``,
``need_request`` and ``fault``.

A gate for each of these bits would cost about as much area as its
flip-flop. The plan asks for a gate on every register with a load enable,
so either the plan takes these single-bit sets out, or the RTL groups them
under shared enables. This is open.

The inferred gates come from the tool with their test enable tied low.
``scripts/connect_gate_test.py`` moves all 1,763 to ``scan_en`` in the make
rule, and the 82 gates of the RTL already had it.

Checks on this netlist
----------------------

``make equiv`` proved the netlist equal to the RTL (exit 0, 13 s of wall
time). ``make equiv-place`` proved the layout flow's placed netlist of 01:28
equal to the RTL in 13 s, with the scan outputs removed, ``scan_en`` held at
0 and the 2,390 tap cells left out by the checker. Before that, a netlist of
an earlier RTL, with scan swapped and stitched by a throwaway script and
checked without the synthesis stages as hints, was still undecided after
15 minutes (exit 2), so both targets use the stages.

``signoff run --early`` on the netlist gave SIGNOFF PARTIAL: lock, sdc (23 of
23), constrained (19 of 19) and exceptions (3 of 3) passed, and placement was
not applicable. On the stitched netlist of the earlier RTL the first version
of the functional constraints failed twice: the scan ports had no port
delay, and false paths on them cut the bound of crossings where a chain
starts in the ``reg_clk`` domain. The scan ports now keep the 1 ns bound of
the asynchronous ports in functional mode, and that netlist passes too. On
the layout flow's placed DEF of 01:28, with its chains stitched, the early
run also gave SIGNOFF PARTIAL, with all 12 exceptions matching paths and the
tap rule met.

What was not checked
--------------------

- The placed count at 48 slots is scaled from 64, not measured.
- Timing here is the tool's estimate. The layout flow's placed timing was
  read from its metrics and not analysed here.
- The tool's note and its register record differ by one ungated bit, which
  was not traced.
