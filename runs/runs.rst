Runs
====

Every run of the layout flow that decided something, in order. Setup and
hold are the worst slack in ps; a setup TNS is given only where it is not 0.
From run 03 on the figures come from the sign-off's own timing on the final
DEF, with extracted parasitics (slow SS, typical TT, fast FF). Runs 01 and
02 are judged by placement estimates. Overflow is the global router's, in
tracks. Area is the flow's design area, macros included, with utilization
of the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - func setup SS / TT / FF
     - shift setup SS
     - func hold SS / TT / FF
     - shift hold SS / TT / FF
     - overflow
     - router DRC
     - area (um2)
   * - `01 <01_placed_real_rtl.rst>`_
     - placement
     - +99 on core_clk (SS, ideal clocks)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 31,880 (54% at floorplan)
   * - `02 <02_clock_tree_trials.rst>`_
     - clock tree trials
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
   * - `03 <03_first_route.rst>`_
     - GDS
     - +128 / +352 / +415
     - +5,927
     - +22.0 / +13.4 / +3.9
     - -65.7 / -57.5 / -51.1 (TNS at FF -230.5)
     - 133
     - 13
     - 32,431 (56%)
   * - `04 <04_both_modes.rst>`_
     - GDS
     - +147 / +311 / +388
     - +5,888
     - +27.0 / +16.4 / +8.3
     - +27.0 / +16.4 / +8.3
     - 6
     - 0
     - 32,431 (56%)
   * - `05 <05_route_capacity.rst>`_
     - GDS
     - as run 06
     - as run 06
     - as run 06
     - as run 06
     - 0
     - 0
     - 32,370 (56%)
   * - `06 <06_signoff.rst>`_
     - whole sign-off, OPEN (mutants)
     - +141.4 / +314.6 / +389.7
     - +5,888
     - +27.5 / +16.6 / +8.7
     - +27.5 / +16.6 / +8.7
     - 0
     - 0
     - 32,370 (56.2%)
   * - `07 <07_own_checks.rst>`_
     - project checks
     - as run 06
     - as run 06
     - as run 06
     - as run 06
     - 0
     - 0
     - 32,370 (56.2%)
   * - `08 <08_clean_rebuild.rst>`_
     - whole sign-off from a clean checkout
     - as run 06
     - as run 06
     - as run 06
     - as run 06
     - 0
     - 0
     - as run 06
   * - `09 <09_closure_layout.rst>`_
     - whole sign-off, FAIL only on the stale mutant row (26 of 30 caught),
       row removed
     - +119.0 / +328.0 / +398.3
     - +5,919
     - +26.7 / +15.9 / +9.5
     - +26.7 / +15.9 / +9.5
     - 0
     - 0
     - 32,300 (56.6%)
   * - `10 <10_release.rst>`_
     - first release candidate from a clean checkout, SIGNOFF PASS
     - as run 09
     - as run 09
     - as run 09
     - as run 09
     - 0
     - 0
     - as run 09
   * - `11 <11_port_references.rst>`_
     - slack, electrical, routing, own clocks and hold
     - +99.5 (SS)
     - not judged
     - +8.4 (worst)
     - +8.4 (worst)
     - 0
     - 0
     - not judged
   * - `12 <12_setup_margin.rst>`_
     - slack, electrical, routing
     - +158.4 (SS)
     - not judged
     - +10.7 (worst)
     - +10.7 (worst)
     - 0
     - 0
     - not judged
   * - `13 <13_release.rst>`_
     - release 1.0 from a clean checkout, SIGNOFF PASS
     - +158.3 / +353.0 / +408.9
     - +5,933
     - +29.8 / +19.1 / +10.7
     - +29.8 / +19.1 / +10.7
     - 0
     - 0
     - 32,227 (56.5%)
   * - `14 <14_eco_signoff.rst>`_
     - release 1.1 ECO on the 1.0 layout, its sign-off SIGNOFF PASS
     - +158.3 / +352.6 / +409.4
     - +5,933
     - +29.9 / +19.1 / +10.7
     - +29.9 / +19.1 / +10.7
     - 0
     - 0
     - 32,227 (56.5%)
   * - `15 <15_release.rst>`_
     - release 1.1 from a clean checkout, both sign-offs and the release run
       SIGNOFF PASS
     - as run 14
     - as run 14
     - as run 14
     - as run 14
     - 0
     - 0
     - as run 14
   * - `16 <16_eco_signoff.rst>`_
     - release 1.2 ECO on the 1.1 layout, its sign-off SIGNOFF PASS
     - +158.3 / +352.5 / +409.0
     - +5,933
     - +29.8 / +19.1 / +10.7
     - +29.8 / +19.1 / +10.7
     - 0
     - 0
     - 32,228 (56.5%)
   * - `17 <17_release.rst>`_
     - release 1.2 from a clean checkout, the three sign-offs and the release
       run SIGNOFF PASS
     - as run 16
     - as run 16
     - as run 16
     - as run 16
     - 0
     - 0
     - as run 16
   * - `18 <18_clock_gating_trees.rst>`_
     - release 2.0, clock tree trials on the gated RTL, then routed with the
       own clock and hold checks
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
   * - `19 <19_signoff.rst>`_
     - release 2.0 layout to GDS, its sign-off SIGNOFF PASS, own checks fail
       on eight macro leads
     - +151.4 / +310.5 / +379.9
     - +5,963
     - +32.5 / +18.2 / +10.9
     - +32.5 / +18.2 / +10.9
     - 0
     - 0
     - 32,994 (57%)
   * - `20 <20_release.rst>`_
     - release 2.0 from a clean checkout, the sign-off and the release run
       SIGNOFF PASS, own checks fail on eight macro leads
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - 0
     - 0
     - as run 19
   * - `21 <21_causes.rst>`_
     - causes read from the run 20 layout: tree stages, short macro leads,
       hold cells on scan links between leaves; nothing changed
     - as run 20
     - as run 20
     - as run 20
     - as run 20
     - as run 20
     - as run 20
     - as run 20
   * - `22 <22_scan_order.rst>`_
     - clock tree stage, scan chains ordered by clock leaf, 4,140 hold cells
       against 9,119
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
   * - `23 <23_tree_trials.rst>`_
     - clock tree trials on the release 2.0 placement, tree stage and routed;
       tap drivers amid the taps kept
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - `24 <24_signoff.rst>`_
     - release 2.1 layout to GDS, the sign-off recorded and the own checks
       SIGNOFF PASS, own checks pass
     - +141.6 / +347.4 / +402.9
     - +5,967
     - +25.8 / +15.6 / +8.7
     - +25.8 / +15.6 / +8.7
     - 0
     - 0
     - 32,335 (56%)
   * - `25 <25_release.rst>`_
     - release 2.1 from a clean checkout, the sign-off, the own checks and
       the release run; SIGNOFF PASS, make signoff exits with success
     - as run 24
     - as run 24
     - as run 24
     - as run 24
     - 0
     - 0
     - as run 24
   * - `26 <26_hold_trace.rst>`_
     - the hold difference between the own sessions and sign-off traced on
       the release 2.1 layout; own hold sessions time inputs one at a time
     - as run 24
     - as run 24
     - as run 24
     - as run 24
     - not run
     - not run
     - as run 24
   * - `27 <27_sram_skew_trials.rst>`_
     - skew over every sink, SRAM clock pins included: three rounds of
       tree and routed ECO changes, to GDS; 84.4 ps against 80 on the
       release 2.1 RTL, 81.1 ps on the final RTL (run 29), open
     - +150 / +308 / +376
     - +5,976
     - +33.1 / +17.7 / +10.4
     - +33.1 / +17.7 / +10.4
     - 0
     - 0
     - not judged
   * - `28 <28_repaired_rtl_trial.rst>`_
     - the repaired RTL on the release 2.1 flow, to GDS; slack, electrical
       and clocks pass
     - +136.8 / +294.3 / +372.0
     - +5,920
     - +32.3 / +17.4 / +9.6
     - +32.3 / +17.4 / +9.6
     - not read
     - not read
     - not read
   * - `29 <29_release.rst>`_
     - release 2.2 from a clean checkout: the repaired RTL and the run 27
       trees to GDS, SIGNOFF PASS; the own clock check fails (81.1 ps over
       every sink, three leads under 22 ps), so make signoff ends with an
       error
     - +150.2 / +322.5 / +387.3
     - +5,943
     - +31.8 / +19.3 / +10.7
     - +31.8 / +19.3 / +10.7
     - 0
     - 0
     - 32,556 (57%)
   * - `30 <30_release.rst>`_
     - release 2.3 from a clean checkout: the window repair of F8 on the
       release 2.2 flow, to GDS, SIGNOFF PASS; the own clock check fails
       (82.7 ps over every sink, ten leads under 22 ps), so make signoff
       ends with an error
     - +131.4 / +337.0 / +400.5
     - +5,921
     - +34.5 / +19.4 / +10.9
     - +34.5 / +19.4 / +10.9
     - 0
     - 0
     - 32,559 (57%)
   * - `31 <31_release_eco.rst>`_
     - release 2.3 as a functional ECO on the release 2.2 layout, from a
       clean checkout: 48 cells added, 2 removed, SIGNOFF PASS; the own
       clock check fails on the release 2.2 tree (81.1 ps over every sink,
       three leads under 22 ps), so make signoff ends with an error
     - +150.2 / +324.6 / +385.7
     - +5,940
     - +31.8 / +19.3 / +10.7
     - +31.8 / +19.3 / +10.7
     - 0
     - 0
     - 32,562 (57%)
