Macro derate at the slow corner
===============================

The SRAM macros have one Liberty view each, characterized at 0.7 V and 25 C.
The plan times them at SS with a late derate of 1.10 x 1.04 = 1.144, so that
a read costs 218 x 1.144 = 249 ps (Equuleus-WOU architecture plan, section
8). The cells are timed with their own SS views and then derated by 1.05 for
variation and 1.04 for aging. After the same 5% for variation, the macro
derate leaves 1.10 / 1.05 = 1.048 to cover the whole step from the typical
view to 0.63 V and 100 C. An array that slowed by 30% there would read in
218 x 1.30 x 1.092 = 309 ps, not 249, so SRAM paths could pass sign-off and
fail in silicon. The derate at SS was therefore rebuilt from the kit's own
slow-to-typical ratio.

Measurement
-----------

``scripts/macro_derate.py`` compares every timing arc that the kit's SS and
TT Liberty files share, table point by table point, over the points whose
input slew is at most 80 ps and whose load is at most 12 fF. The ratio of an
arc is the mean over those points.

=========== ======= ============ ========== ========
Flavour     Arcs    Median SS/TT Mean SS/TT 90th pct.
=========== ======= ============ ========== ========
RVT         1,301   1.440        1.437      1.492
LVT         1,301   1.386        1.386      1.438
SLVT        1,301   1.348        1.350      1.398
SRAM        1,301   1.514        1.503      1.555
=========== ======= ============ ========== ========

The flip-flops (SEQ) of each flavour lie a little above the median of that
flavour, and the inverters and buffers a little below.

Decision
--------

The macros are scaled at SS by 1.51, the median of the SRAM flavour, whose
devices are the nearest that the kit has to an array's. The RVT median
(1.44) would be 5% more optimistic. The late derate of the macros at SS is
then 1.51 x 1.05 x 1.04 = 1.649, on delays and on setup checks alike.
``constraints/grade.tcl`` sets it. TT and FF keep 1.10, and the early
derate stays 0.90 at every corner.

============================= =========== ============
Figure at SS                  Plan        Now
============================= =========== ============
Macro late derate             1.144       1.649
Read, clock to ``rd_out``     249 ps      359 ps
Setup at a macro input        57 ps       82 ps
Cycle left after a read       829 ps      719 ps
============================= =========== ============

The cycle left is 1,111 ps less the 33 ps uncertainty and the read. It must
hold the tag compare of C2 and the setup of its register, and it is 110 ps
shorter than the plan allowed. All figures that rest on the macros' timing
are estimates, since the kit has no SS view of them.

Setup checks of the macros are scaled late only. Their hold checks are not
scaled early, because a factor under 1 would shrink the 50 ps requirement.

The factor was seen in use. A static timing run at SS with the grade, on a
stub netlist that has the real ports and all 20 macros, showed ``rd_out`` at
359.46 ps after the clock and a library setup time of 82.45 ps at an address
pin. The sign-off command's early run wrote 1.648920 on the four macro cells
at SS and 1.100000 at TT and FF into the constraints as it read them. The
first synthesis of the full RTL met the clock with these derates (see its
record, First synthesis of the full RTL).

What was not checked
--------------------

- The real arrays' sensitivity to voltage and temperature is unknown. The
  ratio of the kit's logic cells stands in for it.
- At FF the cells are faster than typical by a ratio of 0.71 (SRAM flavour)
  to 0.74 (RVT), while the macros keep 0.90 of their typical delay early.
  That is optimistic for hold on paths out of the macros. Their 218 ps
  clock-to-output leaves those paths far from a hold miss, but no run has
  measured the margin.
