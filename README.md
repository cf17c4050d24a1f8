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
products: release 1.2, the level `wou` with 48 slots, and release 2.0.1, the
derivative at 64 slots, signed off as the level `wou64`. The slot count sets
how many processes can hold writes in one copy at once.


![Routed layout of release 2.0, the 64-slot derivative](runs/wou64_route_small.png)

**Status: release 2.0.1, the 64-slot derivative, signed off, SIGNOFF PASS; its hand-off read-back fails on one listed miss.** Release 2.0.1
keeps the layout of release 2.0 (final DEF sha256 1f4f7ff7cee4) and writes
its hand-off views again (run record Release 2.0.1). The release build ran
`make signoff` from a clean checkout of commit 45c9177 with an empty
build folder: the release 1.2 layouts rebuilt to their recorded digests
(`make release-digests`, both equal), then the derivative's synthesis,
layout to GDS (the same final DEF), hand-off views, the whole sign-off of
`signoff/wou64.toml` with `--record` (SIGNOFF PASS wou64, 29 checks passed, the rebuilt check of the new views among them) and the own checks
(all passed). The hand-off's read-back fails on one listed miss: the
read-back's stand-in driver gives 39.31 ps at the `core_clk` pin at SS,
over the block's limit there of 38.39 ps (see Open items), so `make
signoff` ended with exit status 2. The release run, `signoff run
signoff/wou64.toml --release --out build/signoff/wou64_release` at commit
45c9177, ended SIGNOFF PASS wou64 with 30 checks passed, the record check among them.

**Release 1.2 stays signed off, SIGNOFF PASS,** and rebuildable from the
same checkout: `make signoff` rebuilt its 1.1 final DEF (sha256
d96e3982d3aaeea5) and its ECO's final DEF (sha256 c9faa6149518) byte for
byte, and `make signoff-1.2` runs its own release procedure (run record
Release 1.2). Its figures below are those of its release build of commit
fc3a0d8. Its committed views read back clean with the read-back of release
2.0.1.

The design, its floorplan and its clocking are in Equuleus-WOU plan (the
derivative in its sections Release 2.0: the 64-slot derivative and Release
2.0.1: the derivative's hand-off views), the ports and registers in
Equuleus-WOU interface, what the chip team needs in Equuleus-WOU integration
notes, and the release notes of 1.0 to 2.0.1, all in doc/. The views that
the chip reads are committed in `handoff/wou64/` for release 2.0.1,
`handoff/` for release 1.2 and `handoff/release_1_1/`. The sign-off figures
of the derivative below come from the release run of release 2.0.1, which
signed off the release build's layout again (the release build's own main
figures are its record rows in runs/signoff.csv, which the release run's
record check matched), and the rest from the release build's own checks and
hand-off. The tools that the project needs, the `signoff` command among
them, and which step each runs, are listed in tools/README.rst.

| Target | Limit | Release 2.0.1 (64 slots) | Release 1.2 (48 slots) |
| --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C, with the grade | 900 MHz, setup slack >= 0 | +92.2 ps | +27.6 ps |
| Hold, unaged at TT and FF | >= 0 | +11.2 ps (FF) | +5.8 ps (FF) |
| reg_clk, asynchronous | 200 MHz | met, crossings bounded within 1 ns | met |
| Modes | func, and shift at 100 MHz | both timed at SS, TT and FF; shift setup +962.0 ps, `scan_en` +3.98 ns | shift setup +935.6 ps, `scan_en` +3.94 ns |
| Clock slew, every clock-tree pin, every corner and mode | 45 ps | 41.7 ps at SS, 30.2 at TT, 28.2 at FF (own checks) | 42.1, 32.3, 29.5 ps |
| Clock trunk on M6 and M7 only | no other layer beyond pin access | 255 trunk nets, none off M6/M7, at SS and FF (own checks) | 180 nets, none off |
| Port registers against the mean arrival | 30 ps | 15.5 ps at SS | 23.3 ps at SS |
| Data transition and capacitance | 80 ps, Liberty limits | 0 over; worst 76.4 ps at SS | 0 over; worst 74.5 ps |
| Hit throughput | >= 32 bytes a cycle (28.8 GB/s) | 32.0 | 32.0 |
| Hit latency, west input to east output register | <= 8 cycles | 7 | 7 |
| SLVT share | <= 28% of cells | 9.9% (spares apart; own checks) | 7.6% |
| Outline | 1.4:1, 52% of the routed area | 230.958 x 164.970 um (38,101 um2), 1.400, 52.2% routed (own floorplan check) | 223.776 x 159.840 um, 51.7% |
| Signal layers | M1 to M7 | met; M8 and M9 hold only the grid | met |
| Static IR drop | <= 2% per rail | 1.00% VDD, 1.95% VSS | 0.95% VDD, 1.92% VSS |
| Scan | 16 chains, full clock gating | 16 chains, 11,316 scan flops shifted intact, the drain hold's registers among them; 975 single-bit flags and `u_regs.hold` ungated and listed (own checks) | 7 registers unscanned |
| DRC | no class beyond a stock block's | 0 judged markers in each draw; 231 of 408 windows judged (see Open items) | 0 judged markers; 249 of 368 windows judged on 1.1 |
| LVS, routing, antennas | clean | clean, 0 router markers; ASAP7 has no antenna rules | clean |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass, with all 64 slots bound and reused, slots 48 to 63 invalidated and slot 63 rebound; 100% lines and branches; 29 of 30 and 19 of 20 | 12 runs; 100%; 29 of 30, 19 of 20 |
| Size | cells <= 100,000; planned 76,200 placed without taps and spares | 47,384 synthesized (sign-off count), 76,792 placed without taps and spares (own checks) | 41,500, 66,703 |
| Spare cells | 1 to 2% of the placed cells | 885 in 59 clusters, 1.14%; reach 20.2 to 22.4 um by kind (`runs/wou64/spare_reach.txt`) | 679 left, 1.01% |
| Hand-off views | read back against the block, committed views rebuilt equal | rebuilt 10 of 10; read-back: every sample arc within 2.6 ps at the stand-in and at the clock-pin limit, least periods within 0.01%; 1 miss, the stand-in over the SS `core_clk` limit (see Open items) | read-back passes; rebuilt 10 of 10 |
| Clock-pin limit (models and SDC views) | every clock-tree pin within 45 ps | `core_clk` 38.39 ps at SS, 38.14 at TT, 37.75 at FF; `reg_clk` 38.35, 38.11, 37.72 ps; setup and hold met at it | not stated |
| Power at TT, workload | reported | 118.1 mW, of it about 100 mW in the macros (estimate) | 116.3 mW |

The RTL of release 1.x was frozen at commit d87b6a0, with one change at
commit 7e98d9e for the failing test `wrap_stale` (design review, X9), and
stays in `rtl/`, so that `make` still rebuilds the 1.1 database. Release
1.2's RTL and bench changes are the patches in `eco/`, and its gates the
metal patch `eco/drain_hold.toml`. The derivative's sources are made by
`make wou64-src` from `rtl/` and `tb/` with the patches of `eco/` and then of
`wou64/` (the slot count of 64 and the `ID` value; Equuleus-WOU plan, Record
of changes). Its layout reads `wou64/settings.tcl` after the shared settings.

## Open items

Release 2.0.1:

- The hand-off's read-back fails on one item: the read-back's stand-in
  driver, a `BUFx4_ASAP7_75t_R`, gives 39.31 ps at the `core_clk` pin at SS
  on the model, 0.92 ps over the block's limit there (38.39 ps), so `make
  signoff` ends with an error after the sign-off and the own checks have
  passed. The limit lies 6.6 ps under the grade's 45 ps because the wire
  from the pin to the root buffer runs 37 µm up a macro channel; a
  `BUFx4f_ASAP7_75t_R` at the pin gives 34.97 ps. Moving the root buffers
  to the pins was tried twice and needs rows at the foot of that channel, a
  new floorplan and so a release 2.1 (run record Hand-off views of the
  derivative).
- The models are written with every input timed one by one. Of the arcs in
  which they differ from the writer's default, 301 at SS (288 to 314 at the
  other corners), setup and hold arcs of input buses up to 11.45 ps, are
  not matched by the same session's port slacks; they are attributed to the
  writer's treatment of inputs that a parent's reset switches together, not
  proved harmless (same run record).
- Mutants 99 (bit 7 of `u_context.count[55]` stuck at 0 in the increment)
  and 1 (`u_buffer.response_hits[65]` stuck at 0) of the derivative's draws
  still survive. The slot count proof, which states that no slot is linked
  while its count is 128 (`make wou64-proofs`), had not concluded when this
  release landed. Mutant 1 has a formal proof that its response term always
  equals the design's (`make wou64-proof-mutant1`, 15 of 15 runs in 127 s),
  but it takes ten facts of the slot count proof as assumptions, and no
  port sequence that shows it was found. Neither is recorded as equivalent
  (run record Proofs of the derivative).
- The sign-off's DRC draws judged 231 of the derivative's 408 windows
  (release 2.0's release run's draw and nine seeded draws), each with no
  judged marker; the other 177 windows are not DRC-checked
  (`runs/wou64/drc_windows.txt` lists them).
- `u_regs.hold` carries a load enable and no clock gate, like the other
  single-bit states, and is listed in `wou64/ungated_registers.txt`.
- Global routing ends 209 tracks over the adjusted capacity, all on edges
  that keep free tracks, and detailed routing is clean.
- The Murphi models were not run again for the derivative: they model one
  and two slots with no rule that counts slots (Equuleus-WOU plan,
  Verification at 64 slots).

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
in N s`; on a clean clone of commit 947da24 on this machine it passed 10
steps in 1,086 s, beside the slot count proof's own runs.

| Command | What it does |
| --- | --- |
| `make signoff` | Release 2.0.1: the release 1.2 layouts rebuilt to their digests (`make release-digests`), then the derivative's synthesis, layout to GDS, hand-off views with their read-back, whole sign-off of `signoff/wou64.toml` with `--record`, and own checks |
| `make signoff-1.2` | Release 1.2: synthesis and the 1.1 layout to GDS, the ECO on it, the ECO's hand-off views, its whole sign-off with `--record` and its own checks |
| `make signoff-1.1` | The whole sign-off of the 1.1 layout on its own configuration |
| `make release-digests` | Rebuild the 1.1 final DEF and the ECO's final DEF and compare them with the digests on record; run it after any change to a shared script or setting |
| `make wou64-src`, `make wou64-bench`, `make wou64-synth` | The derivative's sources in `build/wou64/src` (the 1.2 patches and `wou64/`'s), its bench and its synthesis |
| `make wou64-place-global`, `make wou64-place`, `make wou64-placed-paths`, `make wou64-global-route`, `make wou64-gds` | The derivative's layout stages, and its ten worst placed setup paths before the first route |
| `make wou64-own-checks`, `make wou64-worst-paths`, `make wou64-layout-check` | The own checks, the worst routed paths and the floorplan check of the derivative |
| `make wou64-handoff`, `make wou64-handoff-views` | The derivative's hand-off views in `build/wou64/handoff`: models timed one by one and compared with the writer's default, the clock-pin limit, timing at it, the views read back at the stand-in and at the limit; and their copy into `handoff/wou64/` |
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
| `make eco-handoff`, `make eco-handoff-views`, `make eco-own-checks` | The hand-off views of the ECO's layout, their copy into `handoff/`, and the own checks with the used spares judged as logic |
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
| `signoff/` | Sign-off configurations of release 1.1 (`wou.toml`), 1.2 (`wou_eco.toml`) and 2.0.1 (`wou64.toml`), the specification's limits and the clock gating list |
| `doc/` | Plan, interface, design review, models, integration notes and release notes 1.0 to 2.0.1 |
| `eco/` | The release 1.2 ECO: RTL and bench patches, the metal patch of spare cells, its make include and ungated-register list |
| `wou64/` | The derivative: its RTL and bench patches, layout settings, make includes, formal proofs and ungated-register list |
| `handoff/` | LEF abstract, Liberty models and stand-alone SDC of release 1.2; release 1.1's in `handoff/release_1_1/`, release 2.0.1's in `handoff/wou64/` |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/cases/` | Test inputs written by the project |
