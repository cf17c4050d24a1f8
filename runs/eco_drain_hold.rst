Drain hold in metal
===================

Release 1.2 adds the drain hold and the fix of design review X7 to the routed
release 1.1 layout with no base layer changed. The ECO stage (``make
eco-layout``, ``flow/eco.mk``) applies ``eco/drain_hold.toml`` to the 1.1
database, whose final DEF must have the sha256 of run record Release 1.1,
routes only the changed nets in a scratch layout where every other net is
special wiring, and splices their wiring back. Eleven trial builds, all from the
1.1 release build's database (``build/eco_try1`` to ``build/eco_try11``),
took the patch from a first draft to the one of the release. This record
gives what each trial found and what the next one changed.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Found
     - Changed
   * - 1
     - The stage's comparison failed on three nets of 1.1 that lost wiring on
       M6 and V5: two decode nets that only gained a pin (the router routes
       a net again whole when it has wiring above its top layer) and the net
       into ``read_hold[3]``, which lost its only load.
     - The patch taps only nets of 1.1 that lie on M1 to M5 (the complement
       of two decode terms in place of the terms), and moves the input of
       the inverter that drives ``read_hold[3]`` rather than the register's D.
   * - 1, 2
     - With M5 as its top layer the router still took M6 and M7 for the new
       nets (44 faults). Sign-off on trial 1 also gave 26 pins over the 80 ps
       slew limit at SS (worst 123.4 ps), all on nets from a spare NOR2x1 or
       a flop's QN to another cluster 18 to 36 µm away, and 0.6 ps of hold at
       FF on ``reg_wdata[3]`` into its new register.
     - The scratch DEF blocks M6 to M9 over the die, and the scratch route
       counts only the markers on the changed nets. Every net between
       clusters gets a buffer or an inverter, long nets a buffer every 36 µm,
       and each port two inverters of delay.
   * - 4
     - Comparison clean, but 4 pins over the slew limit (an inverter's step
       that the router took round a detour, 89.9 ps, and two 36 µm buffer
       steps in row 3, 81.7 and 82.7 ps) and hold missed by 22.5 ps at FF in
       the shift mode, from the ``hold_release`` register (reg_clk) to the
       hold register (core_clk): the shift mode times both clocks as one, and
       the core_clk leaf lies about 90 ps later.
     - The steps to the drain run in row 4. Delay cells (spare XOR, AO22,
       NAND, AOI and OAI cells wired as buffers or inverters) sit on both
       command registers' outputs, ahead of the write strobe.
   * - 5, 6
     - The bench's new run ``flush_response`` failed on the 1.1 RTL (X7).
       The strobe, taken from the enable of ``read_hold``'s clock gate
       (reading outside the reset), carried the reset tree's 850 ps, and the
       router's timer read -86.5 ps at SS into the hold register.
     - The fix of X7 joins the patch (two flops and an AND at cluster 2_5).
       The strobe is decoded from ``u_regs.reading``'s own QN beside
       cluster 2_3.
   * - 7
     - The router's timer read +2.9 ps at SS on the path from the hold
       register through four buffers (about 280 ps) and the issue gate to
       the buffer memories' read enables.
     - The drain takes hold into a register of its own beside it (RTL
       ``u_drain.hold_drain``), so the issue path starts at the drain. The
       router's timer then read +21.8 ps, its figure for 1.1.
   * - 8
     - Sign-off: electrical failed on 2 pins at 80.6 ps, the inverter that
       drove both the hold register's own logic and the step to the drain.
       The design check failed on 15 bench runs (the limit is 12).
     - A second inverter drives that step alone. The bench's new phases
       were merged into the existing runs.
   * - 9
     - Electrical and slack passed: setup +27.56 ps at SS, hold +5.84 ps
       at FF. The whole sign-off of trial 8, run to its end, failed equiv
       and rtl on 64 address inputs of the translation memories: the fix of
       X7 had gated the 1.1 fill write, which the address multiplexer reads
       together with ``fill_valid``, so a dropped fill gave an address of 0
       where the RTL gave the lookup set. A release build of trial 9's patch
       was stopped for this after its layout stages.
     - The patched RTL selects the fill address and data on ``fill_select``
       (the 1.1 term) and gates only the write and chip enables and the
       victim way on ``fill_write``; the patch moves those four loads of the
       1.1 term's last buffer to the new term, at cluster 5_5 beside them.
   * - 10
     - equiv, rtl, frozen, electrical and slack passed. The whole sign-off
       of trial 8 had also failed the goal of no added cell:
       ``cells_added: 1``, while its placement, base-layer and clock-tree
       items found no change. The one spare cell that trial 8 used with no
       pin on any net in 1.1 was the tie-high of cluster 7_4, which the
       frozen check takes for an added cell once it drives a net.
     - The issue gate is a spare NOR2 and inverter in place of the AO22 and
       its tie-high.
   * - 11
     - The release patch: 56 spare cells, 7 rewired pins, wires added on M2
       to M5 only, no fault in the comparison.
     -

The 1.1 release build's final DEF and the rebuilt one agree: a release build
of trial 9's patch from a clean checkout rebuilt the 1.1 layout with DEF
sha256 ``d96e3982d3aaeea5`` and the ECO layout with ``b99760253fa8``, equal
to trial 9's, before it was stopped.

What the patch does
-------------------

``eco/drain_hold.toml`` lists each cell with its function and nets. By
cluster (column and row of the 18 µm grid):

=========== ============================================================
Clusters    Function
=========== ============================================================
0_2, 0_3,   Input buffers of ``reg_wdata[3]`` and ``[4]``, two inverters
1_2, 1_3    of hold delay each, and a buffer to the held bits
2_2         ``held_control[2]`` and ``[3]`` (reg_clk, gated leaf of the
            held access), delay cells, the set and release terms
3_3, 2_3    CONTROL decode and write strobe, from ``u_regs.reading``,
            ``access_write`` and the word decode of 1.1
2_3         ``u_regs.hold`` (ungated core_clk leaf) and its next state
2_4, 3_4    Read-back of ``CONTROL.hold`` on ``read_hold[2]``
2_4, 4_4,   Hold to the drain, a buffer every 36 µm
6_4
7_4         ``u_drain.hold_drain`` (ungated leaf beside it), quiet, the
            issue gate on the credit term, tie-high
7_4, 5_4,   ``STATUS.quiet`` snapshot on the STATUS fields' gated clock,
3_4         and its read-back on ``read_hold[3]``
5_5         ``u_tlb.swept_early`` and ``swept_response`` (ungated leaf),
            and the fill write of the write enables and victim way
=========== ============================================================

The seven new registers are not stitched into a scan chain; the patch
marks each with the faults that this leaves untested, and the scan check
lists them as unscanned. The hold register has a load enable and no clock
gate; ``eco/ungated_registers.txt`` gives the reason.

Checks not passed or not run
----------------------------

- The own equivalence proof (``make equiv-run`` on the patched netlist
  against the patched RTL) ended INCONCLUSIVE twice, with and without the
  spare flops renamed to their registers, because the checker paired no
  registers on this netlist; the sign-off's equiv and rtl checks stand in
  for it. A bit-parallel simulation of the changed cones against the 1.1
  netlist (``bit2``, ``bit3``, hold, issue and fill terms) agreed on 4096
  random patterns; that script was a working aid and is not committed.
- The shift mode's hold from the new reg_clk registers to the hold
  register rests on the delay cells; the sign-off's slack check covers it.
