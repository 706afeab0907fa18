r09: the base implemented for 980 ps, and the 940 ps revision by ECO
====================================================================

Release 1.0's base flow repaired against 940 ps, so its base met 940 ps as
built and the ECO had nothing to change (design review D1). Run r09 rebuilt
the base for 980 ps alone and made the 940 ps revision from it by timing ECO.

The stages through the GDS ran in a fresh clone of commit 81f1c4c with an
empty build folder, on 8 threads (``make final gds``, 2 h 9 min 50 s). The
clone then moved to later commits that change the ECO scripts, the views
script, the sign-off configurations, records and documents, and no input of
a stage up to the GDS. The ECO rounds (``make eco-revision``, 9 min 39 s)
and the views of both revisions (``make views-980`` and ``views-940``,
about 10 and 8 minutes) ran at commit 38b0097, and the sign-off runs at
commits 7cfa5e9 and 4029d4b.

What changed
------------

================================ ====================== ======================
setting                          release 1.0            run r09
================================ ====================== ======================
synthesis delay target           940 ps                 980 ps
setup margin, placement repair   40 ps                  0
setup margin, clock-tree repair  40 ps                  40 ps
setup margin, global-route       40 ps                  0
repair
detailed routing starts at       -40 ps global-route    -20 ps global-route
                                 slack                  slack
hold repair after the tree and   keeps setup slack at   keeps 45 ps of setup
at global route                  0 or above             slack, then a second
                                                        pass keeps 0
================================ ====================== ======================

The margins come from run r07's stage figures: the repaired tree read
+40.4 ps, global route -20.6 ps before its repair and +37.6 ps after it, and
the final database +60.1 ps. The clock-tree margin is kept because
placement parasitics read about 38 ps optimistic against the final
database. The mapping does not use the delay target, and the netlist has
65,325 cells as before.

Stage figures
-------------

========================================= ============ =========== ===========
step                                      setup WNS SS hold WNS SS hold WNS FF
                                          (ps)         (ps)        (ps)
========================================= ============ =========== ===========
placement, before repair                  -12.5
placement, repaired                       +1.8
tree built                                -45.3        -48.1       -64.9
tree repaired                             +39.9        +21.0       +4.3
global route                              -10.4        +17.3       -9.5
global route, repaired                    +0.1         +19.6       +8.4
routed, extracted, SDC read again         +23.5        +2.0        -6.0
30 cells swapped to RVT                   +23.5        +13.2       -0.8
hold ECO stage, 1 delay cell              +23.5        +10.9       +5.7
========================================= ============ =========== ===========

The hold ECO row is the stage's own timing with ``scan_en`` released; the
rows above it are two-corner sessions. Detailed routing gained 23.4 ps over
global route, close to run r07's 22.5 ps, so the stop at -20 ps would have
let a base a few picoseconds short at global route go on. Global route had
no overflow, and detailed routing took seven iterations to 0 markers
(16,933, 1,496, 794, 31, 2, 2, 0).

The final database has 75,310 placed standard cells, 13.1% of them SLVT
(run r07: 75,340 and 13.4%), and 6,766 hold buffers (``scripts/hold_buffers.py``;
run r07: 6,759).

.. code-block:: none

   check-vt: PASS, SLVT 13.1% of 75310 cells (LVT 58295, RVT 7183, SLVT 9832), limit 30%

Sign-off of the base
--------------------

``make signoff-run SIGNOFF_FLAGS=--record`` wrote the base's rows of
``runs/signoff.csv`` (38 minutes, beside the ECO revision's ``--record``
run), and after they were committed ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_ECO_FLAGS=--release`` ran every sign-off step of both revisions:

.. code-block:: none

   SIGNOFF PASS bolgatanga: 31 passed; not applicable: frozen, antenna, levels

``faults`` caught all five planted faults, ``rebuilt`` found the committed
views equal to this clone's, and ``record`` found all 16 figures equal to
the committed csv.

========================== ============ ============ ============
figure (signoff)           SS           TT           FF
========================== ============ ============ ============
setup WNS, func            +23.5 ps     +234.7 ps    +327.6 ps
setup WNS, shift (10 ns)   +5,647.1 ps  +5,738.8 ps  +5,788.6 ps
hold WNS, func and shift   +17.6 ps     +13.4 ps     +5.7 ps
mean clock arrival         255.7 ps     204.6 ps     179.0 ps
========================== ============ ============ ============

Setup and hold TNS are 0 in both modes at every corner. The worst setup path
runs from ``u_parser.in_valid`` to the upsampler's window registers, the
worst hold paths are ``scan_in`` to SI pins at SS and TT, and a map
memory's write-data register to the memory's data input at FF. Against run r07 the base gave up 36.6 ps of setup at
SS, as intended, and gained 0.4 ps of hold at FF.

======================== ======================== ========================
figure                   run r07                  run r09
======================== ======================== ========================
static drop VDD / VSS    2.42% / 1.69%            2.42% / 1.69%
power, workload run      118.3 mW                 118.3 mW
cell area                9,624.4 um2              9,620.4 um2
wire length              354,119 um               354,024 um
judged DRC markers       0 (27,317 stock)         0 (27,275 stock)
router markers           0                        0
port registers from mean 21.7 ps                  21.9 ps
======================== ======================== ========================

The project checks pass on the final database: scan shift through all
eight chains, the four-state reset, clock (insertion 297.6 / 243.1 /
216.2 ps and skew 63.4 / 57.1 / 54.9 ps at SS / TT / FF, port registers
within 22.2 ps of the mean), utilization (54.56%), SLVT share (13.1%) and
latency (11 cycles).

Views
-----

``make views`` wrote the views of both revisions, and ``make commit-views``
copied them into ``views/``. A second rebuild of all twelve files in the
same clone, on six threads, gave them byte for byte, so the sorted derate
lines hold (design review D8).

The 940 ps revision
-------------------

Round 0, the base timed at 940 ps, failed at SS on 52 endpoints by 16.5 ps
at worst. Round 1 swapped 82 cells to a faster flavor and reached +2.4 ps
with hold unchanged at every corner (``eco.rst``).

``make signoff``'s ECO steps on round 1 gave ``SIGNOFF PASS
bolgatanga_eco: 32 passed; not applicable: antenna, levels`` with
``--release``, and ``make eco-checks`` passed 6 of 6. ``make signoff`` as a
whole ran 77 min 59 s and ended ``signoff: 5 passed, 0 failed``. ``make
signoff-eco SIGNOFF_ECO_FLAGS=--release``, run on its own afterwards in the
same clone at commit 8eca4b4, which changes only records, ended with the
same verdict and ``signoff-eco: 2 passed, 0 failed`` in 34 min 17 s.

Hand-off
--------

``make handoff`` ran in the same clone at commit d72e4d3, which changes only
records and documents after 4029d4b, in 16 seconds. It wrote 28 files for
each revision, and ``sha256sum -c`` passes in both folders. The manifests
are ``r09_handoff_980.txt`` and ``r09_handoff_940.txt``. The two revisions'
databases, DEF, GDS and netlists differ, since round 1 swapped 82 cells;
their views differ in the period as well.
