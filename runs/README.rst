Runs
====

Every flow run that decided something has a short record in this folder,
failed runs included. A record gives what ran, the tool's own lines, the
diagnosis, the fix that followed and the figures before and after. The table
below has one row per run. Timing is at the slow corner with 5% OCV and the
clock uncertainty of the functional mode, and is measured with estimated
parasitics and ideal clocks until the clock tree is built. Hold is repaired
and reported from the clock tree on. Overflow is the global router's total
after its own repair iterations. Area is the standard cell area at the
stage reached, without taps and without the twelve macros (16,854 um2). A
dash means that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 8 9 7 12 6 16

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 001_first_place
     - before 3a41904
     - global placement, checks failed
     - -171
     - -5,533
     - \-
     - \-
     - \-
     - 21,012 (synthesis)
   * - 002_place_settings
     - as run 001
     - global placement, three settings
     - -83
     - -3,538
     - \-
     - \-
     - \-
     - 21,012 (synthesis)
   * - 003_place_closure
     - dfccb8e, ``ldc_lookahead.sv`` edited
     - detailed placement, global route, IR
     - -6.2
     - -55
     - \-
     - 0
     - \-
     - 21,781
   * - 004_rtl_timing_round
     - 20aaf33
     - detailed placement, global route, IR
     - 6.4
     - 0
     - \-
     - 0
     - \-
     - 22,701
   * - 005_reweight_points
     - 20aaf33
     - global placement, two settings
     - -128
     - -1,903
     - \-
     - \-
     - \-
     - 21,347 (synthesis)
   * - 006_clock_tree
     - 20aaf33
     - clock tree with repair at both corners, IR
     - 0.2
     - 0
     - 7.0
     - \-
     - \-
     - 23,871
   * - 007_first_route
     - ed0504e
     - detailed route of the run 006 tree, stopped in iteration 10
     - 0.05 (global route)
     - 0
     - 10.0 (global route)
     - 0
     - 988 (iteration 9)
     - 23,920
   * - 008_tree_balance
     - ed0504e
     - clock tree with the balance step, third of three runs, four threads
     - 0.1
     - 0
     - 8.0
     - \-
     - \-
     - 23,837
   * - 009_balanced_route
     - ed0504e
     - detailed route of the run 008 tree, iteration 0 done; stopped, continued as run 010
     - 0.16 (global route)
     - 0
     - 10.0 (global route)
     - 0
     - 68,523 (iteration 0)
     - 23,911
   * - 010_first_signoff
     - ed0504e
     - detailed route, fill, GDS, sign-off in parts
     - -13.0 (extracted)
     - -49.3
     - -16.5 func FF, -91.9 shift SS (extracted)
     - 0
     - 0 router, 0 DRC
     - 23,911
   * - 011_clean_signoff
     - e62d0a7
     - clean make signoff of f2ad8cd: GDS, views, whole sign-off and own checks; ECO trial on run 010 stopped
     - -20.1 (extracted)
     - -54.3
     - -8.3 func FF, -46.9 shift SS (extracted)
     - 0
     - 0 router, 0 DRC
     - 24,290
   * - 012_tag_entries
     - 28bf8a0 and three variants
     - synthesis and the whole bench at 64, 56, 48 and 32 tag entries; rtl check on the synthesized netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - 21,343 at 64 entries (synthesis)
   * - 013_closure_run
     - 28bf8a0
     - clean make signoff of e10a7c1, stopped in detailed route (iteration 2)
     - +20.5 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 20,879 (iteration 1)
     - \-
   * - 014_closure_run
     - 28bf8a0
     - clean make signoff of 1487551 (the code of run 013), stopped in detailed route (iteration 13)
     - +20.5 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 1,180 (iteration 12)
     - \-
   * - 015_closure_run
     - 28bf8a0
     - make signoff of 4962884, resumed at the clock tree at 8063fdf; SIGNOFF FAIL (routing, drc and lvs: the ECO's extraction dropped the router's patches; hold, port skew, clock slew)
     - +5.9 (sign-off, SS)
     - 0
     - -5.9 (sign-off, FF)
     - 0
     - 0 (router); sign-off routing 64,565, drc 51,363
     - 24,127 (final)
   * - 016_route_and_tree_trials
     - 28bf8a0
     - trials on run 015's databases: clock tree stage (three variants) and route stage, stopped in the ECO's router
     - \-
     - \-
     - +9.7 (clock tree stage, FF)
     - \-
     - about 300 (ECO router, iteration 20)
     - \-
   * - 017_closure_run
     - 28bf8a0
     - clean make signoff of 6823ed7; SIGNOFF FAIL (stale pending rows; open: clock slew at TT, slew on three crossbar nets, own skew 93.5 ps at SS)
     - +6.5 (sign-off, SS)
     - 0
     - +5.0 (sign-off, FF)
     - 0
     - 0 (router); sign-off routing 0, drc 0
     - 24,040 (final)
   * - 018_closure_run
     - 28bf8a0
     - clean make signoff started from 9c1cafa, route stage on from 146c400; SIGNOFF FAIL (a stale pending row; open: clock slew at TT, 88.1 ps on 16 pins); every own check passes (skew 69.9 ps at SS)
     - +11.2 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 (router); sign-off routing 0, drc 0
     - 23,928 (final)
   * - 019_closure_run
     - 28bf8a0
     - clean make signoff of 93b1866; SIGNOFF PASS with an empty pending list (clock slew 34.7 ps at TT); every own check passes (skew 69.1 ps at FF)
     - +6.2 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 (router); sign-off routing 0, drc 0
     - 23,929 (final)
   * - 020_release_run
     - 28bf8a0
     - release 1.0, commit a24dd9d: signoff run --release over run 019's build; SIGNOFF PASS, record 25 of 25, figures equal to run 019's
     - +6.2 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 (router); sign-off routing 0, drc 0
     - 23,929 (final)
   * - 021_release_clean_run
     - 28bf8a0
     - release 1.0: clean make signoff of a24dd9d with --release; SIGNOFF PASS, record 25 of 25, final netlist and DEF equal to run 019's
     - +6.2 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 (router); sign-off routing 0, drc 0
     - 23,929 (final)
   * - 022_defect_repairs
     - 27d60d7
     - repaired RTL after release 1.0: bench on 1.0 and repaired RTL; flow through global route from an empty build folder (no detailed route, no sign-off)
     - +20.1 (global route, flow estimate)
     - 0
     - +15.8 (clock tree stage, SS)
     - 0
     - \-
     - 21,759 (synthesis)
   * - 023_repaired_full_run
     - 27d60d7 (clone of 83ae730)
     - clean make signoff to the final database; sign-off as partial runs; own skew check missed (core_clk 87.3 ps at SS), sign-off port skew missed (56.7 ps at FF)
     - +17.7 (ECO extraction, SS)
     - 0
     - +3.0 (ECO extraction)
     - 0
     - 0 (router)
     - 24,913 (final)
   * - 024_repaired_signoff
     - 27d60d7 (clone of d89bd0f)
     - clean make signoff with the clock tree fix of fa4b015; SIGNOFF PASS, every own check passed
     - +7.1 (sign-off, SS)
     - 0
     - +5.0 (sign-off, FF)
     - 0
     - 0 (router); sign-off routing 0, drc 0
     - 24,774 (final)
