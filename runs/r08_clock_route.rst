..
   ==========================================================================
   r08_clock_route.rst
   The flow with the clock-route stage, from run r07's global route
   ==========================================================================

==============================================
Run Record: r08, Clock-Route Stage in the Flow
==============================================

1. Purpose and Set-Up
=====================

Run r08 is the development run of the flow with the clock-route stage (``8_clock``) and the
held clock wires of "Run Record: r07, Clock-Layer Attempts" (attempt 2), through the routed
repair rounds, the GDS and the hand-off views. Its views are the ones committed in ``views/``,
so that the closing run of the same flow, run r09, rebuilds them.

The run reused run r07's databases up to the global route. Its build folder was a copy of run
r07's, and ``make THREADS=8 views`` ran in a work tree of the flow's commit. The content stamps
of stages ``1_synth`` to ``8_grt`` matched, so make ran none of them again, and the stages from
``8_clock`` on ran with 8 threads. A first attempt with the build folder under another path ran
``2_floorplan``, ``3_scan`` and ``4_pdn`` again, because the stamps hash the file paths too,
and gave databases equal by checksum to run r07's; it was stopped in ``5_gpl``.

2. Stages
=========

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Stage
     - Time (s)
     - Summary line
   * - ``8_clock``
     - 173
     - 273 non-leaf clock nets, 0 unrouted, 0 router violations, 0 pieces below Metal4
   * - ``9_drt``
     - 2,367
     - routed, 0 router violations, 0 antenna violations after 2 rounds (15 diodes)
   * - ``9_eco``
     - 1,321
     - 225 chain cells removed, 283 nets rerouted; extracted setup at slow -0.202 ns before,
       -0.075 ns after; hold +0.151 ns slow, +0.041 ns fast
   * - ``9_eco2``
     - 1,248
     - 893 nets rerouted; setup -0.078 ns, hold +0.179 ns slow, +0.048 ns fast
   * - ``9_eco3``
     - 615
     - 2 cells sized, 2 drivers buffered, 28 nets rerouted; setup +0.006 ns, hold +0.179 ns
       slow, +0.048 ns fast
   * - ``10_final``
     - 35
     - 55,644 cells, 119,450 fill cells, utilization 55.19%
   * - ``views``
     - 124
     - LEF, three Liberty views, SPEF, netlist and SDC

The slack figures are the flow's own, on its extraction at the sign-off's RC per corner. The
detailed route with the clock nets held read -0.202 ns at slow before repair, against -0.044 ns
in run r07, and the repair rounds brought it to +0.006 ns, against +0.045 ns in run r07.

3. Miss Found and Fixed
=======================

The first ``9_eco3`` stopped on its own routed check (``routed 0``). One net,
``setup_9_eco3_133018``, between ``_47011_/Y`` and the input of a new ``sg13g2_buf_4`` 3 um
away, had neither wire nor guides. The buffer is inserted before the incremental global route
opens, and the incremental global route gave the net, whose pins share one gcell, no guides;
the detailed router leaves a net without guides unrouted. Taking a pin off the net and putting
it back inside the bracket did not change this (second attempt, same result). The round now
gives such a net the guides that a full global route gives a local net, Metal1 at its pins and
Metal2 above over the gcells of its pins (``local_guides`` in ``flow/eco_size.tcl``, commit
c409db9). A test on the stopped database routed the net with these guides, and the third
``9_eco3`` passed its routed check.

4. Routed Rules
===============

``make check_routed`` on the final database:

::

   PASS clock_layers     273 non-leaf and 833 leaf clock nets, 75853.52 um on Metal4-5, 0 pieces (0.00 um) below Metal4 on 0 nets
   PASS reserved_tracks  87540 Metal5 shapes against 896 reserved tracks 1.68 um apart, least clearance 0.22 um, 0 nets too close
   PASS padding          6335 padded cells of 21 masters, 0 without a free site on a side
   PASS notch            481.44 x 302.40 um, 0 cells and 0 nets inside
   PASS utilization      52.03% at placement start, target 52.0% +- 0.5, 55.19% routed
   PASS grid             2 nets traced, 0 of 14 grid checks failed

The clock wire on Metal4 and Metal5 is the same length as after the clock-route stage, so no
clock net lost its wire in the repair rounds.

5. Sign-Off and Own Checks
==========================

``make signoff THREADS=6`` on the run's build (no ``SIGNOFF_RECORD``, so the record check
compared the figures with run r07's ``runs/signoff.csv``) ended with
``SIGNOFF PASS situla_idd: 31 passed; not applicable: frozen, levels, faults``; the record check
passed 19 of 19 items, and the rebuilt check passed on the committed views (4 of 4).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run r08
   * - Setup at slow, func / shift
     - +0.252 ns (``u_detector.metric[55]`` to ``metric[16]``) / +6.297 ns
   * - Hold at slow / typ / fast, func
     - +0.204 / +0.125 / +0.067 ns (shift +0.067 ns at fast)
   * - Electrical, every corner and mode
     - 0 pins over; worst slew 2.428 ns against 2.507 ns (``_46551_/B``, slow)
   * - Port registers from their clock's mean, slow
     - 0.189 ns on ``clk_core``, 0.011 ns on ``clk_sw``
   * - Clock slew at registers, typical
     - 149.2 ps against 150 ps
   * - IR drop, VDD / VSS
     - 0.299% (3.58 mV) / 0.352% (4.22 mV)
   * - Power on the workload, typical
     - 89.71 mW
   * - DRC / LVS
     - 0 markers from 862 rules (density not checked) / clean
   * - Mutants, all / control
     - 90% (27 of 30) / 90% (18 of 20)
   * - Coverage, lines / branches
     - 99.387% / 97.318%
   * - Cell area, placed cells, wire length
     - 810,473 um2, 55,644, 2,693,022 um

The own checks ran beside the sign-off and all passed: ``check_routed`` (all rules, section 4),
``check_routed_faults`` (6 of 6 planted faults caught), ``clock_report``, ``check_lef`` and
``check_liberty``, ``check_views_faults`` (7 of 7 caught), the scan shift simulation of the
final netlist (8 chains, 0 bit errors) and the four-state check (XCHECK PASS).

The clock report gives SRAM clock pins 0.833 to 1.171 ns ahead of the register mean at slow
(0.336 to 0.534 ns at fast), and registers on ``clk_core`` 1.812 to 2.263 ns after the pin at
slow.

6. Clean Run r09
================

Run r08 reused run r07's stages up to the global route from a copied build folder, and its
``9_eco3`` ran three times (section 3), so it is not the closing run. Run r09 is:
``make signoff THREADS=8 SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` from a fresh clone of commit
3283c2c with an empty build folder, started at 08:18 and ended at 12:03 with exit 0. Every
database from ``1_synth`` to ``final.odb`` and the four views were equal by checksum to run
r08's (the GDS files differ, as the stream writer stamps its time). The sign-off gave
``SIGNOFF PASS situla_idd: 30 passed; not applicable: frozen, levels, faults, record`` and wrote
``runs/signoff.csv``; the release run beside it gave ``SIGNOFF PASS situla_idd: 31 passed; not
applicable: frozen, levels, faults``, its record check comparing with run r07's figures. Its
figures equal run r08's except the control mutants: 85% (17 of 20) against 90%, with mutant
105 surviving in run r09, which the same draw did not count as a survivor in run r08. The
specification traces the cause in section 11.2.
The own checks all passed as in section 5.
