023 Repaired RTL: clean make signoff, stopped by the clock skew
================================================================

What ran
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``83ae730``
(the repaired RTL of ``27d60d7``) with an empty build folder and fourteen
flow threads, on 25 December from 09:04 UTC. The first call, without
``--record``, was stopped once synthesis had finished, because the
sign-off command's ``record`` check compares the run's figures with
``runs/signoff.csv``, which still held release 1.0's. The second call
started at 09:11 and took the synthesized netlist from the first by its
stamp. The final database and GDS were written at 14:19 and the views,
with their checks, at 14:46. The whole sign-off run of ``scripts/signoff.sh``
would not have ended within the session, so it was stopped as it started,
and the sign-off command ran instead as four partial runs side by side on
the final data from 14:20, each with its own ``--out``, beside the own
checks that need no sign-off output.

Synthesis, placement, the clock tree and global route repeated run 022
exactly: ``1_2_yosys.v``, ``detail_place.odb``, ``cts.odb`` and
``grt.odb`` are byte for byte equal to run 022's.

Clock skew
----------

The ECO's first extraction read ``core_clk`` skew 151.2 ps at SS, against
77.2 ps in run 019. The own skew check on the database before the ECO,
with the ECO's parasitics (one thread, outside the flow), names the
pins::

    FAIL  slow core_clk max: 18937 sinks, latest 619.1 ps at
          u_tile_cache/u_tile_bank[3].u_sram/u_macro/clk, earliest 467.9 ps at
          g_lane[1].u_address/point_y[12]$_DFFE_PN_/CLK, skew 151.2 ps (at most 80)

Tile bank 3's clock pin is driven by ``macro_clkbuf_7``. The clock tree
stage's far-leaf step had moved that buffer, and bank 7's
``macro_clkbuf_11``, onto ``macro_clk_10``, the net that
``macro_clkbuf_10`` drives to bank 6's clock pin::

    cts: macro_clkbuf_11 now on macro_clk_10, 61.5 um away
    cts: macro_clkbuf_7 now on macro_clk_10, 51.4 um away

Banks 3 and 7 therefore sat one buffer below every register around them.
The step looks for the nearest buffered net at the parent's depth or
above, and a leaf net qualified because the depths are those of the tree
before any move. The clock tree stage's own report already showed it
(sinks after balance 433.4 to 549.3 ps, ``core_clk`` sink arrivals at SS
403.4 to 586.9 ps after repair), and it also explains part of the rise in
hold buffers that run 022 left untraced.

The ECO's flavour changes took the skew to 91.0 ps at SS in 22 moves
(latest pin still bank 3, no further move kept), over the own check's 80
ps. Its second pass started at 90.8 ps.

Fix, tried at the clock tree stage
----------------------------------

Since ``fa4b015`` a far leaf takes only an inner net of its tree as its
new parent, never a leaf net. The clock tree and global route stages were
run again with it on this run's placement, in a copy of the build folder
at four threads (not fourteen, so not a repeat of the flow's own run):

===========================================  ==============  ==============
Figure                                       This run        With the fix
===========================================  ==============  ==============
sinks after balance, estimate                433.4-549.3 ps  433.4-484.1 ps
``core_clk`` sink spread at SS after repair  183.5 ps        115.1 ps
``core_clk`` sink spread at FF after repair  121.4 ps        83.5 ps
hold buffers at the clock tree               11,180          9,301
clock tree stage hold, SS / FF               +15.8 / +12.9   +8.6 / +10.4
clock tree stage setup, SS                   +21.0 ps        +21.0 ps
global route wire                            1,507,622 um    1,505,209 um
global route overflow                        0               0
===========================================  ==============  ==============

Release 1.0 had 7,973 hold buffers. The spread at SS is still above the
check's 80 ps on the estimate, and run 019's estimate at this stage was
not recorded, so only a routed and extracted run can tell whether the
fix is enough.

ECO passes
----------

Detailed routing ended with 0 violations after 2 h 5 min (iteration 0:
50,505 violations). The ECO's figures, each on its own extraction:

==========================  ===========  ===========  =============  ===============
Extraction                  Setup, SS    Hold         Slew or cap.   ``core_clk``
                                                      violations     skew, SS
==========================  ===========  ===========  =============  ===============
before the ECO              +15.4 ps     -25.6 ps     23             151.2 ps
after pass 1                +17.7 ps     +2.2 ps      0              90.8 ps
after pass 2 (final)        +17.7 ps     +3.0 ps      0              87.3 ps
==========================  ===========  ===========  =============  ===============

Pass 1 made 22 flavour changes on the tree (151.2 to 91.0 ps at SS, 81.4
ps at FF), inserted 13 buffers on 16 nets in ``repair_design``, sized two
drivers up on the extraction (``eco_slew``) and inserted 246 hold buffers;
261 cells were new, resized or moved and 518 nets were routed again (44
minutes of detailed routing). Pass 2 ran because the skew was over the
ECO's target of 70 ps: 8 flavour changes (90.8 to 87.2 ps at SS, 81.9 ps
at FF, bank 3 still the latest pin at both), no slew repair, 8 hold
buffers, 11 cells and 275 nets.

Sign-off, partial runs
----------------------

Every check that ended passed but ``clocks``:

=========================================================  ==========================
Checks (``signoff run --only``)                            Result
=========================================================  ==========================
placement, macros, grid, routing, drc, lvs                 pass (antenna N/A)
size, equiv, rtl, structure, crossings                     pass (frozen N/A)
parasitics, corners, slack, electrical, sdc, constrained,  pass
exceptions
clocks                                                     fail, 14 of 16 items
=========================================================  ==========================

From those runs: 193,681 placed cells (176,768 at synthesis), 24,913.1 um2
of standard cells (1.0: 23,929.4), 59.4% utilization, 1,192,115 um of
wire, 0 router and 0 DRC violations, ``rtl`` 7 of 7 and ``equiv`` 6 of 6.
The worst slack of the sign-off timer's reports, functional mode:

======  =============  ============
Corner  Setup          Hold
======  =============  ============
SS      +17.7 ps       +5.1 ps
TT      +183.2 ps      +9.1 ps
FF      +230.8 ps      +3.0 ps
======  =============  ============

Hold in the shift mode reads the same figures at each corner.
The worst setup path is the tag unit's demand victim register
(``u_tile_cache/u_tag/victim_demand_slot[0]``). The ``clocks`` check
failed on port skew, the spread of the clock arrival at the registers of
a clock's ports around their mean::

    fail port_skew/func/TT/core_clk: 0.051554 ns (at most 0.05),
         u_tile_cache/u_fill/beat_pixels[116]$_DFF_P_/CLK at 0.3945, mean 0.343;
         8 of 254 port registers over
    fail port_skew/func/FF/core_clk: 0.056696 ns (at most 0.05), ...
         21 of 254 port registers over

The late registers are the fill engine's read-data registers, which the
tile cache's tree clocks. A probe of the final database with sign-off's FF
parasitics read them 56.9 ps after the mean and traced their clock path:
their leaf buffer ``clkbuf_leaf_451_cache_clk`` hung below
``macro_clkbuf_10``, tile bank 6's macro clock buffer, whose stage took
58.2 ps. The far-leaf step had moved it there, as it had the macro clock
buffers behind the skew miss below. In the clock tree stage of ``fa4b015``
(the trial database) that leaf hangs on the inner tree net
``clkbuf_6_47_0_cache_clk``, and on the placement estimate every port
register lies within 29.2 ps of the mean at SS and 19.9 ps at FF.

The own checks that read only the final netlist and database passed:
floorplan (54.54% at the floorplan, 59.0% placed), SLVT share (18.35% of
193,681 cells, limit 28%), scan shift (40 of 40, 16 chains) and the
four-state run (12 of 12). The own skew check on the sign-off parasitics
failed:

======  =====================  =====================
Corner  ``core_clk`` (ps)      ``cfg_clk`` (ps)
======  =====================  =====================
SS      87.3 (fail)            26.6
TT      77.8                   26.7
FF      81.3 (fail)            27.9
======  =====================  =====================

The latest ``core_clk`` pin is tile bank 3's clock at every corner.

``gatesim`` passed 24 of 24 items in its partial run (1,907 s): 48 of 48
runs on the synthesized netlist and 48 of 48 on the final one, BIST from
all four starts.

Not run
-------

The session ended before these had finished, so they give no figure: the
sign-off checks ``power`` and ``ir``, the
``record`` check and the renewal of ``runs/signoff.csv``, the project
checks ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` on
this build (their figures come from CI and bench runs of the same RTL),
the own checks of the drop at the clock cells and of idle power, and the
IR maps. ``runs/pictures/final_023.png`` is the routed layout, drawn by
``scripts/layout_picture.tcl`` as ``make picture-final`` runs it.
