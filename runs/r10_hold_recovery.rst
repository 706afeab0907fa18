r10: hold cells, hold margins by class and scan chains by leaf
================================================================

Release 1.1's base (run r09) holds 6,766 hold buffers, 9% of its 75,310
placed standard cells: 4,014 reach memory inputs, 2,047 scan SI pins, 306
other register inputs and 398 more than one class. Run r10 takes them back
in the flow with the RTL, the outline, the pins, the macro places and the
chains' membership unchanged, and builds the base and the 940 ps revision
again. Trials were judged at the clock tree and at global route on run r09's
placed database, which run r10 shares: synthesis, floorplan and placement
have the same inputs, and their stamps matched.

Figures by endpoint class come from ``scripts/hold_classes.tcl``, one corner
a session, with scan_en held at 0 and released, and are tabled by
``scripts/hold_classes.py``. Hold buffers and hold cells are the instances
that hold repair names ``hold<N>`` and the hold ECO stage ``hold_eco_<N>``,
whatever their master.

Hold margins by class at global route
-------------------------------------

Run r09 repaired hold at global route with one margin of 10 ps. The gap
between that stage and the extracted database was measured per endpoint:
run r09's repaired global-route database was routed globally again in a
one-corner session with the route stage's settings (the stage's own
incremental global route is not kept in the database), and compared with
run r09's detailed-routed database before any post-route repair, extracted
as sign-off extracts (``eco/before.spef``, whose wires are the same).
A loss is the global-route slack less the extracted slack, with scan_en
released. Endpoints within 20 ps of a miss at global route:

====== ========== ====== ======= ====== ====== ========
corner class      count  worst   p99    p90    median
====== ========== ====== ======= ====== ====== ========
SS     port       12     4.7     4.7    4.4    3.8
SS     scan_si    1      14.4    14.4   14.4   14.4
FF     data       416    8.3     6.9    4.7    0.2
FF     memory     664    17.0    10.2   5.3    0.4
FF     port       100    7.9     7.9    6.1    -9.2
FF     scan_si    4,954  13.7    6.3    2.1    0.6
====== ========== ====== ======= ====== ====== ========

Within 30 ps the worst losses are 11.8 ps (data), 17.0 ps (memory), 7.9 ps
(port) and 13.7 ps (SI) at FF. The memory figure comes from one macro,
``u_maps.g_bank[0].g_color[1].u_map.u_macro``, whose write-data pins lost
11 to 17 ps. The SI pins lose least in the middle of the spread (median
0.6 ps at FF) but not at the tail, so the release 1.1 premise that they gain
holds for most SI pins and not for the worst. The second global route adds
its own noise to each endpoint's figure.

The route stage now repairs memory inputs with 17 ps, SI pins with 14.5 ps
and the other register inputs and ports with 8.5 ps (the worst losses,
rounded up to half a picosecond). The functional endpoints are repaired
first with the SI checks switched off, the memory inputs taking their
larger margin as extra hold uncertainty at the memory clock pins; the SI
pins follow with the D and SE checks switched off.

Trials at the clock tree
------------------------

Each trial ran the clock-tree stage on run r09's placed database on eight
threads. Hold by class is timed on placement parasitics, one corner a
session; setup is the stage's own two-corner figure.

============================== ============== ============== ==============
figure                         r09 as built   hold cells     hold cells,
                                                             chains by leaf
============================== ============== ============== ==============
hold buffers and cells         5,586          2,495          1,700
masters                        BUFx2 (RVT)    HB4xp67 (RVT)  HB4xp67 (RVT)
memory inputs                  3,793          1,351          1,443
SI pins                        1,287          898            103
other register inputs          168            105            125
mixed                          338            141            29
scan hops between leaves       3,415          3,415          511
buffers on those hops          1,581                         110
design area, with macros (um2) 22,908         22,756         22,672
setup WNS, SS (stage)          +39.9          +39.5          +40.1
hold WNS, SS held / released   +18.6 / +5.3   +18.6 / +5.3   +11.3 / +10.6
hold WNS, TT held / released   +10.7 / +10.0  +10.7 / +10.0  +9.2 / +9.2
hold WNS, FF held / released   -1.9 / -1.9    -1.9 / -1.9    -1.1 / -1.1
hold WNS, FF (stage)           +4.3           +4.8           +5.1
============================== ============== ============== ==============

The FF misses of the one-corner sessions are port paths: those sessions
read the SDC before any parasitics, which moves the port delays' reference
against the stage's own session (the stage reads +4.3 to +5.1 ps), and
global route repairs them again. The hold cells alone took the tree's
hold buffers from 5,586 to 2,495; with the chains ordered by leaf, 1,700,
and the hops between leaves fell to 511, the fewest that each chain's
leaves allow. Both changes were kept.

Trials at global route
----------------------

From the tree with hold cells and chains by leaf, the route stage ran to
its repaired global route (``ROUTE_GLOBAL_ONLY=1``) on three threads, with
memory inputs at 17 ps and other functional endpoints at 8 ps, and the SI
margin at 14 ps (trial A) or 8 ps (trial B).

============================== ============== ==============
figure                         A: SI 14 ps    B: SI 8 ps
============================== ============== ==============
setup WNS, SS, before repair   +2.5           +2.5
functional endpoints repaired  235            235
SI endpoints repaired          170            33
hold WNS SS / FF, repaired     +26.5 / +8.0   +19.8 / +8.0
============================== ============== ==============

Trial A's repaired database, routed globally again and timed one corner a
session (the gap measurement's method): 2,105 hold cells, all ``HB4xp67``
but one ``BUFx2`` (1,646 at memory inputs, 273 at SI pins, 155 at other
register inputs, 31 mixed), and hold WNS with scan_en held / released of
+25.1 / +16.8 ps at SS, +18.9 / +16.8 ps at TT and +6.3 / +6.3 ps at FF
(memory inputs +15.3 ps, SI pins +12.3 ps, register inputs +7.7 ps and
ports +6.3 ps at FF).

The SI margin from the worst loss costs 137 cells more than 8 ps, which is
small against what the chains' order saved, so the margins from the worst
losses were kept. Run r09's global route read -10.4 ps of setup before
its repair; the fewer and smaller hold cells left it at +2.5 ps.

Memory clock offset
-------------------

An earlier memory clock would take hold need off the macro inputs, but the
skew check counts the 15 memory clock pins, and the tree is frozen in the
ECO. The headroom at SS on run r09's final database is 80 ps less 63.4 ps,
16.6 ps, and the memories have missed their registers' mean arrival by up
to 18 ps (run r05), so the offset is zero and hold cells carry the whole
need. At run r09's final database the memory clock pins span 230.1 to
290.9 ps at SS, against all sinks from 229.1 to 290.9 ps.

GDS time stamps
---------------

``flow/gds.py`` now writes the library's and the cells' creation and
modification times as zero. Two writes of run r09's final DEF gave one
SHA-256 (720bd80d...); each differed from run r09's GDS in 2,968 bytes, the
time stamps, at the same length (125,980,452 bytes).

The base, run r10
-----------------

The flow with the hold cells, the margins by class, the chains ordered by
leaf, the post-route aim of 8 ps and the memory clock offset at zero ran in
the working build folder on eight threads, from run r09's placed database
(synthesis, floorplan and placement stamps matched, so they were not run
again). ``make cts`` took 5 min 56 s and gave the same reports as the trial
with hold cells and chains by leaf. The hold ECO stage first stopped: its FF
session crashed in the timer (``sta::Properties::getProperty(PathEnd*)``)
while it read setup slack at pins in the loop over the hold paths, which
frees the path ends still in use; with 3 ps of margin in run r09 the list
had been short enough to pass. ``flow/hold_endpoints.tcl`` now copies the
paths out first, and ``make final gds`` ran again from the hold ECO stage
(39 min 7 s).

========================================= ============ =========== ===========
step (the stage's own timing)             setup WNS SS hold WNS SS hold WNS FF
                                          (ps)         (ps)        (ps)
========================================= ============ =========== ===========
tree built                                -46.4        -38.7       -64.9
tree repaired                             +40.1        +10.7       +5.1
global route                              +2.5         +5.7        -1.5
global route, repaired                    +2.5         +26.5       +8.6
routed, extracted                         +30.8        +8.5        +3.1
routed, SDC read again                    +30.8        +11.0       +3.7
26 cells swapped to RVT                   +30.8        +24.0       +7.4
hold ECO stage, 2 delay cells             +30.7        +13.1       +8.0
========================================= ============ =========== ===========

The rows up to the swaps hold ``scan_en`` at 0; the hold ECO row is the
stage's own timing with ``scan_en`` released, one corner a session, where
the two delay cells took the only endpoints within 8 ps at any corner (an
SE pin at +6.4 ps and an SI pin at +7.5 ps, both at FF). Global route
repaired 240 functional endpoints and 252 SI pins. Detailed routing took 7
iterations (16,918, 1,392, 789, 23, 5, 5 and 0 markers). Run r09 had read
-10.4 ps at global route and +23.5 ps routed.

Hold buffers and hold cells of the final database (``make hold-buffers``,
extracted RC, scan_en released; 'needed' as ``scripts/hold_buffers.tcl``
estimates it):

.. code-block:: none

   class       stage          buffers       SS       TT       FF  FF only     none off path
   data        clock tree         125        3        5       73       68       35       17
   data        global route        35        1        1        1        0       26        6
   data        hold ECO             1        0        0        0        0        1        0
   memory      clock tree        1443      486     1145     1396      251       47        0
   memory      global route       203        8      150      174       24       29        0
   mixed       clock tree          29        5       14       26       12        3        0
   mixed       global route         2        0        2        2        0        0        0
   scan_si     clock tree         103        7       45       81       36       22        0
   scan_si     global route       252        5        5       14        9      238        0
   scan_si     hold ECO             1        0        0        1        1        0        0
   all                           2194      515     1367     1768      401      401       23

   by master (buffers and hold cells): BUFx2_ASAP7_75t_R 1, HB1xp67_ASAP7_75t_R 2, HB4xp67_ASAP7_75t_R 2191

========================= ================= ================= ==========
class (fan-out)           run r09           run r10           change
========================= ================= ================= ==========
memory inputs             4,014             1,646             -2,368
SI pins                   2,048             356               -1,692
other register inputs     306               161               -145
mixed                     398               31                -367
all                       6,766             2,194             -4,572
placed standard cells     75,310            70,724            -4,586
========================= ================= ================= ==========

The memory inputs now take 1.5 hold cells a pin (1,646 on 1,088 pins),
needed at FF for 1,570 of them, at TT for 1,295 and at SS for 494. The SI
margin from the worst loss over-fixes: 238 of the 252 SI cells added at
global route are needed at no corner, which trial B's 8 ps margin would
have left out (33 cells). This is listed as open for the next release.

Sign-off
--------

Both configurations were first run with ``--record`` side by side (about 35
and 30 minutes), the csv and views were committed (f8cd80c, d7b6d7d), and
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--release`` then
ran every sign-off step of both revisions in the same folder at commit
d7b6d7d.

============================ ============ ============ ============
figure (signoff, 980 ps)     SS           TT           FF
============================ ============ ============ ============
setup WNS, func              +30.7 ps     +247.7 ps    +310.8 ps
setup WNS, shift (10 ns)     +5,593.0 ps  +5,708.7 ps  +5,771.8 ps
hold WNS, func and shift     +24.8 ps     +14.2 ps     +8.1 ps
============================ ============ ============ ============

Setup and hold TNS are 0 everywhere. The base's verdict with ``--release``:
``SIGNOFF PASS bolgatanga: 31 passed; not applicable: frozen, antenna,
levels``. It holds 70,724 placed standard cells (9,348.1 um2, 56.2%
utilization with the macros), draws 118.0 mW in the workload run (90.1 mW
in the memories, 2.14 mW leakage, 7.94 mW in the clock), and drops 2.52% on
VDD (17.6 mV, at a clock leaf buffer) and 1.67% on VSS. The drop is 0.1
point above run r09's, at the same leaf buffer. The DRC deck's stock
markers fell from 27,275 to 27,045, with none judged. ``make check-clock``
on the final database: insertion 294.5 / 239.9 / 213.2 ps, skew 63.2 /
54.1 / 52.3 ps and port registers within 16.9 / 16.6 / 17.9 ps of the mean
at SS / TT / FF. The scan shift check passes through all eight chains in
their new order.

The 940 ps revision, made again by one round of 24 threshold swaps
(``runs/eco.rst``), signed off with ``--release`` in the same run:
``SIGNOFF PASS bolgatanga_eco: 32 passed; not applicable: antenna,
levels``, with setup +2.0 / +217.5 / +288.8 ps and hold +24.8 / +14.2 /
+8.1 ps at SS / TT / FF, 120.9 mW at 940 ps, and the same clock figures.
Project checks: 6 of 6 on each revision. ``make signoff`` with ``--release``
took 78 min 21 s and ended ``signoff: 5 passed, 0 failed``.

Release 1.2 against release 1.1:

============================== ================= =================
figure                         release 1.1 (r09) release 1.2 (r10)
============================== ================= =================
hold buffers and hold cells    6,766             2,194
placed standard cells          75,310            70,724
cell area (um2)                9,620.4           9,348.1
power at 980 ps (mW)           118.30            117.99
power at 940 ps (mW)           121.25            120.92
FF hold, base / revision (ps)  +5.7 / +5.7       +8.1 / +8.1
SS setup, base / revision (ps) +23.5 / +2.4      +30.7 / +2.0
skew SS / TT / FF (ps)         63.4 / 57.1 /     63.2 / 54.1 /
                               54.9              52.3
IR drop VDD, base (%)          2.42              2.52
SLVT share, base               13.1%             14.0%
ECO cells touched              82 of 3,012       24 of 2,828
============================== ================= =================

Power fell by only 0.3 mW at each period: the memories draw 90.1 mW of
118.0 mW at 980 ps, and the hold buffers that went were on paths that
toggle little. The 9,873 SLVT cells are 14.0% of fewer cells.

Run r10 did not rebuild the release from a clean checkout of its commit
with an empty build folder (design review E1), so the hand-off manifests in
``r10_handoff_980.txt`` and ``r10_handoff_940.txt`` come from this folder.
Run r11 (``r11_clean_rebuild.rst``) is that clean rebuild; it repeated
every figure above and every file of these manifests but the SPEF views,
whose headers carry the date.
