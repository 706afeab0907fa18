r11: clean rebuild of release 1.2
=================================

Release 1.2 (commit d7b6d7d) was built again from one clean checkout of that
commit, with an empty build folder, by

::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release
   make handoff

on eight threads, with no other run on the machine. The checkout stayed at
d7b6d7d from synthesis to the hand-off, and no file in it was changed.

Verdicts
--------

- ``make signoff``: 3 h 58 min 37 s of wall time, exit status 0,
  ``signoff: 5 passed, 0 failed``.
- 980 ps base: ``SIGNOFF PASS bolgatanga: 31 passed; not applicable:
  frozen, antenna, levels`` with ``--release``; project checks 6 passed,
  0 failed.
- 940 ps revision: ``SIGNOFF PASS bolgatanga_eco: 32 passed; not
  applicable: antenna, levels`` with ``--release``; ECO checks 6 passed,
  0 failed.
- ``make handoff``: 15 s, both folders written.

Every figure that run r10 recorded came out the same: setup WNS at SS / TT /
FF +30.7 / +247.7 / +310.8 ps (base) and +2.0 / +217.5 / +288.8 ps
(revision); hold WNS +24.8 / +14.2 / +8.1 ps in both modes of both
revisions; cell area 9,348.1 um2; 70,724 placed standard cells; workload
power 117.99 and 120.92 mW; IR drop VDD 2.52% / VSS 1.67% (base) and
2.62% / 1.73% (revision); clock insertion 294.5 / 239.9 / 213.2 ps and
skew 63.2 / 54.1 / 52.3 ps; SLVT 9,873 cells (14.0%); round 0 at 940 ps
5 failing endpoints at SS, WNS -9.3 ps, TNS -21.3 ps.

Stage times
-----------

From the modification times of each stage's last output; the run started at
12:18.

============================== ========= ===============
stage                          ended     wall time
============================== ========= ===============
synthesis                      12:23     5 min
floorplan                      12:25     2 min
placement                      12:31     6 min
clock tree                     12:37     6 min
global and detailed route      13:45     68 min
post-route repair              13:50     5 min
hold ECO stage                 14:28     39 min
final database and GDS         14:32     4 min
views, 980 ps                  14:39     6 min
sign-off of the base           15:11     32 min
project checks, ECO, views 940 15:43     32 min
sign-off of the revision       16:09     26 min
ECO checks                     16:16     7 min
============================== ========= ===============

Release 1.1's clean rebuild was recorded as 1 h 59 min in all, without
stage times, so the two are not compared stage by stage here. Route and
the hold ECO stage are 107 of the 239 minutes, the two sign-off runs 58.

Hand-off manifests
------------------

``r11_handoff_980.txt`` and ``r11_handoff_940.txt`` are the manifests of
this run. Against run r10's (``r10_handoff_980.txt``,
``r10_handoff_940.txt``, written from a checkout of 24c18ba in run r10's
folder), in both revisions:

- the same checksum: the routed database, DEF, GDS, final netlist, abstract
  LEF, the three Liberty views, the SDC of both modes, the limits and
  sign-off configurations, ``runs/signoff.csv`` and the ECO scripts;
- different: ``runs/README.rst`` and ``runs/eco.rst``, which changed
  between d7b6d7d and 24c18ba (records only);
- different: the three SPEF views. Each is the same size as run r10's and
  differs only in the ``*DATE`` line of its header (checked with ``cmp``
  after dropping the first 12 lines: equal at SS, TT and FF in both
  revisions). The SPEF checksums in a manifest therefore cannot be repeated
  (design review E10, open).

The GDS checksums now repeat (design review E9): run r10's GDS and this
run's are the same file.
