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

![Routed design](runs/pictures/final_019.png)

The picture is the final database of run 019 with its signal wires (tile
banks along the north edge, mesh banks in the south-west, pins by edge),
drawn by `scripts/layout_picture.tcl`, which `make picture-final` runs.
`make picture` draws the detail-placed database.

The output is sent in vertical stripes of `STRIPE_WIDTH` pixels, each stripe
in raster order. This is a deviation from plain raster order: the rated 1.6
pixels per cycle holds for stripes of up to 128 pixels, and a stripe as wide
as the frame gives plain raster order at a lower rate (specification, section
"Stripes").

## Status

The design is **signed off**. This is **version 1.0**, commit `a24dd9d`
(tag `v1.0`): the design of `93b1866` with run 019's sign-off figures in
`runs/signoff.csv`. Its release run (runs/021_release_clean_run.rst), a
clean `make signoff SIGNOFF_ARGS=--release` of `a24dd9d` itself with an
empty build folder, gave

    SIGNOFF PASS aachen_ldc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

under the release bars, with the record check passing on all 23 recorded
figures. All ten own checks of `scripts/signoff.sh` passed in the same
run. It repeated run 019 exactly: the final netlist and DEF are byte for
byte equal to run 019's, and 117 of the 118 sign-off figures are equal (the other is a simulation's run time). The
BIST run on the final netlist (`gatesim`, `final/test=bist`) and the scan
shift through all 16 chains passed in this release run. An earlier
release sign-off on run 019's build (run 020) gave the same verdict.

Run 019 (runs/019_closure_run.rst), a clean `make signoff
SIGNOFF_ARGS=--record` of commit `93b1866` with an empty build folder,
gave **SIGNOFF PASS**:

    SIGNOFF PASS aachen_ldc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with an empty pending list, and every own check of `scripts/signoff.sh`
passed in the same run: skew (`core_clk` 67.7 ps at SS, 59.8 ps at TT,
69.1 ps at FF), floorplan rules, SLVT share (18.70%), the drop at the
clock cells (1.288%), idle power (5.96%), scan shift through all chains
(40 of 40) and the four-state run (12 of 12). Record was not applicable
because that run wrote its figures to `runs/signoff.csv` (`--record`);
they are committed in `a24dd9d`.

The clock slew at TT, the last item open after run 018 (88.1 ps on 16
BIST-tree clock pins against 60 ps), passed at 34.7 ps with no pin over:
the clock tree stage now moves a leaf buffer that drives only clock pins
and lies over 20 um from their centre to that centre (`9c6071e`). Runs
015, 017 and 018 had missed it with other fixes.

Runs 011, 013, 014, 015, 017, 018 and 019 are the full runs of the
closure; each has its record in `runs/`.

What stays open or rests on estimates, though no sign-off check fails:

- The standard-cell area, 23,929 um2, is twice the plan's 12,000 um2 (a
  planning figure, not a sign-off limit; the outline and its utilization
  are met).
- The margins are thin: setup +6.2 ps at SS and hold +5.1 ps at FF.
- Power and IR drop rest on an assumed SRAM power, and SRAM timing on a
  typical-only view with a 10% derate (integration notes, section
  "Estimates and known limits").
- Sign-off's `rtl` check proved 20,271 of 20,305 registers' next states;
  34 of 60,642 compare points, in the interpolators' side products, rest
  on 64 random runs of 20,000 cycles, not on a proof.

## Targets and results

The figures are those of release 1.0: run 019 (runs/019_closure_run.rst),
a clean `make signoff` of `93b1866`, with the own-check figures from
`scripts/signoff.sh` in the same run. The release run (run 021), a clean
`make signoff` of `a24dd9d`, gave the same figures. Earlier runs' figures
are in their records.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Hit throughput (`hits`) | 2.0 pixels per cycle | 2.0000 | met | run 019 sign-off, bench |
| Sustained throughput, reference fisheye corner stripe (`fisheye`) | at least 1.6 pixels per cycle | 1.8237 (sheared frame 1.8889) | met | run 019 sign-off, bench |
| Bench runs on the RTL | all pass | 16 of 16 items | met | run 019 sign-off |
| Bench runs on the synthesized and final netlists (`gatesim`), BIST included | all pass | 24 of 24 items | met | run 019 sign-off |
| Coverage (lines, branches) | 90%, 90% | 99.7%, 98.9% | met | run 019 sign-off |
| Mutants (all, control) | 85%, 70% | 96.7% (29 of 30), 100% (20 of 20) | met | run 019 sign-off |
| Standard cells | planned 175,000 (corrected by the first full synthesis); the check allows 1.5 times | 173,448 at synthesis; 160,228 logic cells, buffers and ties aside; 183,692 final | met | run 019 |
| Standard-cell area | planned 12,000 um2 | 23,929 um2 final | over the plan | run 019 |
| Outline and utilization | fixed at RTL freeze: 331.29 x 220.86 um (73,170 um2 at most), derived as 3:2 at 54% | 331.29 x 220.86 um, 54.0% at the floorplan, 57.6% placed | met | run 019 |
| Setup, extracted, OCV, uncertainty | 0 | func: +6.2 ps SS, +215.1 ps TT, +257.2 ps FF; shift: +5,069.8 ps SS | met | run 019 |
| Hold, extracted | 0 | func and shift: +6.2 ps SS, +10.2 ps TT, +5.1 ps FF | met | run 019 |
| Slew, capacitance, port buffers | clean | 0 pins over at SS, TT and FF (worst slew 303.4 ps at SS against 320 ps); capacitance and port buffers clean | met | run 019 |
| Clock skew, every register and macro clock pin (own check) | at most 80 ps | `core_clk` 67.7 ps SS, 59.8 ps TT, 69.1 ps FF; `cfg_clk` 32.3, 25.6, 22.9 ps | met | run 019 |
| Port skew (sign-off) | 50 ps | `core_clk` 30.6 ps SS, 26.7 ps TT, 24.9 ps FF | met | run 019 |
| Clock slew (sign-off) | 60 ps at TT | 34.7 ps, 0 of 19,211 clock pins over | met | run 019 |
| SLVT share of cells (own check) | at most 28% | 18.70% of 183,692 | met | run 019 |
| Power, `virus` run, typical | reported | 98.06 mW | reported | run 019 |
| Static IR drop at 1.25 x virus power | 3% (2.4% at the workload's power) | 1.288% VDD (9.02 mV), 1.182% VSS | met | run 019 |
| IR drop at clock buffers and gates (own check) | 1.6% at the workload's power | 1.288% VDD, 1.182% VSS at `clkbuf_3_4_0_mesh_clk`; 0 of 4,704 clock cells over | met | run 019 |
| Idle standard-cell power (own check) | at most 15% of full load | 2.928 mW idle against 49.127 mW `fisheye`, 5.96%, typical, extracted | met | run 019 |
| Scan shift through all 16 chains (own check) | every chain shifts | 40 of 40 checks on `6_final.v` | met | run 019 |
| Four-state run after reset (own check) | every output known | 12 of 12, `scan_out` included | met | run 019 |
| Routing, DRC, LVS, antennas | clean | routing 0 violations, 0 opens, 0 shorts; DRC 0 judged violations in the 157 of 782 windows that the deck ran on (119,649 markers in 17 rules that stock blocks break too, not judged), 0 wires missing from the GDS; LVS 0 shorts, 0 opens (no device extraction: the kit has no LVS deck); no antenna rules | met | run 019 |
| Equivalence, final against synthesized | proved | 6 of 6 items | met | run 019 |
| Final netlist against the RTL (`rtl`) | proved | 7 of 7 items; outputs, clocks, resets and macro inputs proved, no difference in 64 random runs | met | run 019 |

The cell count is three and a half times the plan's first estimate; the
planned size is now 175,000 cells, from the first full synthesis. At the
plan's 1.6 pixels per cycle the interpolation and filter multipliers (about
60,000 cells), the tag store (18,000) and the fill engine and crossbar
(20,000) dominate. ASAP7 cells are small, so the area is 1.8 times the
estimate. `TAG_ENTRIES` was measured at 64, 56, 48 and 32 entries (run 012,
specification section "Die size"): below 64 the sheared fisheye frame falls
under 1.6 pixels per cycle, so it stays 64.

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
clone of commit `f534dd9`, with an empty HOME, `.ci/run` passed all four
steps in 31 minutes (`ci: 4 passed, 0 failed`). Later commits change only
this README.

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
