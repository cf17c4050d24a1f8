Global route overflow and the south row
=======================================

The global route stage (``5_1_groute``) routes the placed design after the
clock tree, repairs on the routes and routes again. Its overflow is the
count of tracks by which gcell edges exceed their adjusted capacity. The
first run, on the synthesized netlist of 42,337 cells (10,893 registers),
overflowed by 1,484 tracks, 919 of them horizontal on M6, most of it over
the south macro row and around the middle of its top edge.

Cause
-----

Over a macro only M5 to M7 are free, so M6 carries every horizontal wire that
crosses the buffer macros. Two kinds of net crossed them:

- Nets from cells that placement had put below the logic band, at the level
  of the south row: the east output registers in the middle channel that the
  south row then had, ingress registers in the south-west corner, and the
  repair buffers of both. Such a net runs over the macros, where no repair
  buffer can stand, so it also broke the 80 ps slew limit (up to 275 ps):

  ::

     load_slew130160/A net130159: {load_slew130159:Y@99 17} {load_slew130160:A@188 17}
     <- u_drain.mesh_data\[45\]$_DFF_P_ SDFHx1_ASAP7_75t_R @98 16

- Nets into the north row's clock and address pins, which ran 40 µm up each
  pin channel, and SRAM clock leaf nets (see SRAM clocks and the clock slew
  limit).

Fix
---

- Global routing takes the layers with different adjustments: 0.5 on M2,
  which holds the rails and the pin access, 0.25 on M3 to M5 and 0.1 on M6
  and M7, which carry no straps.
- The south row level is closed to cells at both ends. The middle channel
  was first closed to cells and then removed, when the south row took the
  order of Equuleus-WOU plan, Floorplan (H1 at the west end, H0 at the east
  end, no channel between the pairs). The register port now sits just above
  the row at the south-west corner.
- The north row is turned upside down, so its clock and address pins face
  the logic.
- Scan chains follow vertical columns, so no hop runs along a macro row.

.. list-table:: Global route at SS, after repair and the second route
   :header-rows: 1

   * - Change
     - Netlist (flip-flops)
     - Overflow (tracks)
     - Slew violations
     - Setup WNS (ps)
   * - First route, one adjustment of 0.25
     - 10,889
     - 1,484
     - not counted
     - +0.5
   * - Adjustments by layer, repair and a second route
     - 10,969
     - 1,103
     - not counted
     - +17.4
   * - SRAM clock buffers at the channel mouths
     - 11,980
     - 992
     - 477
     - +10.8
   * - Scan chains by columns
     - 11,980
     - 1,257
     - 539
     - +9.8
   * - Middle channel of the south row closed to cells
     - 11,909
     - 659
     - 177
     - +22.1
   * - Whole south row level closed to cells
     - 11,910
     - 540
     - 113
     - +6.3
   * - North row flipped
     - 11,910
     - 347
     - 38
     - +18.2
   * - South row in the plan's order, all changes above
     - 11,910
     - 364
     - 18
     - +10.9

The scan chains by columns raised the overflow on the same netlist, and so
did they once more at the end: with horizontal bands in place of columns the
last layout overflowed by 283 tracks and had 11 slew violations, against 372
and 7 with columns. Columns were kept, because a band at the level of the
north row joins flops in the gaps at both ends of the row over 165 µm of
macros.

The remaining overflow lies mostly on M6 (195 tracks), M2 (91) and M4 (76)
and is spread over 347 gcell edges, each of which keeps free tracks.

Not checked
-----------

No detailed route has been run, so the overflow has not been shown to route
clean, and no DRC count exists. The netlist changed between several rows of
the table while synthesis was being tuned; the cell count in each row names
the one used by its flip-flop count.
