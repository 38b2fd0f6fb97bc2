..
   ==========================================================================
   runs.rst
   Table of flow runs
   ==========================================================================

=====================
Situla-IDD Run Table
=====================

1. Runs
=======

Every flow run that decided something is listed in the following table, with its record. WNS
and TNS are setup figures at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns of
uncertainty on ``clk_core``. For the placement runs r01 to r03, hold is the worst SRAM input
hold at the slow corner with ideal clocks. For later runs it is the worst hold slack at the
fast corner with the built tree, and for runs that reached sign-off the figures are the
sign-off's own. Area is the standard-cell area after the stage.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 10 10 10 10 8 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - before e312c23
     - detailed placement
     - -0.269
     - -1.150
     - -0.679
     - not run
     - not run
     - 745,588
   * - r02
     - between bcd4c34 and 407404f
     - detailed placement
     - -0.600
     - not read
     - not read
     - not run
     - not run
     - not read
   * - r03
     - 407404f
     - detailed placement
     - +0.010
     - 0.000
     - -0.667
     - not run
     - not run
     - 733,985
   * - r04
     - r03's placement, back-end scripts of 75c7c79 to 33f230b
     - full sign-off
     - -0.008
     - -0.008
     - +0.082
     - 0
     - 0
     - 785,920
   * - r05
     - 33f230b
     - global route (crashed)
     - +0.200 (tree)
     - 0.000 (tree)
     - +0.045 (tree)
     - not run
     - not run
     - not read
   * - r06
     - b5ae10e (RTL), 455f99f (scripts)
     - full sign-off
     - +0.060
     - 0.000
     - +0.077
     - 0
     - 0
     - 788,373
   * - r07
     - b5ae10e (RTL), b3db759 and 7140457 (scripts)
     - full sign-off, SIGNOFF PASS
     - +0.295
     - 0.000
     - +0.071
     - 0
     - 0
     - 810,440
   * - r08
     - b5ae10e (RTL), 3a7bf80 and c409db9 (scripts); stages to 8_grt from r07
     - full sign-off, SIGNOFF PASS, every own check passes
     - +0.252
     - 0.000
     - +0.067
     - 0
     - 0
     - 810,473
   * - r09
     - 3283c2c, clean run of the whole flow
     - full sign-off and release bars, SIGNOFF PASS, every own check passes; databases equal to r08's
     - +0.252
     - 0.000
     - +0.067
     - 0
     - 0
     - 810,473
   * - r10
     - 03faf98 (flow and RTL of 3283c2c), rebuilt from an empty folder as the ECO's start
     - release 1.0 to views, which equal r09's; sign-off 30 passed, lock failed (work tree before the ECO's locked limits)
     - +0.252
     - 0.000
     - +0.067
     - 0
     - 0
     - 810,470
   * - r11
     - 601cfc2 to 64e37b0, ECO level on r10's final database
     - ECO to views, sign-off 28 passed, failed clocks (158.1 ps), frozen and rebuilt; own checks pass
     - +0.236
     - 0.000
     - +0.067
     - 0
     - 0
     - 818,540
   * - r12
     - 922e287, clean run of both levels
     - both levels SIGNOFF PASS with the release bars; own checks pass (1.0's routed rule check run by hand after a stamp race)
     - +0.222
     - 0.000
     - +0.067
     - 0
     - 0
     - 818,528
   * - r13
     - 4c1681d, release 2.0 sources with the 1.0 flow (baseline)
     - sign-off: every check passes but the rebuilt views (release 1.0's) and the power goal (89.839 mW against 81.0); own checks pass
     - +0.275
     - 0.000
     - +0.073
     - 0
     - 0
     - 811,871
   * - r14
     - dbecb86, gated RTL, balanced gated branches
     - stopped in ``9_eco2`` (GRT-0703 in setup repair); power of ``9_eco`` 74.626 mW by the sign-off's power check
     - -0.336
     - 
     - +0.048
     - 0
     - 
     - 
   * - r16
     - 118276b (sign-off from ff1820f), gated RTL, repairs without buffering, sign-off Liberty, sizing recovery
     - sign-off: 26 passed; power 72.708 mW; fails clock slew at typical (4 pins), SRAM input slew (25 pins), rebuilt views, record; own LEF read-back fails on one shape
     - +0.088
     - 0.000
     - +0.042
     - 0
     - 0
     - 779,279
   * - r17
     - a9f57ea, leaf split and narrower recovery (flow through ``10_final``)
     - sign-off clocks, electrical and slack only: slack and electrical pass, clock slew at typical 157.3 ps on 4 pins
     - +0.086
     - 
     - 
     - 0
     - 0
     - 
   * - r18
     - 601dc76 to c8950e8, leaf split by span, pin clearance, clock wires held through the incremental global route
     - sign-off: 28 passed, failed only on its three pending rows (clock slew at typical 46.3 ps, record written, views not yet committed); power 73.950 mW; own checks pass
     - +0.119
     - 0.000
     - +0.036
     - 0
     - 0
     - 788,230
   * - r19
     - 9a21fc4, clean run of release 2.0
     - sign-off PASS (30 passed) and PASS with the release bars (31 passed); own checks pass inside the target; every database equal to run r18's
     - +0.119
     - 0.000
     - +0.036
     - 0
     - 0
     - 788,230
   * - r20
     - 2a432f1, release 2.1 RTL
     - sign-off FAIL (28 passed): electrical (``u_fmc`` ``A_DOUT[7]`` at 71.4 fF against 64 fF) and rebuilt (views not yet committed); own checks pass
     - +0.089
     - 0.000
     - +0.045
     - 0
     - 0
     - 796,522
   * - r21
     - r20's build from ``9_eco3`` with the flow of e172714
     - sign-off 29 passed, failed only on rebuilt (views not yet committed); record written
     - +0.089
     - 0.000
     - +0.045
     - 0
     - 0
     - 796,531
   * - r22
     - ce35eb6, clean run of release 2.1
     - sign-off PASS (30 passed) and PASS with the release bars (31 passed); own checks pass inside the target; every database equal to run r21's
     - +0.089
     - 0.000
     - +0.045
     - 0
     - 0
     - 796,531
   * - r23
     - 78ee35c to ``7_cts``, then the SRAM diodes of 0c14b66 with the first diode names
     - sign-off FAIL: the netlist checks stopped on diode names that are no Verilog identifier; DRC, LVS, slack and electrical passed; strict antenna check 0 gates
     - +0.027
     - 0.000
     - +0.041
     - 0
     - 0
     - 801,662
   * - r24
     - 78ee35c (release 2.1) from r23's ``7_cts``
     - final database (flow figures); strict antenna check FAIL, 2 gates in ``u_xdi1.u_macro`` at 221.1 against 200
     - +0.089
     - 0.000
     - +0.045
     - 0
     - not run
     - not measured
   * - r25
     - 0c14b66 from r23's ``9_drt``
     - sign-off 29 passed, failed only on rebuilt (views not yet committed); record written; strict antenna check 0 gates
     - +0.027
     - 0.000
     - +0.041
     - 0
     - 0
     - 801,662
   * - r26
     - d1ca748, clean run of release 2.2
     - sign-off PASS (30 passed) and PASS with the release bars (31 passed); own checks and the strict antenna check pass inside the target; every compared database equal to run r25's
     - +0.027
     - 0.000
     - +0.041
     - 0
     - 0
     - 801,662

The records are "Run Record: r01 to r03, Placement", "Run Record: r04, Clock Trees and Global
Route", "Run Record: r04, Routed Repair and Full Sign-Off", "Run Record: r05, Global-Route
Repair Crash", "Run Record: r06, Full Run at RTL Freeze", "Run Record: r07, Full Run at the Sign-Off's RC",
"Run Record: r07, Clock-Layer Attempts", "Run Record: r08, Clock-Route Stage in the Flow",
"Run Record: r10 to r12, Release 1.0 Rebuilt and the ECO", "Run Record: r13, Release 2.0
Baseline", "Run Record: r14, First Layout of the Gated RTL", "Run Record: r16, Gated RTL through
Sign-Off", "Run Record: r18, Leaf Split by Span and Pin Clearance", "Run Record: r19, Release 2.0", "Run Record: r20 to r22, Release 2.1", "Run Record: r23 to r26, Release 2.2" and
"Run Record: PHASE_STATES Trial",
all in this folder.
