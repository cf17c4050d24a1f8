Placement on a stub netlist
===========================

Before the RTL could be synthesized, the layout stages were brought up on a
stub of ``wou`` with the real ports, the 20 macros at their real instance
names and placeholder logic (47,790 cells, 12,659 flip-flops, 2 clock gates).
The stub stayed in the build folder and is not part of the project. The run
decided how global placement treats the netlist.

Cause
-----

Timing-driven global placement repaired the netlist as it went and kept what
it added: 29,839 buffers and inverters, most on the stub's high-fanout selects
and on ``scan_en``, which by then drove 12,655 scan enables. Placement repair
then had to work around them, and the cell count ended far above what the
stub needed.

::

   3_3_place: setup_wns_ps 0.0, ..., cells 81437, cell_area_um2 10694.9, utilization_pct 60.2

The slack figures of this first run were written in seconds by mistake and
read 0.0. The setup repair table of the same log ended at +85.6 ps.

Fix
---

Global placement now leaves the netlist alone (``-keep_resize_below_overflow
0``), and the limits and timing are repaired once, after the chains are
stitched, in the stage ``3_3_place``. The metrics file now writes slack in
picoseconds.

.. list-table:: Stub netlist, stage 3_3_place at SS
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Cells placed
     - Utilization
   * - Placer keeps its buffers
     - +85.6
     - 81,437
     - 60.2%
   * - Placer leaves the netlist alone
     - +96.0
     - 65,490
     - 58.5%

Not checked
-----------

The stub's logic has no relation to the design's, so its timing says nothing
about the real netlist. Only the cell count and the run time were taken from
it.
