024 Repaired RTL: clean make signoff with the clock tree fix
============================================================

What ran
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``d89bd0f``
(the repaired RTL of ``27d60d7`` and the clock tree fix of ``fa4b015``)
with an empty build folder and fourteen flow threads, on 25 December from
16:42 UTC. The final database and GDS were written at 19:43 and the
views, with their checks, at 20:01. The sign-off command ran as one whole
run with ``--record`` (``signoff run signoff/aachen_ldc.toml -j 10
--record --out build/signoff/full``) from 19:44, beside the views, and
the own checks of ``scripts/signoff.sh`` ran beside it where they need no
sign-off output, and after it where they do. The copy of
``scripts/signoff.sh`` that make started after the views was stopped, so
that it would not empty the sign-off folder. The commands are those of
``scripts/signoff.sh``, in another order.

Synthesis to global route took 45 minutes. ``1_2_yosys.v`` and
``detail_place.odb`` are byte for byte equal to run 023's, and
``cts.odb`` to that of the trial of ``fa4b015`` on run 023's placement
(four threads):

=============================================  ==============  ==============
Figure, clock tree stage                       Run 023         Run 024
=============================================  ==============  ==============
``core_clk`` sink spread at SS after repair    183.5 ps        115.1 ps
``core_clk`` sink spread at FF after repair    121.4 ps        83.5 ps
hold buffers                                   11,180          9,301
setup / hold at SS                             +21.0 / +15.8   +21.0 / +8.6
global route wire                              1,507,622 um    1,505,209 um
global route overflow                          0               0
=============================================  ==============  ==============

Every macro clock buffer now hangs beside its twin leaf buffer, 4.8 to
50.5 um away (``cts: ... twin of ...`` in the stage's log), and the fill
engine's read-data registers hang on ``clkbuf_leaf_451_cache_clk``, which
the far-leaf step leaves on the inner tree net ``clkbuf_6_47_0_cache_clk``.

Route stage
-----------

Detailed routing ended with 0 violations after 1 h 5 min (iteration 0:
68,354 violations; run 023 took 2 h 5 min). The ECO's figures, each on its
own extraction:

==========================  ===========  ===========  =============  ===============
Extraction                  Setup, SS    Hold         Slew or cap.   ``core_clk``
                                                      violations     skew
==========================  ===========  ===========  =============  ===============
before the ECO              +7.1 ps      -25.3 ps     24             77.0 ps (SS)
after pass 1                +7.1 ps      -0.4 ps      0              74.6 ps (FF)
after pass 2 (final)        +7.1 ps      +5.0 ps      0              67.6 ps (SS)
==========================  ===========  ===========  =============  ===============

Pass 1 made one flavour change (``clkbuf_6_47_0_cache_clk`` to SLVT, 77.0
to 68.7 ps), inserted 6 buffers in ``repair_design``, and 182 hold
buffers; 189 cells were new, resized or moved and 370 nets were routed
again. Pass 2 ran for one hold endpoint at -0.4 ps: two flavour changes
(74.6 to 69.1 ps at FF) and 48 hold buffers, 48 cells and 185 nets. The
route stage took 2 h 12 min in all. The worst setup path is the tag
unit's demand victim register (``u_tile_cache/u_tag/victim_demand_slot[0]``,
+7.1 ps), as in run 023.

Sign-off
--------

The whole run ended at 21:09 with::

    SIGNOFF PASS aachen_ldc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``record`` wrote its 27 figures to ``runs/signoff.csv`` (``--record``
writes and does not compare). ``clocks`` passed 16 of 16 items, with port
skew 35.1 ps on ``core_clk`` at its worst corner (run 023: 56.7 ps at FF)
and clock slew 37.0 ps at TT.

======  =============  ============  ============
Corner  Setup, func    Hold, func    Hold, shift
======  =============  ============  ============
SS      +7.1 ps        +8.1 ps       +8.1 ps
TT      +160.6 ps      +12.1 ps      +12.1 ps
FF      +212.7 ps      +5.4 ps       +5.0 ps
======  =============  ============  ============

Other figures of the run: 191,768 placed cells, 24,774.5 um2 of standard
cells, 59.2% utilization, 1,190,881 um of wire and 2,026,614 vias, 0
router and 0 judged DRC violations (121,961 stock markers), LVS 7 of 7,
equiv 6 of 6, ``rtl`` 7 of 7 (34 of 62,064 compare points on 20,000
random cycles), bench 16 of 16, coverage 99.76% of lines and 99.10% of
branches, mutants 29 of 30 and 20 of 20 (survivor 17), ``gatesim`` 24 of
24 (BIST from all four starts on the final netlist). The ``virus`` run's
power is 101.35 mW (macros 48.09, assumed), and the static drop at that
power 1.407% on VDD and 1.129% on VSS.

Own checks
----------

==============  ==========================================================
Check           Result
==============  ==========================================================
feed points     136 VDD and 144 VSS points, equal to ``signoff/bumps.toml``
floorplan       54.54% at the floorplan, 58.8% placed
SLVT share      18.52% of 191,768 cells
skew            ``core_clk`` 67.6 ps SS, 62.5 TT, 66.0 FF; ``cfg_clk``
                25.9, 26.2, 27.6 (sign-off parasitics)
clock-cell IR   1.407% VDD, 1.128% VSS at ``clkbuf_1_1_0_mesh_clk``, 0 of
                5,042 clock cells over 1.6%
idle power      2.775 mW idle, 4.34% of 63.98 mW over the ``fisheye``
                run's first frame (typical, standard cells only)
scan shift      40 of 40, 15 ``core_clk`` chains of 1,261 or 1,262 and one
                ``cfg_clk`` chain of 760
four-state run  12 of 12
IR maps         written from the sign-off tables
==============  ==========================================================

The latest ``core_clk`` pin is still tile bank 3's clock, now 67.6 ps
after the earliest at SS.

``runs/pictures/final_024.png`` is the routed layout, drawn by
``scripts/layout_picture.tcl`` as ``make picture-final`` runs it, and
``runs/pictures/ir_vdd.png`` and ``ir_vss.png`` are this run's drop maps
at the workload's power (``make ir-maps``).

Not run
-------

Nothing of ``make signoff`` was left out. Its own copy of
``scripts/signoff.sh`` was stopped and the same steps ran from a script
outside the repository, as described above. CI, which runs the flow only
through global placement, passed on ``d89bd0f``.
