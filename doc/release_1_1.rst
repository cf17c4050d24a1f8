Equuleus-WOU release 1.1
========================

Release 1.1 of ``wou`` is the layout of commit ``b4001c9``, built from a
clean checkout by ``make signoff`` and signed off by the release run
``signoff run signoff/wou.toml --release`` with the verdict
``SIGNOFF PASS wou: 30 passed`` at commit ``cd5794b``, which adds only the
figures that the release build recorded. The run record Release 1.1 holds both runs' output and
figures. The RTL is that of release 1.0 (commit ``7e98d9e``), and the die,
the floorplan and the grid are unchanged. Release 1.0 stays buildable from
its commit, and its note is Equuleus-WOU release 1.0.

What changed
------------

Release 1.1 fixes the points on which a chip team would have sent the
hand-off of release 1.0 back (Equuleus-WOU design review, table Release 1.0
review, R1 to R7):

* The timing models state each clock's minimum period as the block's own
  least period at SS, TT and FF, so your timer reports no period violation
  at the block's clock pins and nothing needs a waiver.
* The hand-off's parasitics and timing reports are those of the sign-off
  (within 0.21 ps at every corner and mode), because the hand-off now
  extracts with the kit's via resistances and times in the sign-off's timer.
* ``scan_en`` is timed in the shift mode as a port with the shift budget,
  and its hold is repaired by the flow, so the chip has no separate
  requirement for it.
* DRC windows were drawn with further seeds until few new windows came
  (run record DRC windows of release 1.1). The windows never drawn are
  listed by place.
* 735 spare cells in 49 clusters stand on an 18 µm grid for metal-only
  ECOs (Equuleus-WOU plan, Spare cells).
* The LEF abstract, the Liberty models at SS, TT and FF and the stand-alone
  SDC of both modes at each corner are committed in ``handoff/``, and the
  sign-off holds them to the views of each build. TT views are new.
* The register files' clocks arrive ahead of the registers again, with the
  other SRAMs (Equuleus-WOU plan, Clock plan).

Main figures
------------

============================== =============================================
Figure                         Release 1.1
============================== =============================================
Clock                          900 MHz at SS with the long-life grade,
                               setup +27.6 ps, hold +8.7 ps (FF)
Shift mode                     100 MHz, ``scan_en`` timed as a port,
                               hold +8.7 ps (FF)
Die                            223.776 × 159.840 µm (35,768 µm²), 51.7%
                               routed utilization
Cells                          66,647 placed without taps and spares,
                               735 spare cells, 20 macros
Static drop                    VDD 0.95%, VSS 1.92%
Power at TT                    116.3 mW on the workload (estimate)
Hit throughput and latency     32 bytes a cycle, 7 cycles
============================== =============================================

Hand-off views
--------------

The views that your tools read are committed in ``handoff/``: ``wou.lef``,
``wou_SS.lib`` (with the grade), ``wou_TT.lib`` and ``wou_FF.lib`` (unaged),
and ``wou_func_CORNER.sdc`` and ``wou_shift_CORNER.sdc`` for SS, TT and FF.
``make handoff`` writes them with the database, DEF, GDS, netlist and SPEF
into ``build/handoff`` from the routed layout, and reads each one back. How
to use them is in Equuleus-WOU integration notes.

What stays open
---------------

* Global routing ends 145 tracks over the router's adjusted capacity, all on
  edges with free tracks, and detailed routing is clean.
* The DRC deck judged 249 of the die's 368 windows over 22 draws, all
  clean. The other 119, mostly in the closed corners and over the macros,
  are listed in run record DRC windows of release 1.1 and are unchecked.
* The SS model's latest clock-to-output arcs read up to 0.9% later than the
  block, because the router that writes the models times some complex cells
  slower than the sign-off's timer.
* Mutants 1, 7 and 98 survive, and the macros' timing and power rest on
  typical-only views.
* No metal-only ECO has been made with the spare cells yet.
