..
   ==========================================================================
   backend.rst
   Clock trees, routing, finishing and routed checks
   ==========================================================================

=====================================
Situla-IDD Back End
=====================================

1. Clock Trees
==============

``flow/cts.tcl`` builds the trees of ``clk_core`` and ``clk_sw`` on the placed database and
repairs timing against the built tree. One root buffer (``sg13g2_buf_16``) is inserted on the
``clk_core`` port net at the centre of the band between the south macro row and the north
inner row, found from the macro positions. It drives three branches, which the following
table describes.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Branch
     - Sinks
     - Built by
   * - Registers
     - 1,946 ungated registers of ``clk_core``
     - the tree builder, H-tree with clusters of 8
   * - Clock gates
     - ``u_cg_det`` (1,360 registers) and ``u_cg_dec`` (1,859 registers)
     - the tree builder, one tree behind each gate, balanced to the register branch
   * - SRAM
     - the 12 clock pins of the ten macros (the two-port macros have two each)
     - the script: one ``sg13g2_buf_8`` at each macro's pins, one ``sg13g2_buf_16`` trunk
       for the south row and one for the two north rows

The tree builder would place the SRAMs on a macro tree balanced to the registers. Their clock
pins are therefore disconnected while the register trees are built and connected to the SRAM
branch afterwards. The SRAM branch must lead the register mean by about 1.0 ns at the slow
corner, because the kit's SRAM input hold reaches 1.05 ns there. The script measures the
offset and adds ``sg13g2_buf_16`` stages ahead of the SRAM trunks while the offset exceeds
1.10 ns, or into the register trunk while it is below 0.95 ns. An offset outside 0.90 to
1.20 ns stops the flow.

The tree builder settings follow in the next table. Liberty's fanout limit of 8 binds the
clock nets too, so the leaf clusters hold 8 sinks at most.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Setting
     - Value
     - Reason
   * - Buffers
     - ``sg13g2_buf_8``, ``sg13g2_buf_16``
     - ``sg13g2_buf_16`` alone took 1,132 buffers of 51,300 um2 in a trial
   * - Leaf cluster size and diameter
     - 8, 60 um
     - fanout limit of 8
   * - Leaf buffer
     - ``sg13g2_buf_8``
     -
   * - Distance between buffers
     - 200 um
     - 100 um gave 12 to 13 buffers from the port to a register in a trial
   * - Dummy loads
     - none
     - every cell serves the function
   * - Non-default rule
     - none
     - the layer restriction of section 3 applies instead
   * - Clock wire estimate
     - Metal4 and Metal5 average
     - the platform's clock wire value is about four times their resistance

``clk_sw`` gets a tree of its own from the same settings. On that small tree the builder drove
all 16 buffers of the top level from the root (fanout 16 in run r04, against Liberty's limit of
8). The script therefore splits the loads of any clock buffer with more than 8 into groups of 8
by position, each behind an ``sg13g2_buf_16`` at the group's centre. After the trees the SDC is read
again with ``::clock_tree_built`` set, so that the port budgets count from the mean clock
arrival. Setup is repaired with a margin of 0.2 ns, chained single-fanout rebuffer cells are
removed, setup is repaired again, and hold is repaired with a margin of 0.05 ns at both
corners (the fast corner with the SRAM view at -55 C). ``scan_en`` is left free during repair
so that the shift paths get hold repair. Detailed placement runs with the padding in force.

``scripts/clock_report.tcl`` measures the tree on a stage database. Arrivals are the mean of
early and late, as the port budgets use them. The figures below were measured on
``7_cts.odb`` of run r04 (placement r03) with placement parasitics and the clock wire
estimated on Metal4 and Metal5.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow
     - Fast
     - Limit
   * - ``clk_core`` insertion, min / mean / max
     - 1.657 / 1.828 / 1.974 ns
     - 0.783 / 0.866 / 1.001 ns
     -
   * - ``clk_core`` skew over 5,165 registers
     - 0.317 ns
     - 0.219 ns
     -
   * - ``clk_core`` branch means: registers / ``u_cg_dec`` / ``u_cg_det``
     - 1.848 / 1.834 / 1.790 ns
     - 0.891 / 0.858 / 0.839 ns
     -
   * - ``clk_core`` port registers (90), farthest from the mean
     - 0.100 ns
     - 0.038 ns
     - 0.5 ns
   * - ``clk_sw`` insertion mean, skew over 66 registers
     - 0.397 ns, 0.030 ns
     - 0.179 ns, 0.032 ns
     -
   * - ``clk_sw`` port registers (48), farthest from the mean
     - 0.015 ns
     - 0.016 ns
     - 0.5 ns
   * - SRAM branch offset below the register mean, min / mean / max
     - 0.893 / 0.971 / 1.031 ns
     - 0.388 / 0.454 / 0.496 ns
     - about 1.0 ns at slow
   * - Worst register clock pin slew, any corner
     - 0.179 ns
     -
     - 0.150 ns at typical

The tree holds 1,079 clock buffers of 32,157 um2. One SRAM trunk stage was added.

2. Post-Tree Timing
===================

The following table gives the timing of run r04 after the tree, with placement parasitics.
``scan_en`` and ``test_mode`` are held at 0 for the figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow
     - Fast
   * - Setup WNS, TNS
     - +0.200 ns, 0
     - +3.179 ns
   * - Hold WNS
     - +0.172 ns
     - +0.045 ns
   * - SRAM read setup (DOUT to capture register)
     - +1.629 ns
     -
   * - SRAM write setup (register to SRAM input)
     - +5.045 ns
     -
   * - SRAM input hold
     - +0.167 ns
     - +0.054 ns

The SRAM read figures come from the tree of the same floorplan before repair (the early
branch at 0.98 ns). The fast figures on SRAM paths rest on the SRAM view at -55 C.

3. Routing
==========

``flow/route_global.tcl`` routes signals on Metal2 to Metal5 and the non-leaf clock nets on
Metal4 and Metal5 (``set_routing_layers -clock``, which the global router applies to every
clock net that clocks no register). The reserved Metal5 tracks and the notch are obstructions
in the floorplan database and stay in force. The capacity kept back per layer is 0.65 on
Metal2, 0.50 on Metal3 and 0.15 on Metal4 and Metal5. A route with any congested gcell is
written as ``8_grt_congested.odb`` and stops the flow.

Paths between the band and the channel above the north inner row run through the corridors
between the macros, so their routes are far longer than the placement estimate (one register
in the channel drove 0.086 pF by the placement estimate and 0.166 pF routed). The routed
estimate therefore read 1.44 ns worse than the tree stage. Resistance-aware routing took it
from -1.237 to -0.831 ns, and in run r04 one repair round on the routed estimate (setup margin
0.1 ns, hold margin 0.05 ns, chained rebuffer cells removed between setup rounds) to
-0.229 ns. Since run r06 the chains stay at this stage ("Run Record: r05, Global-Route
Repair Crash" gives the reason), and run r06 read -0.351 ns here. Antennas are repaired on the
global route with a ratio margin of 20%. Ahead of the first global route, every SRAM pin gets
a diode beside it (section 7).

``flow/route_detail.tcl`` runs the detailed router with its thread count fixed at 8, since its
result may depend on it. The routed database is kept as ``9_drt_routed.odb`` before the
antenna rounds. Each round adds diodes, places them again with the padding in force (the
router's own legalization put 5 of 29 diodes in a padded cell's free site) and routes their
nets once more.

``flow/eco.tcl`` then times the routed block on extracted parasitics, in two rounds. The
first reads ``9_drt.odb`` and writes ``9_eco.odb``, the second reads that and writes
``9_eco2.odb``, which the finishing stage takes. The first round begins by removing every
chain of three or more single-fanout ``rebuffer`` cells that the earlier repairs left. In run
r06 the global-route repair had put 15 of them in a row on the worst path (-0.351 ns), and the
first round removed 111 such cells. This happens before the incremental routing bracket opens,
because ``remove_buffers`` inside it stopped the global router (GRT-0703 on a routed database,
signal 11 in run r05). The merged nets have no parasitics until they are routed again, so the
first round times them on wire-load estimates, and the second round repairs what that left. The extraction runs in a
session of its own, because it drops the router's patches from the database in memory, and
its SPEF is read for both corners. Slew and capacitance are repaired first (``repair_design``
with 10% margins), because long routed nets behind weak drivers broke the slew limit in run r04
(2.97 ns on a ``sg13g2_nand3_1`` output, limit 2.51 ns). Setup is then repaired with a margin
of 0.06 ns and hold with 0.05 ns. The setup margin covers the difference between this
extraction and the sign-off's own, which read the same database of run r04 0.030 ns worse
(+0.022 ns here, -0.008 ns in the sign-off).
Every net whose pins were added, removed or moved loses its wire, and so does every net on an
SRAM pin or a port, whose off-grid accesses the router cannot read back (DRT-1010). The
detailed router then routes those nets with every other wire kept, and antennas get the same
rounds as above.

The routing figures of run r04 follow in the next table. Extracted figures use the platform's
single RC rule file for both corners.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Global route
     - Detailed route
     - Routed repair
   * - Overflow, router violations
     - 0 gcells
     - 0 after 8 passes
     - 0
   * - Usage Metal2 / Metal3 / Metal4 / Metal5
     - 36.7 / 34.9 / 13.7 / 15.6%
     -
     -
   * - Wire length
     - 3,470,875 um
     - 2,666,466 um
     -
   * - Vias
     -
     - 396,165
     - 396,316
   * - Setup WNS, TNS at slow
     - -0.229 ns, -3.759 ns
     - -0.028 ns, -0.028 ns
     - +0.022 ns, 0
   * - Hold WNS slow / fast
     - +0.204 / +0.005 ns
     - +0.110 / -0.066 ns
     - +0.222 / +0.039 ns
   * - Diodes added
     - 140
     - 29
     -
   * - Run time, peak memory
     - 1,831 s, 1.52 GB, 4 threads
     - 2,153 s, 4.15 GB, 8 threads
     - 898 s, 4.78 GB, 8 threads

The global-route timing is the routed estimate, the others are extracted. The detailed
route's wire length on Metal2 to Metal5 is 518,030, 727,422, 647,521 and 773,491 um. The
routed repair inserted 22 hold buffers and resized one cell, and routed 700 changed nets and
1,259 nets on macro pins and ports again.

The detailed router does not keep every non-leaf clock net on Metal4 and Metal5. In run r06,
142 of the 244 non-leaf clock nets hold 269 pieces of Metal2 or Metal3 (1,386.5 um), and the
routed check of section 5 fails on them. On the final database of run r04 (342 pieces), 165
pieces were at most 5 um long and touched a pin, 98 lay within 3.6 um of a pin and were at
most 7.2 um long, one global-route cell, and 79 were longer or farther away. The global routes
of these nets hold Metal2 and Metal3 only in their pins' cells, so the router reaches the
clock buffers' Metal1 pins through those layers there, and in its later passes it leaves the
guides (101 um of Metal3 on the ``clk_core`` port net, outside any Metal3 guide of that net).
Rerouting the non-leaf clock nets alone with the router limited to Metal4 and Metal5 did not
converge (134 violations, mostly Metal3 shorts at the pin via stacks, after three passes), and
is not part of the flow.

4. Finishing
============

``flow/finish.tcl`` fills the rows with ``sg13g2_fill_*`` only, because the kit's decap cells
break M1.b beside some cells, connects every supply pin again and fails on any left open. It
writes ``10_final.odb``, ``final.odb``, ``final.def`` and ``final.v``. The GDS is streamed by
KLayout from ``final.def`` with the kit's layer map, every LEF named by its full path, and
the kit's cell and SRAM layouts in place of the abstracts. Pin shapes of the top cell are
copied to the drawing datatype of their layer, which the kit's Pin rules require under every
pin.

``flow/views.tcl`` writes the hand-off views into the build folder's ``views/``: the netlist
without fill, the SDC as read with the tree built, an SDC for the timing views without driving
cells, one SPEF per corner at the sign-off's RC, the LEF abstract and one Liberty view per
corner, each corner in a session that loads that corner's libraries alone. The abstract's
outline is the die less the notch (an OVERLAP obstruction), the notch and TopMetal2 are free,
and each reserved Metal5 track is open for 0.32 um on each side of its centre, with a design
rule width of 0.20 um on the Metal5 obstruction. ``scripts/check_lef.tcl`` and
``scripts/check_liberty.tcl`` read the views back against the routed database, and
``scripts/copy_views.tcl`` copies the LEF and Liberty files into the committed ``views/``
folder, which the sign-off compares with the run's own.

5. Routed Checks
================

``scripts/check_routed.tcl`` reads a routed database (``CHECK_DB``, by default
``10_final.odb``), prints one line for each check below and exits with 1 when any fails.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Pass condition
   * - ``clock_layers``
     - Every clock net above the last buffer before the flops (traced from the clock ports
       through buffers and clock gates, clocking no register or SRAM) has its wire on Metal4 or
       Metal5, vias and pieces of lower metal up to 2 um long within 1 um of a pin aside
   * - ``reserved_tracks``
     - Every Metal5 shape of every net, signal, clock and supply, keeps 0.21 um (0.24 um beside
       a shape at least 0.39 um wide and 1.0 um long) from a 0.20 um wire on each reserved track
   * - ``padding``
     - Every cell of a padded master has one free site on each side, a site holding fill or an
       end cap counting as free
   * - ``notch``
     - No cell, wire, via or pin overlaps the keep-out notch
   * - ``utilization``
     - The utilization recorded at placement start lies within 0.5 points of 52%
   * - ``grid``
     - ``scripts/check_grid.tcl`` traces every rail of both nets to TopMetal1 and passes its
       other checks

``scripts/check_routed_faults.tcl`` shows that each check can fail. It plants one fault per
check in a copy of the routed database (20 um of Metal3 on the ``clk_core`` root net, 10 um of
Metal5 on a reserved track, a diode abutting a scan flop, a buffer in the notch, a start
utilization of 56%, and the Via1 cuts of one VDD rail removed) and runs the checks on each
copy. A fault counts as caught when its check fails and its line differs from the clean
database's, since ``clock_layers`` failed on the clean database of run r06 (section 3).
``make check_routed_faults`` runs it, and ``make signoff`` includes it.

6. Release 2.0 Changes
======================

Release 2.0 adds 72 register clock gates, and the back end changes as the following table
gives. The run records of runs r13, r14, r16, r17 and r18 give the figures behind each change.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Change
   * - Every stage
     - Cells are timed with the flow platform's copy of the cell Liberty, which the sign-off
       reads, in synthesis, placement, the tree, routing, the repairs and the views. The kit
       folder's later revision read paths about 3% slower.
   * - ``7_cts``
     - A clock leaf is split when one of its registers lies more than 200 um from its
       driver or reads more than 100 ps of slew on the stage's estimate. Its sinks are cut at
       the widest gap along the longer side of their box, each group behind a buffer at its
       centre, and the net above them is routed on Metal4 and Metal5 as a non-leaf net. On
       run r17's databases the four leaves over 120 ps of extracted slew at the slow corner
       (up to 187 ps) each reached a register more than 280 um away, while the estimate read
       them at 61 to 97 ps. Branches below the gates are then balanced: buffer
       stages go in below the gate of each branch whose mean arrival at the slow corner lies
       more than 0.15 ns before the latest branch of its clock. The SRAM branch takes up to 14
       trunk stages. The setup margin of the repair is 0.3 ns, and its second round sizes and
       clones without buffering.
   * - ``6_dpl``, ``8_grt``, ``9_eco``, ``9_eco2``
     - Setup repair after the first round sizes and clones without buffering, which strings
       no chain of single-load rebuffer cells.
   * - ``9_eco``, ``9_eco2``, ``9_eco3``, ``9_recover``
     - The non-leaf clock nets are held as special wiring from the incremental global route
       on, not only through the detailed routes: in run r18 that pass took the wires of two
       clock nets, which were then routed with the signals, one with a 3.1 um Metal3 piece.
       Clock tree cells are fixed while the repairs legalize. The pin access stored by the
       previous route is dropped before each round routes, since it stopped run r18's router
       in its write-back (signal 11 in ``dbITerm::setAccessPoint``).
   * - ``9_recover``
     - New, after ``9_eco3``. Logic cells other than buffers, inverters and SRAM drivers whose
       setup slack at the slow corner exceeds 0.5 ns (``RECOVER_MARGIN``) are swapped for
       their next weaker twin while the slack stays above it. Drivers of nets within 10% of a
       cell's slew limit are restored, hold is repaired again at both corners, and the changed
       nets are rerouted. ``flow/finish.tcl`` reads this stage.
   * - ``9_eco3``
     - From release 2.1, an SRAM output pin over its capacitance limit gets an
       ``sg13g2_buf_4`` at the pin, which legalization places beside the macro's pin edge. In
       run r20 ``u_fmc`` pin ``A_DOUT[7]`` carried 71.4 fF against 64 fF at the slow corner,
       and the sign-off's electrical check failed on it.
   * - Inserted buffers
     - Each inserted buffer's net has a base name of its own, because cells and nets are
       numbered from one counter and a buffer could take an earlier net's name.
   * - ``2_floorplan``
     - Each pin gets two thin obstructions along its long sides, from 0.01 um past the
       layer's minimum spacing to the abstract's open margin (0.22 to 0.24 um from the pin on
       Metal3 and Metal4), so that no other net's wire enters the margin that the abstract
       leaves open round the pin. The 0.01 um leaves room for the pin's own via pads, which
       stand 0.005 um past its sides. In run r16
       a Metal3 wire of ``sym_data[22]`` lay 0.02 um inside the margin of ``sym_data[23]``.
       The pin's inner end stays open for its own wire.

7. Antennas at the SRAM Pins
============================

The router's antenna check (``check_antennas``) reads an SRAM pin's gate area and its own wire
from the kit's SRAM LEF, and takes a diode or a driver as protecting a gate at every layer,
whichever layer joins them. In the layout a diffusion protects a gate only from the metal layer
that joins the two. An SRAM's own wire behind a functional input pin reaches a ratio of 84.8
by the kit's LEFs, 42% of the limit (``B_ADDR[3]`` of the two-port SRAM), so a long net into an SRAM pin can pass the router's check and break the technology LEF's limit
of 200 in the GDS. The kit's antenna deck does not show such a net either: a net with any
contacted diffusion of over 0.16 um2 is held to Ant.e's limit of 20,000 at every layer.

``flow/block_diodes.tcl`` therefore places ``sg13g2_antennanp`` diodes, which
``detailed_placement`` then legalizes with the padding in force:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Where
     - Diodes
   * - Every SRAM input pin
     - One on its net in the first row outside the macro's 20 um halo, facing the pin on its
       edge, unless a diode of the net is within the halo and 40 um of the pin already. Two pins
       of one net share a diode within that reach.
   * - Every gate input that an SRAM output drives
     - One beside the gate's cell, unless a diode of the net is within 20 um of it already.
   * - Nets driven by a tie cell
     - None. The tie cell's output diffusion drives the net, and the tie sharing of the
       global placement gives one tie cell to at most eight loads within one 50 um bin. A
       diode on each tied pin could also take a tie's fanout past the library's limit of 8.
       The strict check below covers these nets.

``flow/route_global.tcl`` places them before the first global route and again after its
repair on the routed estimate, and ``flow/eco.tcl`` and ``flow/eco_size.tcl`` again in each
routed repair round before legalization, for the nets that a repair split or joined: a hold
buffer in front of an SRAM pin leaves the earlier diode on the driver's side. Each diode's
net is routed again with the round's other changed nets, and the supplies are joined with
``connect_supplies``, which fails on any supply pin left open.

``scripts/antenna_strict.sh`` checks the final GDS with a run-time copy of the kit's antenna
deck, written into the build folder, in which a diffusion counts only from the metal layer
that joins it:

- a net's ratio at a layer is 0 where a contacted diffusion of over 0.16 um2 is joined to
  the gate through the layers up to that one, and its metal or via area over the gate area
  otherwise, summed up the layers as the deck sums it;
- the flag that moves a net to the 20,000 limit is never set, so every cumulative metal
  ratio is held to Ant.b's 200 and every via ratio to Ant.d's 20;
- the deck reads its rule values from the kit's folder.

The script fails if an edit does not take on the kit's deck, if the deck stops, writes no
report or leaves out any of its 31 rule categories, if ``scripts/antenna_report.py`` meets a
value it cannot parse, or if any item is reported. With the routed database given, it names
the instance that holds each flagged gate (``scripts/antenna_locate.tcl``). ``make
antenna_strict`` runs it on ``build/flow/final.gds`` with 4 threads (``ANTENNA_THREADS``), and
``make signoff`` runs it as a job of its own beside the sign-off and the other own checks.
``make antenna_cases``, part of ``make ci``, runs it on three one-gate layouts written by
``scripts/antenna_cases.py``: a 0.2 um2 gate under 60 um2 of Metal1 with no diffusion must fail
(ratio 300 on Metal1), the same with a diffusion joined on Metal1 must pass, and 60 um2 of
Metal2 with the diffusion joined only through a Metal3 bridge must fail (ratio 300.8 on
Metal2, which the kit's own deck passes). The report reader must refuse a report without the
``Ant.i`` category, and the script must refuse a copy of the kit's deck whose diode flag reads
otherwise, on which its edits do not take.

In run r25 the flow placed 974 diodes by ``flow/block_diodes.tcl`` (906 ahead of the first
global route, 3 after its repair and 65 in the routed rounds), and the router's antenna repair
81 more. The strict check took 800 seconds with 6 threads on the GDS and flagged no gate. On
release 2.1's layout, rebuilt as run r24, it flagged two gates inside ``u_xdi1.u_macro`` at a
cumulative ratio of 221.1 from Metal4 up ("Run Record: r23 to r26, Release 2.2").
