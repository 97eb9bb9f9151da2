#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vqd_model as vqd  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
SEED = 20261223


# BEAT BUILDERS

def random_code(rng, index=None):
    if index is None:
        index = rng.randrange(256)
    return vqd.make_code(index, rng.randrange(128), rng.randrange(2))


def pack_codes(codes):
    return sum((c & 0xFFFF) << (16 * k) for k, c in enumerate(codes))


def random_beats(rng, count):
    return [pack_codes([random_code(rng) for _ in range(8)]) for _ in range(count)]


def conflict_free_beats(rng, count):
    beats = []
    for _ in range(count):
        codes = []
        for _ in range(2):
            banks = [0, 1, 2, 3]
            rng.shuffle(banks)
            codes.extend(random_code(rng, (rng.randrange(64) << 2) | b) for b in banks)
        beats.append(pack_codes(codes))
    return beats


def covering_beats(rng, count):
    """Conflict-free beats in which each stage reads every index count // 64 times."""
    rows = {}
    for stage in range(2):
        for bank in range(4):
            order = []
            for _ in range(count // 64):
                rounds = list(range(64))
                rng.shuffle(rounds)
                order.extend(rounds)
            rows[stage, bank] = order
    beats = []
    for k in range(count):
        codes = []
        for stage in range(2):
            banks = [0, 1, 2, 3]
            rng.shuffle(banks)
            codes.extend(random_code(rng, (rows[stage, b][k] << 2) | b) for b in banks)
        beats.append(pack_codes(codes))
    return beats


def index_zero_beats(rng, count):
    return [pack_codes([random_code(rng, 0) for _ in range(8)]) for _ in range(count)]


def place_indices(rng, beats, slot_indices):
    """Puts given indices into given (beat, code) slots of a beat list."""
    for (beat, code), index in slot_indices:
        word = beats[beat]
        value = random_code(rng, index)
        word &= ~(0xFFFF << (16 * code))
        word |= value << (16 * code)
        beats[beat] = word
    return beats


def with_tlast(beats, last_positions=None):
    if last_positions is None:
        last_positions = [len(beats) - 1]
    return [(b, int(i in last_positions)) for i, b in enumerate(beats)]


# CASES

def two(cb1, cb2, scale, exp_offset, rowlen):
    return vqd.Descriptor(True, cb1, cb2, scale, exp_offset, rowlen)


def one(cb1, exp_offset, rowlen):
    return vqd.Descriptor(False, cb1, 0, 0, exp_offset, rowlen)


def build_cases(rng):
    """Each case is a list of tensors (set, descriptor, [(tdata, tlast)]),
    with True for decoding from the all-zero memories left by BIST, or with
    the sign words whose low half is left 0."""
    cases = {}

    # stream and latency
    cases["conflict_free"] = ([(0, two(0, 1, 77, -3, 6), with_tlast(conflict_free_beats(rng, 1024)))], False)
    cases["single_rate"] = ([(1, one(2, -2, 3), with_tlast(conflict_free_beats(rng, 16)))], False)

    # power workloads
    cases["workload"] = ([(0, two(1, 2, 201, -4, 32), with_tlast(random_beats(rng, 2048)))], False)
    cases["partial"] = ([(0, one(0, -1, 16), with_tlast(random_beats(rng, 512)))], False)
    cases["idle_check"] = ([(0, two(0, 1, 100, -3, 2), with_tlast(random_beats(rng, 8))),
                            (1, one(2, 0, 4), with_tlast(random_beats(rng, 4)))], False)

    # back-pressure over four tensors and both modes
    cases["backpressure"] = ([
        (0, two(0, 1, 13, 2, 5), with_tlast(random_beats(rng, 256))),
        (1, one(2, -7, 7), with_tlast(random_beats(rng, 64))),
        (0, two(3, 1, 255, -12, 128), with_tlast(random_beats(rng, 128))),
        (1, two(2, 3, 1, 9, 3), with_tlast(conflict_free_beats(rng, 64))),
    ], False)

    # tensor switches; indices 200, 201 and 37 are the targets of loads
    first = random_beats(rng, 100)
    first = place_indices(rng, first, [((99, 0), 200), ((99, 4), 201), ((98, 1), 200)])
    second = random_beats(rng, 100)
    second = place_indices(rng, second, [((0, 0), 37), ((50, 5), 37), ((99, 7), 37)])
    cases["switch"] = ([
        (0, two(0, 1, 200, -5, 3), with_tlast(first)),
        (1, one(2, 4, 5), with_tlast(second)),
        (0, two(3, 2, 9, -20, 128), with_tlast(random_beats(rng, 60))),
        (1, one(1, -9, 2), with_tlast(random_beats(rng, 20))),
    ], False)

    # control: counters, frame error, loads beside a stream
    cases["counters"] = ([(0, two(0, 1, 50, -3, 4), with_tlast(random_beats(rng, 64)))], False)
    cases["frame_err"] = ([(1, two(0, 1, 128, 0, 2), with_tlast(random_beats(rng, 8), [2, 7]))], False)
    cases["cf_load"] = ([(0, two(0, 1, 31, -2, 8), with_tlast(conflict_free_beats(rng, 512)))], False)
    cases["index0"] = ([(1, two(0, 1, 64, -6, 1), with_tlast(index_zero_beats(rng, 256)))], False)
    check = random_beats(rng, 32)
    check = place_indices(rng, check, [((k, 0), i) for k, i in enumerate((1, 2, 3, 4, 0, 12, 16))]
                          + [((k, 4), i) for k, i in enumerate((5, 6, 7, 8, 0, 20, 24))])
    cases["cb3_check"] = ([(0, two(3, 0, 170, -1, 16), with_tlast(check))], False)

    # BIST
    cases["bist_after"] = ([(0, one(0, -3, 4), with_tlast(random_beats(rng, 16)))], False)
    cases["bist_drain"] = ([(1, one(0, 1, 8), with_tlast(random_beats(rng, 24)))], False)
    cases["bist_zero"] = ([(0, one(0, 2, 5), with_tlast(random_beats(rng, 8)))], True)
    cases["bist_next"] = ([(1, one(0, -4, 3), with_tlast(random_beats(rng, 16)))], False)

    # resets; rc_b decodes with rc_a's descriptor, kept in the cfg registers
    rc_desc = two(0, 1, 90, -3, 5)
    cases["rc_a"] = ([(0, rc_desc, with_tlast(random_beats(rng, 300)))], False)
    cases["rc_b"] = ([(0, rc_desc, with_tlast(random_beats(rng, 64)))], False)
    cases["rc_c"] = ([(1, two(0, 1, 3, -4, 7), with_tlast(index_zero_beats(rng, 200)))], False)
    rc_d = place_indices(rng, random_beats(rng, 24), [((0, 2), 8), ((5, 6), 8)])
    cases["rc_d"] = ([(0, one(3, 0, 6), with_tlast(rc_d))], False)
    cases["rc_e"] = ([(0, two(0, 1, 17, -2, 3), with_tlast(random_beats(rng, 16)))], False)

    cases["rf_a"] = ([(0, two(0, 1, 222, -3, 9), with_tlast(random_beats(rng, 200))),
                      (1, one(2, 3, 6), with_tlast(random_beats(rng, 40)))], False)
    cases["rf_c"] = ([(0, two(0, 1, 45, -5, 4), with_tlast(index_zero_beats(rng, 600)))], False)
    # rf_d reads sign word 1 of set 1 written by its high half alone
    cases["rf_d"] = ([(1, two(0, 1, 99, -3, 2), with_tlast(random_beats(rng, 16)))], {(1, 1): "high"})

    cases["rb_t"] = ([(0, two(0, 1, 60, -3, 3), with_tlast(conflict_free_beats(rng, 24)))], False)

    # BIST started between the two beats of a block
    cases["bist_cut"] = ([(0, two(0, 1, 40, -3, 4), with_tlast(random_beats(rng, 24)))], False)

    # counters read exactly while intake waits on a block's first beat
    cases["counts"] = ([(1, two(0, 1, 140, -2, 6), with_tlast(random_beats(rng, 120)))], False)

    # bist_run while a load waits behind an all-index-0 stream, then the
    # loaded codebook read back from the zeroed memories
    cases["bist_load"] = ([(0, two(0, 1, 70, -3, 4), with_tlast(index_zero_beats(rng, 200)))], True)
    cases["bist_load_zero"] = ([(0, one(3, 1, 3), with_tlast(index_zero_beats(rng, 6)))], True)

    # entry 9 of first-stage codebook 3 after loads refused in core resets
    rc_f = place_indices(rng, random_beats(rng, 12), [((k, k % 8), 9) for k in range(12)])
    cases["rc_f"] = ([(0, one(3, -1, 4), with_tlast(rc_f))], False)

    # second idle workload: the output held with intake full and beats waiting
    cases["idle_full"] = ([(0, two(1, 2, 201, -4, 32), with_tlast(random_beats(rng, 256))),
                           (1, one(2, 0, 4), with_tlast(random_beats(rng, 4)))], False)

    # after a scan shift window: each set reads every entry of its two
    # codebooks, so every bank, and every sign word of its set
    cases["scan_keep"] = ([(0, two(1, 2, 150, -3, 128), with_tlast(covering_beats(rng, 256))),
                           (1, two(3, 0, 85, -2, 128), with_tlast(covering_beats(rng, 256)))], False)
    return cases


# FILES

def header(name):
    return f"// generated by {COMMAND} (model/vqd_model.py); do not edit: {name}\n"


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write(header(os.path.basename(path)))
        for line in lines:
            handle.write(line + "\n")


def write_case(folder, name, tensors, memories, zeroed):
    codebooks, signs = memories
    stream = vqd.Stream(codebooks, signs)
    beats = []
    outputs = []
    table = []
    for set_index, desc, tensor_beats in tensors:
        first_in, first_out = len(beats), len(outputs)
        produced = stream.run(tensor_beats, [(set_index, desc)])
        beats.extend(tensor_beats)
        outputs.extend(produced)
        table.append([set_index, desc.mode_word(), desc.scale_word(), desc.rowlen_word(),
                      first_in, len(tensor_beats), first_out, len(produced)])
    desc_words = [len(tensors), len(beats), len(outputs), stream.frame_errors, int(zeroed)]
    for row in table:
        desc_words.extend(row)
    write_lines(os.path.join(folder, name + ".desc.hex"), [f"{w:08x}" for w in desc_words])
    write_lines(os.path.join(folder, name + ".in.hex"),
                [f"{(last << 128) | data:033x}" for data, last in beats])
    write_lines(os.path.join(folder, name + ".out.hex"),
                [f"{(last << 512) | data:0129x}" for data, last in outputs])


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases into tests/cases/.")
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    args = parser.parse_args()
    rng = random.Random(SEED)
    os.makedirs(args.out, exist_ok=True)

    codebooks = [[[rng.getrandbits(32) for _ in range(vqd.CODEBOOK_SIZE)] for _ in range(4)]
                 for _ in range(2)]
    signs = [[rng.getrandbits(64) for _ in range(vqd.SIGN_WORDS)] for _ in range(2)]
    write_lines(os.path.join(args.out, "codebooks.hex"),
                [f"{codebooks[s][c][x]:08x}" for s in range(2) for c in range(4) for x in range(256)])
    write_lines(os.path.join(args.out, "signs.hex"),
                [f"{signs[s][b]:016x}" for s in range(2) for b in range(vqd.SIGN_WORDS)])

    zero_codebooks = [[[0] * vqd.CODEBOOK_SIZE for _ in range(4)] for _ in range(2)]
    zero_signs = [[0] * vqd.SIGN_WORDS for _ in range(2)]
    for name, (tensors, memory) in build_cases(rng).items():
        zeroed = memory is True
        case_signs = [list(words) for words in signs]
        if isinstance(memory, dict):
            for (set_index, block), _ in memory.items():
                case_signs[set_index][block] &= ~0xFFFFFFFF
        memories = (zero_codebooks, zero_signs) if zeroed else (codebooks, case_signs)
        write_case(args.out, name, tensors, memories, zeroed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
