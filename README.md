# Bolgatanga-LLE

Bolgatanga-LLE is the neural low-light enhancement engine of a camera ISP. A
seven-layer INT8 network estimates a curve parameter per color from a 60x34
thumbnail of each frame, and the full frame then goes through a bilinear
upsampler and a curve pipeline at two pixels per cycle with a fixed latency.
It is one flat block on ASAP7 with 15 fakeram SRAMs, delivered as a 980 ps
base and a 940 ps revision made from it by timing ECO on the routed
database.

<img src="runs/images/routed_small.png" alt="routed layout" width="240">

The design is described in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, integration in `doc/integration.rst`, and the review
findings and the tests that cover them in `doc/design_review.rst`. Runs are
recorded in `runs/`, the ECO rounds in `runs/eco.rst`, and what each
release changed in `runs/releases.md`.

## Status

Release 1.5 is commit e745fae. A pixel beat that starts a frame
(`tuser[2]`) is judged by the frame it starts: with `tlast` and a
`FRAME_HEIGHT` of 1 (a write at stage 0 included) it is the frame's last
beat, and `s_axis_tready` drops while an estimate runs, because the frame
after it reads that estimate's bank (specification, section Ordering rules,
Waiting). Mode `shift` leaves `scan_en` free, so it times the D and SI paths
of every flop and the `scan_en` net to every `SE` pin. The base was laid
out again from synthesis.

Release 1.5 is signed off. Run r19 (`runs/r19_clean_release.rst`) checked
out commit e745fae into a clean folder beside the main one, where `lock`
compares the limits, and ran one `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release` from an empty build
folder and then `make handoff`. Both revisions end SIGNOFF PASS, the
project checks pass, and `signoff/pending` is empty. Every database, the
GDS and every hand-off file equal those of run r18, the working run that
first built the release, by SHA-256. Two of the plan's release targets are
not met, and they head the open items below. The figures in the table are
run r19's.

| target | limit | 980 ps base | 940 ps revision | where |
|---|---|---|---|---|
| sign-off verdict, `--release` | SIGNOFF PASS, `signoff/pending` empty | SIGNOFF PASS, 31 passed (`lock` 3 of 3, `faults` 7 of 7, `record` 16 of 16); frozen, antenna, levels not applicable | SIGNOFF PASS, 32 passed (`lock` 2 of 2, `frozen` 6 of 6, `goals` 5 of 5, `faults` 2 of 2, `record` 17 of 17); antenna, levels not applicable | `signoff` |
| project checks | pass | base checks 8 of 8 | ECO checks 7 of 7 | `make signoff` steps |
| cells | plan 52,000; `cells` limit 104,000 | 65,793 synthesized, 72,780 placed | same cells | `signoff` |
| setup WNS, SS / TT / FF | no violation | +28.8 / +187.1 / +263.1 ps | +2.2 / +165.1 / +241.1 ps | `signoff` |
| hold WNS, mode `func`, SS / TT / FF | no violation, FF at least +5.7 ps | +28.1 / +15.5 / +7.6 ps | +28.1 / +15.5 / +7.6 ps | `signoff` |
| hold WNS, mode `shift`, SS / TT / FF | no violation, FF at least +5.7 ps | +26.3 / +15.5 / +4.8 ps, FF missed | +26.3 / +15.5 / +4.8 ps, FF missed | `signoff` |
| setup WNS, mode `shift` at 10 ns, SS | no violation | +3,413 ps | +3,413 ps | `signoff` |
| timed endpoints | every register in both modes | 39,983 | 39,983 | `signoff` |
| clock insertion, SS / TT / FF | at most 350 ps | 313.9 / 253.4 / 224.5 ps | same tree | `make check-clock` |
| clock skew, SS / TT / FF | at most 80 ps | 77.3 / 65.5 / 61.1 ps | same tree | `make check-clock` |
| clock slew | at most 60 ps | 44.5 ps | 44.5 ps | `signoff` `clocks` |
| spares, ties aside | 0.8% to 1.5% of placed standard cells | 928 in 58 groups, 1.28% of 72,780; 232 tie cells | same cells | `make check-spares` |
| distance to a group | at most 30 um | 26.0 um | same | `make check-spares` |
| hold cells and hold buffers | at most 2,194 (release 1.2), SI fewer than 356, report by class | 2,203, missed by 9: memory 1,607, SI 203, data 360, mixed 33; 1,058 needed at no corner | same | `make hold-buffers` |
| ECO budget | at most 4% of 72,780 (2,911) | | 26 Vt swaps | `frozen`, `make check-eco-budget` |
| IR drop VDD / VSS | at most 3% | 2.11% / 1.67% | 2.19% / 1.71% | `signoff` |
| workload power | report | 118.66 mW | 121.62 mW | `signoff` |
| standard-cell area | report | 9,568.7 um2 | same | `signoff` |
| SLVT share | at most 35% (30% planned for the base) | 13.6% (9,924 of 72,780) | 13.7% (9,949) | `make check-vt` |
| die | unchanged since RTL freeze | 42,214 um2 | 42,214 um2 | `signoff` goals |
| scan chains | every flop on a chain | 7 x 946 and 944 (7,566), not inverting | same | `make check-scan` |
| mutants | 85% in all, 70% in control | 30 of 30, 18 of 20 | same RTL | `signoff` |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | same RTL | `signoff` |
| clean release run | one uninterrupted `make signoff`, at most about 4.5 h on eight threads | 2 h 35 min 25 s on eight threads, `signoff: 4 passed, 0 failed` | same run | run r19 |

Open:
- Hold at FF in mode `shift` is +4.8 ps, under the plan's +5.7 ps (mode
  `func` has +7.6 ps). The path runs from `scan_en` to the `SE` pin of
  `u_reset.corner_reset` through the input buffer and three delay cells,
  each of which adds about 12 ps at FF where the hold ECO stage reckons
  15 ps.
- The base carries 2,203 hold cells, 9 more than the plan's bound of
  release 1.2's 2,194. The data class grew from 195 in release 1.4 to 360,
  mostly on input and `SE` paths that mode `shift` now times.
- The core grid leaves the top row under each map macro's halo with vias
  to M5 up to 43 um apart. The hold ECO stage asks clock cells on that row
  to move down, but the legalizer keeps four of six on it, and the worst
  drop (14.8 mV, 2.11% on VDD) lies on that rail. Keeping cells out of the
  row at placement, or vias for its rail in the grid, would close it at the
  source.
- 731 of the memory class's 1,607 hold cells are needed at no corner, since
  the memory inputs keep their own, larger margin at global route.
- The 940 ps revision's setup margin at SS is +2.2 ps, since round 1 stops
  once every endpoint has 2 ps.
- Control mutants 97 and 105 survive the testbench. The specification
  argues that no port sequence shows them. The wrapper halves of that
  argument are proved by k-induction (`make formal-e7`), and the consumer
  halves rest on the argument and on simulation (design review E7).
- A thumbnail of width 0 still writes its beats into the thumbnail store,
  which no estimate reads. The status FIFO's wait is reached only at five
  curve iterations, which no testbench case runs.
- Figures on paths through the fakeram macros are estimates, since their
  timing views are typical only.

Closed: the specification and reference model, the full-size RTL, the
self-checking testbench with twelve runs, the empty-slot bench, mutants and
coverage (in CI), the
constraints for modes `func` and `shift` (every register timed in both),
the flow from synthesis to GDS with spare groups, scan chains, clock tree,
routing, post-route hold repair, the hold ECO stage, fill and the hand-off
views, the power grid, the timing ECO, and the project's own checks (scan
shift through all eight chains on the final netlist, four-state reset,
clock insertion, skew, port registers and spare flops on the ungated branch
at every corner, utilization, SLVT share, latency, the frozen macros, the
ECO budget and the spares). Each of these but the reset check has a
`[[fault]]` entry that makes it fail, so `signoff`'s `faults` check judges
them. The wrapper proofs of `make formal-e7` carry a run that must find a
counterexample.

## Releases

| release | commit | content | signed off by | hand-off manifests |
|---|---|---|---|---|
| 1.5 | e745fae | frame-end wait mended, mode `shift` with `scan_en` free, new layout | run r19 | `runs/r19_handoff_*.txt` |
| 1.4 | 098f5d5 | size check in `rtl/`, spare cells, new layout | run r17 | `runs/r17_handoff_*.txt` |
| 1.3 | 6bfe41a | size check as a functional ECO on release 1.2's layout | run r13 | `runs/r13_handoff_*.txt` |
| 1.2 | d7b6d7d | fewer hold cells, with hold margins by endpoint class and scan chains ordered by clock leaf | run r11 | `runs/r11_handoff_*.txt` |
| 1.1 | dac9f72 (sources of 4029d4b) | base built for 980 ps, 940 ps revision by timing ECO | run r09 | `runs/r09_handoff_*.txt` |

A release commit holds the sources, flow, sign-off configurations, views
and recorded figures, and later commits change only records, documents and
tests. After release 1.5 the empty-slot bench (`tests/output_idle_tb.sv`)
joined `make bench`, CI and both sign-off configurations. It checks that
`m_axis_tuser` and `m_axis_tlast` are 0 in every cycle with `m_axis_tvalid`
low (interface, section Empty slots and status beats), which the top-level
testbench does not read. Release 1.5's RTL passes it, and the release runs
above did not include it.
Each release is rebuilt from its release commit, in a clean checkout with
an empty build folder:

    git checkout e745fae   # release 1.5; 1.4 and 1.2 likewise
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release && make handoff

    git checkout 6bfe41a   # release 1.3
    make signoff SIGNOFF_FIX_FLAGS=--release SIGNOFF_ECO_FLAGS=--release && make handoff

## Release 1.5 against release 1.4

Release 1.4's figures are run r15's (repeated by runs r16 and r17), release
1.5's run r19's (equal to run r18's).

| figure | release 1.4 (r15, r17) | release 1.5 (r19) |
|---|---|---|
| cells in the synthesized netlist | 65,235 | 65,793 |
| placed standard cells | 71,740 | 72,780 |
| flops on the chains | 7,562 (7 x 946, 940) | 7,566 (7 x 946, 944) |
| spares and their tie cells | 896 in 56 groups, 224 ties | 928 in 58 groups, 232 ties |
| standard-cell area | 9,455.9 um2 | 9,568.7 um2 |
| endpoints timed by sign-off | 32,382 | 39,983 |
| workload power, 980 / 940 ps | 118.38 / 121.33 mW | 118.66 / 121.62 mW |
| setup WNS SS / TT / FF, 980 ps | +34.7 / +222.0 / +293.7 ps | +28.8 / +187.1 / +263.1 ps |
| setup WNS at SS, 940 ps | +2.6 ps | +2.2 ps |
| hold WNS SS / TT / FF, worst mode | +22.7 / +14.1 / +7.8 ps | +26.3 / +15.5 / +4.8 ps (mode `shift`) |
| clock skew, SS / TT / FF | 80.0 / 69.3 / 67.3 ps | 77.3 / 65.5 / 61.1 ps |
| clock insertion, SS / TT / FF | 304.7 / 250.1 / 223.4 ps | 313.9 / 253.4 / 224.5 ps |
| hold cells: memory, SI, data, mixed | 1,617, 193, 195, 28 (2,033) | 1,607, 203, 360, 33 (2,203) |
| hold cells needed at no corner | 814, 55, 40, 8 (917) | 731, 77, 237, 13 (1,058) |
| round 0 at 940 ps, SS | 6 failing endpoints, WNS -5.3 ps | 9 failing endpoints, WNS -11.2 ps |
| ECO cells touched at 940 ps | 21 of 2,869 | 26 of 2,911 |
| IR drop VDD / VSS, 980 ps | 2.21% / 1.71% | 2.11% / 1.67% |
| SLVT share, 980 ps | 13.8% | 13.6% |

The mend adds 558 cells in synthesis, and the decode from `s_axis_tuser`
to the `s_axis_tready` flop became the base's worst setup path (-0.3 ps at
SS before the hold ECO stage's one swap, a hold cell on that input stepped
from RVT to LVT). Mode `shift` with `scan_en` free times 7,601 more
endpoints, and its hold paths from `scan_en` to `SE` near the port set the
FF hold WNS. The 165 more data-class hold cells are mostly on input and
`SE` paths.

## Release 1.4 against release 1.3

Release 1.3's figures are run r13's (the clean release run); release 1.4's
are run r15's `--record` runs, whose databases the clean runs r16 and r17
repeated checksum for checksum.

| figure | release 1.3 (r13) | release 1.4 (r15, r17) |
|---|---|---|
| revision at 980 ps | functional revision (release 1.2 base with the patch) | base, resynthesized with the size check |
| cells in the synthesized netlist | 65,235 (patched synthesis) | 65,235 |
| placed standard cells | 70,768 | 71,740 |
| spares and their tie cells | none | 896 spares in 56 groups, 224 ties |
| standard-cell area, 980 / 940 ps | 9,351.5 / 9,351.5 um2 | 9,455.9 / 9,455.9 um2 |
| floorplan utilization (check-utilization) | 54.56% | 54.52% |
| final utilization (cells and macros over the core) | 56% (22,722 um2, the release 1.2 base in run r13) | 56% (22,830 um2) |
| workload power, 980 / 940 ps | 118.00 / 120.93 mW | 118.38 / 121.33 mW |
| setup WNS SS / TT / FF, 980 ps | +18.2 / +232.7 / +309.5 ps | +34.7 / +222.0 / +293.7 ps |
| setup WNS SS / TT / FF, 940 ps | +2.1 / +220.0 / +287.5 ps | +2.6 / +189.2 / +271.7 ps |
| hold WNS SS / TT / FF, both revisions | +22.7 / +15.7 / +7.2 ps | +22.7 / +14.1 / +7.8 ps |
| clock skew, SS / TT / FF | 63.2 / 54.1 / 52.3 ps | 80.0 / 69.3 / 67.3 ps |
| clock insertion, SS / TT / FF | 294.8 / 240.2 / 213.4 ps | 304.7 / 250.1 / 223.4 ps |
| hold cells: memory, SI, data, mixed | 1,646, 356, 161, 31 (2,194) | 1,617, 193, 195, 28 (2,033) |
| hold cells needed at no corner (+5.7 ps) | 732, 224, 34, 10 (1,000) | 814, 55, 40, 8 (917) |
| round 0 at 940 ps, SS | 32 failing endpoints, WNS -21.8 ps | 6 failing endpoints, WNS -5.3 ps |
| ECO cells touched at 940 ps | 51 of 2,830 | 21 of 2,869 |
| IR drop VDD / VSS, 980 ps | 2.52% / 1.67% | 2.21% / 1.71% |
| IR drop VDD / VSS, 940 ps | 2.62% / 1.73% | 2.30% / 1.77% |
| SLVT share, 980 ps | 14.0% | 13.8% |

Cell area grew by 104 um2 (1.1%), with the 1,120 spare and tie cells among
the additions and 161 fewer hold cells, and the leaf split added 16 clock
buffers. Setup at SS is back above release 1.2's +30.7 ps, and its worst
path no longer starts at `u_parser.in_first`. The clock skew rose by 17 ps
at SS, and its earliest pin is a memory clock pin. The SI margin of 10.5 ps
took the SI class from 356 to 193 cells.

## Hand-off

`make handoff` writes `build/handoff/bolgatanga_980` from the base and
`build/handoff/bolgatanga_940` from the 940 ps revision, each with the
routed database and DEF, GDS, final netlist, spare list
(`layout/spares.txt`), abstract LEF, Liberty and SPEF at SS, TT and FF, the
SDC of both modes, the limits and sign-off configuration, the ECO scripts,
the runs table and a manifest of every file with its SHA-256. The LEF,
Liberty and SDC of both deliverables are kept in `views/980` and
`views/940`, and `signoff` checks them against a rebuild.
`doc/integration.rst` describes the contents, what the SoC must match, and
how the spare list serves a metal-only fix. The releases table names each
release's manifests.

## Limits

The specification's limits are in `signoff/bolgatanga.limits.toml`, which
`signoff` reads and `signoff lock` holds unchanged; the implementation's
settings are in `signoff/bolgatanga.toml`. The limits set `cells` at
104,000, twice the plan's 52,000 cells, on purpose: synthesis settings alone
move the count by half. The size bar is 1.5 times that setting. The targets
table gives the plan's estimate beside the measured count. The limits also
hold the outline fixed at RTL freeze as a goal, with `die_area_um2` at most
42,215.

## RTL freeze

The RTL is frozen as of run r05, so an RTL change needs a reason from a
report, a review or a failing test. It has changed twice since: the
thumbnail size check, whose reason is the `size` case that fails on release
1.2's RTL, and the frame-end wait at a frame's first beat, whose reason is
the frame-end rounds of the `size` case, which fail on release 1.4's RTL.
The specification's list of RTL changes says which releases have each. The
outline fixed at RTL freeze is a core of 183.60 x 220.32 um and a die of
187.92 x 224.64 um (42,214 um2).

## Building

The repository needs these installed tools: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices,
KLayout, Python 3 with NumPy, and the project's sign-off command `signoff`. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is
not committed.

| command | what it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model (twelve cases, `size` included) |
| `make bench` | builds the testbench and the empty-slot bench in Verilator and runs the twelve cases and the empty-slot run on the RTL |
| `make function` | `signoff` checks of the sources: lock, design, bench, coverage, mutants |
| `make formal-e7` | k-induction proofs of the wrapper halves of the argument that control mutants 97 and 105 cannot be seen at the ports, with cover runs and one run that must fail |
| `make synth floorplan place` | the flow, one saved database per stage; global placement creates the spare groups and writes `build/place/spares.txt` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts route postroute eco final gds` | clock tree, routing, post-route hold repair, hold ECO, fill and final database, GDS |
| `make check-spares` | spare count and masters against the placement list, tied inputs, unloaded outputs, spare flops on the ungated clock and on the chains, distance to a group (`SPARES_DB=` picks the database) |
| `make check-spares-stages` | the same on the placed, clock-tree, routed and final databases |
| `make views` | views of both deliverables: abstract LEF, Liberty and SPEF at SS, TT and FF, SDC of both modes |
| `make commit-views` | copies the rebuilt LEF, Liberty and SDC into `views/` |
| `make handoff` | one hand-off folder per deliverable under `build/handoff/`, with the spare list and a manifest of checksums |
| `make eco-revision` | the ECO rounds of the 940 ps revision on the base's final database (`eco/`) |
| `make outlook` | the final database timed at 940 ps, at SS and FF |
| `make project-checks` | scan shift, four-state reset, clock (spare flops as sinks of the ungated branch), utilization, SLVT share and latency checks |
| `make images` | layout pictures of the placed and final base with the spare groups marked, into `runs/images` |
| `make fanout-in-first` | loads of `u_parser.in_first`'s net through its buffers, and whether the size verdict is among them |
| `make hold-buffers` | hold cells and hold buffers by endpoint class at every stage, and those of the final database needed at each corner against +5.7 ps |
| `make signoff` | the base to its GDS, its `signoff` and project checks, then the 940 ps revision's rounds, `signoff` and project checks |
| `make signoff-base` | the base alone: `signoff` on `signoff/bolgatanga.toml` and its project checks |
| `make signoff-eco` | the 940 ps ECO revision alone: its rounds, `signoff` on `signoff/bolgatanga_eco.toml`, and the project checks with the frozen-macro, ECO budget and spare checks |

The test command, which CI runs, is `make ci`. It regenerates the cases and
compares them with the committed ones, runs `make bench`, `make function`,
`make formal-e7`, the base's flow through placement, `make early` and `make
check-floorplan`, and ends with a line that counts the steps passed and
failed. `make signoff` runs outside CI.

In run r19 on eight threads the base took 1 h 23 min to its GDS (detailed
route 29 min, hold ECO stage 26 min), its views and sign-off 30 min and its
checks 10 min, and the 940 ps revision's rounds, views, sign-off and checks
33 min: 2 h 35 min for the whole `make signoff`.
`runs/r19_clean_release.rst` gives every stage.
