Own checks on the first routed layouts
======================================

The sign-off command leaves some targets of the specification unmeasured:
the trunk layers of the clock trees, the clock slew at every tree pin, the
SLVT share, outline and utilization of the final layout, full clock gating,
the placed size and a scan shift through every chain. You run these checks
with ``make own-checks`` on an existing layout, and ``make signoff`` runs
them after the sign-off command. Each check fails when its target is missed,
except the cell count, which only reports the size against the plan. Every
check also fails when an input, a tool or a report section is missing or a
line can't be read.

The checks were run on two copies of the layout, made while the layout flow
was still being rerun:

- the trial detailed route of 02:12 (``build/layout/route_try``), written to
  DEF for the checks (the *trial route* below), with 3,244 router markers
  left;
- ``build/layout/final.def``, ``final.v`` and ``final.gds`` of 03:21, the first
  output of the flow's fill stage (the *final layout* below).

Checks
------

============================ ================================= =========================================
Target                       Make target                       Scripts
============================ ================================= =========================================
Trunk layers, latency, skew  ``check-clock-trunk``             ``clock_trunk_layers.py``, ``clock_timing.tcl``
Clock slew at tree pins      ``check-clock-slew``              ``clock_slew.py``, ``clock_timing.tcl``
SLVT share, outline, size    ``check-cells``                   ``slvt_share.py``, ``check_floorplan.py``, ``cell_count.py``
Clock gating                 ``check-clock-gating``            ``clock_gating.py``
Scan shift                   ``scan-sim``                      ``scan_chains.py``, ``tb/wou_scan_tb.sv``
============================ ================================= =========================================

The parasitics come from ``scripts/extract_rc.tcl``, which runs OpenROAD's
extraction with the kit's rules on the routed DEF (``check-rc``) and refuses
a DEF without routed wires. ASAP7 ships one set of rules, so the same
nominal parasitics serve the SS, TT and FF corners. ``clock_timing.tcl`` then
runs one timer session for each corner and mode, with the grade of that
corner and the mode's constraints, and fails if a driver of a clock tree net
has no parasitics.

Definitions
~~~~~~~~~~~

Trunk nets are the clock nets from each clock port down to the last buffer
level, that is every net of the trees whose loads are only buffer or
inverter inputs. A net that reaches a register, latch, macro or clock gate
clock pin is a leaf net and is not held to M6 and M7. A wire or via of a
trunk net on another layer counts as pin access only when it lies wholly
within 1.0 um of a pin shape of its own net (a cell pin from the LEF, placed
and oriented, or the port). Everything else off M6 and M7 fails the net.

The clock tree pins are found by walking from each clock source through
every cell that is not a register, latch or macro. Each input and output
passed on the way is a tree pin, and register, latch and macro clock pins end
a branch. Clock gates pass the clock from ``CLK`` only. Each pin's slew is the
worse of rise and fall, and the limit is the grade's 45 ps.

A register has a load enable when some value of the other inputs of its
data cone makes it keep its own value. The data cone is read from the
netlist with the cells' Liberty functions and ``scan_en`` held at 0. It is
searched breadth first for 10 levels or 400 gates, and 512 random values of
its other inputs are tried. A register with a load enable must be clocked
through a clock gate, found by following its clock pin up through buffers and
inverters. The others are listed with one of these reasons: no load enable,
feedback without hold, reset synchronizer, or latch.

The SLVT share and the cell count leave out taps, fillers and decaps. The
outline and utilization come from ``check_floorplan.py``, which allows the
utilization 1 point below and 8 points above the specification's 52%.

The scan testbench holds ``scan_en`` at 1 and both resets released, runs
both clocks at 10 ns in phase, and shifts into each chain a pattern that
starts with 1100 1010 and goes on with a 16-bit LFSR seeded by the chain.
``scan_chains.py`` traces each chain in the netlist from ``scan_in`` to
``scan_out`` through buffers, inverters and the lockup latch, fails unless
every scan flop lies on exactly one chain, and writes the lengths and
polarities (each SDFH output and each inverter inverts) into
``wou_scan_chains.svh`` in the build folder. Every chain must then give back
all 96 bits after exactly its length in cycles, with its polarity, and with
no unknown bit. The simulator runs the kit's cell models without specify
blocks. Its LVT and SLVT models are renamed copies of the RVT ones, made in
the build folder.

Results
-------

================================== ======================== ========================
Check                              Trial route              Final layout
================================== ======================== ========================
Trunk nets                         197                      168
Trunk nets off M6 and M7           32 (fail)                29 (fail)
Trunk wire on M6 and M7            7,058 um                 5,203 um
Trunk wire elsewhere               392 um                   166 um
Clock tree pins, each corner       17,706                   14,838
Worst clock slew SS, TT, FF        75.3, 64.1, 60.3 ps      44.7, 36.0, 32.5 ps
Pins over 45 ps SS, TT, FF         35, 15, 12 (fail)        0, 0, 0 (pass)
SLVT share                         8.5% of 78,297 (pass)    7.3% of 68,136 (pass)
Aspect, utilization                1.400, 59.7% (pass)      1.400, 59.6% (pass)
Placed cells against 50,000        78,297                   68,136
Registers gated                    9,582                    8,318
Load enable, not gated             1,039 (fail)             1,087 (fail)
Scan chains                        16 of 743 or 744         16 of 641 or 642
Scan shift                         pass                     pass
================================== ======================== ========================

The slew is the same in both modes, because the shift mode only holds the
clock gates open.

Clock latency at the final layout, functional mode, from the clock ports to
the register and macro clock pins (ps):

====== ========== ========== ======= ======== ===== ====== ======
Corner Clock      Pins       Count   Earliest Mean  Latest Spread
====== ========== ========== ======= ======== ===== ====== ======
slow   core_clk   registers  10,218  235.2    248.7 264.4  29.2
slow   core_clk   macros     30      168.5    215.9 258.1  89.5
slow   reg_clk    registers  56      106.6    110.8 113.7  7.0
fast   core_clk   registers  10,218  138.7    147.3 159.6  20.8
fast   core_clk   macros     30      102.0    129.2 151.2  49.2
fast   reg_clk    registers  56      64.8     68.0  70.3   5.5
====== ========== ========== ======= ======== ===== ====== ======

The spread is the latest late arrival less the earliest, over all pins of
the group. It is a global skew, larger than the skew between registers that
share a path.

Trunk layers
~~~~~~~~~~~~

On the final layout 29 trunk nets leave M6 and M7 beyond pin access, for
44.4 um in all. In 15 of them the fault is wire on M2, M3 or M4 alone
(1.1 to 2.8 um a net, with every via inside pin access), which reads as a
stub from a buffer pin that runs past the 1 um. Another 10 have an M4 jog of
about 0.5 um between two via stacks in the middle of the trunk. Two nets make longer
detours below M6 (9.8 um on ``clknet_3_6__f_core_clk`` and 5.4 um on
``clknet_1_0_0_core_clk``). The report lists every net with its length by layer
and the first places off the trunk layers::

  net clknet_1_0_0_core_clk: 5.42 um and 6 vias off the trunk layers beyond pin access
  net clknet_3_6__f_core_clk: 9.79 um and 2 vias off the trunk layers beyond pin access, first ... M4 (162.94 104.03)-(171.33 104.03)
  net _11492_: 1.67 um and 0 vias off the trunk layers beyond pin access, first M2 (43.34 48.79)-(45.01 48.79)

With 2 um of pin access, 12 nets would still fail, and with 5 um, 6. The
definition stays at 1 um.

Clock gating
~~~~~~~~~~~~

The 1,087 registers with a load enable and no gate are mostly flag vectors
whose bits each load under an enable of their own, as the first synthesis run
found (916 bits then):

================================ ====
Register                         Bits
================================ ====
``u_buffer.complete``            128
``u_buffer.free``                128
``u_buffer.halves``              128
``u_buffer.is_head``             128
``u_buffer.previous_valid``      128
``u_context.round0_rank``        96
``u_miss.lines``                 64
``u_context.head_ready``         48
``u_context.nonempty``           48
``u_context.teardown``           48
``u_miss.domain_valid``          48
other vectors and single flags   95
================================ ====

This check counts more than synthesis did, because it also counts counters
and registers whose hold comes through their reset or arithmetic
(``u_miss.lines``, ``u_context.round0_rank``). The full list, with each
register's reason, is in ``build/checks/clock_gating.rpt``.

Seen to fail
------------

Each check was run once on an input that must fail. The inputs are copies in
``build/checks/bad``, and none is committed.

=========================== =============================================== ======================================================
Check                       Bad input                                       Output
=========================== =============================================== ======================================================
Extraction                  the global-route DEF, which has no wires        ``extract_rc: FAIL, ... holds no routed wires``, exit 1
Clock timing                a SPEF that doesn't exist                       ``Error: cannot read file build/checks/bad/none.spef.``, exit 1
Clock timing                the trial route's SPEF on the final netlist     ``clock_timing: FAIL, 2168 clock tree drivers without parasitics``, exit 1
Trunk layers                the trial route                                 ``clock_trunk: FAIL, 197 trunk nets, 32 off the trunk layers``, exit 1
Trunk layers                a DEF that doesn't exist                        ``clock_trunk: FAIL, [Errno 2] No such file or directory``, exit 1
Clock slew                  the trial route                                 ``clock_slew: FAIL SS func: 35 pins over 45 ps, worst 75.3 ps``, exit 1
Clock slew                  a table with one slew cut off                   ``clock_slew: FAIL TT shift: cannot read (could not convert string to float: '')``, exit 1
SLVT share                  every third RVT cell renamed to SLVT            ``slvt_share: FAIL, SLVT is 35.5% of 80687 cells, over 28%``, exit 1
Outline                     the die made 180.5 um tall                      ``FAIL  aspect 1.200 (216.6 x 180.5 um), target 1.4 within 1%``, exit 1
Cell count                  one buffer left unplaced                        ``cell_count: FAIL, 1 components are not placed``, exit 1
Clock gating                a two-flop netlist, one flop with a hold mux    ``clock_gating: FAIL, 1 registers with a load enable have no clock gate``, exit 1
Scan shift                  one clock gate's test enable tied to 0          ``scan: chain  0, 743 flops, inverting, 96 bits checked, 0 wrong, 96 unknown: FAIL``, exit 2 from make
=========================== =============================================== ======================================================

The commands were of this form::

  python3 scripts/clock_slew.py --dir build/checks/bad/clock --report build/checks/bad/slew.rpt
  python3 scripts/clock_gating.py --netlist build/checks/bad/hold_mux.v --platform $FLOW_HOME/platforms/asap7 --report build/checks/bad/hold_mux.rpt
  make scan-sim SCAN_NETLIST=build/checks/bad/icg_se_low.v SCAN_DIR=build/checks/bad/scan

The same two-flop netlist without the ungated flop passed the clock gating
check.

Hand-off views
--------------

``make handoff`` ran on the final layout and exited 0. It writes into
``build/handoff``:

==================== ==========================================================
File                 Content
==================== ==========================================================
``wou.gds``          the layout's GDS
``wou.lef``          abstract LEF (``write_abstract_lef``)
``wou.v``            the final netlist
``lib/wou_*.lib``    timing models at SS, TT and FF, one corner a session
``spef/wou_*.spef``  parasitics by corner
``sdc/``             the SDC of each mode with the grade and reset scripts
==================== ==========================================================

The timing models are written from a copy of the functional constraints
without the ``set_driving_cell`` line (``sdc/wou_func_model.sdc``), because a
driving cell would be counted into every arc. Their first ``mesh_valid``
clock-to-output entry reads 461.4 ps at SS, 327.9 ps at TT and 252.8 ps at
FF, so each model carries its own corner.

What is open
------------

- ``make signoff`` was not run. The sign-off command was not run here, and
  neither was a rebuild from a clean checkout. The own checks ran through
  ``make own-checks`` on both copies, and ``make handoff`` on the final
  layout.
- The trunk layer and clock gating checks fail on the final layout, and both
  misses are open.
- The trunk-layer check doesn't judge trunks below a clock gate apart from
  the others. A gated net that feeds buffers is a trunk net.
- The clock gating check can miss a load enable. A cone cut at 10 levels or
  400 gates (1,331 registers on the final layout) may hide the register's own
  output, and a hold that needs a rare input value may not turn up in 512
  random tries. Such a register is then listed as having no load enable, or
  as feedback without hold (183 registers, mostly the one-hot vectors
  ``u_buffer.candidate_onehot`` and ``u_context.free_onehot``).
- The clock gating check does not see a clock gate taken out of a register's
  clock path. With one RTL gate bypassed, its 20 registers showed as having
  no load enable and the count of ungated enables stayed the same, so the
  check passed that fault on. Equivalence checking covers it.
- The scan chain lengths that the testbench expects are traced from the same
  netlist. A chain that is shorter than planned but still whole passes.
- All three corners use the same nominal parasitics.
- The hand-off SDC files source the sign-off command's ``sdc.tcl`` by its
  installed path, so the receiving team needs that file too. The SPEF of each
  corner in the hand-off is the same nominal extraction.

Present layout
--------------

``make own-checks`` ran again on the layout of commit 47abe2c (the power
grid with doubled via stacks):

========================= ==========================================
Check                     Result
========================= ==========================================
Clock trunk layers        fail: 4 of 162 trunk nets leave M6 and M7
                          beyond 1 µm of a pin, at most 5.1 µm
Clock slew                pass at SS, TT and FF in func and shift
SLVT share                pass: 8.7% of 68,342 cells
Outline and utilization   pass
Clock gating              pass: 975 registers ungated and listed
Scan shift                pass: 16 chains, 96 bits each intact
Cell count                68,342 placed cells, 137% of the estimate
========================= ==========================================
