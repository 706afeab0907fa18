940 ps ECO revision: rounds
===========================

The revision starts from the signed-off base of run r07 (commit e69df21):
its final database and its final netlist, which is the netlist at freeze.
Each round is a script in ``eco/`` that works on the previous round's
database and saves its own under ``build/eco940/``; ``make signoff-eco``
runs them, then ``signoff run signoff/bolgatanga_eco.toml`` and the project
checks on the last round's database. At most 3,013 cells may be touched in
all rounds together: 4% of the base's 75,340 placed standard cells.

Round 0
-------

``eco/round0.sh`` copies the base's final database, netlist and GDS
unchanged (commit 6b8d9f4, in the clone of run r07, after ``make signoff``).
Sign-off at 940 ps (``signoff run signoff/bolgatanga_eco.toml --record``,
27 minutes):

.. code-block:: none

   SIGNOFF FAIL bolgatanga_eco (not signed off): 27 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   error run: frozen.start is the final layout itself
   error eco_touched: this run measured no figure cells_added

========================== ============ ============ ============
figure (signoff, 940 ps)   SS           TT           FF
========================== ============ ============ ============
setup WNS, func            +20.1 ps     +225.8 ps    +303.0 ps
setup WNS, shift (10 ns)   +5,651.3 ps  +5,737.4 ps  +5,786.0 ps
hold WNS, func and shift   +18.0 ps     +11.7 ps     +5.3 ps
========================== ============ ============ ============

- Setup and hold TNS are 0 in both modes at every corner; ``slack`` passes
  36 of 36 items. Port registers sit within 21.7 ps of the mean clock
  arrival, against 47 ps (5% of 940 ps).
- Power at the workload run at 940 ps: 121.3 mW (91.9 mW in the
  memories, 8.3 mW clock, 2.1 mW leakage). Drop: VDD 2.51% (17.6 mV, at
  the same clock leaf buffer as at 980 ps), VSS 1.75%.
- DRC, LVS, routing, ``rtl`` and ``equiv`` against the frozen netlist pass.
- ``frozen`` cannot run: sign-off refuses a final layout that is its start
  unchanged. ``goals`` then fails on the touched-cell bound, whose figures
  come from ``frozen``. Round 0 is not a signed-off revision; the recorded
  figures of this run were not committed.

Instances changed: none (0 of the 3,013 allowed). SLVT share 13.4% of
75,340 cells. Router markers 0; judged DRC markers 0.

Project checks on round 0's database (``make eco-checks``): scan shift,
clock (insertion 297.1 / 242.8 / 215.8 ps, skew 62.3 / 56.5 / 54.4 ps, port
registers 21.9 / 18.2 / 16.8 ps at SS / TT / FF), utilization, SLVT share and
the frozen-macro check (15 macros in place, die and core unchanged) all
pass.

Every class that sign-off judges at 940 ps passes on the unchanged base, so
no round has a timing, electrical, power or layout class to repair. What is
open is how the revision is judged: ``frozen`` wants a layout that differs
from its start.
