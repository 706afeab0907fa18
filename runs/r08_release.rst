r08: both revisions rebuilt for release 1.0
===========================================

Run r08 rebuilt both revisions from a fresh clone with an empty build folder,
on 8 threads, and checked them for release. The stages through the GDS ran
from commit 198eccc (``make final gds``, 2 h 20 min). The clone was then
moved to commit df8e839, which changed the hand-off views, the Makefile's
sign-off steps, the sign-off configurations and documents, and no input of
a stage up to the GDS, so no stage ran again. ``make signoff`` followed,
and ``make handoff`` after it.

The final database and netlist are byte for byte those of run r07 (SHA-256
``3278806b...`` and ``dd678016...``), so the flow repeats exactly at 8
threads. The GDS differs only by its time stamp. Every figure below equals
run r07's and round 0's.

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS bolgatanga: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF OPEN bolgatanga_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, levels, record

The base's run was ``--release`` (29 minutes, 8 threads). Its ``faults``
caught all five planted faults (536 s), ``rebuilt`` found the committed
LEF, Liberty and SDC equal to the ones rebuilt in this clone, and
``record`` found every main figure equal to ``runs/signoff.csv``. The ECO
revision's run was ``--record``, and the rows it wrote equal the committed
ones. A ``--release`` run of the revision, made in the r07 clone on the same
layout at commit f34244d, ended ``SIGNOFF FAIL bolgatanga_eco (not signed
off): 30 passed; failed: frozen, goals``, since a release allows no open
row.

========================== ======================= =======================
figure (signoff)           980 ps base             940 ps revision
========================== ======================= =======================
setup WNS, SS / TT / FF    +60.1 / +265.8 /        +20.1 / +225.8 /
                           +325.0 ps               +303.0 ps
hold WNS, SS / TT / FF     +18.0 / +11.7 / +5.3 ps +18.0 / +11.7 / +5.3 ps
setup and hold TNS         0                       0
power                      118.3 mW                121.3 mW
static drop VDD / VSS      2.42% / 1.69%           2.51% / 1.75%
judged DRC markers         0 (27,317 stock)        0
router markers             0                       0
========================== ======================= =======================

``make signoff`` was first given ``SIGNOFF_FLAGS="--release --record"``,
which ``signoff`` refuses (a release compares with the record, so the
record is written in a run of its own). The base's run was then made with
``make signoff-run SIGNOFF_FLAGS=--release``, and the other steps of
``make signoff`` ran as given, the ECO revision's with ``--record``.

Project checks and outlook
--------------------------

On the base's final database all six project checks pass (scan shift
through 8 chains of 931 flops, four-state reset, clock, utilization, SLVT
share, latency). The outlook at 940 ps gives setup +20.1 ps at SS and hold
+18.0 / +5.3 ps at SS / FF, with no failing endpoint.

On the revision's final database the six checks of ``make eco-checks``
pass: scan shift, clock (insertion 297.1 / 242.8 / 215.8 ps, skew 62.3 /
56.5 / 54.4 ps, port registers within 21.9 / 18.2 / 16.8 ps at SS / TT /
FF), utilization, SLVT share (13.4% of 75,340 cells), the frozen macros
and the ECO budget (0 of 75,340 cells touched, against 3,013).

``make signoff`` took 61 minutes after the GDS and ended ``signoff: 4
passed, 1 failed``. The failed step is the base's first run, refused for its
flags as described above.

Hand-off
--------

``make handoff`` took 17 seconds once the views were built. Each folder
holds 24 files, and ``sha256sum -c SHA256SUMS`` passes in both. The two
manifests are kept as ``r08_handoff_980.txt`` and ``r08_handoff_940.txt``.
The database, DEF, GDS and netlist have the same checksums in both
revisions. The views, the SDC and the configuration differ.

make signoff-eco
----------------

``make signoff-eco`` then ran as a command of its own in the same clone, at
commit f66f88d, with every stage current. It took 33 minutes and ended
``signoff-eco: 2 passed, 0 failed``:

.. code-block:: none

   SIGNOFF OPEN bolgatanga_eco (not signed off): 30 passed; open: frozen, goals; not applicable: antenna, levels
   eco checks: 6 passed, 0 failed

This time ``record`` compared the revision's figures with the committed rows
and passed 16 of 16. It did not rebuild the base, which ``make signoff`` had
built in the same clone. A ``make signoff-eco`` from a fresh clone would
build it first and take about 3 hours.
