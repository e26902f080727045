"""Mallorca-DUC reference model"""

import math
from collections import defaultdict

# Allow import as model.duc_model or from inside model/
try:
    from .halfband_design import COMPOSITE, HALFBAND_1, HALFBAND_2
except ImportError:
    from halfband_design import COMPOSITE, HALFBAND_1, HALFBAND_2

# Slot timing, held equal to duc_pkg by test
NCO_LATENCY = 21
SUM_LATENCY = 33
DAC_LATENCY = 45
LOAD_CYCLES = 5
FILL_CYCLES = 192
BAND_FILL_CYCLES = 128
COMPOSITE_TAPS = 19

# Register map
ID_ADDRESS = 0x0000
CONTROL_ADDRESS = 0x0004
STATUS_ADDRESS = 0x0008
SET_INDEX_ADDRESS = 0x000C
NCO_A_ADDRESS = 0x0010
NCO_B_ADDRESS = 0x0014
WINDOW_BASE = 0x2000
WINDOW_END = 0x4000
WINDOW_SRAM_SPAN = 0x800
ID_VALUE = 0x4D440100

# CONTROL bit 3, kept through a reset of either domain alone
DAC_FORMAT = 1 << 3

# STATUS bits
UNDERRUN_A = 1 << 0
UNDERRUN_B = 1 << 1
OVERRUN_A = 1 << 2
OVERRUN_B = 1 << 3
REALIGN = 1 << 4
SAT_FIR = 1 << 5
SAT_BAND = 1 << 6
SAT_OUT = 1 << 7
LOAD_BUSY = 1 << 8
SHADOW_READY = 1 << 9
UPDATE_PENDING = 1 << 10
ACTIVE_SET_SHIFT = 16
STICKY_MASK = 0xFF

# Sub-filters, in SRAM order
AA, AB, BA, BB = range(4)

PHASE_MASK = (1 << 24) - 1
ROTATOR_STEPS = 16
ROTATOR_ANGLES = [round(2 ** 24 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(ROTATOR_STEPS)]
ROTATOR_GAIN_INVERSE = 19898


def round_shift(value, shift):
    """Shift right by shift bits, rounding half to even, with no clamp."""
    if shift == 0:
        return value
    result = value >> shift
    remainder = value - (result << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and result & 1):
        result += 1
    return result


def requantize(value, shift):
    """Round half to even by shift bits and saturate to 16 bits."""
    result = round_shift(value, shift)
    if result > 32767:
        return 32767, True
    if result < -32768:
        return -32768, True
    return result, False


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rotate(i, q, phase_word):
    """Turn (i, q) by 2 pi phase_word / 2^24 as the CORDIC rotator does."""
    phase_word &= PHASE_MASK

    # pre-rotate by quadrant
    quadrant = phase_word >> 22
    if quadrant == 0:
        x, y = i, q
    elif quadrant == 1:
        x, y = -q, i
    elif quadrant == 2:
        x, y = -i, -q
    else:
        x, y = q, -i

    # Run the micro-rotations on plain integers. A 16-bit input grows to at most
    # 1.65 x 46341, so the 18-bit hardware word never wraps.
    z = phase_word & 0x3FFFFF
    for step in range(ROTATOR_STEPS):
        x_part = round_shift(y, step)
        y_part = round_shift(x, step)
        if z >= 0:
            x, y, z = x - x_part, y + y_part, z - ROTATOR_ANGLES[step]
        else:
            x, y, z = x + x_part, y - y_part, z + ROTATOR_ANGLES[step]

    # remove the CORDIC gain
    i_out, i_saturated = requantize(x * ROTATOR_GAIN_INVERSE, 15)
    q_out, q_saturated = requantize(y * ROTATOR_GAIN_INVERSE, 15)
    return i_out, q_out, i_saturated or q_saturated


def halfband_filtered(window, coefficients):
    """Filtered output of a halfband stage, window newest sample first."""
    last = len(window) - 1
    total = 0
    for j, coefficient in enumerate(coefficients):
        total += coefficient * (window[j] + window[last - j])
    return requantize(total, 11)


def direct_product(sample, tap):
    xr, xi = sample
    hr, hi = tap
    return xr * hr - xi * hi, xr * hi + xi * hr


def cross_product(sample, tap):
    """Product of the conjugate sample and the tap, with no input negated."""
    xr, xi = sample
    hr, hi = tap
    return xr * hr + xi * hi, xr * hi - xi * hr


def fir_output(direct_history, cross_history, direct_taps, cross_taps):
    """One band output of the coupled FIR, histories newest sample first."""
    real = 0
    imag = 0
    for p in range(4):
        direct_real, direct_imag = direct_product(direct_history[p], direct_taps[p])
        cross_real, cross_imag = cross_product(cross_history[p], cross_taps[p])
        real += direct_real + cross_real
        imag += direct_imag + cross_imag
    real, real_saturated = requantize(real, 11)
    imag, imag_saturated = requantize(imag, 11)
    return (real, imag), real_saturated or imag_saturated


def decode_tap(value):
    return signed(value, 12), signed(value >> 12, 12)


def encode_tap(real, imag):
    return (real & 0xFFF) | ((imag & 0xFFF) << 12)


def set_words(taps):
    """Two SRAM words of one sub-filter's set from four (real, imag) taps."""
    codes = [encode_tap(real, imag) for real, imag in taps]
    return codes[0] | (codes[1] << 24), codes[2] | (codes[3] << 24)


def set_taps(words):
    codes = [words[0], words[0] >> 24, words[1], words[1] >> 24]
    return [decode_tap(code & 0xFFFFFF) for code in codes]


def window_address(sram, word, high):
    return WINDOW_BASE + WINDOW_SRAM_SPAN * sram + 8 * word + 4 * high


def pack_dac(samples):
    data = 0
    for k, (i, q) in enumerate(samples):
        data |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * k)
    return data


# Bit 15 of each of the eight 16-bit words, inverted in offset binary
OFFSET_BINARY_FLIP = sum(0x8000 << (16 * word) for word in range(8))


def format_flip(offset_binary):
    """Bits that the format in effect inverts on the DAC bus, None if it is unknown."""
    if offset_binary is None:
        return None
    return OFFSET_BINARY_FLIP if offset_binary else 0


def unpack_dac(data):
    return [(signed(data >> (32 * k), 16), signed(data >> (32 * k + 16), 16)) for k in range(4)]


class HalfbandLane:
    """One real lane of a halfband interpolator"""

    def __init__(self, coefficients):
        self.coefficients = coefficients
        self.unique = len(coefficients)
        self.window = [0] * (2 * self.unique)

    def interpolate(self, sample):
        """Return the pass-through and filtered outputs for one input."""
        window = self.window
        window.insert(0, sample)
        window.pop()
        filtered, saturated = halfband_filtered(window, self.coefficients)
        return window[self.unique], filtered, saturated


class ComplexHalfband:
    """Halfband interpolator for I and Q"""

    def __init__(self, coefficients):
        self.real = HalfbandLane(coefficients)
        self.imag = HalfbandLane(coefficients)

    def interpolate(self, sample):
        even_i, odd_i, saturated_i = self.real.interpolate(sample[0])
        even_q, odd_q, saturated_q = self.imag.interpolate(sample[1])
        return (even_i, even_q), (odd_i, odd_q), saturated_i or saturated_q


class BandPath:
    """Sample-level state of one band after its FIR input"""

    def __init__(self):
        self.history = [(0, 0)] * 4
        self.halfband_1 = ComplexHalfband(HALFBAND_1)
        self.halfband_2 = ComplexHalfband(HALFBAND_2)

    def push_input(self, sample):
        self.history.insert(0, sample)
        self.history.pop()

    def interpolate(self, fir_sample):
        """Return the four rotator samples of one slot and a clamp flag."""
        even_1, odd_1, saturated = self.halfband_1.interpolate(fir_sample)
        samples = []
        for stage_1_sample in (even_1, odd_1):
            even_2, odd_2, saturated_2 = self.halfband_2.interpolate(stage_1_sample)
            samples += [even_2, odd_2]
            saturated |= saturated_2
        return samples, saturated


class Core:
    """Core-domain state that a reset clears, plus the memories it keeps"""

    def __init__(self, composite_coefficients):
        self.composite_coefficients = composite_coefficients
        self.sram = [[0] * 256 for _ in range(4)]
        self.staged = 0
        self.reset()

    def reset(self):
        # register file
        self.control = 0
        self.set_index = 0
        self.nco_words = [0, 0]
        self.flags = 0

        # update and load
        self.armed = None
        self.load_start = None
        self.shadow_taps = [[(0, 0)] * 4 for _ in range(4)]
        self.active_taps = [[(0, 0)] * 4 for _ in range(4)]
        self.active_set = 0
        self.nco_apply = None

        # slot counter and inputs
        self.in_reset = True
        self.phase = 0
        self.slot_end = False
        self.update_point = False
        self.strobe_seen = False
        self.realign_seen = False
        self.holding = [(0, 0), (0, 0)]
        self.valid_count = [0, 0]
        self.mute_until = 0

        # bands and NCOs
        self.enable = [False, False]
        self.enabled_at = [None, None]
        self.phase_accumulator = [0, 0]
        self.frequency_word = [0, 0]

        # datapath, zeroed here while the hardware flushes under mute
        self.bands = [BandPath(), BandPath()]
        self.composite_3 = ComplexHalfband(self.composite_coefficients)
        self.composite_4 = ComplexHalfband(self.composite_coefficients)
        self.rotator_queue = defaultdict(list)
        self.sum_queue = defaultdict(list)
        self.dac_queue = defaultdict(list)
        self.bus = 0

    def band_mask(self, band, cycle):
        return self.enable[band] and cycle >= self.enabled_at[band] + BAND_FILL_CYCLES

    def shadow_ready(self, cycle):
        return self.load_start is not None and cycle >= self.load_start + LOAD_CYCLES

    def status_word(self, cycle):
        word = self.flags | (self.active_set << ACTIVE_SET_SHIFT)
        if self.load_start is not None:
            word |= SHADOW_READY if self.shadow_ready(cycle) else LOAD_BUSY
        if self.armed is not None:
            word |= UPDATE_PENDING
        return word

    def write(self, cycle, address, value):
        """Perform one register write; return the STATUS bits it clears."""
        address &= 0xFFFC
        value &= 0xFFFFFFFF
        if address == CONTROL_ADDRESS:
            self.control = value & 7
        elif address == STATUS_ADDRESS:
            return value & STICKY_MASK
        elif address == SET_INDEX_ADDRESS:
            self.set_index = value & 0x7F
            self.armed = (self.set_index, list(self.nco_words), bool(self.control & 4))
            self.load_start = cycle
            words = [(memory[2 * self.set_index], memory[2 * self.set_index + 1]) for memory in self.sram]
            self.shadow_taps = [set_taps(pair) for pair in words]
        elif address == NCO_A_ADDRESS:
            self.nco_words[0] = value & PHASE_MASK
        elif address == NCO_B_ADDRESS:
            self.nco_words[1] = value & PHASE_MASK
        elif WINDOW_BASE <= address < WINDOW_END:
            offset = address - WINDOW_BASE
            sram = offset // WINDOW_SRAM_SPAN
            word = (offset % WINDOW_SRAM_SPAN) // 8
            if offset & 4:
                self.sram[sram][word] = self.staged | ((value & 0xFFFF) << 32)
            else:
                self.staged = value
        return 0

    def edge(self, cycle, pins, writes):
        """Advance over one normal edge; return (dac_valid, dac_data, status)."""
        _, valid_a, a_i, a_q, valid_b, b_i, b_q, strobe = pins[:8]
        events = 0

        # step the slot counter
        if self.in_reset:
            self.in_reset = False
            self.phase = 0
            self.mute_until = cycle + FILL_CYCLES
            slot_end = False
        else:
            self.phase = 0 if self.realign_seen else (self.phase + 1) & 3
            slot_end = self.phase == 0
        self.slot_end = slot_end
        update_point = self.strobe_seen
        self.update_point = update_point
        cut_short = self.realign_seen
        self.strobe_seen = False
        self.realign_seen = False

        # take the holding registers
        if slot_end:
            slot_inputs = []
            for band in range(2):
                count = self.valid_count[band]
                slot_inputs.append(self.holding[band] if count else (0, 0))
                if self.enable[band] and not cut_short:
                    if count == 0:
                        events |= UNDERRUN_A << band
                    elif count > 1:
                        events |= OVERRUN_A << band
            self.valid_count = [0, 0]

        # Apply enables and any update. Both use the registers as held in the
        # strobe's own cycle, so a write performed at U waits for the next strobe.
        if update_point:
            for band in range(2):
                enable = bool(self.control >> band & 1)
                if enable and not self.enable[band]:
                    self.enabled_at[band] = cycle
                self.enable[band] = enable
            if self.armed is not None and self.shadow_ready(cycle - 1) and self.nco_apply is None:
                self.active_set, words, resync = self.armed
                self.active_taps = [list(taps) for taps in self.shadow_taps]
                self.nco_apply = (cycle + NCO_LATENCY, words, resync)
                self.armed = None

        # advance the NCOs
        applying = self.nco_apply is not None and self.nco_apply[0] == cycle
        for band in range(2):
            if applying and self.nco_apply[2]:
                self.phase_accumulator[band] = 0
            else:
                self.phase_accumulator[band] = (self.phase_accumulator[band] + self.frequency_word[band]) & PHASE_MASK
            if applying:
                self.frequency_word[band] = self.nco_apply[1][band]
        if applying:
            self.nco_apply = None

        # perform register writes
        cleared = 0
        for address, value in writes:
            cleared |= self.write(cycle, address, value)

        # mute after a realign
        if cut_short:
            events |= REALIGN
            self.mute_until = max(self.mute_until, cycle + FILL_CYCLES)

        # run the slot through the FIR and band halfbands
        if slot_end:
            self.run_slot(cycle, slot_inputs)

        # sample band inputs
        for band, valid, i, q in ((0, valid_a, a_i, a_q), (1, valid_b, b_i, b_q)):
            if valid and self.enable[band]:
                self.holding[band] = (signed(i, 16), signed(q, 16))
                self.valid_count[band] += 1

        # sample the frame strobe
        if strobe:
            self.strobe_seen = True
            self.realign_seen = self.phase != 3

        # run the per-cycle stages
        events |= self.run_rotators(cycle)
        events |= self.run_sum(cycle)
        events |= self.run_dac(cycle)

        self.flags = (self.flags & ~cleared) | events
        status = self.status_word(cycle)
        if cycle < self.mute_until:
            return 0, 0, status
        return 1, self.bus, status

    def run_slot(self, cycle, slot_inputs):
        for band in range(2):
            self.bands[band].push_input(slot_inputs[band])
        history_a = self.bands[0].history
        history_b = self.bands[1].history
        taps = self.active_taps
        outputs = [
            fir_output(history_a, history_b, taps[AA], taps[AB]),
            fir_output(history_b, history_a, taps[BB], taps[BA]),
        ]

        # interpolate each band by four
        samples = []
        early_events = []
        for band in range(2):
            fir_sample, fir_saturated = outputs[band]
            band_samples, band_saturated = self.bands[band].interpolate(fir_sample)
            samples.append(band_samples)
            early_events.append((SAT_FIR if fir_saturated else 0) | (SAT_BAND if band_saturated else 0))

        # Queue the four samples for the rotators. The clamps of the FIR and band
        # halfbands are recorded with the slot's first rotator sample.
        for k in range(4):
            self.rotator_queue[cycle + NCO_LATENCY + k].append(
                (samples[0][k], samples[1][k], early_events if k == 0 else None))

    def run_rotators(self, cycle):
        events = 0
        live = cycle >= self.mute_until

        # A band's own clamps count only under its sum mask, because the hardware
        # stops a disabled band's path and refills it behind the mask.
        for sample_a, sample_b, early_events in self.rotator_queue.pop(cycle, ()):
            rotated = []
            for band, sample in ((0, sample_a), (1, sample_b)):
                if sample == (0, 0):
                    rotated.append((0, 0, False))
                else:
                    rotated.append(rotate(sample[0], sample[1], self.phase_accumulator[band]))
                if early_events and live and self.band_mask(band, cycle):
                    events |= early_events[band]
            self.sum_queue[cycle + SUM_LATENCY - NCO_LATENCY].append(rotated)
        return events

    def run_sum(self, cycle):
        events = 0
        live = cycle >= self.mute_until
        for rotated in self.sum_queue.pop(cycle, ()):
            # add the masked bands
            total_i = 0
            total_q = 0
            for band in range(2):
                if self.band_mask(band, cycle):
                    i, q, rotator_saturated = rotated[band]
                    total_i += i
                    total_q += q
                    if rotator_saturated and live:
                        events |= SAT_BAND
            total_i, saturated_i = requantize(total_i, 0)
            total_q, saturated_q = requantize(total_q, 0)
            if (saturated_i or saturated_q) and live:
                events |= SAT_BAND

            # interpolate the sum by four
            even_3, odd_3, output_saturated = self.composite_3.interpolate((total_i, total_q))
            dac_samples = []
            for stage_3_sample in (even_3, odd_3):
                even_4, odd_4, saturated_4 = self.composite_4.interpolate(stage_3_sample)
                dac_samples += [even_4, odd_4]
                output_saturated |= saturated_4
            self.dac_queue[cycle + DAC_LATENCY - SUM_LATENCY].append((pack_dac(dac_samples), output_saturated))
        return events

    def run_dac(self, cycle):
        events = 0
        for data, saturated in self.dac_queue.pop(cycle, ()):
            self.bus = data
            if saturated and cycle >= self.mute_until:
                events |= SAT_OUT
        return events


class DucModel:
    """Cycle-level model of duc from its pins and register writes"""

    def __init__(self, composite_taps=COMPOSITE_TAPS):
        self.composite_taps = composite_taps
        self.composite_coefficients = COMPOSITE[composite_taps]
        self.writes = []
        self.status = []
        self.boundaries = []
        self.dac_format = []
        self.offset_binary = []
        self.format_clear = []
        self.core = None

    def register_write(self, cycle, address, value):
        if self.writes and cycle < self.writes[-1][0]:
            raise ValueError(f"register write at cycle {cycle} is out of order")
        self.writes.append((cycle, address, value))

    def run(self, pins):
        outputs = []
        self.status = []
        self.boundaries = []
        self.dac_format = []
        self.offset_binary = []
        self.format_clear = []
        writes = defaultdict(list)
        for cycle, address, value in self.writes:
            writes[cycle].append((address, value))

        # The format registers and the port reset's synchronizer power up unknown (None)
        core = None
        rst_history = [1] * 5
        port_synchronizer = [None, None]
        dac_format = None
        offset_binary = None

        for cycle, cycle_pins in enumerate(pins):
            # find reset edges behind the synchronizer and its two flops
            rst_history = rst_history[1:] + [1 if cycle_pins[0] else 0]
            reset_edge = not (rst_history[0] and rst_history[1] and rst_history[2])
            cycle_writes = writes.get(cycle, ())

            # pass the port reset through the two flops into the core domain
            port_reset = cycle_pins[8] if len(cycle_pins) > 8 else 0
            port_reset_core = port_synchronizer[1]
            port_synchronizer = [None if port_reset is None else int(bool(port_reset)), port_synchronizer[0]]

            # clear the format only while both resets are seen
            rst = 1 if reset_edge else (None if core is None else 0)
            clear = logic_and(rst, port_reset_core)
            self.format_clear.append(clear)

            if reset_edge:
                if core is None:
                    core = Core(self.composite_coefficients)
                else:
                    core.reset()
            if reset_edge or core is None:
                if cycle_writes:
                    raise ValueError(f"register write at cycle {cycle} while the core is in reset")
                flip = format_flip(offset_binary)
                if core is None:
                    outputs.append((None, None))
                    self.status.append(None)
                else:
                    outputs.append((0, flip))
                    self.status.append(0)
                    self.boundaries = []
                dac_format = cleared(clear, dac_format)
                offset_binary = cleared(clear, offset_binary)
                self.dac_format.append(dac_format)
                self.offset_binary.append(offset_binary)
                continue

            dac_valid, dac_data, status = core.edge(cycle, cycle_pins, cycle_writes)
            if core.slot_end:
                self.boundaries.append(cycle)

            # The DAC register takes the format held before this edge
            flip = format_flip(offset_binary)
            outputs.append((dac_valid, None if flip is None else dac_data ^ flip))
            self.status.append(status)

            # load the format in effect, then take a CONTROL write
            next_offset = dac_format if core.update_point else offset_binary
            for address, value in cycle_writes:
                if address & 0xFFFC == CONTROL_ADDRESS:
                    dac_format = int(bool(value & DAC_FORMAT))
            dac_format = cleared(clear, dac_format)
            offset_binary = cleared(clear, next_offset)
            self.dac_format.append(dac_format)
            self.offset_binary.append(offset_binary)
        self.core = core
        return outputs

    def status_bit(self, cycle, bit):
        return bool(self.status[cycle] & bit)


def logic_and(first, second):
    """AND of two bits that may be unknown (None)."""
    if first == 0 or second == 0:
        return 0
    if first is None or second is None:
        return None
    return 1


def cleared(clear, value):
    """Next value of a format register under a clear that may be unknown."""
    if clear == 1:
        return 0
    if clear is None and value != 0:
        return None
    return value
