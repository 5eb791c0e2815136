"""Writes the testbench's job records to tests/cases/, one file per run.

Each file holds 64-bit words, one a line, read by $readmemh:

    job count
    per job:
        {steps[11:8], k[7:0]}
        expected ERROR.TILE_ORDER bits
        per tile: {delay[47:32], end_with_empty_beat[16], entries[15:0]}, entries
        per step and slice: partner list length, entries
        per step and slice: expected transmitted list length, entries
        returned list length, entries

An entry is {index[31:0], value[31:0]}.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import periyar  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
MAX_STEPS = 15
MAX_TILE_BEATS = 2048
MAX_LIST = 255
BANDS = [range(2, 8), range(8, 14), range(14, 20), range(20, 26), range(26, 32)]


class Job:
    def __init__(self, k, steps, tiles, partner_steps=None, empty_end=None, delay=None):
        self.k = k
        self.steps = steps
        self.tiles = tiles
        self.partner_steps = partner_steps or []
        self.empty_end = empty_end or [False] * 4
        self.delay = delay or [0] * 4


def random_value(rng):
    draw = rng.random()
    sign = rng.getrandbits(1) << 31
    if draw < 0.80:
        return sign | rng.randint(118, 136) << 23 | rng.getrandbits(23)
    if draw < 0.84:
        return sign | rng.randint(1, 0x7FFFFF)
    if draw < 0.87:
        return sign
    if draw < 0.90:
        return sign | 0x7F800000
    if draw < 0.92:
        return sign | 0x7F800000 | rng.randint(1, 0x7FFFFF)
    if draw < 0.96:
        return sign | rng.randint(253, 254) << 23 | rng.getrandbits(23)
    return sign | rng.randint(1, 2) << 23 | rng.getrandbits(23)


def shared_tile_lists(rng, span, density, sharing):
    """Four lists drawn from one index pool, so many indices meet."""
    pool = sorted(rng.sample(range(span), int(span * density)))
    tiles = [[], [], [], []]
    for index in pool:
        owners = [tile for tile in range(4) if rng.random() < sharing]
        if not owners:
            owners = [rng.randrange(4)]
        first_value = random_value(rng)
        for position, tile in enumerate(owners):
            value = random_value(rng)
            if position == 1 and rng.random() < 0.15:
                value = first_value ^ 0x80000000
            tiles[tile].append((index, first_value if position == 0 else value))
    return tiles


def partner_list(rng, own, slice_number, length, span):
    """Partner list of one slice, part of it on the own list's indices."""
    shared = [index for index, _ in own if rng.random() < 0.4]
    others = [index for index in range(slice_number, span, 4) if rng.random() < 0.5]
    indices = sorted(set(shared) | set(rng.sample(others, min(len(others), length))))
    indices = sorted(rng.sample(indices, min(length, len(indices))))
    return [(index, random_value(rng)) for index in indices]


def random_partners(rng, job, lengths, span):
    """Fills job.partner_steps step by step from the model's own lists."""
    own, _ = periyar.local_reduce(job.tiles, job.k)
    job.partner_steps = []
    for step in range(job.steps):
        partners = [partner_list(rng, own[slice_number], slice_number, lengths[step][slice_number], span)
                    for slice_number in range(4)]
        job.partner_steps.append(partners)
        own = periyar.exchange_step(own, partners, job.k)
    return job


def random_job(rng, k, steps, span=4000, density=0.2, sharing=0.4, lengths=None):
    job = Job(k, steps, shared_tile_lists(rng, span, density, sharing))
    if lengths is None:
        lengths = [[rng.randint(0, MAX_LIST) for _ in range(4)] for _ in range(steps)]
    return random_partners(rng, job, lengths, span)


def positive_value(index):
    return 0x3F800000 + index


def workload_job():
    """Magnitudes rise with the index, so every merged entry replaces."""
    positions = 600
    tiles = [[] for _ in range(4)]
    for position in range(positions):
        for slice_number in range(4):
            index = 16 * position + slice_number
            tiles[position % 4].append((index, positive_value(index)))
    job = Job(255, 2, tiles)
    own, _ = periyar.local_reduce(tiles, 255)
    for offsets in ((8,), (4, 12)):
        partners = []
        for slice_number in range(4):
            low = own[slice_number][0][0] - slice_number
            high = own[slice_number][-1][0] - slice_number
            candidates = [base + offset + slice_number for base in range(low, high + 16, 16)
                          for offset in offsets]
            candidates = [index for index in sorted(candidates) if index > low]
            partners.append([(index, positive_value(index)) for index in candidates[:MAX_LIST]])
        job.partner_steps.append(partners)
        merged = periyar.merge_streams([own[0], partners[0], [], []])
        assert all(merged[n][1] < merged[n + 1][1] for n in range(len(merged) - 1))
        own = periyar.exchange_step(own, partners, 255)
    return job


def straddling(rng, low_bit, high_bit, width, floor=0):
    """A boundary value with bit b set and the bits below it clear, for a random b."""
    position = rng.randint(low_bit, high_bit)
    prefix = rng.getrandbits(width - position - 1) if position < width - 1 else 0
    return max(floor, (prefix << (position + 1)) | (1 << position)), position


def tie_values(rng, clusters):
    """Magnitudes that are equal in groups and otherwise first differ at a bit boundary."""
    magnitudes = []
    while len(magnitudes) < 3 * clusters:
        boundary, _ = straddling(rng, 0, 29, 31)
        candidates = [boundary, boundary - 1, boundary + 1]
        if all(0 < candidate >> 23 < 255 for candidate in candidates):
            magnitudes.extend(candidates)
    return magnitudes


def tie_indices(rng, clusters, reach):
    """Indices of all four slices in clusters that straddle a boundary of bit 2 to 31."""
    indices = set()
    for _ in range(clusters):
        boundary, _ = straddling(rng, 2, 31, 32, floor=16)
        for step in range(-reach, reach):
            for slice_number in range(4):
                index = boundary + 4 * step + slice_number
                if 0 <= index < 0xFFFFFFF0:
                    indices.add(index)
    return sorted(indices)


def tie_job(rng, k, steps, clusters=24, reach=3):
    """Few magnitudes over indices that differ first at every bit, so the heap breaks many ties."""
    magnitudes = tie_values(rng, 3)
    pool = tie_indices(rng, clusters, reach)

    def value():
        return rng.getrandbits(1) << 31 | rng.choice(magnitudes)

    tiles = [[], [], [], []]
    for index in pool:
        tiles[rng.randrange(4)].append((index, value()))
    job = Job(k, steps, tiles)
    own, _ = periyar.local_reduce(tiles, k)
    spare = tie_indices(rng, clusters, reach)
    for _ in range(steps):
        partners = []
        for slice_number in range(4):
            shared = [index for index, _ in own[slice_number] if rng.random() < 0.3]
            others = [index for index in spare if periyar.slice_of(index) == slice_number and rng.random() < 0.5]
            indices = sorted(set(shared) | set(others))[:MAX_LIST]
            partners.append([(index, value()) for index in indices])
        job.partner_steps.append(partners)
        own = periyar.exchange_step(own, partners, k)
    return job


def above_at(rng, word, position):
    """A word that keeps the bits of word above position, sets that bit and draws the rest."""
    high = word >> (position + 1) << (position + 1)
    return high | 1 << position | rng.getrandbits(position) if position else high | 1


def root_job(rng, k=32, raised=12):
    """k ties fill the heap, later ties and near misses must be dropped, raised entries must replace.

    The late indices first differ from the root's at every bit.
    """
    tiles = [[], [], [], []]
    for slice_number in range(4):
        magnitude = rng.randrange(1 << 29, 1 << 30) | 0x00800000
        root = rng.randrange(1 << 29, 1 << 30) & ~3 | slice_number
        filled = sorted(rng.sample(range(1 << 20, root >> 2), k - 1))
        entries = [(4 * position + slice_number, magnitude) for position in filled] + [(root, magnitude)]

        # bit 30 is cleared where the first difference is bit 31, to stay below the raised indices
        late = set()
        for position in range(2, 32):
            if not root >> position & 1:
                for _ in range(3):
                    index = above_at(rng, root >> 2, position - 2) << 2 | slice_number
                    late.add(index & 0xBFFFFFFF if position == 31 else index)
        late = sorted(late)
        for index in late:
            value = magnitude
            if rng.random() < 0.4:
                position = rng.choice([bit for bit in range(23) if magnitude >> bit & 1])
                value = magnitude >> (position + 1) << (position + 1) | rng.getrandbits(position)
            entries.append((index, value))

        zeros = [bit for bit in range(29) if not magnitude >> bit & 1]
        start = 0xC0000000 | rng.getrandbits(20) << 2 | slice_number
        for number in range(raised):
            entries.append((start + 4 * number, above_at(rng, magnitude, rng.choice(zeros))))

        for index, value in entries:
            tiles[rng.randrange(4)].append((index, rng.getrandbits(1) << 31 | value))
    for tile in tiles:
        tile.sort()
    return Job(k, 0, tiles)


def queue_job(rng, band, k=8):
    """Entries that wait in the heap's input queue while the root rises past them.

    Tile s carries slice s alone, so the slice takes an entry every cycle. k
    low entries fill the heap and k entries of magnitude m evict them. The
    ties and near misses of m queued behind them meet the new root only at
    the head of the queue. Their indices first differ from the root's in the
    given band of bits, because only the first few reach the head.
    """
    tiles = []
    for slice_number in range(4):
        magnitude = rng.randrange(1 << 29, 1 << 30) | 0x00800000
        low = magnitude - (1 << 26)
        start = rng.randrange(1 << 20, 1 << 29)
        entries = [(4 * (start + position) + slice_number, low) for position in range(k)]
        entries += [(4 * (start + k + position) + slice_number, magnitude) for position in range(k)]
        root = entries[-1][0]

        bits = [bit for bit in BANDS[(band + slice_number) % len(BANDS)] if not root >> bit & 1]
        # one late index clears the bits below the first difference, the other draws them
        late = set()
        for bit in bits or [31]:
            index = above_at(rng, root >> 2, bit - 2) << 2 | slice_number
            late.add(index & 0xBFFFFFFF if bit == 31 else index)
            late.add(root >> bit + 1 << bit + 1 | 1 << bit | slice_number)
        for index in sorted(late):
            value = magnitude
            if rng.random() < 0.3:
                position = rng.choice([bit for bit in range(26) if magnitude >> bit & 1])
                value = magnitude >> (position + 1) << (position + 1) | rng.getrandbits(position)
            entries.append((index, value))
        tiles.append([(index, rng.getrandbits(1) << 31 | value) for index, value in entries])
    return Job(k, 0, tiles)


def ladder_job(rng, k):
    """k ties whose neighbouring indices first differ at any bit, half of them then evicted.

    Each index sets a clear bit of the one before and draws sparse bits below
    it. Low bits are chosen more often, which keeps the indices below 2^31.
    Evicting only half leaves a wrong eviction in the result.
    """
    tiles = [[], [], [], []]
    for slice_number in range(4):
        magnitude = rng.randrange(1 << 29, 1 << 30) | 0x00800000
        position = rng.getrandbits(8)
        entries = []
        for _ in range(k):
            clear = [bit for bit in range(29) if not position >> bit & 1]
            bit = rng.choices(clear, weights=[0.9 ** bit for bit in clear])[0]
            sparse = rng.getrandbits(bit) & rng.getrandbits(bit) & rng.getrandbits(bit) if bit else 0
            position = position >> (bit + 1) << (bit + 1) | 1 << bit | sparse
            entries.append((position << 2 | slice_number, magnitude))
        zeros = [bit for bit in range(29) if not magnitude >> bit & 1]
        for number in range(k // 2):
            entries.append((0x80000000 + 4 * number + slice_number, above_at(rng, magnitude, rng.choice(zeros))))
        for index, value in entries:
            tiles[rng.randrange(4)].append((index, rng.getrandbits(1) << 31 | value))
    for tile in tiles:
        tile.sort()
    return Job(k, 0, tiles)


def stride_list(rng, start, stride, count):
    return [(start + stride * position, random_value(rng)) for position in range(count)]


def write_cases(name, jobs):
    words = [len(jobs)]
    for job in jobs:
        assert job.steps <= MAX_STEPS and len(job.partner_steps) == job.steps
        expected = periyar.run_job(job.tiles, job.partner_steps, job.k, job.steps)
        words.append(job.steps << 8 | job.k)
        words.append(expected["tile_order"])
        for tile in range(4):
            entries = job.tiles[tile]
            assert len(entries) + 1 < MAX_TILE_BEATS
            words.append(job.delay[tile] << 32 | int(job.empty_end[tile]) << 16 | len(entries))
            words.extend(index << 32 | value for index, value in entries)
        lists = [job.partner_steps[step][slice_number] for step in range(job.steps) for slice_number in range(4)]
        lists += [expected["transmitted"][step][slice_number] for step in range(job.steps) for slice_number in range(4)]
        for position, entries in enumerate(lists):
            assert len(entries) <= MAX_LIST
            assert all(periyar.slice_of(index) == position % 4 for index, _ in entries)
            assert all(entries[position][0] < entries[position + 1][0] for position in range(len(entries) - 1))
            words.append(len(entries))
            words.extend(index << 32 | value for index, value in entries)
        words.append(len(expected["result"]))
        words.extend(index << 32 | value for index, value in expected["result"])
    with open(os.path.join(CASES, name + ".hex"), "w") as output:
        output.write("// generated by model/gen_cases.py from model/periyar.py, do not edit\n")
        output.writelines("%016x\n" % word for word in words)


def main():
    os.makedirs(CASES, exist_ok=True)

    write_cases("workload", [workload_job()])

    rng = random.Random(2)
    jobs = [
        random_job(rng, 255, 0, density=0.3),
        random_job(rng, 100, 2),
        random_job(rng, 37, 1, sharing=0.7),
        random_job(rng, 1, 3, span=1200),
        random_job(rng, 255, 1, span=2000, density=0.5, sharing=0.8),
    ]
    jobs += [tie_job(rng, k, steps) for k, steps in ((40, 0), (90, 1), (110, 0), (25, 2))]
    jobs += [tie_job(rng, 255, 0, clusters=80), tie_job(rng, 200, 1, clusters=60)]
    jobs += [root_job(rng), root_job(rng), ladder_job(rng, 127), ladder_job(rng, 255)]
    jobs += [queue_job(rng, band % len(BANDS)) for band in range(2 * len(BANDS))]
    # k spread over the children of every heap level, so each used-slot compare meets k
    for k in list(range(2, 17)) + [20, 27, 31, 32, 45, 63, 64, 90, 127, 128, 200, 254]:
        entries = 3 * k // 2 + 8
        steps = int(k % 3 == 0)
        jobs.append(random_job(rng, k, steps, span=20 * entries, density=0.2, sharing=0.3,
                               lengths=[[rng.randint(0, entries) for _ in range(4)]] * steps))
    write_cases("random", jobs)

    rng = random.Random(3)
    crossing = Job(255, 0, [
        [(index, random_value(rng)) for index in range(1, 78, 4)] + [(1000, random_value(rng))],
        [(index, random_value(rng)) for index in range(0, 77, 4)] + [(1001, random_value(rng))],
        [], []])
    overtaking = Job(255, 0, [
        [(4, 0x3F800000), (8, 0x40000000)],
        [(4, 0x40400000), (13, 0x40800000)],
        [], []], delay=[0, 24, 0, 0])
    strides = []
    for steps in (0, 1, 1):
        tiles = [stride_list(rng, rng.randint(0, 64), rng.choice((1, 2, 3, 5, 6, 7, 9, 13)), rng.randint(60, 250))
                 for _ in range(4)]
        strides.append(random_partners(rng, Job(rng.choice((255, 90)), steps, tiles),
                                       [[rng.randint(0, MAX_LIST) for _ in range(4)]] * steps, 3000))
    ranges = Job(255, 0, [stride_list(rng, 0, 1, 120) + stride_list(rng, 2000, 3, 40),
                          stride_list(rng, 600, 1, 120),
                          stride_list(rng, 100, 7, 200),
                          stride_list(rng, 2100, 1, 30)])
    write_cases("crossing", [crossing, overtaking] + strides + [ranges])

    rng = random.Random(4)
    one_empty = random_job(rng, 255, 1, density=0.1)
    one_empty.tiles[2] = []
    random_partners(rng, one_empty, [[rng.randint(0, 200) for _ in range(4)]], 4000)
    all_empty = Job(255, 0, [[], [], [], []], empty_end=[True, False, True, False])
    all_empty_exchange = Job(20, 1, [[], [], [], []], [[[], [], [], []]])
    own_empty = random_partners(rng, Job(255, 1, [[], [], [], []]), [[30, 0, 255, 7]], 3000)
    empty_partners = random_partners(rng, Job(80, 2, shared_tile_lists(rng, 2000, 0.2, 0.5)),
                                     [[40, 0, 120, 0], [0, 0, 0, 0]], 2000)
    empty_end = random_job(rng, 255, 1, span=1000, density=0.2)
    empty_end.empty_end = [True, True, False, True]
    empty_end.tiles[3] = []
    random_partners(rng, empty_end, [[10, 1, 0, 2]], 1000)
    write_cases("empty", [one_empty, all_empty, all_empty_exchange, own_empty, empty_partners, empty_end])

    rng = random.Random(5)
    unspent = random_job(rng, 255, 2, span=6000, density=0.25, lengths=[[50, 49, 50, 50], [150, 150, 149, 150]])
    short_long = Job(255, 3, shared_tile_lists(rng, 160, 0.5, 0.3))
    random_partners(rng, short_long, [[255] * 4, [3, 0, 1, 3], [255] * 4], 4000)
    many = random_job(rng, 20, 15, span=800, density=0.2,
                      lengths=[[rng.randint(0, 40) for _ in range(4)] for _ in range(15)])
    write_cases("partner", [unspent, short_long, many])

    rng = random.Random(6)
    write_cases("backpressure", [random_job(rng, 200, 2), random_job(rng, 64, 1, density=0.3)])

    rng = random.Random(7)
    write_cases("reset", [
        random_job(rng, 255, 1, density=0.3),
        random_job(rng, 255, 1),
        random_job(rng, 255, 2, lengths=[[255] * 4, [255] * 4]),
        random_job(rng, 120, 1),
        random_job(rng, 50, 1, density=0.3),
        random_job(rng, 255, 1),
        random_job(rng, 255, 1, density=0.3),
        random_job(rng, 200, 2),
        # STARTs lost to a core reset in their first cycles, then a last job
        *[random_job(rng, 255, 0, span=400) for _ in range(5)],
        # core resets that meet a job's end, an abort's end or a START's
        # judgment: two jobs that end before a START, ten whose return ends
        # before a reset, ten aborted in the return, then a last job
        *[random_job(rng, 2 + position % 5, 0, span=200, density=0.3) for position in range(23)],
    ])

    rng = random.Random(8)
    write_cases("power", [random_job(rng, 255, 1), random_job(rng, 90, 1), random_job(rng, 255, 1)])

    rng = random.Random(9)
    order = random_job(rng, 255, 0, span=2000)
    order.tiles[1] = order.tiles[1][:20] + [order.tiles[1][19], (order.tiles[1][18][0], 0x40000000)] + order.tiles[1][20:]
    order.tiles[2] = order.tiles[2] + [(order.tiles[2][-1][0] - 1, 0x41000000)]
    order.steps = 1
    random_partners(rng, order, [[60, 61, 62, 63]], 2000)
    write_cases("errors", [
        order,
        random_job(rng, 255, 2, lengths=[[100] * 4, [100] * 4]),
        random_job(rng, 255, 2, lengths=[[100] * 4, [100] * 4]),
        random_job(rng, 255, 1),
    ])

    rng = random.Random(10)
    local_abort = random_job(rng, 255, 1, span=3000, density=0.25, sharing=0.3)
    for tile in range(4):
        local_abort.tiles[tile] = local_abort.tiles[tile][:200]
    assert len(local_abort.tiles[0]) == 200
    random_partners(rng, local_abort, [[100] * 4], 3000)
    write_cases("abort", [
        local_abort,
        random_job(rng, 255, 1),
        random_job(rng, 255, 2, lengths=[[255] * 4, [255] * 4]),
        random_job(rng, 150, 1),
        random_job(rng, 255, 1, density=0.3, lengths=[[255] * 4]),
        random_job(rng, 255, 1),
    ])

    rng = random.Random(11)
    write_cases("bist", [random_job(rng, 255, 1)])

    rng = random.Random(12)
    write_cases("memory_fault", [random_job(rng, 255, 1)])


if __name__ == "__main__":
    main()
