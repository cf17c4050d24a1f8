DRC windows of release 1.1
==========================

The sign-off's DRC deck judges a die of more than 36 windows of 10 µm on a
fifth of them, 74 of the 368 windows of ``wou`` (23 columns of 9.729 µm by 16
rows of 9.990 µm). It draws them at random with a weight that grows with the
signal wire in each window, so a window over a macro or in a closed corner
is drawn about once in a hundred runs. A run's ``--seed`` changes the draw.

On the layout of release 1.1 (DEF sha256 ``d96e3982d3aaeea5``) further draws
were run, each with its own ``--out`` and two side by side at ``-j 4``::

   signoff run signoff/wou.toml --only drc --seed N -j 4 --out build/drc11/seedN

with a copy of the configuration whose ``[files]`` name the same layout
built in another folder of the working tree (the DEF and GDS are equal to
the release build's). Each draw took 10 to 12 minutes, and every one passed
with no judged marker.

``scripts/drc_windows.py`` places each draw's window files on the die
(``make drc-windows``). A window file holds every shape that touches the
window enlarged by 0.6 µm, whole, so the script takes the square that the
most shapes touch, near the shapes' median centre, and fails on a file that
fits no square clearly or on two windows of one draw in one square. It
failed that way on its first versions (a median alone misplaced windows at
the edge of a macro), and on a draw folder without ``report.json``. Every
draw's windows are in ``runs/drc_windows.csv``, and the windows that no
draw judged, with what lies under each one's centre, in
``runs/drc_windows.txt``. Both files are written by the script.

Draws
-----

.. list-table:: Draws on the release 1.1 layout, in the order counted
   :header-rows: 1
   :widths: 30 20 25 25

   * - Draw
     - Windows
     - Not judged by an earlier draw
     - Judged so far
   * - release build (default seed)
     - 74
     - 74
     - 74
   * - ``--seed 1``
     - 74
     - 47
     - 121
   * - ``--seed 2``
     - 74
     - 20
     - 141
   * - ``--seed 3``
     - 74
     - 17
     - 158
   * - ``--seed 4``
     - 74
     - 12
     - 170
   * - ``--seed 5``
     - 74
     - 10
     - 180
   * - ``--seed 6``
     - 74
     - 5
     - 185
   * - ``--seed 7``
     - 74
     - 10
     - 195
   * - ``--seed 8``
     - 74
     - 6
     - 201
   * - ``--seed 9``
     - 74
     - 4
     - 205
   * - ``--seed 10``
     - 74
     - 7
     - 212
   * - ``--seed 11``
     - 74
     - 5
     - 217
   * - ``--seed 12``
     - 74
     - 4
     - 221
   * - ``--seed 13``
     - 74
     - 6
     - 227
   * - ``--seed 14``
     - 74
     - 6
     - 233
   * - ``--seed 15``
     - 74
     - 4
     - 237
   * - ``--seed 16``
     - 74
     - 3
     - 240
   * - ``--seed 17``
     - 74
     - 2
     - 242
   * - ``--seed 18``
     - 74
     - 2
     - 244
   * - ``--seed 19``
     - 74
     - 2
     - 246
   * - ``--seed 20``
     - 74
     - 0
     - 246
   * - ``--seed 21``
     - 74
     - 3
     - 249

The release build's own sign-off drew the default seed, and 21 further
draws used seeds 1 to 21. Together they judged 249 of the 368 windows with
no judged marker, and the stock markers of every draw lay in the rules that
stock blocks break too. The first draws reached many new windows (47 and 20
with seeds 1 and 2), but seeds 16 to 21 reached 0 to 3 each, so further draws
were stopped there: most of each draw now repeats windows already judged. The
release run, on the default seed, draws the same windows as the release
build's sign-off.

Windows not judged
------------------

The 119 windows that no draw judged lie where the layout holds the least
signal wire:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Place
     - Windows
     - Note
   * - Placement blockages of the four closed corners and between the
       macros of the north and south rows
     - 60
     - supply grid and a few routes, no cells
   * - Over the translation cache SRAMs (``u_tlb.u_xlat0`` to ``u_xlat3``,
       ``u_tag0`` to ``u_tag3``)
     - 37
     - black boxes with LEF pins, M5 and above over them
   * - Over the buffer's register files (``u_buffer.u_data1`` to ``u_data6``)
     - 10
     - as above
   * - Over ``u_miss.u_domain``
     - 1
     - as above
   * - Cell rows, at the west edge (columns 0 and 1, rows 5 to 8), the east
       edge (columns 21 and 22, rows 5, 9 and 10) and below the north row
       (columns 13 and 15, row 10)
     - 11
     - standard cells

The full list, with each window's corner, is ``runs/drc_windows.txt``.

Not checked
-----------

The windows listed in ``runs/drc_windows.txt`` were never judged on the
release 1.1 layout, so the layout is not DRC-checked there. The macros'
own layouts are not in the GDS (the kit ships none), so no window judges
the metal inside a macro.
