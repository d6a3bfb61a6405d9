Integration notes
=================

Aachen-LDC sits between the NoC bridge, from which it reads source frames over
a 128-bit AXI4 read port, and the scaler, to which it streams corrected
pixels over a 64-bit AXI4-Stream. Firmware configures it through an AXI4-Lite
slave. The SoC carries two blocks, and each serves four cameras. The ports and
registers are specified in the interface description, and these notes cover
what the chip around the block must provide.

The layout, timing and power figures in these notes come from run 024, the
clean ``make signoff`` of commit ``d89bd0f``, which gave SIGNOFF PASS. The
RTL described here differs from release 1.0 in its frame completion, in
mesh accesses during a core reset, in the widest stripes and in the tag
unit's victim rule.

Clocks
------

=============  ========  ====================================================
Pin            Period    Source
=============  ========  ====================================================
``core_clk``   1.000 ns  chip clock
``cfg_clk``    2.000 ns  the same source as ``core_clk``, divided by two,
                         rising edges on rising edges of ``core_clk``
=============  ========  ====================================================

``cfg_clk`` must come from the divider next to the ``core_clk`` source, with
its rising edges aligned to those of ``core_clk`` at the block pins. The
block has no synchronizers between the two, and its paths between them are
timed as synchronous paths. The chip constraints must therefore declare
``cfg_clk`` as a clock generated from ``core_clk`` by division by two, as the
block's own SDC does at its pins, and the chip's clock tree must balance the
two pins like any other synchronous pair. In the shift mode both pins carry
the 100 MHz scan clock in phase.

The block's trees add the insertion delays below. Earliest and latest are
the minimum and maximum clock tree path arcs of the timing model of each
corner (rise and fall). The skew is our own check over every register and
macro clock pin, from the extracted final database with the block's
derates. All figures are from run 024.

============  ======  ==============  ==============  ============
Clock         Corner  Earliest (ps)   Latest (ps)     Skew (ps)
============  ======  ==============  ==============  ============
``core_clk``  SS      385 to 407      466 to 503      67.6
``core_clk``  TT      291 to 305      363 to 383      62.5
``core_clk``  FF      236 to 243      305 to 321      66.0
``cfg_clk``   SS      422 to 485      454 to 509      25.9
``cfg_clk``   TT      312 to 339      342 to 365      26.2
``cfg_clk``   FF      248 to 256      277 to 288      27.6
============  ======  ==============  ==============  ============

The specification allows 80 ps of skew per clock, which both clocks meet
at every corner. Sign-off's port skew check read 35.1 ps on ``core_clk`` at
its worst corner, against its limit of 50 ps, and its clock slew check 37.0
ps at TT against 60 ps (run 024).

The chip analysis takes these delays from the timing models. An arc there
is the tree's own delay from the pin, with an ideal edge at the pin and no
derate. Our own check reads later latencies for ``core_clk`` at SS in run
024, 403.0 ps at the earliest sink with the early derate and 530.9 ps at
the latest with the late derate, for two reasons:

- The block's SDC drives each clock pin from a ``BUFx2_ASAP7_75t_R``, as it
  drives every input. The ``core_clk`` pin's net runs from the south edge
  to the two root buffers near the die centre and carried 16.9 fF in run
  019, so that cell added 50 to 70 ps at SS. The ``cfg_clk`` net carried
  3.3 fF, and its cell added 15 to 21 ps.
- The check applies the 5% derate for on-chip variation, early and late.

With the driving cell left out and the derate divided out, the check's
latencies equalled the model's arcs at SS within 0.1 ps on release 1.0's
final database (run 019, single-corner sessions with its sign-off
parasitics, once with the block's SDC and once with the SDC that the model
is written from). That comparison was not repeated on run 024, and TT and
FF were never compared. The chip's own driver and derates take the place of ours, so
the model's arcs are the figures to balance against.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each can
be asserted alone. The block synchronizes each reset inside, both where it
asserts and where it ends. The core domain enters and leaves reset three
``core_clk`` cycles after its pin (two in the synchronizer, one in the
registers that distribute it), and the register domain two ``cfg_clk`` cycles
after its pin. A pin needs no timing relation to its clock, but must stay
low for at least four rising edges of its own clock with that clock
running. A reset asserted while the clocks are stopped resets nothing.
What a reset of one domain alone does, and what the ports show during it, is
given in the interface description, section "Resets".

The functional SDC bounds each reset pin's path to its synchronizer to 1 ns,
without clock latency, and sets no hold check on it. The shift mode times
the reset pins against the shift clock. Run 011 missed hold there by 46.9
ps at SS into the first synchronizer stages; the flow repairs it since, and
in run 024 hold in the shift mode is met on every path (+8.1 ps at SS,
+5.0 ps at FF).

The NoC bridge on the AXI4 read port must be reset with ``core_rst_n``. A core
reset abandons every outstanding read, and data of a burst issued before the
reset must not arrive after it.

Output order
------------

The block sends a frame as vertical stripes, from left to right, and each
stripe in raster order, two pixels per beat. This is a deviation from plain
raster order, and the scaler must follow it. The stripe width is set by
firmware for each frame. Stripes of up to 128 pixels give the rated 1.6
pixels per cycle, and a stripe as wide as the frame gives plain raster order
at a much lower rate (specification, section "Stripes").

==================  ========================================================
Mark                Beat
==================  ========================================================
``m_axis_tuser``    first beat of a frame
``m_axis_tlast``    last beat of each stripe line
==================  ========================================================

The even pixel of a pair is in ``m_axis_tdata[31:0]`` and the odd one in
``[63:32]``, both RGB10A2 with alpha 2'b11. The scaler may stall the stream
at any time.

AXI4 read port
--------------

- Every read uses ID 0, so the interconnect returns the data in request
  order. ``m_axi_rid`` is not checked.
- Every burst is INCR4 of 16-byte beats (``m_axi_arlen`` 3, ``m_axi_arsize``
  4), one 16-pixel tile row of 64 bytes.
- Up to 32 bursts are outstanding.
- Every address is 64-byte aligned, so a burst never crosses a 4 KB boundary.
- ``m_axi_arcache`` is 4'b0011 and ``m_axi_arprot`` 3'b000.
- The block counts beats and ignores ``m_axi_rlast``.
- Outside reset, ``m_axi_rready`` is low for at most 17 cycles at a time,
  while a row pair waits for its tile banks, and does not wait on the
  stream.
- SLVERR or DECERR on any beat completes the tile, sets an error bit and is
  counted. The block does not retry.

The block reads only inside the source rectangle that firmware gives
(``SRC_BASE``, ``SRC_STRIDE``, ``SRC_SIZE``). The port's peak rate is 16 bytes
a cycle, and the average need is derived in the specification, section
"Main sizes and margins".

Pins
----

The outline is 331.29 x 220.86 um. Every signal pin is a 0.4 um deep shape
on the edge of its interface, as the abstract of run 024 has them.

=====  ============================================  ======  ==========
Edge   Pins                                          Count   Layers
=====  ============================================  ======  ==========
north  ``m_axi_*``                                   203     M5, M7
east   ``m_axis_*``                                  68      M4, M6
west   ``s_axil_*``, ``irq``                         121     M4, M6
south  ``core_clk``, ``cfg_clk``, ``core_rst_n``,    38      M5, M7
       ``cfg_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
=====  ============================================  ======  ==========

The AXI4 pins are spread over the tile bank row along the north edge. The
clock pins are at the middle of the south edge (``core_clk`` at x = 164.3 um,
``cfg_clk`` at 167.0 um).

Port timing
-----------

The budgets below are the share of each port's clock period that lies
outside the block. The block takes the remainder, at SS with OCV and at FF.

=========================  ============  ==================  ======
Port                       Clock         Outside the block   Period
=========================  ============  ==================  ======
``m_axi_*``                ``core_clk``  550 ps in and out   1 ns
``m_axis_*``               ``core_clk``  400 ps in and out   1 ns
``s_axil_*``, ``irq``      ``cfg_clk``   900 ps in and out   2 ns
scan and test pins         shift clock   4 ns in and out     10 ns
=========================  ============  ==================  ======

Each budget counts from the mean clock arrival at the block's registers, not
from the clock pin. The AXI4-Lite port is timed against ``cfg_clk`` at the
block pins, so the chip must time its side against the same divided clock.

The block is signed off (run 024, SIGNOFF PASS). Its timing is met in
both modes (extracted, with OCV):

==========================  ============================================
Check                       Result
==========================  ============================================
setup, functional mode      +7.1 ps at SS, +160.6 ps at TT, +212.7 ps
                            at FF
hold, both modes            +8.1 ps at SS, +12.1 ps at TT, +5.0 ps at FF
clock slew at TT            37.0 ps against 60 ps, no clock pin over
==========================  ============================================

Power and IR drop
-----------------

The block expects a bump grid of 50 um pitch over its whole outline, VDD and
VSS alternating as a checkerboard centred on the block: 17 VDD and 18 VSS
bumps, the first VSS bump at (15.645, 10.43) um. Each bump must land on the
block's M9 straps of its net. We model each bump as four feed points on
those straps under a 16 um pad. A chip bump or via stack that is smaller
than that concentrates the current and raises the drop inside the block.

==========  ==============================================================
Layers      Use
==========  ==============================================================
M9          VDD and VSS straps, the supply pins of the abstract: 13 per
            net, 25 um apart, 2 um wide (1.6 um on the four westmost), over
            the core height
M8          mesh under the M9 straps, covered in the abstract
M5 to M7    straps
M1, M2      standard-cell rails
==========  ==============================================================

Static drops of the levels add, so the chip's budget must be shared between
them. The block's share is 3% on VDD and on VSS at 1.25 times its power-virus
power, from the bumps to every cell, and 2% at its clock buffers and clock
gates. A static drop is linear in the current, so the figures at 1.25 times
are the sign-off figures at the workload's power times 1.25. The block uses
this much of its share (run 024):

=====  ===============  ===============  ====================  =============
Net    Worst cell at    Worst cell at    Worst clock cell at   Clock cells
       workload power   1.25 times       1.25 times            over 2%
=====  ===============  ===============  ====================  =============
VDD    9.85 mV (1.41%)  12.3 mV (1.76%)  12.3 mV (1.76%)       0 of 5,042
VSS    7.90 mV (1.13%)  9.87 mV (1.41%)  9.87 mV (1.41%)       0 of 5,042
=====  ===============  ===============  ====================  =============

The block therefore stays within its 3% on both nets and within its 2% at
the clock cells. The worst cell of both nets is a clock buffer of the mesh
tree beside the mesh banks in the south-west (``clkbuf_1_1_0_mesh_clk``).
The four clock gates in the gate group at the die centre see at most 0.51%
(VDD) and 0.69% (VSS) at 1.25 times. The chip must keep its own drop, from the supply to the bumps, within
its total budget less the block's figures. The maps are listed under
"Hand-off views".

============  ==========  ========================================
Workload      Power       Content
============  ==========  ========================================
``virus``     101.35 mW   macros 48.09 (assumed), clock 22.37,
                          sequential 22.11, combinational 8.77;
                          leakage 0.51 of the total
``fisheye``   63.98 mW    standard cells only, first frame
idle          2.78 mW     standard cells only, 4.34% of
                          ``fisheye``
============  ==========  ========================================

The figures are from run 024, at the typical corner (0.7 V) on the
extracted final netlist; the ``virus`` groups are the sign-off power
run's own groups (macro, clock, sequential and combinational, each with
its leakage), and ``fisheye`` and idle come from the project's idle-power
check in the same run, whose full load is the first frame of the
``fisheye`` run (the 128 x 96 window at the rated rate). The virus run keeps all eight tile banks busy every
cycle with random pixels and continuous fills. The ``fisheye`` and idle
figures leave the SRAMs out, because the SRAMs have no power model.

Routing layers
--------------

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh.
It uses every layer from M1 to M9 over its outline, so chip signals are
routed around it.

Scan and test
-------------

======================  ===================================================
Pin                     Use
======================  ===================================================
``test_mode``           1 in scan test, bypasses the reset synchronizers
``scan_en``             1 during shift, opens the block's clock gates
``scan_in[15:0]``       16 chain inputs
``scan_out[15:0]``      16 chain outputs, each the last flip-flop of its
                        chain gated by ``scan_en``
======================  ===================================================

Each chain holds flip-flops of one clock domain only. Chains 0 to 14 hold
the ``core_clk`` flip-flops, 1,261 or 1,262 each, and chain 15 holds the
760 ``cfg_clk`` flip-flops (run 024). The longest chain sets the shift
time, about 12.6 us a load at 100 MHz. Shift runs on both clock pins.
In test mode the memory test is started and observed by the scan patterns.
In the functional mode ``test_mode`` and ``scan_en`` must be held at 0, and
``scan_out`` is then low.

Estimates and known limits
--------------------------

These figures rest on estimates, and the chip must allow for them:

- The SRAMs have no characterized power. We assume 4 mW per tile bank and
  2.5 mW per mesh bank at 1 GHz, and sign-off holds every bank at 4 mW. Every
  power and IR-drop figure of the block is therefore an estimate.
- The SRAMs have a typical timing view only. The block's own analysis
  derates their cells by 10% (0.90 early, 1.10 late) on top of the 5% on all
  cells and nets, at every corner. The timing models carry no derate, so the
  SRAM delays in them are the typical view's at SS and FF too.
- The SRAM model has no GDS. The block's GDS holds an empty
  ``fakeram_256x128`` cell in the place of each SRAM, and DRC and LVS do not
  look inside the macros.
- The bump model (feed points under a 16 um pad) sets the IR-drop figures.

Known limits:

- The output is sent in stripes, and the rated 1.6 pixels per cycle holds
  for stripes of up to 128 pixels only.
- A core reset that reaches the core's logic in the cycle in which it takes
  a command or completes a frame is reported by the phase of ``cfg_clk``:
  the frame is reported aborted, or counted, or run again in full
  (interface, section "Resets").

Hand-off views
--------------

``make views`` writes the views of the block into ``build/views`` from the
final database and GDS, reads each of them back, and checks them as the
receiving team would (``flow/check_views.tcl`` and
``scripts/check_handoff.py``). ``make ir-maps`` writes the IR maps into
``build/views/ir`` from the tables of the last whole sign-off run. The
counts in the table are those of run 024.

==============================  ==============  ===================================================
File                            Corner or mode  Holds, and leaves out
==============================  ==============  ===================================================
``aachen_ldc.gds``              all             the layout, with an empty cell for each SRAM
``aachen_ldc.lef``              all             outline, 430 signal pins, VDD and VSS on M9,
                                                obstructions on M1 to M9 and the threshold-voltage
                                                implant layers; no antenna data
``aachen_ldc.v``                all             flat netlist of 191,780 instances with the 12
                                                SRAMs; no fillers, taps or decaps, no supply ports
``aachen_ldc_slow.spef``,       SS, FF, TT      extracted parasitics of 191,857 nets with
``aachen_ldc_fast.spef``,                       coupling capacitance (below 0.1 fF grounded)
``aachen_ldc_typical.spef``
``aachen_ldc_func.sdc``         functional      clocks, uncertainty, port budgets, driving cells
                                                and loads, derates, case analysis and the reset
                                                exceptions
``aachen_ldc_shift.sdc``        shift           both clocks at 10 ns, every port against them,
                                                ``test_mode`` and ``scan_en`` at 1, derates; no
                                                reset exceptions. With ``scan_en`` held at 1 the
                                                kit's ICG Liberty passes no clock edge, so a
                                                chip-level timer must enable the gate's clock
                                                arc, as sign-off does, to time the gated
                                                flip-flops and ``scan_out`` in shift mode
``aachen_ldc_slow.lib``         SS, 0.63 V,     timing model of the functional mode: setup, hold,
                                100 C           clock-to-output and clock insertion arcs, VDD and
                                                VSS as pg_pins; no derates, no power, no slew or
                                                load limits
``aachen_ldc_typical.lib``      TT, 0.70 V,     the same
                                25 C
``aachen_ldc_fast.lib``         FF, 0.77 V,     the same
                                0 C
``ir/ir_VDD.png``,              workload power  static drop maps with the macros, the net's bumps
``ir/ir_VSS.png``                               and the clock-gate region, marked as estimates
``ir/ir_VDD_x1.25.png``,        1.25 times      the same, scaled
``ir/ir_VSS_x1.25.png``
``ir/ir_VDD_grid.csv``,         both            worst node of each 5 um cell, in mV at both powers
``ir/ir_VSS_grid.csv``
``ir/ir_report.txt``            both            worst points, worst clock buffer and clock gate,
                                                drop in the clock-gate region
==============================  ==============  ===================================================

The pictures of run 024 at the workload's power are ``runs/pictures/ir_vdd.png``
and ``runs/pictures/ir_vss.png``, drawn by ``scripts/ir_maps.py``.

The abstract covers every layer from M1 to M9 over the whole outline and
leaves only the pin shapes open. The signal pins lie on M4 to M7 at the
edges, and VDD and VSS are pins on the M9 straps, where every bump of run
024's grid lands on a strap of its own net.

ASAP7 has a single set of extraction rules, so the three SPEF files hold the
same parasitics. Each corner still gets a file of its own, written in a
session of its own, so that a multi-corner analysis reads one per corner.

The SDC files are self-contained and give the port budgets as plain delays.
Each budget counts from the mean clock arrival at the registers, so it refers
to the clock pin of one register of its clock (``-reference_pin``). That pin
is named as in ``aachen_ldc.v``, and the files therefore time the block from
its netlist and SPEF, not from the abstract. Both modes carry the block's
derates, with the SRAM derate once for each corner's copy of the SRAM
library.

The timing models hold the functional mode. Each is written in a session
that holds only its own corner's Liberty and SPEF, because a session with
several corners gives the fast model the slow clock-to-output delays. The
models are written without the port driving cells, which
``write_timing_model`` would add to every arc.

The models carry none of the derates of the block SDC. The derates are
applied only where the block's own timing is analysed (sign-off, the flow
and the SDC views), and a typical model written from an SDC without them
came out identical to the delivered one (run 011). The SRAM delays inside
every model are therefore those of the typical SRAM view, without the 10%
that the block adds for the missing SS and FF views, and the chip's
analysis must apply its own margin to the block's arcs. The clock pins
carry the insertion delay of the block's clock tree, and VDD and VSS are
``pg_pin`` groups. The models hold no power data and no slew or load
limits on the pins.

Firmware notes
--------------

- Load the mesh into a half that no queued or running frame uses. Write the
  lanes at offsets 0x0, 0x4 and 0x8 of a word first, then 0xC, which stores
  the whole word. An access to a half in use gets SLVERR and changes nothing.
- A mesh half needs rows times ``ceil(MESH_COLUMNS / 2)`` words, at most 512.
- Set the frame registers, then write ``FRAME_CMD`` with the mesh half. The
  frame fields are copied at that write, so the next frame can be set up at
  once. Two commands can wait behind the running frame, and a third gets
  SLVERR.
- ``SRC_WIDTH`` must be a multiple of 16, ``SRC_HEIGHT`` a multiple of 8, and
  ``OUT_WIDTH`` and ``STRIPE_WIDTH`` even. Use a stripe of 128 pixels or less
  for the rated throughput.
- The shading adaptation is done by firmware. It applies the shift when it
  resamples the gains into the inactive half, and the scale through the
  three strength registers.
- ``BIST_START`` is ignored unless the block is idle. The memory test
  overwrites the tile cache and both mesh halves, so load the mesh again
  afterwards.
- Write no ``FRAME_CMD`` while BIST runs (``STATUS[4]``). The block accepts
  it, but the frame starts as soon as the test ends, and its half is then in
  use and cannot be loaded again. It runs on the all-zero mesh that the test
  leaves, and no error is raised. Wait for ``IRQ_STATUS[2]``, load the mesh
  and then queue the frame.
- After a configuration reset, ``STATUS[0]`` still shows a frame that the
  core runs. Wait for it to fall before ``BIST_START`` or a mesh load into
  that frame's half (``STATUS[8:7]``).
- After a core reset alone the registers and the mesh are kept, the running
  frame is lost and ``ERROR_STATUS[5]`` is set. A mesh access that gets
  SLVERR during a core reset has had no effect and can be repeated once the
  reset has ended. After a configuration reset alone the registers and the
  queued commands are cleared, so set them up again. A frame that was
  running then completes without being reported, and its mesh half stays in
  use until it does.
