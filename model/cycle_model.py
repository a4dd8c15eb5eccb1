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


def clear_stall(region_words, load_priority, load_phase=0, lead_cycles=0):
    """Longest run of cycles with s_llr_tready low while a back-to-back stream
    meets the clear of a region and a long load, with the buffer empty at the
    start. The combiner takes no beat during the clear and one a cycle after
    it; the load requests every bank at each step and keeps refused banks.
    load_phase cycles of the load run before the clear starts, lead_cycles of
    the stream."""
    arbiter = BankArbiter(load_priority)
    pending = ALL_BANKS
    for _ in range(load_phase):
        _, load_grant = arbiter.grant(ALL_BANKS, pending, INPUT_BUFFER_BEATS)
        pending = pending & ~load_grant or ALL_BANKS

    count = 0
    slice_valid = False
    ready = True
    free_entries = INPUT_BUFFER_BEATS
    clear_left = region_words
    stall = longest = 0
    cycle = 0
    while clear_left or count or slice_valid:
        comb_req = ALL_BANKS if clear_left and cycle >= lead_cycles else 0
        comb_grant, load_grant = arbiter.grant(comb_req, pending, free_entries)
        if comb_req and comb_grant == comb_req:
            clear_left -= 1
        pending = pending & ~load_grant if pending else ALL_BANKS

        pop = count > 0 and not clear_left and cycle >= lead_cycles
        take = ready and cycle < lead_cycles + 4 * region_words
        stall = 0 if ready else stall + 1
        longest = max(longest, stall)
        count_next = count + slice_valid - pop
        ready = count_next + take < INPUT_BUFFER_BEATS
        free_entries = INPUT_BUFFER_BEATS - count_next
        count = count_next
        slice_valid = take
        cycle += 1
    return longest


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
