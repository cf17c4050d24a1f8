Register file pin access
========================

The detailed route trial (see Detailed route trial) left 1,944 markers, 1,400
of them on M4 at the pin edges of the ten register files
(``fakeregfile_128x64``) of the south row. This run found their cause in the
register file's abstract and routed the design with a run-time copy of that
abstract.

Cause
-----

Every signal pin of the register file is a 0.024 µm square on M4 at the macro's
west edge (x from 0 to 0.024 µm), one every 0.144 µm. The M4 supply stripes of
the same abstract are 0.096 µm wide, repeat every 0.384 µm, and start at
x = 0.048 µm. 80 of the 210 signal pins lie at the height of a stripe or
within 0.072 µm of one:

::

   PIN wdata_in[0]   RECT 0.000 9.600 0.024 9.624    signal pin
   PIN VDD           RECT 0.048 9.600 8.312 9.696    supply stripe, 0.096 wide

M4 metal of 0.025 µm width and more needs 0.072 µm of spacing (the
technology LEF's spacing table), so the pin itself stands 0.024 µm from a
stripe that asks for 0.072 µm. Any wire that ends on such a pin, and any
``VIA45`` on it (M4 enclosure reaching x = 0.035 µm), breaks spacing to the
stripe. No route to those pins can be clean, which matches the markers of the
trial: half of them 0.048 µm inside the pin edge, at the stripes' ends, and
the rest just outside it, where the router's wires turned to reach the pins.
The macro's own M4 obstruction starts at x = 0.1 µm, so the stripes are the
only metal that reaches that close to the pins.

Fix
---

``scripts/pull_back_supply.py`` writes ``build/layout/lef/fakeregfile_128x64.lef``
from the platform's abstract, with the west end of every M4 supply stripe moved
to x = 0.144 µm, 0.12 µm clear of the pins' inner edge (0.035 µm of via
enclosure plus the 0.072 µm spacing, rounded up to three M5 pitches). Only the
88 stripe rectangles change. The size, pins and obstructions are those of the
platform's abstract, and the M5 straps over the south row still cross every
stripe. ``flow/settings.tcl`` reads the copy at every stage, make builds it
before the floorplan, and the GDS merge and the layout picture read it too.
The kit ships no layout for the register file, so the GDS holds an empty cell
for it either way.

Sign-off must read the same abstract. The copy of the sign-off configuration
in ``build/route/wou.toml`` names it under the register file's macro entry
(``lef = "build/layout/lef/fakeregfile_128x64.lef"``).

The other macros have the same stripe pattern, but their M4 obstructions cover
the whole macro and the trial showed few markers there. They were left as
shipped, and the routes below have no marker at their pins.

Result
------

.. list-table:: Detailed route, global route guides from ``5_1_groute``
   :header-rows: 1

   * - Register file abstract
     - Overflow (tracks)
     - Markers after detailed routing
   * - Platform's (route trial, 49,118-cell netlist)
     - 417
     - 1,944
   * - Run-time copy, stripes from x = 0.144 µm (47,353-cell netlist)
     - 557
     - 0

With the copy, the router's count fell from 5,004 in its first round to 0 after
ten rounds, in 22 s on 8 threads, and check_wiring found no fault. Two earlier
routes with other SRAM clock buffers also ended with no marker.

Not checked
-----------

Whether a real register file would tolerate its supply stripes ending
0.096 µm further in has no answer here, because the macro is a model with
no layout. The netlists of the two rows differ, as the cell counts show.
