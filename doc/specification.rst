Aachen-LDC specification
========================

Aachen-LDC corrects lens distortion and shading for four fisheye cameras of a
surround-view ISP. For every output pixel it finds the pixel's triangle in a
hexagonal mesh, interpolates a source displacement and three channel gains
from the triangle's vertices, samples the source frame bilinearly from an
on-chip tile cache, and applies gain times strength. It produces two pixels
per cycle at 1.0 GHz. Ports and registers are in the interface description.

Design overview
---------------

The block is flat. Its top level, ``aachen_ldc``, holds about 175,000 standard
cells (the planned size, section "Die size") and twelve ``fakeram_256x128`` macros in ASAP7. The data path runs on
``core_clk`` at 1.0 GHz, and the registers on ``cfg_clk`` at 500 MHz.

Two lanes work side by side. Lane 0 takes the even pixel of each output pair
and lane 1 the odd one, so the pipeline moves one pair a cycle from the raster
front end to the stream.

=====  =========================  =============================================
Stage  Unit                       Work
=====  =========================  =============================================
1      ``ldc_raster``             steps the output coordinates of a pair, stripe
                                  by stripe, and sets the stream marks
2      ``ldc_walker`` (x2)        finds the triangle, keeps the vertex words
                                  around it, forms the barycentric weights
3      ``ldc_interp`` (x2)        interpolates dx, dy and the three gains
4      ``ldc_address`` (x2)       adds the displacement, clamps the footprint,
                                  splits it into tile, quad and fractions
5      ``ldc_tag``                tag compare, replay queue, issue, lookahead
                                  probes and fill requests
6      ``ldc_bank_arbiter``       one grant a cycle per bank for lane reads,
                                  fill writes and BIST
7      tile banks                 eight ``ldc_sram_256x128``
8      ``ldc_crossbar``           bank returns to the lanes, pixel select
9      ``ldc_filter`` (x2)        bilinear filter, gain times strength,
                                  rounding and saturation
10     ``ldc_stream``             output FIFO and AXI4-Stream packing
=====  =========================  =============================================

A third walker, the lookahead, runs ahead of the lanes with only a
displacement interpolator and probes the tags so that fills start well before
the lanes need the tiles. Beside the pipeline sit these units:

- ``ldc_fill`` is the AXI4 read master. It unpacks RGB10A2, assembles quads
  and writes them into the tile banks.
- ``ldc_mesh_store`` holds the four mesh banks as two ping-pong halves and
  serves firmware uploads.
- ``ldc_config`` is the AXI4-Lite slave with the registers, the frame command
  queue and the interrupt.
- ``ldc_bist`` runs the memory test of all twelve macros.
- ``ldc_sram_256x128``, ``ldc_clock_gate`` and ``ldc_reset_sync`` wrap the
  macros, the clock gates and the reset synchronizers.

The units meet at the boundaries listed in section "Units and their
contracts". A pair that hits in the cache reaches the filter six cycles after
its tag compare, without a stall. A pair that misses is replayed in order, so
the output order does not depend on hits and misses.

Data path arithmetic
--------------------

This section is bit-exact. The reference model (``model/``) implements it, and
the testbench compares every output pixel with the model.

Mesh
~~~~

Let ``PX = 2**PITCH_X_LOG2`` and ``PY = 2**PITCH_Y_LOG2``. Mesh row ``r`` lies
at ``y = r * PY``. Vertex ``c`` of an even row lies at ``x = c * PX``, and of
an odd row at ``x = c * PX - PX / 2``. Every row has ``MESH_COLUMNS``
vertices, and vertex (r, c) is stored at word ``r * ceil(MESH_COLUMNS / 2) +
c // 2``, in the low half when ``c`` is even. Firmware must give at least
``((OUT_WIDTH - 1) >> PITCH_X_LOG2) + 3`` columns and
``((OUT_HEIGHT - 1) >> PITCH_Y_LOG2) + 2`` rows, and the rows must fit one
half, so rows times ``ceil(MESH_COLUMNS / 2)`` is at most 512 words.

Triangle and weights
~~~~~~~~~~~~~~~~~~~~

For output pixel (X, Y), with ``r = Y >> PITCH_Y_LOG2`` and ``ry = Y & (PY -
1)``, the band lies between row ``r`` (top) and row ``r + 1`` (bottom). With
``D = 2 * PX * PY`` and ``X1 = X`` for even ``r``, ``X1 = X + PX / 2`` for
odd ``r``::

    P = 2 * PY * X1 - PX * ry
    Q = 2 * PY * X1 + PX * ry
    A = 2 * PX * ry
    i = floor(P / D)                      (arithmetic shift)
    k = i + 1 if r is even, else i        (bottom-row column below T(i) + PX/2)

If ``floor(Q / D) == i`` the pixel lies in a downward triangle:

    ==================  =====================
    Vertex              Weight (units of 1/D)
    ==================  =====================
    top ``i``           ``(i + 1) * D - Q``
    top ``i + 1``       ``P - i * D``
    bottom ``k``        ``A``
    ==================  =====================

otherwise in an upward triangle:

    ==================  =====================
    Vertex              Weight (units of 1/D)
    ==================  =====================
    top ``i + 1``       ``D - A``
    bottom ``k``        ``(i + 1) * D - P``
    bottom ``k + 1``    ``Q - (i + 1) * D``
    ==================  =====================

The weights are shifted left by ``15 - log2(D)`` to 16-bit values with 15
fraction bits, which is exact because ``D`` is at most 2**15. Their sum is
32768.

Interpolation
~~~~~~~~~~~~~

For each of dx, dy, gain red, gain green and gain blue, with weights ``w`` and
vertex values ``v``::

    value = (w0 * v0 + w1 * v1 + w2 * v2 + 16384) >> 15     (arithmetic shift)

dx and dy keep 4 fraction bits, and the gains 8. The hardware forms the same
sum as ``v2 * 32768 + w0 * (v0 - v2) + w1 * (v1 - v2)``, with two multipliers
for each value, which is exactly equal.

Source footprint
~~~~~~~~~~~~~~~~

With the interpolated dx and dy::

    sx = 16 * X + dx        sy = 16 * Y + dy
    ix = sx >> 4            iy = sy >> 4          (floor)
    fx = sx & 15            fy = sy & 15
    x0 = clamp(ix, 0, SRC_WIDTH - 1)      x1 = clamp(ix + 1, 0, SRC_WIDTH - 1)
    y0 = clamp(iy, 0, SRC_HEIGHT - 1)     y1 = clamp(iy + 1, 0, SRC_HEIGHT - 1)

so a source point outside the frame takes the nearest edge pixel (edge
replication). The footprint has a second column only when ``x1 != x0`` and
``fx != 0``, and a second row only when ``y1 != y0`` and ``fy != 0``.
Otherwise the missing pixels are taken equal to their neighbours (p10 = p00,
p11 = p01, and so on), which does not change the result because their weight
is zero.

Bilinear filter, gain and strength
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each channel ``c`` with footprint pixels p00 (x0, y0), p10 (x1, y0), p01
(x0, y1) and p11 (x1, y1)::

    b = ((16 - fx) * (16 - fy) * p00 + fx * (16 - fy) * p10
         + (16 - fx) * fy * p01 + fx * fy * p11 + 128) >> 8
    out = min(1023, (b * gain_c * strength_c + 32768) >> 16)

where ``gain_c`` is the interpolated gain and ``strength_c`` the channel's
strength register, both with 8 fraction bits.

Units and their contracts
-------------------------

The types named below are in ``rtl/ldc_pkg.sv``.

==================  ================================================================
Boundary            Contract
==================  ================================================================
config to core      ``frame_cmd_valid`` and ``frame_cmd_params`` (``frame_params_t``)
                    show the head of the command queue. The core answers with
                    ``frame_cmd_take``, a pulse of exactly two core cycles, when it
                    latches the parameters at frame start.
core to config      Every event (``frame_done``, error events) is a pulse of exactly
                    two core cycles, so the ``cfg_clk`` domain sees it on exactly one
                    of its edges. Parity errors travel as counts
                    (``tile_parity_count``, ``mesh_parity_count``) that are nonzero
                    for exactly two core cycles and zero for at least two between
                    pulses, and config adds each count once. Levels
                    (``frame_running``, ``running_half``, BIST status) change at
                    most once in two core cycles.
mesh access         Four-phase. Config raises ``mesh_req`` and holds it with
                    ``mesh_we``, ``mesh_half``, ``mesh_word`` and ``mesh_wdata``
                    (128 bits). The mesh store answers with ``mesh_ack`` and
                    ``mesh_rdata``, holds them until ``mesh_req`` falls and then
                    drops ``mesh_ack``. In reset the store acknowledges no new
                    request but keeps an acknowledge already given until
                    ``mesh_req`` falls, because the acknowledged write reaches its
                    macro on the next edge. Config raises no request while the
                    core is in reset, and withdraws one that has no acknowledge
                    when the reset asserts.
raster to           ``lookahead_run`` is high from the frame's ``start`` to the
lookahead           cycle in which the raster emits the frame's last pair.
                    ``lookahead_stopped`` is high while the lookahead offers no
                    probe and issues no mesh read. ``lead_done`` rises once the
                    lookahead has probed its lead at the frame's start.
address to tag      ``pair_valid`` with ``pair_request_t``. ``pair_valid`` is never
                    high while ``pair_hold`` is high. ``pair_hold`` comes from a
                    register in ``ldc_tag``.
lookahead to tag    One tile a handshake: ``probe_valid``, ``probe_tile_x``,
                    ``probe_tile_y``, ``probe_line`` (the low six bits of the
                    sample's line index), ``probe_ready``. Tiles outside the
                    source frame are never probed. ``probe_valid`` may fall
                    without a handshake, when ``lookahead_run`` falls.
crossbar to filter  ``pixels_valid`` with ``pair_pixels_t``, six cycles after the
                    pair's tag compare. No stall.
filter to stream    ``result_valid`` with ``pair_result_t``. No stall.
stream to tag       ``stream_hold`` from a register, high while the output FIFO
                    could not take every pair already in the hit path and filter.
SRAM wrapper        ``ldc_sram_256x128`` registers the macro output: read data and
                    its parity flag appear two cycles after the address. In BIST
                    mode the wrapper takes address, data and enables from
                    ``ldc_bist``.
==================  ================================================================

Frame start and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ldc_raster`` takes the command at the head of the queue once the previous
frame has completed, while the tile cache is idle and BIST is not busy. It
latches the parameters then and holds them until it takes the next command.
After a wake-up of five cycles, which covers the opening of the clock gates,
it sends ``start`` and ``invalidate``. The first pair then waits for the
start-up of section "Tags and replay".

The lookahead works only while ``lookahead_run`` is high. Once the raster has
emitted the frame's last pair, the lookahead emits no sample, drops the
probes that it has not yet offered and withdraws a probe that the tags have
not accepted, and its vertex windows issue no further mesh read. Reads that
were already granted still return.

A frame completes once all of these hold:

- its last beat has been accepted on the stream,
- the tile cache is idle: every fill that it started has been written, no
  probe is inside the tags, and the cache's error and parity events have
  been sent,
- the lookahead has stopped,
- every walker read has returned from the mesh store and its parity event
  has been sent.

The raster then sends ``frame_done``, which config counts in ``FRAME_COUNT``
and reports in ``IRQ_STATUS[0]``. Between frames no unit reads the mesh or
probes the tags. ``start`` therefore finds the lookahead, the vertex
windows, the interpolators and the mesh store's return pipeline empty, and
it clears their counters and valid bits.

A write to a frame parameter, such as a strength register, takes effect with
the next ``FRAME_CMD`` write, which copies every frame parameter into the
command. Every pixel of a frame is therefore processed with that frame's
parameters, and every mesh read of a frame is made in the frame's own half.
The filters keep a registered copy of the strengths, one cycle behind the
latched set. The parameters are latched five cycles before ``start``, so the
first pair always meets the new copy.

Stripes
-------

A frame is processed as vertical stripes of ``STRIPE_WIDTH`` pixels, from left
to right, and each stripe in raster order. ``STRIPE_WIDTH`` is even and at
most the frame width, and the last stripe may be narrower. With
``STRIPE_WIDTH`` equal to ``OUT_WIDTH`` the output is the plain raster order
of the frame.

We use stripes because of the tile cache. It holds 64 tiles of 16 x 8 pixels,
which is 1,024 pixels of one tile row. A 3,840-pixel line needs the 240 tiles
of its tile row, so every tile has been evicted before the next output line
comes back to it, and each output line fetches its tile row again. That is
512 bytes for every 16 output pixels, or 32 bytes per output pixel, against
the port's 16 bytes per cycle. Plain raster order of a full-width frame
therefore runs at 0.5 pixels per cycle at best. Inside a 128-pixel stripe the
live tiles fit the tag store and each tile is fetched once per stripe. The
rated 1.6 pixels per cycle applies to stripes of up to 128 pixels (section
"Main sizes and margins"). A stripe costs one extra tile column of fill,
because its edge pixels reach into the tiles of the neighbouring stripe.

Stripe order is a deviation from the plain raster order that the
requirements ask for. Firmware chooses the stripe width for each frame, and
two marks let the scaler follow the order:

- ``m_axis_tuser`` is high on the first beat of a frame.
- ``m_axis_tlast`` is high on the last beat of each stripe line.

``ldc_raster`` sets the marks (``pair_marks_t``), and they travel with their
pair through replay, filter and output FIFO.

Mesh and walker
---------------

Mesh rows are ``2**PITCH_Y_LOG2`` apart and vertices ``2**PITCH_X_LOG2``
apart, with odd rows shifted by half a pitch. Both pitches are 8 to 128
pixels. The triangle, the weights and the interpolation are given bit-exactly
in section "Data path arithmetic", and the vertex format in the interface
description, section "Mesh window".

Each mesh half is one store of 512 words over its two macros. The lower 256
words are in the first macro of the half and the upper 256 in the second.
Rows are packed in order, so a mesh fits when its rows times
``ceil(MESH_COLUMNS / 2)`` come to at most 512 words. A mesh of 17 rows of 60
vertices takes 510 words, and the reference mesh for 3,840 x 2,160 at pitch
128 (32 x 19 = 608 vertices) takes 304.

Each lane's walker keeps, for the top and the bottom row of its band, a
window of five vertex words around its x: the two that surround it and up to
three read ahead. A word covers two pitches of x, so each row needs a new
word every two pitches. At pitch 8 a lane moves two pixels a cycle and needs a
word of each row every four cycles. Before a stripe line ends, the walker also
loads the words that the next line starts with, so a line starts without a
bubble at the rated stripe widths of 64 and 128 pixels. Stripes narrower than
about 32 pixels can show bubbles at line starts.

The walkers share the two macros of the active half. The four lane rows are
served round robin, and the lookahead walker takes only the cycles that they
leave free. We chose this because the line restarts of the lanes need about
three quarters of one macro's read slots at 64-pixel stripes, and a plain
round robin over all six rows stalled the lanes. At stripes narrower than
about 32 pixels the lanes leave few free cycles, and the lookahead can fall
behind the raster. Rows are packed in order, so the two rows of a band often
lie in one macro, and the walker then reads them in two grants. A word past a
line's last word is read only when the last pixel needs it, so words that
firmware never wrote are never read. Every walker read with a parity error is
one mesh parity event.

Because the pitches are powers of two, the weights come from shifts and adds.
Each lane has two multipliers per interpolated value (dx, dy and three gains).
The lookahead interpolates dx and dy only, with the upper 8 bits of each
weight, because it only chooses tiles to prefetch. It samples every eighth
output line and every 8 pixels, widens each footprint by 8 pixels in x and
down to the next sampled line in y, skips tiles already in the previous
sample's rectangle, and runs on into the next stripe's first lines. Its
sampled lines are lines 0, 8, 16 and so on of each stripe, below
``OUT_HEIGHT``. After the last sampled line of the last stripe it samples
nothing more, so no sample lies beyond the frame's last line. It stops with
the frame's last pair (section "Frame start and completion"). Its words
come from its own 3-word windows.

Firmware writes the adapted mesh into the inactive half through AXI4-Lite. It
applies the shift of the adaptation when it resamples the gains, following
"A Novel Adaptive Shading Correction Algorithm for Camera Systems", Stage IV,
and the scale is the per-channel strength register. A frame command names the
half that it uses. Firmware can reach only a half that no queued or running
frame uses, and a frame completes only once its last walker read has
returned, so firmware accesses never compete with walker reads of their
half. Mesh accesses during a core reset are refused (section "Resets").

Tile cache
----------

A quad is 2 x 2 source pixels of 30-bit RGB (120 bits) plus 8 parity bits,
one for each 15 bits, in one 128-bit word. The eight banks hold 8 x 256
quads, which is 8,192 pixels or 64 tiles of 16 x 8. A source pixel (x, y)
lies in quad ``qx = x >> 1``, ``qy = y >> 1``, and a tile held in tag slot
``slot`` is stored at:

=========  ==================================
Field      Bits
=========  ==================================
bank       ``{qy[0], qx[1:0]}``
index      ``{slot[5:0], qx[2], qy[1]}``
=========  ==================================

Each tile fills four entries in every bank. The four quads of any 2 x 2 quad
block fall in four different banks, and so do the six quads of any block of
three quad columns and two quad rows.

A lane reads only the quads that its footprint touches. It reads a second
quad column only when the footprint has a second column (``x_step``) and
``x0`` is odd, and a second quad row only when it has a second row
(``y_step``) and ``y0`` is odd. A lane therefore reads one, two or four
quads.

Two lanes whose source points differ by at most 2 pixels in x and 1 pixel in y
span at most three quad columns and two quad rows. They then share every
quad that they both need (one read at one bank and index serves both) and
never need two indices of one bank. A pair that still needs two indices of
one bank (a steeper mapping) is found in the tag stage and is issued as lane
0 and then lane 1, in two cycles. A bank conflict never causes a replay,
because a replayed pair would meet the same conflict again.

``ldc_bank_arbiter`` grants each bank once a cycle to a lane read, a fill
write or BIST. A lane read wins over a fill write. Once the write has waited
16 cycles, its bank is reserved, and the tag stage holds back every pair (or
lane of a split pair) that needs the bank. Up to two that were issued before
the reservation, in the compare and arbitration stages, can still read it,
so the write wins at the latest in the third cycle of the reservation and
waits at most 18 cycles. An issued read is therefore always granted. BIST
takes all banks, and runs only while no frame is queued or running.

The crossbar routes the bank outputs to the quad positions of each lane, and
the pixel select then picks the four footprint pixels, repeating a column or
a row where the footprint has only one. The wrapper checks the parity of
every word read. A parity error sets ``ERROR_STATUS[0]`` and is counted in
``PARITY_COUNT``. Up to eight bank reads can fail in one cycle, so the errors
are summed and sent to config as one count every four core cycles, up to 63
at a time. That is more than the 32 errors that four cycles can bring, so
every error is counted until ``PARITY_COUNT`` saturates.

Tags and replay
---------------

``ldc_tag`` holds ``TAG_ENTRIES`` fully associative entries, 32 to 64
allowed and 64 in this design (section "Die size"). The slot index is
``$clog2(TAG_ENTRIES)`` bits wide inside the tag unit and 6 bits at its
ports. An entry holds:

- the tile coordinates (``TILE_X_BITS`` and ``TILE_Y_BITS``),
- valid, and pending while its fill is not complete,
- the last output line known to need the tile, and a dead flag,
- an age for replacement.

A pass of the tag stage looks up a window of 2 x 2 tiles on four compare
ports, and the lookahead probes on a fifth. Each lane's footprint touches at
most 2 x 2 tiles. A pair whose lanes together need tiles outside one window
is issued as two passes, lane 0 and then lane 1, as a pair with a bank
conflict is (section "Tile cache").

Output lines are counted by the raster's line index, which runs on across
stripes, so a stripe's first line follows the previous stripe's last. The
tag unit keeps the low six bits. A pair that uses an entry moves its last
line to the raster's line plus one, unless it already lies further ahead. A
probe that finds or allocates an entry sets the last line to the probe's
sample line plus 9, because the probe's footprint reaches down to the next
sampled line and one row below. When the raster leaves an entry's last line
the entry is marked dead, and it stays dead until a pair or a probe uses it
again. The raster moves one line at a time, so the compare is an equality
with the raster's line, and a last line never lies more than 32 lines ahead
(section "Main sizes and margins").

An entry is never the victim while its fill is pending, or while a pair in
the hit path or in the replay queue refers to it. Of the others, a free entry
is taken first and then a dead one. A prefetch takes nothing else, so it
never evicts a tile that a line ahead of the raster still needs. A demand
miss falls back to a live entry, one not used since the last aging where it
can, so it always progresses. A miss that finds no entry to replace stays in
the replay queue, and is issued again once a tile completes or after 15
cycles.

No two valid or pending entries ever hold the same tile. The four compare
ports of a pass and the probe's compare port see the same tag state, and an
allocation shows in the tags only from the next cycle, so a lane and a probe
that name one absent tile in the same cycle both miss. Three allocation
rules keep the tile to one entry:

- at most one entry is allocated a cycle, and a demand allocation excludes a
  prefetch allocation in that cycle,
- a pass whose compare was made in the cycle of an allocation does not
  allocate, and it is replayed at once without the 15-cycle wait,
- a probe that missed at its compare allocates one cycle later at the
  earliest. In every cycle that it waits it is compared with the allocation
  of the previous cycle, and it is dropped when that allocation holds its
  tile.

A demand miss therefore always sees the allocations of every earlier cycle,
and a probe sees those made after its compare before it can allocate.

All tags are invalidated by the frame's ``start``, before its first lookup.
The raster takes a frame only while the tile cache is idle (section "Frame
start and completion"), so no fill is then outstanding. A tile of one frame
cannot hit in the next, even when the tile coordinates repeat, and no tag
survives BIST, which runs only between frames.

The hit path from the tag compare register to the filter input register is
six cycles long and has no stall (section "Main sizes and margins"). A pair
that misses, or that hits a tile still pending, is not dropped. It and every
younger pair already in the hit path enter the replay queue, which holds six
pairs, and are issued again in order from the tag stage, so the output
order is always the stripe order of section "Stripes". ``pair_hold``, a
registered signal, holds the front end once five pairs are held, so the
queue never overflows.

The lookahead walker samples a line every 8 output rows, and on that line
every 8 pixels and both ends of the stripe line. It starts a sampled line
only while that line is less than 16 lines ahead of the raster's line, by
the line index, so near the end of a stripe it samples the first lines of
the next. Each probe covers the sample's footprint widened by the sample
spacing, so the tiles between samples and the stripe's outer tile columns
are fetched ahead too. The probe's tile range is clamped to the source
frame, as the lanes' footprints are. A probe that misses allocates an entry
and requests a fill. Demand fills go ahead of prefetch fills.

A probe that misses while no free or dead entry exists, or while the fill
engine's prefetch queue is full, waits in the tag unit and holds the
lookahead. It is dropped, and its tiles are then fetched on demand, in three
cases:

- the raster has passed the probe's sample line,
- the frame's last pair has passed the tag stage,
- no pair of the frame has arrived yet and no entry may be taken, because
  the raster waits for the lookahead before its first pair and no entry can
  die until it moves.

While probes wait, the lookahead falls back toward the raster, and its lead
is then what the entries and the fill engine allow. Every frame completes,
because a waiting probe never holds a pair.

At the start of a frame the raster holds its first pair until the lookahead
has probed every sampled line less than 16 lines after line 0 and the tile
cache is idle. The tiles of the first lines are then in the cache before the
lanes ask for them, and the stream does not stall on a start-up fill. The
wait comes before the frame's first beat, once a frame, because the
lookahead runs on across stripes. The wait is about one fill round trip
plus 38.5 cycles for each tile that the lead fetches (section "Lookahead
lead"). The lead covers the footprints of lines 0 to 17, which at a source
scale near one span three to five tile rows of up to ten tiles each. The
entries are invalidated at the frame's start, and before the first pair a
probe that finds no entry is dropped, so the lead fetches at most
``TAG_ENTRIES`` tiles. At a 128-pixel stripe with a 150-cycle memory the
round trip is 154 cycles and the lookahead's own start adds about 100, so
the wait is at most about 154 + 64 x 38.5 + 100 = 2,720 cycles.

Fill
----

``ldc_fill`` reads one 16-pixel tile row, 64 bytes, as one INCR4 burst of
16-byte beats. The burst for row ``row`` of tile (``tile_x``, ``tile_y``)
starts at ``SRC_BASE + (8 * tile_y + row) * SRC_STRIDE + 64 * tile_x``. Source
base and stride are 64-byte aligned, so each burst is one aligned 64-byte
block. ``SRC_WIDTH`` is a multiple of 16 and ``SRC_HEIGHT`` a multiple of 8,
so no tile read leaves the frame.

Every fill uses AXI ID 0, so responses return in the order of the requests.
Up to 32 bursts (four tiles) are outstanding. The even and odd bursts of a
row pair are always issued back to back, so the response after an even row is
always its odd row. One 480-bit buffer holds the even row (16 pixels of 30
bits) until the odd row arrives, and the row pair is then written as eight
quads, two into each of four banks. The engine drops alpha and adds the
parity bits as it assembles the quads. A tile stays pending until its last
quad is written.

The R channel is registered at the port. Data, response and a valid bit
(``m_axi_rvalid`` and ``m_axi_rready``) are captured on every edge with no
logic in front, because the inputs arrive 550 ps into the cycle, and the beat
is decoded and written into the row buffer one cycle later.
``m_axi_rready`` is a flip-flop. It is set only while the buffer position of
the next beat holds no quad that waits for its bank, and while it is high the
position after that must be free too, since a beat may be taken in the
current cycle. The quads of a row pair wait in the fill engine until their
banks are granted. ``m_axi_rready`` falls at the earliest two cycles after
the quad that blocks the next beat starts to wait, and it rises in the cycle
after that quad's grant. It therefore stays low for at most one cycle less
than the longest wait of a fill write (section "Tile cache"), which gives
the bound in the integration notes, section "AXI4 read port". A demand fill
overtakes a prefetch fill only at a row-pair boundary.

A burst with SLVERR or DECERR on any beat still completes its tile, so that no
pair waits on it. It sets ``ERROR_STATUS[2]`` and is counted in
``AXI_ERROR_COUNT``.

The clocks of the fill engine, the tags, the arbiter and the tile banks keep
running until every burst has returned and been written, and a frame
completes only then (section "Frame start and completion"). A core reset
abandons the outstanding bursts, which is why the NoC bridge must be reset
with ``core_rst_n``.

Memories
--------

======================  =====================  ================================
Instance                Macro                  Use
======================  =====================  ================================
``u_tile_bank[0:7]``    ``fakeram_256x128``    tile cache, 64 tiles of 32 quads
``u_mesh_bank[0:3]``    ``fakeram_256x128``    mesh store, half 0 in banks 0
                                               and 1, half 1 in banks 2 and 3
======================  =====================  ================================

Every macro sits behind ``ldc_sram_256x128``. The wrapper registers the macro
output, checks its parity and selects between the functional ports and
``ldc_bist``. Tile quads carry one parity bit for each 15 bits, and mesh
vertices the two bits given in the interface description.

The kit's behavioural model ORs a write into the old word, so the testbench
uses a model of the macro of our own.

The kit's Liberty view of the macro carries power of its own, 1.345 pJ on
each clock edge and 129 uW of leakage, which is about 2.8 mW at 1 GHz. The
sign-off command would add the specified macro power on top. The flow and
sign-off therefore read a
run-time copy of the view without its power groups, made outside the
repository tree by a committed script, so each macro counts only the
specified figure (section "Power grid").

``ldc_bist`` runs March C- on all twelve macros in parallel. March C- makes
ten accesses to each of the 256 words, 2,560 cycles, and the test takes about
2,600 cycles with the read latency of each element. It starts from
``CONTROL[0]`` while the block is idle, or from the scan patterns in test
mode, and reports done and one fail bit per macro. It overwrites both the
tile cache and both mesh halves, and the tags are invalidated after it.

Clocks, resets and modes
------------------------

============  ============  ========  ======================================
Clock         Port          Period    Use
============  ============  ========  ======================================
``core_clk``  ``core_clk``  1.000 ns  everything but the register interface
``cfg_clk``   ``cfg_clk``   2.000 ns  AXI4-Lite, registers, interrupt
============  ============  ========  ======================================

``cfg_clk`` comes from the same source as ``core_clk``, divided by two outside
the block, with its rising edges on rising edges of ``core_clk``. The
constraints declare it as a clock generated from ``core_clk``, and paths
between the two are timed as ordinary synchronous paths, with no
synchronizers and no multicycle exception. The core cannot tell which of its
edges is aligned with a ``cfg_clk`` edge, so every signal from ``core_clk``
to ``cfg_clk`` is held for at least two core cycles. The events and levels of
section "Units and their contracts" follow this rule.

Resets
~~~~~~

Each domain has its own asynchronous active-low reset pin, ``core_rst_n`` and
``cfg_rst_n``. ``ldc_reset_sync`` takes the pin through two flip-flops, both
where the reset asserts and where it ends, so the domain enters and leaves
reset on one edge. All other flip-flops use a synchronous reset or none,
because ASAP7 has no scan flip-flop with an asynchronous reset. In test mode
the synchronizers are bypassed and the pin drives the reset directly.

The ``cfg_clk`` domain has about 800 flip-flops and takes its reset straight
from the synchronizer, two cycles after the pin. Its registered reset also
gates the ready and valid outputs of the AXI4-Lite port.

The ``core_clk`` domain has about 17,500 flip-flops, too many for one driver
within a cycle. We therefore give every unit and each of the two core port
groups (AXI4 read, AXI4-Stream) its own registered copy of the synchronized
reset, and the copies carry a keep attribute so that synthesis does not merge
them. The core logic then enters and leaves reset three cycles after the pin.
Each port's ready or valid is a flip-flop gated only by its port group's copy
(``m_axi_arvalid``, ``m_axi_rready``, ``m_axis_tvalid``), because the output
delay of the ports leaves room for one gate. The port copy and the copies of
the units behind the port change on the same edge, so no port accepts or
offers a transfer while the logic behind it is in reset, and none is held
back after that logic has left reset. The clock gate enables take the
synchronized reset itself, one edge ahead of the copies, so every gate is
open on each edge where its units see reset.

What a reset of one domain alone does is given in the interface description,
section "Resets". A running frame keeps the parameters that it latched at its
start through a ``cfg_rst_n`` reset.

The register port stays usable while the core is in reset. ``ldc_config``
takes one of the core's reset copies as a level (``core_in_reset``) and uses
it to report an aborted frame, to ignore ``BIST_START`` and to refuse mesh
accesses. The mesh store is reset with the core and acknowledges nothing
then, so a mesh access that waited for it would hold the slave, which serves
one transaction at a time, until the reset ended. The outcome of each mesh
access is given in the interface description, section "Mesh window".

Modes
~~~~~

=========  ==================================  ==============================
Mode       Case analysis                       Clocks
=========  ==================================  ==============================
``func``   ``test_mode`` = 0, ``scan_en`` = 0  ``core_clk`` 1 ns,
                                               ``cfg_clk`` 2 ns
``shift``  ``test_mode`` = 1, ``scan_en`` = 1  ``core_clk`` and ``cfg_clk``
                                               at 10 ns
=========  ==================================  ==============================

Clock gates
~~~~~~~~~~~

Clock gates (``ldc_clock_gate`` around an ``ICGx*_ASAP7_75t_R`` cell) stop the
``core_clk`` units that have no work. A frame is in flight from the cycle that
``frame_cmd_valid`` rises until it has completed (section "Frame start and
completion").

Each enable is the OR of the terms below and of the synchronized core reset,
registered on the free ``core_clk``. The gate opens two edges after a term
is raised, so every term that starts work is held until the unit has seen it.

========================================  ======================================
Gated units                               Enable terms
========================================  ======================================
walkers, interpolators, address units,    a frame is in flight
filters, ``ldc_stream``
``ldc_tag``, ``ldc_bank_arbiter``,        a frame is in flight, ``cache_idle``
``ldc_fill``, ``ldc_crossbar``, tile      low (a pass, probe, fill request or
banks                                     burst in progress, a fill not yet
                                          written, or parity and error events
                                          still to be sent), or BIST busy
``ldc_mesh_store``, mesh banks            a frame is in flight, ``mesh_req`` or
                                          ``mesh_ack`` (a firmware access from
                                          its request until its acknowledge
                                          falls), walker reads in flight or
                                          parity events still to be sent, or
                                          BIST busy
``ldc_bist``                              BIST busy
========================================  ======================================

BIST is busy from the ``bist_start`` pulse of the register domain until
``bist_running`` falls. The pulse lasts one ``cfg_clk`` cycle, so
``bist_pending`` holds it until ``ldc_bist`` raises ``bist_running``.
``ldc_raster`` takes the frame commands and reports the end of each frame,
so it runs on the free ``core_clk``. Every gate is open while the core
domain is in reset, because a synchronous reset needs edges. The gates'
test enable is ``scan_en``. ``cfg_clk`` is not gated.

The clock tree is most of the idle power, so the gates sit in one group next
to the root of the ``core_clk`` tree, where a closed gate stops the largest
part of the tree. Their drivers are also where the clock current gathers, so
the group gets its own power straps and is held to the tighter IR-drop limit
of clock cells (section "Power grid").

Timing plan
-----------

Timing must close at SS (0.63 V, 100 C) and hold also at FF, in both modes,
with:

- 5% derates on cells and nets, and 10% on the macros, which have a typical
  view only,
- 30 ps setup and 8 ps hold uncertainty,
- at most 80 ps skew per clock over all sinks, at every corner.

That leaves about 0.85 ns of logic and wire per core cycle, near 20 gate
levels (section "Main sizes and margins"). The SRAM stage is the tightest by
construction. On its input side the grant and the index compare must meet
the macro's 50 ps setup. On its output side the macro's clock to output
(218 ps in the typical view, 240 ps with the derate) comes before the parity
trees and the wire to the channel register.

LVT is the main cell flavour. SLVT goes only on paths that need it, at most 28%
of cells, and RVT may take paths with slack to save leakage. Long paths found
at placement are fixed in the RTL, by a pipeline stage or a narrower compare,
before any flow setting is tuned.

In the functional mode the reset pins are asynchronous and reach only the
first flip-flop of their synchronizer, so the path from each reset pin to that
flip-flop is excluded from timing. Every other timing exception also needs a
written reason in the constraints. The port budgets
are given in the integration notes, section "Port timing".

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, sized for 54% utilization
(standard cells from the first synthesis plus macros, over the core). The
first estimate gave a core of about 283 x 189 um (section "Main sizes and
margins"), and the first full synthesis gave 331.29 x 220.86 um (section "Die
size"). That outline is fixed from RTL freeze on, as chip integration needs
it. The floorplan script takes it as given and reports the starting
utilization that later RTL changes give, and the floorplan check holds that
figure to the band given in section "Die size".

- The eight tile banks form one row along the north edge, as four mirrored
  pairs whose pin edges face a shared channel of about 10 um. Each channel
  holds its pair's arbiter outputs, write multiplexer, output registers and
  parity check. The fill engine sits below the middle of the row.
- The four mesh banks form two facing pairs in the south-west, flush with the
  south edge. A strip of about 20 um along the west edge holds the AXI4-Lite
  logic, and the registers and the BIST controller fill the north-west corner
  that the bank row leaves free.
- The walkers and interpolators sit east of the mesh banks, the tag unit and
  the arbiters in the middle under the bank row, and the crossbar along the
  row's south face. The filters and the stream FIFO sit east of the middle,
  beside the stream pins.
- The gate group and the first clock tree buffers are placed at the die
  centre.

The macro pins are on M4 along one side edge (the west edge in R0). Macros
are therefore placed in R0 or MY only, because a rotated macro would turn its
pins onto the wrong layer direction. In a pair, the west macro is MY and the
east macro R0, so that both pin edges face the channel.

==========  ================================================================
Edge        Pins
==========  ================================================================
north       ``m_axi_``, spread over the bank row and reaching it on M5 and M7
east        ``m_axis_``
west        ``s_axil_`` and ``irq``
south       clocks (at the middle of the edge), resets and test
==========  ================================================================

Power grid
----------

==========  ===================================================================
Layers      Use
==========  ===================================================================
M1, M2      standard-cell rails
M5 to M7    straps
M8, M9      mesh fed by the bumps
==========  ===================================================================

Signals use M1 to M7 only. The supply comes from a 50 um bump grid over the
whole outline, with VDD and VSS alternating as a checkerboard centred on the
die. We model each bump as feed points on the M9 straps under a 16 um pad.
This is an assumption about the bump and its via stack, and the IR-drop
figures depend on it.

Static drop is limited to 3% on VDD and on VSS at 1.25 times the power-virus
power. Static drop is linear in current, so this is 2.4% at the virus
workload's own power, which is the limit that sign-off applies. Every clock
buffer and clock gate is held to 2% at 1.25 times, which is 1.6% at the
workload's power.

The bank row is the densest load. Its eight banks alone put 32 mW on about
14,600 um2, which is about 2.2 W/mm2 before the channel logic, and its
channels hold clock buffers under the tighter limit. The row therefore gets
wider M8 and M9 straps and keeps the full M5 to M7 strap pitch, because the
current must still pass down through those layers. The crossbar returns need
the same M5 and M7 tracks, so the first placed run reports both the drop over
the row and the global-route overflow there, and the strap plan is set from
both. If a channel's clock buffers still exceed the limit, the row is split
into two rows of two pairs. The gate group at the root gets its own straps.

The SRAMs have no characterized power. We use 4 mW per tile bank and 2.5 mW
per mesh bank at 1 GHz, and every IR-drop figure is an estimate. The sign-off
command keys macro power by macro name, and all twelve macros are
``fakeram_256x128``, so it applies 4 mW to each. This overstates the mesh
banks by 6 mW in total (48 mW of macro power against 42 mW).

Scan
----

Scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``). The scan ports
stand in the RTL with their outputs tied low. Our own odb script inserts scan
after the floorplan and stitches the chains by location after global
placement.

No chain mixes clock domains. The ``core_clk`` flip-flops fill chains 0 to 14,
whose lengths differ by less than 10%, and the ``cfg_clk`` flip-flops fill
chain 15 alone, which may be shorter but never longer than any core chain. We
chose this because 16 chains that never mix clocks cannot all be within 10%
of each other: the first full synthesis has 17,555 ``core_clk`` and 762
``cfg_clk`` flip-flops, so one ``cfg_clk`` chain would hold 762 against about
1,170 on each core chain, and two would be shorter still. The shift time is
set by the longest chain, so the short chain costs no test time. No chain
ends on the first stage of a reset synchronizer.

Shift runs at 100 MHz on both clock pins. ``scan_en`` opens every clock gate,
and ``test_mode`` bypasses the reset synchronizers. The scan ports have 4 ns
of the 10 ns shift period outside the block.

Main sizes and margins
----------------------

Throughput
~~~~~~~~~~

One block serves four cameras of 3,840 x 2,160 pixels at 30 frames/s, which
is 4 x 3,840 x 2,160 x 30 = 995 million pixels per second, or 1.0 pixel per
core cycle. The rated 1.6 pixels per cycle is 1.6 times that need, which
covers stalls on the stream and frames with more misses.

Cycle budget
~~~~~~~~~~~~

Of the 1,000 ps core period, the 30 ps setup uncertainty leaves 970 ps, and
the flip-flop's setup at SS about 15 ps of that. The 5% derate stretches
every delay of the path, so the delays may add up to (970 - 15) / 1.05 =
910 ps. The launching flip-flop's clock to output takes 60 to 76 ps of it (LVT
at SS in the kit's Liberty, for 20 to 40 ps of clock slew and light loads).
That leaves 834 to 850 ps, about 0.85 ns, of logic and wire. A loaded
two-input gate at SS takes about 40 ps, so a stage holds about 20 gate
levels.

The six cycles of the hit path each fit that budget:

=====  =================  ======================================================
Cycle  Stage              Work
=====  =================  ======================================================
1      tag compare        up to four tiles of 17 bits against every entry,
                          hit and slot encode, bank and index of each quad,
                          the lane-pair conflict check
2      arbitration        one grant per bank with the index compare and the
                          priority against fill writes, then the wire to the
                          macro pins, which need 50 ps of setup
3      SRAM read          218 ps clock to output, 240 ps with the derate, the
                          parity trees and the wire to the channel register
4      bank output        the 128-bit returns along the row's south face to
                          the crossbar register
5      crossbar           up to four quads per lane, each from one of eight
                          banks
6      pixel select       the four footprint pixels of each lane from its
                          quads, into the filter input register
=====  =================  ======================================================

Cycle 2 starts at a flip-flop and ends at the macro, which leaves (970 - 50)
/ 1.05 - 76 = 800 ps for the grant and the wire. Cycle 3 starts at the macro
and leaves (970 - 15 - 240) / 1.05 = 681 ps for the parity trees and the
wire.

Live tiles and TAG_ENTRIES
~~~~~~~~~~~~~~~~~~~~~~~~~~

The live tiles of a stripe are those whose last line lies at or ahead of the
raster (section "Tags and replay"). The lookahead probes a sampled line once
the raster is within 15 lines of it, and the probe keeps its tiles live for 9
lines more, so the live tiles cover the output lines from the raster's line
to 24 lines ahead. At the rated width of 128 pixels and a source scale of
one:

- tile columns: 128 / 16 = 8, plus one margin column each side, gives 10,
- tile rows per column: 25 lines span at most 4 tile rows, and one more
  where a line with a slope of up to 0.2 and its footprint straddle a
  tile-row boundary within a 16-pixel column, gives 4 or 5,
- live tiles: 10 x 4 = 40 to 10 x 5 = 50.

The rule is that live tiles stay within ``TAG_ENTRIES`` minus 8, which keeps
8 entries for tiles that the hit path and replay queue hold and for the
start of the next tile row. At 64 entries that is 56, against at most 50 live
tiles inside a stripe. A source scale below one (the compressed corners of
the fisheye frame) needs fewer. When live tiles exceed the store, probes
wait for entries to die, and the lookahead's lead shrinks until they fit. At
32 entries the rated width would fall to 64 pixels ((4 + 2) x 4 = 24).

The stripe hand-over breaks the rule for a short time. The last sampled line
of stripe k lies 8 lines before its end, so its tiles stay live up to line 1
of stripe k+1, and they cover the last 10 lines of stripe k, 2 or 3 tile
rows of 10 tiles. While the raster is on lines 0 and 1 of stripe k+1, the
lookahead has already probed that stripe's lines 0, 8 and 16:

- stripe k: 10 x 2 = 20 to 10 x 3 = 30 tiles,
- stripe k+1: 40 to 50 tiles, as above,
- live tiles: 60 to 80, above 56 and, with a slope, above 64.

Probes of stripe k+1 that find no free or dead entry then wait until stripe
k's tiles die, which is at the latest when the raster leaves line 1 of the
new stripe. The wait is at most two lines, 128 cycles at 2 pixels per
cycle, and the lead of 960 cycles less those 128 still exceeds the 428 that
a tile row needs (section "Lookahead lead"), so the rated rate holds across
the hand-over. The bench measures a hand-over only in the sheared frame of
``fisheye`` (two 64-pixel stripes of 64 lines), not at the rated
128-pixel stripe.
``TAG_ENTRIES`` is the smallest count whose ``fisheye`` run holds 1.6 pixels
per cycle at the rated stripe (section "Die size").

The tag unit keeps line numbers modulo 64. A last line lies at most 32 lines
ahead of the raster: 15 lines of lead, 8 more for the first sample of the
next line, which can leave the lookahead in the cycle in which it stops, and
the probe's 9 lines. The equality compare of section "Tags and replay" needs
less than 64, and the signed compare of a probe's line with the raster's
holds while the lookahead stays within 31 lines of it. Beyond that the
result costs only prefetches, never a pixel or the frame's completion.

Fill bandwidth
~~~~~~~~~~~~~~

The memory answers a read after 150 cycles, and a burst is outstanding for
about 154 cycles up to its last beat. Keeping the port busy at 16 bytes a
cycle would take 150 x 16 / 64 = 38 bursts in flight. With the limit of 32
bursts, the port carries at most 32 x 64 / 154 = 13.3 bytes a cycle.

At a 128-pixel stripe each tile is fetched once, and a stripe fetches 9 to 10
tile columns for its 8 (the extra column and the margins). At a source scale
of one, that is 4 x 9 / 8 = 4.5 to 4 x 10 / 8 = 5 bytes per output pixel, or 9
to 10 bytes a cycle at 2 pixels per cycle. That needs 10 x 154 / 64 = 24.1,
so 25 bursts outstanding, within the 32.

At a 3,840-pixel row each output line fetches its whole tile row, 32 bytes per
output pixel. The port limits that to 0.5 pixels per cycle, and the latency
with 32 bursts to 13.3 / 32 = 0.4.

Lookahead lead
~~~~~~~~~~~~~~

A tile is eight bursts, and 32 bursts are outstanding for 154 cycles each, so
with the port kept busy the fill engine completes a tile every 8 x 154 / 32 =
38.5 cycles. A new tile row of a 128-pixel stripe is up to 10 tiles, all
probed from one sampled line, left to right. With no fill ahead of them,
the first four tiles' bursts leave at one every two cycles, every later tile
waits for eight returns, and the last tile is written about 9 x 38.5 + 154 =
500 cycles after the first probe.

The raster crosses a tile column in 8 cycles at 2 pixels per cycle, so it
reaches the row's last tile 9 x 8 = 72 cycles into the first line that needs
the row. The probe must therefore lead that line by 500 - 72 = 428 cycles,
or 6.7 lines of 64 cycles. The lookahead (``AHEAD`` 16, ``SPACING`` 8) probes
a sampled line once the raster is 15 lines before it, and the line's tiles
are needed from that line on, which gives 15 x 64 = 960 cycles. The 532
cycles left cover 532 / 38.5 = 13 tiles of fills still queued ahead of the
row.

That backlog stays below one tile row. At a source scale of one a tile row is
8 output lines, 512 cycles at 2 pixels per cycle, and its 10 tiles take 10 x
38.5 = 385 cycles of the engine, so the engine has cleared one row before the
next is probed. A probe that meets a full prefetch queue waits instead of
being dropped, so the queue depth of 4 only sets how early an allocation is
made, not when the fill completes, and the engine stays busy as long as
probes wait. Demand fills go ahead of prefetch fills, but with the lead
above they are rare.

Replay queue and output FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At most one pair enters the hit path per cycle, and the path is six cycles
long. When a pair misses, it and the younger pairs behind it in the path are
at most six pairs, so the replay queue holds six. A longer hit path would
need a deeper queue, which is why the path is held to six cycles.

``stream_hold`` must rise while the output FIFO can still take every pair in
flight: six in the hit path, the filter's pairs, and one that passes the tag
stage before the registered hold stops issue. The filter has a budget of four
cycles (products, their sum, the gain product, rounding and saturation), so
6 + 4 + 1 = 11 pairs are in flight, and one more covers the register of the
hold itself. The FIFO holds 16 pairs, so ``stream_hold`` rises once more than
four pairs are queued. After a long stall on the stream the first new pair
reaches the FIFO about 11 cycles after the hold falls, when the four queued
pairs have been sent, so the stream can see a gap of about seven cycles then.
No pair is lost.

Die size
~~~~~~~~

==============================  ===========
Item                            Area (um2)
==============================  ===========
standard cells, first estimate  12,000
12 macros of 16.72 x 84 um      16,854
sum                             28,854
core at 54% utilization         53,433
==============================  ===========

A 3:2 core of 53,433 um2 is sqrt(53,433 / 1.5) = 189 um high and 283 um wide.
The bank row takes 4 x (2 x 16.72 + 10) = 174 um of the north edge plus the
gaps between pairs, and 84 um of the height. The mesh pairs take 2 x 43.4 =
87 um of width, or 107 um with the 20 um west strip. These add up to 281 um
before the gaps, so the two groups of macros only just fit side by side.
Where they overlap in x, only 189 - 2 x 84 = 21 um of height is left between
them.

The first synthesis of the full RTL corrected the estimate. It gave 173,158
cells and 21,347 um2 of standard cells (run 004 in the run records), so the
floorplan script sized the core for 38,201 um2 at 54%. The die is 331.29 x
220.86 um, and the bank row and the mesh pairs then fit with room to spare.
This outline (73,169 um2) is fixed at RTL freeze, and the planned size is
corrected to 175,000 cells, which the sign-off limits allow 1.5 times.

With the outline fixed, the starting utilization follows the cell area of
each synthesis. The floorplan check therefore fails when it lies more than
one percentage point from 54%, outside 53.0% to 55.0%. We chose one point
for these reasons:

- At the fixed core of 70,802 um2 one point is 708 um2 of standard cells,
  about 5,700 cells at the 0.123 um2 mean cell size of the first full
  synthesis. An RTL repair of 3,000 cells moves the figure by about half a
  point, so repairs after the freeze stay inside the band.
- Run 019 started at 54.0%, and its final database reached 57.6% (without
  taps, fill and decap) with no global-route overflow and no detailed-route
  violation. A start within one point of 54% keeps the placed design within
  about one point of a design that is known to route at this outline.
- A start outside the band means the outline is no longer the 3:2
  rectangle at 54% that the requirements ask for. The RTL must then
  shrink, or the outline be derived again with chip integration, before the
  next layout run.

=========================  ========  ===========
Unit                       Cells     Area (um2)
=========================  ========  ===========
tile cache, all            45,085    5,867
tile cache, tag store      18,517    2,484
tile cache, fill engine    11,262    1,399
tile cache, crossbar       8,752     1,129
interpolators (2 lanes)    41,619    4,894
walkers (2 lanes)          26,842    3,429
lookahead                  16,835    2,032
filters (2 lanes)          21,124    2,475
mesh store                 5,667     693
output stream              5,609     715
configuration              4,293     535
raster                     2,264     268
memory test                1,967     207
address (2 lanes)          1,752     219
=========================  ========  ===========

The plan's estimate of about 50,000 cells did not hold. The exact
interpolation multipliers (ten a lane, 16 by up to 17 bits) and the filters
take 63,000 cells, and the tag store's five compare ports over 64 entries
18,500. The run records hold no synthesis by the flow of the current tag
unit, whose line ages add a six-bit line and a compare to every entry. A
generic count of the current ``ldc_tag`` (Yosys ``synth`` with the slang
front end, no cell library) gives 23,954 cells, 3,137 of them flip-flops.

Run 012 measured ``TAG_ENTRIES`` at 64, 56, 48 and 32 entries, each with the
whole bench on the same RTL and all but 56 with a synthesis by the flow.
Tag-store cells are the tag unit's row of the synthesis cell report. The
fisheye column is the 128 x 96 window at output column 0 of the reference
frame, which was then the bench's sustained figure. The sheared frame of
``fisheye`` (pitch 8, 64-pixel stripes, a slope of 0.25) came into the bench
after the syntheses and was not run at 32 entries. The figures are those of
run 012,
whose tag unit protected unused prefetched tiles from prefetch allocations
and dropped a probe that found no entry within 15 cycles. They have not
been measured again with the current tag unit.

=======  ==========  ==========  ==========  ==========  ==========
Entries  Cells       Tag store   Fisheye     Sheared     ``virus``
                                 (px/cycle)  (px/cycle)  (cycles)
=======  ==========  ==========  ==========  ==========  ==========
64       173,306     18,454      1.8237      1.8889      13,178
56       not run     not run     1.8237      1.3003      16,663
48       170,554     15,530      1.8237      1.4859      18,328
32       167,088     12,560      1.4423      not run     30,915
=======  ==========  ==========  ==========  ==========  ==========

In run 012 the sheared frame fell to 1.30 and 1.49 pixels per cycle at 56
and 48 entries, below the rated 1.6, and at 32 entries the window did too
and the ``hazards`` run failed (a burst was never issued for one tile row).
``TAG_ENTRIES`` therefore stays at 64. Forty-eight entries would have saved
2,924 cells. The runs are kept in the run record of the entry-count trial.

The ``fisheye`` run now measures the sustained rate on three full-height
128-pixel stripes of the reference frame (output columns 0 to 127, 1,792 to
1,919 and 3,712 to 3,839), each run as a 128 x 2,160 frame from the
150-cycle memory, and reports the lowest of them as
``sustained_pixels_per_cycle``. The 128 x 96 window remains as an extra
figure. The bench run of the sign-off command (``signoff run --only
design,bench``) of the CI run of commit ``ebd4907``, at 64 entries, passed
16 of 16 items with these figures:

===================================  ==========
Figure                               Value
===================================  ==========
stripe at columns 0 to 127           2.0000
stripe at columns 1,792 to 1,919     2.0000
stripe at columns 3,712 to 3,839     2.0000
``sustained_pixels_per_cycle``       2.0000
window, 128 x 96                     2.0000
sheared frame                        2.0000
``hit_pixels_per_cycle``             2.0000
``virus_cycles``                     9,016
===================================  ==========

Tile cache protocol models
--------------------------

The tag, fill and replay rules of the tile cache are checked with two Murphi
models. The models and the RTL of ``ldc_tag`` and ``ldc_fill`` were written
side by side from the same rules, so the models check the rules, not the
RTL. The message
model follows tags, fill requests, AXI bursts, the row buffer and bank writes
as independent events. The pipeline model steps the tag stage cycle by cycle,
with the replay queue, the six-stage hit path, split issue and fill writes.
Both run with rumur at the smallest size at which requests collide, on two
threads. ``proto/run_models.sh`` builds and runs them from the project root
and fails on any error, time-out or undecided result. A run that takes more
than five minutes counts as a failure and the model is cut down.

Both models check the same four kinds of property:

- ownership: no two valid or pending slots hold the same tile, a slot is
  filled by at most one fill, and a pending slot is never a victim,
- data: a hit reads the tile that its tag names, never quads of an evicted
  tile or of an earlier frame,
- order: responses are taken in request order, even and odd rows of a row pair
  pair up, and pairs reach the filter in input order,
- progress: no deadlock, every demand request is served, and a waiting fill
  write gets its bank within a fixed number of cycles.

Message model
~~~~~~~~~~~~~

The model holds two tag slots, three tiles of two row pairs each, two demand
requesters and one probe port. A demand miss or a probe miss allocates a slot
and marks it pending. Each slot carries a live flag in place of its last
line. Allocation and every use set it, and the raster may clear it at any
time between the frame's first and last pair. A probe may take only a free
slot or one whose flag is clear. A probe that finds none waits and blocks the
probe port. It is dropped when the raster passes its line, after the
frame's last pair, before the first pair, which waits for the probe port
to be empty, or once a demand miss has allocated its tile. The fill engine
issues the even and odd burst of a row pair back to back with one AXI ID,
with up to four bursts outstanding. The bus
returns a burst ahead of an older one only when their IDs differ, which with
one ID means never. A response is OKAY or an error. The even row waits in the
row buffer, the odd row completes the pair, and the pair waits in the write
register until it is written. The last row pair turns the slot valid (demand)
or prefetched and unused (prefetch). Frames end when no demand is open, and
the next frame clears the tags. The clock gate of the cache can close between
frames.

A message that the receiving state does not expect stops the check: a
response that is not the oldest burst, an odd row without its even row, a fill
write for a slot that is not pending on that tile, or a fill write from an
earlier frame. Victims are chosen freely among the slots that the rules allow,
so every age order is covered. Liveness is checked as "from every state a
state is reachable in which every demand is served".

Pipeline model
~~~~~~~~~~~~~~

The model holds two tag slots, three tiles and two banks. Each cycle the front
end may offer a pair (each lane names a tile and a bank), the lookahead may
probe a tile, and fill data may arrive for one pending slot. One cycle
contains, in this order:

#. The pair in stage 6 goes to the filter. Its place in the input order is
   checked, and lane 1 of a split pair must follow lane 0 directly.
#. Stages 2 to 6 shift, and the compare register (stage 1) arbitrates its
   reads unless it is marked for replay.
#. The fill write takes every waiting bank that no read uses. Once it has
   waited ``WRITE_BOUND`` cycles its banks are reserved from the next cycle.
#. A pair in the compare register marked for replay goes back to the head of
   the replay queue, and no new pair is compared in that cycle.
#. Otherwise lane 1 of a split pair, or the head of the replay queue, or the
   front end's pair, is compared. A pair that needs a reserved bank is held
   back in the queue. Both lanes look up the tags, a miss allocates the
   lowest free slot, one slot a cycle, and a pair with a miss or a pending
   tile is marked for replay. A pair whose lanes need one bank is issued as
   lane 0 and, in the next cycle, lane 1.
#. A probe that missed in an earlier cycle and is still held is dropped if
   the previous cycle allocated its tile. Otherwise it allocates a slot if
   this cycle made no demand allocation and a slot may be taken, and it
   waits if not. The cycle's input names one slot, or none, whose lines the
   raster has passed, and the probe may take that slot as well.
#. A new probe looks up the tags as they stood at the start of the cycle,
   so it does not see the allocations of steps 5 and 6. If it misses, it is
   held for the next cycle. While a probe is held, the lookahead offers no
   new one.
#. A front-end pair that the compare could not take joins the tail of the
   queue. ``pair_hold`` for the next cycle is set while the queue or a split
   pair's second lane holds work.

The model checks that no two valid or pending slots hold the same tile, that
a read granted at arbitration finds its slot valid on its tile, that the
replay queue never overflows, that a fill write waits at
most ``WRITE_BOUND + 2`` cycles, and that from every state all pairs in flight
can still reach the filter.

Results
~~~~~~~

The figures below are from ``proto/run_models.sh`` with rumur 2025.02.02 on
two threads.

================  ======  =========  ===========  ==========  ========
Model             Slots   States     Rules fired  Time        Verdict
================  ======  =========  ===========  ==========  ========
Message model     2       2,663,207  23,690,604   146 s       no error
Pipeline model    2       493,767    15,336,033   238 s       no error
================  ======  =========  ===========  ==========  ========

The message model also reached these cases, each at least 300 times: a
demand miss that takes a slot with an unused prefetched tile, a waiting probe
that takes a prefetched tile whose lines the raster has passed, a demand that
meets a prefetch fill, bursts of two tiles on the bus, an error response on
the odd row, and a frame start that clears valid tags. Most of the message
model's time goes to the liveness checks. The pipeline model's states
doubled when it gained the probe's second stage, and its run takes 238 of
the 300 seconds allowed, most of them in the liveness check.

Rules the models fixed
~~~~~~~~~~~~~~~~~~~~~~

Every counterexample below was found by removing one rule from the model, and
the rule named is the one that removes it again. Each is written as a
testbench scenario.

1. **Tags cleared while fills are in flight.** A lane misses tile A and a
   probe allocates tile B. A's fill completes and is read, the even burst of
   B is issued, the frame ends and the next frame clears the tags. B's odd
   burst is then issued for a slot that no longer holds B. *Rule:* tags are
   cleared before the first lookup of a frame, and only once every burst
   issued in the earlier frame has returned and been written. *Scenario:*
   queue two frames with different ``SRC_BASE`` and different pixel content.
   Let the lookahead probe tiles near the last stripe line of the first frame
   while the memory model answers after 150 cycles. Every pixel of the second
   frame must match the reference model.

2. **Clock gate closes with a fill pending.** A probe allocates a slot, the
   frame ends, and the gate stops the fill engine before the burst is issued.
   The next frame waits for the fill to drain, so nothing moves again.
   *Rule:* the cache clocks keep running until every requested burst has
   returned and been written. *Scenario:* end a frame while prefetch bursts
   are outstanding, with the next ``FRAME_CMD`` written only after
   ``frame_done``. The second frame must complete, and in the ``idle`` run the
   gate must close after the last burst is written.

3. **Unused prefetches fill every slot.** Probes fill both slots with tiles
   that no lane reads, and a demand miss finds no victim. The probes cannot
   evict them either, and the model deadlocks. *Rule:* a demand miss may
   evict any filled slot that no pair holds, live or not, and a prefetch
   allocation only a slot whose lines the raster has passed. *Scenario:* a
   mesh whose displacement changes sharply 8 to 16 rows below the current
   line, so the lookahead probes tiles that the lanes never read, until every
   tag entry holds one. The frame must complete with correct pixels.

4. **Pending slot taken as victim.** One lane misses tile A and allocates
   slot 1. The other lane misses tile B and takes slot 1 again, so the first
   lane waits on a slot that now names B. *Rule:* a pending slot is never a victim. *Scenario:*
   two lanes that miss on two different tiles in one cycle with one free tag
   entry.

5. **Responses out of request order.** With the ID taken from the slot, a
   probe and a demand fill are outstanding on two IDs and the bus returns
   the second tile's even row first. *Rule:* every fill uses one AXI ID.
   *Scenario:* the ``stall`` run with random response gaps, with an
   assertion that ``m_axi_arid`` is constant.

6. **Issued read loses its bank.** A fill write for bank 1 waits behind a
   stream of hits on bank 1. When it has waited its bound it takes the bank
   unconditionally, while lane 1 of a split pair, issued before the
   reservation, still reads bank 1. *Rule:* a fill write that has waited its bound reserves its bank,
   the tag stage holds back pairs that need that bank, and the write is
   granted only in a cycle in which no issued read uses it. *Scenario:* hits
   on one bank in every cycle while a fill for that bank completes. Every
   pixel must be correct and ``m_axi_rready`` must rise again within the
   bound of rule 8.

7. **Fill write starved.** Without the reservation the same stream of hits
   keeps the write waiting as long as the hits last. *Rule:* as in
   counterexample 6. *Scenario:* as in counterexample 6.

8. **Fill write waits two cycles past its bound.** The reservation holds back
   only pairs that reach the compare after it is raised. A pair compared in
   the cycle that the bound is reached needs the bank at two indices, so its
   lane 0 and lane 1 read the bank in the next two cycles. The write is
   granted in the third cycle after the bound. *Rule:* the bound stated for
   a waiting fill write is ``16 + 2`` cycles, or the reservation must be
   raised two cycles before the 16 cycles are up. *Scenario:* the
   ``conflicts`` run, with pairs that need one bank at two indices arriving
   while a fill for that bank waits. The testbench measures the longest
   interval in which ``m_axi_rready`` is low.

9. **Replayed pair behind a younger pair.** Pair P1 meets a pending tile and
   is marked for replay. Pair P2 is offered in the next cycle, because
   ``pair_hold`` is registered, and enters the queue. P1 meets the pending
   tile again, and if it rejoins the queue at the tail, P2 reaches the filter
   first. *Rule:* a pair marked for replay goes back to the head of the
   queue, ahead of every younger pair, and the front end's pair joins the
   tail. *Scenario:* a pair that needs a tile whose fill is in flight,
   followed directly by more pairs, with the fill answered only after the
   first replay. The stream must keep raster order.

10. **Waiting probe at the end of a frame.** A probe finds both slots live
    and waits. The frame's last pair passes, the raster stops, no slot dies
    any more, and the probe port never empties, so the cache never goes idle
    and the next frame never starts. *Rule:* a waiting probe is dropped once
    the frame's last pair has passed the tag stage. *Scenario:* a stripe whose
    last lines need more tiles than the tag store holds, with the lookahead
    running past the last line, followed by a queued frame that must start.

11. **Waiting probe before the first pair.** The lookahead probes its lead,
    the probes fill both slots, and the next probe waits. The raster holds
    its first pair until the probe port is empty, so no slot can die. *Rule:*
    before the frame's first pair, a probe that finds no slot is dropped at
    once. *Scenario:* a stripe of 2,048 pixels, whose lead of two sampled
    lines needs far more tiles than the tag store holds, must start and
    complete.

12. **Lane and probe allocate one tile.** A pair on tile A misses and
    allocates slot 1 in the cycle in which the lookahead probes A. The
    probe's compare sees the tags as they were before that allocation and
    misses, and in the next cycle the probe allocates A in slot 2. Every
    later lookup of A then matches two slots. The pipeline model fails after
    16 states. *Rule:* a probe between its compare and its allocation is
    compared with the previous cycle's allocation and dropped on a match,
    and a demand allocation excludes a prefetch allocation in its cycle
    (section "Tags and replay"). *Scenario:* a stripe narrower than 32
    pixels, whose lookahead trails the raster, so that probes name the tiles
    that the lanes miss in the same cycles. The testbench asserts that no
    two valid or pending tag entries hold one tile, and every pixel must
    match the reference model.

13. **Waiting probe allocates a fetched tile.** A probe for tile C finds
    both slots live and waits. A lane misses C and allocates it, and when
    the other slot dies the waiting probe takes it for C as well. The
    message model fails after 390,340 states. *Rule:* a waiting probe
    allocates only while its tile is absent, and it is dropped once its
    tile has been allocated. *Scenario:* as in counterexample 12, with a
    stripe whose live tiles exceed the tag store, so that probes wait while
    the lanes reach their tiles.

What the models decided
~~~~~~~~~~~~~~~~~~~~~~~

- The replay decision is taken from the compare register. In that cycle the
  tag stage compares no new pair, and the pair offered by the front end in
  that cycle joins the queue behind the replayed pair. These are the younger
  pairs that the replay rule names, and with this rule the queue never holds
  more than two pairs. Six entries are kept.
- The victim protection for slots named by the hit path or the replay queue
  is needed in the pipeline model. With it removed, the model fails after
  447 states: lane 1 of a split pair waits in the compare register, a probe
  takes its slot once the raster has passed the slot's lines, and the pass
  then finds its slot pending on another tile. The model checks the tag at
  arbitration. Fill data reach a bank no earlier than two cycles after the
  slot is allocated, which the AXI round trip always gives, so in the design
  such a read would still return the old tile's quads. The protection stays
  in the design.
- A burst with an error response is written like any other and completes its
  tile, so a slot never keeps quads of the tile it held before. The error
  bit and count are set.
- A probe that finds no slot it may take waits and holds the lookahead. It
  is dropped when the raster passes its line, after the frame's last pair,
  and before the frame's first pair (counterexamples 10 and 11). Without
  those drops a waiting probe can hold a frame for ever.
- A demand request that meets a prefetch fill in flight does not raise the
  fill's priority. The request is replayed until the fill completes and then
  reads the tile, and its use keeps the entry live.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Sizes: two slots instead of 64, three tiles, two banks, two row pairs a
  tile in the message model and one in the pipeline model, and a fill write
  bound of 2 cycles instead of 16.
- Each lane reads one quad. Lanes that share a quad (one read for both) are
  not modelled, and lanes on one bank always count as needing two indices.
- Victims in the pipeline model are the lowest free slot, and the age order
  is covered only by the message model.
- The pipeline model offers no new probe in a cycle in which fill data
  arrive, and a held probe can take only a free slot in such a cycle. A held
  probe is dropped only when the previous cycle allocated its tile.
- The pipeline model compares and allocates for a pass in one cycle, so a
  demand miss sees every earlier allocation. The design compares in one
  stage and allocates in the next, and its rule that a pass compared in the
  cycle of an allocation does not allocate is not modelled. The held probe
  stands for the design's second probe stage.
- Line numbers are not modelled. The message model lets the raster pass a
  slot's lines, or a waiting probe's line, at any time between the frame's
  first and last pair, which covers every order of line ends, and the
  pipeline model names a passed slot in each probe cycle. Neither model
  holds the prefetch queue, so a probe that waits for room in it is not
  modelled.
  ``stream_hold``, parity, BIST and resets are not modelled.
- Stages 2 to 6 of the pipeline model carry no slot reference, which allows
  more evictions than the design does.
- The message model treats a burst as one message and a row-pair write as
  one event. The beats of a burst and the partial grants of the eight banks
  are not modelled.
- The liveness checks are of the form "from every state a good state is
  reachable", without fairness. A starved fill write is caught by the bound
  above, not by the liveness check.

RTL freeze
----------

The RTL is frozen at commit ``ed0504e``. Every flow run from run 004 on
used it, and it met the coverage bar (99.7% of lines and 98.9% of branches
against 90%) and the mutant bars (27 of 30 and 19 of 20 against 85% and
70%). After the freeze an RTL change needs a reason from a timing, layout
or sign-off report, a review finding or a failing test. The commit that
makes the change states that reason, and the change goes through the bench,
coverage and mutants again before the flow reruns.

Changes after the freeze: commit ``e62d0a7`` makes the alpha bits of
``m_axis_tdata`` constants instead of bits of the output register, which has
no reset; the reason is the rtl report of run 010, in which synthesis tied
those bits to 1 and the four outputs had no partner in the RTL.
