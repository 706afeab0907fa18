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

Release 1.1 delivers two revisions, both signed off by `signoff` with
`--release`. The 980 ps base is implemented for 980 ps alone. The 940 ps
revision is made from the routed base by one timing ECO round of 82
threshold swaps, which touch 82 of the 3,012 cells (4%) that the ECO may
change and move no cell or wire. Logic, flops, macros, pins, outline and
clock tree are unchanged, as `frozen` confirms.

Figures come from run r09, which rebuilt the base from a clean checkout and
ran the ECO, the views and sign-off in the same clone (`runs/r09_base_for_980.rst`,
`runs/eco.rst`). The sources and flow of the release are those of commit
4029d4b; later commits change only records and documents.

| target | specification | 980 ps base | 940 ps ECO revision | where |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS with `--release`, 31 checks passed | PASS with `--release`, 32 checks passed | `signoff --release` |
| throughput | 2 pixels per cycle across frame boundaries | 2.0000 over 41,472 back-to-back beats | same RTL and netlist | testbench `workload` |
| estimator time, 60x34 | at most 829,440 cycles | 716,053 | same | testbench `estimator` |
| pixel latency | at most 18 cycles, the same for every beat | 11 on every beat | same | testbench, all runs |
| size | about 65,000 cells (corrected from the plan's 52,000) | 65,325 synthesized, 7,448 flops; 75,310 placed standard cells | 82 cells swapped in place | signoff |
| outline | 1.2:1, 54% at the floorplan; die at most 42,215 um2 | 187.92 x 224.64 um (42,214 um2), 54.56% | unchanged | signoff, `make check-utilization` |
| setup WNS, SS / TT / FF | no violation | +23.5 / +234.7 / +327.6 ps, TNS 0 | +2.4 / +220.0 / +305.9 ps, TNS 0 | signoff |
| hold WNS, both modes, SS / TT / FF | no violation | +17.6 / +13.4 / +5.7 ps, TNS 0 | +17.6 / +13.4 / +5.7 ps, TNS 0 | signoff |
| clock insertion, SS / TT / FF | at most 350 ps | 297.6 / 243.1 / 216.2 ps | same tree | `make check-clock` |
| clock skew, SS / TT / FF | at most 80 ps (60 planned) | 63.4 / 57.1 / 54.9 ps | same tree | `make check-clock` |
| port registers from the mean arrival | within 5% of the period (40 ps planned) | 22.2 / 18.4 / 16.9 ps | same tree | `make check-clock` |
| IR drop per rail | at most 3% | VDD 2.42%, VSS 1.69% | VDD 2.51%, VSS 1.75% | signoff |
| power, workload run | | 118.3 mW (90.1 mW in the memories) | 121.2 mW (91.9 mW in the memories) | signoff |
| SLVT share | at most 35% (30% planned) | 13.1% of 75,310 cells | 13.2% of 75,310 cells | `make check-vt` |
| ECO budget | at most 4% of 75,310 cells touched | | 82 cells (2.7% of the budget) | signoff `frozen`, `make check-eco-budget` |
| DRC (kit deck) | no class beyond a stock block's | 0 judged markers | 0 judged markers | signoff |
| routing | no marker, open or short | 0 markers, opens or shorts | same wires | signoff |
| `rtl` and `equiv` | proved equal | pass | pass, against the frozen netlist | signoff |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | same | signoff |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | same | signoff |

## Changes since release 1.0

- The base is implemented for 980 ps. Synthesis maps at 980 ps, setup
  repair keeps a margin only at the clock tree (40 ps, the gap measured
  between the tree's timing and the final database), detailed routing starts
  within 20 ps of the period at global route, and hold repair keeps 45 ps of
  setup slack at 980 ps wherever another fix exists. Release 1.0 repaired
  against 940 ps and had +60.1 ps at 980 ps; the base now has +23.5 ps.
- The 940 ps revision comes from the routed base by ECO rounds in `eco/`.
  Round 0 timed the base at 940 ps (52 failing endpoints, WNS -16.5 ps at
  SS). Round 1 swapped 82 cells one threshold flavor faster, only where hold
  slack allowed, and kept hold at every corner and in both states of
  `scan_en` at round 0's margin.
- The SDC views are written in a fixed order (design review D8).
- The ECO budget counts the rebuilt base: 3,012 of 75,310 cells.
- The size estimate is corrected to about 65,000 cells, with
  `CURVE_ITERATIONS` at 3, the lowest accepted value. It is no longer an
  open item.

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
package, and the project's own checks (scan shift through all eight chains
on the final netlist, four-state reset, clock insertion, skew and port
registers at every corner, utilization, SLVT share, latency, the frozen
macros and the ECO budget). Each of these but the reset check has a
`[[fault]]` entry that makes it fail, so `signoff`'s `faults` check judges
them.

Open:

- The release has not been rebuilt by one `make signoff` from a clean
  checkout of the tagged commit. Run r09 built every stage in a clean clone
  of commit 81f1c4c and ran the ECO round, the views and every sign-off
  step there after moving the clone to later commits that change no input
  of a stage up to the GDS. One pass from scratch takes about four hours on
  eight threads.
- Hold at FF is +5.7 ps in both revisions. A flat timing run at the SoC can
  read a block's hold a few picoseconds worse than the block alone, so this
  margin is thin for integration.
- Hold buffers are 9% of the placed standard cells (6,766 of 75,310, run
  r09), most of them at memory inputs and scan SI pins. This is the input
  to later area and power work.
- The ECO revision's setup margin at SS is +2.4 ps, since round 1 stops
  once every endpoint has 2 ps.
- Known weaknesses, unchanged: a thumbnail of size 0 hangs the estimate, and
  the status FIFO's wait cannot be reached at three curve iterations. Two
  control mutants survive the bench: 96, the line buffer's write flag `we_q`
  stuck at 0 in the logic of `read_q` (`rtl/sram_256x64.sv` line 29), and
  104, the reset condition stuck at 0 in the logic of the thumbnail store's
  `ce_q` (`rtl/sram_2048x39.sv` line 22).
- Figures on paths through the fakeram macros are estimates, since their
  timing views are typical only.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its sources, flow and sign-off
configurations are those of commit 4029d4b, at which run r09's clone ran
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release`
(77 min 59 s, `signoff: 5 passed, 0 failed`).

- 980 ps base: SIGNOFF PASS with `--release`, 31 checks passed (`faults`
  5 of 5, `rebuilt` 6 of 6, `record` 16 of 16) and 3 with nothing to judge
  (frozen, antenna, levels).
- 940 ps ECO revision: SIGNOFF PASS with `--release`, 32 checks passed
  (`frozen` 6 of 6, `goals` 5 of 5, `faults` 2 of 2, `rebuilt` 6 of 6,
  `record` 17 of 17) and 2 with nothing to judge (antenna, levels).
- Project checks 6 of 6 on the base and 6 of 6 on the revision.
- `make signoff-eco SIGNOFF_ECO_FLAGS=--release`, run on its own afterwards
  in the same clone at commit 8eca4b4 (records only), ended the same way:
  SIGNOFF PASS with 32 checks passed, eco checks 6 of 6, in 34 min 17 s.
- `signoff/pending` is empty for both.
- `make handoff` wrote both hand-off folders. Their manifests are kept in
  `runs/r09_handoff_980.txt` and `runs/r09_handoff_940.txt`.

Release 1.0 (tag `v1.0`) delivered the 940 ps revision as the base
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
| `make signoff` | everything to the GDS, then `signoff`, the project checks and the outlook for the base, then the same for the ECO revision |
| `make signoff-eco` | the 940 ps ECO revision alone: its rounds on the base's final database, `signoff` on `signoff/bolgatanga_eco.toml`, and the project checks with the frozen-macro and ECO budget checks |

The test command, which CI runs, is `make ci`. It regenerates the cases and
compares them with the committed ones, runs `make function`, the flow through
placement, `make early` and `make check-floorplan`, and ends with a line that
counts the steps passed and failed. `make signoff` runs outside CI. In run
r09 on eight threads the stages to the GDS took 2 h 10 min, the ECO round
10 minutes, the views of both revisions about 20 minutes, and the sign-off
steps of both revisions 78 minutes.
