..
   ==========================================================================
   r07_clock_layers.rst
   Attempts on the clock-layer rule from run r07's tree
   ==========================================================================

==============================================
Run Record: r07, Clock-Layer Attempts
==============================================

1. Cause
========

The payload's rule puts non-leaf clock wire on Metal4 and Metal5 only, with the via stack to
each pin and a landing of at most 2 um within 1 um of the pin allowed. The final database of
run r07 held 291 pieces of Metal2 or Metal3 (1,674.1 um) on 152 of its 273 non-leaf clock nets.
``scripts/clock_layer_pieces.tcl`` lists each piece with its nearest pin. On the database of
run r04, whose tree is built the same way, 346 pieces were counted, 268 of them beside a clock
buffer's input pin and 77 beside an output pin, mostly horizontal Metal3 pieces of 2 to 6 um
that start at the pin. At ``clkbuf_0_dec_clk`` the Metal4 tracks over pin A (x = 1318.1 um)
were held by two signal nets, so the router climbed Via1 and Via2 on the pin and ran Metal3 to
the next free Metal4 track. Where a clock gate's GCLK and the first buffer sit side by side, the
router joined them on Metal3 directly (11.7 um). The router routes every net in one pass and
has no setting that keeps a net on given layers, so signal wires take the Metal4 tracks over
clock pins before the clock nets need them.

2. Attempt 1, Clock Nets First
==============================

A scripted stage takes the global-routed database of run r07, holds every other signal net as
a special net without wiring (their guides set aside, since the router rejects guides on a
special net), and runs the detailed router on the non-leaf clock nets alone, on Metal4 and
Metal5 with only vias below. The held nets and their guides are then restored, and the
detailed-route stage routes the rest with the clock wires in place.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Result
     - Run time
   * - Clock nets alone, 6 threads
     - 273 nets, 0 unrouted, 0 router violations, 0 pieces below Metal4
     - 205 s
   * - Every other net, 6 threads
     - routed, 0 router violations, 0 antenna violations
     - 3,062 s
   * - Routed rule check
     - 7 pieces (65.0 um) on 3 nets, every other rule passed
     - 

The seven pieces that remain lie at the input pins of ``sg13g2_buf_8`` buffers (the leaf
buffers of two trees and one SRAM branch buffer), on nets that had none after the first step,
so the router changed their wires in the second (Metal2 pieces of 19.5 and 22.9 um, Metal3
pieces of 2.6 to 8.8 um). The stage
was run with 6 threads from a copy of run r07's global route, outside the flow. Its script
is not yet part of the flow or of this repository, and no timing or sign-off was run on its
result.

3. Further Attempts
===================

Holding the clock wires as special wiring while the signals route, so that the router cannot
rip them up, was under way when this record was written and had not given a routed database.
Free sites beside the clock buffers and buffers with more access points were not tried. The
row ``check_routed.clock_layers`` stays in ``signoff/pending`` with the figures of run r07.
