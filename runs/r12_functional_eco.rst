Run r12: release 1.3, the thumbnail size check as a functional ECO
==================================================================

Run r12 is the working run of release 1.3. It reused run r10's build folder,
whose base database the release 1.2 manifest describes, and built on it the
patched synthesis, the functional ECO, the 980 ps functional revision's
views and sign-off, the 940 ps rounds from that revision, and their views
and sign-off, each sign-off with ``--record``. The clean run of the release
commit is still to be made (design review F3).

The base is release 1.2's
-------------------------

``make check-base-identity`` compared the base's final files and views with
the run r11 hand-off manifest (``runs/r11_handoff_980.txt``), and the SPEF
views below their header with ``runs/r11_spef_body_980.txt``::

    check-base-identity: layout/bolgatanga.odb equal (dbdccf91e2bf01c75da6bbf36c41e918d69f1fcd3581c28e48012deb93273941)
    check-base-identity: layout/bolgatanga.gds equal (1e62f5d8d39bc5cf23e1df3b1bd9231b7e71eacb12ad36034ea6ab0b0995f18f)
    check-base-identity: layout/bolgatanga.v equal (eedd10d88dade680fb7f47e1ffe81ed908e8fa3d7abd529e374e02f84bd227b1)
    check-base-identity: views/bolgatanga_SS.spef equal below its header (eeb165e363401cccdd11bdd0c597e17c2eae58f6dd9c321b1d70920f073894be)
    check-base-identity: PASS, the base is release 1.2's

All 13 items were equal (database, DEF, GDS, netlist, LEF, three Liberty
views, two SDC views, three SPEF bodies). The SPEF views are now 33 bytes
shorter, since the views stage writes the header's date empty (E10).

Size case on release 1.2's RTL
------------------------------

The new bench case ``size`` was run once on the unpatched RTL (the bench of
``make bench``, ``build/bench/bolgatanga_tb +case=size``). It stops at the
watchdog at the first weight data beat behind a one-beat thumbnail of
height 0, because that thumbnail's estimate never ends::

    ERROR cycle 251836, segment 1: watchdog: case not finished after 251836 cycles
    case size: 605 beats sent, 0 lost in resets, 128 pixel and 474 status beats checked, 251836 cycles
    BENCH FAIL

On the patched RTL all twelve runs pass (``make fix-bench``), and
``tests/cases`` regenerates byte for byte from the patched generator (``make
fix-check-cases``) as from the base's for its own eleven cases (``make
check-cases``).

Finding the patch
-----------------

``eco/fix/netlist_patch.py`` compared the patched synthesis (65,250 cells,
7,450 flops) with the base's final database (70,739 cells in Liberty). Run on
the base's own synthesis against the same database, it found no changed
register, no changed gate or macro input and no changed output. On the
patched synthesis it found 41 changed registers and 2 new ones::

    registers: 7450 patched, 7448 base, 41 changed, 2 added, 0 removed
    patch: 109 logic cells and 2 flops to add, 41 register inputs to reconnect
    estimate: 178 cells touched (111 added, 67 removed)

The changed registers are the estimator's ``start``, ``running`` and
``param_bank``, the sequencer's ``estimate_running``, ``closed_bank`` (which
synthesis merged with ``estimate_bank``) and both bank valid bits, the
capture's ``width``, ``height`` and ``last_column`` (17 bits), and bit 6 of
the status FIFO's 16 entries and of its head. The new flops are
``u_estimator.u_capture.kept_good`` and ``u_sequencer.size_error``.

A first version matched nets by their random signature alone. On its patch
the trial sign-off found a path of -104 ps at placement into ``param_bank``,
because the size compare had been joined to a net of the configuration
decode (``u_config.g449``) that equals ``thumb_height[3]`` except during a
write of that register, a case that the random values never reached; and it
missed the status FIFO's bit 6, whose only difference is a read of one
register index. Nets are now matched by signature and by the set of
sources in their cone, half of the patterns give each register word a small
number, and every register that a new register reaches counts as changed.
The patch grew from 80 to 109 cells, and ``equiv`` proved it.

Building, placing and routing it
--------------------------------

``eco/fix/functional.tcl`` ran on the base's final database with eight
threads::

    [INFO FLW-0153] 109 logic cells and 2 flops added, 41 register inputs reconnected
    [INFO FLW-0154] 67 cells without a load swept
    [INFO FLW-0165] u_estimator.u_capture.kept_good$_SDFFE_PP0P_: clock leaf clkbuf_leaf_7_clk_regs, chain after u_estimator.u_capture.open$_SDFFE_PP0P_
    [INFO FLW-0165] u_sequencer.size_error$_SDFFE_PP0P_: clock leaf clkbuf_leaf_126_clk_regs, chain after u_sequencer.estimate_running$_SDFFE_PP0P_
    [INFO FLW-0167] 3423 fillers taken out around 111 new cells
    [INFO FLW-0168] 0 delay cells on 47 endpoints of the patch
    [INFO FLW-0169] 238 nets routed again

The 67 swept cells are the old cones' gates (u_config 30, u_estimator.u_capture
25, u_sequencer 6, u_estimator 5) and one placement buffer. On placement
parasitics the 47 endpoints of the patch had at least +18.4 ps of hold
(``u_sequencer.size_error`` SI) and +75.4 ps of setup at SS
(``u_estimator.running``), so no delay cell was added. The legalizer moved
only the new cells, by at most 9.1 um. The 238 nets include the two clock
leaves and the two scan enable nets that the new flops joined.

The detailed router reworked the whole design in its first pass and left
1,022 markers, mostly shorts and end-of-line keep-outs on M2 and M3 where
the ripped nets crossed their old neighbours; three more passes took them to
89, 38 and 0. It took 32 min of the stage's 40. The database of the same
stage in a trial had the same checksum, so the stage repeats.

Stage times: patched synthesis 5.7 min, patch 1.9 min, functional stage
39.8 min, final stage 3.6 min, GDS 0.5 min (50.4 min in all, ``make
fix-final``).

Cells touched
-------------

``frozen`` passes with the 67 removed cells and the two new clock sinks
listed under ``except``, and its figures give 111 added, 67 removed, 0
resized and 0 moved, 178 in all against the goal of 707 (1% of 70,724),
the same as the estimate written before the change. ``make check-fix-touched``
counts the same from the two databases.

Sign-off of the functional revision
-----------------------------------

``make signoff-fix-run SIGNOFF_FIX_FLAGS=--record`` (48 min 48 s, ``-j 8``)::

    PASS  equiv        6 of 6 items passed, 268 s
    PASS  frozen       7 of 7 items passed
    PASS  faults       2 of 2 items passed, 665 s
    SIGNOFF FAIL bolgatanga_fix (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

The run began while ``views/980`` still held release 1.2's views, because
two copies of the views step had been started in this session (one of them
the sign-off step's own prerequisite), so ``rebuilt`` compared the new
views with the old ones (``clk`` capacitance 12.31 against 12.46 fF at FF,
and the SDC). Once ``views/980`` held the new views, ``signoff run
signoff/bolgatanga_fix.toml --only rebuilt`` passed, 6 of 6, and a second
``make signoff-fix-run SIGNOFF_FIX_FLAGS=--record`` of the same database
(30 min 47 s) gave ``SIGNOFF PASS bolgatanga_fix: 31 passed; not applicable:
antenna, levels, record`` with the same recorded figures. Every other check
of the first run passed, among them ``rtl`` against the patched RTL, ``gatesim`` with
the ``size`` case on the final netlist, ``mutants`` (30 of 30, 18 of 20 in
control; survivors 97 and 105 are release 1.2's 96 and 104), ``coverage``
(100% of lines, 99.3% of branches), and both faults: ``other_base`` makes
``make check-base-identity`` print ``layout/bolgatanga.v differs`` and
``gated_new_sink`` makes ``make check-clock`` print ``clock new sinks:
FAIL``.

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 1.2, run r10)
     - functional revision (run r12)
   * - setup WNS SS / TT / FF (ps)
     - +30.7 / +247.7 / +310.8
     - +18.2 / +232.7 / +309.5
   * - hold WNS SS / TT / FF, both modes (ps)
     - +24.8 / +14.2 / +8.1
     - +22.7 / +15.7 / +7.2
   * - IR drop VDD / VSS
     - 2.52% / 1.67%
     - 2.52% / 1.67%
   * - workload power
     - 117.99 mW
     - 118.00 mW
   * - standard-cell area
     - 9,348.1 um2
     - 9,351.5 um2
   * - placed standard cells, flops
     - 70,724, 7,448
     - 70,768, 7,450
   * - clock insertion SS / TT / FF (ps)
     - 294.5 / 239.9 / 213.2
     - 294.8 / 240.2 / 213.4
   * - clock skew SS / TT / FF (ps)
     - 63.2 / 54.1 / 52.3
     - 63.2 / 54.1 / 52.3

The worst setup path at 980 ps now starts at ``u_parser.in_first`` and runs
through its buffered net (``u_parser.g6``), which also takes the patch's
verdict mux, to the upsampler's window registers (+18.2 ps at SS). ``make
fix-checks`` passed 6 of 6: scan shift through all eight chains (two chains
one flop longer, 932), the clock check with both new sinks on ungated leaves
(9 buffers from ``clk``, no gate), utilization, SLVT 14.0% of 70,768 cells,
the frozen macros, and the touched-cell count::

    check-eco-budget: PASS, 178 of 70724 cells touched (111 added, 67 removed, 0 resized of which 0 Vt swaps, 0 moved), budget 707; ...; 178 estimated before the change, 2 flops added

The 940 ps revision
-------------------

The rounds now start from the functional revision's final database, whose
70,768 placed standard cells give a budget of 2,830 cells. Round 0 at 940 ps
failed at 32 endpoints at SS (WNS -21.8 ps, TNS -317.4 ps): 29 from
``u_parser`` to ``u_upsampler`` and 3 inside the upsampler, against 5
endpoints and -9.3 ps on release 1.2's base. Of the 20 worst paths that
round 0 reports, 19 start at ``u_parser.in_first``, whose buffered net the
patch's verdict mux now also loads; at 980 ps such a path sets the worst
slack, 12.5 ps lower than the base's.

Round 1's first attempt swapped 52 cells, 6 of them upsampler flops, and
reached +2.0 ps, but hold at TT fell from +15.73 to +14.32 ps with
``scan_en`` held (a path from ``scan_in[6]``) and from +11.96 to +10.55 ps
released. Every port path lost the same 1.41 ps: the input external delay
moved from 189.24 to 187.83 ps, because the swapped flops' clock pins moved
the mean clock arrival that the port delays count from. A larger hold guard
chose the same 52 cells, since no swapped cell is on those paths. The round
now tries logic cells alone after the first attempt; with a guard of 10 ps
it swapped 51 cells (49 LVT to SLVT, 2 RVT to LVT) and reached +2.1 ps at SS
with hold unchanged at every corner and state.

``make signoff-eco-run SIGNOFF_ECO_FLAGS=--record`` (26 min 52 s)::

    SIGNOFF PASS bolgatanga_eco: 31 passed; not applicable: antenna, levels, record

Setup +2.1 / +220.0 / +287.5 ps at SS / TT / FF, hold +22.7 / +15.7 /
+7.2 ps in both modes, IR drop VDD 2.62% and VSS 1.73%, workload power
120.93 mW, ``frozen`` with no change to logic, ports, pins, pin order,
outline or clock tree, and ``eco_touched`` 51 of 2,830. ``make eco-checks``
passed 6 of 6.

Left open
---------

- The clean release run of the release commit (F3) and its manifests.
- Setup at SS is +2.1 ps at 940 ps; round 1 stops at 2 ps.
- Control mutants 97 and 105 of the patched RTL (96 and 104 of release
  1.2) survive; the specification argues that no port sequence shows them,
  and the wrapper check of the second is undecided (E7).
- A thumbnail of width 0 still writes its beats into the thumbnail store.
- F6 (the SI margin's over-fix) waits for a rebuilt base.
