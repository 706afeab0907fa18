# Bolgatanga-LLE

Bolgatanga-LLE is the neural low-light enhancement engine of a camera ISP. A
seven-layer INT8 network estimates a curve parameter per color from a 60x34
thumbnail of each frame, and the full frame then goes through a bilinear
upsampler and a curve pipeline at two pixels per cycle with a fixed latency.
It is one flat block on ASAP7 with 15 fakeram SRAMs, signed off at 980 ps
and, after a timing ECO on the routed database, at 940 ps.

<img src="runs/images/routed_small.png" alt="routed layout" width="240">

The design is described in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, integration in `doc/integration.rst`, and the review
findings and the tests that cover them in `doc/design_review.rst`. Runs are
recorded in `runs/`, the ECO rounds in `runs/eco.rst`.

## Status

Release 1.2 delivers two revisions, both signed off by `signoff` with
`--release`. It takes back most of release 1.1's hold buffers: hold repair
now uses the kit's hold cells, global route repairs hold with one margin per
class of endpoint, and the scan chains are ordered by leaf clock net after
the tree. The base holds 2,194 hold buffers and hold cells where release 1.1
held 6,766, and 70,724 placed standard cells where it held 75,310. The
940 ps revision is made again from the new base by one timing ECO round of
24 threshold swaps, which touch 24 of the 2,828 cells (4%) that the ECO may
change and move no cell or wire. Logic, flops, macros, pins, outline and
clock tree are unchanged, as `frozen` confirms.

The release is commit d7b6d7d. Figures come from run r11
(`runs/r11_clean_rebuild.rst`): one clean checkout of d7b6d7d with an empty
build folder ran `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_ECO_FLAGS=--release` and `make handoff`, and repeated every figure
of run r10 (`runs/r10_hold_recovery.rst`, `runs/eco.rst`), the working run
in which the release was built.

| target | specification | 980 ps base | 940 ps ECO revision | where |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS with `--release`, 31 checks passed | PASS with `--release`, 32 checks passed | `signoff --release` |
| throughput | 2 pixels per cycle across frame boundaries | 2.0000 over 41,472 back-to-back beats | same RTL and netlist | testbench `workload` |
| estimator time, 60x34 | at most 829,440 cycles | 716,053 | same | testbench `estimator` |
| pixel latency | at most 18 cycles, the same for every beat | 11 on every beat | same | testbench, all runs |
| size | about 65,000 cells (corrected from the plan's 52,000) | 65,325 synthesized, 7,448 flops; 70,724 placed standard cells | 24 cells swapped in place | signoff |
| outline | 1.2:1, 54% at the floorplan; die at most 42,215 um2 | 187.92 x 224.64 um (42,214 um2), 54.56% | unchanged | signoff, `make check-utilization` |
| setup WNS, SS / TT / FF | no violation | +30.7 / +247.7 / +310.8 ps, TNS 0 | +2.0 / +217.5 / +288.8 ps, TNS 0 | signoff |
| hold WNS, both modes, SS / TT / FF | no violation; FF at least +5.7 ps (release 1.2) | +24.8 / +14.2 / +8.1 ps, TNS 0 | +24.8 / +14.2 / +8.1 ps, TNS 0 | signoff |
| clock insertion, SS / TT / FF | at most 350 ps | 294.5 / 239.9 / 213.2 ps | same tree | `make check-clock` |
| clock skew, SS / TT / FF | at most 80 ps (60 planned) | 63.2 / 54.1 / 52.3 ps | same tree | `make check-clock` |
| port registers from the mean arrival | within 5% of the period (40 ps planned) | 16.9 / 16.6 / 17.9 ps | same tree | `make check-clock` |
| IR drop per rail | at most 3% | VDD 2.52%, VSS 1.67% | VDD 2.62%, VSS 1.73% | signoff |
| power, workload run | lower than release 1.1 | 118.0 mW (90.1 mW in the memories; release 1.1: 118.3 mW) | 120.9 mW (91.9 mW in the memories; release 1.1: 121.2 mW) | signoff |
| standard-cell area | lower than release 1.1 | 9,348.1 um2 (release 1.1: 9,620.4 um2) | 9,348.1 um2 (swaps keep the area) | signoff `cell_area_um2` |
| hold buffers and hold cells | at most 3,400 (release 1.2) | 2,194 (1,646 at memory inputs) | same cells | `make hold-buffers` |
| SLVT share | at most 35% (30% planned) | 14.0% of 70,724 cells (9,873) | 14.0% of 70,724 cells (9,897) | `make check-vt` |
| ECO budget | at most 4% of 70,724 cells touched | | 24 cells (0.8% of the budget) | signoff `frozen`, `make check-eco-budget` |
| DRC (kit deck) | no class beyond a stock block's | 0 judged markers | 0 judged markers | signoff |
| routing | no marker, open or short | 0 markers, opens or shorts | same wires | signoff |
| `rtl` and `equiv` | proved equal | pass | pass, against the frozen netlist | signoff |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | same | signoff |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | same | signoff |

## Release 1.2 against release 1.1

Release 1.1's figures are run r09's; release 1.2's are run r10's, which
the clean rebuild (run r11) repeated.

| figure | release 1.1 (r09) | release 1.2 (r10) |
|---|---|---|
| hold buffers and hold cells, base | 6,766 (all `BUFx2`, one `HB1xp67`) | 2,194 (2,191 `HB4xp67`, 2 `HB1xp67`, 1 `BUFx2`) |
| at memory inputs (1,088 pins) | 4,014 | 1,646 (needed at FF 1,570, TT 1,295, SS 494) |
| at scan SI pins | 2,048 | 356 |
| at other register inputs | 306 | 161 |
| reaching more than one class | 398 | 31 |
| scan hops between two leaves | 3,415 of 7,440 | 511 |
| placed standard cells, base | 75,310 | 70,724 |
| standard-cell area, base / revision | 9,620.4 / 9,620.4 um2 | 9,348.1 / 9,348.1 um2 (-2.8%) |
| workload power at 980 / 940 ps | 118.3 / 121.2 mW | 117.99 / 120.92 mW |
| hold WNS at FF, base / revision | +5.7 / +5.7 ps | +8.1 / +8.1 ps |
| setup WNS at SS, base / revision | +23.5 / +2.4 ps | +30.7 / +2.0 ps |
| clock skew, SS / TT / FF | 63.4 / 57.1 / 54.9 ps | 63.2 / 54.1 / 52.3 ps |
| clock insertion, SS / TT / FF | 297.6 / 243.1 / 216.2 ps | 294.5 / 239.9 / 213.2 ps |
| round 0 at 940 ps, SS | 52 failing endpoints, WNS -16.5 ps | 5 failing endpoints, WNS -9.3 ps |
| ECO cells touched | 82 of 3,012 | 24 of 2,828 |

## Changes since release 1.1

- Hold repair may use the kit's hold cells (`HB1xp67` to `HB4xp67`), which
  stay don't-use for synthesis and setup repair (`flow/corners.tcl`). The
  repair picks `HB4xp67_ASAP7_75t_R`, about 35 ps at FF where `BUFx2` gives
  about 12 ps, at 1.4 times its area.
- Once the clock tree is built, each scan chain is ordered again within its
  own flops so that neighbours share a leaf clock net
  (`flow/scan_reorder.tcl`): hops between leaves went from 3,415 to 511.
  Chain membership and lengths are unchanged.
- Global route repairs hold with a margin per class of endpoint, the worst
  loss of that class measured between global route and the extracted
  database in run r09: 17 ps at memory inputs, 14.5 ps at SI pins and
  8.5 ps elsewhere (release 1.1: 10 ps for all).
- The post-route threshold swaps and the hold ECO stage take every endpoint
  within 8 ps of a miss: release 1.1's FF hold at sign-off, 5.7 ps, and
  about 2 ps of error between the flow and sign-off.
- The memory clock offset was sized from the skew headroom less the memory
  clocks' matching error and is zero.
- The GDS is written without time stamps, so two writes of one DEF give one
  checksum and a hand-off manifest can be repeated.
- The hold endpoint sessions of the hold ECO stage copy the paths out before
  reading any pin's setup slack; with the wider margin the old order
  crashed the timer.
- The ECO budget counts the new base: 2,828 of 70,724 cells.
- `make hold-buffers` counts hold buffers and hold cells of the final
  database by class, stage, master and corner needed.

## Hand-off

`make handoff` writes `build/handoff/bolgatanga_980` and
`build/handoff/bolgatanga_940`, each with the routed database and DEF, GDS,
final netlist, abstract LEF, Liberty and SPEF at SS, TT and FF, the SDC of
both modes, the limits and sign-off configuration, the ECO scripts, the runs
table and a manifest of every file with its SHA-256. The LEF, Liberty and SDC
of both revisions are kept in `views/980` and `views/940`, and `signoff`
checks them against a rebuild. `doc/integration.rst` describes the contents
and what the SoC must match.

## Closed and open

Closed: the specification and reference model, the full-size RTL, the
self-checking testbench with eleven runs, mutants and coverage (in CI), the
constraints for modes `func` and `shift`, the flow from synthesis to GDS with
scan chains, clock tree, routing, post-route hold repair, the hold ECO stage,
fill and the hand-off views, the power grid (drop and DRC), sign-off of the
980 ps base and of the 940 ps ECO revision with `--release`, the hand-off
package, hold repair with hold cells and margins by class, scan chains ordered
by leaf clock net, and the project's own checks (scan shift through all eight chains
on the final netlist, four-state reset, clock insertion, skew and port
registers at every corner, utilization, SLVT share, latency, the frozen
macros and the ECO budget). Each of these but the reset check has a
`[[fault]]` entry that makes it fail, so `signoff`'s `faults` check judges
them.

Open:

- The SPEF views in the hand-off carry the date of writing in their
  header (`*DATE`), so their checksums in a manifest cannot be repeated by
  a rebuild (design review E10). Run r11's SPEF views equal run r10's but
  for that line; every other file of the manifests repeated.
- The SI pins' margin at global route (14.5 ps, the worst loss of an SI pin
  in run r09) over-fixes: 238 of the 252 SI hold cells added at global route
  are needed at no corner. A margin of 8 ps took 33 cells in a trial.
- The ECO revision's setup margin at SS is +2.0 ps, since round 1 stops
  once every endpoint has 2 ps.
- Workload power fell by 0.3 mW at each period (117.99 mW at 980 ps,
  120.92 mW at 940 ps), since about three quarters of it is in the
  memories and the removed buffers toggled little.
- Known weaknesses, unchanged: a thumbnail of size 0 hangs the estimate, and
  the status FIFO's wait cannot be reached at three curve iterations. Two
  control mutants survive the bench (design review E7, which needs the
  testbench lock reopened): 96, the line buffer's write flag `we_q` stuck at
  0 in the logic of `read_q` (`rtl/sram_256x64.sv` line 29), and 104, the
  reset condition stuck at 0 in the logic of the thumbnail store's `ce_q`
  (`rtl/sram_2048x39.sv` line 22).
- Figures on paths through the fakeram macros are estimates, since their
  timing views are typical only.

## Release 1.2

Release 1.2 is commit d7b6d7d: its sources, flow, sign-off configurations,
views and recorded figures. Later commits change only records and documents.
Run r11 checked out that commit into a clean folder with an empty build
folder and ran `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_ECO_FLAGS=--release` (3 h 58 min 37 s on eight threads,
`signoff: 5 passed, 0 failed`) and `make handoff` (15 s). Run r10 had run
the same `make signoff` in its working folder at that commit (78 min 21 s
for the sign-off steps alone), with the same verdicts and figures.

- 980 ps base: SIGNOFF PASS with `--release`, 31 checks passed (`faults`
  5 of 5, `rebuilt` 6 of 6, `record` 16 of 16) and 3 with nothing to judge
  (frozen, antenna, levels).
- 940 ps ECO revision: SIGNOFF PASS with `--release`, 32 checks passed
  (`frozen` 6 of 6, `goals` 5 of 5, `faults` 2 of 2, `rebuilt` 6 of 6,
  `record` 17 of 17) and 2 with nothing to judge (antenna, levels).
- Project checks 6 of 6 on the base and 6 of 6 on the revision; the outlook
  at 940 ps as in round 0.
- `signoff/pending` is empty for both.
- The hand-off manifests of the clean rebuild are `runs/r11_handoff_980.txt`
  and `runs/r11_handoff_940.txt`. Against run r10's
  (`runs/r10_handoff_*.txt`), the database, DEF, GDS, netlist, LEF, Liberty
  and SDC of both revisions have the same checksums; the SPEF views differ
  only in the date in their header, and `runs/README.rst` and
  `runs/eco.rst` because run r10's manifests were written from a later
  commit.

## Release 1.1

Release 1.1 is commit dac9f72. Its sources, flow and sign-off
configurations are those of commit 4029d4b, at which run r09's clone ran
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release`
(77 min 59 s, `signoff: 5 passed, 0 failed`). Both revisions signed off
with `--release` (31 and 32 checks passed), with hold buffers 9% of the
placed standard cells (6,766 of 75,310) and FF hold +5.7 ps. Its hand-off
manifests are `runs/r09_handoff_980.txt` and `runs/r09_handoff_940.txt`.

Release 1.0 (run r08) delivered the 940 ps revision as the base
unchanged, which `signoff` could not sign off as an ECO. Its records are
`runs/r07_base_signed_off.rst` and `runs/r08_release.rst`.

## RTL freeze

The RTL is frozen as of run r05. After this point an RTL change needs a
reason from a report, a review or a failing test. Run r06 changed synthesis,
not the RTL: arrays keep their register names and the output's `tuser` bits
keep their own flops. The netlist of run r06 has 65,325 cells (7,448 flops)
and 8,694 um2 of standard cells with scan flops, which with 13,218 um2 of
macros give at 54% utilization the same outline as run r05: a core of 183.60
x 220.32 um and a die of 187.92 x 224.64 um (42,214 um2).

## Limits

The specification's limits are in `signoff/bolgatanga.limits.toml`, which
`signoff` reads and `signoff lock` holds unchanged; the implementation's
settings are in `signoff/bolgatanga.toml`. The limits set `cells` at
104,000, twice the plan's 52,000 cells, on purpose: synthesis settings alone
move the count by half. The size bar is 1.5 times that setting. The targets
table gives the plan's estimate beside the measured count. The limits also
hold the outline fixed at RTL freeze as a goal: `die_area_um2` at most
42,215 (die 187.92 x 224.64 um).

## Building

The repository needs these installed tools: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the project's sign-off command `signoff`. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is
not committed.

| command | what it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | builds the testbench in Verilator and runs the eleven cases |
| `make function` | `signoff` checks of the sources: lock, design, bench, coverage, mutants |
| `make synth floorplan place` | the flow, one saved database per stage |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts route postroute eco final gds` | clock tree, routing, post-route hold repair, hold ECO, fill and final database, GDS |
| `make views` | hand-off views of both revisions: abstract LEF, Liberty and SPEF at SS, TT and FF, SDC of both modes |
| `make commit-views` | copies the rebuilt LEF, Liberty and SDC into `views/` |
| `make handoff` | one hand-off folder per revision under `build/handoff/`, with a manifest of checksums |
| `make eco-revision` | the ECO rounds of the 940 ps revision on the base's final database (`eco/`) |
| `make outlook` | the final database timed at 940 ps, at SS and FF |
| `make project-checks` | scan shift, four-state reset, clock, utilization, SLVT share and latency checks |
| `make hold-buffers` | hold buffers and hold cells of the final database by endpoint class, stage, master and corner needed |
| `make signoff` | everything to the GDS, then `signoff`, the project checks and the outlook for the base, then the same for the ECO revision |
| `make signoff-eco` | the 940 ps ECO revision alone: its rounds on the base's final database, `signoff` on `signoff/bolgatanga_eco.toml`, and the project checks with the frozen-macro and ECO budget checks |

The test command, which CI runs, is `make ci`. It regenerates the cases and
compares them with the committed ones, runs `make function`, the flow through
placement, `make early` and `make check-floorplan`, and ends with a line that
counts the steps passed and failed. `make signoff` runs outside CI. In run
r09 on eight threads the stages to the GDS took 2 h 10 min, the ECO round
10 minutes, the views of both revisions about 20 minutes, and the sign-off
steps of both revisions 78 minutes. In run r10 the clock tree took 6 min,
the ECO round 12 min, the views 16 min, and the sign-off steps of both
revisions 78 min 21 s; a clean rebuild of release 1.1 took 1 h 59 min in
all, and the clean rebuild of release 1.2 (run r11) 3 h 58 min 37 s, of
which route took 68 min, the hold ECO stage 39 min and the two sign-off
runs 58 min.
