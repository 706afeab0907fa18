r07: the 980 ps base signed off
===============================

One ``make signoff`` on 8 threads, from a fresh clone of commit f830ec6 with
an empty build folder, ended with SIGNOFF PASS in modes ``func`` and
``shift`` at SS, TT and FF, every project check passing and the 940 ps
outlook. While the route stage ran, the clone was moved to commit e69df21,
which changed the post-route session (see below) and added scripts outside
the flow; the post-route stage and all after it ran from e69df21, and no
input of an earlier stage differs between the two commits. The run took
2 h 56 min (10,572 s), the project checks and the outlook included. ``signoff run
signoff/bolgatanga.toml --record`` then ran on the same final database and
wrote ``runs/signoff.csv``.

What changed
------------

Hold ECO stage
  Stage ``eco`` (``flow/hold_eco.sh``) now runs between the post-route repair
  and the fill, with its own database (``build/eco/bolgatanga.odb``). It
  extracts the post-route database, and lists at SS, TT and FF, one corner
  a session, each endpoint within 3 ps of a hold miss, in mode ``func`` with
  ``scan_en`` released, which times the shift paths with the same minimum
  port delays as mode ``shift``. Each listed endpoint whose setup slack at
  SS is at least 60 ps gets a delay cell (HB1xp67, RVT) on its data pin;
  only the new cells move, the changed nets lose their wires and are routed
  incrementally, and the result is extracted and timed again. A session in
  mode ``shift`` itself is not used, since with ``scan_en`` held at 1 the
  platform's clock gate views pass no clock edge in OpenSTA and the gated
  registers would go untimed.

Port-delay reference in the flow's sessions
  The SDC takes as reference of every port delay the register clock pin
  nearest the mean clock arrival, chosen when the SDC is read. The flow's
  sessions read the SDC before the wires were known, and the post-route
  session with SS and FF loaded together, so they chose another pin than
  sign-off, which chooses on extracted RC at one corner. The hold ECO
  stage and the outlook now read the SPEF before the SDC and again after
  it, one corner a session; the post-route repair reads the SDC again after
  the SPEF. The clock-tree and route stages are unchanged.

Stage figures
-------------

The first four rows, the routing iterations and the routed setup equal run r06's.

============================== ============ =========== ===========
step                           setup WNS SS hold WNS SS hold WNS FF
                               (ps)         (ps)        (ps)
============================== ============ =========== ===========
tree built                     -15.4        -48.1       -64.9
tree repaired                  +40.4        +21.0       +4.3
global route                   -20.6        +17.3       -9.5
global route, repaired         +37.6        +19.6       +8.4
routed, extracted (route)      +60.1        -0.8        -7.5
post-route, SDC read again     +60.1        +1.9        -4.9
27 cells swapped to RVT        +60.1        +13.1       -1.0
============================== ============ =========== ===========

The first four rows and the routed setup are two-corner sessions as before;
the last two read the SDC again after the SPEF. Run r06's post-route repair
read FF hold -7.8 ps before its swaps and -4.5 ps after 32 swaps, with the
SDC read only before the SPEF.

Global route has no overflow; detailed routing took seven iterations to 0
markers (16,979, 1,508, 760, 10, 4, 4, 0), as in run r06.

The hold ECO stage (``build/eco/summary.txt``; mode ``func``, hold with
``scan_en`` released, one corner a session):

.. code-block:: none

   stage  corner setup_wns  setup_tns   fail  hold_wns   hold_tns   fail    listed
   before SS         60.1        0.0      0      11.2        0.0      0         0
   before TT        265.8        0.0      0       5.5        0.0      0         0
   before FF        326.2        0.0      0      -1.1       -1.1      1         1
   after  SS         60.1        0.0      0      11.2        0.0      0         0
   after  TT        265.8        0.0      0       9.6        0.0      0         0
   after  FF        325.0        0.0      0       4.5        0.0      0         0
   delay cells: 1, skipped endpoints: 0, listed within 3 ps before, below 0 ps after
   [INFO DRT-0199]   Number of violations = 0.

``images/routed.png`` shows this stage's database, which is the final
database before the fill. The one endpoint listed is the SI pin of chain 3's first flop
(``u_maps.g_bank[0].g_color[0].u_map.rdata[36]``), fed from ``scan_in[3]``,
which run r06 missed by 1.1 ps. The stage took 25 minutes, 16 of them in
the incremental detailed route. The final database has 80,706 instances
and 532,766 fillers.

Sign-off
--------

``signoff run signoff/bolgatanga.toml`` in the clean run:

.. code-block:: none

   SIGNOFF PASS bolgatanga: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================== ============ ============ ============
figure (signoff)           SS           TT           FF
========================== ============ ============ ============
setup WNS, func            +60.1 ps     +265.8 ps    +325.0 ps
setup WNS, shift (10 ns)   +5,651.3 ps  +5,737.4 ps  +5,786.0 ps
hold WNS, func and shift   +18.0 ps     +11.7 ps     +5.3 ps
mean clock arrival         255.6 ps     204.6 ps     179.1 ps
========================== ============ ============ ============

Setup and hold TNS are 0 in both modes at every corner: no endpoint fails.
The worst hold paths are ``scan_in[5]`` to an SI pin at SS, a QN-to-SI
shift path at TT, and ``s_axis_tdata[37]`` to ``u_parser.in_data[37]`` at
FF.

Burn-down by class, against run r06 (both from ``signoff``):

=================== ================================== ================================== =======================================
class               r06                                r07                                cause and fix
=================== ================================== ================================== =======================================
setup               +60.1 ps SS, TNS 0                 +60.1 ps SS, TNS 0                 unchanged
hold                -1.1 ps FF on 1 endpoint;          +5.3 ps FF, +11.7 TT, +18.0 SS;    C1 and C2: the hold ECO stage put a
                    +5.6 TT, +13.2 SS                  TNS 0                              delay cell on the missed SI pin; the
                                                                                          post-route repair, reading the port
                                                                                          delays as sign-off does, swapped 27
                                                                                          cells (was 32)
slew, capacitance   pass                               pass: slew 0.296 ns of 0.32 at     unchanged
                                                       SS, 15.2 fF of 23.0 at FF
clocks              skew 60.2 ps, port registers       skew 60.2 ps, port registers       unchanged
                    21.7 ps, clock-pin slew 50.4 ps    21.7 ps, clock-pin slew 50.4 ps
routing             0 markers, opens, shorts           0 markers, opens, shorts           unchanged
DRC (kit deck)      0 judged markers                   0 judged markers                   unchanged
LVS                 pass                               pass                               unchanged
IR                  VDD 2.42%, VSS 1.69%               VDD 2.42%, VSS 1.69%               unchanged
power               118.3 mW                           118.3 mW                           unchanged
rtl                 pass, 375 points on random runs    pass, 375 points on random runs    unchanged
structure           pass                               pass                               unchanged
placement           pass                               pass: taps within 12.4 um          unchanged
grid                pass                               pass                               unchanged
goals               2 goals pass                       3 goals pass: die 42,214 um2       the lock added the outline goal
                                                       (at most 42,215)
=================== ================================== ================================== =======================================

The record check passed against run r06's figures before they were
renewed: the main figures moved by less than 2%. ``signoff run
signoff/bolgatanga.toml --record``, on the same final database with its own
output folder, then wrote ``runs/signoff.csv`` (22 minutes):

.. code-block:: none

   figures: bench_pixels_per_cycle=2 bench_estimator_cycles=7.1605e+05 synth_cells=65325 die_area_um2=42214 core_area_um2=40451 cell_area_um2=9624.4 wire_length_um=3.5412e+05 power_mw=118.33 period_ns=0.98 setup_slack_ns=0.060081 hold_slack_ns=0.005275 timed_endpoints=32150 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bolgatanga: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Project checks
--------------

All six pass on the final database:

.. code-block:: none

   scan shift: PASS, 8 chains and 7448 flops, 1027 shifts, every scan_out after its chain length with its parity, every flop in place
   check-reset: PASS, 3 seeds, 0 files replaced
   clock SS: PASS, 7463 clock pins, insertion max 297.1 ps mean 262.1 ps, skew 62.3 ps (min 234.8), 164 port registers within 21.9 ps of the mean
   clock TT: PASS, 7463 clock pins, insertion max 242.8 ps mean 209.7 ps, skew 56.5 ps (min 186.3), 164 port registers within 18.2 ps of the mean
   clock FF: PASS, 7463 clock pins, insertion max 215.8 ps mean 183.5 ps, skew 54.4 ps (min 161.4), 164 port registers within 16.8 ps of the mean
   check-utilization: PASS, floorplan utilization 54.56% (limits 53 to 55%), outline height:width 1.1954 (1.2 within 1%)
   check-vt: PASS, SLVT 13.4% of 75340 cells (LVT 58034, RVT 7183, SLVT 10123), limit 30%
   check-latency: PASS, CURVE_ITERATIONS 3, latency 3*3+2 = 11 cycles (limit 18), 11 of 11 bench runs passed with 155398 pixel beats at that latency

The clock figures equal run r06's: the stage changed no clock cell.

940 ps outlook
--------------

``make outlook`` times the final database at 940 ps in mode ``func``, one
corner a session, now with the SPEF read before and after the SDC:

.. code-block:: none

   corner period  setup_wns   setup_tns setup_fail
   SS     940         20.1         0.0          0
   corner period  hold_wns    hold_tns  hold_fail
   SS     940         18.0         0.0          0
   corner period  setup_wns   setup_tns setup_fail
   FF     940        303.0         0.0          0
   corner period  hold_wns    hold_tns  hold_fail
   FF     940          5.3         0.0          0

The routed base meets 940 ps at SS with 20.1 ps of setup to spare and no
failing endpoint, and hold at SS and FF, as read in the flow. Run r06's
outlook read -5.4 ps of hold at FF on the scan-in path, which the hold ECO
stage mended; its sessions also chose the port delays' reference pin
before the wires were known.

Flow against sign-off (C2)
--------------------------

``scripts/correlate_timing.py`` took sign-off's 20 worst setup and 20 worst
hold endpoints at SS, TT and FF in mode ``func`` (``timing/func/*/sta.tsv``
of this run) and timed them in five session variants on the same final
database; the full table is in ``r07_correlation.txt``. The largest
difference from sign-off over each set (ps):

.. code-block:: none

   corner check     stage   reread   single  ordered    final
   SS     setup      0.01     0.01     0.01     0.01     0.01
   SS     hold       2.79     0.12     5.89     0.01     0.01
   TT     setup         -        -     3.38     0.00     0.00
   TT     hold          -        -     3.36     0.01     0.01
   FF     setup      5.65     1.62     7.52     0.01     0.01
   FF     hold       2.16     1.26     3.11     0.01     0.01

- ``stage``: SS and FF in one session, the SDC read before the SPEF, the
  platform's extraction without via resistance (the clock-tree, route and,
  until this run, post-route stages).
- ``reread``: as ``stage``, with the SDC read again after the SPEF (the
  post-route repair now).
- ``single``: one corner a session, the SDC read before the SPEF.
- ``ordered``: one corner, the SPEF read before and after the SDC.
- ``final``: as ``ordered``, with sign-off's via resistances (the hold ECO
  stage and the outlook).

Paths between registers agree to 0.01 ps in every variant; what moves is
the port paths, through the reference pin of their delays. With the SPEF
read first and one corner loaded, the flow's slack equals sign-off's on
all 120 rows. Sign-off's via resistances change nothing above 0.01 ps.
With two corners loaded, reading the SDC again leaves the reference pin
chosen over both corners, within 1.6 ps of sign-off here. Worst hold over
all endpoints, sign-off against ``final``: SS 17.98/17.98, TT 11.70/11.70,
FF 5.28/5.28 ps.

On run r05's final database and sign-off run the same table read
(``stage``, ``single``, ``ordered``, ``final``): SS hold 13.68, 9.88, 0.01,
0.01; TT hold -, 7.05, 0.01, 0.01; FF setup 19.66, 13.20, 0.00, 0.00; FF hold
15.58, 10.69, 0.01, 0.01 ps. There the stage sessions read FF hold on the
parser's input paths up to 15.6 ps above sign-off, which is why run r06's
outlook and sign-off disagreed on the scan-in path.

Hold buffers (C3)
-----------------

``scripts/hold_buffers.py`` on the final database, with the hold ECO
stage's extraction, one corner a session, mode ``func`` with ``scan_en``
released. A buffer's class is what its fan-out reaches; it is needed at a
corner when an endpoint whose worst hold path runs through it would miss
hold without the delay of the hold buffers on that path. That is an
estimate: taking the buffers out would also change loads and wires.

.. code-block:: none

   class       stage          buffers       SS       TT       FF  FF only     none off path
   data        clock tree         168        9      105      148       43       17        3
   data        global route       138        2       45       71       26       62        5
   memory      clock tree        3793     2622     3737     3775       38       18        0
   memory      global route       214      145      194      212       18        2        0
   mixed       clock tree         338      267      323      338       15        0        0
   mixed       global route        61       53       60       60        0        1        0
   scan_si     clock tree        1286      508      789      984      195      302        0
   scan_si     global route       760      148      258      299       41      461        0
   scan_si     hold ECO             1        0        0        1        1        0        0
   all                           6759     3754     5511     5888      377      863        8

- The 6,759 hold buffers are 8.4% of the 80,706 instances. 4,007 (59%)
  feed memory inputs, whose 50 ps hold time needs them at every corner:
  2,767 are needed even at SS.
- 2,047 feed scan SI pins, the QN-to-SI shift paths between neighbouring
  flops. 763 of them are needed at no corner by this estimate, most of
  them added at global route with 10 ps in hand.
- 306 feed functional D pins and 399 a mix of classes.
- 377 are needed at FF alone; 863 at none of the three corners.

Side experiments on this run's floorplan
----------------------------------------

Repair margin (C5)
  A copy of the flow with ``repair_target`` at 980 ps (no margin) ran from
  synthesis to global route on 4 threads. Synthesis and global placement
  came out identical to this run's. After repair:

  ================= ================= ================= =================
  stage             setup WNS SS      SLVT cells        cells
                    940 / 980 target  940 / 980 target  940 / 980 target
  ================= ================= ================= =================
  placement         +40.1 / +1.8      9,245 / 9,137     67,828 / 67,827
  clock tree        +40.4 / +0.5      9,912 / 9,742     74,139 / 74,106
  global route      +37.6 / +0.2      10,123 / 9,788    75,339 / 75,308
  ================= ================= ================= =================

  At global route the margin costs 335 SLVT cells (13.4% against 13.0% of
  the cells), 31 cells and 6 um2 of the 22,999 um2 design area.

Placement density (C6)
  Global and detailed placement at a density of 0.45 instead of 0.60, on
  3 threads from this run's floorplan: wires at placement 323,200 against
  286,632 um (+12.8%), 68,769 against 67,828 cells after repair, 22,393
  against 22,315 um2, setup WNS +39.8 against +40.1 ps, SLVT 9,244 against
  9,245 cells. ``flow/ir_estimate.tcl`` read VDD 0.86% against 0.87% and VSS
  0.90% against 0.91%.
