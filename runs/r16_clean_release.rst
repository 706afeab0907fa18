Run r16: clean release run of release 1.4, commit a31a232
=========================================================

Run r16 built release 1.4 from one clean checkout of commit a31a232 (the
flow of commit db90aeb, unchanged since), with an empty build folder, by

::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release
   make handoff

on eight threads, started first thing in the session. No other flow run
shared the machine; a clock probe on two threads ran for about four minutes
during synthesis and the floorplan. The checkout stayed at a31a232 and ``git status`` showed
no changed file at the end.

The run does not sign off release 1.4. The base's ``signoff`` run failed one
check, ``faults``, on a fault in the make file's order of steps, and the
checkout's folder had no lock beside it, so ``lock`` had nothing to compare
in either configuration (N/A). Both are described below, with the fix and
the sign-off runs made afterwards on this run's databases.

Verdicts
--------

- ``make signoff``: 3 h 42 min 39 s of wall time, exit status 2,
  ``signoff: 3 passed, 1 failed``.
- Base, ``--release``: ``SIGNOFF FAIL bolgatanga (not signed off): 29
  passed; failed: faults; not applicable: lock, frozen, antenna, levels``.
  ``faults`` passed 6 of 7 items.
- Base checks: 8 passed, 0 failed (``check-spares-stages`` at placement,
  tree, route and final).
- 940 ps revision, ``--release``: ``SIGNOFF PASS bolgatanga_eco: 31 passed;
  not applicable: lock, antenna, levels``.
- ECO checks: 7 passed, 0 failed (``check-spares`` on the revision's final
  database among them).
- ``make handoff``: 28 s, 29 files in each folder.

The failed item::

  ERROR faults       6 of 7 items passed, 575 s
          error gated_spare_flop: the fault's build failed, which is no catch
          (...): Error: gated_spare_flop.tcl, 9 couldn't open
          "build/checks/spare_flops.txt": no such file or directory

The fault ``gated_spare_flop`` moves the first spare flop of
``build/checks/spare_flops.txt`` behind a clock gate. That list is made by
the project checks (``check-clock`` needs it), which ``make signoff`` runs
after the base's ``signoff`` run. In run r15 the build folder already held
the list from earlier checks, so the order did not show. The fault did not
run, and a fault that does not run is a failed check, not a pass. Commit
4d47cf8 makes ``signoff-run`` write the list first; ``make -n signoff-run``
in a folder without the list now lists its ``awk`` step before
``signoff run``, and the list it writes equals the one of run r15 (112
flops).

Same databases as run r15
-------------------------

Every stage's database came out equal by SHA-256 to run r15's, which used
the same flow in another folder: synthesis netlist, floorplan, placement,
spare list, tree, route, post-route, hold ECO stage, final database and
GDS. The hand-off manifests (``r16_handoff_980.txt``,
``r16_handoff_940.txt``) have the checksums of run r15's
(``r15_handoff_*.txt``) on every file line, the routed database, DEF, GDS,
netlist, spare list, LEF, Liberty, SPEF and SDC views included, except
``runs/README.rst``, which took run r15's row after that manifest was
written. ``make images`` on this run's placed and final DEF drew the four
pictures in ``images/`` byte for byte as committed. So every figure of run
r15 holds for this run: the ones printed again here are the same.

- Synthesis 65,235 cells; 71,740 placed standard cells; 896 spares in 56
  groups and 224 ties.
- Setup WNS at SS 980 ps +34.7 ps, at 940 ps +2.6 ps; hold WNS at FF
  +7.8 ps in both (``figures`` lines of both sign-off runs).
- Round 0 at 940 ps: -5.3 ps at SS, 6 failing endpoints, all inside the
  upsampler; round 1: 21 swaps (12 flops, 9 logic cells, LVT to SLVT),
  +2.6 ps, hold unchanged with ``scan_en`` held and released; 21 cells
  touched.
- Cell area 9,455.9 um2, wire length 358,170 um, workload power 118.38 and
  121.33 mW.

Stage times
-----------

Each step's start comes from ``make signoff``'s own lines, each stage's end
from the modification time of its last output. The run started at 20:46:32.

================================== ======== ========= ===============
stage                              ended    wall time load at start
================================== ======== ========= ===============
synthesis                          20:51:37 5 min     0.93
floorplan                          20:53:36 2 min
placement with spares              20:59:08 6 min
clock tree                         21:06:47 8 min
global route                       21:16:47 10 min
detailed route                     22:06:47 50 min
post-route repair                  22:12:53 6 min
hold ECO stage                     22:45:56 33 min
final database and GDS             22:52:15 6 min
views 980 ps                       22:58:46 6 min     1.14
sign-off, 980 ps                   23:28:53 30 min
base checks                        23:40:27 12 min    1.01
round 0 at 940 ps                  23:44:01 4 min     2.09
round 1                            23:48:59 5 min
views 940 ps                       23:56:03 7 min
sign-off, 940 ps                   00:21:50 26 min
ECO checks                         00:29:11 7 min     3.71
hand-off                           00:31    28 s
================================== ======== ========= ===============

The load column gives the one-minute load average that ``make signoff``
printed at each of its steps. During the routing and sign-off stages the
load was about 8, the run's eight threads.

The base to its GDS took 2 h 5 min 43 s, and the whole ``make signoff``
3 h 42 min 39 s, against the bound of about 4.5 hours (design review G5).
The base's sign-off run would take the same time once ``faults`` runs its
seventh fault, since the fault builds run beside the other checks.

Sign-off after the fix
----------------------

These runs are not the release run: they use this run's build folder from
a second clean checkout, of commit 4d47cf8, placed where ``lock`` finds the
lock. Make rebuilt nothing, since every stage's inputs had the same
content.

- Base, ``make signoff-run SIGNOFF_FLAGS=--release`` (00:30:02 to
  01:01:38): ``SIGNOFF PASS bolgatanga: 31 passed; not applicable: frozen,
  antenna, levels``, with ``faults`` 7 of 7 items, ``lock`` 3 of 3 and
  ``record`` 16 of 16, and the same ``figures`` line as the failed run.
- 940 ps revision, ``make signoff-eco-run SIGNOFF_ECO_FLAGS=--release``:
  (01:01:45 to 01:26:28): ``SIGNOFF PASS bolgatanga_eco: 32 passed; not
  applicable: antenna, levels``, with ``lock`` 2 of 2, ``faults`` 2 of 2,
  ``frozen`` and ``goals``, and ``record`` 17 of 17; the same ``figures``
  line as the failed run, 21 cells touched.

Left open
---------

- The clean ``--release`` run of one commit that passes both revisions,
  from a checkout where ``lock`` compares. It needs a whole session's
  first four hours, so it starts first thing in the next session, from the
  head of ``main``.
- Everything that run r15's record leaves open stays open: SS skew at its
  80 ps limit, the TT clock slew margin of 3 ps, the memory class's 814 hold
  cells needed at no corner.
