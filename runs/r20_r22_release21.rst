..
   ==========================================================================
   r20_r22_release21.rst
   Run record of the release 2.1 runs
   ==========================================================================

======================================
Run Record: r20 to r22, Release 2.1
======================================

1. Runs
=======

Release 2.1 holds the reference symbol, the correlation normalized to the best state and the
yield of an early first pass (Situla-IDD Specification, section 12). Three runs built it, each
with 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Built
     - Command
   * - r20
     - Commit ``2a432f1`` in a fresh clone
     - ``make signoff THREADS=8 SIGNOFF_RECORD=1``
   * - r21
     - r20's build, from ``9_eco3`` on, with ``flow/eco_size.tcl`` of commit ``e172714``
     - ``make views THREADS=8``, then the sign-off with ``--record``
   * - r22
     - Commit ``ce35eb6`` in a fresh clone with an empty build folder
     - ``make signoff THREADS=8 SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1``

Ahead of them a trial of the reference-symbol RTL alone (commit ``5e5d75a``) went through
``9_eco`` without a stop (setup +0.093 ns extracted) and was stopped there, because the other
two changes were then ready.

2. Run r20
==========

The flow ran to its views in 57 minutes. Its stage figures are those of the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Summary line
   * - ``1_synth``
     - 38,883 cells, 10 macros
   * - ``5_gpl``
     - utilization 51.50% at start, chains 750 751 751 750 751 751 751 66
   * - ``7_cts``
     - setup +0.298 ns, hold +0.148 / +0.044 ns at slow and fast, SRAM offset 1.081 ns
   * - ``8_grt``
     - setup -0.364 ns, TNS -13.001 ns, overflow 0
   * - ``8_clock``
     - 637 non-leaf clock nets, 0 router violations, 0 pieces below Metal4
   * - ``9_drt``
     - 0 router violations, 0 antenna violations
   * - ``9_eco``, ``9_eco2``
     - extracted setup -0.055 and -0.107 ns at slow
   * - ``9_eco3``
     - 1 cell sized, 3 buffers at drivers, extracted setup +0.089 ns, hold +0.126 / +0.039 ns
   * - ``9_recover``
     - 800 cells sized, extracted setup +0.089 ns, hold +0.144 / +0.045 ns
   * - ``10_final``
     - 50,399 cells, utilization 54.78%

The sign-off failed on two checks, and every own check passed:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fmc.u_macro/A_DOUT[7] 71.43 fF (at most 64)
   SIGNOFF FAIL situla_idd (not signed off): 28 passed; failed: electrical, rebuilt

The rebuilt check failed because the views of release 2.0 were still committed. The flow had
seen the capacitance miss too: ``reports/9_eco3_electrical.rpt`` lists the same pin at 0.071
pF against 0.064 pF. The sizing round swaps a driver over its limit for a stronger twin and
buffers a gate without one, but it looked violators up by a name form that finds escaped
register names and misses the bracketed bus pins of a macro, and it never buffered a macro
pin. The net ``fmc_dout[7]`` carried 61.4 fF of wire in every extraction from ``9_drt`` on,
so no later round would have changed it.

3. Fix and Run r21
==================

``flow/eco_size.tcl`` now reads the capacitance violators after its slew pass and buffers each
one that a macro drives, with ``sg13g2_buf_4`` started at the pin and legalized beside the
macro's pin edge (``doc/backend.rst`` section 6). Run r21 reran r20's build from ``9_eco3``:

.. code-block:: text

   buffered fmc_dout[7] at its driver u_fmc.u_macro/A_DOUT[7]
   macro output buffers: 1
   9_eco3  1 cells sized, 4 buffers at drivers, 41 nets rerouted, 0 router violations,
           extracted slow_1p08V_125C setup 0.089 hold 0.126

The buffer stands at (920.64, 1,281.42) um, 24 um below the macro's pin edge, and the stage's
electrical report lists no capacitance miss. The sign-off of run r21 gave 29 passed and failed
only the rebuilt check, as its views were not yet committed. Its LEF equals release 2.0's byte
for byte. Its Liberty views and ``runs/signoff.csv`` were committed as ``ce35eb6``.

The main figures of run r21 are those of the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run r21
   * - Power on the workload, typical corner
     - 74.207 mW (registers 20.724, combinational 19.313, SRAM 17.459, clock network 16.711)
   * - Setup at slow, func / shift
     - +0.089 / +5.672 ns
   * - Hold at slow / typical / fast
     - +0.144 / +0.067 / +0.045 ns
   * - Clock slew at typical
     - 48.6 ps
   * - Port registers from their clock's mean, slow
     - 0.185 ns on ``clk_core``, 0.050 ns on ``clk_sw``
   * - Static IR drop, VDD / VSS
     - 0.26% (3.12 mV) / 0.30% (3.58 mV)
   * - DRC / LVS
     - 0 markers / clean
   * - Mutants / coverage
     - 90% and 85% control / 99.4% lines and 97.3% branches
   * - Throughput / latency, locked bench
     - 12,536 / 23,929 cycles

4. Run r22
==========

Run r22 built commit ``ce35eb6`` from a fresh clone with an empty build folder and was left
alone until it ended. The flow took 65 minutes to its views and the sign-off 27 minutes, and
make exited 0. The sign-off gave the following verdicts:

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
simulation of the final netlist (8 chains, 0 bit errors) and the four-state check.

Every stage database of run r22 equals run r21's by checksum, from ``1_synth.v`` to
``final.odb``, and so do the final netlist and the four views. Its sign-off figures equal those
of section 3. The layout picture ``runs/r22_layout.png`` is drawn from run r21's final
database, which equals run r22's.

5. Open
=======

Global route reads setup -0.364 ns ahead of detailed routing, and the SRAM clock lead averages
1.19 ns at slow against about 1.0 ns in the plan. The slew pass of the sizing round keeps its
lookup, which misses bracketed macro pins; no slew miss on such a pin was seen. Not checked, as
in earlier runs: the DRC deck's density rules, the SRAM insides and antennas on the SRAM pins
beyond their LEFs; fast-corner SRAM figures rest on the kit's -55 C view.
