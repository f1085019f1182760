# ============================================================================
# test_model.py : checks of the Waikato-TSA reference model
# ============================================================================

import math
import random
import sys
from pathlib import Path

import numpy
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import model.tsa_model as tsa


# ----------------------------------------------------------------------------
# Stimulus helpers
# ----------------------------------------------------------------------------

FULL_SCALE = 32767


def sample_word(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


def config_word(write, address, data=0):
    return (int(write) << 31) | ((address & 0xFF) << 16) | (data & 0xFFFF)


def tone(bins, count, amplitude=FULL_SCALE, phase=0.0, start=0):
    # Frequency in bins from DC, where transform bin k is at k - 128
    step = 2 * math.pi * bins / tsa.FFT_LENGTH
    return [(round(amplitude * math.cos(step * (start + n) + phase)),
             round(amplitude * math.sin(step * (start + n) + phase)))
            for n in range(count)]


def feed(block, samples):
    for i_value, q_value in samples:
        block.push(sample_word(i_value, q_value), 0)


def steady_run(bins, width, frames=8, phase=0.3):
    block = tsa.Tsa(width)
    feed(block, tone(bins, tsa.FRAME_LENGTH + tsa.HOP_LENGTH * (frames - 1), phase=phase))
    return block


def frequency_error(freq, bins):
    # Circular, so that a half-bin tone at the band edge may land on bin 0
    return tsa.signed(freq - round(bins * 256), 16)


def bin_order():
    return [tsa.bitrev8(j) for j in range(tsa.FFT_LENGTH)]


# ----------------------------------------------------------------------------
# Coefficient tables
# ----------------------------------------------------------------------------

def tie_distance(value):
    return abs((value - math.floor(value)) - 0.5)


def test_window_table():
    coefficients = tsa.window_coefficients()
    assert len(coefficients) == 128
    assert coefficients == coefficients[::-1]
    assert (coefficients[0], coefficients[31], coefficients[63]) == (2687, 20025, 32764)
    assert 75.5 < sum(coefficients) / 32768 < 76.5

    for step in range(41):
        x = tsa.KAISER_BETA * step / 40
        assert tsa.bessel_i0(x) == pytest.approx(float(numpy.i0(x)), rel=1e-13)

    for n in range(64):
        assert tie_distance(tsa.window_value(n) * 32768) > 1e-6


def test_rounded_tables_clear_of_ties():
    # Every table is rounded with floor(x + 0.5). A value near .5 could round
    # either way in another tool, so the ROM contents would depend on it.
    scales = [2 ** (width - 2) for width in tsa.WIDTHS] + [tsa.NCO_ONE]
    for scale in scales:
        for e in range(256):
            angle = 2 * math.pi * e / 256
            for value in (math.cos(angle) * scale, math.sin(angle) * scale):
                assert tie_distance(value) > 1e-6 or abs(value) < 1e-9

    cosine, sine = tsa.nco_table()
    assert cosine[0] == 1024 and sine[64] == 1024 and cosine[128] == -1024
    assert max(map(abs, cosine + sine)) <= 1024

    assert tsa.cordic_angles() == (8192, 4836, 2555, 1297, 651, 326, 163,
                                   81, 41, 20, 10, 5, 3, 1)


# ----------------------------------------------------------------------------
# Transform structure
# ----------------------------------------------------------------------------

def numpy_reference(x):
    padded = numpy.zeros(tsa.FFT_LENGTH, dtype=complex)
    padded[:len(x)] = [complex(re, im) for re, im in x]
    spectrum = numpy.fft.fft(padded) / 16
    return [spectrum[k] for k in bin_order()]


def test_fft_flow_graph_matches_numpy():
    rng = random.Random(11)
    inputs = []
    for _ in range(8):
        inputs.append([(rng.randint(-256, 256), rng.randint(-256, 256)) for _ in range(128)])
    for position in (0, 1, 37, 64, 127):
        impulse = [(0, 0)] * 128
        impulse[position] = (100, -30)
        inputs.append(impulse)
    inputs.append(tone(13.4, 128, amplitude=200))

    for x in inputs:
        expected = numpy_reference(x)
        result   = tsa.fft_exact(x)
        worst = max(abs(result[j] - expected[j]) for j in range(tsa.FFT_LENGTH))
        assert worst < 1e-9


@pytest.mark.parametrize("width", tsa.WIDTHS)
def test_fft_fixed_point_tracks_exact(width):
    rng   = random.Random(width)
    limit = 1 << (width - 4)
    worst = 0.0
    for _ in range(20):
        x = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(128)]
        slots, wraps = tsa.fft(x, width)
        assert wraps == 0
        exact = tsa.fft_exact(x)
        worst = max(worst, max(abs(complex(*slots[j]) - exact[j]) for j in range(256)))
    assert worst <= 16


# ----------------------------------------------------------------------------
# Full-scale tones
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("width", tsa.WIDTHS)
def test_full_scale_tones_do_not_wrap(width):
    rng    = random.Random(100 + width)
    errors = []
    for twice in range(512):
        k     = twice / 2
        bins  = k - 128
        frame = tsa.analyze(tone(bins, 128, phase=rng.uniform(0, 2 * math.pi)), width)

        assert frame["wraps"] == 0, f"tone at bin {k}"
        if twice % 2 == 0:
            assert frame["k0"] == int(k), f"tone at bin {k}"
        else:
            assert frame["k0"] in (int(k), (int(k) + 1) % 256), f"tone at bin {k}"
        errors.append(abs(frequency_error(frame["freq"], bins)))

    print(f"\nW={width}: on- and half-bin tones, |F error| max {max(errors)}, "
          f"mean {sum(errors) / len(errors):.2f} (1/256 bin)")
    assert max(errors) <= 16


def test_frequency_error_sweep():
    # Figures for the record only
    rng = random.Random(7)
    for width in (12, 14):
        errors = []
        for step in range(0, 256 * 8, 3):
            bins = step / 8 - 128
            frame = tsa.analyze(tone(bins, 128, phase=rng.uniform(0, 2 * math.pi)), width)
            errors.append(abs(frequency_error(frame["freq"], bins)))
        print(f"\nW={width}: {len(errors)} tones in 3/8-bin steps, |F error| "
              f"mean {sum(errors) / len(errors):.2f}, max {max(errors)} (1/256 bin)")


# ----------------------------------------------------------------------------
# Flat and constant input
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("width", tsa.WIDTHS)
def test_zero_input_is_flat(width):
    frame = tsa.analyze([(0, 0)] * 128, width)
    assert frame["d"] == 0
    assert frame["flat"] == 1
    assert frame["offset"] == 0
    assert frame["k0"] == 0
    assert frame["freq"] == -32768
    assert frame["magnitude"] == 0


@pytest.mark.parametrize("width", tsa.WIDTHS)
def test_impulse_gives_flat_spectrum(width):
    samples = [(0, 0)] * 128
    samples[0] = (FULL_SCALE, 0)
    frame = tsa.analyze(samples, width)
    assert frame["p0"] == frame["pm"] == frame["pp"]
    assert frame["flat"] == 1
    assert frame["offset"] == 0


@pytest.mark.parametrize("width", tsa.WIDTHS)
def test_constant_input_is_not_flat(width):
    # A constant is a windowed line at bin 128 with strong neighbours, so D is
    # never zero and the interpolation runs normally.
    for value in [(32767, 32767), (-32768, -32768), (1000, -2000), (-12000, 300)]:
        frame = tsa.analyze([value] * 128, width)
        assert frame["d"] > 0
        assert frame["flat"] == 0
        assert frame["k0"] == 128
        assert abs(frame["freq"]) <= 8


def test_flat_flag_follows_denominator():
    rng = random.Random(3)
    for _ in range(300):
        width = rng.choice(tsa.WIDTHS)
        level = rng.choice([0, 1, 3])
        slots = [(rng.randint(-level, level), rng.randint(-level, level)) for _ in range(256)]
        peak = tsa.peak_search(slots, width)
        assert peak["flat"] == int(peak["d"] == 0)
        if peak["flat"]:
            assert peak["offset"] == 0


# ----------------------------------------------------------------------------
# Record field widths
# ----------------------------------------------------------------------------

def full_scale_inputs():
    rng = random.Random(21)
    corners = [(32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767)]
    inputs = [[corner] * 128 for corner in corners]
    inputs += [tone(rng.uniform(-128, 128), 128, phase=rng.uniform(0, 6.3)) for _ in range(40)]
    inputs += [[rng.choice(corners) for _ in range(128)] for _ in range(20)]
    inputs += [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(128)]
               for _ in range(20)]
    return inputs


def test_record_fields_fit_at_widest_transform():
    for samples in full_scale_inputs():
        frame = tsa.analyze(samples, 14)
        assert frame["p0"] < 1 << 28
        assert -(1 << 16) <= frame["freq"] < 1 << 16
        assert 0 <= frame["magnitude"] < 1 << 26
        assert 0 <= frame["phase"] < 1 << 16

        peak = tsa.decode(tsa.peak_record(4095, frame["freq"], frame["flat"], frame["p0"]))
        assert (peak["type"], peak["hop"], peak["freq"], peak["flat"], peak["power"],
                peak["reserved"]) == (1, 4095, frame["freq"], frame["flat"], frame["p0"], 0)
        fine = tsa.decode(tsa.fine_record(4095, frame["phase"], 1, 1, frame["magnitude"]))
        assert (fine["type"], fine["phase"], fine["magnitude"], fine["reserved"]) == (
            2, frame["phase"], frame["magnitude"], 0)


def test_record_layout():
    assert tsa.peak_record(0x123, -1, 1, 0xABCDEF) == 0x1123_FFFF_C0AB_CDEF
    assert tsa.peak_record(0x123, -32896, 0, 5) == (1 << 60) | (0x123 << 48) | ((-32896 & 0x1FFFF) << 31) | 5
    assert tsa.fine_record(0xFFF, 0x8001, 1, 0, 0x3FFFFFF) == 0x2FFF_8001_83FF_FFFF
    assert tsa.reply_record(0x04, 0x7541) == 0x3000_0000_0004_7541
    assert tsa.decode(0x1123_FFFF_C0AB_CDEF)["freq"] == -1

    with pytest.raises(ValueError):
        tsa.peak_record(0, 0, 0, 1 << 28)
    with pytest.raises(ValueError):
        tsa.fine_record(0, 0, 0, 0, 1 << 26)


# ----------------------------------------------------------------------------
# Interpolation bound
# ----------------------------------------------------------------------------

def test_interpolation_offset_bound():
    rng = random.Random(5)
    for trial in range(2000):
        width = rng.choice(tsa.WIDTHS)
        limit = (1 << (width - 1)) - 1
        scale = rng.choice([1, 3, 40, limit])
        slots = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(256)]
        if trial % 4 == 0:
            # Equal neighbours around a forced peak
            peak_bin = rng.randrange(256)
            order = bin_order()
            slot_of = {k: j for j, k in enumerate(order)}
            slots[slot_of[peak_bin]] = (limit, 0)
            value = (rng.randint(-limit, limit), 0)
            slots[slot_of[(peak_bin - 1) % 256]] = value
            slots[slot_of[(peak_bin + 1) % 256]] = value if trial % 8 else (limit, 0)
        peak = tsa.peak_search(slots, width)
        assert abs(peak["offset"]) <= 128
        assert abs(peak["n"]) * 2 <= peak["d"]
        assert -32896 <= peak["freq"] <= 32767


def test_running_maximum_keeps_first_slot():
    slots = [(0, 0)] * 256
    slots[10] = (3, 4)
    slots[200] = (-4, 3)
    peak = tsa.peak_search(slots, 12)
    assert peak["k0"] == tsa.bitrev8(10)


# ----------------------------------------------------------------------------
# Settle test
# ----------------------------------------------------------------------------

# Off multiples of 8 bins, so the phase advances between frames. The bins that
# are not multiples of 4 also catch a sign error in the advance removal.
STEADY_TONES = [4, 6, -13, 12, 3.3, 2.75, 37.5, 100.25, -61.125, 127.4]


@pytest.mark.parametrize("width", [12, 14])
def test_steady_tone_settles(width):
    for bins in STEADY_TONES:
        block = steady_run(bins, width)
        settled   = [frame["settled"] for frame in block.frames]
        reference = [frame["reference"] for frame in block.frames]
        assert settled   == [0] + [1] * 7, f"tone at {bins} bins"
        assert reference == [0] + [1] * 7, f"tone at {bins} bins"
        assert [tsa.decode(record)["settled"] for record in block.fine_records] == settled


def step_run(first_bins, second_bins, step_sample, frames=14):
    block = tsa.Tsa(12)
    phase = 0.1
    for n in range(tsa.FRAME_LENGTH + tsa.HOP_LENGTH * (frames - 1)):
        bins = first_bins if n < step_sample else second_bins
        phase += 2 * math.pi * bins / tsa.FFT_LENGTH
        block.push(sample_word(round(FULL_SCALE * math.cos(phase)),
                               round(FULL_SCALE * math.sin(phase))), 0)
    return block


def test_frequency_step_unsettles():
    # A frame with fewer than 48 samples of the new tone may still read
    # settled, because the window weights the frame ends lightly. The first
    # frame wholly after the step is compared with a mixed frame and is left
    # unchecked.
    rng = random.Random(9)
    cases = [(4, 12, 288), (4, 4.5, 310), (4, -4, 319), (-20, -8.5, 301)]
    for _ in range(12):
        first = rng.uniform(-90, 90)
        cases.append((first, first + rng.choice([-1, 1]) * rng.uniform(0.5, 12), rng.randrange(200, 330)))

    for first, second, step_sample in cases:
        block = step_run(first, second, step_sample)
        for frame in block.frames[1:]:
            last  = frame["last_sample"]
            fresh = last - step_sample + 1
            label = f"step {first:.3f} to {second:.3f} at {step_sample}, frame ending {last}"
            if fresh <= 0 or fresh >= tsa.FRAME_LENGTH + tsa.HOP_LENGTH:
                assert frame["settled"] == 1, label
            elif fresh >= 48 and fresh < tsa.FRAME_LENGTH:
                assert frame["settled"] == 0, label


# ----------------------------------------------------------------------------
# Configuration and stream
# ----------------------------------------------------------------------------

def read_reply(block, address):
    block.push(config_word(0, address), 1)
    return tsa.decode(block.reply_records[-1])


def test_register_reads():
    block = tsa.Tsa(12)
    expected = {0x00: 0x7541, 0x01: 0x0010, 0x02: 0x0200, 0x03: 0x0000, 0x04: 0x0000, 0x05: 0x0000}
    for address in range(256):
        reply = read_reply(block, address)
        assert reply["type"] == 3 and reply["address"] == address and reply["reserved"] == 0
        assert reply["data"] == expected.get(address, 0)

    masks = block.reply_masks
    assert masks[3] == tsa.RECORD_MASK & ~0xFFFF
    assert all(mask == tsa.RECORD_MASK for address, mask in enumerate(masks) if address != 3)

    # Writes, read-only and unknown addresses, ignored bits
    for address in range(256):
        block.push(config_word(1, address, 0x5A5A) | (0x7F << 24), 1)
    assert read_reply(block, 0x00)["data"] == 0x7541
    assert read_reply(block, 0x01)["data"] == 0x5A5A
    assert read_reply(block, 0x02)["data"] == 0x5A5A
    assert read_reply(block, 0x03)["data"] == 0
    assert read_reply(block, 0x04)["data"] == 0
    assert read_reply(block, 0x05)["data"] == 0x5A5A
    assert read_reply(block, 0x06)["data"] == 0
    assert read_reply(block, 0xFF)["data"] == 0

    block.push(config_word(0, 0x05, 0x1234) | (0x7F << 24), 1)
    assert tsa.decode(block.reply_records[-1]) == dict(type=3, address=5, data=0x5A5A, reserved=0)


def test_hop_count_and_write_timing():
    block   = tsa.Tsa(12)
    samples = tone(3.3, 128 + 32 * 7)

    feed(block, samples[:127])
    assert read_reply(block, 0x04)["data"] == 0

    feed(block, samples[127:128])
    assert read_reply(block, 0x04)["data"] == 1

    # FREQ_TOL just before frame 1 ends, PHASE_TOL just after frame 2 ends
    feed(block, samples[128:159])
    block.push(config_word(1, 0x01, 0x0003), 1)
    feed(block, samples[159:192])
    block.push(config_word(1, 0x02, 0x0000), 1)
    assert read_reply(block, 0x04)["data"] == 3
    feed(block, samples[192:])
    assert read_reply(block, 0x04)["data"] == 8

    assert [f["freq_tol"] for f in block.frames]  == [16] + [3] * 7
    assert [f["phase_tol"] for f in block.frames] == [512] * 3 + [0] * 5

    # The phase step is never zero for this tone, so PHASE_TOL = 0 unsettles
    assert all(f["phase_step"] != 0 for f in block.frames[1:])
    settled = [tsa.decode(record)["settled"] for record in block.fine_records]
    assert settled == [0, 1, 1, 0, 0, 0, 0, 0]


def test_flush_and_core_reset():
    block   = tsa.Tsa(12)
    samples = tone(3.3, 1024)
    block.push(config_word(1, 0x05, 0xBEEF), 1)
    feed(block, samples[:200])
    assert len(block.frames) == 3

    # Sample-side flush: registers and hop number kept, reference dropped
    block.flush(core_reset=False)
    feed(block, samples[200:327])
    assert len(block.frames) == 3
    feed(block, samples[327:328])
    assert len(block.frames) == 4
    assert block.frames[-1]["hop"] == 3
    assert block.frames[-1]["reference"] == 0
    assert read_reply(block, 0x05)["data"] == 0xBEEF
    assert read_reply(block, 0x04)["data"] == 4

    feed(block, samples[328:360])
    assert block.frames[-1]["reference"] == 1

    # Core reset: everything back to reset values
    block.flush(core_reset=True)
    assert read_reply(block, 0x05)["data"] == 0
    assert read_reply(block, 0x04)["data"] == 0
    feed(block, samples[:128])
    assert tsa.decode(block.peak_records[-1])["hop"] == 0
    assert block.frames[-1]["reference"] == 0
    assert len(block.peak_records) == len(block.fine_records) == 6


def test_hop_number_wraps():
    block = tsa.Tsa(11)
    block.frames_started = 4095
    feed(block, [(0, 0)] * 160)
    assert [tsa.decode(record)["hop"] for record in block.peak_records] == [4095, 0]
    assert read_reply(block, 0x04)["data"] == 4097
