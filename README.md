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

![Routed layout of release 1.0](runs/wou_route_small.png)

**Status: signed off, SIGNOFF PASS.** The release build ran `make signoff`
from a clean checkout of commit 57d143d: synthesis, every layout stage to
GDS and the whole sign-off with `--record` (SIGNOFF PASS, 28 checks
passed). Its own checks passed at commit 77579e5, after the clock gating
check was made to repeat exactly. The release run, `signoff run
signoff/wou.toml --release`, is recorded in the run record Release 1.0 and in
the release note (doc/release.rst). The figures below come from the release
build unless a row names another run. The design, its floorplan and its
clocking are in Equuleus-WOU plan, the ports and registers in Equuleus-WOU
interface, and what the chip team needs in Equuleus-WOU integration notes,
all in doc/.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C, with the grade | 900 MHz, setup slack >= 0 | +40.0 ps | Release 1.0 |
| Hold, unaged at TT and FF | >= 0 | +11.3 ps (FF) | Release 1.0 |
| reg_clk, asynchronous | 200 MHz | met, crossings bounded within 1 ns | Release 1.0 |
| Modes | func, and shift at 100 MHz | both timed at SS, TT and FF; shift setup +4.48 ns, hold +11.3 ps | Release 1.0 |
| Clock slew, every clock-tree pin, every corner and mode | 45 ps | 39.3 ps at SS, 31.3 at TT, 30.4 at FF | Release 1.0 (own checks) |
| Clock trunk on M6 and M7 only | no other layer beyond pin access | 202 trunk nets, none off M6/M7, at SS and FF | Release 1.0 (own checks) |
| Port registers against the mean arrival | 30 ps | 17.3 ps at SS | Release 1.0 |
| Data transition and capacitance | 80 ps, Liberty limits | 0 over; worst 74.5 ps at SS | Release 1.0 |
| Hit throughput | >= 32 bytes a cycle (28.8 GB/s) | 32.0 | Release 1.0 |
| Hit latency, west input to east output register | <= 8 cycles | 7 (6 for a one-beat write) | Release 1.0 |
| SLVT share | <= 28% of cells | 7.9% | Release 1.0 (own checks) |
| Outline | 1.4:1, 52% of the routed area, die 34,500 to 36,700 um2 | 223.776 x 159.840 um, 35,768 um2, 1.400, 51.8% routed | Release 1.0 |
| Signal layers | M1 to M7 | met; M8 and M9 hold only the grid | Release 1.0 |
| Static IR drop | <= 2% per rail | 0.94% VDD, 1.92% VSS | Release 1.0 |
| Scan | 16 chains, full clock gating | 16 chains of 631 or 632, shifted intact; 975 single-bit flags ungated and listed | Release 1.0 (own checks) |
| DRC | no class beyond a stock block's | 0 judged markers in the windows drawn (see Open items) | Release 1.0 |
| LVS, routing, antennas | clean | clean, 0 router markers; ASAP7 has no antenna rules | Release 1.0 |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass; 100% lines and branches; 28 of 30 and 19 of 20 | Release 1.0 |
| Size | planned 68,450 placed cells without taps | 41,654 synthesized, 67,644 placed (69,495 with taps) | Release 1.0 |
| Spare cells for metal-only ECOs | 1 to 2% of the placed cells, on a grid over the cell area | 735 in 49 clusters, 1.09%, every register within 25.6 um | Spare cells (build/h_spares, not in the release) |
| Power at TT, workload | reported | 116.6 mW, of it about 100 mW in the macros (estimate) | Release 1.0 |

The RTL was frozen at commit d87b6a0. One change has been made since, at
commit 7e98d9e, for the failing test `wrap_stale` (Equuleus-WOU design
review, X9): a write in the cycle after an epoch step to 255 could hit a
translation cached one wrap earlier, so the translation cache now holds C1
in the cycle of the wrap flush request. The outline was sized from the
routed area of the frozen RTL (run record Outline at the routed area).

## Open items

- Global routing ends 154 tracks over the adjusted capacity on the release
  layout (M6 93, M2 44, M4 16), all on edges that still have free tracks,
  and detailed routing is clean. Three tries did not remove it (run record
  Outline at the routed area): the grid's via stacks over the south row take
  M6 tracks, and halving them there, the largest gain found, would push the
  VSS drop past its 1.92%.
- The sign-off DRC deck draws 74 of the die's 368 windows a run. Nine runs
  with different seeds drew 194 of them with no judged marker (run record
  Release 1.0); the other 174 have not been checked.
- `make handoff` writes every view but its read-back fails on the timing
  model: the model's minimum period for core_clk at SS is 1117 ps against the
  block's own 1086 ps, from paths launched at the slot flags, with the cause
  inside the model writer not found. The integration notes say what to use
  instead (run record Hand-off views of the release layout).
- `scan_en` is held by case analysis in both sign-off modes, so its own
  timing is not signed off. With the case analysis lifted it misses hold by
  27 ps at SS, and the integration notes state how late it may change.
- Mutants 1, 7 and 98 survive; the run record Bench, coverage and mutants at
  48 slots gives the reasons. A walker response taken during a flush is not
  driven by the testbench (design review, W2 and X7).
- 975 single-bit flags per line, slot and miss entry carry a load enable and
  no clock gate; they are listed with the reason in
  signoff/ungated_registers.txt, which the clock gating check reads.
- Macro timing rests on the kit's typical-only views, scaled at SS by the
  measured cell delay ratio of 1.51 (an estimate), and macro power is the
  requirements' figure, so IR drop and power are estimates too.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the layout flow
through global placement and scan stitching, the equivalence proof of that
netlist against the RTL, the early sign-off on the stitched DEF, and the
floorplan check, and ends with a line `ci: N passed, N failed`.

| Command | What it does |
| --- | --- |
| `make bench` | All twelve testbench runs on the RTL, with the slot index bounds |
| `make xcheck` | Four-state check that no control output is unknown after each reset |
| `make model` | Both Murphi models (needs Rumur; not part of CI) |
| `make synth` | Synthesis into `build/synth/wou_synth.v` |
| `make equiv`, `make equiv-place` | Equivalence of the synthesized or placed netlist with the RTL |
| `make place-global`, `make place`, `make cts`, `make global-route` | Layout stages up to the stage named |
| `make gds` | The whole layout to `build/layout/final.gds` |
| `make own-checks` | The project's own checks on the routed design |
| `make worst-paths` | The ten worst setup paths at SS and five worst hold paths at FF |
| `make signoff` | Synthesis, the layout to GDS, the whole sign-off with `--record` and the own checks |
| `make handoff` | The hand-off views in `build/handoff` |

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
| `signoff/` | Sign-off configuration, the specification's limits and the clock gating list |
| `doc/` | Plan, interface, design review, models, integration notes and release note |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/cases/` | Test inputs written by the project |
