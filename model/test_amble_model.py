import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import amble_model as model  # noqa: E402


def test_rounding():
    assert [model.rne(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3, 5)] == [-2, -1, 0, 0, 0, 1, 2, 2]
    assert model.rne(6, 2) == 2
    assert model.rne(7, 2) == 2
    assert model.rne(-6, 2) == -2
    assert model.rne(10, 2) == 2
    assert model.rne(123, 0) == 123
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.usat(1 << 41, 40) == (1 << 40) - 1
    assert model.usat(-5, 40) == 0
    assert model.asr(-1, 4) == -1
    assert model.bitrev8(1) == 128
    assert model.bitrev8(0b00010110) == 0b01101000


def test_twiddle_table():
    for i in range(65):
        assert model.TWIDDLE_COS[i] == min(32767, round(32768 * math.cos(2 * math.pi * i / 256)))
    for t in range(128):
        w_re, w_im = model.twiddle(t)
        angle = -2 * math.pi * t / 256
        assert abs(w_re - 32768 * math.cos(angle)) <= 1.0
        assert abs(w_im - 32768 * math.sin(angle)) <= 1.0


def test_log2_table():
    for i in range(33):
        assert model.LOG2_TABLE[i] == round(1024 * math.log2(1 + i / 32))


def test_log2_level():
    assert model.log2_level(0) == 0
    for n in range(40):
        assert model.log2_level(1 << n) == 1024 * n
    random = np.random.RandomState(1)
    for total in random.randint(1, 1 << 62, 2000, dtype=np.int64).tolist():
        total >>= random.randint(0, 30)
        total = max(total, 1)
        assert abs(model.log2_level(total) - 1024 * math.log2(total)) <= 2
    assert model.log2_level((1 << 40) - 1) == 40960


def test_transform_against_fft():
    random = np.random.RandomState(2)
    for _ in range(8):
        values = random.randint(-6000, 6000, (256, 2))
        frame = [(int(re), int(im)) for re, im in values]
        addressed = model.transform(frame)
        bins = model.bins_in_frequency_order(addressed)
        reference = np.fft.fft(values[:, 0] + 1j * values[:, 1]) / 256
        for b in range(256):
            expected = reference[b ^ 128]
            error = abs(complex(*bins[b]) - expected)
            assert error <= 4 + 3e-4 * abs(expected), (b, bins[b], expected)


def test_bin_order():
    # a tone 56 bins above the centre (+5 MHz) must land in bin 184
    n = np.arange(256)
    tone = 4000 * np.exp(2j * np.pi * 56 * n / 256)
    frame = [(int(round(z.real)), int(round(z.imag))) for z in tone]
    powers = [model.bin_power(value)
              for value in model.bins_in_frequency_order(model.transform(frame))]
    assert max(range(256), key=powers.__getitem__) == 184


def test_full_scale_butterfly_saturates():
    upper = (32767, 32767)
    lower = (-32768, -32768)
    rounded = model.butterfly_rounded(upper, lower, 32)
    assert max(abs(value) for value in rounded[2:]) > 46000
    _, new_lower = model.butterfly(upper, lower, 32)
    assert 32767 in new_lower
    saturation = [0] * 8
    model.transform([upper] * 128 + [lower] * 128, saturation=saturation)
    assert saturation[0] > 0


def test_width():
    assert model.to_width(32767, 12) == 2047
    assert model.to_width(-32768, 12) == -2048
    assert model.to_width(8, 12) == 0
    assert model.to_width(24, 12) == 2


def test_window_output():
    unit = (32767, 0, 0, 0)
    assert model.window_output(unit, (8191, 0, 0, 0)) == 32763
    assert model.window_output((32767,) * 4, (8191,) * 4) == 32767
    word = 0xFFFF << 48 | 0x8000 << 32 | 0x0001 << 16 | 0x7FFF
    assert model.coef_taps(word) == (32767, 1, -32768, -1)


def test_div_saturates():
    assert model.div(10 ** 12, 1, 0, 20) == (1 << 19) - 1
    assert model.div(-10 ** 12, 1, 0, 20) == -((1 << 19) - 1)
    assert model.div(10 ** 6, 3, 16, 24) == (1 << 23) - 1
    assert model.div(7, 2, 0, 20) == 3
    assert model.div(-7, 2, 0, 20) == -3
    assert model.div(1, 3, 16, 24) == 21845
    assert model.div(-1, 3, 16, 24) == -21845


def test_fit():
    points = [(u, 20000 + 3 * u) for u in (-56, 56, 200)]
    assert model.fit(points) == (20000, 3 << 16)
    assert model.fit([(10, 20000)]) is None
    assert model.fit([(10, 20000), (10, 21000)]) is None


def test_window_walk():
    raw = [
        model.window_raw(60, 120, 0),
        model.window_raw(70, 74, 0, pilot=True),
        model.window_raw(120, 170, 0),
        model.window_raw(40, 50, 0),
        model.window_raw(200, 190, 0),
        model.window_raw(190, 230, 0),
        model.window_raw(192, 200, 0),
        model.window_raw(195, 198, 0),
        model.window_raw(231, 240, 0),
        model.window_raw(10, 20, 1),
        model.window_raw(10, 20, 0, enable=False),
    ]
    windows = [model.Window(value) for value in raw] + [model.Window()] * 53
    verdict = model.window_walk(windows, 0)
    accepted = sorted(index for index, accept in verdict.items() if accept)
    rejected = sorted(index for index, accept in verdict.items() if not accept)
    assert accepted == [0, 1, 2, 5, 6, 8]
    assert rejected == [3, 4, 7]


def test_loop_clamps():
    gain_integral, tilt_integral, gain, tilt = model.loop_update(
        512 << 12, 128 << 16, -400000, -8000000, 400000, 8000000, 0xFFFFFFFF)
    assert (gain_integral, tilt_integral, gain, tilt) == (1023 << 12, 255 << 16, 1023, 255)
    gain_integral, tilt_integral, gain, tilt = model.loop_update(
        512 << 12, 128 << 16, 400000, 8000000, -400000, -8000000, 0xFFFFFFFF)
    assert (gain_integral, tilt_integral, gain, tilt) == (0, 0, 0, 0)
    assert model.loop_update(512 << 12, 128 << 16, 0, 0, 0, 0, 0xFFFFFFFF)[2:] == (512, 128)


def test_histogram_bin():
    assert model.histogram_bin(0, 6) == 8
    assert model.histogram_bin(-1, 6) == 7
    assert model.histogram_bin(64 * 7, 6) == 15
    assert model.histogram_bin(64 * 8, 6) == 15
    assert model.histogram_bin(-64 * 9, 6) == 0
    assert model.deviation(25000, 24000, 1 << 16, 100) == 900


def test_register_reset_values():
    chip = model.AmbleModel()
    expected = {
        model.ID: 0x414D0001, model.DWELL: 4, model.SEG_COUNT: 15,
        model.CODE_INIT: 0x00800200, model.CODES: 0x00800200, model.ALARM_CFG: 0x0006FFFF,
    }
    for address, value in expected.items():
        assert chip.read(address)[0] == value
    chip.write(model.WINDOW + 5, 0xFFFFFFFF)
    assert chip.read(model.WINDOW + 5)[0] == 0x810FFFFF
    chip.write(model.FIT_REF, 0xFFFFFFFF)
    assert chip.read(model.FIT_REF)[0] == 0x3FFF


def test_histogram_race_keeps_every_count():
    chip = model.AmbleModel()
    chip.write(model.CTRL, model.CTRL_HIST_CLEAR)
    counter = 16 * 3 + 9
    chip.hist_min[counter] = chip.hist_max[counter] = 5
    chip.race_increments = {counter: 1}
    word = counter >> 2
    data, mask = chip.read(model.HIST_LOW + 2 * word, race=True)
    assert (data >> 16, mask >> 16) == (4, 0xFFFE)
    data, mask = chip.read(model.HIST_LOW + 2 * word)
    assert (data >> 16, mask >> 16) == (0, 0xFFFE)
    assert chip.read(model.HIST_LOW + 2 * word) == (0, 0xFFFFFFFF)


# code range

def pilot_chip(release="2.1"):
    chip = model.AmbleModel(release=release)
    chip.write(model.WINDOW + 0, model.window_raw(70, 74, 0, pilot=True))
    chip.write(model.WINDOW + 1, model.window_raw(180, 184, 0, pilot=True))
    return chip


PILOT_LEVEL = model.log2_level(5 << 20)


def dwell_end(chip, gain_error=0):
    """One dwell end with both pilots at PILOT_LEVEL, so fit_level is PILOT_LEVEL and the slope 0."""
    chip.write(model.LEVEL_TARGET, (PILOT_LEVEL + gain_error) & 0xFFFFF)
    chip._dwell_end(0, [1 << 20] * 256)
    assert chip.fit_level == PILOT_LEVEL and chip.fit_slope == 0
    return chip.strobes[-1]


def enable(chip, loop=True, gains=0):
    chip.write(model.LOOP_GAINS, gains)
    chip.write(model.CTRL, model.CTRL_EN | (model.CTRL_LOOP if loop else 0))


def range_status(chip):
    return bool(chip.read(model.STATUS)[0] & model.STATUS_RANGE)


def test_range_registers():
    chip = model.AmbleModel()
    assert chip.read(model.GAIN_RANGE) == (0x03FF0000, 0xFFFFFFFF)
    assert chip.read(model.TILT_RANGE) == (0x00FF0000, 0xFFFFFFFF)
    chip.write(model.GAIN_RANGE, 0xFFFFFFFF)
    chip.write(model.TILT_RANGE, 0xFFFFFFFF)
    chip.write(model.IRQ_EN, 0xFFFFFFFF)
    assert chip.read(model.GAIN_RANGE)[0] == 0x03FF03FF
    assert chip.read(model.TILT_RANGE)[0] == 0x00FF00FF
    assert chip.read(model.IRQ_EN)[0] == 0xFF


def test_release_2_0_has_no_range():
    chip = model.AmbleModel(release="2.0")
    for address in (model.GAIN_RANGE, model.TILT_RANGE):
        chip.write(address, 0x00100010)
        assert chip.read(address) == (0, 0xFFFFFFFF)
    chip.write(model.IRQ_EN, 0xFFFFFFFF)
    assert chip.read(model.IRQ_EN)[0] == 0x7F

    # the rne result passes 1023 without a RANGE bit
    chip = pilot_chip("2.0")
    chip.write(model.CODE_INIT, 1000 | 128 << 16)
    enable(chip, gains=255)
    assert dwell_end(chip, 2000) == (1023, 128)
    assert not chip.status & model.STATUS_RANGE


def test_range_at_reset_rne_above_1023():
    chip = pilot_chip()
    chip.write(model.CODE_INIT, 1000 | 128 << 16)
    chip.write(model.IRQ_EN, model.STATUS_RANGE)
    enable(chip, gains=255)
    assert not chip.irq
    assert dwell_end(chip, 2000) == (1023, 128)
    assert chip.gain_integral == 1000 << 12
    assert range_status(chip) and chip.irq
    chip.write(model.STATUS, model.STATUS_RANGE)
    assert not chip.irq

    # the same rounded code inside the format and the range leaves RANGE clear
    assert dwell_end(chip, 0) == (1000, 128)
    assert not range_status(chip)

    # below 0 counts as outside too
    chip.write(model.CODE_INIT, 512 | 3 << 16)
    chip.write(model.CTRL, 0)
    chip.write(model.SLOPE_TARGET, -(8 << 16) & 0xFFFFFF)
    enable(chip, gains=255 << 16)
    assert dwell_end(chip, 0) == (512, 0)
    assert range_status(chip)


def test_minimum_above_maximum():
    chip = pilot_chip()
    chip.write(model.GAIN_RANGE, 600 | 500 << 16)
    chip.write(model.TILT_RANGE, 200 | 150 << 16)
    enable(chip, gains=16 | 64 << 8)
    assert chip.read(model.CODES)[0] == 500 | 150 << 16
    assert (chip.gain_integral, chip.tilt_integral) == (500 << 12, 150 << 16)
    assert not range_status(chip)
    for error in (3000, -3000, 0):
        assert dwell_end(chip, error) == (500, 150)
        assert (chip.gain_integral, chip.tilt_integral) == (500 << 12, 150 << 16)
        assert range_status(chip)
        chip.write(model.STATUS, model.STATUS_RANGE)

    # without an update the maximum wins as well
    chip.write(model.CTRL, model.CTRL_EN)
    assert dwell_end(chip, 3000) == (500, 150)
    assert range_status(chip)
    assert model.clamp(550, 600, 500) == 500


def test_code_init_outside_range():
    chip = pilot_chip()
    chip.write(model.GAIN_RANGE, 300 | 480 << 16)
    chip.write(model.TILT_RANGE, 140 | 200 << 16)
    chip.write(model.CODE_INIT, 700 | 20 << 16)
    enable(chip)
    assert chip.read(model.CODES)[0] == 480 | 140 << 16
    assert (chip.gain_integral, chip.tilt_integral) == (480 << 12, 140 << 16)
    assert not range_status(chip)
    chip.write(model.CTRL, 0)
    chip.write(model.CODE_INIT, 100 | 250 << 16)
    enable(chip)
    assert chip.read(model.CODES)[0] == 300 | 200 << 16
    assert (chip.gain_integral, chip.tilt_integral) == (300 << 12, 200 << 16)


def test_pinned_without_windup():
    chip = pilot_chip()
    chip.write(model.GAIN_RANGE, 700 << 16)
    chip.write(model.CODE_INIT, 690 | 128 << 16)
    enable(chip, gains=1 | 1 << 8)
    for _ in range(3):
        assert dwell_end(chip, 400000)[0] == 700
        assert chip.gain_integral == 700 << 12

    # one step back of the error gives 700 again; a larger one leaves the limit at once
    assert dwell_end(chip, -1)[0] == 700
    assert dwell_end(chip, -8192)[0] == 696
    assert chip.gain_integral == (700 << 12) - 1 - 8192


def test_narrowing_at_a_limit():
    chip = pilot_chip()
    chip.write(model.GAIN_RANGE, 600 << 16)
    chip.write(model.TILT_RANGE, 110 | 255 << 16)
    chip.write(model.SLOPE_TARGET, -(4 << 16) & 0xFFFFFF)
    enable(chip, gains=64 << 8 | 4 << 24)
    for _ in range(4):
        dwell_end(chip, 2000)
    assert chip.strobes[-1] == (600, 110)

    # the write alone moves nothing
    chip.write(model.GAIN_RANGE, 550 << 16)
    chip.write(model.TILT_RANGE, 120 | 255 << 16)
    chip.write(model.STATUS, model.STATUS_RANGE)
    assert chip.read(model.CODES)[0] == 600 | 110 << 16
    assert (chip.gain_integral, chip.tilt_integral) == (600 << 12, 110 << 16)

    # a strobe without an update limits the held codes and integrators
    chip.write(model.CTRL, model.CTRL_EN)
    assert dwell_end(chip, 2000) == (550, 120)
    assert (chip.gain_integral, chip.tilt_integral) == (550 << 12, 120 << 16)
    assert range_status(chip)
    chip.write(model.STATUS, model.STATUS_RANGE)
    assert dwell_end(chip, 2000) == (550, 120)
    assert not range_status(chip)

    # narrowed again with the loop on
    chip.write(model.CTRL, model.CTRL_EN | model.CTRL_LOOP)
    chip.write(model.GAIN_RANGE, 500 << 16)
    assert dwell_end(chip, 2000)[0] == 500
    assert chip.gain_integral == 500 << 12


def test_invalid_fit_limits_held_codes():
    chip = model.AmbleModel()
    enable(chip)
    chip.write(model.GAIN_RANGE, 520 | 1023 << 16)
    chip.write(model.TILT_RANGE, 130 | 255 << 16)
    chip._dwell_end(0, [0] * 256)
    assert chip.strobes[-1] == (520, 130)
    assert chip.status & model.STATUS_FIT and chip.status & model.STATUS_RANGE


if __name__ == "__main__":
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failed else 0)
