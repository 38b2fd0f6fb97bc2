..
   ==========================================================================
   spec.rst
   Function, schedule, memories, clocking and floorplan
   ==========================================================================

==================================
Situla-IDD Specification
==================================

1. Design
=========

Situla-IDD is the iterative differential detector and turbo decoder of one carrier group in the
return-link demodulator of a regenerative satellite payload. The chip carries four of these
blocks. Each one decodes DQPSK bursts of up to 512 couples, coded with an 8-state duo-binary
circular turbo code at rates 1/2 to 6/7. A phase-trellis detector and a max-log SISO decoder
exchange extrinsic information for a configured number of iterations, and the decoded bits leave
through an asynchronous FIFO on the switch clock. The block is one flat level, ``situla_idd``,
on IHP SG13G2 with ten kit SRAM macros. Its ports, stream formats, errors and resets are given in
the Situla-IDD Interface Specification.

The block consists of the units listed in the following table, one module per file.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``ingest``
     - West port, configuration parser, context allocation and symbol bank writes
   * - ``burst_ctrl``
     - Context states, double-buffered configuration, pass scheduler and output order
   * - ``bank_switch``
     - Macro input and capture registers, and the context multiplexers of both engines
   * - ``detector``
     - Phase-trellis max-log APP detector with PHASE_STATES states, one symbol per cycle
   * - ``decoder``
     - Duo-binary 8-state circular max-log SISO, one couple per cycle, computed interleaver
   * - ``out_path``
     - Data and status pushes, 16-entry asynchronous FIFO and east port
   * - Wrappers
     - ``sram_sp_512x32``, ``sram_tp_512x32``, ``sram_sp_512x64``, ``clock_gate``,
       ``reset_sync`` and ``bit_sync``

The block is built to the targets of the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Core clock
     - 116 MHz, four times the demodulator's 29 Msymbol/s
   * - Switch clock
     - 100 MHz, asynchronous to the core clock
   * - Scan shift
     - 25 MHz
   * - Throughput
     - One 512-couple burst per 13,500 core cycles at ITER 6, load included
   * - Latency
     - At most 25,600 core cycles from the last symbol beat in to the status word out, without
       contention
   * - Size
     - About 31,000 standard cells (an estimate) and ten SRAM macros
   * - Utilization
     - 52% at placement start, padding not counted
   * - Static IR drop
     - 3% per rail

The detector parameter PHASE_STATES is 8. It may be 4 or 8 (a multiple of 4 for DQPSK), and
the rule is to take the value whose trial synthesis comes nearest 31,000 cells. The run record
"Run Record: PHASE_STATES Trial" gives 41,984 standard cells with 8 states
and 32,025 with 4, so the rule alone would choose 4. The 4-state detector cannot decode this
channel, and PHASE_STATES departs from the nearest-count rule for that reason. With 4 states a
state step is a quarter turn, so a carrier midway between two states makes the symbol values d
and d + 1 tie at no penalty. The Situla-IDD Reference Model, section 6, gives a frame error rate
of 0.325 at Eb/N0 = 9 dB after 6 iterations with 4 states, and no frame error in 120 bursts per
point at 5.5 to 7.0 dB with 8 states. Throughput does not depend on PHASE_STATES.

2. Function
===========

2.1 Contexts
------------

Two burst contexts, 0 and 1, are in flight at once, so the detector can work on one while the
decoder works on the other. Context c owns the symbol bank SYM_c, the detector extrinsic bank
DEX_c, the decoder-to-detector bank XDD_c and the decoder's internal bank XDI_c. Each context has
a current slot, for the burst being decoded, and a next slot, for a burst loading its symbols
while the current one finishes, so the configuration is double-buffered. Each burst has a 3-bit
sequence number, its configuration, its closing code, its address direction DIR, its count of
loaded beats and a load-done flag.

Bursts are allocated to the contexts alternately (0, 1, 0 and so on) from core reset. Ingest
allocates a burst when it takes its start beat, and takes a start beat only when the target
context's next slot is free and the context may load (section 3.2). A burst in the next slot
moves to the current slot as soon as the current slot is empty. A burst closed with an error
holds its slot, and runs no pass, until its status word is pushed.

Ingest writes symbol beat m of a burst to address m when DIR = 0 and to address 511 - m when
DIR = 1. Each context starts with DIR = 0 after core reset and toggles DIR for every burst
allocated to it. Ingest checks every beat against the burst format and closes malformed bursts
as the interface specification, section 6, defines. A two-entry input buffer sits ahead of the
parser, so that ``sym_ready`` comes from a register and the port still takes one beat per cycle.
Its effect at the port is given in the interface specification, section 3.

The code, the interleaver, the puncturing and the coded-bit order are defined in the interface
specification, section 4. The DEX and XDD words of couple k hold the fields A, B, Y1 and Y2 of
that couple, where Y2 is the second encoder's parity at the interleaved step j with pi(j) = k.
The second constituent then reads one word per cycle from a single-port bank, because it finds
its systematic and parity inputs for step j together in word pi(j).

2.2 Detector
------------

The detector is a max-log APP forward-backward detector over a trellis whose state is the
carrier phase, quantized to P = PHASE_STATES values, with a one-step random walk. State s is the
phase 2 pi s / P, and K = P / 4 states make a quarter turn. A symbol d with a phase step
delta in {-1, 0, +1} moves state s to s' = (s + K d + delta) mod P.

Each symbol, with samples I and Q, gives the following inputs, where Lp0 and Lp1 are the priors
of its coded bits b0 and b1. The shift is arithmetic (floor), and clamp(x, lo, hi) limits x to
the range lo to hi.

::

   P = 8:  C = [16, 11, 0, -11, -16, -11, 0, 11]
           S = [0, 11, 16, 11, 0, -11, -16, -11]
   P = 4:  C = [16, 0, -16, 0]
           S = [0, 16, 0, -16]

   raw(s)   = (I * C[s] + Q * S[s]) >> 5
   corr(s)  = max(raw(s) - max over all states t of raw(t), -62)
   Lp0, Lp1 = clamp(XDD field of bit b0 or b1, -63, 63)
   prior(d) = b0(d) * Lp0 + b1(d) * Lp1
   e(o)     = max over (d, delta) with (K * d + delta) mod P = o of [prior(d) - PEN * |delta|]
   emax     = max over all offsets o of e(o)
   en(o)    = max(e(o) - emax, -63)

corr(s) lies in -62 to 0 and is 0 for the best state. The subtracted value is the same for every
state, so it changes no output, and samples at any level up to full scale keep the aligned state
ahead of its neighbours. The priors are 0 in the first iteration and for the bits of the
reference symbol and the padding. b0(d) and b1(d) are the bits of the Gray map of the interface
specification, section 4.5. For P = 8 an even offset o has only delta = 0 and d = o / 2, while
an odd offset has d = (o - 1) / 2 with delta = +1 and d = ((o + 1) / 2) mod 4 with delta = -1.
For P = 4 each offset has three (d, delta) pairs.

A burst has S = 2 x BEATS symbols n = 0 to S - 1, the reference symbol 0 and the padding
included. The recursions are::

   alpha(-1, s)    = 0
   alpha(n, s')    = corr_n(s') + max over s of [alpha(n-1, s) + en_n(s' - s)]
   beta(S-1, s)    = 0
   beta(n-1, s)    = max over s' of [beta(n, s') + corr_n(s') + en_n(s' - s)]

State indices are taken mod P. Only differences of metrics matter, so the recursions run in
9-bit modulo arithmetic and compare on the sign of the 9-bit difference. Because en lies in -63
to 0, each maximum lies within 63 of the largest term that it takes. alpha adds corr, which lies
in -62 to 0, after its maximum, so it spreads over at most 125. beta adds corr inside its
maximum and spreads over at most 63. A compared term is alpha, or beta plus corr, with one en
added, so every compared pair differs by less than 189. The correlation term, common to all
predecessors of s', is added after the compare.

The output of symbol n follows from alpha(n-1) and beta(n)::

   A(u)   = max(alpha(n-1, u), alpha(n-1, u-1) - PEN, alpha(n-1, u+1) - PEN)
   Bt(s') = corr_n(s') + beta(n, s')
   M(d)   = prior(d) + max over s' of [A(s' - K * d) + Bt(s')]
   Lapp0  = max(M(2), M(3)) - max(M(0), M(1))
   Lapp1  = max(M(1), M(2)) - max(M(0), M(3))
   Lext0  = clamp(Lapp0 - Lp0, -127, 127)
   Lext1  = clamp(Lapp1 - Lp1, -127, 127)

alpha and beta are normalized by subtracting their state 0 before the output, so every value
fits a 12-bit signed integer and no modulo compare is needed there. Lext0 and Lext1 go into the
DEX fields of the symbol's two coded bits (A, B, Y1 or Y2 of their couple). Extrinsics of
the reference and padding bits are dropped, and every punctured field of a DEX word is written
as 0.

The forward recursion runs over beats m = 0 to BEATS - 1, symbol 2m then 2m + 1, one symbol per
cycle. Before beat m it writes FMD[m] = alphan(2m-1), where alphan(s) = alpha(s) - alpha(0),
which lies in -125 to 125 and is stored as 8-bit two's complement. The backward recursion runs
over beats m = BEATS - 1 down to 0, one symbol per cycle, in the following order.

1. Read FMD[m] and recompute alpha(2m) from it with symbol 2m.
2. Produce the outputs of symbol 2m + 1 from alpha(2m) and beta(2m + 1), then compute beta(2m).
3. Produce the outputs of symbol 2m from FMD[m] and beta(2m), then compute beta(2m - 1).

The model and the RTL use the stored, normalized alphan exactly in this order. The detector
reads SYM once per beat in each recursion, reads the XDD words of the couples of each symbol's
bits from the second iteration on, and writes each DEX word once all its sent fields are known.
Bits map to couples and fields through the puncturing of the interface specification,
section 4.3.

2.3 Decoder
-----------

The decoder is one max-log SISO for the duo-binary code, shared by both constituents. The second
constituent (C2) at step j uses couple k = pi(j) with swap = (j even), and the first
constituent (C1) at step k uses couple k without swap. The inputs of a step are::

   LA, LB = clamp(DEX[k].A, -63, 63), clamp(DEX[k].B, -63, 63), exchanged when swap
   LY     = clamp(DEX[k].Y1, -63, 63) for C1, clamp(DEX[k].Y2, -63, 63) for C2
   La(u)  = clamp(XDI[k] field of u, -63, 63) for u = 1, 2, 3, and La(0) = 0
   gamma(s, u) = La(u) + a * LA + b * LB + y(s, u) * LY,   u = 2a + b

XDI holds u in natural orientation. With swap, the constituent's u = 1 (a = 0, b = 1) reads the
natural u = 2 field and u = 2 reads u = 1. Every La is 0 in C2 of the first iteration. y(s, u)
is the parity of the encoder step from state s with input u. The recursions are::

   alpha(j+1, s') = max over (s, u) with next(s, u) = s' of [alpha(j, s) + gamma_j(s, u)]
   beta(j, s)     = max over u of [beta(j+1, next(s, u)) + gamma_j(s, u)]

Each state has four predecessors, so the loop is an add and two compare-select levels. The
recursions run in 12-bit modulo arithmetic, because gamma lies within -252 to 252, the spread
is at most 1,008 and every compared pair differs by less than 1,512. The initial vectors are
alpha(0) = W_alpha[ctx][constituent] and beta(N) = W_beta[ctx][constituent], the wrap vectors
kept from the previous iteration of the same burst, all 0 in the first iteration. At the end of
the forward recursion W_alpha becomes norm(alpha(N)), and at the end of the backward recursion
W_beta becomes norm(beta(0)), where norm(v)(s) = -min(max over t of v(t) - v(s), 255).

The backward recursion produces the outputs of step j::

   APP(u) = max over s of [alpha(j, s) + gamma_j(s, u) + beta(j+1, next(s, u))]
   Le(u)  = (APP(u) - APP(0)) - La(u) - (a * LA + b * LB),   u = 1, 2, 3
   Les(u) = clamp((3 * Le(u)) >> 2, -127, 127)
   LappA  = max(APP(2), APP(3)) - max(APP(0), APP(1))
   LappB  = max(APP(1), APP(3)) - max(APP(0), APP(2))
   LappY  = max over y(s, u) = 1 of [alpha + gamma + beta] - max over y(s, u) = 0 of [...]
   XA, XB, XY = clamp(LappA - LA, -127, 127), clamp(LappB - LB, ...), clamp(LappY - LY, ...)

Les is written to XDI[k] through port B in natural orientation (the swap undone), in bytes 0 to
2, with byte 3 at 0. C2 writes XY into byte 3 (the Y2 field) of XDD[k] under the bit mask. C1
writes XA, XB and XY into bytes 0, 1 and 2 of XDD[k] under the bit mask, leaving byte 3.

In the final half-iteration (C1 of the last iteration) C1 writes decisions instead, and may skip
its XDI writes. It writes a_hat = (max(APP(2), APP(3)) > max(APP(0), APP(1))) and b_hat =
(max(APP(1), APP(3)) > max(APP(0), APP(2))) into bits 2(k mod 16) and 2(k mod 16) + 1 of
XDD[k >> 4] under the bit mask, 16 couples a word.

A decoder pass runs C2 forward (j = 0 to N - 1), C2 backward (j = N - 1 to 0), C1 forward
(k = 0 to N - 1) and C1 backward (k = N - 1 to 0), one couple per cycle. Forward step j writes
FMC[j] = m(s) = min(max over t of alpha(j, t) - alpha(j, s), 255) as unsigned bytes, and the
backward step j reads it back as alpha(j, s) = -m(s). The backward outputs use this stored
alpha. The interleaver address pi(j) is computed step by step, not stored.

2.4 Iteration and Readout
-------------------------

One iteration is a detector pass followed by a decoder pass, so a burst with ITER = I runs
D1, C1, D2, C2 and so on to DI, CI, 2I passes in all. No bank is cleared between bursts, because
the first iteration reads every prior as 0. D1 reads its priors as 0, and C2 of iteration 1
reads every La as 0 and starts from zero wrap vectors. The final pass is followed by the
readout of XDD words 0 to W - 1 in natural order, W = ceil(N / 16), with the bits of couples N
and above forced to 0. The words are pushed to the output path as data words, the first with
``dec_sob``, and ``burst_ctrl`` then pushes the status word. No detector pass reads that XDD bank
again, which is why the decisions can take its place.

2.5 Bank Switch
---------------

The bank switch holds, for every macro, the input registers (address, data, mask and enables)
and the capture register of DOUT, and the 2:1 multiplexers that give each engine the banks of
the context it works on. ``burst_ctrl`` drives the context selects and activity flags of both
engines. A context is never granted to both engines at once, and an assertion in the bank switch
checks that the detector and the decoder never hold one context together. The banks are owned
as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Bank
     - Written by
     - Read by
   * - SYM_c
     - Ingest
     - Detector
   * - DEX_c
     - Detector
     - Decoder
   * - XDD_c
     - Decoder, under the bit mask
     - Detector (priors), decoder (readout), never in the same cycle as a write
   * - XDI_c
     - Decoder, port B
     - Decoder, port A
   * - FMD
     - Detector
     - Detector
   * - FMC
     - Decoder
     - Decoder

A detector read of SYM_c has priority over an ingest write to SYM_c in the same cycle, and the
write follows in the next cycle. A recursion's first read of XDI or XDD must come after the
previous recursion's last write to the same bank has landed, and the fills between recursions
are sized for that.

2.6 Output Path
---------------

The output path takes pushes from two core-side ports, the decoder's readout (data words) and
``burst_ctrl`` (status words), which are never active together. A FIFO of 16 entries of
{status, sob, data[31:0]} is written on ``clk_core`` and read on ``clk_sw``, with 5-bit Gray
pointers crossing through two-flop synchronizers. The entries are flip-flops. The east port is
registered and holds each beat until it is taken. Either reset flushes the FIFO without an
asynchronous clear of its pointers, as section 6 describes.

2.7 Low-Confidence Count
------------------------

From release 1.1 the status word of a decoded burst carries LOWCONF in bits [15:10], the
number of couples k < N whose decision margin in the final half-iteration is below 16,
saturating at 63. Release 1.0 carries 0 there. The field is defined at the port in the
interface specification, section 5.3.

The margin test uses the 12-bit differences LappA and LappB of section 2.3, whose signs give
a_hat and b_hat. A couple has a low margin when::

   -16 < LappA < 16  or  -16 < LappB < 16

which is ``min(|LappA|, |LappB|) < 16``. The reference model asserts that neither magnitude
exceeds 2,047 in a final pass, so the 12-bit differences equal the true ones.

The count and its hand-over to the status word use the registers of the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 40

   * - Register
     - Bits
     - Clock
     - Function
   * - ``decoder_app.low_margin``
     - 1
     - Decoder gate
     - The margin test, registered beside ``hard_a`` and ``hard_b`` in the same stage
   * - ``decoder.low_count``
     - 6
     - Decoder gate
     - Cleared when a final pass launches. Incremented, up to 63, on every C1 backward step of
       the final pass whose ``low_margin`` is set.
   * - ``burst_ctrl.sp_data[15:10]``
     - 6
     - ``clk_core``
     - Loaded at ``push_go`` with ``low_count`` for a burst of CODE 0, else with 0

Each C1 backward step of the final pass counts one couple, so the count covers exactly the N
couples of the burst.

One count serves both contexts because of the turn rule of section 3.3. The decoder starts a
burst's final pass only when the burst's sequence number equals the output turn, and the turn
advances only when that burst's status word is taken. No other final pass can therefore launch
between the end of burst X's final pass and the push of X's status word. Passes that are not
final neither clear nor count, so a pass of the other context that starts before the push
leaves the count alone. The decoder's clock gate closes once its busy flag falls, before
``push_go``, and ``low_count`` holds its value while the gate is closed. The status register
runs on the ungated ``clk_core``, so it takes the count at ``push_go`` whichever engine is
active.

A burst closed with an error and the abort status word carry LOWCONF = 0. Every other bit,
cycle and flag at the ports is as in release 1.0, and throughput and latency do not change.
Release 1.1 made this change as a functional ECO on release 1.0's routed database. From
release 2.0 the change stands in ``rtl/``, ``model/`` and ``tb/``, and the test cases are
written again by the model (section 12).

3. Schedule
===========

3.1 Passes
----------

Pass p = 0 to 2I - 1 of a burst runs on the detector for even p and on the decoder for odd p. A
detector pass runs the forward recursion over all symbols, storing FMD, and then the backward
recursion, which writes DEX. A decoder pass runs C2 and then C1, each as a forward recursion that
stores FMC and a backward recursion that produces the outputs. Each engine receives a one-cycle
start pulse from ``burst_ctrl`` and returns a registered busy flag. A pass is complete when busy
falls, and the decoder's busy falls only after the last readout word has been taken. The clock
gate enable of an engine is start or busy.

3.2 Loading
-----------

The next burst of a context is loaded during that context's last detector pass, from the start
of its backward recursion on. Because DIR alternates from burst to burst, the writes (at most one
per 8 cycles from the demodulator) trail the backward reads (one per 2 cycles). Each write to
address a waits until the running backward recursion has read a, which a comparator on the
detector's next backward read address and the two DIRs decides. The load then overlaps the
backward recursion, the final decoder pass and the readout. The next burst may also load while
the current slot is empty or holds an error burst with no pass running. A burst that is promoted
to the current slot before its load is complete loads on without condition. ``sym_ready`` is 0
whenever a write cannot be taken.

3.3 Engine Scheduling
---------------------

Each engine, when idle, takes the oldest current burst (by sequence number) whose next pass is
its own and whose context the other engine is not using. A burst's first detector pass (p = 0)
also obeys the following two rules.

1. Lag rule. The first pass of burst X does not start while an older current burst that is not
   an error burst has completed fewer than 3 passes, or fewer than all of its own if it has only
   two. This keeps the two contexts three passes apart, an odd number, so their loads never
   share the west port.
2. Early start. While an older current burst still has a detector pass to run (its next pass
   index is below 2I - 1, with I its own ITER), the first pass starts only once the load is done or
   4 x loaded >= 3 x BEATS. Otherwise it starts at once.

During the first pass the forward recursion waits, beat by beat, until beat m has been written, the
load is done, or the burst has been closed with an error. A context's next burst starts its first
detector pass only after the previous burst there has ended its readout, because it reaches the
current slot only once that burst's status word has been pushed. The decoder starts a burst's final
pass only when the burst's sequence number equals the output turn, which advances when a status word
is pushed, so bursts leave in arrival order. An error burst pushes its status word when its turn
comes and no pass of it is running.

A first pass yields the detector when its forward recursion waits for a beat while an older
current burst that is not an error burst is ready for a detector pass. The detector then issues
nothing more, lets the symbols in its pipeline drain and drops busy with ``abandoned`` set, and
``burst_ctrl`` does not count the pass. The pass has written only FMD, which is scratch, and no
DEX word, so the burst keeps its load and later runs its first pass again from the start under
the rules above. The older burst takes the detector next, because it is the oldest ready burst.
A source that pauses or slows down within a burst therefore cannot hold back an older burst's
passes for the length of the pause. ``burst_ctrl`` registers the request (``det_yield``) from
``det_active`` and the slot state, so a yield never meets a start pulse. ``abandoned`` is set at
the edge where busy falls, holds while the detector's clock gate is closed, and is read only in
the cycle after that edge.

A burst closed with an error after its first detector pass has started runs no further pass and
leaves only its status word. If that pass is still running, its waits end at once and it
finishes.

3.4 Pass Budget
---------------

The pass budget at N = 512 and rate 1/2 is derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Item
     - Derivation
     - Cycles
   * - Detector pass
     - 2 x 1,024 symbols, plus a fill after each recursion
     - 2,100 at most
   * - Decoder pass
     - 2 x (512 + 512) couples, plus a fill after each recursion
     - 2,100 at most
   * - Readout
     - 32 words plus a fill
     - 40
   * - Load at one beat per 8 cycles
     - 515 beats, the configuration included, from the start beat to the last symbol beat
     - 4,112
   * - Load hidden
     - Last backward recursion (1,050), final decoder pass (2,100) and readout (40)
     - 3,190
   * - Load not hidden
     - 4,112 - 3,190
     - 922
   * - Throughput
     - (12 x 2,100 + 40 + 922) / 2
     - 13,081, target 13,500
   * - Latency
     - 12 x 2,100 + 40, plus 20 for the FIFO and the status word
     - 25,260, target 25,600

A detector recursion reads 1,024 symbols at one symbol per cycle, and a decoder recursion 512
couples at one couple per cycle. The pass budget of 2,100 cycles therefore leaves 26 fill cycles
per detector recursion and 13 per decoder recursion. A context runs its burst's 12 passes and
readout in sequence and then waits for the part of the next load that is not hidden. The two
contexts alternate on the engines, so one burst leaves every half of that period. The latency
bound counts all 12 passes after the last symbol beat and so leaves out the early start, which
lets the first forward recursion keep pace with the load. No first pass yields in the workload
at either source rate (section 3.5), so these figures hold no repeated pass.

3.5 Simulated Figures
---------------------

The schedule simulation of the reference model (Situla-IDD Reference Model, section 5) applies
the rules of sections 3.2 and 3.3 cycle by cycle. Its default fill is 40 cycles per recursion and
per readout, more than the budget allows, and it gives the figures of the following table for
ten bursts of N = 512, rate 1/2 and ITER 6. Throughput is (t8 - t2) / 6, where tn is the cycle
of the status word of burst n, and latency runs from the last symbol beat of a single burst to
its status word.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Command
     - Cycles per burst, 1 beat / 8 cycles
     - Cycles per burst, 1 beat / cycle
     - Latency, 1 beat / 8 cycles
     - Latency, 1 beat / cycle
   * - ``python3 model/schedule.py``
     - 13,326.0
     - 13,326.0
     - 25,079
     - 25,081
   * - ``python3 model/schedule.py --lag 0 --yield-wait 0``
     - 14,039.5
     - 13,326.5
     - 25,079
     - 25,081
   * - ``python3 model/schedule.py --lag 0``
     - 13,326.0
     - 13,326.5
     - 25,079
     - 25,081

With the lag rule and 40-cycle fills the decoder's busy time per burst (6 x 2,208 + 72 = 13,320
cycles) sets the throughput at both source rates, and no first pass yields. The second row is
the schedule without the lag rule and without the yield. There the oldest-first rule alone
keeps the contexts one pass apart, the two contexts' loads queue on the west port, and the
throughput misses the target at the demodulator's rate of one beat per 8 cycles. In the third
row, without the lag rule but with the yield, one first pass yields at one beat per 8 cycles and
the throughput is that of the first row. The status words are counted at their push into the
FIFO, and the east port adds a constant delay of a few cycles to the latency.

The simulation also runs two cases in which the source of the second of two bursts stops or
slows down within that burst. In the paused load a burst of ITER 4 is followed by one of ITER 2
whose source stops after 460 of its 512 symbol beats. In the slow load a burst of ITER 6 is
followed by one of ITER 2 whose symbol beats come one per P cycles, for every P from 8 to 64,
and the longest latency of the first burst over P is taken. Both cases give the latency of
the first burst in the following table. The fills of the third row are those of the pass budget
(section 3.4).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Command
     - Paused load, 1 beat / 8 cycles
     - Paused load, 1 beat / cycle
     - Slow load, longest
     - P of the longest
   * - ``python3 model/schedule.py``
     - 16,483
     - 16,485
     - 26,098
     - 23
   * - ``python3 model/schedule.py --fill 8``
     - 15,651
     - 15,653
     - 24,903
     - 14
   * - ``python3 model/schedule.py --detector-fill 26 --decoder-fill 13 --readout-fill 8``
     - 15,879
     - 15,881
     - 25,326
     - 39
   * - ``python3 model/schedule.py --yield-wait 0``
     - None
     - None
     - 32,726
     - 53

Without the yield (last row) the first burst of the paused load leaves no status word, because
its next detector pass waits behind the second burst's first pass until the pause ends, and a
slow load delays it by up to 7,647 cycles. With the yield the paused load's second burst yields
twice. Over the paces of the slow load the first burst then leaves at most 1,019 cycles later
than alone with 40-cycle fills and at most 1,095 cycles later with the budget's fills, which
keeps it within the latency limit of 25,600 cycles with the budget's fills.

4. Memories
===========

4.1 Macros
----------

The block holds the ten kit macros of the following table, placed flat. The instance names are
fixed, because the floorplan scripts find the macros by them, and context c uses the instances
ending in c.

.. list-table::
   :header-rows: 1
   :widths: 18 34 14 34

   * - Instance
     - Macro
     - Size (um)
     - Content
   * - ``u_sym0``, ``u_sym1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - Symbol bank, one west beat a word
   * - ``u_dex0``, ``u_dex1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - Detector extrinsics, one couple a word
   * - ``u_xdd0``, ``u_xdd1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - Decoder extrinsics to the detector, then the decisions
   * - ``u_xdi0``, ``u_xdi1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - Extrinsics between the constituents, read on port A and written on port B
   * - ``u_fmd``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - Detector forward metrics, one vector per beat
   * - ``u_fmc``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - Decoder forward metrics, one vector per couple

Each macro sits in a wrapper (``sram_sp_512x32``, ``sram_tp_512x32`` or ``sram_sp_512x64``) as
instance ``u_macro``, with A_DLY and B_DLY tied to 1 and every BIST input tied to 0. On a rising
clock with MEN = 1, WEN = 1 writes DIN under the bit mask (BM[i] = 1 writes bit i), and REN = 1
without WEN reads into DOUT, which holds until the next read.

4.2 Word Layouts
----------------

The words of each bank are laid out as the following table gives. All LLR fields are 8-bit
two's complement.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Bank
     - Word
     - Layout
   * - SYM
     - Beat m at m (DIR 0) or 511 - m (DIR 1)
     - The west beat as received
   * - DEX, XDD
     - Couple k
     - [7:0] A, [15:8] B, [23:16] Y1, [31:24] Y2 (the parity of step j with pi(j) = k).
       Unsent fields hold 0 in DEX.
   * - XDD, after the final pass
     - Word w
     - Bits 2i and 2i + 1 hold the decisions A and B of couple 16w + i
   * - XDI
     - Couple k
     - [7:0] L(u = 1), [15:8] L(u = 2), [23:16] L(u = 3), [31:24] 0, with u = 2a + b in natural
       orientation and L relative to u = 0
   * - FMD
     - Beat m
     - alphan(2m - 1), state s in [8s+7:8s], two's complement. Bits [63:32] are 0 for
       PHASE_STATES = 4.
   * - FMC
     - Step j
     - m(s) of step j, state s in [8s+7:8s], unsigned

4.3 Access Timing
-----------------

Every read port has a read latency of 3 cycles as seen by the engine, in the following steps.

1. The engine presents a request (enable and address, plus data and mask for a write) in cycle
   t from its own registers.
2. The bank switch registers it at the end of cycle t, and the macro acts on the clock edge that
   ends cycle t + 1.
3. The capture register takes DOUT at the edge that ends cycle t + 2.
4. The read data are valid at the engine's input during cycle t + 3, through the capture
   register and the context multiplexer, and the engine registers them at the end of t + 3.

No macro output reaches logic before its capture register, which is placed at the macro's pin
edge.

4.4 SRAM Timing
---------------

The kit's Liberty views give the clock-to-DOUT delays of the following table, read at a clock
transition of 0.19 ns and a DOUT load of 10 fF, the larger of rise and fall.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - slow_1p08V_125C (ns)
     - fast_1p32V_m55C (ns)
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 6.46
     - 2.39
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 6.63
     - 2.44
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 6.50
     - 2.40

DOUT is captured one cycle after the macro's clock edge. The SRAM clock pins hang on a branch
about 1.0 ns earlier than the register sinks at the slow corner, so the read path has
8.62 + 1.0 - 0.25 (uncertainty) - 0.33 (setup of ``sg13g2_sdfrbpq_1``) = 9.04 ns. The two-port
macro's 6.63 ns leaves 2.41 ns for the wire to the capture register, and 2.08 ns once its delay
takes the 5% late derate.

The kit's hold constraints at the macro inputs, read at a clock transition of 0.19 ns and a data
transition of 0.06 ns, are listed in the following table as the larger of rise and fall. The
fast view is fast_1p32V_m55C, 15 C colder than the cells' fast corner, because the kit ships no
SRAM view at -40 C. Fast-corner figures on SRAM paths rest on it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Pins
     - 1P 512x32, slow
     - 2P 512x32, slow
     - 1P 512x64, slow
     - 1P 512x32, fast
     - 2P 512x32, fast
     - 1P 512x64, fast
   * - ADDR
     - 0.97
     - 0.97
     - 0.97
     - 0.45
     - 0.45
     - 0.45
   * - DIN, BM
     - 0.92
     - 1.04
     - 1.05
     - 0.35
     - 0.39
     - 0.40
   * - WEN
     - 0.50
     - 0.50
     - 0.50
     - 0.28
     - 0.28
     - 0.28
   * - REN
     - 0.53
     - 0.53
     - 0.53
     - 0.29
     - 0.29
     - 0.29
   * - MEN
     - 0.50
     - 0.50
     - 0.50
     - 0.29
     - 0.29
     - 0.29

An input register launches new data on its clock edge, which reaches the macro about 1.0 ns
earlier, and the macro must see the old value for its hold time after its own edge. At the slow
corner the new data arrive 1.0 + 0.34 ns (clock to Q) after the macro's edge, against at most
1.05 ns of hold and 0.05 ns of uncertainty, which leaves about 0.24 ns before wire and
derates. At the fast corner the early branch and the clock to Q (0.16 ns) shrink
with the cell delays, and the hold falls to at most 0.45 ns. Delay cells for any residual hold
are placed at the macro pin edges and counted in the area. The early branch costs the input
paths 1.0 ns. With a setup of at most 0.33 ns (MEN and WEN at the same transitions), they keep
8.62 - 1.0 - 0.25 - 0.35 (clock to Q) - 0.33 = 6.69 ns for the wire.

5. Clocks, Modes and Corners
============================

5.1 Clocks
----------

The block has the two clocks of the following table. They are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 14 28

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
     - Sinks
   * - ``clk_core``
     - 8.62 ns (116 MHz)
     - 40 ns
     - 0.25 ns
     - 0.05 ns
     - Core registers, FIFO entries and SRAM macros
   * - ``clk_sw``
     - 10.0 ns (100 MHz)
     - 40 ns
     - 0.30 ns
     - 0.05 ns
     - FIFO read side and east port registers

The ``clk_core`` tree starts at a root buffer at the centre of the band between the macro rows.
Its SRAM branch is about 1.0 ns earlier than the register sinks at the slow corner (section 4.4).
Each engine has one clock gate, ``sg13g2_slgcp_1`` behind ``clock_gate``, enabled by the
engine's start or busy flag and forced on by ``scan_en``. From release 2.0, groups of registers
that load in a minority of cycles have clock gates of their own (section 5.5). Non-leaf clock wire, above the last
buffer before the flops, is routed on Metal4 and Metal5 only. The via stack down to each pin is
allowed, and so is a piece of Metal2 or Metal3 of at most 2 um that lies within 1 um of the pin,
because the clock buffers' pins are on Metal1 and the router may need a short landing beside
the pin to place the stack.

5.2 Modes and Corners
---------------------

Timing is checked in the two modes of the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Conditions
   * - func
     - 0
     - 0
     - Both clocks at their functional periods, constraints in
       ``constraints/situla_idd_func.sdc``
   * - shift
     - 1
     - 1
     - Both clocks at 40 ns on their own ports, both resets held high, constraints in
       ``constraints/situla_idd_shift.sdc``

The corners are listed in the following table. Every timing check applies 5% on-chip variation
(0.95 early and 1.05 late on cell and net delays).

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Corner
     - Cell view
     - SRAM view
     - Use
   * - slow_1p08V_125C
     - slow_1p08V_125C
     - slow_1p08V_125C
     - Setup and hold
   * - fast_1p32V_m40C
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - Hold
   * - typ_1p20V_25C
     - typ_1p20V_25C
     - typ_1p20V_25C
     - Power and IR drop

5.3 Port Budgets
----------------

Each port interface has a budget outside the block, and the block keeps the rest of the period
less the uncertainty, as the following table derives. The west budget is short because the
demodulator abuts the block, and the east budget long because the switch is across the die. The
delays are referenced to the mean arrival of the port's clock at the block's registers. Scan
ports in functional mode are constrained at a quarter of their clock's period.

.. list-table::
   :header-rows: 1
   :widths: 20 18 14 14 16 18

   * - Interface
     - Clock
     - Period
     - Outside
     - Uncertainty
     - Inside
   * - West, ``sym_*``
     - ``clk_core``
     - 8.62 ns
     - 3.3 ns
     - 0.25 ns
     - 5.07 ns
   * - East, ``dec_*``
     - ``clk_sw``
     - 10.0 ns
     - 5.0 ns
     - 0.30 ns
     - 4.70 ns
   * - South, ``scan_*``, shift
     - Both
     - 40 ns
     - 10 ns
     - 0.25 or 0.30 ns
     - 29.70 ns or more

The input and output ports of each interface carry the same budget. Port drivers are
``sg13g2_buf_4`` (``sg13g2_buf_8`` on the clocks), and loads are 10 fF on the west and south
ports and 30 fF on the east ports.

5.4 Crossings
-------------

Only the output FIFO and the resets cross between the clocks. The Gray write pointer, the core
side's hold and the core reset state reach the switch side through ``bit_sync`` (two flops), and
the Gray read pointer, the switch side's hold and the switch reset state reach the core side the
same way. FIFO entries are written before the write pointer moves and read only below the
synchronized pointer. The crossings are bounded by a maximum delay of one core period
(8.62 ns) with clock latency ignored, and have no hold relation, because the clocks are
asynchronous. The reset ports are bounded the same way up to their synchronizers.

5.5 Register Clock Gates
------------------------

Release 2.0 gates the clock of every group of 8 or more registers that share one load
condition and load in a minority of workload cycles. Each gate is a ``clock_gate`` instance
named ``u_cg_<group>`` in the unit that holds the group, with the group's load condition as
enable and ``scan_en`` as test enable, so every scan chain shifts with every gate open. The
enables come from registers through short cones, because the gate's latch sees the clock
earlier than the group's flops by the tree below the gate. A register whose load depends on a
port in the same cycle is gated on a superset built from registers and keeps the port term in
its load multiplexer. Gates inside the detector and the decoder sit behind ``u_cg_det`` and
``u_cg_dec``. A gated register that holds its value sees no edge, so its asynchronous reset is
kept and a synchronous clear is part of its gate's enable.

The following table lists the gates with their flops in the synthesized netlist and the
fraction of ``clk_core`` (``clk_sw`` for the east port) cycles in which the enable is high over
the power window of the workload run (``make activity``, ``scripts/gate_table.py``). The
detector and decoder gates count the cycles of their engine's gated clock.

.. list-table::
   :header-rows: 1
   :widths: 36 8 40 16

   * - Gates
     - Flops
     - Enable
     - Open fraction
   * - ``u_out_path.u_fifo.g_entry[0..15].u_cg_entry``
     - 16 x 34
     - Write of that entry (write enable and address)
     - 0.0002 each
   * - ``u_out_path.u_port.u_cg_east``
     - 34
     - A word waiting or an abort to cut (superset, ``dec_ready`` kept in the load)
     - 0.0031
   * - ``u_out_path.u_port.u_cg_pointer``
     - 9
     - FIFO not empty, or a clear
     - 0.0031
   * - ``u_burst_ctrl.g_slot[0..3].u_cg_alloc``
     - 4 x 35
     - Start beat allocates that slot
     - under 0.0001
   * - ``u_burst_ctrl.g_slot[0..3].u_cg_config``
     - 4 x 46
     - Configuration words for that slot
     - under 0.0001
   * - ``u_burst_ctrl.u_cg_status``
     - 35
     - Registered slot event (superset, ``push_go`` kept in the load)
     - 0.0013
   * - ``u_ingest.g_entry[0..1].u_cg_entry``
     - 2 x 35
     - ``sym_ready`` and that entry's write pointer (superset, ``sym_valid`` kept in the load)
     - 0.164 each
   * - ``u_ingest.u_cg_word1``, ``u_cg_word2``
     - 18, 18
     - Take of configuration word 1 or 2
     - 0.0001
   * - ``u_ingest.u_cg_beats``
     - 32
     - Burst allocated, beat count pending, or reset not yet done
     - 0.0002
   * - ``u_bank_switch.u_cg_capture_<macro>``
     - 24 to 64 each, 368 in all
     - Registered read enable of that macro, one cycle later
     - 0.21 to 0.49
   * - ``u_bank_switch.u_cg_<macro>_addr``
     - 9 each (``sym0``, ``sym1``, ``xdd0``, ``xdd1``, ``fmd``)
     - Access to that macro
     - 0.27 to 0.49
   * - ``u_bank_switch.u_cg_sym_din``, ``u_cg_dex_din``, ``u_cg_xdd_din``, ``u_cg_xdi_write``,
       ``u_cg_fmd_din``, ``u_cg_fmc_din``
     - 32, 32, 40, 33, 56, 64
     - Write to either macro of the bank pair, or to the metric store
     - 0.04 to 0.49
   * - ``u_decoder.u_wrap.u_cg_ring_0``, ``u_cg_ring_1``
     - 256 each
     - End of a recursion of that context
     - 0.0010
   * - ``u_decoder.u_readout.entries[0..3].u_cg_entry``
     - 4 x 32
     - Push into that entry, or a pop
     - 0.003
   * - ``u_decoder.u_cg_config``, ``u_decoder.u_interleaver.u_cg_config``,
       ``u_detector.u_cg_config``
     - 20, 55, 31
     - Pass launch
     - 0.0005
   * - ``u_decoder.u_cg_write``, ``u_decoder.u_cg_fmc_wdata``
     - 82, 64
     - Write stage of the backward recursion, FMC write
     - 0.49
   * - ``u_detector.u_cg_stored_forward``, ``u_cg_even_forward``, ``u_cg_recompute_low``,
       ``u_cg_fmd_wdata``, ``u_pack.u_cg_write``
     - 64, 64, 36, 56, 41
     - Their step of the forward store or backward recompute
     - 0.25
   * - ``u_detector.u_cg_output_forward``, ``u_cg_recompute_branch``, ``u_cg_symbol_word``
     - 72, 72, 32
     - Their step of the backward recompute or symbol read
     - 0.50

Of 5,263 flops, 3,083 sit behind these gates, 1,905 behind ``u_cg_det`` and ``u_cg_dec`` alone,
and 275 on the free clocks. Groups that load in most cycles are left ungated: the DEX and XDI
read addresses (57% and 91%), the FMC address, the detector and decoder recursion registers,
and the token shift registers of the detector. The ingest start set (52 flops) is left ungated
because its exact load condition runs through a dozen gate levels and its only short superset
from registers is true in half of the cycles.

6. Resets
=========

Each reset port passes through ``reset_sync``, which asserts asynchronously and releases after
two edges of its own domain's clock. With ``test_mode`` = 1 the port itself bypasses the
synchronizer. The output FIFO is flushed by either reset. Its pointers have no asynchronous
clear, and each side learns of the other side's reset through a synchronizer, so neither side
reads a pointer that the other is resetting. The following rules hold, with Fc and Fs the core
and switch domains in reset.

::

   hold_c = Fc | sync(Fs)          hold_s = Fs | sync(Fc)
   pushes are taken only when !hold_c and !sync(hold_s)
   pops happen only when !hold_s, and while hold_s the read pointer follows sync(wr_ptr)
   wr_ptr := 0 when Fc & sync(Fs),  rd_ptr := 0 when Fs & sync(Fc)

The pointers are therefore cleared only while both resets are low, as at power-up. The shortest
reset pulse and the power-up sequence that these rules need, and what a reset of either domain
alone does at the ports, are given in the interface specification, section 8.

7. Scan
=======

The block has full scan with eight chains, stitched by placement. Chains 0 to 6 hold
``clk_core`` registers and chain 7 holds ``clk_sw`` registers, so no chain crosses a clock
domain. Every register is mapped to ``sg13g2_dfrbpq_1`` in synthesis and replaced by its scan
twin ``sg13g2_sdfrbpq_1`` in the scan stage. ``scan_en`` drives the scan enables and the test
enable of both clock gates. ``test_mode`` makes the reset ports bypass their synchronizers. The
chains shift at 25 MHz in the shift mode of section 5.2.

8. Floorplan
============

8.1 Outline
-----------

The die is a 1.6:1 rectangle whose area is fixed by 52% utilization. Utilization counts the
standard cells at placement start and the macros, over the core less the keep-out notch, with
padding not counted. The floorplan script, ``flow/floorplan.tcl``, takes the cell area Ac from
the synthesized netlist as placement will start with it. Each register counts at the area of its
scan twin, which the scan stage puts in its place, and each tie cell counts once for every load,
because the tie repair before placement gives every load a tie cell of its own. With macro area
Am, die width W, die height H and core margins mx and my, the script solves the following
equation for H.

::

   W = 1.6 H
   (W - 2 mx) (H - 2 my) - (W / 5 - mx) (H / 5 - my) = (Ac + Am) / 0.52

The second product is the part of the notch that lies inside the core. The margins are
mx = 6.72 um (14 sites) and my = 7.56 um (2 rows), so every track grid and the reserved Metal5
tracks start at the core origin. The core height H - 2 my is then rounded to the nearest whole
number of rows of 3.78 um, and the core width, 1.6 times the rounded die height less 2 mx, to the
nearest whole number of sites of 0.48 um. The notch's west and south edges lie at four fifths of
the die width and height, moved down onto the site and row grid. The script reports the
utilization over the rounded core less the notch, which moves off 52% by a small amount in
either direction.

The RTL is frozen at commit b5ae10e, with PHASE_STATES = 8, and the outline is fixed by applying
the equation to that netlist. The following table gives the figures, which run r06 measured. The
outline is the same as that of run r03 (commit 407404f), whose netlist had 165 cells fewer. The
area at placement start exceeds the synthesized area by the scan flops and the tie cells that the
flow adds before placement. ``flow/config.mk`` holds the frozen die as ``DIE_WIDTH`` and
``DIE_HEIGHT``, and the floorplan is built at that outline from then on. Through release 1.1
the floorplan check required the utilization at placement start to lie within 0.5 points of
52%, so an RTL change that moved the cell area further than that failed it.

Release 2.0 keeps this outline, so that the block stays a drop-in for the chip's floorplan, and
its utilization follows the gated netlist. The clock gates replace about 4,000 enable
multiplexers and merged cells, and the netlist starts placement at 51.14% (37,970 cells after
synthesis), 0.86 points below 52% and outside the band of 52 +- 0.5 that the check held
before. The check now holds the utilization at placement start within 0.5 points of 51.1%, the
figure of the gated netlist, which ``flow/config.mk`` sets as ``PLACE_START_UTILIZATION``.
Release 2.1's netlist (38,883 cells after synthesis) starts placement at 51.50%, inside that
band.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Standard cells after synthesis
     - 42,149
   * - Standard-cell area after synthesis
     - 583,431 um2
   * - Standard-cell area Ac at placement start
     - 702,311 um2
   * - Macro area Am
     - 1,079,824 um2
   * - Die
     - 2,407.20 x 1,504.44 um (ratio 1.6001)
   * - Core
     - 2,393.76 x 1,489.32 um (394 rows)
   * - Notch
     - 481.44 x 302.40 um
   * - Core less the notch
     - 3,425,108 um2
   * - Utilization at placement start
     - 52.03%

8.2 Notch
---------

A notch of one fifth of the width by one fifth of the height is kept out at the north-east
corner for the chip's process and temperature monitor. It holds no cells, no wire or via on any
layer and no grid. A hard placement blockage and an obstruction on every routing and cut layer
keep it clear.

8.3 Macro Rows
--------------

The macros are 5,440 um wide in total and the north edge is shortened by the notch, so they sit
in the three rows of the following table. Context 0 lies along the north inner row and context 1
mirrors it along the south row at the same x positions, so the bank switch paths of both
contexts are alike.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Row
     - Orientation
     - Macros, west to east
   * - North outer, at the top edge, west of the notch
     - R0, pins south
     - ``u_fmd``, ``u_fmc``
   * - North inner, full width, top below the notch
     - R0, pins south
     - ``u_sym0``, ``u_dex0``, ``u_xdd0``, ``u_xdi0``
   * - South, at the bottom edge
     - MX, pins north
     - ``u_sym1``, ``u_dex1``, ``u_xdd1``, ``u_xdi1``

Every macro has a halo of 20 um. The north inner row's top lies 20 um below the notch, and the
channel between it and the north outer row (123.5 um on the frozen outline, 100 um at least) holds
the metric stores' capture registers. The metric store buses reach the engines through corridors
of 70.08 um (70 um rounded up to whole sites) between the north inner macros, under ``u_fmd``
and ``u_fmc``, which hard placement blockages keep free of cells. The gaps of the south row carry
soft blockages, so that logic does not crowd their mouths. Metal5 runs east-west and the macros
block Metal1 to Metal4, so no wire crosses a macro row north to south.

The detector occupies the west half of the band between the north inner and south rows and the
decoder the east half. On the r03 outline the band spans y = 227.3 um to 962.3 um (735.0 um) at
its narrowest, between the two-port macros. Ingest sits at the west edge between ``u_sym0`` and
``u_sym1``, and the output FIFO at the east edge below the notch.

8.4 Pins
--------

The pins are placed on the edges of the following table, in the order of
``flow/pin_order.cfg``, eight tracks apart.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Edge
     - Layer
     - Pins
   * - West
     - Metal3
     - ``sym_*``, ``clk_core`` and ``rst_core_n``, centred at mid-height
   * - East
     - Metal3
     - ``dec_*``, ``clk_sw`` and ``rst_sw_n``, centred at mid-height, below the notch
   * - South
     - Metal4
     - ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``, at the east end

9. Power Grid and Payload Rules
===============================

The grid carries VDD and VSS on Metal5 and TopMetal1, with the cell rails on Metal1, and is
described in the Situla-IDD Power Grid document. The payload's manufacturability rules are
applied by script to the installed kit as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Application
   * - Clock nets above the last buffer before the flops route on Metal4 and Metal5 only
     - Clock tree routing layers restricted to Metal4 and Metal5
   * - One site of padding on each side of every cell with five or more signal pins, scan flops
       and clock gates included
     - Padding set before every legalization
   * - One Metal5 track in four, across the whole block, is reserved for the chip's telemetry
       and reset routing
     - Routing blockages one track wide on every fourth Metal5 track from the core origin.
       Metal5 grid straps are at most 1.0 um wide and lie between reserved tracks.
   * - TopMetal2 belongs to the chip
     - No wire, via or pin of the block on TopMetal2. Signals use Metal1 to Metal5.

Each Metal1 rail is stacked to Metal4 under a TopMetal1 strap and jogged on Metal4 to a Metal5
pad between reserved tracks, because a TopVia1 pad on the rail itself cannot clear the reserved
tracks for most rails. The chip feeds the block only where its TopMetal2 straps cross the block's
TopMetal1 straps, and the static drop must stay within 3% per rail.

10. Checks
==========

Besides the sign-off command, the project's own checks of the following table measure the
floorplan and payload rules.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Check
     - Measures
     - On
   * - Grid check (``scripts/check_grid.tcl``)
     - Rail stacks of both nets, Metal5 grid clear of the reserved tracks, notch clear of the
       grid, nothing on TopMetal2, grid connectivity
     - Grid stage and routed design
   * - Floorplan check (``make check_floorplan``)
     - Utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers
       against the floorplan and scan targets
     - Placed design, in CI
   * - Routed rule checks
     - Non-leaf clock wire on Metal4 and Metal5 only, no block wire on a reserved track,
       padding intact, notch clear
     - Routed design
   * - Scan shift simulation
     - A pattern shifted through every chain
     - Netlist with chains
   * - Four-state check (``scripts/xcheck.sh``)
     - No control output unknown after reset, in Icarus
     - RTL

11. Verification
================

The self-checking testbench ``tb/situla_idd_tb.sv`` is written from the interface specification.
It compares every east beat against the reference model's expected outputs in
``tests/cases/`` and checks every beat for arrival order and framing. It also holds the block to
two timing rules. At one beat per 8 cycles with ``dec_ready`` at 1, a symbol beat may wait at
most 4 cycles for ``sym_ready``, because at that rate the writes of a loading burst never catch
up with the backward reads (section 3.2). This is checked in the ``workload`` and ``latency``
runs, the first pass of ``rates`` and the second pass of ``mixed``. In the ``latency`` run the
latency of every decoded burst must lie within 16 cycles of the first burst's, because a burst
closed before its first pass may start runs no pass and delays nothing. The runs, selected by
``+test=NAME``, are listed in the following table. ``+next_case=NAME`` plays a second case after
the run's own, at the run's last pace.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - Stimulus
     - Verifies
   * - ``workload``
     - Ten bursts of N = 512, rate 1/2, ITER 6, one beat per 8 cycles, ``dec_ready`` at 1
     - Decoded words, ``FIGURE cycles_per_burst``, the activity window for power
   * - ``fast``
     - The workload at one beat per cycle
     - Decoded words and throughput at the full port rate
   * - ``latency``
     - At one beat per 8 cycles, a lone burst of N = 512, rate 1/2, ITER 6, beats outside any
       burst for longer than its latency, and a second lone burst. A tail follows: a burst
       closed by a configuration word one beat before its first pass may start, two bursts
       closed by start markers on configuration words 1 and 2, and a start beat that carries
       the end marker.
     - ``FIGURE latency_cycles`` from the first burst, the latency of every decoded burst, the
       closing codes CFG, OPEN and SHORT
   * - ``rates``
     - Rate codes 0 to 4, then eleven low-SNR bursts (0 to 3 dB) with PEN 0 to 63, ITER 1 to 15
       and padding bits, at one beat per 8 cycles and then one per cycle, then the ``clean``
       case (``+next_case=clean``) of noiseless bursts of every rate at levels up to full scale
     - Puncturing, coded-bit order and padding of every rate, detector and decoder metrics over
       the penalty and iteration ranges. In the ``clean`` case the generator asserts that every
       burst decodes to the bits sent, couple 0 included.
   * - ``mixed``
     - Mixed lengths and iteration counts, N = 48 with pi(0) = 1, at one beat per cycle and then
       one per 8 cycles
     - Context reuse, arrival order, A/B swaps and natural-order readout
   * - ``malformed``
     - Stray beats with every flag combination but the start marker, and bursts closed with
       every error code, at one beat per cycle and then one per 1 to 12 cycles, then the
       ``padding`` case (``+next_case=padding``)
     - Status words, discarded beats, recovery after each error, PARAM for a length that is
       not a multiple of 4 (section 11.2)
   * - ``backpressure``
     - Short bursts at one beat per 1 to 12 cycles, ``dec_ready`` low for thousands of cycles
       and at random
     - Beats held and released without loss
   * - ``reset_core_load``
     - ``rst_core_n`` alone while bursts load and decode
     - Core reset, access on both ports in the first cycle after it
   * - ``reset_core_delivery``
     - ``rst_core_n`` alone with a burst on the east port, ``dec_ready`` low through the reset
       and high from the release
     - Held word taken in the first cycle after the release, abort status word, framing after
       the reset
   * - ``reset_switch_load``
     - ``rst_sw_n`` alone twice while bursts load and decode, first while burst 1 loads into a
       free context at one beat per cycle
     - West beat taken in the first cycle after the release, kept bursts delivered after the
       reset
   * - ``reset_switch_delivery``
     - ``rst_sw_n`` alone with a burst on the east port
     - Dropped burst, framing after the reset
   * - ``fifo_full``
     - Complete bursts in the FIFO behind ``dec_ready`` = 0, then ``rst_sw_n`` alone
     - FIFO flush of complete bursts, later bursts delivered

The source pause testbench ``tb/pause_tb.sv`` (``make pause_bench``) drives the block from its
own cases in ``tests/cases/``, at one beat per 8 cycles with ``dec_ready`` at 1, except that the source of the
second burst stops or slows down within it. It compares every east beat with the model's and
fails a run when the first burst's status word comes more than 25,600 cycles after that burst's
last symbol beat. ``tb/pause_run.sh`` builds it with the bank switch assertion enabled, and CI
and ``make signoff`` run it. The sign-off's coverage and mutant checks count its runs beside
those of the top-level bench. At a release they count the top-level bench alone, which never
makes a pass yield and still covers 98.8% of the lines and 96.6% of the branches. The runs,
selected by ``+case``, ``+resume`` and ``+pace``, are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Stimulus
     - Verifies
   * - ``pause``, resume 100,000
     - A burst of N = 512, rate 1/2, ITER 4, then one of ITER 2 whose source stops after 460
       of its 512 symbol beats and resumes 100,000 cycles after the first burst's last symbol
       beat
     - Latency of the first burst while the second burst's load stays open, both bursts'
       words
   * - ``pause_open``, resume 8,000
     - The same pause, ended by the start beat of a burst of N = 48, which closes the paused
       burst with OPEN while its first pass has yielded
     - Status word alone for the closed burst, the next burst decoded
   * - ``pause_open``, resume 100,000
     - The same, with the close while the paused burst's first pass runs again and waits,
       after the first burst's last detector pass
     - As above
   * - ``pace``, pace 14, 28 and 39
     - A burst of N = 512, rate 1/2, ITER 6, then one of ITER 2 whose symbol beats come one per
       14, 28 or 39 cycles
     - Latency of the first burst behind a slow load. Pace 14 gives the longest of the RTL
       over every pace from 8 to 64 (24,904 cycles), and pace 39 that of the schedule
       simulation with the budget's fills (section 3.5).

The unit testbenches in ``tb/unit/`` compare the detector and the decoder with the model's bank
images after every pass (Situla-IDD Reference Model, section 4), and run the output path with
both clocks through pushes, backpressure and each reset alone. The bank
switch assertion checks that no context is held by both engines. The model's own checks are
described in the Situla-IDD Reference Model, section 7.

11.1 First Cycle after a Reset
------------------------------

Each reset alone strikes in mid-traffic, and both ports are accessed in the first cycle after
its release. In the four ``reset_*`` runs the bench offers a west beat and holds ``dec_ready``
at 1 at the first edge of each clock after the release, and it fails the run when either is
missing. The outcomes checked from that cycle on are given in the following table, with the
cycle seen in the runs.

.. list-table::
   :header-rows: 1
   :widths: 12 8 24 38 18

   * - Reset
     - Port
     - Runs
     - Outcome checked
     - Seen
   * - ``rst_core_n``
     - West
     - ``reset_core_load``, ``reset_core_delivery``
     - The resent start beat, on offer from the release, is taken by the fourth ``clk_core``
       edge, because ``sym_ready`` rises within three cycles. Its burst decodes intact.
     - Taken at edge 4
   * - ``rst_core_n``
     - East
     - ``reset_core_delivery``
     - The word held through the reset is taken at the first ``clk_sw`` edge, the abort status
       word follows, and the next burst opens with ``dec_sob``.
     - Taken at edge 1
   * - ``rst_sw_n``
     - West
     - ``reset_switch_load``
     - With burst 1 loading into a free context, the beat offered in the first ``clk_core``
       cycle is taken at that edge.
     - Taken at edge 1
   * - ``rst_sw_n``
     - East
     - ``reset_switch_load``, ``reset_switch_delivery``
     - ``dec_valid`` is 0 during the reset, and the first word after the release has ``dec_sob``
       at 1 and belongs to a burst that may come first.
     - ``dec_valid`` 0 at edge 1

In ``reset_core_load`` the east port presents no word at the first ``clk_sw`` edge, so that run
checks only that the next burst opens with ``dec_sob``. A word lost in the first cycle after
``rst_core_n`` is caught first by the hold rule of the interface specification, section 3.

11.2 Equivalent Mutants
-----------------------

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic. On the
RTL of release 2.1 the six in the following table pass every bench run, at the same sites as in
release 2.0, where mutant 93 was numbered 92 and mutant 108 was numbered 106. None of them can
change an output of the block. On release 2.0's RTL each was built into a copy of the RTL
exactly as the check changes its netlist, compiled with the bench by Verilator as the
sign-off's bench is, with the kit's SRAM views, and run through all twelve bench runs with the
sign-off's seeds. Every macro access, the FMD macro's address pins, every east word,
``sym_ready``, the detector's outputs and the readout's output word and valid were traced in
every cycle and compared with the unchanged design's traces. The bench logs of the unchanged
copy matched the sign-off's own unmutated runs line for line apart from their times. The traces
of each mutant matched except where the following table says. On release 2.1's RTL the traces
were not taken again. Its reference symbol, correlation and yield leave the reasons of the table
true, and mutant 91's path is now reached by legal bursts, as its row says.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant, as the check prints it
     - Reason it is equivalent
   * - 25, ``rtl/clock_gate.v:13``, test enable stuck at 1 at pin SCE of ``u_cg_det.u_cell``
     - The check prints the net under the name
       ``u_decoder.u_readout.entries[0].u_cg_entry.test_enable``, one of the names of the
       single ``scan_en`` net that drives every test enable. The pin changed is SCE of
       ``u_cg_det``. The detector clock then runs while the detector is idle. The gates inside
       the detector take a launch or a pipeline token as enable, and both are 0 whenever
       ``u_cg_det`` would be closed, because its enable holds ``det_start`` and ``busy`` and
       the tokens have left the pipeline before ``busy`` falls. Their groups stay closed.
       Every other detector register either loads under a launch, an issued symbol or a
       token, or is a pipeline stage that is read only under a token and is refilled before
       the next pass uses it. In the workload run the detector clock had 10,664 more edges
       than in the unchanged design, and ``u_cg_even_forward`` and ``u_cg_output_forward``
       the same edges. The traces matched in every cycle.
   * - 30, ``rtl/detector.v:557``, ``fmd_addr[0]`` inverted in ``store_beat <= 9'd0``
     - The bit inverts when a pass is launched. No forward metric access is pending then, so
       ``fmd_en`` stays 0 until the first store, whose edge loads ``fmd_addr`` again and
       raises ``fmd_en``. The bank switch's FMD address register loads only through
       ``u_cg_fmd_addr``, whose enable is the detector's ``fmd_en``, so the wrong address
       never leaves the detector. The traces differed only in the detector's ``fmd_addr``, in
       81 to 1,085 cycles per run, all with ``fmd_en`` at 0. The FMD macro's address pins
       matched in every cycle.
   * - 31, ``rtl/detector.v:593``, ``token_backward[8]`` stuck at 1 in ``recompute_second``
     - The mutant also opens ``u_cg_even_forward`` and ``u_cg_output_forward`` on even
       symbols of the forward recursion and loads ``even_forward`` and ``output_forward``
       there. Forward symbols write no DEX word. In the backward recursion the symbols of a
       beat follow each other, odd then even. One stage ahead of the output stage, the even
       symbol loads ``even_forward`` and ``output_forward`` for the odd symbol's read, and
       one cycle later it copies ``even_forward`` into ``output_forward`` for its own read.
       Within a pass every forward symbol precedes the backward ones, and the next pass is
       launched only after the last backward symbol has left the pipeline, so no forward load
       falls between such a load and its read. A yielded pass drains its forward symbols
       before busy falls, so this holds after a yield too. In the workload run each of the
       two gates opened 30,720 more times, all on forward symbols. The traces matched in every
       cycle.
   * - 91, ``rtl/detector_cursor.v:210``, ``backward0_pad`` stuck at 0 in ``backward0_enters``
     - It acts only on a backward symbol whose two bits are both padding and whose padding
       position equals the last kept bit of the padding couple. That needs three padding
       bits at a phase without parity, which RATE 4 with N = 8 mod 12 gives (N = 8, 20, 32,
       44 and so on), and the ``clean`` case sends N = 8 and 32 at RATE 4. The extra XDD read
       then feeds only the padding bits, whose priors are forced to 0, and the next symbol
       reads its own couple afresh. In release 2.0, where no legal length reached the path,
       the traces matched.
   * - 93, ``rtl/detector_cursor.v:173``, ``forward1_position == 2'd0`` stuck at 1 in
       ``forward1_starts``
     - The forward recursion then reads the XDD word of bit 1's couple for every symbol, not
       only when bit 1 starts a couple. Such a read repeats the address of the read before it,
       and no unit writes the context's XDD bank while the detector holds the context, so the
       same word arrives. The traces held 70,951 extra XDD reads, each with the address of the
       read before it on the same macro, and matched otherwise, read data included.
   * - 108, ``rtl/detector.v:119``, ``phase == GAP`` stuck at 1 in ``enter_backward``
     - ``gap_count`` is written only in the GAP state and on entry to it, and it holds 0 from
       reset or 3 after a pass anywhere else. It is therefore 2 only in GAP. The traces
       matched in every cycle.

Mutants 91, 93 and 108 were numbered 91, 93 and 105 in release 1.1. The register clock gates
leave their logic as it was: ``detector_cursor`` has no gate, and ``gap_count`` and the
detector's control registers are not behind a gate of their own.

The ``padding`` case sends RATE 3 with N = 46 and RATE 4 with N = 39, lengths that are not a
multiple of 4 and would end with three padding bits, each followed by a legal length (N = 48,
two padding bits), all with ITER 3. The ``malformed`` run plays it after its own case. It holds
the length check, which ingest applies before any pass.

Mutant 25 is specific to the gate of the detector. The same stuck-at on pin SCE of the
readout's entry 0 gate is not equivalent, because entry 0 then loads the word behind it while
a word waits. In a copy with that change the ``backpressure`` run failed on word 1 of case
burst 5.

The verdict on mutant 108 depends on the proof that sets a passing mutant aside when it changes
only idle RAM pins or unused reads. That proof runs under a fixed limit of 16 s of CPU, which
``patience`` does not change, and the bench's seeds are fixed, so the runs themselves repeat
exactly. In release 1.1, as mutant 105, it was counted a survivor in runs r07 and r09, and set
aside in run r08 and in nine repeated checks, where its proof used 8.1 s of CPU unloaded and
9.9 to 10.4 s beside memory-bound cores. On the present RTL the check counts it a survivor and
reads 27 of 30 over all modules and 17 of 20 in control logic (85%). When its proof ends in
time, mutant 108 is set aside and redrawn. Either way control logic stays above the bar of 14
of 20. Mutant 108 is equivalent, so no test can catch it, and the draw and the RTL stay as they
are. A control figure is quoted with the verdict of mutant 108.

11.3 Release 1.1 Cases
----------------------

In release 1.1 the testbench compares the LOWCONF field of every status word it takes with the
model's expected value, on its own and ahead of the comparison of the whole word, so a wrong
count fails the run with a message that names LOWCONF. The abort status word is held to
LOWCONF = 0. Each compared status word is printed, and the run ends with the number compared,
the smallest and largest LOWCONF of decoded bursts and the number at 63. A run also fails when
no status word was compared, or when that number differs from the bursts and abort status
words that came out.

The patched model writes LOWCONF into the expected outputs of every case. One case changes. The
second lone burst of the latency case (tag B1) is sent at Eb/N0 = 4.2 dB, so that a burst whose
status word is built while the detector is idle carries a count other than 0. It keeps N = 512,
rate 1/2 and ITER 6, so its latency check stands as before. The runs cover LOWCONF as the
following table gives, with the values that the model writes for PHASE_STATES 8.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Runs
     - LOWCONF
   * - ``workload``, ``fast``
     - 0 in all ten bursts. Both contexts are in flight, so final passes run while the other
       context loads or runs the detector.
   * - ``latency``
     - 0 for B0 and 7 for B1, each a lone burst. 0 for the four bursts closed with an error.
   * - ``rates``
     - 0 to 63 at both paces. Bursts C3, CA, CB, CC and CD saturate at 63.
   * - ``mixed``
     - 0, 1, 16 (N = 16, every couple) and 17
   * - ``malformed``
     - 0, 40 and 14 for the decoded bursts, 0 for the nine bursts closed with an error
   * - ``backpressure``, ``reset_core_load``, ``reset_switch_load``, ``fifo_full``
     - 0 to 51 (the short case), with each reset alone while bursts load and decode
   * - ``reset_core_delivery``, ``reset_switch_delivery``
     - The values of the mixed case, and 0 in the abort status word after the core reset

Couples whose smaller magnitude is exactly 16 occur in the cases with that difference at -16
and at +16. A window that admits -16, admits +16 or stops at 15 changes the LOWCONF of 6 to 11
of the 47 decoded bursts in the model, so the edges of the margin test are exercised on both
sides.

12. Changes after the RTL Freeze
================================

The RTL of release 1.0 was frozen at commit ``b5ae10e``. Each later change to ``rtl/`` is listed
here with its reason.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Release
     - Change
     - Reason
   * - 2.0
     - LOWCONF (section 2.7) folded into ``burst_ctrl``, ``decoder``, ``decoder_app`` and
       ``situla_idd``: the low-margin flag, the 6-bit count cleared when a final pass starts, and
       the status word's bits [15:10]. The model and the top-level bench carry the same change,
       and the model writes the test cases again.
     - Release 1.1 added LOWCONF by a functional ECO whose source change was a patch. Release
       2.0 is a full re-implementation, so the change joins the sources. The cases that the
       model writes are equal to release 1.1's.
   * - 2.0
     - Register clock gates of section 5.5 in ``out_fifo``, ``out_port``, ``burst_ctrl``,
       ``ingest``, ``bank_switch``, ``decoder``, ``decoder_readout``, ``decoder_wrap``,
       ``interleaver``, ``detector`` and ``detector_pack``, with ``scan_en`` brought into those
       units. Gated registers drop their enable multiplexers, and a few enables are registered
       a cycle ahead (``slot_event``, ``beats_pending``, ``reset_done`` and the bank switch's
       read-arrival flags).
     - Power. The baseline run r13 measured 89.839 mW on the workload against at most 81.0 mW,
       with 30.9 mW in registers that clock in every cycle, and predicted 17 mW from gating the
       groups that load in a minority of cycles ("Run Record: r13, Release 2.0 Baseline").
   * - 2.1
     - Symbol 0 of a burst is the phase reference and the coded bits start at symbol 1
       (interface specification, section 4.4). ``detector_cursor`` marks the reference symbol's
       bits as padding in both recursions and drops Y1 and Y2 of couple 0 at RATE 0, and
       ``ingest`` counts BEATS with the reference's two bits. The model carries the same change.
     - The phase before symbol 0 is unknown, so symbol 0 carried no channel information, and
       couple 0, sent there, rested on the code alone. Noiseless bursts then lost couple 0 in up
       to a third of short bursts at RATE 4 and ITER 1, and at RATE 4 and N = 8 two information
       words could give the same symbols.
   * - 2.1
     - The correlation of section 2.2 in ``detector_branch`` is raw(s) less the largest raw
       value, floored at -62, in place of raw(s) clamped to -31 to 31. The products and the
       choice of the best state move into the unit's first stage in place of its sample
       register, and ``correlation`` carries corr + 62 in the same 6 bits. The model carries
       the same change and writes the test cases again.
     - Samples near full scale decoded wrongly at PHASE_STATES 8. From an amplitude of about
       62 the aligned state clamped at 31, and from about 90 its two neighbours did too, so
       the detector could no longer tell the carrier phase from its neighbours. A noiseless
       burst at amplitude 127 lost about half its bits.
   * - 2.1
     - The yield of section 3.3 in ``detector`` (state ``ABANDON``, input ``yield_request``,
       output ``abandoned``), ``burst_ctrl`` (the registered request ``det_yield``, and a
       yielded pass left uncounted) and ``situla_idd``. The schedule simulation carries the same
       rule.
     - A first pass that started early waited beat by beat while its load was open and kept
       the detector from the older burst. A source that paused within a burst held the older
       burst's status word for the length of the pause, and a source slower than one beat per
       8 cycles delayed it past the latency limit (section 3.5). The workload and latency
       figures do not change.

