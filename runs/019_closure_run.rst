019 Closure run, clean, sixth attempt
=====================================

What ran
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``93b1866`` with an empty build folder and fourteen flow threads, from
22:38:00 UTC on 23 December to 03:32:01 UTC on 24 December (4 h 54 min
wall time, peak resident memory 35.4 GB in the route stage's session). The checkout stayed at ``93b1866`` for the whole run.
Beside it ran probes of one thread at the clock tree stage (below) and,
from 03:00 UTC, while its own checks ran, the release sign-off on its
build (runs/020_release_run.rst) and a CI run on another clone.

Changes against run 018 (all first in a full run here):

* the clock tree stage moves a leaf buffer that drives only clock pins
  (and the tree builder's dummy loads) and lies over 20 um from the centre
  of its clock pins to that centre (``9c6071e``);
* the pending list is empty (``93b1866``): the clock slew row was removed
  before the run, so that the run passes only if the clock slew does.

Verdict
-------

The sign-off line, as printed::

    SIGNOFF PASS aachen_ldc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

This is the first clean ``make signoff`` that gives SIGNOFF PASS. Record
is not applicable because ``--record`` wrote the run's 23 figures to
``runs/signoff.csv`` (committed as ``a24dd9d``). The project's own checks
in the same ``make signoff`` (``scripts/signoff.sh``: 10 passed, 0
failed):

======================  =====================================  =====================================
Check                   Run 018                                Run 019
======================  =====================================  =====================================
skew, core_clk          69.9 SS, 67.3 FF, 60.7 TT (late);      67.7 SS, 69.1 FF, 59.8 TT (late);
                        early 60.7, 56.0, 51.6; limit 80       early 57.5, 57.7, 51.0; limit 80
skew, cfg_clk           30.4 SS, 21.3 FF, 24.7 TT              32.3 SS, 22.9 FF, 25.6 TT
clock-cell drop         1.293% VDD, 1.186% VSS                 1.288% VDD, 1.182% VSS at
                                                               ``clkbuf_3_4_0_mesh_clk``, 0 of
                                                               4,704 over 1.6%
idle power              5.96% (2.929 of 49.128 mW)             5.96% (2.928 of 49.127 mW)
SLVT share              18.70% of 183,675 cells                18.70% of 183,692 cells
scan shift              40 of 40                               40 of 40 (15 ``core_clk`` chains of
                                                               1,230 or 1,231, one ``cfg_clk``
                                                               chain of 760)
four-state run          12 of 12                               12 of 12
floorplan               passed                                 passed (54.0% at the floorplan,
                                                               57.6% placed)
feed points             passed                                 passed (136 VDD, 144 VSS)
======================  =====================================  =====================================

The skew check's latest pin at SS is the clock pin of tile bank 1 (559.7
ps), its earliest a register of mesh bank 1's read data (492.0 ps).

==========================  =====================================  =====================================
Check                       Run 018                                Run 019
==========================  =====================================  =====================================
routing                     passed: 0 violations, 0 of 183,808     passed: 0 violations, 0 of 183,825
                            nets open, 0 shorts                    nets open, 0 shorts
drc                         passed: 0 judged violations in 157 of  passed: 0 judged violations in 157 of
                            782 windows; 0 wires missing           782 windows (119,649 markers in 17
                                                                   rules that stock blocks break too,
                                                                   not judged); 0 wires missing
lvs                         passed: 0 shorts, 0 of 183,810 nets    passed: 0 shorts, 0 of 183,827 nets
                            open                                   open
setup, SS                   +11.2 ps                               +6.2 ps (crossbar ``pixels[279]`` to
                                                                   ``u_filter_1``)
hold, func and shift        +3.3 ps at FF, +9.5 TT, +7.4 SS        +5.1 ps at FF (``u_filter_1``
                                                                   strength to a crossbar scan input),
                                                                   +10.2 TT, +6.2 SS
port skew, core_clk         31.1 SS, 27.2 TT, 26.5 FF              30.6 SS, 26.7 TT, 24.9 FF (limit 50)
clock slew, TT              88.1 ps on 16 of 19,211 pins: open     34.7 ps, 0 of 19,211 pins over 60
                                                                   (``u_crossbar/picked[75]``): passed
slew                        0 pins at SS, TT and FF (worst 301.9   0 pins at SS, TT and FF (worst 303.4
                            ps at SS)                              ps at SS, limit 320)
capacitance                 clean (worst 13.11 fF at FF)           clean (worst 13.15 fF at FF, limit
                                                                   23.04)
IR at 1.25 x virus          1.293% VDD, 1.186% VSS                 1.288% VDD (9.02 mV), 1.182% VSS
                                                                   (limit 2.4% at the workload's power)
power, virus, TT            98.06 mW                               98.06 mW
rtl, equiv                  passed                                 passed (20,271 of 20,305 registers'
                                                                   next states proved, 0 differences
                                                                   in 64 random runs; 19,213 of
                                                                   19,213 against synthesis)
==========================  =====================================  =====================================

Bench (12 runs), coverage (99.7% of lines, 98.9% of branches), mutants (29
of 30, 20 of 20), gatesim (24 of 24, BIST on the final netlist included),
size (160,228 cells, buffers and ties aside), structure, crossings,
placement, macros, grid, corners, parasitics, sdc, constrained, exceptions
and goals passed.

Stages
------

* Clock tree: six BIST-tree leaf buffers moved to their clock pins, 21.7
  to 73.7 um (``clkbuf_4_1__f_bist_clk`` 60.2 um and
  ``clkbuf_4_0__f_bist_clk`` 62.1 um, the drivers of the two leaf nets
  that failed in run 018); 7,973 hold buffers (run 018: 8,006). The
  figures equal those of the stage's trial at four threads on run 018's
  placement (run 018's record). A probe of the stage's database at TT
  with the flow's placement estimate (clock wires at 17.8 ohm/um and
  0.117 fF/um, one thread) found 0 of 19,227 register, gate and macro
  clock pins over 60 ps (run 018's database: 26).
* Global route: 1,401,565 um of wire, no overflow; 73 slew violations
  repaired by 13 resized cells and 117 buffers; setup repair 110 resized
  and 22 buffers (run 018: 1,401,959 um, 75, 118).
* Detailed route: 63,494 violations at iteration 0, 0 after the ninth
  iteration (51 min, nothing else running).
* ECO, first extraction: setup +9.7 ps, hold -34.3 ps (TNS -150.2 ps), 75
  slew or capacitance violations, ``core_clk`` skew 77.2 ps at the slow
  corner. Pass 1: three flavour changes took the skew to 69.1 ps at the
  slow corner; ``repair_design`` inserted 23 buffers on 25 nets; the slew
  repair found 24 violating pins left on three nets and sized each driver
  up (an INVx1 of tile bank 7 to INVx2, two crossbar buffers one size
  up); hold repair inserted 136 buffers; 162 cells new, resized or moved,
  317 nets routed again. Second extraction: setup +6.3 ps, hold +0.9 ps,
  0 slew or capacitance violations, skew 72.3 ps at the fast corner (over
  the ECO's target of 70), so a second pass: two flavour changes (69.2 ps
  at the fast corner), 2 buffers of ``repair_design``, 91 hold buffers; 93
  cells, 186 nets. Third extraction: setup +6.2 ps, hold +3.9 ps, 0
  violations, skew 69.1 ps. The ECO took 1 h 32 min and the route stage
  2 h 24 min (23:28 to 01:52 UTC).
* Fill, final report and GDS 5 min (to 01:56 UTC); views and their checks
  19 min (to 02:15); the sign-off run 45 min (02:15 to 03:00); the own
  checks 32 min (03:00 to 03:32), with the release sign-off and CI
  beside them.

Clock slew at TT
----------------

Sign-off's worst clock pin at TT is ``u_tile_cache/u_crossbar/picked[75]``
at 34.7 ps; no pin of 19,211 is over 60 ps, against 16 pins up to 88.1 ps
in run 018. The six BIST leaf buffers that the clock tree stage moved to
their pins (21.7 to 73.7 um) took the two failing nets' registers from
54 to 96 um of leaf wire to a few micrometres. Four full runs had missed
this limit (runs 015, 017 and 018, each with another fix); the move of
far leaf buffers is the fix that holds.

Setup at SS fell from +11.2 to +6.2 ps and hold at FF rose from +3.3 to
+5.1 ps; both paths are of the crossbar's neighbourhood, as in run 018.
The ECO needed a second pass because the skew read 72.3 ps at the fast
corner after the first one, over the ECO's own target of 70 ps (the own
check's limit is 80).
