import numpy as np

MASK32 = 0xFFFFFFFF


class Xorshift32:
    def __init__(self, seed):
        seed &= MASK32
        if seed == 0:
            raise ValueError("Xorshift32: seed must be non-zero")
        self.state = seed

    def next(self):
        state = self.state
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        self.state = state
        return state


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def sample_from_word(x):
    return signed12(x >> 20), signed12(x >> 8)


def samples(generator, count):
    # one generator step per slot, as driven by the testbench
    words = np.fromiter((generator.next() for _ in range(count)), dtype=np.int64, count=count)
    i = (((words >> 20) & 0xFFF) ^ 0x800) - 0x800
    q = (((words >> 8) & 0xFFF) ^ 0x800) - 0x800
    return i, q
