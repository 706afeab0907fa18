# Bolgatanga-LLE

Bolgatanga-LLE is the neural low-light enhancement engine of a camera ISP. A
seven-layer INT8 network estimates a curve parameter per color from a 60x34
thumbnail of each frame, and the full frame then goes through a bilinear
upsampler and a curve pipeline at two pixels per cycle with a fixed latency.
It is one flat block on ASAP7 with 15 fakeram SRAMs, to be signed off at
980 ps and then taken to 940 ps by timing ECO.

<img src="runs/images/routed_small.png" alt="routed layout" width="240">

The design is described in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, integration in `doc/integration.rst`, and the review
findings and the tests that cover them in `doc/design_review.rst`. Runs are
recorded in `runs/`.

## Status

The 980 ps base revision is signed off. One `make signoff` from a clean
checkout (run r07, commit e69df21) rebuilt every stage to GDS, the new hold
ECO stage included, and `signoff run signoff/bolgatanga.toml` ended with
SIGNOFF PASS in modes `func` and `shift` at SS, TT and FF: 29 checks
passed, 5 had nothing to judge (frozen, antenna, rebuilt, levels, faults),
and the pending list is empty. The project's six checks and the 940 ps
outlook pass on the same final database. `runs/signoff.csv` is recorded
from it. Figures below come from run r07 unless a row says otherwise.

| target | specification | measured | where |
|---|---|---|---|
| throughput | 2 pixels per cycle across frame boundaries | 2.0000 over 41,472 back-to-back beats | testbench `workload` |
| estimator time, 60x34 | at most 829,440 cycles | 716,053 | testbench `estimator` |
| pixel latency | at most 18 cycles, the same for every beat | 11 on every beat | testbench, all runs |
| size | about 52,000 cells (plan's estimate) | 65,325 synthesized (signoff count), 7,448 flops; 80,706 instances placed | run r07 |
| outline | 1.2:1, 54% at the floorplan; die at most 42,215 um2 | die 187.92 x 224.64 um (42,214 um2), 54.56% | run r07, signoff, `make check-utilization` |
| setup, 980 ps | no violation, every corner | +60.1 ps SS, +265.8 TT, +325.0 FF in `func`; TNS 0 | run r07, signoff |
| hold, both modes | no violation, every corner | +18.0 ps SS, +11.7 TT, +5.3 FF; TNS 0 | run r07, signoff |
| setup at 940 ps (ECO outlook) | recorded before freeze | SS setup WNS +20.1 ps, TNS 0, 0 endpoints; hold +18.0 ps SS, +5.3 ps FF | run r07, `make outlook` |
| clock insertion, every corner | at most 350 ps | 297.1 ps SS, 242.8 ps TT, 215.8 ps FF | run r07, `make check-clock` |
| clock skew, every corner | at most 80 ps (60 planned) | 62.3 ps SS, 56.5 ps TT, 54.4 ps FF | run r07, `make check-clock` |
| port registers from the mean arrival | within 40 ps | 21.9 ps SS, 18.2 ps TT, 16.8 ps FF | run r07, `make check-clock` |
| IR drop per rail | at most 3% | 2.42% VDD, 1.69% VSS | run r07, signoff |
| DRC (kit deck) | no marker | 0 judged markers in the 88 of 437 windows drawn | run r07, signoff |
| routing | no marker, open or short | 0 router markers, 0 opens, 0 shorts | run r07, signoff |
| `rtl` (final netlist against the RTL) | proved equal | 70 of 70 outputs; 7,113 of 7,488 registers proved, the rest on random runs with 0 differences | run r07, signoff |
| SLVT share | at most 35% (30% planned) | 13.4% of 75,340 cells | run r07, `make check-vt` |
| power at the workload | | 118.3 mW, 90.1 mW of it in the memories | run r07, signoff |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | run r07, signoff |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | run r07, signoff |

Closed: the specification and reference model, the full-size RTL, the
self-checking testbench with eleven runs, mutants and coverage (in CI), the
constraints for modes `func` and `shift`, the flow from synthesis to GDS with
scan chains, clock tree, routing, post-route hold repair, the hold ECO stage,
fill and the hand-off views, the power grid (drop and DRC), the `rtl`
comparison, sign-off of the 980 ps base, and the project's own checks (scan
shift through all eight chains on the final netlist, four-state reset, clock
insertion, skew and port registers at every corner, utilization, SLVT share
and latency all pass on the final database of run r07). The flow's timing
sessions now agree with `signoff`: the hold ECO stage and the outlook read
sign-off's slack to 0.01 ps on its 20 worst setup and hold endpoints at each
corner, and the post-route repair within 1.6 ps (`scripts/correlate_timing.py`,
run r07).

Open:

- The 940 ps ECO revision is not signed off. Its configuration
  (`signoff/bolgatanga_eco.toml`), round 0 (`eco/round0.sh`: the base
  unchanged) and `make signoff-eco` exist. On round 0, `signoff` at 940 ps
  passes 27 checks, timing, power and drop included (setup +20.1 ps at SS,
  hold +5.3 ps at FF, TNS 0; 121.3 mW; VDD 2.51%), and fails `frozen`, which
  refuses a final layout that is its start unchanged, and with it the
  touched-cell goal (`runs/eco.rst`). `make signoff-eco` has not run from a
  clean checkout.
- The hand-off package (`make handoff`, committed LEF, Liberty and SDC with
  `[[rebuilt]]` entries), `[[fault]]` entries for the project's checks, the
  integration document's update and release 1.0 have not been done.
- The design is larger than planned: 65,325 cells against about 52,000,
  mainly because the upsampler (19,900 cells) and estimator (15,400) are
  above their planned 6,000 and 12,000.
- Hold buffers are 8.4% of the instances (6,759, of which 4,007 feed
  memory inputs and 2,047 scan SI pins; run r07). This is the input to later
  area and power work; the RTL and the tree stay as they are.
- Known weaknesses, unchanged: a thumbnail of size 0 hangs the estimate, and
  the status FIFO's wait cannot be reached at three curve iterations. Two
  control mutants survive the bench (run r07): 96, the line buffer's write
  flag `we_q` stuck at 0 in the logic of `read_q` (`rtl/sram_256x64.sv`
  line 29), and 104, the reset condition stuck at 0 in the logic of the
  thumbnail store's `ce_q` (`rtl/sram_2048x39.sv` line 22).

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
| `make views` | hand-off views: abstract LEF, Liberty at SS, TT and FF, SPEF, SDC of both modes |
| `make outlook` | the final database timed at 940 ps, at SS and FF |
| `make project-checks` | scan shift, four-state reset, clock, utilization, SLVT share and latency checks |
| `make signoff` | everything to the GDS, then `signoff` in both modes, the project checks and the outlook |
| `make signoff-eco` | the 940 ps ECO revision: its rounds on the base's final database, `signoff` on `signoff/bolgatanga_eco.toml`, and the project checks with the frozen-macro check |

The test command, which CI runs, is `make ci`. It regenerates the cases and
compares them with the committed ones, runs `make function`, the flow through
placement, `make early` and `make check-floorplan`, and ends with a line that
counts the steps passed and failed. `make signoff` runs outside CI and took
2 h 56 min on eight threads in run r07.
