940 ps ECO revision: rounds
===========================

In release 1.4 the revision starts from the base's final database and final
netlist, which is the netlist at freeze, as in releases 1.1 and 1.2. In
release 1.3 it started from the 980 ps functional revision, which carried
the thumbnail size check. Each round is a script in
``eco/`` that works on the previous round's database and saves its own under
``build/eco940/``. ``make signoff-eco`` runs them, then ``signoff run
signoff/bolgatanga_eco.toml`` and the project checks on the last round's
database. Timing in the round rows is the round's own, one corner a session
on extracted RC with sign-off's via resistances and the SDC read between two
reads of the SPEF, which matched sign-off within 0.01 ps in run r07
(``r07_correlation.txt``). The sign-off rows are ``signoff``'s.

Release 1.4 (run r15)
---------------------

The base of run r15 holds 71,740 placed standard cells, spares and their
ties included, so at most 2,869 cells may be touched in all rounds
together. The rounds ran in run r15's build folder (``make eco-revision``,
9 min 52 s with round 1's GDS).

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS / TNS at SS, func (ps)
     - hold WNS SS / TT / FF, scan_en held (ps)
     - hold WNS SS / TT / FF, scan_en released (ps)
     - resized
     - Vt-swapped
     - added, removed, moved
     - budget used
     - router markers
     - sign-off
   * - 0
     - -5.3 / -14.8, 6 endpoints
     - +22.7 / +14.1 / +7.8
     - +22.7 / +14.1 / +7.8
     - 0
     - 0
     - 0, 0, 0
     - 0 of 2,869
     - 0
     - not a revision
   * - 1
     - +2.6 / 0
     - +22.7 / +14.1 / +7.8
     - +22.7 / +14.1 / +7.8
     - 0
     - 21
     - 0, 0, 0
     - 21 of 2,869 (0.7%)
     - 0 (nothing routed)
     - see run r15's record

Round 0 failed at 6 endpoints at SS, all inside the upsampler, where release
1.3's functional revision failed at 32. None starts at ``u_parser.in_first``, which release 1.3's
failures did. That register is an ``SDFHx4`` in this base (an ``SDFHx1`` in
release 1.3), and its net carries the size verdict's load from synthesis on
(run r15's record). Round 1's first attempt (guard 10 ps, flops
allowed) swapped 21 cells from LVT to SLVT, 12 flops and 9 logic cells, and
left hold at every corner as in round 0, so it stands. No spare was touched::

    [INFO FLW-0145] before: WNS -5.26 ps, TNS -14.85 ps, 12 endpoints below 2.0 ps
    [INFO FLW-0147] after: WNS 2.57 ps, TNS 0.00 ps, 0 endpoints below 2.0 ps, 21 cells swapped, 0 skipped for hold
    check-eco-budget: PASS, 21 of 71740 cells touched (0 added, 0 removed, 21 resized of which 21 Vt swaps, 0 moved), budget 2869

Release 1.3 (run r12)
---------------------

The functional revision of run r12 holds 70,768 placed standard cells, so at
most 2,830 cells may be touched in all rounds together. The rounds ran in
run r12's build folder (``make eco-revision``, 14 min for round 1 with its
two attempts).

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS / TNS at SS, func (ps)
     - hold WNS SS / TT / FF, scan_en held (ps)
     - hold WNS SS / TT / FF, scan_en released (ps)
     - resized
     - Vt-swapped
     - added, removed, moved
     - budget used
     - router markers
     - sign-off
   * - 0
     - -21.8 / -317.4, 32 endpoints
     - +22.7 / +15.7 / +7.2
     - +10.9 / +12.0 / +6.8
     - 0
     - 0
     - 0, 0, 0
     - 0 of 2,830
     - 0
     - not a revision
   * - 1
     - +2.1 / 0
     - +22.7 / +15.7 / +7.2
     - +10.9 / +12.0 / +6.8
     - 0
     - 51
     - 0, 0, 0
     - 51 of 2,830 (1.8%)
     - 0 (nothing routed)
     - SIGNOFF PASS with ``--record``

Round 0 failed at 32 endpoints at SS, 29 from ``u_parser`` to
``u_upsampler`` and 3 inside the upsampler, where release 1.2's base failed
at 5: the patch loads the buffered ``in_first`` net, which starts those
paths. Round 1's first attempt (guard 10 ps, flops allowed) swapped 52
cells, 6 of them flops, and reached +2.0 ps, but hold at TT fell to +14.32 ps
held and +10.55 ps released, because the swapped flops moved the mean clock
arrival that the port delays count from by 1.41 ps (every input port path
lost the same). The second attempt (guard 10 ps, logic cells only) swapped
51 cells, 49 LVT to SLVT and 2 RVT to LVT, and stands:

.. code-block:: none

    [INFO FLW-0145] before: WNS -21.83 ps, TNS -317.37 ps, 38 endpoints below 2.0 ps
    [INFO FLW-0147] after: WNS 2.13 ps, TNS 0.00 ps, 0 endpoints below 2.0 ps, 51 cells swapped, 15 skipped for hold
    check-eco-budget: PASS, 51 of 70768 cells touched (0 added, 0 removed, 51 resized of which 51 Vt swaps, 0 moved), budget 2830

Release 1.2 (run r10)
---------------------

The revision was made again from run r10's base, which holds 70,724 placed
standard cells, so at most 2,828 cells may be touched in all rounds
together. The rounds ran in the working build folder of run r10 (``make
eco-revision``, 12 min 14 s) with the scripts of release 1.1 unchanged.

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS / TNS at SS, func (ps)
     - hold WNS SS / TT / FF, scan_en held (ps)
     - hold WNS SS / TT / FF, scan_en released (ps)
     - resized
     - Vt-swapped
     - added, removed, moved
     - budget used
     - router markers
     - sign-off
   * - 0
     - -9.3 / -21.3, 5 endpoints
     - +24.8 / +14.2 / +8.1
     - +13.1 / +10.4 / +8.0
     - 0
     - 0
     - 0, 0, 0
     - 0 of 2,828
     - 0
     - not a revision
   * - 1
     - +2.0 / 0
     - +24.8 / +14.2 / +8.1
     - +13.1 / +10.4 / +8.0
     - 0
     - 24
     - 0, 0, 0
     - 24 of 2,828 (0.8%)
     - 0 (nothing routed)
     - SIGNOFF PASS, also with ``--release``

Round 0 failed at 5 endpoints at SS, where release 1.1's round 0 failed at
52:

.. code-block:: none

   failing setup endpoints at SS by start and end unit
        3  u_upsampler -> u_upsampler
        2  u_parser -> u_upsampler

From release 1.1's 1.3 to 1.4 swaps per failing endpoint, about 7 cells
were expected. Round 1 took 10 endpoints below 2 ps in six iterations and
swapped 24 cells (17 logic and 7 flops, LVT to SLVT); 10 candidates were
refused for hold. The first guard (10 ps) held, and no hold WNS moved at
any corner in either state of ``scan_en``.

.. code-block:: none

   [INFO FLW-0145] before: WNS -9.27 ps, TNS -21.34 ps, 10 endpoints below 2.0 ps
   [INFO FLW-0147] after: WNS 2.00 ps, TNS 0.00 ps, 0 endpoints below 2.0 ps, 24 cells swapped, 10 skipped for hold
   hold guard 10 ps

``make check-eco-budget`` counts 24 of 70,724 cells touched (24 resized, all
Vt swaps), budget 2,828, with flops, clock tree, ports, pins, die and core
unchanged.

Sign-off of round 1, first with ``--record`` (beside the base's) and, after
its rows were committed, with ``--release`` inside ``make signoff``:

.. code-block:: none

   SIGNOFF PASS bolgatanga_eco: 32 passed; not applicable: antenna, levels

``frozen`` passed all six items (logic, ports, pins, pin order, outline,
clock tree) with ``cells_resized`` 24 and no cell added, removed or moved,
and the touched-cell goal read 24 against 2,828.

============================ ============ ============ ============
figure (signoff, 940 ps)     SS           TT           FF
============================ ============ ============ ============
setup WNS, func              +2.0 ps      +217.5 ps    +288.8 ps
setup WNS, shift (10 ns)     +5,593.0 ps  +5,708.7 ps  +5,771.8 ps
hold WNS, func and shift     +24.8 ps     +14.2 ps     +8.1 ps
============================ ============ ============ ============

Setup and hold TNS are 0 everywhere. At 940 ps the workload draws 120.9 mW
(91.9 mW in the memories; release 1.1: 121.2 mW), and the static drop is
2.62% on VDD (18.3 mV) and 1.73% on VSS. The project checks on the round's database (``make
eco-checks``) pass: scan shift through all eight chains, clock (the same
figures as the base), utilization, SLVT share 14.0% (9,897 of 70,724),
frozen macros and the ECO budget (24 of 70,724 touched, budget 2,828).

Release 1.1 (run r09)
---------------------

The rows below are release 1.1's, kept as history. The revision started
from the signed-off base of run r09, whose 75,310 placed standard cells
allowed 3,012 touched cells. All figures are from the clean clone of run
r09.

Rounds
~~~~~~

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS / TNS at SS, func (ps)
     - hold WNS SS / TT / FF, scan_en held (ps)
     - hold WNS SS / TT / FF, scan_en released (ps)
     - resized
     - Vt-swapped
     - added, removed, moved
     - budget used
     - SLVT share
     - router markers
     - sign-off
   * - 0
     - -16.5 / -206.4, 52 endpoints
     - +17.6 / +13.4 / +5.7
     - +10.9 / +8.9 / +5.7
     - 0
     - 0
     - 0, 0, 0
     - 0 of 3,012
     - 13.1%
     - 0
     - not a revision
   * - 1
     - +2.4 / 0
     - +17.6 / +13.4 / +5.7
     - +10.9 / +8.9 / +5.7
     - 0
     - 82
     - 0, 0, 0
     - 82 of 3,012 (2.7%)
     - 13.2%
     - 0 (nothing routed)
     - SIGNOFF PASS, also with ``--release``

Setup at TT and FF passes with a wide margin in every round (round 1:
+220.0 and +305.9 ps), and mode ``shift`` runs at 10 ns.

Round 0
~~~~~~~

``eco/round0.sh`` copies the base's final database, netlist and GDS
unchanged and times them at 940 ps at SS, TT and FF (``eco/timing.tcl``).
At SS 52 endpoints fail, by 16.5 ps at worst and 206.4 ps in all:

.. code-block:: none

   failing setup endpoints at SS by start and end unit
       48  u_parser -> u_upsampler
        4  u_upsampler -> u_upsampler

The 48 are the upsampler's window registers, loaded on a beat that the
parser's ``in_valid`` flop marks. Its enable fans out to every window bit
through the upsampler's decode and two buffer trees, and one of them is a
``BUFx3`` (LVT) that drives 30 fF in 124 ps. The launching flop at the
southwest corner also sees its clock about 50 ps later than the capturing
window registers (269.3 against 217.7 ps at SS). The four others are the upsampler's own parameter sums.

Before round 1 the cells needed were estimated from the trials below, which
needed 1.3 to 1.4 swaps per failing endpoint. For 52 endpoints that is about
70 cells, 2.3% of the budget.

Round 1
~~~~~~~

``eco/round1.sh`` swaps threshold flavors at SS (``eco/vt_swap.tcl``): on
each endpoint with less than 2 ps of slack, the cell with the longest stage
delay on its worst path steps one flavor faster, RVT to LVT or LVT to SLVT,
and the step stands only if the slack through the cell improves. Clock gates
and the clock tree are not touched. A cell is taken only if its hold slack
at every corner, with ``scan_en`` released, is at least 10 ps above round
0's hold WNS there. The result is timed at SS, TT and FF, and the round
stands only if hold at every corner and in both states of ``scan_en`` is
no worse than round 0's; otherwise the swaps are chosen again with a 20 ps
and then a 30 ps guard.

.. code-block:: none

   [INFO FLW-0145] before: WNS -16.51 ps, TNS -206.39 ps, 77 endpoints below 2.0 ps
   [INFO FLW-0147] after: WNS 2.39 ps, TNS 0.00 ps, 0 endpoints below 2.0 ps, 82 cells swapped, 0 skipped for hold
   hold guard 10 ps

   threshold swaps in this round: 82
           7 flop L -> SL
          73 logic L -> SL
           2 logic R -> L

The first guard held, and no hold WNS moved at any corner. The swaps change only implant layers, so no
cell moved and no wire was rerouted, and the round's GDS is streamed again
from its DEF. ``make check-eco-budget`` counts 82 touched cells (82 resized,
all Vt swaps), the same as ``frozen``'s ``cells_resized``, with flops, clock
tree cells and places, clock sinks, ports, pins, die and core unchanged.
The round took 9 min 39 s with round 0.

Sign-off of round 1, first with ``--record`` (30 minutes, beside the
base's) and, after its rows were committed, with ``--release`` inside
``make signoff``:

.. code-block:: none

   SIGNOFF PASS bolgatanga_eco: 32 passed; not applicable: antenna, levels

``frozen`` passed all six items (logic, ports, pins, pin order, outline,
clock tree) with ``cells_resized`` 82 and no cell added, removed or moved,
and the touched-cell goal read 82 against 3,012. ``equiv`` proved all 7,448
registers and 78 outputs equal to the frozen netlist. ``faults`` caught the
moved macro and the 3,100 extra swaps, and ``rebuilt`` found the committed
940 ps views equal to the rebuilt ones.

============================ ============ ============ ============
figure (signoff, 940 ps)     SS           TT           FF
============================ ============ ============ ============
setup WNS, func              +2.4 ps      +220.0 ps    +305.9 ps
setup WNS, shift (10 ns)     +5,651.5 ps  +5,738.0 ps  +5,788.9 ps
hold WNS, func and shift     +17.6 ps     +13.4 ps     +5.7 ps
============================ ============ ============ ============

Setup and hold TNS are 0 everywhere. At 940 ps the workload draws 121.2 mW
(91.9 mW in the memories), the static drop is 2.51% on VDD (17.6 mV) and
1.75% on VSS, and the port registers lie within 21.9 ps of the mean clock
arrival against 47 ps. The project checks on the round's database (``make
eco-checks``) pass: scan shift through all eight chains, clock (the same
figures as the base), utilization, SLVT share 13.2% (9,912 of 75,310),
frozen macros and the ECO budget.

Trials
~~~~~~

The scripts were tried before the base was rebuilt, on the final database
left in the working build folder by a development run of release 1.0's
flow. Timed at 940 ps it missed by 20.0 ps at SS (TNS -102.7 ps, 12
failing endpoints, all in the upsampler), with hold at +20.3, +9.2 and
+1.8 ps at SS, TT and FF. These trials are not rounds of the revision.

============================ ======== ========== ========== ======= ===============
trial                        period   WNS before WNS after  swaps   hold after
============================ ======== ========== ========== ======= ===============
round 1 script               940 ps   -20.0 ps   +10.3 ps   16      unchanged
swap session alone           920 ps   -40.0 ps   +2.2 ps    47      not timed
============================ ======== ========== ========== ======= ===============

On the 940 ps trial, ``signoff run --only frozen,goals`` with a trial
configuration passed ``frozen`` (6 of 6 items) and counted
``cells_resized`` 16, the same as ``make check-eco-budget``. The trials
found two faults in the swap session, both fixed before round 1: the
timer's running worst slack read a few hundred picoseconds low after a swap
while every path read right, so the session sums WNS and TNS from the
paths, and a clock-pin query freed the paths still in use, so they are
copied out first.
