Placed setup and the order of repairs
=====================================

The placement stage (``3_3_place``) must end within 5% of the period at SS,
no worse than −56 ps, with the grade, the scan flops and the clock gates in.
On the synthesized netlist of 49,118 cells (11,914 registers) it ended at
−226 ps, although the same netlist met timing after the clock tree.

Cause
-----

The failing paths all ran from a tag macro through the compare and the way
select into the physical page register of C2, and the select net was a chain
of 30 slew buffers along the north row:

::

   359.5  359.5 v u_tlb.u_tag0.u_ram/rd_out[14] (fakeram_256x64)
    56.9  416.4 ^ _063826_/Y (XOR2x2_ASAP7_75t_SL)
   ...
    16.3  982.2 v load_slew106920/Y (BUFx6f_ASAP7_75t_SL)
    16.3  998.5 v load_slew106921/Y (BUFx6f_ASAP7_75t_SL)
   ...
     4.2 1302.2 v u_tlb.c3_ppn[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
         1038.2   data required time

The stage repaired slew and load first. Those buffers follow the wire with
no regard to timing, and the setup repair that came next judged the miss out
of reach, took back its buffering step and stopped after sizing. After the
tree the same repair ran from a placement that the tree's stage had moved,
rebuilt the buffering and met timing.

Fix
---

Setup is now repaired first, on the netlist as synthesis left it, so that
the long nets are buffered for speed, then slew and load, then setup again.
Two other changes were tried and dropped: a second setup pass after the
first (no change) and a lower price of area in the router's setup repair
(−180 ps).

.. list-table:: Stage 3_3_place at SS, netlist of 49,118 cells
   :header-rows: 1

   * - Order of repairs
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Cells placed
   * - Limits, then setup
     - −226.5
     - −4,816.5
     - 64,414
   * - Limits, then setup with area priced lower
     - −180.0
     - −1,946.3
     - 64,423
   * - Setup, limits, setup
     - +61.3
     - 0.0
     - 75,764

The cell count rises by about 11,000 buffers with the new order. The count
of placed cells is judged against the specification's ceiling of 100,000,
and the flow reaches about 80,000 after global routing, taps included.

Not checked
-----------

The placement stage times the slow corner alone, with ideal clocks. Hold is
repaired after the tree, at SS and FF together.
