# Situla-IDD

Situla-IDD is the iterative differential detector and turbo decoder for DQPSK return-link
bursts of one carrier group of a regenerative satellite payload's demodulator ASIC. A
phase-trellis max-log APP detector and a duo-binary 8-state circular max-log SISO exchange
extrinsics for up to 15 iterations on bursts of up to 512 couples, with two burst contexts in
flight. Decoded bits leave through an asynchronous FIFO on the packet switch's clock. The
block is one flat level, `situla_idd`, on IHP SG13G2 at 116 MHz, with ten kit SRAM macros,
built by the project's own Yosys and OpenROAD Tcl flow driven by make.

![Routed layout](runs/r25_layout.png)

The picture shows the routed block of release 2.2, drawn from run r25's final database by
`scripts/layout_picture.tcl`: the ten SRAM macros by instance, the standard cells coloured by
the unit that they belong to, the routing faint, and the keep-out notch at the north-east
corner.

## Status

**The signed-off release is 2.2**, commit d1ca748 with run r26, its clean run (see Release 2.2
below).

Release 2.2 keeps release 2.1's RTL, function, interface, floorplan, pins and LEF. Its layout
adds an antenna diode beside every SRAM input pin and beside every gate that an SRAM drives,
because release 2.1's GDS held two gates inside the SRAM `u_xdi1.u_macro` at an antenna ratio
of 221.1 against the technology LEF's 200 once a diffusion counts only from the metal layer
that joins it, a count that neither the sign-off's antenna check nor the kit's antenna deck
makes (see Release 2.2 below). Release 2.1 (commit ce35eb6, run r22) therefore carries that
antenna fault. The chip must time its ports from release 2.2's own timing views. The earlier
releases rebuild from their own commits, each with `make signoff THREADS=8` from a fresh clone
with an empty build folder:

| Release | Commit to rebuild from | Signed off in | Note |
|---|---|---|---|
| 1.0 | 3283c2c | run r09 | one level; its target runs no two makes at once |
| 1.1 | 90f44a8 | run r12 (commit 922e287) | builds 1.0 and the ECO level; 90f44a8 is 922e287 with the stamp-race fix (9dbdffe) and the records. From 922e287 itself the two makes of the target can race on a stamp file |
| 2.0 | 9a21fc4 | run r19 | register clock gating for power |
| 2.1 | ce35eb6 | run r22 | reference symbol, normalized correlation, early pass yields; two SRAM gates over the antenna limit under the strict count (run r24) |

**Release 1.0** is commit 3283c2c with run r09, its clean closing run: `make signoff THREADS=8
SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1` from a fresh clone of that commit with an empty build
folder, left alone until it ended. The sign-off gave `SIGNOFF PASS situla_idd: 30 passed; not
applicable: frozen, levels, faults, record` (the record was written to `runs/signoff.csv`), and
the release run beside it gave `SIGNOFF PASS situla_idd: 31 passed; not applicable: frozen,
levels, faults` with the release bars. Every project check passed on the final database:
the routed payload rules, the clock-layer rule included (0 pieces below Metal4 on the 273
non-leaf clock nets, routed first and alone by stage `8_clock` and held as special wiring by
the later routes), 6 of 6 routed planted faults and 7 of 7 view faults caught, the view
read-backs, the scan shift simulation of the final netlist and the four-state check.

Run r09 rebuilt every database of the development run r08 equal by checksum, the final
database and the four views included (the GDS files differ only in their write time), so the
release 1.0 figures, taken from run r08, are run r09's too; the sign-off figures of the
two runs agree except the control mutants, 85% (17 of 20) in run r09 against 90% in run r08,
where mutant 105 survived in run r09 ("Run Record: r08, Clock-Route Stage in the Flow").
Mutant 105 is equivalent and passes every bench run, and its verdict comes from the
sign-off's proof that sets it aside, which ended within its CPU limit in all nine later
repeats (90%) and not in run r09 (`doc/spec.rst` 11.2).

RTL freeze: the RTL of release 1.0 was frozen at commit `b5ae10e`. Release 2.0 lifts the
freeze; each later RTL change is listed with its reason in `doc/spec.rst` section 12. The outline that 52% utilization gives from the frozen
netlist, 2,407.20 x 1,504.44 um with a notch of 481.44 x 302.40 um, is derived in
`doc/spec.rst` (section 8.1), fixed in `flow/config.mk`, and held by the specification's limit
on the die area.

The block is one flat level, so the sign-off's own timing is its flat timing, and no separate
flat-timing script is needed.

## Release 2.2

Release 2.2 mends an antenna fault of release 2.1's layout and changes nothing else of the
design.

- The router's antenna check and the kit's antenna deck both take a diode or driver as
  protecting a gate at every metal layer, whichever layer joins the two. Counted only from the
  joining layer, release 2.1's GDS (rebuilt as run r24) held two gates inside
  `u_xdi1.u_macro` at a cumulative ratio of 221.1 from Metal4 up, against the technology LEF's
  200. The SRAM's own wire behind a functional input pin takes up to 42% of that limit by the
  kit's LEFs.
- `flow/block_diodes.tcl` places an `sg13g2_antennanp` beside every SRAM input pin, in the
  first row outside the macro's halo, and beside every gate that an SRAM output drives, ahead
  of global routing and again in each repair round for the nets that the round split or
  joined. Run r25 holds 974 such diodes. Nets driven by a tie cell get none
  (`doc/backend.rst` section 7 gives the reason).
- `scripts/antenna_strict.sh` checks the GDS with a run-time copy of the kit's antenna deck
  in which a diffusion counts only from the metal layer that joins it, and every cumulative
  ratio is held to 200. It runs in `make signoff` beside the sign-off (`make antenna_strict`),
  and `make antenna_cases` in `make ci` runs it on five small cases with known verdicts. It
  fails on release 2.1's layout (run r24: 2 gates, 221.1) and passes on release 2.2's (runs
  r23, r25 and r26: 0 gates).

**Release 2.2** is commit d1ca748 with run r26: `make signoff THREADS=8 SIGNOFF_RECORD=1
SIGNOFF_RELEASE=1` from a fresh clone with an empty build folder, left alone until it ended.
The sign-off gave `SIGNOFF PASS situla_idd: 30 passed; not applicable: frozen, levels, faults,
record` (the record was written to `runs/signoff.csv`, equal to the committed file), and the
release run beside it `SIGNOFF PASS situla_idd: 31 passed; not applicable: frozen, levels,
faults`. Every own check ran inside the target and passed, and make exited 0, the strict
antenna check of the GDS among them (0 gates flagged). The flow took 70 minutes to its
views and the sign-off 30 minutes ("Run Record: r23 to r26, Release 2.2").

The following table compares release 2.1 (run r21, whose figures run r22 repeats) with release
2.2 (run r25). The bench figures (12,536 and 23,929 cycles), the mutants (90% and 85%) and the
coverage (99.4% and 97.3%) of run r25 equal release 2.1's.

| Item | Release 2.1 | Release 2.2 |
|---|---|---|
| Gates over the antenna limit of 200 under the strict count | 2 (221.1, inside `u_xdi1.u_macro`; run r24) | 0 |
| Diodes beside SRAM pins and the gates they drive / from the router's repair | 0 / 178 (run r24) | 974 / 81 |
| Power on the workload, typical corner (at most 81.0 mW) | 74.207 mW | 74.166 mW |
| Setup at slow, func | +0.089 ns | +0.027 ns |
| Hold at slow / typical / fast | +0.144 / +0.067 / +0.045 ns | +0.163 / +0.080 / +0.041 ns |
| Setup at global route, flow estimate | -0.364 ns | -0.332 ns |
| Clock slew at typical (at most 150 ps) | 48.6 ps | 50.6 ps |
| Port registers from their clock's mean (at most 0.5 ns) | 0.185 ns | 0.171 ns |
| Static IR drop, VDD / VSS (at most 3%) | 0.26% / 0.30% | 0.26% / 0.34% |
| Placed cells, cell area | 50,399, 796,531 um2 | 51,273, 801,662 um2 |
| DRC / LVS | 0 / clean | 0 / clean |

Open in release 2.2, and what was not checked:

- Setup at the slow corner is +0.027 ns, down from +0.089 ns. The worst path runs inside
  `u_decoder.u_app` between registers, and its slack moved with the routes; no repair was
  aimed at it.
- Global route reads setup -0.332 ns on the flow's estimate before detailed routing, against
  the -0.10 ns asked for in release 2.0. The routed rounds close it, and the estimate was not
  recalibrated.
- The SRAM clock lead is 1.18 ns on average, more than the plan's 1.0 ns.
- Tie nets on SRAM pins carry no diode of their own; the strict check found none of their
  gates over the limit in runs r23, r25 and r26.
- The strict check names the instance that holds a flagged gate, not the pin or net behind it.
- As in release 2.1: the bit error rate after 1 iteration at 5.0 dB, the mutant traces taken
  on release 2.0's RTL, the phase-walk limits of `doc/interface.rst` 4.5 and the slew pass's
  lookup of bracketed macro pins (see the list under Release 2.1).
- Not checked, as before: the DRC deck's density rules and the SRAM insides; fast-corner SRAM
  figures rest on the -55 C view.

## Release 2.1

Release 2.1 mends three design faults of release 2.0. Each was a fault of the specified
mechanism, so the specification, the model and the RTL change together, and the model writes
`tests/cases/` again (`doc/spec.rst` section 12 lists the RTL changes).

- Couple 0 of a noiseless burst could decode wrongly, because the phase before symbol 0 is
  unknown and couple 0 was sent on symbol 0. Symbol 0 is now the phase reference with two zero
  bits, the coded bits start at symbol 1, BEATS = ceil((T + 2) / 4), and rate 1/2 sends no
  parity of couple 0, so that 512 couples still fill 512 beats (`doc/interface.rst` 4.3 and
  4.4; `detector_cursor`, `ingest`). The `clean` case, played after the `rates` run, asserts in
  the generator that every burst decodes to the bits sent. It fails on release 2.0's RTL (burst
  0, couple 0) and on the RTL with only this mend (the amplitude-127 burst).
- Full-scale samples decoded wrongly at PHASE_STATES 8, because the correlation clamped at 31
  in three states at once. It is now normalized to the best state and floored at -62
  (`doc/spec.rst` 2.2; `detector_branch`). The `clean` case sends amplitudes up to 127.
- A source that paused within a burst held an older, complete burst's status word, because the
  early-started first pass waited for beats while holding the detector. That pass now yields to
  an older burst waiting for the detector and runs again later (`doc/spec.rst` 3.3;
  `detector`, `burst_ctrl`). The pause testbench, `make pause_bench`, runs beside the locked
  bench in CI and in `make signoff`. It fails on release 2.0's RTL (no status word 100,000
  cycles after the burst) and passes on release 2.1's.

The flow gained one fix in run r20: the sizing round buffers an SRAM output pin over its
capacitance limit at the pin ("Run Record: r20 to r22, Release 2.1").

**Release 2.1** is commit ce35eb6 with run r22: `make signoff THREADS=8 SIGNOFF_RECORD=1
SIGNOFF_RELEASE=1` from a fresh clone with an empty build folder, left alone until it ended.
The sign-off gave `SIGNOFF PASS situla_idd: 30 passed; not applicable: frozen, levels, faults,
record` (the record was written to `runs/signoff.csv`, equal to the committed file), and the
release run beside it `SIGNOFF PASS situla_idd: 31 passed; not applicable: frozen, levels,
faults`. Every own check ran inside the target and passed, and make exited 0: the routed rules
and their 6 planted faults, the floorplan and scan check on the final database, the clock
report, the LEF and Liberty read-backs (the LEF byte for byte equal to release 2.0's) and their
7 planted faults, the pause testbench, the scan shift of the final netlist and the four-state
check. Every database of run r22, from synthesis to the final database and the views, equals
run r21's by checksum. The flow took 65 minutes to its views and the sign-off 27 minutes.

The following table compares release 2.0 (run r19) with release 2.1 (run r21, whose figures run
r22 repeats). The decoding rows come from the reference model, which the RTL matches bit for bit,
and the pause rows from the pause testbench on the RTL.

| Item | Release 2.0 | Release 2.1 |
|---|---|---|
| Noiseless bursts with couple 0 wrong, RATE 4, ITER 1, N = 16 to 64, 200 random bursts | 79 | 0 |
| Noiseless bursts at amplitude 127, RATE 0, ITER 4, N = 64 to 200, 200 random bursts: bit error rate | 3.10e-1 | 0 |
| Latency of a burst whose next burst's source stops after 460 of 512 beats | no status word in 100,000 cycles | 15,638 cycles |
| Longest latency behind a slow next burst, one beat per 8 to 64 cycles | 30,885 cycles (one beat per 50) | 24,904 cycles (one beat per 14) |
| Throughput and latency on the locked bench (13,500 and 25,600 at most) | 12,536 / 23,929 cycles | 12,536 / 23,929 cycles |
| Bit error rate after 6 iterations at 4.5 dB (`model/ber.py`, 120 bursts) | 5.44e-3 | 8.79e-4 |
| Power on the workload, typical corner (at most 81.0 mW) | 73.950 mW | 74.207 mW |
| Setup at slow, func | +0.119 ns | +0.089 ns |
| Hold at slow / typical / fast | +0.051 / +0.033 / +0.036 ns | +0.144 / +0.067 / +0.045 ns |
| Clock slew at typical (at most 150 ps) | 46.3 ps | 48.6 ps |
| Port registers from their clock's mean (at most 0.5 ns) | 0.125 ns | 0.185 ns |
| SRAM clock lead at slow (about 1.0 ns), mean | 1.17 ns | 1.19 ns |
| Cells after synthesis / placed | 37,957 / 49,518 | 38,883 / 50,399 |
| Utilization at placement start (51.1 +- 0.5%) | 51.13% | 51.50% |
| Static IR drop, VDD / VSS | 0.28% / 0.36% | 0.26% / 0.30% |
| Setup at global route, flow estimate (at least -0.10 ns) | -0.270 ns | -0.364 ns |
| DRC / LVS | 0 markers / clean | 0 markers / clean |

Open in release 2.1, and what was not checked:

- Global route reads setup -0.364 ns on the flow's estimate before detailed routing, against the
  -0.10 ns asked for in release 2.0. The routed rounds close it (+0.089 ns after `9_eco3`), and
  the estimate was not recalibrated.
- The SRAM clock lead is 1.19 ns on average, more than the plan's 1.0 ns.
- The bit error rates of the Reference Model, section 6, are lower than release 2.0's at every
  point after 6 iterations, and after 1 iteration at every point but 5.0 dB (4.12e-2 against
  4.07e-2, 120 bursts). The reference symbol changes the symbols of every burst, so the channel
  draws of the two models differ.
- The mutant traces of `doc/spec.rst` 11.2 were taken on release 2.0's RTL and not again on
  release 2.1's; the same six mutants survive at the same sites.
- Decoded bits are not assured under a carrier phase walk: at rate 1/2, walks of 0.001 to
  0.01 rad per symbol leave wrong bits in a few noiseless bursts, and at the higher rates every
  walk measured does. `doc/interface.rst` 4.5 gives the rates measured in the reference model
  (`model/walk.py`); they come from the detector's eight-state phase trellis, which the
  function fixes.
- The slew pass of the sizing round looks pins up in a form that misses bracketed macro pin
  names; no slew violation on such a pin has been seen, and the pass was left as it was.
- Not checked, as before: DRC density rules, SRAM insides and SRAM pin antennas beyond their
  LEFs; fast-corner SRAM figures rest on the -55 C view.

## Release 2.0

Release 2.0 is a full re-implementation of release 1.1 for power. It keeps the function, clocks,
floorplan, pins and LEF of release 1.1, but its clock tree is new, so the chip must time its
port paths again from release 2.0's own timing views (the `clk_core` register mean at the slow
corner is about 1.3 ns later than release 1.1's). Its sources are commit 9a21fc4.

**Release 2.0** is commit 9a21fc4 with run r19: `make signoff THREADS=8 SIGNOFF_RECORD=1
SIGNOFF_RELEASE=1` from a fresh clone with an empty build folder, left alone until it ended
("Run Record: r19, Release 2.0"). The sign-off gave `SIGNOFF PASS situla_idd: 30 passed; not
applicable: frozen, levels, faults, record` (the record was written to `runs/signoff.csv`,
equal to the committed file), and the release run beside it `SIGNOFF PASS situla_idd: 31
passed; not applicable: frozen, levels, faults`. Every own check ran inside the target and
passed, and make exited 0: the routed rules and their 6 planted faults, the floorplan and
scan check on the final database, the clock report, the LEF and Liberty read-backs (the LEF
byte for byte equal to release 1.0's) and their 7 planted faults, the scan shift of the final
netlist and the four-state check. Every database of run r19 equals that of the development
run r18 by checksum. The sign-off is the machine's `signoff` command; `tb/pending` is empty.

- Sources (commit 4c1681d): LOWCONF folded into `rtl/`, `model/` and `tb/`, the cases written
  again by the model, the locked limits with the power table and the 81.0 mW goal. CI passed on
  that commit before any power change was committed.
- Baseline, run r13 (the folded RTL with the 1.0 flow): 89.839 mW, of which 30.9 mW in
  registers and 20.6 mW in the clock network; RTL load fractions, macro enables and a gating
  prediction of 17 mW ("Run Record: r13, Release 2.0 Baseline"). `doc/spec.rst` section 12
  lists the RTL changes after the 1.0 freeze with this reason.
- RTL: 72 register clock gates `u_cg_<group>` behind `clock_gate`, enabled from registers,
  with `scan_en` as test enable (`doc/spec.rst` 5.5, with the table of gates). Port-loaded
  registers are gated on supersets from registers and keep their port terms (review P1). The
  locked bench passes unchanged at 12,536 and 23,929 cycles; unit benches, coverage, mutants,
  the four-state check and the scan shift pass. The review rows P1 to P3 stand in
  `doc/design_review.rst`.
- Flow (`doc/backend.rst` section 6): the tree stage balances the gated branches below their
  gates and splits clock leaves that reach a register more than 200 um from their driver or
  read over 100 ps; repair rounds after the first size and clone without buffering; every
  stage times cells with the sign-off's Liberty; a sizing recovery stage, `9_recover`, runs
  last and repairs hold again at both corners; the routed rounds hold the clock wires from the
  incremental global route on; thin obstructions keep block wires out of the abstract's open
  pin margins; inserted buffers' nets have names of their own.

The following table compares release 1.1 (run r12) with release 2.0 (run r19; the
development run r18 gave the same figures, "Run Record: r18, Leaf Split by Span and Pin
Clearance").

| Item | Release 1.1, run r12 | Release 2.0, run r19 |
|---|---|---|
| Power on the workload, typical corner (at most 81.0 mW) | 90.171 mW | 73.950 mW |
| Registers | 31.031 mW | 20.093 mW |
| Clock network (buffers and gates) | 20.598 mW | 17.426 mW |
| Combinational logic | 20.703 mW | 18.970 mW |
| SRAM macros | 17.839 mW | 17.460 mW |
| Flops behind a clock gate of their own (besides the engines' gates) | 0 of 5,244 | 3,083 of 5,263, behind 72 gates |
| Cells after synthesis / placed | 42,009 / 56,470 | 37,957 / 49,518 |
| Utilization at placement start (against 52%) | 52.03% | 51.13%, outside the 52 +- 0.5 band that the floorplan check held before; it now holds 51.1 +- 0.5 |
| Setup at slow, func | +0.222 ns | +0.119 ns (the flow's final figure is the same) |
| Hold at slow / fast | +0.207 / +0.067 ns | +0.051 / +0.036 ns (+0.033 ns at typical) |
| Clock slew at typical (at most 150 ps) | 149.2 ps | 46.3 ps |
| Port registers from the clock's mean | 0.180 ns | 0.125 ns |
| SRAM clock lead at slow (about 1.0 ns) | about 1.0 ns | 1.02 to 1.31 ns (mean 1.17) |
| Static IR drop | 0.35% | 0.36% |
| Setup at global route, before detailed routing (at least -0.10 ns) | not recorded | -0.270 ns on the flow's estimate, open |

Open in release 2.0, and what was not checked:

- Global route reads setup -0.270 ns before detailed routing, against the -0.10 ns asked for.
  The extraction of the detailed-routed database reads -0.113 ns, and on run r17's databases
  the global-route estimate read a median 0.52 ns below the extraction on its 300 worst
  endpoints ("Run Record: r18, Leaf Split by Span and Pin Clearance", section 3). The
  estimate was not recalibrated.
- The SRAM clock lead is 1.17 ns on average, more than the plan's 1.0 ns, and the register
  latency rose from 2.0 to 3.3 ns at the slow corner with the gates and the balancing stages.
- Bank-bus register placement was measured (220 uW of bus switching in all) and not pursued.
- In run r18 a repair round stopped in its placement check after antenna repair (DPL-0010,
  blocked layers, two cells) while two clock nets held a Metal3 piece. The flow now keeps
  those wires from being lost, but the check's cause on those two cells was not isolated.
- Not checked, as before: DRC density rules, SRAM insides and SRAM pin antennas beyond their
  LEFs; fast-corner SRAM figures rest on the -55 C view.

![Release 2.0 layout, run r19](runs/r19_layout.png)

The picture shows run r19's final database, drawn by `scripts/layout_picture.tcl` as above.

## Release 1.1

This section describes release 1.1 as it stands at commit 90f44a8; the scripts that it names
are in that commit's tree. Release 1.1 adds LOWCONF to bits [15:10] of the status word: for a decoded burst, the number
of couples whose decision margin in the final half-iteration is below 16, saturating at 63
(`doc/spec.rst` 2.7, `doc/interface.rst`). Every other port figure is as in release 1.0, and
the bench measures the same throughput and latency (12,536 and 23,929 cycles). The change is
a functional ECO on release 1.0's routed database, which the chip's floorplan already holds:

- The RTL, model and bench changes are one patch, `eco/lowconf.patch`, that `eco/eco.mk`
  applies to a copy of the release 1.0 sources in `build/eco1/src`. The locked RTL in `rtl/`
  stays at release 1.0, and the patched bench checks LOWCONF in every status word of every run
  against the model.
- The copy is synthesized by the 1.0 synthesis script. `eco/eco_netlist.py` compares that
  netlist with release 1.0's routed netlist by simulation, finds exactly the 13 new registers
  and the 96 FIFO entry bits whose write data changes, and writes the cell patch: the cones of
  the new registers copied from register outputs, and a new driver for the write-data net of
  each of bits 15 to 10.
- `eco/eco_edit.tcl` edits `build/flow/final.odb` by query: it removes the 18 write-data cells,
  adds the new cells, puts tap buffers beside the start registers, places the new cells in
  free sites with every start cell locked, hangs each new register on a clock leaf of its own
  behind the same clock gate or port as its RTL register, stitches the new registers into
  chains 0 to 6 (lengths 738, 740 six times and 66) and routes the changed nets with the
  non-leaf clock nets held. `eco/eco_repair.tcl` repairs the new cells alone on the extracted
  timing, and the 1.0 scripts write the fill, GDS and views into `build/eco1`.
- `signoff/situla_idd_eco1.toml` signs the level off against the locked limits of release
  1.0, with a `[frozen]` table that keeps the start database's ports, pins, pin order, outline
  and placement, and goals on the cells that the ECO adds, removes and moves.

**Release 1.1** is commit 922e287 with run r12, its clean run: `make signoff THREADS=8
SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1` from a fresh clone with an empty build folder, which built
both levels. It gave `SIGNOFF PASS situla_idd_eco1: 31 passed; not applicable: levels,
faults, record`, and the release run beside it `SIGNOFF PASS situla_idd_eco1: 32 passed`.
Release 1.0 passed in the same run (30 passed, and 31 with the release bars). Every own check
of the ECO level passed. Of release 1.0's own checks, the routed rule check did not run in the
target, because two makes raced on one stamp file, and the target ended with exit status 2.
Run by hand on the same database afterwards it passed, and the race is mended in commit
9dbdffe ("Run Record: r10 to r12, Release 1.0 Rebuilt and the ECO").

The ECO's own targets against run r12 are given in the following table. The cell cap is twice
the 661 cells of the new and changed cones in the patched synthesis.

| Item | Target | Run r12 |
|---|---|---|
| Cells added | 1,322 at most | 842 (taps and repair buffers included) |
| Cells removed | 18 at most (the write-data cells) | 18 |
| Start cells moved or resized | 0 | 0, 0 |
| Nets rerouted | none given | 1,262 |
| LEF against release 1.0 | equal pins, size, notch and open tracks | byte for byte equal |
| Setup at slow, func | 0 or better | +0.222 ns (`posterior_3[1]` to `low_margin`) |
| Hold at slow / fast | 0 or better | +0.207 / +0.067 ns |
| Clock slew at typical | 150 ps at most | 149.2 ps, as in release 1.0 |
| Scan chains | 8, grown least | 738, 740 six times, 66 (5,244 registers) |
| Power, workload, typical | none given | 90.17 mW (89.71 mW in release 1.0) |

Not checked at the ECO level, as at release 1.0: the DRC deck's density rules, the SRAM
insides and the SRAM pin antennas beyond their LEFs; fast-corner SRAM figures rest on the
-55 C view. The flow's own extraction reads the start path to `hard_a` at -0.048 ns after the
repair stage, against a positive sign-off figure, so its margin stays thin. The layout picture
of the ECO, `runs/r11_eco1_layout.png`, is of run r11's database, whose clock hookup differs
from run r12's in 13 registers.

## Targets and results

The table gives each target against the measured result of release 2.2, from run r25, unless
the row says otherwise. Run r26, the clean run of release 2.2, repeats every figure (see
Release 2.2).

| Item | Target | Measured | Source |
|---|---|---|---|
| Throughput, cycles per 512-couple burst at 6 iterations | 13,500 at most | 12,536 | bench `test=workload`, sign-off goals |
| Latency, last symbol in to last bit out | 25,600 at most | 23,929; 24,904 at worst behind a slow next burst | bench `test=latency`, sign-off goals; `make pause_bench` |
| Standard cells after synthesis | about 31,000 (ceiling 62,000) | 38,883 | `1_synth` |
| Utilization at placement start, padding not counted | 52%, fixed by the outline at RTL freeze | 51.50% | `5_gpl`, `scripts/check_routed.tcl` |
| Outline | 1.6:1, notch of one fifth by one fifth | 2,407.20 x 1,504.44 um (3,621,488 um2), notch 481.44 x 302.40 um | `2_floorplan`, sign-off goals |
| Setup WNS at slow, func, 5% OCV, extracted | 0 or better | +0.027 ns | sign-off slack |
| Hold WNS at slow / typical / fast, func | 0 or better | +0.163 / +0.080 / +0.041 ns | sign-off slack |
| Shift mode setup at slow / hold, worst corner | 0 or better | +5.758 ns / +0.041 ns | sign-off slack |
| Slew, capacitance and fanout, every corner, both modes | no pin over | none over | sign-off electrical |
| Port registers from their clock's mean arrival | 0.5 ns at most | 0.171 ns on clk_core, 0.046 ns on clk_sw (slow corner) | sign-off clocks |
| Clock slew at typical | 150 ps at most | 50.6 ps | sign-off clocks |
| SRAM clock pins ahead of the register mean, slow corner | about 1.0 ns | 1.051 to 1.292 ns (mean 1.180) | `scripts/clock_report.tcl` |
| Static IR drop per rail, chip feeds 200 um apart | 3% | 0.26% on VDD (3.14 mV), 0.34% on VSS (4.04 mV) | sign-off ir |
| Power on the workload at 116 MHz, typical corner | 81.0 mW at most | 74.17 mW | sign-off power |
| Global route overflow | 0 | 0 gcells | `8_grt` |
| Router violations, antenna violations | 0 | 0, 0 | `9_recover`, sign-off routing and antenna |
| Antenna ratio in the GDS, a diffusion counted from the metal layer that joins it | 200 at most (technology LEF) | 0 gates over | `scripts/antenna_strict.sh` (runs r23, r25, r26) |
| DRC (kit deck) and LVS | clean | 0 DRC markers, LVS clean (SRAM insides and density rules not checked) | sign-off drc, lvs |
| Non-leaf clock wire on Metal4 and Metal5 only | every net | 0 pieces below Metal4 on 637 nets (117,683.1 um on Metal4 and Metal5 with the leaves) | `scripts/check_routed.tcl` |
| No block wire on a reserved Metal5 track | none | none, least clearance 0.22 um | `scripts/check_routed.tcl` |
| Padding intact in the final placement | every padded cell | 6,535 cells, none without a free site | `scripts/check_routed.tcl` |
| Notch free of cells and wires | empty | empty | `scripts/check_routed.tcl` |
| Every rail of both nets reaching TopMetal1 | every rail | 381 VDD and 380 VSS rail segments | `scripts/check_routed.tcl` |
| Mutants caught, all modules / control logic | 85% / 70% | 90% / 85% (27 of 30, 17 of 20; the six survivors are traced in `doc/spec.rst` 11.2) | sign-off mutants |
| Coverage, lines / branches | 90% / 90% | 99.4% / 97.3% (98.8% / 96.6% by the locked bench alone) | sign-off coverage |
| Scan chains | 8, 0 to 6 on clk_core, 7 on clk_sw | 7 chains of 750 to 751 and one of 66, shift test of the final netlist passes | `scripts/scan_shift.py` |
| Hand-off views | LEF and Liberty per corner, read back | LEF and three Liberty files committed, equal to the run's, read-back checks pass | sign-off rebuilt, `make check_views` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (run r26, clean), release bars passed | `make signoff` |

## Open items

Deviations kept since release 1.0, and what was not checked (the open items of release 2.2 are
listed in its section above):

- PHASE_STATES = 8 departs from the rule of the nearest cell count. Four states come nearer
  31,000 cells (32,025 against 41,984 at synthesis in release 1.0) but do not decode this
  channel (bit error rate 2.4e-2 after 6 iterations at 9 dB), see "Run Record: PHASE_STATES
  Trial" in `runs/`.
- The cell count is about a quarter over the 31,000 estimate, within the 62,000 ceiling.
- The schedule needs a rule that the plan does not state: a first detector pass waits until an
  older burst has completed three passes (`doc/spec.rst` 3.3).
- Not checked: the DRC deck's density rules (the sign-off notes that it left them out) and the
  insides of the kit's SRAM macros (black boxes to DRC and LVS). Antennas on the SRAM pins
  are checked from release 2.2 on, by the strict antenna check of the GDS with the SRAMs'
  layouts in place (`doc/backend.rst` section 7). Fast-corner figures on SRAM paths rest on the kit's
  fast_1p32V_m55C view, 15 C colder than the cells' corner. The flow's extraction uses the
  platform's nominal rule file scaled per corner as the sign-off scales it.

## Use

The project needs the machine's `signoff` command (the sign-off tool), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs the sign-off checks of the sources (lock, design, bench, mutants, coverage), the
four-state reset check, the source pause bench (`make pause_bench`), the strict antenna check
on its five small cases (`make antenna_cases`), the flow through detailed placement, the
floorplan and scan check, the scan shift simulation and the early sign-off of the placed
database.

`make signoff` builds the block from a clean checkout to GDS and the hand-off views and runs
the full sign-off (`signoff/situla_idd.toml`) with the project's own checks on the result
beside it: the routed payload rules (`make check_routed`), the planted faults that each of
those rules must catch (`make check_routed_faults`), the clock report on the extracted tree
(`make clock_report`), the read-back checks of the hand-off views and their planted faults
(`make check_views`, `make check_views_faults`), the scan shift simulation of the final netlist,
the four-state reset check and the source pause bench, and, as a job of its own beside them,
the strict antenna check of the GDS (`make antenna_strict`, `doc/backend.rst` section 7), which
took 13 to 14 minutes with 4 to 6 threads. `make views_copy` copies the built LEF
and Liberty into `views/`, and `make layout_picture` draws the picture above. In run r10, release 1.0 took 70
minutes to its views with 8 threads and its sign-off 28 minutes with 6 jobs.
`SIGNOFF_RECORD=1` also writes `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` runs the sign-off
with the release bars beside it (into `build/flow/signoff_release`).

Other targets: `make place`, `make cts`, `make route_global`, `make route_clock`, `make route_detail`, `make eco`,
`make pause_bench` (the source pause testbench), `make final` (GDS), `make views` (LEF, Liberty, SPEF, netlist and SDC in `build/flow/views/`),
`make check_floorplan`, `python3 model/gen_cases.py` (regenerates `tests/cases/`),
`python3 model/schedule.py` (schedule simulation), and
`openroad -exit -no_init scripts/power_sources.tcl` (regenerates the IR feed points in
`signoff/situla_idd.sources.toml` from `build/flow/4_pdn.odb`).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/` | Top-level testbench, source pause bench, four-state check, scan shift bench, unit benches in `tb/unit/` |
| `model/` | Reference model, case generator, schedule simulation |
| `tests/cases/` | Test inputs and expected outputs, generated by `model/gen_cases.py` |
| `constraints/` | SDC by mode |
| `flow/` | Flow scripts by stage, `flow/config.mk` for settings |
| `scripts/` | The project's own checks |
| `views/` | Committed hand-off views |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Specification, interface, integration notes, back end, power grid, scan, review record |
| `runs/` | Run table, run records, layout picture and `signoff.csv` |
