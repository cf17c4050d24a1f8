# Equuleus-WOU

Equuleus-WOU is the PASID-tagged write ordering unit of one accelerator
root port. It takes posted writes from the transaction layer on its west
edge, translates each write's I/O virtual address through a four-way
translation cache tagged by slot and epoch, holds the data in an 8 KB write
buffer of 128 lines, and drains the writes to the coherent mesh on its east
edge over a credit link. Writes of one PASID leave in arrival order, and
writes of different PASIDs may pass each other. Misses go to the IOMMU
walker and PASID invalidations come in on the north edge, and a register
port on its own clock sits on the south edge. The block is one flat level on
ASAP7 at 900 MHz for a long-life grade, with 20 SRAM macros. It comes as two
products: release 1.2, the level `wou` with 48 slots, whose views release
1.2.1 writes again, and release 2.1, the derivative at 64 slots, signed off
as the level `wou64`. The slot count sets
how many processes can hold writes in one copy at once.


![Routed layout of release 2.1, the 64-slot derivative](runs/wou64_route_small.png)

**Status: release 2.1, the 64-slot derivative with its clock entry at the pins, signed off, SIGNOFF PASS.** Release 2.1 lays the
derivative out again with an entry buffer at each clock pin (final DEF
sha256 52248cb54f6a), so that its clock-pin limit is 44.25 to 44.33 ps at
every corner (38.39 ps in release 2.0.1), and release 1.2.1 states release
1.2's own clock-pin limit in its views (run record Release 2.1). The release
build ran `make signoff THREADS=4` from a clean checkout of commit fd6303d
with an empty build folder: the release 1.2 layouts rebuilt to their
recorded digests, release 1.2.1's views with their read-back (PASS, 0
mismatches) and release 1.2's rebuilt check (10 of 10), the derivative's
synthesis and layout to GDS against its recorded digest (equal), its views
with their read-back (PASS, 0 mismatches), the whole sign-off of
`signoff/wou64.toml` with `--record` (SIGNOFF PASS wou64, 28 checks passed;
its lock check had nothing to compare in that clone) and the own checks
(all passed, the clock entry check among them). `make signoff` ended with exit status 0. The release
run, `signoff run signoff/wou64.toml --release -j 8 --out
build/signoff/wou64_release` at commit 552698c (the build's record rows
added) on the same build folder, ended SIGNOFF PASS wou64 with 30 checks passed, the lock and record checks among them. The misses of the
project's own checks that remain are listed in `signoff/pending` and under
Open items.

**Release 1.2 stays signed off, SIGNOFF PASS,** and rebuildable from the
same checkout: `make signoff` rebuilt its 1.1 final DEF (sha256
d96e3982d3aaeea5) and its ECO's final DEF (sha256 c9faa6149518) byte for
byte, and `make signoff-1.2` runs its own release procedure (run record
Release 1.2). Its figures below are those of its release build of commit
fc3a0d8. Release 1.2.1 changes only two lines of each of its models and SDC
views, the clock-pin limit (Equuleus-WOU release 1.2.1). Release 2.0.1
stays rebuildable from its release commit 45c9177; a clone of that commit
rebuilt its layout to its digest (1f4f7ff7cee4; run record Release 2.1).

The design, its floorplan and its clocking are in Equuleus-WOU plan (the
derivative in its sections Release 2.0: the 64-slot derivative, Release
2.0.1: the derivative's hand-off views and Release 2.1: the derivative's
clock entry), the ports and registers in Equuleus-WOU interface, what the
chip team needs in Equuleus-WOU integration notes, and the release notes of
1.0 to 2.1, all in doc/. The views that the chip reads are committed in
`handoff/wou64/` for release 2.1, `handoff/` for release 1.2.1 and
`handoff/release_1_1/`. The sign-off figures of the derivative below come
from the release build's sign-off of commit fd6303d, whose record rows the
release run matched, and the rest from the release build's own checks and
hand-off. The tools that the project needs, the `signoff` command among
them, and which step each runs, are listed in tools/README.rst.

| Target | Limit | Release 2.1 (64 slots) | Release 1.2 (48 slots) |
| --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C, with the grade | 900 MHz, setup slack >= 0 | +53.0 ps (+92.2 ps in release 2.0; see Equuleus-WOU release 2.1) | +27.6 ps |
| Hold, unaged at TT and FF | >= 0 | +11.8 ps (FF) | +5.8 ps (FF) |
| reg_clk, asynchronous | 200 MHz | met, crossings bounded within 1 ns | met |
| Modes | func, and shift at 100 MHz | both timed at SS, TT and FF; shift setup +925.2 ps, `scan_en` +3.86 ns | shift setup +935.6 ps, `scan_en` +3.94 ns |
| Clock slew, every clock-tree pin, every corner and mode | 45 ps | 38.5 ps at SS, 32.0 at TT, 29.4 at FF, both modes, the entry buffers and level 1 included (own checks) | 42.1, 32.3, 29.5 ps |
| Clock-pin limit (models and SDC views) | every clock-tree pin within 45 ps | `core_clk` 44.29 ps at SS, 44.26 at TT, 44.33 at FF; `reg_clk` 44.25, 44.26, 44.33 ps; setup and hold met at it; stand-in 19.83 ps at SS | release 1.2.1: 39.00, 38.76, 38.40 ps; 38.95, 38.72, 38.35 ps |
| Clock trunk on M6 and M7 only | no other layer beyond pin access | 284 trunk nets, none off M6/M7, at SS and FF (own checks) | 180 nets, none off |
| Port registers against the mean arrival | 30 ps | 13.2 ps at SS | 23.3 ps at SS |
| Data transition and capacitance | 80 ps, Liberty limits | 0 over; worst 72.3 ps at SS | 0 over; worst 74.5 ps |
| Hit throughput | >= 32 bytes a cycle (28.8 GB/s) | 32.0 | 32.0 |
| Hit latency, west input to east output register | <= 8 cycles | 7 | 7 |
| SLVT share | <= 28% of cells | 8.4% (spares apart; own checks) | 7.6% |
| Outline | 1.4:1, 52% of the routed area | 230.958 x 164.970 um (38,101 um2), 1.400, 52.5% routed (own floorplan check) | 223.776 x 159.840 um, 51.7% |
| Signal layers | M1 to M7 | met; M8 and M9 hold only the grid | met |
| Static IR drop | <= 2% per rail | 1.02% VDD, 1.77% VSS | 0.95% VDD, 1.92% VSS |
| Scan | 16 chains, full clock gating | 16 chains, 11,316 scan flops shifted intact, the drain hold's registers among them; 975 single-bit flags and `u_regs.hold` ungated and listed (own checks) | 7 registers unscanned |
| DRC | no class beyond a stock block's | 0 judged markers in each draw; 233 of 408 windows judged by the release build's draw and nine seeded draws (see Open items) | 0 judged markers; 249 of 368 windows judged on 1.1 |
| LVS, routing, antennas | clean | clean, 0 router markers; ASAP7 has no antenna rules | clean |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass, with all 64 slots bound and reused, slots 48 to 63 invalidated and slot 63 rebound; 100% lines and branches; 29 of 30 and 19 of 20 | 12 runs; 100%; 29 of 30, 19 of 20 |
| Size | cells <= 100,000; planned 76,200 placed without taps and spares | 47,384 synthesized (sign-off count), 77,526 placed without taps and spares (own checks) | 41,500, 66,703 |
| Spare cells | 1 to 2% of the placed cells | 885 in 59 clusters, 1.13%; reach 19.4 to 21.9 um by kind (`runs/wou64/spare_reach.txt`) | 679 left, 1.01% |
| Hand-off views | read back against the block, committed views rebuilt equal | rebuilt 10 of 10; read-back PASS, 0 mismatches, at the stand-in and at the clock-pin limit | release 1.2.1: read-back PASS at the stand-in, at the limit and with `BUFx4f_ASAP7_75t_R`; rebuilt 10 of 10 |
| Power at TT, workload | reported | 119.9 mW, of it 100.3 mW in the macros (estimate) | 116.3 mW |

The RTL of release 1.x was frozen at commit d87b6a0, with one change at
commit 7e98d9e for the failing test `wrap_stale` (design review, X9), and
stays in `rtl/`, so that `make` still rebuilds the 1.1 database. Release
1.2's RTL and bench changes are the patches in `eco/`, and its gates the
metal patch `eco/drain_hold.toml`. The derivative's sources are made by
`make wou64-src` from `rtl/` and `tb/` with the patches of `eco/` and then of
`wou64/` (the slot count of 64 and the `ID` value; Equuleus-WOU plan, Record
of changes). Its layout reads `wou64/settings.tcl` after the shared settings.

## Open items

Release 2.1:

- The abstract's pins stand elsewhere than release 2.0.1's: 1,002 of the
  1,040 pins moved along their edges, by up to 35.1 um, 489 onto the edge's
  other layer, since the pin placer ran again on the moved south row; the
  outline, each port's edge and the clock pins stayed. A chip that routed
  to release 2.0.1's abstract must route again. A trial that put every pin
  back at release 2.0.1's place reached +9.8 ps at global route and was not
  routed (run record Clock entry of the derivative).
- Setup at SS is +53.0 ps against release 2.0's +92.2 ps. Both layouts
  stand at +22 ps after the tree by the router's timer. At global routing
  release 2.0's repair began 13.3 ps over its aim and its final sizing took
  it to +81.2 ps, while release 2.1's began 0.5 ps short of its aim, on the
  output `mesh_be[10]`, and the stage ended at +13.4 ps; the repair after
  routing, aimed at 40 ps, then took it to +43.5 ps. Why the final sizing
  gained so much less on release 2.1 was not traced (Equuleus-WOU release
  2.1).
- `make wou64-proofs` misses on 2 of 11 runs (`signoff/pending`): the slot
  count proof is undecided (3,002 s), so mutants 99 (bit 7 of
  `u_context.count[55]` stuck at 0 in the increment) and 1
  (`u_buffer.response_hits[65]` stuck at 0) still survive, and `pdr_lines`,
  the free-line reset proof under a second engine, is undecided (2,403 s);
  `reset_lines` passes under the SMT solver alone (run record Proofs of the
  derivative).
- The model arc trace (`make wou64-model-arcs`) stops on release 2.1's
  hand-off at its first clock-to-output arc: 47 of the 349 SS arcs that the
  model comparison leaves unmatched are clock-to-output arcs, each 0.54 ps
  earlier with the writer's default, which the trace does not take. The
  largest setup and hold arcs were traced on release 2.0.1's layout only
  (run record Model arcs of the derivative; `signoff/pending`).
- The sign-off's DRC draws judged 233 of the derivative's 408 windows (the
  release build's draw and nine seeded draws), each with no judged marker;
  the other 175 are not DRC-checked (`runs/wou64/drc_windows.txt`): 88 in
  placement blockages, 47 over the translation macros, 11 over the buffer
  macros, 26 in cell rows and 3 outside the rows.
- The sign-off's `rtl` check rests 3 of its 36,579 compare points
  (`u_context.slot_room[0]` to `[2]`) on 20,000 random cycles, not a proof
  (its note).
- `u_regs.hold` carries a load enable and no clock gate, like the other
  single-bit states, and is listed in `wou64/ungated_registers.txt`.
- Global routing ends 199 tracks over the adjusted capacity, all on edges
  that keep free tracks, and detailed routing is clean.
- The Murphi models were not run again for the derivative: they model one
  and two slots with no rule that counts slots (Equuleus-WOU plan,
  Verification at 64 slots).

Release 1.2.1:

- The views keep release 1.2's reference registers for the port budgets,
  so a port path of the views reads up to 0.47 ps (`core_clk` at FF) from
  the block's own timing at the limit; the read-back allows that and no
  more (run record Views of release 1.2.1). The stand-in
  `BUFx4_ASAP7_75t_R` gives 39.10 ps at the SS `reg_clk` pin, 0.15 ps over
  its limit, so the notes ask for a `BUFx4f_ASAP7_75t_R` or stronger.
- `make bench` on the 1.1 RTL and the own equivalence of release 1.2's
  patched netlist stay misses, listed under Release 1.2 below and in
  `signoff/pending`.

Both releases:

- The hand-off's timing models come from the router (design review, S4):
  the open timer's model writer, tried in the hand-off's own session for
  release 1.2, failed 62 of 121 read-back checks at 3 ps.
- Macro timing rests on the kit's typical-only views, scaled at SS by the
  measured cell delay ratio of 1.51 (an estimate), and macro power is the
  requirements' figure, so IR drop and power are estimates too.
- 975 single-bit flags per line, slot and miss entry carry a load enable and
  no clock gate; they are listed with the reason in
  signoff/ungated_registers.txt, which the clock gating check reads.

Release 1.2 (unchanged from its release):

- On the 1.1 RTL, the bench run `flush_response` of `make bench` fails: a
  walker response taken in the last two sets of a flush's sweep fills the
  cache after it (design review, X7). Release 1.2 fixes it; the run stays
  in the 1.1 bench as a listed miss.
- The seven registers of release 1.2 are on no scan chain, so scan leaves
  their stuck-at faults untested; the hold register has a load enable and
  no clock gate (listed in `eco/ungated_registers.txt`).
- Hold at FF fell from +8.7 ps to +5.8 ps, on the port path from
  `reg_addr[15]` into the held access, whose gated clock took the two new
  command registers.
- Global routing of the 1.1 layout ends 145 tracks over the adjusted
  capacity, and detailed routing is clean.
- On 1.1 the sign-off's DRC draws judged 249 of 368 windows; the 119 never
  judged are listed in runs/drc_windows.txt, and on 1.2 only the release
  build's and the release run's draws ran.
- The own equivalence proof of the patched netlist against the patched RTL
  ended inconclusive; the sign-off's equiv and rtl checks passed on it (run
  record Drain hold in metal).
- Mutants 1 and 98 of release 1.1's draws survive (run record Bench,
  coverage and mutants at 48 slots).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design and bench checks on release 1.1 (`signoff/wou.toml`),
on the patched copy of release 1.2 (`signoff/wou_eco.toml`) and on the
derivative (`signoff/wou64.toml`), then, on the derivative alone, coverage
and mutants, the layout flow through global placement and scan stitching,
the equivalence proof of that netlist against the derivative's RTL, the
early sign-off on the stitched DEF and the floorplan check. The 1.x function
checks and the derivative's reset proofs run in the background beside the
derivative's function checks. It ends with a line `ci: N passed, N failed
in N s`; on a clean clone of commit 2a0dffd on this machine, with an empty
home, it passed 10 steps in 1,206 s (1,215 s on d8d1ec7, beside release
2.1's release build).

| Command | What it does |
| --- | --- |
| `make signoff` | Release 2.1: the release 1.2 layouts rebuilt to their digests (`make release-digests`), release 1.2.1's views with their read-back (`make eco-handoff`) and release 1.2's rebuilt check (`make eco-rebuilt`), then the derivative's synthesis, layout to GDS against its recorded digest, hand-off views with their read-back, whole sign-off of `signoff/wou64.toml` with `--record`, and own checks with the clock entry check |
| `make signoff-1.2` | Release 1.2: synthesis and the 1.1 layout to GDS, the ECO on it, the ECO's hand-off views, its whole sign-off with `--record` and its own checks |
| `make signoff-1.1` | The whole sign-off of the 1.1 layout on its own configuration |
| `make release-digests` | Rebuild the 1.1 final DEF and the ECO's final DEF and compare them with the digests on record; run it after any change to a shared script or setting |
| `make wou64-src`, `make wou64-bench`, `make wou64-synth` | The derivative's sources in `build/wou64/src` (the 1.2 patches and `wou64/`'s), its bench and its synthesis |
| `make wou64-place-global`, `make wou64-place`, `make wou64-placed-paths`, `make wou64-global-route`, `make wou64-gds` | The derivative's layout stages, and its ten worst placed setup paths before the first route |
| `make wou64-own-checks`, `make wou64-worst-paths`, `make wou64-layout-check` | The own checks (the clock entry check among them), the worst routed paths and the floorplan and clock entry checks of the derivative |
| `make wou64-handoff`, `make wou64-handoff-views` | The derivative's hand-off views in `build/wou64/handoff`: models timed one by one and compared with the writer's default, the clock-pin limit, timing at it, the views read back at the stand-in and at the limit; and their copy into `handoff/wou64/` |
| `make wou64-model-arcs` | Trace of the largest SS model arcs that the model comparison leaves unmatched (setup and hold arcs only) |
| `make wou64-proofs`, `make wou64-proofs-reset`, `make wou64-proofs-bad`, `make wou64-proof-mutant1`, `make wou64-proof-mutant1-bad` | The derivative's formal proofs (reset and the free searches, the slot counts, mutant 1), and the same on sources with a planted fault, where each must fail |
| `make wou64-equiv`, `make wou64-equiv-place` | Equivalence of the derivative's synthesized or placed netlist with its RTL |
| `make bench` | The thirteen testbench runs on the 1.1 RTL, with the slot index bounds; `flush_response` fails there (design review, X7) |
| `make xcheck` | Four-state check that no control output is unknown after each reset |
| `make model` | Both Murphi models (needs Rumur; not part of CI) |
| `make synth`, `make gds` | Synthesis and the whole 1.1 layout |
| `make equiv`, `make equiv-place` | Equivalence of the 1.1 synthesized or placed netlist with the RTL |
| `make own-checks`, `make worst-paths`, `make handoff`, `make handoff-views` | The own checks, worst paths and hand-off views of the 1.1 layout |
| `make eco-src`, `make eco-bench`, `make eco-synth` | The patched copy of the sources in `build/eco/src`, its bench and its synthesis |
| `make eco-layout`, `make eco-mask-changes` | The metal-only ECO on the routed 1.1 database, and the GDS layers that it changes |
| `make eco-handoff`, `make eco-handoff-views`, `make eco-rebuilt`, `make eco-own-checks` | Release 1.2.1's views of the ECO's layout (the 1.x views with the clock-pin limit edited in, read back at the stand-in, at the limit and with the named driver), their copy into `handoff/`, release 1.2's rebuilt check on them, and the own checks with the used spares judged as logic |
| `make eco-stage-test`, `make own-checks-test` | Bad inputs of the ECO stage and of the own checks' spare handling, each of which must fail for its own reason |
| `make drc-windows DRC_DRAWS="NAME=FOLDER ..."` | Place the windows of sign-off DRC draws on the die |

Make `build/` a link to a folder outside the checkout if you keep large
results elsewhere. Each layout stage saves its database and DEF and reruns
only when the content of one of its inputs changed. The layouts repeat
exactly at fixed thread counts: the 1.1 layout at the `THREADS` given to
make (4 in the release builds), the derivative's synthesis and layout at 8,
which `wou64/wou64.mk` pins.

## Tools

The project needs the `signoff` command, which is its sign-off, and the
installed synthesis tool, router, simulator and equivalence checker; their
versions and the step that each one runs are in the README of tools/. It also
uses Verilator, OpenROAD, OpenSTA, KLayout, Python 3, rsync and patch as
installed (`.ci/run` installs the last two where they are missing), SBY
with Yosys and Yices for the formal proofs, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and Rumur for `make model`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL of release 1.1, one module per file, with wrappers for the macros, the clock gate and the synchronizers |
| `macros/` | Behavioural views of the four macro types |
| `tb/`, `model/` | Testbench, slot index bounds, reference model and Murphi models |
| `constraints/` | SDC by mode and the grade script |
| `flow/` | Layout stages and settings, the ECO stage and the digest check of release 1.2 |
| `tools/` | Everything that names a tool of the flow |
| `scripts/` | The project's own checks and generators |
| `signoff/` | Sign-off configurations of release 1.1 (`wou.toml`), 1.2 (`wou_eco.toml`) and 2.1 (`wou64.toml`), the specification's limits, the clock gating list and the pending list of the own checks' misses |
| `doc/` | Plan, interface, design review, models, integration notes and release notes 1.0 to 2.1 |
| `eco/` | The release 1.2 ECO: RTL and bench patches, the metal patch of spare cells, its make include and ungated-register list |
| `wou64/` | The derivative: its RTL and bench patches, layout settings, make includes, formal proofs and ungated-register list |
| `handoff/` | LEF abstract, Liberty models and stand-alone SDC of release 1.2.1; release 1.1's in `handoff/release_1_1/`, release 2.1's in `handoff/wou64/` |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/cases/` | Test inputs written by the project |
