Bolgatanga-LLE integration notes
================================

Bolgatanga-LLE sits in the ISP between the DMA reader and the blend stage. It
takes frames, their thumbnails and configuration packets on one AXI4-Stream
input, and gives enhanced pixels and status beats on one AXI4-Stream output,
two pixels per cycle in and out. These notes cover what the SoC and the host
software must do to use it. The port behaviour is specified in the interface
document, and the formats and registers in the specification.

Revisions
---------

Two revisions are delivered. The 980 ps base serves the current stepping at
1.02 GHz, and the 940 ps revision serves the next stepping at 1.064 GHz,
which eight 3840x2240 cameras need. Both carry the thumbnail size check
(``STATUS`` bit 6, see the specification's ordering rules) and the
frame-end wait at a frame's first beat in their RTL, and both hold 58 groups
of spare cells for later metal-only fixes (see Spare cells below). The 940 ps revision is made from
the base in timing ECO rounds on the routed database, with at most 4% of the
base's placed standard cells touched and logic, flops, macros, pins,
outline, clock tree and spares frozen. One round of 26 threshold swaps
brought it to 940 ps. A swap changes only a cell's implant layers, so both
deliverables have the same placement, wires, pins and clock tree, and their
GDS differ only in the flavor of those 26 cells.

==================================== ========================= =====================
figure                               980 ps base               940 ps revision
==================================== ========================= =====================
``clk`` in mode ``func``             980 ps (1.02 GHz)         940 ps (1.064 GHz)
input budget (45%)                   441 ps                    423 ps
output budget on ``m_axis`` (40%)    392 ps                    376 ps
sign-off configuration               ``bolgatanga``            ``bolgatanga_eco``
setup WNS at SS                      +28.8 ps                  +2.2 ps
hold WNS at SS / FF, both modes      +26.3 / +4.8 ps           +26.3 / +4.8 ps
power in the workload run            118.7 mW                  121.6 mW
static drop VDD / VSS                2.11% / 1.67%             2.19% / 1.71%
cells touched                                                  26 of 2,911 allowed
==================================== ========================= =====================

The figures are sign-off's, from run r19, the clean release run of release
1.5 (commit e745fae), which signed off both revisions with ``--release``. Between the two
revisions, the constraints and timing views differ (the SDC of mode
``func`` and the three Liberty models), and so do the database, GDS and
netlist in the 26 swapped cells. Mode ``shift`` is the same in both, and it
times every register, the ones behind the clock gates included.

Clock and reset
---------------

The block has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Both pins sit within 10 um of the southwest corner of the block,
where the ISP's clock spine ends, and the block's own clock root is placed at
that corner.

Port budgets count from the mean clock arrival at the block's registers, so
the neighbouring stages must see the clock with that insertion delay. The
table gives the arrivals on the extracted final layout with a
``BUFx4_ASAP7_75t_L`` driving ``clk``, as the SDC assumes (``make
check-clock``, run r19). Both revisions have the same tree.

====== ============ ========= ======= =========================
corner mean arrival insertion skew    port registers, from mean
====== ============ ========= ======= =========================
SS     281.2 ps     313.9 ps  77.3 ps within 23.9 ps
TT     224.8 ps     253.4 ps  65.5 ps within 19.1 ps
FF     196.7 ps     224.5 ps  61.1 ps within 17.6 ps
====== ============ ========= ======= =========================

The limits are 350 ps of insertion, 80 ps of skew, and port registers within
5% of the period of the mean (49 ps at 980 ps, 47 ps at 940 ps). The
Liberty models leave the clock's driving cell out, because the SoC times
its own driver, so their arcs start at the ``clk`` pin with no slew. At a
sample register this takes 20 ps off the arrival at SS (253.4 against
273.9 ps, run r12) and 8 ps at FF.

``rst_n`` must be driven synchronously to ``clk`` and held low for at least
4 cycles with the clock running. After it rises, ``s_axis_tready`` comes up
by itself (see the interface document, section Input handshake), so the DMA
reader only needs to respect the handshake. Reset keeps the weight memory
contents but marks both map banks invalid.

Port timing
-----------

The budgets are given in the interface document, section Ports. The input
stream, ``s_axis_tready``, ``rst_n`` and the scan inputs get 45% of the
period outside the block, and ``m_axis`` and ``scan_out`` 40%, each counted
from the mean clock arrival above. For example, the blend stage gets 40% of
the period (392 ps at 980 ps, 376 ps at 940 ps) from that mean arrival for
the wire and its own input logic up to its first register. The budgets
assume a ``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on each output.
In mode ``shift`` every port has 40% of 10 ns. Minimum delays are 0.

Blend stage
-----------

A pixel beat taken at the input at edge T is loaded into the output register
at edge T+11 and is on ``m_axis`` in the following cycle, for
``CURVE_ITERATIONS`` = 3. The delay is the same for every pixel beat, and the
blend stage's delay line for the original pixels must match it. The
latency is ``3*CURVE_ITERATIONS + 2`` in general, and software can confirm
the setting from the ``ID`` register (``0x4C4C4503`` for three iterations).

``m_axis`` has no ready, so the blend stage must accept a beat in every cycle
in which ``m_axis_tvalid`` is high. Beats with ``m_axis_tuser[1:0]`` = 3 are
status beats for the host, not pixels, and must be routed away or dropped
before the blend. They only use slots that no pixel needs, so they never
delay a pixel.

Scan
----

``scan_en`` and ``scan_in[7:0]`` are on the west edge and ``scan_out[7:0]``
on the east edge. Mode ``func`` holds ``scan_en`` at 0. For scan shift the
tester holds it at 1 with ``clk`` at 10 ns (100 MHz), which also opens every
clock gate. The SDC of mode ``shift`` leaves ``scan_en`` free, so that the
registers behind the clock gates and the ``scan_en`` net are timed as well
(specification, section Clocks, reset, modes and test).
The chains are stitched by location after global placement, so the RTL and
the synthesized netlist tie ``scan_out`` to 0. After the clock tree is built,
each chain is ordered again within its own flops by leaf clock net, so the
order of the flops in each chain is the one that the final netlist gives.

=================== =============================================
chains              8, from ``scan_in[n]`` to ``scan_out[n]``
flops per chain     946 in chains 0 to 6, 944 in chain 7 (7,566)
shifts for a load   946
polarity            not inverting
=================== =============================================

Every flop shifts through its inverting output, so a chain inverts when it
has an odd number of flops. All eight have an even number, and
``scan_out[n]`` gives the bit that entered chain n as many shifts earlier as
the chain has flops. ``make check-scan`` shifts a pattern through every chain
of the final netlist, measures each chain's delay and polarity, and checks
each flop's place in its chain. The figures are those of release 1.5's final
netlist (run r19), which both revisions share.

Power
-----

The supplies ``VDD`` and ``VSS`` are M9 straps, which are the LEF's supply
pins. Signals use M1 to M7, and M8 and M9 carry only power. The static drop
was computed with the SoC's bumps over the block taken as VDD and VSS each
on a 50 um grid, offset by 25 um, with 16 um pads, and the grid fed at four
points on the rail's M9 strap under each pad. The feed points are listed in
``signoff/bolgatanga.power.toml``, generated by ``flow/power_sources.tcl``
from the floorplan. Each 256x64 memory draws 3 mW and the 2048x39 5 mW at
full access, and the logic draws what the workload run gives at the typical
corner.

The block's limit is 3% per rail, and it uses at most 2.19% (VDD at
940 ps). The drop in the SoC's grid and package above the M9 pins comes on
top, so the SoC's own budget must leave the block its 3%.

Programming rules
-----------------

The host must keep to these rules. The block does not check them.

* ``STEP_X`` and ``STEP_Y`` at most 8192. Centre-aligned sampling of a frame
  at least 8 times the thumbnail in each direction gives such steps.
* ``PHASE_X`` and ``PHASE_Y`` between -65536 and 0 (-1.0 to 0.0).
* ``THUMB_WIDTH`` from 1 to 60 and ``THUMB_HEIGHT`` from 1 to 34. A
  thumbnail of size 0 is not allowed, because its estimate would never
  finish, and every later thumbnail and weight write would wait for it.
* ``FRAME_WIDTH`` even.
* Weights and ``LAYER_SHIFT`` written before the first thumbnail. Writes
  during an estimate are legal but wait for it, so they apply to the next
  thumbnail.
* No frame started inside a thumbnail (between its first and last beat).
  Such a thumbnail is dropped and gets no estimate.

For centre-aligned sampling the step is ``round(65536 * thumbnail size /
frame size)`` and the phase ``step/2 - 32768``, which gives the reset values
for 3840x2160 frames and a 60x34 thumbnail.

Bring-up
--------

1. Hold ``rst_n`` low for at least 4 cycles and release it.
2. Read ``ID`` to check the block and its ``CURVE_ITERATIONS``.
3. Program the geometry (``FRAME_WIDTH``, ``FRAME_HEIGHT``, ``STEP_*``,
   ``PHASE_*``) and the thumbnail size, unless the reset values fit.
4. Load the weights with one weight write packet from word 0 (448 data beats
   cover layers 1 to 7) and write the seven ``LAYER_SHIFT`` registers.
5. Send the first thumbnail, then frames and thumbnails in the normal order
   (thumbnail N+1, frame N, thumbnail N+2, frame N+1).
6. Check that every configuration beat got its status beat, and read
   ``PIXEL_ERRORS`` and ``FRAME_ERRORS``.

Frame 0 after reset passes through unchanged, because no map set is valid at
its first beat. Frame 1 is the first to be enhanced, with the maps of the
thumbnail sent before frame 0.

Error counters
--------------

Both counters are 16 bits, saturate at 65,535 and are cleared only by reset.
The pixels keep flowing whatever the counters show.

================== ================================================ ==========================================
counter            counts                                           usual cause
================== ================================================ ==========================================
``PIXEL_ERRORS``   pixel beats outside a frame, beats past the      ``FRAME_WIDTH`` differs from the DMA's
                   programmed width, lines that end short           line length, or a lost first-beat mark
``FRAME_ERRORS``   frames ended early by a frame's or a             ``FRAME_HEIGHT`` differs from the DMA's,
                   thumbnail's first beat, frames started while     a frame was cut short, or a frame followed
                   their map set was still being computed           a cut frame too soon
================== ================================================ ==========================================

Pixels outside a frame, past the width or in a frame without valid maps pass
with ``a = 0``, that is unchanged.

Spare cells
-----------

From release 1.4 each hand-off package carries ``layout/spares.txt``, the
spare list of its final database, written by ``scripts/spare_list.tcl``: one
line per spare or tie cell with its name, master, group, legalized origin in
um, orientation and role, and for a tie cell the net that it drives. A
metal-only fix picks the group nearest the logic that it changes, takes the
gates it needs from that group, disconnects their inputs from the group's
tie nets and wires them into the fix. Spare flops are already clocked from
the ungated branch and stitched into a chain, so a fix that uses one moves
only its D pin from the tie net, and scan still shifts through it. New loads
on a critical net are best driven through a spare buffer. After the fix the
changed nets are routed again incrementally and the revision is signed off
again with a ``[frozen]`` table that keeps ``base_layers``.

Decap cells are not placed. The kit gives them no Liberty and no tool here
analyses dynamic drop, so their effect could not be measured, and the free
sites are kept for later ECOs.

Hand-off
--------

``make handoff`` writes one folder for each deliverable,
``build/handoff/bolgatanga_980`` and ``build/handoff/bolgatanga_940``. Each
has a ``MANIFEST.txt`` that lists every file with its size and SHA-256, and
a ``SHA256SUMS`` for ``sha256sum -c``.

=================================== ================================================
file                                contents
=================================== ================================================
``layout/bolgatanga.odb``, ``.def`` routed and filled database
``layout/bolgatanga.gds``           GDS of the final layout
``layout/bolgatanga.v``             final netlist, with scan, hold buffers and hold cells
``views/bolgatanga.lef``            abstract, signal pins on M4, supply pins on M9
``views/bolgatanga_SS.lib``, TT, FF timing models, one corner a session, without
                                    the clock's driving cell
``views/bolgatanga_SS.spef``, TT,   parasitics extracted with sign-off's via
FF                                  resistances
``views/bolgatanga_func.sdc``,      constraints as read, port delays' reference pin
``_shift.sdc``                      resolved
``signoff/``                        limits, bump feed points and the revision's
                                    sign-off configuration
``scripts/``                        hold ECO stage, outlook timing and ECO rounds
``runs/``                           runs table, ECO rounds and sign-off's record
=================================== ================================================

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics, and each corner differs by its Liberty. The LEF, Liberty and SDC
of both revisions are also kept in the repository under ``views/980`` and
``views/940``, and sign-off checks that a rebuild gives the same files.

Rebuilding
----------

Each of these works from a clean checkout:

* ``make signoff`` builds the base from synthesis to GDS, signs it off with
  its project checks, builds the 940 ps revision by timing ECO rounds on the
  base's final database, and signs that off with its own checks. A failing
  step does not stop the later ones.
* ``make signoff-eco`` runs the 940 ps revision's part, building what it
  starts from first if needed.
* ``make handoff`` writes the two hand-off folders.
* ``make commit-views`` copies the rebuilt LEF, Liberty and SDC into
  ``views/`` after a change that moves them.

The flow runs on eight threads, and its results repeat exactly only at a
fixed thread count.

Reading the runs table
----------------------

``runs/README.rst`` has one row per run: the stage reached, setup WNS and
TNS, hold WNS, global-route overflow, DRC markers and area. The record of
each run that decided something sits beside it, and ``runs/eco.rst`` lists
the ECO rounds with WNS and TNS per mode and corner and the cells changed
by kind. ``runs/signoff.csv`` is sign-off's own record of the main figures
of each configuration. Every figure quoted here and in the README names the
run that made it.
