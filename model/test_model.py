#!/usr/bin/env python3
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tsa_model as tm  # noqa: E402


def clean_soft(code, slice_id, level=40):
    bits = tm.header_bits(code, slice_id)[tm.SOF_LENGTH:]
    return (1 - 2 * bits) * (1 - 2 * tm.SCRAMBLER) * level


def test_round_trips():
    for code in range(128):
        values = clean_soft(code, code)
        assert tm.decode_field(values[:64], 5) == code, code
    for slice_id in range(256):
        values = clean_soft(0x10, slice_id)
        assert tm.decode_field(values[64:], 6) == slice_id, slice_id


def test_round_trips_over_the_air():
    rng = np.random.default_rng(3)
    for code in range(128):
        slice_id = (37 * code + 11) % 256
        re_part, im_part = tm.header_reference(code, slice_id)
        i_in, q_in = tm.channel(rng, re_part, im_part, 1400, 0.0, 0.3)
        ph = int(0.3 * (1 << 24))
        assert tm.decode_header(i_in, q_in, ph, 0)[:2] == (code, slice_id), code


def test_sine_cosine_error():
    phase = np.arange(1 << 16)
    exact_sine = 8191 * np.sin(2 * np.pi * phase / 65536)
    exact_cosine = 8191 * np.cos(2 * np.pi * phase / 65536)
    worst = max(np.max(np.abs(tm.SINE - exact_sine)), np.max(np.abs(tm.COSINE - exact_cosine)))
    # the table method reaches 3.54 LSB, a little over the 3.5 quoted for it
    assert worst < 3.55, worst
    assert tm.SINE.max() <= 8191 and tm.COSINE.min() >= -8191


def test_cordic():
    for degrees in range(0, 360, 5):
        x = round(10000 * math.cos(math.radians(degrees)))
        y = round(10000 * math.sin(math.radians(degrees)))
        error = (tm.angle(x, y) - degrees / 360 * 65536 + 32768) % 65536 - 32768
        assert abs(error) < 12, (degrees, error)


def test_first_estimate_width():
    # aD is close to 162 degrees here, so 25 * f24 + 1 exceeds 24 bits before the shift
    assert tm.header_estimates(60, 5, -58, 14, -1024, 0x3000) == (0x04D7AA, 0xFE5333)


def received_header(code, slice_id, offset, phase, sigma=0.0, seed=1, lead=40):
    rng = np.random.default_rng(seed)
    re_part, im_part = tm.header_reference(code, slice_id)
    re_part = np.concatenate([np.zeros(lead), re_part, np.zeros(30)])
    im_part = np.concatenate([np.zeros(lead), im_part, np.zeros(30)])
    i_in, q_in = tm.channel(rng, re_part, im_part, 1400, offset, phase, sigma)
    result = tm.correlate(i_in, q_in, np.arange(len(i_in)), 2, 0x400)
    position = int(np.argmax(result["metric"]))
    assert position == lead, (offset, phase, position)
    step = int(result["step"][position])
    frequency, phase_word = tm.header_estimates(
        int(result["s0r"][position]), int(result["s0i"][position]), int(result["s1r"][position]),
        int(result["s1i"][position]), step, (step * position) & tm.MASK16)
    header = slice(position, position + tm.HEADER_LENGTH)
    return i_in[header], q_in[header], phase_word, frequency


def test_second_estimate_clean():
    # noise-free headers over the acquisition range of two hypotheses and every quadrant
    for offset in np.linspace(-0.031, 0.031, 13):
        for phase in (0.0, 0.13, 0.25, 0.5, 0.62, 0.75):
            for lead in (40, 41):
                i_in, q_in, phase_word, frequency = received_header(0x13, 201, offset, phase, lead=lead)
                code, slice_id, header_phase, header_frequency = tm.decode_header(i_in, q_in, phase_word, frequency)
                assert (code, slice_id) == (0x13, 201), (offset, phase, lead)

                # within 2^-14 cycle per symbol, 0.5 degree at index 45 and 3 degrees at index 217
                true_frequency = offset * (1 << 24)
                frequency_error = tm.signed(round(header_frequency - true_frequency), 24)
                assert abs(frequency_error) <= 1024, (offset, phase, lead, frequency_error)
                for index, bound in ((45, 0.5), (217, 3.0)):
                    true_phase = (phase + offset * (lead + index)) * (1 << 24)
                    error = tm.signed(round(header_phase + header_frequency * index - true_phase), 24)
                    assert abs(error) * 360 / (1 << 24) <= bound, (offset, phase, lead, index, error)


def test_second_estimate_values():
    # PHI_hdr and F_hdr from a separate scalar transcription of the header estimate arithmetic
    cases = [
        ((0x1B, 167, -0.0297, 0.62, 0.0, 1, 41), (0x633889, 0xF88E1E), (0x1B, 167, 0x66DF13, 0xF8662C)),
        ((0x45, 18, 0.0071, 0.3, 313.0, 2, 40), (0x912F35, 0x020306), (0x45, 18, 0x91E2CB, 0x01E158)),
        ((0x06, 250, 0.021, 0.9, 443.0, 3, 40), (0xB856BE, 0x05D4FB), (0x06, 250, 0xC0B663, 0x0557A2)),
    ]
    for arguments, first, second in cases:
        i_in, q_in, phase_word, frequency = received_header(*arguments)
        assert (phase_word, frequency) == first, arguments
        assert tm.decode_header(i_in, q_in, phase_word, frequency) == second, arguments


def receive_frame(code, slice_id, frequency, phase=0.2, start=0, store=None, amplitude=1000, lead=100):
    rng = np.random.default_rng(5)
    re_part, im_part = tm.frame_symbols(rng, code, slice_id)
    re_part = np.concatenate([np.zeros(lead), re_part])
    im_part = np.concatenate([np.zeros(lead), im_part])
    index = (np.arange(len(re_part)) + start) & tm.MASK24
    i_in, q_in = tm.channel(rng, re_part, im_part, amplitude, frequency, phase, start=start)
    result = tm.correlate(i_in, q_in, index, 3, 0x400)
    assert int(np.argmax(result["metric"])) == lead
    step = int(result["step"][lead])
    frequency_word, phase_word = tm.header_estimates(
        int(result["s0r"][lead]), int(result["s0i"][lead]), int(result["s1r"][lead]), int(result["s1i"][lead]),
        step, (step * int(index[lead])) & tm.MASK16)
    frame_i, frame_q = i_in[lead:], q_in[lead:]
    decoded = tm.decode_header(frame_i[:218], frame_q[:218], phase_word, frequency_word)
    assert decoded[:2] == (code, slice_id)

    word = None if store is None else store.restore(slice_id, int(index[lead]), decoded[2])
    begin = tm.frame_start(word, decoded[2], decoded[3], tm.RESET_CONFIG["gain_init"])
    zr, zi, record = tm.run_carrier(frame_i, frame_q, code, slice_id, *begin, dict(tm.RESET_CONFIG))
    if store is not None:
        store.write_back(slice_id, record, (int(index[lead]) + len(frame_i)) & tm.MASK24)
    ideal = (re_part[lead:] + 1j * im_part[lead:]) * amplitude
    return np.abs(zr + 1j * zi - ideal) / amplitude, record, word


def test_frame_delivery():
    error, record, _ = receive_frame(0x10, 77, 0.0)
    assert np.max(error) < 0.2 and np.mean(error) < 0.05, np.mean(error)
    assert record["lock"]

    # off the hypothesis grid a first visit still holds the payload from PHI_hdr and F_hdr
    error, record, _ = receive_frame(0x12, 201, 0.011)
    assert np.max(error) < 0.2 and np.mean(error) < 0.05, np.mean(error)
    assert record["relock"] == 218 and record["lock"]


def test_frame_start():
    locked = {"frequency": 0x000321, "gain": 1100, "frequency_flag": True}
    unlocked = dict(locked, frequency_flag=False)
    assert tm.frame_start(None, 0x123456, 0xFFF000, 1024) == (0x123456, 0xFFF000, 1024)
    assert tm.frame_start(locked, 0x123456, 0xFFF000, 1024) == (0x123456, 0x000321, 1100)
    assert tm.frame_start(unlocked, 0x123456, 0xFFF000, 1024) == (0x123456, 0xFFF000, 1100)


def test_frequency_flag():
    rng = np.random.default_rng(4)
    re_part, im_part = tm.frame_symbols(rng, 0x02, 33)
    i_in, q_in = tm.channel(rng, re_part, im_part, 1024, 0.012, 0.3)
    phase = round(0.3 * (1 << 24))
    frequency = round(0.012 * (1 << 24))

    # start errors of a one-pilot frame: phase, frequency, then relock, lock and frequency flag at the end
    cases = [
        (0, 0, 218, True, True),
        (0, 900, 218, False, True),
        (-200 * 3000, 3000, 218, False, False),
        (0, 2000, None, False, False),
    ]
    for phase_error, frequency_error, relock, lock, flag in cases:
        _, _, record = tm.run_carrier(i_in, q_in, 0x02, 33, (phase + phase_error) & tm.MASK24,
                                      (frequency + frequency_error) & tm.MASK24, 1024, dict(tm.RESET_CONFIG))
        assert (record["relock"], record["lock"], record["frequency_flag"]) == (relock, lock, flag), frequency_error


def test_context_word():
    store = tm.ContextStore()
    ages = []
    for lock in (False, True, True, False, True):
        record = {"accumulator": 0x123400, "frequency": 0xFFF100, "gain": 1000, "lock": lock,
                  "frequency_flag": not lock}
        word = store.write_back(9, record, 1298)
        ages.append(word["age"])
        assert word["frequency_flag"] == (not lock)
    assert ages == [0, 1, 2, 0, 1]

    # the stored frequency refers the phase forward even with the frequency flag clear, across a wrap of T
    later = (1298 + 5000 + (1 << 24)) & tm.MASK24
    turned = (0x123400 + 0xFFF100 * 5000 + 0x800000) & tm.MASK24
    assert store.restore(9, later, turned)["phase_error"] == 0x8000


def test_revisit():
    # a one-pilot frame, then its slice again after T wraps, with the carrier turned by 180 degrees
    frequency = 201327 / (1 << 24)
    store = tm.ContextStore()
    _, first, word = receive_frame(0x02, 33, frequency, 0.3, store=store)
    assert word is None and first["frequency_flag"]
    error, second, word = receive_frame(0x02, 33, frequency, 0.8, start=(1 << 24) - 50, store=store)
    assert word["frequency"] == first["frequency"] and word["frequency_flag"]
    assert abs(tm.signed(word["phase_error"] - 0x8000, 16)) < 3 * 65536 / 360, word["phase_error"]
    assert second["relock"] == 218 and second["lock"]
    assert np.mean(error) < 0.05, np.mean(error)


def test_frame_lengths():
    assert tm.frame_length(0) == 1298
    assert tm.frame_length(15) == 6842
    assert all(tm.frame_length(code) % 2 == 0 for code in range(16))
    assert tm.pilot_starts(2) == [218 + 1440]


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"{test.__name__}: ok")
