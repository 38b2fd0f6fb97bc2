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

The payload's rule puts non-leaf clock wire on Metal4 and Metal5 only. The routed check
(``scripts/check_routed.tcl``, left as it is) allows vias and a piece of lower metal of at most
2 um within 1 um of a pin. The final database of run r07 held 291 pieces of Metal2 or Metal3
(1,674.1 um) on 152 of its 273 non-leaf clock nets, and so did its detailed route before the
routed repair.

``scripts/clock_layer_pieces.tcl`` lists each piece with its nearest cell pin. On the detailed
route of run r07 it counted 292 pieces, 217 of them outside the nets' guides. The nearest pins
were 156 inputs of ``sg13g2_buf_8``, 78 inputs and 58 outputs of ``sg13g2_buf_16``, and 230
pieces lay within 1 um of their pin. On the database of run r04 the pieces were mostly
horizontal Metal3 pieces of 2 to 6 um that start at the pin. At ``clkbuf_0_dec_clk`` the Metal4
tracks over pin A (x = 1318.1 um) were held by two signal nets, so the router climbed Via1 and
Via2 on the pin and ran Metal3 to the next free Metal4 track. Where a clock gate's GCLK and the
first buffer sit side by side, the router joined them on Metal3 directly (11.7 um). Global route
gives the clock nets guides on Metal4 and Metal5 and lower guides only in the gcells of their
pins, but the detailed router routes every net in one pass and has no setting that keeps a net
on given layers, so signal wires take the Metal4 tracks over clock pins before the clock nets
need them.

2. Runs
=======

Both attempts start from run r07's clock-tree database (``7_cts.odb``) and its global route
(``8_grt.odb``, 2,550 s), copied from the run's build folder and equal to it by checksum, and
run the route stages in a folder of their own (``FLOW_BUILD``). Every route ran with 6 threads
(``ROUTE_THREADS=6``, ``openroad -threads 6``), against 8 in run r07, while run r07's later
stages ran on the same machine, so the run times are long by an unknown share. Each result was
judged by ``scripts/check_routed.tcl``, by ``scripts/clock_layer_pieces.tcl`` and by the
router's own rule check over the whole database (``drt::check_drc``).

Both attempts share a new stage, ``flow/route_clock.tcl`` (with ``flow/clock_wires.tcl``),
between global and detailed route. It routes the non-leaf clock nets alone, traced as the rule
traces them, with ``set_routing_layers -signal Metal4-Metal5``, so that only vias reach down to
the pins. The router takes no list of nets, so every other signal net is held as a special net
without wiring for the pass, its guides set aside (the router rejects guides on a special net,
DRT-0218) and put back afterwards. The stage gave the following lines.

::

   clock route: 273 non-leaf clock nets, 55541 nets held with 478626 guides
   summary: 273 non-leaf clock nets, 0 unrouted, 0 router violations, 0 pieces (0.00 um) below Metal4, 6 threads

It took 205 to 251 s and converged in four iterations (859, 7, 1 and 0 violations), with
30,668 um of clock wire on Metal4 and 44,678 um on Metal5. Run twice, it gave the same database
by checksum. The detailed-route stage then reads ``8_clock.odb`` in place of ``8_grt.odb``.

3. Attempt 1, Clock Nets First
==============================

The detailed-route stage ran on ``8_clock.odb`` with no change but the database it reads, and
the router treated the clock wires like any other wire. It took 3,062 s, converged to no violation, and two antenna rounds
added 18 diodes.

::

   summary: routed 1, 0 router violations, 0 antenna violations after 2 rounds, 6 threads
   FAIL clock_layers     273 non-leaf and 833 leaf clock nets, 75787.70 um on Metal4-5, 7 pieces (65.00 um) below Metal4 on 3 nets
        nets: clk_sram_south30702 clknet_6_18__leaf_dec_clk clknet_6_8__leaf_det_clk

The seven pieces lie at input pins of ``sg13g2_buf_8`` cells, on nets that had none after the
clock route. Five came from the main route and two from the antenna rounds, and no clock cell
moved, so the router had ripped up clock wires beside violations that it was repairing and
routed them again on Metal2 and Metal3 (Metal2 pieces of 19.5 and 22.9 um, Metal3 pieces of
2.6 to 8.8 um). Every other payload check passed, and ``drt::check_drc`` found no violation.
The router's repair, which treats a routed clock wire like any other, limited this attempt.

4. Attempt 2, Clock Wires Held
==============================

The detailed-route stage held the non-leaf clock nets as special nets through all its routes.
Its script was ``flow/route_detail.tcl`` with four lines changed: it reads ``8_clock``, sources
``flow/clock_wires.tcl``, holds the clock nets ahead of its first route and releases them ahead
of its last antenna check. A held net carries a copy of its wire as special wiring, which the router keeps as a fixed
shape, its own wire is detached, its guides are set aside and its cells are locked, and all of
it is undone after the last route. Five runs failed before the held route was right. Their
tool lines, causes and fixes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Tool's line
     - Cause
     - Fix
   * - ``[ERROR DRT-0218] Guide is not connected to design for net clk_core``
     - The router rejects guides on a special net.
     - The guides of a held net are set aside and put back.
   * - ``Signal 11`` in ``odb::dbITerm::setAccessPoint``, at the write-back after 26 minutes
     - The pin access stored by the clock route had been computed with the other nets held.
     - The clock route drops its pin access before it saves its database.
   * - ``[ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker``, first antenna round
     - The router keeps its view of the design between the routes of a session, and the nets
       had been released and held again in between.
     - The nets are held once, before the first route, and released after the last.
   * - 68 violations from ``drt::check_drc`` after the release, 13 shorts and 55 spacing, all
       on Metal3 beside clock via stacks
     - The copy came from the wire's path iterator, which leaves out the minimum-area patches.
     - The patches are read from the wire's rectangle records and copied too.
   * - ``[WARNING DPL-0010] Blocked layers check failed (985)`` in the first antenna round
     - The placement check takes a vertical special wire on Metal2 or Metal3, here a patch
       copy, for a strap that blocks the cells under it.
     - The patch copies are typed DRCFILL, which the placement check passes over and the
       router still reads.

The run with the last fix took 2,950 s. It converged to no violation in seven iterations
(13,941, 2,924, 2,628, 27, 1, 1 and 0 violations), and two antenna rounds added 15 diodes.

::

   summary: routed 1, 0 router violations, 0 antenna violations after 2 rounds, 6 threads
   PASS clock_layers     273 non-leaf and 833 leaf clock nets, 75853.52 um on Metal4-5, 0 pieces (0.00 um) below Metal4 on 0 nets
   PASS reserved_tracks  86879 Metal5 shapes against 896 reserved tracks 1.68 um apart, least clearance 0.22 um, 0 nets too close
   PASS padding          6335 padded cells of 21 masters, 0 without a free site on a side
   PASS notch            481.44 x 302.40 um, 0 cells and 0 nets inside
   PASS utilization      52.03% at placement start, target 52.0% +- 0.5, 55.08% routed
   PASS grid             2 nets traced, 0 of 14 grid checks failed
   summary: 0 pieces (0.00 um) below Metal4, 0 outside the guides, on 273 non-leaf clock nets

``drt::check_drc`` found no violation on the released database. On it no signal net is special,
no clock net carries special wiring or lacks its wire, the clock nets have their 6,915 guides
again, and every cell has its placement status from before the stage. The routed check reads
75,853.52 um of clock wire on Metal4 and Metal5 on ``8_clock.odb`` too, so the clock wires came
through the stage unchanged.

5. Results
==========

The figures of the three detailed routes, as the routed check gives them, are compared in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Run r07, detailed route
     - Attempt 1
     - Attempt 2
   * - Pieces below Metal4
     - 291
     - 7
     - 0
   * - Length below Metal4 (um)
     - 1,674.12
     - 65.00
     - 0.00
   * - Nets with pieces
     - 152
     - 3
     - 0
   * - Clock wire on Metal4 and Metal5 (um)
     - 74,066.54
     - 75,787.70
     - 75,853.52
   * - Router violations, stage / ``drt::check_drc``
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Antenna violations
     - 0
     - 0
     - 0
   * - Route stages after global route (s)
     - 2,556, 8 threads
     - 205 + 3,062
     - 251 + 2,950

Attempt 2 meets the rule with no router violation, so the two further attempts that were
planned were not run: free sites beside every clock buffer and clock gate, and clock buffers
with more access points.

6. Into the Flow
================

The clock-route stage and the held detailed route of attempt 2 are in the flow from commit
3a7bf80: ``flow/route_clock.tcl`` is stage ``8_clock`` of the Makefile, and
``flow/route_detail.tcl`` reads ``8_clock.odb`` and holds the non-leaf clock nets through every
route. The routed repair rounds (``flow/eco.tcl``, ``flow/eco_size.tcl``) hold them the same
way, and ``flow/eco.tcl`` no longer destroys the wires of the clock nets on ``clk_core`` and
``clk_sw`` with the other port nets. A clock net whose pins change in a repair round loses its
wire there and is routed with the signals; the routed check on the final database shows
whether any did. Run r08 ran these stages on run r07's global route, and its record gives the
results of the repair rounds, the extraction, the timing and the sign-off, which this record
does not.

The routed check reads wires through the path iterator, so it does not see minimum-area patches.
On the clock nets these lie on the via stacks at the pins and on the Metal4 and Metal5 landings,
up to 0.57 um long, and would fall within the check's allowance.
