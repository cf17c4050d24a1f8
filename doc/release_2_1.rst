Equuleus-WOU release 2.1
========================

Release 2.1 is the 64-slot derivative of ``wou`` laid out again with an
entry buffer at each clock pin, so that its clock pins take an edge near the
grade's 45 ps. The RTL, the bench, the netlist of synthesis and the outline
are those of release 2.0.1; the layout is new (final DEF sha256
``52248cb54f6a``). The release build, ``make signoff THREADS=4`` from a
clean checkout of commit ``fd6303d`` with an empty build folder, rebuilt
release 1.2's layouts to their digests, wrote release 1.2.1's views, rebuilt
the derivative's layout to its recorded digest, wrote its views and signed
it off: ``SIGNOFF PASS wou64: 28 passed``, every own check passing. The release run, ``signoff run signoff/wou64.toml
--release`` at commit ``552698c``, which adds the build's record rows, on the
same build folder with a folder of its own, ended
``SIGNOFF PASS wou64: 30 passed``, its lock and record checks among them. ``make signoff`` ended with exit status 0, at 11,485 s. The run
record Release 2.1 holds both runs. Release 2.0.1 stays rebuildable from its
release commit ``45c9177`` (Equuleus-WOU release 2.0.1), and release 1.2.1's
views are described in Equuleus-WOU release 1.2.1.

What changed
------------

* Each clock pin drives a ``BUFx16f_ASAP7_75t_SL`` entry buffer 1.46 µm of
  wire from it, in an island of three rows at the foot of the middle south
  channel, which drives the channel wire into the tree's root at the
  channel's mouth (Equuleus-WOU plan, Release 2.1: the derivative's clock
  entry). The middle south channel is 18.5 µm wide, and the south row's
  halves stand 4.25 µm further apart.
* The clock-pin limits of the models and SDC views are 44.29 ps
  (``core_clk``) and 44.25 ps (``reg_clk``) at SS, 44.26 ps at TT and
  44.33 ps at FF, against 38.39 to 37.72 ps in release 2.0.1. The stand-in
  ``BUFx4_ASAP7_75t_R`` gives 19.83 ps at the SS pins, and no stronger
  driver is asked for.
* The abstract's pins: the outline, the port set, each port's edge and the
  clock pins are release 2.0.1's, but 1,002 of the 1,040 pins stand
  elsewhere along their edge, by up to 35.1 µm, 489 of them on the edge's
  other layer (Equuleus-WOU integration notes, Release 2.1: the clock entry
  and its views). Take the new abstract as a whole.
* The clock tree is aimed at 20 ps of slew, and the repair after routing at
  40 ps of setup.
* ``signoff/pending`` lists the misses of the project's own checks.

Main figures
------------

============================== =============================================
Figure                         Release 2.1
============================== =============================================
Clock                          900 MHz at SS with the long-life grade,
                               setup +53.0 ps, hold +11.8 ps (FF)
Shift mode                     100 MHz, setup +925.2 ps, ``scan_en``
                               +3.86 ns
Clock-pin limit                44.29 / 44.25 ps at SS, 44.26 / 44.26 ps at
                               TT, 44.33 / 44.33 ps at FF (``core_clk`` /
                               ``reg_clk``); stand-in 19.83 ps at SS
Clock slew, own checks         38.5 ps at SS, 32.0 at TT, 29.4 at FF
Mean clock arrival, SS         ``core_clk`` 250.8 ps, ``reg_clk`` 126.5 ps
Port registers, SS             13.2 ps from the mean (limit 55.6 ps in the
                               sign-off, 30 ps by the plan)
Die                            230.958 × 164.970 µm (38,101 µm²), 1.4:1,
                               52.5% of the routed area
Cells                          47,384 synthesized; 77,526 placed without
                               taps and spares; 885 spares in 59 clusters
                               (1.13%); SLVT 8.4%
Static drop                    1.02% VDD, 1.77% VSS
Power at TT                    119.9 mW on the workload (estimate; 100.3 mW
                               in the macros)
Hit throughput and latency     32 bytes a cycle, 7 cycles
Bench, coverage, mutants       12 runs pass; 100% lines and branches; 29
                               of 30 and 19 of 20
Scan                           16 chains of 11,316 scan flops shifted
                               intact
============================== =============================================

The sign-off figures come from the release build's sign-off
(``build/signoff/wou64/report.json``), whose record rows the release run
matched; the clock slew, cells, SLVT share and scan from its own checks,
and the limits from its hand-off.

Setup against release 2.0
-------------------------

Setup at SS is +53.0 ps, against +92.2 ps for release 2.0, on the same
netlist. The worst paths are the same kinds of path as release 2.0's: the
free-slot search (``u_context.active[2]`` to ``free_index[2]``, 24
stages, 966.6 ps in cells), the drain's ordering chain and the buffer's
line search, with their capture clocks 36 to 53 ps early (own worst paths
on the sign-off's parasitics). By the router's timer both layouts stand at
+22 ps after the tree (+22.6 and +22.3 ps). At global routing release
2.0's repair began 13.3 ps over its aim, and its final sizing of all cells
together took it to +81.2 ps; release 2.1's began 0.5 ps short of its aim,
on the output ``mesh_be[10]``, sized 14,693 cells and ended the stage at
+13.4 ps. The repair after routing, aimed at 40 ps in release 2.1 and at
5 ps in release 2.0, then took release 2.1 to +43.5 ps, which the sign-off
reads as +53.0 ps. The loss is so in the repair at global routing, on a
placement that was +90.9 ps against release 2.0's +56.0 ps; why its final
sizing gained so much less was not traced. Release 2.0's stage figures
come from its layout rebuilt in a clone of commit ``45c9177`` to its
digest (``1f4f7ff7cee4``).

What stays open
---------------

* The pins moved: a chip that routed to release 2.0.1's abstract must route
  again. A trial that puts every pin back at release 2.0.1's place reached
  +9.8 ps at global route and was not routed (run record Clock entry of the
  derivative).
* ``make wou64-proofs`` misses on 2 of 11 runs: the slot count proof is
  undecided (3,002 s), so mutants 99 and 1 still survive, and ``pdr_lines``,
  the free-line reset proof under a second engine, is undecided (2,403 s).
* The model arc trace stops on release 2.1's hand-off at its first
  clock-to-output arc (47 of 349 unmatched arcs at SS, each 0.54 ps off).
* DRC: 233 of the 408 windows judged (the release build's draw and nine
  seeded draws), none with a judged marker; 175 not DRC-checked.
* Macro timing, power and IR rest on typical-only macro views (estimates),
  and the 975 single-bit flags and ``u_regs.hold`` carry no clock gate, as
  for release 2.0.
* ``signoff/pending`` lists the misses of the project's own checks; the
  README's Open items give each with its figure and cause.
