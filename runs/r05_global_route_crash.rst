..
   ==========================================================================
   r05_global_route_crash.rst
   Global-route repair stopped by a router crash
   ==========================================================================

=================================================
Run Record: r05, Global-Route Repair Crash
=================================================

1. Run
======

Run r05 was ``make signoff`` at commit 33f230b in the main build folder, with 8 threads. The
stages up to detailed placement were not run again, because their databases were equal by
checksum to those of run r03 (the frozen outline gave a bit-equal floorplan database). The
clock tree stage split the ``clk_sw`` root as intended.

::

   clock fanout: clkbuf_0_clk_sw drove 16 loads, now 2 buffers
   SRAM branch offset 1.134 ns after the tree
   SRAM branch offset 0.976 ns with 1 SRAM trunk stages
   7_cts  352 s  0.91 GB  setup_wns_slow_1p08V_125C_ns 0.200, hold_wns_slow_1p08V_125C_ns 0.172, ...

2. Failure
==========

The global route stage repaired timing on the routed estimate, found 35 chained rebuffer
cells and stopped with a segmentation fault while removing them.

::

   routed estimate before repair: setup -0.803 ns, hold 0.018 ns
   [WARNING RSZ-0062] Unable to repair all setup violations.
   rebuffer chains: 35 cells removed
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# odb::dbNet::destroy(odb::dbNet*) in /usr/local/bin/openroad.bin
    4# odb::dbNet::mergeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

The same step had removed 37 such cells without a fault in run r04. The crash lies in the
global router's handling of a net that buffer removal merges away, inside the incremental
routing bracket.

3. Fix
======

``flow/route_global.tcl`` no longer removes chained rebuffer cells. The tree stage still does,
before any global route exists. In run r04 the repair's own table read -0.014 ns before the removal and +0.026 ns after the
second round that followed it, so the global-route figure may read a little worse without it.
The routed repair after detailed routing takes the rest.
Run r06 follows.
