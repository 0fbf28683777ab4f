#!/usr/bin/env python3
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mrg_model as model
import gen_cases


# BRUTE-FORCE REFERENCE

def brute_order(job):
    everything = []
    for run in range(model.RUNS):
        for position, record in enumerate(job.records(run)):
            everything.append(((record.key, -record.sequence, run, position), run, position))
    everything.sort()
    return [(run, position) for _, run, position in everything]


def brute_segments(job):
    order = brute_order(job)
    total = len(order)
    result = [[] for _ in range(model.LANES)]
    rounds = max(1, (total + model.ROUND_RECORDS - 1) // model.ROUND_RECORDS)
    for round_index in range(rounds):
        base = round_index * model.ROUND_RECORDS
        size = min(model.ROUND_RECORDS, total - base)
        for stream in range(model.LANES):
            first = base + stream * size // model.LANES
            end = base + (stream + 1) * size // model.LANES
            emitted = []
            for rank in range(first, end):
                run, position = order[rank]
                if rank > 0:
                    before = order[rank - 1]
                    if job.runs[before[0]][before[1]].key == job.runs[run][position].key:
                        continue
                emitted.append((run, position))
            result[stream].append(emitted)
    return result


def brute_coranks(job, rank):
    order = brute_order(job)
    counts = [0] * model.RUNS
    for run, _ in order[:rank]:
        counts[run] += 1
    return counts


# RANDOM JOBS

def random_job(rng, largest=300, key_span=60):
    runs = []
    for _ in range(model.RUNS):
        length = rng.choice([0, 1, 2, 3, rng.randrange(largest), rng.randrange(largest)])
        records = []
        for _ in range(length):
            key = rng.randrange(key_span) << rng.choice([0, 8, 64, 120])
            records.append(model.Record(key, rng.randrange(4) if rng.random() < 0.5 else rng.getrandbits(56),
                                        rng.getrandbits(8), rng.getrandbits(64)))
        records.sort(key=lambda record: (record.key, -record.sequence))
        runs.append(records)
    lengths = [len(records) if rng.random() < 0.8 else rng.randrange(len(records) + 1) for records in runs]
    return model.Job(runs, rng.randrange(16), lengths)


class ModelTest(unittest.TestCase):

    def test_pack_round_trip(self):
        rng = random.Random(5)
        for _ in range(200):
            record = model.Record(rng.getrandbits(128), rng.getrandbits(56), rng.getrandbits(8), rng.getrandbits(64))
            self.assertEqual(model.Record.unpack(record.pack()), record)
        word = model.Record(0x0102030405060708090A0B0C0D0E0F10, 0x11, 0x22, 0x33).pack()
        self.assertEqual(word & 0xFF, 0x01)
        self.assertEqual(word >> 120 & 0xFF, 0x10)
        self.assertEqual(word >> 128 & 0xFF, 0x11)
        self.assertEqual(word >> 184 & 0xFF, 0x22)

    def test_registers(self):
        lengths = [0x7FFF, 16385, 16384, 5] + [0] * (model.RUNS - 4)
        job = model.Job([[]] * model.RUNS, 13, lengths)
        self.assertEqual(job.run_count, model.RUNS)
        self.assertEqual(model.Job([[]] * model.RUNS, model.RUNS + 1, lengths).run_count, model.RUNS)
        self.assertEqual([job.length(run) for run in range(4)], [16384, 16384, 16384, 5])
        self.assertEqual(model.Job([[]] * model.RUNS, 3, [9] * model.RUNS).total, 27)
        self.assertEqual(model.Job([[]] * model.RUNS, 0, [9] * model.RUNS).total, 0)

    def test_round_sizes(self):
        self.assertEqual(model.round_sizes(0), [0])
        self.assertEqual(model.round_sizes(3), [3])
        self.assertEqual(model.round_sizes(16384), [16384])
        self.assertEqual(model.round_sizes(16385), [16384, 1])
        self.assertEqual(model.round_sizes(114688), [16384] * 7)
        self.assertEqual([end - first for _, _, first, end in model.shares(3)], [0, 1, 1, 1])
        self.assertEqual([end - first for _, _, first, end in model.shares(17387)][4:], [250, 251, 251, 251])

    def test_random_jobs(self):
        rng = random.Random(1)
        for _ in range(150):
            job = random_job(rng)
            self.assertEqual(model.input_order(job), brute_order(job))
            self.assertEqual(model.segments(job), brute_segments(job))
            for rank in rng.sample(range(job.total + 1), min(4, job.total + 1)):
                self.assertEqual(model.coranks(job, rank), brute_coranks(job, rank))

    def test_transfers(self):
        job = model.Job([[model.Record(5, 0, 0, 0)] * 3, [model.Record(7, 0, 0, 0)]] + [[]] * (model.RUNS - 2), 2, [3, 1])
        transfers = model.stream_transfers(job)
        self.assertEqual(transfers[0], [(0, 0, True, False)])
        self.assertEqual(transfers[1], [(None, None, True, True)])
        self.assertEqual(transfers[2], [(None, None, True, True)])
        self.assertEqual(transfers[3], [(1, 0, True, False)])
        rng = random.Random(6)
        for _ in range(30):
            job = random_job(rng)
            for stream, transfers in enumerate(model.stream_transfers(job)):
                self.assertEqual(sum(1 for transfer in transfers if transfer[2]), len(model.round_sizes(job.total)))
                records = [(run, position) for run, position, _, empty in transfers if not empty]
                self.assertEqual(records, [item for segment in brute_segments(job)[stream] for item in segment])

    def test_multiple_rounds(self):
        rng = random.Random(2)
        for _ in range(3):
            runs = []
            for _ in range(model.RUNS):
                keys = sorted(rng.randrange(3000) for _ in range(rng.randrange(2500, 5000)))
                runs.append([model.Record(key, 0, 0, rng.getrandbits(64)) for key in keys])
            job = model.Job(runs, model.RUNS, [len(records) for records in runs])
            self.assertGreater(job.total, model.ROUND_RECORDS)
            self.assertEqual(model.segments(job), brute_segments(job))
            for rank, counts, straddle in model.boundaries(job):
                self.assertEqual(counts, brute_coranks(job, rank))
                self.assertEqual(sum(counts), rank)

    def test_fence_table(self):
        rng = random.Random(3)
        records = [model.Record(index * 3, 0, 0, 0) for index in range(rng.randrange(1, 1000))]
        fences = model.fence_table(records)
        self.assertEqual(len(fences), (len(records) + 63) // 64)
        for block, key in enumerate(fences):
            self.assertEqual(key, records[64 * block].key)

    def test_case_encoding(self):
        rng = random.Random(4)
        for tag in range(20):
            job = random_job(rng, largest=400, key_span=200)
            for run in range(model.RUNS):
                job.runs[run] = [model.Record(record.key, record.sequence, record.type,
                                              gen_cases.span_value(tag, run, position) if rng.random() < 0.7 else record.value)
                                 for position, record in enumerate(job.runs[run])]
            words = gen_cases.encode_job(tag, job)
            runs, expected = gen_cases.decode_job(words)
            self.assertEqual(runs, job.runs)
            self.assertEqual(expected, model.segments(job))


if __name__ == "__main__":
    unittest.main()
