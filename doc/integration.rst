..
   ==========================================================================
   integration.rst
   Views, pins, clocks, resets, scan and power for the chip
   ==========================================================================

==================================
Situla-IDD Integration Notes
==================================

1. Block
========

Situla-IDD is delivered as one hard block, ``situla_idd``, which the chip places four times,
once per carrier group. The block is a rectangle of 2,407.20 x 1,504.44 um with a notch of
481.44 x 302.40 um cut out of its north-east corner, and holds ten SRAM macros and the standard
cells flat. The outline was fixed at RTL freeze (commit b5ae10e). Its function, stream formats and
reset behaviour are given in the Situla-IDD Interface Specification.

Release 2.2 is signed off with run r26, the clean run of commit ``d1ca748``, which rebuilt run
r25's databases equal by checksum. Figures in these notes carry the name of the run
that measured them, as listed in the Situla-IDD Run Table. The views kept in ``views/`` come
from the routed database of run r25. The LEF is byte for byte equal to those of releases 1.0 to
2.1, so the block keeps its floorplan and pins. Release 2.2 keeps release 2.1's function,
placement and clock tree synthesis, and adds antenna diodes beside the SRAM pins ahead of
routing, so its routes and timing views differ from release 2.1's (the clock tree paths by up
to 0.054 ns at the slow corner). The chip must time its port paths from release 2.2's views.

2. Views
========

The block is handed over as the views of the following table. ``make views`` writes every view
but the GDS into ``build/flow/views/`` from the routed database, and ``make final`` writes the
GDS. ``scripts/copy_views.tcl`` copies the LEF and the three Liberty views into ``views/``, where
they are kept under version control. The sign-off compares the kept views with the ones that its
run builds.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - View
     - File
     - Content
   * - Abstract
     - ``views/situla_idd.lef``
     - Outline, footprint, pins and obstructions (section 2.1)
   * - Timing
     - ``views/situla_idd_slow_1p08V_125C.lib``, ``views/situla_idd_typ_1p20V_25C.lib``,
       ``views/situla_idd_fast_1p32V_m40C.lib``
     - Timing model of the functional mode at each corner (section 2.2)
   * - Layout
     - ``build/flow/final.gds``
     - Full layout with the kit's SRAM layouts
   * - Netlist
     - ``build/flow/views/situla_idd.v``
     - Routed netlist with the scan chains and the clock tree, fill cells left out
   * - Parasitics
     - ``build/flow/views/situla_idd.CORNER.spef``
     - Parasitics of the routed design at each corner, from which the timing views were written
   * - Constraints
     - ``constraints/situla_idd_func.sdc``, ``constraints/situla_idd_shift.sdc``
     - Functional and scan shift constraints of the block
   * - Pin order
     - ``flow/pin_order.cfg``
     - The pins of each edge with their layer, in order

2.1 Abstract
------------

The LEF's SIZE is the full outline, 2,407.20 x 1,504.44 um, with its origin at the block's
south-west corner. Its OVERLAP obstruction is the outline less the notch, in two rectangles, so
the notch is free for the chip's process and temperature monitor. The obstructions are laid out
as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Obstruction
   * - Metal1 to Metal4
     - The footprint, less a spacing around each signal pin on its own layer
   * - Metal5
     - The footprint, less a band 0.64 um wide centred on each reserved track (section 9), with
       a design rule width of 0.20 um
   * - TopMetal1
     - The footprint, less the supply pins and 1.64 um around each of them
   * - TopMetal2
     - None. The layer is the chip's.
   * - Cut layers
     - None. Both metals of every cut layer below TopVia2 are obstructed.

The design rule width makes a router take the Metal5 obstruction as a minimum-width shape, so a
0.20 um chip wire on a reserved track keeps 0.22 um from it against the 0.21 um rule. The
obstruction covers every Metal5 shape of the block, and the open bands reach exactly to the
edges of the block's wires on the neighbouring tracks. ``scripts/check_lef.tcl`` reads the LEF
back in a fresh OpenROAD session and holds it to the routed database: outline and footprint, pin
names, directions, layers and positions, the pin order, the supply pins and the IR feed points,
the notch, the obstruction layers, the reserved tracks and the coverage of every wire, via and
instance of the database.

2.2 Timing Views
----------------

Each timing view is written by OpenROAD's ``write_timing_model`` in a session of its own, with
only that corner's cell and SRAM libraries loaded, from the routed database with its parasitics
extracted at the sign-off's RC for that corner. The sign-off's RC takes the platform's rule file
with its own resistance per cut, and scales all capacitance by 1.12 at the slow corner, 1.00 at
the typical corner and 0.88 at the fast corner. The constraints are the functional ones without
their ``set_driving_cell`` statements, because a timing model counts a port's driver into every
arc and the chip adds its own. The setup and hold constraints are scalar values, taken with an
ideal edge at the port. Each port has the arcs of the following table.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Ports
     - Arcs
   * - ``clk_core``, ``clk_sw``
     - Clock, with the minimum and maximum clock tree path
   * - ``sym_data``, ``sym_valid``, ``sym_sob``, ``sym_eob``, ``sym_cfg``
     - Setup and hold against ``clk_core``
   * - ``sym_ready``
     - Clock to output from ``clk_core``
   * - ``dec_ready``
     - Setup and hold against ``clk_sw``
   * - ``dec_data``, ``dec_valid``, ``dec_sob``, ``dec_status``
     - Clock to output from ``clk_sw``
   * - ``rst_core_n``, ``rst_sw_n``
     - Setup of the release against the port's own clock, and no hold
   * - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - Setup and hold, or clock to output, at ``clk_core``
   * - ``scan_in[7]``, ``scan_out[7]``
     - Setup and hold, or clock to output, at ``clk_sw``
   * - ``scan_en``, ``test_mode``
     - None, since both are held at 0 in the functional mode

The kit ships no SRAM view at fast_1p32V_m40C, so the fast view times the SRAM pins with the
kit's fast_1p32V_m55C view, 15 C colder than the cells' corner. Every fast-corner figure that
reaches an SRAM pin rests on that view, and the view's header says so. ``scripts/check_liberty.tcl``
reads each view with OpenROAD and checks every port's arcs against the table above, the header,
the corner's conditions and the supply pins.

3. Pins
=======

Every signal pin is a shape 0.20 um wide that reaches 1.0 um into the block from its edge. The
pins lie on the west, east and south edges in the order of ``flow/pin_order.cfg``, as the
following table gives. A position is the centre of the pin along its edge, from the block's
south-west corner, and an index i runs over the bus bits in order. The positions are those of
the LEF of run r10, and the LEF of release 2.2 (run r25) is identical to it.

.. list-table::
   :header-rows: 1
   :widths: 24 7 10 25 16 18

   * - Pins
     - Dir
     - Layer
     - Position (um)
     - Clock
     - Budget outside
   * - **West**, x = 0
     -
     -
     -
     -
     -
   * - ``sym_data[0]`` to ``sym_data[15]``
     - in
     - Metal3
     - y = 688.38 + 3.36 i
     - ``clk_core``
     - 3.3 ns
   * - ``sym_sob``, ``sym_eob``, ``sym_cfg``, ``sym_valid``
     - in
     - Metal3
     - y = 742.14, 745.50, 748.86, 752.22
     - ``clk_core``
     - 3.3 ns
   * - ``clk_core``
     - in
     - Metal3
     - y = 755.58
     - clock
     -
   * - ``rst_core_n``
     - in
     - Metal3
     - y = 758.94
     - asynchronous
     - 2.155 ns
   * - ``sym_ready``
     - out
     - Metal3
     - y = 762.30
     - ``clk_core``
     - 3.3 ns
   * - ``sym_data[16]`` to ``sym_data[31]``
     - in
     - Metal3
     - y = 765.66 + 3.36 i
     - ``clk_core``
     - 3.3 ns
   * - **East**, x = 2,407.20
     -
     -
     -
     -
     -
   * - ``dec_data[0]`` to ``dec_data[15]``
     - out
     - Metal3
     - y = 690.06 + 3.36 i
     - ``clk_sw``
     - 5.0 ns
   * - ``dec_valid``, ``dec_sob``, ``dec_status``
     - out
     - Metal3
     - y = 743.82, 747.18, 750.54
     - ``clk_sw``
     - 5.0 ns
   * - ``clk_sw``
     - in
     - Metal3
     - y = 753.90
     - clock
     -
   * - ``rst_sw_n``
     - in
     - Metal3
     - y = 757.26
     - asynchronous
     - 2.5 ns
   * - ``dec_ready``
     - in
     - Metal3
     - y = 760.62
     - ``clk_sw``
     - 5.0 ns
   * - ``dec_data[16]`` to ``dec_data[31]``
     - out
     - Metal3
     - y = 763.98 + 3.36 i
     - ``clk_sw``
     - 5.0 ns
   * - **South**, y = 0
     -
     -
     -
     -
     -
   * - ``scan_in[i]``
     - in
     - Metal4
     - x = 2,253.60 + 7.68 i
     - chain i's clock
     - 10 ns in shift
   * - ``scan_out[i]``
     - out
     - Metal4
     - x = 2,257.44 + 7.68 i
     - chain i's clock
     - 10 ns in shift
   * - ``scan_en``, ``test_mode``
     - in
     - Metal4
     - x = 2,315.04, 2,318.88
     - static
     -

The supply pins VDD and VSS are the block's TopMetal1 straps (section 8). No pin lies on the
north edge, and none on Metal5, TopMetal2 or in the notch.

4. Clocks
=========

``clk_core`` enters at the west edge and ``clk_sw`` at the east edge, each on its own Metal3
pin next to its interface's pins. There is no divided or generated clock. ``clk_core`` runs at
8.62 ns (116 MHz) and ``clk_sw`` at 10.0 ns (100 MHz), asynchronous to each other, and both at
40 ns in scan shift. The ``clk_core`` tree feeds the SRAM clock pins on an early branch, about
1.0 ns ahead of the registers at the slow corner, so its clock tree paths span more than the
registers alone.

The insertion delays and the spread of the port registers at each corner are given in the
following table. The minimum and maximum are the clock tree paths of the timing views, without
the 5% derates and without a driver at the clock pin, the smaller of rise and fall for the
minimum and the larger for the maximum. The mean is the mean arrival at the block's registers
with the derates and the assumed drivers, to which the port budgets refer, and the spread is the
distance from that mean of the port register farthest from it. The mean and the spread come from
``scripts/clock_report.tcl`` on the views' parasitics at the slow and fast corners, and from the
sign-off's clock check at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``clk_core`` min / max (ns)
     - ``clk_core`` mean, spread (ns)
     - ``clk_sw`` min / max (ns)
     - ``clk_sw`` mean, spread (ns)
   * - slow_1p08V_125C
     - 1.646 / 3.410 (run r25)
     - 3.096, 0.171 (run r25)
     - 0.635 / 0.770 (run r25)
     - 0.766, 0.046 (run r25)
   * - typ_1p20V_25C
     - 1.069 / 2.267 (run r25)
     - 1.982, 0.137 (run r25)
     - 0.413 / 0.508 (run r25)
     - 0.495, 0.031 (run r25)
   * - fast_1p32V_m40C
     - 0.756 / 1.586 (run r25)
     - 1.364, 0.137 (run r25)
     - 0.284 / 0.353 (run r25)
     - 0.342, 0.025 (run r25)

The registers on ``clk_core`` arrive 2.918 to 3.409 ns after the clock pin at the slow corner and
the SRAM clock pins 1.051 to 1.292 ns (mean 1.180 ns) ahead of the register mean (run r25). The
timing views refer every arc to the block's clock pin, while the budgets of section 5 refer to
the register mean, so the two differ by the insertion delay.

5. Port Budgets
===============

The chip must meet the budgets of the following table at the block's pins. Each budget is
referenced to the mean arrival of the port's clock at the block's registers (section 4), and the
block keeps the rest of the period less the clock uncertainty. An input must be valid at the pin
no later than its budget after the clock edge and must hold until the edge itself (a minimum
input delay of 0). An output leaves the chip its budget for the path from the pin to its
receiver, and asks no hold beyond 0. Inputs and outputs of each interface carry the same budget.

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 14 18 16

   * - Ports
     - Clock
     - Outside
     - Inside
     - Driver assumed
     - Load assumed
   * - ``sym_*``, west
     - ``clk_core``
     - 3.3 ns
     - 5.07 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``dec_*``, east
     - ``clk_sw``
     - 5.0 ns
     - 4.70 ns
     - ``sg13g2_buf_4``
     - 30 fF
   * - ``scan_*``, shift
     - both
     - 10 ns
     - 29.70 ns or more
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``rst_core_n``, ``rst_sw_n``
     - own clock, asynchronous
     - 2.155 ns, 2.5 ns
     - 8.62 ns to the synchronizer
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``clk_core``, ``clk_sw``
     -
     -
     -
     - ``sg13g2_buf_8``
     - 10 fF

The west budget is short because the demodulator abuts the block, and the east budget is long
because the switch is across the die. A reset port carries a quarter of its clock's period
outside, and its release must reach the synchronizer within one core period, with clock latency
ignored. The drivers and loads are those that the block was closed with. The timing views leave
the drivers out, so the chip's timing adds its own drivers to the views' arcs. ``scan_en`` and
``test_mode`` are static in the functional mode.

6. Resets
=========

``rst_core_n`` and ``rst_sw_n`` are active low and asserted asynchronously, and the block
releases each through a two-flop synchronizer on its own clock. The chip must keep to the
following sequence.

1. Both clocks run during every reset.
2. At power-up both resets are asserted together for at least 80 ns, 8 cycles of the slower
   clock, because the output FIFO's pointers are cleared only while both sides are in reset.
3. Every later pulse, of either reset, also lasts at least 80 ns, so that the FIFO's flush
   completes.
4. After power-up either reset may be asserted alone, with no order between the two.

The release of a reset port is timed against its own clock with the budget of section 5, and its
assertion has no timing relation to either clock. The timing views give the release as a setup
arc against the port's own clock and no hold arc. With ``test_mode`` = 1 the ports bypass the
synchronizers and reach the registers directly.

A core reset alone resets the core logic. Both contexts drop their bursts and ``sym_ready`` is 0
from the assertion until up to three ``clk_core`` cycles after the release. Every word in the
output FIFO is dropped. A burst whose delivery on the east port has begun is closed by an abort
status word, and the east port resumes with ``dec_sob`` = 1 on the next burst.

A switch reset alone resets the east port, so ``dec_valid`` is 0 during the reset and
``dec_ready`` is ignored. Every word in the output FIFO is dropped, and the burst being read out
is discarded. The core side and the west port run on, and bursts whose readout has not started
are delivered after the release. The Situla-IDD Interface Specification, section 8, gives both
cases in full.

7. Scan
=======

The block has full scan with the eight chains of the following table, stitched by placement.
Chains 0 to 6 hold ``clk_core`` registers and chain 7 holds ``clk_sw`` registers, so no chain
crosses a clock domain. The flow writes each chain's registers in shift order to
``build/flow/scan_chains.txt``. The lengths are those of run r10's chain list, and each chain,
traced from its ``scan_in`` to its ``scan_out`` through run r10's final database, holds the
listed registers in the listed order, 5,231 in all, every scan register of the block.

Release 1.1 adds 13 scan registers by its ECO, which shares them over chains 0 to 6 so that
the longest chain grows least, and writes its own chain list, ``build/eco1/scan_chains.txt``,
5,244 registers in all. Release 2.0 holds 5,263 scan registers and release 2.1 holds 5,321, the
flow stitches them by placement again, and chains 0 to 6 hold 742 or 743 each in release 2.0 and
750 or 751 in releases 2.1 and 2.2. The lengths of the releases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 15 15 15 15

   * - Chain
     - Pins
     - Clock
     - Length, release 1.0
     - Length, release 1.1
     - Length, release 2.0
     - Length, releases 2.1 and 2.2
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_core``
     - 737 (run r10)
     - 738 (run r11)
     - 742 (run r16)
     - 750 (runs r21, r25)
   * - 1 to 6
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk_core``
     - 738 each (run r10)
     - 740 each (run r11)
     - 742 for 1, 3 and 5, 743 for 2, 4 and 6 (run r16)
     - 750 for 3, 751 for 1, 2, 4, 5 and 6 (runs r21, r25)
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_sw``
     - 66 (run r10)
     - 66 (run r11)
     - 66 (run r16)
     - 66 (runs r21, r25)

A shift holds ``scan_en`` and ``test_mode`` at 1 and both resets inactive at 1, and runs both
clocks at 40 ns (25 MHz) on their own ports, ``clk_sw`` shifting chain 7 and ``clk_core`` the
other seven. ``scan_en`` = 1 also opens every clock gate of the block (from release 2.0, the
register gates as well as the engines'). Every ``scan_in`` and
``scan_out`` carries 10 ns outside the block in shift, referenced to its chain's clock as in
section 5. For capture, ``scan_en`` returns to 0 with ``test_mode`` still 1, so the tester
drives every reset directly. ``scan_en`` and ``test_mode`` are 0 in the functional mode. The
timing views cover the functional mode only, so the chip times its scan shift with the block's
shift constraints and netlist.

8. Power
========

The block has two supply nets, VDD and VSS, and the SRAMs' VDD!, VDDARRAY! and VSS! pins are
joined to them inside the block. The supply pins are the block's vertical TopMetal1 straps, 8.0
um wide, as the following table gives (LEF of run r10, identical to run r09's). Each strap runs
from the core's south edge (y = 7.34 or 7.56 um) to y = 1,497.10 um, or to y = 1,200.40 um where
the notch lies above it. The VDD strap at x = 934.58 um ends at y = 1,496.88 um. No ring is drawn
and TopMetal2 holds nothing of the block.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Net
     - Straps
     - Pitch
     - Centres
   * - VDD
     - 49
     - 50 um
     - x = 19.22 + 50 n um (n = 0 to 47), and one strap at x = 934.58 um over a row segment
       that the pitch misses
   * - VSS
     - 48
     - 50 um
     - x = 44.22 + 50 n um (n = 0 to 47)

The chip connects each net with horizontal TopMetal2 straps at most 200 um apart, and a TopVia2
array wherever one of them crosses a block strap of the same net. An 8.0 um strap takes four
TopVia2 cuts across its width. The sign-off's IR figure assumes chip straps of each net every
200 um, VDD from y = 107.56 um and VSS from y = 207.56 um, and feeds the block at every crossing
with a same-net TopMetal1 strap as an ideal source, 334 points on VDD and 316 on VSS. The drop of
the TopVia2 arrays and of the chip's grid is left out of that figure and belongs to the chip's
budget.

The block drew 74.17 mW on the testbench's workload at 116 MHz at the typical corner (run r25).
With that power the static drop within the block was 3.14 mV (0.26%) on VDD and 4.04 mV (0.34%)
on VSS (run r25), against the block's share of 3% (36 mV) per rail. The chip's drop down to the
TopVia2 landings comes on top.

9. Reserved Tracks, Notch and TopMetal2
=======================================

Every fourth Metal5 track, counted from the core origin, is reserved for the chip's telemetry
and reset routing. The centres lie at y = 0.84 + 1.68 k um from the block's south edge, for
k = 0 to 895, and every reserved track runs open over the full width of the block, from x = 0
to x = 2,407.20 um. A chip wire on a reserved track must be 0.20 um wide, the Metal5 minimum,
and centred on the track. The block's Metal5 shapes keep at least 0.22 um from such a wire
(run r10), and its 1.0 um Metal5 straps exactly the 0.24 um of the wide-metal rule, so
a wider chip wire breaks Metal5 spacing beside them.

The notch spans x = 1,925.76 to 2,407.20 um and y = 1,202.04 to 1,504.44 um, 481.44 x 302.40
um, one fifth of the block's width by one fifth of its height. It holds no cell, wire, via or
grid shape of the block on any layer, and the LEF's footprint leaves it out.

TopMetal2 belongs to the chip. The block draws nothing on it and the LEF has no TopMetal2
obstruction.

10. Fill
========

The block's rows hold filler cells, but the block carries no metal or active fill. Density fill
is left to the chip, which draws it over the whole die with the block's layout in place and
keeps it off the reserved tracks that carry chip wires.

11. Not Checked at Block Level
==============================

The following were not checked on the block, and the chip's checks must cover them.

- The DRC deck's density rules. The sign-off's DRC left them out.
- The insides of the kit's SRAM macros, which DRC and LVS take as black boxes.
- Fast-corner figures on SRAM paths, which rest on the kit's fast_1p32V_m55C SRAM view, 15 C
  colder than the cells' corner.
- Antennas of nets that cross the block's edge. The LEF gives no antenna figures for the pins,
  so the chip's antenna check does not see the block's gates and wire behind them.
- Chip-level timing of the scan shift, which no timing view covers (section 7).

The block's own antenna ratios, on every net inside it with the SRAMs' gates and wire in
place, were checked on its GDS by the strict antenna check of "Situla-IDD Back End", section
7, which counts a diffusion only from the metal layer that joins it: no gate was over the
limit of 200 (run r25).
