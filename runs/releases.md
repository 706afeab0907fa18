# Releases

What each release changed and the run that signed it off. The README gives
the current release's status and compares releases 1.5, 1.4 and 1.3, and
each run's record in this folder gives its steps.

## Release 1.5

Release 1.5 is commit e745fae: its sources, flow, sign-off configurations,
views and recorded figures. Later commits change only records and documents.
Run r18 built it first, in pieces: the stages up to post-route once at
commit c5917cc, and the hold ECO stage and what follows it again at commits
6124d48 and ed4b633, with both revisions signed off at e745fae. Run r19
checked out e745fae into a clean folder with an empty build folder and ran
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release`
(2 h 35 min 25 s on eight threads, `signoff: 4 passed, 0 failed`) and
`make handoff` (12 s).

- 980 ps base: SIGNOFF PASS with `--release`, 31 checks passed (`lock`
  3 of 3, `faults` 7 of 7, `record` 16 of 16) and 3 with nothing to judge
  (frozen, antenna, levels); base checks 8 of 8.
- 940 ps revision: SIGNOFF PASS with `--release`, 32 checks passed
  (`lock` 2 of 2, `frozen` 6 of 6, `goals` 5 of 5, `faults` 2 of 2,
  `record` 17 of 17) and 2 with nothing to judge (antenna, levels); ECO
  checks 7 of 7; 26 cells touched, of 2,911 allowed.
- `signoff/pending` is empty for both.
- Every stage's database, the GDS and every hand-off file equal run r18's
  by SHA-256. The hand-off manifests are `runs/r19_handoff_980.txt` and
  `runs/r19_handoff_940.txt`.
- Two of the plan's release targets are missed: hold at FF in mode `shift`
  is +4.8 ps against +5.7 ps, and the base carries 2,203 hold cells against
  release 1.2's 2,194.

### Changes in release 1.5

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

### Changes in release 1.4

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

### Release 1.3's deliverables and figures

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

### Changes in release 1.3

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

### Release 1.3 against release 1.2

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

## Releases 1.1 and 1.0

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
