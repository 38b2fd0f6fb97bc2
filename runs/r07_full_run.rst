..
   ==========================================================================
   r07_full_run.rst
   Full run at the sign-off's RC, with a routed sizing round
   ==========================================================================

====================================================
Run Record: r07, Full Run at the Sign-Off's RC
====================================================

1. Run
======

Run r07 took the frozen RTL (commit b5ae10e) from synthesis to GDS in an empty build folder
with the scripts of commit b3db759, which time every stage at the sign-off's RC and put
repeaters beside the SRAM pins of long single-load nets. After the second routed repair round
had left three endpoints short by up to 0.018 ns, a third round (``9_eco3``, cell sizing judged
on the extracted timing) was written, and the run went on from the second round's database.
That round was started three times while the run stood there (section 4). The hand-off views
and the full sign-off followed with the scripts of commit 7140457.

The stages gave the following summary lines.

::

   1_synth         114 s   0.44 GB  42149 cells (42141 without buffers), 10 macros, 1663255 um2 with macros
   2_floorplan      14 s   0.29 GB  die 2407.2 x 1504.4 um, ..., utilization 52.03%
   5_gpl           252 s   0.68 GB  utilization 52.03% at start, density 0.70, chains 737 738 738 738 738 738 738 66
   6_dpl           138 s   0.72 GB  WNS -0.004 ns, TNS -0.004 ns, SRAM read 0.624 ns, ..., 52769 cells (43284 without buffers)
   7_cts           426 s   0.84 GB  setup_wns_slow_1p08V_125C_ns 0.006, ..., hold_wns_fast_1p32V_m40C_ns 0.047, sram_offset_ns 1.007
   8_grt          2550 s   1.43 GB  setup_wns_slow_1p08V_125C_ns -0.382, ..., setup_tns_ns -28.960, congested_gcells 0
   9_drt          2556 s   4.26 GB  routed 1, 0 router violations, 0 antenna violations after 2 rounds, 8 threads
   9_eco          1372 s   4.86 GB  209 nets rerouted, ..., extracted slow_1p08V_125C setup -0.018 hold 0.159, fast_1p32V_m40C ... hold 0.045
   9_eco2         2007 s   5.26 GB  929 nets rerouted, ..., extracted slow_1p08V_125C setup -0.018 hold 0.198, fast_1p32V_m40C ... hold 0.049
   9_eco3          602 s   4.80 GB  3 cells sized, 24 nets rerouted, ..., extracted slow_1p08V_125C setup 0.045 hold 0.198, fast_1p32V_m40C ... hold 0.049
   10_final         34 s   0.85 GB  55649 cells, 119452 fill cells, utilization 55.19%, GDS 68.8 MB

2. Parasitics of the Flow
=========================

In run r06 the sign-off found 13 slew misses that the flow had not seen, because the flow
estimated and extracted at nominal RC while the sign-off scales capacitance by 1.12 at the slow
corner and by 0.88 at the fast one and sets its own cut resistances. From this run on every
estimate takes the platform's wire RC with the sign-off's scale per corner, and the routed
repair extracts as the sign-off does and reads one SPEF per corner. The detailed-placement
stage also found 180 nets from one driver to one SRAM input pin more than 200 um away and put
an ``sg13g2_buf_4`` outside each macro's halo facing the pin. All 180 are in the final
database.

The slew misses at the sign-off fell as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Run r06
     - Run r07
   * - slow_1p08V_125C
     - 13 pins over, worst 0.882 ns against 0.595 ns
     - 0
   * - typ_1p20V_25C
     - 1 pin over
     - 0
   * - fast_1p32V_m40C
     - 0
     - 0

3. Global Route and Rebuffer Chains
===================================

Global route read -0.897 ns before its repair and -0.382 ns after it. The worst path after the
repair held 17 single-fanout ``sg13g2_buf_1`` rebuffer cells in a row, 2.1 ns of delay within
20 um, between two gates of the decoder's metric logic.

::

   0.005    0.053    0.193    5.810 ^ rebuffer31053/X (sg13g2_buf_1)
   ...
   0.007    0.061    0.133    7.883 ^ rebuffer30754/X (sg13g2_buf_1)
                                     -0.348   slack (VIOLATED)

That chain was already in the tree stage's database: the tree stage removed the chains of its
first repair round (55 cells), and its second round strung new ones (56 cells in chains of
three or more at the end of the stage, 225 at the end of global route). The routed repair
removed all 225 ahead of its routing bracket. The extracted timing of the detailed route read
-0.044 ns at the slow corner, far better than the global-route estimate.

A second placement of the same netlist tried the fix in a scratch build: repair in rounds
that remove chains after each round, with a last round that inserts no buffers, at placement
and at the tree. The tree stage then ended at +0.134 ns with no chain, against +0.006 ns. Its
global route read the same -0.897 ns before repair on another path, and -0.400 ns after a
repair that may buffer (158 chained cells) or -0.692 ns after one that may not, where a flop
output into a long wire needed a buffer. The second placement was not routed in detail, and
the change is not in the flow.

4. Routed Repair
================

The first routed round removed the 225 chained cells and repaired to -0.018 ns. The second
round buffered four nets over the slew limit at their drivers and left the setup figure where
it was, with three endpoints of the detector's metric registers short by 0.018, 0.016 and
0.007 ns and one net 0.053 ns over its slew limit of 2.507 ns. The resizer does not time its
moves on the SPEF, so these misses stay hidden from it.

The third round, ``flow/eco_size.tcl``, swaps cells on failing paths for their stronger twins
and keeps a swap when the timer, on the extracted parasitics, shows the endpoint better and
hold at its margin. A slow stage with no stronger twin, and the driver of a slew miss, get an
``sg13g2_buf_4`` beside the driver. Its first version stopped with signal 11 in
``getProperty(PathEnd)``, since path ends do not outlive a change to the netlist. The second
stacked three buffers on one driver and buffered a flop output, and was stopped before routing.
The third gave the following lines.

::

   sized place23542 sg13g2_buf_2 -> sg13g2_buf_4, u_detector.metric[12]$_SDFFE_PP0P_/D -0.018 -> -0.015 ns
   sized _55475_ sg13g2_nand2_1 -> sg13g2_nand2_2, u_detector.metric[14]$_SDFFE_PP0P_/D 0.004 -> 0.038 ns
   buffered _19154_ at its driver _55375_/Y
   buffered _11360_ at its driver _46550_/Y
   summary: 3 cells sized, 24 nets rerouted, 0 router violations, 0 antenna violations,
            extracted slow_1p08V_125C setup 0.045 hold 0.198, fast_1p32V_m40C setup 3.400 hold 0.049

5. Sign-Off
===========

The full sign-off ran in both modes at the slow, typical and fast corners with 8 cores, from the
database of the third routed round and the views of commit 7140457, in 4,304 s, most of it in
DRC. It passed every check that had something to judge.

::

   PASS  electrical   19 of 19 items passed, 209 s
   PASS  slack        36 of 36 items passed, 214 s
   PASS  drc          3 of 3 items passed, 4304 s
           note: density was not checked
   figures: ... cell_area_um2=8.1044e+05 wire_length_um=2.6933e+06 power_mw=89.79 period_ns=8.62 setup_slack_ns=0.29457 hold_slack_ns=0.071497 ...
   SIGNOFF PASS situla_idd: 30 passed; not applicable: frozen, levels, faults, record

The worst slacks by mode and corner follow in the next table, from the sign-off's timing.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Slow, setup / hold (ns)
     - Typical, setup / hold (ns)
     - Fast, setup / hold (ns)
   * - func
     - +0.295 / +0.223
     - +2.758 / +0.140
     - +3.467 / +0.071
   * - shift
     - +6.315 / +0.223
     - +7.237 / +0.140
     - +7.764 / +0.072

The worst setup path at slow runs between two of the detector's metric registers
(``u_detector.metric[55]`` to ``u_detector.metric[16]``), and the worst hold path at fast
between two registers of the decoder's wrap ring. The flow's own extraction of the same
database read +0.045 ns at slow, so it was 0.25 ns more pessimistic than the sign-off here,
where in run r06 it had been 0.04 ns more optimistic. The worst slew at slow is 0.506 ns at
``u_sym0.u_macro/A_DIN[30]`` against 0.595 ns. The IR drop was 3.6 mV (0.30%) on VDD and
4.27 mV (0.36%) on VSS at 89.8 mW, the mutants 27 of 30 and 17 of 20, the coverage 99.4% of
lines and 97.3% of branches, and the committed views equal those of the run.

6. Project Checks
=================

The project's own checks ran on the final database and netlist of this run. Every one passed
but the clock-layer rule.

::

   FAIL clock_layers     273 non-leaf and 833 leaf clock nets, 74064.50 um on Metal4-5, 291 pieces (1674.12 um) below Metal4 on 152 nets
   PASS reserved_tracks  87052 Metal5 shapes against 896 reserved tracks 1.68 um apart, least clearance 0.22 um, 0 nets too close
   PASS padding          6335 padded cells of 21 masters, 0 without a free site on a side
   PASS notch            481.44 x 302.40 um, 0 cells and 0 nets inside
   PASS utilization      52.03% at placement start, target 52.0% +- 0.5, 55.19% routed
   PASS grid             2 nets traced, 0 of 14 grid checks failed
   SCAN PASS
   XCHECK PASS
   clk_core slow_1p08V_125C  insertion min 1.847 mean 2.048 max 2.267 ns, skew 0.420 ns, 5165 registers
   clk_core slow_1p08V_125C    port registers 90, farthest from the mean 0.194 ns (u_bank_switch.xdi1_capture[0]$_DFF_P_/CLK), 0 beyond 0.5 ns
   sram     slow_1p08V_125C  offset below the register mean: min 0.859 mean 1.032 max 1.186 ns, 12 pins
   sram     fast_1p32V_m40C  offset below the register mean: min 0.350 mean 0.455 max 0.540 ns, 12 pins

The routed checks, the clock report, the scan shift simulation and the four-state check were
started by hand on the final database with the commands of the Makefile's targets while the
sign-off ran, and ``make signoff`` ran them again after it, with the planted faults of the
routed checks (6 of 6 caught) and of the view checks (7 of 7 caught) and the read-back checks
of the views, which passed. The Makefile's ``clock_report`` target ran nothing there and
reported "done": the comma between its two SPEF files split the argument of the run macro, so
only ``env`` with the first assignment was run. The target was mended (``$(comma)``) and run
once more on the same database, with the figures above, which equal those of the hand run. The clock-layer rule is the
payload's own, which the sign-off does not judge, and stands in ``signoff/pending``. Its
pieces are listed by ``scripts/clock_layer_pieces.tcl``: 292 pieces, 217 of them outside the
nets' guides, most on Metal3 within 1 um of a buffer's input pin.

7. Not Checked
==============

The run was not a clean run: the third routed round was written and started three times
while the run stood after the second round. DRC density rules, the SRAM insides and the SRAM
pins' antenna beyond their LEFs were not checked. Fast-corner SRAM figures rest on the kit's
-55 C view.
