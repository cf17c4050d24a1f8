Floorplan and scan check
========================

``scripts/check_floorplan.py`` holds the placed DEF (``3_3_place.def``) and
the flow's settings to the floorplan and scan targets. CI runs it as
``make layout-check``. It reads the cell and macro sizes from the kit's LEF
files and takes the core as the die less the flow's core margin.

.. list-table:: What the check holds
   :header-rows: 1

   * - Item
     - Rule
   * - Outline
     - Die 1.4 times as wide as tall, within 1%
   * - Utilization
     - Cells, taps and macros over the core from 51% to 60%: the core is
       sized for 52% from the synthesized netlist with its scan flops, and
       taps, port buffers and repair add up to 8 points
   * - Macros
     - 20 macros. Each way's tag and translation macros side by side on the
       north edge, pins facing a shared channel. The south row from west to
       east H1, data 0 to 7, H0, in mirrored pairs facing their channels.
       ``u_ctx`` and ``u_domain`` west of the middle, below the north row
   * - Keep-outs
     - Every channel under 18 µm between macros, or between a macro and the
       core edge, covered by a hard placement blockage, with no cell inside
   * - Pins
     - ``tl_*`` west, ``mesh_*`` east, ``wlk_*`` and ``inv_*`` north,
       ``reg_*``, ``scan_*``, clocks and resets south. Clocks on M7, scan and
       clock pins over the middle pair of the south row
   * - Layers
     - No signal pin or wire above M7, in the DEF and in the settings
   * - Scan
     - 16 chains traced through the DEF's nets from ``scan_in[i]`` to
       ``scan_out[i]`` (through buffers, inverters and at most one lockup
       latch), none ending on a synchronizer's first stage, the longest at
       most 10% above the mean
   * - Settings
     - Utilization target 0.52, aspect 1.4, signal layers up to M7, 16 chains

Result
------

On the placed design of the synthesized netlist of 49,118 cells the check
passed all 84 items:

::

   pass  aspect 1.400 (216.6 x 154.7 um), target 1.4 within 1%
   pass  utilization 57.9% of a 214.4 x 152.5 um core, target 52% -1/+8 points
   pass  scan and clock pins over the middle pair of the south row (94.9 to 121.7 um)
   pass  16 chains, longest 745 is 0.1% above the mean 744.4
   check_floorplan: PASS

Seen to fail
------------

A copy of the same DEF with ``tl_data[0]`` moved from the west edge to the
east edge (``build/layout/check_fail/pin_on_east_edge.def``) failed with exit
1 on that item alone:

::

   FAIL  375 pins tl_* on the west edge, not: tl_data[0]
   check_floorplan: FAIL, 1 of the checks above

An earlier version of the check also failed on the good DEF, at chain 0 after
``u_miss.fill_valid``: the trace did not pass through ``CKINVDCx16``, an
inverter that timing repair had put into the chain's net. The trace now
passes through every buffer and inverter kind of the kit (``BUF``, ``INV``,
``HB``, ``CKINV``, ``CKBUF``).

Not checked
-----------

The check does not judge timing, taps or the power grid, which sign-off
judges, nor whether each chain covers one region of the core.
