import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import bisect
from dataclasses import dataclass

import nr_ldpc as nr
from cobourg_model import LANES, BankArbiter, pass_count

W_BOUND = 10
PASSES_IN_FLIGHT = 2
V2C_DEPTH = 20


@dataclass
class PassTiming:
    reads: list
    writes: list


def pass_reads(graph, zc, rows, lanes=LANES):
    """(column, class) reads of every pass of one iteration, in decoding order."""
    k = pass_count(zc, lanes)
    passes = []
    for columns, shifts in nr.base_graph(graph, zc)[:rows]:
        for p in range(k):
            passes.append([(int(c), ((p + int(s)) % zc) % k) for c, s in zip(columns, shifts)])
    return passes


def schedule(passes):
    """Cycle of every APP read and write under the port rules of the decoding schedule."""
    write_cycles = set()
    writes_done = []        # every write cycle, in increasing order
    pending = {}            # (column, class) -> cycle of its latest write
    timings = []
    reads_done = 0
    cycle = 0
    for number, reads in enumerate(passes):
        if number >= PASSES_IN_FLIGHT:
            cycle = max(cycle, timings[number - PASSES_IN_FLIGHT].writes[-1] + 1)
        previous_last_write = timings[-1].writes[-1] if timings else -1
        read_cycles = []
        for position, target in enumerate(reads):
            last = position == len(reads) - 1
            while True:
                if cycle in write_cycles:
                    cycle += 1
                    continue
                if pending.get(target, -1) >= cycle:
                    cycle = pending[target] + 1
                    continue
                written = bisect.bisect_left(writes_done, cycle)
                if reads_done - written >= V2C_DEPTH:
                    assert written < len(writes_done), "v2c FIFO shallower than a row"
                    cycle = writes_done[written] + 1
                    continue
                if last and cycle + W_BOUND <= previous_last_write:
                    cycle = previous_last_write - W_BOUND + 1
                    continue
                break
            read_cycles.append(cycle)
            reads_done += 1
            cycle += 1

        # write-back on the fixed slot after the last read
        writes = [read_cycles[-1] + W_BOUND + j for j in range(len(reads))]
        for target, write in zip(reads, writes):
            pending[target] = write
        write_cycles.update(writes)
        writes_done.extend(writes)
        timings.append(PassTiming(read_cycles, writes))
    return timings


def _outstanding_ok(timings):
    events = []
    for timing in timings:
        events += [(c, 1) for c in timing.reads] + [(c, -1) for c in timing.writes]
    level = 0
    for _, step in sorted(events, key=lambda e: (e[0], -e[1])):
        level += step
        if level > V2C_DEPTH:
            return False
    return True


def check_schedule(timings):
    """Port rules, checked on the finished schedule."""
    reads = [c for t in timings for c in t.reads]
    writes = [c for t in timings for c in t.writes]
    assert len(set(reads)) == len(reads)
    assert not set(reads) & set(writes)
    for before, after in zip(timings, timings[1:]):
        assert after.writes[0] > before.writes[-1]
    for before, after in zip(timings, timings[PASSES_IN_FLIGHT:]):
        assert after.reads[0] > before.writes[-1]
    assert _outstanding_ok(timings)


def check_hazards(passes, timings):
    """Every read comes after the last earlier write of its column and class."""
    latest = {}
    for reads, timing in zip(passes, timings):
        for target, cycle in zip(reads, timing.reads):
            assert latest.get(target, -1) < cycle
        for target, cycle in zip(reads, timing.writes):
            latest[target] = cycle
        assert timing.writes[0] - timing.reads[-1] == W_BOUND


def iteration_cycles(graph, zc, rows, iterations=4, lanes=LANES):
    """Cycles an iteration in steady state, APP port cycles an iteration, and the first iteration."""
    one = pass_reads(graph, zc, rows, lanes)
    timings = schedule(one * iterations)
    check_schedule(timings)
    check_hazards(one * iterations, timings)
    ends = [timings[len(one) * (i + 1) - 1].writes[-1] for i in range(iterations)]
    port = 2 * sum(len(reads) for reads in one)
    return ends[-1] - ends[-2], port, ends[0] + 1


INPUT_BUFFER_BEATS = 16
ALL_BANKS = 0xFF

# The combiner starts taking beats again this many cycles after the clear's last
# step: the windows drain into the banks, a window frees, and the buffer's ready
# is registered. With it the model gives the 92 and 70 cycles that the bench
# measures for the clears of 102 and 78 words in the backtoback run.
RESUME_CYCLES = 2


def _load_step(pending, load_grant):
    """A load step keeps its refused banks, and the cycle after its last grant
    requests nothing before the next step asks for every bank."""
    return pending & ~load_grant if pending else ALL_BANKS


def _stream_cycle(state, pop, offered=True):
    """One cycle of the input buffer under a back-to-back stream. state holds
    the buffer count, the slice, the registered ready and free entries and the
    current and longest stall. A stall cycle is one in which the port offers a
    beat and ready is low."""
    take = offered and state["ready"]
    state["stall"] = state["stall"] + 1 if offered and not state["ready"] else 0
    state["longest"] = max(state["longest"], state["stall"])
    count_next = state["count"] + state["slice"] - pop
    state["ready"] = count_next + take < INPUT_BUFFER_BEATS
    state["free"] = INPUT_BUFFER_BEATS - count_next
    state["count"] = count_next
    state["slice"] = take


def _buffer(occupancy):
    return {"count": occupancy, "slice": 0, "ready": occupancy + 1 < INPUT_BUFFER_BEATS,
            "free": INPUT_BUFFER_BEATS - occupancy, "stall": 0, "longest": 0}


def _clear(state, arbiter, pending, region_words, window_beats):
    """The clear of a region against a load that requests every bank in each
    step. The combiner takes window_beats beats into its windows while the
    clear runs, one a cycle from its start, and no more until RESUME_CYCLES
    after the last step. Returns the wins and the pending request."""
    clear_left = region_words
    taken = wins = 0
    while clear_left:
        comb_grant, load_grant = arbiter.grant(ALL_BANKS, pending, state["free"])
        wins += bool(load_grant)
        if comb_grant == ALL_BANKS:
            clear_left -= 1
        pending = _load_step(pending, load_grant)
        pop = taken < window_beats and state["count"] > 0
        taken += pop
        _stream_cycle(state, pop)
    for _ in range(RESUME_CYCLES):
        _stream_cycle(state, 0)
    while state["stall"]:
        _stream_cycle(state, state["count"] > 0)
    return wins, pending


def clear_stall(region_words, load_priority, occupancy=0, refusals=0, idle_first=False, window_beats=0):
    """Longest run of stall cycles of a back-to-back stream over the clear of a
    region, with occupancy beats in the input buffer when the clear starts and
    a long load running. refusals is the load's count carried into the clear,
    and idle_first starts the clear in the load's idle cycle between steps."""
    arbiter = BankArbiter(load_priority)
    arbiter.refusals = refusals
    state = _buffer(occupancy)
    _clear(state, arbiter, 0 if idle_first else ALL_BANKS, region_words, window_beats)
    return state["longest"]


def copy_then_clear(copy_beats, region_words, load_priority, window_beats=0):
    """A repeat copy of copy_beats beats combined from an empty buffer while a
    load runs, then the clear of a new region, with the stream back-to-back
    throughout. The combiner is taken to keep up with one beat a cycle and to
    contest a bank that the load requests in every cycle, and a win costs it
    that cycle's beat. This is harsher than the RTL, whose combiner takes
    fewer than one beat a cycle and is slowed by a win only when a bank's
    read-modify-write is on its critical cycle. Returns the longest stall and
    the buffer count when the clear starts."""
    arbiter = BankArbiter(load_priority)
    state = _buffer(0)
    pending = ALL_BANKS
    combined = 0
    while combined < copy_beats:
        comb_grant, load_grant = arbiter.grant(ALL_BANKS, pending, state["free"])
        pop = state["count"] > 0 and comb_grant == ALL_BANKS
        combined += pop
        pending = _load_step(pending, load_grant)
        _stream_cycle(state, pop)
    occupancy = state["count"]
    _clear(state, arbiter, pending, region_words, window_beats)
    return state["longest"], occupancy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--detail", action="store_true")
    parser.add_argument("--lanes", type=int, default=LANES)
    arguments = parser.parse_args()

    # Figures at another lane count are named apart from the design's own.
    suffix = "" if arguments.lanes == LANES else f"_lanes{arguments.lanes}"
    for graph, zc, rows in ((2, 192, 42), (1, 176, 46)):
        cycles, port, first = iteration_cycles(graph, zc, rows, lanes=arguments.lanes)
        print(f"bg{graph}_z{zc}_iteration_cycles{suffix} {cycles}")
        if arguments.detail:
            print(f"  rows {rows}, passes {pass_count(zc, arguments.lanes)}, port cycles {port}, "
                  f"first iteration {first}")


if __name__ == "__main__":
    main()
