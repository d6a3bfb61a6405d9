010 First routed design, GDS and sign-off
=========================================

What ran
--------

``make route`` (eight threads) on the global-route database of run 009,
then ``make final gds`` (filler cells, the final database, netlist and
SPEF, GDS) at commit ``9a69dd4``. The flow is that of commit ``78a0164``;
later commits changed only the sign-off configuration and checks. RTL
``ed0504e``.

The sign-off command ran on the result in five parts side by side, each
with its own output folder (``signoff run signoff/aachen_ldc.toml --only
GROUP --out build/signoff/p_GROUP``, groups timing, decks, logic, layout and
function with project), so that every class of result was known within half
an hour. The configuration was that of commit ``9a69dd4``.

Detailed route
--------------

Thirty-one iterations ended with no violation. The tail was short: 98
violations after iteration 11, one from iteration 22 to 29, none after 30::

   68523 17043 15044 2981 1330 737 544 364 263 156 129 98 39 27 27 22 20 20 16 16 15 15 1 1 1 1 1 1 1 1 0
   [INFO DRT-0267] cpu time = 14:23:22, elapsed time = 02:37:13, memory = 20343.04 (MB), peak = 26089.07 (MB)
   Elapsed time: 2:48:11[h:]min:sec.

Iterations 0 and 1 took 36 and 32 minutes, iteration 2 took 20 and iteration
3 took 10; every later one took two to five. Run 007's trunk violations are
gone. Wire length is 1,140,291 um (M2 292,055, M3 381,613, M4 242,771, M5
79,542, M6 130,832, M7 13,478, none on M1, M8 or M9), with 1,963,473 vias.

Finishing
---------

Filler cells (243,375), the final report with OpenRCX extraction and the
GDS took about seven minutes in all (``6_report`` 201 s). Final counts from
the sign-off layout check: 182,792 placed standard cells without taps and
fill, 23,911 um2 of standard cells, 16,854 um2 of macros, 58.0% of the core
(331.29 x 220.86 um die, 326.97 x 216.54 um core).

Sign-off
--------

=============  =======  ======================================================
Group          Time     Result
=============  =======  ======================================================
function,      25 min   lock, design, bench (16 of 16), coverage (99.7% lines,
project                 98.9% branches), mutants (90%, 95%), gatesim (24 of
                        24 on the synthesized and final netlists), goals pass;
                        record could not run: no ``runs/signoff.csv`` yet
logic          19 min   structure, equiv, crossings pass; size open (160,046
                        logic cells against 150,000); rtl fails
layout         27 min   placement, macros, grid, routing (0 router
                        violations, no open or short), power, IR pass;
                        antenna not applicable
decks          17 min   DRC (0 violations on the judged rules) and LVS pass
timing         25 min   corners, parasitics, sdc, constrained, exceptions pass;
                        slack, clocks and electrical fail
=============  =======  ======================================================

Timing, extracted, with OCV and uncertainty (ns)::

   mode   corner  setup     hold
   func   SS      -0.0130   +0.0180
   func   TT      +0.1190   -0.0008
   func   FF      +0.1721   -0.0165
   shift  SS      +1.4791   -0.0919
   shift  TT      +1.6202   -0.0761
   shift  FF      +1.6955   -0.0637

- Setup at SS misses by 13.0 ps on 8 endpoints (-49.3 ps in all), the
  crossbar's pixel registers into ``u_filter_1``. Global route had closed
  setup with +0.16 ps, so extraction reads these paths about 13 ps slower.
- Functional hold misses by 16.5 ps at FF on 35 endpoints, from
  ``u_mesh_store/u_parity_event`` on ``core_clk`` into ``u_config`` on
  ``cfg_clk``. The flow repaired hold with a 10 ps margin at global-route
  parasitics in a two-corner session.
- Shift-mode hold misses on the ports: ``cfg_rst_n`` and ``core_rst_n``
  into the reset synchronizers, and ``s_axil_*`` into ``cfg_clk``
  registers (107 endpoints at FF, worst -91.9 ps at SS). Sign-off times the
  shift-mode inputs against a ``core_clk`` register at the mean arrival,
  and ``cfg_clk`` registers are clocked up to 46 ps later
  (mean arrival 538 ps against 491 ps at SS). The flow's own SDC has no
  shift-mode port budget, so these paths were never repaired.
- Data slew: 582 pins over 320 ps at SS. The worst 145, up to 0.65 ns,
  lie in the interpolators on two constant-0 nets, each driven by one
  ``TIELOx1`` cell in a walker (``g_lane[1].u_walker/_12253__18`` with 126
  loads, ``g_lane[0].u_walker/_12236__17`` with 131; a third in the
  look-ahead walker has 68) and about 40 fF of wire. Synthesis is
  hierarchical, so the constant is not propagated into the interpolator's
  logic. 372 more lie in the crossbar, up to 459 ps, and 65 elsewhere, up
  to 400 ps: the flow repaired slew on estimated parasitics, and the
  extracted wires load more.
- Port buffers: nine ``scan_out`` ports share the last scan flip-flop's
  output net with logic. Where the RTL's tie cell drove the port with no
  port buffer, the stitch (``flow/scan_stitch.tcl``) joins the port to
  that net directly.
- Clocks: port skew 51.97 ps on ``core_clk`` at SS against 50 ps (4 of 269
  port registers, mesh-bank read registers); clock slew of 168 ps at TT on
  26 pins (``u_bist/group_mismatch[88]`` the worst), which pass at SS and FF.

Power and drop on the ``virus`` run (14,407.5 ns of workload, typical
corner): 98.37 mW, of which 48.06 mW are the twelve macros at the
specification's 4 mW, 22.20 mW clock, 21.83 mW sequential, 6.28 mW
combinational and 0.49 mW leakage. Static drop 1.95% (13.7 mV) with the feed
points of ``signoff/bumps.toml``, against 2.4%.

The rtl proof
-------------

The final netlist is proved equal to the synthesized one, and the bench
passes on both, but the proof against the RTL leaves 1,493 of 19,428
registers, 4 of 175 outputs and 1,536 of 1,668 macro inputs without a
match. The registers that have no partner show the causes:

- ``u_config.engine_state`` (6 bits in the RTL, 4 in the netlist) and
  ``u_raster.state``: Yosys recodes state machines. The flow passes
  ``SYNTH_ARGS`` only to its second synthesis pass, and the first,
  hierarchical pass already runs ``fsm``.
- ``m_axis_tdata[31:30]`` and ``[63:62]``: the RTL loads 2'b11 into
  registers without reset, and synthesis ties the outputs to 1.

A trial synthesis outside the flow, with ``-nofsm`` in both passes, changed
the netlist (173,048 cells, 19,285 flip-flops) and left 32 registers and the
4 outputs unmatched (``signoff run --only rtl`` on its ``1_synth.odb``,
24 minutes). The check gave the same figures on the global-route netlist of
run 009, which was run as a trial while this route ran.

Whole run
---------

Once every part had been read and the open items written into
``signoff/pending``, one whole ``signoff run signoff/aachen_ldc.toml
--record`` ran on the same data at commit ``f8b16ef`` (41 minutes; the
command runs its checks side by side). It wrote ``runs/signoff.csv`` and
gave the same figures as the parts::

   OPEN  size         1 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  gatesim      24 of 24 items passed, 871 s
   PASS  drc          3 of 3 items passed, 1066 s
   PASS  lvs          7 of 7 items passed, 814 s
   OPEN  electrical   6 of 13 items passed, 1111 s
   OPEN  slack        30 of 36 items passed, 1116 s
   PASS  power        4 of 4 items passed, 1286 s
   OPEN  rtl          3 of 6 items passed, 1684 s
   OPEN  clocks       13 of 16 items passed, 1772 s
   PASS  ir           2 of 2 items passed, 1857 s
   PASS  routing      6 of 6 items passed, 2517 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN aachen_ldc (not signed off): 23 passed; open: size, rtl, slack, clocks, electrical;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is OPEN: every failing check is on the pending list. The
design is not signed off.

Hand-off views
--------------

``make views`` wrote the GDS, LEF, netlist, SPEF, the SDC of both modes and
Liberty at slow, fast and typical from the final database, each corner in a
session of its own, and read them back: abstract 44 of 44 checks, netlist
with the views 9 of 9 (func) and 8 of 8 (shift). It was run with
``make -o`` on the final database and GDS, because a change to
``scripts/check_floorplan.py`` (a placement-stage check) had renewed the
placement stamp; see below.

A slip in this run
------------------

``make views`` first started placement again, because
``scripts/check_floorplan.py`` is an input of the placement stamp and had
just changed. It was stopped in global placement. It had removed
``3_place.odb`` and rewritten ``3_2_place_iop.odb`` in the results folder;
the stage databases in ``build/flow`` (``place.odb`` to ``route.odb``) and
the final results were untouched. The next run of the flow rebuilds from
placement.

Own checks on the final data
----------------------------

- ``check_floorplan.py``: passes after the fix recorded in
  ``tests/owncheck/README.rst`` (16 chains, 1,226 to 1,227 flip-flops on
  ``core_clk``, 762 on ``cfg_clk``).
- ``check_vt_mix.py``: 34,394 SLVT of 182,792 cells, 18.82% (limit 28%).
- ``scan_shift.sh`` on ``6_final.v``: 40 of 40 checks, every chain shifts.
- ``xcheck.sh`` on ``6_final.v``: every functional output is known after
  reset (11 of 11), but ``scan_out`` is unknown in all 212 checked cycles,
  because each shows its chain's last flip-flop, which has no reset.
- ``check_skew.sh`` with sign-off's SPEF: ``core_clk`` 119.8 ps at slow,
  94.8 ps at fast, 102.8 ps at typical (late analysis), against 80 ps;
  ``cfg_clk`` 37.5, 30.4 and 32.8 ps. The estimate of run 008 read 63.6 ps.
- ``check_clock_ir.py`` with the layout group's IR tables: 1.952% (VDD)
  and 1.899% (VSS) at the worst clock cells, against 1.6%.
- ``check_idle_power.sh`` with the typical SPEF: idle 3.049 mW against
  61.586 mW for ``fisheye``, 4.95% (limit 15%).

Where the skew comes from
-------------------------

The clock paths at SS with sign-off's SPEF (one session, ``report_checks
-format full_clock_expanded``) to the earliest and to a late sink of
``core_clk`` show the two sides. The mesh-bank read register hangs on the
``u_gate_mesh`` tree, three buffer levels deep, with one balance pad
(arrival times from the capture edge at 1,000 ps)::

   u_gate_mesh/u_icg/GCLK (ICGx2)        1223.6   slew 115.2 ps, 14 fF
   clkbuf_0_mesh_clk/Y (BUFx8)           1295.1   10 loads
   clkbuf_3_7_0_mesh_clk/Y (BUFx12)      1365.7   9 loads
   balance_leaf_18/Y (BUFx4)             1407.1   u_mesh_store/u_mesh_bank[0].u_sram/rdata[111]/CLK

The crossbar's registers hang on the ``u_gate_cache`` tree, six levels
below the gate and two balance buffers above it, and arrive up to 120 ps
later at SS (``pixels[226]`` at 583.9 ps against 464.2 ps by
``check_skew.sh``). The balance step of run 008 aligned the trees by the
late edge of each gate's tree on placement estimates with M5 clock wires,
and padded early leaves; with extracted wires the deeper ``cache_clk`` tree
is slower than that estimate, and the shallow ``mesh_clk`` tree is not. The
next tree should be balanced on global-route parasitics of the clock nets
at least, and checked with ``check_skew.sh`` before detailed routing.

A repair trial
--------------

To size an ECO round, one OpenROAD session (four threads, nothing written)
read ``6_final.odb``, sign-off's SS and FF SPEF and ``func.sdc`` as sign-off
reads it. It gave sign-off's own figures before repair (WNS -13.00 ps, TNS
-49.32 ps, worst hold -16.49 ps). Then:

- ``repair_tie_fanout`` put 351 ``TIELOx1`` and 16 ``TIEHIx1`` cells beside
  their loads;
- ``repair_timing -setup -setup_margin 5`` resized 19 cells (16 of them a
  Vt swap) for WNS +7.2 ps;
- ``repair_timing -hold -hold_margin 10`` inserted 547 hold buffers for
  +10.0 ps.

The new cells had no wires in that session, so these figures are only the
size of the change. The shift-mode port paths, the crossbar slew and the
scan port buffers were not part of the trial.

What follows
------------

- Synthesis without state-machine recoding in either pass, so that the
  rtl proof can match the registers; the alpha bits as constants in the
  RTL (a change after the freeze, with the rtl report as its reason).
- Constants across module boundaries: flatten before the constant sweep,
  or split tie cells per load (``repair_tie_fanout``) after placement.
- Shift-mode port budgets in the flow's hold repair, and a scan-output
  buffer gated by ``scan_en`` after stitching.
- An ECO stage on the routed database for the remaining setup and hold
  misses.
