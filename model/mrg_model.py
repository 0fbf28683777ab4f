import heapq
import os
import re
from dataclasses import dataclass, field


# The run count is the package's FAN_IN, so that the cases always match the design that is built.
def package_fan_in():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "mrg_pkg.sv")
    with open(path) as handle:
        return int(re.search(r"localparam\s+int\s+FAN_IN\s*=\s*(\d+)\s*;", handle.read()).group(1))


RUNS = package_fan_in()
LANES = 4
ROUND_RECORDS = 16384
MAX_RUN_RECORDS = 16384
BLOCK_RECORDS = 64
RECORDS_PER_BEAT = 2
FENCES_PER_BEAT = 4
KEY_BYTES = 16
SEQUENCE_MASK = (1 << 56) - 1


# RECORDS

@dataclass(frozen=True)
class Record:
    key: int
    sequence: int
    type: int
    value: int

    def pack(self):
        key_field = int.from_bytes(self.key.to_bytes(KEY_BYTES, "big"), "little")
        return (key_field
                | (self.sequence & SEQUENCE_MASK) << 128
                | (self.type & 0xFF) << 184
                | (self.value & (1 << 64) - 1) << 192)

    @classmethod
    def unpack(cls, word):
        key_field = word & (1 << 128) - 1
        key = int.from_bytes(key_field.to_bytes(KEY_BYTES, "little"), "big")
        return cls(key, word >> 128 & SEQUENCE_MASK, word >> 184 & 0xFF, word >> 192 & (1 << 64) - 1)


def order_value(record, run, position):
    return (record.key, -record.sequence, run, position)


def run_is_sorted(records):
    return all((a.key, -a.sequence) <= (b.key, -b.sequence) for a, b in zip(records, records[1:]))


def fence_table(records):
    return [records[index].key for index in range(0, len(records), BLOCK_RECORDS)]


# JOBS

@dataclass
class Job:
    runs: list                                   # stored records of each run
    run_count_register: int
    length_registers: list = field(default_factory=lambda: [0] * RUNS)

    @property
    def run_count(self):
        return min(self.run_count_register & 0xF, RUNS)

    def length(self, run):
        if run >= self.run_count:
            return 0
        return min(self.length_registers[run] & 0x7FFF, MAX_RUN_RECORDS)

    def records(self, run):
        return self.runs[run][:self.length(run)]

    @property
    def total(self):
        return sum(self.length(run) for run in range(RUNS))

    def is_valid(self):
        return all(run_is_sorted(self.records(run)) for run in range(RUNS))


def round_sizes(total):
    rounds = max(1, -(-total // ROUND_RECORDS))
    return [ROUND_RECORDS] * (rounds - 1) + [total - ROUND_RECORDS * (rounds - 1)]


def shares(total):
    """(round, stream, first rank, end rank) of every segment, round by round."""
    result = []
    for round_index, size in enumerate(round_sizes(total)):
        base = round_index * ROUND_RECORDS
        for stream in range(LANES):
            result.append((round_index, stream, base + stream * size // LANES, base + (stream + 1) * size // LANES))
    return result


def boundary_ranks(total):
    return [end for _, _, _, end in shares(total)]


# INPUT ORDER

def input_order(job):
    """(run, position) of every record, by input rank."""
    if not job.is_valid():
        everything = [(order_value(record, run, position), run, position)
                      for run in range(RUNS) for position, record in enumerate(job.records(run))]
        return [(run, position) for _, run, position in sorted(everything)]
    streams = [[(order_value(record, run, position), run, position) for position, record in enumerate(job.records(run))]
               for run in range(RUNS)]
    return [(run, position) for _, run, position in heapq.merge(*streams)]


def rank_of(job, run, position):
    """Input rank of one record, by counting the smaller records of each run."""
    target = order_value(job.runs[run][position], run, position)
    rank = 0
    for other in range(RUNS):
        records = job.records(other)
        low, high = 0, len(records)
        while low < high:
            middle = (low + high) // 2
            if order_value(records[middle], other, middle) < target:
                low = middle + 1
            else:
                high = middle
        rank += low
    return rank


def coranks(job, rank):
    """Records of each run whose input rank is below the given rank (sorted runs only)."""
    result = []
    for run in range(RUNS):
        low, high = 0, job.length(run)
        while low < high:
            middle = (low + high) // 2
            if rank_of(job, run, middle) < rank:
                low = middle + 1
            else:
                high = middle
        result.append(low)
    return result


def straddles(job, rank, order=None):
    """True when the records just below and just above the rank exist and share a key."""
    order = order or input_order(job)
    if rank <= 0 or rank >= len(order):
        return False
    below = job.runs[order[rank - 1][0]][order[rank - 1][1]]
    above = job.runs[order[rank][0]][order[rank][1]]
    return below.key == above.key


def boundaries(job):
    """Every lane boundary of the job with its co-ranks and straddle flag."""
    order = input_order(job)
    return [(rank, coranks(job, rank), straddles(job, rank, order)) for rank in boundary_ranks(job.total)]


# SHADOW DROP AND SEGMENTS

def shadowed(job, order):
    keys = [job.runs[run][position].key for run, position in order]
    return [rank > 0 and keys[rank - 1] == keys[rank] for rank in range(len(keys))]


def segments(job):
    """segments[stream][round]: (run, position) of every record emitted, in order."""
    order = input_order(job)
    dropped = shadowed(job, order)
    result = [[] for _ in range(LANES)]
    for _, stream, first, end in shares(job.total):
        result[stream].append([order[rank] for rank in range(first, end) if not dropped[rank]])
    return result


def stream_transfers(job):
    """Every transfer of every stream as (run, position, last, empty); an empty segment has no record."""
    result = []
    for stream_segments in segments(job):
        transfers = []
        for emitted in stream_segments:
            if not emitted:
                transfers.append((None, None, True, True))
            for index, (run, position) in enumerate(emitted):
                transfers.append((run, position, index == len(emitted) - 1, False))
        result.append(transfers)
    return result
