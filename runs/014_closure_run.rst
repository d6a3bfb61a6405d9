014 Closure run, second attempt
===============================

What ran
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``1487551`` (the flow and RTL of ``e10a7c1``, as run 013; later commits
changed records only), with an empty build folder and fourteen flow
threads, from 16:39. Beside it ran only the skew check on its clock tree
database and the export of the global router's estimate (one thread each,
at low priority). The run was stopped at 19:58 in the detailed router's
thirteenth optimization iteration, with 1,180 violations left after the
twelfth, because the router was clearing about 30 violations in 20 minutes
in one small region and could not reach the ECO, the final stage and
sign-off in the time left. It has no extraction, no ECO figures and no
sign-off verdict.

The flow is deterministic at a fixed thread count: every figure that run
013 reached is the same here (cells, placed slack, clock tree, hold
buffers, global-route repair, router violations after iterations 0 to 2).

Stage times
-----------

=====================  ==========  ==========  ===================================
Stage                  Run 014     Run 013     Result (both runs)
=====================  ==========  ==========  ===================================
synthesis, floorplan   15 min      35 min      173,448 cells, 19,345 flip-flops,
and global placement                           21,366 um2; 53.8% at the floorplan
placement repair,      6 min       6 min       placed WNS +45.0 ps at slow
detailed placement                             (estimates)
clock tree             12.5 min    24 min      4,116 clock buffers and inverters,
                                               152 leaf buffers, 8,742 hold
                                               buffers
global route           38 min      66 min      no overflow; setup -75.3 to
                                               +20.5 ps, 2,035 more hold buffers
                                               (25 min of repair); 185,649 cells
detailed route,        35 min      about 2 h   72,582, 20,879 and 18,870
iterations 0 to 2                              violations
=====================  ==========  ==========  ===================================

Synthesis and placement, the clock tree, global routing and the
router's first iterations took half as long as in run 013 or less, with
the same inputs and the same results. Run 013 ran on another machine of
the same kind and shared it for 49 minutes with a CI dry run at low
priority; which of the two slowed it was not measured, but its times say
nothing about the design, and the candidate cause that its record named
for the router's slowness (more M8 and M9 straps) is withdrawn. The
straps cannot take signal tracks in any case: signals route on M2 to M7
(``MAX_ROUTING_LAYER``), and the M8 straps meet only the M7 straps.

Detailed route
--------------

The router's own lines, one per optimization iteration (elapsed time at
fourteen threads):

=========  ==========  =======
Iteration  Violations  Time
=========  ==========  =======
0          72,582      12:47
1          20,879      13:20
2          18,870      8:18
3          6,709       6:06
4          4,341       3:39
5          2,833       3:20
6          2,268       2:42
7          1,902       2:19
8          1,512       3:41
9          1,447       6:03
10         1,331       8:42
11         1,211       12:24
12         1,180       26:00
=========  ==========  =======

From iteration 8 on, each iteration took longer and cleared fewer
violations, with only two or three threads busy. The router's report after
iteration 10 (``5_route_drc.rpt-10.rpt``) places all 1,331 violations in
one box, x 200 to 240 um and y 115 to 135 um, directly below tile banks 5
and 2, whose lower edge is at y 134.7 um:

==============  ======================================================
Layer           Violations after iteration 10 (type)
==============  ======================================================
M2              408 end-of-line keep-out, 146 short, 99 end-of-line,
                43 metal spacing
M3              114 end-of-line keep-out, 69 short, 56 spacing, 32 EOL
M4              141 end-of-line keep-out, 33 short, 32 EOL, 10 spacing
M5 and cuts     78 (V3 and V4 cut spacing among them)
==============  ======================================================

1,701 of the violations' net sources are crossbar nets
(``u_tile_cache/u_crossbar``). The box holds 5,039 standard cells, 3,956
of them the crossbar's (AO32, OR4, AO221 and AO22 cells of four and five
inputs), 1,139 of ``u_filter_0`` and 753 of the second lane's interpolator.
The cell density there is not high (46 to 58% in 10 um bins, against 77%
at the densest bins of the die, which routed clean), but the pin density
is: 20 to 21.5 signal pins per square micron in the row of bins below the
banks, against 11 on average over the die. The crossbar's nets leave this
box along the banks' lower edge towards the banks' pin channels (the
macros' pins are on M4 on one side edge, and neighbouring banks face each
other, so each 10 um channel holds two banks' pins). Run 011's router,
on the RTL before the closure changes, reached zero in 15 iterations; the
crossbar sits in the same place there, but its cells and their neighbours
have moved.

Clock estimate at global route
------------------------------

``scripts/check_skew.sh`` on this run's ``4_cts.odb`` (placement estimate
with the calibrated clock wires) and on ``5_1_grt.odb`` with the global
router's own parasitic estimate (``estimate_parasitics -global_routing
-spef_file``, the parasitics that the global-route repair works on), slow
corner, late ``core_clk`` arrivals of all 18,463 sinks:

=========================================  ==============  =========
Estimate                                   Sinks (ps)      Skew (ps)
=========================================  ==============  =========
placement, calibrated clock wires          495.9 to 560.2  64.4
global route, the platform's layer values  554.7 to 688.2  133.5
=========================================  ==============  =========

``scripts/clock_correlation.py`` on the two arrival sets: the placement
estimate lies 108.2 ps before the global-route one on average (standard
deviation 8.2 ps, range 58 to 158 ps), by a different amount per unit:
96 ps for the BIST registers and the raster, 102 ps for the tile cache,
111 to 115 ps for the lanes, filters and stream, 124 ps for the mesh store
(standard deviation 16 ps). On run 011's tree the global-route estimate
lay 118.6 ps after extraction and the calibrated placement estimate 6.9 ps
before it (runs/013_closure_run.rst), so the global-route stage repairs
setup and hold against a skew of about 130 ps that extraction would not
show. That is a likely cause of its 1,605 setup endpoints under the
margin at the start, its 25 minutes of repair and its 2,035 hold buffers;
it is not measured against this run's extraction, which the run did not
reach.

Trial: cell padding in the router's hotspot
-------------------------------------------

After the run was stopped, its global-route database (``5_1_grt.odb``) was
given a padding of two placement sites on each side of every movable cell
whose centre lies in the box x 195 to 245 um, y 108 to 135 um (5,039 cells,
clock cells left as they were), legalized by ``detailed_placement``,
routed globally again with the stage's layer adjustments, and handed to the
route stage of the same flow (``do-5_2_route``, detailed routing and the
ECO, fourteen threads). The trial's script is not part of the flow.

Legalization moved 2,767 cells, by 0.27 um at the median and 2.1 um at
most; the cell and pin density in 10 um bins stayed as before (the padding
opens gaps between neighbours within the box rather than moving cells
out). Global routing: no overflow. At global-route parasitics, without the
stage's repair, setup read -9.7 ps (TNS -124.4 ps) and hold -23.7 ps,
where the run's own global-route database read no setup miss and +15.2 ps
of hold at the same parasitics; the ECO after detailed routing repairs
both on extraction.

The router, iteration by iteration, against the run (the trial was
stopped after iteration 10):

=========  ==========  =========
Iteration  Run 014     Trial
=========  ==========  =========
0          72,582      74,170
1          20,879      20,601
2          18,870      19,110
3          6,709       6,322
4          4,341       4,184
5          2,833       2,682
6          2,268       2,200
7          1,902       1,793
8          1,512       1,544
9          1,447       1,350
10         1,331       1,156
=========  ==========  =========

After iteration 5 the trial had 2,600 of its 2,682 violations within 5 um
of the same box (run 014: 2,806 of 2,833), and after iteration 10 1,140 of
1,156 (run 014: all 1,331). The padding took about 13% off the violations at
iteration 10 and left the hotspot where it was; it is not a fix, and the
flow does not use it.

What follows
------------

The router's hotspot has to be cleared at its cause before the next full
run; without that, a third attempt of the same code would stop where this
one did. The trial shows that gaps between the cells alone do not clear
it, so the violations follow the routing demand through the box, not the
access to single pins.

The global router's guides in run 014's ``5_1_grt.odb`` show where that
demand comes from. They were counted per layer over the box (x 200 to 240
um, y 115 to 135 um) and over a box of the same size below banks 3 and 7
(x 280 to 320 um), where the router had no violations:

=====  ==============  =================
Layer  Hotspot guides  Reference guides
=====  ==============  =================
M2     23,963          13,109
M3     16,401          4,767
M4     9,878           301
M5     6,037           106
M6     2,904           25
M7     828             3
=====  ==============  =================

4,673 nets have guides in the hotspot, 3,757 of them the crossbar's own,
and only one of them reaches a bank's pin (the reference box: 3,803 nets,
124 of the crossbar, 40 to banks 3 and 7). The load is therefore the
crossbar's internal wiring passing through the middle of the bank row's
south face, on M3 to M6, where the reference box on the same face carries
almost nothing; the bank pins and their channels are not the cause. The global
router counted no overflow there, so its capacity on those layers in the
box is more than the detailed router can build next to 20 pins per square
micron. The next steps, in this order:

1. Judge at global route, then with a detailed route from the same
   database as here, the fixes that follow: a lower global-route
   capacity on M2 to M4 in the box, so that the global router plans the
   crossbar's crossing routes around it; and a partial placement blockage
   there, so that the crossbar's cells spread along the row's south face
   and their nets cross over a wider band.
   A first global-route trial on run 014's database, with the capacity
   of M2 to M6 in the box lowered by 70%
   (``set_global_routing_region_adjustment``), was still in the global
   router's overflow iterations (18 of 30, about a minute each, where
   run 014's global route needed 12) after 20 minutes and was stopped; it
   gave no figure. A smaller cut, or the cut together with the blockage,
   is the next trial.
2. The global-route repair works on a clock estimate about 108 ps late
   against the calibrated one and 130 ps wide. Measure it against this
   tree's extraction once a run passes detailed routing; until then the
   stage's hold repair (2,035 buffers) is suspect of answering a skew that
   extraction does not show.

Run 014 is the second full run of the closure changes that followed the
reading of run 011 as a hand-off; neither it nor run 013 reached the
figures that the pending rows need, so ``signoff/pending`` still carries
run 011's figures.
