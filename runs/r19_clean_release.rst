Run r19: clean release run of release 1.5, commit e745fae
=========================================================

Run r19 built release 1.5 from one clean checkout of commit e745fae, with
an empty build folder, by

::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release
   make handoff

on eight threads, started first thing in the session. No other run shared
the machine. The checkout lay beside the main one, where ``lock`` compares
the limits, and it stayed at e745fae: ``git status`` showed no changed file
after ``make handoff``. Run r18 had built the same release in pieces, with the hold ECO
stage and what follows it rebuilt at two later commits, so it could not
stand as the one run that signs the release off. This run is that run.

Verdicts
--------

- ``make signoff``: 2 h 35 min 25 s of wall time, exit status 0,
  ``signoff: 4 passed, 0 failed``.
- Base, ``--release``::

    figures: bench_pixels_per_cycle=2 bench_estimator_cycles=7.1605e+05 synth_cells=65793 die_area_um2=42214 core_area_um2=40451 cell_area_um2=9568.7 wire_length_um=3.6411e+05 power_mw=118.66 period_ns=0.98 setup_slack_ns=0.028754 hold_slack_ns=0.004815 timed_endpoints=39983 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS bolgatanga: 31 passed; not applicable: frozen, antenna, levels

  with ``lock`` 3 of 3, ``rebuilt`` 6 of 6, ``faults`` 7 of 7 and
  ``record`` 16 of 16.
- Base checks: 8 passed, 0 failed (scan shift, reset, clock, utilization,
  SLVT share, latency, ``check-spares-stages`` at placement, tree, route
  and final, and the outlook at 940 ps).
- 940 ps revision, ``--release``::

    figures: bench_pixels_per_cycle=2 bench_estimator_cycles=7.1605e+05 synth_cells=72780 die_area_um2=42214 core_area_um2=40451 cell_area_um2=9568.7 wire_length_um=3.6411e+05 power_mw=121.62 period_ns=0.94 setup_slack_ns=0.002196 hold_slack_ns=0.004815 timed_endpoints=39983 exceptions=1 excepted_endpoints=0 eco_touched=26
    SIGNOFF PASS bolgatanga_eco: 32 passed; not applicable: antenna, levels

  with ``lock`` 2 of 2, ``rebuilt`` 6 of 6, ``frozen`` 6 of 6, ``goals``
  5 of 5, ``faults`` 2 of 2 and ``record`` 17 of 17.
- ECO checks: 7 passed, 0 failed. ``check-eco-budget`` gives ``26 of 72780
  cells touched (0 added, 0 removed, 26 resized of which 26 Vt swaps, 0
  moved), budget 2911``.
- ``make handoff``: 12 s, 29 files in each folder. The manifests are
  ``r19_handoff_980.txt`` and ``r19_handoff_940.txt``.

``signoff/pending`` is empty. Release 1.5 is signed off by this run.

Same databases as run r18
-------------------------

Every stage's database came out equal by SHA-256 to run r18's: synthesis
netlist, floorplan, global and detailed placement, spare list, tree, routed
database and DEF, post-route, hold ECO stage, final database and GDS, both
940 ps rounds, and the revision's final database, GDS and netlist. Of the
100 files compared, 89 are equal. Of the other eleven, eight are the SPEF
files of the flow's own stages, whose only difference is the ``*DATE``
line, two are the hand-off manifests, and one is the global route database
``build/route/global.odb``, which differs in its bytes as it did between
runs r15 and r16. The detailed route read from it gave the same routed
database.

The hand-off manifests differ from run r18's only in the line that gives
the time they were made, so every hand-off file is equal by checksum: the
routed database, DEF, GDS, netlist, spare list, LEF, Liberty, SPEF and SDC
views, limits, configurations, ECO scripts and runs table. The views that
``signoff``'s ``rebuilt`` check compares with ``views/`` passed 6 of 6 in
both runs.

The two ``report.json`` files of this run hold the same verdicts, items and
figures as run r18's ``--release`` runs, apart from the folder in the
coverage and mutant texts, the order of the base's four fault items, and the
wall time of the RTL simulation. The figures are therefore run r18's:

============================== ==================== ====================
figure                         980 ps base          940 ps revision
============================== ==================== ====================
setup WNS SS / TT / FF         +28.8 / +187.1 /     +2.2 / +165.1 /
                               +263.1 ps            +241.1 ps
hold WNS ``func`` SS/TT/FF     +28.1 / +15.5 / +7.6 +28.1 / +15.5 / +7.6
hold WNS ``shift`` SS/TT/FF    +26.3 / +15.5 / +4.8 +26.3 / +15.5 / +4.8
timed endpoints                39,983               39,983
IR drop VDD / VSS              2.11% / 1.67%        2.19% / 1.71%
workload power                 118.66 mW            121.62 mW
cells touched                                       26 of 2,911
============================== ==================== ====================

``check-clock`` gives insertion 313.9 / 253.4 / 224.5 ps and skew 77.3 /
65.5 / 61.1 ps at SS / TT / FF on both revisions, ``check-scan`` 7 chains
of 946 flops and one of 944, none inverting, ``check-spares`` 928 spares
and 232 ties in 58 groups at every stage with the farthest cell 26.0 um
away, ``check-vt`` 13.6% and 13.7% SLVT, and ``check-utilization`` 54.69%
at the floorplan. Round 0 at 940 ps had 9 failing endpoints at SS (WNS
-11.2 ps), and round 1 swapped 26 cells to reach +2.2 ps.

Stage times
-----------

Each step's start comes from ``make signoff``'s own lines, each stage's end
from the modification time of its last output. The run started at 02:21:55.

================================== ======== ========= ===============
stage                              ended    wall time load at start
================================== ======== ========= ===============
synthesis                          02:24:06 2.2 min   0.00
floorplan                          02:25:15 1.2 min
global placement with spares       02:27:47 2.5 min
detailed placement                 02:28:41 0.9 min
clock tree                         02:34:24 5.7 min
global route                       02:40:06 5.7 min
detailed route                     03:09:12 29.1 min
post-route repair                  03:13:55 4.7 min
hold ECO stage                     03:39:39 25.7 min
final database and GDS             03:44:46 5.1 min
views 980 ps                       03:50:57 6.2 min   1.21
sign-off, 980 ps                   04:14:42 23.8 min
base checks                        04:24:20 9.5 min   1.87
round 0 at 940 ps                  04:26:44 2.4 min   2.21
round 1                            04:30:49 4.1 min
views 940 ps                       04:36:27 5.6 min
sign-off, 940 ps                   04:52:03 15.6 min
ECO checks                         04:57:20 5.2 min   2.41
hand-off                           04:57:32 12 s
================================== ======== ========= ===============

The load column gives the one-minute load average that ``make signoff``
printed at each of its steps. The base to its GDS took 1 h 22 min 51 s, and
the whole ``make signoff`` 2 h 35 min 25 s, within the plan's bound of
about 4.5 hours. Run r17, the clean run of release 1.4, took 4 h 29 min on
a slower machine.

Left open
---------

The run changes no figure, so the items that run r18's record leaves open
stay open, apart from its last one, which this run closes:

- Hold at FF in mode ``shift`` is +4.8 ps against the +5.7 ps aim, on
  ``scan_en`` to ``u_reset.corner_reset/SE``.
- The top row under each map macro's halo reaches M5 only every 43 um, and
  four clock cells still draw from it (14.8 mV, 2.11% on VDD).

After ``make signoff`` and ``make handoff``, the checkout also ran ``make
images`` (36 s) and ``make hold-buffers`` (6 min 26 s). The four pictures
came out byte for byte as committed with run r18's record, and the hold
cell report equals run r18's apart from its session times: 2,203 hold cells
(memory 1,607, SI 203, data 360, mixed 33), 1,058 of them needed at no
corner. That count is 9 over the plan's bound of release 1.2's 2,194, and
hold at FF in mode ``shift`` (+4.8 ps) is under the plan's +5.7 ps. Both
are listed as open in the README. ``git checkout -- runs/images`` then put
the checkout back at e745fae with no changed file.
