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

![Routed layout of release 1.1, whose cells, places and M6 to M9 release 1.2 keeps](runs/wou_route_small.png)

**Status: release 1.2, signed off, SIGNOFF PASS.** Release 1.2 is
the routed 1.1 layout with the drain hold (Equuleus-WOU interface, Drain
hold) and the fix of a translation fill after a flush (design review, X7)
made in metal alone, from 56 spare cells with wires on M2 to M5. The release
build ran `make signoff` from a clean checkout of commit fc3a0d8 with an
empty build folder: synthesis and the 1.1 layout to GDS (its final DEF equal
to release 1.1's), the ECO on it, the ECO's hand-off views, the whole
sign-off of `signoff/wou_eco.toml` with `--record` (SIGNOFF PASS, 30 checks
passed, the frozen and rebuilt checks among them) and the own checks on the
ECO's layout (all passed). The release run, `signoff run
signoff/wou_eco.toml --release`, ran on the same build at commit 04cff2b, which adds the recorded figures, and ended SIGNOFF PASS with 31 checks passed
(run record Release 1.2). The 1.1 layout is not signed off again there; its
record stands (run record Release 1.1). The figures below come from the
release build unless a row names another run. The design, its floorplan and
its clocking are in Equuleus-WOU plan, the ports and registers in
Equuleus-WOU interface, what the chip team needs in Equuleus-WOU integration
notes, and the release notes of 1.0, 1.1 and 1.2, all in doc/. The views that
the chip reads are committed in `handoff/` (release 1.1's in
`handoff/release_1_1/`).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C, with the grade | 900 MHz, setup slack >= 0 | +27.6 ps | Release 1.2 |
| Hold, unaged at TT and FF | >= 0 | +5.8 ps (FF) | Release 1.2 |
| reg_clk, asynchronous | 200 MHz | met, crossings bounded within 1 ns | Release 1.2 |
| Modes | func, and shift at 100 MHz | both timed at SS, TT and FF; shift setup +935.6 ps, `scan_en` +3.94 ns, hold +5.8 ps | Release 1.2 |
| Metal-only ECO | no cell added, removed, moved or resized; M1, M6 to M9, V5 to V9 unchanged | 0, 0, 0, 0; 91 nets routed again on M2 to M5; mask change list M2 to M5 and V1 to V4 | Release 1.2 (frozen check, mask change list) |
| Slack through the patch | >= 0 | setup +175.8 ps (SS), hold +30.1 ps (FF), +14.1 ps shift | Release 1.2 (`make eco-paths`) |
| Clock slew, every clock-tree pin, every corner and mode | 45 ps | 42.1 ps at SS, 32.3 at TT, 29.5 at FF | Release 1.2 (own checks) |
| Clock trunk on M6 and M7 only | no other layer beyond pin access | 180 trunk nets, none off M6/M7, at SS and FF | Release 1.2 (own checks) |
| Port registers against the mean arrival | 30 ps | 23.3 ps at SS | Release 1.2 |
| Data transition and capacitance | 80 ps, Liberty limits | 0 over; worst 74.5 ps at SS | Release 1.2 |
| Hit throughput | >= 32 bytes a cycle (28.8 GB/s) | 32.0, hold never set | Release 1.2 |
| Hit latency, west input to east output register | <= 8 cycles | 7 (6 for a one-beat write) | Release 1.2 |
| SLVT share | <= 28% of cells | 7.6% (unused spares apart) | Release 1.2 (own checks) |
| Outline | 1.4:1, 52% of the routed area, die 34,500 to 36,700 um2 | 223.776 x 159.840 um, 35,768 um2, 1.400, 51.7% routed | Release 1.2 |
| Signal layers | M1 to M7 | met; M8 and M9 hold only the grid | Release 1.2 |
| Static IR drop | <= 2% per rail | 0.95% VDD, 1.92% VSS | Release 1.2 |
| Scan | 16 chains, full clock gating | 16 chains of 631 or 632, shifted intact; the 7 new registers unscanned and listed; 975 single-bit flags and the hold register ungated and listed | Release 1.2 (own checks) |
| DRC | no class beyond a stock block's | 0 judged markers in the release build's draw; 249 of 368 windows judged on 1.1 (see Open items) | Release 1.2; DRC windows of release 1.1 |
| LVS, routing, antennas | clean | clean, 0 router markers; ASAP7 has no antenna rules | Release 1.2 |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass, with the hold and flush-response phases; 100% lines and branches; 29 of 30 and 19 of 20, both mutants drawn in the new logic caught | Release 1.2 |
| Size | planned 68,450 placed cells without taps and spares | 41,500 synthesized, 66,703 placed without taps and unused spares (56 used spares among them) | Release 1.2 |
| Spare cells left | 1 to 2% of the placed cells | 679 in 49 clusters, 1.01%; reach 25 to 38 um by kind, 60.4 um for buffers | Release 1.2 (own checks, `runs/spare_reach_1_2.txt`) |
| Hand-off views | read back against the block, committed views rebuilt equal | read-back passes at SS, TT and FF; rebuilt 10 of 10 | Release 1.2 |
| Power at TT, workload | reported | 116.3 mW, of it about 100 mW in the macros (estimate) | Release 1.2 |

The RTL was frozen at commit d87b6a0, and one change was made at commit
7e98d9e for the failing test `wrap_stale` (design review, X9). Releases 1.1
and 1.2 keep that RTL in `rtl/`, so that `make` still rebuilds the 1.1
database. Release 1.2's RTL and bench changes are the patches
`eco/rtl.patch` and `eco/bench.patch`, which `make eco-src` applies to a copy,
and its gates are the metal patch `eco/drain_hold.toml` (design review, table
Release 1.1 review, S1 to S5; Equuleus-WOU plan, Spare cells and RTL
freeze).

## Open items

- On the 1.1 RTL, the bench run `flush_response` of `make bench` fails: a
  walker response taken in the last two sets of a flush's sweep fills the
  cache after it (design review, X7). Release 1.2 fixes it; the run stays
  in the 1.1 bench as a listed miss.
- The hand-off's timing models come from the router, whose latest
  clock-to-output arcs at SS read up to 4.5 ps (0.9%) later than the block,
  and the read-back allows 3 ps or 1%. The open timer's model writer, tried
  in the hand-off's own session, failed 62 of 121 read-back checks at 3 ps
  (run record Hand-off timing against the sign-off; design review, S4).
- The seven registers of release 1.2 are on no scan chain, so scan leaves
  their stuck-at faults untested; the hold register has a load enable and
  no clock gate (listed in `eco/ungated_registers.txt`).
- Hold at FF fell from +8.7 ps to +5.8 ps, on the port path from
  `reg_addr[15]` into the held access, whose gated clock took the two new
  command registers.
- Global routing of the 1.1 layout ends 145 tracks over the adjusted
  capacity (M6 89, M2 30, M4 26), all on edges that still have free tracks,
  and detailed routing is clean. The largest cause found is the grid's via
  stacks over the south row (run record Outline at the routed area).
- The sign-off DRC deck judges 74 of the die's 368 windows a run, weighted
  toward signal wire. On 1.1 the release build's draw and 21 further seeds
  judged 249 windows with no judged marker (run record DRC windows of
  release 1.1); on 1.2 only the release build's and the release run's draws
  ran. The 119 windows never judged are not DRC-checked: 60 in the
  placement blockages of the closed corners and between the macros of the
  north and south rows, 37 over the translation cache SRAMs, 10 over the
  buffer's register files, 1 over `u_miss.u_domain`, and 11 in cell rows at
  the west edge (columns 0 and 1, rows 5 to 8), the east edge (columns 21
  and 22, rows 5, 9 and 10) and below the north row (columns 13 and 15, row
  10), counting 9.73 by 9.99 um windows from the die's south-west corner.
  runs/drc_windows.txt lists each one.
- The own equivalence proof of the patched netlist against the patched RTL
  ended inconclusive (the checker paired no registers on it); the
  sign-off's equiv and rtl checks passed on it (run record Drain hold in
  metal).
- Mutants 1 and 98 survive (run record Bench, coverage and mutants at 48
  slots gives the reasons).
- 975 single-bit flags per line, slot and miss entry carry a load enable and
  no clock gate; they are listed with the reason in
  signoff/ungated_registers.txt, which the clock gating check reads.
- Macro timing rests on the kit's typical-only views, scaled at SS by the
  measured cell delay ratio of 1.51 (an estimate), and macro power is the
  requirements' figure, so IR drop and power are estimates too.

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
