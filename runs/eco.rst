940 ps ECO revision: rounds
===========================

The revision starts from the signed-off base: its final database and its
final netlist, which is the netlist at freeze. Each round is a script in
``eco/`` that works on the previous round's database and saves its own under
``build/eco940/``. ``make signoff-eco`` runs them, then ``signoff run
signoff/bolgatanga_eco.toml`` and the project checks on the last round's
database. At most 3,013 cells may be touched in all rounds together, which is
4% of the base's 75,340 placed standard cells.

Round 0 is the only round. The base meets every limit at 940 ps as built, so
no class that sign-off or the project checks judge needs repair, and a
passing class is left untouched.

Round 0
-------

``eco/round0.sh`` copies the base's final database, netlist and GDS
unchanged and times them at 940 ps, one corner a session. It was first run
in the clone of run r07 (commit 6b8d9f4), and sign-off was run on it again
with the pending list and the fault entries of commit f34244d
(``signoff run signoff/bolgatanga_eco.toml --record``, 4 threads).

.. code-block:: none

   SIGNOFF OPEN bolgatanga_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, levels, record

The run took 46 minutes on 4 threads and wrote the revision's rows of
``runs/signoff.csv``. ``faults`` caught both planted faults, and ``rebuilt``
found the committed LEF, Liberty and SDC of the revision equal to the
rebuilt ones.

========================== ============ ============ ============
figure (signoff, 940 ps)   SS           TT           FF
========================== ============ ============ ============
setup WNS, func            +20.1 ps     +225.8 ps    +303.0 ps
setup WNS, shift (10 ns)   +5,651.3 ps  +5,737.4 ps  +5,786.0 ps
hold WNS, func and shift   +18.0 ps     +11.7 ps     +5.3 ps
setup and hold TNS         0            0            0
========================== ============ ============ ============

=================================== =================================
figure                              round 0
=================================== =================================
cells resized                       0
cells Vt-swapped                    0
cells added                         0
cells moved                         0
share of the 4% budget, cumulative  0 of 3,013 (0.0%)
SLVT share                          13.4% of 75,340 cells
router markers                      0
judged DRC markers                  0
power, workload run at 940 ps       121.3 mW (91.9 mW in the memories)
static drop                         VDD 2.51%, VSS 1.75%
port registers from the mean        within 21.7 ps, against 47 ps
=================================== =================================

Every class that sign-off judges passes at 940 ps: slack (36 of 36 items),
clocks, electrical, power, IR drop, DRC, LVS, routing, ``rtl`` and ``equiv``
against the frozen netlist. The project checks on the revision's final
database (``make eco-checks``) pass too: scan shift, clock (insertion
297.1 / 242.8 / 215.8 ps, skew 62.3 / 56.5 / 54.4 ps, port registers 21.9 /
18.2 / 16.8 ps at SS / TT / FF), utilization, SLVT share, the frozen macros
and the ECO budget.

Judging an unchanged revision
-----------------------------

``frozen`` compares the final layout with its start, and it refuses to run
when they are the same layout:

.. code-block:: none

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself

The touched-cell goal takes ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` from ``frozen``, so it fails with it.
A copy of the database under another name gives the same error. Both are
listed in ``signoff/pending`` as ``tool:`` rows, which makes the verdict
SIGNOFF OPEN, and a ``--release`` run, which allows nothing open, fails.
Making a change only so that ``frozen`` has something to compare would touch
a passing class, so the revision stays as it is.

Two project checks stand in for ``frozen``. ``make check-eco-budget``
(``scripts/check_eco_budget.tcl``) counts the cells added, removed, resized
and moved against the base, and compares the flops, the clock tree (its
cells, their places and its sinks), the ports with their pin shapes, and the
die and core. ``make check-frozen-macros`` compares the macros' masters,
origins, orientations and status. On round 0:

.. code-block:: none

   check-eco-budget: PASS, 0 of 75340 cells touched (0 added, 0 removed, 0 resized of which 0 Vt swaps, 0 moved), budget 3013; 7448 flops, 743 clock tree cells, 7463 clock sinks, 160 ports; flops, clock tree, ports, pins, die and core unchanged
   check-frozen-macros: PASS, 15 macros keep their master, origin, orientation and status, and the die and core are unchanged

Each fails on a planted fault (``[[fault]]`` entries ``touched_cells`` and
``moved_macro`` in the revision's configuration): 3,100 cells swapped to RVT
gives "3100 cells touched, over the budget of 3013", and a macro moved by
0.27 um gives "1 differences from the base".
