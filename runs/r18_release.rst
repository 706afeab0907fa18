Run r18: release 1.5, frame-end wait and mode ``shift``
=======================================================

Run r18 built release 1.5 in a second checkout beside the main one, where
``lock`` compares the limits, with an empty build folder and eight threads.
It started from commit c5917cc, which holds the frame-end mend in the RTL
and leaves ``scan_en`` free in mode ``shift``. Two failures on the way
changed the hold ECO stage (commits 6124d48 and ed4b633). At each of them
the make file's content stamps rebuilt the hold ECO stage and what follows
it, and nothing before it. Both revisions were then signed off at commit
e745fae, first with ``--record`` and then with ``--release``. Commit e745fae
adds the views, the record and the ECO budget of the new base, and changes
no input of the layout.

What the first layouts showed
-----------------------------

With ``scan_en`` free in mode ``shift``, the paths from ``scan_en`` to the
``SE`` pins near the port became sign-off checks. The input buffer of
``scan_en`` drives ``u_reset.corner_reset`` and two spare flops directly,
and their clocks arrive 40 ps after the mean arrival that the port's zero
minimum delay counts from. No repair before the hold ECO stage reaches a
port path, and that stage's single delay cell left them failing::

  stage  corner setup_wns  setup_tns   fail  hold_wns   hold_tns   fail    listed
  before SS         -0.3       -0.3      1     -36.3     -102.7      3         3
  before FF        248.6        0.0      0     -33.6     -131.6     11        22
  after  SS         -0.3       -0.3      1      -4.1       -5.4      3         3
  after  FF        248.6        0.0      0     -18.6      -47.6      3         3

The stage now gives each endpoint a chain of delay cells as long as its
worst corner needs (commit 6124d48). On that database the base's
``--record`` run failed two more checks::

  fail setup/func/SS: -0.000291 ns (at least 0), s_axis_tuser[1] to u_parser.s_axis_tready$_SDFF_PP0_/D
  fail drop/VDD: 3.256 % (at most 3), 22.8 mV at clkbuf_leaf_114_clk_regs (94.878, 83.43)

The setup path is the decode that the mend lengthens. It runs through two
hold cells that the input's zero minimum delay needs, and the second
(``hold9753``, HB4 at RVT) takes 180 ps at SS. The drop comes from the power
grid. The core grid's M5 stripes stop at y 82.913, below the top rail under
the maps' halo (y 83.43), so that rail reaches M5 only at x 72.9, 116.1 and
121.5. Six clock buffers and loads sat on it between those vias, and the
rail dropped 22.8 mV while the next one down dropped 3.6 mV. The stage now
moves each clock cell whose rail has no via to M5 within 10 um two rows
down, and it runs the timing ECO's threshold swaps at 980 ps when setup at
SS is below 2 ps after its edit (commit ed4b633). On this database it asked
six cells to move. The legalizer, which may only move them, put
``clkbuf_1_0_0_clk_regs`` and ``clkbuf_leaf_114_clk_regs`` one row down, on
a rail with vias every 5.4 um, and the other four back on the weak row. The
drop fell to 2.11% (14.8 mV, now at ``clkbuf_leaf_83_clk_regs`` on the same
rail). The stage made one swap, ``hold9753`` from RVT to LVT, with hold
guarded by 10 ps::

  [INFO FLW-0145] before: WNS -0.34 ps, TNS -0.34 ps, 1 endpoints below 2.0 ps
  [INFO FLW-0147] after: WNS 28.75 ps, TNS 0.00 ps, 0 endpoints below 2.0 ps, 1 cells swapped, 0 skipped for hold

  stage  corner setup_wns  setup_tns   fail  hold_wns   hold_tns   fail    listed
  after  SS         28.8        0.0      0      26.3        0.0      0         0
  after  TT        187.1        0.0      0      15.5        0.0      0         0
  after  FF        263.1        0.0      0       4.8        0.0      0         0

Verdicts
--------

- Base, ``--release`` at e745fae: ``SIGNOFF PASS bolgatanga: 31 passed; not
  applicable: frozen, antenna, levels``, with ``lock`` 3 of 3, ``faults`` 7
  of 7 and ``record`` 16 of 16. Its ``--record`` run before it passed the
  same 30 checks besides ``record``.
- Base checks: 8 passed, 0 failed (scan shift, reset, clock, utilization,
  SLVT share, latency, ``check-spares-stages`` at placement, tree, route
  and final, and the outlook at 940 ps).
- 940 ps revision, ``--release``: ``SIGNOFF PASS bolgatanga_eco: 32 passed;
  not applicable: antenna, levels``, with ``lock`` 2 of 2, ``frozen`` 6 of
  6, ``goals`` 5 of 5, ``faults`` 2 of 2 and ``record`` 17 of 17. Its
  ``--record`` run before it failed ``faults`` only, because the
  ``touched_cells`` fault still expected the old budget of 2,869 in its
  text; commit e745fae sets 2,911 in the goal and the fault.
- ECO checks: 7 passed, 0 failed.
- ``make handoff``: 29 files per folder, manifests
  ``runs/r18_handoff_980.txt`` and ``runs/r18_handoff_940.txt``.
- ``signoff/pending`` is empty.

Figures
-------

============================== ==================== ====================
figure                         980 ps base          940 ps revision
============================== ==================== ====================
setup WNS SS / TT / FF         +28.8 / +187.1 /     +2.2 / +165.1 / +241.1 ps
                               +263.1 ps
hold WNS ``func`` SS/TT/FF     +28.1 / +15.5 / +7.6 +28.1 / +15.5 / +7.6
hold WNS ``shift`` SS/TT/FF    +26.3 / +15.5 / +4.8 +26.3 / +15.5 / +4.8
timed endpoints                39,983               39,983
IR drop VDD / VSS              2.11% / 1.67%             2.19% / 1.71%
workload power                 118.66 mW            121.62 mW
cells touched                                       26 of 2,911
============================== ==================== ====================

The base's project checks passed 8 of 8. ``check-clock`` gives insertion
313.9 / 253.4 / 224.5 ps and skew 77.3 / 65.5 / 61.1 ps at SS / TT / FF,
``check-scan`` 7 chains of 946 flops and one of 944, none inverting,
``check-spares`` 928 spares and 232 ties in 58 groups at every stage with
the farthest cell 26.0 um away, ``check-vt`` 13.6% SLVT of 72,780 cells and
``check-utilization`` 54.69% at the floorplan. Synthesis gives 65,793
cells. ``make hold-buffers`` counts 2,203 hold cells (memory 1,607, SI 203,
data 360, mixed 33), of which 1,058 are needed at no corner. Round 0 at
940 ps had 9 failing endpoints (WNS -11.2 ps), all from the upsampler to
itself, and round 1 swapped 26 cells to reach +2.2 ps.

Stage times
-----------

================================== ========= ======================
stage                              wall time note
================================== ========= ======================
synthesis                          3.5 min
floorplan and global placement     4 min
placement                          1.3 min
clock tree                         6.5 min
global and detailed route          40 min
post-route repair                  3.7 min
hold ECO stage                     24 min    its last version
final database and GDS             8 min
views 980 ps                       less than 1 min after the GDS
rounds 0 and 1 at 940 ps           7 min
views 940 ps                       5 min
sign-off 980 ps, ``--record``      21 min
sign-off 940 ps, ``--record``      21 min
base checks                        11 min
sign-off 980 ps, ``--release``     27 min    beside the next run
sign-off 940 ps, ``--release``     21 min
ECO checks                         18 min    beside both sign-off runs
hand-off                           1 min
================================== ========= ======================

The machine was faster than run r17's: the base to its GDS would take
about 1 h 32 min in one pass, against 2 h 31 min there.

Left open
---------

- Hold at FF in mode ``shift`` is +4.8 ps against the +5.7 ps aim. The
  three delay cells on ``scan_en`` to ``u_reset.corner_reset/SE`` add about
  12 ps each at FF, where the stage reckons 15.
- The core grid still leaves the top row under each map macro's halo with
  vias to M5 up to 43 um apart. The hold ECO stage's move kept only two of
  six clock cells off it, and four clock cells still draw from that rail
  (14.8 mV, 2.11%). Keeping cells out of that row at placement, or vias
  for its rail in the grid, would close it at the source.
- The run was not one uninterrupted ``make signoff`` from an empty folder:
  the stages before the hold ECO stage were built once, at c5917cc.
