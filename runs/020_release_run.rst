020 Release run, version 1.0
============================

What ran
--------

Release 1.0 is commit ``a24dd9d``. It holds the design, flow and
constraints of ``93b1866``, whose clean ``make signoff
SIGNOFF_ARGS=--record`` is run 019 (runs/019_closure_run.rst, SIGNOFF
PASS, every own check passing). ``a24dd9d`` differs from ``93b1866`` in
two files only, neither read by a flow stage: ``runs/signoff.csv``, which
carries run 019's sign-off figures as its ``--record`` wrote them, and the
README's status paragraph.

On a clean clone of ``a24dd9d`` whose ``build`` folder is run 019's build
(the clean clone of ``93b1866``, with its final database, GDS, views,
parasitics and own-check logs), ``signoff run signoff/aachen_ldc.toml
--release -j 10 --out build/signoff/release`` ran from 03:00:47 to 03:54:44
UTC on 24 December (54 min, peak resident memory 15.8 GB), beside the last of run 019's own checks and a CI run on another
clone. The release bars fail any open item; the pending list is empty.

What this leaves out: no second ``make signoff`` was run from a clean
checkout of ``a24dd9d`` itself. No flow stage, view or own check reads
either of the two changed files (a search of ``flow/``, the Makefile and
``scripts/`` finds them only in comments), so such a run would build from
the same inputs as run 019.

Verdict
-------

The sign-off line, as printed (``signoff 1.6d``)::

    SIGNOFF PASS aachen_ldc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

with ``release`` true in its report. Against run 019's sign-off, ``record``
now passes too (25 of 25 items: each of the 23 recorded figures within
2%, in fact equal, and none missing either way). Frozen, antenna,
rebuilt, levels and faults have nothing to judge: nothing is frozen, the
kit has no antenna rules, no committed view is listed for rebuilding, no
macro is a hardened block, and no fault is listed.

Of the run's 118 figures, 117 equal run 019's; the one that differs is
the RTL bench's simulation time (2.84 s against 3.23 s).

Figures
-------

The release's figures are run 019's (runs/019_closure_run.rst), with
the own checks of run 019's ``make signoff``:

===============================  ==========================================
Target                           Release 1.0 (run 019 build, commit
                                 ``a24dd9d``)
===============================  ==========================================
setup, extracted, OCV            +6.2 ps at SS (func); shift +5,069.8 ps
hold, both modes                 +6.2 ps SS, +10.2 ps TT, +5.1 ps FF
clock slew at TT                 34.7 ps (limit 60), 0 of 19,211 pins over
port skew, ``core_clk``          30.6 ps at SS (limit 50)
own skew, ``core_clk``           67.7 SS, 59.8 TT, 69.1 FF (limit 80)
slew, capacitance                0 pins over at SS, TT and FF
IR at the virus run's power      1.288% VDD, 1.182% VSS (limit 2.4%);
                                 clock cells 1.288% (limit 1.6%)
power, ``virus``, TT             98.06 mW (SRAMs assumed at 4 mW each)
idle power                       5.96% of ``fisheye``
routing, DRC, LVS                0 violations, 0 judged DRC violations,
                                 0 shorts, 0 opens
``gatesim``, BIST included       24 of 24 (``final/test=bist`` on the final
                                 netlist, seeds 1 to 3 and all ones)
scan shift                       40 of 40 through all 16 chains
bench, coverage, mutants         16 of 16; 99.7% lines, 98.9% branches;
                                 29 of 30 and 20 of 20
``rtl``, ``equiv``               7 of 7, 6 of 6
===============================  ==========================================

The BIST run on the final netlist (``gatesim``, ``final/test=bist``) passed
in this release sign-off and in run 019's; the scan shift through every
chain passed in run 019's own checks on the same final netlist.

Open
----

No sign-off check fails and the pending list is empty. What rests on
estimates or stays open is listed in the README's status: the
standard-cell area against the plan, thin setup and hold margins, the
assumed SRAM power and typical-only SRAM timing, 34 of 60,642 ``rtl``
compare points settled by random runs instead of a proof, and the
untraced difference between the timing models' clock arcs and the own
skew check's latencies.
