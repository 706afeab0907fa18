Run r15: release 1.4 base and 940 ps revision, ``--record`` run
==============================================================

Run r15 is the flow of commit db90aeb in run r14's build folder, with the
synthesis and floorplan of run r14 (their inputs did not change) and every
stage from global placement on run again on eight threads. It fixes the two
faults that run r14 left open, the spare flops resized by placement repair
and the clock slew at TT, and gives the first ``--record`` runs of both
revisions of release 1.4. The clean ``--release`` run is still to come.

Spare flops at the end of a chain
---------------------------------

The two spare flops that placement's ``repair_design`` resized in run r14
(``spare_g46_flop_1`` and ``spare_g50_flop_1``) were the last flops of two
chains. Their groups stand at the east end of their bands, so the stitching
made them the tail, and each QN drove the net to its ``scan_out`` port
buffer 150 um away (``output7108`` at y = 15 um, the flop at y = 165 um).
The resizer fixed that net's slew by sizing its driver up. The stitching at
global placement and the reorder after the tree now move the chain's last
functional flop to its end, so no spare flop drives a long net. Every spare
keeps its master at placement, tree, route and final database::

  check-spares: PASS, 896 spares (1.30%) and 224 ties in 56 groups, farthest cell 25.6 um (build/place/bolgatanga.odb)
  check-spares: PASS, 896 spares (1.26%) and 224 ties in 56 groups, farthest cell 25.6 um (build/cts/bolgatanga.odb)
  check-spares: PASS, 896 spares (1.25%) and 224 ties in 56 groups, farthest cell 25.6 um (build/route/bolgatanga.odb)
  check-spares: PASS, 896 spares (1.25%) and 224 ties in 56 groups, farthest cell 25.6 um (build/final/bolgatanga.odb)

The 940 ps revision's final database passes too (``make eco-checks``).

Clock slew at TT
----------------

Run r14's 18 slow sinks hang on one leaf of the upsampler's frame clock,
``clknet_leaf_26_u_upsampler.frame_clk``. Timed at TT on sign-off's SPEF,
its BUFx16f drives 31 loads with 19 ps of slew, and the slew at a sink 12 um
away is 68 ps after 20 ps of wire delay. The leaf's sinks span 58 by 17 um,
so the wire is resistive (default width on M5 and M6), not the buffer weak.
Neither the spares nor the chain order touch that leaf. A cluster diameter
of 40 um in place of 60 um still left upsampler leaves spanning 73 um and
gave the same extremes of arrival, so it was dropped. The tree stage now
splits each leaf whose sinks span more than 60 um (half perimeter) across
its longer side, and a copy of its buffer on the same parent net drives the
far half. That split 16 leaves. A limit of 45 um split 55 and took the SS
skew at the tree from 83 to 98 ps, because every copy loads its parent net.
``clocks`` passes in both sign-off runs (10 of 10 items), with 57.0 ps at
the worst sink, ``u_upsampler.g_color[2].u_color.param_lane1[3]``, so
the margin is only 3 ps.

Sign-off
--------

The base's first ``--record`` run passed 29 checks and failed ``faults``,
because the ``slvt_swap`` fault's build tried to swap a ``dont_touch`` spare
gate (ODB-0368) and so made no faulty database. The fault builds
``slvt_swap`` and ``touched_cells`` now skip ``dont_touch`` cells (commit
f4c0feb), and the base's second ``--record`` run is listed below. The 940
ps revision's first ``--record`` run began before that commit and passed all
31 checks (``touched_cells`` met no spare among its first 3,100 cells), and
a second one at commit 00edf98 passed the same 31 with the same figures::

  SIGNOFF PASS bolgatanga: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS bolgatanga_eco: 31 passed; not applicable: antenna, levels, record

Sign-off figures (mode ``func``; hold is the same in mode ``shift``):

============================ ==================== ====================
figure                       980 ps base          940 ps revision
============================ ==================== ====================
setup WNS SS / TT / FF       +34.7 / +222.0 /     +2.6 / +189.2 /
                             +293.7 ps            +271.7 ps
hold WNS SS / TT / FF        +22.7 / +14.1 /      +22.7 / +14.1 /
                             +7.8 ps              +7.8 ps
cell area                    9,455.9 um2          9,455.9 um2
workload power               118.38 mW            121.33 mW
wire length                  358,170 um           358,170 um
static drop VDD / VSS        2.21% / 1.71%        2.30% / 1.77%
clock slew at TT             57.0 ps              57.0 ps
cells touched                                     21 of 2,869
============================ ==================== ====================

The 940 ps figures at TT and FF are round 1's own timing (``runs/eco.rst``).
The worst SS path of the base runs from
``u_upsampler.weight_vertical0[5]`` to
``u_upsampler.g_color[0].u_color.param_lane0[7]`` (+34.7 ps). It no longer
starts at ``u_parser.in_first``, which headed release 1.3's worst path.

Clocks and project checks
-------------------------

``make base-checks`` passed 8 of 8 and ``make eco-checks`` 7 of 7 on the
revision's final database (scan, clock, utilization, SLVT share 13.8%,
frozen macros, budget 21 of 2,869, spares). ``make check-clock`` on the base::

  clock SS: PASS, 7577 clock pins, insertion max 304.7 ps mean 263.4 ps, skew 80.0 ps (min 224.7), 163 port registers within 16.4 ps of the mean
  clock TT: PASS, 7577 clock pins, insertion max 250.1 ps mean 210.1 ps, skew 69.3 ps (min 180.8), 163 port registers within 13.8 ps of the mean
  clock FF: PASS, 7577 clock pins, insertion max 223.4 ps mean 183.4 ps, skew 67.3 ps (min 156.1), 163 port registers within 13.2 ps of the mean

The SS skew is at the 80 ps limit with no margin. Its earliest pin is a
memory clock pin (224.7 ps at SS), so it comes from the choice of the
memories' feed nets at the tree stage, which missed their registers' mean
arrival by up to 35 ps at the tree (``FLW-0031``), not from the split
leaves. It is listed as open.

SLVT share 13.8% of 71,740 cells, floorplan utilization 54.52%, scan shift
through all eight chains (7 x 946 and 940 flops) on the final netlist, reset
and latency pass.

G1: the first-beat flag's net
-----------------------------

``make fanout-in-first`` follows ``u_parser.in_first``'s QN net through its
buffers and inverters and asks whether the size verdict's register lies in
its fan-out cone:

=================================== ========= ======== ========================
database                            register  loads    ``size_error`` in cone
=================================== ========= ======== ========================
release 1.2 base (run r13)          SDFHx1    125      no
release 1.3 functional (run r13)    SDFHx1    127      yes, 2 patch cells
release 1.4 base (run r15)          SDFHx4    130      yes
=================================== ========= ======== ========================

In release 1.4 the verdict loads the net from synthesis on (22 loads in the
sequencer, against 15 in release 1.2), and the repairs sized the register
up from the ``SDFHx1`` of the scan netlist. None of the five worst SS paths in sign-off's report passes through it, and round 0 at
940 ps fails at 6 endpoints inside the upsampler, not at 32.

Hold cells
----------

``make hold-buffers`` on run r15's databases (hold cells and hold buffers,
by the class of endpoint that they reach)::

  stage         memory  scan_si  data  port  clock_gate  mixed  none   all
  clock tree      1370      127   160     0           0     26     0  1683
  global route    1617      191   195     0           0     28     0  2031
  routed          1617      191   195     0           0     28     0  2031
  post-route      1617      191   195     0           0     28     0  2031
  hold ECO        1617      193   195     0           0     28     0  2033
  final           1617      193   195     0           0     28     0  2033

  class    stage added   cells  SS   TT    FF   any  none
  memory   all            1617   0  272   803   803   814
  scan_si  all             193  35   76   138   138    55
  data     all             195  40   88   155   155    40
  mixed    all              28   6   13    20    20     8
  all                     2033  81  449  1116  1116   917

Against release 1.3 (2,194 cells, 356 at SI pins, 1,000 needed at no
corner), the SI class fell to 193 and needed at no corner from 224 to 55,
so the margin of 10.5 ps at global route (row G3) does what it should.
The memory class keeps its margin and most of its surplus (814 of 1,617 at
no corner), which is where the remaining hold cells lie.

Stage times
-----------

Global placement and placement 8 min (run r15's first pass), clock tree to
GDS 1 h 57 min 31 s, the 980 ps views 7 min 41 s, the 940 ps rounds 9 min
52 s, the base's ``--record`` runs 33 min 39 s and 32 min 20 s, the revision's
beside the first, the
hold cell count 11 min 14 s on six threads. Synthesis and floorplan were
run r14's (6 min 31 s).
