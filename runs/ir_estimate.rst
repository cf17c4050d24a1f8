Static IR estimate before routing
=================================

The power grid has rails on M1 and M2, vertical M5 straps (0.12 µm at a
5.4 µm pitch for each rail, 1.8 µm over the south row), and a mesh of 2 µm
straps on M8 and M9 at a 6 µm pitch for each rail. M6 and M7 carry only the
stacked vias from M5 to M8. This run estimated the static drop of the placed
design (``3_3_place`` of the synthesized netlist of 49,118 cells) by region,
as Equuleus-WOU plan, Power grid asks, with ``make layout-ir``.

Feed points
-----------

Each rail is fed from bumps on a 50 µm pitch, each a 16 µm pad that lands on
the M9 straps below it. The pads are taken on a 25 µm lattice centred on the
die: VDD on the points whose column and row numbers are both even, VSS on
those where both are odd, with every pad wholly inside the die. On the die
of 216.6 µm by 154.7 µm this gives 15 VDD pads (x = 8.3, 58.3, 108.3, 158.3
and 208.3 µm; y = 14.9, 64.9 and 114.9 µm) and 12 VSS pads (x = 33.3, 83.3,
133.3 and 183.3 µm; y = 39.9, 89.9 and 139.9 µm).

The feed points are the M9 straps of each pad's net that lie under the pad,
each taken at the pad's centre row and 6 µm above and below it: 108 points
on VDD and 81 on VSS. The power grid stage writes them for sign-off's
``[power]`` table as ``build/layout/reports/2_5_pdn_sources.toml``, for
example:

::

   sources.VDD = [["M9", 11.080, 8.855], ["M9", 11.080, 14.855], ["M9", 11.080, 20.855], ...]

The list follows the die, so it changes whenever the outline does.

Power
-----

The estimate runs at TT (0.7 V) with the macros at their stated powers
(1.5 mW for each 256x64, 1.2 mW for each register file, 0.3 mW for each
small macro, 24.6 mW in all) and the cells at a flat activity of 0.2 on
every net, with parasitics estimated from placement. That gives 57.9 mW, or
1.7 W/mm² over the core. No workload activity exists yet, so this power is
an assumption.

Result
------

The platform gives M8 and M9 no resistance, so the estimate runs with two
values of ``set_layer_rc -resistance`` for both layers. One is the
extraction rules' (8.4e-3 and 8.9e-3), the other 0.01, which is the 0.4 Ω a
square of M9 in sign-off at the layer's minimum width of 0.04 µm. The other
layers keep the platform's values.

.. list-table:: Worst drop by region, % of 0.7 V
   :header-rows: 1

   * - Rail and region
     - Extraction rules' M8 and M9
     - 0.01 on M8 and M9
   * - VDD, south row
     - 0.19
     - 0.21
   * - VDD, north row
     - 0.34
     - 0.36
   * - VDD, logic band
     - 0.75
     - 0.76
   * - VSS, south row
     - 0.38
     - 0.41
   * - VSS, north row
     - 0.20
     - 0.22
   * - VSS, logic band
     - 0.81
     - 0.82

Every region is within the 2% limit with room. The worst drop lies in the
logic band, between pads, not under the south row, whose denser M5 straps
and the VDD pad row at y = 14.9 µm feed it well.

An earlier estimate gave both mesh layers 0.4, read as the resistance of a
minimum-width wire in kΩ per µm, which is 40 times sign-off's figure. It gave
up to 5.30% (VSS under the south row) with 1.6 µm straps at a 5.4 µm pitch
and 5.00% with the present 2 µm straps, the widest the layers take, at a
6 µm pitch. The mesh was widened after that estimate, and the case was then
dropped as a misreading of the units.

Not checked
-----------

The figures rest on the router's reading of ``set_layer_rc`` and on a flat
activity, not on sign-off's own resistances and the workload's power. No
sign-off IR run exists yet, since it needs the workload's power on the final
netlist. The drop of a block within the die is also shared with the levels
above it, which this estimate leaves out.
