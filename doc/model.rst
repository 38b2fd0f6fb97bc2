..
   ==========================================================================
   model.rst
   Reference model, test cases and schedule figures
   ==========================================================================

==================================
Situla-IDD Reference Model
==================================

1. Function
===========

The reference model in ``model/`` computes, bit for bit, what the block computes for every burst
that closes without an error. It covers the duo-binary circular encoder, the interleaver, the
puncturing and coded-bit order, a DQPSK channel with a carrier phase random walk and 8-bit I/Q
quantization, the phase-trellis detector, the max-log SISO and the iteration loop with its
readout. It also parses a west port stream the way ingest does, so that malformed bursts get the
status words the specification gives them. Every value is a Python integer. The channel is the
only floating-point step, and its output is quantized before the detector sees it.

The detector and the decoder follow the specification's order of computation. The detector
stores the forward metric normalized to state 0 once per beat and recomputes the even symbol's
forward vector from it in the backward recursion. The decoder stores the forward metric as the
clamped unsigned distance to the largest state, and the backward outputs use that stored value.
The wrap vectors, the 3/4 scaling, the clamps and the masked XDD writes are as specified.
PHASE_STATES 8 and 4 are both supported.

The model asserts the ranges on which the hardware's modulo arithmetic relies. Every stored
detector metric lies in -125 to 125 and every backward detector vector spreads over 63 or less.
Every decoder metric spread and every symbol extrinsic before scaling stays within 2047.

2. Files
========

The model consists of the files listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``coding.py``
     - Constituent trellis, circulation state, interleaver, puncturing, turbo encoder
   * - ``channel.py``
     - DQPSK modulator, phase walk, noise, quantizer, plain differential hard detector
   * - ``detector.py``
     - Detector pass with its FMD image and DEX words
   * - ``decoder.py``
     - Decoder pass (C2 then C1) with its FMC image, XDI and XDD writes and wrap vectors
   * - ``receiver.py``
     - Configuration words, iteration loop D1, C1 to DI, CI and the readout
   * - ``stream.py``
     - West and east line formats, ingest reference parser, status words
   * - ``gen_cases.py``
     - Writes the test cases into ``tests/cases/``
   * - ``dump_passes.py``
     - Bank images after every pass of one burst, for the unit testbenches
   * - ``schedule.py``
     - Cycle-by-cycle simulation of the pass schedule and the west port
   * - ``ber.py``
     - Bit error rate against Eb/N0
   * - ``walk.py``
     - Noiseless bursts under a slow phase walk, wrong bursts per walk and ITER
   * - ``selftest.py``
     - Checks of the model itself

Every script runs with Python 3.11 from the repository root, for example
``python3 model/gen_cases.py``. Only the standard library is used.

3. Test Cases
=============

``python3 model/gen_cases.py`` writes every case, or only those named on its command line. The
output is deterministic, because every case draws from a random generator with a fixed seed
named in ``SEEDS``. Each case gives three files in the line format of the specification: the
west beats (``NAME.in.hex``), the east beats for PHASE_STATES 8 (``NAME.out.hex``) and the east
beats for PHASE_STATES 4 (``NAME.ps4.out.hex``). Every file begins with a ``//`` line, which
``$readmemh`` skips in Icarus and Verilator, and ends with the line ``FFFFFFFFFF``. Beats outside
any burst carry the index of the burst before them, or 0 before the first.

The channel uses an amplitude of 40, a phase walk of 0.03 rad per symbol and a random initial
carrier phase. Every burst is sent at Eb/N0 = 5.5 dB with PEN = 12, except burst B1 of the
latency case, sent at 4.2 dB, the low-SNR bursts of the rates case, which carry their own
values, and the noiseless bursts of the clean case. Every interleaver table is checked to be a true permutation before use. The cases are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 13 87

   * - Case
     - Bursts
   * - workload
     - 10 bursts of N = 512, rate 1/2, ITER 6, tags A0 to A9, P0 to P3 = 369, 98, 400, 310
   * - latency
     - B0, a burst of N = 512, rate 1/2, ITER 6, then 3,300 beats outside any burst. B1, a
       burst of the same form, then 910 beats outside any burst. A tail of bursts that close without
       a pass: B2 (CFG, a configuration word in place of symbol beat 384 of 512), B3 and B4
       (OPEN, after one and two configuration words) and B5 (SHORT, a start beat with the end
       marker).
   * - rates
     - Rate codes 0 to 4 with N = 64, 96, 128, 200, 48 and ITER 3, 2, 3, 2, 3 (tags C0 to C4),
       then the eleven low-SNR bursts of the next table (tags C5 to CF)
   * - mixed
     - N = 512 ITER 6, N = 48 ITER 1 (P0 to P3 = 11, 24, 0, 24), N = 48 ITER 2, N = 256 ITER 3,
       N = 16 ITER 1, N = 48 ITER 1
   * - malformed
     - A stray beat, then OK, four stray beats with ``sym_sob`` = 0 and every combination of
       ``sym_cfg`` and ``sym_eob``, SHORT (end on beat 10 of 64), OPEN (12 of 48 beats), OK,
       LONG (two extra beats, the second with the end marker), CFG (configuration word after
       five symbol beats), PARAM (ITER = 0), PARAM (N = 28), CFG (start marker on a symbol beat,
       then beats of no burst), CFG (symbol beat after two configuration words), SHORT (end
       marker on configuration word 1), OK
   * - padding
     - PARAM (RATE 3, N = 46), OK (RATE 3, N = 48), PARAM (RATE 4, N = 39), OK (RATE 4, N = 48),
       all with ITER 3, tags 90 to 93. Each PARAM length would end with three padding bits, and
       each OK burst ends with two
   * - short
     - Eight bursts with N = 16, 24, 32, 40, 44, 48, 52, 64, mixed rates, ITER 1 or 2
   * - pause
     - N = 512 ITER 4 (tag 80), then N = 512 ITER 2 (tag 81), both rate 1/2. The pause
       testbench stops the source after symbol beat 459 of the second burst.
   * - pause_open
     - N = 512 ITER 4 (tag 82), then 460 of the 512 symbol beats of an N = 512 ITER 2 burst
       (tag 83), which the start beat of N = 48 ITER 2 (tag 84) closes with OPEN
   * - pace
     - N = 512 ITER 6 (tag 85), then N = 512 ITER 2 (tag 86), both rate 1/2, for the pause
       testbench's slow loads
   * - clean
     - 46 noiseless bursts without phase walk. Tags 5A: N = 16 at RATE 4 with ITER 1 and 2, two
       bursts of N = 8 at RATE 4 and ITER 6 whose information words differ only in couple 0,
       and N = 64 at RATE 0 and ITER 4 at amplitudes 60 and 127, all at carrier phase 0. Tags
       60 to 7D: three bursts of random length (8 to 64) per rate and ITER 1 or 2 at amplitude
       40. Tags 7E to 87: N = 64 at RATE 0 and 4, ITER 4, amplitudes 20, 40, 90, 100 and 127.
       The generator stops unless every burst decodes to the bits sent at PHASE_STATES 8.

The low-SNR bursts of the rates case use the values of the following table. They cover every
rate, PEN from 0 to 63 and ITER from 1 to 15, and four of them end with two or three padding
bits (C1, C3 and C4 end with two). Their decoded words keep many errors, so a small change in any detector
or decoder metric shows in them. The last column gives the decoded bit errors at PHASE_STATES 8,
as the generator prints them.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 16 16 18

   * - Tag
     - Rate
     - N
     - ITER
     - PEN
     - Eb/N0 (dB)
     - Padding bits
     - Bit errors
   * - C5
     - 3/4
     - 52
     - 2
     - 0
     - 2.0
     - 3
     - 20
   * - C6
     - 4/5
     - 44
     - 3
     - 63
     - 2.0
     - 0
     - 12
   * - C7
     - 6/7
     - 40
     - 1
     - 33
     - 1.0
     - 0
     - 18
   * - C8
     - 6/7
     - 32
     - 4
     - 1
     - 3.0
     - 3
     - 12
   * - C9
     - 4/5
     - 52
     - 2
     - 47
     - 1.5
     - 0
     - 16
   * - CA
     - 1/2
     - 128
     - 2
     - 32
     - 2.0
     - 0
     - 62
   * - CB
     - 2/3
     - 96
     - 3
     - 20
     - 1.0
     - 2
     - 50
   * - CC
     - 3/4
     - 64
     - 15
     - 5
     - 1.0
     - 3
     - 23
   * - CD
     - 1/2
     - 256
     - 1
     - 0
     - 0.0
     - 0
     - 157
   * - CE
     - 6/7
     - 16
     - 6
     - 62
     - 2.5
     - 0
     - 5
   * - CF
     - 3/4
     - 44
     - 8
     - 12
     - 1.5
     - 0
     - 12

The generator prints, per burst, the closing code, the number of hard-decision channel errors and
the decoded bit errors for both detector sizes. At PHASE_STATES 8 the bursts of the workload
case, burst B0 of the latency case and the N = 512 and N = 256 bursts of the mixed case have no
bit error, from 176 to 219 channel errors per N = 512 burst. B1 keeps 5 bit errors from 257
channel errors. Short bursts with ITER 1 or 2 and the low-SNR bursts keep errors too, and the
expected outputs contain them, because they are what the block computes.

4. Pass Images
==============

``python3 model/dump_passes.py --case NAME --burst K --out DIR`` runs burst K of a case (its
index in the case files) and writes the files listed below into DIR. The option ``--states 4``
selects PHASE_STATES 4. Every image holds 512 words in address order, one word a line in
hexadecimal with the most significant digit first, and words never written hold 0. The images
assume that every bank holds 0 before the burst's first pass and that the burst uses DIR = 0.
Pass PP counts from 00. Even passes are detector passes and odd passes are decoder passes, so
pass 2i - 2 is Di and pass 2i - 1 is Ci.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - File
     - Digits
     - Content
   * - ``config.txt``
     -
     - Configuration as ``key value`` lines (N, rate, ITER, PEN, tag, P0 to P3, BEATS, C1,
       C2, data words, PHASE_STATES and the three configuration words)
   * - ``sym.hex``
     - 8
     - Symbol bank, beat m at address m
   * - ``passPP_dex.hex``
     - 8
     - DEX after pass PP
   * - ``passPP_xdd.hex``
     - 8
     - XDD after pass PP, the decisions included after the final pass
   * - ``passPP_xdi.hex``
     - 8
     - XDI after pass PP, with the final C1 writing XDI like any other
   * - ``passPP_xdi_skip.hex``
     - 8
     - Final pass only, XDI with the final C1 writes left out
   * - ``passPP_fmd.hex``
     - 16
     - Detector passes, FMD after the pass
   * - ``passPP_fmc.hex``
     - 16
     - Decoder passes, FMC as C1 left it
   * - ``passPP_wrap.txt``
     -
     - Decoder passes, wrap vectors after the pass as four lines ``c2_alpha``, ``c2_beta``,
       ``c1_alpha``, ``c1_beta``, each with eight signed decimal values for states 0 to 7
   * - ``out.hex``
     - 10
     - The burst's east beats in the case line format, without the terminator

The specification lets the final C1 skip its XDI writes, so both XDI images are given for the
final pass.

5. Schedule
===========

``python3 model/schedule.py`` simulates the pass schedule cycle by cycle. It covers context
allocation, the next and current slots, load gating on the backward read address with
alternating DIR, the SYM port priority of detector reads, oldest-first engines, the lag rule,
the early start with per-beat waits, the final pass waiting for the output turn, and the
readout. The lag rule holds a first detector pass while an older current burst has completed
fewer than three passes (or fewer than all of its own, if it has only two). The early start lets
a first detector pass begin once 4 x loaded >= 3 x BEATS while an older burst still has a
detector pass to run, and at once otherwise. A first pass whose forward recursion waits for a
beat while an older burst is ready for the detector yields, drains for one detector fill and is
not counted, and it runs again from the start later. A detector pass takes 2S cycles plus one
fill after each recursion, a decoder pass 4N cycles plus one fill after each of its four
recursions, and the readout W cycles plus a fill. A symbol beat can be read by the detector two
cycles after its transfer. Status words are counted at their push into the FIFO, and the east
port adds a constant delay that cancels in the throughput figure. The simulation leaves out
error bursts, east port backpressure and resets. The options ``--fill``, ``--detector-fill``,
``--decoder-fill``, ``--readout-fill`` and ``--ingest-delay`` set the cycle counts, ``--lag``
sets the number of passes of the lag rule (3 by default, as specified, and 0 to remove the
rule), and ``--yield-wait`` the waits in a row after which a first pass yields (1 by default,
which is the specified yield at the first wait, and 0 to remove the yield). Each line of figures
also gives the number of yields. After the figures below the simulation prints those of the
paused and the slow load of the specification, section 3.5.

The figures below were measured for N = 512, rate 1/2 and ITER 6. Throughput is (t8 - t2) / 6
over 10 bursts, where tn is the status cycle of burst n, and the steady state is (t40 - t20) / 20
over 40 bursts. Latency runs from the last symbol beat of a single burst to its status word.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Command
     - Cycles per burst, 1 beat / 8 cycles
     - Steady state, 1 / 8
     - Cycles per burst, 1 beat / cycle
     - Latency, 1 / 8
     - Latency, 1 / cycle
   * - ``schedule.py`` (fills 40)
     - 13,326.0
     - 13,322.0
     - 13,326.0
     - 25,079
     - 25,081
   * - ``schedule.py --fill 20``
     - 12,846.0
     - 12,844.0
     - 12,846.0
     - 24,359
     - 24,361
   * - ``schedule.py --fill 8``
     - 12,558.0
     - 12,557.2
     - 12,558.0
     - 23,927
     - 23,929
   * - ``schedule.py --decoder-fill 8 --readout-fill 26``
     - 12,785.0
     - 12,782.5
     - 12,785.0
     - 24,297
     - 24,299
   * - ``schedule.py --lag 0 --yield-wait 0`` (neither the lag rule nor the yield)
     - 14,039.5
     - 14,039.5
     - 13,326.5
     - 25,079
     - 25,081
   * - ``schedule.py --lag 0`` (no lag rule)
     - 13,326.0
     - 13,322.0
     - 13,326.5
     - 25,079
     - 25,081

With the lag rule and 40-cycle fills the throughput is 13,326 cycles per burst at both source
rates, within the 13,500-cycle target. It equals the decoder's busy time per burst (six passes
of 2,208 cycles and a readout of 72, 13,320 cycles) within six cycles, so the decoder sets the
rate. No first pass yields in the first four rows.

The ``--lag 0 --yield-wait 0`` row is the schedule without the lag rule and without the yield.
It misses the target at one beat per 8 cycles by 539.5 cycles, because the oldest-first engine
rule alone keeps the two contexts one pass apart. Both contexts' next bursts then become
loadable within about 2,200 cycles of each other. The second of them waits on the west port for
the first to finish its 4,120-cycle load, and its early start comes about 1,500 cycles after its
context is freed, once per pair of bursts. The lag rule keeps the contexts three passes apart,
about 6,400 cycles, which is longer than a load. With the yield but without the lag rule
(``--lag 0``), one first pass yields at one beat per 8 cycles, in the run of 10 bursts and in
that of 40, and the throughput is that of the first row.

The single-burst latency is 25,079 cycles at one beat per 8 cycles and 25,081 cycles at one beat
per cycle, within the 25,600-cycle target. A lone burst starts its first forward recursion at
once, and the recursion waits beat by beat, so it ends with the load at either rate. At one beat
per cycle the detector's reads take the symbol bank on every second cycle, so the 512 symbol
beats take about 1,024 cycles to load.

6. Bit Error Rate
=================

``python3 model/ber.py`` decodes 120 bursts per point with N = 512, rate 1/2, PHASE_STATES 8,
PEN = 12 and the channel of the test cases, in four processes unless ``--jobs`` sets another
number. Eb/N0 is the energy per information bit over the noise density, which for this
configuration equals Es/N0 per DQPSK symbol, because 1,024 information bits travel in 1,024
symbols. The channel BER is that of a plain differential hard detector on the same samples. The
run ``python3 model/ber.py --jobs 5`` took 79 s, with other jobs loading the machine, and gave
the results below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Eb/N0 (dB)
     - Channel BER
     - BER, 1 iteration
     - BER, 6 iterations
     - FER, 6 iterations
   * - 4.0
     - 1.31e-01
     - 1.15e-01
     - 3.29e-02
     - 4.25e-01
   * - 4.5
     - 1.16e-01
     - 7.39e-02
     - 8.79e-04
     - 5.00e-02
   * - 5.0
     - 9.95e-02
     - 4.12e-02
     - 0
     - 0
   * - 5.5
     - 8.56e-02
     - 1.84e-02
     - 0
     - 0
   * - 6.0
     - 7.27e-02
     - 6.32e-03
     - 0
     - 0
   * - 7.0
     - 4.97e-02
     - 7.32e-04
     - 0
     - 0

A zero means no error in 122,880 bits. PHASE_STATES 4 decodes far worse in this channel
(``python3 model/ber.py --states 4 --bursts 40 --points 5.0,6.0,7.0,9.0`` gave a frame error rate
of 0.325 at 9 dB after 6 iterations). With four states a state step equals a quarter turn, so a
carrier midway between two states makes the symbol values d and d + 1 equally likely at no
penalty. Without phase walk, a burst whose carrier rests within 0.04 rad of the midpoint
between two states (pi/4) loses about a quarter of its bits even after 6 iterations.

``python3 model/walk.py`` sends noiseless bursts through the same channel with a carrier phase
walk and decodes each at ITER 1, 2, 4 and 6. Every burst draws its N (a multiple of 4 from 8 to
512, not a multiple of 7), interleaver parameters that give a permutation, tag, information
bits and phase before symbol 0 (uniform over the circle) from a generator seeded by its walk and
index, at RATE 0, PEN 12 and amplitude 40. The script prints the bursts with at least one wrong
information bit for each walk and ITER, then each wrong burst with its start phase and its
distance from the nearest midpoint between two of the eight phase states. The table gives its
default sweep, 15,000 bursts per walk, which took about 90 minutes in 14 processes. A burst
depends only on its walk and index, so the sweep may run in parts, such as
``python3 model/walk.py --jobs 14 --fast ""`` and ``python3 model/walk.py --jobs 14 --slow ""``,
which draw the bursts of one whole run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Walk (rad per symbol)
     - ITER 1
     - ITER 2
     - ITER 4
     - ITER 6
   * - 0.001
     - 11
     - 4
     - 4
     - 3
   * - 0.002
     - 27
     - 7
     - 1
     - 0
   * - 0.003
     - 9
     - 3
     - 0
     - 0
   * - 0.005
     - 6
     - 1
     - 0
     - 0
   * - 0.01
     - 1
     - 0
     - 0
     - 0
   * - 0.02, 0.03, 0.04
     - 0
     - 0
     - 0
     - 0

Three of the wrong bursts at 0.001 rad per symbol (N = 464, 408 and 480) kept 147 to 173 wrong
bits at every ITER; the interface specification, section 4.5, states what the sweep gives for
the block.

At the higher rates the same draws, 1,000 bursts per walk, were sent as
``python3 model/walk.py --rate R --slow 0.002,0.005 --slow-bursts 1000 --fast-bursts 1000
--jobs 14`` (182 to 225 s a rate). The table gives the bursts with a wrong information bit at
ITER 1 and at ITER 6.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - RATE (code rate)
     - 0.002
     - 0.005
     - 0.01
     - 0.02
     - 0.03
     - 0.04
   * - 1 (2/3)
     - 4 / 1
     - 6 / 2
     - 2 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - 2 (3/4)
     - 4 / 3
     - 24 / 12
     - 23 / 11
     - 5 / 2
     - 3 / 1
     - 1 / 0
   * - 3 (4/5)
     - 4 / 4
     - 39 / 23
     - 37 / 13
     - 16 / 4
     - 7 / 3
     - 6 / 1
   * - 4 (6/7)
     - 4 / 4
     - 44 / 40
     - 67 / 45
     - 53 / 17
     - 35 / 9
     - 25 / 3

Column heads are walks in rad per symbol, and each cell gives ITER 1 / ITER 6. At these rates
the wrong bursts started anywhere up to 22.3 degrees from a midpoint, that is at any phase.

7. Self-Test
============

``python3 model/selftest.py`` prints one line per check and exits non-zero if any fails. It
checks the trellis and the circulation state, the interleaver example N = 48 (pi(0) to pi(3) =
1, 12, 23, 34), that every interleaver table in the generator is a permutation, the detector and
the SISO against enumeration of every path on short blocks, the signs of noiseless detector
extrinsics, a decoder pass on clean channel values, an error-free round trip at N = 512 for both
detector sizes, the status word layout, the closing codes of the malformed case, and that the
files in ``tests/cases/`` equal a fresh run of the generator.
