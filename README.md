# Bolgatanga-LLE

Bolgatanga-LLE is the neural low-light enhancement engine of a camera ISP. A
seven-layer INT8 network estimates a curve parameter per color from a 60x34
thumbnail of each frame, and the full frame then goes through a bilinear
upsampler and a curve pipeline at two pixels per cycle with a fixed latency.
It is one flat block on ASAP7 with 15 fakeram SRAMs, signed off at 980 ps
and delivered for 940 ps as well.

<img src="runs/images/routed_small.png" alt="routed layout" width="240">

The design is described in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, integration in `doc/integration.rst`, and the review
findings and the tests that cover them in `doc/design_review.rst`. Runs are
recorded in `runs/`, the ECO rounds in `runs/eco.rst`.

## Status

Release 1.0 delivers two revisions of one layout: the 980 ps base, signed
off, and the 940 ps ECO revision, which passes every check that `signoff`
judges at 940 ps but is not signed off by it. The base met every limit at
940 ps as built, so the ECO rounds had nothing to repair and the revision is
the base unchanged (round 0, 0 of the 3,013 cells the ECO may touch). On an
unchanged layout `signoff`'s `frozen` check stops with "frozen.start is the
final layout itself", and the touched-cell goal, whose figures come from
`frozen`, fails with it. Both stand as `tool:` rows in `signoff/pending`, so
the revision's verdict is SIGNOFF OPEN and its `--release` run fails. The
project's own checks stand in: `make check-eco-budget` counts the touched
cells and compares flops, clock tree, ports, pins and outline with the base,
and `make check-frozen-macros` compares the macros.

Figures come from run r08 (commit df8e839, see the release section), which
rebuilt both revisions from a clean checkout and gave exactly the figures of
run r07 for the base and of round 0 for the ECO revision.

| target | specification | 980 ps base | 940 ps ECO revision | where |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, also with `--release` | OPEN: `frozen` and the touched-cell goal are `tool:` rows | `signoff` |
| throughput | 2 pixels per cycle across frame boundaries | 2.0000 over 41,472 back-to-back beats | same RTL and netlist | testbench `workload` |
| estimator time, 60x34 | at most 829,440 cycles | 716,053 | same | testbench `estimator` |
| pixel latency | at most 18 cycles, the same for every beat | 11 on every beat | same | testbench, all runs |
| size | about 52,000 cells (plan's estimate) | 65,325 synthesized, 7,448 flops; 80,706 instances | same | signoff |
| outline | 1.2:1, 54% at the floorplan; die at most 42,215 um2 | 187.92 x 224.64 um (42,214 um2), 54.56% | unchanged | signoff, `make check-utilization` |
| setup WNS, SS / TT / FF | no violation | +60.1 / +265.8 / +325.0 ps, TNS 0 | +20.1 / +225.8 / +303.0 ps, TNS 0 | signoff |
| hold WNS, both modes, SS / TT / FF | no violation | +18.0 / +11.7 / +5.3 ps, TNS 0 | +18.0 / +11.7 / +5.3 ps, TNS 0 | signoff |
| clock insertion, SS / TT / FF | at most 350 ps | 297.1 / 242.8 / 215.8 ps | same tree | `make check-clock` |
| clock skew, SS / TT / FF | at most 80 ps (60 planned) | 62.3 / 56.5 / 54.4 ps | same tree | `make check-clock` |
| port registers from the mean arrival | within 5% of the period (40 ps planned) | 21.9 / 18.2 / 16.8 ps | same tree | `make check-clock` |
| IR drop per rail | at most 3% | VDD 2.42%, VSS 1.69% | VDD 2.51%, VSS 1.75% | signoff |
| power, workload run | | 118.3 mW (90.1 mW in the memories) | 121.3 mW (91.9 mW) | signoff |
| SLVT share | at most 35% (30% planned) | 13.4% of 75,340 cells | 13.4% | `make check-vt` |
| ECO budget | at most 4% of 75,340 cells touched | | 0 cells (0.0%) | `make check-eco-budget` |
| DRC (kit deck) | no class beyond a stock block's | 0 judged markers | 0 judged markers | signoff |
| routing | no marker, open or short | 0 markers, opens or shorts | same | signoff |
| `rtl` and `equiv` | proved equal | pass | pass, against the frozen netlist | signoff |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | same | signoff |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | same | signoff |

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
980 ps base with `--release`, the 940 ps revision's timing, power, drop and
layout at 940 ps, the hand-off package, and the project's own checks (scan
shift through all eight chains on the final netlist, four-state reset, clock
insertion, skew and port registers at every corner, utilization, SLVT share,
latency, the frozen macros and the ECO budget). Each of these but the reset
check has a `[[fault]]` entry that makes it fail, so `signoff`'s `faults`
check judges them.

Open:

- The 940 ps ECO revision is not signed off by `signoff`: `frozen` cannot
  judge a revision that changed nothing, and the touched-cell goal reads its
  figures from `frozen` (`tool:` rows in `signoff/pending`). Its
  `--release` run fails for that reason alone.
- The design is larger than planned: 65,325 cells against about 52,000,
  mainly because the upsampler (19,900 cells) and estimator (15,400) are
  above their planned 6,000 and 12,000.
- Hold buffers are 8.4% of the instances (6,759, of which 4,007 feed
  memory inputs and 2,047 scan SI pins; run r07). This is the input to later
  area and power work.
- Hold at FF is +5.3 ps in both revisions. A flat timing run at the SoC can
  read a block's hold a few picoseconds worse than the block alone, so this
  margin is thin for integration.
- Known weaknesses, unchanged: a thumbnail of size 0 hangs the estimate, and
  the status FIFO's wait cannot be reached at three curve iterations. Two
  control mutants survive the bench (run r07): 96, the line buffer's write
  flag `we_q` stuck at 0 in the logic of `read_q` (`rtl/sram_256x64.sv`
  line 29), and 104, the reset condition stuck at 0 in the logic of the
  thumbnail store's `ce_q` (`rtl/sram_2048x39.sv` line 22).
- Figures on paths through the fakeram macros are estimates, since their
  timing views are typical only.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its sources and flow are those of
commit df8e839, from which run r08 rebuilt both revisions in a fresh clone
with an empty build folder on eight threads (`runs/r08_release.rst`). The
commits after df8e839 change only records, documents and comments. The
final database and netlist of run r08 are byte for byte those of run r07.

- 980 ps base: `signoff run signoff/bolgatanga.toml --release` ended
  SIGNOFF PASS, 31 checks passed (`faults` 5 of 5, `rebuilt` 6 of 6,
  `record` 16 of 16) and 3 had nothing to judge (frozen, antenna, levels).
- 940 ps ECO revision: `signoff run signoff/bolgatanga_eco.toml --record`
  ended SIGNOFF OPEN, 29 checks passed and `frozen` and `goals` open on
  their `tool:` rows. `--release`, which allows nothing open, ended SIGNOFF
  FAIL on those two alone (30 passed, in the r07 clone on the same layout).
  `make signoff-eco`, run on its own afterwards, ended the same way with
  30 passed, `record` included, and its six project checks passing. The
  revision is delivered, but it is not signed off.
- `make handoff` wrote both hand-off folders. Their manifests are kept in
  `runs/r08_handoff_980.txt` and `runs/r08_handoff_940.txt`.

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
| `make outlook` | the final database timed at 940 ps, at SS and FF |
| `make project-checks` | scan shift, four-state reset, clock, utilization, SLVT share and latency checks |
| `make signoff` | everything to the GDS, then `signoff`, the project checks and the outlook for the base, then the same for the ECO revision |
| `make signoff-eco` | the 940 ps ECO revision alone: its rounds on the base's final database, `signoff` on `signoff/bolgatanga_eco.toml`, and the project checks with the frozen-macro and ECO budget checks |

The test command, which CI runs, is `make ci`. It regenerates the cases and
compares them with the committed ones, runs `make function`, the flow through
placement, `make early` and `make check-floorplan`, and ends with a line that
counts the steps passed and failed. `make signoff` runs outside CI. In run
r08 on eight threads the stages to the GDS took 2 h 20 min, the sign-off steps
of both revisions 61 minutes, and the base's sign-off run, made beside them,
29 minutes, so one pass takes about four hours.
