# Equuleus-WOU

Equuleus-WOU is the PASID-tagged write ordering unit of one accelerator
root port. It takes posted writes from the transaction layer on its west
edge, translates each write's I/O virtual address through a four-way
translation cache tagged by slot and epoch, holds the data in an 8 KB write
buffer of 128 lines, and drains the writes to the coherent mesh on its east
edge over a credit link. Writes of one PASID leave in arrival order, and
writes of different PASIDs may pass each other. Misses go to the IOMMU
walker and PASID invalidations come in on the north edge, and a register
port on its own clock sits on the south edge. The block is one flat level,
`wou`, on ASAP7 at 900 MHz for a long-life grade, with 48 slots and 20 SRAM
macros.

![Routed layout](runs/wou_route.png)

**Status: not signed off.** The figures below come from the runs named in
each row, whose records are in runs/. The design, its floorplan and its
clocking are described in Equuleus-WOU plan, and the ports and registers in
Equuleus-WOU interface, both in doc/. The picture shows the first-pass
layout.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C, with the grade | 900 MHz, setup slack >= 0 | +27.9 ps (+34.7 ps on the present grid) | Whole sign-off, first pass |
| Hold, unaged at TT and FF | >= 0 | +10.5 ps at FF (+9.4 ps on the present grid) | Whole sign-off, first pass |
| reg_clk, asynchronous | 200 MHz | met (crossings bounded within 1 ns) | Whole sign-off, first pass |
| Modes | func and shift at 100 MHz | both timed, setup +900 ps and hold +10.5 ps in shift | Whole sign-off, first pass |
| Clock slew, every clock-tree pin, every corner and mode | 45 ps | met at SS, TT and FF in both modes | Own checks |
| Clock trunk on M6 and M7 only | no other layer beyond pin access | 4 of 162 trunk nets leave M6/M7 beyond 1 um of a pin, at most 5.1 um (open) | Own checks |
| Port registers against the mean arrival | 30 ps | 11.3 ps | Whole sign-off, first pass |
| Hit throughput | >= 32 bytes a cycle (28.8 GB/s) | 32.0 | Bench, coverage and mutants at 48 slots |
| Hit latency, west input to east output register | <= 8 cycles | 7 (6 for a one-beat write) | Bench, coverage and mutants at 48 slots |
| SLVT share | <= 28% of cells | 8.7% | Own checks |
| Outline | 1.4:1, 52% utilization | 1.400; sized for 52%, 59.4% after repair | First full pass to GDS |
| Signal layers | M1 to M7 | met; M8 and M9 hold only the grid | Whole sign-off, first pass |
| Static IR drop | <= 2% per rail | 0.94% VDD, 1.48% VSS | Power grid via stacks on M6 and M7 (sign-off ir on the present grid) |
| Scan | 16 chains, full clock gating | 16 chains of 631 or 632, shifted intact; 975 single-bit flags ungated and listed | Own checks |
| DRC | no class beyond a stock block's | 0 judged markers on the present grid (573 on the first pass) | Power grid via stacks on M6 and M7 |
| LVS, routing, antennas | clean | clean, 0 router markers; ASAP7 has no antenna rules | Whole sign-off, first pass |
| Size | about 50,000 placed cells | 42,249 synthesized, 68,253 placed without fill | Whole sign-off, first pass |
| Macros | 20 at their sizes | 20, 8,576 um2 | Whole sign-off, first pass |

The run records are in runs/ under the names given. The whole sign-off
(SIGNOFF FAIL: 27 checks passed, drc and record failed) and the own checks
ran on the first-pass layout, built at commit 4990aa3 from the RTL frozen at
d87b6a0. The power grid was then changed twice; the layout of commit
47abe2c passed the sign-off command's drc, routing, grid, ir and slack
checks, run alone, and has not had a whole sign-off. The own checks (run
record Own checks, `make own-checks`) were run again on that layout.

The RTL is frozen at commit d87b6a0: a later RTL change names the report,
review or failing test that calls for it. The routed outline of that RTL is
a die of 208.656 x 149.040 um, a core of 206.496 x 146.880 um, 9,436.5 um2
of standard cells and 8,576 um2 of macros, 59.4% of the core (run record
First full pass to GDS).

## Open items

- Not signed off. No whole sign-off has run on the present layout; the
  first pass failed drc, since mended, and record, which needs a whole run
  with `--record` (signoff/pending).
- Clock trunk layers: 4 of 162 trunk nets take short detours off M6 and M7
  to buffer pins, the longest 5.1 um (signoff/pending, own check).
- Global routing ends with 181 tracks of overflow, although detailed
  routing is clean; about half of the earlier overflow was read data of the
  middle register files crossing the south row on M6.
- 975 single-bit flags per line, slot and miss entry carry a load enable
  and no clock gate; they are listed with the reason in
  signoff/ungated_registers.txt, which the clock gating check reads.
- The placed design holds 68,342 cells without fill against the estimate of
  about 50,000, most of the difference being buffers for the 80 ps
  transition limit; the slot count is at its minimum of 48.
- Macro timing rests on the kit's typical-only views, scaled at SS by the
  measured cell delay ratio of 1.51 (an estimate).
- `make signoff` has not been run end to end from a clean checkout, and
  the clocks and electrical checks have not been rerun on the present
  grid.
- Mutants: 27 of 30 and 17 of 20 in control logic are caught (bars 26 and
  14); the survivors are listed in the run record Bench, coverage and mutants at
  48 slots.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the layout flow
through global placement and scan stitching, the equivalence proof of that
netlist against the RTL, the early sign-off on the stitched DEF, and the
floorplan check, and ends with a line `ci: N passed, N failed`.

| Command | What it does |
| --- | --- |
| `make bench` | All twelve testbench runs on the RTL |
| `make xcheck` | Four-state check that no control output is unknown after each reset |
| `make model` | Both Murphi models (needs Rumur; not part of CI) |
| `make synth` | Synthesis into `build/synth/wou_synth.v` |
| `make equiv`, `make equiv-place` | Equivalence of the synthesized or placed netlist with the RTL |
| `make place-global`, `make place`, `make cts`, `make global-route` | Layout stages up to the stage named |
| `make gds` | The whole layout to `build/layout/final.gds` |
| `make own-checks` | The project's own checks on the routed design |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off and the own checks |
| `make handoff` | The hand-off views in `build/handoff` |

Make `build/` a link to a folder outside the checkout if you keep large
results elsewhere. Each layout stage saves its database and DEF under
`build/layout` and reruns only when the content of one of its inputs
changed.

## Tools

The project needs the `signoff` command, which is its sign-off, and the
installed synthesis tool, router, simulator and equivalence checker; their
versions and the step that each one runs are in the README of tools/. It also
uses Verilator, OpenROAD, KLayout and Python 3 as installed, the ASAP7
platform in `$FLOW_HOME/platforms/asap7`, and Rumur for `make model`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file, with wrappers for the macros, the clock gate and the synchronizers |
| `macros/` | Behavioural views of the four macro types |
| `tb/`, `model/` | Testbench, reference model and Murphi models |
| `constraints/` | SDC by mode and the grade script |
| `flow/` | Layout stages and settings |
| `tools/` | Everything that names a tool of the flow |
| `scripts/` | The project's own checks and generators |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Plan, interface, design review, models and integration notes |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/cases/` | Test inputs written by the project |
