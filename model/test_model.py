import filecmp
import math
import random
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import dpd_model as model  # noqa: E402

CASES = HERE.parent / "tests" / "cases"
FAULTS = "faults"  # hand-written bad inputs for the sign-off faults

# Newton error from the worst table seed (v = 1 against the midpoint 33/32 of
# entry 16), then the truncation of X to v and the roundings of t, h and r1.
SEED_ERROR = 1 - math.sqrt(32 / 33)
INVSQRT_BOUND = 1.5 * SEED_ERROR ** 2 + 2 ** -15 + 2.5 * 2 ** -16 + 2 ** -17


# INVERSE SQUARE ROOT

def invsqrt_error(x):
    r1, e = model.invsqrt(x)
    return r1 * 2.0 ** (e - 23) * math.sqrt(x * 2.0 ** -30) - 1


def test_invsqrt_table():
    for i in range(16, 64):
        assert model.INVSQRT_TABLE[i - 16] == round(2 ** 15 / math.sqrt((i + 0.5) / 16))


def test_invsqrt_error_bound():
    inputs = [(v << 28) >> shift for v in range(1 << 14, 1 << 16) for shift in (0, 1, 27, 28)]
    generator = random.Random(44)
    inputs += [generator.randrange(1, 1 << 44) for _ in range(20000)]
    inputs += [1, 2, 3, (1 << 44) - 1]
    worst = max(abs(invsqrt_error(x)) for x in inputs)
    assert worst <= INVSQRT_BOUND
    assert INVSQRT_BOUND < 4.3e-4


# CONVERSION

def test_conversion_unit_power():
    # p = 2^30: s = 12, e = 6, v = 2^14, r0 = 32268, t = 31776, h = 31776,
    # g = 66528, r1 = 131026, so m and u sit 3.5e-4 below their ideal values.
    assert model.invsqrt(1 << 30) == (131026, 6)
    assert model.magnitude_and_phase(-32768, 0) == (16378, (-65513, 0))
    assert model.convert_sample(16384, 0, -32768, 0) == (16378, (-8189, 0))


def test_conversion_table_floor():
    # p = 961 is below the floor, so u = (2^16, 0) and z is x at LSB 2^-14
    assert model.magnitude_and_phase(31, 0) == (0, (1 << 16, 0))
    assert model.convert_sample(3, -5, 31, 0) == (0, (2, -2))

    # p = 1024 is the smallest converted power: s = 32, e = 16, r1 = 131026
    assert model.magnitude_and_phase(32, 0) == (16, (65513, 0))


FULL_SCALE_RESULTS = {
    (32767, 32767): (23167, (23167, 0)),
    (-32768, -32768): (23168, (23168, 0)),
    (-32768, 0): (16378, (16378, 0)),
    (0, -32768): (16378, (16378, 0)),
}


def test_full_scale_corners():
    for (i, q), expected in FULL_SCALE_RESULTS.items():
        m, z = model.convert_sample(i, q, i, q)
        assert (m, z) == expected
        assert m < 1 << 16 and max(abs(part) for part in z) < 1 << 15


def test_full_scale_case_holds_corners():
    config, beats = model.read_case(CASES / "fullscale")
    samples = [model.unpack_beat(data) for data, _, _ in beats]
    corners = {sample[:2] for sample in samples if sample[:2] == sample[2:]}
    assert set(FULL_SCALE_RESULTS) <= corners


# SOLVE

def test_recovers_known_candidates():
    # A linear memory filter on m: candidates 0, 16 and 64 are m(n), m(n-1) and m(n-5).
    # The candidate columns are too coherent for OMP to recover an arbitrary triple.
    generator = random.Random(3)
    m = [generator.randrange(0, 16384) for _ in range(model.SAMPLES)]
    config = model.Config(3, (0, 1, 2, 3, 5, 8), tuple(1024 * b for b in range(16)))
    columns = model.candidate_columns(m, config.taps, config.thresholds)
    truth = {0: 0.9 + 0.05j, 16: 0.2 - 0.1j, 64: -0.1j}

    z = [sum(c * columns[j][n] for j, c in truth.items()) for n in range(model.SAMPLES)]
    zi = [round(value.real) for value in z]
    zq = [round(value.imag) for value in z]
    result = model.solve(config, m, zi, zq)

    assert result.indices == [0, 16, 64]
    assert not result.early_stop
    for index, (ci, cq) in zip(result.indices, result.coefficients):
        assert abs(complex(ci, cq) - truth[index] * 2 ** 14) <= 2


def test_zero_column_stops_early():
    config = model.Config(4, (0, 1, 2, 3, 5, 8), (0,) * 16)
    result = model.solve(config, [0] * model.SAMPLES, [100] * model.SAMPLES, [0] * model.SAMPLES)
    assert result.early_stop and result.indices == [] and result.terms[0].index == 0


# CAPTURE FRAMING

def beats_of(count, branch, last_at):
    return [(n, n + 1 == last_at, branch) for n in range(count)]


def test_framing_drops_bad_captures():
    stream = beats_of(300, 0, 300) + beats_of(520, 0, 520) + beats_of(512, 1, 512)
    capture = model.frame_capture(stream)
    assert capture.bad_capture and capture.branch == 1 and capture.consumed == len(stream)

    assert model.frame_capture(beats_of(511, 0, 511)) is None
    assert model.frame_capture(beats_of(1025, 1, 1025)) is None
    good = model.frame_capture(beats_of(512, 1, 512))
    assert not good.bad_capture and good.consumed == 512


# GENERATED CASES

def test_cases_reproducible(tmp_path):
    subprocess.run([sys.executable, str(HERE / "gen_cases.py"), "--out", str(tmp_path), "--quiet"],
                   check=True)
    names = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*")
                       if path.is_file() and path.relative_to(CASES).parts[0] != FAULTS)
    assert names == committed
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES, [str(name) for name in names],
                                               shallow=False)
    assert mismatch == [] and errors == []


@pytest.mark.parametrize("name", sorted(path.name for path in CASES.iterdir()
                                         if path.is_dir() and path.name != FAULTS))
def test_case_expectation(name):
    config, beats = model.read_case(CASES / name)
    result = model.run(config, beats)
    expected = model.read_hex(CASES / name / "expect.hex")
    meta = model.read_hex(CASES / name / "meta.hex")
    assert [model.beat_word(beat) for beat in result.beats] == expected
    assert meta == [len(beats), len(expected), int(result.early_stop), int(result.bad_capture)]
