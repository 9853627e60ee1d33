"""Self-test of the reference model against hand-worked numbers.

Run as ``python3 model/test_model.py``.  With ``--selftest-bad`` one expected
value is deliberately wrong, and the run must report a failure.
"""

import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dmp_model as model  # noqa: E402

BAD = "--selftest-bad" in sys.argv
results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    print(("PASS " if condition else "FAIL ") + name + ("" if condition else f": {detail}"))


# independent gold generator, two 31-bit shift registers stepped one bit at a time

def lfsr_step(x1, x2):
    feedback1 = ((x1 >> 3) ^ x1) & 1
    feedback2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
    return x1 >> 1 | feedback1 << 30, x2 >> 1 | feedback2 << 30


def lfsr_gold(c_init, start, count):
    x1, x2 = 1, c_init
    for _ in range(1600 + start):
        x1, x2 = lfsr_step(x1, x2)
    bits = []
    for _ in range(count):
        bits.append((x1 ^ x2) & 1)
        x1, x2 = lfsr_step(x1, x2)
    return bits


def lane_gold(c_init, qm, lane, res):
    """Sign bits of a lane's REs as the lane generator produces them."""
    x1, x2 = 1, c_init
    for _ in range(1600 + qm * lane):
        x1, x2 = lfsr_step(x1, x2)
    bits = []
    for _ in range(res):
        window = x1 ^ x2
        bits.append([(window >> j) & 1 for j in range(qm)])
        for _ in range(8 * qm):
            x1, x2 = lfsr_step(x1, x2)
    return bits


# stimulus helpers

def configure(dut, context, c_init, qm_code, nl):
    base = 0x10 + 4 * context
    dut.ring_write(0x0800 | base, c_init & 0xFFFF)
    dut.ring_write(0x0800 | (base + 1), c_init >> 16)
    dut.ring_write(0x0800 | (base + 2), qm_code | (nl - 1) << 4)


def configure_profile(dut, index, even_mask, odd_mask, ptrs_sc):
    base = 0x40 + 4 * index
    dut.ring_write(0x0800 | base, even_mask)
    dut.ring_write(0x0800 | (base + 1), odd_mask)
    dut.ring_write(0x0800 | (base + 2), ptrs_sc)


def send_symbol(dut, context, res, cw_first=False, cw_last=False, profile=0):
    """Send REs (i, q, s) as full beats of one symbol without holes, Nl = 1."""
    beats = []
    for start in range(0, max(len(res), 1), 8):
        group = res[start:start + 8]
        last = start + 8 >= len(res)
        desc = model.Descriptor(
            sym_first=int(start == 0), sym_last=int(last), cw_first=int(cw_first), cw_last=int(cw_last),
            context=context, profile=profile, count=len(group) if last else 8,
            first_sc=start % 12, first_layer=0, rb0_odd=0, rb0_ptrs=0, rb1_odd=0, rb1_ptrs=0,
        )
        padded = group + [(0, 0, 0)] * (8 - len(group))
        beats.extend(dut.beat([i & 0xFFF for i, _, _ in padded], [q & 0xFFF for _, q, _ in padded],
                              [s for _, _, s in padded], desc.encode()))
    return beats


# gold sequence

PUSCH_CINIT = 120 * 2 ** 15 + 17
PUSCH_FIRST_BITS = [0, 1, 1, 0, 1, 1, 0, 1, 0, 0]
if BAD:
    PUSCH_FIRST_BITS[3] ^= 1

# first ten bits of the PUSCH scrambling example (cell 17, RNTI 120) on the
# nrPUSCHPRBS reference page of the MathWorks 5G Toolbox
check("gold, published PUSCH example", model.gold_bits(PUSCH_CINIT, 0, 10) == PUSCH_FIRST_BITS,
      model.gold_bits(PUSCH_CINIT, 0, 10))
check("gold, same example by shift register", lfsr_gold(PUSCH_CINIT, 0, 10) == PUSCH_FIRST_BITS)

for c_init in (0, 1, 0x7FFFFFFF, 0x12345678 & 0x7FFFFFFF, PUSCH_CINIT):
    check(f"gold, first 256 bits, c_init {c_init:#x}",
          model.gold_bits(c_init, 0, 256) == lfsr_gold(c_init, 0, 256))
    check(f"gold, bits 9000 to 9099, c_init {c_init:#x}",
          model.gold_bits(c_init, 9000, 100) == lfsr_gold(c_init, 9000, 100))

for qm in (2, 6, 10):
    c_init = 0x2A5F31C
    ok = True
    for lane in range(8):
        lane_bits = lane_gold(c_init, qm, lane, 12)
        for step, bits in enumerate(lane_bits):
            position = lane + 8 * step
            if model.gold_bits(c_init, qm * position, qm) != bits:
                ok = False
    check(f"gold, lane generators from 1600 + Qm x L, Qm {qm}", ok)

# rounding and saturation

ROUNDING = [
    (0, 0), (2047, 0), (2048, 1), (-2048, 0), (-2049, -1), (6143, 1), (6144, 2),
    (124927, 30), (124928, 31), (129023, 31), (129024, 31), (-126976, -31), (-129024, -31),
    (-129025, -31), (-133120, -31), (-522240, -31), (522240, 31),
]
for value, expected in ROUNDING:
    got = model.saturate_llr(model.round_llr(value))
    check(f"round and saturate {value}", got == expected, got)
check("round before saturation of -133120 is -32", model.round_llr(-133120) == -32)

# piecewise-linear LLRs, worked by hand

# 16-QAM outer point I = -1536 at s = 16: L0 = -24576 rounds to -6, L1 = 16384 - 24576 = -8192 rounds to -2
llrs, saturated = model.re_llrs(-1536, 512, 16, 2)
check("16-QAM outer negative I, inner positive Q", llrs == [-6, 2, -2, 2] and not saturated, llrs)

# 1024-QAM at s = 255, I = 2047: L = 521985, -260865, -130305, -65025, -32385
llrs, saturated = model.re_llrs(2047, 0, 255, 5)
check("1024-QAM corner, I axis", llrs[0::2] == [31, -31, -31, -16, -8] and saturated, llrs)
# Q = 0: L = 0, 261120, -130560, -65280, -32640
check("1024-QAM corner, Q = 0 axis", llrs[1::2] == [0, 31, -31, -16, -8], llrs)

# QPSK at s = 0 gives zero whatever the sample
llrs, saturated = model.re_llrs(-2048, 2047, 0, 1)
check("zero scale", llrs == [0, 0] and not saturated, llrs)

# 64-QAM, I = 1280 (third level), s = 8: L0 = 10240 -> 3, L1 = 8192 - 10240 = -2048 -> 0, L2 = 4096 - 2048 = 2048 -> 1
llrs, saturated = model.re_llrs(1280, -256, 8, 3)
check("64-QAM third level", llrs[0::2] == [3, 0, 1], llrs)
# Q = -256: L0 = -2048 -> 0, L1 = 8192 - 2048 = 6144 -> 2, L2 = 4096 - 6144 = -2048 -> 0
check("64-QAM inner negative Q", llrs[1::2] == [0, 2, 0], llrs)

check("descramble negates -31 to 31", model.descramble([-31, 31, -5], [1, 1, 0]) == [31, -31, -5])

# output packing, worked by hand

beat = model.OutputBeat(llrs=[[1, -1, 31, -31], [-31, 0, 5, -7]], qm_code=2, context=5,
                        first=1, last=0, codeword_first=0, codeword_last=1)
expected_llr = 0x01 | 0x3F << 6 | 0x1F << 12 | 0x21 << 18 | 0x21 << 24 | 0x00 << 30 | 0x05 << 36 | 0x39 << 42
expected_word = expected_llr | 2 << 480 | 2 << 484 | 5 << 487 | 1 << 490 | 1 << 493 | 1 << 511
check("beat packing at 6 x Qm bits", beat.encode() == expected_word, hex(beat.encode()))

# tagging of a beat that crosses into an odd PTRS RB, worked by hand
# Nl = 3, first_sc = 10, first_layer = 2: slots 0..7 are t = 32..39, subcarriers
# 10, 11, 11, 11, 12, 12, 12, 13.  Subcarrier 11 of the even RB is masked and
# subcarrier 0 of the next (odd, PTRS at 0) RB is PTRS, so slots 0 and 7 remain.

dut = model.DemapperModel()
configure(dut, 2, 0, 1, 3)
for index in range(8):
    configure_profile(dut, index, 0, 0, 15)
configure_profile(dut, 4, 1 << 11, 0x004, 0)
dut.apply(1 << 2, True)
desc = model.Descriptor(sym_first=1, sym_last=1, cw_first=1, cw_last=1, context=2, profile=4, count=8,
                        first_sc=10, first_layer=2, rb0_odd=0, rb0_ptrs=0, rb1_odd=1, rb1_ptrs=1)
i_values = [128 * (slot + 1) for slot in range(8)]
beats = dut.beat(i_values, [0] * 8, [64] * 8, desc.encode())
magnitudes = [abs(llrs[0]) for llrs in beats[0].llrs]
check("tagging across two RBs with Nl = 3", beats[0].count == 2 and magnitudes == [2, 16], beats[0])

# positions continue per context across interleaved symbols

dut = model.DemapperModel()
configure(dut, 0, PUSCH_CINIT, 1, 1)
configure(dut, 1, 77, 1, 1)
dut.apply(0x03, False)
plus = (1024, 1024, 64)
out_a1 = send_symbol(dut, 0, [plus] * 5, cw_first=True)
send_symbol(dut, 1, [plus] * 9, cw_first=True)
out_a2 = send_symbol(dut, 0, [plus] * 11, cw_last=True)
signs = [llr < 0 for beat in out_a1 + out_a2 for llrs in beat.llrs for llr in llrs]
check("positions continue per context, LLR value", all(abs(llr) == 16 for beat in out_a1 + out_a2
                                                         for llrs in beat.llrs for llr in llrs))
check("positions continue per context, signs", signs == [bool(b) for b in lfsr_gold(PUSCH_CINIT, 0, 32)])
check("symbol of 11 REs gives beats of 8 and 3", [beat.count for beat in out_a2] == [8, 3])

# apply semantics

dut = model.DemapperModel()
first = send_symbol(dut, 3, [plus] * 3, cw_first=True)
check("reset configuration: QPSK, c_init 0",
      first[0].qm_code == 1 and [llr < 0 for llrs in first[0].llrs for llr in llrs]
      == [bool(b) for b in lfsr_gold(0, 0, 6)])
configure(dut, 3, 1234, 3, 1)
dut.apply(1 << 3, False)
middle = send_symbol(dut, 3, [plus] * 2)
configure(dut, 3, 4321, 4, 2)
dut.apply(1 << 3, False)
after = send_symbol(dut, 3, [plus] * 4, cw_first=True)
check("apply waits for the next codeword", middle[0].qm_code == 1)
check("two applies leave the later one", after[0].qm_code == 4 and after[0].codeword_first == 1)

configure_profile(dut, 0, 0xFFF, 0xFFF, 15)
for index in range(1, 8):
    configure_profile(dut, index, 0, 0, 15)
dut.apply(0, True)
empty = send_symbol(dut, 3, [plus] * 8, cw_last=True)
check("empty symbol gives one beat of count 0",
      len(empty) == 1 and empty[0].count == 0 and empty[0].first and empty[0].last
      and empty[0].codeword_last and empty[0].encode() >> 480 == (1 << 31) | (1 << 13) | (1 << 11) | (1 << 10)
      | (3 << 7) | (4 << 4), empty)

# a sym_first inside a symbol ends it, and positions go on from its REs

dut = model.DemapperModel()
configure(dut, 0, PUSCH_CINIT, 1, 1)
dut.apply(0x01, False)
cut = []
for start in (0, 8):
    desc = model.Descriptor(sym_first=int(start == 0), sym_last=0, cw_first=1, cw_last=0, context=0, profile=0,
                            count=8, first_sc=start % 12, first_layer=0, rb0_odd=0, rb0_ptrs=0, rb1_odd=0,
                            rb1_ptrs=0)
    cut += dut.beat([1024] * 8, [1024] * 8, [64] * 8, desc.encode())
check("a cut symbol is held until the next sym_first", cut == [], cut)
cut += send_symbol(dut, 0, [plus] * 8)
check("a sym_first ends the cut symbol with its REs",
      [(beat.count, beat.first, beat.last) for beat in cut] == [(8, 1, 0), (8, 0, 1), (8, 1, 1)], cut)
signs = [llr < 0 for beat in cut for llrs in beat.llrs for llr in llrs]
check("positions go on after a cut symbol", signs == [bool(b) for b in lfsr_gold(PUSCH_CINIT, 0, 48)])

# saturation counts by lane and register reads

dut = model.DemapperModel()
hot = (-2048, 0, 255)
cold = (100, 100, 4)
send_symbol(dut, 0, [cold, cold, cold, hot, cold, cold, cold, cold, cold, cold, cold, hot], cw_first=True)
dut.drained = True
for lane in range(8):
    dut.snapshot(lane)
counts = [dut.read_register(0x1003 + (lane << 12)) for lane in range(8)]
check("saturated REs 3 and 11 count in lane 3", counts == [0, 0, 0, 2, 0, 0, 0, 0], counts)
check("INFO reads 0x0188", dut.read_register(0x0000) == 0x0188)
dut.ring_write(0x0812, 0xFFFF)
check("MODE reads back only its fields", dut.read_register(0x0012) == 0x0037)

# the model must stay fast enough for long cases

dut = model.DemapperModel()
configure(dut, 0, PUSCH_CINIT, 5, 1)
dut.apply(1, False)
start = time.time()
res = [((37 * n) % 4096 - 2048, (91 * n) % 4096 - 2048, n % 256) for n in range(13104)]
total = 0
for symbol in range(8):
    total += sum(beat.count for beat in send_symbol(dut, 0, res, cw_first=symbol == 0))
elapsed = time.time() - start
check(f"{total} REs of 1024-QAM in {elapsed:.1f} s", total == 8 * 13104 and elapsed < 10)

passed = sum(results)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
