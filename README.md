# Bolgatanga-LLE

Bolgatanga-LLE is the neural low-light enhancement engine of a camera ISP. A
seven-layer INT8 network estimates a curve parameter per color from a 60x34
thumbnail of each frame, and the full frame then goes through a bilinear
upsampler and a curve pipeline at two pixels per cycle with a fixed latency.
It is one flat block on ASAP7 with 15 fakeram SRAMs. The signed-off release
is 1.5 (commit e745fae): a 980 ps base with the mended frame-end wait in its
RTL and 928 spare cells in its placement, constraints that time every
register in mode `shift`, and a 940 ps revision made from it by timing ECO
on the routed database. Both revisions passed sign-off with `--release` in
run r18. Releases 1.4 (commit 098f5d5) and 1.3 (commit 6bfe41a) stay
rebuildable from their release commits.

<img src="runs/images/routed_small.png" alt="routed layout" width="240">

The design is described in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, integration in `doc/integration.rst`, and the review
findings and the tests that cover them in `doc/design_review.rst`. Runs are
recorded in `runs/`, the ECO rounds in `runs/eco.rst`.

## Status

### Release 1.5 (signed off)

Release 1.5 mends the frame-end wait and the constraints of mode `shift`.
A pixel beat that starts a frame (`tuser[2]`) is now judged by the frame it
starts: with `tlast` and a `FRAME_HEIGHT` of 1 (a write at stage 0
included) it is the frame's last beat, and `s_axis_tready` drops while an
estimate runs, because the frame after it reads that estimate's bank
(specification, section Ordering rules, Waiting). Mode `shift` leaves
`scan_en` free, so that it times the D and SI paths of every flop, the
registers behind the 27 clock gates included, and the `scan_en` net to
every `SE` pin. The `size` run of the testbench now ends with rounds that
exercise the wait at a frame's first beat. The base was laid out again from
synthesis, and the hold ECO stage gained two steps that this layout
needed: chains of delay cells on the `scan_en` paths near the port, a move
of clock cells off rails that reach M5 only far away, and threshold swaps
where setup at SS misses.

Release 1.5 is commit e745fae. Run r18 (`runs/r18_release.rst`) built it in
one checkout beside the main one, where `lock` compares the limits, from an
empty build folder at commit c5917cc. At commits 6124d48 and ed4b633 the
make file's content stamps rebuilt the hold ECO stage and what follows it,
and nothing before it. Commit e745fae changed no input of the layout, and
both revisions were signed off there with `--record` and then with
`--release` on the same databases. The release has not yet been rebuilt in
one uninterrupted `make signoff` from an empty folder.

| target | limit | 980 ps base (r18) | 940 ps revision (r18) | where |
|---|---|---|---|---|
| sign-off verdict, `--release` | SIGNOFF PASS, `signoff/pending` empty | SIGNOFF PASS, 31 passed (`lock` 3 of 3, `faults` 7 of 7, `record` 16 of 16); frozen, antenna, levels not applicable | SIGNOFF PASS, 32 passed (`lock` 2 of 2, `frozen` 6 of 6, `goals` 5 of 5, `faults` 2 of 2, `record` 17 of 17); antenna, levels not applicable | `signoff` |
| project checks | pass | base checks 8 of 8 | ECO checks 7 of 7 | `make signoff` steps |
| setup WNS, SS / TT / FF | no violation | +28.8 / +187.1 / +263.1 ps | +2.2 / +165.1 / +241.1 ps | `signoff` |
| hold WNS, mode `func`, SS / TT / FF | no violation, FF aim +5.7 ps | +28.1 / +15.5 / +7.6 ps | +28.1 / +15.5 / +7.6 ps | `signoff` |
| hold WNS, mode `shift`, SS / TT / FF | no violation, FF aim +5.7 ps | +26.3 / +15.5 / +4.8 ps | +26.3 / +15.5 / +4.8 ps | `signoff` |
| setup WNS, mode `shift` at 10 ns, SS | no violation | +3,413 ps | +3,413 ps | `signoff` |
| timed endpoints | every register in both modes | 39,983 (32,382 in release 1.4) | 39,983 | `signoff` |
| clock insertion, SS / TT / FF | at most 350 ps | 313.9 / 253.4 / 224.5 ps | same tree | `make check-clock` |
| clock skew, SS / TT / FF | at most 80 ps | 77.3 / 65.5 / 61.1 ps | same tree | `make check-clock` |
| clock slew | at most 60 ps | 44.5 ps | 44.5 ps | `signoff` `clocks` |
| spares, ties aside | 0.8% to 1.5% of placed standard cells | 928 in 58 groups, 1.28% of 72,780; 232 tie cells | same cells | `make check-spares` |
| distance to a group | at most 30 um | 26.0 um | same | `make check-spares` |
| hold cells and hold buffers | report by class | 2,203: memory 1,607, SI 203, data 360, mixed 33; 1,058 needed at no corner | same | `make hold-buffers` |
| ECO budget | at most 4% of 72,780 (2,911) | | 26 Vt swaps | `frozen`, `make check-eco-budget` |
| IR drop VDD / VSS | at most 3% | 2.11% / 1.67% | 2.19% / 1.71% | `signoff` |
| workload power | report | 118.66 mW | 121.62 mW | `signoff` |
| standard-cell area | report | 9,568.7 um2 | same | `signoff` |
| SLVT share | at most 35% | 13.6% (9,924 of 72,780) | 13.7% (9,949) | `make check-vt` |
| die | unchanged | 42,214 um2 | 42,214 um2 | `signoff` goals |
| scan chains | every flop on a chain | 7 x 946 and 944 (7,566), not inverting | same | `make check-scan` |
| mutants | 85% in all, 70% in control | 30 of 30, 18 of 20 | same RTL | `signoff` |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | same RTL | `signoff` |

Open for release 1.5:
- No single clean `make signoff` of commit e745fae has run yet. Run r18
  built the stages up to post-route once and the hold ECO stage and later
  stages three times, as its record says.
- Hold at FF in mode `shift` is +4.8 ps, under the +5.7 ps aim that the
  flow keeps since release 1.1 (mode `func` has +7.6 ps). The path runs
  from `scan_en` to the `SE` pin of `u_reset.corner_reset` through the input
  buffer and three delay cells, each of which adds about 12 ps at FF where
  the stage reckons 15 ps.
- The core grid leaves the top row under each map macro's halo with vias
  to M5 up to 43 um apart. The hold ECO stage asks clock cells on that row
  to move two rows down, but the legalizer kept only two of six off it, and
  the worst drop (14.8 mV, 2.11% on VDD) still lies on that rail. Keeping
  cells out of the row at placement, or vias for its rail in the grid,
  would close it at the source.
- 731 of the memory class's 1,607 hold cells are needed at no corner, since
  the memory inputs keep their own, larger margin at global route.
- The 940 ps revision's setup margin at SS is +2.2 ps, since round 1 stops
  once every endpoint has 2 ps.
- Control mutants 97 and 105 survive the bench. The specification argues
  that no port sequence shows them. The wrapper halves of that argument are
  proved by k-induction (`make formal-e7`); the consumer halves rest on the
  argument and on simulation (E7).
- A thumbnail of width 0 still writes its beats into the thumbnail store,
  which no estimate reads, and the status FIFO's wait is reached only at
  five curve iterations, which no bench case runs.
- Figures on paths through the fakeram macros are estimates, since their
  timing views are typical only.

Each release is rebuilt from its release commit, from a clean checkout
with an empty build folder:

    git checkout e745fae   # release 1.5
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release && make handoff

    git checkout 098f5d5   # release 1.4
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release && make handoff

    git checkout 6bfe41a   # release 1.3
    make signoff SIGNOFF_FIX_FLAGS=--release SIGNOFF_ECO_FLAGS=--release && make handoff

    git checkout d7b6d7d   # release 1.2
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release && make handoff

### Release 1.3 (signed off)

Release 1.3 adds a check of the thumbnail size, made as a late functional
ECO on the signed-off layout of release 1.2. A thumbnail whose size is 0 or
above 60 x 34 no longer hangs the estimator: it gets no estimate, changes no
bank state and sets `STATUS` bit 6. The base (release 1.2's RTL, flow and
layout) is unchanged and is rebuilt by the same make; the RTL, model and
bench changes are patches in `eco/fix/` that make applies to a copy. The
patch was found by simulating the patched synthesis against the base's final
database, built into that database with every start cell in place, and
routed incrementally. Two revisions are delivered:

- the 980 ps functional revision (`signoff/bolgatanga_fix.toml`), the base
  with the patch: 111 cells added and 67 removed, 178 of the 707 cells (1%)
  that the change may touch, and no start cell moved;
- the 940 ps revision (`signoff/bolgatanga_eco.toml`), made from the
  functional revision by one timing ECO round of 51 threshold swaps.

Release 1.3 is commit 6bfe41a. Figures come from run r13
(`runs/r13_clean_release.rst`), one clean checkout of that commit with an
empty build folder, which ran `make signoff SIGNOFF_FIX_FLAGS=--release
SIGNOFF_ECO_FLAGS=--release` and `make handoff` in 4 h 31 min on eight
threads. Both deliverables end SIGNOFF PASS with `--release`, and
`signoff/pending` is empty. The rebuilt base was shown identical to release
1.2 by checksum (`make check-base-identity`: database, DEF, GDS, netlist,
LEF, Liberty and SDC equal to the run r11 manifest, SPEF equal below its
header). Run r12 (`runs/r12_functional_eco.rst`), the working run at commit
34ec381, gave the same figures and the same hand-off checksums.

| target | specification | 980 ps functional revision | 940 ps revision | where |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release`, 32 passed (antenna, levels not applicable) | SIGNOFF PASS with `--release`, 32 passed (antenna, levels not applicable) | `signoff` |
| cells touched by the change | at most 707 (1% of 70,724), no start cell moved | 178: 111 added, 67 removed, 0 resized, 0 moved; estimate before the change 178 | | `frozen`, `make check-fix-touched` |
| nets routed again | report | 238 nets ripped and routed; 376 nets with changed wires (`frozen`) | | `frozen` |
| throughput | 2 pixels per cycle across frame boundaries | 2.0000 | same RTL | testbench `workload` |
| estimator time, 60x34 | at most 829,440 cycles | 716,053 | same | testbench `estimator` |
| pixel latency | at most 18 cycles | 11 on every beat | same | testbench |
| size cases | sizes 0, 61 to 63 and 35 to 63, one-beat cases, writes waiting | pass on the patched RTL and the final netlist | pass on the final netlist | testbench `size`, `gatesim` |
| size case on release 1.2's RTL | fails | watchdog time-out at cycle 251,836 | | run r12 |
| setup WNS, SS / TT / FF | no violation | +18.2 / +232.7 / +309.5 ps, TNS 0 | +2.1 / +220.0 / +287.5 ps, TNS 0 | signoff |
| hold WNS, both modes, SS / TT / FF | no violation; FF at least +5.7 ps | +22.7 / +15.7 / +7.2 ps | +22.7 / +15.7 / +7.2 ps | signoff |
| clock insertion, SS / TT / FF | at most 350 ps | 294.8 / 240.2 / 213.4 ps | same tree | `make check-clock` |
| clock skew, SS / TT / FF | at most 80 ps | 63.2 / 54.1 / 52.3 ps | same tree | `make check-clock` |
| new clock sinks | on the ungated `clk` branch | both new flops, 9 buffers from `clk`, no gate | same tree | `make check-clock` |
| port registers from the mean arrival | within 5% of the period | 16.9 / 16.6 / 17.9 ps | same tree | `make check-clock` |
| IR drop per rail | at most 3% | VDD 2.52%, VSS 1.67% | VDD 2.62%, VSS 1.73% | signoff |
| power, workload run | report | 118.0 mW (90.1 mW in the memories) | 120.9 mW (91.9 mW in the memories) | signoff |
| standard-cell area | report | 9,351.5 um2 | 9,351.5 um2 (swaps keep the area) | signoff |
| SLVT share | at most 35% (30% planned) | 14.0% of 70,768 cells | 14.0% of 70,768 cells (9,934) | `make check-vt` |
| ECO budget | at most 4% of the functional revision's 70,768 cells (2,830) | | 51 cells (1.8% of the budget) | `frozen`, `make check-eco-budget` |
| DRC, routing, LVS | no class beyond a stock block's; no marker | 0 judged markers, 0 router markers, LVS pass | 0 judged markers; no wire changed | signoff |
| `rtl` and `equiv` | proved equal | pass, against the patched RTL and its synthesis | pass, against the functional revision's final netlist and the patched RTL | signoff |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | same RTL | signoff |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | same RTL | signoff |
| base rebuilt | identical to release 1.2 | 13 of 13 files equal | | `make check-base-identity` |
| clean release run | at most about 5 h on eight threads | 4 h 31 min 2 s (base 2 h 3 min) | same run | run r13 |

In run r12 the functional revision's first `--record` run began while
`views/980` still held release 1.2's views, because two copies of the views
step ran at once in that session, so `rebuilt` compared the new views with
the old ones and failed; its other 30 checks passed. A second `--record`
run of the same database gave SIGNOFF PASS with the same figures.

## Release 1.5 against release 1.4

Release 1.4's figures are run r15's (repeated by runs r16 and r17), release
1.5's run r18's.

| figure | release 1.4 (r15, r17) | release 1.5 (r18) |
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

## Release 1.3 against release 1.2

Release 1.2's figures are run r10's (the base and its 940 ps revision);
release 1.3's are run r13's, which repeated run r12's.

| figure | release 1.2 (r10) | release 1.3 (r13) |
|---|---|---|
| revision at 980 ps | base | functional revision (base with the patch) |
| placed standard cells at 980 ps | 70,724 | 70,768 |
| flops | 7,448 | 7,450 |
| standard-cell area, 980 / 940 ps | 9,348.1 / 9,348.1 um2 | 9,351.5 / 9,351.5 um2 |
| workload power, 980 / 940 ps | 117.99 / 120.92 mW | 118.00 / 120.93 mW |
| setup WNS at SS, 980 / 940 ps | +30.7 / +2.0 ps | +18.2 / +2.1 ps |
| setup WNS at TT / FF, 980 ps | +247.7 / +310.8 ps | +232.7 / +309.5 ps |
| hold WNS SS / TT / FF, 980 ps | +24.8 / +14.2 / +8.1 ps | +22.7 / +15.7 / +7.2 ps |
| hold WNS SS / TT / FF, 940 ps | +24.8 / +14.2 / +8.1 ps | +22.7 / +15.7 / +7.2 ps |
| clock skew, SS / TT / FF | 63.2 / 54.1 / 52.3 ps | 63.2 / 54.1 / 52.3 ps |
| clock insertion, SS / TT / FF | 294.5 / 239.9 / 213.2 ps | 294.8 / 240.2 / 213.4 ps |
| cells touched by the functional change | | 178 of 707 |
| round 0 at 940 ps, SS | 5 failing endpoints, WNS -9.3 ps | 32 failing endpoints, WNS -21.8 ps |
| ECO cells touched at 940 ps | 24 of 2,828 | 51 of 2,830 |

Setup at 980 ps fell from +30.7 to +18.2 ps at SS. The worst path runs
from `u_parser.in_first` through its buffered net, which the patch's size
verdict mux now also loads, to the upsampler's window registers; the same
paths fail at 940 ps in round 0, and the round's swaps mend them.

## Changes in release 1.5

- `rtl/stream_parser.sv`, `rtl/frame_sequencer.sv`, `rtl/config_regs.sv`:
  a pixel beat with `tuser[2]` and `tlast` waits when the `FRAME_HEIGHT`
  after the stage-0 beat is 1 and an estimate runs after it.
- `tests/gen_cases.py` and `tests/cases/size.*`: the `size` run ends with
  one-line frames behind a 1x1 thumbnail, `FRAME_HEIGHT` written right ahead
  of a frame, and a frame cut in its last line, with throughput windows. The
  bench takes at most twelve runs and the older cases' data is locked, so the
  rounds follow the size rounds.
- `flow/bolgatanga.sdc`: mode `shift` has no case analysis on `scan_en`.
- `flow/hold_eco.tcl`, `flow/hold_eco.sh`: chains of delay cells as long as
  the worst corner needs, clock cells moved off rails without a via to M5
  within 10 um, and threshold swaps at 980 ps where setup at SS is below
  2 ps after the edit.
- `signoff/bolgatanga_eco.toml`: the ECO budget is 4% of the new base's
  72,780 cells (2,911).

## Changes in release 1.4

- `rtl/`, the model and the case generator hold the size check, and the
  base's own bench runs the `size` case; `eco/fix/`,
  `signoff/bolgatanga_fix.toml`, the base identity check and the functional
  revision's make targets are gone from `main`.
- `flow/spares.tcl` creates the spare groups after global placement (the
  specification's section Spare cells); gates and ties get `dont_touch`,
  spare flops hang on the ungated `clk` branch and join the scan chains,
  and no chain ends on a spare flop, so that placement repair does not
  resize one.
- The tree stage splits each clock leaf whose sinks span more than 60 um
  (half perimeter) with a copy of its buffer on the same parent net, for
  the clock slew at TT.
- The SI hold margin at global route is 10.5 ps, the 8 ps aim plus the
  90th percentile of the SI class's loss in run r09 (design review F6).
- `make check-spares` and `make check-spares-stages` check the spares on
  each database, with a `[[fault]]` entry on a database with one spare
  removed; `scripts/spare_list.tcl` writes the spare list into each
  hand-off folder.
- `make hold-buffers` reports hold cells by class at every stage and those
  needed at no corner against +5.7 ps; `make images` draws the spare
  groups; `make fanout-in-first` records the loads of `u_parser.in_first`'s
  net (design review G1).
- The 940 ps ECO budget counts the new base's 71,740 placed standard cells
  (2,869); the fault builds that swap or touch cells leave `dont_touch`
  cells alone.

## Changes in release 1.3

- `eco/fix/rtl.patch`, `eco/fix/model.patch`: the size check in the
  thumbnail capture, the estimator and the frame sequencer, `STATUS` bit 6,
  and the same in the reference model and the case generator, with the new
  bench case `size` (`tests/cases/size.*`). The bench itself needs no change.
- `eco/fix/netlist_patch.py` finds the functional patch by simulation and
  `eco/fix/functional.tcl` builds, places, repairs and routes it in one
  session (`make fix-eco`); the final stage's script fills it.
- The 940 ps rounds start from the functional revision, and round 1 swaps
  logic cells only after its first attempt, since flop swaps moved the mean
  clock arrival that the port delays count from (run r12).
- The views stage writes the SPEF header's date empty (design review E10).
- `make check-base-identity` compares the rebuilt base with release 1.2's
  manifest; `make check-clock` also checks new clock sinks for clock gates;
  `make check-fix-touched` counts the functional change's cells.
- `make signoff` builds the base, shows its identity beside the functional
  revision's sign-off, and signs off both deliverables, printing each
  step's start time and the machine's load; `make signoff-base` signs off
  the base alone.
- CI also regenerates the size case from the patched generator and runs the
  patched bench on the patched RTL.
- The content stamps take a temporary file named by process, so that two
  makes can run side by side.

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
how the spare list serves a metal-only fix. Release 1.5's manifests are
`runs/r18_handoff_980.txt` and `runs/r18_handoff_940.txt`. Release 1.4's are
those of its clean release run r17 (`runs/r17_handoff_*.txt`), and release
1.3's `runs/r13_handoff_*.txt`.

## Closed and open

Closed: the specification and reference model, the full-size RTL with the
size check and the mended frame-end wait, the self-checking testbench with
twelve runs, mutants and
coverage (in CI), the constraints for modes `func` and `shift` (every
register timed in both), the flow
from synthesis to GDS with spare groups, scan chains, clock tree, routing,
post-route hold repair, the hold ECO stage, fill and the hand-off views,
the power grid, the timing ECO, and the project's own checks (scan shift
through all eight chains on the final netlist, four-state reset, clock
insertion, skew, port registers and spare flops on the ungated branch at
every corner, utilization, SLVT share, latency, the frozen macros, the ECO
budget and the spares). Each of these but the reset check has a
`[[fault]]` entry that makes it fail, so `signoff`'s `faults` check judges
them. The wrapper proofs of `make formal-e7` carry a run that must find a
counterexample. Release 1.5 is signed off: both revisions pass with
`--release` in run r18 (commit e745fae). Releases 1.4 and 1.3 were signed
off in runs r17 and r13.

Open: the items listed under Open for release 1.5 above.

## Release 1.5

Release 1.5 is commit e745fae: its sources, flow, sign-off configurations,
views and recorded figures. Later commits change only records and documents.
Run r18 built its databases in a second checkout beside the main one, with
an empty build folder, from commit c5917cc; at commits 6124d48 and ed4b633
the make file's content stamps rebuilt the hold ECO stage and what follows
it, and nothing else. It signed off both revisions at e745fae, which changed
no input of the layout.

- 980 ps base: SIGNOFF PASS with `--release`, 31 checks passed (`lock` 3 of 3, `faults`
  7 of 7, `record` 16 of 16) and 3 with nothing to judge (frozen, antenna,
  levels); base checks 8 of 8.
- 940 ps revision: SIGNOFF PASS with `--release`, 32 checks passed (`lock` 2 of 2,
  `frozen` 6 of 6, `goals` 5 of 5, `faults` 2 of 2, `record` 17 of 17) and
  2 with nothing to judge (antenna, levels); ECO checks 7 of 7; 26 cells
  touched, of 2,911 allowed.
- `signoff/pending` is empty for both.
- The hand-off manifests are `runs/r18_handoff_980.txt` and
  `runs/r18_handoff_940.txt`.

## Release 1.4

Release 1.4 is commit 098f5d5: its sources, flow, sign-off configurations,
views and recorded figures. Later commits change only records and
documents. Run r17 checked out that commit into a clean folder, placed
where `lock` compares the limits, with an empty build folder and ran `make
signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release` (4 h 28 min 56 s
on eight threads, `signoff: 4 passed, 0 failed`) and `make handoff` (32 s).

- 980 ps base: SIGNOFF PASS with `--release`, 31 checks passed (`lock`
  3 of 3, `faults` 7 of 7, `record` 16 of 16) and 3 with nothing to judge
  (frozen, antenna, levels); base checks 8 of 8.
- 940 ps revision: SIGNOFF PASS with `--release`, 32 checks passed
  (`lock` 2 of 2, `frozen` 6 of 6, `goals` 5 of 5, `faults` 2 of 2,
  `record` 17 of 17) and 2 with nothing to judge (antenna, levels); ECO
  checks 7 of 7; 21 cells touched, of 2,869 allowed.
- `signoff/pending` is empty for both.
- Every stage's database, the GDS and the spare list equal run r15's and
  run r16's by SHA-256. The hand-off manifests are
  `runs/r17_handoff_980.txt` and `runs/r17_handoff_940.txt`.

## Release 1.3

Release 1.3 is commit 6bfe41a: its sources, patches, flow, sign-off
configurations, views and recorded figures. Later commits add records,
documents and the E7 wrapper proofs (`make formal-e7`), and change nothing
that the build reads. Run r13 checked out that commit into a clean folder
with an empty build folder and ran `make signoff
SIGNOFF_FIX_FLAGS=--release SIGNOFF_ECO_FLAGS=--release` (4 h 30 min 41 s
on eight threads, `signoff: 4 passed, 0 failed`) and `make handoff` (21 s).

- Base: identical to release 1.2 by checksum, 13 of 13 items.
- 980 ps functional revision: SIGNOFF PASS with `--release`, 32 checks
  passed and 2 with nothing to judge (antenna, levels); fix checks 6 of 6.
- 940 ps revision: SIGNOFF PASS with `--release`, 32 checks passed and 2
  with nothing to judge (antenna, levels); ECO checks 6 of 6.
- `signoff/pending` is empty for both.
- The hand-off manifests are `runs/r13_handoff_980.txt` and
  `runs/r13_handoff_940.txt`, equal file for file to run r12's.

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
reason from a report, a review or a failing test. It has changed twice
since: the thumbnail size check, whose reason is the `size` case that
fails on release 1.2's RTL (run r12), and the frame-end wait at a frame's
first beat, whose reason is the frame-end rounds of the `size` case, which
fail on release 1.4's RTL. Release 1.3 carried the size check as a
functional ECO patch on release 1.2's layout; release 1.4 has it in `rtl/`,
the model and the case generator. Release 1.5 has the frame-end mend in
`rtl/`, laid out again from synthesis. The specification's list of RTL
changes says which releases have each. Run r06 changed synthesis, not the
RTL: arrays keep their register names and the output's `tuser` bits keep
their own flops. The netlist of run r06 has 65,325 cells (7,448 flops) and
8,694 um2 of standard cells with scan flops, which with 13,218 um2 of
macros give at 54% utilization the same outline as run r05: a core of
183.60 x 220.32 um and a die of 187.92 x 224.64 um (42,214 um2). Releases
1.4 and 1.5 keep that outline; their synthesis gives 65,235 cells (run r15)
and 65,793 cells (run r18).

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
OpenROAD, OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3 with NumPy,
and the project's sign-off command `signoff`. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is
not committed.

| command | what it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model (twelve cases, `size` included) |
| `make bench` | builds the testbench in Verilator and runs the twelve cases on the RTL |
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
compares them with the committed ones, runs `make function`, `make
formal-e7`, the base's flow
through placement, `make early` and `make check-floorplan`, and ends with a
line that counts the steps passed and failed. `make signoff` runs outside CI. In run
r09 on eight threads the stages to the GDS took 2 h 10 min, the ECO round
10 minutes, the views of both revisions about 20 minutes, and the sign-off
steps of both revisions 78 minutes. In run r10 the clock tree took 6 min,
the ECO round 12 min, the views 16 min, and the sign-off steps of both
revisions 78 min 21 s; a clean rebuild of release 1.1 took 1 h 59 min in
all, and the clean rebuild of release 1.2 (run r11) 3 h 58 min 37 s, of
which route took 68 min, the hold ECO stage 39 min and the two sign-off
runs 58 min. In run r12 the patched synthesis took 5.7 min, the functional
ECO stage 40 min (32 min of it in the detailed router), the final stage and
GDS 4 min, each deliverable's views about 12 min, the functional revision's
sign-off 49 min, the 940 ps round 1 with two attempts 14 min, and its
sign-off 27 min. In run r13, the clean release run, the base took 2 h 3 min
(detailed route 51 min, hold ECO stage 30 min), the functional ECO stage
32 min, the sign-off of the 980 ps and 940 ps revisions 31 and 28 min, and
the whole `make signoff` 4 h 31 min; `runs/r13_clean_release.rst` gives
every stage. In run r16, the clean run of release 1.4's
commit a31a232, the base took 2 h 6 min to its GDS (detailed route 50 min,
hold ECO stage 33 min), the base's sign-off 30 min, the 940 ps rounds 9 min
and its sign-off 26 min, and the whole `make signoff` 3 h 43 min;
`runs/r16_clean_release.rst` gives every stage. In run r17, the clean release run of
release 1.4 (commit 098f5d5), on a machine that ran about a quarter slower,
the base took 2 h 31 min to its GDS (detailed route 63 min, hold ECO stage
35 min), the base's sign-off 36 min, the 940 ps rounds 10 min and its
sign-off 30 min, and the whole `make signoff` 4 h 29 min;
`runs/r17_clean_release.rst` gives every stage. In run r18, on a faster machine, synthesis to
the post-route database took 60 min (route 40 min), the hold ECO stage with
its new steps 24 min, the final database and GDS 8 min, the 940 ps rounds
7 min, each revision's sign-off about 21 min and the base checks 11 min;
`runs/r18_release.rst` gives the steps.
