import random

from roller_fqm_model import KEY_BITS, BUCKET_BITS, bucket_pair

# The rotation and the CRC are linear over GF(2) in the key bits, and the seed
# only adds a constant, so the bucket pair of a key is an affine map of the key.
# Keys for a wanted pair are found by solving that map instead of by search.


def pair_word(pair):
    return pair[0] | (pair[1] << BUCKET_BITS)


class BucketSolver:

    def __init__(self, pair_of):
        self.pair_of = pair_of
        self.offset = pair_word(pair_of(0))
        self.basis = {}
        self.kernel = []
        for bit in range(KEY_BITS):
            vector = pair_word(pair_of(1 << bit)) ^ self.offset
            combination = 1 << bit
            while vector:
                pivot = vector.bit_length() - 1
                if pivot not in self.basis:
                    self.basis[pivot] = (vector, combination)
                    break
                basis_vector, basis_combination = self.basis[pivot]
                vector ^= basis_vector
                combination ^= basis_combination
            if not vector:
                self.kernel.append(combination)

    def any_key(self, pair):
        vector = pair_word(pair) ^ self.offset
        key = 0
        while vector:
            pivot = vector.bit_length() - 1
            if pivot not in self.basis:
                return None
            basis_vector, basis_combination = self.basis[pivot]
            vector ^= basis_vector
            key ^= basis_combination
        return key

    def random_null(self, rng):
        value = 0
        for combination in self.kernel:
            if rng.getrandbits(1):
                value ^= combination
        return value

    def key_for(self, pair, rng):
        key = self.any_key(pair)
        if key is None:
            return None
        return key ^ self.random_null(rng)


def seeded_pair(seeds):
    return lambda key: bucket_pair(key, seeds)


def colliding_keys(count, pair_of, rng, avoid=(), accept=None):
    """Keys that share one bucket pair under pair_of, none of them in avoid."""
    solver = BucketSolver(pair_of)
    avoid = set(avoid)
    for _ in range(256):
        pair = (rng.randrange(1 << BUCKET_BITS), rng.randrange(1 << BUCKET_BITS))
        keys = []
        attempts = 0
        while len(keys) < count and attempts < 64 * count:
            attempts += 1
            key = solver.key_for(pair, rng)
            if key is None or key in avoid or key in keys:
                continue
            if accept is not None and not accept(keys + [key]):
                continue
            keys.append(key)
        if len(keys) == count:
            return keys
    raise ValueError("no colliding keys meet the condition")


def spread_keys(count, seeds, rng, used=()):
    """Keys whose way-0 buckets differ from each other and from used, and likewise in way 1."""
    solver = BucketSolver(seeded_pair(seeds))
    used0 = {pair[0] for pair in used}
    used1 = {pair[1] for pair in used}
    free0 = [bucket for bucket in range(1 << BUCKET_BITS) if bucket not in used0]
    free1 = [bucket for bucket in range(1 << BUCKET_BITS) if bucket not in used1]
    if count > min(len(free0), len(free1)):
        raise ValueError("not enough free buckets")
    rng.shuffle(free0)
    rng.shuffle(free1)
    return [solver.key_for((free0[index], free1[index]), rng) for index in range(count)]


def spread(keys, pair_of):
    pairs = [pair_of(key) for key in keys]
    return len({pair[0] for pair in pairs}) == len(pairs) and len({pair[1] for pair in pairs}) == len(pairs)


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="Print keys that share one bucket pair.")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--seed0", type=lambda text: int(text, 0), default=0xFFFFFFFF)
    parser.add_argument("--seed1", type=lambda text: int(text, 0), default=0x0000FFFF)
    parser.add_argument("--random", type=int, default=1)
    arguments = parser.parse_args()
    seeds = (arguments.seed0, arguments.seed1)
    for key in colliding_keys(arguments.count, seeded_pair(seeds), random.Random(arguments.random)):
        print(f"{key:012x} way0 {bucket_pair(key, seeds)[0]:3d} way1 {bucket_pair(key, seeds)[1]:3d}")
