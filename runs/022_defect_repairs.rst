022 Repairs after release 1.0: bench runs and the flow to global route
======================================================================

What ran
--------

Four defects of release 1.0 on legal input were repaired in the RTL, and
the bench gained a check for each that fails on 1.0. All runs below were on
this machine in one session, on 25 December:

* the bench through sign-off (``signoff run --only design,bench``) on the
  release 1.0 RTL with the new bench, and on the repaired RTL;
* measurements with uncommitted copies of the bench (local cases of the
  full-height stripes, the translation frame and the whole reference frame,
  with fill counters added), which are not part of the project;
* the flow of the repaired RTL at ``0eacafc`` through global route (``make
  grt``, fourteen threads, from an empty build folder); detailed routing,
  the final stages and sign-off were not run.

Defects and checks
------------------

======================================  ==========================================  ==================
Defect on 1.0                           Check in the bench (run)                    1.0 / repaired
======================================  ==========================================  ==================
A queued frame never starts after a     ``smoke``: three narrow first frames        fail / pass
narrow frame whose lookahead is still   (22 x 136 at stripe 4 and two more) on a
at work (``STATUS`` 0x101 for good)     20-cycle memory, each followed by a 2 x 1
                                        frame from half 1, which must send its
                                        beat within 600 cycles
A stripe of 4,090 pixels or more never  ``hits``: 4,090 x 1 at stripe 4,090 and     fail / pass
starts (the lookahead's 12-bit sample   4,094 x 1 at stripe 4,092, every beat
step wraps)                             compared, 2,045 beats in 2,045 cycles
A mesh access during a core reset       ``resets``: a mesh write, an ``ID`` read    fail / pass
holds the register port until the       and a mesh read during a 3,000-cycle core
reset ends                              reset, each answered within 12 cfg cycles
Sustained rate below 1.6 on the         ``fisheye``: three full-height stripes      fail / pass
reference fisheye mesh                  (see below), the lowest must reach 1.6
======================================  ==========================================  ==================

The failing lines on 1.0 were, for example::

    frame 1 after a narrow frame: 1496 of 1497 expected beats after 600 cycles
    wide frame 0, beats 0 to 2044: 0 of 2045 expected beats after 20000 cycles
    ID read behind it: answered after 1497 cfg cycles, more than 12
    ERROR: 398637.5 ns fisheye frame 2: 1.3824 pixels per cycle, below the rated 1.6

Sustained rate
--------------

The tag unit on 1.0 dropped a probe that had waited 15 cycles, both for want
of an entry that a prefetch could take and when the fill engine's prefetch
queue was full. Entries that held unused prefetches could not be taken by a
prefetch, and they also kept the tags from aging, so the lookahead lost its
lead and tiles came on demand, one round trip each. The tag unit now keeps
each entry's last needed output line and a dead flag, a prefetch takes only
free or dead entries, and a probe that misses waits. It is dropped only
when the raster passes its line, after the frame's last pair, or before the
first pair when no entry can be taken (specification, section "Tags and
replay"). The Murphi models were changed to the new rules and pass
(``make model``: 2,663,207 and 245,353 states, 148 s and 124 s).

Pixels per cycle from the first beat to the last, with the memory
answering every burst after 150 cycles:

=================================================  ========  ========
Frame                                              1.0       repaired
=================================================  ========  ========
stripe at output columns 0 to 127, 128 x 2,160     1.5821    2.0000
stripe at columns 1,792 to 1,919                   1.3824    2.0000
stripe at columns 3,712 to 3,839                   1.5359    2.0000
whole reference frame, 3,840 x 2,160 (local copy)  1.3944    2.0000
translation by (48, 16), stripe 128 (local copy)   1.1482    2.0000
the same at stripe 64 (local copy)                 1.0265    2.0000
128 x 96 window of the reference frame             1.8237    2.0000
sheared frame, pitch 8                             1.8889    2.0000
``virus`` run, cycles                              13,178    9,016
=================================================  ========  ========

The whole reference frame was run once on a local copy of the bench with
the repaired RTL: 4,147,200 beats in 4,147,200 cycles from the first beat to
the last, every beat compared with the reference model, in 40 s of
simulation. It holds 30 stripes, so every stripe hand-over is in it. It does
not fit the bench's 40 s for all runs, so the bench keeps the three stripes.

On the middle stripe, 304 of 2,283 tiles came on demand on 1.0 and 1,406
probes were dropped. On the repaired RTL no tile came on demand, 2,383 were
prefetched and no probe was dropped. The live entries on that stripe
averaged 40.5 and reached 58 of 64. Our right-hand stripe gives 1.5359 on
1.0, not the 1.394 seen for the same columns elsewhere; the difference was
not traced. The ``virus`` run is about a third shorter, so its power window
and every IR figure built on it will change.

Flow to global route
--------------------

==================================  =======================  =======================
Figure                              Release 1.0              Repaired, this run
==================================  =======================  =======================
cells at synthesis                  173,448                  176,768
cell area at synthesis              21,365.5 um2             21,759.3 um2
utilization at the floorplan        54.0%                    54.54%
global placement, ``core_clk``      +26.7 ps                 +8.5 ps
after placement repair              not run                  +6.0 ps
clock tree stage, setup / hold, SS  not run                  +21.0 / +15.8 ps
clock tree stage, setup / hold, FF  not run                  +193.2 / +12.9 ps
hold buffers at the clock tree      7,973 (run 019)          11,180
global route wire                   1,401,565 um (run 019)   1,507,622 um
global route overflow               0 (run 019)              0
==================================  =======================  =======================

The release 1.0 column without a run number comes from ``make place`` of
``7cfc5f3`` on this machine on the same day (RTL of release 1.0).

Timing is the flow's own estimate at each stage (slow corner, 5% OCV,
30 ps of uncertainty, the repair margins of each stage). The worst path at
global placement is now a filter multiply, as on 1.0; the tag unit has no
path among the worst twenty. ``cfg_clk`` lost slack (231.0 to 80.8 ps at
global placement). The register slave's mesh decode now also reads the
core's reset state, which is the likely cause, but that path was not read. At global route the setup repair met the
stage's 20 ps margin (WNS -49.3 ps before it, on a filter multiply, with
the register read data at -35.0 ps in one iteration) with 62 buffers and
99 resized cells. The rise in hold buffers (40%) and in wire (8%) was not
traced. The first full run will show whether they cost the route stage.

Gate-level runs
---------------

``signoff run --only gatesim`` on the synthesized netlist of this run
(``1_2_yosys.v``): 12 of 13 items passed. Every bench run passed on that
netlist from three random starts and from all ones, ``bist`` among them.
The thirteenth item failed because there is no final netlist yet::

    error final/build: files.odb: there is no file build/flow/results/asap7/aachen_ldc/base/6_final.odb

The fisheye run took 56 s at gate level (8,100 cycles a second), and the 48
runs together 383 s, so the longer fisheye run fits the sign-off run.

Not run
-------

Detailed routing, the ECO, the final stages, the views, the sign-off run,
the own checks on final data (skew, IR at the clock cells, idle power, scan
shift) and gate-level simulation of a final netlist. The four-state run
after reset passed 12 of 12 on the RTL in the CI run of ``ebd4907``. The release 1.0 figures of the README do
not describe this RTL until that run exists.
