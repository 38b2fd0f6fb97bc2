..
   ==========================================================================
   r23_r26_release22.rst
   Run record of the release 2.2 runs
   ==========================================================================

======================================
Run Record: r23 to r26, Release 2.2
======================================

1. Runs
=======

Release 2.2 places antenna diodes beside the SRAM pins and checks the GDS with the strict
antenna check ("Situla-IDD Back End", section 7). The RTL is release 2.1's. Four runs built
it, each with 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Built
     - Command
   * - r23
     - Stages ``1_synth`` to ``7_cts`` from commit ``78ee35c``, then ``8_grt`` on with the
       diode flow whose routed rounds named their diodes ``9_eco_diode_N``
     - ``make final THREADS=8``, the strict antenna check, then the sign-off with ``--record``
   * - r24
     - Commit ``78ee35c`` (release 2.1's flow) from run r23's ``7_cts`` database
     - ``make final THREADS=8``, then the strict antenna check
   * - r25
     - Commit ``0c14b66`` from run r23's ``9_drt`` database
     - ``make final views THREADS=8``, the strict antenna check, then the sign-off with
       ``--record``
   * - r26
     - Commit ``d1ca748`` in a fresh clone with an empty build folder
     - ``make signoff THREADS=8 SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1``

The stages ``1_synth`` to ``7_cts`` read nothing that the diodes change, and run r23's stage
summaries up to ``7_cts`` equal those of run r20 (setup +0.298 ns, hold +0.148 / +0.044 ns at
``7_cts``). The stages ``8_grt`` to ``9_drt`` of commit ``0c14b66`` read the same files as run
r23's, so run r25 took run r23's ``9_drt`` database.

2. Run r24: Release 2.1's Layout under the Strict Count
=======================================================

Run r24 rebuilt release 2.1's layout from ``8_grt`` on. Its stage summaries equal those of
runs r20 and r21 (``8_grt`` setup -0.364 ns, ``9_recover`` extracted setup +0.089 ns, hold
+0.144 / +0.045 ns, 50,399 cells). ``scripts/antenna_strict.sh`` on its ``final.gds`` took 818
seconds with 4 threads and failed:

.. code-block:: text

   category Ant.b_Metal4: 2 items
   category Ant.b_Metal5: 2 items
   category Ant.b_TopMetal1: 2 items
   category Ant.b_TopMetal2: 2 items
   flagged gate at (1795.345, 196.560) um: worst 221.1 in Ant.b_Metal4, 4 categories
   flagged gate at (1795.345, 194.748) um: worst 221.1 in Ant.b_Metal4, 4 categories
   summary: 2 gates flagged, 8 items, worst ratio 221.1
   gate at (1795.345, 196.560) um, ratio 221.1 in Ant.b_Metal4: u_xdi1.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist)
   gate at (1795.345, 194.748) um, ratio 221.1 in Ant.b_Metal4: u_xdi1.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist)

Both gates lie inside the SRAM ``u_xdi1.u_macro``. The check names the instance that holds a
gate, not the pin behind it, and the pin was not traced. Release 2.1's sign-off passed its
antenna check on its layout (run r22), whose stage figures run r24 repeats, and the router's
check reported 0 violations there.

3. Run r23: First Layout with the Diodes
========================================

The diodes went in at ``8_grt`` and in each routed round, as the following table gives. The
final netlist holds 1,055 ``sg13g2_antennanp`` cells: 974 placed beside the SRAM pins and 81
from the router's antenna repair, against 178 of the router's in run r24.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - At SRAM inputs
     - At gates that SRAMs drive
   * - ``8_grt``, before global route
     - 538
     - 368
   * - ``8_grt``, after its repair
     - 0
     - 3
   * - ``9_eco``
     - 16
     - 2
   * - ``9_eco2``
     - 38
     - 7
   * - ``9_eco3``
     - 1
     - 1

The legalization after the first placement moved cells by 0.1 um on average and 31.7 um at
most, and the half-perimeter wire length rose by 2% (2,350,395 to 2,393,977 um). The stage
figures follow.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Stage
     - Run r24 (release 2.1's flow)
     - Run r23 (diodes)
   * - ``8_grt``
     - setup -0.364 ns, TNS -13.001 ns, overflow 0
     - setup -0.332 ns, TNS -8.229 ns, overflow 0
   * - ``9_drt``
     - 0 router violations, 0 antenna violations
     - 0 router violations, 0 antenna violations
   * - ``9_eco``, ``9_eco2``
     - extracted setup -0.055 and -0.107 ns
     - extracted setup -0.053 and -0.076 ns
   * - ``9_eco3``
     - extracted setup +0.089 ns, hold +0.126 / +0.039 ns
     - extracted setup +0.019 ns, hold +0.090 / +0.031 ns
   * - ``9_recover``
     - extracted setup +0.089 ns, hold +0.144 / +0.045 ns
     - extracted setup +0.027 ns, hold +0.163 / +0.041 ns
   * - ``10_final``
     - 50,399 cells, utilization 54.78%
     - 51,273 cells, utilization 54.93%

The strict antenna check on run r23's GDS passed: 0 gates flagged, 804 seconds with 6 threads.
Its first attempt stopped, since the deck takes a relative report path from the GDS's folder;
the script now makes every path absolute. KLayout exited with 0 on that error, and the script
failed because no report was written; it now also fails on an error line in the deck's log.

Run r23's sign-off failed: the diodes of the routed rounds, named ``9_eco_diode_N``, are no
Verilog identifier, and yosys stopped on ``final.v`` (rtl, structure, crossings, equiv,
gatesim, power and ir). The layout checks passed: DRC 0 markers (1,908 seconds), LVS, routing,
antenna, electrical and slack (setup +0.027 ns). The routed rounds now name them
``eco_diode_9_eco_N``, commit ``0c14b66``.

4. Run r25
==========

Run r25 ran commit ``0c14b66`` from run r23's ``9_drt`` database. Every stage summary from
``9_eco`` to ``10_final`` equals run r23's. The strict antenna check passed (0 gates flagged,
800 seconds with 6 threads). The sign-off gave 29 passed and failed only the rebuilt check,
since release 2.1's views were still committed:

.. code-block:: text

   SIGNOFF FAIL situla_idd (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

Its LEF equals release 2.1's byte for byte. Its Liberty views and ``runs/signoff.csv`` were
committed as ``f6ac58a``. The main figures of run r25 are those of the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run r25
   * - Power on the workload, typical corner
     - 74.166 mW (registers 20.702, combinational 19.385, SRAM 17.475, clock network 16.604)
   * - Setup at slow, func / shift
     - +0.027 / +5.758 ns (``u_decoder.u_app.stored[60]`` to ``u_decoder.u_app.best[76]``)
   * - Hold at slow / typical / fast
     - +0.163 / +0.080 / +0.041 ns
   * - Clock slew at typical
     - 50.6 ps
   * - Port registers from their clock's mean, slow
     - 0.171 ns on ``clk_core``, 0.046 ns on ``clk_sw``
   * - Static IR drop, VDD / VSS
     - 0.26% (3.14 mV) / 0.34% (4.04 mV)
   * - DRC / LVS
     - 0 markers / clean
   * - Mutants / coverage
     - 90% and 85% control / 99.4% lines and 97.3% branches
   * - Throughput / latency, locked bench
     - 12,536 / 23,929 cycles
   * - Cell area, placed cells, wire
     - 801,662 um2, 51,273, 2,681,746 um

The layout picture ``runs/r25_layout.png`` is drawn from run r25's final database by
``scripts/layout_picture.tcl``.

5. Run r26
==========

Run r26 built commit ``d1ca748`` from a fresh clone with an empty build folder and was left
alone until it ended. Commit ``d1ca748`` is ``f6ac58a`` with a comment of
``flow/block_diodes.tcl`` restated. The flow took 70 minutes to its views and the sign-off 30
minutes, and make exited 0. The sign-off gave the following verdicts:

.. code-block:: text

   SIGNOFF PASS situla_idd: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS situla_idd: 31 passed; not applicable: frozen, levels, faults        (release)

The run with ``--record`` wrote ``runs/signoff.csv`` again, equal to the committed file, and
the release run compared its 19 figures with that file and passed. The rebuilt check found the
committed LEF and Liberty views equal to the built ones. Every own check ran inside the target
and passed (own checks: exit 0): the routed rules (0 pieces below Metal4 on 637 non-leaf clock
nets, least clearance 0.22 um to a reserved track, 6,535 padded cells intact, the notch empty),
6 of 6 planted faults, the floorplan and scan check on the final database, the clock report,
the LEF and Liberty read-backs, 7 of 7 view faults, the pause testbench, the scan shift
simulation of the final netlist (8 chains, 0 bit errors), the four-state check, and the strict
antenna check of the GDS (0 gates flagged, 794 seconds with 4 threads).

Every stage database of run r26, from ``1_synth.v`` to ``final.odb``, equals run r25's by
checksum (run r25's databases up to ``9_drt.odb`` are run r23's), and so do the final netlist,
the LEF and the three Liberty views. Its sign-off figures equal run r25's (section 4).

6. Open
=======

The setup slack at the slow corner is +0.027 ns, against +0.089 ns in release 2.1: the worst
path, inside ``u_decoder.u_app``, does not touch an SRAM pin, and its slack moved with the
routes. The ``8_grt`` estimate reads -0.332 ns, against -0.10 ns asked for in release 2.0. Tie
nets on SRAM pins carry no diode of their own (``doc/backend.rst`` section 7), and the strict
check found no flagged gate on them. The rest stays as in release 2.1: the SRAM clock lead
averages 1.18 ns at slow against about 1.0 ns in the plan, the slew pass of the sizing round
keeps its lookup that misses bracketed macro pins, the DRC deck's density rules and the SRAM
insides are not checked, and fast-corner SRAM figures rest on the kit's -55 C view.
