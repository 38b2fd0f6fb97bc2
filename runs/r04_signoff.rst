..
   ==========================================================================
   r04_signoff.rst
   Routed repair, GDS and the first full sign-off run
   ==========================================================================

===============================================
Run Record: r04, Routed Repair and Full Sign-Off
===============================================

1. Run
======

Run r04 continues "Run Record: r04, Clock Trees and Global Route" in the same build folder.
Its global-route database went through detailed routing (``flow/route_detail.tcl``, 8
threads), the routed repair (``flow/eco.tcl``), finishing and GDS (``flow/finish.tcl``) and
the hand-off views (``flow/views.tcl``). The full sign-off ran on the result with
``signoff run signoff/situla_idd.toml -D build=... -j 7``, in both modes at the slow, typical
and fast corners. The RTL is that of commit 407404f, the scripts those of commit 33f230b
before the fixes of section 4.

2. Routing and Repair
=====================

The detailed router converged to no violations, and one antenna round added 29 diodes.
Extracted timing on the routed database, and again after the routed repair, read as follows.

::

   extracted before repair: slow_1p08V_125C setup -0.028 hold 0.110, fast_1p32V_m40C setup 3.237 hold -0.066
   repair touched 700 nets
   nets on macro pins and ports routed again: 1259
   extracted after repair: slow_1p08V_125C setup 0.022 hold 0.222, fast_1p32V_m40C setup 3.237 hold 0.039
   summary: 53961 cells, 120772 fill cells, utilization 54.55%, GDS 67.9 MB

3. Sign-Off
===========

The sign-off passed lock, design, size, bench, structure, placement, parasitics, grid,
corners, antenna, coverage, equiv, clocks, constrained, exceptions, sdc, macros, gatesim,
power, routing, ir (fed over the TopMetal1 pins, without the chip's feed points), mutants and
lvs. It failed the checks of the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Tool's line
     - Cause
   * - electrical
     - ``slew/func/slow_1p08V_125C: 20 pins over; worst _45424_/B 2.973 ns (at most 2.507)``,
       ``capacitance ... u_decoder.u_app.stored[15]$_SDFF_PP1_/Q 300.7 fF (at most 300)``,
       ``fanout ... clkbuf_0_clk_sw/X 16 (at most 8)``
     - The routed repair repaired timing only, so long routed nets behind one-drive cells kept
       their slew. The tree builder drove the 16 top buffers of the ``clk_sw`` tree from its
       root.
   * - crossings
     - ``other/rst_core_n: rst_core_n, rst_sw_n: matches no crossing that an earlier entry has
       not taken``
     - The shift mode is not searched for crossings, so the entry for the reset ports in that
       mode matched nothing.
   * - slack
     - ``setup/func/slow_1p08V_125C: -0.007664 ns ... u_decoder.u_acs.state_metric[73] to
       u_decoder.u_acs.state_metric[37]; 1 of 11027 endpoints miss``
     - The sign-off's extraction read 0.030 ns worse than the flow's (+0.022 ns), and the
       routed repair kept no margin.
   * - rtl
     - ``registers: 12 of 5357 registers' next states differ from the RTL:
       u_detector.token_bits[1][0] ...``, ``macros: 6 of 2128 macro inputs differ from the RTL:
       u_xdi0.u_macro/A_MEN ...``
     - The two Verilog readers name the registers of the detector's unpacked token arrays
       differently, and synthesis merged the constituent banks' enable registers into the
       equal detector-extrinsic read and exchange write registers, under the other name.

The equiv check proved the final netlist equal to the synthesized one (5,231 registers, 2,128
macro inputs), and the bench passed on both netlists (gatesim), so the rtl failures come from
register correspondence and not from a functional difference. Section 5 gives the DRC result.

The project's routed check passed reserved tracks, padding, notch, utilization and the grid,
and failed the clock layers.

::

   FAIL clock_layers     269 non-leaf and 816 leaf clock nets, 75423.62 um on Metal4-5, 342 pieces (2053.50 um) below Metal4 on 160 nets
   PASS reserved_tracks  85340 Metal5 shapes against 896 reserved tracks 1.68 um apart, least clearance 0.22 um, 0 nets too close
   PASS padding          6345 padded cells of 21 masters, 0 without a free site on a side
   PASS notch            481.44 x 302.40 um, 0 cells and 0 nets inside
   PASS utilization      51.98% at placement start, target 52.0% +- 0.5, 54.55% routed

Of the 342 lower-metal pieces, 165 are at most 5 um long and touch a pin, 98 lie within
3.6 um of a pin and are at most 7.2 um long (one global-route cell), and 79 are longer or
further away. The longest is 101 um of Metal3 on the ``clk_core`` port net, outside any Metal3
guide of that net. The detailed router leaves the guides in its later passes and uses the
pin cells' Metal2 and Metal3 for access, and the flow has no setting that confines it.

4. Fixes
========

The fixes of the following table went into commits 33f230b and b5ae10e, and run r06 measures
them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Fix
   * - electrical
     - ``flow/eco.tcl`` runs ``repair_design`` with 10% slew and capacitance margins ahead of
       the timing repair. ``flow/cts.tcl`` splits any clock buffer's loads above 8 into groups
       of 8 behind buffers of their own.
   * - crossings
     - The reset ports keep one entry, in the functional mode.
   * - slack
     - The routed repair keeps 0.06 ns of setup margin.
   * - rtl
     - The detector's token pipelines are packed shift registers, and the constituent banks
       take the shared enable registers in the RTL (commit b5ae10e, the RTL freeze). The rtl
       check then passed on the synthesized netlist (7 of 7 items).
   * - ir
     - The feed points are the crossings of the chip's TopMetal2 straps, 200 um apart per
       net, with the block's TopMetal1 straps (``scripts/power_sources.tcl``).

5. DRC
======

The kit's DRC deck found nothing in the GDS streamed from the final database. The SRAM
macros are black boxes to it, and the density rules were not run. The whole sign-off took
3,978 s with 7 cores, most of it in DRC.

::

   PASS  lvs          12 of 12 items passed, 1392 s
   PASS  drc          3 of 3 items passed, 3978 s
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for situla_idd: run once with --record, and commit it
   SIGNOFF FAIL situla_idd (not signed off): 25 passed; failed: rtl, crossings, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

The record check failed because no run had been recorded yet.
