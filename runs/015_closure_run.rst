015 Closure run, third attempt
==============================

What ran
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``4962884`` with an empty build folder and fourteen flow threads, from
22:58 UTC. The one change against runs 013 and 014 (``1487551``, flow and
RTL of ``e10a7c1``) is the crossbar spread in global placement
(``flow/crossbar_spread.tcl``, ``flow/place_finish.tcl``). Beside the run
ran only the skew check on its clock tree database (one thread, low
priority).

Why: the crossbar below tile banks 5 and 2
------------------------------------------

Run 014's detailed router was left with 1,180 violations after twelve
iterations, all in the box x 200 to 240, y 115 to 135 um below tile banks 5
and 2 (runs/014_closure_run.rst). Its global placement put the crossbar's
AO32, AO221 and OR4 cells there at 44% of the area, less than elsewhere,
but at 19.2 signal pins per um2 (14.8 in the box x 280 to 320 below tile
banks 3 and 7, which routed clean). The global placer's density target
counts area, not pins, so the crossbar's many-pin cells gathered at the
middle of the bank row's south face, where its nets to the banks and to
the units meet.

The fix gives global placement half the sites of the box x 195 to 245,
y 100 to 134.688 um (the bank row's lower edge) as taken, by fixed
DECAPx4 cells in a checkerboard of ten-site blocks (5,617 cells, 819 um2),
and removes them after global placement, before the scan chains are
stitched and the cells legalized. A partial placement blockage
(``create_blockage -max_density 50``) was tried first: the global placer
also put the blockage's 59,796 dummy cells into the clock-gate region and
diverged at its first iteration (GPL-0304), so the cells stand in for it.

Signal pins per um2 in 10 x 10 um bins of the global placement
(``3_3_place_gp.odb``), on run 014's floorplan, before and after (the
trial that preceded this run gave the same database as this run's global
placement):

=============================================  ==========  ==========
Figure                                         Run 014     Run 015
=============================================  ==========  ==========
box x 195 to 245, y 100 to 134.7 um            16.9        8.3
box x 200 to 240, y 115 to 135 um (hotspot)    19.2        9.1
box x 245 to 265 (right of the spread box)     15.8        17.3
box x 195 to 245, y 80 to 100 (below it)       12.7        15.2
box x 280 to 320, y 115 to 135 (reference)     14.8        15.1
worst 10 x 10 um bin                           22.8        21.1
bins over 19 pins per um2 (over 20)            13 (7)      5 (5)
=============================================  ==========  ==========

The crossbar moved to the boxes beside and below the spread box, which
now hold as many pins per um2 as the rest of the die. The worst bins
after the change lie at the die's south edge (x 220 to 250, y 4.7 to
14.7 um: 18.9 to 21.1, run 014 16.8 to 19.8), which routed clean in run
014, and in the gap between tile banks 5 and 2 (20.9, run 014 19.9).

Stage figures
-------------

=====================  =============================  ==============================
Stage                  Run 014                        Run 015
=====================  =============================  ==============================
synthesis              173,448 cells, 21,366 um2      the same
placement (slow,       WNS +45.0 ps                   WNS +27.8 ps, worst a reset
estimates)                                            copy register
clock tree             4,116 clock buffers and        4,645 and 672; 8,928 hold
                       inverters, 152 leaf buffers;   buffers
                       8,742 hold buffers
clock tree, skew       64.4 ps ``core_clk`` late      70.5 ps (499.6 to 570.1 ps,
check on the placement (495.9 to 560.2 ps)            latest a tile bank's clock
estimate, slow                                        pin); ``cfg_clk`` 28.1 ps
=====================  =============================  ==============================

Global route: setup only, and a resumed run
-------------------------------------------

The global-route stage's hold repair, on the global router's parasitic
estimate, started from 1,562 endpoints and -84.6 ps (the 15 ps margin
included) and reached -29.1 ps at ``u_mesh_store/mesh_rdata[0]`` (scan
input) after 150 iterations. It then went on inserting about one buffer
an iteration, 1,940 in all after 1,470 iterations, with the total hold
slack at -227.1 ps and unchanged for the last 770 iterations. Run 014's
stage had closed hold at +15 ps with 2,035 buffers after 1,310
iterations; with the crossbar moved, this repair did not converge.

Its cause is the estimate, not the paths: the global router's clock
arrivals lie 108 ps later than the calibrated estimate of the clock tree
stage on average, 58 to 158 ps by sink (run 014), and on run 011's tree
118.6 ps later than extraction, so the stage repairs hold against a skew
that the routed design does not have. The stage was stopped at 00:27 and
now repairs setup only (``flow/route_prepare.tcl``, commit ``dc65136``);
hold stays as the clock tree stage repaired it on the calibrated
estimate, and the ECO after detailed routing repairs it on extraction.
Commit ``8063fdf`` moved a comment of that change out of the clock tree's
configuration section, whose content the clock tree stage's stamp hashes.

The run went on in the same build folder with ``make signoff`` at
``8063fdf``: synthesis, floorplan and placement were kept, as their inputs
had not changed, and the clock tree stage ran again (its stamp had changed
with the first form of the comment) and gave the same figures as before.
The databases from global routing on are this run's. It is therefore not a
run from a clean checkout from end to end; a clean run of ``8063fdf`` would
redo the kept stages with the same inputs, and the flow gave identical
results for identical inputs in runs 013 and 014.

=====================  =============================  ==============================
Stage                  Run 014                        Run 015
=====================  =============================  ==============================
global route           no overflow; setup -75.3 to    no overflow, 1,463,715 um;
                       +20.5 ps, 2,035 hold buffers,  setup -69.8 to +20.1 ps (margin
                       38 min                         20 ps), 460 buffers for slew,
                                                      no hold repair; 19 min
=====================  =============================  ==============================

Global-route guides crossing 40 x 20 um boxes (``route.guide``):

=====================================  ===================================  ===================================
Box                                    Run 014, M2 / M3 / M4 / M5 / M6 / M7  Run 015
=====================================  ===================================  ===================================
x 200 to 240, y 115 to 135 (hotspot)   23,963 / 16,401 / 9,878 / 6,037 /    14,327 / 8,848 / 4,288 / 2,916 /
                                       2,904 / 828                          1,156 / 304
x 245 to 285, y 115 to 135             not counted                          19,757 / 11,823 / 5,585 / 3,096 /
                                                                            1,161 / 365
x 280 to 320, y 115 to 135 (clean)     13,109 / 4,767 / 301 / 106 / 25 / 3 13,825 / 5,148 / 369 / 114 / 21 / 3
=====================================  ===================================  ===================================

The hotspot's guides fell by about half on every layer; the box to its
right now carries the most, 15 times the clean box's M4 guides.

Detailed route
--------------

The router's own lines, violations after each optimization iteration at
fourteen threads (``5_2_route.log``), against run 014:

=========  ==========  ==========
Iteration  Run 014     Run 015
=========  ==========  ==========
0          72,582      65,718
1          20,879      13,712
2          18,870      11,531
3          6,709       1,502
4          4,341       607
5          2,833       328
6          2,268       245
7          1,902       207
8          1,512       182
9          1,447       95
10         1,331       49
11         1,211       49
12         1,180       0
=========  ==========  ==========

The router reached 0 violations after thirteen iterations, in 63 minutes
(3,777 s), with no antenna violation. The crossbar spread removed the
hotspot that had held run 014's router.

ECO on the routed database
--------------------------

``flow/eco_route.tcl`` in the route stage's session, first time in a full
run. The lines ``eco before`` and the repair tool's own lines, extracted
with the kit's rules, both modes' constraints merged, slow and fast
corners:

===============================  =================================
Figure                           Before the ECO
===============================  =================================
setup                            WNS -6.7 ps, TNS -6.7 ps (3
                                 endpoints under the 5 ps margin,
                                 ``u_filter_1/g_channel[2].bottom``)
hold                             WNS -34.9 ps, TNS -4,035.2 ps (566
                                 endpoints under the 5 ps margin,
                                 worst a lane's scan input)
slew or capacitance              129 violations
===============================  =================================

The repairs: 64 buffers on 74 nets for slew, 18 cells resized for setup
(WNS +5.0 ps at the repair's own estimate), 950 hold buffers (hold WNS
+5.1 ps at the repair's estimate); 1,031 cells new, resized or moved, all
legalized in place; 2,049 nets routed again. The resizer warned that
nets without parasitics get wire load models (EST-0027): the nets that the
repairs change lose their extracted parasitics until the ECO's second
extraction, which is the figure that counts.

The ECO's router started from 12,387 violations and reached 0 after 23
iterations (12,387, 2,423, 1,739, 752, 547, 463, 413, 372, 315, 306, 256,
255, 227, 200, 128, 52, 24, 63, 18, 8, 4, 4, 0), with no antenna
violation. Until about the tenth iteration, 232 of its 256 violations lay
in the 20 x 20 um box x 240 to 260, y 120 to 140 um: the channel between
tile banks 2 and 6, whose pins face it, beside the spread box, where the
guides were already the densest (table above). The whole ECO took 116
minutes (6,949 s), most of it in that routing.

The line ``eco after``, on the ECO's second extraction
(``eco_after.spef``), against ``eco before``:

===============================  ======================  ==========================
Figure                           Before the ECO          After the ECO
===============================  ======================  ==========================
setup                            WNS -6.7 ps, TNS        WNS +5.2 ps, TNS 0
                                 -6.7 ps
hold                             WNS -34.9 ps, TNS       WNS -5.9 ps, TNS -6.0 ps
                                 -4,035.2 ps             (``addr_in[2]`` and
                                                         ``addr_in[7]`` of tile bank
                                                         5)
slew or capacitance              129 violations          16 violations
router violations                0                       0
===============================  ======================  ==========================

These are the flow's figures at its slow and fast corners, not sign-off's.
The two hold misses and the 16 slew or capacitance violations are on nets
that the repairs estimated without parasitics (EST-0027) and extraction
then read slower or more loaded.

Hold before the ECO
-------------------

The hold endpoints under 5 ps at the fast and slow corners on the
extracted pre-ECO database (``5_2_route_pre_eco.odb`` with the ECO's
``eco_before.spef`` and the stage's merged constraints, a separate
timing session after the run had moved on; the report lists 348 of the
ECO's 566): 157 register data inputs, 72 scan inputs and 119 macro
inputs (98 ``wd_in``, 16 ``addr_in``, 3 ``we_in``, 2 ``ce_in``), 53 each
on tile banks 1 and 5 and 13 on mesh bank 0. By unit: tile banks 122, the
fill engine 102, the tag unit 47, the mesh banks 25, the crossbar 12, the
configuration registers 17. By place, most lie in x 160 to 200, y 100 to
140 um, around the channel between tile banks 1 and 5, and in the gaps of
the bank row; none lies in the box where the ECO's router had most of
its violations (x 240 to 260, y 120 to 140). Which of the ECO's 1,014
buffers and 18 resized cells lie in that box was not measured, since the
ECO's database had not been written.

State at landing
----------------

The route stage finished at about 04:05 with the ECO's database, and the
final stage (fill, final report) was running when this record was
written. The run had not reached the views, sign-off or the own checks,
so it has no sign-off verdict, and the pending list keeps run 011's
figures.

What follows
------------

1. Finish the run: ``make signoff`` in the same build folder goes on from
   the final stage, as the route stage's database and stamp are kept.
   On a new build folder the route stage takes about three hours (63
   minutes of routing, 116 of ECO).
2. The ECO's router: find what the ECO put into the box x 240 to 260,
   y 120 to 140 (the channel between tile banks 2 and 6) from the
   databases before and after the ECO, and whether a wider crossbar spread (the box to the
   right of the spread box held 17.3 signal pins per um2 after the
   spread, the most below the bank row) or placing the hold buffers away
   from the channel gives the ECO's router room.
3. Hold at the macro inputs of tile banks 1 and 5 and in the fill engine
   is the largest share of the ECO's hold work. The clock tree stage left
   hold at +9.1 ps at the fast corner on the calibrated estimate, and
   extraction read -34.9 ps after routing: compare these paths between
   the two (clock arrival and data delay) to find what the estimate
   misses, so that the buffers go in before routing instead of in the
   ECO.
4. Then the sign-off items of the closure issue as listed in the README,
   and the release run.

Layout
------

.. image:: pictures/final_015.png

The final database of this run (``6_final.odb``, after the ECO and fill)
with its signal wires, drawn by ``scripts/layout_picture.tcl`` as ``make
picture-final`` draws it, from the run's build folder.
