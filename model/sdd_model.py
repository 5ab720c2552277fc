"""Bit-exact reference model of the Lizardite-SDD decoder."""

import random

SYMBOLS = 64
BITS = 128
PAYLOAD_BITS = 120
BEAT_SYMBOLS = 96
PARITY_POSITIONS = (0, 1, 2, 4, 8, 16, 32, 64)
DATA_POSITIONS = tuple(i for i in range(BITS) if i not in PARITY_POSITIONS)
INVALID_METRIC = 255
LLR_LIMIT = 31
EXT_LIMIT = 7
LRP_COUNT = 5

# Gray mapping, level index from (MSB, LSB)
LEVELS = (-48, -16, 16, 48)
GRAY_INDEX = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}

# Configuration fields, MSB first as in sdd_pkg::cfg_t
CFG_FIELDS = (
    ("t_nn", 3, False),
    ("t_nb", 3, False),
    ("t_bn", 3, False),
    ("t_bb", 3, False),
    ("c_n0", 3, False),
    ("c_n1", 3, False),
    ("c_b0", 3, False),
    ("c_b1", 3, False),
    ("c_init", 3, False),
    ("ind_thr", 4, False),
    ("dm_thr_half", 6, True),
    ("dm_thr_quarter", 6, True),
    ("ext_shift", 2, False),
    ("ext_default", 3, False),
)
CFG_BITS = sum(width for _, width, _ in CFG_FIELDS)

# Register fields: (register, field, low bit)
REGISTER_FIELDS = (
    ("trans", "t_nn", 0),
    ("trans", "t_nb", 4),
    ("trans", "t_bn", 8),
    ("trans", "t_bb", 12),
    ("trans", "c_init", 16),
    ("emit", "c_n0", 0),
    ("emit", "c_n1", 4),
    ("emit", "c_b0", 8),
    ("emit", "c_b1", 12),
    ("thresh", "ind_thr", 0),
    ("thresh", "dm_thr_half", 8),
    ("thresh", "dm_thr_quarter", 16),
    ("extr", "ext_shift", 0),
    ("extr", "ext_default", 4),
)
REGISTER_ADDRESSES = {"trans": 0x0010, "emit": 0x0014, "thresh": 0x0018, "extr": 0x001C}


# Two's complement helpers

def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def popcount(value):
    return bin(value).count("1")


def clamp(value, low, high):
    # Written as min(max()) so that low > high gives high.
    return min(max(value, low), high)


# Configuration

def cfg_default():
    return {
        "t_nn": 0, "t_nb": 5, "t_bn": 3, "t_bb": 1,
        "c_n0": 0, "c_n1": 4, "c_b0": 2, "c_b1": 0,
        "c_init": 5,
        "ind_thr": 4,
        "dm_thr_half": 0,
        "dm_thr_quarter": -6,
        "ext_shift": 1,
        "ext_default": 6,
    }


def cfg_check(cfg):
    for name, width, signed in CFG_FIELDS:
        value = cfg[name]
        low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed else (0, (1 << width) - 1)
        if not low <= value <= high:
            raise ValueError(f"{name} = {value} outside {low}..{high}")
    if set(cfg) != {name for name, _, _ in CFG_FIELDS}:
        raise ValueError(f"unknown or missing fields in {sorted(cfg)}")


def cfg_pack(cfg):
    cfg_check(cfg)
    word = 0
    for name, width, _ in CFG_FIELDS:
        word = (word << width) | to_unsigned(cfg[name], width)
    return word


def cfg_unpack(word):
    cfg = {}
    for name, width, signed in reversed(CFG_FIELDS):
        raw = word & ((1 << width) - 1)
        cfg[name] = to_signed(raw, width) if signed else raw
        word >>= width
    return {name: cfg[name] for name, _, _ in CFG_FIELDS}


def _field(name):
    for field, width, signed in CFG_FIELDS:
        if field == name:
            return width, signed
    raise KeyError(name)


def cfg_from_registers(trans, emit, thresh, extr):
    registers = {"trans": trans, "emit": emit, "thresh": thresh, "extr": extr}
    cfg = {}
    for register, name, low in REGISTER_FIELDS:
        width, signed = _field(name)
        raw = (registers[register] >> low) & ((1 << width) - 1)
        cfg[name] = to_signed(raw, width) if signed else raw
    return {name: cfg[name] for name, _, _ in CFG_FIELDS}


def registers_from_cfg(cfg):
    cfg_check(cfg)
    registers = {"trans": 0, "emit": 0, "thresh": 0, "extr": 0}
    for register, name, low in REGISTER_FIELDS:
        width, _ = _field(name)
        registers[register] |= to_unsigned(cfg[name], width) << low
    return registers["trans"], registers["emit"], registers["thresh"], registers["extr"]


# Code

def syndrome(bits):
    s = 0
    par = 0
    for i, bit in enumerate(bits):
        if bit:
            s ^= i
            par ^= 1
    return s, par


def encode(payload_bits):
    if len(payload_bits) != PAYLOAD_BITS:
        raise ValueError("payload must have 120 bits")
    code = [0] * BITS
    for position, bit in zip(DATA_POSITIONS, payload_bits):
        code[position] = bit & 1
    for m in range(7):
        code[1 << m] = 0
        for position in DATA_POSITIONS:
            if position >> m & 1:
                code[1 << m] ^= code[position]
    code[0] = 0
    for i in range(1, BITS):
        code[0] ^= code[i]
    return code


def payload_bits_of(code_bits):
    return [code_bits[position] for position in DATA_POSITIONS]


def bits_to_int(bits):
    value = 0
    for k, bit in enumerate(bits):
        value |= (bit & 1) << k
    return value


def int_to_bits(value, count):
    return [(value >> k) & 1 for k in range(count)]


def pattern_order():
    return sorted(range(1 << LRP_COUNT), key=lambda mask: (popcount(mask), mask))


PATTERN_ORDER = tuple(pattern_order())


# Burst-state recursion

def recursion_terms(cfg):
    k = cfg["t_bb"] - cfg["t_nn"]
    lo_f = cfg["t_bb"] - cfg["t_bn"]
    hi_f = max(cfg["t_nb"] - cfg["t_nn"], lo_f)
    lo_b = cfg["t_bb"] - cfg["t_nb"]
    hi_b = max(cfg["t_bn"] - cfg["t_nn"], lo_b)
    dc = (cfg["c_b0"] - cfg["c_n0"], cfg["c_b1"] - cfg["c_n1"])
    return k, lo_f, hi_f, lo_b, hi_b, dc


def forward(e, cfg):
    k, lo_f, hi_f, _, _, dc = recursion_terms(cfg)
    d = []
    value = cfg["c_init"]
    for indicator in e:
        value = clamp(value + k, lo_f, hi_f) + dc[indicator]
        d.append(value)
    return d


def backward(e, cfg):
    k, _, _, lo_b, hi_b, dc = recursion_terms(cfg)
    g = [0] * len(e)
    for j in range(len(e) - 2, -1, -1):
        g[j] = clamp(g[j + 1] + dc[e[j + 1]] + k, lo_b, hi_b)
    return g


def forward_maps(e, cfg):
    """Per-symbol maps (shift, low, high) of the forward recursion, x -> clamp(x + shift, low, high)."""
    k, lo_f, hi_f, _, _, dc = recursion_terms(cfg)
    return [(k + dc[indicator], lo_f + dc[indicator], hi_f + dc[indicator]) for indicator in e]


def backward_maps(e, cfg):
    """Per-symbol maps taking g[j+1] to g[j], for j = 62 down to 0."""
    k, _, _, lo_b, hi_b, dc = recursion_terms(cfg)
    return [(k + dc[e[j + 1]], lo_b, hi_b) for j in range(len(e) - 2, -1, -1)]


def compose(first, second):
    s1, l1, u1 = first
    s2, l2, u2 = second
    return (s1 + s2, clamp(l1 + s2, l2, u2), clamp(u1 + s2, l2, u2))


def apply_map(clamp_map, value):
    shift, low, high = clamp_map
    return clamp(value + shift, low, high)


# Decoding one pass

def channel_llrs(samples):
    ch = [0] * BITS
    for j, y in enumerate(samples):
        ch[2 * j] = -y
        ch[2 * j + 1] = abs(y) - 32
    return ch


def decode_pass(samples, flags, apriori, pass_no, cfg, num_patterns):
    if len(samples) != SYMBOLS or len(flags) != SYMBOLS or len(apriori) != BITS:
        raise ValueError("a pass takes 64 samples, 64 flags and 128 a priori values")
    if pass_no not in (1, 2, 3):
        raise ValueError("pass_no must be 1, 2 or 3")
    if not 2 <= num_patterns <= len(PATTERN_ORDER):
        raise ValueError("num_patterns must be 2 to 32")
    cfg_check(cfg)
    ch = channel_llrs(samples)

    # Indicators
    # With ind_thr = 0 every sign disagreement counts, and x = 0 reads as positive.
    if pass_no == 1:
        e = [flag & 1 for flag in flags]
    else:
        e = []
        for j in range(SYMBOLS):
            disagree = 0
            for b in (2 * j, 2 * j + 1):
                if (apriori[b] < 0) != (ch[b] < 0) and abs(apriori[b]) >= cfg["ind_thr"]:
                    disagree = 1
            e.append(disagree)

    # Burst posteriors
    d = forward(e, cfg)
    g = backward(e, cfg)
    p = [d[j] + g[j] for j in range(SYMBOLS)]

    # Demapper
    shifts = []
    llr = [0] * BITS
    for j in range(SYMBOLS):
        if p[j] < cfg["dm_thr_quarter"]:
            shift = 4
        elif p[j] < cfg["dm_thr_half"]:
            shift = 3
        else:
            shift = 2
        shifts.append(shift)
        for b in (2 * j, 2 * j + 1):
            # Python's >> on a negative int is the floor shift.
            llr[b] = clamp((ch[b] >> shift) + apriori[b], -LLR_LIMIT, LLR_LIMIT)
    hard = [1 if value < 0 else 0 for value in llr]
    rel = [abs(value) for value in llr]

    # Syndrome and least reliable positions
    s, par = syndrome(hard)
    lrp = sorted(range(BITS), key=lambda i: (rel[i], i))[:LRP_COUNT]

    # Test patterns
    masks = list(PATTERN_ORDER[:num_patterns])
    flip_sets = []
    metrics = []
    for mask in masks:
        members = [lrp[k] for k in range(LRP_COUNT) if mask >> k & 1]
        s_t = s
        for position in members:
            s_t ^= position
        par_t = par ^ (len(members) & 1)
        flips = set(members)
        if par_t == 1:
            flips ^= {s_t}
        elif s_t != 0:
            flip_sets.append(None)
            metrics.append(INVALID_METRIC)
            continue
        flip_sets.append(flips)
        metrics.append(sum(rel[i] for i in flips))

    # Decision
    # Patterns 0 and 1 differ in parity, and an odd-parity pattern is always
    # valid, so with two or more patterns the best one is valid.
    best = min(range(num_patterns), key=lambda t: (metrics[t], t))
    m_best = metrics[best]
    assert m_best != INVALID_METRIC
    flips_best = flip_sets[best]
    decision = [hard[i] ^ (1 if i in flips_best else 0) for i in range(BITS)]
    corrected = len(flips_best)

    # Extrinsic update
    # The word is formed in every pass; pass 3 does not write it.
    competing = [None] * BITS
    ext = [0] * BITS
    for t in range(num_patterns):
        if metrics[t] == INVALID_METRIC:
            continue
        for i in flip_sets[t] ^ flips_best:
            if competing[i] is None or metrics[t] < competing[i]:
                competing[i] = metrics[t]
    for i in range(BITS):
        if competing[i] is None:
            magnitude = cfg["ext_default"]
        else:
            magnitude = min(EXT_LIMIT, (competing[i] - m_best) >> cfg["ext_shift"])
        ext[i] = -magnitude if decision[i] else magnitude

    # Parity failure: the hard word shows a double error (even parity, nonzero syndrome)
    parity_fail = int(par == 0 and s != 0)

    payload = bits_to_int(payload_bits_of(decision))
    stats = (parity_fail << 3) | corrected
    return {
        "ch": ch,
        "e": e,
        "d": d,
        "g": g,
        "p": p,
        "shifts": shifts,
        "llr": llr,
        "hard": hard,
        "rel": rel,
        "syndrome": s,
        "parity": par,
        "lrp": lrp,
        "masks": masks,
        "flip_sets": flip_sets,
        "metrics": metrics,
        "best": best,
        "parity_fail": parity_fail,
        "decision": decision,
        "corrected": corrected,
        "competing": competing,
        "ext": ext,
        "payload": payload,
        "stats": stats,
    }


def decode_codeword(samples, flags, cfg, num_patterns):
    apriori = [0] * BITS
    passes = []
    for pass_no in (1, 2, 3):
        result = decode_pass(samples, flags, apriori, pass_no, cfg, num_patterns)
        passes.append(result)
        apriori = result["ext"]
    return passes[-1]["payload"], passes[-1]["stats"], passes


# Word packing

def pack_fields(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= to_unsigned(value, width) << (width * i)
    return word


def unpack_fields(word, width, count, signed):
    mask = (1 << width) - 1
    values = [(word >> (width * i)) & mask for i in range(count)]
    return [to_signed(v, width) for v in values] if signed else values


def pack_symbols(samples, flags):
    word = 0
    for j, (y, flag) in enumerate(zip(samples, flags)):
        if not -64 <= y <= 63:
            raise ValueError(f"sample {y} outside 7 bits")
        word |= ((flag & 1) << (8 * j + 7)) | (to_unsigned(y, 7) << (8 * j))
    return word


def unpack_symbols(word, count):
    samples = [to_signed(word >> (8 * j), 7) for j in range(count)]
    flags = [(word >> (8 * j + 7)) & 1 for j in range(count)]
    return samples, flags


def pack_channel(samples, flags):
    return pack_symbols(samples, flags)


def unpack_channel(word):
    return unpack_symbols(word, SYMBOLS)


def pack_beat(samples, flags):
    return pack_symbols(samples, flags)


def unpack_beat(word):
    return unpack_symbols(word, BEAT_SYMBOLS)


def pack_ext(values):
    if any(not -8 <= v <= 7 for v in values):
        raise ValueError("extrinsic outside 4 bits")
    return pack_fields(values, 4)


def unpack_ext(word):
    return unpack_fields(word, 4, BITS, True)


def pack_llr(values):
    if any(not -32 <= v <= 31 for v in values):
        raise ValueError("LLR outside 6 bits")
    return pack_fields(values, 6)


def unpack_llr(word):
    return unpack_fields(word, 6, BITS, True)


# Stream framing

def frame(beats):
    """Channel words of a beat stream; a trailing lone beat gives its first codeword only."""
    words = []
    for n in range(0, len(beats), 2):
        first = beats[n]
        words.append(first & ((1 << 512) - 1))
        if n + 1 < len(beats):
            second = beats[n + 1]
            words.append((first >> 512) | ((second & ((1 << 256) - 1)) << 256))
            words.append(second >> 256)
    return words


def beats_from_words(words):
    if len(words) % 3:
        raise ValueError("a beat pair carries three codewords")
    beats = []
    for n in range(0, len(words), 3):
        beats.append(words[n] | ((words[n + 1] & ((1 << 256) - 1)) << 512))
        beats.append((words[n + 1] >> 256) | (words[n + 2] << 256))
    return beats


def pay_pairs(payloads):
    """pay_data values; an odd last payload waits for its partner and is not emitted."""
    return [payloads[m] | (payloads[m + 1] << PAYLOAD_BITS) for m in range(0, len(payloads) - 1, 2)]


# Channel

CHANNEL_DEFAULTS = {
    "sigma": 4.2,
    "burst_enter": 0.002,
    "burst_leave": 0.3,
    "burst_push": 13.0,
    "burst_flag": 0.85,
    "normal_flag": 0.01,
}


def channel(seed, count, **overrides):
    """Random codewords through a PAM4 channel with DFE error bursts.

    A two-state Markov chain models error propagation in the DFE. In the burst
    state a wrong feedback term of burst_push (either sign) is added to the
    sample and the slicer-error flag is set with probability burst_flag.
    """
    params = dict(CHANNEL_DEFAULTS)
    params.update(overrides)
    rng = random.Random(seed)
    burst = False
    codewords = []
    for _ in range(count):
        payload = [rng.getrandbits(1) for _ in range(PAYLOAD_BITS)]
        code = encode(payload)
        samples = []
        flags = []
        states = []
        for j in range(SYMBOLS):
            if burst:
                burst = rng.random() >= params["burst_leave"]
            else:
                burst = rng.random() < params["burst_enter"]
            level = LEVELS[GRAY_INDEX[(code[2 * j], code[2 * j + 1])]]
            value = level + rng.gauss(0.0, params["sigma"])
            if burst:
                value += params["burst_push"] * rng.choice((-1, 1))
                flag = int(rng.random() < params["burst_flag"])
            else:
                flag = int(rng.random() < params["normal_flag"])
            samples.append(clamp(round(value), -64, 63))
            flags.append(flag)
            states.append(int(burst))
        codewords.append({
            "payload": bits_to_int(payload),
            "code": code,
            "samples": samples,
            "flags": flags,
            "states": states,
        })
    return codewords


def classify(codeword, passes):
    """One class per codeword for the stream statistics."""
    first = passes[0]
    last = passes[-1]
    if last["payload"] != codeword["payload"]:
        return "wrong"
    if first["decision"] != last["decision"]:
        return "later_pass"
    if first["masks"][first["best"]] != 0:
        return "test_pattern"
    if first["corrected"]:
        return "single"
    return "clean"


CLASSES = ("clean", "single", "test_pattern", "later_pass", "wrong")


def stream_mix(codewords, cfg, num_patterns):
    counts = dict.fromkeys(CLASSES, 0)
    channel_errors = 0
    for codeword in codewords:
        _, _, passes = decode_codeword(codeword["samples"], codeword["flags"], cfg, num_patterns)
        counts[classify(codeword, passes)] += 1
        channel_errors += sum(1 for a, b in zip(passes[0]["hard"], codeword["code"]) if a != b)
    return counts, channel_errors


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="decode a random channel stream and print its mix")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--patterns", type=int, default=24)
    arguments = parser.parse_args()
    words = channel(arguments.seed, arguments.count)
    counts, errors = stream_mix(words, cfg_default(), arguments.patterns)
    for name in CLASSES:
        print(f"{name:13s} {counts[name]:6d} {100.0 * counts[name] / arguments.count:6.2f}%")
    print(f"pass-1 bit errors per codeword {errors / arguments.count:.3f}")
