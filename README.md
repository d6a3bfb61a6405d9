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

![Routed design](runs/pictures/final_024.png)

The picture is the routed final database of run 024: tile banks along the
north edge, mesh banks in the south-west, pins by edge. It was drawn by
`scripts/layout_picture.tcl` as `make picture-final` runs it, and `make
picture` draws the detail-placed database.

The output is sent in vertical stripes of `STRIPE_WIDTH` pixels, each stripe
in raster order. This is a deviation from plain raster order: the rated 1.6
pixels per cycle holds for stripes of up to 128 pixels, and a stripe as wide
as the frame gives plain raster order at a lower rate (specification, section
"Stripes").

## Status

The design at this commit is **signed off**. Run 024, a clean `make signoff
SIGNOFF_ARGS=--record` of commit `d89bd0f`, gave SIGNOFF PASS (28 checks
passed, the rest not applicable) and every own check passed, BIST
included in the bench runs on the final netlist
(runs/024_repaired_signoff.rst). Later commits change only documents, the
run records and `signoff/pending`, so the figures below are those of
`d89bd0f`. Release 1.0 (tag `v1.0`, commit `a24dd9d`) stays reproducible
from its tag; its sign-off was run 019.

Since release 1.0 the RTL has been repaired for four defects on legal
input, each with a bench check that fails on 1.0 and passes now:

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

The sustained rate is measured as the lowest of three full-height 128-pixel
stripes of the reference frame (edges and middle), and the floorplan check
fails when the starting utilization leaves 54% by more than one point
(specification, section "Die size").

Known weak points, with no failing check:

- Standard-cell area: 21,759 um2 at synthesis and 24,774 um2 final, about
  twice the plan's 12,000 um2 (a planning figure, not a sign-off limit).
- The margins are thin: setup +7.1 ps at SS (the tag unit's demand victim
  register) and hold +5.0 ps at FF. The repaired RTL needs 9,301 hold
  buffers at the clock tree stage against release 1.0's 7,973, and its
  routed wire is 8% above release 1.0's. Neither was traced further.
- Power and IR drop rest on an assumed SRAM power, and SRAM timing on a
  typical-only view with a 10% derate (integration notes, section
  "Estimates and known limits").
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
- The idle-power check takes its full load from the fisheye run's first
  frame (`+frames=1`), because the whole run is about 450,000 cycles long.
- Sign-off's `rtl` check proves all but 34 of 62,064 compare points; those
  34 rest on 20,000 random cycles, not on a proof.

## Targets and results

Every figure is from run 024 (`d89bd0f`), the signed-off run, unless the
row names another run. Release 1.0's figures (run 019) are given as "1.0"
where they help the comparison.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Hit throughput (`hits`) | 2.0 pixels per cycle | 2.0000 | met | run 024 |
| Sustained throughput, reference fisheye mesh (`fisheye`, lowest of three full-height 128-pixel stripes) | at least 1.6 pixels per cycle | 2.0000 on each stripe (1.0: 1.3824); window 2.0000, sheared frame 2.0000; whole 3,840 x 2,160 frame 2.0000 (4,147,200 beats in as many cycles, every beat compared, on a local copy of the bench, 40 s of simulation) | met | run 024; whole frame run 022 |
| Bench runs on the RTL | all pass | 16 of 16 items | met | run 024 |
| Coverage (lines, branches) | 90%, 90% | 99.76%, 99.10% | met | run 024 |
| Mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 20 of 20 (100%); survivor 17 (equivalent, bench description) | met | run 024 |
| Bench runs on the synthesized and final netlists (`gatesim`), BIST included | all pass | 24 of 24 items, BIST from all 4 starts on the final netlist | met | run 024 |
| Standard cells | planned 175,000; the check allows 1.5 times | 176,768 at synthesis, 191,768 placed | met | run 024 |
| Standard-cell area | planned 12,000 um2 | 21,759 um2 at synthesis, 24,774 um2 final (1.0: 23,929 um2) | over the plan | run 024; synthesis area run 022, whose netlist run 024 repeated byte for byte |
| Outline and starting utilization | 331.29 x 220.86 um, fixed at RTL freeze; 54% within one point (53.0% to 55.0%) | 54.54% at the floorplan, 58.8% placed (own check), 59.2% final with taps | met | run 024 |
| Setup, extracted, OCV, uncertainty | 0 | func +7.1 ps SS, +160.6 ps TT, +212.7 ps FF; shift +1,403 ps SS | met | run 024 |
| Hold, extracted | 0 | func +8.1 ps SS, +12.1 ps TT, +5.4 ps FF; shift +8.1, +12.1, +5.0 ps | met | run 024 |
| Slew, capacitance, port buffers | clean | `electrical` 13 of 13 items | met | run 024 |
| Clock skew, every register and macro clock pin (own check) | at most 80 ps | `core_clk` 67.6 ps SS, 62.5 ps TT, 66.0 ps FF; `cfg_clk` 25.9, 26.2, 27.6 ps (sign-off parasitics) | met | run 024 |
| Port skew (sign-off) | 50 ps | 35.1 ps on `core_clk` at the worst corner | met | run 024 |
| Clock slew (sign-off) | 60 ps at TT | 37.0 ps | met | run 024 |
| SLVT share of cells (own check) | at most 28% | 18.52% of 191,768 | met | run 024 |
| Power, `virus` run, typical | reported | 101.35 mW, an estimate (macros 48.09 assumed, clock 22.37, sequential 22.11, combinational 8.77); 1.0: 98.06 mW on a run a third longer | reported | run 024 |
| Static IR drop at 1.25 x virus power | 3% (2.4% at the workload's power) | 1.407% VDD (9.85 mV) and 1.129% VSS (7.90 mV) at the workload's power, so 1.76% and 1.41% at 1.25 times (estimates, assumed SRAM power) | met | run 024 |
| IR drop at clock buffers and gates (own check) | 1.6% at the workload's power | 1.407% VDD and 1.128% VSS at the worst clock cell (`clkbuf_1_1_0_mesh_clk`), 0 of 5,042 clock cells over | met | run 024 |
| Idle standard-cell power (own check) | at most 15% of full load | 2.775 mW idle, 4.34% of 63.98 mW full load (first frame of the `fisheye` run, gate level, typical, standard cells only) | met | run 024 |
| Scan shift through all 16 chains (own check) | every chain shifts | 40 of 40 on the final netlist | met | run 024 |
| Four-state run after reset (own check) | every output known | 12 of 12 on the final netlist | met | run 024 |
| Routing, DRC, LVS, antennas | clean | routing 6 of 6 items (0 router violations, 1,190,881 um), DRC 0 judged violations, LVS 7 of 7 items; antennas N/A (the kit has no rules) | met | run 024 |
| Equivalence, final against synthesized | proved | 6 of 6 items | met | run 024 |
| Final netlist against the RTL (`rtl`) | proved | 7 of 7 items (34 of 62,064 compare points on random cycles) | met | run 024 |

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
(`flow/eco_skew.tcl`, since `862f9bb`; in run 024 from 77.0 to 67.6 ps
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
pins and lies over 20 um from their centre to that centre. Its balance
step moves a far leaf onto a nearer parent net, which since `fa4b015`
(first in run 024) is always an inner net of the tree, never a leaf net.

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
Run 024 took 3 h 1 min to the final database: synthesis to detailed
placement 20 minutes, clock tree 12, global route 13, route stage 2 h 12
min (detailed route 65 minutes, the ECO's two passes 67), finishing 4;
the views took 18 minutes and the whole sign-off run 1 h 25 min beside
them and the own checks.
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
