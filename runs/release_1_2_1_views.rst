Views of release 1.2.1
======================

Release 1.2's models stated about 74 ps as the ``max_transition`` of both
clock pins, the limit of the cells behind them, while the root buffers of
both trees stand 37 µm up a macro channel from the pins (``clkbuf_0_core_clk``
and ``clkbuf_0_reg_clk`` at y = 36.99 µm in the final DEF). A chip that kept
its edge within 74 ps could put more than the grade's 45 ps on the root
buffers. This record gives the run that writes release 1.2's views again
with the block's limit at its clock pins, on release 1.2's layout, unchanged
(final DEF sha256 ``c9faa6149518``).

Runs
----

The procedure was written and first run in build folder ``build/h121``,
on 2026-12-26, with ``CHECK_THREADS=4``, on the scripts of the working tree
on top of commit ee42f2d. That folder started as a copy of the release
2.0.1 build's ``eco``, ``layout`` and ``synth`` folders.

#. The copied ECO layout had no GDS. Its stage sums named the files under
   ``build/layout``, so make would have run the ECO again under
   ``build/h121``. Every digest in them matched the copied files, so the
   three sums were written again with the ``build/h121`` paths and their
   old times, and ``make -o build/h121/eco/layout/final.odb
   build/h121/eco/layout/final.gds BUILD=build/h121 PNR=false`` streamed the
   GDS alone (43 s). A second make of the final database and GDS then found
   both up to date.
#. ``make handoff BUILD=build/h121 CHECK_LAYOUT_DIR=build/h121/eco/layout
   HANDOFF_DIR=build/h121/base12``, the 1.x procedure as before, from 12:47
   to 13:04. Its read-back passed, and its ten views were equal to the
   committed release 1.2 views, byte for byte.
#. ``make eco-handoff BUILD=build/h121``, the new procedure, from 13:25 to
   13:56, and again with the final scripts. Both ended ``handoff: PASS``
   with equal views, and ``make eco-handoff-views BUILD=build/h121`` copied
   the ten views into ``handoff/``.

The machine was then shut down and its build folders were lost. On the
next start the procedure ran again in the default build folder, on the
scripts of the working tree on top of commit 28aa2f3 (those of the commit
that brings this record in), with the drive family of the limit
derivation grown by two weaker inverters for the derivative (Equuleus-WOU
design review, Release 2.0.1 review, K3):

4. ``make release-digests THREADS=4`` rebuilt the 1.1 final DEF
   (``d96e3982d3aa``) and the ECO's final DEF (``c9faa6149518``), both as
   recorded, from 15:22 to 15:32.
5. ``make eco-handoff CHECK_THREADS=4``, from 15:39 to 16:19, ended
   ``handoff: PASS``. Its ten views were equal to those of run 3, byte
   for byte; the SS ``core_clk`` driven bound moved from 42.973 to
   42.976 ps with the new drives, and every limit stayed.
6. ``make eco-rebuilt``, release 1.2's rebuilt check of
   ``signoff/wou_eco.toml`` on these views: ``PASS rebuilt 10 of 10 items
   passed``.

The figures below are those of run 5; the release build of release 2.1
writes the views again in ``make signoff`` (run record Release 2.1).

The final DEF kept sha256 ``c9faa6149518`` through every run, in the layout
folder and in the hand-off's copy.

The views name their layout as ``build/eco/layout/final.def``, its place in
the default build folder, whatever folder they are built in, so that a
build in another folder writes them equal. Before this change the name held
the build folder.

Limit at the clock pins
-----------------------

``scripts/handoff_clock_slew.tcl`` ran as for the derivative, reading
release 1.2's own models. The ramp binds at every corner, at the root
buffer's input. All figures are in ps, from ``reports/clock_slew_*.rpt``:

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 12 14 14 14

   * - Corner, clock
     - Ramp bound
     - Driven bound
     - Limit
     - ``BUFx4`` on the model
     - ``BUFx4``, block's port
     - ``BUFx4``, slowest tree pin
   * - SS ``core_clk``
     - 39.004
     - 42.973
     - 39.00
     - 38.149
     - 34.784
     - 44.455
   * - SS ``reg_clk``
     - 38.960
     - 43.275
     - 38.95
     - 39.104
     - 35.538
     - 41.403
   * - TT ``core_clk``
     - 38.770
     - 42.238
     - 38.76
     - 24.741
     - 23.648
     - 37.924
   * - TT ``reg_clk``
     - 38.721
     - 41.907
     - 38.72
     - 25.332
     - 24.156
     - 28.053
   * - FF ``core_clk``
     - 38.403
     - 41.158
     - 38.40
     - 17.917
     - 17.867
     - 35.781
   * - FF ``reg_clk``
     - 38.354
     - 42.114
     - 38.35
     - 18.325
     - 18.237
     - 24.636

With ``BUFx4`` the slowest ``core_clk`` pin is the input of the clock buffer
of ``u_tlb.u_tag1`` (44.455 ps at SS, the figure of the integration notes),
and with a ramp of 39.00 ps it is the root buffer's input, at 45.00 ps.

Drivers at the pin
------------------

The read-back's chip session drove both clock pins of the final SS model by
each buffer of a list, right at the pin, with a sharp edge and with one of
45 ps into it (``reports/readback/clock_drivers_SS.csv``):

============================ ============ ============ ============ ============
Driver at SS                 ``core_clk`` at 45 ps     ``reg_clk``  at 45 ps
============================ ============ ============ ============ ============
``HB1xp67_ASAP7_75t_R``      172.41       172.46       178.31       178.37
``BUFx2_ASAP7_75t_R``        61.20        61.47        63.16        63.42
``BUFx3_ASAP7_75t_R``        43.29        43.74        44.60        45.03
``BUFx4_ASAP7_75t_R``        38.15        38.42        39.10        39.36
``BUFx4f_ASAP7_75t_R``       33.78        34.38        34.75        35.34
``BUFx5_ASAP7_75t_R``        31.48        31.96        32.25        32.72
``BUFx6f_ASAP7_75t_R``       24.82        25.61        25.47        26.25
``BUFx8_ASAP7_75t_R``        24.79        25.22        25.28        25.70
============================ ============ ============ ============ ============

``HB2xp67`` read 174.45 ps and 180.33 ps. ``BUFx4f_ASAP7_75t_R`` is the
weakest of the list within both SS limits, so ``HANDOFF_CLOCK_DRIVER``
names it and the integration notes ask for it. ``BUFx4`` misses the
``reg_clk`` limit by 0.15 ps.

Timing at the limit
-------------------

The block was timed again with ramps of the limit at both clock ports
(``reports/limit/``), beside the 1.x procedure's timing with the stand-in:

=================== ================== ==================
Worst slack (ps)    Stand-in           Limit
=================== ================== ==================
Setup SS, func      +27.56             +27.56
Setup SS, shift     +935.59            +935.59
Hold SS             +19.86             +22.64
Hold TT             +11.62             +13.18
Setup FF, func      +314.92            +315.38
Hold FF             +5.84              +6.87
=================== ================== ==================

Hold is the same in both modes at each corner. The least periods at the
limit equal those at the stand-in to 0.01 ps (``core_clk`` 1,083.44 ps at
SS), so the models keep their ``minimum_period``.

Views and read-back
-------------------

The edit changed two lines of each model and of each SDC view, which
``scripts/handoff_model_edit.py --limit-only`` and
``scripts/handoff_sdc_edit.py`` refuse to exceed::

   handoff_model_edit: core_clk max_transition 74.008 ps as written, 39.00 ps set
   handoff_model_edit: reg_clk max_transition 73.960 ps as written, 38.95 ps set
   handoff_model_edit: wrote build/h121/eco/handoff/lib/wou_SS.lib, 2 lines changed of 67166
   handoff_sdc_edit: wrote build/h121/eco/handoff/sdc/wou_func_SS.sdc, 2 lines changed of 3170

The read-back (``reports/readback.rpt``) passed with no mismatch. It
compares each view with the 1.x procedure's line by line, reads the models
at the stand-in (largest arc difference 2.54 ps) and at the limit
(2.07 ps), checks the limit in each model and the slack at the limit, and
reads the named driver's edge at each pin. The stand-in is reported beside
it::

   pass  SS core_clk: BUFx4f_ASAP7_75t_R gives 33.78 ps at the model's pin, within the limit of 39.00 ps
   pass  SS reg_clk: BUFx4f_ASAP7_75t_R gives 34.75 ps at the model's pin, within the limit of 38.95 ps
         SS reg_clk: the stand-in gives 39.10 ps at the model's pin, 0.15 ps over the limit of 38.95 ps (reported only, the notes name BUFx4f_ASAP7_75t_R)

The SDC views keep release 1.2's reference registers, from which the port
budgets count. The project's constraints timed at the limit take the
register nearest the mean arrival there, another one in 8 of the 12
corners and modes, so the stand-alone check first failed 4 of them, by up
to 0.465 ps at FF. The check now allows each path the arrival between the
two registers at the limit, which the read-back's netlist session reports
for the views' registers (``reports/readback/references_*.txt``), and
nothing more:

============ =============================== =============================== ==========
Corner, mode Views' register                 Register at the limit           Largest
============ =============================== =============================== ==========
SS, both     ``u_regs.read_data[17]``        ``u_regs.read_data[16]``        0.007 ps
TT, both     ``u_regs.read_data[31]``        ``u_regs.read_data[18]``        0.023 ps
FF, both     ``u_context.round0_rank_q[279]`` ``u_miss.g_entry[7].epoch_q[3]`` 0.465 ps
============ =============================== =============================== ==========

At FF ``reg_clk`` also moves, from ``read_data[3]`` to ``read_data[29]``
(0.06 ps).

Bad inputs
----------

Each new check was run once on a bad input and failed:

* The read-back naming ``BUFx4_ASAP7_75t_R`` as the driver, on a copy of
  run 5's hand-off whose three chip sessions with the driver were run
  again with it (``build/t21/bad_driver``), failed with exit status 1::

     FAIL SS reg_clk: BUFx4_ASAP7_75t_R gives 39.10 ps at the model's pin, within the limit of 38.95 ps
     FAIL SS: 1 limits broken in the chip's session with BUFx4_ASAP7_75t_R: u_wou/reg_clk 38.95 39.10 -0.15 (VIOLATED)
     FAIL, 2 mismatches
* The read-back naming a driver that its chip sessions did not use: it
  stopped, ``the chip's session at SS drove the clock pins by ...``.
* The model edit with ``--limit-only`` on a model with a second
  ``max_transition`` line in the ``core_clk`` pin, and with ``--least``.
* The SDC edit on a view already edited, which has no driving cell on the
  clock ports.

Shared scripts and the derivative
---------------------------------

``make handoff`` and ``make wou64-handoff`` print the same commands as
before the change (``make -n``, with the joined lines compared), apart from
the layout's name under ``BUILD=build/h121``. The model edit in its default
mode, run on the release 2.0.1 build's written models, wrote the three
models of ``handoff/wou64/`` byte for byte, and the read-back without the
new options gave the same reports as before on the release 2.0.1 build's
hand-off folder (2 mismatches, the listed miss) and on the 1.x procedure's
folder of run 2 (no mismatch). On the derivative's release 2.1 layout,
``make wou64-handoff CHECK_THREADS=4`` in the default build folder ran
the shared read-back sessions as rewritten here and ended ``handoff:
PASS, 0 mismatches`` (run record Release 2.1).

Not checked
-----------

* Only the rebuilt check of ``signoff/wou_eco.toml`` was run on the new
  views (run 6); release 1.2's whole sign-off was not run again, since
  its layout and netlist did not change.
* The views were read back in the open timer alone.
* The drivers were read with no wire between them and the pin.
