Runs
====

Each row is a run that decided something. Timing is at the SS corner with
maximum RC, mode ``func``, 980 ps, 30 ps setup uncertainty and 5% derates
(10% on the macros), with ideal clocks before the tree. Cells are counted in
the synthesized netlist. The records below the table give the cause and the
fix, and ``images/`` holds the layout pictures of release 1.5's base, drawn by
``make images`` (``scripts/spare_image.py``) with the 58 spare groups marked
in red: ``placed.png`` from the placed DEF, ``routed.png`` from the final
DEF, and each at a smaller width. The rounds of the 940 ps ECO
revision are in `eco.rst <eco.rst>`_.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - r01
     - f3353cf
     - synthesis, 4 iterations
     - 
     - 
     - 
     - 
     - 
     - 11,082 cells
     - 89,609
     - `r01_first_synthesis.rst <r01_first_synthesis.rst>`_
   * - r02
     - 3a2ddb6
     - synthesis, 3 iterations
     - 
     - 
     - 
     - 
     - 
     - 8,214 cells
     - 66,138
     - `r02_trial_placement.rst <r02_trial_placement.rst>`_
   * - r03
     - 3a2ddb6
     - detailed placement, 3 iterations
     - +41.7
     - 0
     - not run
     - not run
     - not run
     - 40,451 core, 55.0% used
     - 66,138
     - `r02_trial_placement.rst <r02_trial_placement.rst>`_

   * - r04
     - 4380802
     - global route, detailed route running
     - +38.5 (SS, global route)
     - 0
     - +5.6 SS, +4.8 FF
     - 0
     - 4 (detailed route, iteration 4 on)
     - 57% used
     - 75,609 placed
     - `r04_clock_tree_and_route.rst <r04_clock_tree_and_route.rst>`_

   * - r05
     - 963a20d
     - GDS and full sign-off, both modes
     - +20.0 (SS, signoff)
     - 0
     - +1.8 FF, +20.3 SS (signoff)
     - 0
     - 0 router; 153 deck markers in 2 grid rules
     - 56.7% used
     - 66,123
     - `r05_first_full_pass.rst <r05_first_full_pass.rst>`_
   * - r05, 940 ps
     - 963a20d
     - final database timed at 940 ps
     - -20.0 (SS), 12 endpoints fail
     - 
     - 
     - 
     - 
     - 
     - 
     - `r05_first_full_pass.rst <r05_first_full_pass.rst>`_
   * - r06
     - 4383dfc
     - clean ``make signoff``: GDS, sign-off in both modes, project checks
     - +60.1 (SS, signoff)
     - 0
     - -1.1 FF on 1 endpoint, +13.2 SS (signoff)
     - 0
     - 0 router; 0 judged deck markers
     - 56.9% used
     - 65,325
     - `r06_clean_signoff.rst <r06_clean_signoff.rst>`_
   * - r06, 940 ps
     - 4383dfc
     - final database timed at 940 ps
     - +20.1 (SS), 0 endpoints fail
     - 0
     - -5.4 FF on 1 endpoint
     - 
     - 
     - 
     - 
     - `r06_clean_signoff.rst <r06_clean_signoff.rst>`_
   * - r07
     - e69df21
     - clean ``make signoff`` with the hold ECO stage: GDS, sign-off in both modes, project checks
     - +60.1 (SS, signoff)
     - 0
     - +5.3 FF, +11.7 TT, +18.0 SS (signoff), TNS 0
     - 0
     - 0 router; 0 judged deck markers
     - 56.9% used
     - 65,325
     - `r07_base_signed_off.rst <r07_base_signed_off.rst>`_
   * - r07, 940 ps
     - e69df21
     - final database timed at 940 ps
     - +20.1 (SS), 0 endpoints fail
     - 0
     - +18.0 SS, +5.3 FF, 0 endpoints fail
     - 
     - 
     - 
     - 
     - `r07_base_signed_off.rst <r07_base_signed_off.rst>`_
   * - r08
     - df8e839
     - clean ``make signoff`` and ``make handoff``, both revisions; base ``--release``
     - +60.1 at 980 ps, +20.1 at 940 ps (SS, signoff)
     - 0
     - +5.3 FF, +11.7 TT, +18.0 SS (signoff), TNS 0
     - 0
     - 0 router; 0 judged deck markers
     - 56.9% used
     - 65,325
     - `r08_release.rst <r08_release.rst>`_
   * - r09
     - 81f1c4c, 4029d4b
     - base implemented for 980 ps from a clean clone; ``signoff --release``
     - +23.5 at 980 ps (SS, signoff)
     - 0
     - +5.7 FF, +13.4 TT, +17.6 SS (signoff), TNS 0
     - 0
     - 0 router; 0 judged deck markers
     - 56.8% used
     - 65,325
     - `r09_base_for_980.rst <r09_base_for_980.rst>`_
   * - r09, 940 ps
     - 38b0097, 4029d4b
     - ECO round 1 on the base: 82 threshold swaps; ``signoff --release``
     - -16.5 in round 0, +2.4 after round 1 (SS, signoff)
     - -206.4 in round 0, 0 after
     - +5.7 FF, +13.4 TT, +17.6 SS (signoff), TNS 0
     - 0
     - 0 router; 0 judged deck markers
     - 
     - 82 of 75,310 cells touched
     - `eco.rst <eco.rst>`_

   * - r10
     - df0f156, f8cd80c, d7b6d7d
     - base with hold cells, hold margins by class and chains by leaf;
       ``signoff --release``
     - +30.7 at 980 ps (SS, signoff)
     - 0
     - +8.1 FF, +14.2 TT, +24.8 SS (signoff), TNS 0
     - 0
     - 0 router; 0 judged deck markers
     - 56.2% used
     - 65,325; 70,724 placed, 2,194 hold buffers and cells
     - `r10_hold_recovery.rst <r10_hold_recovery.rst>`_
   * - r10, 940 ps
     - f8cd80c, d7b6d7d
     - ECO round 1 on the new base: 24 threshold swaps; ``signoff --release``
     - -9.3 in round 0, +2.0 after round 1 (SS, signoff)
     - -21.3 in round 0, 0 after
     - +8.1 FF, +14.2 TT, +24.8 SS (signoff), TNS 0
     - 0
     - 0 router; 0 judged deck markers
     - 
     - 24 of 70,724 cells touched
     - `eco.rst <eco.rst>`_
   * - r11
     - d7b6d7d
     - clean rebuild of release 1.2, both revisions, ``make signoff`` with
       ``--release`` and ``make handoff`` (3 h 58 min 37 s)
     - +30.7 at 980 ps, +2.0 at 940 ps (SS, signoff)
     - 0
     - +8.1 FF, +14.2 TT, +24.8 SS (signoff), TNS 0
     - 0
     - 0 router; 0 judged deck markers
     - 56.2% used
     - 65,325; 70,724 placed
     - `r11_clean_rebuild.rst <r11_clean_rebuild.rst>`_
   * - r12
     - 34ec381
     - release 1.3 working run: functional ECO on run r10's base, both
       deliverables signed off with ``--record``
     - +18.2 at 980 ps, +2.1 at 940 ps (SS, signoff)
     - 0
     - +7.2 FF, +15.7 TT, +22.7 SS at 980 ps (signoff), TNS 0
     - 0
     - 0 router; 0 judged deck markers
     - 56.2% used
     - 65,235 patched synthesis; 70,768 placed
     - `r12_functional_eco.rst <r12_functional_eco.rst>`_
   * - r13
     - 6bfe41a
     - clean release run of release 1.3, both deliverables, ``make signoff``
       with ``--release`` and ``make handoff`` (4 h 31 min 2 s)
     - +18.2 at 980 ps, +2.1 at 940 ps (SS, signoff)
     - 0
     - +7.2 FF, +15.7 TT, +22.7 SS at 980 and 940 ps (signoff), TNS 0
     - 0
     - 0 router; 0 judged deck markers
     - 56.2% used
     - 65,235 patched synthesis; 70,768 placed
     - `r13_clean_release.rst <r13_clean_release.rst>`_
   * - r14
     - d06d871, less the spare flops' ``dont_touch``
     - release 1.4 base with spare cells, working run to the final database
       and GDS; trial sign-off
     - +25.7 (SS, flow's hold ECO stage)
     - 0
     - +8.3 FF, +17.0 TT, +28.7 SS (flow, ``scan_en`` released)
     - 0
     - 0 router
     - 
     - 65,250 synthesis; 71,570 placed, 896 spares, 224 spare ties
     - `r14_spare_base_trial.rst <r14_spare_base_trial.rst>`_

   * - r15
     - db90aeb (flow), f4c0feb and 00edf98 (sign-off)
     - release 1.4 base and 940 ps revision, ``--record`` runs of both
     - +34.7 (980 ps), +2.6 (940 ps)
     - 0
     - +7.8 FF, +14.1 TT, +22.7 SS
     - 0
     - 0 router; 0 judged deck markers
     - 9,455.9 cells
     - 65,235 synthesis; 71,740 placed, 896 spares, 224 spare ties
     - `r15_spare_base_record.rst <r15_spare_base_record.rst>`_
   * - r16
     - a31a232 (flow of db90aeb), clean checkout; sign-off again at 4d47cf8
     - clean release run of release 1.4: every database equal to run r15's;
       940 ps revision SIGNOFF PASS with ``--release``, base failed
       ``faults`` (fault input made too late, fixed); both pass with
       ``--release`` at 4d47cf8 on its databases
     - +34.7 (980 ps), +2.6 (940 ps)
     - 0
     - +7.8 FF, +14.1 TT, +22.7 SS
     - 0
     - 0 router; 0 judged deck markers
     - 9,455.9 cells
     - 65,235 synthesis; 71,740 placed, 896 spares, 224 spare ties
     - `r16_clean_release.rst <r16_clean_release.rst>`_
   * - r17
     - 098f5d5, clean checkout (release 1.4)
     - clean release run of release 1.4: every database equal to runs r15
       and r16; base and 940 ps revision SIGNOFF PASS with ``--release``
       (31 and 32 checks), 4 h 28 min 56 s
     - +34.7 (980 ps), +2.6 (940 ps)
     - 0
     - +7.8 FF, +14.1 TT, +22.7 SS
     - 0
     - 0 router; 0 judged deck markers
     - 9,455.9 cells
     - 65,235 synthesis; 71,740 placed, 896 spares, 224 spare ties
     - `r17_clean_release.rst <r17_clean_release.rst>`_
   * - r18
     - c5917cc to ed4b633 (layout), e745fae (sign-off, release 1.5)
     - release 1.5: frame-end mend and mode ``shift`` with ``scan_en``
       free; hold ECO stage with delay chains, clock cells off weak rails
       and setup swaps; base and 940 ps revision SIGNOFF PASS with
       ``--record`` and ``--release``
     - +28.8 (980 ps), +2.2 (940 ps)
     - 0
     - +4.8 FF (``shift``), +15.5 TT, +26.3 SS
     - 0
     - 0 router; 0 judged deck markers
     - 9,568.7 cells
     - 65,793 synthesis; 72,780 placed, 928 spares, 232 spare ties
     - `r18_release.rst <r18_release.rst>`_
   * - r19
     - e745fae, clean checkout (release 1.5)
     - clean release run of release 1.5: every database, the GDS and every
       hand-off file equal to run r18; base and 940 ps revision SIGNOFF PASS
       with ``--release`` (31 and 32 checks), 2 h 35 min 25 s
     - +28.8 (980 ps), +2.2 (940 ps)
     - 0
     - +4.8 FF (``shift``), +15.5 TT, +26.3 SS
     - 0
     - 0 router; 0 judged deck markers
     - 9,568.7 cells
     - 65,793 synthesis; 72,780 placed, 928 spares, 232 spare ties
     - `r19_clean_release.rst <r19_clean_release.rst>`_

Cell counts at each ``CURVE_ITERATIONS`` value, from synthesis of the RTL of
commit 3a2ddb6 with only the package constant changed:

========== ======== ====== ============= ===========
iterations cells    flops  cell area     SLVT share
========== ======== ====== ============= ===========
3          66,138   7,447  8,214 um2     12.7%
4          72,886   7,948  9,075 um2     13.8%
5          80,644   8,449  10,036 um2    14.1%
========== ======== ====== ============= ===========

Three iterations is the value nearest the planned 52,000 cells, so the block
is built with three.
