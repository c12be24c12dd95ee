# operators

def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def usat(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def clamp(value, low, high):
    return min(max(value, low), high)


def bitrev8(k):
    result = 0
    for bit in range(8):
        if k & (1 << bit):
            result |= 1 << (7 - bit)
    return result


def asr(value, shift):
    return value >> shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


# tables, typed in as the specification gives them

TWIDDLE_COS = [
    32767, 32758, 32729, 32679, 32610, 32522, 32413, 32286, 32138, 31972, 31786, 31581,
    31357, 31114, 30853, 30572, 30274, 29957, 29622, 29269, 28899, 28511, 28106, 27684,
    27246, 26791, 26320, 25833, 25330, 24812, 24279, 23732, 23170, 22595, 22006, 21403,
    20788, 20160, 19520, 18868, 18205, 17531, 16846, 16151, 15447, 14733, 14010, 13279,
    12540, 11793, 11039, 10279, 9512, 8740, 7962, 7180, 6393, 5602, 4808, 4011,
    3212, 2411, 1608, 804, 0,
]

LOG2_TABLE = [
    0, 45, 90, 132, 174, 214, 254, 292, 330, 366, 402, 436, 470, 504,
    536, 568, 599, 629, 659, 689, 717, 745, 773, 800, 827, 853, 879, 904,
    929, 953, 977, 1001, 1024,
]


# polyphase window

def coef_taps(word):
    return tuple(to_signed(word >> (16 * j), 16) for j in range(4))


def window_output(taps, samples):
    total = 0
    for tap, sample in zip(taps, samples):
        total += rne(tap * sample, 13)
    return sat(total, 16)


def to_width(value, width):
    return sat(rne(value, 16 - width), width)


# transform

def twiddle(t):
    if t <= 64:
        return TWIDDLE_COS[t], -TWIDDLE_COS[64 - t]
    return -TWIDDLE_COS[128 - t], -TWIDDLE_COS[t - 64]


def butterfly_rounded(upper, lower, t):
    upper_re, upper_im = upper
    lower_re, lower_im = lower
    diff_re = upper_re - lower_re
    diff_im = upper_im - lower_im
    w_re, w_im = twiddle(t)
    return (rne(upper_re + lower_re, 1),
            rne(upper_im + lower_im, 1),
            rne(diff_re * w_re - diff_im * w_im, 16),
            rne(diff_re * w_im + diff_im * w_re, 16))


def butterfly(upper, lower, t, width=16):
    """Returns the new values at p and q, each as (re, im)."""
    sum_re, sum_im, product_re, product_im = butterfly_rounded(upper, lower, t)
    return ((sat(sum_re, width), sat(sum_im, width)),
            (sat(product_re, width), sat(product_im, width)))


def transform(frame, width=16, saturation=None):
    """Returns the frame in bank address order: output k stands at bitrev8(k)."""
    data = list(frame)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for stage in range(8):
        span = 128 >> stage
        for p in range(256):
            if p & span:
                continue
            q = p + span
            rounded = butterfly_rounded(data[p], data[q], (p % span) << stage)
            clipped = [min(max(value, low), high) for value in rounded]
            if saturation is not None and clipped != list(rounded):
                saturation[stage] += 1
            data[p] = (clipped[0], clipped[1])
            data[q] = (clipped[2], clipped[3])
    return data


def bins_in_frequency_order(addressed):
    return [addressed[bitrev8(b ^ 128)] for b in range(256)]


def bin_power(value):
    re, im = value
    return re * re + im * im


def accumulate(total, power):
    return usat(total + power, 40)


def frame_powers(blocks, coef_words, width=16, saturation=None):
    """blocks: the current block and the three before it, newest first, as (i, q) lists."""
    frame = []
    for k in range(256):
        taps = coef_taps(coef_words[k])
        y_i = window_output(taps, [block[k][0] for block in blocks])
        y_q = window_output(taps, [block[k][1] for block in blocks])
        frame.append((to_width(y_i, width), to_width(y_q, width)))
    values = bins_in_frequency_order(transform(frame, width, saturation))
    return [bin_power(value) for value in values]


# windows and levels

class Window:
    def __init__(self, raw=0):
        self.raw = raw & WINDOW_MASK

    @property
    def stop(self):
        return self.raw & 0xFF

    @property
    def start(self):
        return (self.raw >> 8) & 0xFF

    @property
    def segment(self):
        return (self.raw >> 16) & 0xF

    @property
    def pilot(self):
        return bool(self.raw & (1 << 24))

    @property
    def enable(self):
        return bool(self.raw & (1 << 31))


def window_raw(start, stop, segment, pilot=False, enable=True):
    return (stop & 0xFF) | (start & 0xFF) << 8 | (segment & 0xF) << 16 | int(pilot) << 24 | int(enable) << 31


def window_walk(windows, segment):
    """Returns {index: accepted} for the enabled windows of the segment, in index order."""
    accepted_stops = []
    last_start = None
    verdict = {}
    for index, window in enumerate(windows):
        if not window.enable or window.segment != segment:
            continue
        if window.start > window.stop:
            accept = False
        elif last_start is not None and window.start < last_start:
            accept = False
        elif sum(1 for stop in accepted_stops if stop >= window.start) >= 2:
            accept = False
        else:
            accept = True
        if accept:
            accepted_stops.append(window.stop)
            last_start = window.start
        verdict[index] = accept
    return verdict


def window_sum(totals, start, stop):
    return usat(sum(totals[start:stop + 1]), 40)


def log2_level(total):
    if total == 0:
        return 0
    n = total.bit_length() - 1
    mantissa = ((total << 15) >> n) - (1 << 15)
    index = mantissa >> 10
    remainder = mantissa & 1023
    step = LOG2_TABLE[index + 1] - LOG2_TABLE[index]
    return 1024 * n + LOG2_TABLE[index] + rne(step * remainder, 10)


# fit

def window_frequency(segment, start, stop):
    return 256 * segment + ((start + stop) >> 1) - 128


def div(numerator, denominator, shift, bits):
    quotient = min((abs(numerator) << shift) // denominator, (1 << (bits - 1)) - 1)
    return -quotient if numerator < 0 else quotient


def fit(points):
    """points: (u, y) per pilot. Returns (fit_level, fit_slope), or None for an invalid fit."""
    n = len(points)
    sum_u = sum(u for u, _ in points)
    sum_y = sum(y for _, y in points)
    sum_uu = sum(u * u for u, _ in points)
    sum_uy = sum(u * y for u, y in points)
    determinant = n * sum_uu - sum_u * sum_u
    if determinant == 0:
        return None
    level_numerator = sum_y * sum_uu - sum_u * sum_uy
    slope_numerator = n * sum_uy - sum_u * sum_y
    return div(level_numerator, determinant, 0, 20), div(slope_numerator, determinant, 16, 24)


# loop

GAIN_FULL_RANGE = (0, 1023)
TILT_FULL_RANGE = (0, 255)


def outside(value, low, high):
    """True where value is not in [low, high], which holds for every value when low > high."""
    return value < low or value > high


def loop_rounded(gain_integral, tilt_integral, fit_level, fit_slope, level_target, slope_target,
                 loop_gains, gain_range=GAIN_FULL_RANGE, tilt_range=TILT_FULL_RANGE):
    """Returns the limited integrators and the rne results before the range limit."""
    kp_gain = loop_gains & 0xFF
    ki_gain = (loop_gains >> 8) & 0xFF
    kp_tilt = (loop_gains >> 16) & 0xFF
    ki_tilt = (loop_gains >> 24) & 0xFF
    gain_error = level_target - fit_level
    tilt_error = slope_target - fit_slope
    gain_integral = clamp(gain_integral + ki_gain * gain_error, gain_range[0] << 12, gain_range[1] << 12)
    tilt_integral = clamp(tilt_integral + ki_tilt * tilt_error, tilt_range[0] << 16, tilt_range[1] << 16)
    gain_rounded = rne(gain_integral + kp_gain * gain_error, 12)
    tilt_rounded = rne(tilt_integral + kp_tilt * tilt_error, 16)
    return gain_integral, tilt_integral, gain_rounded, tilt_rounded


def loop_update(gain_integral, tilt_integral, fit_level, fit_slope, level_target, slope_target,
                loop_gains, gain_range=GAIN_FULL_RANGE, tilt_range=TILT_FULL_RANGE):
    gain_integral, tilt_integral, gain_rounded, tilt_rounded = loop_rounded(
        gain_integral, tilt_integral, fit_level, fit_slope, level_target, slope_target,
        loop_gains, gain_range, tilt_range)
    return (gain_integral, tilt_integral, clamp(gain_rounded, *gain_range),
            clamp(tilt_rounded, *tilt_range))


# alarms and histograms

def deviation(level, fit_level, fit_slope, u):
    return level - (fit_level + rne(fit_slope * u, 16))


def histogram_bin(dev, shift):
    return clamp(asr(dev, shift) + 8, 0, 15)


def field_check(low, high, bits=16):
    """Data and mask that accept every value in [low, high]. A low of None is unknown."""
    if low is None:
        return 0, 0
    spread = (low ^ high).bit_length()
    mask = ((1 << bits) - 1) & ~((1 << spread) - 1)
    return low & mask, mask


# register map

ID = 0x000
CTRL = 0x001
DWELL = 0x002
SEG_COUNT = 0x003
STATUS = 0x004
IRQ_EN = 0x005
ALARM0 = 0x006
ALARM1 = 0x007
LEVEL_TARGET = 0x008
SLOPE_TARGET = 0x009
FIT_REF = 0x00A
LOOP_GAINS = 0x00B
CODE_INIT = 0x00C
CODES = 0x00D
FIT_LEVEL = 0x00E
FIT_SLOPE = 0x00F
ALARM_CFG = 0x010
COEF_LOW = 0x011
STATE = 0x012
SAMPLE_COUNT = 0x013
FRAME_COUNT = 0x014
DWELL_COUNT = 0x015
ABANDON_COUNT = 0x016
GAIN_RANGE = 0x017
TILT_RANGE = 0x018
WINDOW = 0x040
LEVEL = 0x080
COEF = 0x100
HIST_LOW = 0x400
HIST_HIGH = 0x401

ID_VALUE = 0x414D0001

CTRL_EN = 1 << 0
CTRL_LOOP = 1 << 1
CTRL_HIST = 1 << 2
CTRL_HIST_CLEAR = 1 << 3

STATUS_DWELL = 1 << 0
STATUS_ALARM = 1 << 1
STATUS_TABLE = 1 << 2
STATUS_FIT = 1 << 3
STATUS_SPACING = 1 << 4
STATUS_ABANDON = 1 << 5
STATUS_DROP = 1 << 6
STATUS_RANGE = 1 << 7

GAIN_RANGE_RESET = 1023 << 16
TILT_RANGE_RESET = 255 << 16
GAIN_RANGE_MASK = 0x03FF03FF
TILT_RANGE_MASK = 0x00FF00FF

# writes that wait while a dwell end is in flight
HELD_OFF = {LEVEL_TARGET, SLOPE_TARGET, FIT_REF, LOOP_GAINS, ALARM_CFG, GAIN_RANGE, TILT_RANGE}
HELD_OFF.update(range(WINDOW, WINDOW + 64))

RELEASES = ("2.0", "2.1")

WINDOW_MASK = 0x810FFFFF
LEVEL_VALID = 1 << 31
LEVEL_FRESH = 1 << 30

MIN_SPACING = 6


class AmbleModel:
    def __init__(self, width=16, release="2.1"):
        if not 12 <= width <= 16:
            raise ValueError("TRANSFORM_WIDTH must be 12 to 16")
        if release not in RELEASES:
            raise ValueError(f"release must be one of {', '.join(RELEASES)}")
        self.width = width
        self.release = release
        self.ranged = release != "2.0"
        self.coef = [None] * 256
        self.hist_min = [None] * 1024
        self.hist_max = [None] * 1024
        self.strobes = []
        self.saturation = [0] * 8
        self.reset_core()

    # reset

    def reset_core(self):
        self.enable = False
        self.loop = False
        self.hist = False
        self.dwell = 4
        self.seg_count = 15
        self.status = 0
        self.irq_en = 0
        self.alarm = 0
        self.level_target = 0
        self.slope_target = 0
        self.fit_ref = 0
        self.loop_gains = 0
        self.code_init = 512 | 128 << 16
        self.gain_range = GAIN_RANGE_RESET
        self.tilt_range = TILT_RANGE_RESET
        self.fit_level = 0
        self.fit_slope = 0
        self.fit_valid = False
        self.fit_seen = False
        self.alarm_cfg = 0xFFFF | 6 << 16
        self.coef_low = 0
        self.sample_count = 0
        self.frame_count = 0
        self.dwell_count = 0
        self.abandon_count = 0
        self.windows = [Window() for _ in range(64)]
        self.levels = [0] * 64
        self.level_valid = [False] * 64
        self.level_fresh = [False] * 64
        self.gain_integral = 512 << 12
        self.tilt_integral = 128 << 16
        self.gain = 512
        self.tilt = 128
        self.hist_latch = [(None, None), (None, None)]
        self.race_increments = {}
        self.segment = None
        self.last_accepted_cycle = None
        self._clear_segment()

    def _clear_segment(self):
        self.block = []
        self.past_blocks = []
        self.block_index = 0
        self.dwell_open = False
        self.dwell_length = 2
        self.dwell_frames = 0
        self.totals = [0] * 256
        self.frame_segment = 0

    # register port

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            enable = bool(data & CTRL_EN)
            if enable and not self.enable:
                self._enable_rise()
            self.enable = enable
            self.loop = bool(data & CTRL_LOOP)
            self.hist = bool(data & CTRL_HIST)
            if data & CTRL_HIST_CLEAR:
                self.hist_min = [0] * 1024
                self.hist_max = [0] * 1024
        elif address == DWELL:
            self.dwell = data & 0xFF
        elif address == SEG_COUNT:
            self.seg_count = data & 0xF
        elif address == STATUS:
            self.status &= ~data
        elif address == IRQ_EN:
            self.irq_en = data & (0xFF if self.ranged else 0x7F)
        elif address == ALARM0:
            self.alarm &= ~data
        elif address == ALARM1:
            self.alarm &= ~(data << 32)
        elif address == LEVEL_TARGET:
            self.level_target = data & 0xFFFFF
        elif address == SLOPE_TARGET:
            self.slope_target = data & 0xFFFFFF
        elif address == FIT_REF:
            self.fit_ref = data & 0x3FFF
        elif address == LOOP_GAINS:
            self.loop_gains = data
        elif address == CODE_INIT:
            self.code_init = data & 0x00FF03FF
        elif address == GAIN_RANGE and self.ranged:
            self.gain_range = data & GAIN_RANGE_MASK
        elif address == TILT_RANGE and self.ranged:
            self.tilt_range = data & TILT_RANGE_MASK
        elif address == ALARM_CFG:
            self.alarm_cfg = data & 0xFFFFF
        elif address == COEF_LOW:
            self.coef_low = data
        elif WINDOW <= address < WINDOW + 64:
            index = address - WINDOW
            self.windows[index] = Window(data)
            self.level_valid[index] = False
            self.level_fresh[index] = False
        elif COEF <= address < COEF + 256:
            self.coef[address - COEF] = data << 32 | self.coef_low

    def _enable_rise(self):
        self.level_valid = [False] * 64
        self.level_fresh = [False] * 64
        self.fit_valid = False
        self.fit_seen = False
        self.gain = clamp(self.code_init & 0x3FF, *self.gain_limits)
        self.tilt = clamp((self.code_init >> 16) & 0xFF, *self.tilt_limits)
        self.gain_integral = self.gain << 12
        self.tilt_integral = self.tilt << 16
        # a dwell left open when CTRL.EN fell is dropped here and is not counted as abandoned
        self.segment = None
        self._clear_segment()

    def read(self, address, race=False):
        """Returns (data, mask): bits outside mask are not defined by the specification."""
        if HIST_LOW <= address < HIST_LOW + 512:
            word = (address - HIST_LOW) >> 1
            if address & 1:
                return self._read_hist_high()
            return self._read_hist_low(word, race)
        return self.peek(address)

    def peek(self, address):
        full = 0xFFFFFFFF
        if address == ID:
            return ID_VALUE, full
        if address == CTRL:
            return int(self.enable) | int(self.loop) << 1 | int(self.hist) << 2, full
        if address == DWELL:
            return self.dwell, full
        if address == SEG_COUNT:
            return self.seg_count, full
        if address == STATUS:
            return self.status, full
        if address == IRQ_EN:
            return self.irq_en, full
        if address == ALARM0:
            return self.alarm & full, full
        if address == ALARM1:
            return self.alarm >> 32, full
        if address == LEVEL_TARGET:
            return self.level_target, full
        if address == SLOPE_TARGET:
            return self.slope_target, full
        if address == FIT_REF:
            return self.fit_ref, full
        if address == LOOP_GAINS:
            return self.loop_gains, full
        if address == CODE_INIT:
            return self.code_init, full
        if address == CODES:
            return self.gain | self.tilt << 16, full
        if address == GAIN_RANGE and self.ranged:
            return self.gain_range, full
        if address == TILT_RANGE and self.ranged:
            return self.tilt_range, full
        if address == FIT_LEVEL:
            return self.fit_level & full, full
        if address == FIT_SLOPE:
            return self.fit_slope & full, full
        if address == ALARM_CFG:
            return self.alarm_cfg, full
        if address == COEF_LOW:
            return self.coef_low, full
        if address == STATE:
            value = int(self.fit_valid)
            mask = full
            if self.segment is None:
                mask &= ~0xF0
            else:
                value |= 1 << 2 | self.segment << 4
            return value, mask
        if address == SAMPLE_COUNT:
            return self.sample_count & full, full
        if address == FRAME_COUNT:
            return self.frame_count & full, full
        if address == DWELL_COUNT:
            return self.dwell_count & full, full
        if address == ABANDON_COUNT:
            return self.abandon_count & full, full
        if WINDOW <= address < WINDOW + 64:
            return self.windows[address - WINDOW].raw, full
        if LEVEL <= address < LEVEL + 64:
            index = address - LEVEL
            value = int(self.level_valid[index]) << 31 | int(self.level_fresh[index]) << 30
            if self.level_valid[index]:
                return value | self.levels[index], full
            return value, LEVEL_VALID | LEVEL_FRESH
        if HIST_LOW <= address < HIST_LOW + 512:
            return self.hist_word(address)
        return 0, full

    @property
    def irq(self):
        return bool(self.status & self.irq_en)

    @property
    def gain_limits(self):
        return self.gain_range & 0x3FF, (self.gain_range >> 16) & 0x3FF

    @property
    def tilt_limits(self):
        return self.tilt_range & 0xFF, (self.tilt_range >> 16) & 0xFF

    def hist_word(self, address):
        """The whole 64-bit histogram word behind a HIST_LOW address, without clearing it."""
        word = (address - HIST_LOW) >> 1
        data = 0
        mask = 0
        for field in range(4):
            counter = 4 * word + field
            field_data, field_mask = field_check(self.hist_min[counter], self.hist_max[counter])
            data |= field_data << (16 * field)
            mask |= field_mask << (16 * field)
        return data, mask

    def _read_hist_low(self, word, race):
        fields = []
        for field in range(4):
            counter = 4 * word + field
            low = self.hist_min[counter]
            high = self.hist_max[counter]
            pending = self.race_increments.get(counter, 0) if race else 0
            if low is None:
                fields.append((None, None))
            else:
                fields.append((max(low - pending, 0), high))
                self.hist_min[counter] = 0
                self.hist_max[counter] = pending
        self.hist_latch = fields[2:]
        data = 0
        mask = 0
        for field in range(2):
            field_data, field_mask = field_check(*fields[field])
            data |= field_data << (16 * field)
            mask |= field_mask << (16 * field)
        return data, mask

    def _read_hist_high(self):
        data = 0
        mask = 0
        for field in range(2):
            field_data, field_mask = field_check(*self.hist_latch[field])
            data |= field_data << (16 * field)
            mask |= field_mask << (16 * field)
        return data, mask

    # sample port

    def sample(self, i, q, start=False, cycle=None):
        """One valid sample at the port. Returns the events it caused, in order."""
        events = []
        if not self.enable:
            return ["ignored"]
        if (cycle is not None and self.last_accepted_cycle is not None
                and cycle - self.last_accepted_cycle < MIN_SPACING):
            self.status |= STATUS_SPACING
            return ["spacing"]
        # samples before the first smp_start are not accepted, so they are not counted and
        # do not restart the spacing check
        if self.segment is None and not start:
            return ["ignored"]
        self.last_accepted_cycle = cycle
        self.sample_count += 1
        events.append("accepted")

        if start:
            if self.dwell_open:
                self.abandon_count += 1
                self.status |= STATUS_ABANDON
                events.append("abandon")
            if self.segment is None:
                self.segment = 0
            else:
                self.segment = (self.segment + 1) % (self.seg_count + 1)
            self._clear_segment()
            events.append("segment")

        if self.block_index >= 3 and not self.block and not self.dwell_open:
            self.dwell_open = True
            self.dwell_length = max(self.dwell, 2)
            self.dwell_frames = 0
        if not self.block:
            self.frame_segment = self.segment
        self.block.append((i, q))
        if len(self.block) == 256:
            events.extend(self._block_done())
        return events

    def _block_done(self):
        events = []
        block = self.block
        self.block = []
        if self.block_index >= 3:
            if any(word is None for word in self.coef):
                raise RuntimeError("coefficient store used before it was written")
            powers = frame_powers([block] + self.past_blocks, self.coef, self.width, self.saturation)
            if self.dwell_frames == 0:
                self.totals = powers
            else:
                self.totals = [accumulate(total, power) for total, power in zip(self.totals, powers)]
            self.dwell_frames += 1
            self.frame_count += 1
            events.append("frame")
            if self.dwell_frames == self.dwell_length:
                self.dwell_open = False
                self.dwell_frames = 0
                events.append(("dwell", self._dwell_end(self.frame_segment, self.totals)))
        self.past_blocks = [block] + self.past_blocks[:2]
        self.block_index += 1
        return events

    # dwell end

    def _dwell_end(self, segment, totals):
        record = {"segment": segment, "accepted": [], "rejected": [], "fit": "none"}
        gain_code, tilt_code = self.gain, self.tilt

        # sums and levels
        verdict = window_walk(self.windows, segment)
        for index, accept in verdict.items():
            window = self.windows[index]
            if accept:
                total = window_sum(totals, window.start, window.stop)
                self.levels[index] = log2_level(total)
                self.level_valid[index] = True
                self.level_fresh[index] = True
                record["accepted"].append(index)
            else:
                self.level_valid[index] = False
                self.level_fresh[index] = False
                self.status |= STATUS_TABLE
                record["rejected"].append(index)

        # fit, which also runs, and is invalid, when no pilot window is enabled
        pilots = [index for index, window in enumerate(self.windows) if window.enable and window.pilot]
        if all(self.level_fresh[index] for index in pilots):
            points = []
            for index in pilots:
                if self.level_valid[index]:
                    points.append((self._centred_frequency(index), self.levels[index]))
            result = fit(points)
            if result is None:
                self.status |= STATUS_FIT
                self.fit_valid = False
                record["fit"] = "invalid"
            else:
                self.fit_level, self.fit_slope = result
                self.fit_valid = True
                self.fit_seen = True
                record["fit"] = "valid"

                # loop
                if self.loop:
                    (self.gain_integral, self.tilt_integral,
                     gain_code, tilt_code) = loop_rounded(
                        self.gain_integral, self.tilt_integral, self.fit_level, self.fit_slope,
                        to_signed(self.level_target, 20), to_signed(self.slope_target, 24),
                        self.loop_gains, self.gain_limits, self.tilt_limits)
            self.level_fresh = [False] * 64

        # range limit, on the rne results after an update and on the held codes otherwise
        gain_low, gain_high = self.gain_limits
        tilt_low, tilt_high = self.tilt_limits
        record["rounded"] = (gain_code, tilt_code)
        if self.ranged and (outside(gain_code, gain_low, gain_high) or outside(tilt_code, tilt_low, tilt_high)):
            self.status |= STATUS_RANGE
        self.gain = clamp(gain_code, gain_low, gain_high)
        self.tilt = clamp(tilt_code, tilt_low, tilt_high)
        self.gain_integral = clamp(self.gain_integral, gain_low << 12, gain_high << 12)
        self.tilt_integral = clamp(self.tilt_integral, tilt_low << 16, tilt_high << 16)

        # strobe
        self.strobes.append((self.gain, self.tilt))
        self.status |= STATUS_DWELL
        self.dwell_count += 1
        record["codes"] = (self.gain, self.tilt)

        # alarms and histograms, against the latest valid fit since CTRL.EN rose even when
        # this dwell's fit was invalid
        self.race_increments = {}
        record["bins"] = {}
        if self.fit_seen:
            limit = self.alarm_cfg & 0xFFFF
            shift = (self.alarm_cfg >> 16) & 0xF
            for index in record["accepted"]:
                dev = deviation(self.levels[index], self.fit_level, self.fit_slope,
                                self._centred_frequency(index))
                bin_number = histogram_bin(dev, shift)
                record["bins"][index] = (bin_number, dev)
                if self.hist:
                    counter = 16 * index + bin_number
                    if self.hist_min[counter] is not None:
                        self.hist_min[counter] = min(self.hist_min[counter] + 1, 0xFFFF)
                        self.hist_max[counter] = min(self.hist_max[counter] + 1, 0xFFFF)
                    self.race_increments[counter] = 1
                if abs(dev) > limit:
                    self.alarm |= 1 << index
                    self.status |= STATUS_ALARM
        return record

    def _centred_frequency(self, index):
        window = self.windows[index]
        return window_frequency(window.segment, window.start, window.stop) - to_signed(self.fit_ref, 14)
