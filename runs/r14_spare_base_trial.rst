Run r14: release 1.4 base with spare cells, working run
=======================================================

We built the release 1.4 base once, from synthesis to the final database
and GDS, on eight threads in ``build/``, with the RTL that holds the size
check and the spare groups of ``flow/spares.tcl``. The flow is commit
d06d871 except that the spare flops were not yet held under ``dont_touch``
(see below). It is a working run: no sign-off verdict comes from it.

Spares
------

Global placement placed 30 groups on the 25 um grid, added 22 where a cell
lay more than 25 um from every group, and 4 more for the control units at
20 um: 56 groups, 896 spares and 224 tie cells. ``make check-spares`` on the
final database::

  spares count: FAIL, 2 faults; 896 spares and 224 ties in 56 groups; spares are 896 of 71570 placed standard cells (1.25%, band 0.8% to 1.5%)
  spares ties: PASS, 1624 spare data inputs on ties of their own group, gate outputs unloaded, gates, ties and tie nets dont_touch
  spares clock: PASS, of 112 spare flops, 112 reach port clk through at most 9 buffers and inverters with no clock gate
  spares chains: PASS, 8 chains of 946, 946, 946, 946, 946, 946, 946, 940 flops (7562 in all), 112 of 112 spare flops each on one chain
  spares distance: PASS, largest 25.6 um (u_maps.g65, group 25), 50th/90th/99th percentiles 11.4/18.2/22.8 um

The two count faults are spare flops that placement's ``repair_design``
resized (``spare_g46_flop_1`` and ``spare_g50_flop_1``, ``SDFHx1_ASAP7_75t_L``
to ``SDFHx2_ASAP7_75t_R``) while fixing slew on their QN nets, and they
stay so at the tree, global route and the final database. The spare flops
carry no ``dont_touch`` because it stops the tree builder. Setting it on them
for the placement repairs and clearing it before the tree stopped
``repair_design`` in CI's placement run::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_g34_flop_1/SE' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net net7023

so that change was taken out, and the resize is open.

Two faults of the first attempts are fixed in d06d871. ``check_constrained``
in the global placement session read the tied D pins as unconstrained once
the tie repair had run (the same pins pass on a fresh load), so it moved to
the start of the placement stage. The chain reorder after the tree removed
every buffer without a load, spare buffers among them (ODB-0362), so it now
keeps ``dont_touch`` cells.

On the database at global placement, before legalization, one flop over a
macro's edge lies 34.6 um from every group. The check is meant for
legalized databases, and the same flop is within 25.6 um once placed.

Timing and hold
---------------

The hold ECO stage's summary (mode ``func``, hold with ``scan_en``
released)::

  stage  corner setup_wns  setup_tns   fail  hold_wns   hold_tns   fail
  after  SS         25.7        0.0      0      28.7        0.0      0
  after  TT        209.0        0.0      0      17.0        0.0      0
  after  FF        302.5        0.0      0       8.3        0.0      0

Placement's worst path is still ``u_parser.in_first`` to the upsampler's
window registers (+2.5 ps at placement, against +1.8 ps in run r13). The
final database holds 1,882 hold cells and hold buffers (1,879 ``HB``
masters), against release 1.3's 2,194. They have not been counted by class
on this run. On run r13's build the rewritten ``scripts/hold_buffers.py``
gives release 1.3's figures, which agree with runs r12 and r13 (2,194 cells,
356 at SI pins)::

  class    stage added   cells  SS   TT    FF   any  none
  memory   all            1646   3  287   914   914   732
  scan_si  all             356  33   68   132   132   224
  data     all             161   2   70   126   127    34
  mixed    all              31   6   11    21    21    10
  all                     2194  44  436  1193  1194  1000

A cell is needed there where taking its own delay off every path through it
leaves an endpoint below +5.7 ps at some corner. Removing two cells of one
chain together is not modelled, and 166 two-cell chains have both counted
as needed at no corner.

Trial sign-off
--------------

A ``signoff run signoff/bolgatanga.toml -j 8`` on this database was started
to find what the spares change in the checks. It had not ended when the
session closed, so it gives no verdict. Of the checks that had reported,
``equiv`` (6 of 6 items, compared with ``scan_en`` = 0, so the spare flops in
the chains are allowed), ``structure`` (the unloaded spare outputs raised
nothing), ``crossings``, ``grid``, ``parasitics``, ``mutants``, ``slack`` (36 of 36), ``electrical``, ``corners``,
``placement``, ``routing``, ``lvs``, ``gatesim`` (24 of 24, the ``size`` case
among the runs), ``power``, ``ir``, ``macros``, ``constrained``,
``exceptions`` and ``sdc`` passed. ``clocks`` failed::

  fail slew/func/TT: 75.886 ps (at most 60), u_upsampler.g_color[1].u_color.bottom_lane0[4]$_SDFF_PP0_/CLK; 18 of 7562 pins over
  fail slew/shift/TT: 75.886 ps (at most 60), u_upsampler.g_color[1].u_color.bottom_lane0[4]$_SDFF_PP0_/CLK; 18 of 7562 pins over

Release 1.3's tree had no such pin. The leaf that drives these 18 sinks has
not yet been read; the next run must find why its slew rose (a spare group
or the changed chain order near the upsampler's lane registers are the
first suspects) before the ``--record`` run. Run r15's record gives the
cause (a leaf 58 um wide) and the fix, and the spare flops' resize was
found there as well.

Stage times
-----------

Synthesis and floorplan 6 min 31 s, global placement and placement 5 min
55 s, clock tree to GDS 1 h 44 min 37 s. The machine ran the helper checks
on up to two threads beside it.
