# Aachen-LDC

Aachen-LDC is the hexagonal-mesh lens-distortion and shading corrector of a
surround-view ISP, in ASAP7 at 1.0 GHz. It reads RGB10A2 source frames over a
128-bit AXI4 read port, finds each output pixel's triangle in a hexagonal
mesh, interpolates a source displacement and three channel gains from the
triangle's vertices, samples the source bilinearly from a 64-tile on-chip
cache, applies gain times strength, and sends two corrected pixels per cycle
on a 64-bit AXI4-Stream. Firmware loads the mesh and the frame parameters over
AXI4-Lite. The block is one flat level, `aachen_ldc`, with twelve
`fakeram_256x128` macros: eight tile banks and four mesh banks.

![Placed design](runs/pictures/detail_place.png)

The picture is the detail-placed database of the repaired RTL (run 022):
tile banks along the north edge, mesh banks in the south-west, pins by edge.
`make picture` draws it with `scripts/layout_picture.tcl`. Release 1.0's
routed layout (run 019) is `runs/pictures/final_019.png`, drawn by `make
picture-final`.

The output is sent in vertical stripes of `STRIPE_WIDTH` pixels, each stripe
in raster order. This is a deviation from plain raster order: the rated 1.6
pixels per cycle holds for stripes of up to 128 pixels, and a stripe as wide
as the frame gives plain raster order at a lower rate (specification, section
"Stripes").

## Status

The design at this commit is **not signed off**. Release 1.0 (tag `v1.0`,
commit `a24dd9d`) was signed off by run 019 and its release run 021
(runs/021_release_clean_run.rst), and stays reproducible from its tag. The
RTL has since been repaired for four defects of release 1.0 on legal input,
each with a bench check that fails on 1.0 and passes now:

- a queued frame never started after a frame whose lookahead was still at
  work (narrow stripes): the lookahead now stops with the frame's last pair,
  and a frame completes only when its mesh reads have returned;
- a stripe of 4,090 pixels or wider never started, because the lookahead's
  sample step wrapped at 12 bits;
- the sustained rate on the reference fisheye mesh was 1.38 pixels per cycle
  on a full-height stripe: the tag unit now keeps each entry's last needed
  line, a prefetch takes only free or dead entries, and a probe waits instead
  of being dropped (specification, sections "Tags and replay" and "Lookahead
  lead");
- a mesh access during a core reset held the register port until the reset
  ended: it now gets SLVERR at once and has no effect.

The sustained rate is now measured as the lowest of three full-height
128-pixel stripes of the reference frame (edges and middle), not on a
96-line window, and the floorplan check fails when the starting utilization
leaves 54% by more than one point (specification, section "Die size").

The repaired RTL passes the bench, coverage and mutants (the CI run of
`ebd4907`, section "Test command"; mutants with the `victims` case from
the run of `3cc9ac1`). Run 023, a clean `make signoff` of `83ae730`
(runs/023_repaired_full_run.rst), routed it, but the clock tree missed
the specification's 80 ps of skew: the own skew check read 87.3 ps on
`core_clk` at SS and 81.3 ps at FF on the sign-off parasitics, with tile
bank 3's clock pin the latest. The clock tree stage had hung the clock
buffers of tile banks 3 and 7 on bank 6's macro clock net, one stage below
the registers around them. Since `fa4b015` that step takes only inner tree
nets, which at the clock tree stage cut the `core_clk` sink spread at SS
from 183.5 to 115.1 ps and the hold buffers from 11,180 to 9,301 (a trial
on run 023's placement).
On run 023's final data, run as partial runs, sign-off's `clocks` check
failed on port skew (`core_clk` 51.6 ps at TT and 56.7 ps at FF against
50), because the same step had hung the leaf buffer of the fill engine's
read-data registers below bank 6's macro clock buffer, and the other checks
that ended passed (setup +17.7 ps and hold +3.0
ps at their worst corners, routing, DRC, LVS, equivalence and `rtl`). No
whole sign-off run of it exists.

The next work is one clean `make signoff` of the current commit, with
SIGNOFF PASS, every own check and BIST on its final netlist. Until then
the layout, timing, power and IR figures below are release 1.0's (run 019)
unless marked as run 023's.

Known weak points, with no failing check:

- Standard-cell area: 21,759 um2 at synthesis (23,929 um2 final for
  release 1.0), about twice the plan's 12,000 um2 (a planning figure, not a
  sign-off limit).
- Release 1.0's margins were thin (setup +6.2 ps at SS, hold +5.1 ps at
  FF). With the clock tree fix of `fa4b015` the repaired RTL still needs
  9,301 hold buffers at the clock tree stage against 7,973, and its
  global-route wire is 7% above release 1.0's. Neither was traced further.
- Power and IR drop rest on an assumed SRAM power, and SRAM timing on a
  typical-only view with a 10% derate (integration notes, section
  "Estimates and known limits"). The `virus` run is now a third shorter, so
  its power will change.
- A core reset in the cycle in which the core takes a command or completes
  a frame is reported by the `cfg_clk` phase (interface, section "Resets").
- The tag unit's drop of a waiting probe after the frame's last pair is not
  reached by any bench run, because the drop at the raster's line comes
  first. The `probes` case fails only when both are removed (bench
  description, "Waiting probes").
- The `victims` case, which catches the tag unit's victim and last-line
  mutants, assumes that fewer pairs wait between the raster and the tag
  stage than half a stripe line holds. The specification gives no such
  bound (test cases, section "Fetch once").
- The idle-power check now takes its full load from the fisheye run's first
  frame (`+frames=1`), because the run is about 450,000 cycles long. It has
  not yet run at gate level on this RTL.
- Release 1.0's `rtl` check proved 20,271 of 20,305 registers' next states;
  34 compare points rest on 64 random runs, not on a proof.

## Targets and results

Bench figures are from the CI run of `ebd4907` (the RTL of this commit,
the bench without the `victims` case), coverage from a coverage run of
`0ac85e3` (`signoff run --only coverage -j 1`), mutants from the
mutants run of `3cc9ac1` (the bench of this commit), and the flow figures
to global route from run 022, which run 023 repeated exactly. Layout and
sign-off figures are release 1.0's, run 019, a clean `make signoff` of
`93b1866`, repeated by the release run 021; they are marked "1.0" and must
be measured again on the repaired RTL.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Hit throughput (`hits`) | 2.0 pixels per cycle | 2.0000 | met | CI run of `ebd4907` |
| Sustained throughput, reference fisheye mesh (`fisheye`, lowest of three full-height 128-pixel stripes) | at least 1.6 pixels per cycle | 2.0000 on each stripe (1.0: 1.3824); whole 3,840 x 2,160 frame 2.0000 (4,147,200 beats in as many cycles, every beat compared, on a local copy of the bench, 40 s of simulation); window 2.0000, sheared frame 2.0000 | met | CI run of `ebd4907`; run 022 |
| Bench runs on the RTL | all pass | 16 of 16 items, 12 runs in 8.4 s of simulation; with the `victims` case 16 of 16 (bench run of `3cc9ac1`, one core) | met | CI run of `ebd4907`; bench run of `3cc9ac1` |
| Coverage (lines, branches) | 90%, 90% | 99.76%, 99.10%, with the `victims` case | met | coverage run of `0ac85e3` (one core) |
| Mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 20 of 20 (100%); survivor 17 (equivalent); 14, 96, 101 and 106 of the run before now fail the `victims` case | met | mutants run of `3cc9ac1` |
| Bench runs on the synthesized and final netlists (`gatesim`), BIST included | all pass | run 023 (partial run): 24 of 24 items, 48 of 48 runs on the synthesized and 48 of 48 on the final netlist, BIST from all 4 starts (1.0: 24 of 24 items) | met in run 023, not signed off | run 023; run 019 |
| Standard cells | planned 175,000; the check allows 1.5 times | 176,768 at synthesis, 193,681 placed in run 023 (1.0: 173,448; 183,692 final) | met | run 022; run 023 |
| Standard-cell area | planned 12,000 um2 | 21,759 um2 at synthesis, 24,913 um2 final in run 023 (1.0: 23,929 um2 final) | over the plan | run 022; run 023 |
| Outline and starting utilization | 331.29 x 220.86 um, fixed at RTL freeze; 54% within one point (53.0% to 55.0%) | 54.54% at the floorplan, 56.7% placed | met | run 022 |
| Setup, extracted, OCV, uncertainty | 0 | run 023 sign-off `slack` (partial run): func +17.7 ps SS, +183.2 ps TT, +230.8 ps FF; 1.0: +6.2 ps SS | met in run 023, not signed off | run 023; run 019 |
| Hold, extracted | 0 | run 023 sign-off `slack` (partial run): +5.1 ps SS, +9.1 ps TT, +3.0 ps FF in both modes; 1.0: +6.2, +10.2, +5.1 ps | met in run 023, not signed off | run 023; run 019 |
| Slew, capacitance, port buffers | clean | run 023 sign-off `electrical` 13 of 13 items | met in run 023, not signed off | run 023 |
| Clock skew, every register and macro clock pin (own check) | at most 80 ps | run 023 on the sign-off parasitics: `core_clk` 87.3 ps SS, 77.8 ps TT, 81.3 ps FF (fails at SS and FF); `cfg_clk` 26.6, 26.7, 27.9 ps; 1.0: `core_clk` 67.7, 59.8, 69.1 ps | missed in run 023, fix in `fa4b015` not yet routed | run 023; run 019 |
| Port skew (sign-off) | 50 ps | run 023 sign-off `clocks` 14 of 16: `core_clk` 51.6 ps at TT and 56.7 ps at FF (fails; `u_tile_cache/u_fill/beat_pixels` registers late, their leaf buffer hung below a macro clock buffer); 1.0: 30.6 ps SS | missed in run 023 | run 023; run 019 |
| Clock slew (sign-off) | 60 ps at TT | 1.0: 34.7 ps | open | run 019 |
| SLVT share of cells (own check) | at most 28% | 18.35% of 193,681 (1.0: 18.70%) | met in run 023 | run 023 |
| Power, `virus` run, typical | reported | 1.0: 98.06 mW; the run is now 9,016 cycles (1.0: 13,178) | open | run 019 |
| Static IR drop at 1.25 x virus power | 3% (2.4% at the workload's power) | 1.0: 1.288% VDD, 1.182% VSS | open | run 019 |
| IR drop at clock buffers and gates (own check) | 1.6% at the workload's power | 1.0: 1.288% VDD, 0 of 4,704 clock cells over | open | run 019 |
| Idle standard-cell power (own check) | at most 15% of full load | 1.0: 5.96% (full load now the fisheye window frame) | open | run 019 |
| Scan shift through all 16 chains (own check) | every chain shifts | 40 of 40 on the final netlist | met in run 023 | run 023 |
| Four-state run after reset (own check) | every output known | 12 of 12 on the final netlist | met in run 023 | run 023 |
| Routing, DRC, LVS, antennas | clean | run 023 sign-off: routing 6 of 6 items (0 router violations), DRC 0 judged violations, LVS 7 of 7 items; antennas N/A (the kit has no rules) | met in run 023, not signed off | run 023 |
| Equivalence, final against synthesized | proved | 6 of 6 items | met in run 023, not signed off | run 023 |
| Final netlist against the RTL (`rtl`) | proved | 7 of 7 items | met in run 023, not signed off | run 023 |

"Open" means not yet measured on the repaired RTL: release 1.0 met each of
these targets, and the next full run must meet them again.

The cell count is three and a half times the plan's first estimate, so the
planned size is 175,000 cells, from the first full synthesis. The
interpolation and filter multipliers (about 60,000 cells), the tag store
and the fill engine and crossbar dominate. `TAG_ENTRIES` stays 64
(specification, section "Die size").

The design is flat, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit `ed0504e`, the RTL of every flow run from run
004 on. Coverage (99.7% of lines, 98.9% of branches) and mutants (27 of 30,
19 of 20) met their bars on it, and CI has run coverage since the freeze.
An RTL change after the freeze needs a reason from a report, a review or a
failing test, and its commit message gives that reason.

Changes after the freeze:

- Commit `e62d0a7`: the alpha bits of `m_axis_tdata` ([31:30] and [63:62])
  are constants in `ldc_stream` instead of bits of the output register,
  which had no reset. Reason: sign-off's rtl report of run 010, where
  synthesis tied those register bits to 1 and the 4 outputs had no partner
  in the RTL. The output is unchanged from the first beat on; the bench
  passed 16 of 16 on the change (`signoff run --only lock,design,bench`),
  and `signoff run --only coverage,mutants` on it gave 99.7% of lines,
  98.9% of branches and 27 of 30, 19 of 20 mutants caught, as before.
- The tag unit's slot index is `$clog2(TAG_ENTRIES)` bits wide, so that the
  entry count works from 32 to 64, and `tag_x` and `tag_y` are packed
  arrays. Reasons: the size target, which asked for the entry count to be
  tried, and sign-off's rtl report of run 011, where synthesis had merged
  the unpacked tag arrays into two memory rows and 31 tag-store registers
  had no partner. `TAG_ENTRIES` stays 64 (run 012).
- The walkers' `line_y` keeps 8 bits. Bits 11 to 8 were stored and never
  read, and had no partner in run 011's rtl report.
- Each filter registers its own copy of the three strengths, so the gain
  multiply starts at a local register. Reason: run 011's worst setup path
  ran from `u_raster/params[9]` across the die into a filter's multiply. A
  bench assertion checks that the copy holds the frame's strengths whenever
  the filter takes a pixel. The specification now says that a parameter
  write takes effect with the next frame command.

On these three changes and the strengthened bench, `signoff run --only
lock,design,bench,coverage,mutants` passed 16 of 16 bench items, 99.7% of
lines and 98.9% of branches, and caught 29 of 30 and 20 of 20 mutants. The
one survivor is shown equivalent in the bench description.

Changes after release 1.0, each for a bench check that fails on 1.0:

- `52fa6ac`: the lookahead's sample step is a 13-bit sum (`hits`, stripes of
  4,090 and 4,094 pixels).
- `9d7a13b`: a mesh access while the core is in reset gets SLVERR (`resets`).
- `c96b763`: the frame hand-over (`smoke`, narrow frames followed by a queued
  frame).
- `11a65b2`, `fd7e128`, `27d60d7`: line-age victims and waiting probes in the
  tag unit (`fisheye`, three full-height stripes).

## Tools

The project needs the machine's EDA tools on the PATH: `signoff` (the
sign-off command), Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, the asap7 platform), Verilator, Icarus
Verilog and Python 3. `rumur` (Debian package) runs the protocol models
(`make model`, outside CI), and `xvfb-run` (Debian package `xvfb`) draws the
layout picture.

## Test command

    make ci

It runs `signoff run signoff/aachen_ldc.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks (unconstrained endpoints,
unmatched constraints, macro legality, supplies, floorplan and scan rules),
`signoff run --early` on the placed database, and the four-state simulation
after reset. It closes with a line `ci: N passed, M failed`. On a clean
clone of commit `ebd4907`, with an empty HOME, `.ci/run` passed all four
steps in 39 minutes (`ci: 4 passed, 0 failed`): the floorplan check read
54.54% at the floorplan (53.0% to 55.0% allowed) and global placement
+8.5 ps, the early sign-off passed 5 of 5 checks and the four-state run 12
of 12. CI also passed on commit `d89bd0f` (47 minutes), the first CI run
with the bench's `victims` case and the clock tree fix of `fa4b015` (a
stage after those that CI runs), so coverage and mutants met their bars
with that case; the figures of that run were not kept.

## Flow and sign-off

Each stage keeps its database in `build/flow` and reruns only when the
content of its inputs changes:

    make place detail_place cts grt route final gds views

The flow runs on fourteen threads, fixed, so that a rerun repeats exactly.
The route stage ends with an ECO in its own session (`flow/eco_route.tcl`):
the routed design is extracted, `core_clk` skew is balanced by
threshold-voltage flavour changes of the tree's buffers at both corners
(`flow/eco_skew.tcl`, since `862f9bb`; in run 019 from 77.2 to 69.1 ps
at the slow corner in two passes), slew, setup and hold are repaired on those parasitics
with the merged constraints of both modes, what `repair_design` leaves of
the slew and capacitance violations is repaired on the extraction by
driver sizing or, where sizing cannot, by a buffer that takes over the far
group of loads (`flow/eco_slew.tcl`, since `146c400`; in run 018 one
crossbar net of 30 loads, in run 019 three drivers sized up), only new and resized cells are legalized, and the router runs again on the nets that changed;
a second pass repeats this on a new extraction while anything fails.
Extraction runs in a session of its own on a copy of the database
(`flow/eco_extract.tcl`), because extract_parasitics drops the router's
patches from the database that it reads. The database before the ECO is
kept as `5_2_route_pre_eco.odb`, and the figures before, between and
after the passes are in the route log (`eco before`, `eco pass 2`, `eco
after`). If the ECO stops on an error, the stage goes on with that
database and writes the failure to `build/flow/reports/eco_failed`.

Global placement keeps the crossbar out of half the sites below tile
banks 5 and 2 (`flow/crossbar_spread.tcl`), where run 014's router
stalled. Global routing keeps 0.1 of M6's capacity in hand instead of the
platform's 0.25 (`flow/fastroute.tcl`, since `ac0b185`, first in run
018), because M6 is the only horizontal layer over the banks. The global-route stage repairs setup only: its parasitic
estimate puts the clock arrivals about 120 ps late and short nets at
twice their extracted capacitance (run 015), so hold is left as the clock
tree stage repaired it and is repaired again in the ECO.

The clock tree stage estimates clock wires at the resistance and
capacitance that extraction gave run 011's routed trunk (17.8 ohm/um,
0.117 fF/um), and balances the trees on that estimate. Since `9c6071e`
(first in run 019) it first moves a leaf buffer that drives only clock
pins and lies over 20 um from their centre to that centre.

`make signoff` builds all of them from a clean checkout, then runs
`signoff run signoff/aachen_ldc.toml` and the project's own checks on the
final data (`scripts/signoff.sh`: feed points, floorplan rules, SLVT share,
skew at every corner, drop at the clock cells, idle power, scan shift and
the four-state simulation). It runs outside CI. `scripts/signoff.sh
--record` also renews `runs/signoff.csv`. `make views` writes the hand-off
views (GDS, LEF, netlist, SPEF, SDC per mode and Liberty per corner) into
`build/views`, as listed in the integration notes. `make picture-final`
draws the routed layout.

Run 011 was one `make signoff` from a clean checkout of commit `f2ad8cd`
(3 h 35 min on fourteen threads): synthesis, floorplan and global
placement about 15 minutes, placement repair about 20, clock tree 13,
global route 27, detailed route 55 (15 iterations), fill to GDS and the
views about 25, the whole sign-off run about 45 and the own checks about
25. Run 010 had been built stage by stage from earlier runs' databases.

Run 015 took 3 h 0 min in the route stage (detailed route 63 minutes,
ECO 116), and its sign-off run and own checks about 1 h 50 min beside
other work. Run 017, a clean `make signoff` of `6823ed7`, took 4 h 19 min
on fourteen threads: synthesis to detailed placement 18 minutes, clock
tree 12, global route 15, route stage 2 h 4 min (detailed route 34
minutes, the ECO's two passes the rest), finishing and views 20, the
sign-off run 40 and the own checks 28. Run 018 took 4 h 15 min: synthesis to
detailed placement 19 minutes, clock tree 12, global route 9, route stage
1 h 44 min (detailed route 60 minutes with trials beside it, the ECO's
one pass 42), finishing and views 25, the sign-off run 47 and the own
checks 35. Run 019 took 4 h 54 min, with nothing else running until its sign-off: synthesis to
detailed placement 22 minutes, clock tree 16, global route 12, route
stage 2 h 24 min (detailed route 51 minutes, the ECO's two passes 1 h 32 min),
finishing and views 24, the sign-off run 45 and the own checks 32 (with the release sign-off and a CI run beside them).
`scripts/fit_layer_rc.py` fits per-layer wire values to a
routed run's extraction; it is an analysis script, not a flow step (run
015's record gives its fit).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and our own macro model |
| `model/` | the bit-exact reference model |
| `tests/cases/` | test cases written by `tests/cases/generate.py` |
| `tests/xcheck/`, `tests/scan/`, `tests/owncheck/` | the project's own checks and their records |
| `proto/` | Murphi models of the tile cache protocol |
| `flow/` | constraints by mode, OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | CI, floorplan, scan and own target checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the table of runs and the records of runs that decided something |
