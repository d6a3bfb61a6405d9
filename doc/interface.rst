Interface of Aachen-LDC
=======================

Aachen-LDC reads RGB10A2 source frames over an AXI4 read port, corrects lens
distortion and shading, and writes two corrected pixels per beat to an
AXI4-Stream. Firmware sets it up and loads the correction mesh through an
AXI4-Lite slave. This page gives everything that is seen at the ports and in
the registers. The arithmetic that produces each output pixel is given in the
specification, section "Data path arithmetic".

Ports
-----

All ports are active high unless the name ends in ``_n``.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  ===============================================
Port               Dir    Width   Use
=================  =====  ======  ===============================================
``core_clk``       in     1       1.0 GHz core clock
``cfg_clk``        in     1       500 MHz register clock, ``core_clk`` divided by
                                  two outside the block, rising edges aligned
``core_rst_n``     in     1       asynchronous reset of the ``core_clk`` domain
``cfg_rst_n``      in     1       asynchronous reset of the ``cfg_clk`` domain
``test_mode``      in     1       scan test; bypasses the reset synchronizers
``scan_en``        in     1       scan shift enable; also the clock gates' test
                                  enable
``scan_in``        in     16      scan chain inputs
``scan_out``       out    16      scan chain outputs (tied low in the RTL)
=================  =====  ======  ===============================================

AXI4 read master (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ======  ==========================================
Port                  Dir    Width   Value or use
====================  =====  ======  ==========================================
``m_axi_arid``        out    4       always 0
``m_axi_araddr``      out    40      64-byte aligned tile-row address
``m_axi_arlen``       out    8       always 3 (four beats)
``m_axi_arsize``      out    3       always 4 (16 bytes)
``m_axi_arburst``     out    2       always 1 (INCR)
``m_axi_arcache``     out    4       always 4'b0011
``m_axi_arprot``      out    3       always 3'b000
``m_axi_arvalid``     out    1
``m_axi_arready``     in     1
``m_axi_rid``         in     4       not checked
``m_axi_rdata``       in     128
``m_axi_rresp``       in     2       SLVERR or DECERR is counted and flagged
``m_axi_rlast``       in     1       not checked, beats are counted
``m_axi_rvalid``      in     1
``m_axi_rready``      out    1
====================  =====  ======  ==========================================

AXI4-Stream output (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ======  ==========================================
Port                  Dir    Width   Value or use
====================  =====  ======  ==========================================
``m_axis_tdata``      out    64      even pixel in [31:0], odd pixel in [63:32]
``m_axis_tvalid``     out    1
``m_axis_tready``     in     1
``m_axis_tlast``      out    1       last beat of each stripe line
``m_axis_tuser``      out    1       first beat of a frame
====================  =====  ======  ==========================================

AXI4-Lite slave (``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ======  ==========================================
Port                  Dir    Width   Value or use
====================  =====  ======  ==========================================
``s_axil_awaddr``     in     16      byte address, bits [1:0] ignored
``s_axil_awprot``     in     3       ignored
``s_axil_awvalid``    in     1
``s_axil_awready``    out    1
``s_axil_wdata``      in     32
``s_axil_wstrb``      in     4       byte enables of register writes; a mesh
                                     write with any strobe low gets SLVERR
``s_axil_wvalid``     in     1
``s_axil_wready``     out    1
``s_axil_bresp``      out    2       OKAY or SLVERR
``s_axil_bvalid``     out    1
``s_axil_bready``     in     1
``s_axil_araddr``     in     16
``s_axil_arprot``     in     3       ignored
``s_axil_arvalid``    in     1
``s_axil_arready``    out    1
``s_axil_rdata``      out    32
``s_axil_rresp``      out    2       OKAY or SLVERR
``s_axil_rvalid``     out    1
``s_axil_rready``     in     1
``irq``               out    1       level interrupt, ``cfg_clk``
====================  =====  ======  ==========================================

The slave handles one transaction at a time. A write needs both its address and
its data, which may arrive in either order or together; the response follows
at least one cycle later. Reads and writes are served in the order that they
are accepted, and a read and a write that arrive in the same cycle are served
write first. A write counts as accepted from the first of its address and
data handshakes.

Pixel formats
-------------

Source and output pixels are 32-bit RGB10A2 words: red in bits [9:0], green in
[19:10], blue in [29:20] and alpha in [31:30]. Source alpha is ignored. Output
alpha is always 2'b11.

A source pixel (x, y) lies at byte address ``SRC_BASE + y * SRC_STRIDE + 4 * x``.
The block reads a source frame as tiles of 16 x 8 pixels, one 64-byte burst per
tile row, so it never reads outside the rectangle of ``SRC_WIDTH`` by
``SRC_HEIGHT`` pixels. ``SRC_WIDTH`` must be a multiple of 16 and
``SRC_HEIGHT`` a multiple of 8.

Output order
------------

The output frame is ``OUT_WIDTH`` by ``OUT_HEIGHT`` pixels, cut into vertical
stripes of ``STRIPE_WIDTH`` pixels (the last stripe may be narrower). The
stripes are sent from left to right, and each stripe in raster order, two
pixels per beat. ``m_axis_tuser`` marks the first beat of the frame and
``m_axis_tlast`` the last beat of every stripe line. With ``STRIPE_WIDTH``
equal to ``OUT_WIDTH`` the output is the plain raster order of the frame, and
``tlast`` marks each line end.

Note that stripe order is a deviation from plain raster order. The rated 1.6
pixels per cycle holds for stripes of up to 128 pixels. A full 3,840-pixel
line keeps more tiles live than the tile cache holds, and plain raster order
then runs below 0.5 pixels per cycle (specification, section "Stripes").

Registers
---------

Registers are 32 bits wide, at the byte offsets below. Bits not listed read 0
and ignore writes. An access to an unlisted offset below 0x8000 gets OKAY,
reads 0 and does nothing. Fields marked *frame* are copied into the frame
command when ``FRAME_CMD`` is written, so a queued or running frame never sees
a later change.

=======  ====================  ======  ============================================
Offset   Name                  Access  Fields
=======  ====================  ======  ============================================
0x0000   ``ID``                RO      0x4C44_0100
0x0004   ``CONTROL``           WO      [0] ``BIST_START``: write 1 to run the memory
                                       test. Ignored unless the block is idle (no
                                       command queued, ``STATUS[0]`` low, BIST not
                                       running, core not in reset).
                                       [1] ``CLEAR_COUNTS``: write 1 to clear the
                                       two error counters
0x0008   ``STATUS``            RO      [0] frame running, [2:1] commands queued
                                       (0 to 2), [3] queue full, [4] BIST running,
                                       [5] BIST done, [6] BIST failed, [7] half 0
                                       in use, [8] half 1 in use
0x000C   ``IRQ_STATUS``        W1C     [0] frame done, [1] error, [2] BIST done
0x0010   ``IRQ_ENABLE``        RW      same bits as ``IRQ_STATUS``; ``irq`` is the
                                       OR of the enabled status bits
0x0014   ``ERROR_STATUS``      W1C     [0] tile parity, [1] mesh parity, [2] AXI
                                       read error response, [3] mesh write into a
                                       half in use, [4] command queue overflow,
                                       [5] frame aborted by a core reset
0x0018   ``AXI_ERROR_COUNT``   RO      [15:0] read bursts with an error response,
                                       saturating
0x001C   ``PARITY_COUNT``      RO      [15:0] bank reads with a parity error in
                                       either store, saturating
0x0020   ``SRC_BASE_LO``       RW      [31:6] source base address bits [31:6]
                                       (*frame*)
0x0024   ``SRC_BASE_HI``       RW      [7:0] source base address bits [39:32]
                                       (*frame*)
0x0028   ``SRC_STRIDE``        RW      [23:6] line stride in bytes (*frame*)
0x002C   ``SRC_SIZE``          RW      [11:0] width, [27:16] height (*frame*)
0x0030   ``OUT_SIZE``          RW      [11:0] width, even; [27:16] height, at
                                       least 1 (*frame*)
0x0034   ``STRIPE_WIDTH``      RW      [11:0] stripe width in pixels, even,
                                       from 2 to ``OUT_WIDTH`` (*frame*)
0x0038   ``MESH_GEOMETRY``     RW      [2:0] ``PITCH_X_LOG2``, [6:4]
                                       ``PITCH_Y_LOG2`` (each 3 to 7), [25:16]
                                       ``MESH_COLUMNS`` (*frame*)
0x003C   ``STRENGTH_R``        RW      [9:0] red strength, 8 fraction bits; reset
                                       0x100 (*frame*)
0x0040   ``STRENGTH_G``        RW      [9:0] green strength, as red (*frame*)
0x0044   ``STRENGTH_B``        RW      [9:0] blue strength, as red (*frame*)
0x0048   ``FRAME_CMD``         WO      [0] mesh half. A write queues one frame
                                       with the *frame* fields as they are now.
0x004C   ``FRAME_COUNT``       RO      [15:0] frames completed, wrapping
0x0050   ``BIST_RESULT``       RO      [11:0] failing macros: bits 0 to 7 are tile
                                       banks 0 to 7, bits 8 to 11 mesh banks 0 to 3
=======  ====================  ======  ============================================

Every register resets to 0 except where a reset value is given. A write to a
read-only register gets OKAY and does nothing.

A ``FRAME_CMD`` write while two commands are already queued gets SLVERR, is
dropped, and sets ``ERROR_STATUS[4]``. The running frame does not count
against the two.

Mesh window
~~~~~~~~~~~

The two mesh halves appear at 0x8000 (half 0) and 0xA000 (half 1). Each half
is 512 words of 128 bits, and word ``w`` takes the 16 bytes at
``0x8000 + 0x2000 * half + 16 * w``. A word holds two vertices, the even one in
bits [63:0]. A vertex has dx in [15:0] and dy in [31:16], both signed with 4
fraction bits, the red, green and blue gains in [41:32], [51:42] and [61:52],
unsigned with 8 fraction bits, and two parity bits: [62] is the even parity of
bits [31:0] and [63] that of bits [61:32]. Mesh row ``r`` starts at word
``r * ceil(MESH_COLUMNS / 2)``, so every row begins in the low half of a word.

Writes of the first three 32-bit lanes of a word (offsets 0x0, 0x4 and 0x8)
are held in a staging register. A write of the fourth lane (offset 0xC)
stores the whole word, with the staged lanes, at its address. The block
recomputes both parity bits of each vertex on every store, so the values
written to bits 62 and 63 are ignored. The staging register keeps its lanes
after a store. A read returns one lane of the stored word, parity bits as
stored.

A mesh access to a half that a queued or running frame command uses gets
SLVERR and has no effect. A write so refused also sets ``ERROR_STATUS[3]``.
A mesh write that gets SLVERR changes nothing, the staging register
included. A half is in use from the ``FRAME_CMD`` write that names it until
the ``cfg_clk`` edge on which the register domain sees the completion of the
last frame that names it, the edge on which ``FRAME_COUNT`` counts that
frame and ``IRQ_STATUS[0]`` is set. A frame aborted by a core reset releases
its half on the first ``cfg_clk`` edge after the core's logic has entered
reset, not at the end of the reset. A mesh access is checked against the
halves in use on the edge where the slave starts to serve it, one cycle
after the later of its address and data handshakes (for a read, its address
handshake) once no earlier transaction is open. An access checked on the
release edge itself still finds the half in use.

The mesh halves cannot be reached while the core's logic is in reset
(section "Resets"). The rest of the register port works as usual then.

- A mesh read or write that the slave serves while the core is in reset gets
  SLVERR and has no effect, on the staging register as well. It sets no
  ``ERROR_STATUS`` bit, except that a write to a half in use still sets
  ``ERROR_STATUS[3]``.
- A mesh access already sent to the mesh store when the core enters reset
  completes with OKAY and takes effect if the store had already acknowledged
  it. Otherwise it gets SLVERR and has no effect.
- No response waits for the end of the reset.

Errors
~~~~~~

A read burst that ends with SLVERR or DECERR is written into the tile cache
with the data as returned, so the frame completes and its pixels use that
data. The burst increments ``AXI_ERROR_COUNT`` and sets ``ERROR_STATUS[2]``.
A parity error in a tile bank or a mesh bank is counted in ``PARITY_COUNT``
and sets ``ERROR_STATUS[0]`` or ``[1]``, and the data are used as read. The
block never stops a frame on an error.

Access rules
~~~~~~~~~~~~

- Offsets 0xC000 to 0xFFFF get SLVERR and do nothing.
- ``CONTROL`` and ``FRAME_CMD`` act only when ``wstrb[0]`` is set. A
  ``FRAME_CMD`` write without ``wstrb[0]`` gets OKAY and does nothing, also
  while two commands wait. W1C bits honour the byte strobes.
- A mesh write with any strobe low gets SLVERR. It sets no error bit unless
  its half is also in use.
- While BIST runs both halves count as in use, so every mesh access gets
  SLVERR and ``STATUS[8:7]`` reads 2'b11.
- When an event and a W1C clear of the same bit meet on one edge, the event
  wins. ``IRQ_STATUS[1]`` is set by every error event.
- A ``FRAME_CMD`` write that meets the start of a frame on the same edge, with
  two commands waiting, is refused.
- A frame completes once its last beat has been accepted, every fill that
  it started has been written and every mesh read that it made has returned
  (specification, section "Frame start and completion"). Completion is
  counted in ``FRAME_COUNT`` and sets ``IRQ_STATUS[0]``. A core reset before
  completion reports the frame aborted (``ERROR_STATUS[5]``).
- ``STATUS[0]`` is high from the moment the core takes a command until the
  frame has completed and its completion has been seen, or until a core
  reset aborts it. On the register edge where the start of a queued frame
  is seen, ``STATUS`` shows that frame both running ([0]) and still queued
  ([2:1]).
- ``STATUS[0]`` includes the core's own frame-running level, which a
  ``cfg_rst_n`` reset does not clear. After a configuration reset it stays
  high while the core runs the frame that was running, until that frame
  completes or a core reset aborts it, and ``STATUS[8:7]`` shows that
  frame's half in use. ``BIST_START`` is then ignored. ``STATUS[6:4]`` and
  ``BIST_RESULT`` also show core state and are kept through a ``cfg_rst_n``
  reset.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both
set. ``IRQ_STATUS[1]`` is set whenever a bit of ``ERROR_STATUS`` is set.

Where requests meet
-------------------

=========================================  ================================================
Case                                       Outcome
=========================================  ================================================
Mesh write into a half that a queued or    SLVERR, the word is not written,
running frame uses                         ``ERROR_STATUS[3]`` is set
``FRAME_CMD`` while a frame runs           queued, starts once the running frame has
                                           completed (section "Access rules"); two may
                                           wait
``FRAME_CMD`` with two waiting             SLVERR, dropped, ``ERROR_STATUS[4]``
``BIST_START`` while a frame is queued or  ignored
running (``STATUS[0]`` high)
``FRAME_CMD`` while BIST runs              queued; the frame starts as soon as BIST
                                           ends and runs on the all-zero mesh that the
                                           test leaves in its half, with no error
Mesh access and a core reset               SLVERR and no effect, unless the mesh store
                                           had acknowledged the access before the reset
                                           (section "Mesh window")
Lanes of one pair that need one bank at    one read serves both lanes
one index
Lanes of one pair that need one bank at    lane 0 is read, lane 1 one cycle later; the
two indices, or tiles outside one 2 x 2    output order does not change
tile window
Tile read and a fill write on one bank     the read wins until the fill has waited its
                                           bound (16 cycles); the tag stage then holds
                                           back pairs that need that bank, so no read is
                                           ever lost and the write waits at most 18
                                           cycles
A tile miss, or a hit on a tile still      the pair and every younger pair in the hit
being filled                               path are issued again, in order; output
                                           order never changes
Register write and read in one cycle       the write is served first
=========================================  ================================================

Resets
------

Each domain has its own reset. A reset is synchronized to its clock, both
where it asserts and where it ends, so the logic of a domain enters and leaves
reset on one clock edge. In that same cycle the ready and valid outputs of
that domain's bus ports fall, so no port accepts or offers a transfer while
the logic behind it is in reset. The reset reaches the logic a fixed number of
cycles after the pin changes, the same at assertion and at release:

==============  =============  =========================================
Pin             Clock          Cycles from the pin to the domain's logic
==============  =============  =========================================
``core_rst_n``  ``core_clk``   3
``cfg_rst_n``   ``cfg_clk``    2
==============  =============  =========================================

A transfer can therefore still complete in those cycles after a reset pin
falls. The first transfer after a reset can complete in the first cycle after
the domain leaves reset.

``core_rst_n`` alone
  Aborts a frame that has not completed. Its remaining output is not sent,
  and ``ERROR_STATUS[5]`` is set once the reset ends. The tile cache is
  emptied. ``m_axi_arvalid``, ``m_axi_rready`` and ``m_axis_tvalid`` are low
  during the reset. The NoC bridge must be reset with ``core_rst_n``, because
  read data of a burst issued before the reset is not expected afterwards.
  The registers and queued commands are kept, and the next queued frame
  starts once the reset has ended. The register port stays usable during the
  reset. The mesh contents are kept, and a mesh access during the reset
  follows section "Mesh window". A BIST run is abandoned and reads as not
  done. Error events and parity counts that the core has not yet passed to
  the registers when it enters reset, those of at most its last seven core
  cycles, are lost.

  The core signals the take of a command and the completion of a frame to
  the registers as pulses of two ``core_clk`` cycles. When the core's logic
  enters reset on the edge where such a pulse rises, the pulse lasts one
  cycle, and whether the register domain sees it depends on the
  ``core_clk`` phase against ``cfg_clk``:

  - a cut take: either the command leaves the queue and the frame is
    reported aborted (``ERROR_STATUS[5]``), or the command stays queued and
    the frame runs in full after the reset with no abort reported. In both
    cases the frame has sent no beat and issued no read before the reset.
  - a cut completion: either the frame is counted (``FRAME_COUNT``,
    ``IRQ_STATUS[0]``) and no abort is reported, or it is reported aborted
    and not counted, although its last beat was accepted.

``cfg_rst_n`` alone
  Clears every register, the staging register, the interrupt and the queued
  commands that have not started. The AXI4-Lite ready and valid outputs are
  low during the reset, and a transaction in progress is dropped. A write
  whose address and data were both taken before the reset may or may not
  take effect, and its response is dropped. A running frame continues with
  the parameters that it latched at its start, and its completion is not
  reported. Its mesh half stays in use until it completes or a core reset
  aborts it, and such an abort is not reported either.

Memory test
-----------

``CONTROL[0]`` starts a March C- test of all twelve macros, which takes about
2,600 cycles. ``STATUS[5]`` and ``IRQ_STATUS[2]`` are set when it ends, and
``BIST_RESULT`` names every macro that failed. A core reset clears
``STATUS[6:5]`` and ``BIST_RESULT``, and so does ``BIST_START`` when the run
starts, so read the result first. The test overwrites both the tile cache
and both mesh halves, so firmware must load the mesh again afterwards. In
test mode the memory test is started and observed by the scan patterns.
