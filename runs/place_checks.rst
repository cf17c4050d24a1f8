Stage checks of the layout flow
===============================

Every layout stage ends in the same checks before it writes its database and
DEF, and fails with a non-zero exit on any of them:

- Every query of the constraints (``get_ports``, ``get_pins``, ``get_cells``,
  ``get_nets``, ``get_clocks``, ``get_lib_cells``) must match something,
  unless the constraint asks for ``-quiet``.
- ``check_setup`` must find no unconstrained endpoint, unclocked register,
  loop or unconnected generated clock.
- Every macro must be fixed, inside the core, on the manufacturing grid and
  free of overlap with another macro. From ``3_3_place`` on,
  ``check_placement`` must pass too.
- Every supply pin must be on a net, and once the grid exists each supply net
  must pass ``check_power_grid`` (the grid alone before cells are legal).

This run saw each check fail once on a bad input, on the synthesized netlist
of 49,118 cells. The inputs were made in ``build/layout/fail``.

.. list-table:: Checks seen to fail
   :header-rows: 1

   * - Bad input
     - Stage
     - Result
   * - Functional constraints with an input delay on ``tl_strobe``, a port
       that does not exist
     - ``2_1_floorplan``
     - exit 1: ``constraint query get_ports tl_strobe matches nothing``
   * - Functional constraints without the output delays of the east edge
     - ``2_1_floorplan``
     - exit 1: ``unconstrained endpoint mesh_addr[0]`` and the other 342 mesh
       outputs
   * - ``u_tag1`` moved 4 µm onto ``u_tag0`` after ``2_2_macros``
     - macro check
     - exit 1: ``macros u_tlb.u_tag0.u_ram and u_tlb.u_tag1.u_ram overlap``
   * - ``VDD`` of ``u_xlat2`` disconnected after ``2_5_pdn``
     - supply check
     - exit 1: ``u_tlb.u_xlat2.u_ram/VDD has no supply net``

Endpoints that the constraints except
-------------------------------------

Once the chains were stitched, ``check_setup`` listed the 16 ``scan_out``
ports and the scan input of the first flop in each chain. In ``func`` the
functional constraints hold these ports by an exception, as Equuleus-WOU
plan, Ports and budgets allows (first false paths, now ``set_max_delay``),
and the checker counts a path from or to a port without a clock as
unconstrained. The check now
accepts an endpoint that such an exception names, or whose every startpoint
an exception names, and prints how many it accepted:

::

   3_2_stitch: check_setup clean, 16 endpoints under exceptions of the constraints

The functional constraints add their scan exceptions only when ``scan_in``
drives something, so the stitching stage reads them again after stitching.

From the clock tree on, the checker also lists the 32 inputs that drive
nothing (``reg_addr[1:0]`` and 30 bits of ``reg_wdata``). They are no
endpoints, and the check counts them apart:

::

   4_1_cts: check_setup clean, 16 endpoints under exceptions of the constraints, 32 inputs that drive nothing

An endpoint that no exception names still fails the stage, as the second row
of the table shows.
