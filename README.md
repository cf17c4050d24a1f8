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

![Routed layout of release 1.1](runs/wou_route_small.png)

**Status: release 1.1, signed off, SIGNOFF PASS.** The release build ran
`make signoff` from a clean checkout of commit b4001c9 with an empty build
folder: synthesis, every layout stage to GDS with the spare cells, the
hand-off views, the whole sign-off with `--record` (SIGNOFF PASS, 29 checks
passed, the rebuilt check of the committed views included) and the own
checks (all passed). The release run, `signoff run signoff/wou.toml
--release`, ran on the same build at commit cd5794b, which adds only the
recorded figures, and ended SIGNOFF PASS with 30 checks passed (run record
Release 1.1). The figures below come from the
release build unless a row names another run. The design, its floorplan and
its clocking are in Equuleus-WOU plan, the ports and registers in
Equuleus-WOU interface, what the chip team needs in Equuleus-WOU integration
notes, and the release notes of 1.0 and 1.1, all in doc/. The views that the
chip reads are committed in `handoff/`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C, with the grade | 900 MHz, setup slack >= 0 | +27.6 ps | Release 1.1 |
| Hold, unaged at TT and FF | >= 0 | +8.7 ps (FF) | Release 1.1 |
| reg_clk, asynchronous | 200 MHz | met, crossings bounded within 1 ns | Release 1.1 |
| Modes | func, and shift at 100 MHz | both timed at SS, TT and FF, `scan_en` timed in shift; shift setup +935.6 ps (reset bound), hold +8.7 ps | Release 1.1 |
| Clock slew, every clock-tree pin, every corner and mode | 45 ps | 42.1 ps at SS, 32.3 at TT, 29.5 at FF | Release 1.1 (own checks) |
| Clock trunk on M6 and M7 only | no other layer beyond pin access | 180 trunk nets, none off M6/M7, at SS and FF | Release 1.1 (own checks) |
| Port registers against the mean arrival | 30 ps | 23.3 ps at SS | Release 1.1 |
| Data transition and capacitance | 80 ps, Liberty limits | 0 over; worst 74.5 ps at SS | Release 1.1 |
| Hit throughput | >= 32 bytes a cycle (28.8 GB/s) | 32.0 | Release 1.1 |
| Hit latency, west input to east output register | <= 8 cycles | 7 (6 for a one-beat write) | Release 1.1 |
| SLVT share | <= 28% of cells | 7.6% (spares apart) | Release 1.1 (own checks) |
| Outline | 1.4:1, 52% of the routed area, die 34,500 to 36,700 um2 | 223.776 x 159.840 um, 35,768 um2, 1.400, 51.7% routed | Release 1.1 |
| Signal layers | M1 to M7 | met; M8 and M9 hold only the grid | Release 1.1 |
| Static IR drop | <= 2% per rail | 0.95% VDD, 1.92% VSS | Release 1.1 |
| Scan | 16 chains, full clock gating | 16 chains of 631 or 632, shifted intact; 975 single-bit flags ungated and listed | Release 1.1 (own checks) |
| DRC | no class beyond a stock block's | 0 judged markers in the 249 of 368 windows that 22 draws judged (see Open items) | DRC windows of release 1.1 |
| LVS, routing, antennas | clean | clean, 0 router markers; ASAP7 has no antenna rules | Release 1.1 |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass; 100% lines and branches; 28 of 30 and 19 of 20 | Release 1.1 |
| Size | planned 68,450 placed cells without taps and spares | 41,654 synthesized, 66,647 placed without taps and spares | Release 1.1 |
| Spare cells for metal-only ECOs | 1 to 2% of the placed cells, on a grid over the cell area | 735 in 49 clusters, 1.09%, every register within 25.6 um of one | Release 1.1 (own checks) |
| Hand-off views | read back against the block, committed views rebuilt equal | read-back passes at SS, TT and FF; models' minimum periods equal the block's least periods | Release 1.1 |
| Power at TT, workload | reported | 116.3 mW, of it about 100 mW in the macros (estimate) | Release 1.1 |

The RTL was frozen at commit d87b6a0. One change has been made since, at
commit 7e98d9e, for the failing test `wrap_stale` (Equuleus-WOU design
review, X9). Release 1.1 keeps that RTL and the die of release 1.0, and
fixes the points of the table Release 1.0 review of Equuleus-WOU design
review: the timing models' minimum period, the hand-off's extraction and
timer, `scan_en` timing, the DRC windows, spare cells, the committed views
under sign-off and the register files' clock arrival.

## Open items

- Global routing ends 145 tracks over the adjusted capacity on the 1.1
  layout (M6 89, M2 30, M4 26), all on edges that still have free tracks,
  and detailed routing is clean. The largest cause found is the grid's via
  stacks over the south row (run record Outline at the routed area).
- The sign-off DRC deck judges 74 of the die's 368 windows a run, weighted
  toward signal wire. The release build's draw and 21 further seeds judged
  249 windows with no judged marker, and the last six seeds reached 0 to 3
  new windows each (run record DRC windows of release 1.1). The 119 windows
  never judged are not DRC-checked: 60 in the placement blockages of the
  closed corners and between the macros of the north and south rows, 37 over
  the translation cache SRAMs, 10 over the buffer's register files, 1 over
  `u_miss.u_domain`, and 11 in cell rows at the west edge (columns 0 and 1,
  rows 5 to 8), the east edge (columns 21 and 22, rows 5, 9 and 10) and
  below the north row (columns 13 and 15, row 10), counting 9.73 by 9.99 um
  windows from the die's south-west corner. runs/drc_windows.txt lists each
  one.
- The SS timing model's latest clock-to-output arcs read up to 4.5 ps
  (0.9%) later than the block, because the router that writes the models
  times some complex cells slower than the sign-off's timer. The read-back
  allows 3 ps or 1% (run record Hand-off timing against the sign-off).
- Mutants 1, 7 and 98 survive; the run record Bench, coverage and mutants at
  48 slots gives the reasons. A walker response taken during a flush is not
  driven by the testbench (design review, W2 and X7).
- 975 single-bit flags per line, slot and miss entry carry a load enable and
  no clock gate; they are listed with the reason in
  signoff/ungated_registers.txt, which the clock gating check reads.
- Macro timing rests on the kit's typical-only views, scaled at SS by the
  measured cell delay ratio of 1.51 (an estimate), and macro power is the
  requirements' figure, so IR drop and power are estimates too.
- No metal-only ECO has been made with the spare cells yet.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the RTL of
release 1.1 and on the patched copy of release 1.2, the layout flow through
global placement and scan stitching, the equivalence proof of that netlist
against the RTL, the early sign-off on the stitched DEF, and the floorplan
check, and ends with a line `ci: N passed, N failed`.

| Command | What it does |
| --- | --- |
| `make bench` | The thirteen testbench runs on the 1.1 RTL, with the slot index bounds; `flush_response` fails there (design review, X7) |
| `make xcheck` | Four-state check that no control output is unknown after each reset |
| `make model` | Both Murphi models (needs Rumur; not part of CI) |
| `make synth` | Synthesis into `build/synth/wou_synth.v` |
| `make equiv`, `make equiv-place` | Equivalence of the synthesized or placed netlist with the RTL |
| `make place-global`, `make place`, `make cts`, `make global-route` | Layout stages up to the stage named |
| `make gds` | The whole layout to `build/layout/final.gds` |
| `make own-checks` | The project's own checks on the routed design |
| `make worst-paths` | The ten worst setup paths at SS and five worst hold paths at FF |
| `make signoff` | Release 1.2: synthesis and the 1.1 layout to GDS, the ECO on it, the ECO's hand-off views, its whole sign-off with `--record` and its own checks |
| `make signoff-1.1` | The whole sign-off of the 1.1 layout on its own configuration |
| `make eco-src`, `make eco-bench`, `make eco-synth` | The patched copy of the sources in `build/eco/src`, its bench and its synthesis |
| `make eco-layout`, `make eco-mask-changes` | The metal-only ECO on the routed 1.1 database, and the GDS layers that it changes |
| `make eco-handoff`, `make eco-handoff-views`, `make eco-own-checks` | The hand-off views of the ECO's layout, their copy into `handoff/`, and the own checks with the used spares judged as logic |
| `make eco-stage-test`, `make own-checks-test` | Bad inputs of the ECO stage and of the own checks' spare handling, each of which must fail for its own reason |
| `make handoff` | The hand-off views in `build/handoff`, read back against the block |
| `make handoff-views` | Copy the views that the chip reads into `handoff/` |
| `make drc-windows DRC_DRAWS="NAME=FOLDER ..."` | Place the windows of sign-off DRC draws on the die |

Make `build/` a link to a folder outside the checkout if you keep large
results elsewhere. Each layout stage saves its database and DEF under
`build/layout` and reruns only when the content of one of its inputs
changed. The layout repeats exactly at the pinned thread counts (synthesis
at 4, the router at 8).

## Tools

The project needs the `signoff` command, which is its sign-off, and the
installed synthesis tool, router, simulator and equivalence checker; their
versions and the step that each one runs are in the README of tools/. It also
uses Verilator, OpenROAD, OpenSTA, KLayout and Python 3 as installed, the
ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and Rumur for `make model`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file, with wrappers for the macros, the clock gate and the synchronizers |
| `macros/` | Behavioural views of the four macro types |
| `tb/`, `model/` | Testbench, slot index bounds, reference model and Murphi models |
| `constraints/` | SDC by mode and the grade script |
| `flow/` | Layout stages and settings |
| `tools/` | Everything that names a tool of the flow |
| `scripts/` | The project's own checks and generators |
| `signoff/` | Sign-off configurations of release 1.1 (`wou.toml`) and 1.2 (`wou_eco.toml`), the specification's limits and the clock gating list |
| `doc/` | Plan, interface, design review, models, integration notes and release note |
| `eco/` | The release 1.2 ECO: RTL and bench patches, the metal patch of spare cells, its make include and ungated-register list |
| `handoff/` | LEF abstract, Liberty models and stand-alone SDC of the release 1.2 layout, written by `make eco-handoff`; release 1.1's in `handoff/release_1_1/` |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/cases/` | Test inputs written by the project |
