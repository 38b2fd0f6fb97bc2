..
   ==========================================================================
   interface.rst
   Ports, stream formats, errors, ordering and resets
   ==========================================================================

=====================================
Situla-IDD Interface Specification
=====================================

1. Overview
===========

Situla-IDD takes DQPSK return-link bursts on its west port and delivers their decoded bits on
its east port. The west port runs on ``clk_core`` (116 MHz) and the east port on ``clk_sw``
(100 MHz), which is asynchronous to it. Each burst carries its own configuration in three words
at its start. The block has no register bus, and none of its state can be read or written
other than through these two streams and the test ports.

Bursts leave the east port in the order in which their start beats arrived, whether they
decoded or closed with an error. Every burst leaves exactly one status word, unless a reset cuts
it. The decoded bits depend on the detector parameter PHASE_STATES, which is 8 in this block.

2. Ports
========

The block has the ports listed in the following table. Every port is active high except the two
resets.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 116 MHz (8.62 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``sym_data``
     - in
     - 32
     - clk_core
     - Symbol beat or configuration word
   * - ``sym_valid``
     - in
     - 1
     - clk_core
     - The source offers a beat
   * - ``sym_sob``
     - in
     - 1
     - clk_core
     - Start of burst, on the first configuration word
   * - ``sym_eob``
     - in
     - 1
     - clk_core
     - End of burst, on the last symbol beat
   * - ``sym_cfg``
     - in
     - 1
     - clk_core
     - The beat is a configuration word
   * - ``sym_ready``
     - out
     - 1
     - clk_core
     - The block takes the beat
   * - ``clk_sw``
     - in
     - 1
     -
     - Switch clock, 100 MHz (10.0 ns), asynchronous to ``clk_core``
   * - ``rst_sw_n``
     - in
     - 1
     - async
     - Switch reset, active low
   * - ``dec_data``
     - out
     - 32
     - clk_sw
     - Data word or status word
   * - ``dec_valid``
     - out
     - 1
     - clk_sw
     - The block offers a beat
   * - ``dec_sob``
     - out
     - 1
     - clk_sw
     - First beat of a burst
   * - ``dec_status``
     - out
     - 1
     - clk_sw
     - The beat is a status word
   * - ``dec_ready``
     - in
     - 1
     - clk_sw
     - The receiver takes the beat
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 8
     - shift
     - Scan chain outputs, one per chain

3. Transfers
============

Both streams follow one rule. A beat is transferred on a rising edge of the port's clock at
which valid and ready are both 1. Every output of the block comes from a register, so
``sym_ready`` does not depend on ``sym_valid``, and ``dec_valid`` does not depend on
``dec_ready``, in the same cycle.

Once the block raises ``dec_valid``, it holds ``dec_valid``, ``dec_data``, ``dec_sob`` and
``dec_status`` unchanged until the beat is transferred, unless ``rst_sw_n`` falls. The other
east outputs carry no meaning while ``dec_valid`` is 0. On the west port the block counts only
transferred beats, so the source may change or withdraw a beat that has not been taken.

The west port can take one beat per cycle. The demodulator delivers at most one beat per 8
cycles (29 Msymbol/s, two symbols a beat), and it may pause between any two beats of a burst for
any time. West beats enter a two-entry input buffer ahead of
ingest's parser, and ``sym_ready`` is a register. ``sym_ready`` is 0 during a core reset and for
up to three cycles after it (section 8.2). At all other times it is 1 in a cycle exactly when the
buffer holds fewer than two beats. When the parser stops on a beat, the block therefore takes up
to two beats that it cannot yet process, and ``sym_ready`` stays 0 until the parser takes the first
of them. The parser stops while a start beat waits for a context and while a symbol beat waits
for its place in the symbol bank (section 7).

4. West Port
============

4.1 Bursts
----------

A burst consists of exactly three configuration beats (``sym_cfg`` = 1), the first with
``sym_sob`` = 1, followed by exactly BEATS symbol beats (``sym_cfg`` = 0), the last with
``sym_eob`` = 1. Every other beat of the burst has ``sym_sob`` = 0 and ``sym_eob`` = 0. Beats
with ``sym_sob`` = 0 outside a burst are taken and discarded without a status word.

A symbol beat holds two symbols, the first one earlier in time, in the layout of the following
table. I and Q are 8-bit two's complement values.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [7:0]
     - I of the first symbol
   * - [15:8]
     - Q of the first symbol
   * - [23:16]
     - I of the second symbol
   * - [31:24]
     - Q of the second symbol

4.2 Configuration Words
-----------------------

The three configuration words hold the fields of the following table. Bits not listed are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 12 34 46

   * - Word
     - Bits
     - Field
     - Valid values
   * - 0
     - [9:0]
     - N, couples in the burst
     - 8 to 512, a multiple of 4 and not a multiple of 7
   * - 0
     - [15:10]
     - PEN, phase-step penalty
     - 0 to 63
   * - 0
     - [18:16]
     - RATE, code rate
     - 0 to 4 (section 4.3)
   * - 0
     - [19]
     - Reserved
     - Ignored
   * - 0
     - [23:20]
     - ITER, iterations
     - 1 to 15
   * - 0
     - [31:24]
     - TAG, returned in the status word
     - Any
   * - 1
     - [8:0]
     - P0, interleaver parameter
     - Odd and less than N
   * - 1
     - [24:16]
     - P1, interleaver parameter
     - Less than N
   * - 2
     - [8:0]
     - P2, interleaver parameter
     - Less than N
   * - 2
     - [24:16]
     - P3, interleaver parameter
     - Less than N

PEN 0 makes a phase step free, so the decoded bits are not assured.

The fields are checked when word 2 arrives, and any value out of range closes the burst with
code PARAM. N must not be a multiple of 7, because the circular code then has no unique
circulation state. P0 to P3 must also make the interleaver of section 4.4 a permutation of 0 to
N - 1. This is the sender's duty and is not checked. With parameters that give no permutation
the burst decodes to wrong bits, but the block neither stalls nor writes past N.

4.3 Code Rates and Burst Length
-------------------------------

Each couple k (k = 0 to N - 1) carries the information bits A and B and the parities Y1 and
Y2, which section 4.4 defines. RATE selects which parities are sent, as the following table
gives.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - RATE
     - Rate
     - Y1 sent for
     - Y2 sent for
   * - 0
     - 1/2
     - k >= 1
     - k >= 1
   * - 1
     - 2/3
     - k mod 2 = 0
     - k mod 2 = 1
   * - 2
     - 3/4
     - k mod 3 = 0
     - k mod 3 = 1
   * - 3
     - 4/5
     - k mod 4 = 0
     - k mod 4 = 2
   * - 4
     - 6/7
     - k mod 6 = 0
     - k mod 6 = 3

C1 and C2 are the numbers of Y1 and Y2 parities sent over the burst. The burst holds
T = 2N + C1 + C2 coded bits, which follow the reference symbol of section 4.4, and
BEATS = ceil((T + 2) / 4) symbol beats. Rate 1/2 sends no parity of couple 0, so that a burst of
512 couples fills exactly 512 beats. The following table gives BEATS for some lengths.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - RATE
     - N = 48
     - N = 64
     - N = 256
     - N = 512
   * - 0
     - 48
     - 64
     - 256
     - 512
   * - 1
     - 37
     - 49
     - 193
     - 385
   * - 2
     - 33
     - 44
     - 172
     - 342
   * - 3
     - 31
     - 41
     - 161
     - 321
   * - 4
     - 29
     - 38
     - 150
     - 300

4.4 Code and Coded-Bit Order
----------------------------

Both constituent encoders are the same 8-state duo-binary recursive encoder. With state
(s1, s2, s3), state number s = 4 s1 + 2 s2 + s3, and input couple (a, b), one step is::

   s1' = a ^ b ^ s1 ^ s3
   s2' = s1 ^ b
   s3' = s2 ^ b
   y   = s1' ^ s2 ^ s3          (parity of the step)

Each encoder is circular. It starts in the circulation state, the unique state from which
encoding the N couples ends in that same state.

The interleaver maps step j (j = 0 to N - 1) of the second encoder to couple pi(j)::

   Q(j)  = 0           if j mod 4 = 0
           N/2 + P1    if j mod 4 = 1
           P2          if j mod 4 = 2
           N/2 + P3    if j mod 4 = 3
   pi(j) = (P0 * j + Q(j) + 1) mod N

The second encoder's input at step j is couple pi(j), with a and b exchanged when j is even. For
example, N = 48, P0 = 11 and P1 to P3 = 24, 0, 24 give pi(0) to pi(3) = 1, 12, 23, 34.

Y1 of couple k is the first encoder's parity at step k, with the couples in natural order. Y2
of couple k is the second encoder's parity at the step j for which pi(j) = k. The coded bits are
sent couple by couple, for k = 0 to N - 1, as A, B, then Y1 if sent, then Y2 if sent. The phase
before symbol 0 is unknown (section 4.5), so symbol 0 is the phase reference and carries the two
bits 0 and 0. Coded bits 2n and 2n + 1 form symbol n + 1, as b0 and b1, and zero bits follow
up to 4 x BEATS bits. Symbols 2m and 2m + 1 form beat m.

4.5 Symbol Mapping
------------------

The source maps the two bits of a symbol to a phase step d by the Gray code (b0, b1) = (0, 0),
(0, 1), (1, 1), (1, 0) for d = 0, 1, 2, 3. It sends phase phi(n) = phi(n - 1) + d x pi / 2, where
the phase before symbol 0 is unknown to the block. The reference and padding symbols are
modulated like data symbols.

The block tracks a slow random walk of the carrier phase. In the channel of the Situla-IDD
Reference Model, section 6, at amplitude 40 and PEN 12 without noise, with the phase before
symbol 0 uniform over the circle and a normal phase step per symbol whose standard deviation is
the walk, random rate 1/2 bursts of N = 8 to 512 decoded without error at walks of 0.02, 0.03
and 0.04 rad per symbol with ITER 1, 2, 4 and 6, and at 0.01 rad per symbol with ITER 2, 4 and
6, in 15,000 bursts per walk; at 0.01 rad per symbol with ITER 1 one burst of the 15,000 kept
one wrong bit. Slower walks, of 0.001 to 0.005 rad per symbol, left wrong bits in about one rate
1/2 burst in 1,100 with ITER 1, one in 4,000 with ITER 2, one in 12,000 with ITER 4 and one in
20,000 with ITER 6, so the decoded bits are not assured there either. A wrong rate 1/2 burst
kept 1 to 173 wrong bits, and in each the carrier phase before symbol 0 lay within 9.1 degrees
of the midpoint between two of the detector's eight phase states. Near such a midpoint the two
neighbouring states fit the samples almost equally well, and a slow walk keeps the phase there
for many symbols. This belongs to the detector's phase trellis of PHASE_STATES = 8 states
(Situla-IDD Specification, section 2.2), which the block's function fixes.

The higher rates carry less parity, and the decoded bits are not assured at any walk there. In
1,000 bursts per walk and rate, at walks of 0.002, 0.005, 0.01, 0.02, 0.03 and 0.04 rad per
symbol, rate 2/3 decoded without error at 0.02 to 0.04 rad per symbol and left wrong bits in up
to 6 bursts at the slower walks; rates 3/4, 4/5 and 6/7 left wrong bits at every walk with
ITER 1, most at rate 6/7 with 0.01 rad per symbol: 67 bursts with ITER 1 and 45 with ITER 6.

5. East Port
============

5.1 Framing
-----------

A burst that decodes leaves as W = ceil(N / 16) data words followed by one status word. A burst
closed with an error leaves its status word alone. The flags of each kind of beat are as the
following table gives.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Beat
     - ``dec_sob``
     - ``dec_status``
   * - First data word of a decoded burst
     - 1
     - 0
   * - Further data word
     - 0
     - 0
   * - Status word of a decoded burst
     - 0
     - 1
   * - Status word of a burst closed with an error
     - 1
     - 1
   * - Abort status word (section 8.2)
     - 0
     - 1

``dec_sob`` marks the first beat of every burst, so a receiver can always find the next frame,
even after a reset has cut one short.

5.2 Data Words
--------------

Bit b of data word w (b = 0 to 31) is decoded information bit 32w + b. The information bits of
couple k are bit 2k (A) and bit 2k + 1 (B). Bits of couples N and above in the last word are 0.

5.3 Status Word
---------------

The status word holds the fields of the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - [31:24]
     - TAG
     - From configuration word 0
   * - [23:20]
     - ITER
     - From configuration word 0
   * - [19:16]
     - CODE
     - Outcome of the burst (table below)
   * - [15:10]
     - LOWCONF
     - From release 1.1, the number of couples of a decoded burst with a decision margin under
       16, saturating at 63. 0 in release 1.0.
   * - [9:0]
     - N
     - From configuration word 0

TAG, ITER and N are copied from configuration word 0 as received, even when they are out of
range. They are 0 when the burst has no word 0, which happens only when a start marker arrives
on a symbol beat.

LOWCONF counts the couples k < N of a decoded burst whose decision margin in the final
half-iteration, ``min(|LappA|, |LappB|)``, is below 16. LappA and LappB are the differences
whose signs give the decisions (Situla-IDD Specification, section 2.3). The count saturates at
63 and changes no data word. A burst closed with an error carries LOWCONF = 0. In release 1.0
these bits are 0 for every burst.

The abort status word is 0x0006_0000, with every field but CODE at 0. The codes are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - CODE
     - Name
     - Cause
   * - 0
     - OK
     - The burst decoded
   * - 1
     - PARAM
     - A configuration field out of range, checked when word 2 arrives
   * - 2
     - CFG
     - A configuration word out of place, a symbol beat before the third configuration word,
       or a start marker on a symbol beat
   * - 3
     - LONG
     - The BEATS-th symbol beat arrived without an end marker
   * - 4
     - SHORT
     - An end marker before the BEATS-th symbol beat, or on a configuration word
   * - 5
     - OPEN
     - A start marker arrived while the burst was still open
   * - 6
     - ABORT
     - A core reset struck while the burst was on the east port

6. Errors
=========

6.1 Conditions
--------------

A malformed burst never stalls the block and never writes past its configured length. It is
closed at once with a status word that carries its code, and it leaves no data words. Its
status word leaves in arrival order like that of any other burst. The early start
(Situla-IDD Specification, section 3.3) can begin a burst's first detector pass before its load
has ended. If such a burst then closes with an error, it leaves no data words and runs no further
pass.

Each condition closes the burst as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Code
     - Condition
     - Outcome
   * - OPEN
     - A beat with ``sym_sob`` = 1 while a burst is open
     - The open burst is closed. The start beat is not consumed by the closing and opens the
       next burst.
   * - CFG
     - A beat with ``sym_sob`` = 1 and ``sym_cfg`` = 0
     - A burst with TAG, ITER and N of 0 is opened and closed at once
   * - CFG
     - A beat with ``sym_cfg`` = 0 in place of configuration word 1 or 2
     - The burst is closed
   * - CFG
     - A beat with ``sym_cfg`` = 1 and ``sym_sob`` = 0 in place of a symbol beat
     - The burst is closed
   * - SHORT
     - A start beat with ``sym_cfg`` = 1 and ``sym_eob`` = 1
     - A burst is opened and closed at once. Its status word carries TAG, ITER and N of this
       beat as received, because no field is checked before word 2.
   * - SHORT
     - ``sym_eob`` = 1 on configuration word 1 or 2, or on a symbol beat before the BEATS-th
     - The burst is closed
   * - PARAM
     - Configuration word 2 arrives and a field of section 4.2 is out of range
     - The burst is closed
   * - LONG
     - The BEATS-th symbol beat arrives with ``sym_eob`` = 0, whether beats were added or the
       end marker was lost
     - The burst is closed

A start beat that opens and closes its burst at once takes a context like any other start beat,
so it can wait for one (section 7).

6.2 Precedence
--------------

One rule settles every beat that meets more than one condition. A start marker first closes any
open burst with OPEN, and the start beat then opens the new burst. On the burst to which the beat
belongs, the code is the first of CFG, SHORT, PARAM and LONG that the beat meets. The following
table lists the cases in which conditions meet.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Beat
     - Code
   * - ``sym_sob`` = 1 while a burst is open
     - OPEN for the open burst, then the rows below for the new one
   * - ``sym_sob`` = 1, ``sym_cfg`` = 0, any ``sym_eob``
     - CFG
   * - ``sym_sob`` = 1, ``sym_cfg`` = 1, ``sym_eob`` = 1
     - SHORT
   * - Configuration word 1 or 2 with ``sym_cfg`` = 0, any ``sym_eob``
     - CFG
   * - Configuration word 2 with ``sym_eob`` = 1 and a field out of range
     - SHORT
   * - Symbol beat with ``sym_cfg`` = 1, any ``sym_eob``, the BEATS-th included
     - CFG
   * - BEATS-th symbol beat with ``sym_eob`` = 1
     - None, the burst ends normally

6.3 After an Error
------------------

After a burst is closed with an error, the block takes and discards every beat with
``sym_sob`` = 0 until a beat with ``sym_sob`` = 1 starts a new burst. The discarded beats give no
status word.

7. Ordering and Shared Resources
================================

Wherever two requests can meet on one address or resource, the outcome or the order is fixed as
the following table gives. The rows on the symbol bank, the context banks, the engines and the
output push ports concern the inside of the block, and a test sees them only through
``sym_ready`` and the timing of the east port.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Meeting
     - Outcome
   * - Contexts
     - A start beat arrives while its context cannot take a burst
     - Bursts go to contexts 0 and 1 alternately, counted from core reset. A context takes a
       new burst once its next slot is free and it may load. It may load when it holds no
       burst, when it holds an error burst with no pass running, or from the start of the
       backward recursion of its current burst's last detector pass. Until then the start beat
       waits in the input buffer (section 3).
   * - Symbol bank of a context
     - A detector read and an ingest write in one cycle
     - The read goes first and the write follows in the next cycle, while ``sym_ready`` may
       fall.
   * - Symbol bank of a context
     - An ingest write to an address that the running backward recursion has not read
     - The write waits until the address has been read. Writes never overtake the backward
       recursion, because the address direction alternates from burst to burst.
   * - Context banks
     - Both engines ready for one context
     - Never granted. A context is given to one engine at a time, and both engines run at once
       only on different contexts.
   * - Engines
     - Two bursts ready for one engine
     - The oldest burst, by arrival of its start beat, goes first. A burst's first detector
       pass also waits for the lag rule and the early start, and its final decoder pass waits
       until every older burst has pushed its status word. A context's next burst starts its
       first pass only after the current burst there has ended its readout.
   * - Engines
     - A burst's first detector pass waits for a beat of its own load while an older burst is
       ready for the detector
     - The first pass gives the detector up at once and runs again from the start later, so
       the older burst goes first. Its load goes on, and the east port sees no change but the
       timing.
   * - Output push ports
     - The readout's data words and a status word
     - Never active together. A burst's status word is pushed after its last data word, or
       alone for a burst closed with an error, when its turn comes.
   * - Output FIFO
     - A push and a pop in one cycle, the FIFO neither full nor empty
     - Both happen.
   * - Output FIFO
     - A push while the FIFO is full
     - The readout waits and nothing is dropped. The wait holds the decoder, then the
       detector, and at last the west port through ``sym_ready``.
   * - Output FIFO
     - Order of the bursts
     - Arrival order of their start beats, bursts closed with an error included.
   * - East port
     - ``dec_ready`` = 0
     - The beat is held unchanged, and no beat is dropped or reordered. Backpressure of any
       length is allowed.

8. Resets
=========

8.1 Rules
---------

Both resets are active low, asserted asynchronously and released through a two-flop
synchronizer on their own domain's clock. The chip must keep to the following rules.

* Both clocks run during a reset.
* A reset pulse lasts at least 8 cycles of the slower clock (80 ns), so that the flush of the
  output FIFO completes.
* At power-up both resets are asserted together for at least 80 ns, because the FIFO pointers
  are cleared only while both sides are in reset. After that either reset may be asserted alone,
  with no order between them.

No port accepts a transfer while the logic behind it is in reset, so ``sym_ready`` is 0 during a
core reset and ``dec_valid`` is 0 during a switch reset. A reset of either domain alone has the
effects of sections 8.2 and 8.3.

8.2 Core Reset Alone
--------------------

A low on ``rst_core_n`` alone has the following effects.

* The core logic is reset. Both contexts drop the bursts they hold, and ingest's input buffer
  drops the beats it holds. Those bursts leave no status word, apart from the abort status word
  of a burst in delivery. Allocation restarts at context 0, with the ascending address direction
  in both contexts.
* ``sym_ready`` is 0 from the assertion until up to three ``clk_core`` cycles after
  ``rst_core_n`` rises. A beat offered in the first cycle after the release waits for
  ``sym_ready`` and is not lost.
* The source must begin with a start beat. Beats of a burst cut by the reset that arrive after
  the release are discarded as beats outside a burst.
* Every word in the output FIFO is dropped. The switch side sees the core reset through a
  synchronizer, up to 4 ``clk_sw`` cycles after ``rst_core_n`` falls, and words that it takes
  from the FIFO before then leave as usual. If a burst is then in delivery, that is, its first
  beat has been presented on the east port and its status word has not, the east port completes
  the transfer of the beat that it presents and then presents the abort status word, by the
  sixth ``clk_sw`` edge after ``rst_core_n`` falls, or from the edge that takes the presented
  beat, whichever is later. Nothing else of that burst, and no burst that was waiting in the
  FIFO, follows.
* The east port itself is not reset. After the release it resumes with ``dec_sob`` = 1 on the
  next burst.

8.3 Switch Reset Alone
----------------------

A low on ``rst_sw_n`` alone has the following effects.

* The east port is reset. ``dec_valid`` is 0 during the reset and ``dec_ready`` is ignored.
* Every word in the output FIFO is dropped. A burst in delivery loses its remaining beats and
  its status word, and every burst that was complete in the FIFO is lost.
* The core side sees the switch reset through a synchronizer, up to 4 ``clk_core`` cycles after
  ``rst_sw_n`` falls. Words pushed in that window sit in the FIFO and are dropped with it. A
  burst pushed entirely within the window is therefore lost, and a burst whose first word was
  pushed in it is discarded as the next item gives.
* The core side pushes nothing while it sees the switch side in reset. A burst whose readout has
  pushed its first word but not its status word is discarded. The core side takes and discards
  the rest of its words and its status word, which frees its context and passes the output turn
  to the next burst. Bursts whose readout has not started when the core side sees the reset are
  kept and delivered after the release.
* At the ports the bursts lost, if any, are consecutive in arrival order and begin with the
  first burst not wholly delivered. A burst whose last symbol beat is taken after ``rst_sw_n``
  falls is delivered, and so is every burst after the last one lost.
* Ingest, the detector and the decoder run on. The west port goes on taking beats as far as the
  schedule allows.
* After the release the east port resumes with ``dec_sob`` = 1 on the next burst.

8.4 Test Mode
-------------

With ``test_mode`` = 1 the reset ports bypass their synchronizers and reach the registers
directly.

9. Test Ports
=============

``scan_en`` and ``test_mode`` are 0 in functional mode. The block has eight scan chains, each
from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold ``clk_core`` registers and chain 7
holds ``clk_sw`` registers, so no chain crosses a clock domain. In scan shift mode
``scan_en`` = 1, ``test_mode`` = 1, both resets are held high and both clocks run at 25 MHz
(40 ns) on their own ports. ``scan_en`` also enables both engines' clock gates. The chains are
stitched at placement, so in the RTL ``scan_out`` is 0 and ``scan_in`` is unused. Chain order and
length are given by the scan report of the layout.

10. Performance at the Ports
============================

Two figures are measured at the ports, both in ``clk_core`` cycles, and the following table
defines them.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Figure
     - Definition
     - Limit
   * - Cycles per burst
     - Ten bursts of N = 512, RATE 0 and ITER 6 at one beat per 8 cycles, each beat offered 8
       cycles after the previous one was taken, with ``dec_ready`` held at 1. The figure is
       (t8 - t2) / 6, where tn is the cycle in which the status word of burst n, counted from 1
       in arrival order, is transferred.
     - 13,500 at most
   * - Latency
     - One burst of N = 512, RATE 0 and ITER 6 at one beat per 8 cycles, each beat offered 8
       cycles after the previous one was taken. The figure runs from the transfer of its last
       symbol beat to the transfer of its status word.
     - 25,600 at most

A pause of the source within the next burst, of any length, does not hold back a burst's status
word. In the pause testbench (Situla-IDD Specification, section 11) a burst of N = 512, RATE 0
and ITER 6 met the latency limit with the next burst's symbol beats at every pace from one per
8 to one per 64 cycles, at 24,904 cycles at worst (one beat per 14 cycles).

Port timing, drivers and loads are given in the Situla-IDD Integration Notes, section 6.
