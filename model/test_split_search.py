#!/usr/bin/env python3
# Checks of the split search model against a full sort; run with pytest or as a script.

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import split_search as model  # noqa: E402

PASS_COUNTS = {}


def run_and_compare(job):
    assert model.check_sorted(job.runs), job.name
    results = model.run_job(job.runs, job.fence_override)
    expected = model.exact_boundaries(job.runs)
    for index, ((coranks, straddle, error, stats), (want, want_straddle)) in enumerate(zip(results, expected)):
        assert error == 0, '%s boundary %d flagged an error' % (job.name, index)
        assert coranks == want, '%s boundary %d: %s, expected %s' % (job.name, index, coranks, want)
        assert straddle == want_straddle, '%s boundary %d straddle' % (job.name, index)
        assert stats.passes <= model.PASS_LIMIT
    PASS_COUNTS[job.name] = [stats.passes for coranks, straddle, error, stats in results]
    return results


def rank_record(job, rank):
    merged = sorted((model.order(record, run) + (position,), run)
                    for run, records in enumerate(job.runs) for position, record in enumerate(records))
    return merged[rank]


# THROUGHPUT WORKLOAD

def test_throughput_one_pass():
    job = model.throughput_job()
    results = run_and_compare(job)
    passes = [stats.passes for coranks, straddle, error, stats in results]
    assert passes[:-1] == [1] * (len(passes) - 1), 'passes per boundary %s' % passes
    assert passes[-1] == 0          # the last boundary is at rank N
    assert max(stats.block_loads for coranks, straddle, error, stats in results) == model.FAN_IN


# DESIGN REVIEW CASES

def test_hidden_sets_share_fences():
    set_a = model.hidden_set_job('a')
    set_b = model.hidden_set_job('b')
    assert model.SplitSearch(set_a.runs).fence == model.SplitSearch(set_b.runs).fence
    others = model.FAN_IN - 1
    assert run_and_compare(set_a)[0][0][0] == 4096 - 576 * others
    assert run_and_compare(set_b)[0][0][0] == 4096 - 513 * others


def test_hidden_block0_moves_run0():
    for first_hidden in (1, 2):
        low = run_and_compare(model.hidden_block0_job(first_hidden, False))
        high = run_and_compare(model.hidden_block0_job(first_hidden, True))
        hidden_runs = model.FAN_IN - first_hidden
        assert high[0][0][0] - low[0][0][0] == hidden_runs * 63


def test_many_versions_across_blocks_and_lanes():
    job = model.versions_job()
    run_and_compare(job)
    assert sum(1 for key, seq in job.runs[0] if key == 5000) > model.BLOCK
    inside = 0
    for rank in model.boundary_ranks([len(records) for records in job.runs])[:-1]:
        if rank_record(job, rank - 1)[0][0] == 5000 and rank_record(job, rank)[0][0] == 5000:
            inside += 1
    assert inside >= 1


def test_equal_order_on_lane_and_round_boundaries():
    job = model.equal_order_job()
    results = run_and_compare(job)
    ranks = model.boundary_ranks([len(records) for records in job.runs])
    for rank in (4096, 16384):
        below = rank_record(job, rank - 1)
        above = rank_record(job, rank)
        assert below[0][:2] == above[0][:2] and below[1] == 0 and above[1] == 1
        index = ranks.index(rank)
        coranks = results[index][0]
        assert sum(1 for key, seq in job.runs[0][:coranks[0]] if seq == 7) == (1 if rank == 4096 else 2)
        assert results[index][1] == 1


def test_block_edges_with_straddling_keys():
    job = model.straddle_edge_job()
    results = run_and_compare(job)
    for coranks, straddle, error, stats in results[:-1]:
        assert all(c % model.BLOCK == 0 for c in coranks)
        assert straddle == 1


# SIZES AND SHAPES

def test_shapes():
    for job in [model.one_run_job(), model.unequal_job(), model.several_rounds_job(),
                model.short_job(0), model.short_job(1), model.short_job(3)]:
        run_and_compare(job)
    lengths = [len(records) for records in model.several_rounds_job().runs]
    assert sum(lengths) % model.ROUND and sum(lengths) > 2 * model.ROUND


def test_random():
    rng = random.Random(2024)
    for index in range(150):
        run_and_compare(model.random_job(rng, 'random_%d' % index))


# BAD INPUT

def test_zero_fences():
    job = model.corrupt_fence_job()
    search = model.SplitSearch(job.runs, job.fence_override)
    ranks = model.boundary_ranks(search.length)
    coranks, straddle, error, stats = search.boundary(ranks[0])
    assert model.exact_boundaries(job.runs)[0][0][0] == 512
    assert error == 1 and search.loaded[0] == 11
    assert sum(coranks) == ranks[0] and all(0 <= c <= n for c, n in zip(coranks, search.length))
    previous = coranks
    for rank in ranks[1:]:
        coranks, straddle, error, stats = search.boundary(rank)
        assert sum(coranks) == rank
        assert all(p <= c <= n for p, c, n in zip(previous, coranks, search.length))
        previous = coranks


def test_unsorted_run_never_hangs():
    rng = random.Random(7)
    for index in range(40):
        job = model.random_job(rng, 'bad_%d' % index)
        for records in job.runs:
            if len(records) > 2:
                a, b = rng.randrange(len(records)), rng.randrange(len(records))
                records[a], records[b] = records[b], records[a]
        search = model.SplitSearch(job.runs)
        previous = [0] * model.FAN_IN
        for rank in model.boundary_ranks(search.length):
            coranks, straddle, error, stats = search.boundary(rank)
            assert stats.passes <= model.PASS_LIMIT
            assert sum(coranks) == rank
            assert all(p <= c <= n for p, c, n in zip(previous, coranks, search.length))
            previous = coranks


if __name__ == '__main__':
    failed = []
    for name, function in sorted(globals().items()):
        if name.startswith('test_'):
            try:
                function()
            except AssertionError as error:
                failed.append(name)
                print('FAIL', name, error)
                continue
            print('pass', name)
    print('passes per boundary:')
    random_passes = []
    for name, passes in sorted(PASS_COUNTS.items()):
        if name.startswith('random_'):
            random_passes += passes
        else:
            print('  %-26s max %2d mean %.2f  %s' % (name, max(passes), sum(passes) / len(passes),
                                                       ' '.join(str(p) for p in passes[:16])))
    print('  %-26s max %2d mean %.2f  over %d boundaries' % ('random jobs', max(random_passes),
                                                             sum(random_passes) / len(random_passes),
                                                             len(random_passes)))
    if failed:
        sys.exit('%d failed: %s' % (len(failed), ' '.join(failed)))
