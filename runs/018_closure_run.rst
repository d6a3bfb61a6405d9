018 Closure run, clean, fifth attempt
=====================================

What ran
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``9c1cafa`` with an empty build folder and fourteen flow threads, from
16:53:36 to 21:08:33 UTC (4 h 15 min wall time, peak resident memory 33.6 GB in
the route stage's session). At 17:34 UTC, while the global-route stage
(5_1) ran and before the route stage started, the clone's checkout moved to
``146c400``, which adds the ECO's slew repair (``flow/eco_slew.tcl``, the
call in ``flow/eco_route.tcl``, ``LDC_ECO_SLEW_BUFFER`` in the section
"DETAILED ROUTE ECO" of ``flow/config.mk``, and the file in the route
stage's stamp in ``flow/flow.mk``). No file that a stage before the route
stage reads changed between the two commits, and the stamps of those stages
hash only their own inputs, so the stages up to global route are those of a
clean run of ``146c400``; the route stage, the views and sign-off read
``146c400``. Sign-off judged the pending list of ``146c400``, which still
carried run 017's rows.

One consequence of the move: the route stage's stamp was written by the
rule of ``9c1cafa``, whose file list lacks ``flow/eco_slew.tcl``, so the
next ``make`` in this build saw the route stage's inputs as changed. A
``make picture-final`` at 20:54 UTC started the route stage again; it was
stopped at 21:10 UTC in detailed routing, before it wrote a database. It had removed the
intermediate route databases (``5_2_*``, ``5_route*``) and replaced the
route stage's log, so the ECO figures below come from that log as read
during the run; the final database, GDS, netlist, SPEF and the route
stage's own copy (``route.odb``) are those of 19:20 to 19:25 UTC, and the
layout picture was drawn from the final database by
``scripts/layout_picture.tcl`` directly.

Beside the run ran probes of one or two threads and, from 17:40 to 19:12
UTC, two trials of the clock tree stage and one of the global-route stage
at four threads each (below). With them the cores were oversubscribed
during the detailed route, which took 60 min against 34 min in run 017 for
the same twelve iterations.

Changes against run 017 (all first in a full run here):

* global routing keeps 0.1 of M6's capacity instead of 0.25
  (``ac0b185``);
* the ECO balances ``core_clk`` skew by threshold-voltage flavour changes
  of the tree's buffers at the slow and the fast corner (``8710209``,
  ``862f9bb``);
* the ECO repairs what ``repair_design`` leaves of the slew and
  capacitance violations on the extraction: driver sizing, then a split of
  the far loads to a new buffer (``146c400``).

Verdict
-------

The sign-off line, as printed::

    SIGNOFF FAIL aachen_ldc (not signed off): 26 passed; failed: electrical;
    open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

Electrical failed only on its pending row ("nothing fails under the
pending row ``aachen_ldc:electrical:slew/*``: remove the row"): slew and
capacitance are clean at SS, TT and FF in both modes. Clocks stands open
on the clock slew at TT, 88.1 ps on 16 of 19,211 clock pins against 60 ps.
The project's own checks all pass, skew included. Since this run the
electrical row and the skew row are gone from ``signoff/pending``, and the
clock slew row carries this run's figures and cause. Sign-off of the two
checks on this run's build with the new pending list (``signoff run
--only electrical,clocks``, 21:29 UTC)::

    SIGNOFF PARTIAL aachen_ldc (not signed off): 1 passed; open: clocks;
    not run: lock, design, bench, ...

with electrical passing (13 of 13 items) and clocks open under its row
(88.1 ps at TT on 16 pins, as in the run). No full sign-off has run on
the new pending list.

==========================  =====================================  =====================================
Check                       Run 017                                Run 018
==========================  =====================================  =====================================
routing                     passed: 0 violations, 0 opens, 0       passed: 0 violations, 0 of 183,808
                            shorts                                 nets open, 0 shorts
drc                         passed: 0 judged violations in 157 of  passed: 0 judged violations in 157 of
                            782 windows; 0 wires missing           782 windows (119,740 markers in 17
                                                                   rules that stock blocks break too,
                                                                   not judged); 0 wires missing
lvs                         passed                                 passed: 0 shorts, 0 of 183,810 nets
                                                                   open
setup, SS                   +6.5 ps                                +11.2 ps (crossbar ``pixels[277]``
                                                                   to ``u_filter_1``)
hold, func and shift        +5.0 ps at FF, +8.5 TT, +9.0 SS        +3.3 ps at FF (``m_axi_rdata[48]``),
                                                                   +9.5 TT, +7.4 SS
port skew, core_clk         49.2 SS, 42.1 TT, 38.9 FF              31.1 SS, 27.2 TT, 26.5 FF (limit 50)
clock slew, TT              94.7 ps on 27 pins                     88.1 ps on 16 of 19,211 pins
                                                                   (``u_bist/group_mismatch[65]``)
slew                        36 pins at SS up to 359.5 ps, 18 at    0 pins at SS, TT and FF (worst 301.9
                            TT, 18 at FF                           ps at SS, limit 320)
capacitance                 clean                                  clean (worst 13.11 fF at FF, limit
                                                                   23.04)
IR at 1.25 x virus          1.262% VDD, 1.156% VSS                 1.293% VDD, 1.186% VSS (limit 2.4%
                                                                   at the workload's power)
power, virus, TT            98.30 mW                               98.06 mW
rtl, equiv                  passed                                 passed (20,271 of 20,305 registers'
                                                                   next states proved, 0 differences
                                                                   in 64 random runs; 19,213 of
                                                                   19,213 against synthesis)
==========================  =====================================  =====================================

Bench (12 runs), coverage (99.7% of lines, 98.9% of branches), mutants (29
of 30, 20 of 20), gatesim (24 of 24), size (160,230 cells, buffers and ties
aside), structure, crossings, placement, macros, grid, corners,
parasitics, sdc, constrained, exceptions and goals passed.

Own checks (``scripts/signoff.sh`` in the same ``make signoff``):

======================  =====================================  =====================================
Check                   Run 017                                Run 018
======================  =====================================  =====================================
skew, core_clk          93.5 SS, 78.3 FF, 80.4 TT (late);      69.9 SS, 67.3 FF, 60.7 TT (late);
                        early 80.5, 65.2, 68.8; limit 80       early 60.7, 56.0, 51.6; limit 80
skew, cfg_clk           30.6 ps                                30.4 SS, 21.3 FF, 24.7 TT
clock-cell drop         1.262% VDD, 1.156% VSS                 1.293% VDD, 1.186% VSS at
                                                               ``clkbuf_3_4_0_mesh_clk``, 0 of
                                                               4,700 over 1.6%
idle power              5.93%                                  5.96% (2.929 of 49.128 mW)
SLVT share              18.66% of 184,525 cells                18.70% of 183,675 cells
scan shift              40 of 40                               40 of 40
four-state run          12 of 12                               12 of 12
floorplan               passed                                 passed (54.0% at the floorplan,
                                                               57.6% placed)
======================  =====================================  =====================================

The skew check's latest pin at SS is the clock pin of mesh bank 0 (566.0
ps), its earliest a register of the raster unit (496.1 ps).

Stages
------

* Clock tree: 8,006 hold buffers, the same figures as run 017's stage
  (same inputs).
* Global route: 1,401,959 um of wire, no overflow; 75 slew violations
  repaired with 118 buffers (run 017: 1,457,325 um, 256 and 437), setup
  repair 121 resized and 21 buffers: the figures of run 017's trial of
  this stage at 0.1 on M6.
* Detailed route: 64,262 violations at iteration 0, 0 after iteration 12
  (60 min, with the trials beside it).
* ECO, first extraction: setup +4.2 ps, hold -29.5 ps (TNS -160.4 ps),
  77 slew or capacitance violations, ``core_clk`` skew 79.8 ps at the slow
  corner. Pass 1: six flavour changes took the skew to 69.7 ps at the
  slow corner (64.4 ps at the fast one); ``repair_design`` inserted 23
  buffers on 24 nets; the new slew repair found 15 violating pins left, on
  one crossbar net (``net15591``, 30 loads), and moved 17 of its loads to
  a new BUFx4f; setup repair changed one cell, hold repair inserted 182
  buffers; 207 cells new, resized or moved, 407 nets routed again, the
  router at 0 after eight iterations. Second extraction: setup +11.2 ps,
  hold +3.4 ps, 0 slew or capacitance violations, skew 69.9 ps, so no
  second pass. The ECO took 42 min and the route stage 1 h 44 min.

Clock slew at TT
----------------

All 16 pins over 60 ps lie on two leaf nets of the BIST tree, whose leaf
buffer the tree builder left far from its registers (a probe of this
run's final database with sign-off's TT parasitics, one thread):

===============================  ======  ===================  =====================
Net (driver)                     Pins    Slew at TT           Driver to pin
===============================  ======  ===================  =====================
``clknet_4_1__leaf_bist_clk``    9       74.5 to 88.1 ps      54.4 to 96.1 um
(BUFx8)
``clknet_4_0__leaf_bist_clk``    7       63.0 to 66.0 ps      56.7 to 67.4 um
(BUFx8)
===============================  ======  ===================  =====================

On run 017's database a BUFx24 in place of the worst net's BUFx8 took its
worst pin only from 94.7 to 87.8 ps, so the wire sets the slew. The leaf
net of the channel between tile banks 2 and 6 that read 73.8 ps in run
017 (``clknet_4_15__leaf_bist_clk``) is under 60 ps now, with 0.1 on M6.

Trials beside the run: leaf buffers at their clock pins
-------------------------------------------------------

On run 017's routed database, seven of the BIST tree's sixteen leaf
buffers lay 21.6 to 73.6 um from the centre of their clock pins; of all
other leaf nets only the two at the ``core_clk`` root, which also feed the
tree below a clock gate, lay over 20 um. The clock tree stage now moves a
leaf buffer that drives only clock pins (and the builder's dummy loads)
and lies over 20 um from their centre to that centre (``9c6071e``); the
steps after it give it a nearer parent and pad it.

The clock tree stage with it (``make cts``, four threads) on this run's
placement, and the global-route stage after it:

=========================================  ==================  ==================
Figure                                     Run 018             Trial
=========================================  ==================  ==================
leaf buffers moved to their pins           \-                  6 (21.7 to 73.7
                                                               um)
clock pins over 60 ps at TT, placement     26                  1 (the pipe gate's
estimate of the stage's database                               pin, 81.0 ps in
                                                               both)
hold buffers at the clock tree stage       8,006               7,973
global route, wire                         1,401,959 um        1,401,565 um
global route, slew repairs                 75                  73
=========================================  ==================  ==================

The two nets that fail in this run are among the six moved (60.2 and 62.1
um). The stage run again after the code was tidied gave a database with
the same SHA-1. It is not yet in a full run.
