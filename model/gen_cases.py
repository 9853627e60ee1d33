"""Write the test cases of tests/cases from fixed seeds.

Run as ``python3 model/gen_cases.py``.  Every case is regenerated, and the
expected beats come from the reference model.
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dmp_model import (  # noqa: E402
    ADDRESS_CONTEXT_BASE,
    ADDRESS_PROFILE_BASE,
    ADDRESS_SATURATIONS,
    CONTEXTS,
    EXP_BITS,
    FILE_TITLE,
    LANES,
    OP_APPLY,
    OP_BEAT,
    OP_END,
    OP_IDLE,
    OP_OUT_STALL,
    OP_RING_EXPECT,
    OP_RING_WRITE,
    OP_SNAPSHOT,
    OP_WAIT_DRAIN,
    PROFILES,
    STIM_BITS,
    DemapperModel,
    Descriptor,
    Profile,
    Settings,
    command,
    gold_bits,
    run_commands,
)

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

NO_PTRS = 15
DMRS_COMB_EVEN = 0x555
DMRS_COMB_ODD = 0xAAA
ALL_HOLES = 0xFFF


def make_cinit(rng):
    rnti = rng.randrange(1, 0xFFF0)
    codeword = rng.randrange(2)
    identity = rng.randrange(1024)
    return (rnti << 15) + (codeword << 14) + identity


def cinit_with_leading_ones(rng, ones):
    while True:
        c_init = make_cinit(rng)
        if all(gold_bits(c_init, 0, ones)):
            return c_init


# resource block lists

def contiguous_rbs(first, count, ptrs_every=0, ptrs_offset=0):
    """Allocated RBs in stream order as (common PRB index, carries PTRS)."""
    rbs = []
    for rank in range(count):
        ptrs = bool(ptrs_every) and rank % ptrs_every == ptrs_offset
        rbs.append((first + rank, ptrs))
    return rbs


def interleaved_prbs(bwp_start, bwp_size, bundle):
    """PRB of every VRB of the bandwidth part, TS 38.211 section 7.3.1.6."""
    bundles = math.ceil((bwp_size + bwp_start % bundle) / bundle)
    sizes = [bundle] * bundles
    sizes[0] = bundle - bwp_start % bundle
    if bundles > 1:
        sizes[-1] = (bwp_start + bwp_size) % bundle or bundle
    starts = [sum(sizes[:index]) for index in range(bundles)]

    columns = bundles // 2
    target = []
    for index in range(bundles - 1):
        row, column = index % 2, index // 2
        target.append(row * columns + column)
    target.append(bundles - 1)

    prbs = []
    for index in range(bundles):
        prbs.extend(range(starts[target[index]], starts[target[index]] + sizes[index]))
    return prbs


def interleaved_rbs(bwp_start, bwp_size, bundle, vrbs, ptrs_every=0):
    """RBs of the allocated VRBs in stream order, with PTRS counted over PRB order."""
    mapping = interleaved_prbs(bwp_start, bwp_size, bundle)
    prbs = [mapping[vrb] for vrb in vrbs]
    ptrs_rbs = set()
    if ptrs_every:
        ptrs_rbs = {prb for rank, prb in enumerate(sorted(prbs)) if rank % ptrs_every == 0}
    return [(bwp_start + prb, prb in ptrs_rbs) for prb in prbs]


# resource element values

def clamp12(value):
    return max(-2048, min(2047, value))


def constellation_re(rng, qm_code, scale_low=2, scale_high=64, noise=0.35):
    levels = 1 << qm_code
    step = 1 << (11 - qm_code)

    def axis():
        level = (2 * rng.randrange(levels) - levels + 1) * step
        return clamp12(level + round(rng.gauss(0, noise * step)))

    return axis(), axis(), rng.randint(scale_low, scale_high)


SATURATING_PAIRS = [
    (-2048, 255),
    (2047, 255),
    (-2048, 65),
    (-2047, 65),
    (-1984, 64),
    (1984, 64),
    (2016, 64),
    (-2016, 64),
    (-1, 255),
    (0, 255),
    (-2048, 0),
    (1984, 255),
    (-64, 255),
    (32, 128),
]


def saturating_re(rng, qm_code):
    i_value, scale = rng.choice(SATURATING_PAIRS)
    q_value = rng.choice(SATURATING_PAIRS)[0]
    if rng.random() < 0.3:
        q_value = clamp12(q_value + rng.randint(-40, 40))
    return i_value, q_value, scale


def mixed_re(rng, qm_code):
    if rng.random() < 0.25:
        return saturating_re(rng, qm_code)
    return constellation_re(rng, qm_code)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.words = []
        self.data_res = []
        self.beats_in = 0
        self.written_contexts = {}
        self.written_profiles = {}
        self.active = [Settings() for _ in range(CONTEXTS)]
        self.pending = [None] * CONTEXTS
        self.profiles = [Profile() for _ in range(PROFILES)]

    # configuration

    def ring_write(self, hop, address, data):
        header = hop << 12 | 1 << 11 | address
        self.words.append(command(OP_RING_WRITE, header << 16 | data))

    def write_context(self, context, c_init, qm_code, nl, extra_bits=0):
        base = ADDRESS_CONTEXT_BASE + 4 * context
        self.ring_write(0, base, c_init & 0xFFFF)
        self.ring_write(0, base + 1, c_init >> 16 | extra_bits & 0x8000)
        self.ring_write(0, base + 2, qm_code | (nl - 1) << 4 | extra_bits & 0xFFC8)
        self.written_contexts[context] = Settings(c_init, qm_code, nl)

    def write_profile(self, index, even_mask, odd_mask, ptrs_sc, extra_bits=0):
        base = ADDRESS_PROFILE_BASE + 4 * index
        self.ring_write(0, base, even_mask | extra_bits & 0xF000)
        self.ring_write(0, base + 1, odd_mask | extra_bits & 0xF000)
        self.ring_write(0, base + 2, ptrs_sc | extra_bits & 0xFFF0)
        self.written_profiles[index] = Profile(even_mask, odd_mask, ptrs_sc)

    def apply(self, mask, profiles=False):
        self.words.append(command(OP_APPLY, int(profiles) << 8 | mask))
        if profiles:
            self.profiles = [self.written_profiles[index] for index in range(PROFILES)]
        for context in range(CONTEXTS):
            if (mask >> context) & 1:
                self.pending[context] = self.written_contexts[context]

    def configure(self, contexts, profiles):
        """Write the given contexts and all eight profiles, then apply them."""
        mask = 0
        for context, settings in contexts.items():
            self.write_context(context, *settings)
            mask |= 1 << context
        for index in range(PROFILES):
            self.write_profile(index, *profiles.get(index, (0, 0, NO_PTRS)))
        self.apply(mask, profiles=True)

    # timing commands

    def idle(self, cycles):
        self.words.append(command(OP_IDLE, cycles))

    def out_stall(self, cycles):
        self.words.append(command(OP_OUT_STALL, cycles))

    def wait_drain(self):
        self.words.append(command(OP_WAIT_DRAIN))

    # status

    def expect_read(self, hop, address):
        """Read a register; the model fills in the expected value."""
        self.words.append(command(OP_RING_EXPECT, (hop << 12 | address) << 16))

    def snapshot_saturations(self):
        self.wait_drain()
        for lane in range(LANES):
            self.words.append(command(OP_SNAPSHOT, lane))
        for lane in range(LANES):
            self.expect_read(1 + lane, ADDRESS_SATURATIONS)

    # traffic

    def symbol(self, context, rbs, profile=0, cw_first=False, cw_last=False,
               values=None, reserved=False, length=None, gaps=None):
        """Send one OFDM symbol over the given RBs and return its data RE count.

        With length, the symbol ends after that many slots, inside its last RB.
        gaps maps a beat index to the idle cycles in front of that beat.
        """
        rng = self.random
        if cw_first and self.pending[context] is not None:
            self.active[context] = self.pending[context]
            self.pending[context] = None
        settings = self.active[context]
        holes = self.profiles[profile]
        values = values or constellation_re

        slots = []
        for rb_index, (prb, ptrs) in enumerate(rbs):
            mask = holes.odd_mask if prb & 1 else holes.even_mask
            for subcarrier in range(12):
                hole = bool((mask >> subcarrier) & 1) or (ptrs and subcarrier == holes.ptrs_sc)
                for layer in range(settings.nl):
                    slots.append((rb_index, subcarrier, layer, hole))
        if length is not None:
            slots = slots[:length]

        data = []
        beats = [slots[start:start + LANES] for start in range(0, len(slots), LANES)]
        for index, beat in enumerate(beats):
            first, last = index == 0, index == len(beats) - 1
            rb_index, subcarrier, layer, _ = beat[0]
            next_rb = rbs[rb_index + 1] if rb_index + 1 < len(rbs) else (0, False)
            desc = Descriptor(
                sym_first=int(first),
                sym_last=int(last),
                cw_first=int(cw_first),
                cw_last=int(cw_last),
                context=context,
                profile=profile,
                count=len(beat) if last else 8,
                first_sc=subcarrier,
                first_layer=layer,
                rb0_odd=rbs[rb_index][0] & 1,
                rb0_ptrs=int(rbs[rb_index][1]),
                rb1_odd=next_rb[0] & 1,
                rb1_ptrs=int(next_rb[1]),
                reserved=rng.randrange(256) if reserved else 0,
            )
            if gaps and index in gaps:
                self.idle(gaps[index])
            res = [values(rng, settings.qm_code) for _ in beat]
            data.extend((i & 0xFFF, q & 0xFFF, s) for (i, q, s), slot in zip(res, beat) if not slot[3])
            while len(res) < LANES:
                res.append((rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), rng.randrange(256)))
            self._beat(res, desc.encode())

        self.data_res.append(data)
        return len(data)

    def _beat(self, res, desc):
        word = desc << 256
        for slot, (i_value, q_value, scale) in enumerate(res):
            word |= (i_value & 0xFFF) << (12 * slot)
            word |= (q_value & 0xFFF) << (96 + 12 * slot)
            word |= scale << (192 + 8 * slot)
        self.words.append(command(OP_BEAT, word))
        self.beats_in += 1

    # output

    def write(self, saturate_every_lane=False):
        self.words.append(command(OP_END))
        model = DemapperModel()
        beats = run_commands(self.words, model, fill_expect=True)
        if saturate_every_lane and not all(model.saturations):
            raise RuntimeError(f"{self.name}: a lane sees no saturated RE {model.saturations}")
        if model.symbol_res != self.data_res:
            raise RuntimeError(f"{self.name}: the model takes other data REs than the generator sent")

        with open(os.path.join(CASE_DIR, self.name + ".stim"), "w") as handle:
            handle.write(FILE_TITLE + "\n")
            for word in self.words:
                handle.write(f"{word:0{STIM_BITS // 4}x}\n")
        with open(os.path.join(CASE_DIR, self.name + ".exp"), "w") as handle:
            handle.write(FILE_TITLE + "\n")
            for beat in beats:
                handle.write(f"{beat.encode():0{EXP_BITS // 4}x}\n")
            handle.write("0" * (EXP_BITS // 4) + "\n")

        res = sum(beat.count for beat in beats)
        print(f"{self.name:13s} {len(self.words):6d} commands {self.beats_in:6d} beats in "
              f"{len(beats):6d} beats out {res:7d} REs {len(self.data_res):4d} symbols, "
              f"saturated REs by lane {model.saturations}")
        return beats


# cases

def workload():
    case = Case("workload", 101)
    rng = case.random
    qm_codes = [1, 2, 3, 4, 5, 5, 4, 3]
    contexts = {context: (make_cinit(rng), qm_codes[context], 2) for context in range(CONTEXTS)}
    case.configure(contexts, {
        1: (DMRS_COMB_EVEN, DMRS_COMB_EVEN, NO_PTRS),
        2: (DMRS_COMB_ODD, DMRS_COMB_ODD, NO_PTRS),
        3: (0, 0, 5),
    })

    dmrs_symbols = {(0, 0): 1, (3, 0): 1, (6, 0): 1, (1, 2): 2, (4, 2): 2}
    for symbol in range(4):
        for context in range(CONTEXTS):
            profile = dmrs_symbols.get((context, symbol), 3 if context in (2, 5) else 0)
            rbs = contiguous_rbs(66 * (context % 2), 66, ptrs_every=2)
            case.symbol(context, rbs, profile=profile, cw_first=symbol == 0, cw_last=symbol == 3)
    return case.write()


def latency():
    case = Case("latency", 102)
    rng = case.random
    case.configure({
        0: (make_cinit(rng), 2, 1),
        1: (make_cinit(rng), 4, 2),
        2: (make_cinit(rng), 5, 4),
        3: (make_cinit(rng), 1, 3),
    }, {
        1: (0x003, 0x003, NO_PTRS),
        2: (DMRS_COMB_EVEN, DMRS_COMB_EVEN, NO_PTRS),
        3: (0xFFE, 0xFFE, NO_PTRS),
        4: (ALL_HOLES, ALL_HOLES, NO_PTRS),
        5: (0x000, 0x180, 9),
    })

    plan = [
        (0, contiguous_rbs(3, 1), 0, True, False),
        (0, contiguous_rbs(10, 10), 1, False, False),
        (0, contiguous_rbs(0, 5), 2, False, False),
        (0, contiguous_rbs(7, 1), 3, False, False),
        (0, contiguous_rbs(0, 3), 4, False, False),
        (0, contiguous_rbs(20, 9), 0, False, True),
        (1, contiguous_rbs(0, 1), 0, True, False),
        (1, contiguous_rbs(5, 7), 1, False, False),
        (1, contiguous_rbs(0, 25), 2, False, True),
        (2, contiguous_rbs(40, 1), 0, True, True),
        (3, contiguous_rbs(1, 1), 5, True, False),
        (3, contiguous_rbs(2, 11, ptrs_every=4), 5, False, True),
        (2, contiguous_rbs(0, 51), 1, True, False),
        (2, contiguous_rbs(0, 4), 4, False, True),
    ]
    for context, rbs, profile, cw_first, cw_last in plan:
        case.symbol(context, rbs, profile=profile, cw_first=cw_first, cw_last=cw_last)
        case.idle(60)
    return case.write()


MODES_PROFILES = {
    1: (DMRS_COMB_EVEN, DMRS_COMB_EVEN, NO_PTRS),
    2: (DMRS_COMB_ODD, DMRS_COMB_ODD, NO_PTRS),
    3: (0, 0, 4),
    4: (0x0C0, 0, NO_PTRS),
    5: (0x0C0, 0, 4),
    6: (0, 0x003, 11),
    7: (ALL_HOLES, ALL_HOLES, 12),
}


def modes():
    case = Case("modes", 103)
    rng = case.random

    combinations = [(qm_code, nl) for qm_code in range(1, 6) for nl in range(1, 5)]
    profiles_used = [0, 1, 2, 3, 4, 5, 6]
    first_round = True
    for start in range(0, len(combinations), CONTEXTS):
        group = combinations[start:start + CONTEXTS]
        contexts = {context: (make_cinit(rng), qm_code, nl) for context, (qm_code, nl) in enumerate(group)}
        if first_round:
            case.configure(contexts, MODES_PROFILES)
            first_round = False
        else:
            for context, settings in contexts.items():
                case.write_context(context, *settings)
            case.apply((1 << len(group)) - 1)
        for symbol in range(2):
            for context in range(len(group)):
                profile = profiles_used[(start + context + 3 * symbol) % len(profiles_used)]
                first_rb = rng.randrange(0, 20)
                rbs = contiguous_rbs(first_rb, 4, ptrs_every=2, ptrs_offset=rng.randrange(2))
                case.symbol(context, rbs, profile=profile, cw_first=symbol == 0,
                            cw_last=symbol == 1, reserved=True)

    # interleaved mapping over 24 PRBs, and an off-grid bandwidth part
    case.write_context(0, make_cinit(rng), 3, 1)
    case.write_context(1, make_cinit(rng), 2, 2)
    case.write_context(2, make_cinit(rng), 4, 1)
    case.write_context(3, make_cinit(rng), 5, 3)
    case.apply(0x0F)

    all_vrbs = list(range(24))
    case.symbol(0, interleaved_rbs(0, 24, 2, all_vrbs), profile=4, cw_first=True)
    case.symbol(1, interleaved_rbs(0, 24, 2, all_vrbs, ptrs_every=4), profile=5, cw_first=True)
    case.symbol(0, interleaved_rbs(0, 24, 2, all_vrbs, ptrs_every=2), profile=3)
    case.symbol(1, interleaved_rbs(0, 24, 2, list(range(3, 21))), profile=6, cw_last=True)
    case.symbol(0, interleaved_rbs(0, 24, 2, list(range(5, 16))), profile=1, cw_last=True)

    bwp_vrbs = list(range(47))
    case.symbol(2, interleaved_rbs(1, 47, 2, bwp_vrbs), profile=4, cw_first=True)
    case.symbol(3, interleaved_rbs(1, 47, 2, bwp_vrbs, ptrs_every=2), profile=5, cw_first=True)
    case.symbol(2, interleaved_rbs(1, 47, 2, bwp_vrbs, ptrs_every=4), profile=6)
    case.symbol(3, interleaved_rbs(1, 47, 2, list(range(0, 13))), profile=2, cw_last=True)
    case.symbol(2, interleaved_rbs(1, 47, 2, list(range(1, 30))), profile=0, cw_last=True)
    return case.write()


def saturation():
    case = Case("saturation", 104)
    rng = case.random
    contexts = {qm_code - 1: (cinit_with_leading_ones(rng, 8), qm_code, 1) for qm_code in range(1, 6)}
    contexts[5] = (cinit_with_leading_ones(rng, 8), 1, 2)
    case.configure(contexts, {1: (DMRS_COMB_ODD, DMRS_COMB_ODD, NO_PTRS)})

    for symbol in range(3):
        for context in range(6):
            profile = 1 if symbol == 1 else 0
            case.symbol(context, contiguous_rbs(rng.randrange(30), 4), profile=profile,
                        cw_first=symbol == 0, cw_last=symbol == 2, values=saturating_re)

    def high_sinr(rng, qm_code):
        return constellation_re(rng, qm_code, scale_low=100, scale_high=255)

    for context in range(5):
        case.symbol(context, contiguous_rbs(0, 3), cw_first=True, cw_last=True, values=high_sinr)
    case.snapshot_saturations()
    return case.write(saturate_every_lane=True)


def stalls():
    case = Case("stalls", 105)
    rng = case.random
    case.configure({
        0: (make_cinit(rng), 3, 4),
        1: (make_cinit(rng), 2, 1),
        2: (make_cinit(rng), 5, 2),
        3: (make_cinit(rng), 1, 1),
    }, {
        1: (DMRS_COMB_EVEN, DMRS_COMB_EVEN, NO_PTRS),
        2: (0, 0, 7),
    })

    # a full symbol held back by a long stall, then back-to-back codewords
    case.out_stall(3000)
    case.symbol(0, contiguous_rbs(0, 273, ptrs_every=4), profile=0, cw_first=True)
    case.symbol(0, contiguous_rbs(0, 20), profile=1, cw_last=True)
    case.write_context(0, make_cinit(rng), 5, 2)
    case.apply(0x01)
    case.symbol(0, contiguous_rbs(4, 6), cw_first=True)
    case.symbol(0, contiguous_rbs(4, 6), profile=2, cw_last=True)
    case.symbol(0, contiguous_rbs(10, 3), cw_first=True, cw_last=True)
    case.symbol(0, contiguous_rbs(10, 2), cw_first=True, cw_last=True)
    case.wait_drain()

    case.out_stall(3000)
    for count in (1, 2, 1, 5):
        case.symbol(2, contiguous_rbs(rng.randrange(50), count), cw_first=True, cw_last=True)
    case.wait_drain()

    # random stalls and gaps
    open_codeword = [False] * 4
    for _ in range(60):
        context = rng.randrange(4)
        cw_first = not open_codeword[context] or rng.random() < 0.2
        cw_last = rng.random() < 0.3
        open_codeword[context] = not cw_last
        case.symbol(context, contiguous_rbs(rng.randrange(40), rng.randint(1, 8)),
                    profile=rng.randrange(3), cw_first=cw_first, cw_last=cw_last)
        choice = rng.random()
        if choice < 0.4:
            case.out_stall(rng.randint(1, 200))
        elif choice < 0.6:
            case.idle(rng.randint(1, 30))

    # banks fill before the records: six full one-layer symbols without holes, 2,457 REs a lane
    case.wait_drain()
    case.out_stall(5000)
    for symbol in range(6):
        case.symbol(3, contiguous_rbs(0, 273), cw_first=symbol == 0, cw_last=symbol == 5)
    return case.write()


def records():
    """One-beat symbols behind a stall, more than the symbol records let in."""
    case = Case("records", 140)
    rng = case.random
    case.configure({0: (make_cinit(rng), 3, 1)}, {})
    case.out_stall(2000)
    for _ in range(4):
        for symbol in range(12):
            case.symbol(0, contiguous_rbs(rng.randrange(40), 1), cw_first=symbol == 0, cw_last=symbol == 11,
                        length=LANES)
    return case.write()


def apply_case():
    case = Case("apply", 106)
    rng = case.random
    qm_codes = [2, 3, 4, 5, 1, 2, 3, 4]
    nls = [2, 1, 3, 2, 4, 2, 1, 2]
    contexts = {context: (make_cinit(rng), qm_codes[context], nls[context]) for context in range(CONTEXTS)}
    case.configure(contexts, {
        1: (DMRS_COMB_EVEN, DMRS_COMB_EVEN, NO_PTRS),
        2: (0x0C0, 0, 3),
        7: (ALL_HOLES, ALL_HOLES, NO_PTRS),
    })

    def carrier_round(symbol, last):
        for context in range(CONTEXTS):
            case.symbol(context, contiguous_rbs(2 * context, 6, ptrs_every=2),
                        profile=(context + symbol) % 3, cw_first=symbol == 0, cw_last=symbol == last)

    # a change of Qm and Nl in mid-codeword under eight carriers
    carrier_round(0, 3)
    carrier_round(1, 3)
    case.write_context(3, make_cinit(rng), 1, 4)
    case.write_context(5, make_cinit(rng), 5, 1)
    case.apply((1 << 3) | (1 << 5))
    carrier_round(2, 3)
    carrier_round(3, 3)
    carrier_round(0, 1)
    carrier_round(1, 1)

    # profile update between symbols
    case.write_profile(1, DMRS_COMB_ODD, 0x003, 9)
    case.apply(0, profiles=True)
    carrier_round(0, 0)

    # apply directly followed by the context's codeword start
    case.write_context(6, make_cinit(rng), 2, 3)
    case.apply(1 << 6)
    case.symbol(6, contiguous_rbs(0, 1), cw_first=True, cw_last=True)
    case.write_context(6, make_cinit(rng), 4, 1)
    case.apply(1 << 6)
    case.symbol(6, contiguous_rbs(9, 2), profile=1, cw_first=True)
    case.symbol(6, contiguous_rbs(9, 2), cw_last=True)

    # empty first symbol after a change of Qm
    case.write_context(7, make_cinit(rng), 5, 2)
    case.apply(1 << 7)
    case.symbol(7, contiguous_rbs(0, 4), profile=7, cw_first=True)
    case.symbol(7, contiguous_rbs(0, 4), profile=1)
    case.symbol(7, contiguous_rbs(0, 2), profile=7, cw_last=True)
    case.symbol(7, contiguous_rbs(5, 1), profile=7, cw_first=True, cw_last=True)

    # two applies before the next codeword, the later one holds
    case.write_context(2, make_cinit(rng), 1, 1)
    case.apply(1 << 2)
    case.symbol(1, contiguous_rbs(0, 3), cw_first=True, cw_last=True)
    case.write_context(2, make_cinit(rng), 3, 2)
    case.apply(1 << 2)
    case.symbol(2, contiguous_rbs(3, 3), cw_first=True)
    case.symbol(2, contiguous_rbs(3, 3), cw_last=True)

    # an apply while the old codeword of the same context is still open
    case.symbol(4, contiguous_rbs(0, 2), cw_first=True)
    case.write_context(4, make_cinit(rng), 2, 1)
    case.apply(1 << 4)
    case.symbol(4, contiguous_rbs(0, 2), profile=1)
    case.symbol(4, contiguous_rbs(0, 2), cw_last=True)
    case.symbol(4, contiguous_rbs(0, 2), profile=1, cw_first=True, cw_last=True)
    return case.write()


def random_traffic(case, contexts, symbols, max_rbs=8):
    rng = case.random
    open_codeword = {context: False for context in contexts}
    for _ in range(symbols):
        context = rng.choice(contexts)
        cw_first = not open_codeword[context] or rng.random() < 0.15
        cw_last = rng.random() < 0.3
        open_codeword[context] = not cw_last
        case.symbol(context, contiguous_rbs(rng.randrange(60), rng.randint(1, max_rbs), ptrs_every=2),
                    profile=rng.randrange(4), cw_first=cw_first, cw_last=cw_last)


RESET_PROFILES = {
    1: (DMRS_COMB_EVEN, DMRS_COMB_EVEN, NO_PTRS),
    2: (0x0C0, 0, NO_PTRS),
    3: (0, 0, 2),
}


def reset_phases(name, seed):
    first = Case(name + "_a", seed)
    rng = first.random
    first.configure({context: (make_cinit(rng), context + 1, 1 + context % 4) for context in range(4)},
                    RESET_PROFILES)
    random_traffic(first, [0, 1, 2, 3], 40)
    first.wait_drain()
    first.write()

    # after rst_n the reset configuration is active until software applies again
    second = Case(name + "_b", seed + 1)
    rng = second.random
    second.symbol(0, contiguous_rbs(0, 3), profile=1, cw_first=True)
    second.symbol(5, contiguous_rbs(2, 2), profile=3, cw_first=True, cw_last=True)
    second.symbol(0, contiguous_rbs(0, 3), profile=2, cw_last=True)
    second.configure({context: (make_cinit(rng), 5 - context, 4 - context) for context in range(4)},
                     RESET_PROFILES)
    random_traffic(second, [0, 1, 2, 3], 30)
    second.write()


def reset_ring():
    case = Case("reset_ring", 107)
    rng = case.random
    case.configure({context: (make_cinit(rng), 1 + context % 5, 1 + context % 4) for context in range(CONTEXTS)},
                   RESET_PROFILES)

    # the stretch in which ring resets are swept, with no ring command
    contexts = list(range(CONTEXTS))
    open_codeword = {context: False for context in contexts}
    stretch_start = case.beats_in
    fresh_start = False
    symbols = 0
    while case.beats_in - stretch_start < 660 or symbols < 45:
        elapsed = case.beats_in - stretch_start
        if elapsed >= 440 and not fresh_start:
            open_codeword = {context: False for context in contexts}
            fresh_start = True
        context = rng.choice(contexts)
        cw_first = not open_codeword[context] or rng.random() < 0.15
        cw_last = rng.random() < 0.3
        open_codeword[context] = not cw_last
        values = saturating_re if elapsed < 100 else mixed_re
        case.symbol(context, contiguous_rbs(rng.randrange(60), rng.randint(2, 6), ptrs_every=2),
                    profile=rng.randrange(4), cw_first=cw_first, cw_last=cw_last, values=values)
        symbols += 1

    # a real change after the resets
    case.write_context(2, make_cinit(rng), 5, 2)
    case.apply(1 << 2)
    case.symbol(2, contiguous_rbs(10, 4), profile=1, cw_first=True)
    case.symbol(0, contiguous_rbs(0, 3), cw_first=True, cw_last=True)
    case.symbol(2, contiguous_rbs(10, 4), profile=3, cw_last=True, values=mixed_re)
    case.snapshot_saturations()
    return case.write(saturate_every_lane=True)


def full_scale_re(rng, qm_code):
    return rng.choice((-2048, 2047)), rng.randrange(-2048, 2048), 255


def reset_snapshot():
    """Saturated one-RB symbols in the reset configuration, one for each lane's snapshot."""
    case = Case("reset_snapshot", 130)
    for _ in range(LANES):
        case.symbol(0, contiguous_rbs(0, 1), cw_first=True, cw_last=True, values=full_scale_re)
    return case.write(saturate_every_lane=True)


def ring():
    case = Case("ring", 108)
    rng = case.random
    for context in range(CONTEXTS):
        case.write_context(context, make_cinit(rng), 1 + context % 5, 1 + (context * 3) % 4,
                           extra_bits=rng.randrange(0x10000))
    for index in range(PROFILES):
        even_mask = rng.randrange(0x1000) & rng.randrange(0x1000)
        odd_mask = rng.randrange(0x1000) & rng.randrange(0x1000)
        case.write_profile(index, even_mask, odd_mask, rng.randrange(16), extra_bits=rng.randrange(0x10000))

    # writes that must be ignored
    case.ring_write(0, 0x00, 0xFFFF)
    case.ring_write(0, 0x01, 0xFFFF)
    case.ring_write(0, 0x13, 0xFFFF)
    case.ring_write(0, 0x43, 0xFFFF)
    case.ring_write(0, 0x60, 0xFFFF)
    case.ring_write(0, 0xFF, 0xFFFF)

    case.apply(0xFF, profiles=True)
    for symbol in range(2):
        for context in range(CONTEXTS):
            case.symbol(context, contiguous_rbs(context, 4, ptrs_every=2), profile=context,
                        cw_first=symbol == 0, cw_last=symbol == 1, values=mixed_re)
    case.snapshot_saturations()

    # readback of what was written, and of addresses that read zero
    case.expect_read(0, 0x00)
    for address in range(ADDRESS_CONTEXT_BASE, ADDRESS_PROFILE_BASE + 4 * PROFILES):
        case.expect_read(0, address)
    for address in (0x03, 0x0F, 0x60, 0xFF):
        case.expect_read(0, address)
    case.expect_read(4, 0x10)
    return case.write(saturate_every_lane=True)

CORNER_PROFILES = {
    1: (DMRS_COMB_EVEN, DMRS_COMB_EVEN, NO_PTRS),
    2: (0x0C0, 0x003, 4),
    3: (0, 0, 7),
}


def axis_sweep(context_rng, stride):
    """Axis values spread evenly over the range in every lane, scales leaning to the top."""
    position = 0

    def values(rng, qm_code):
        nonlocal position
        lane, step = position % LANES, position // LANES
        position += 1
        i_value = (stride * step + lane) % 4096 - 2048
        q_value = (1237 * stride * step + 301 * lane) % 4096 - 2048
        if context_rng.random() < 0.6:
            scale = context_rng.randint(192, 255)
        else:
            scale = context_rng.randint(1, 255)
        return i_value, q_value, scale

    return values


def corners():
    case = Case("corners", 109)
    rng = case.random
    layers = {context: 1 for context in range(5)}
    layers.update({5: 2, 6: 3, 7: 4})
    qm_codes = [1, 2, 3, 4, 5, 3, 4, 2]
    case.configure({context: (make_cinit(rng), qm_codes[context], layers[context])
                    for context in range(CONTEXTS)}, CORNER_PROFILES)
    open_codeword = [False] * CONTEXTS

    # a symbol that ends after a whole number of subcarriers, inside its last RB
    def short_symbol(context, subcarriers, profile):
        cw_first = not open_codeword[context] or rng.random() < 0.1
        cw_last = rng.random() < 0.25
        open_codeword[context] = not cw_last
        rbs = contiguous_rbs(rng.randrange(40), -(-subcarriers // 12), ptrs_every=2,
                             ptrs_offset=rng.randrange(2))
        case.symbol(context, rbs, profile=profile, cw_first=cw_first, cw_last=cw_last,
                    length=subcarriers * layers[context])

    # last beats of every count at many slot offsets, the first part behind a stall
    case.out_stall(1200)
    for subcarriers in range(1, 41):
        for context in range(CONTEXTS):
            short_symbol(context, subcarriers, 0 if (subcarriers + context) % 2 else rng.randrange(4))

    # records fill before the banks: symbols of two to four beats under a long stall
    case.wait_drain()
    case.out_stall(2500)
    for _ in range(120):
        context = rng.randrange(CONTEXTS)
        short_symbol(context, rng.randint(9, 24) // layers[context] + 1, rng.randrange(4))

    # one-beat symbols with an RE for every lane, so every lane writes a word each cycle.
    # Context 6 has three layers, which do not fill a beat with whole subcarriers.
    case.wait_drain()
    for run in range(48):
        for _ in range(40):
            context = rng.choice([0, 1, 2, 3, 4, 5, 7])
            cw_first = not open_codeword[context] or rng.random() < 0.1
            open_codeword[context] = rng.random() < 0.8
            case.symbol(context, contiguous_rbs(rng.randrange(40), 1), cw_first=cw_first,
                        cw_last=not open_codeword[context], length=LANES)
        case.out_stall(1 + run % 16 + 16 * (run % 3 == 2))

    # axis values across every threshold region of each Qm in every lane, a codeword of each
    case.wait_drain()
    symbol_res = 1200
    for context in range(5):
        stride = 2 if context == 4 else 4
        values = axis_sweep(random.Random(1000 + context), stride)
        total = LANES * 4096 // stride
        for start in range(0, total, symbol_res):
            case.symbol(context, contiguous_rbs(0, 100), cw_first=start == 0,
                        cw_last=start + symbol_res >= total, values=values,
                        length=min(symbol_res, total - start))
    return case.write()


def drain_gap():
    """Symbols whose data REs reach the staging well before their last beat."""
    case = Case("drain_gap", 150)
    rng = case.random
    case.configure({0: (make_cinit(rng), 2, 1), 1: (make_cinit(rng), 4, 1)}, {
        0: (0x000, 0xFF0, NO_PTRS),
        1: (ALL_HOLES, 0xF00, NO_PTRS),
    })
    even_odd = [(0, False), (1, False)]

    # an even and an odd PRB, the last beat all holes, with input gaps in front of the later beats
    for gaps in [{2: gap} for gap in range(13)] + [{1: 8}, {1: 4, 2: 4}, {1: 8, 2: 8}]:
        case.wait_drain()
        case.idle(30)
        case.symbol(0, even_odd, cw_first=True, cw_last=True, gaps=gaps)
    case.wait_drain()
    case.idle(30)
    for gap in (8, 3, 8, 12):
        case.symbol(0, even_odd, cw_first=True, cw_last=True, gaps={2: gap})

    # two odd PRBs and six to eight even PRBs with no gap, the last nine or more beats all holes
    for evens in (6, 7, 8):
        case.wait_drain()
        case.idle(30)
        rbs = [(1, False), (3, False)] + [(4 + 2 * index, False) for index in range(evens)]
        case.symbol(1, rbs, profile=1, cw_first=True, cw_last=True)
    for evens in (6, 8, 7):
        rbs = [(1, False), (3, False)] + [(4 + 2 * index, False) for index in range(evens)]
        case.symbol(1, rbs, profile=1, cw_first=evens == 6, cw_last=evens == 7)
    case.symbol(0, even_odd, cw_first=True, cw_last=True)
    return case.write()


THREE_BEAT_RUNS = [(24, 1000, 14)] + [(slots, 500, 1) for slots in range(17, 24)]


def three_beat():
    """Three-beat symbols back to back in the reset configuration, a run for each size.

    Codewords of one symbol start every symbol at lane 0, so that lane takes three REs of each.
    """
    case = Case("three_beat", 151)
    for slots, symbols, codeword_symbols in THREE_BEAT_RUNS:
        for index in range(symbols):
            case.symbol(0, contiguous_rbs(0, 2), cw_first=index % codeword_symbols == 0,
                        cw_last=(index + 1) % codeword_symbols == 0 or index == symbols - 1, length=slots)
        case.wait_drain()
    return case.write()


APPLY_AFTER_RESET_TRIALS = 48


def apply_after_reset():
    """One apply of every context and the profiles per trial, then codeword starts of contexts 0 and k."""
    case = Case("apply_after_reset", 152)
    rng = case.random
    for context in range(CONTEXTS):
        case.write_context(context, make_cinit(rng), rng.randint(2, 5), 1)
    for index in range(PROFILES):
        case.write_profile(index, 0, 0, NO_PTRS)
    for trial in range(APPLY_AFTER_RESET_TRIALS):
        case.apply(0xFF, profiles=True)
        case.symbol(0, contiguous_rbs(rng.randrange(40), 2), cw_first=True, cw_last=True)
        case.symbol(1 + trial % 7, contiguous_rbs(rng.randrange(40), 2), cw_first=True, cw_last=True)
        case.wait_drain()
    return case.write()


def cut_symbol():
    """Traffic on eight contexts; each drain is followed by a 24-beat symbol that the testbench cuts."""
    case = Case("cut_symbol", 153)
    rng = case.random
    case.configure({context: (make_cinit(rng), 1 + context % 5, 1 + context % 2) for context in range(CONTEXTS)},
                   RESET_PROFILES)
    contexts = list(range(CONTEXTS))
    random_traffic(case, contexts, 24)
    for _ in range(3):
        case.wait_drain()
        case.symbol(rng.choice([0, 2, 4, 6]), contiguous_rbs(rng.randrange(40), 16), cw_first=True)
        random_traffic(case, contexts, 12)
        case.wait_drain()
        random_traffic(case, contexts, 24)
    return case.write()


SNAPSHOT_RESET_SYMBOLS = 240


def snapshot_reset():
    """Saturated one-RB codewords in the reset configuration, two for each snapshot trial."""
    case = Case("snapshot_reset", 154)
    for _ in range(SNAPSHOT_RESET_SYMBOLS):
        case.symbol(0, contiguous_rbs(0, 1), cw_first=True, cw_last=True, values=full_scale_re)
    return case.write(saturate_every_lane=True)


def main():
    global CASE_DIR
    if len(sys.argv) == 3 and sys.argv[1] == "--out":
        CASE_DIR = sys.argv[2]
    os.makedirs(CASE_DIR, exist_ok=True)
    workload()
    latency()
    modes()
    saturation()
    stalls()
    records()
    apply_case()
    reset_phases("reset_main", 110)
    reset_snapshot()
    reset_ring()
    reset_phases("reset_both", 120)
    ring()
    corners()
    drain_gap()
    three_beat()
    apply_after_reset()
    cut_symbol()
    snapshot_reset()


if __name__ == "__main__":
    main()
