012 Tag entries and the rtl match
=================================

What ran
--------

The tag unit was made correct for any ``TAG_ENTRIES`` from 32 to 64. Its
slot index inside the unit is ``$clog2(TAG_ENTRIES)`` bits, and only its
ports keep the 6 bits of the tile-bank address. Three copies of the RTL, at
64, 48 and 32 entries, each went through the flow's synthesis
(``make synth`` with a build folder of its own, four threads) and the whole
bench (``signoff run --only bench``). Tag-store cells are the tag unit's
row of ``reports/synth_cells.rpt``. Other counts were not measured.

=======  ==========  ==========  =======  ==========  ==========  ==========
Entries  Cells       Tag store   Flops    Fisheye     Sheared     ``virus``
                                          (px/cycle)  (px/cycle)  (cycles)
=======  ==========  ==========  =======  ==========  ==========  ==========
64       173,306     18,454      19,285   1.8237      1.8889      13,178
56       not run     not run     not run  1.8237      1.3003      16,663
48       170,554     15,530      18,917   1.8237      1.4859      18,328
32       167,088     12,560      18,542   1.4423      not run     30,915
=======  ==========  ==========  =======  ==========  ==========  ==========

At 32 entries ``fisheye`` fell below 1.6 pixels per cycle and ``hazards``
failed::

  no burst read row 7 of tile (6, 7)

At 48 entries the whole bench of that time passed 16 of 16 items, with the
lens frame at 1.8237 pixels per cycle. The bench then gained a sheared frame
in ``fisheye`` (pitch 8, 64-pixel stripes, slope 0.25, a displacement that
differs in every mesh word), written against a surviving mutant of the
lookahead. On it 48 entries gave 1.4859 pixels per cycle, below the rated
1.6, and 64 entries 1.8889. A bench run at 56 entries with the new bench
(no synthesis) gave 1.3003, so the rate does not fall evenly with the
count. ``TAG_ENTRIES`` therefore stays at 64. The
``virus`` run also took 39% more cycles at 48 entries.

The same bench found a thin margin at 64 entries: a shear with a slope of
0.1 ran at 1.59 pixels per cycle and one of 0.2 at 1.62. Those frames are
not in the bench, and the miss stands as a known limit of the rated rate.

The rtl match
-------------

Run 011's rtl report left 31 tag-store registers without a proof. The same
31 showed up with the rtl check pointed at run 011's synthesized netlist,
so the cause lies before layout. ``tag_x`` and ``tag_y`` were unpacked
arrays read and written at fixed indices only. Synthesis inferred them as
memories and merged the 64 entries into two rows of 256 and 288 bits, so
the netlist's ``tag_x[1]`` held entries 32 on and was matched by name with
the RTL's entry 1. The stage-1 registers (``s1_found``, ``s1_ready``,
``s1_slot``, ``s1_refs``, ``p1_found``) failed only because they read entry
1's compare. ``tag_x`` and ``tag_y`` are now packed arrays, which infer no
memory. The walkers' ``line_y[11:8]`` were stored and never read (the
largest pitch is 2^7), and they are no longer in the RTL.

======================================  ==========================  =======
Netlist                                 Registers proved            Result
======================================  ==========================  =======
run 011 RTL, its synthesized netlist    31 of 20,245 not proved     open
new RTL at 64 entries, synthesized      20,211 of 20,245, 0 differ  pass
new RTL at 48 entries, synthesized      19,843 of 19,877, 0 differ  pass
======================================  ==========================  =======

The check passed its registers item in both runs. Its note says that 34
compare points (the interpolators' ``out_side``, ``product_side`` and
``sum_side`` bits among them) rest on 20,000 random cycles instead of a
proof, as in run 011. The final netlist of a full run has not yet been
checked with the new RTL.
``line_p_term[7]`` of the walkers is still stored and never reaches an
output, and stays as it is.
