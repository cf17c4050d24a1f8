Spare cells
===========

The block had no spare cells, so a logic fix after tape-out could not be
made in metal alone. This run added a flow stage, ``3_3_spares``
(``flow/spares.tcl``), that puts clusters of spare cells on a grid over the
standard-cell area after the chains are stitched, and renamed detailed
placement to ``3_4_place``. The layout was built to GDS in
``build/h_spares/layout`` from the synthesized netlist
``build/synth/wou_synth.v`` (sha256 ``e46bcb1c``) and judged there. The
working tree also held a change to the clock tree script (the south row's
SRAM branch driver hangs one buffer higher) and the shift constraints with
``scan_en`` timed as an input, so the same inputs were built once more
without spares, in ``build/h_spares/base_layout``, to measure what the
spares alone cost.

Cluster plan
------------

Each cluster has 15 RVT cells (1.87 µm² in two abutted rows):

=========== ============== =====
Kind        Cell           Count
=========== ============== =====
``flop``    ``SDFHx1``     2
``nand``    ``NAND2x1``    2
``nor``     ``NOR2x1``     2
``inv``     ``INVx1``      2
``buf``     ``BUFx2``      1
``aoi``     ``AOI21x1``    1
``oai``     ``OAI21x1``    1
``mux``     ``AO22x1``     1
``xor``     ``XOR2x1``     1
``tiehi``   ``TIEHIx1``    1
``tielo``   ``TIELOx1``    1
=========== ============== =====

The kit has no MUX2, so AO22 stands in for it. The grid has an 18 µm pitch
both ways (12 by 8 points). 47 of its 96 points lie over macros, their halos
or the placement blockages and were not used. A first try at 20 µm gave 44
clusters of 660 cells, which would have been just under 1% of the final
placed cells.

From ``build/h_spares/layout/reports/3_3_spares.rpt``::

   grid pitch       18.0 x 18.0 um, 12 columns by 8 rows
   clusters         49, 47 points over macros, halos or blockages
   cells            735, 15 a cluster, flavour R
   share            1.76% of the 41671 cells placed at this stage (taps and spares out)
   reach            25.6 um, Manhattan, from u_drain.mesh_data\[153\]$_DFF_P_
   mean distance    9.6 um over 10115 registers

The share at that stage is taken before repair and the tree. On the final
layout, the cell count check gives::

   cell_count: 66647 placed standard cells without taps, fillers and spares, 97% of the 68450 planned (-1803)
   cell_count: 735 spare cells, all fixed, 1.09% of the placed cells with them

The reach was measured on the global placement. Measured again on the final
DEF from the cell origins, it is 25.7 µm.

Holding the spares
------------------

The spares and their tie nets are fixed and held against repair from
``3_3_spares`` on. The spare flops' clock pins are on the tie net, and the
tree builder ran without error. Every later stage checks each spare's place,
master, status, hold and tie, and the last stage logs::

   final: 735 spare cells in place
   final: check_setup clean, 16 endpoints under exceptions of the constraints, 32 inputs that drive nothing, 98 spare flop clock pins on their ties

The timing check of each stage lists the spare flops' clock pins as
unclocked. The stage counts them apart when the pin is on its cluster's tie
net, and any other unclocked pin still fails the stage.

Cost
----

Flow figures are from each build's ``reports/final_metrics.txt`` and
``logs/5_1_groute.log``. Sign-off figures are from the slack check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release layout (``build/layout``)
     - Same inputs, no spares (``build/h_spares/base_layout``)
     - Spares (``build/h_spares/layout``)
   * - Setup at SS, flow
     - +24.6 ps
     - +14.1 ps
     - +21.8 ps
   * - Hold at FF, flow
     - +10.6 ps
     - +10.7 ps
     - +7.5 ps
   * - Setup at SS, sign-off
     - +40.0 ps
     - +22.2 ps
     - +27.6 ps
   * - Hold at FF, sign-off
     - +11.3 ps
     - +11.2 ps
     - +8.7 ps
   * - Global route overflow (tracks)
     - 154 (M6 93, M2 44, M4 16)
     - 134 (M6 86, M2 28, M4 20)
     - 145 (M6 89, M2 30, M4 26)
   * - Placed cells without taps and spares
     - 67,644
     - 67,586
     - 66,647

Against the build with the same inputs, the spares cost 11 tracks of
overflow (8%) and 2.5 ps of hold at FF in sign-off (3.2 ps in the flow), and
setup came out 5.4 ps better in sign-off (7.7 ps in the flow). Sign-off timed
the base build with the slack check alone (``build/h_spares/base.toml``). The spares push the design's cells aside at legalization, and setup
moving the other way suggests that these shifts come from a changed
placement more than from the spares' load, but only one build of each was
made. The
routed ECO had nothing to mend in the functional round. The shift round
repaired the expected hold miss on ``scan_en`` (-56.0 ps before, +7.3 ps
after, 92 nets routed again).

Checks
------

The own checks passed on ``build/h_spares/layout`` (``make own-checks
BUILD=build/h_spares``), with the spares apart:

::

   slvt_share: pass, SLVT is 7.6% of 66647 cells (limit 28%), 735 spare cells apart
   spare                              98
   clock_gating: PASS, report in build/h_spares/checks/clock_gating.rpt
   scan_chains: 10110 scan flops, 98 spare flops kept off the chains
   SCAN PASS: 16 chains shifted 96 bits intact

The sign-off ran structure, equiv, placement, routing, constrained, clocks,
electrical, slack, exceptions, sdc and lvs on the build (configuration
``build/h_spares/wou.toml``, a copy of the project's pointed at the build),
and all 11 passed. It needed no entry for the spares. Frozen had nothing to
check.

Each changed check was run once on an input made to fail, and failed:

=============================== ================================================================ ====
Check                           Bad input                                                        Exit
=============================== ================================================================ ====
Spare check of every stage      One spare resized, one unfixed, one removed, on ``3_4_place``    error
``scripts/cell_count.py``       One spare written as PLACED in a copy of the DEF                 1
``scripts/slvt_share.py``       A limit of 5% on the placed netlist (5.3% SLVT without spares)   1
``scripts/clock_gating.py``     A spare flop's D moved from its tie to ``scan_en``               1
``scripts/scan_chains.py``      A chain flop renamed as a spare                                  1
=============================== ================================================================ ====

The hold against repair was also seen directly: the router refused to
resize a spare while it was held (ODB-0368) and to take a pin off a held tie
net (ODB-0372).

Not checked
-----------

- No metal-only ECO was tried on the spares, so the way back from a fix to
  a clean route is not shown.
- The sign-off checks not named above (among them drc, antenna, power, ir,
  gatesim and crossings) were not run on this build.
- Hold at FF and overflow moved by a few ps and 11 tracks, from one build
  each. Repeat builds with other seeds were not run, so the spread of these
  figures is not known.
