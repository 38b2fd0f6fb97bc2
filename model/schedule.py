#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# schedule.py
# Cycle-by-cycle simulation of the burst schedule
# ------------------------------------------------------------------------------

import argparse

from coding import beat_count

DEPTH = 512

# Forward waits in a row after which a first pass yields
YIELD_WAIT = 1

# Paused load: a burst of ITER 4, then one of ITER 2 whose source stops after
# 460 of its 512 symbol beats
PAUSE_PLAN = [(512, 0, 4), (512, 0, 2, 460)]
PAUSE_LIMIT = 200_000

# Slow load: a burst of ITER 6, then one of ITER 2 whose symbol beats come one
# per PACES cycles
PACES = range(8, 65)


class Burst:
    def __init__(self, seq, n, rate, iterations, sent=None, pace=None):
        self.seq = seq
        self.n = n
        self.iterations = iterations
        self.beats = beat_count(n, rate)
        self.sent = self.beats if sent is None else sent
        self.pace = pace
        self.context = None
        self.dir = 0
        self.loaded = 0
        self.written = []
        self.load_done = False
        self.next_pass = 0
        self.running = False
        self.last_backward_started = False
        self.last_beat_cycle = None
        self.status_cycle = None
        self.yields = 0

    def address(self, m):
        return DEPTH - 1 - m if self.dir else m


class Context:
    def __init__(self):
        self.current = None
        self.next = None
        self.dir = 0


class Detector:
    """Forward then backward recursion, one beat per two cycles, fills after each"""

    def __init__(self, fill):
        self.fill = fill
        self.burst = None

    def start(self, burst, cycle):
        self.burst = burst
        self.pass_index = burst.next_pass
        self.final = self.pass_index == 2 * burst.iterations - 2
        self.phase = "forward"
        self.beat = 0
        self.waiting = 0
        self.ready_cycle = cycle + 1
        self.read_cycle = None

    def abandon(self, cycle):
        """Issues nothing more and drains, and the pass is not counted"""
        self.phase = "abandoned"
        self.ready_cycle = cycle + self.fill

    def backward_next_address(self):
        """SYM address of the next backward read, beat -1 once all are read"""
        if self.phase == "backward":
            return self.burst.address(self.beat)
        if self.phase == "drain":
            return self.burst.address(-1)
        return None

    def step(self, cycle, ingest_delay):
        """Advance one cycle; returns the context read from SYM this cycle, or None"""
        burst = self.burst
        if burst is None or cycle < self.ready_cycle:
            return None
        if self.phase == "forward":
            if self.beat == burst.beats:
                self.phase = "backward"
                self.beat = burst.beats - 1
                self.ready_cycle = cycle + self.fill
                return None
            available = (self.pass_index > 0 or burst.load_done
                         or (self.beat < len(burst.written)
                             and cycle >= burst.written[self.beat] + ingest_delay))
            if not available:
                self.waiting += 1
                return None
            self.waiting = 0
            self.beat += 1
            self.ready_cycle = cycle + 2
            return burst.context
        if self.phase == "backward":
            if self.beat < 0:
                self.phase = "drain"
                self.ready_cycle = cycle + self.fill
                return None
            if self.final:
                burst.last_backward_started = True
            self.beat -= 1
            self.ready_cycle = cycle + 2
            return burst.context
        if self.phase == "drain":
            burst.next_pass += 1
        burst.running = False
        self.burst = None
        return None


class Decoder:
    """Four recursions of N couples with fills, then the readout on the final pass"""

    def __init__(self, fill, readout_fill):
        self.fill = fill
        self.readout_fill = readout_fill
        self.burst = None

    def start(self, burst, cycle):
        self.burst = burst
        final = burst.next_pass == 2 * burst.iterations - 1
        length = 4 * (burst.n + self.fill)
        if final:
            length += (burst.n + 15) // 16 + self.readout_fill
        self.done_cycle = cycle + 1 + length
        self.final = final

    def step(self, cycle):
        """Returns the burst whose final pass ended this cycle"""
        burst = self.burst
        if burst is None or cycle < self.done_cycle:
            return None
        burst.next_pass += 1
        burst.running = False
        self.burst = None
        return burst if self.final else None


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def simulate(plan, beat_period, fills, readout_fill, ingest_delay, lag=3, yield_wait=YIELD_WAIT,
             limit=10_000_000):
    """plan: list of (n, rate, iterations), optionally followed by sent and pace, fills:
    (detector, decoder) per recursion. Returns the bursts with their cycles

    sent: symbol beats that the source sends before it stops, all of them by default. The
    simulation ends once every complete burst has left.
    pace: cycles per symbol beat of the burst, beat_period by default.
    lag: a first pass starts only once every older current burst has completed lag passes
    (or all of its own); the specification sets 3, and 0 shows the schedule without it.
    yield_wait: a first pass whose forward recursion has waited this many cycles in a row for a
    beat yields the detector to an older burst that is ready for it; 0 removes the yield."""
    bursts = [Burst(seq, *entry) for seq, entry in enumerate(plan)]
    stream = []
    for burst in bursts:
        stream += [(burst, "start"), (burst, "config"), (burst, "config")]
        stream += [(burst, m) for m in range(burst.sent)]
    complete = sum(burst.sent == burst.beats for burst in bursts)

    contexts = [Context(), Context()]
    detector = Detector(fills[0])
    decoder = Decoder(fills[1], readout_fill)
    position = 0
    offer_cycle = 0
    allocated = 0
    turn = 0
    status_pending = None

    def may_load(context):
        current = context.current
        return current is None or current.last_backward_started

    for cycle in range(limit):

        # Engines
        detector_read = detector.step(cycle, ingest_delay)
        finished = decoder.step(cycle)
        if finished is not None:
            status_pending = (finished, cycle + 1)

        # Status word, then the slot is freed
        if status_pending is not None and cycle >= status_pending[1]:
            burst = status_pending[0]
            burst.status_cycle = cycle
            turn += 1
            contexts[burst.context].current = None
            status_pending = None
            if turn == complete:
                break

        # Promotion of the next slot
        for context in contexts:
            if context.current is None and context.next is not None:
                context.current = context.next
                context.next = None

        # Pass scheduling, oldest current burst first
        current = sorted((c.current for c in contexts if c.current is not None),
                         key=lambda b: b.seq)

        def detector_ready(burst):
            if burst.running or burst.next_pass % 2 or burst.next_pass >= 2 * burst.iterations:
                return False
            if burst.next_pass > 0:
                return True
            older = [other for other in current if other.seq < burst.seq]
            older_detector_work = any(other.next_pass < 2 * other.iterations - 1
                                      for other in older)
            if older_detector_work and not (burst.load_done
                                            or 4 * burst.loaded >= 3 * burst.beats):
                return False
            return not any(other.next_pass < min(lag, 2 * other.iterations) for other in older)

        # Yield of a first pass that waits on its load
        if (yield_wait > 0 and detector.burst is not None
                and detector.pass_index == 0 and detector.phase == "forward"
                and detector.waiting >= yield_wait
                and any(detector_ready(other) for other in current
                        if other.seq < detector.burst.seq)):
            detector.abandon(cycle)
            detector.burst.yields += 1

        if detector.burst is None:
            for burst in current:
                if detector_ready(burst):
                    burst.running = True
                    detector.start(burst, cycle)
                    break
        if decoder.burst is None:
            for burst in current:
                if burst.running or burst.next_pass % 2 == 0:
                    continue
                if burst.next_pass == 2 * burst.iterations - 1 and burst.seq != turn:
                    continue
                burst.running = True
                decoder.start(burst, cycle)
                break

        # West port
        if position == len(stream) or cycle < offer_cycle:
            continue
        burst, kind = stream[position]
        if kind == "start":
            context = contexts[allocated % 2]
            if context.next is not None or not may_load(context):
                continue
            burst.context = allocated % 2
            burst.dir = context.dir
            context.dir ^= 1
            context.next = burst
            allocated += 1
        elif kind != "config":
            context = contexts[burst.context]
            if detector_read == burst.context:
                continue
            if context.next is burst:
                owner = context.current
                if detector.burst is owner and detector.final:
                    limit_address = detector.backward_next_address()
                    if limit_address is None:
                        continue
                    address = burst.address(kind)
                    if owner.dir == 0 and address <= limit_address:
                        continue
                    if owner.dir == 1 and address >= limit_address:
                        continue
            burst.written.append(cycle)
            burst.loaded += 1
            if burst.loaded == burst.beats:
                burst.load_done = True
                burst.last_beat_cycle = cycle
        position += 1
        offer_cycle = cycle + (burst.pace if burst.pace and kind not in ("start", "config")
                               else beat_period)
    return bursts


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def fills(arguments):
    detector = arguments.fill if arguments.detector_fill is None else arguments.detector_fill
    decoder = arguments.fill if arguments.decoder_fill is None else arguments.decoder_fill
    return detector, decoder


def run(arguments, plan, beat_period, limit=10_000_000):
    return simulate(plan, beat_period, fills(arguments), arguments.readout_fill,
                    arguments.ingest_delay, arguments.lag, arguments.yield_wait, limit)


def throughput(arguments, beat_period, count):
    bursts = run(arguments, [(arguments.n, arguments.rate, arguments.iterations)] * count,
                 beat_period)
    return [b.status_cycle for b in bursts], sum(b.yields for b in bursts)


def main():
    parser = argparse.ArgumentParser(description="Cycle-by-cycle schedule simulation")
    parser.add_argument("--n", type=int, default=512, help="couples per burst")
    parser.add_argument("--rate", type=int, default=0, help="rate code")
    parser.add_argument("--iterations", type=int, default=6, help="ITER")
    parser.add_argument("--fill", type=int, default=40, help="fill cycles per recursion")
    parser.add_argument("--detector-fill", type=int, help="detector fill, if not --fill")
    parser.add_argument("--decoder-fill", type=int, help="decoder fill, if not --fill")
    parser.add_argument("--readout-fill", type=int, default=40, help="fill cycles of the readout")
    parser.add_argument("--ingest-delay", type=int, default=2,
                        help="cycles from a symbol beat transfer until the detector may read it")
    parser.add_argument("--east-delay", type=int, default=0,
                        help="cycles from status push to the east port, added to latency")
    parser.add_argument("--lag", type=int, default=3,
                        help="passes an older burst must complete before a first pass starts "
                             "(the specification's 3; 0 removes the rule)")
    parser.add_argument("--yield-wait", type=int, default=YIELD_WAIT,
                        help="forward waits in a row after which a first pass yields "
                             "(the specification's 1; 0 removes the yield)")
    parser.add_argument("--long-run", type=int, default=40, help="bursts of the steady-state run")
    arguments = parser.parse_args()

    beats = beat_count(arguments.n, arguments.rate)
    detector_fill, decoder_fill = fills(arguments)
    detector_pass = 2 * (2 * beats) + 2 * detector_fill
    decoder_pass = 4 * (arguments.n + decoder_fill)
    readout = (arguments.n + 15) // 16 + arguments.readout_fill
    print("N %d, rate code %d, ITER %d, %d beats" % (arguments.n, arguments.rate,
                                                     arguments.iterations, beats))
    print("detector pass %d, decoder pass %d, readout %d cycles (fills %d and %d per recursion)"
          % (detector_pass, decoder_pass, readout, detector_fill, decoder_fill))

    for period in (8, 1):
        status, yields = throughput(arguments, period, 10)
        figure = (status[7] - status[1]) / 6
        print("beat every %d cycles: 10 bursts, (t8 - t2) / 6 = %.1f cycles per burst, "
              "%d yields" % (period, figure, yields))
        print("  status cycles: " + " ".join(str(t) for t in status))
        status, yields = throughput(arguments, period, arguments.long_run)
        count = arguments.long_run
        start = count // 4 * 2
        steady = (status[count - 1] - status[start - 1]) / (count - start)
        print("  %d bursts, (t%d - t%d) / %d = %.1f cycles per burst, %d yields" % (
            count, count, start, count - start, steady, yields))

    for period in (8, 1):
        plan = [(arguments.n, arguments.rate, arguments.iterations)]
        burst = run(arguments, plan, period)[0]
        latency = burst.status_cycle - burst.last_beat_cycle + arguments.east_delay
        print("single burst, beat every %d cycles: last symbol beat %d, status %d, "
              "latency %d cycles" % (period, burst.last_beat_cycle, burst.status_cycle, latency))

    # The first burst must leave although the second's load stays open
    for period in (8, 1):
        first, second = run(arguments, PAUSE_PLAN, period, PAUSE_LIMIT)
        if first.status_cycle is None:
            print("paused load, beat every %d cycles: no status word of the first burst in %d "
                  "cycles" % (period, PAUSE_LIMIT))
            continue
        latency = first.status_cycle - first.last_beat_cycle + arguments.east_delay
        print("paused load, beat every %d cycles: first burst's last symbol beat %d, status %d, "
              "latency %d cycles, %d yields" % (period, first.last_beat_cycle,
                                                first.status_cycle, latency, second.yields))

    # Longest latency of the first burst over the paces of the second
    plan = [(arguments.n, arguments.rate, arguments.iterations)]
    alone = run(arguments, plan, 8)[0]
    alone_latency = alone.status_cycle - alone.last_beat_cycle
    worst = None
    for pace in PACES:
        first, second = run(arguments, plan + [(512, 0, 2, None, pace)], 8)
        latency = first.status_cycle - first.last_beat_cycle
        if worst is None or latency > worst[0]:
            worst = (latency, pace, second.yields)
    print("slow load, paces %d to %d cycles per beat: longest latency %d cycles at %d, "
          "%d more than alone, %d yields" % (PACES[0], PACES[-1],
                                             worst[0] + arguments.east_delay, worst[1],
                                             worst[0] - alone_latency, worst[2]))


if __name__ == "__main__":
    main()
