Equuleus-WOU release 1.0
========================

Release 1.0 of ``wou`` is the layout of commit ``57d143d``, built from a
clean checkout by ``make signoff``, and signed off by the release run
``signoff run signoff/wou.toml --release`` at commit ``77579e5`` with the
verdict ``SIGNOFF PASS wou: 29 passed``. The run record Release 1.0 holds
both runs' output and figures. The RTL is that of commit ``7e98d9e``: the RTL
frozen at ``d87b6a0`` with one change, which holds C1 in the cycle of a wrap
flush request, for the failing test ``wrap_stale``.

Main figures
------------

============================== =============================================
Figure                         Release 1.0
============================== =============================================
Clock                          900 MHz at SS with the long-life grade,
                               setup +40.0 ps, hold +11.3 ps
Die                            223.776 × 159.840 µm (35,768 µm²)
Cells                          67,644 placed without taps, 20 macros
Static drop                    VDD 0.94%, VSS 1.92%
Power at TT                    116.6 mW on the workload (estimate)
Hit throughput and latency     32 bytes a cycle, 7 cycles
============================== =============================================

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed
database: the database and DEF, the GDS, the gate netlist with its 16 scan
chains, SPEF at SS and FF, the LEF abstract with its supply pins on M8 and
M9, Liberty at SS with the grade and at FF unaged, stand-alone SDC for each
mode and corner, timing and trunk-layer reports at both corners, and the
grade script. How to use them is in Equuleus-WOU integration notes, and what
was compared when they were read back is in the run record Hand-off views of
the release layout.

What stays open
---------------

* The timing model's minimum period for ``core_clk`` at SS reads 1,117 ps
  against the block's own 1,086 ps, so the read-back of the views fails.
  Use the block's period and timing reports, as the integration notes say.
* Global routing ends 154 tracks over the router's adjusted capacity, all on
  edges with free tracks, and detailed routing is clean.
* The DRC deck has drawn 194 of the die's 368 windows over nine seeds, all
  clean, and the other 174 are unchecked (run record Release 1.0).
* ``scan_en`` is not timed by either sign-off mode. With the case analysis
  lifted it misses hold by 27 ps at SS, so the chip must change it late
  enough, as the integration notes say.
* Mutants 1, 7 and 98 survive, and the macros' timing and power rest on
  typical-only views.
