#!/usr/bin/env python3
import argparse
import sys

LANES = 32
BLOCK = 64
SIGN_WORDS = 128
CODEBOOK_SIZE = 256


# CODES AND BASE VECTORS

def code_fields(code):
    index = code & 0xFF
    signs = (code >> 8) & 0x7F
    shift = (code >> 15) & 1
    parity = bin(signs).count("1") & 1
    return index, signs | (parity << 7), shift


def make_code(index, signs, shift):
    return (index & 0xFF) | ((signs & 0x7F) << 8) | ((shift & 1) << 15)


def base_elements(word):
    return [(word >> (4 * i)) & 0xF for i in range(8)]


def bank_row(codebook, index):
    return index & 3, ((codebook & 3) << 6) | (index >> 2)


def decode_code(code, word):
    """Eight decoded elements in units of 1/4."""
    _, signs, shift = code_fields(code)
    offset = 1 if shift else -1
    values = []
    for i, b in enumerate(base_elements(word)):
        v = -2 * b if (signs >> i) & 1 else 2 * b
        values.append(v + offset)
    return values


# DESCRIPTORS

class Descriptor:
    def __init__(self, two_stage, cb1, cb2=0, scale=0, exp_offset=0, rowlen=1):
        if not -32 <= exp_offset <= 31:
            raise ValueError("EXP_OFFSET out of range")
        if not 0 <= scale <= 255:
            raise ValueError("SCALE out of range")
        if not 1 <= rowlen <= 128:
            raise ValueError("ROWLEN out of range")
        self.two_stage = bool(two_stage)
        self.cb1 = cb1 & 3
        self.cb2 = cb2 & 3
        self.scale = scale
        self.exp_offset = exp_offset
        self.rowlen = rowlen

    def mode_word(self):
        return (int(self.two_stage) | (self.cb1 << 4) | (self.cb2 << 8)
                | ((self.exp_offset & 0x3F) << 16))

    def scale_word(self):
        return self.scale

    def rowlen_word(self):
        return self.rowlen

    def codebooks(self):
        """(stage, codebook) pairs that a tensor of this set reads."""
        used = [(0, self.cb1)]
        if self.two_stage:
            used.append((1, self.cb2))
        return used


# LANE VALUES

def lane_values(codes, desc, codebooks):
    """32 lane values (units of 2^-10) of one half-block.

    codes holds four first-stage codes, then four residual codes in a
    two-stage tensor.
    """
    lanes = []
    for k in range(4):
        code1 = codes[k]
        v1 = decode_code(code1, codebooks[0][desc.cb1][code1 & 0xFF])
        if desc.two_stage:
            code2 = codes[4 + k]
            v2 = decode_code(code2, codebooks[1][desc.cb2][code2 & 0xFF])
            lanes.extend(256 * a + desc.scale * b for a, b in zip(v1, v2))
        else:
            lanes.extend(256 * a for a in v1)
    return lanes


# INVERSE HADAMARD

def wht64(w):
    """Unnormalized natural-order Walsh-Hadamard transform, butterfly form."""
    y = list(w)
    for stride in (32, 1, 2, 4, 8, 16):
        for i in range(BLOCK):
            if i & stride == 0:
                a, b = y[i], y[i | stride]
                y[i], y[i | stride] = a + b, a - b
    return y


def wht64_direct(w):
    return [sum(-x if bin(i & j).count("1") & 1 else x for j, x in enumerate(w))
            for i in range(BLOCK)]


def apply_signs(y, word):
    return [-v if (word >> j) & 1 else v for j, v in enumerate(y)]


# BF16

def bf16(z, exp_offset):
    if z == 0:
        return 0
    sign = 1 if z < 0 else 0
    m = -z if z < 0 else z
    p = m.bit_length() - 1
    exponent = 127 + p - 10 + exp_offset
    if p <= 7:
        significand = m << (7 - p)
    else:
        drop = p - 7
        significand = m >> drop
        rest = m & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and significand & 1):
            significand += 1
        if significand == 256:
            significand = 128
            exponent += 1
    if not 1 <= exponent <= 254:
        raise ValueError("exponent out of range")
    return (sign << 15) | (exponent << 7) | (significand & 0x7F)


def pack_weights(values):
    word = 0
    for j, v in enumerate(values):
        word |= (v & 0xFFFF) << (16 * j)
    return word


def block_outputs(w, sign_word, exp_offset):
    """Two 512-bit output beats of one 64-column block."""
    z = apply_signs(wht64(w), sign_word)
    weights = [bf16(v, exp_offset) for v in z]
    return pack_weights(weights[:LANES]), pack_weights(weights[LANES:])


# STREAM

def beat_codes(tdata):
    return [(tdata >> (16 * k)) & 0xFFFF for k in range(8)]


class Stream:
    """Decodes code beats in the order they are accepted.

    tensors is a list of (set, Descriptor). Each tensor ends at an accepted
    tlast; a tlast on the first beat of a two-stage block is ignored and
    counted as a frame error.
    """

    def __init__(self, codebooks, signs):
        self.codebooks = codebooks
        self.signs = signs
        self.frame_errors = 0

    def run(self, beats, tensors):
        outputs = []
        order = iter(tensors)
        current = None
        block = 0
        pending = None
        for tdata, tlast in beats:
            if current is None:
                current = next(order)
                block = 0
                pending = None
            set_index, desc = current
            codes = beat_codes(tdata)
            sign_word = self.signs[set_index][block]
            ends_tensor = bool(tlast)
            if desc.two_stage:
                lanes = lane_values(codes, desc, self.codebooks)
                if pending is None:
                    pending = lanes
                    if ends_tensor:
                        self.frame_errors += 1
                    continue
                w = pending + lanes
                pending = None
            else:
                w = (lane_values(codes[:4], desc, self.codebooks)
                     + lane_values(codes[4:], desc, self.codebooks))
            low, high = block_outputs(w, sign_word, desc.exp_offset)
            outputs.append((low, 0))
            outputs.append((high, int(ends_tensor)))
            block = 0 if block + 1 == desc.rowlen else block + 1
            if ends_tensor:
                current = None
        return outputs


# SELF-TEST

def _check(results, name, seen, expected):
    results.append((name, seen == expected, seen, expected))


def self_test(wrong=None):
    def expect(name, value):
        if name == wrong:
            if isinstance(value, int):
                return value ^ 1
            return [value[0] ^ 1] + list(value[1:])
        return value

    results = []

    # code fields and decode
    _check(results, "parity", code_fields(0x0301)[1], expect("parity", 0x03))
    _check(results, "parity_odd", code_fields(0x0100)[1], expect("parity_odd", 0x81))
    _check(results, "decode", decode_code(0x8100, 0x76543210),
           expect("decode", [1, 3, 5, 7, 9, 11, 13, -13]))
    _check(results, "decode_down", decode_code(0x0000, 0xF0000001),
           expect("decode_down", [1, -1, -1, -1, -1, -1, -1, 29]))
    _check(results, "bank_row", list(bank_row(2, 0x37)), expect("bank_row", [3, 0x8D]))

    # constant block: every lane 256 gives one weight of 2.0 at column 0
    y = wht64([256] * BLOCK)
    _check(results, "constant_block", y, expect("constant_block", [16384] + [0] * 63))
    _check(results, "bf16_two", bf16(16384, -3), expect("bf16_two", 0x4000))
    _check(results, "bf16_zero", bf16(0, 5), expect("bf16_zero", 0x0000))

    # one-hot block at column 5 gives the rows of H
    w = [0] * BLOCK
    w[5] = 1
    _check(results, "one_hot", wht64(w)[:8], expect("one_hot", [1, -1, 1, -1, -1, 1, -1, 1]))
    _check(results, "sign_flip", apply_signs([3, 4, 5], 0b101), expect("sign_flip", [-3, 4, -5]))

    # rounding: ties to even, both ways, and the carry into the exponent
    _check(results, "bf16_exact", bf16(-200, 10), expect("bf16_exact", 0xC348))
    _check(results, "tie_down", bf16(385, 10), expect("tie_down", 0x43C0))
    _check(results, "tie_up", bf16(387, 10), expect("tie_up", 0x43C2))
    _check(results, "tie_up_negative", bf16(-387, 10), expect("tie_up_negative", 0xC3C2))
    _check(results, "above_half", bf16(0x303, 10), expect("above_half", 0x4441))
    _check(results, "carry", bf16(511, 10), expect("carry", 0x4400))
    _check(results, "largest", bf16(1013824, 31), expect("largest", 0x53F8))
    _check(results, "smallest", bf16(1, -32), expect("smallest", 0x2A80))

    # lane value range
    codebooks = [[[0xFFFFFFFF] * CODEBOOK_SIZE for _ in range(4)] for _ in range(2)]
    desc = Descriptor(True, 0, 0, scale=255)
    lanes = lane_values([0x8000] * 8, desc, codebooks)
    _check(results, "lane_max", lanes[0], expect("lane_max", 15841))

    # butterfly order against the definition
    pattern = [(j * 37 + 11) % 61 - 30 for j in range(BLOCK)]
    _check(results, "butterfly", wht64(pattern), expect("butterfly", wht64_direct(pattern)))

    # single-stage beat: two output beats, tlast on the second, row wrap
    codebooks = [[[0] * CODEBOOK_SIZE for _ in range(4)] for _ in range(2)]
    signs = [[0] * SIGN_WORDS, [0] * SIGN_WORDS]
    signs[0][1] = 1
    stream = Stream(codebooks, signs)
    beat = sum(0x8000 << (16 * k) for k in range(8))
    out = stream.run([(beat, 0), (beat, 0), (beat, 1)],
                     [(0, Descriptor(False, 0, exp_offset=-3, rowlen=2))])
    _check(results, "single_stage", [(o[0] & 0xFFFF, o[1]) for o in out],
           expect("single_stage", [(0x4000, 0), (0, 0), (0xC000, 0), (0, 0), (0x4000, 0), (0, 1)]))

    # a tlast on a first beat is ignored and counted
    stream = Stream(codebooks, signs)
    beat = sum(0x8000 << (16 * k) for k in range(8))
    out = stream.run([(beat, 1), (beat, 1)], [(0, Descriptor(True, 0, 0, 0, -3, 1))])
    _check(results, "frame_error", [len(out), out[1][1], stream.frame_errors],
           expect("frame_error", [2, 1, 1]))

    failed = 0
    for name, good, seen, expected in results:
        if not good:
            failed += 1
            print(f"FAIL {name}: got {seen}, expected {expected}")
    print(f"self-test: {len(results) - failed} of {len(results)} passed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Bit-exact reference model of the gurkha-vqd decoder.")
    parser.add_argument("--self-test", action="store_true", help="check the hand-worked values")
    parser.add_argument("--wrong", metavar="NAME",
                        help="flip one expected value of the self-test, which must then fail")
    args = parser.parse_args()
    if not args.self_test:
        parser.error("nothing to do; use --self-test, or import the model")
    return 0 if self_test(args.wrong) else 1


if __name__ == "__main__":
    sys.exit(main())
