..
   ==========================================================================
   r10_r11_eco1.rst
   Release 1.0 rebuilt, and the first runs of the LOWCONF ECO
   ==========================================================================

========================================================
Run Record: r10 to r12, Release 1.0 Rebuilt and the ECO
========================================================

1. Run r10, Release 1.0 Rebuilt
===============================

Run r10 rebuilt release 1.0 from an empty build folder, ``make views THREADS=8`` in a work tree
of commit 03faf98, whose flow and RTL equal those of commit 3283c2c, to give the ECO its start
database. The stages took 70 minutes. Their summary lines equal run r08's, for example:

.. code-block:: text

   9_eco3   303 s  4.96 GB  2 cells sized, 28 nets rerouted, 0 router violations, 0 antenna
                            violations, extracted slow_1p08V_125C setup 0.006 hold 0.179, ...
   10_final  24 s  0.85 GB  55644 cells, 119450 fill cells, utilization 55.19%, GDS 68.9 MB

The four views that it wrote equal the committed ones (from run r08) byte for byte. A sign-off
of its database, run from the same work tree, gave 30 checks passed with the figures of run
r09 (setup at slow +0.25219 ns, hold at fast +0.067053 ns, 89.71 mW, 0 DRC markers, LVS
clean). Its lock check failed, because that work tree predates the ECO level's locked limits
file. Later in the session a development make with a different router thread count, which the
routing stamps include, routed stages ``8_clock`` and ``9_drt`` of that build folder again
and was stopped. The final database, ``final.v`` and views of run r10 were not touched.

2. Run r11, the ECO on Run r10's Database
=========================================

Run r11 is the development run of the ECO level (``make eco_views`` in the main work tree, with
run r10's build folder as ``build/flow``), followed by its sign-off with ``--record`` and the
project's own checks (``make eco_checks``).

2.1 Netlist Patch
-----------------

``eco/eco_netlist.py`` compared run r10's final netlist with the synthesis of the patched RTL by
random simulation of every register's next state, 2,048 patterns. It found exactly the expected
registers and one rectification net for each status bit:

.. code-block:: text

   new registers: 13
   changed registers: 96
   rectified nets: 6
     _33222_ <- !_33094_, 16 registers
   summary: 13 new registers, 96 changed registers, 648 cone cells (0 buffers), 6 inverters,
            6 nets redriven, 18 cells removed

Three registers carry another name of their merged group in one of the two syntheses (for
example ``u_decoder.xdi_wr_addr[8]`` against ``u_decoder.tag_address[0][107]``), and the script
matches them by their next state. Run with the 1.0 synthesis as the reference, or with changed
registers limited to bits 10 to 14, it stops with a FAIL line, as it must.

2.2 Edit Stage, Three Trials
----------------------------

The first trial connected the new loads straight to the start registers' nets and legalized the
new cells from the mean place of their neighbours. Detailed routing then failed its connectivity
check, because the antenna round's legalization had moved new cells that were already routed
(DRT-0206). With the diodes legalized alone, the second trial routed, but its extracted timing
was far off:

.. code-block:: text

   summary: 725 cells added, 18 removed, 907 nets rerouted, slow_1p08V_125C setup -27.905 ...
   u_decoder.u_app.low_margin$_DFF_P_/D   10.262   38.167  -27.905 (VIOLATED)
   u_decoder.u_app.hard_a$_DFF_P_/D       10.034   11.650   -1.616 (VIOLATED)

The legalizer had moved the stacked new cells by 80 um on average, out of their order, and the
long wires that the new loads put on start nets slowed existing paths by up to 1.8 ns. The
third trial put each start register's new loads behind tap buffers legalized beside it (147
taps), spread the new cells with the global placer among locked start cells, and repaired the
new cells alone on placement estimates before routing:

.. code-block:: text

   before placement repair: slow_1p08V_125C setup -1.099 hold 0.009, fast ... hold -0.138
   after placement repair: slow_1p08V_125C setup 0.108 hold 0.009, fast ... hold -0.138
   eco1_edit    summary: 827 cells added, 18 removed, 1027 nets rerouted,
                slow_1p08V_125C setup -0.045 hold 0.182, fast_1p32V_m40C setup 3.409 hold 0.010
   eco1_repair  15 nets rerouted, ... after ... fast_1p32V_m40C setup 3.409 hold 0.045

The repair stage's first attempt stopped in the timer (signal 11 in the fanout count) and its
second could not buffer a new scan input on a held start net (RSZ-3009). With every net on a
new cell open to it, it added two hold buffers. The flow's own extraction reads the worst setup
path, the start path to ``hard_a``, at -0.045 ns, where the sign-off reads +0.236 ns.

2.3 Sign-Off and Own Checks
---------------------------

The sign-off gave 28 checks passed and failed three. The following table compares its figures
with run r10's on the start database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r10 (release 1.0)
     - r11 (ECO)
   * - Setup at slow, func
     - +0.252 ns (``metric[16]``)
     - +0.236 ns (``hard_a``)
   * - Hold at slow / fast, func
     - +0.204 / +0.067 ns
     - +0.207 / +0.067 ns
   * - Recovery at slow
     - +3.05 ns
     - +1.24 ns
   * - Shift setup / hold, worst corner
     - +6.297 / +0.067 ns
     - +6.294 / +0.067 ns
   * - Clock slew at typical (limit 150 ps)
     - 149.2 ps
     - 158.1 ps, 5 pins over
   * - Cells placed / cell area
     - 55,644 / 810,470 um2
     - 56,470 / 818,540 um2
   * - Wire length
     - 2,693,000 um
     - 2,742,900 um
   * - Power, workload, typical
     - 89.71 mW
     - 90.20 mW
   * - IR drop VDD / VSS
     - 0.30% / 0.35%
     - 0.30% / 0.35%
   * - Cells added, removed, resized, moved
     - none
     - 842, 18, 0, 0
   * - Nets rerouted
     - none
     - 1,255

Equivalence with the patched synthesis, crossings, DRC, LVS, antennas, routing, electrical
limits, bench, gate-level simulation, coverage and mutants passed. The three failures:

- ``clocks``: five status registers had gone on one ``clk_core`` leaf that had room within the
  fanout limit, and its slew at the typical corner rose to 158.1 ps against the limit of 150 ps.
  The edit now gives each new register a leaf of its own with two sinks to spare, the one with
  the nearest driver among all leaves behind the same clock gate or port (commit aacbe7f).
- ``frozen``: the exception ``FILLER_*`` matched no change, since the comparison does not count
  fill. It was taken out.
- ``rebuilt``: ``views/eco1/`` was not yet committed. It now holds this run's views. Its LEF
  equals release 1.0's byte for byte.

Every own check of the ECO level passed: the routed rules with the clock-layer rule, 6 of 6
planted routed faults, the clock report, the LEF and Liberty read-backs and 7 of 7 view faults,
the scan shift simulation through the new chain list (738, 740 six times, 66) and the four-state
check of the patched RTL. Each new register's clock was traced at the edit: the status bits to
``clk_core`` leaves, ``low_count`` and ``low_margin`` to leaves behind ``u_cg_dec``.

The sign-off's ``--record`` wrote the ECO level's rows of ``runs/signoff.csv`` from this run.
The layout picture of its database is ``runs/r11_eco1_layout.png``. Run r11's database is not
the release: its clock hookup was changed after it.

3. Run r12, Clean Run of Both Levels
====================================

Run r12 is ``make signoff THREADS=8 SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` in a fresh clone of
commit 922e287 with an empty build folder, from 19:48 to 21:57. Release 1.0's stages gave
databases with the summary lines of run r10 and their views equal to the committed ones. The
sign-off results are:

.. code-block:: text

   SIGNOFF PASS situla_idd: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS situla_idd: 31 passed; not applicable: frozen, levels, faults        (release)
   SIGNOFF PASS situla_idd_eco1: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS situla_idd_eco1: 32 passed; not applicable: levels, faults           (release)

Every own check of the ECO level passed (routed rules, 6 of 6 routed faults, clock report, view
read-backs, 7 of 7 view faults, scan shift through chains of 738, 740 six times and 66, and the
four-state check of the patched RTL). Of release 1.0's own checks, all passed but the first,
``make check_routed``, which did not run: it recomputed the content stamps while the ECO stages'
make did the same, and the two moved one temporary stamp file (``mv: cannot stat
'build/flow/stamps/3_scan.sum.new'``). The target therefore ended with exit status 2. Run by
hand on the same database afterwards, the check passed (``all checks passed on
build/flow/final.odb (55904 routed nets)``), and each make now writes its stamps through a file
of its own (commit 9dbdffe). The ECO figures against release 1.0 are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (r12)
     - Release 1.1 (r12)
   * - Setup at slow, func
     - +0.252 ns (``metric[16]``)
     - +0.222 ns (``posterior_3[1]`` to ``low_margin``)
   * - Hold at slow / fast, func
     - +0.204 / +0.067 ns
     - +0.207 / +0.067 ns
   * - Recovery at slow
     - +3.05 ns
     - +1.07 ns
   * - Clock slew at typical (limit 150 ps)
     - 149.2 ps
     - 149.2 ps, the same pin
   * - Cells placed / cell area
     - 55,644 / 810,470 um2
     - 56,470 / 818,528 um2
   * - Wire length
     - 2,693,000 um
     - 2,741,931 um
   * - Power, workload, typical
     - 89.71 mW
     - 90.17 mW
   * - IR drop VDD / VSS
     - 0.30% / 0.35%
     - 0.30% / 0.35%
   * - Cells added, removed, resized, moved
     - none
     - 842, 18, 0, 0
   * - Nets rerouted
     - none
     - 1,262

Each new register's clock leaf was at most 214 um from its driver, the status bits on
``clk_core`` leaves and the other seven behind ``u_cg_dec``. The committed views of
``views/eco1/``, from run r11, passed the ``rebuilt`` check against run r12's. ``runs/signoff.csv``
holds run r12's record of both levels.
