Design review
=============

The plan was reviewed before any design work, against the requirements only.
Each case below was worked through the plan step by step and showed a fault.
The fix is now part of the specification, and the last column names the bench
run, protocol model or flow run that covers it.

Bench runs are ``smoke``, ``hits``, ``fisheye``, ``virus``, ``conflicts``,
``stall``, ``registers``, ``resets``, ``errors``, ``bist``, ``idle`` and
``hazards``. The protocol models are the tile-cache message model and the
tile-cache pipeline model.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lines slope by 0.1 to 0.2 pixel per pixel. Lane 0 samples (20.5, 3.95)
       and lane 1 (21.5, 4.05). With whole 2 x 2 quad reads they need quads
       (10, 1) and (10, 3), both in bank 6 at different indices. The pair was
       replayed, met the same conflict on every reissue, and the frame never
       ended.
     - high
     - A lane reads only the quads that its footprint touches, so lanes within
       2 pixels in x and 1 pixel in y never need two indices of one bank. A
       pair that still does is issued as lane 0 and then lane 1 over two
       cycles. A bank conflict never causes a replay.
     - pipeline model, ``conflicts``, ``fisheye``
   * - R2
     - Four tiles in flight on four AXI IDs with one 480-bit row buffer. The
       interconnect returns tile B's even row between tile A's even and odd
       rows, which is legal across IDs. The buffer is full, and a low
       ``m_axi_rready`` cannot help because the beat stays on the bus, so the
       fill engine deadlocks.
     - high
     - Every fill uses one ID, so responses keep request order. The even and
       odd bursts of a row pair are issued back to back, one row buffer is
       enough and ``m_axi_rready`` stays high. A demand fill overtakes a
       prefetch only at a row-pair boundary.
     - message model, ``stall`` with random response gaps, a bench check that
       ``m_axi_arid`` stays 0
   * - R3
     - ``STRIPE_WIDTH`` 128 on a 3,840 x 2,160 frame. After (126, 0) and
       (127, 0) the stream sends (0, 1), which is not raster order. Whole-line
       raster order with 64 tiles needs about 32 bytes of fill per pixel
       against 16 bytes a cycle, so it runs near 0.5 pixels per cycle.
     - high
     - ``STRIPE_WIDTH`` may be set up to the frame width, which gives plain
       raster order at the fill-bound rate. The rated 1.6 pixels per cycle
       holds for stripes whose live tiles fit the tags, 128 pixels at 64
       entries. The deviation is stated in the specification, the integration
       notes and the README, and the stream marks stripe lines with
       ``tlast``.
     - ``smoke`` at full frame width on a small frame, ``fisheye`` at 128
       pixels
   * - R4
     - dx = +5 in stripe 0. Samples at outputs 0, 8 to 120 probe sources 5 to
       125, but output 127 needs tile column 8, which is never probed. Every
       tile row then takes a demand miss of about 182 cycles, and the stripe
       runs at about 1.48 pixels per cycle.
     - medium
     - The lookahead also samples both ends of each stripe line, and each
       probe covers the footprint widened by the sample spacing.
     - ``fisheye`` on the three full-height stripes and the corner window
   * - R5
     - Pitch 8, stripe 1 restarting at x = 128. The odd row needs words 7 and
       8, but the walker holds only one word ahead, so each line starts with a
       bubble of 2 to 4 cycles and hits run at 1.88 to 1.94 pixels per cycle.
     - medium
     - The walker loads the next line's start words during the current line.
     - ``hits`` at pitch 8, 2.0 pixels per cycle
   * - R6
     - The clock gates close when no frame is in flight. The first mesh upload
       (at idle, before its frame command), BIST started from a register at
       idle, and a synchronous reset after power-up all need edges that do not
       come. The mesh write is lost, BIST does not end, and a unit leaves reset
       with its outputs at power-up values.
     - high
     - A gate is also open while its domain is in reset, the mesh store's
       while a firmware access is pending, and the BIST's and every macro's
       while BIST runs.
     - ``registers`` (upload at idle), ``bist`` from idle, ``resets``, the
       four-state reset simulation
   * - R7
     - ``cfg_rst_n`` falls mid-cycle while the host holds AWVALID and WVALID.
       AWREADY and WREADY reset synchronously, so they stay high to the next
       edge and the write completes into a cleared slave. BVALID never comes
       and the host hangs. The same edge hands the scaler a beat from a core
       in reset.
     - medium
     - Every ready and valid output of the three bus ports is gated by its
       domain's reset, so that no port completes a transfer while the logic
       behind it is in reset. S6 moves this gate to the synchronized reset.
     - ``resets`` with each reset asserted half a cycle before a handshake
   * - R8
     - A mesh of 17 rows of 60 vertices (1,020 vertices, within the limit)
       needs 9 even rows of 30 words, 270 words, in a macro of 256 words that
       held only the even rows.
     - medium
     - Each half is one store of 512 words over its two macros, with rows
       packed in order. A walker whose two rows fall in one macro reads them
       in two grants.
     - ``registers`` uploading and reading back a 17 x 60 mesh, ``smoke`` at
       that geometry
   * - R9
     - The kit's macro Liberty gives 1.345 pJ per clock edge and 129 uW of
       leakage, about 2.8 mW per macro at 1 GHz. The sign-off command adds the
       specified macro power to it, so the virus run would carry about 82 mW
       of macro power instead of 42 to 48 mW.
     - medium
     - The flow and sign-off read a run-time copy of the macro view without
       power groups, made by a committed script, so each macro counts only
       the specified figure.
     - sign-off power report, 4.0 mW per macro
   * - R10
     - The bank row is the densest load, about 2.2 W/mm2 from its macros
       alone, and its channels hold clock buffers under the tighter
       clock-cell limit. The plan widened the M5 and M7 strap pitch over the
       row, but the current must still pass down through those layers, and a
       bump modelled as a single point feed concentrates it further.
     - medium
     - The row keeps the full M5 to M7 strap pitch and gets wider M8 and M9
       straps. Bumps are fed as 16 um pads, a stated assumption. The first
       placed run reports drop and global-route overflow over the row
       together, and the row is split in two if its clock buffers still
       exceed the limit.
     - the flow's placed run (IR drop and overflow), the clock-cell IR check
       at sign-off
   * - R11
     - Nine compare ports over 64 entries are about 14,000 cells and the
       crossbar about 5,000, so 50,000 cells push ``TAG_ENTRIES`` toward 32.
       A 128-pixel stripe keeps 30 to 40 tiles live, more than the 24 usable
       entries at 32, so the lookahead's prefetches evict each other before
       use and every new tile takes a demand miss.
     - medium
     - The rated stripe width keeps live tiles within ``TAG_ENTRIES`` minus 8.
       ``TAG_ENTRIES`` is chosen from the first synthesis and the ``fisheye``
       run together, and the planned size is corrected if 50,000 cells cannot
       hold what 1.6 pixels per cycle needs at 128 pixels.
     - ``fisheye`` at the chosen ``TAG_ENTRIES``, the first synthesis cell
       count

Second reading
--------------

A second reading of the plan worked six more cases through it. Each of them
held for the plan, and each was fixed in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Prefetched tiles that were not used could not be evicted. On a
       stripe where the lookahead overshoots, they pile up until every entry
       is pending, referenced or unused, and a demand miss finds no victim.
     - high
     - A demand miss may evict any filled entry that no pair holds. A
       prefetch takes only a free entry or one whose last line the raster
       has passed (D4).
     - message model, ``hazards`` (68 tile rows with an unused prefetch
       each, more than the 64 tag entries)
   * - S2
     - A fill write that reaches its bound wins its bank in the arbitration
       cycle, and a lane read already issued to that bank in the same cycle
       gets no grant and vanishes.
     - high
     - The bank is reserved ahead of the cycle in which the write wins, and
       the tag stage holds back pairs that need it, so an issued read is
       always granted.
     - pipeline model, ``hazards`` (a magnified region with fills running)
   * - S3
     - The last frame ends while prefetch bursts are still outstanding. The
       fill engine's clock stops, and the read data that follows meets a
       stopped fill engine, so the bursts are neither accepted nor written
       and the interconnect waits forever.
     - high
     - The cache clocks (tags, arbiter, tile banks, fill engine) run until
       every burst has returned and been written.
     - message model, ``hazards`` (the last burst of the first tail
       frame's last fill held back 2,000 cycles, past the frame's last
       beat; the frame must not complete before it is written)
   * - S4
     - Two frames from different source buffers with the same tile
       coordinates. Tags left valid from the first frame hit in the second,
       which then reads the old frame's pixels.
     - high
     - All tags are invalidated at each frame's start, which comes only
       while the tile cache is idle, and BIST runs only between frames.
     - ``smoke`` with two frames from different buffers, ``bist`` followed by
       a frame
   * - S5
     - A displacement that points outside the source frame had no defined
       result, and its probes and fills read memory outside the frame.
     - medium
     - Source points are clamped to the frame (edge replication), probes are
       clipped to the frame, and the source width is a multiple of 16 and the
       height a multiple of 8, so no tile read leaves the frame.
     - ``hazards`` (clamped lanes on all four sides), the memory model's
       check of every read address in every run
   * - S6
     - The reset was synchronized at release only. Its assertion passed
       straight through the synchronizer to the synchronous reset of every
       flip-flop and to the port gates of R7, at any time in the cycle and
       untimed, so a domain could enter reset over two edges and a port could
       drop a ready in mid-cycle.
     - medium
     - The reset is synchronized at assertion as well as at release, and the
       same registered reset gates the port handshakes.
     - ``resets``, the four-state reset simulation, the sign-off crossing
       check

Reading of run 011 as a hand-off
--------------------------------

Run 011, the first clean ``make signoff``, was read as a receiving team
would read a hand-off. Each finding below is a fault in the design, the
flow or the bench, with its fix or the reason there is none, and the run
or test that covers it. Runs 013 and 014, the first two full runs after
the fixes (the same code, the same figures), were both stopped in detailed
routing, so a row that names their routed, extracted or sign-off figures
is not covered by them. Run 015, the third, ran to sign-off (``make
signoff`` of ``4962884``, resumed at the clock tree at ``8063fdf`` in the
same build folder, so not clean from end to end) and gave SIGNOFF FAIL;
the rows name its figures where they cover a finding
(runs/013_closure_run.rst, runs/014_closure_run.rst,
runs/015_closure_run.rst). Run 017, a clean ``make signoff`` of
``6823ed7``, gave SIGNOFF FAIL with its routing, drc, lvs and hold passing
(runs/017_closure_run.rst). Run 018, a clean ``make signoff`` started from
``9c1cafa`` whose checkout moved to ``146c400`` before the route stage,
gave SIGNOFF FAIL on a stale pending row and the clock slew at TT, with
every other check and every own check passing (runs/018_closure_run.rst).
Run 019, a clean ``make signoff`` of ``93b1866`` with an empty pending
list, gave SIGNOFF PASS with every own check passing
(runs/019_closure_run.rst); the rows name its figures. The RTL repaired
after release 1.0 was signed off by run 024, a clean ``make signoff`` of
``d89bd0f`` with SIGNOFF PASS and every own check passing
(runs/024_repaired_signoff.rst), and the rows' layout figures were not
renewed from it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``TAG_ENTRIES`` stayed at 64 with the size 3.5 times the estimate,
       and the tag unit's slot index only worked at 64, so the parameter
       was never tried.
     - medium
     - The slot index is ``$clog2(TAG_ENTRIES)`` bits, and every table
       follows the count. Measured at 64, 56, 48 and 32 entries with the
       tag unit of run 012. Below 64 the sheared ``fisheye`` frame missed
       1.6 pixels per cycle, so the count stays at 64 (specification,
       section "Die size").
     - the entry-count trial (run 012), ``fisheye``
   * - F2
     - The clock tree was balanced on placement estimates that read each
       sink 34 to 117 ps later than extraction, by a different amount for
       each gated tree, so balance could not reach 80 ps of skew.
     - high
     - Clock wires are estimated at the resistance and capacitance that
       extraction gave the routed trunk, which follows every sink's
       extracted latency with a standard deviation of 9.7 ps. Leaves are
       padded to a 30 ps window, and a tree whose tail ends after every
       other tree loses chain buffers.
     - run 019: skew 67.7 ps at SS, 59.8 ps at TT, 69.1 ps at FF
       extracted (limit 80), port skew 30.6 ps at SS, clock slew 34.7 ps at
       TT with no pin over 60, 7,973 hold buffers at the clock tree and 227
       in the ECO (run 018: 69.9, 60.7 and 67.3 ps, 31.1 ps, 88.1 ps on 16
       pins, 8,006 and 182; run 017: 93.5, 80.4 and 78.3 ps, 49.2 ps,
       8,006 and 673; run 011: 172.5 ps at SS, 57.1 ps, 11,500),
       with 0.1 on M6 in global routing (``ac0b185``), which takes the
       trunk nets over the banks, and the ECO's skew balance by
       threshold-voltage flavours (``862f9bb``: 79.8 to 69.9 ps at the slow
       corner). Run 015's table of estimate against extraction (standard
       deviation 14.2 ps) gave the cause. The clock slew at TT, open in
       runs 015, 017 and 018 on BIST-tree leaf nets whose leaf buffers the
       builder left 54 to 96 um from their registers, passes since the
       clock tree stage moves such buffers to their pins (``9c6071e``,
       first in run 019)
   * - F3
     - No working ECO on the routed database. In a new session the router
       routed every net again.
     - high
     - The ECO runs in the route stage's own session after detailed
       routing: extraction, slew, setup and hold repair on the extracted
       parasitics, legalization of changed cells only, and an incremental
       route.
     - run 019: the ECO's figures in two passes (setup +9.7 to +6.2 ps,
       hold -34.3 to +3.9 ps, slew or capacitance 75 to 0 violations, with
       three drivers sized up by the repair of extracted slew; skew 77.2
       to 69.1 ps), and sign-off's routing, drc, lvs, slack and electrical
       items passed (run 018: one pass, setup +4.2 to +11.2 ps, hold -29.5
       to +3.4 ps, 77 to 0, a crossbar net split; run 017: two passes, setup -5.4
       to +6.5 ps, hold -32.3 to +5.0 ps, 294 to 36 slew violations on
       three crossbar nets that ``repair_design``'s Steiner estimate did
       not see)
   * - F4
     - Repair margins stood in for correlation. Global route closed setup
       at +20.2 ps and extraction read -20.1 ps.
     - high
     - The clock estimate is calibrated against extraction (F2). A per-layer
       fit of signal wires was tried at global route and did not bring
       the estimate closer to extraction, because the clock error
       dominates there, so it was left out. The ECO repairs on extracted
       parasitics.
     - run 015's record: per-layer values fitted to its extraction lie
       within 13% of the platform's on M3 to M6 (M2's resistance 35%
       under, M7's capacitance 59% over, on little wire); the
       global router's estimate puts the clock 120 ps late and short nets
       at twice their extracted capacitance, so its stage repairs setup
       only; setup at sign-off is +6.2 ps at SS in run 019 (+11.2 ps in
       run 018, +6.5 ps in run 017)
   * - F5
     - A frame-static register was timed as a one-cycle path across the
       die (``u_raster/params[9]`` to a filter's ``scale``).
     - medium
     - Each filter keeps its own copy of the strengths, loaded every cycle,
       so the multiply starts at a local register. A bench assertion
       checks that the copy equals the frame's strengths whenever a pixel
       is taken.
     - run 019's sign-off: setup +6.2 ps at SS, worst path crossbar
       ``pixels[279]`` to ``u_filter_1``, no ``params`` path (run 018:
       +11.2 ps, ``pixels[277]``; run 017: +6.5 ps, ``pixels[249]``); the
       assertion in every bench run
   * - F6
     - Clock cells sat at the die's worst drop (2.113% at a cache-tree
       buffer), over the 1.6% target.
     - medium
     - More than half of the drop at the worst clock cells was in the M9
       and M8 mesh next to the feed, because each pad covered one strap of
       its net. The mesh straps now come at a sixth of the bump pitch,
       centred on the bumps, so every pad covers two. M1 to M7 are
       unchanged, so the crossbar keeps its tracks.
     - a layer-by-layer analysis of run 011's virus power with the new grid
       (worst clock cell 1.331% on VDD, 1.124% on VSS), then the own
       clock-cell check of run 019 on the virus run's IR tables: 1.288%
       on VDD, 1.182% on VSS, 0 of 4,704 clock cells over 1.6% (run 018:
       1.293% and 1.186%; run 017: 1.262% and 1.156%)
   * - F7
     - The final netlist was not proved equal to the RTL: 31 tag-store
       registers.
     - high
     - ``tag_x`` and ``tag_y`` are packed, so synthesis infers no memory and
       keeps each entry's name. The walkers' unread ``line_y`` bits are
       gone.
     - ``rtl`` on the synthesized netlist (run 012), then sign-off ``rtl``
       and ``equiv`` of runs 015, 017, 018 and 019, all passed
   * - F8
     - Surviving mutants had no better test and no document named them.
     - medium
     - The bench counts parity errors exactly, scatters lanes across tile
       columns and rows in ``conflicts``, and adds a sheared frame with its
       own rate to ``fisheye``. The one survivor left (a partial-product
       bit of the interpolator that is always zero) is shown equivalent in
       the bench description.
     - ``signoff run --only coverage,mutants`` on the closure RTL, and
       the sign-off of runs 017, 018 and 019: 29 of 30 and 20 of 20
       mutants caught

Defects found after release 1.0
-------------------------------

Four defects of release 1.0 were found after its sign-off, and each is now
covered by a bench case. The fix of D4 changes the tile cache's prefetch
rules, which are part of the architecture, so the protocol models were
updated with it and run again.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A frame of 22 x 136 at stripe 4, followed by a frame from the other
       mesh half. At stripes narrower than about 32 pixels the lookahead
       lags the raster, and the frame completed with the lookahead still
       inside a line. Its vertex windows went on reading the old line from
       the new half, and the next start cleared their counters while those
       reads were in the mesh store's return pipeline. A window was left
       with no space, the lookahead never finished its lead, and the second
       frame never started (``STATUS`` 0x101). The stale reads could also
       count mesh parity errors on a correct frame.
     - high
     - The lookahead stops with the frame's last pair: it emits no sample,
       drops the probes still to come, withdraws an unaccepted probe, and
       its vertex windows issue no further read. A frame completes only
       once the lookahead has stopped and every walker read has returned
       with its parity event sent (specification, section "Frame start and
       completion").
     - ``smoke``: the ``handover`` case, three narrow frames, each followed
       by a one-beat frame whose beat must come within 600 cycles of its
       ``FRAME_CMD`` write, with ``PARITY_COUNT`` at 0
   * - D2
     - ``OUT_SIZE`` 4,090 x 1 at a full-width stripe. The lookahead stepped
       its sample x in a 12-bit sum, which wrapped to 0 at 4,088, so its
       first line never ended, the lead was never done and the frame sent
       no beat (``STATUS`` 0x081).
     - medium
     - The sample x is stepped in a 13-bit sum, and the clip to the line's
       last sample compares 13 bits. The other coordinate sums hold for
       widths and stripes up to 4,094 and heights up to 4,095.
     - ``hits``: the ``wide`` case, 4,090 x 1 and 4,094 x 1 at stripe
       4,092, each ending within 20,000 cycles of its ``FRAME_CMD`` write
       and at the hit rate
   * - D3
     - A mesh write during a core reset. The mesh store, held in reset,
       never acknowledged it, and the slave, which serves one transaction at
       a time, held the write and every later register access until the
       reset ended (``BVALID`` 3,009 cycles after the pin fell, in a reset
       of 3,000 cycles).
     - medium
     - A mesh access served while the core is in reset gets SLVERR and has
       no effect. One already sent to the mesh store is answered at once,
       with OKAY if the store had acknowledged it (interface description,
       section "Mesh window").
     - ``resets``: a core reset of 3,000 cycles, in which a mesh write, an
       ``ID`` read, a mesh read and a staging write are each answered within
       12 cfg cycles, the mesh accesses with SLVERR, with the stored word
       and the staged lanes unchanged, and a mesh write in the first cycle
       after the reset gets OKAY
   * - D4
     - Full-height 128-pixel stripes of the reference frame at output
       columns 0, 1,792 and 3,712 ran at 1.5821, 1.3824 and 1.5359 pixels
       per cycle, below the rated 1.6. The bench had measured only a
       96-line window (1.8237). On the middle stripe, 1,406 probes were
       dropped after waiting 15 cycles for an entry, and 304 tiles were
       fetched on demand.
     - high
     - Each tag entry holds the last output line that needs its tile and a
       dead flag. A prefetch takes only a free or dead entry, and a demand
       miss falls back to a live one. A probe that finds no entry waits,
       and is dropped only when the raster passes its line, after the
       frame's last pair, or before the first pair when no entry may be
       taken (specification, section "Tags and replay"). The ``fisheye``
       run measures three full-height stripes.
     - ``make model``: message model PASS, 2,663,207 states, 148 s, and
       pipeline model PASS, 245,353 states, 124 s. With either probe drop
       removed, the message model finds a deadlock (counterexamples 10 and
       11 of the specification). ``fisheye``: 2.0000 pixels per cycle on
       each stripe in the bench run on the RTL of ``2f82a9a``
       (specification, section "Die size")

Review of the repaired plan
---------------------------

The repaired plan was reviewed again by a reader who had only the
requirements, the specification and the interface description. Nine cases
were reported. In eight of them the design already behaved correctly, and
the documents were silent or open to two readings, so they were answered by
documentation only: the rule is now written where a reader would look for
it, and the RTL is unchanged. Case P6 is a real ambiguity of the design
under a core reset. Its outcomes are now stated, and it stays open because
a fix needs an RTL change. The pipeline model gained the probe's two stages
for case P1, and both models were run again.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Tile T is absent. In one cycle a pair's 2 x 2 window and the
       lookahead's probe both name T, compare against the same tag state and
       both miss. If both allocated, T would hold two entries, and a later
       lookup would OR their slots. No model property was named "one entry
       per tile".
     - medium
     - Documentation and models. The design allocates one entry a cycle,
       with a demand allocation excluding a prefetch one, a pass compared
       in the cycle of an allocation does not allocate, and a probe that
       waits is compared with the previous cycle's allocation and dropped
       on a match. The rule is now stated (specification, section "Tags and
       replay"). Both models already checked "one slot per tile", and the
       property list now names it. The pipeline model now holds a probe
       between its compare and its allocation, as the design does.
     - ``make model``: message model PASS, 2,663,207 states, 146 s, and
       pipeline model PASS, 493,767 states, 238 s. With the probe's check
       of the previous allocation removed, the pipeline model fails after
       16 states, and with a waiting probe's check of its tile removed, the
       message model fails after 390,340 states (counterexamples 12 and 13
       of the specification). No bench case asserts the rule yet, so this
       stays open in the bench.
   * - P2
     - ``F1`` runs on half 0 with nothing queued. A ``cfg_rst_n`` clears
       the registers, and firmware writes ``CONTROL`` = 1. The text did not
       say whether the idle test sees ``F1``, so BIST could be read as
       running under the frame.
     - medium
     - Documentation only. ``STATUS[0]`` includes the core's own
       frame-running level, which the configuration reset does not clear,
       and the idle test of ``BIST_START`` uses the same level, so the
       write is ignored. Both are now stated (interface description,
       sections "Registers" and "Access rules").
     - ``resets``: ``STATUS`` shows frame D running and its half in use
       after a cfg reset. ``BIST_START`` in that state is not tested.
   * - P3
     - A ``FRAME_CMD`` accepted while BIST runs starts as soon as the test
       ends. Its half is in use from then on, so it runs on the all-zero
       mesh that the test leaves, with no error.
     - low
     - Documentation only. Refusing the command would change the register
       behaviour, and the firmware can avoid the case. The outcome is
       stated (interface description, section "Where requests meet"), and
       the integration notes' firmware notes tell firmware to queue no frame
       while BIST runs.
     - not tested
   * - P4
     - Read literally, the gate conditions stopped units with work: the
       BIST gate ran only "while BIST runs", which misses its own start,
       and the mesh gate ran while "an access is pending", which could
       cut the acknowledge.
     - low
     - Documentation only. The RTL's enables are the start pulse, its held
       copy and ``bist_running`` for BIST, and ``mesh_req`` or ``mesh_ack``
       for a firmware access. The gate table now lists the enable terms
       (specification, section "Clock gates").
     - ``bist``, ``registers``, ``idle``
   * - P5
     - A core reset of one cycle could reach the gates and the unit reset
       copies one edge apart, and ``core_in_reset`` would last one cycle,
       shorter than the two-cycle rule for core-to-register signals.
     - low
     - Documentation only, already answered. The integration notes,
       section "Resets", require each reset pin to stay low for at least
       four rising edges of its clock.
     - ``resets``
   * - P6
     - A core reset that enters the core's logic on the edge where the take
       pulse or ``frame_done`` rises cuts the pulse to one core cycle. A cut
       take is seen or missed by the register domain by the ``core_clk``
       phase, so the frame is reported aborted, or it stays queued and runs
       in full after the reset with no abort. A cut ``frame_done`` is
       counted, or reported as an abort although the last beat was
       accepted.
     - low
     - Open. No beat is sent twice or lost, but the report depends on the
       clock phase. The outcomes are now stated (interface description,
       section "Resets"). Keeping both pulses through a core reset would
       remove the ambiguity and needs an RTL change.
     - not tested
   * - P7
     - The text released a half when its frame completed, but the registers
       learn of completion one or two core cycles later, so a mesh write in
       between got SLVERR against an OKAY in the text. The release point
       for a frame aborted by a core reset was not given, and it decides
       ``ERROR_STATUS[3]``.
     - low
     - Documentation only. A half is released on the ``cfg_clk`` edge that
       sees the completion, where ``FRAME_COUNT`` counts the frame, and an
       aborted frame's half on the first ``cfg_clk`` edge after the core's
       logic has entered reset. An access is checked on the edge where the
       slave starts to serve it (interface description, section "Mesh
       window").
     - ``registers``, ``resets`` (mesh write into the half of a running
       frame). The release edge itself is not tested.
   * - P8
     - "Runs on into the next stripe's first lines" had no exception for the
       last stripe, so sampling past the frame's last line was undefined.
     - low
     - Documentation only. The lookahead samples lines 0, 8, 16 and so on of
       each stripe below ``OUT_HEIGHT`` and nothing after the last stripe's
       last sampled line (specification, section "Mesh and walker").
     - not tested
   * - P9
     - The live-tile count of at most 50 of 56 missed the stripe hand-over.
       Stripe k's last sample keeps 20 to 30 tiles live into stripe k+1,
       whose first samples hold 40 to 50, so 60 to 80 tiles are live.
     - low
     - Documentation only. The hand-over is now counted (specification,
       section "Live tiles and TAG_ENTRIES"). Probes wait at most 128 cycles
       for stripe k's tiles to die, and the 960-cycle lead less that wait
       still covers the 428 cycles that a tile row needs.
     - ``fisheye``: the sheared frame (two 64-pixel stripes) at 2.0000
       pixels per cycle. A multi-stripe frame at the rated 128-pixel stripe
       is not measured.
