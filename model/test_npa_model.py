import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "tests", "cases"))

import npa_model as arith  # noqa: E402
import gen_vectors  # noqa: E402
from npa_slice_model import SliceModel, EVT_UPDATE, EVT_SKIP, EVT_FROZEN, WRITE_STAGE  # noqa: E402
from npa_top_model import (TopModel, ContextCommand, RESTORE, SAVE, OP_LAMBDA, OP_FREEZE, OP_DIRECTION,  # noqa: E402
                           OP_STATUS, STATUS_WORD_ADDRESS, status_beats, command_word)

ONE = 1 << 16
VECTOR_FILE = os.path.join(HERE, "..", "tests", "cases", "arith_vectors.hex")


# FLOATING-POINT REFERENCE
def float_rls(context, n, n1, n2, lam):
    p = [[context.p00 / ONE, context.p01 / ONE], [context.p01 / ONE, context.p11 / ONE]]
    w = [context.w0 / ONE, context.w1 / ONE]
    s = context.s / (1 << 22)
    forget = lam / ONE
    x = [n1 / 512, n2 / 512]
    pi = [p[0][0] * x[0] + p[0][1] * x[1], p[1][0] * x[0] + p[1][1] * x[1]]
    e = n / 512 - (w[0] * x[0] + w[1] * x[1])
    r = 1.0 / (forget + x[0] * pi[0] + x[1] * pi[1])
    p_new = [[(p[i][j] - r * pi[i] * pi[j]) / forget for j in range(2)] for i in range(2)]
    w_new = [w[i] + r * pi[i] * e for i in range(2)]
    s_new = s + (1 - forget) * (e * e - s)
    gain = max(abs(r * pi[0]), abs(r * pi[1]))
    return p_new, w_new, s_new, gain, e


def random_definite_context(rng):
    big = rng.uniform(0.05, 12.0)
    small = big * rng.uniform(0.02, 1.0)
    angle = rng.uniform(0.0, math.pi)
    cos, sin = math.cos(angle), math.sin(angle)
    p00 = round((big * cos * cos + small * sin * sin) * ONE)
    p11 = round((big * sin * sin + small * cos * cos) * ONE)
    p01 = round((big - small) * cos * sin * ONE)
    return arith.Context(p00, p01, p11, round(rng.uniform(-1.5, 1.5) * ONE), round(rng.uniform(-1.0, 1.0) * ONE),
                         rng.randrange(1 << 22))


def is_definite(context):
    return context.p00 > 0 and context.p11 > 0 and context.p00 * context.p11 > context.p01 * context.p01


# HELPERS AND TABLES
def test_rounding_is_half_up():
    assert arith.rnd(3, 1) == 2
    assert arith.rnd(-3, 1) == -1
    assert arith.rnd(-5, 1) == -2
    assert arith.rnd(1023, 11) == 0
    assert arith.rnd(1024, 11) == 1
    assert arith.rnd(-1024, 11) == 0
    assert arith.rnd(-1025, 11) == -1


def test_saturation_helpers():
    assert arith.sat(1 << 20, 21) == (1 << 20) - 1
    assert arith.sat(-(1 << 20) - 1, 21) == -(1 << 20)
    assert arith.sat(5, 21) == 5
    assert arith.usat(-1, 24) == 0
    assert arith.usat(1 << 24, 24) == (1 << 24) - 1


def test_seed_table():
    assert arith.SEED[0] == 508
    assert arith.SEED[63] == 257
    for i, seed in enumerate(arith.SEED):
        assert seed == math.floor(512.0 / (1.0 + (i + 0.5) / 64.0) + 0.5)
    assert all(a > b for a, b in zip(arith.SEED, arith.SEED[1:]))


def test_lambda_inverse():
    assert arith.lambda_inv(0xFF00) == arith.LAMBDA_INV_INIT == 0x10101
    assert arith.lambda_inv(0) == (1 << 18) - 1
    assert arith.lambda_inv(1) == (1 << 18) - 1
    assert arith.lambda_inv(0x4000) == (1 << 18) - 1
    assert arith.lambda_inv(0x4001) == (1 << 32) // 0x4001
    assert arith.lambda_inv(0xFFFF) == 65537


def test_reciprocal_accuracy():
    rng = random.Random(3)
    for _ in range(3000):
        lam = rng.randint(0x0200, 0xFFFF)
        result = arith.update(arith.INITIAL_CONTEXT, 0, 0, 0, lam, arith.lambda_inv(lam))
        trace = result.trace
        reciprocal = trace["r_m"] / ONE * 2.0 ** -trace["ed"]
        exact = (1 << 23) / trace["d"]
        assert abs(reciprocal / exact - 1.0) < 2.0 ** -12


def test_words_round_trip():
    rng = random.Random(4)
    for _ in range(500):
        context = arith.Context(*(rng.randint(-(1 << 20), (1 << 20) - 1) for _ in range(3)),
                                rng.randint(-(1 << 17), (1 << 17) - 1), rng.randint(-(1 << 17), (1 << 17) - 1),
                                rng.randint(0, (1 << 24) - 1))
        matrix_word, taps_word = arith.words_from_context(context)
        assert matrix_word >> 63 == 0
        assert taps_word >> 60 == 0
        assert arith.context_from_words(matrix_word, taps_word) == context
        address = rng.randint(0, 127)
        fields = arith.unpack_taps_word(arith.taps_word(address, context))
        assert fields == (address,) + arith.taps_fields(context)
        assert fields[1] == (context.w0 >> 2) & 0xFFFF
        assert fields[3] == context.s >> 11


def test_initial_words():
    matrix_word, taps_word = arith.words_from_context(arith.INITIAL_CONTEXT)
    assert matrix_word == (0x80000 << 42) | 0x80000
    assert taps_word == 0x40000


# AGAINST FLOATING-POINT RLS
def test_single_updates_match_float_rls():
    rng = random.Random(5)
    checked = 0
    for _ in range(4000):
        context = random_definite_context(rng)
        lam = rng.randint(0xF000, 0xFFFF)
        n, n1, n2 = (rng.randint(-511, 511) for _ in range(3))
        result = arith.update(context, n, n1, n2, lam, arith.lambda_inv(lam))
        if result.sat_any or result.trace["clips"]:
            continue
        checked += 1
        p_ref, w_ref, s_ref, gain, error = float_rls(context, n, n1, n2, lam)
        new = result.context
        for code, ref in ((new.p00, p_ref[0][0]), (new.p01, p_ref[0][1]), (new.p11, p_ref[1][1])):
            assert abs(code / ONE - ref) <= 2.0 ** -11 * (1.0 + gain * gain)
        for code, ref in ((new.w0, w_ref[0]), (new.w1, w_ref[1])):
            assert abs(code / ONE - ref) <= 2.0 ** -12 * (1.0 + gain)
        assert abs(new.s / (1 << 22) - s_ref) <= 2.0 ** -14 * (1.0 + abs(error))
        assert is_definite(new)
    assert checked > 3000


def ar2_noise(rng, count, a1=1.2, a2=-0.5, sigma=40.0):
    history = [0.0, 0.0]
    samples = []
    for _ in range(count):
        value = a1 * history[-1] + a2 * history[-2] + rng.gauss(0.0, sigma)
        history.append(value)
        samples.append(max(-511, min(511, round(value))))
    return samples


def test_taps_converge_on_ar2_noise():
    rng = random.Random(6)
    samples = ar2_noise(rng, 3000)
    context = arith.INITIAL_CONTEXT
    p = [[8.0, 0.0], [0.0, 8.0]]
    w = [0.0, 0.0]
    forget = arith.LAMBDA_INIT / ONE
    for k in range(2, len(samples)):
        n, n1, n2 = samples[k], samples[k - 1], samples[k - 2]
        result = arith.update(context, n, n1, n2, arith.LAMBDA_INIT, arith.LAMBDA_INV_INIT)
        context = result.context
        assert not result.sat_any
        assert is_definite(context)

        x = [n1 / 512, n2 / 512]
        pi = [p[0][0] * x[0] + p[0][1] * x[1], p[1][0] * x[0] + p[1][1] * x[1]]
        e = n / 512 - w[0] * x[0] - w[1] * x[1]
        r = 1.0 / (forget + x[0] * pi[0] + x[1] * pi[1])
        p = [[(p[i][j] - r * pi[i] * pi[j]) / forget for j in range(2)] for i in range(2)]
        w = [w[i] + r * pi[i] * e for i in range(2)]
        if k > 200:
            assert abs(context.w0 / ONE - w[0]) < 0.02
            assert abs(context.w1 / ONE - w[1]) < 0.02

    assert abs(context.w0 / ONE - 1.2) < 0.1
    assert abs(context.w1 / ONE + 0.5) < 0.1
    variance = (40.0 / 512) ** 2
    assert 0.5 * variance < context.s / (1 << 22) < 2.0 * variance


# SPECIAL CASES
def test_dropout_keeps_off_diagonal_below_bound():
    cases = gen_vectors.dropout_chain()
    saturated = [case for case in cases if case.result.sat_diag]
    assert saturated
    for case in cases:
        new = case.result.context
        assert is_definite(new)
        assert new.p01 < (1 << 20) - (1 << 16)
        if case.result.sat_any:
            assert (new.p00, new.p01, new.p11) == (case.context.p00, case.context.p01, case.context.p11)
    last = cases[-1].result.context
    assert abs(last.w0 - last.w1) > ONE // 2


def test_single_element_rule_would_reach_bound():
    context = gen_vectors.dropout_chain()[0].context
    lam_inv = arith.lambda_inv(0xF333)
    p01 = context.p01
    for _ in range(40):
        p01 = arith.sat(arith.rnd(p01 * lam_inv, 16), 21)
    assert p01 == (1 << 20) - 1


def test_denominator_floor():
    indefinite = arith.INITIAL_CONTEXT._replace(p00=-8 * ONE, p11=-8 * ONE)
    result = arith.update(indefinite, 150, 400, -300, arith.LAMBDA_INIT, arith.LAMBDA_INV_INIT)
    trace = result.trace
    assert trace["d_raw"] < 0
    assert trace["d"] == 1 << 15 and trace["ed"] == -8 and trace["index"] == 0 and trace["r0"] == 508
    assert trace["h"] == 65024 and trace["t"] == 66047 and trace["r_m"] == 65531

    tiny = arith.update(arith.INITIAL_CONTEXT, 0, 0, 0, 255, arith.lambda_inv(255))
    assert tiny.trace["d_raw"] == 255 * 128 and tiny.trace["d"] == 1 << 15
    exact = arith.update(arith.INITIAL_CONTEXT, 0, 0, 0, 256, arith.lambda_inv(256))
    assert exact.trace["d"] == 1 << 15 and "d" not in exact.trace["clips"]

    clamped = arith.update(indefinite, 150, 400, -300, arith.LAMBDA_INIT, arith.LAMBDA_INV_INIT,
                           arith.DENOM_FLOOR_CLAMP)
    assert clamped.trace["d"] == 1 << 21 and clamped.trace["ed"] == -2


def test_error_and_variance_saturation():
    context = arith.INITIAL_CONTEXT._replace(w0=-(1 << 17), w1=-(1 << 17))
    result = arith.update(context, 511, 511, 511, arith.LAMBDA_INIT, arith.LAMBDA_INV_INIT)
    assert result.trace["e"] == (1 << 13) - 1
    assert result.trace["es"] == (1 << 24) - 1
    assert {"e", "es"} <= result.trace["clips"]
    result = arith.update(context, -511, -511, -511, arith.LAMBDA_INIT, arith.LAMBDA_INV_INIT)
    assert result.trace["e"] == -(1 << 13)


def test_tap_saturation():
    context = arith.INITIAL_CONTEXT._replace(w0=(1 << 17) - 100, w1=(1 << 17) - 100)
    result = arith.update(context, 511, 300, -300, arith.LAMBDA_INIT, arith.LAMBDA_INV_INIT)
    assert result.context.w0 == (1 << 17) - 1 and "w0" in result.trace["clips"]
    result = arith.update(context, -511, 300, -300, arith.LAMBDA_INIT, arith.LAMBDA_INV_INIT)
    assert result.context.w1 == (1 << 17) - 1 and "w1" in result.trace["clips"]
    context = arith.INITIAL_CONTEXT._replace(w0=-(1 << 17) + 100, w1=-(1 << 17) + 100)
    result = arith.update(context, 511, 300, -300, arith.LAMBDA_INIT, arith.LAMBDA_INV_INIT)
    assert result.context.w1 == -(1 << 17) and "w1" in result.trace["clips"]


def test_matrix_saturation_writes_all_three_from_q():
    off = arith.INITIAL_CONTEXT._replace(p00=4 * ONE, p01=15 * ONE, p11=4 * ONE)
    result = arith.update(off, 10, 0, 0, 0xE000, arith.lambda_inv(0xE000))
    assert result.sat_any and not result.sat_diag
    assert (result.context.p00, result.context.p01, result.context.p11) == (4 * ONE, 15 * ONE, 4 * ONE)

    lam_inv = arith.LAMBDA_INV_INIT
    edge = -(-(((1 << 21) - 1) << 15) // lam_inv)
    below = arith.update(arith.INITIAL_CONTEXT._replace(p00=edge - 1), 0, 0, 0, arith.LAMBDA_INIT, lam_inv)
    assert not below.sat_any and below.context.p00 == (1 << 20) - 1
    above = arith.update(arith.INITIAL_CONTEXT._replace(p00=edge), 0, 0, 0, arith.LAMBDA_INIT, lam_inv)
    assert above.sat_diag and above.context.p00 == edge


def test_every_seed_index_is_reachable():
    seen = set()
    for lam in range(0x8000, 0x10000, 0x80):
        seen.add(arith.update(arith.INITIAL_CONTEXT, 0, 0, 0, lam, arith.lambda_inv(lam)).trace["index"])
    assert seen == set(range(64))


# VECTOR FILE
def load_vectors():
    with open(VECTOR_FILE) as handle:
        text = handle.read()
    assert text.startswith("// Generated by tests/cases/gen_vectors.py")
    return gen_vectors.parse_vectors(text)


def test_vector_file_matches_model():
    vectors = load_vectors()
    assert 250 <= len(vectors) <= 350
    for vector in vectors:
        slice_index, address, matrix_word, taps_word, lam, n2, n1, n = vector[:8]
        context = arith.context_from_words(matrix_word, taps_word)
        samples = [arith.to_signed(code, 10) for code in (n, n1, n2)]
        assert all(-511 <= value <= 511 for value in samples)
        result = arith.update(context, *samples, lam, arith.lambda_inv(lam))
        assert vector[8] == arith.taps_word(address, result.context)
        assert vector[9:] == arith.words_from_context(result.context)


def test_vector_file_covers_every_point():
    missing = gen_vectors.required_points()
    for vector in load_vectors():
        context = arith.context_from_words(vector[2], vector[3])
        samples = [arith.to_signed(code, 10) for code in (vector[7], vector[6], vector[5])]
        missing -= gen_vectors.coverage(arith.update(context, *samples, vector[4], arith.lambda_inv(vector[4])))
    assert not missing


# TOP-LEVEL DRIVER FOR THE VECTOR PROCEDURE
class TopDriver:
    def __init__(self, interval=2):
        self.top = TopModel(interval)
        self.taps = []
        self.saves = []
        self.status = []
        self.top.step(rst_n=0)

    def run(self, streams=None, cycles=1, answer_ready=True):
        for _ in range(cycles):
            valid = [0] * 8
            data = [0] * 8
            for k, word in (streams or {}).items():
                valid[k], data[k] = 1, word
            result = self.top.step(valid, data, answer_ready=answer_ready)
            for k, word in enumerate(result["tap"]):
                if word is not None:
                    self.taps.append((self.top.cycle - 1, k, word))
            if result["save"]:
                self.saves.append(result["save"])
            if result["status"]:
                self.status.append(result["status"])
            streams = None

    def send(self, slice_index, word):
        self.run({slice_index: word})
        self.run()

    def configure(self, slice_index, opcode, payload):
        self.send(slice_index, arith.sample_word(0, opcode, arith.HEADER_NOISE))
        self.send(slice_index, payload)


def play_vector(driver, vector):
    slice_index, address, matrix_word, taps_word, lam, n2, n1, n = vector[:8]
    direction, track, pattern = arith.split_address(address)
    driver.configure(slice_index, OP_LAMBDA, lam)
    driver.configure(slice_index, OP_DIRECTION, direction)
    driver.configure(slice_index, OP_FREEZE, 1 << track)
    driver.top.push_context(ContextCommand(RESTORE, slice_index, address, matrix_word, taps_word))
    driver.run(cycles=24)
    driver.taps.clear()
    driver.send(slice_index, arith.sample_word(track, pattern, arith.to_signed(n2, 10)))
    driver.send(slice_index, arith.sample_word(track, pattern, arith.to_signed(n1, 10)))
    driver.configure(slice_index, OP_FREEZE, 0)
    driver.run(cycles=2)
    start = driver.top.cycle
    driver.send(slice_index, arith.sample_word(track, pattern, arith.to_signed(n, 10)))
    driver.run(cycles=24)
    updates = [entry for entry in driver.taps if entry[1] == slice_index]
    assert len(updates) == 1
    assert updates[0][2] == vector[8]
    assert updates[0][0] - start <= 1 + 18 + 1
    driver.top.push_context(ContextCommand(SAVE, slice_index, address, None, None))
    driver.run(cycles=10)
    assert driver.saves[-1][1] == tuple(vector[9:])


def test_vectors_through_top_ports():
    driver = TopDriver()
    for vector in load_vectors()[:60]:
        play_vector(driver, vector)


def test_vectors_through_top_ports_interval_4():
    driver = TopDriver(interval=4)
    for vector in load_vectors()[::25]:
        play_vector(driver, vector)


# SLICE ISSUE RULE
def slice_after_reset(interval=2):
    model = SliceModel(interval)
    model.step(rst_n=0)
    return model


def collect(model, schedule, cycles):
    """Drive samples {cycle: word} and return the events and taps with their cycles."""
    events, taps = [], []
    for _ in range(cycles):
        word = schedule.get(model.cycle)
        out = model.step(smp_valid=int(word is not None), smp_data=word or 0)
        if out.evt_valid:
            events.append((model.cycle - 1, out.evt_track, out.evt_kind))
        if out.tap_valid:
            taps.append((model.cycle - 1, out.tap_data))
    return events, taps


def test_interval_2_timing_and_holding_register():
    model = slice_after_reset()
    start = model.cycle
    word = arith.sample_word(1, 3, 100)
    events, taps = collect(model, {start + 1: word, start + 4: arith.sample_word(2, 3, 50)}, 40)
    first_s0 = start + 1
    assert events[0] == (first_s0 + 2, 1, EVT_UPDATE)
    assert taps[0][0] == first_s0 + 18
    second_s0 = start + 4
    assert events[1] == (second_s0 + 3, 2, EVT_UPDATE)
    assert taps[1][0] == second_s0 + 19


def test_interval_2_in_flight_skip():
    model = slice_after_reset()
    start = model.cycle + 1
    schedule = {start: arith.sample_word(0, 5, 10), start + 16: arith.sample_word(0, 5, 20),
                start + 18: arith.sample_word(0, 5, 30)}
    events, taps = collect(model, schedule, 60)
    kinds = [kind for _, _, kind in events]
    assert kinds == [EVT_UPDATE, EVT_SKIP, EVT_UPDATE]
    assert len(taps) == 2


def test_frozen_sample_updates_history_only():
    model = slice_after_reset()
    model.step(cfg_load=1, cfg_freeze=0b0100)
    start = model.cycle
    schedule = {start: arith.sample_word(2, 0, 7), start + 2: arith.sample_word(2, 0, 9)}
    events, taps = collect(model, schedule, 30)
    assert [kind for _, _, kind in events] == [EVT_FROZEN, EVT_FROZEN]
    assert not taps
    assert model.history[2] == (9, 7)


def test_context_port_cycles_and_open_operation():
    model = slice_after_reset()
    readies = []
    for _ in range(4):
        readies.append(model.step(ctx_req_valid=0, ctx_req_addr=3).ctx_req_ready)
    assert readies[0] == 0 and readies[1] == 1 and readies[2] == 0 and readies[3] == 1

    matrix_word, taps_word = arith.words_from_context(arith.INITIAL_CONTEXT._replace(w0=ONE, s=12345))
    assert model.phase == 0
    model.step()
    out = model.step(ctx_req_valid=1, ctx_req_write=1, ctx_req_sel=0, ctx_req_addr=3, ctx_req_wdata=matrix_word)
    assert out.ctx_req_ready == 1 and model.open_address == 3

    # a sample of the open context counts a skip
    model.step(smp_valid=1, smp_data=arith.sample_word(0, 3, 1))
    model.step()
    model.step()
    out = model.step(ctx_req_valid=1, ctx_req_write=1, ctx_req_sel=1, ctx_req_last=1, ctx_req_addr=3,
                     ctx_req_wdata=taps_word)
    assert out.evt_valid and out.evt_kind == EVT_SKIP
    out = model.step()
    assert out.tap_valid and out.tap_data == arith.taps_word(3, arith.INITIAL_CONTEXT._replace(w0=ONE, s=12345))
    assert model.valid[3] and model.open_address is None

    # save answers two cycles after each request
    out = model.step(ctx_req_valid=1, ctx_req_sel=0, ctx_req_addr=3)
    assert out.ctx_req_ready
    model.step()
    out = model.step(ctx_req_valid=1, ctx_req_sel=1, ctx_req_last=1, ctx_req_addr=3)
    assert out.ctx_rsp_valid and out.ctx_rsp_rdata == matrix_word
    model.step()
    out = model.step()
    assert out.ctx_rsp_valid and out.ctx_rsp_rdata == taps_word


def test_context_request_waits_for_update_in_flight():
    model = slice_after_reset()
    model.step()
    model.step(smp_valid=1, smp_data=arith.sample_word(0, 9, 5))
    for _ in range(24):
        if model.step(ctx_req_valid=1, ctx_req_sel=0, ctx_req_addr=9).ctx_req_ready:
            break
    issue = model.update_log[0][0]
    assert model.cycle - 1 == issue + 17
    assert model.open_address == 9


# CONTEXT PORT AGAINST ONE CONTEXT'S SAMPLES
CLAIM_ADDRESS = arith.context_address(0, 0, 6)
CLAIM_BOUND = WRITE_STAGE + 3           # update in flight, next sample's slot, second word


def operations_against_samples(interval, spacing, offset):
    """Save, then restore CLAIM_ADDRESS while its samples arrive every spacing cycles.

    Returns the model, the [first on the port, first accepted, last accepted] cycles of both operations, the
    save answers, the taps words with their cycles and the restored context.
    """
    model = slice_after_reset(interval)
    rng = random.Random(offset)
    restored = arith.INITIAL_CONTEXT._replace(w0=ONE // 2, w1=-ONE // 4, s=54321)
    matrix_word, taps_word = arith.words_from_context(restored)
    words = [
        (0, {"ctx_req_sel": 0}),
        (0, {"ctx_req_sel": 1, "ctx_req_last": 1}),
        (1, {"ctx_req_write": 1, "ctx_req_sel": 0, "ctx_req_wdata": matrix_word}),
        (1, {"ctx_req_write": 1, "ctx_req_sel": 1, "ctx_req_last": 1, "ctx_req_wdata": taps_word}),
    ]
    timing = [[None, None, None], [None, None, None]]
    answers, taps = [], []
    start = model.cycle
    request_start = start + 200 + offset

    for _ in range(200 + spacing + 400):
        cycle = model.cycle
        fields = {}
        if (cycle - start) % spacing == 0:
            fields = {"smp_valid": 1, "smp_data": arith.sample_word(0, 6, rng.randint(-511, 511))}
        request = words[0] if words and cycle >= request_start else None
        if request is not None:
            operation, word = request
            fields.update(word, ctx_req_valid=1, ctx_req_addr=CLAIM_ADDRESS)
            if timing[operation][0] is None:
                timing[operation][0] = cycle

        out = model.step(**fields)

        if request is not None and out.ctx_req_ready:
            words.pop(0)
            if timing[operation][1] is None:
                timing[operation][1] = cycle
            if word.get("ctx_req_last"):
                timing[operation][2] = cycle
        if out.ctx_rsp_valid:
            answers.append(out.ctx_rsp_rdata)
        if out.tap_valid:
            taps.append((cycle, out.tap_data))
    return model, timing, answers, taps, restored


def test_context_operations_against_one_context_samples():
    for interval, spacing in ((4, 17), (2, 18)):
        for offset in range(spacing):
            case = f"interval {interval}, samples every {spacing}, request offset {offset}"
            model, timing, answers, taps, restored = operations_against_samples(interval, spacing, offset)
            for name, (presented, first, last) in zip(("save", "restore"), timing):
                assert last is not None and last - presented <= CLAIM_BOUND, (
                    f"{case}: {name} on the port from cycle {presented}, last word accepted at {last}, "
                    f"bound {CLAIM_BOUND} cycles")
                inside = [entry[0] for entry in model.update_log if first <= entry[0] <= last]
                assert not inside, f"{case}: update issued inside the {name} at {inside}"

            # save returns one version of the context
            save_first = timing[0][1]
            written = [entry for entry in model.update_log if entry[0] + WRITE_STAGE < save_first]
            assert written, case
            assert tuple(answers) == arith.words_from_context(written[-1][4].context), case

            # restore emits its taps word and feeds the next update
            restore_last = timing[1][2]
            assert (restore_last + 1, arith.taps_word(CLAIM_ADDRESS, restored)) in taps, case
            later = [entry for entry in model.update_log if entry[0] > restore_last]
            assert later and later[0][2] == restored, case


def test_interval_4_serves_tracks_evenly():
    model = slice_after_reset(interval=4)
    rng = random.Random(7)
    counts = [0] * 4
    for step in range(8000):
        word = None
        if step % 2 == 0:
            word = arith.sample_word((step // 2) % 4, rng.randrange(16), rng.randint(-511, 511))
        out = model.step(smp_valid=int(word is not None), smp_data=word or 0)
        if out.evt_valid and out.evt_kind == EVT_UPDATE:
            counts[out.evt_track] += 1
    turnaround = [issue + 16 - (sample.first_cycle - 1) for issue, _, _, sample, _ in model.update_log]
    assert min(counts) > 0.9 * max(counts)
    assert sum(counts) > 0.8 * 8000 / 4
    assert max(turnaround) <= 19


# TOP
def test_stream_drop_and_status_word():
    driver = TopDriver()
    driver.run({3: arith.sample_word(0, 0, 5)})
    driver.run({3: arith.sample_word(0, 0, 6)})
    driver.run(cycles=4)
    assert driver.top.stream_error == 1 << 3
    driver.configure(0, OP_STATUS, STATUS_WORD_ADDRESS)
    driver.run(cycles=4)
    assert driver.status[-1] == (STATUS_WORD_ADDRESS, 1 << 11)
    assert status_beats(*driver.status[-1]) == [0x0080, 0x800]


def test_lambda_applies_from_nineteen_cycles():
    driver = TopDriver()
    driver.send(0, arith.sample_word(0, OP_LAMBDA, arith.HEADER_NOISE))
    payload_cycle = driver.top.cycle
    driver.run({0: 0xF000})
    driver.run(cycles=payload_cycle + 17 - driver.top.cycle)
    driver.send(0, arith.sample_word(0, 1, 3))
    driver.send(0, arith.sample_word(1, 1, 3))
    driver.run(cycles=30)
    log = driver.top.slices[0].update_log
    assert [entry[3].lam for entry in log] == [arith.LAMBDA_INIT, 0xF000]
    assert log[1][3].lam_inv == arith.lambda_inv(0xF000)


def test_freeze_applies_to_next_sample():
    driver = TopDriver()
    driver.configure(2, OP_FREEZE, 0b0001)
    driver.send(2, arith.sample_word(0, 0, 3))
    driver.run(cycles=6)
    assert driver.top.counters[2][0] == [0, 0, 1]


def test_status_queue_overflow_and_order():
    driver = TopDriver()
    header = {k: arith.sample_word(0, OP_STATUS, arith.HEADER_NOISE) for k in range(8)}
    driver.run(header, answer_ready=False)
    driver.run(answer_ready=False)
    driver.run({k: k << 4 for k in range(8)}, answer_ready=False)
    driver.run(cycles=3, answer_ready=False)
    assert len(driver.top.status_queue) == 8 and driver.top.overflow == 0
    driver.run({5: arith.sample_word(0, OP_STATUS, arith.HEADER_NOISE)}, answer_ready=False)
    driver.run(answer_ready=False)
    driver.run({5: STATUS_WORD_ADDRESS}, answer_ready=False)
    driver.run(cycles=3, answer_ready=False)
    assert driver.top.overflow == 1
    driver.run(cycles=12)
    assert [address for address, _ in driver.status] == [k << 4 for k in range(8)]


def test_context_framing():
    driver = TopDriver()
    matrix_word, taps_word = arith.words_from_context(arith.INITIAL_CONTEXT._replace(p01=ONE))
    top = driver.top
    top.context_word(0x1234)
    top.context_word(command_word(RESTORE, 2, 0x11))
    top.context_word(matrix_word)
    top.context_word(command_word(RESTORE, 2, 0x12))
    assert top.abandoned == 1 and not top.context_queue
    top.context_word(matrix_word)
    top.context_word(taps_word)
    top.context_word(command_word(5, 2, 0x12))
    top.context_word(command_word(SAVE, 2, 0x12))
    driver.run(cycles=20)
    assert driver.saves[-1][1] == (matrix_word, taps_word)
    assert driver.taps[-1][1:] == (2, arith.taps_word(0x12, arith.INITIAL_CONTEXT))
    assert not top.slices[2].valid[0x11]


def test_counters_follow_events():
    driver = TopDriver()
    for k in range(20):
        driver.run({1: arith.sample_word(k % 4, k % 16, k)})
        driver.run()
    driver.run(cycles=30)
    counts = driver.top.counters[1]
    assert sum(track[0] + track[1] for track in counts) == 20
    driver.configure(1, OP_STATUS, 0x10 | (2 << 2) | 0)
    driver.run(cycles=4)
    assert driver.status[-1] == (0x18, counts[2][0])


if __name__ == "__main__":
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
