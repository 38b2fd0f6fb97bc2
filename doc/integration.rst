..
   ==========================================================================
   integration.rst
   Views, supplies, keep-outs, clocks and budgets for the chip
   ==========================================================================

==================================
Situla-IDD Integration Notes
==================================

1. Block
========

Situla-IDD is delivered as one hard block, ``situla_idd``, placed four times on the chip, once
per carrier group. It is a 1.6:1 rectangle with a notch at its north-east corner, and holds ten
SRAM macros and the standard cells flat. The outline was fixed at RTL freeze (commit b5ae10e)
at 2,407.20 x 1,504.44 um with a notch of 481.44 x 302.40 um, and the Situla-IDD
Specification, section 8.1, gives the equation that fixed it. Its function and ports
are given in the Situla-IDD Interface Specification.

2. Deliverables
===============

The block is handed over as the views of the following table. Each view is built by make from
the routed database, from a clean checkout with the installed tools and the kit. ``make views``
writes them into ``build/flow/views/``, and ``make final`` writes the GDS as
``build/flow/final.gds``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - View
     - Format
     - Content
   * - Layout
     - GDS
     - Full layout, the SRAM macros included
   * - Abstract
     - LEF
     - Outline, pins, supply pins on TopMetal1 and obstructions on Metal1 to TopMetal1. The
       reserved Metal5 tracks and the notch are left open.
   * - Timing
     - Liberty
     - Timing model of the functional mode at slow_1p08V_125C and fast_1p32V_m40C, the
       latter with the SRAMs' fast_1p32V_m55C view
   * - Pin order
     - Text
     - ``flow/pin_order.cfg``, the pins of each edge with their layer, in order
   * - Netlist
     - Verilog
     - Routed netlist with the scan chains and the clock tree
   * - Parasitics
     - SPEF
     - Extracted parasitics of the routed design at each timing corner
   * - Constraints
     - SDC
     - ``constraints/situla_idd_func.sdc`` and ``constraints/situla_idd_shift.sdc``

3. Supplies
===========

The block has two supply nets, VDD and VSS. The SRAMs' VDD! and VDDARRAY! pins are connected to
VDD and their VSS! pins to VSS inside the block. The block's supply pins are its TopMetal1
straps, which run vertically over the full core height and stop 1.64 um below the notch. They
are 8.0 um wide and repeat every 50 um per net, with the first VDD strap centred 12.5 um east of
the core origin and each VSS strap 25 um east of a VDD strap. The block draws no ring and uses
no TopMetal2.

The chip connects the block through TopVia2 wherever its horizontal TopMetal2 straps cross a
block TopMetal1 strap of the same net. The block's IR figures assume chip straps of each net at
most 200 um apart over the block (Situla-IDD Power Grid, section 6).

4. Reserved Tracks and Notch
============================

Every fourth Metal5 track across the whole block belongs to the chip, for its telemetry and
reset routing. The Metal5 tracks are 0.42 um apart and are counted from the core origin, which
lies 7.56 um above the block's south edge. The reserved tracks therefore run east-west over the
full width, with their centres at y = 0.84 + 1.68 k um from the south edge (k = 0, 1, 2 and so
on). The block draws no shape on them, and the LEF leaves them open. A chip wire on a reserved
track must be 0.20 um wide, the Metal5 minimum, because the block's Metal5 straps keep exactly
the spacing to a wire of that width.

The notch at the north-east corner is one fifth of the block's width by one fifth of its height,
481.44 x 302.40 um on the frozen outline. It is kept for the chip's process and temperature
monitor and holds no cell, wire, via or grid shape of the block on any layer.

5. Clocks and Resets
====================

The block takes the clocks of the following table at its ports. There is no divided or
generated clock. The demodulator's west port registers run on ``clk_core`` itself, and the
switch's east port registers on ``clk_sw``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Port
     - Functional mode
     - Shift mode
     - Serves
   * - ``clk_core``
     - 8.62 ns (116 MHz)
     - 40 ns (25 MHz)
     - Core and west port
   * - ``clk_sw``
     - 10.0 ns (100 MHz)
     - 40 ns (25 MHz)
     - Asynchronous to ``clk_core``, FIFO read side and east port

``rst_core_n`` and ``rst_sw_n`` are active low and asserted asynchronously. The block releases
each through its own synchronizer. The chip must keep to the reset rules of the Situla-IDD
Interface Specification, section 8.1, on the clocks during a reset, the shortest pulse and the
power-up sequence. Sections 8.2 and 8.3 there give the effect of each reset alone. In shift mode
both resets are held high.

6. Port Timing
==============

The budgets outside the block are as the following table gives. They are referenced to the mean
arrival of the port's clock at the block's registers, and the block keeps the rest of the period
less the clock uncertainty (Situla-IDD Specification, section 5.3). Inputs and outputs of each
interface carry the same budget.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 16 16 16

   * - Ports
     - Clock
     - Outside
     - Inside
     - Driver
     - Load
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
     - Both
     - 10 ns
     - 29.70 ns or more
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``clk_core``, ``clk_sw``
     -
     -
     -
     - ``sg13g2_buf_8``
     - 10 fF

The west budget is short because the demodulator abuts the block, and the east budget is long
because the switch is across the die. ``scan_en`` and ``test_mode`` are static in functional
mode, and the resets are asynchronous.

7. Test
=======

The test pins sit at the east end of the south edge on Metal4. The block has full scan with
eight chains, ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``clk_core`` and chain 7 on
``clk_sw``. ``scan_en`` and ``test_mode`` are 0 in functional mode. In shift mode both are 1, both
clocks run at 25 MHz and both resets are held high. ``test_mode`` = 1 lets the reset ports
bypass the block's reset synchronizers, so the tester controls every reset directly.
``scan_en`` = 1 also enables both engines' clock gates. Chain lengths and order come with the
routed netlist.

8. IR Drop
==========

The static IR drop limit is shared between the levels, since their drops add. The block's share
is 3% per rail, 36 mV at 1.20 V, measured from the TopVia2 landings of the chip's TopMetal2 straps
to the cells at the typical corner. The chip's own drop down to those landings comes on top and
belongs to the chip's budget. The grid's estimate on the first floorplan, with the chip straps
200 um apart, is 0.85 mV on VDD and 1.16 mV on VSS (Situla-IDD Power Grid, section 5).
