Detailed route trial
====================

The flow ends at global routing. To learn whether its overflow routes clean,
one detailed route was run by hand on the global-route stage of the
synthesized netlist of 49,118 cells (``5_1_groute``, 417 tracks of
overflow), with signal layers M2 to M7 and the clock trunks on M6 and M7.
The script stayed in the build folder and is not part of the flow.

Result
------

The router stopped after 6 rounds with 1,944 markers left, because the count
no longer fell. 1,400 of them name ``VDD`` or ``VSS``, and all but a few dozen
are on M4 at the pin edges of the ten register files of the south row:

.. list-table:: Markers by kind
   :header-rows: 1

   * - Kind
     - Layer
     - Count
   * - Metal spacing
     - M4
     - 883
   * - End-of-line spacing
     - M4
     - 347
   * - End-of-line keep-out
     - M4
     - 267
   * - Short
     - M4
     - 173
   * - Corner spacing
     - M4
     - 161
   * - Other (shorts and spacing on M5 to M7, cut spacing on V4 to V6)
     -
     - 113

Cause
-----

Measured from the nearest register file's pin edge, the markers sit 0.048 µm
inside it (1,651 of 3,244 in the second run below) or 0.034 to 0.072 µm
outside it. In the register file's abstract each signal pin is a 0.024 µm
square at the edge, and the M4 power stripes start 0.048 µm inside the edge at
the same heights as some pins:

::

   (0.768, 0.792, 'sig', 0.0)     signal pin, y from 0.768 to 0.792, x from 0
   (0.768, 0.864, 'VSS', 0.048)   power stripe, y from 0.768 to 0.864, x from 0.048
   (1.200, 1.224, 'sig', 0.0)
   (1.152, 1.248, 'VDD', 0.048)

Any wire or via on such a pin lies within M4's spacing of the stripe, so the
markers come from the abstract, not from the channels.

Wider channels were tried for the south row (14 µm in place of 10 µm). The
count rose to 3,244 and the global route overflow to 521 tracks, so the
channels stayed at 10 µm.

.. list-table:: Detailed route trial
   :header-rows: 1

   * - South row channels
     - Overflow (tracks)
     - Markers after detailed routing
   * - 10 µm
     - 417
     - 1,944
   * - 14 µm
     - 521
     - 3,244

Open
----

The register file abstract must change before the south row can route
clean: its power stripes pulled back from the pin edge, or the pins kept off
the stripes' heights. Whether sign-off's routing check sees the same markers
has not been run. The north row's ``fakeram_256x64`` pins showed few markers.
