..
   ==========================================================================
   design_review.rst
   Plan review findings and their coverage
   ==========================================================================

=====================================
Situla-IDD Design Review Record
=====================================

1. Scope
========

The implementation plan was reviewed against the hand-off sheet, the kit's SRAM and cell views
and the plan's own budgets before any design work. Each finding below gives a concrete case in
which the plan failed, the change made to the plan, and the test or run that covers it. The
second part lists cases raised by a later reading of the plan, with the same columns, and the
third to fifth the reviews of releases 1.1, 2.0 and 2.1. Bench runs are named by their plusargs (for example
``test=workload``), flow results by their stage.

2. First review
===============

The first review found the nine faults listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Constituent 1 ran before constituent 2, so the last half-iteration produced decisions in
       interleaved order. With N = 48, P0 = 11 and P1 to P3 = 24, 0, 24 the first east word
       held couples 1, 12, 23 and 34. A reorder buffer would have cost about 530 cycles of
       latency.
     - High
     - Constituent 2 runs first. The final constituent 1 writes its decisions into the
       context's XDD bank under the bit mask, 16 couples a word, and a readout of ceil(N/16)
       words follows in natural order.
     - ``test=mixed`` (N = 48 with pi(0) = 1, A/B swaps), every data word compared;
       ``test=latency`` (23,929 cycles against 25,600), sign-off bench and goals in run r09
   * - R2
     - A new burst overwrote the banks of a burst that was still waiting for its final
       decoder pass (6-iteration burst, then a 1-iteration burst, then a third).
     - High
     - A context's next burst starts its first detector pass only after the previous burst
       there has ended its readout. The bank switch never grants one context to both engines.
     - ``test=mixed`` (512 couples at 6 iterations, 48 at 1, 48 at 2); assertion in
       ``bank_switch``; sign-off bench in run r09
   * - R3
     - At one beat per 8 cycles a 512-couple load takes about 4,100 cycles. With only 520 of
       them hidden, a trace of the plan settled at 14,596 cycles per burst against 13,500.
     - High
     - The next burst loads from the start of the last detector pass's backward recursion,
       with the symbol bank's address direction alternating per burst so that writes trail
       reads. See also S1.
     - Schedule simulation in the model at one beat per 8 cycles; ``test=workload`` figure
       ``cycles_per_burst`` (12,536 against 13,500, sign-off goals in run r09)
   * - R4
     - With two contexts the status words come in pairs, so a mean over bursts 2 to n depended
       on whether n was odd or even (12,600 against 14,700).
     - Low
     - The figure is (t8 - t2) / 6, an even number of intervals. Ten bursts are streamed so
       that bursts 7 and 8 are not the last in the pipeline (see S1).
     - ``test=workload``; sign-off goals in run r09
   * - R5
     - A core reset after 10 of 32 data words flushed the FIFO, and the switch took the next
       burst's words as part of a 42-word frame. The read side could also pop during the
       cycles before it saw the reset.
     - Medium
     - ``dec_sob`` marks the first beat of every burst. A core reset in mid-delivery is closed
       by an abort status word from the switch side. The FIFO is flushed without an
       asynchronous clear of its pointers (see S2).
     - ``test=reset_core_delivery`` (held east word taken in the first ``clk_sw`` cycle after
       the release, then one abort word), ``test=reset_switch_load`` (west beat taken in the
       first ``clk_core`` cycle), ``test=reset_switch_delivery``; sign-off bench in run r09
   * - R6
     - A burst that lost its end marker swallowed the next burst, and its 812 beats overran
       the 9-bit symbol address.
     - Medium
     - A start marker closes any open burst with an error status word. A burst that reaches
       its configured beat count without an end marker is closed the same way. Writes never
       pass the configured length.
     - ``test=malformed``; sign-off bench in run r09
   * - R7
     - Metal1 rails at a 3.78 um pitch and reserved Metal5 tracks 1.68 um apart leave a
       0.37 um window for a TopVia1 pad, so no VDD rail could reach TopMetal1.
     - High
     - Each rail is stacked to Metal4 under a TopMetal1 strap and jogged on Metal4 to a Metal5
       pad centred between reserved tracks. The grid check traces every rail of both nets.
     - Grid check on the grid stage and on the routed database (``scripts/check_routed.tcl``,
       381 VDD and 380 VSS rail segments reach TopMetal1 in run r09); sign-off grid and ir in run
       r09, fed at the chip's TopMetal2 crossings
   * - R8
     - With the SRAM clock branch only 0.4 ns early, SRAM input hold failed by 0.52 ns on
       about 500 pins, with no delay cells in the area budget.
     - Medium
     - The SRAM clock branch is about 1.0 ns earlier than the register sinks, and residual
       delay cells are placed at the pin edges and counted.
     - Placed timing report (SRAM read and input-hold budgets); clock report on the routed
       tree (SRAM pins 0.833 to 1.171 ns early at slow in run r09); sign-off slack at slow and
       fast in run r09
   * - R9
     - The kit ships SRAM Liberty at fast_1p32V_m55C only, so scripts that pick views by the
       cells' corner name leave the macros untimed at fast hold.
     - Low
     - The m55C view is named explicitly for the fast corner, and fast-corner SRAM figures are
       marked as resting on a view 15 C colder than the cells'.
     - Sign-off corners and slack at the fast corner, run r09

3. Second reading
=================

A later reading of the plan raised four further cases. Each held for the plan as written and
is settled as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With both engines busy in step, each reload kept the reloading context waiting about
       960 cycles, and the other context lost the same time waiting for the detector. The
       period came to 13,560 cycles per burst. A workload of eight bursts hid it because t2
       to t8 held five waits instead of six.
     - High
     - A burst's first forward recursion waits, beat by beat, for its symbols, so it can start
       before the load ends. It starts at once unless an older burst still needs the detector,
       in which case it waits for three quarters of its beats. A first pass also waits until
       an older burst has completed three passes, which keeps the contexts three passes apart
       so that their loads never meet on the west port. Ten bursts are streamed and the figure
       is still taken from t2 to t8.
     - Schedule simulation; ``test=workload`` and ``test=fast``; sign-off goals in run r09
   * - S2
     - Either reset cleared FIFO flip-flops that feed running logic in the other clock domain,
       so the east port could deliver a wrong word or the readout could hang.
     - High
     - The FIFO pointers have no asynchronous clear. Each reset reaches the other domain through
       a synchronizer. While either side is held, the read side drops every word by equalizing
       its pointer with the write pointer, and pushes wait until the read side is free again.
     - Unit test of the output path with both clocks; ``test=reset_core_delivery``,
       ``test=reset_switch_delivery``, ``test=reset_core_load``, ``test=reset_switch_load``;
       sign-off bench and crossings in run r09
   * - S3
     - The outcome of an end marker before the configured beat count was undefined, so old
       symbols could be decoded as data.
     - Medium
     - The burst is closed at once with status code SHORT, in arrival order and without data
       words. If its first detector pass had already started, that pass ends without output.
     - ``test=malformed``; sign-off bench in run r09
   * - S4
     - A switch reset with three complete bursts waiting in the FIFO erased all three, although
       the plan only mentioned the burst in delivery. Freeing that burst's context literally
       could also discard a later burst in mid-decode.
     - Medium
     - Either reset drops every burst with words in the FIFO. After a switch reset the core
       side discards the rest of a partly pushed burst, which frees that context alone. Bursts
       whose readout has not started are kept.
     - ``test=fifo_full``; sign-off bench in run r09

4. Release 1.1
==============

The release 1.1 change, the LOWCONF count made as a functional ECO on the routed release 1.0
database (Situla-IDD Specification, section 2.7), was reviewed against the released RTL and
flow. The review found the four faults listed in the following table. The cover column names
the test or run, with its result in the ECO level's development run r11 ("Run Record: r10 to
r12, Release 1.0 Rebuilt and the ECO").

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``sp_data[15:10]`` in ``burst_ctrl`` is reset to 0 and loaded only with 0, so synthesis
       removed the six flops, and the FIFO write data of bits 15 to 10 reduced to the data
       word's bits gated by ``sp_valid``. An ECO that adds only the cone, the count and six
       status flops leaves ``dec_data[15:10]`` at 0 for a decoded burst with LOWCONF = 5, and
       equivalence fails on the FIFO entry registers.
     - High
     - The FIFO write-data cone of bits 15 to 10 is part of the edit. Start gates removed there
       are listed under the sign-off's frozen exceptions with their reason and counted in the
       cell target.
     - Patched bench, LOWCONF of every status word compared against the model in every run;
       equivalence of the ECO netlist against the synthesis of the patched RTL. Both passed in
       run r11, with the 18 removed cells under the frozen exceptions.
   * - E2
     - The flow's clock tracing passes through clock gates, so a leaf behind ``u_cg_det``
       counts as ``clk_core``. Status flops hung there get no edge at ``push_go`` in the
       single-burst latency run, because the detector is idle after its last pass, and LOWCONF
       stays 0. Behind ``u_cg_dec`` the gate is already closed before ``push_go``.
     - Medium
     - Each new flop hangs on a leaf behind the same clock gate as its RTL register, traced to
       the gate's output. The status bits go on ungated ``clk_core`` leaves, ``low_margin``
       and ``low_count`` on ``u_cg_dec`` leaves.
     - ``test=latency`` LOWCONF check, whose second lone burst carries a LOWCONF above 0;
       equivalence of register clocks; routed clock report. All passed in run r11, and the edit
       traced the status bits to ``clk_core`` leaves and the other new registers to ``u_cg_dec``
       leaves.
   * - E3
     - LappA and LappB are combinational nets that do not survive synthesis, so the cone is
       copied from the posterior registers. Four 12-bit maxima (about 140 cells), two
       subtractors (about 70), window tests, count, status bits and FIFO path (about 60) and
       buffers for the fanout limit of 8 come to about 320 cells against a cap of 350.
     - Medium
     - The patch is synthesized first, its new and changed cones are counted with their
       buffers, and the cap is set at twice that count.
     - The ECO's own goal on cells added, 1,322 at most against the 661 cells counted by
       ``eco/eco_netlist.py`` (commit ``922e287``). Run r11 added 842, taps and repair buffers
       included.
   * - E4
     - The 13 new scan flops make 5,244 registers against 5,231 in the chain list, so the scan
       shift simulation stops on the mismatch. The integration notes still give chains of 737
       and 738 flops, and a flop stitched after a synchronizer's first stage fails crossings.
     - Medium
     - The ECO writes a new chain list, spreads the new flops over chains 0 to 6 and skips
       synchronizer pairs. Release 1.1 restates the chain lengths in the integration notes and
       the scan document.
     - Scan shift simulation of the ECO netlist and sign-off crossings, both passed in run r11
       with chains of 738, 740 (six) and 66. The floorplan and scan check
       (``scripts/check_floorplan.tcl``), run by hand on run r11's final database, passed once
       its chain trace followed the hold delay cells of the routed repairs, without which it
       failed on release 1.0's final database too.

5. Release 2.0
==============

The release 2.0 change, register clock gating for power with LOWCONF folded into the RTL
(section 5.5 of the specification), was reviewed through reset, the first cycle after reset,
scan shift and the FIFO crossing, and its power, utilization and clock budgets were
recomputed. The review found the three faults listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The east port registers (``dec_data``, ``dec_sob``, ``dec_status``, 34 flops on
       ``clk_sw``) load on ``!dec_valid | dec_ready``, and the two west input entries on
       ``sym_valid & sym_ready``. With the enable taken from registers the gate opens one edge
       late, so the word taken at edge k is presented again, and at one beat per cycle an entry
       is written a cycle after its write pointer moved. With the port wired to the gate
       instead, the path loses about 0.6 ns of its port budget, because the gate sees the
       clock early.
     - Medium
     - The east port registers are gated on a word waiting or an abort to cut
       (``u_cg_east``), and the west entries on ``sym_ready`` and their write pointer
       (``u_cg_entry``). Both enables come from registers and cover every load, and the port
       terms stay in the load multiplexers.
     - Locked bench runs ``test=fast`` and ``test=backpressure +seed=7``, which pass on the
       gated RTL (sign-off bench, 16 of 16 runs); port budgets in the sign-off's timing of the
       gated layout.
   * - P2
     - One data register per bank pair (``sym_din``, ``dex_din``, ``xdd_din`` with ``xdd_bm``,
       ``xdi_din``) and one read and one write address for both XDI macros cannot be gated per
       macro. A write to one macro of a pair toggles the data pins of both, and the kit's view
       charges DIN and BM about 0.11 pJ per rising edge with the macro disabled too.
     - Low
     - The shared registers are gated on a write to either macro of the pair and are not
       split. The gating prediction gives no macro-input credit to any candidate.
     - Gating prediction in the baseline record ("Run Record: r13, Release 2.0 Baseline");
       the macro power of the gated layout against the baseline.
   * - P3
     - The 81.0 mW goal sat in the locked limits, but the workload run and its window sat in
       the project's own configuration, so a later change of the window's end would move the
       power figure while the lock check still passed.
     - Low
     - The power table (workload, window, mode and corner) stands in the locked limits beside
       the goal, and the project's configuration keeps only the supply feed points.
     - ``signoff lock`` and the sign-off's power check. The lock check passes with the power
       table locked and none left in ``signoff/situla_idd.toml``.

6. Release 2.1
==============

The release 2.1 changes, the reference symbol, the correlation normalized to the best state and
the yield of an early first pass (Situla-IDD Specification, section 12), were reviewed against
the plan. The review recomputed BEATS and the padding of every legal length and rate, ran the
detector on full-scale and adversarial samples against the stated metric bounds, and ran the
schedule simulation over burst lengths, rates, iteration counts and source paces, with pauses,
closes by a later start beat and random plans of two to six bursts. It found no fault in the
correlation or in the yield's rules, no livelock or starvation, and the three faults of the
following table, all in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - RATE 4 with N = 8 gives T = 19, BEATS = 6 and three padding bits at a phase without
       parity, as does every RATE 4 length with N = 8 mod 12. The equivalence argument for
       mutant 91 rested on no legal length reaching that path, and the padding case's lengths
       no longer ended as the text said.
     - Medium
     - Section 11.2 gives the lengths that reach the path and the reason the mutant stays
       equivalent there, and the padding case sends N = 46 and 39 with N = 48 after each.
     - The ``clean`` case sends RATE 4 bursts of N = 8 and 32 through the path; the sign-off's
       mutant check of the 2.1 RTL (mutant 91 survives, every bench run passes).
   * - F2
     - The slow-load figures of section 3.5 swept only even paces. With the budget's fills one
       beat per 39 cycles gives 25,326 cycles, 1,095 more than alone, against the 25,115 and
       884 stated.
     - Low
     - The schedule simulation sweeps every pace from 8 to 64, and section 3.5 gives its
       figures. The limit of 25,600 still holds.
     - ``python3 model/schedule.py`` with the budget's fills; ``make pause_bench`` runs pace 39
       beside 14 and 28 (24,182 cycles on the RTL), and every pace from 8 to 64 passed on the
       RTL at 24,904 cycles at worst.
   * - F3
     - Section 12 gave 6,942 cycles for the delay without the yield, which no setting of the
       schedule simulation gives (7,124 with 40-cycle fills over even paces).
     - Low
     - Section 12 refers to section 3.5 for the figure.
     - Section 3.5, row ``--yield-wait 0``.
