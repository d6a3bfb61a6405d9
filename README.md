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

![Routed design](runs/pictures/final.png)

The picture is the final database of run 011 with its signal wires (tile
banks along the north edge, mesh banks in the south-west, pins by edge),
drawn by `make picture-final`. `make picture` draws the detail-placed
database.

The output is sent in vertical stripes of `STRIPE_WIDTH` pixels, each stripe
in raster order. This is a deviation from plain raster order: the rated 1.6
pixels per cycle holds for stripes of up to 128 pixels, and a stripe as wide
as the frame gives plain raster order at a lower rate (specification, section
"Stripes").

## Status

The design is **not signed off**. The last sign-off verdict is run 011's:
one `make signoff` from a clean checkout (commit `f2ad8cd`), judged again
with its pending list at commit `f6207e0`, gave **SIGNOFF OPEN**
(runs/011_clean_signoff.rst). The figures in the table below are that
run's.

Since run 011, commit `28bf8a0` changed the RTL (tag unit, walkers, a
strength copy in each filter; listed under "RTL freeze"), `309cc2a` the
power grid (M9 and M8 straps centred on the bumps), `b3ce62e` and
`e10a7c1` the clock tree (calibrated clock wire estimate) and the route
stage (an ECO after detailed routing), `4962884` global placement (the
crossbar spread below tile banks 5 and 2) and `dc65136` the global-route
stage (setup repair only). Runs 013 and 014, clean `make signoff` runs of
`e10a7c1` and `1487551`, were both stopped in detailed routing
(runs/013_closure_run.rst, runs/014_closure_run.rst). Run 015
(runs/015_closure_run.rst), `make signoff` of `4962884` resumed at the
clock tree at `8063fdf`, routed with 0 violations and ran the ECO for
the first time, also to 0 router violations; it was in the final stage,
before the views, sign-off and the own checks, when this status was
written, so it has no sign-off verdict either. Its figures are the
flow's own, not sign-off's.

- Passed in run 011: lock, design, bench, coverage, mutants, gatesim,
  goals; structure, equiv, crossings; placement, macros, grid, routing,
  power, IR; DRC and LVS; corners, parasitics, sdc, constrained,
  exceptions. Antenna does not apply to the kit.
- Passed on the current RTL without a full run: lock, design, bench (16 of
  16), coverage (99.7% of lines, 98.9% of branches) and mutants (29 of 30,
  20 of 20) by `signoff run --only lock,design,bench,coverage,mutants`
  at `28bf8a0`; the rtl check on the synthesized netlist (run 012). The
  size row (175,000 planned cells) and the rtl row left `signoff/pending`
  with those runs; neither has been judged by a whole sign-off run since.
- Open in `signoff/pending`, with run 011's figures and causes: slack
  (setup -20.1 ps at SS; hold -8.3 ps at FF in the functional mode and
  -46.9 ps at SS on the reset ports in the shift mode), electrical (slew:
  153 pins at SS, crossbar), clocks (port skew 57.1 ps against 50, clock
  slew at TT on one pin), and the own checks' skew (172.5 ps on
  `core_clk` at SS) and drop at the clock cells (2.113%).
- Runs 013 and 014 (the same figures; the flow is deterministic at its
  fixed thread count): the clock tree read 64.4 ps of `core_clk` skew at
  SS on the calibrated estimate (run 011: 205.3 ps on its estimate); the
  global router's own estimate of the same tree read 133.5 ps, about 108
  ps later on average. Run 014's detailed router was left with 1,180
  violations after 12 iterations, all in one 40 x 20 um box of crossbar
  cells below tile banks 5 and 2 (19 signal pins per um2 there against 15
  in a box that routed clean).
- Run 015: global placement kept the crossbar out of half of that box
  (8.3 signal pins per um2 in it, was 16.9); the clock tree read 70.5 ps
  of `core_clk` skew at SS on the calibrated estimate, with 8,928 hold
  buffers; global route had no overflow and closed setup at +20.1 ps
  (margin 20 ps) without a hold repair, whose first form had stopped
  converging; detailed routing reached 0 violations after 13 iterations
  (63 min). The ECO read setup -6.7 ps, hold -34.9 ps (566 endpoints) and
  129 slew or capacitance violations on the extracted routed design,
  added 1,014 buffers and resized 18 cells; its router, on 2,049 nets,
  reached 0 violations after 23 iterations (116 minutes for the ECO),
  and its second extraction read setup +5.2 ps, hold -5.9 ps (2
  endpoints, macro inputs of tile bank 5) and 16 slew or capacitance
  violations.

## Targets and results

The figures come from run 011 (runs/011_clean_signoff.rst): the clean
`make signoff` of commit `f2ad8cd` (RTL `e62d0a7`), whose sign-off figures
were read again by the second whole sign-off run at commit `f6207e0` on the
same data, with the same results. Own-check figures come from
`scripts/signoff.sh` in that `make signoff`. Run 010's figures are in its
record.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Hit throughput (`hits`) | 2.0 pixels per cycle | 2.0000 | met | run 011 sign-off, bench |
| Sustained throughput, reference fisheye corner stripe (`fisheye`) | at least 1.6 pixels per cycle | 1.8237 | met | run 011 sign-off, bench |
| Bench runs on the RTL | all pass | 16 of 16 items | met | run 011 sign-off |
| Bench runs on the synthesized and final netlists (`gatesim`), BIST included | all pass | 24 of 24 items | met | run 011 sign-off |
| Coverage (lines, branches) | 90%, 90% | 99.7%, 98.9% | met | run 011 sign-off |
| Mutants (all, control) | 85%, 70% | 90%, 95% | met | run 011 sign-off |
| Standard cells | planned 175,000 (corrected by the first full synthesis); the check allows 1.5 times | 173,044 at synthesis; 159,940 logic cells, 188,169 placed | met | run 011 |
| Standard-cell area | planned 12,000 um2 | 21,329 um2 at synthesis, 24,290 um2 final | over the plan | run 011 |
| Outline and utilization | fixed at RTL freeze: 331.29 x 220.86 um (73,170 um2 at most), derived as 3:2 at 54% | 331.29 x 220.86 um, 53.9% at the floorplan, 58.6% final (cells, taps and macros over the core) | met | run 011 |
| Setup, extracted, OCV, uncertainty | 0 | func: -20.1 ps SS (11 endpoints, TNS -54.3 ps), +150.1 ps TT, +210.1 ps FF; shift: +1,461 ps SS | missed at SS | run 011 |
| Hold, extracted | 0 | func: +21.6 ps SS, +4.3 ps TT, -8.3 ps FF (29 endpoints, -58.9 ps); shift: -46.9 ps SS, -42.5 ps TT, -37.1 ps FF (reset ports, `s_axil_*`) | missed | run 011 |
| Slew, capacitance, port buffers | clean | 153 pins over 320 ps at SS, up to 375.9 ps in the crossbar; capacitance and port buffers clean | missed | run 011 |
| Clock skew, every register and macro clock pin (own check) | at most 80 ps | `core_clk` 172.5 ps SS, 108.2 ps FF, 126.8 ps TT; `cfg_clk` 33.0, 24.0, 27.3 ps | missed on `core_clk` | run 011 |
| Port skew (sign-off) | 50 ps | 57.1 ps on `core_clk` at SS | missed | run 011 |
| Clock slew (sign-off) | 60 ps at TT | 92.9 ps on 1 of 19,151 clock pins at TT | missed | run 011 |
| SLVT share of cells (own check) | at most 28% | 18.61% of 188,169 | met | run 011 |
| Power, `virus` run, typical | reported | 99.49 mW (macros 48.05, clock 23.37, sequential 21.80, combinational 6.27, leakage 0.50) | reported | run 011 |
| Static IR drop at 1.25 x virus power | 3% (2.4% at the workload's power) | 2.113% VDD (14.8 mV), 1.870% VSS | met | run 011 |
| IR drop at clock buffers and gates (own check) | 1.6% at the workload's power | 2.113% VDD, 1.870% VSS; 71 (VDD) and 44 (VSS) of 5,242 clock cells over | missed | run 011 |
| Idle standard-cell power (own check) | at most 15% of full load | 4.091 mW idle against 62.546 mW `fisheye`, 6.54%, typical, extracted | met | run 011 |
| Scan shift through all 16 chains (own check) | every chain shifts | 40 of 40 checks on `6_final.v` | met | run 011 |
| Four-state run after reset (own check) | every output known | 12 of 12, `scan_out` included | met | run 011 |
| Routing, DRC, LVS, antennas | clean | 0 router violations, no open or short; DRC 0 on the judged rules; LVS clean; no antenna rules in the kit | met | run 011 |
| Equivalence, final against synthesized | proved | 6 of 6 items | met | run 011 |
| Final netlist against the RTL (`rtl`) | proved | 31 of 20,245 registers unmatched, all in the tag store; outputs and macro inputs proved | missed | run 011 |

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
clone of commit `e10a7c1`, with an empty HOME, it passed all four steps in
49 minutes, at low priority beside run 013's flow (27 minutes alone at
commit `f43b726`). The commits after `e10a7c1` change nothing that it
runs.

## Flow and sign-off

Each stage keeps its database in `build/flow` and reruns only when the
content of its inputs changes:

    make place detail_place cts grt route final gds views

The flow runs on fourteen threads, fixed, so that a rerun repeats exactly.
The route stage ends with an ECO in its own session (`flow/eco_route.tcl`):
the routed design is extracted, slew, setup and hold are repaired on those
parasitics with the merged constraints of both modes, only new and resized
cells are legalized, and the router runs again on the nets that changed.
The database before the ECO is kept as `5_2_route_pre_eco.odb`, and the
figures before and after are in the route log (`eco before`, `eco after`).
If the ECO stops on an error, the stage goes on with that database and
writes the failure to `build/flow/reports/eco_failed`.

Global placement keeps the crossbar out of half the sites below tile
banks 5 and 2 (`flow/crossbar_spread.tcl`), where run 014's router
stalled. The global-route stage repairs setup only: its parasitic
estimate puts the clock arrivals about 108 ps late, so hold is left as
the clock tree stage repaired it and is repaired again in the ECO.

The clock tree stage estimates clock wires at the resistance and
capacitance that extraction gave run 011's routed trunk (17.8 ohm/um,
0.117 fF/um), and balances the trees on that estimate.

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

Two flow changes came after run 011 and have not yet been through a full
run: the clock tree balance keeps leaves off the trunk (commit `db5bfab`;
a trial of the tree stage on run 011's placement gave 169.0 ps of skew on
estimates against 205.3), and the flow keeps the reset ports' hold check
with a `core_clk` budget on `cfg_rst_n` (commit `f43b726`), so that it
repairs the shift-mode hold misses on those ports.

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
