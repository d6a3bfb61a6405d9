013 Closure run
===============

What ran
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``e10a7c1``, with an empty build folder and fourteen flow threads, from
11:21. A first attempt on commit ``b3ce62e`` (the same flow without the
ECO's constraint fix) started at 06:42 and ended in global routing when its
machine was shut down; it left no figures beyond the clock tree stage, which
match this run's. The run was stopped during detailed routing, in the router's second optimization iteration
(20,879 violations after the first, which ended at 14:58), because the time
left before hand-in did not reach sign-off (about two more hours for the
final stage, the views and the sign-off run); it has no sign-off verdict.
The figures below are the flow's own, from its logs, and the project's
skew check (``scripts/check_skew.sh``) on its databases.

Changes against run 011
-----------------------

==========================================  ====================================
Change                                      Reason (run 011)
==========================================  ====================================
Tag arrays packed, slot index from the      rtl: 31 tag-store registers without
entry count, unread ``line_y`` bits out     a partner (run 012)
A strength copy in each filter              setup: ``u_raster/params[9]`` to a
                                            filter's multiply, -20.1 ps
Clock wires estimated at the trunk's        skew 172.5 ps; the estimate read
extracted RC, leaf window 30 ps, late       each gated tree 60 to 137 ps late,
trees lose chain buffers                    by a different amount per tree
ECO after detailed routing, in the route    setup, hold and slew misses that
stage's session                             the estimate-based repairs left
M9 and M8 mesh at a sixth of the bump       clock-cell drop 2.113%, most of it
pitch, centred on the bumps                 in the mesh next to the feed
Die fixed at 331.29 x 220.86 um             the outline is fixed at RTL freeze
==========================================  ====================================

Clock wire estimate against extraction
--------------------------------------

Run 011's clock tree (``4_cts.odb``) was timed at the slow corner with
three parasitic estimates and compared, sink by sink over the 18,403
``core_clk`` sinks, with sign-off's extraction of its final database.

====================================================  =========  =======  ===========
Estimate                                              Mean (ps)  SD (ps)  Range (ps)
====================================================  =========  =======  ===========
placement, clock wires as M5 (19.3 ohm/um, 0.172 fF)  +92.4      13.9     +54 to +140
global route, the platform's layer values             +118.6     15.7     +69 to +151
placement, clock wires at 17.8 ohm/um, 0.117 fF/um    -6.9       9.7      -37 to +33
====================================================  =========  =======  ===========

The mean is the estimate minus extraction. With M5's values the offset
differed by tree: +60 ps on the raster's registers, +101 on the walkers,
+100 on the mesh store, +78 on the tile cache, +84 on the BIST registers.
A balance on such an estimate pads each tree by a different error, and the
BIST tree, with nine chain buffers at its root, came out 85 ps after the
rest. The calibrated values are those of the routed trunk, fitted over the
2,922 routed clock nets of run 011 (length on each layer against the
SPEF's resistance and capacitance): M4 17.6 ohm/um and 0.128 fF/um, M5
18.0 and 0.105 with the trunk's double spacing. With them every group's
offset lies within 16 ps.

A fit of the signal nets (86,000 nets) gave per-layer values for the global
route stage (M2 30.7 ohm/um and 0.148 fF/um against the platform's 46.2 and
0.185, M7 8.6 and 0.236 against 12.5 and 0.147). Set at global route on
run 011's database, they moved the 2,000 worst setup endpoints' slack
further from extraction (standard deviation of the difference 49 ps,
against 40 ps with the platform's values), because the clock's global-route
estimate, 119 ps late on average, dominates those differences. They were
left out, and the ECO repairs on extracted parasitics instead.

Clock tree trial
----------------

The clock tree stage of the new scripts ran on run 011's detail-placed
database (six threads):

==========================  ===========  ============  ===========
Figure                      Run 011      Calibrated    With trim
==========================  ===========  ============  ===========
sinks after balance (ps)    580 to 707   459 to 538    484 to 539
leaf buffers                691          155           1,552
hold buffers at the tree    10,242       8,875         8,568
==========================  ===========  ============  ===========

The trim removed one chain buffer from the register tree, whose tail
(raster parameters, reset copies) ended 30 ps after every other tree. Its
leaves were then padded to a target taken again from the new edges, which
padded 1,365 leaf nets and moved the median 23 ps later. The flow pads them
to the first target instead, which this trial did not run.

Flow
----

=====================  ===========  ============================================
Stage                  Time         Result (run 011 in brackets)
=====================  ===========  ============================================
synthesis, floorplan   35 min       173,448 cells, 19,345 flip-flops,
and global placement                21,366 um2 (173,044, 19,285, 21,329); die
                                    331.29 x 220.86 um, 53.8% at the floorplan
placement repair,      6 min        placed WNS +45.0 ps at slow on estimates
detailed placement                  (+4.6 ps)
clock tree             24 min       4,116 clock buffers and inverters, 152 leaf
                                    buffers (691); 8,742 hold buffers (10,242);
                                    setup +21.6 ps, hold +14.9 ps (slow) and
                                    +10.7 ps (fast) on estimates
global route           66 min       no overflow; setup from -75.3 to +20.5 ps
                                    (1,605 endpoints under the 20 ps margin at
                                    the start, 40 min of repair; +20.2), 2,035
                                    more hold buffers, hold from -83.7 to
                                    +15.0 ps (1,258 to +15.0); 185,649 cells
detailed route         stopped      72,582 violations after iteration 0
                       after 2 h    (66,181), 20,879 after iteration 1,
                                    which took about 40 min, 18,870 after
                                    iteration 2 (about 20 min); peak 25.6
                                    GB; stopped in iteration 3
=====================  ===========  ============================================

The global route stage took 66 minutes against 27 in run 011, 40 of them
in its setup and hold repair: at the repair's start 1,605 endpoints lay under the 20 ps setup margin, the
worst at -75.3 ps; the repair log names the walkers' window registers, the
raster parameters and a filter's operands as the worst endpoints on the
way. A likely cause, not measured in this run: the stage estimates clock
wires at the platform's layer values, which lay 119 ps late on average
against extraction on run 011 (table above), by a different amount per
tree, while the clock tree stage now balances on the calibrated values; the
repair at global route then works against a skew that extraction would not
show. Hold buffers in all: 10,777 (run 011: 11,500).

Clock tree, estimate and extraction
-----------------------------------

``scripts/check_skew.sh`` on this run's ``4_cts.odb`` (placement estimate,
clock wires at 17.8 ohm/um and 0.117 fF/um), each corner in its own
session, late arrivals:

======  ============================  ============================
Corner  ``core_clk`` sinks (ps)       skew (ps), limit 80
======  ============================  ============================
SS      495.9 to 560.2                64.4 (early 56.6)
TT      356.7 to 410.9                54.1 (early 46.2)
FF      279.7 to 333.2                53.6 (early 45.6)
======  ============================  ============================

Run 011's tree read 205.3 ps at SS on the same estimate after repair, and
172.5 ps extracted. ``cfg_clk`` reads 30.5, 24.5 and 21.9 ps. The latest
sinks at SS are the tile banks' macro clock pins (560.2 ps at
``u_tile_cache/u_tile_bank[3].u_sram/u_macro/clk``), the earliest the
look-ahead unit's range registers.

The run stopped before the ECO's extraction, so the routed tree's skew and
the estimate's error against extraction are not measured for this tree;
``scripts/clock_correlation.py`` on the arrivals of the skew check, once
with the estimate and once with the sign-off SPEF, gives that table.

Not reached
-----------

The ECO stage (its first use in a full run), fill, the final reports, GDS,
the views, the sign-off run, the IR maps and the own checks. No figure of
setup, hold, slew, port skew, clock slew, extracted skew or clock-cell drop
comes from this run. The router took longer than in run 011 (iteration 1
alone about 40 minutes, against 55 minutes for all 15 iterations there),
and its violations fell slowly (72,582, 20,879, 18,870). Why was not
analysed. One candidate, not checked: the power grid of commit
``309cc2a`` has three times the M8 and M9 straps (a sixth of the bump
pitch instead of half), and their via stacks down to
M7 take signal tracks; the router's violation report and the congestion
map of this run against run 011's are the first things to read.

What follows
------------

The next full run is the same commit again, started with the whole
session's time ahead of it: about 2 h 15 min to global route as here, one
to two hours of detailed routing, the ECO, and about 1 h 30 min for the
final stage, the views, sign-off and the own checks.
