#!/usr/bin/env python3
# Reference model of the split partition's boundary search, pass by pass.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mrg_model import RUNS as FAN_IN  # noqa: E402

BLOCK = 64
ROUND = 16384
LANES = 4
MAX_RUN = 16384
SEQ_MASK = (1 << 56) - 1
KEY_MASK = (1 << 128) - 1

PASS_LIMIT = 90          # 8 runs x 11 range cuts, the pass that makes all exact, one for key blocks; kept below 8 runs
EXTREME_LIMIT = 1        # rounds of extreme probes in one pass
ESTIMATE_BITS = 6        # fraction bits of the slack estimate that picks blocks
READ_LATENCY = 400

# CYCLES OF THE RTL, FOR THE ESTIMATES
TURN_CYCLES = 4          # one turn of every run of a half
SELECT_CYCLES = 9        # widest-run choice of the fence search
FENCE_PROBE_CYCLES = 26  # choice, probe read and decision, besides the turns
RECORD_PROBE_CYCLES = 14 # decision, besides the turns
MIDDLE_READ_CYCLES = 5
SCAN_CYCLES = 19
CHOICE_CYCLES = 20       # estimate division and block choice
REQUEST_CYCLES = 2
BOUNDARY_CYCLES = 19     # set-up and result


# ORDER AND BOUNDARIES

def order(record, run):
    key, seq = record
    return (key, SEQ_MASK - seq, run)


def boundary_ranks(lengths):
    total = sum(lengths)
    rounds = max(1, -(-total // ROUND))
    ranks = []
    for n in range(rounds):
        share = ROUND if n < rounds - 1 else total - ROUND * (rounds - 1)
        for k in range(1, LANES + 1):
            ranks.append(ROUND * n + k * share // LANES)
    return ranks


def exact_boundaries(runs):
    """Co-ranks and straddle flag of every boundary, from a full sort."""
    merged = sorted((order(record, run) + (position,), run)
                    for run, records in enumerate(runs)
                    for position, record in enumerate(records))
    total = len(merged)
    results = []
    for rank in boundary_ranks([len(records) for records in runs]):
        coranks = [0] * FAN_IN
        for value, run in merged[:rank]:
            coranks[run] += 1
        straddle = 0 < rank < total and merged[rank - 1][0][0] == merged[rank][0][0]
        results.append((coranks, int(straddle)))
    return results


def check_sorted(runs):
    for run, records in enumerate(runs):
        for position in range(1, len(records)):
            if order(records[position - 1], run) > order(records[position], run):
                return False
    return True


# SEARCH

class Stats:
    def __init__(self):
        self.passes = 0
        self.block_loads = 0
        self.fence_probes = 0
        self.record_probes = 0
        self.scans = 0
        self.fence_reads = 0
        self.bracket_reads = 0
        self.cycles = 0


class SplitSearch:
    def __init__(self, runs, fence_override=None, latency=READ_LATENCY):
        self.runs = [list(records) for records in runs] + [[] for _ in range(FAN_IN - len(runs))]
        self.length = [len(records) for records in self.runs]
        self.total = sum(self.length)
        self.fence = [[records[BLOCK * b][0] for b in range(-(-len(records) // BLOCK))]
                      for records in self.runs]
        for (run, index), key in (fence_override or {}).items():
            self.fence[run][index] = key
        self.latency = latency
        self.loaded = [None] * FAN_IN
        self.prev = [0] * FAN_IN
        self.prev_rank = 0
        self.prev_straddle = 0
        self.prev_error = 0

    # bounds

    def tighten(self):
        sum_lo = sum(self.lo)
        sum_hi = sum(self.hi)
        if sum_lo > self.rank or sum_hi < self.rank:
            return False
        lo = [max(self.lo[t], self.rank - sum_hi + self.hi[t]) for t in range(FAN_IN)]
        hi = [min(self.hi[t], self.rank - sum_lo + self.lo[t]) for t in range(FAN_IN)]
        self.lo, self.hi = lo, hi
        return True

    def span(self, t):
        first = self.lo[t] >> 6
        last = (self.hi[t] - 1) >> 6
        return first, last

    def part(self, t):
        start = BLOCK * self.loaded[t]
        end = min(start + BLOCK, self.length[t])
        return max(self.lo[t], start), min(self.hi[t], end), start, end

    def exact(self):
        return all(self.lo[t] == self.hi[t] for t in range(FAN_IN))

    def above_missing(self, t):
        c = self.lo[t]
        return c < self.length[t] and c % BLOCK != 0 and self.loaded[t] != c >> 6

    def below_missing(self, t):
        c = self.lo[t]
        return c > self.prev[t] and self.loaded[t] != (c - 1) >> 6

    def missing_above(self):
        return any(self.above_missing(t) for t in range(FAN_IN))

    # one boundary

    def boundary(self, rank):
        self.rank = rank
        self.stats = Stats()
        if rank == self.prev_rank:
            return list(self.prev), self.prev_straddle, self.prev_error, self.stats
        if rank == self.total:
            coranks = list(self.length)
            self.finish(coranks, 0, 0)
            return coranks, 0, 0, self.stats

        step = rank - self.prev_rank
        self.stats.cycles += BOUNDARY_CYCLES
        self.lo = list(self.prev)
        self.hi = [min(self.length[t], self.prev[t] + step) for t in range(FAN_IN)]
        self.below_needed = False
        ok = self.tighten()
        if ok:
            ok = self.fence_search()
        straddle = 0
        while ok:
            if self.exact() and not self.missing_above():
                ok, straddle, missing_below = self.check_cut()
                if not ok or straddle or not missing_below:
                    break
                self.below_needed = True
            if self.stats.passes == PASS_LIMIT:
                ok = False
                break
            self.stats.passes += 1
            self.load_blocks()
            ok = self.record_search()
        if not ok:
            coranks = self.force()
            self.finish(coranks, 0, 1)
            return coranks, 0, 1, self.stats
        coranks = list(self.lo)
        self.finish(coranks, straddle, 0)
        return coranks, straddle, 0, self.stats

    def finish(self, coranks, straddle, error):
        self.prev = list(coranks)
        self.prev_rank = self.rank
        self.prev_straddle = straddle
        self.prev_error = error

    def force(self):
        coranks = list(self.prev)
        remaining = self.rank - sum(coranks)
        for t in range(FAN_IN):
            add = min(self.length[t] - coranks[t], remaining)
            coranks[t] += add
            remaining -= add
        return coranks

    # fence search

    def fence_search(self):
        settled = [False] * FAN_IN
        while True:
            widest = None
            for t in range(FAN_IN):
                if self.lo[t] < self.hi[t] and not settled[t]:
                    first, last = self.span(t)
                    blocks = last - first + 1
                    if blocks >= 3 and (widest is None or blocks > widest[1]):
                        widest = (t, blocks)
            if widest is None:
                self.stats.cycles += SELECT_CYCLES
                return True
            run, blocks = widest
            first, last = self.span(run)
            index = first + ((blocks + 1) >> 1)
            key = self.fence[run][index]
            self.stats.fence_probes += 1
            self.stats.fence_reads += 1
            low_counts = []
            high_counts = []
            half_steps = [0, 0]
            for t in range(FAN_IN):
                if self.lo[t] == self.hi[t]:
                    low_counts.append(self.lo[t])
                    high_counts.append(self.lo[t])
                    continue
                t_first, t_last = self.span(t)
                top = min(t_last + 1, len(self.fence[t]) - 1)
                below, steps = self.count_fences(t, t_first, top - t_first + 1, key)
                half_steps[t // 4] = max(half_steps[t // 4], steps)
                fences_below = t_first + below
                low = 0 if fences_below == 0 else BLOCK * (fences_below - 1) + 1
                high = min(self.length[t], BLOCK * fences_below)
                low_counts.append(min(max(low, self.lo[t]), self.hi[t]))
                high_counts.append(min(max(high, self.lo[t]), self.hi[t]))
            self.stats.cycles += FENCE_PROBE_CYCLES + TURN_CYCLES * (max(half_steps) + 3)
            before = self.span(run)
            if sum(high_counts) <= self.rank:
                self.lo = low_counts
            elif sum(low_counts) > self.rank:
                self.hi = high_counts
            else:
                settled[run] = True
                continue
            if not self.tighten():
                return False
            if self.lo[run] < self.hi[run] and self.span(run) == before:
                settled[run] = True

    def count_fences(self, t, first, size, key):
        low, high, steps = 0, size, 0
        while low < high:
            middle = (low + high) >> 1
            steps += 1
            self.stats.fence_reads += 1
            if self.fence[t][first + middle] < key:
                low = middle + 1
            else:
                high = middle
        return low, steps

    # record passes

    def estimate_fraction(self):
        slack = self.rank - sum(self.lo)
        width = sum(self.hi) - sum(self.lo)
        return (slack << ESTIMATE_BITS) // width if width else 0

    def choose_block(self, t, fraction, open_pass):
        if self.lo[t] < self.hi[t]:
            first, last = self.span(t)
            blocks = last - first + 1
            estimate = self.lo[t] + (((self.hi[t] - self.lo[t]) * fraction) >> ESTIMATE_BITS)
            block = max(estimate - 1, 0) >> 6
            return min(max(block, first + (blocks >> 2)), last - (blocks >> 2))
        if self.above_missing(t) or (self.below_missing(t) and (open_pass or self.below_needed)):
            return (self.lo[t] - 1) >> 6
        return None

    def load_blocks(self):
        fraction = self.estimate_fraction()
        open_pass = not self.exact() or self.missing_above()
        port_records = [0, 0]
        requests = 0
        for t in range(FAN_IN):
            if self.length[t] == 0:
                continue
            block = self.choose_block(t, fraction, open_pass)
            if block is not None and self.loaded[t] != block:
                self.loaded[t] = block
                self.stats.block_loads += 1
                requests += 1
                port_records[t // 4] += min(BLOCK, self.length[t] - BLOCK * block)
        self.stats.cycles += CHOICE_CYCLES
        if requests:
            self.stats.cycles += REQUEST_CYCLES * requests + self.latency + max(port_records)

    def open_runs(self):
        runs = []
        for t in range(FAN_IN):
            if self.lo[t] < self.hi[t]:
                first, last, start, end = self.part(t)
                if first < last:
                    runs.append(t)
        return runs

    def record_search(self):
        if all(self.lo[t] == self.hi[t] for t in range(FAN_IN)):
            return True
        stuck = [False] * FAN_IN
        result = self.extreme_probe('max_last')
        if result is None:
            return False
        extremes = 0
        while not all(self.lo[t] == self.hi[t] for t in range(FAN_IN)):
            candidates = [t for t in self.open_runs() if not stuck[t]]
            if candidates:
                run = candidates[0]
                first, last, start, end = self.part(run)
                self.stats.cycles += MIDDLE_READ_CYCLES
                changed = self.probe(run, (first + last - 1) >> 1)
                if changed is None:
                    return False
                if not changed:
                    stuck[run] = True
                continue
            if extremes == EXTREME_LIMIT:
                break
            extremes += 1
            changed_first = self.extreme_probe('max_first')
            if changed_first is None:
                return False
            changed_last = self.extreme_probe('min_last')
            if changed_last is None:
                return False
            if not (changed_first or changed_last):
                break
            stuck = [False] * FAN_IN
        return True

    def extreme_probe(self, kind):
        best = None
        for t in self.open_runs():
            first, last, start, end = self.part(t)
            position = first if kind == 'max_first' else last - 1
            value = order(self.runs[t][position], t)
            self.stats.bracket_reads += 1
            if best is None or (value < best[0] if kind == 'min_last' else value > best[0]):
                best = (value, t, position)
        self.stats.scans += 1
        self.stats.cycles += SCAN_CYCLES
        if best is None:
            return False
        return self.probe(best[1], best[2])

    def probe(self, run, position):
        """Classify one loaded record against the boundary; None when the bounds cross."""
        self.stats.record_probes += 1
        self.stats.bracket_reads += 1
        probe = order(self.runs[run][position], run)
        low_counts = []
        high_counts = []
        half_steps = [0, 0]
        for t in range(FAN_IN):
            if t == run:
                low_counts.append(position + 1)
                high_counts.append(position + 1)
            elif self.lo[t] == self.hi[t]:
                low_counts.append(self.lo[t])
                high_counts.append(self.lo[t])
            else:
                low, high, steps = self.count_records(t, probe)
                half_steps[t // 4] = max(half_steps[t // 4], steps)
                low_counts.append(low)
                high_counts.append(high)
        self.stats.cycles += RECORD_PROBE_CYCLES + TURN_CYCLES * (max(half_steps) + 2)
        old = (list(self.lo), list(self.hi))
        if sum(high_counts) <= self.rank:
            self.lo = low_counts
        elif sum(low_counts) > self.rank:
            high_counts[run] = position
            self.hi = high_counts
        else:
            return False
        if not self.tighten():
            return None
        return (self.lo, self.hi) != old

    def count_records(self, t, probe):
        lo, hi = self.lo[t], self.hi[t]
        first, last, start, end = self.part(t)
        records = self.runs[t]
        if first < last:
            low, high, steps = 0, last - first, 0
            while low < high:
                middle = (low + high) >> 1
                steps += 1
                self.stats.bracket_reads += 1
                if order(records[first + middle], t) < probe:
                    low = middle + 1
                else:
                    high = middle
            if 0 < low < last - first:
                return first + low, first + low, steps
            if low == 0:
                return lo, first, steps
            if last == hi:
                return hi, hi, steps
            if last == end and end < self.length[t]:
                self.stats.fence_reads += 1
                if probe[0] < self.fence[t][end // BLOCK]:
                    return last, last, steps + 1
                return last, hi, steps + 1
            return last, hi, steps
        if lo >= end:
            if lo == end and end < self.length[t]:
                self.stats.fence_reads += 1
                if probe[0] < self.fence[t][end // BLOCK]:
                    return lo, lo, 1
            return lo, hi, 1
        self.stats.bracket_reads += 1
        if order(records[start], t) < probe:
            return hi, hi, 1
        return lo, hi, 1

    # cut check and straddling key

    def check_cut(self):
        """Every record below the boundary must precede every record above it.

        Returns (valid, straddle, below records missing). A run whose record below the boundary is not
        loaded is left out, and its key is needed only when no loaded record below shares the key above.
        """
        below = None
        missing = False
        for t in range(FAN_IN):
            c = self.lo[t]
            if c > self.prev[t]:
                if self.below_missing(t):
                    missing = True
                    continue
                value = order(self.runs[t][c - 1], t)
                self.stats.bracket_reads += 1
                if below is None or value > below:
                    below = value
        valid = True
        straddle = 0
        for t in range(FAN_IN):
            c = self.lo[t]
            if c < self.length[t] and below is not None:
                if c % BLOCK:
                    self.stats.bracket_reads += 1
                    value = order(self.runs[t][c], t)
                    if value < below:
                        valid = False
                    key = value[0]
                else:
                    self.stats.fence_reads += 1
                    key = self.fence[t][c // BLOCK]
                    if key < below[0]:
                        valid = False
                if key == below[0]:
                    straddle = 1
        self.stats.scans += 2
        self.stats.cycles += 2 * SCAN_CYCLES + 1
        return valid, straddle, missing


def run_job(runs, fence_override=None, latency=READ_LATENCY):
    search = SplitSearch(runs, fence_override, latency)
    results = []
    for rank in boundary_ranks(search.length):
        results.append(search.boundary(rank))
    return results


# JOB DESCRIPTIONS
#
# A run is a list of segments (count, first key, key step, first sequence, sequence step).
# Case files carry the segments, not the records, so that runs of 16,384 stay small.

def expand(segments):
    records = []
    for count, key, key_step, seq, seq_step in segments:
        for i in range(count):
            records.append(((key + i * key_step) & KEY_MASK, (seq + i * seq_step) & SEQ_MASK))
    return records


class Job:
    def __init__(self, name, segments, fence_override=None):
        self.name = name
        self.segments = [list(run) for run in segments] + [[] for _ in range(FAN_IN - len(segments))]
        self.fence_override = dict(fence_override or {})
        self.runs = [expand(run) for run in self.segments]


def write_case(job, directory, results):
    path = os.path.join(directory, job.name + '.txt')
    lengths = ' '.join(str(len(records)) for records in job.runs)
    with open(path, 'w') as out:
        out.write('# generated by model/split_search.py --cases; do not edit\n')
        out.write('job %s\n' % lengths)
        for run, segments in enumerate(job.segments):
            for count, key, key_step, seq, seq_step in segments:
                out.write('seg %d %d %x %x %x %d\n' % (run, count, key, key_step, seq, seq_step))
        for (run, index), key in sorted(job.fence_override.items()):
            out.write('fence %d %d %x\n' % (run, index, key))
        for coranks, straddle, error, stats in results:
            out.write('bound %s %d %d\n' % (' '.join(str(c) for c in coranks), straddle, error))
        out.write('end\n')
    return path


# JOBS

def throughput_job():
    return Job('throughput', [[(MAX_RUN, r, 8, 1000, 0)] for r in range(FAN_IN)])


def straddle_edge_job():
    # Chunks of 64 records go to the runs in turn. Each chunk opens with the key that closed the chunk before,
    # in an older version, so every boundary lies on a block edge of every run with that key on both sides.
    runs = [[] for _ in range(FAN_IN)]
    for chunk in range(2 * ROUND // BLOCK):
        runs[chunk % FAN_IN].append((BLOCK, (BLOCK - 1) * chunk, 1, 1000 - chunk, 0))
    return Job('straddle_edges', runs)


def hidden_set_job(variant):
    # Runs 1 and up share fences in both variants; records 513-575 are low in set A and high in set B. Run 0
    # fills the job to one round, so that the first boundary is at rank 4,096.
    hidden = 9100 if variant == 'a' else 20000
    runs = [[(ROUND - 2048 * (FAN_IN - 1), 9700, 1, 50, 0)]]
    for r in range(1, FAN_IN):
        runs.append([(512, 10 + r, 16, 40, 0),
                     (1, 9000, 0, 40, 0),
                     (63, hidden + r, 8, 40, 0),
                     (1472, 30000 + r, 8, 40, 0)])
    return Job('hidden_set_' + variant, runs)


def hidden_block0_job(first_hidden, high):
    # Runs first_hidden and up hide 63 records between fence 0 and fence 1; run 0 is dense in between.
    runs = [[(3000, 1000, 1, 9, 0)], [(200, 900000, 3, 9, 0)]]
    for r in range(2, FAN_IN):
        if r >= first_hidden:
            middle = 500000 + r if high else 2 + r
            runs.append([(1, 1 + r, 0, 9, 0), (63, middle, 8, 9, 0), (136, 800000 + r, 8, 9, 0)])
        else:
            runs.append([(200, 700000 + r, 8, 9, 0)])
    if first_hidden == 1:
        middle = 500001 if high else 3
        runs[1] = [(1, 1, 0, 9, 0), (63, middle, 8, 9, 0), (136, 800001, 8, 9, 0)]
    name = 'hidden_block0_runs%d_%s' % (first_hidden, 'high' if high else 'low')
    return Job(name, runs)


def versions_job():
    # Key 5000 has 300 versions in run 0, 180 in run 1 and 90 in run 5, across block edges and lane boundaries.
    runs = [[(1800, 10, 2, 1, 0), (300, 5000, 0, 100000, -3), (1000, 6000, 1, 1, 0)],
            [(1000, 11, 4, 1, 0), (180, 5000, 0, 99999, -5), (900, 6001, 1, 1, 0)],
            [(2000, 12, 2, 1, 0)],
            [(1210, 4000, 1, 1, 0), (1500, 7000, 1, 1, 0)],
            [],
            [(700, 13, 6, 1, 0), (90, 5000, 0, 99998, -11), (400, 8000, 1, 1, 0)],
            [(2100, 5001, 3, 1, 0)]]
    return Job('many_versions', runs)


def equal_order_job():
    # Ranks 4,095/4,096 and 16,383/16,384 hold the same key and sequence in runs 0 and 1.
    runs = [[(4095, 2, 2, 3, 0), (1, 9000, 0, 7, 0), (4000, 9002, 2, 3, 0),
             (1, 40000, 0, 7, 0), (2000, 40002, 2, 3, 0)],
            [(1, 9000, 0, 7, 0), (4095, 9003, 2, 3, 0), (1, 40000, 0, 7, 0), (3000, 40003, 2, 3, 0)]]
    # Pad run 2 so that the second equal pair sits on the round boundary.
    below = 4095 + 1 + 4000 + 1 + 4095
    runs.append([(16383 - below, 20000, 1, 3, 0)])
    return Job('equal_order', runs)


def short_job(count):
    runs = [[(1, 100 + 10 * r, 0, 4, 0)] for r in range(count)]
    return Job('short_%d' % count, runs)


def several_rounds_job():
    # Runs of arithmetic segments with different strides, some key versions, and a short last round.
    rng = random.Random(11)
    lengths = [5000, 6100, 0, 4093, 7000, 3, 6000][:FAN_IN - 1]
    lengths.append(35406 - sum(lengths))
    runs = []
    for r in range(FAN_IN):
        segments = []
        key = rng.randrange(100)
        left = lengths[r]
        while left:
            count = min(left, rng.randint(1, 1500))
            if rng.random() < 0.2:
                segments.append((count, key, 0, 1 << 30, -rng.randint(1, 3)))
                key += 1
            else:
                step = rng.randint(1, 9)
                segments.append((count, key, step, rng.randrange(1 << 20), 0))
                key += step * count + rng.randrange(50)
            left -= count
        runs.append(segments)
    return Job('several_rounds', runs)


def random_segments(rng, length, key_range, versions=4):
    keys = sorted(rng.randrange(key_range) for _ in range(length))
    segments = []
    previous_key = None
    seq = 0
    for key in keys:
        if key == previous_key:
            seq -= rng.randint(1, versions)
        else:
            seq = rng.randrange(1 << 20, 1 << 21)
        previous_key = key
        segments.append((1, key, 0, seq, 0))
    return segments


def random_job(rng, name, longest=MAX_RUN):
    runs = []
    count = rng.randint(1, FAN_IN)
    key_range = rng.choice([40, 300, 5000, 1 << 30])
    style = rng.choice(['mixed', 'equal', 'disjoint', 'long'])
    for r in range(count):
        if style == 'equal':
            length = rng.choice([0, 700, 2000])
        elif style == 'long':
            length = rng.choice([0, 64, 3000, 9000, 16384])
        else:
            length = rng.choice([0, 1, 63, 64, 65, rng.randint(0, 2500)])
        length = min(length, longest)
        if style == 'disjoint':
            base = r * key_range
            segments = [(s[0], s[1] + base, s[2], s[3], s[4]) for s in random_segments(rng, length, key_range)]
        else:
            segments = random_segments(rng, length, key_range)
        runs.append(segments)
    return Job(name, runs)


def corrupt_fence_job():
    # The fence beat for blocks 8 to 11 of run 0 lands as zeros. Run 0's records 0-511 lie below the other
    # runs and 512 upwards above them, so its true position at rank 4,096 is 512.
    runs = [[(512, 1000, 1, 3, 0), (512, 100512, 1, 3, 0)]]
    share, rest = divmod(ROUND - 1024, FAN_IN - 1)
    for r in range(1, FAN_IN):
        runs.append([(share + (rest if r == FAN_IN - 1 else 0), 2000 + r, 8, 3, 0)])
    return Job('zero_fences', runs, {(0, index): 0 for index in range(8, 12)})


def one_run_job():
    return Job('one_run', [[(10000, 3, 7, 1, 0)]])


def unequal_job():
    return Job('unequal_lengths', [[(16384, 1, 3, 1, 0)], [(100, 5, 400, 1, 0)], [], [(1, 70000, 0, 1, 0)],
                                   [(5000, 2, 9, 1, 0)], [(16384, 0, 4, 2, 0)], [(64, 99, 0, 500, -1)]])


def directed_jobs():
    return [throughput_job(), straddle_edge_job(), hidden_set_job('a'), hidden_set_job('b'),
            hidden_block0_job(2, False), hidden_block0_job(2, True),
            hidden_block0_job(1, False), hidden_block0_job(1, True),
            versions_job(), equal_order_job(), several_rounds_job(),
            short_job(0), short_job(1), short_job(3), corrupt_fence_job(),
            one_run_job(), unequal_job()]


def main():
    parser = argparse.ArgumentParser(description='Write the split testbench cases from the search model.')
    parser.add_argument('--cases', default='tests/cases/split', help='output folder')
    parser.add_argument('--random', type=int, default=6, help='random jobs to add')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--fan-in', type=int, default=FAN_IN, help='runs, for a trial at another FAN_IN')
    args = parser.parse_args()
    globals()['FAN_IN'] = args.fan_in
    os.makedirs(args.cases, exist_ok=True)
    rng = random.Random(args.seed)
    jobs = directed_jobs() + [random_job(rng, 'random_%d' % i, 1000) for i in range(args.random)]
    names = []
    for job in jobs:
        results = run_job(job.runs, job.fence_override)
        if not job.fence_override:
            expected = exact_boundaries(job.runs)
            got = [(coranks, straddle) for coranks, straddle, error, stats in results]
            if got != expected or any(r[2] for r in results):
                sys.exit('model disagrees with the full sort on ' + job.name)
        write_case(job, args.cases, results)
        names.append(job.name)
        passes = [r[3].passes for r in results]
        print('%-28s boundaries %3d  passes max %2d total %4d  errors %d'
              % (job.name, len(results), max(passes), sum(passes), sum(r[2] for r in results)))
    with open(os.path.join(args.cases, 'list.txt'), 'w') as out:
        out.write('# generated by model/split_search.py --cases; do not edit\n')
        for name in names:
            out.write(name + '\n')


if __name__ == '__main__':
    main()
