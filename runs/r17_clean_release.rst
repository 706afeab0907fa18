Run r17: clean release run of release 1.4, commit 098f5d5
=========================================================

Run r17 built release 1.4 from one clean checkout of commit 098f5d5 (the
flow of commit db90aeb with the make file fix of commit 4d47cf8), with an
empty build folder, by

::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release
   make handoff

on eight threads, started first thing in the session. No other run shared
the machine. The checkout lay where ``lock`` compares the limits, and it
stayed at 098f5d5: ``git status`` showed no changed file at the end, also
after ``make images``.

Verdicts
--------

- ``make signoff``: 4 h 28 min 56 s of wall time, exit status 0,
  ``signoff: 4 passed, 0 failed``.
- Base, ``--release``: ``SIGNOFF PASS bolgatanga: 31 passed; not
  applicable: frozen, antenna, levels``, with ``lock`` 3 of 3, ``faults``
  7 of 7 (``gated_spare_flop`` among them, design review G8) and
  ``record`` 16 of 16.
- Base checks: 8 passed, 0 failed (scan shift, reset, clock, utilization,
  SLVT share, latency, ``check-spares-stages`` at placement, tree, route
  and final, and the outlook at 940 ps).
- 940 ps revision, ``--release``: ``SIGNOFF PASS bolgatanga_eco: 32 passed;
  not applicable: antenna, levels``, with ``lock`` 2 of 2, ``frozen`` 6 of
  6, ``goals`` 5 of 5, ``faults`` 2 of 2 and ``record`` 17 of 17.
- ECO checks: 7 passed, 0 failed (``check-spares`` on the revision's final
  database among them).
- ``make handoff``: 32 s, 29 files in each folder.

``signoff/pending`` is empty. Release 1.4 is signed off by this run.

Same databases as runs r15 and r16
----------------------------------

Every stage's database came out equal by SHA-256 to run r16's (and so to
run r15's): synthesis netlist, floorplan, placement, spare list, tree,
routed database, post-route, hold ECO stage, final database and GDS, and
the 940 ps revision's final database, GDS and netlist. Only the global
route database ``build/route/global.odb`` differs in its bytes, as it
already did between runs r15 and r16; the detailed route read from it gave
the same routed database. The hand-off manifests (``r17_handoff_980.txt``,
``r17_handoff_940.txt``) have the checksums of run r16's on every file
line, the routed database, DEF, GDS, netlist, spare list, LEF, Liberty,
SPEF and SDC views included, except ``runs/README.rst``, which took run
r16's row in commit 098f5d5. ``make images`` on this run's placed and final
DEF drew the four pictures in ``images/`` byte for byte as committed.

The ``figures`` lines of both sign-off runs:

- 980 ps: 65,235 synthesized cells, cell area 9,455.9 um2, wire length
  358,170 um, workload power 118.38 mW, setup slack +34.7 ps, hold slack
  +7.8 ps, 32,382 timed endpoints.
- 940 ps: 71,740 cells, the same area and wire length, 121.33 mW, setup
  slack +2.6 ps, hold slack +7.8 ps, 21 cells touched.
- Clock at SS / TT / FF (``check-clock``): insertion 304.7 / 250.1 /
  223.4 ps, skew 80.0 / 69.3 / 67.3 ps.
- Spares: 896 in 56 groups and 224 ties, largest distance 25.6 um, at every
  stage; SLVT 13.8% (9,885 of 71,740); utilization 54.52% at floorplan.

Stage times
-----------

Each step's start comes from ``make signoff``'s own lines, each stage's end
from the modification time of its last output. The run started at 02:00:31.

================================== ======== ========= ===============
stage                              ended    wall time load at start
================================== ======== ========= ===============
synthesis                          02:05:06 5 min     1.42
floorplan                          02:07:35 2 min
placement with spares              02:14:48 7 min
clock tree                         02:26:50 12 min
global route                       02:38:51 12 min
detailed route                     03:41:45 63 min
post-route repair                  03:48:46 7 min
hold ECO stage                     04:23:47 35 min
final database and GDS             04:32:00 8 min
views 980 ps                       04:41:31 9 min     1.04
sign-off, 980 ps                   05:17:13 36 min
base checks                        05:30:40 13 min    1.84
round 0 at 940 ps                  05:34:54 4 min     2.41
round 1                            05:40:54 6 min
views 940 ps                       05:49:09 8 min
sign-off, 940 ps                   06:19:00 30 min
ECO checks                         06:29:27 10 min    2.99
hand-off                           06:30    32 s
================================== ======== ========= ===============

The load column gives the one-minute load average that ``make signoff``
printed at each of its steps. The base to its GDS took 2 h 31 min 29 s,
and the whole ``make signoff`` 4 h 28 min 56 s, against the bound of about
4.5 hours (design review G5), with 1 min of margin.

Run r16 made the same databases in 3 h 42 min 39 s. The work was the same,
but the machine was slower: the detailed router spent 6 h 55 min of
processor time (55 min of wall time) on the same routed database against
5 h 32 min (44 min) in run r16. The stages on eight threads took 6% to 50%
longer (tree 12 against 8 min, detailed route 63 against 50 min, hold ECO
stage 35 against 33 min, the sign-off runs 36 and 30 against 30 and
26 min), while synthesis took the same 5 min. On a machine of run r16's speed the release chain takes about
3 h 45 min; on this run's, it reaches the bound.

Left open
---------

- The clean run's time is within the bound by one minute on this run's
  machine; a slower machine would exceed it.
- Everything that run r15's record leaves open stays open: SS skew at its
  80 ps limit, the TT clock slew margin of 3 ps, the memory class's 814 hold
  cells needed at no corner.
