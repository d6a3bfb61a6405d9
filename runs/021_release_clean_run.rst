021 Release run, clean make signoff of version 1.0
==================================================

What ran
--------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit
``a24dd9d`` (release 1.0, tag ``v1.0``) with an empty build folder and
fourteen flow threads, from 04:26:16 UTC on 24 December to 09:25:25 UTC
(4 h 59 min wall time, peak resident memory 35.5 GB in the route stage's
session). The checkout stayed at ``a24dd9d`` for the whole run. The
sign-off command ran with ``--release``, so its record check compared the
run's figures with run 019's in ``runs/signoff.csv``, and any open item
would have failed it. Beside the run, two single-thread STA sessions at a
time read run 019's final database for the clock latency comparison
below.

Run 020 had judged release 1.0 on run 019's build, which came from
``93b1866``. This run builds ``a24dd9d`` itself from its own checkout, so
the release's figures no longer rest on the argument that the two commits
differ only in files that no stage reads.

Verdict
-------

The sign-off line, as printed (``signoff 1.6d``)::

    SIGNOFF PASS aachen_ldc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

with ``release`` true in its report. Record passed 25 of 25 items. Of the
run's 118 figures, 117 equal run 019's. The one that differs is the RTL
bench's simulation time (2.58 s against 3.23 s). The project's own checks
in the same ``make signoff`` (``scripts/signoff.sh``) passed all ten: feed points, IR maps,
floorplan rules, SLVT share, skew, the drop at the clock cells, idle
power, scan shift through all 16 chains (40 of 40) and the four-state run
(12 of 12).

Repeatability
-------------

The flow repeated run 019 exactly. The synthesized netlist, the final
netlist and the final DEF are byte for byte equal to run 019's
(``1_2_yosys.v``, ``6_final.v``, ``6_final.def``), the two ECO passes
logged the same lines, and the placement, clock tree and global route logs
differ from run 019's only in their run times. The thread count is fixed
at fourteen in the flow's settings, which is what makes this hold.

======================  ========================  ========================
Stage finished (UTC)    Run 019                   Run 021
======================  ========================  ========================
synthesis               22:44                     04:33
placement               23:00                     04:50
clock tree              23:16                     05:08
global route            23:27                     05:20
route and ECO           01:51                     07:49
final and GDS           01:55                     07:54
sign-off command        (with ``--record``)       08:12 to 08:55
======================  ========================  ========================

Figures
-------

The release's figures are therefore run 019's (runs/019_closure_run.rst),
and this run gives them again: setup +6.2 ps at SS (func), hold +6.2 ps
SS, +10.2 ps TT and +5.1 ps FF in both modes, clock slew 34.7 ps at TT
with no pin over 60 ps, port skew 30.6 ps on ``core_clk`` at SS, no pin
over the slew limit at any corner (worst 303.4 ps at SS), IR drop 1.288%
on VDD and 1.182% on VSS, 98.06 mW in the ``virus`` run, routing, DRC and
LVS clean, ``gatesim`` 24 of 24 with ``final/test=bist`` on the final
netlist, bench 16 of 16, coverage 99.7% of lines and 98.9% of branches,
mutants 29 of 30 and 20 of 20, ``rtl`` 7 of 7 and ``equiv`` 6 of 6. The
own checks read ``core_clk`` skew 67.7 ps at SS, the drop at the clock
cells 1.288%, the SLVT share 18.70% and idle power 5.96%.

Clock latency of the timing models
----------------------------------

The integration notes had listed as open that the timing models' clock
tree path arcs do not match the own skew check's latencies. While this run
went on, we read run 019's final database at SS in single-corner sessions
with the sign-off parasitics, once with the block's SDC and once with the
SDC that ``make views`` writes the model from, which leaves out
``set_driving_cell``::

    block SDC   core_clk rise  432.4 (early) to 559.7 (late) ps
    model SDC   core_clk rise  370.2 (early) to 489.8 (late) ps
                core_clk fall  388.0 to 526.4 ps
                cfg_clk rise   434.0 to 522.7 ps

The ``BUFx2_ASAP7_75t_R`` that the block's SDC puts on each clock pin
drives the 16.9 fF net from the ``core_clk`` pin to the two root buffers
(3.3 fF on ``cfg_clk``), and adds 50 to 70 ps to ``core_clk`` and 15 to
21 ps to ``cfg_clk``. With the 5% derate divided out of the second set,
the figures are 389.7 to 466.5 ps (rise) and 408.4 to 501.3 ps (fall) on
``core_clk`` and 456.8 to 497.8 ps on ``cfg_clk``, which equal the slow
model's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs within
0.1 ps. The model's arcs thus hold the tree alone, with an ideal edge at
the pin and no derate, as the chip's analysis needs them. The integration
notes say so now, and the item is closed. TT and FF were not compared.

Open
----

No sign-off check fails and the pending list is empty. What rests on
estimates or stays open is listed in the README's status: the
standard-cell area against the plan, thin setup and hold margins, the
assumed SRAM power and typical-only SRAM timing, and 34 of 60,642
``rtl`` compare points settled by random runs instead of a proof.
