..
   ==========================================================================
   r06_full_run.rst
   Full run from the frozen RTL to GDS and sign-off
   ==========================================================================

==========================================
Run Record: r06, Full Run at RTL Freeze
==========================================

1. Run
======

Run r06 is ``make signoff THREADS=8 SIGNOFF_RECORD=1`` on the frozen RTL (commit b5ae10e), in
an empty build folder, from synthesis to GDS, the hand-off views, the full sign-off in both
modes at the slow, typical and fast corners, and the project's own checks. The routed repair
was changed three times while the run stood at that stage, and the run went on from there
each time (section 3). The final scripts are those of commit e944fe3 and the commit that
records this run.

The stages gave the following summary lines.

::

   1_synth         130 s   0.44 GB  42149 cells (42141 without buffers), 10 macros, 1663255 um2 with macros
   2_floorplan      11 s   0.29 GB  die 2407.2 x 1504.4 um, 42149 cells (42141 without buffers), 702311 um2 of cells, utilization 52.03%
   5_gpl           283 s   0.59 GB  utilization 52.03% at start, density 0.70, chains 737 738 738 738 738 738 738 66
   6_dpl           122 s   0.71 GB  WNS -0.008 ns, TNS -0.008 ns, SRAM read 0.734 ns, SRAM hold -0.650 / -0.271 ns, 51659 cells (43273 without buffers)
   7_cts           283 s   0.81 GB  setup_wns_slow_1p08V_125C_ns 0.068, hold_wns_slow_1p08V_125C_ns 0.168, ..., sram_offset_ns 0.981, clock_buffers 1064
   8_grt          1500 s   1.41 GB  setup_wns_slow_1p08V_125C_ns -0.351, hold_wns_slow_1p08V_125C_ns 0.223, ..., congested_gcells 0
   9_drt          2221 s   4.49 GB  routed 1, 0 router violations, 0 antenna violations after 3 rounds, 8 threads
   9_eco          1597 s   4.91 GB  285 nets rerouted, 0 router violations, 0 antenna violations, extracted slow_1p08V_125C setup -0.432 hold 0.151, fast_1p32V_m40C setup 3.304 hold 0.048
   9_eco2         1509 s   4.99 GB  895 nets rerouted, 0 router violations, 0 antenna violations, extracted slow_1p08V_125C setup 0.101 hold 0.207, fast_1p32V_m40C setup 3.306 hold 0.052
   10_final         42 s   0.84 GB  54113 cells, 120504 fill cells, utilization 54.54%, GDS 68.0 MB

Global route found no congested gcell, with usage of 36.9, 34.8, 13.6 and 15.7% on Metal2 to
Metal5. The detailed router converged to no violations, and three antenna rounds added three
diodes.

2. Global-Route Timing
======================

The routed estimate read -0.828 ns before repair and -0.351 ns after it, on one decoder metric
register. Its path held 15 single-fanout ``sg13g2_buf_1`` rebuffer cells in a row and 8 more
further on, 2.6 ns of buffers that the repair had strung and not removed.

::

   0.056    0.180    3.108 ^ rebuffer29255/X (sg13g2_buf_1)
   0.058    0.127    3.235 ^ rebuffer29254/X (sg13g2_buf_1)
   ...
   0.041    0.113    9.961 v rebuffer29111/X (sg13g2_buf_1)
                    -0.351   slack (VIOLATED)

Run r05 had removed such chains at this stage and crashed ("Run Record: r05, Global-Route
Repair Crash"), so they reached detailed routing.

3. Routed Repair
================

Extracted after detailed routing, setup read -0.513 ns. The routed repair went through the
following versions in this run, each run again from its input database.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Version
     - Change
     - Extracted setup at slow
   * - first round (``9_eco``)
     - 111 chained rebuffer cells removed ahead of the routing bracket, then repair
     - -0.432 ns, one endpoint
   * - second round, wire-load estimates
     - none beyond the first round
     - stopped, RSZ-0074 (no tree from the restored global routes)
   * - second round, placement estimates
     - ``estimate_parasitics -placement`` ahead of the repair
     - -0.422 ns, same endpoint
   * - second round (``9_eco2``)
     - an ``sg13g2_buf_4`` at the driver of each net over the extracted slew limit (4 nets)
     - +0.101 ns, hold +0.207 / +0.052 ns

After the first round every endpoint but one had at least +0.10 ns. The one left,
``u_decoder.fmc_wdata[56]``, was fed by a ``sg13g2_nand4_1`` in the band over 0.154 pF of
route to the channel above the north inner row (2.75 ns of slew). The resizer takes no SPEF for
its own estimates. It timed that net on wire-load models in the first round (EST-0027) and on
its placement length in the second, and saw no violation either way, so the net is now found on
the extracted timing and buffered at its driver.

The first attempt at the last version stopped in ``insert_buffer`` (signal 11 in
``makeNewInstName``) because no buffer name was given, and the next one named the buffers
``9_eco2_slew_*``, which is no Verilog identifier. Those four buffers and four nets were
renamed ``slew_9_eco2_*`` on the database by a one-off script, the SPEF was edited to match,
and ``flow/eco.tcl`` now gives names that start with a letter. The first round's database was
not built again after the second round was added, since the first round runs unchanged without
``ECO_ESTIMATE``.

4. Sign-Off
===========

The full sign-off ran in both modes at the slow, typical and fast corners with 8 cores in
3,695 s, most of it in DRC. It passed 28 checks and failed electrical.

::

   PASS  slack        36 of 36 items passed, 164 s
   FAIL  electrical   15 of 19 items passed, 159 s
           fail slew/func/slow_1p08V_125C: 13 pins over; worst u_fmc.u_macro/A_ADDR[7] 0.8819 ns (at most 0.5952), _45682_/B 2.738 ns (at most 2.507)
           fail slew/func/typ_1p20V_25C: 1 pins over; worst u_fmc.u_macro/A_ADDR[7] 0.5236 ns (at most 0.476)
   PASS  rtl          7 of 7 items passed, 1026 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  lvs          12 of 12 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 3695 s
           note: density was not checked
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7.8837e+05 wire_length_um=2.669e+06 power_mw=87.771 period_ns=8.62 setup_slack_ns=0.059556 hold_slack_ns=0.07718 ...
   SIGNOFF FAIL situla_idd (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The worst slacks by mode and corner follow in the next table, from the sign-off's timing
tables.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Slow, setup / hold (ns)
     - Typical, setup / hold (ns)
     - Fast, setup / hold (ns)
   * - func
     - +0.060 / +0.255
     - +2.651 / +0.154
     - +3.416 / +0.077
   * - shift
     - +6.261 / +0.255
     - +7.227 / +0.154
     - +7.758 / +0.077

The sign-off's setup figure at slow is 0.041 ns below the flow's own (+0.101 ns), within the
0.06 ns margin of the routed repair. The IR drop, fed at the crossings of chip TopMetal2
straps 200 um apart with the block's TopMetal1 straps, was 3.7 mV (0.31%) on VDD and 4.3 mV
(0.36%) on VSS at 87.8 mW. The crossings, rtl and slack failures of run r04 are gone.

The slew misses lie on nets that were within the limit in the flow's own extraction. The
sign-off reads the platform's nominal rule file with 1.12 times its capacitance at the slow
corner, and the flow does not. The worst is an address input of the ``u_fmc`` macro on the
north outer row, driven from the bank switch in the band through a corridor, where a
stronger driver alone does not help the wire's own delay. The next fix is a margin of 12% on
the flow's slew search in the routed repair, and a repeater near the macro pin for such
single-load nets. They stand in ``signoff/pending``.

5. Project Checks
=================

The project's own checks ran on the final database and netlist of this run. The scan shift
simulation, the four-state reset check and the clock report passed or gave their figures, and
the routed rule check failed on the clock layers only.

::

   FAIL clock_layers     244 non-leaf and 824 leaf clock nets, 72190.02 um on Metal4-5, 269 pieces (1386.54 um) below Metal4 on 142 nets
   PASS reserved_tracks  85376 Metal5 shapes against 896 reserved tracks 1.68 um apart, least clearance 0.22 um, 0 nets too close
   PASS padding          6335 padded cells of 21 masters, 0 without a free site on a side
   PASS notch            481.44 x 302.40 um, 0 cells and 0 nets inside
   PASS utilization      52.03% at placement start, target 52.0% +- 0.5, 54.54% routed
   PASS grid             2 nets traced, 0 of 14 grid checks failed
   summary: all 6 planted faults caught
   SCAN PASS
   XCHECK PASS
   clk_core slow_1p08V_125C  insertion min 1.733 mean 1.924 max 2.063 ns, skew 0.330 ns, 5165 registers
   clk_core slow_1p08V_125C    port registers 90, farthest from the mean 0.166 ns (u_bank_switch.xdd1_capture[1]$_DFF_P_/CLK), 0 beyond 0.5 ns
   clk_sw   slow_1p08V_125C  insertion min 0.450 mean 0.457 max 0.468 ns, skew 0.018 ns, 66 registers
   sram     slow_1p08V_125C  offset below the register mean: min 0.888 mean 1.029 max 1.147 ns, 12 pins
   sram     fast_1p32V_m40C  offset below the register mean: min 0.368 mean 0.471 max 0.548 ns, 12 pins

These checks were started by hand on the final database while the sign-off ran, with the
commands of the Makefile's targets, so that their results were in before the sign-off
ended. ``make signoff`` runs the same commands after the sign-off.
