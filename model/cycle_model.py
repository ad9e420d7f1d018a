#!/usr/bin/env python3
"""Cycle model of the hjt_slice schedule"""

import argparse
import collections
import multiprocessing
import random
import sys

SEED = 0x9E3779B9
POLY = (1 << 32) | (1 << 7) | (1 << 3) | (1 << 2) | 1
BUCKETS_PER_BANK = 256
SLOTS = 4
MAX_DISTANCE = 16
OUT_BUFFER_WORDS = 128
FILL = 0.85
INSERT, PROBE = 0, 1

# chosen sizes: QUEUE_DEPTH, MATCH_DEPTH, CONT_DEPTH per NUM_BANKS
SIZES = {3: (94, 12, 4), 4: (67, 12, 3), 5: (48, 8, 3)}


def gf32_mul(a, b):
    product = 0
    for bit in range(32):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(62, 31, -1):
        if (product >> bit) & 1:
            product ^= POLY << (bit - 32)
    return product


def home_bucket(key, banks, seed=SEED):
    h = gf32_mul(seed, key)
    return (h * banks * BUCKETS_PER_BANK) >> 32


class Request:
    __slots__ = ("kind", "ident", "key", "row", "accept", "bucket",
                 "distance", "reads", "matches", "words")

    def __init__(self, kind, ident, key, row, accept, home):
        self.kind = kind
        self.ident = ident
        self.key = key
        self.row = row
        self.accept = accept
        self.bucket = home
        self.distance = 0
        self.reads = 0
        self.matches = 0
        self.words = []


class Slice:
    def __init__(self, banks, queue_depth, cont_depth, match_depth, serial=False):
        self.banks = banks
        self.serial = serial
        self.total = banks * BUCKETS_PER_BANK
        self.queue_depth = queue_depth
        self.cont_depth = cont_depth
        self.probe_cap = banks * cont_depth - 1
        self.match_depth = match_depth

        # table: global bucket -> four slots of (key, row, distance) or None
        self.table = [[None] * SLOTS for _ in range(self.total)]
        self.occupancy = 0
        self.displacements = 0
        self.dropped = 0

        # stream inputs and arbiter
        self.skid = [collections.deque(), collections.deque()]
        self.source = [None, None]
        self.pending = [None, None]
        self.accepted = [[], []]
        self.last_build_pass = -2
        self.stage1 = None
        self.stage2 = None
        self.stall_edges = []
        self.inserts_in_flight = 0
        self.probes_in_flight = 0
        self.probes_issued = 0
        self.finish_at = collections.defaultdict(int)

        # banks
        self.queue = [collections.deque() for _ in range(banks)]
        self.cont = [collections.deque() for _ in range(banks)]
        self.credits_used = [0] * banks
        self.reads = [collections.deque() for _ in range(banks)]
        self.reserved = [set() for _ in range(banks)]
        self.ring_edge = [-1] * banks
        self.write_buffer = [collections.deque() for _ in range(banks)]
        self.match_register = [collections.deque() for _ in range(banks)]

        # compactor and output buffer
        self.round_robin = 0
        self.staged = None
        self.out_words = 0

        self.edge = 0
        self.build_count = 0
        self.queue_by_tenth = [0] * 10
        self.peak = collections.Counter()

    # stream sources are iterators of (key, row)
    def attach(self, kind, items):
        self.source[kind] = iter(items)
        self.pending[kind] = None

    def idle(self):
        return (not any(self.skid) and self.stage1 is None
                and self.stage2 is None and not any(self.queue)
                and not any(self.cont) and not any(self.reads)
                and not any(self.write_buffer)
                and self.inserts_in_flight == 0 and self.probes_in_flight == 0)

    def drained(self):
        return (self.idle() and not any(self.match_register)
                and self.staged is None and self.out_words == 0)

    def step(self):
        edge = self.edge
        even = edge % 2 == 0
        banks = self.banks

        # take the registered state seen by this edge
        skid_count = [len(buffer) for buffer in self.skid]
        queue_count = [len(queue) for queue in self.queue]
        credits_used = list(self.credits_used)
        match_count = [len(register) for register in self.match_register]
        inserts_in_flight = self.inserts_in_flight
        probes_in_flight = self.probes_in_flight
        credit_returns = [0] * banks

        # serve each bank port
        start = edge % banks
        for offset in range(banks):
            k = (start + offset) % banks
            following = (k + 1) % banks
            if edge in self.reserved[k]:
                self.reserved[k].discard(edge)
                self.ring_edge[k] = edge
                continue
            if not even and self.write_buffer[k]:
                self.write_buffer[k].popleft()
                continue
            # assume four matches for every compare still to come, since the drain is unknown
            pending_compares = sum(1 for _, request in self.reads[k] if request.kind == PROBE)
            match_room = match_count[k] + SLOTS * (pending_compares + 1) <= self.match_depth
            credit = credits_used[k] < self.cont_depth
            if self.cont[k] and credit and match_room:
                probe = self.cont[k].popleft()
                self.credits_used[k] += 1
                credit_returns[(k - 1) % banks] += 1
                self.issue(k, probe)
                continue
            if not self.queue[k]:
                continue
            head = self.queue[k][0]
            if head.kind == INSERT:
                if even:
                    self.queue[k].popleft()
                    self.issue(k, head)
                    self.reserved[following].add(edge + 2)
                continue
            # count new probes of this edge against the cap together
            capped = self.probes_issued + 1 > self.probe_cap
            if credit and match_room and not capped:
                self.queue[k].popleft()
                self.credits_used[k] += 1
                self.probes_issued += 1
                self.issue(k, head)

        # write the staged word into the output buffer
        if self.out_words > 0:
            self.out_words -= 1
        if self.staged is not None and self.out_words < OUT_BUFFER_WORDS:
            self.out_words += 1
            for request in self.staged:
                request.words.append(edge)
            self.staged = None

        # merge up to two matches into the staging register
        if self.staged is None:
            taken = []
            for offset in range(banks):
                k = (self.round_robin + offset) % banks
                register = self.match_register[k]
                if register:
                    self.round_robin = (k + 1) % banks
                while register and len(taken) < 2:
                    taken.append(register.popleft())
                if len(taken) == 2:
                    break
            if taken:
                self.staged = taken

        # decide and compare the reads of two edges ago
        for k in range(banks):
            while self.reads[k] and self.reads[k][0][0] == edge - 2:
                _, request = self.reads[k].popleft()
                if request.kind == INSERT:
                    self.decide(k, request)
                else:
                    self.compare(k, request, credit_returns)

        # write the bank queue from the hash front end
        stall = (self.stage2 is not None
                 and queue_count[self.stage2.bucket % banks] >= self.queue_depth)
        if stall:
            self.stall_edges.append(edge)
        else:
            if self.stage2 is not None:
                self.queue[self.stage2.bucket % banks].append(self.stage2)
            self.stage2 = self.stage1
            self.stage1 = None

            # pass the oldest key, a build first on a tie
            build_head = self.skid[INSERT][0] if skid_count[INSERT] else None
            probe_head = self.skid[PROBE][0] if skid_count[PROBE] else None
            probe_first = probe_head is not None and (build_head is None or probe_head.accept < build_head.accept)
            if build_head is not None and not probe_first:
                alone = not self.serial or inserts_in_flight == 0
                if self.last_build_pass != edge - 1 and probes_in_flight == 0 and alone:
                    self.skid[INSERT].popleft()
                    self.stage1 = build_head
                    self.last_build_pass = edge
                    self.inserts_in_flight += 1
            elif probe_first:
                if inserts_in_flight == 0:
                    self.skid[PROBE].popleft()
                    self.stage1 = probe_head
                    self.probes_in_flight += 1

        # accept at each stream input
        for kind in (INSERT, PROBE):
            if skid_count[kind] >= 2 or self.source[kind] is None:
                continue
            if self.pending[kind] is None:
                self.pending[kind] = next(self.source[kind], None)
                if self.pending[kind] is None:
                    self.source[kind] = None
                    continue
            key, row = self.pending[kind]
            self.pending[kind] = None
            ident = len(self.accepted[kind])
            request = Request(kind, ident, key, row, edge, home_bucket(key, banks))
            self.skid[kind].append(request)
            self.accepted[kind].append(request)

        # apply completions seen from the next edge on
        for k in range(banks):
            self.credits_used[k] -= credit_returns[k]
        self.inserts_in_flight -= self.finish_at.pop(edge, 0)

        # record peaks
        peak = self.peak
        queue_peak = max(len(queue) for queue in self.queue)
        peak["queue"] = max(peak["queue"], queue_peak)
        tenth = min(9, 10 * len(self.accepted[INSERT]) // max(1, self.build_count))
        self.queue_by_tenth[tenth] = max(self.queue_by_tenth[tenth], queue_peak)
        peak["write buffer"] = max(peak["write buffer"], max(len(buffer) for buffer in self.write_buffer))
        peak["inserts in flight"] = max(peak["inserts in flight"], self.inserts_in_flight)
        peak["probes in flight"] = max(peak["probes in flight"], self.probes_in_flight)
        peak["probes issued"] = max(peak["probes issued"], self.probes_issued)
        peak["continuation entries"] = max(peak["continuation entries"], max(len(cont) for cont in self.cont))
        peak["credits"] = max(peak["credits"], max(self.credits_used))
        peak["match register"] = max(peak["match register"], max(len(register) for register in self.match_register))
        peak["output buffer"] = max(peak["output buffer"], self.out_words)
        self.edge += 1

    def issue(self, k, request):
        request.reads += 1
        self.reads[k].append((self.edge, request))

    def decide(self, k, insert):
        bucket = self.table[insert.bucket]
        carried = (insert.key, insert.row, insert.distance)
        empty = [slot for slot in range(SLOTS) if bucket[slot] is None]
        edge = self.edge

        # rule 1, the lowest empty slot ends the chain
        if empty:
            bucket[empty[0]] = carried
            self.occupancy += 1
            self.write_buffer[k].append(edge)
            self.finish_insert(edge + 1)
            return

        # rule 2, swap with the resident of smallest distance
        changed = False
        smallest = min(range(SLOTS), key=lambda slot: (bucket[slot][2], slot))
        if bucket[smallest][2] < insert.distance:
            bucket[smallest], carried = carried, bucket[smallest]
            self.displacements += 1
            self.write_buffer[k].append(edge)
            changed = True

        # rule 4, move on or drop at distance 16
        key, row, distance = carried
        if distance + 1 == MAX_DISTANCE:
            self.dropped += 1
            self.finish_insert(edge + 1 if changed else edge)
            return
        insert.key, insert.row, insert.distance = key, row, distance + 1
        insert.bucket = (insert.bucket + 1) % self.total
        following = insert.bucket % self.banks
        assert self.ring_edge[following] == edge
        self.issue(following, insert)
        self.reserved[(following + 1) % self.banks].add(edge + 2)

    def finish_insert(self, edge):
        self.finish_at[edge] += 1

    def compare(self, k, probe, credit_returns):
        bucket = self.table[probe.bucket]
        for slot in bucket:
            if slot is not None and slot[0] == probe.key:
                self.match_register[k].append(probe)
                probe.matches += 1
        assert len(self.match_register[k]) <= self.match_depth

        # stop on an empty slot, on poorer residents or at distance 15
        empty = any(slot is None for slot in bucket)
        poorer = all(slot[2] < probe.distance for slot in bucket if slot is not None)
        if empty or poorer or probe.distance == MAX_DISTANCE - 1:
            credit_returns[k] += 1
            self.probes_issued -= 1
            self.probes_in_flight -= 1
            return
        probe.distance += 1
        probe.bucket = (probe.bucket + 1) % self.total
        self.cont[probe.bucket % self.banks].append(probe)


def sequential_fill(keys, banks):
    total = banks * BUCKETS_PER_BANK
    table = [[None] * SLOTS for _ in range(total)]
    counts = collections.Counter()
    for key, row in keys:
        carried = (key, row, 0)
        position = home_bucket(key, banks)
        while True:
            bucket = table[position]
            if None in bucket:
                bucket[bucket.index(None)] = carried
                counts["occupancy"] += 1
                break
            smallest = min(range(SLOTS), key=lambda slot: (bucket[slot][2], slot))
            if bucket[smallest][2] < carried[2]:
                bucket[smallest], carried = carried, bucket[smallest]
                counts["displacements"] += 1
            if carried[2] + 1 == MAX_DISTANCE:
                counts["dropped"] += 1
                break
            carried = (carried[0], carried[1], carried[2] + 1)
            position = (position + 1) % total
    return table, counts


def figure(edges):
    if len(edges) < 2:
        return 0.0
    return 1000.0 * (len(edges) - 1) / (edges[-1] - edges[0])


def tenths(edges):
    count = len(edges)
    bounds = [round(count * part / 10) for part in range(11)]
    rates = []
    for part in range(10):
        first, last = bounds[part], bounds[part + 1] - 1
        span = edges[last] - edges[first] if last > first else 0
        rates.append(1000.0 * (last - first) / span if span else 0.0)
    return rates, bounds


def run_until(slice_, done, limit):
    start = slice_.edge
    while not done():
        slice_.step()
        if slice_.edge - start > limit:
            raise RuntimeError(f"not finished {limit} edges after edge {start}")


def build_phase(slice_, generator):
    banks = slice_.banks
    count = int(FILL * 1024 * banks)
    keys = [(generator.getrandbits(32), index) for index in range(count)]
    slice_.build_count = count
    slice_.attach(INSERT, keys)
    run_until(slice_, lambda: slice_.source[INSERT] is None and slice_.idle(), 200 * count)
    edges = [request.accept for request in slice_.accepted[INSERT]]
    rates, bounds = tenths(edges)
    reads = [0] * 10
    inserts = [0] * 10
    for request in slice_.accepted[INSERT]:
        part = min(9, next(p for p in range(10) if request.ident < bounds[p + 1]))
        reads[part] += request.reads
        inserts[part] += 1
    return {
        "keys": keys,
        "figure": figure(edges),
        "rates": rates,
        "reads": [reads[p] / inserts[p] for p in range(10)],
        "queue": list(slice_.queue_by_tenth),
        "stalls": sum(1 for edge in slice_.stall_edges if edges[0] <= edge <= edges[-1]),
        "peak": dict(slice_.peak),
    }


def probe_phase(slice_, generator, keys, probes, stored_share):
    items = []
    for index in range(probes):
        if generator.random() < stored_share:
            key = keys[generator.randrange(len(keys))][0]
        else:
            key = generator.getrandbits(32)
        items.append((key, index))
    slice_.peak.clear()
    slice_.stall_edges.clear()
    slice_.attach(PROBE, items)
    run_until(slice_, lambda: slice_.source[PROBE] is None and slice_.drained(), 50 * probes)
    edges = [request.accept for request in slice_.accepted[PROBE]]
    reads = sum(request.reads for request in slice_.accepted[PROBE]) / len(edges)

    # check every probe against the stored entries
    stored = collections.Counter(slot[0] for bucket in slice_.table for slot in bucket if slot)
    wrong = sum(1 for request in slice_.accepted[PROBE] if request.matches != stored[request.key])
    matches = sum(request.matches for request in slice_.accepted[PROBE])
    return {
        "figure": figure(edges),
        "stalls": sum(1 for edge in slice_.stall_edges if edges[0] <= edge <= edges[-1]),
        "peak": dict(slice_.peak),
        "reads": reads,
        "matches": matches,
        "wrong": wrong,
    }


def run_seed(job):
    banks, queue_depth, cont_depth, match_depth, seed, probes, stored_share, phase, serial = job
    generator = random.Random(seed)
    slice_ = Slice(banks, queue_depth, cont_depth, match_depth, serial)
    for _ in range(phase):
        slice_.step()
    build = build_phase(slice_, generator)

    # compare the hardware order with inserts one at a time
    table, counts = sequential_fill(build["keys"], banks)
    build["same table"] = table == slice_.table
    build["counts"] = (slice_.occupancy, slice_.displacements, slice_.dropped)
    build["sequential"] = (counts["occupancy"], counts["displacements"], counts["dropped"])

    probe = None
    if probes:
        probe = probe_phase(slice_, generator, build["keys"], probes, stored_share)
    return seed, build, probe


def latency(banks, queue_depth, cont_depth, match_depth, copies):
    slice_ = Slice(banks, queue_depth, cont_depth, match_depth)
    key = 0x12345678
    slice_.attach(INSERT, [(key, row) for row in range(copies)])
    run_until(slice_, lambda: slice_.source[INSERT] is None and slice_.idle(), 1000)
    slice_.attach(PROBE, [(key, 100)])
    run_until(slice_, lambda: slice_.source[PROBE] is None and slice_.drained(), 1000)
    probe = slice_.accepted[PROBE][0]
    return [edge - probe.accept for edge in sorted(set(probe.words))], probe.reads


def run_jobs(jobs, threads):
    if threads > 1 and len(jobs) > 1:
        with multiprocessing.Pool(threads) as pool:
            return pool.map(run_seed, jobs)
    return [run_seed(job) for job in jobs]


def smallest(name, values, passes):
    for value in values:
        if passes(value):
            return value
    print(f"  no {name} up to {values[-1]} reaches the figure", flush=True)
    return None


def jobs_for(arguments, banks, queue_depth, cont_depth, match_depth, probes):
    seeds = range(arguments.seed, arguments.seed + arguments.seeds)
    return [(banks, queue_depth, cont_depth, match_depth, seed, probes, arguments.stored,
             arguments.phase, arguments.serial) for seed in seeds]


def search(arguments, banks):
    def build_passes(depth):
        results = run_jobs(jobs_for(arguments, banks, depth, 2, 12, 0), arguments.threads)
        worst = min(build["figure"] for _, build, _ in results)
        print(f"  NB={banks} QUEUE_DEPTH={depth}: worst build figure {worst:.2f}", flush=True)
        return worst >= 500.0

    # double the queue until the figure holds, then bisect
    low, high = 0, 8
    while not build_passes(high):
        low, high = high, high * 2
        if high > 1024:
            print(f"  no QUEUE_DEPTH up to 1024 reaches the figure", flush=True)
            return None
    while low + 1 < high:
        middle = (low + high) // 2
        if build_passes(middle):
            high = middle
        else:
            low = middle
    queue_depth = high

    def probe_passes(match_depth, cont_depth):
        jobs = jobs_for(arguments, banks, queue_depth, cont_depth, match_depth, arguments.probes)
        results = run_jobs(jobs, arguments.threads)
        worst = min(probe["figure"] for _, _, probe in results)
        print(f"  NB={banks} QUEUE_DEPTH={queue_depth} MATCH_DEPTH={match_depth} "
              f"CONT_DEPTH={cont_depth}: worst probe figure {worst:.2f}", flush=True)
        return worst >= 1000.0

    # size the match register with plenty of continuation entries, then those
    match_depth = smallest("MATCH_DEPTH", [4, 8, 12, 16], lambda depth: probe_passes(depth, 16))
    if match_depth is None:
        return None
    cont_depth = smallest("CONT_DEPTH", list(range(1, 17)), lambda depth: probe_passes(match_depth, depth))
    if cont_depth is None:
        return None
    return queue_depth, match_depth, cont_depth


def flops(banks, queue_depth, cont_depth, match_depth):
    def bits(value):
        return max(1, (value - 1).bit_length())

    entry = 1 + 32 + 27 + 8
    queue = queue_depth * entry + 2 * bits(queue_depth) + bits(queue_depth + 1)
    cont = cont_depth * (1 + 32 + 27 + 8 + 4) + bits(cont_depth + 1)
    match = match_depth * 54 + bits(match_depth + 1)
    return {"queue": queue, "continuation": cont, "match": match,
            "bank": queue + cont + match, "total": banks * (queue + cont + match)}


def report(arguments, banks, queue_depth, match_depth, cont_depth):
    print(f"NB={banks} QUEUE_DEPTH={queue_depth} MATCH_DEPTH={match_depth} CONT_DEPTH={cont_depth} "
          f"PROBE_CAP={banks * cont_depth - 1}", flush=True)
    jobs = jobs_for(arguments, banks, queue_depth, cont_depth, match_depth, arguments.probes)
    results = run_jobs(jobs, arguments.threads)

    # figures and counts per seed
    failed = False
    for seed, build, probe in results:
        same = "same" if build["same table"] else "differs"
        print(f"  seed {seed}: build {build['figure']:.2f} ({build['stalls']} stalls), "
              f"probe {probe['figure']:.2f} ({probe['stalls']} stalls, {probe['reads']:.2f} reads), "
              f"matches {probe['matches']}, wrong {probe['wrong']}, "
              f"occupancy/displacements/dropped {build['counts']}, one at a time "
              f"{build['sequential']}, table {same}", flush=True)
        failed |= build["figure"] < 500.0 or probe["figure"] < 1000.0 or probe["wrong"] > 0

    # build rate, reads and queue peak per tenth
    print("  tenth  rate min  rate max  reads/insert  queue peak")
    for part in range(10):
        rates = [build["rates"][part] for _, build, _ in results]
        reads = sum(build["reads"][part] for _, build, _ in results) / len(results)
        queue = max(build["queue"][part] for _, build, _ in results)
        print(f"  {part + 1:5d}  {min(rates):8.1f}  {max(rates):8.1f}  {reads:12.2f}  {queue:10d}")

    # peaks over every seed
    for phase, index in (("build", 1), ("probe", 2)):
        peaks = collections.Counter()
        for result in results:
            for name, value in result[index]["peak"].items():
                peaks[name] = max(peaks[name], value)
        print(f"  {phase} peaks: " + ", ".join(f"{name} {peaks[name]}" for name in sorted(peaks)))

    # latency of a probe with matches in its home bucket
    for copies in (1, 2, 3, 4):
        words, reads = latency(banks, queue_depth, cont_depth, match_depth, copies)
        expected = [8] if copies <= 2 else [8, 9]
        failed |= words != expected
        print(f"  latency, {copies} match(es) in the home bucket: output-buffer writes at edges "
              f"{words}, {reads} read(s)", flush=True)

    cost = flops(banks, queue_depth, cont_depth, match_depth)
    print(f"  flip-flops per bank: queue {cost['queue']}, continuation {cost['continuation']}, "
          f"match register {cost['match']}; all banks {cost['total']}", flush=True)
    return failed


def main():
    parser = argparse.ArgumentParser(description="cycle model of the hjt_slice schedule")
    parser.add_argument("--banks", type=int, nargs="+", default=[4])
    parser.add_argument("--queue-depth", type=int)
    parser.add_argument("--match-depth", type=int)
    parser.add_argument("--cont-depth", type=int)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--probes", type=int, default=4096)
    parser.add_argument("--stored", type=float, default=0.1, help="share of probes drawn from stored keys")
    parser.add_argument("--phase", type=int, default=0, help="edges before the first build")
    parser.add_argument("--serial", action="store_true", help="one insert in flight at a time")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--search", action="store_true", help="find the smallest sizes first")
    arguments = parser.parse_args()

    failed = False
    for banks in arguments.banks:
        if arguments.search:
            print(f"searching NB={banks}", flush=True)
            sizes = search(arguments, banks)
            if sizes is None:
                failed = True
                continue
        else:
            sizes = SIZES[banks]
        queue_depth = arguments.queue_depth or sizes[0]
        match_depth = arguments.match_depth or sizes[1]
        cont_depth = arguments.cont_depth or sizes[2]
        failed |= report(arguments, banks, queue_depth, match_depth, cont_depth)
    print("FAIL" if failed else "PASS", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
