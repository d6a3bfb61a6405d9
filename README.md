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

The picture is the final database of run 010 with its signal wires (tile
banks along the north edge, mesh banks in the south-west, pins by edge),
drawn by `make picture-final`. `make picture` draws the detail-placed
database.

The output is sent in vertical stripes of `STRIPE_WIDTH` pixels, each stripe
in raster order. This is a deviation from plain raster order: the rated 1.6
pixels per cycle holds for stripes of up to 128 pixels, and a stripe as wide
as the frame gives plain raster order at a lower rate (specification, section
"Stripes").

## Status

The design is **not signed off**: the sign-off verdict is OPEN. Run 010
took it through detailed routing, fill and GDS, and the sign-off command
judged the result in five parts and then in one whole run
(runs/010_first_signoff.rst). The RTL is frozen.

- Passed: lock, design, bench, coverage, mutants, gatesim, goals;
  structure, equiv, crossings; placement, macros, grid, routing (no router
  violation, open or short), power, IR; DRC and LVS; corners, parasitics,
  sdc, constrained, exceptions. Antenna does not apply to the kit.
- Open in `signoff/pending`, each with its figure and cause: size, rtl,
  slack (setup -13.0 ps at SS; hold -16.5 ps at FF in the functional mode
  and -91.9 ps at SS on the shift-mode ports), electrical (slew on
  two constant nets with one tie cell each and in the crossbar, nine scan
  outputs without a port buffer) and clocks (port skew 52.0 ps against 50, clock slew at TT on 26
  pins).
- A whole `signoff run signoff/aachen_ldc.toml --record` on the same data
  (commit `f8b16ef`) gave **SIGNOFF OPEN**: 23 checks passed, and size,
  rtl, slack, clocks and electrical are open. It wrote `runs/signoff.csv`.
- Own targets missed: clock skew (119.8 ps on `core_clk` at SS), drop at the
  clock cells (1.95%), scan outputs unknown after reset in the four-state
  run. Met: SLVT share (18.8%), scan shift (all 16 chains), idle power
  (4.95% of full load), floorplan rules.

## Targets and results

The figures come from the runs named in the last column (run records in
`runs/`). Bench, coverage and mutant figures are from `signoff run` on the
RTL of commit `ed0504e`, with the bench of commit `20aaf33`. Every flow run
from run 004 on used the same RTL. Run 010 is the flow of commit `78a0164`
carried to GDS at commit `9a69dd4`; its sign-off figures come from
`signoff run --only GROUP` on that GDS and database with the configuration
of `9a69dd4`, and its own-check figures from the scripts of commit
`810208a` and later, as named in its record. Figures marked as estimates
rest on placement-estimated parasitics, not extraction.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Hit throughput (`hits`) | 2.0 pixels per cycle | 2.0000 | met | run 010 sign-off, bench |
| Sustained throughput, reference fisheye corner stripe (`fisheye`) | at least 1.6 pixels per cycle | 1.8237 | met | run 010 sign-off, bench |
| Bench runs on the RTL | all pass | 16 of 16 items | met | run 010 sign-off |
| Bench runs on the synthesized and final netlists (`gatesim`), BIST included | all pass | 24 of 24 items | met | run 010 sign-off |
| Coverage (lines, branches) | 90%, 90% | 99.7%, 98.9% | met | run 010 sign-off |
| Mutants (all, control) | 85%, 70% | 90%, 95% | met | run 010 sign-off |
| Standard cells | planned about 50,000; locked ceiling 100,000 (150,000 with the check's margin) | 173,158 at synthesis; 160,046 logic cells, 182,792 placed | over the plan and the ceiling | runs 004, 010 |
| Standard-cell area | planned 12,000 um2 | 21,347 um2 at synthesis, 23,911 um2 final | over the plan | runs 004, 010 |
| Outline and utilization | 3:2 at 54% starting utilization | 331.29 x 220.86 um, 54.0% at the floorplan, 58.0% final (cells, taps and macros over the core) | met | run 010 |
| Setup, extracted, OCV, uncertainty | 0 | func: -13.0 ps SS (8 endpoints, TNS -49.3 ps), +119.0 ps TT, +172.1 ps FF; shift: +1,479 ps SS | missed at SS | run 010 |
| Hold, extracted | 0 | func: +18.0 ps SS, -0.8 ps TT, -16.5 ps FF (35 endpoints, -182.8 ps); shift: -91.9 ps SS, -76.1 ps TT, -63.7 ps FF (ports) | missed | run 010 |
| Slew, capacitance, port buffers | clean | 582 pins over 320 ps at SS (145 on two tie nets up to 0.65 ns, 372 in the crossbar up to 459 ps); 9 scan outputs without a port buffer; capacitance clean | missed | run 010 |
| Clock skew, every register and macro clock pin (own check) | at most 80 ps | `core_clk` 119.8 ps SS, 94.8 ps FF, 102.8 ps TT; `cfg_clk` 37.5, 30.4, 32.8 ps | missed on `core_clk` | run 010 |
| Port skew (sign-off) | 50 ps | 52.0 ps on `core_clk` at SS | missed | run 010 |
| SLVT share of cells (own check) | at most 28% | 18.82% of 182,792 | met | run 010 |
| Power, `virus` run, typical | reported | 98.37 mW (macros 48.06, clock 22.20, sequential 21.83, combinational 6.28, leakage 0.49) | reported | run 010 |
| Static IR drop at 1.25 x virus power | 3% (2.4% at the workload's power) | 1.95% (13.7 mV) | met | run 010 |
| IR drop at clock buffers and gates (own check) | 1.6% at the workload's power | 1.95% VDD, 1.90% VSS; 123 of 4,638 clock cells over | missed | run 010 |
| Idle standard-cell power (own check) | at most 15% of full load | 3.049 mW idle against 61.586 mW `fisheye`, 4.95%, typical, extracted | met | run 010 |
| Scan shift through all 16 chains (own check) | every chain shifts | 40 of 40 checks on `6_final.v` | met | run 010 |
| Four-state run after reset (own check) | every output known | 11 functional outputs known; `scan_out` unknown | missed | run 010 |
| Routing, DRC, LVS, antennas | clean | 0 router violations, no open or short; DRC 0 on the judged rules; LVS clean; no antenna rules in the kit | met | run 010 |
| Equivalence, final against synthesized | proved | 6 of 6 items | met | run 010 |
| Final netlist against the RTL (`rtl`) | proved | 1,493 registers, 4 outputs, 1,536 macro inputs unmatched | missed | run 010 |

The cell count is three and a half times the plan's estimate and above the
locked ceiling. At the plan's 1.6 pixels per cycle the interpolation and
filter multipliers (about 60,000 cells), the tag store (18,000) and the fill
engine and crossbar (20,000) dominate. ASAP7 cells are small, so the area is
1.8 times the estimate. Reducing `TAG_ENTRIES` to 32 would save about 9,000
cells, but the tag unit's slot index is built for 64 entries, and no 32-entry
figure was measured. The size target stays open in `signoff/pending`.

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
clone of commit `5691094` it passed all four steps in 25 minutes.

## Flow and sign-off

Each stage keeps its database in `build/flow` and reruns only when the
content of its inputs changes:

    make place detail_place cts grt route final gds views

`make signoff` builds all of them from a clean checkout, then runs
`signoff run signoff/aachen_ldc.toml` and the project's own checks on the
final data (`scripts/signoff.sh`: feed points, floorplan rules, SLVT share,
skew at every corner, drop at the clock cells, idle power, scan shift and
the four-state simulation). It runs outside CI. `scripts/signoff.sh
--record` also renews `runs/signoff.csv`. `make views` writes the hand-off
views (GDS, LEF, netlist, SPEF, SDC per mode and Liberty per corner) into
`build/views`, as listed in the integration notes. `make picture-final`
draws the routed layout.

Run 010 was built stage by stage from the stage databases of runs 004, 008
and 009 (same RTL, each stage as its run record gives), not by one `make signoff` from a clean
checkout, which has not yet been run end to end. On eight threads its
stages took: detailed route 2 h 48 min, filler cells to final report about
4 min, GDS about 3 min, views about 15 min; the whole sign-off run 41
minutes and the own checks about 30 minutes, run one by one.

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
