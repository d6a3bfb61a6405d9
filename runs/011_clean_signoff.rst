011 Clean make signoff
======================

What ran
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``f2ad8cd``, with the sign-off's shared folder beside it, an empty HOME and
fourteen flow threads, from synthesis to GDS, the hand-off views, the
sign-off command and the project's own checks, from 00:15 to about 03:55.
RTL ``e62d0a7`` (the frozen RTL with the alpha bits of ``m_axis_tdata`` as
constants). A second whole ``signoff run --record`` then judged the same
data with the pending list of commit ``f6207e0`` (below).

Changes against run 010
-----------------------

=====================================  =========================================
Change                                 Reason (run 010)
=====================================  =========================================
No FSM recoding in either synthesis    rtl: 1,493 registers without a partner;
pass (run-time copy of the flow's      a trial synthesis with ``-nofsm`` in
synthesis script, ``flow/flow.mk``)    both passes left 32
Alpha bits as RTL constants            rtl: 4 outputs without a partner
A tie cell for each load after         slew: 145 pins on two tie nets
placement (``flow/repair_place.tcl``)
Scan outputs through an AND with       port_buffers: 9 ports; four-state run:
``scan_en`` and a buffer               ``scan_out`` unknown after reset
(``flow/scan_stitch.tcl``)
Hold-only ``core_clk`` budget on       shift-mode hold on ``s_axil_*``
``s_axil_*`` in the flow's SDC
Setup margin 20 ps, hold margin 15 ps  setup closed at +0.2 ps and read -13.0;
(was 10), slew margin 15%              hold read -16.5 ps at FF; crossbar slew
                                       up to 459 ps against 320
Fourteen flow threads (were eight)     detailed route took 2 h 48 min
=====================================  =========================================

Attempts that stopped
---------------------

Three clean clones stopped before this one, each on a fault that the next
commit fixed:

- ``e62d0a7``: the placement checks failed all gated chains
  (``FAIL: chain 0 does not end at scan_out[0]``, 14 of 16):
  ``scripts/check_floorplan.py`` did not follow a chain through the new
  AND. It now follows input A of an AND whose input B comes from
  ``scan_en``, and it fails a copy of the placement whose AND is fed from
  another net (``FAIL: chain 3 does not end at scan_out[3]``).
- ``4b1b3e7``: the resize stage stopped with ``can't read
  "::env(TIELO_CELL_AND_PORT)"``: the placement stages drop the floorplan's
  tie settings. The tie repair now reads them as ``LDC_TIELO``,
  ``LDC_TIEHI`` and ``LDC_TIE_SEPARATION``; a session on that clone's
  placement then added 351 TIELO and 17 TIEHI cells.
- ``4c411aa``: stopped by hand in the placement checks, once the ECO trial
  below had shown that the ECO stage could not serve the chain.

ECO trial on run 010's routed database
--------------------------------------

``flow/eco_route.tcl`` (``make eco``) extracts the routed design with the
kit's rules, repairs at both corners on that SPEF, legalizes only the new,
resized and moved cells, destroys the wires of every net whose pins changed
and routes again. It ran on three threads on ``route.odb`` of run 010 with
the flow's SDC (``flow.sdc``, which now also has the ``s_axil_*`` hold
budget)::

   eco before: setup WNS -13.0 ps, TNS -49.3 ps; hold WNS -36.4 ps; 600 slew violations
   [INFO RSZ-0038] Inserted 127 buffers in 161 nets.       (repair_design)
   final |  0 | 32 | 0 | 0 | 11 | +0.0% | 5.754 | ...      (setup, 32 resized)
   [INFO RSZ-0032] Inserted 884 hold buffers.               (hold to +10.0 ps)
   eco: 1052 cells new, resized or moved; 2117 nets to route again

The setup figure before repair equals sign-off's for run 010 (-13.0 ps,
-49.3 ps), so the stage's extraction reads as sign-off does. Legalization
moved 1,047 cells by at most 17.3 um. The detailed route then did not
converge::

   [INFO DRT-0184] Done with 787911 vertical wires in 12 frboxes and 546368 horizontal wires in 8 frboxes.
       Completing 20% with 0 violations.
       Completing 30% with 2222731 violations.
       Completing 70% with 3561785 violations.
       elapsed time = 00:30:12, memory = 35488.26 (MB).

Track assignment covered every net of the design, as in a full route
(787,258 vertical wires in run 010's route), so the router routed all nets
again over their own old wires. In a new session the detailed router has no
record of what was routed; the incremental mode works in the session that
routed. The trial was stopped at 35 GB, and the stage left the chain to
the final database (commit ``f2ad8cd``). The ECO belongs in the route stage
itself (a post-route hook that repairs and calls the router again in the
same session).

Clock latency: estimate against extraction
------------------------------------------

The tree's balance step times the tree with placement estimates and M5
clock wires. On run 010 the same estimate (``cts.odb``, ``set_wire_rc
-clock -layer M5``) against sign-off's SPEF of the final database, at the
slow corner, over the 18,414 ``core_clk`` sinks:

================  ======  ============  ==============
Sinks             Count   Estimate (ps)  Extracted (ps)
================  ======  ============  ==============
``u_mesh_store``     868  558.3         464.2
``u_walker``       4,076  567.8         482.6
``u_tile_cache``   5,720  573.4         505.8
``u_crossbar``     1,012  569.4         511.5
``u_bist``           141  579.7         512.0
all                       skew 58.9     skew 112.3
================  ======  ============  ==============

Extraction reads the tree 78.6 ps faster on average (standard deviation
12.5 ps, -117 to -34 ps per sink), and the mesh-bank registers gain the
most. The routed clock nets (2,739) lie mostly below M4: 14,597 um on M2,
11,615 on M3, 8,745 on M4, 8,216 on M5 and 1,496 on M6. With M3 clock
wires the estimate read 81.3 ps of skew and 93.5 ps more latency than
extraction (standard deviation 12.1 ps), so neither wire setting follows
extraction sink by sink. Balancing needs routed parasitics: after global
route, or in the route stage.

Flow
----

=====================  =========  ===============================================
Stage                  Time       Result
=====================  =========  ===============================================
synthesis, floorplan   about 15   173,044 cells, 19,285 flip-flops, 21,329 um2;
and global placement   min        die 331.29 x 220.86 um as before, 53.9% at
                                  the floorplan
placement repair,      about 20   351 TIELO and 17 TIEHI cells for the shared
detailed placement     min        ties; placed WNS +4.6 ps at slow (estimates)
clock tree             13 min     10,242 hold buffers (5,836 in run 010); setup
                                  +20.3 ps, hold +13.3 ps (fast) on estimates;
                                  ``core_clk`` sinks 545.9 to 751.1 ps at slow
global route           27 min     no overflow; setup repaired to +20.2 ps, 1,258
                                  more hold buffers to +15.0 ps
detailed route         55 min     15 iterations to 0 violations (66,181 after
                                  iteration 0), peak 27.9 GB
fill, final, GDS,      about 25   242,011 filler cells; views read back:
views                  min        abstract 44 of 44, netlist 9 of 9 and 8 of 8
=====================  =========  ===============================================

Final database (sign-off's figures): 188,169 placed cells, 24,290 um2 of
standard cells, 58.6% of the core; 1,108,016 um of wire (M2 289,414, M3
369,804, M4 233,864, M5 75,227, M6 129,054, M7 10,652) and 1,966,781 vias.

The clock tree came out worse than in run 010. The balance step left the
``core_clk`` sinks from 579.9 to 707.3 ps (run 010: 543.8 to 602.5): the
mesh tree's late edge was 619.8 ps (569.4 in run 010) and set the target
for every other tree, and the far-leaf step moved 25 leaves of the register
tree onto the trunk net ``clknet_0_core_clk``, 59 to 137 um away, which
made every tree below it later. A trial of the clock tree stage on this
run's placement with no leaf allowed on a trunk net (commit ``db5bfab``)
gave 579.8 to 668.6 ps after balance and 169.0 ps of skew after repair at
slow on estimates, against 205.3 ps here; it is not yet in a full run.

Sign-off
--------

The clean ``make signoff`` ended with **SIGNOFF FAIL**: 23 checks passed,
size, rtl, slack and clocks were open, and electrical failed only because
the pending row for port buffers had nothing left under it::

   FAIL  electrical   7 of 14 items passed, 1306 s
           fail pending/port_buffers: nothing fails under the pending row aachen_ldc:electrical:port_buffers: remove the row
   SIGNOFF FAIL aachen_ldc (not signed off): 23 passed; failed: electrical; open: size, rtl, slack, clocks;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

Commit ``f6207e0`` removed that row and wrote this run's figures into the
other rows. A second whole run on the same data (a clone of ``f6207e0``
whose ``build`` is the clean clone's, ``signoff run --record --out
build/signoff/full2``, 49 minutes) gave the same figures and the verdict::

   SIGNOFF OPEN aachen_ldc (not signed off): 23 passed; open: size, rtl, slack, clocks, electrical;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``. Every failing check is on the pending list;
the design is not signed off.

Timing, extracted, with OCV and uncertainty (ns)::

   mode   corner  setup     hold
   func   SS      -0.0201   +0.0216
   func   TT      +0.1501   +0.0043
   func   FF      +0.2101   -0.0083
   shift  SS      +1.4612   -0.0469
   shift  TT      +1.5806   -0.0425
   shift  FF      +1.6465   -0.0371

- Setup at SS: -20.1 ps on 11 endpoints (-54.3 ps in all),
  ``u_raster/params[9]`` to ``u_filter_1/g_channel[2].scale[19]``. Global
  route had closed setup with +20.2 ps, so extraction reads these paths
  40 ps slower; the clock tree's spread is a likely part of it.
- Functional hold: -8.3 ps at FF on 29 endpoints (run 010: -16.5 ps on 35);
  TT now passes (+4.3 ps).
- Shift-mode hold: -46.9 ps at SS on 2 endpoints, the reset ports into the
  first synchronizer stages (run 010: -91.9 ps on 10); 32 endpoints at FF.
  The ``s_axil_*`` budget of the flow's SDC removed most of the port
  misses; the reset ports remain, because the functional constraints that
  the flow reads make their hold a false path.
- Slew: 153 pins over 320 ps at SS, worst 375.9 ps in the crossbar (run
  010: 582 pins, up to 0.65 ns); the tie nets are gone.
- Port buffers: pass (9 scan outputs in run 010).
- rtl: 31 of 20,245 registers, all in the tag store ``u_tile_cache.u_tag``
  (run 010: 1,493 registers, 4 outputs and 1,536 macro inputs); outputs and
  macro inputs are proved.
- Clocks: port skew 57.1 ps against 50 (14 of 254 port registers); clock
  slew at TT on one pin, 92.9 ps against 60.
- Power, ``virus`` run, typical: 99.49 mW (macros 48.05, clock 23.37,
  sequential 21.80, combinational 6.27, leakage 0.50). IR drop 2.113% on
  VDD and 1.870% on VSS, against 2.4%.
- Size: 159,940 logic cells against 150,000.

Own checks
----------

``scripts/signoff.sh`` ran every own check after the sign-off run, on the
final data and with that run's SPEF and IR tables (``tests/owncheck``):
floorplan rules pass; SLVT 18.61% of 188,169 cells (limit 28%); scan shift
40 of 40; four-state run 12 of 12, with ``scan_out`` known after reset;
idle power 4.091 mW against 62.546 mW for ``fisheye``, 6.54% (limit 15%).
Skew fails: ``core_clk`` 172.5 ps at slow (late analysis), 108.2 ps at
fast, 126.8 ps at typical, against 80 ps (run 010: 119.8, 94.8, 102.8);
``cfg_clk`` 33.0, 24.0 and 27.3 ps. The drop at the clock cells fails:
2.113% on VDD at ``clkbuf_6_53_0_cache_clk`` and 1.870% on VSS, against
1.6%; the whole die's worst is 2.113%, and the clock cells sit at it.
``make signoff`` exited with status 2, because the sign-off verdict, skew
and clock-cell drop failed (``signoff: 6 passed, 3 failed``).

Next
----

- Clock tree: balance on routed parasitics (after global route), keep
  leaves off the trunk (commit ``db5bfab``), and speed up the mesh tree
  instead of padding every other tree to its late edge; then skew, port
  skew, hold buffers (11,500 in this run) and setup should follow.
- ECO in the route stage's own session (a post-route hook: extraction,
  repairs, legalization and the router again), for the last setup, hold
  and slew misses.
- Shift-mode hold on the reset ports: commit ``f43b726`` keeps their hold
  check in the flow and budgets ``cfg_rst_n`` against ``core_clk`` too; on
  this run's clock tree the flow then reads -54.5 ps (``cfg_rst_n``) and
  -10.2 ps (``core_rst_n``) into the first synchronizer stages, which its
  hold repair will take up in the next run.
- rtl: the tag store's arrays (tag_x, tag_y and the stage-1 registers).
