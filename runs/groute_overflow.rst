Global route overflow and the free ends of the north row
========================================================

At the run of the RTL of commit ``449fda4``, global routing overflowed by 638
tracks, on M6 (306), M2 (193) and M4 (137), and left 26 data pins over the
80 ps slew limit after its repair. This run looked for the places of both,
closed the ends of the north row to cells, and judged four other changes at
global routing. The overflow is not zero yet.

Where the overflow was
----------------------

The congestion report names no layer, so its gcell edges were summed in
windows of 20 µm by 15 µm. Three areas held most of the overflow: the band
just above the middle of the south row (x 60 to 120 µm, y 30 to 45 µm), the
west end of the north row (x 20 to 40 µm, y 105 to 153 µm), and the middle of
the logic band. Above the south row the overflowing edges lie over the macros'
tops and name repair buffer nets, not the pin channels.

The data pins over the slew limit all sat on nets that ran across the north
row. Such a net joined the two free corners beside the row, where ports of
the north edge had drawn their logic:

::

   Net net117605   Wire capacitance: 28.34
    rebuffer117605/Y output (CKINVDCx16_ASAP7_75t_SL) (20, 148)
    rebuffer107064/A input (BUFx5_ASAP7_75t_L) (192, 151)
   rebuffer107064/A                       80.00  112.70  -32.70 (VIOLATED)

170 µm of such a net lie over the macros, where no repair buffer can stand.
Moving the north ports to the stretch of the edge over the row alone did not
help: the cells of the four ways' compare logic still filled both corners.

Fix
---

- The north row's level is closed to cells at both ends, as the south row's
  already was (``flow/macros.tcl``).
- The north ports are kept to the stretch of the top edge over the north row
  (``flow/pins.tcl``), so that their logic is placed below the row.

Changes judged and not kept:

- A soft blockage of 30% density over each south channel mouth, 8 µm deep:
  643 to 550 tracks with the old SRAM clock buffers, but 500 against 501
  once the new ones were in.
- A placement density of 0.55 in place of 0.62: 568 tracks against 438, though
  setup at global routing rose from +13.5 to +88.7 ps.

Results
-------

.. list-table:: Global route stage at SS
   :header-rows: 1

   * - Layout
     - Overflow (tracks)
     - Pins over a slew limit
     - Setup WNS (ps)
     - Cells with taps
   * - 64 slots, run of 449fda4
     - 638
     - 50
     - +13.0
     - 78,189
   * - 64 slots, register file copy
     - 674
     - 49
     - +13.8
     - 78,437
   * - 64 slots, new SRAM clock drivers
     - 501
     - 28
     - +12.7
     - 78,015
   * - 64 slots, north ports over the row, mouth blockages
     - 500
     - 24
     - +26.9
     - 69,938
   * - 48 slots, north row ends closed, north ports over the row
     - 396
     - 9, all clock pins
     - +5.0
     - 69,107
   * - 48 slots, with port buffers, scan enable tree and tree aim 25 ps
     - 438 (M2 161, M4 120, M6 154)
     - 17, all clock pins
     - +13.5
     - 70,225
   * - 48 slots, RTL of ``d87b6a0``, the same flow
     - 398 (M2 142, M4 93, M6 159)
     - 13, 10 of them clock pins
     - +12.9
     - 69,754

The layouts of 48 slots are the RTL of commit ``4dd3044``, which came in
during this work, except the last, which is that of ``d87b6a0``. The ends
of the north row were not closed on the 64-slot netlist, so the table has no
pair of rows that differ in that change alone.

Open
----

On the final layout the overflow of 398 tracks is spread over 384 gcell
edges, each of which keeps free tracks, and detailed routing ended with no
marker (see First full pass to GDS). It is still not zero. 214 of the 398
tracks lie over and just above the macros from ``u_data2`` to ``u_data5``
(x 80 to 120 µm, y 0 to 45 µm). The nets named there most are read data
outputs of the register files west of them (``u_data1`` ``rdata_out[39]`` on
``_10907_``, ``u_data0`` ``rdata_out[20]`` on ``_10824_``) and repair
buffer nets, on their way east to the read logic. Over a register file only
M6 is free for horizontal wire, so these nets crowd it. Placing the read
logic of each pair above its own channel, for example by a region for it,
has not been tried.
