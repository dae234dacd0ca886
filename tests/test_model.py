# Reference model checks

import pathlib
import subprocess
import sys

import numpy as np
import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import channel
import gen_cases
from chest_model import (
    COSINE, DEFAULTS, POINTS, SCHEDULE_FWD1, SCHEDULE_FWD2, SCHEDULE_INV,
    Estimator, FloatEstimator, Settings, scatter_bitrev,
)
import field_sync
from field_sync import LAMBDA, pn_sequence, reference, template

TAIL_WINDOW = 0xA008_0300
NO_MASKS = {"MASK0": 0x0000_0001, "MASK1": 0x0000_0001}


def decibels(ratio):
    return 10 * np.log10(ratio)


def report(text):
    print(f"  {text}", flush=True)


def run_transform(values, schedule, inverse):
    estimator = Estimator(np.zeros(POINTS))
    re = scatter_bitrev(np.real(values).astype(np.int64))
    im = scatter_bitrev(np.imag(values).astype(np.int64))
    out_re, out_im = estimator.transform(re, im, schedule, inverse)
    return out_re + 1j * out_im, estimator.overflow


def floor_db(trace):
    return decibels(trace["mean"] / abs(trace["h"][0]) ** 2)


# Arithmetic units

def test_twiddle_table():
    exact = 16384 * np.cos(2 * np.pi * np.arange(257) / POINTS)
    assert COSINE[0] == 16384 and COSINE[256] == 0
    assert np.all(np.abs(COSINE - exact) <= 0.5)
    assert np.all(np.abs(np.abs(exact - np.floor(exact)) - 0.5) > 1e-6)


@pytest.mark.parametrize("schedule, inverse, amplitude", [
    (SCHEDULE_FWD1, False, 2048),
    (SCHEDULE_INV, True, 32768),
])
def test_transform_matches_fft(schedule, inverse, amplitude):
    rng = np.random.default_rng(5)
    halvings = bin(schedule).count("1")
    errors = []
    for _ in range(8):
        values = rng.integers(-amplitude, amplitude, POINTS) + 1j * rng.integers(-amplitude, amplitude, POINTS)
        result, overflow = run_transform(values, schedule, inverse)
        exact = (np.fft.ifft(values) * POINTS if inverse else np.fft.fft(values)) / 2 ** halvings
        errors.append(np.abs(result - exact))
        assert not overflow
    errors = np.array(errors)
    rms = np.sqrt(np.mean(errors ** 2))
    report(f"schedule {schedule:#05x}: max error {errors.max():.2f}, rms {rms:.2f} LSB")
    assert errors.max() < 6 and rms < 1.5


def test_forward_without_shift_on_sparse_response():
    values = np.zeros(POINTS, dtype=complex)
    values[[0, 20, 150, 992]] = [1500 - 700j, -300 + 410j, 90 + 120j, 260 - 380j]
    result, overflow = run_transform(values, SCHEDULE_FWD2, False)
    error = np.abs(result - np.fft.fft(values))
    report(f"FWD2 on four taps: max error {error.max():.2f} LSB")
    assert not overflow and error.max() < 4


def test_flat_spectrum_gives_single_tap():
    result, _ = run_transform(np.full(POINTS, 8192), SCHEDULE_INV, True)
    expected = np.zeros(POINTS)
    expected[0] = 8192
    assert np.array_equal(result, expected)


def test_reciprocal():
    estimator = Estimator(np.zeros(POINTS))
    assert estimator.reciprocal(2048, 0, 0) == (8192, 0)
    assert estimator.reciprocal(0, 0, 0) == (0, 0)
    assert estimator.reciprocal(0, 2048, 0) == (0, -8192)
    assert not estimator.overflow


def test_saturation_sets_flag():
    estimator = Estimator(np.zeros(POINTS))
    clamped = estimator.sat(np.array([40000, -40000, 5]), 16)
    assert list(clamped) == [32767, -32768, 5]
    assert estimator.overflow


# Field sync and reference

def test_pn_sequences():
    # First 16 bits of each sequence as quoted from ATSC A/53 Part 2, section 5.3.2
    pn511 = pn_sequence([9, 7, 6, 4, 3, 1, 0], "010000000", 511)
    pn63 = pn_sequence([6, 1, 0], "100111", 63)
    assert "".join(map(str, pn511[:16])) == "0000000101111111"
    assert "".join(map(str, pn63[:16])) == "1110010010110111"
    assert sum(pn511) == 256 and sum(pn63) == 32
    assert len(template()) == 832


def test_field_sync_figures():
    # These figures of ATSC Digital Television Standard Part 2, section 5.3.2, Data Field Sync,
    # come from published quotations of it and have not been checked against its own text.
    assert field_sync.PN511_POLYNOMIAL == [9, 7, 6, 4, 3, 1, 0]
    assert field_sync.PN511_PRELOAD == "010000000"
    assert field_sync.PN63_POLYNOMIAL == [6, 1, 0]
    assert field_sync.PN63_PRELOAD == "100111"

    # Compare the first symbols of each part
    figures = [
        ("segment sync", 0, "1001"),
        ("PN511", 4, "0000 0001 0111 1111 1100 1010"),
        ("first PN63", 515, "1110 0100 1011 0111 0110 0110"),
        ("middle PN63", 578, "1110 0100 1011 0111 0110 0110"),
        ("last PN63", 641, "1110 0100 1011 0111 0110 0110"),
        ("8-VSB mode", 704, "0000 1010 0101 1111 0101 1010"),
    ]
    symbols = template()
    inverted = template(inverted=True)
    for name, start, bits in figures:
        bits = bits.replace(" ", "")
        expected = np.array([5 if bit == "1" else -5 for bit in bits])
        found = symbols[start:start + len(bits)]
        report(f"{name} at {start}: {len(bits)} symbols, "
               f"{np.count_nonzero(found != expected)} differ")
        assert np.array_equal(found, expected)
        if name == "middle PN63":
            assert np.array_equal(inverted[start:start + len(bits)], -expected)
        else:
            assert np.array_equal(inverted[start:start + len(bits)], expected)

    # Check that reserved symbols stay zero
    assert not np.any(symbols[728:])


def test_reference_fits_and_unit_channel():
    ref = reference()
    bound = 2 ** 21 / (2 * np.sqrt(LAMBDA))
    report(f"lambda {LAMBDA}, scale 2^21, |R| bound {bound:.0f}, largest component "
           f"{max(np.abs(ref.real).max(), np.abs(ref.imag).max()):.0f}")
    assert bound <= 32767

    # Pass the template through a unit channel
    symbols = template() * 256
    estimator = Estimator(ref)
    _, _, overflow, trace = estimator.run_field(symbols, np.zeros(832), Settings())
    report(f"unit channel: h[0] = {trace['h'][0]}")
    assert abs(trace["h"][0] - 2048) < 0.05 * 2048
    assert not overflow


# Design review checks

def two_path_figures(registers, field):
    settings = Settings(registers)
    estimator = Estimator(reference(settings))
    rng = np.random.default_rng(11 + field)
    sym_i, sym_q = channel.receive(field % 2 == 1, channel.TWO_PATH, rng)
    _, _, overflow, trace = estimator.run_field(sym_i, sym_q, settings)
    paths = channel.channel_taps(channel.TWO_PATH)
    spurs = [(path + offset) % POINTS for path in paths for offset in (63, -63)]
    main = abs(trace["h"][0]) ** 2
    spur_db = decibels(max(abs(trace["h"][n]) ** 2 for n in spurs) / main)
    return trace, spurs, spur_db, overflow


def test_r1_both_parities_two_path():
    for field in range(4):
        trace, spurs, spur_db, overflow = two_path_figures({}, field)
        report(f"field {field}: floor {floor_db(trace):.1f} dB, largest at +-63 {spur_db:.1f} dB, "
               f"kept {np.flatnonzero(trace['keep']).tolist()}")
        assert not any(trace["keep"][spurs])
        assert spur_db < -30
        assert floor_db(trace) < -40
        assert {0, 20} <= set(np.flatnonzero(trace["keep"]).tolist())
        assert not overflow


def test_r1_fault_shows_without_masks():
    trace, _, spur_db, _ = two_path_figures(NO_MASKS, 1)
    report(f"without masks, inverted field: floor {floor_db(trace):.1f} dB, largest at +-63 {spur_db:.1f} dB")
    assert spur_db > -30
    assert floor_db(trace) > -40


def test_r3_pre_echo_outside_window():
    rng = np.random.default_rng(12)
    echo_free = channel.receive(False, [], rng)
    with_echo = channel.receive(False, channel.PRE_ECHO, rng)
    floors = {}
    for name, (sym_i, sym_q) in (("echo-free", echo_free), ("pre-echo", with_echo)):
        _, _, _, trace = Estimator(reference()).run_field(sym_i, sym_q, Settings())
        floors[name] = floor_db(trace)
    _, _, _, trace = Estimator(reference()).run_field(*with_echo, Settings())
    _, _, _, tail = Estimator(reference()).run_field(*with_echo, Settings({"NOISE": TAIL_WINDOW}))

    # Compare the window with every tap away from the two paths
    power = np.abs(trace["h"]) ** 2
    away = np.ones(POINTS, dtype=bool)
    for path in channel.channel_taps(channel.PRE_ECHO):
        away[(path + np.arange(-3, 4)) % POINTS] = False
    away_db = decibels(power[away].mean() / power[0])
    report(f"floor echo-free {floors['echo-free']:.1f} dB, with pre-echo {floors['pre-echo']:.1f} dB, "
           f"off-path mean {away_db:.1f} dB, tail window {floor_db(tail):.1f} dB")
    assert abs(floors["pre-echo"] - away_db) < 1
    assert trace["keep"][POINTS - 32]
    assert floor_db(tail) > floors["pre-echo"] + 6


def test_r6_fixed_against_float():
    fields = gen_cases.multipath_fields(4)
    estimator = Estimator(reference())
    floating = FloatEstimator(reference(exact=True))
    registers = dict(DEFAULTS)
    for field, ((sym_i, sym_q), write) in enumerate(zip(fields, [("AVG", 0), ("AVG", 2), None, None])):
        if write:
            registers[write[0]] = write[1]
        settings = Settings(registers)
        tap_re, tap_im, overflow, trace = estimator.run_field(sym_i, sym_q, settings)
        exact, exact_trace = floating.run_field(sym_i, sym_q, settings)
        error = np.abs(tap_re + 1j * tap_im - exact)
        error_db = 20 * np.log10(error.max() / abs(exact[0]))
        report(f"field {field}: max tap error {error_db:.1f} dB below the main tap ({error.max():.1f} LSB)")
        assert np.array_equal(trace["keep"], exact_trace["keep"])
        assert error_db < -48
        assert not overflow


@pytest.mark.parametrize("scale, steps", [(6, ["FWD2", "multiply"])])
def test_r6_low_threshold_saturates(scale, steps):
    sym_i, sym_q = gen_cases.multipath_fields(1)[0]
    settings = Settings({"NOISE": DEFAULTS["NOISE"] & 0x00FF_FFFF, "SCALE": scale})
    _, _, overflow, trace = Estimator(reference()).run_field(sym_i, sym_q, settings)
    report(f"threshold 0, reference shift {scale}: saturated in {', '.join(trace['saturated'])}")
    assert trace["keep"].all()
    assert overflow
    assert trace["saturated"] == steps


# Four-lane bank mapping

def test_four_lane_mapping_and_its_faults():
    script = REPOSITORY / "model" / "check_mapping.py"
    for fault in [None, "stage3-b5", "position-bank"]:
        arguments = [sys.executable, str(script)] + (["--fault", fault] if fault else [])
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=60)
        last = result.stdout.strip().splitlines()[-1]
        report(f"{fault or 'mapping'}: exit {result.returncode}, {last[:100]}")
        if fault:
            assert result.returncode == 1 and last.startswith("check_mapping: FAIL")
        else:
            assert result.returncode == 0 and last.startswith("check_mapping: PASS, 10 stages x 128 cycles")


# Committed cases

def test_cases_match_model(tmp_path):
    committed = REPOSITORY / "tests" / "cases"
    for name, (files, saturated) in gen_cases.build_cases().items():
        for filename, text in files.items():
            assert (committed / name / filename).read_text() == text, f"{name}/{filename} is stale"
        report(f"{name}: {len(saturated)} fields match")


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    return [int(line, 16) for line in lines[1:]]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def complex_words(words):
    return np.array([complex(signed(word, 16), signed(word >> 16, 16)) for word in words])


@pytest.mark.parametrize("name", ["workload", "multipath", "saturate", "refmul"])
def test_case_files_replay(name):
    folder = REPOSITORY / "tests" / "cases" / name
    ref = complex_words(read_hex(folder / "ref.hex"))
    assert len(ref) == POINTS
    if (folder / "ref_update.hex").exists():
        ref[gen_cases.REF_UPDATE_BINS[2:]] = complex_words(read_hex(folder / "ref_update.hex"))[2:]

    # Apply the settings up to the end marker
    regs = read_hex(folder / "regs.hex")
    registers = {}
    names = {address: key for key, address in gen_cases.ADDRESS.items()}
    for address, data in zip(regs[0::2], regs[1::2]):
        if address == gen_cases.END_OF_LIST:
            break
        registers[names[address]] = data
    assert sorted(registers) == sorted(gen_cases.SETTING_NAMES)

    writes = read_hex(folder / "fieldregs.hex")
    symbols = read_hex(folder / "sym.hex")
    taps = read_hex(folder / "taps.hex")
    expect = read_hex(folder / "expect.hex")
    fields = len(expect)
    assert len(writes) == 2 * fields and len(symbols) == 832 * fields and len(taps) == POINTS * fields

    # Replay every field from the files alone
    estimator = Estimator(ref)
    for field in range(fields):
        address, data = writes[2 * field], writes[2 * field + 1]
        if address:
            registers[names[address]] = data
        words = symbols[832 * field:832 * (field + 1)]
        sym_i = [signed(word, 12) for word in words]
        sym_q = [signed(word >> 12, 12) for word in words]
        tap_re, tap_im, overflow, _ = estimator.run_field(sym_i, sym_q, Settings(registers))
        got = [gen_cases.word(re, im) for re, im in zip(tap_re, tap_im)]
        assert got == taps[POINTS * field:POINTS * (field + 1)]
        assert expect[field] == int(overflow)
    report(f"{name}: {fields} fields replayed from the files")


def test_refmul_update_changes_taps():
    files, _ = gen_cases.build_cases()["refmul"]
    ref = reference()
    update = complex_words(read_hex(REPOSITORY / "tests" / "cases" / "refmul" / "ref_update.hex"))
    sym_i, sym_q = gen_cases.multipath_fields(1)[0]

    # Check that both the old bins 0 and 1 and the new bins 1022 and 1023 matter
    every_bin_new = np.array(ref)
    every_bin_new[gen_cases.REF_UPDATE_BINS] = update
    for variant in (ref, every_bin_new):
        tap_re, tap_im, _, _ = Estimator(variant).run_field(sym_i, sym_q, Settings())
        taps = gen_cases.hex_lines([gen_cases.word(re, im) for re, im in zip(tap_re, tap_im)], 8)
        assert files["taps.hex"] != taps


@pytest.mark.xfail(strict=True, reason="listed miss: any echo raises the floor through the mask edges, "
                   "so the review's 1 dB bound against the echo-free run does not hold (6.9 dB measured)")
def test_r3_floor_as_in_review():
    rng = np.random.default_rng(12)
    echo_free = channel.receive(False, [], rng)
    with_echo = channel.receive(False, channel.PRE_ECHO, rng)
    floors = []
    for sym_i, sym_q in (echo_free, with_echo):
        _, _, _, trace = Estimator(reference()).run_field(sym_i, sym_q, Settings())
        floors.append(floor_db(trace))
    report(f"floor echo-free {floors[0]:.1f} dB, with pre-echo {floors[1]:.1f} dB")
    assert abs(floors[1] - floors[0]) < 1
