"""Reference model tests"""

import math
import os
import random
import re
import sys
import tempfile
import time
import traceback

import numpy as np

import duc_model as model
from duc_model import (AA, AB, CONTROL_ADDRESS, NCO_A_ADDRESS, NCO_B_ADDRESS, SET_INDEX_ADDRESS,
                       STATUS_ADDRESS, DucModel, fir_output, halfband_filtered, requantize, rotate, set_words,
                       unpack_dac, window_address)
from halfband_design import COMPOSITE, HALFBAND_1, HALFBAND_2

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "duc_pkg.sv")

TESTS = []


def test(function):
    TESTS.append(function)
    return function


class Bench:
    """Pins and register writes of one run"""

    RESET_EDGES = 3
    PORT_RESET_EDGES = 5

    def __init__(self, cycles, composite_taps=model.COMPOSITE_TAPS):
        self.pins = [[0 if c < self.RESET_EDGES else 1, 0, 0, 0, 0, 0, 0, 0, 1 if c < self.PORT_RESET_EDGES else 0]
                     for c in range(cycles)]
        self.leave = self.RESET_EDGES + 4
        self.model = DucModel(composite_taps)
        self.next_write = self.leave

    def phase(self, cycle):
        return (cycle - self.leave) % 4

    def next_aligned(self, earliest):
        return earliest + (3 - self.phase(earliest))

    def aligned_strobe(self, earliest):
        cycle = self.next_aligned(earliest)
        self.pins[cycle][7] = 1
        return cycle

    def sample(self, band, cycle, i, q):
        self.pins[cycle][1 + 3 * band:4 + 3 * band] = [1, i & 0xFFFF, q & 0xFFFF]

    def reset(self, cycle, edges):
        for c in range(cycle, cycle + edges):
            self.pins[c][0] = 0

    def port_reset(self, cycle, edges):
        """Hold the port reset high, as the first synchronizer flop samples it, at edges cycle onward."""
        for c in range(cycle, cycle + edges):
            self.pins[c][8] = 1

    def write(self, address, value, cycle=None):
        cycle = self.next_write if cycle is None else cycle
        self.model.register_write(cycle, address, value)
        self.next_write = cycle + 1
        return cycle

    def write_set(self, index, taps_by_filter):
        for sram, taps in enumerate(taps_by_filter):
            for offset, word in enumerate(set_words(taps)):
                self.write(window_address(sram, 2 * index + offset, 0), word & 0xFFFFFFFF)
                self.write(window_address(sram, 2 * index + offset, 1), word >> 32)

    def run(self):
        return self.model.run([tuple(p) for p in self.pins])


def only(filter_index, taps):
    sets = [[(0, 0)] * 4 for _ in range(4)]
    sets[filter_index] = taps
    return sets


def interpolate_float(samples, coefficients):
    """Interpolate by two with the halfband's full impulse response."""
    unique = len(coefficients)
    response = np.zeros(4 * unique)
    response[2 * unique] = 1.0
    for j, coefficient in enumerate(coefficients):
        response[2 * j + 1] = coefficient / 2048
        response[4 * unique - 1 - 2 * j] = coefficient / 2048
    stuffed = np.zeros(2 * len(samples), dtype=complex)
    stuffed[0::2] = samples
    return np.convolve(stuffed, response)[:len(stuffed)]


def pass_through_lane(composite_taps=model.COMPOSITE_TAPS):
    """DAC sample that passes a band sum through both composite stages, and its delay."""
    unique = (composite_taps + 1) // 4
    if unique % 2 == 0:
        return 0, unique // 2 + unique
    return 2, (unique - 1) // 2 + unique


# Number formats

@test
def test_requantize_rounding():
    cases = [
        ((3, 1), (2, False)), ((1, 1), (0, False)), ((5, 1), (2, False)), ((7, 1), (4, False)),
        ((-1, 1), (0, False)), ((-3, 1), (-2, False)), ((-5, 1), (-2, False)), ((-7, 1), (-4, False)),
        ((1024, 11), (0, False)), ((3072, 11), (2, False)), ((-1024, 11), (0, False)), ((-3072, 11), (-2, False)),
        ((1025, 11), (1, False)), ((-1025, 11), (-1, False)), ((2047, 11), (1, False)), ((-2047, 11), (-1, False)),
        ((12345, 0), (12345, False)),
    ]
    for arguments, expected in cases:
        assert requantize(*arguments) == expected, (arguments, requantize(*arguments))


@test
def test_requantize_clamps():
    cases = [
        ((32767, 0), (32767, False)), ((32768, 0), (32767, True)), ((-32768, 0), (-32768, False)),
        ((-32769, 0), (-32768, True)), ((65534, 1), (32767, False)), ((65535, 1), (32767, True)),
        ((65533, 1), (32766, False)), ((-65536, 1), (-32768, False)), ((-65537, 1), (-32768, False)),
        ((-65539, 1), (-32768, True)), ((32767 << 15, 15), (32767, False)), ((1 << 40, 15), (32767, True)),
        ((-(1 << 40), 15), (-32768, True)),
    ]
    for arguments, expected in cases:
        assert requantize(*arguments) == expected, (arguments, requantize(*arguments))


# Rotator

@test
def test_rotator_angles_and_gain():
    assert model.ROTATOR_ANGLES[0] == 2097152
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
    assert abs(model.ROTATOR_GAIN_INVERSE / 32768 * gain - 1) < 1e-4


@test
def test_rotator_against_float():
    generator = random.Random(7)
    worst = 0
    for quadrant in range(4):
        for _ in range(2000):
            phase = (quadrant << 22) | generator.randrange(1 << 22)
            radius = generator.uniform(0, 32000)
            angle = generator.uniform(0, 2 * math.pi)
            i = int(round(radius * math.cos(angle)))
            q = int(round(radius * math.sin(angle)))
            turn = 2 * math.pi * phase / 2 ** 24
            expected_i = i * math.cos(turn) - q * math.sin(turn)
            expected_q = i * math.sin(turn) + q * math.cos(turn)
            rotated_i, rotated_q, saturated = rotate(i, q, phase)
            assert not saturated
            worst = max(worst, abs(rotated_i - expected_i), abs(rotated_q - expected_q))
    print(f"  worst rotator error {worst:.2f} LSB")
    assert worst < 4


@test
def test_rotator_zero_phase():
    # The rotator has no fraction bits, so its rounding leaves up to 4 LSB at full scale
    generator = random.Random(3)
    worst = 0
    for _ in range(5000):
        i = generator.randrange(-32768, 32768)
        q = generator.randrange(-32768, 32768)
        rotated_i, rotated_q, saturated = rotate(i, q, 0)
        worst = max(worst, abs(rotated_i - i), abs(rotated_q - q))
        assert not saturated
    print(f"  worst error at zero phase {worst} LSB")
    assert worst <= 4
    for i, q in ((0, 0), (1, 0), (0, -1), (100, -100)):
        rotated_i, rotated_q, _ = rotate(i, q, 0)
        assert abs(rotated_i - i) <= 1 and abs(rotated_q - q) <= 1, (i, q, rotated_i, rotated_q)


@test
def test_rotator_saturates_full_scale_corner():
    _, _, saturated = rotate(32767, 32767, 1 << 21)
    assert saturated


# Halfbands and FIR

@test
def test_halfband_unit_gain_at_dc():
    for coefficients in [HALFBAND_1, HALFBAND_2] + list(COMPOSITE.values()):
        assert sum(coefficients) == 1024
        for level in (-32768, -12345, 1, 32767):
            assert halfband_filtered([level] * (2 * len(coefficients)), coefficients) == (level, False)


@test
def test_halfband_pass_through():
    generator = random.Random(5)
    lane = model.HalfbandLane(HALFBAND_1)
    inputs = [generator.randrange(-32768, 32768) for _ in range(100)]
    outputs = [lane.interpolate(sample) for sample in inputs]
    for m, (pass_through, filtered, saturated) in enumerate(outputs):
        expected = inputs[m - 6] if m >= 6 else 0
        assert pass_through == expected
        window = [inputs[m - j] if m >= j else 0 for j in range(12)]
        assert (filtered, saturated) == halfband_filtered(window, HALFBAND_1)


@test
def test_fir_impulse_response():
    generator = random.Random(11)
    direct_taps = [(generator.randrange(-2048, 2048), generator.randrange(-2048, 2048)) for _ in range(4)]
    cross_taps = [(generator.randrange(-2048, 2048), generator.randrange(-2048, 2048)) for _ in range(4)]
    zero = [(0, 0)] * 4
    for impulse, direct_of, cross_of in (
            ((2048, 0), lambda h: h, lambda h: h),
            ((0, 2048), lambda h: (-h[1], h[0]), lambda h: (h[1], -h[0]))):
        for p in range(4):
            history = [(0, 0)] * 4
            history[p] = impulse
            assert fir_output(history, zero, direct_taps, zero) == (direct_of(direct_taps[p]), False)
            assert fir_output(zero, history, zero, cross_taps) == (cross_of(cross_taps[p]), False)


# Package

def parse_package(text):
    constants = {}
    for name, value in re.findall(r"localparam\s[^=;]*?\b(\w+)\s*=\s*(?:\d+'s?d)?(-?\d+)\s*;", text):
        constants[name] = int(value)
    arrays = {}
    for name, body in re.findall(r"localparam\s[^=;]*?\b(\w+)\s*\[\w+\]\s*=\s*'\{([^}]*)\}", text):
        values = []
        for item in body.split(","):
            sign, digits = re.fullmatch(r"\s*(-?)\s*\d+'s?d(\d+)\s*", item).groups()
            values.append(-int(digits) if sign else int(digits))
        arrays[name] = values
    return constants, arrays


TIMING_CONSTANTS = ("NCO_LATENCY", "SUM_LATENCY", "DAC_LATENCY", "LOAD_CYCLES", "FILL_CYCLES", "BAND_FILL_CYCLES",
                    "COMPOSITE_TAPS")


def package_mismatches(path):
    with open(path) as handle:
        return package_mismatches_in(handle.read())


def package_mismatches_in(text):
    constants, arrays = parse_package(text)
    expected_arrays = {"HALFBAND_1_COEF": HALFBAND_1, "HALFBAND_2_COEF": HALFBAND_2,
                       "ROTATOR_ANGLE": model.ROTATOR_ANGLES}
    for taps, coefficients in COMPOSITE.items():
        expected_arrays[f"COMPOSITE_{taps}_COEF"] = coefficients
    expected_constants = {name: getattr(model, name) for name in TIMING_CONSTANTS + ("ROTATOR_GAIN_INVERSE",)}
    mismatches = []
    for name, expected in expected_arrays.items():
        if arrays.get(name) != expected:
            mismatches.append(f"{name}: package {arrays.get(name)}, model {expected}")
    for name, expected in expected_constants.items():
        if constants.get(name) != expected:
            mismatches.append(f"{name}: package {constants.get(name)}, model {expected}")
    return mismatches


@test
def test_package_matches_model():
    mismatches = package_mismatches(PACKAGE)
    assert not mismatches, mismatches


@test
def test_package_check_catches_changes():
    with open(PACKAGE) as handle:
        text = handle.read()

    # align the constants with the model, then break one constant and one coefficient
    for name in TIMING_CONSTANTS:
        text = re.sub(rf"(localparam int {name} = )-?\d+", rf"\g<1>{getattr(model, name)}", text)
    assert not package_mismatches_in(text)
    altered, count = re.subn(r"(localparam int NCO_LATENCY = )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 1), text)
    assert count == 1
    altered, count = re.subn(r"12'sd1269", "12'sd1268", altered)
    assert count >= 1
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "duc_pkg.sv")
        with open(path, "w") as handle:
            handle.write(altered)
        mismatches = package_mismatches(path)
    names = sorted(line.split(":")[0] for line in mismatches)
    assert names == ["COMPOSITE_23_COEF", "HALFBAND_1_COEF", "NCO_LATENCY"], names


# Cycle behaviour

@test
def test_reset_mute_and_restart():
    bench = Bench(800)
    bench.reset(400, 2)
    outputs = bench.run()
    leave = bench.leave
    assert outputs[0] == (None, None) and outputs[1] == (None, None)
    assert outputs[2] == (0, None), "the format is unknown until both resets clear it"
    assert all(outputs[c] == (0, 0) for c in range(3, leave + model.FILL_CYCLES))
    assert outputs[leave + model.FILL_CYCLES][0] == 1
    assert outputs[401][0] == 1 and outputs[402] == (0, 0)
    second_leave = 402 + 4
    assert all(outputs[c] == (0, 0) for c in range(402, second_leave + model.FILL_CYCLES))
    assert outputs[second_leave + model.FILL_CYCLES][0] == 1
    assert bench.model.boundaries[0] == second_leave + 4


@test
def test_realign():
    bench = Bench(700)
    aligned = bench.aligned_strobe(300)
    realign = aligned + 10
    assert bench.phase(realign) == 1
    bench.pins[realign][7] = 1
    outputs = bench.run()
    status = bench.model.status
    update = realign + 1
    assert not status[aligned + 1] & model.REALIGN
    assert all(outputs[c][0] == 1 for c in range(aligned - 5, update))
    assert not status[realign] & model.REALIGN and status[update] & model.REALIGN
    assert all(outputs[c] == (0, 0) for c in range(update, update + model.FILL_CYCLES))
    assert outputs[update + model.FILL_CYCLES][0] == 1
    assert update in bench.model.boundaries and update + 4 in bench.model.boundaries
    assert realign + 3 not in bench.model.boundaries


@test
def test_underrun_overrun_and_clear():
    bench = Bench(200)
    bench.write(CONTROL_ADDRESS, 1)
    strobe = bench.aligned_strobe(30)
    update = strobe + 1
    for cycle in range(update + 8, update + 20, 4):
        bench.sample(0, cycle, 100, 100)
        bench.sample(1, cycle, 100, 100)
        bench.sample(1, cycle + 1, 100, 100)
    bench.sample(0, update + 12, 1, 1)
    bench.sample(0, update + 13, 2, 2)
    bench.write(STATUS_ADDRESS, model.UNDERRUN_A, update + 6)
    bench.write(STATUS_ADDRESS, model.UNDERRUN_A, update + 8)
    bench.run()
    status = bench.model.status
    assert not status[update + 3] & model.UNDERRUN_A
    assert status[update + 4] & model.UNDERRUN_A
    assert not status[update + 6] & model.UNDERRUN_A
    assert status[update + 8] & model.UNDERRUN_A, "event must win over the clear"
    assert not status[update + 15] & model.OVERRUN_A
    assert status[update + 16] & model.OVERRUN_A
    assert not any(s & (model.UNDERRUN_B | model.OVERRUN_B) for s in status[2:])


@test
def test_update_timing():
    bench = Bench(300)
    bench.write_set(5, only(AA, [(1, 2), (3, 4), (5, 6), (7, 8)]))
    early = bench.aligned_strobe(bench.next_write + 2)
    write = bench.write(SET_INDEX_ADDRESS, 5, early + 8)
    during_load = bench.next_aligned(write)
    if during_load < write + model.LOAD_CYCLES:
        bench.aligned_strobe(during_load)
    strobe = bench.aligned_strobe(max(write + model.LOAD_CYCLES, during_load + 1))
    bench.run()
    status = bench.model.status
    active = lambda c: status[c] >> model.ACTIVE_SET_SHIFT & 0x7F
    assert active(early + 1) == 0 and not status[early + 1] & model.UPDATE_PENDING
    assert status[write] & model.UPDATE_PENDING and not status[write - 1] & model.UPDATE_PENDING
    assert status[write + model.LOAD_CYCLES] & model.SHADOW_READY
    if during_load < write + model.LOAD_CYCLES:
        assert status[during_load] & model.LOAD_BUSY and active(during_load + 1) == 0
    assert active(strobe) == 0 and status[strobe] & model.UPDATE_PENDING
    assert active(strobe + 1) == 5 and not status[strobe + 1] & model.UPDATE_PENDING
    assert bench.model.core.active_taps[AA] == [(1, 2), (3, 4), (5, 6), (7, 8)]


@test
def test_update_waits_for_nco_words():
    bench = Bench(300)
    bench.write(SET_INDEX_ADDRESS, 1)
    first = bench.aligned_strobe(bench.next_write + model.LOAD_CYCLES) + 1
    write = bench.write(SET_INDEX_ADDRESS, 2, first)
    second = write + model.LOAD_CYCLES
    bench.pins[second][7] = 1
    bench.run()
    status = bench.model.status
    active = status[second + 1] >> model.ACTIVE_SET_SHIFT & 0x7F
    waiting = first + model.NCO_LATENCY > second
    print(f"  NCO words {'still wait' if waiting else 'applied'} at the second strobe")
    assert active == (1 if waiting else 2)
    assert bool(status[second + 1] & model.UPDATE_PENDING) == waiting


@test
def test_staged_half_survives_reset():
    bench = Bench(300)
    taps = [(1000, -3), (5, -7), (0, 0), (0, 0)]
    word = set_words(taps)[0]
    bench.write(window_address(AB, 6, 0), word & 0xFFFFFFFF)
    bench.reset(40, 1)
    leave = 41 + 4
    bench.write(window_address(AB, 6, 1), word >> 32, leave)
    write = bench.write(SET_INDEX_ADDRESS, 3)
    bench.aligned_strobe(write + model.LOAD_CYCLES + 1)
    bench.run()
    assert bench.model.core.active_taps[AB] == taps
    assert bench.model.core.sram[AB][6] == word


@test
def test_band_mask_and_disable():
    bench = Bench(900)
    bench.write_set(0, only(AA, [(1024, 0), (0, 0), (0, 0), (0, 0)]))
    bench.write(CONTROL_ADDRESS, 1)
    bench.write(SET_INDEX_ADDRESS, 0)
    strobe = bench.aligned_strobe(120)
    update = strobe + 1
    for cycle in range(update, 896, 4):
        bench.sample(0, cycle + 2, 8000, -4000)
    bench.write(CONTROL_ADDRESS, 0, 500)
    disable = bench.aligned_strobe(520) + 1
    outputs = bench.run()

    # follow the band sum through the pass-through lane
    lane, delay = pass_through_lane()
    checked = 0
    for cycle, (valid, data) in enumerate(outputs):
        if not valid:
            continue
        sum_cycle = cycle - model.DAC_LATENCY + model.SUM_LATENCY - delay
        live = update + model.BAND_FILL_CYCLES <= sum_cycle < disable
        assert (unpack_dac(data)[lane] != (0, 0)) == live, cycle
        checked += 1
    print(f"  {checked} cycles checked")


@test
def test_saturation_flags():
    bench = Bench(700)
    loud = [(2047, 0)] * 4
    bench.write_set(0, [loud, [(0, 0)] * 4, [(0, 0)] * 4, loud])
    bench.write(CONTROL_ADDRESS, 3)
    bench.write(SET_INDEX_ADDRESS, 0)
    update = bench.aligned_strobe(150) + 1
    for cycle in range(update, 696, 4):
        bench.sample(0, cycle, 32767, 32767)
        bench.sample(1, cycle, 32767, 32767)
    clear = bench.write(STATUS_ADDRESS, 0xFF, 600)
    bench.run()
    status = bench.model.status
    flags = model.SAT_FIR | model.SAT_BAND | model.SAT_OUT
    masked = update + model.BAND_FILL_CYCLES
    assert not any(s & flags for s in status[2:masked])
    assert status[masked + model.NCO_LATENCY + 4] & model.SAT_FIR
    assert status[clear - 1] & flags == flags
    assert status[clear + 8] & flags == model.SAT_FIR | model.SAT_BAND
    assert status[-1] & model.SAT_OUT == 0


@test
def test_disabled_band_ignores_valids():
    results = []
    for with_b in (False, True):
        bench = Bench(500)
        bench.write_set(0, [[(1024, 0)] * 4, [(-700, 300)] * 4, [(500, 0)] * 4, [(900, 0)] * 4])
        bench.write(CONTROL_ADDRESS, 1)
        bench.write(SET_INDEX_ADDRESS, 0)
        update = bench.aligned_strobe(60) + 1
        for cycle in range(update, 496, 4):
            bench.sample(0, cycle, 3000, 1000)
            if with_b:
                bench.sample(1, cycle + 1, -20000, 7000)
                bench.sample(1, cycle + 2, -20000, 7000)
        results.append(bench.run())
        assert not any(s & (model.UNDERRUN_B | model.OVERRUN_B) for s in bench.model.status[2:])
    assert results[0] == results[1]


@test
def test_impulse_through_chain():
    for composite_taps in sorted(COMPOSITE):
        print(f"  {composite_taps} composite taps")
        check_impulse(composite_taps)


def check_impulse(composite_taps):
    bench = Bench(800, composite_taps)
    bench.write_set(0, only(AA, [(1024, 0), (0, 0), (0, 0), (0, 0)]))
    bench.write(CONTROL_ADDRESS, 1)
    bench.write(SET_INDEX_ADDRESS, 0)
    update = bench.aligned_strobe(bench.next_write + model.LOAD_CYCLES) + 1
    impulse_cycle = update + model.BAND_FILL_CYCLES + 101
    bench.sample(0, impulse_cycle, 16000, -8000)
    outputs = bench.run()
    boundaries = bench.model.boundaries
    slot = next(n for n, b in enumerate(boundaries) if b > impulse_cycle)

    # run the float chain
    inputs = np.zeros(len(boundaries), dtype=complex)
    inputs[slot] = 8000 - 4000j
    composite = COMPOSITE[composite_taps]
    stage_2 = interpolate_float(interpolate_float(inputs, HALFBAND_1), HALFBAND_2)
    expected = interpolate_float(interpolate_float(stage_2, composite), composite)

    worst = 0
    checked = 0
    for n, boundary in enumerate(boundaries):
        for k in range(4):
            cycle = boundary + model.DAC_LATENCY + k
            if cycle >= len(outputs) or not outputs[cycle][0]:
                continue
            for j, (i, q) in enumerate(unpack_dac(outputs[cycle][1])):
                value = expected[16 * n + 4 * k + j]
                worst = max(worst, abs(i - value.real), abs(q - value.imag))
                checked += 1
    print(f"    {checked} DAC samples, worst error {worst:.2f} LSB")
    assert worst < 4
    assert np.abs(expected).max() > 1000


@test
def test_nco_updates_and_resync():
    cycles = 1200
    bench = Bench(cycles)
    bench.write_set(0, only(AA, [(1024, 0), (0, 0), (0, 0), (0, 0)]))
    for cycle in range(bench.leave, cycles, 4):
        bench.sample(0, cycle, 20000, 0)
    words = [0x100000, 0x0ABCDE, 0x345678]

    # retune three times, with resync, with resync, without
    bench.write(NCO_A_ADDRESS, words[0])
    bench.write(CONTROL_ADDRESS, 5)
    bench.write(SET_INDEX_ADDRESS, 0)
    updates = [bench.aligned_strobe(60) + 1]
    bench.write(NCO_A_ADDRESS, words[1], 400)
    bench.write(SET_INDEX_ADDRESS, 0)
    updates.append(bench.aligned_strobe(420) + 1)
    bench.write(NCO_A_ADDRESS, words[2], 700)
    bench.write(CONTROL_ADDRESS, 1)
    bench.write(SET_INDEX_ADDRESS, 0)
    bench.write(NCO_A_ADDRESS, 0x777777)
    updates.append(bench.aligned_strobe(720) + 1)
    outputs = bench.run()

    # model the accumulator
    applies = [u + model.NCO_LATENCY for u in updates]
    phase = {}
    accumulator = 0
    word = 0
    for cycle in range(bench.leave, cycles):
        if cycle in applies:
            index = applies.index(cycle)
            accumulator = 0 if index < 2 else (accumulator + word) & model.PHASE_MASK
            word = words[index]
        elif cycle > bench.leave:
            accumulator = (accumulator + word) & model.PHASE_MASK
        phase[cycle] = accumulator

    # check the pass-through DAC sample against the rotated level
    lane, delay = pass_through_lane()
    checked = 0
    for cycle in range(updates[0] + model.BAND_FILL_CYCLES + 40, cycles):
        rotator_cycle = cycle - model.DAC_LATENCY + model.NCO_LATENCY - delay
        expected = rotate(10000, 0, phase[rotator_cycle])[:2]
        assert unpack_dac(outputs[cycle][1])[lane] == expected, (cycle, rotator_cycle)
        checked += 1
    print(f"  {checked} cycles follow the accumulator")


@test
def test_speed():
    bench = Bench(20000)
    bench.write_set(0, [[(1024, 0), (-100, 50), (30, 0), (0, 0)]] * 4)
    bench.write(NCO_A_ADDRESS, 0x123456)
    bench.write(NCO_B_ADDRESS, 0xFEDCBA)
    bench.write(CONTROL_ADDRESS, 3)
    bench.write(SET_INDEX_ADDRESS, 0)
    bench.aligned_strobe(60)
    generator = random.Random(1)
    for cycle in range(bench.leave, 19996, 4):
        bench.sample(0, cycle + 1, generator.randrange(-9000, 9000), generator.randrange(-9000, 9000))
        bench.sample(1, cycle + 2, generator.randrange(-9000, 9000), generator.randrange(-9000, 9000))
    start = time.time()
    bench.run()
    elapsed = time.time() - start
    print(f"  20000 cycles in {elapsed:.2f} s")
    assert elapsed < 10


# DAC format

FLIP = model.OFFSET_BINARY_FLIP
FORMAT = model.DAC_FORMAT


def format_benches(cycles, plan):
    """A bench in traffic that runs plan, and its twin with bit 3 of every CONTROL write cleared."""
    benches = []
    for with_format in (True, False):
        bench = Bench(cycles)
        bench.write_set(0, [[(1024, 0), (-100, 50), (30, 0), (0, 0)]] * 4)
        bench.write(NCO_A_ADDRESS, 0x123456)
        bench.write(NCO_B_ADDRESS, 0xFEDCBA)
        bench.write(SET_INDEX_ADDRESS, 0)
        generator = random.Random(2)
        for cycle in range(bench.leave, cycles - 4, 4):
            bench.sample(0, cycle + 1, generator.randrange(-9000, 9000), generator.randrange(-9000, 9000))
            bench.sample(1, cycle + 2, generator.randrange(-9000, 9000), generator.randrange(-9000, 9000))
        marks = plan(bench, FORMAT if with_format else 0)
        outputs = bench.run()
        benches.append((bench, outputs, marks))
    return benches


def flipped(first, second):
    """Cycles in which two runs differ by exactly the format, with equal dac_valid everywhere."""
    cycles = set()
    for cycle in range(3, len(first)):
        (valid, data), (twin_valid, twin_data) = first[cycle], second[cycle]
        assert valid == twin_valid, cycle
        difference = data ^ twin_data
        assert difference in (0, FLIP), (cycle, hex(difference))
        if difference:
            cycles.add(cycle)
    return cycles


def enable_at_start(bench, format_bit):
    bench.write(CONTROL_ADDRESS, 3 | format_bit)
    return bench.aligned_strobe(60) + 1


@test
def test_format_muted_code():
    bench = Bench(400)
    write = bench.write(CONTROL_ADDRESS, FORMAT)
    update = bench.aligned_strobe(30) + 1
    bench.write(CONTROL_ADDRESS, 0, 240)
    back = bench.aligned_strobe(250) + 1
    outputs = bench.run()
    live = bench.leave + model.FILL_CYCLES
    assert bench.model.dac_format[write - 1] == 0 and bench.model.dac_format[write] == 1
    assert bench.model.offset_binary[update - 1] == 0 and bench.model.offset_binary[update] == 1
    assert all(outputs[c] == (0, 0) for c in range(3, update + 1))
    assert all(outputs[c] == (0, FLIP) for c in range(update + 1, live))
    assert all(outputs[c] == (1, FLIP) for c in range(live, back + 1))
    assert all(outputs[c] == (1, 0) for c in range(back + 1, 400))


@test
def test_format_aligned_strobes_in_traffic():
    def plan(bench, format_bit):
        update = enable_at_start(bench, 0)
        bench.write(CONTROL_ADDRESS, 3 | format_bit, 400)
        first = bench.aligned_strobe(420) + 1
        bench.write(CONTROL_ADDRESS, 3, 500)
        second = bench.aligned_strobe(530) + 1
        return update, first, second

    (bench, outputs, (update, first, second)), (_, twin, _) = format_benches(700, plan)
    assert update + model.BAND_FILL_CYCLES < first
    assert all(outputs[c][0] == 1 for c in range(first - 4, second + 4))
    assert flipped(outputs, twin) == set(range(first + 1, second + 1))


@test
def test_format_realigning_strobe():
    def plan(bench, format_bit):
        enable_at_start(bench, 0)
        bench.write(CONTROL_ADDRESS, 3 | format_bit, 400)
        realign = bench.next_aligned(420) + 2
        assert bench.phase(realign) == 1
        bench.pins[realign][7] = 1
        return realign + 1

    (bench, outputs, update), (_, twin, _) = format_benches(800, plan)
    assert outputs[update - 1][0] == 1
    assert outputs[update] == (0, 0), "one muted cycle in the old format's zero code"
    assert all(outputs[c] == (0, FLIP) for c in range(update + 1, update + model.FILL_CYCLES))
    assert outputs[update + model.FILL_CYCLES][0] == 1
    assert flipped(outputs, twin) == set(range(update + 1, 800))


@test
def test_format_write_in_strobe_cycle():
    def plan(bench, format_bit):
        enable_at_start(bench, 0)
        strobe = bench.aligned_strobe(400)
        write = bench.write(CONTROL_ADDRESS, 3 | format_bit, strobe + 1)
        later = bench.aligned_strobe(strobe + 40) + 1
        return write, later

    (bench, outputs, (write, later)), (_, twin, _) = format_benches(600, plan)
    assert bench.model.dac_format[write] == 1 and bench.model.offset_binary[write] == 0
    assert bench.model.offset_binary[later] == 1
    assert flipped(outputs, twin) == set(range(later + 1, 600))


@test
def test_format_written_twice():
    def plan(bench, format_bit):
        enable_at_start(bench, 0)
        bench.write(CONTROL_ADDRESS, 3 | format_bit, 400)
        bench.write(CONTROL_ADDRESS, 3, 420)
        first = bench.aligned_strobe(440) + 1
        bench.write(CONTROL_ADDRESS, 3, 480)
        bench.write(CONTROL_ADDRESS, 3 | format_bit, 500)
        second = bench.aligned_strobe(520) + 1
        return first, second

    (bench, outputs, (first, second)), (_, twin, _) = format_benches(700, plan)
    assert bench.model.offset_binary[first] == 0
    assert flipped(outputs, twin) == set(range(second + 1, 700))


@test
def test_format_kept_through_core_reset():
    def plan(bench, format_bit):
        update = enable_at_start(bench, format_bit)
        bench.reset(400, 6)
        leave = 406 + 4
        bench.write(CONTROL_ADDRESS, 3 | format_bit, leave + 2)
        return update, leave

    (bench, outputs, (update, leave)), (_, twin, _) = format_benches(900, plan)
    assert all(outputs[c] == (0, FLIP) for c in range(402, leave + model.FILL_CYCLES))
    assert outputs[leave + model.FILL_CYCLES] == (1, FLIP), "bands off after the reset, so mid-scale"
    assert not any(bench.model.format_clear[bench.leave:])
    assert all(bench.model.dac_format[c] == 1 and bench.model.offset_binary[c] == 1 for c in range(update, 900))
    assert flipped(outputs, twin) == set(range(update + 1, 900))


@test
def test_format_kept_through_port_reset():
    def plan(bench, format_bit):
        update = enable_at_start(bench, format_bit)
        bench.port_reset(400, 40)
        return update

    (bench, outputs, update), (_, twin, _) = format_benches(700, plan)
    assert not any(bench.model.format_clear[bench.leave:])
    assert all(outputs[c][0] == 1 for c in range(390, 700))
    assert flipped(outputs, twin) == set(range(update + 1, 700))


@test
def test_format_cleared_by_both_resets():
    def plan(bench, format_bit):
        update = enable_at_start(bench, format_bit)
        bench.reset(400, 12)
        bench.port_reset(405, 3)
        return update, 405 + 2

    (bench, outputs, (update, clear)), (_, twin, _) = format_benches(800, plan)
    assert [c for c in range(bench.leave, 800) if bench.model.format_clear[c]] == [clear, clear + 1, clear + 2]
    assert bench.model.dac_format[clear - 1] == 1 and bench.model.dac_format[clear] == 0
    assert outputs[clear] == (0, FLIP) and outputs[clear + 1] == (0, 0)
    assert flipped(outputs, twin) == set(range(update + 1, clear + 1))
    assert all(outputs[c] == (0, 0) for c in range(clear + 1, 412 + 4 + model.FILL_CYCLES))


@test
def test_format_needs_one_edge_of_overlap():
    # The core reset is seen at edges 402 to 409, and the port reset two edges after it is sampled
    for sampled, clears in ((399, False), (400, True), (407, True), (408, False)):
        bench = Bench(500)
        enable_at_start(bench, FORMAT)
        bench.reset(400, 6)
        bench.port_reset(sampled, 1)
        bench.run()
        seen = [c for c in range(bench.leave, 500) if bench.model.format_clear[c]]
        assert seen == ([sampled + 2] if clears else []), (sampled, seen)
        assert bench.model.dac_format[-1] == (0 if clears else 1)


@test
def test_format_unknown_until_both_resets_overlap():
    bench = Bench(300)
    for pins in bench.pins:
        pins[8] = 0
    outputs = bench.run()
    assert all(data is None for _, data in outputs)
    assert bench.model.dac_format[-1] is None and bench.model.offset_binary[-1] is None

    # a write makes the written bit known, but not the format in effect until a strobe
    bench = Bench(300)
    for pins in bench.pins:
        pins[8] = 0
    write = bench.write(CONTROL_ADDRESS, FORMAT)
    update = bench.aligned_strobe(40) + 1
    outputs = bench.run()
    assert bench.model.dac_format[write] == 1
    assert all(outputs[c][1] is None for c in range(update + 1))
    assert all(outputs[c][1] == FLIP for c in range(update + 1, 300))


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        name = function.__name__[len("test_"):].replace("_", " ")
        print(f"{name} ...", flush=True)
        try:
            function()
        except Exception:
            failed += 1
            print(f"  FAIL\n{traceback.format_exc()}", flush=True)
        else:
            passed += 1
            print("  pass", flush=True)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
