Run r13: clean release run of release 1.3
=========================================

Release 1.3 (commit 6bfe41a) was built from one clean checkout of that
commit, with an empty build folder, by

::

   make signoff SIGNOFF_FIX_FLAGS=--release SIGNOFF_ECO_FLAGS=--release
   make handoff

on eight threads. The checkout stayed at 6bfe41a from synthesis to the
hand-off, and ``git status`` showed no changed file at the end. No other
flow run shared the machine. For about half an hour during the base
stages, formal proofs on at most two threads ran in another folder.

Verdicts
--------

- ``make signoff``: 4 h 30 min 41 s of wall time, exit status 0,
  ``signoff: 4 passed, 0 failed``.
- ``make handoff``: 21 s, both folders written (33 files each).
- Base: ``check-base-identity: PASS, the base is release 1.2's``, 13 of 13
  items equal to the run r11 manifest (database, DEF, GDS, netlist, LEF,
  three Liberty views, two SDC views, three SPEF bodies).
- 980 ps functional revision: ``SIGNOFF PASS bolgatanga_fix: 32 passed;
  not applicable: antenna, levels`` with ``--release``; fix checks 6
  passed, 0 failed.
- 940 ps revision: ``SIGNOFF PASS bolgatanga_eco: 32 passed; not
  applicable: antenna, levels`` with ``--release``; ECO checks 6 passed,
  0 failed.

With ``--release`` the ``record`` check runs (17 of 17 items in both), so
both configurations count 32 checks where the ``--record`` runs of run r12
counted 31.

Every figure of run r12 came out the same. The functional change found 41
changed and 2 new registers, added 109 logic cells and 2 scan flops, swept
67 cells, moved none and routed 238 nets again (178 touched, estimate 178).
Setup WNS at SS / TT / FF was +18.2 / +232.7 / +309.5 ps at 980 ps and
+2.1 / +220.0 / +287.5 ps at 940 ps, hold WNS +22.7 / +15.7 / +7.2 ps in
both modes of both deliverables, clock insertion 294.8 / 240.2 / 213.4 ps
and skew 63.2 / 54.1 / 52.3 ps, IR drop 2.52% / 1.67% and 2.62% / 1.73%,
workload power 118.0 and 120.9 mW, cell area 9,351.5 um2, and the 940 ps
round 1 swapped 51 logic cells (49 LVT to SLVT, 2 RVT to LVT) after round 0
at -21.8 ps with 32 failing endpoints.

Stage times
-----------

Each step's start comes from ``make signoff``'s own lines, each stage's end
from the modification time of its last output. The run started at 00:04:01.

================================== ======== ========= ===============
stage                              ended    wall time load at start
================================== ======== ========= ===============
synthesis                          00:07:52 4 min     1.13
floorplan                          00:09:57 2 min
placement                          00:15:33 6 min
clock tree                         00:22:37 7 min
global route                       00:33:35 11 min
detailed route                     01:24:22 51 min
post-route repair                  01:29:37 5 min
hold ECO stage                     01:59:59 30 min
final database and GDS             02:06:42 7 min
patched synthesis                  02:10:54 4 min     1.08
patch from simulation              02:12:22 1 min
functional ECO                     02:43:55 32 min
final database and GDS, 980 ps     02:47:23 3 min
views 980 ps, base views beside    02:54:10 7 min
sign-off, 980 ps, base identity    03:25:18 31 min
fix checks                         03:32:24 7 min     1.00
round 0 at 940 ps                  03:36:23 4 min     1.00
round 1                            03:48:05 12 min
views 940 ps                       03:55:54 8 min
sign-off, 940 ps                   04:24:19 28 min
ECO checks                         04:34:42 10 min    2.38
hand-off                           04:35:03 21 s      1.00
================================== ======== ========= ===============

The load column gives the one-minute load average that ``make signoff``
printed at each of its steps. During the routing and sign-off stages the
load was between 7 and 9, which is the eight threads of the run.

The base takes 2 h 3 min of the 4 h 31 min, and its route and hold ECO
stage 1 h 32 min of that. Run r11's clean rebuild of release 1.2 took
68 min to route and 39 min for the hold ECO stage on this machine, and
another machine of the same kind routed it in 28 min, so the base's time
varies with the host while its output does not. The release 1.3 steps
after the base took 2 h 28 min.

Hand-off manifests
------------------

``r13_handoff_980.txt`` and ``r13_handoff_940.txt`` are the manifests of
this run. Against run r12's (``r12_handoff_980.txt`` and
``r12_handoff_940.txt``), every one of the 33 file lines of each manifest
has the same size and checksum: the routed database, DEF, GDS, final
netlist, LEF, the three Liberty and three SPEF views, the SDC of both
modes, the limits and sign-off configurations, the ECO scripts and the run
records. The SPEF views now repeat as well, since their header carries an
empty date (design review E10). Only the header lines (source commit and
time) differ.

Nothing failed or was skipped in this run. The base's own sign-off was not
run, since the identity check stands in for it. The fakeram timing views
are typical only, so paths through the macros remain estimates.
