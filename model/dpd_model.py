#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from operator import mul
from pathlib import Path

SAMPLES = 512
TAP_COUNT = 6
THRESHOLD_COUNT = 16
CANDIDATES = TAP_COUNT * THRESHOLD_COUNT
MAX_TERMS = 16
MAX_DELAY = 63

TABLE_FLOOR = 1 << 10  # power below this has no reliable phase
NORM_FLOOR = 1 << 22  # column norm 1/16 at LSB 2^-30
UNIT_PHASE = (1 << 16, 0)

# Inverse square root seeds for v[15:10] = 16..63, LSB 2^-15
INVSQRT_TABLE = (
    32268, 31332, 30474, 29682, 28949, 28268, 27632, 27038,
    26481, 25956, 25462, 24994, 24552, 24132, 23733, 23354,
    22992, 22646, 22315, 21999, 21695, 21404, 21124, 20855,
    20596, 20346, 20106, 19873, 19649, 19431, 19221, 19018,
    18821, 18630, 18444, 18264, 18090, 17920, 17755, 17594,
    17438, 17285, 17137, 16992, 16851, 16714, 16579, 16448,
)
TABLE_BASE = 16


# ROUNDING AND SATURATION

def rnd(x, shift):
    if shift >= 1:
        return (x + (1 << (shift - 1))) >> shift
    return x << -shift


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, x))


def ssat(x, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high, min(high, x))


def usat(x, bits):
    return max(0, min((1 << bits) - 1, x))


def accumulate(products):
    total = sum(products)
    if not -(1 << 43) <= total < (1 << 43):
        raise OverflowError(f"44-bit accumulator overflow: {total}")
    return total


def dot(first, second):
    return accumulate(map(mul, first, second))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# INVERSE SQUARE ROOT

def invsqrt(x):
    """Return (r1, e) with 1/sqrt(x * 2^-30) = r1 * 2^(e - 23)."""
    if not 1 <= x < (1 << 44):
        raise ValueError(f"invsqrt input out of range: {x}")
    lead = x.bit_length() - 1
    shift = 42 - lead
    if shift % 2:
        shift += 1
    v = ((x << shift) >> 28) & 0xFFFF
    r0 = INVSQRT_TABLE[(v >> 10) - TABLE_BASE]
    t = rnd(r0 * r0, 15)
    h = rnd(v * t, 14)
    g = 3 * (1 << 15) - h
    r1 = rnd(r0 * g, 14)
    return r1, shift // 2


# CONVERSION

def magnitude_and_phase(obs_i, obs_q):
    """Return m (LSB 2^-14) and the unit phase (ui, uq) (LSB 2^-16)."""
    p = obs_i * obs_i + obs_q * obs_q
    if p < TABLE_FLOOR:
        return 0, UNIT_PHASE
    r1, e = invsqrt(p)
    m = usat(rnd(p * r1, 39 - e), 16)
    ui = sat(rnd(obs_i * r1, 22 - e), 18)
    uq = sat(rnd(obs_q * r1, 22 - e), 18)
    return m, (ui, uq)


def rotate(tx_i, tx_q, phase):
    ui, uq = phase
    zi = sat(rnd(tx_i * ui + tx_q * uq, 17), 16)
    zq = sat(rnd(tx_q * ui - tx_i * uq, 17), 16)
    return zi, zq


def convert_sample(tx_i, tx_q, obs_i, obs_q):
    m, phase = magnitude_and_phase(obs_i, obs_q)
    return m, rotate(tx_i, tx_q, phase)


def convert_capture(samples):
    """samples: 512 tuples (tx_i, tx_q, obs_i, obs_q). Returns m, zi, zq."""
    m, zi, zq = [], [], []
    for sample in samples:
        magnitude, (rotated_i, rotated_q) = convert_sample(*sample)
        m.append(magnitude)
        zi.append(rotated_i)
        zq.append(rotated_q)
    return m, zi, zq


# CANDIDATES

def candidate_columns(m, taps, thresholds):
    columns = []
    for delay in taps:
        delayed = [0] * delay + m[:SAMPLES - delay]
        for beta in thresholds:
            columns.append([abs(value - beta) for value in delayed])
    return columns


# SELECTION

def correlate(column, ri, rq):
    return dot(column, ri), dot(column, rq)


def select_candidate(columns, ri, rq, masked):
    best_index = None
    best_energy = -1
    for index, column in enumerate(columns):
        ci, cq = correlate(column, ri, rq)
        if index in masked:
            continue
        energy = ci * ci + cq * cq
        if energy > best_energy:
            best_index, best_energy = index, energy
    return best_index


# ORTHOGONALIZATION

def project_column(q, w):
    return sat(rnd(dot(q, w), 16), 24)


def update_column(w, projection, q):
    return [ssat(rnd((wn << 18) - projection * qn, 18), 18) for wn, qn in zip(w, q)]


def orthogonalize(a, basis):
    """Two-sweep modified Gram-Schmidt of 2a against basis.

    Returns the final w, the stored projections R_ik and the norm X.
    """
    w = [2 * value for value in a]
    k = len(basis)
    if k == 0:
        return w, [], dot(w, w)

    first = [0] * k
    second = [0] * k
    first[0] = project_column(basis[0], w)
    norm = None
    for sweep, projections in ((1, first), (2, second)):
        for i in range(k):
            w = update_column(w, projections[i], basis[i])
            if i + 1 < k:
                projections[i + 1] = project_column(basis[i + 1], w)
            elif sweep == 1:
                second[0] = project_column(basis[0], w)
            else:
                norm = dot(w, w)
    stored = [sat(r1 + r2, 24) for r1, r2 in zip(first, second)]
    return w, stored, norm


# NORMALIZATION

def inverse_norm(norm):
    r1, e = invsqrt(norm)
    return sat(rnd(r1, 5 - e), 24)


def normalize(w, inverse):
    return [ssat(rnd(value * inverse, 16), 18) for value in w]


# RESIDUAL

def project_residual(q, ri, rq):
    return sat(rnd(dot(q, ri), 15), 24), sat(rnd(dot(q, rq), 15), 24)


def update_residual(residual, projection, q):
    return [sat(rnd((rn << 19) - projection * qn, 19), 16) for rn, qn in zip(residual, q)]


# BACK-SUBSTITUTION

def back_substitute(projections, factor, inverses):
    """Return the coefficients (cI, cQ) of the N finished terms, LSB 2^-14."""
    count = len(projections)
    coefficients = [None] * count
    for k in reversed(range(count)):
        parts = []
        for part in (0, 1):
            acc = projections[k][part] << 14
            for j in range(k + 1, count):
                acc = sat(acc - factor[k][j] * coefficients[j][part], 44)
            d = sat(rnd(acc, 14), 24)
            parts.append(sat(rnd(d * inverses[k], 20), 18))
        coefficients[k] = tuple(parts)
    return coefficients


# SOLVE

@dataclass
class Config:
    terms: int = 4
    taps: tuple = tuple(range(TAP_COUNT))
    thresholds: tuple = tuple(1024 * b for b in range(THRESHOLD_COUNT))

    def check(self):
        if not 1 <= self.terms <= MAX_TERMS:
            raise ValueError(f"term count {self.terms} outside 1..{MAX_TERMS}")
        if len(self.taps) != TAP_COUNT or not all(0 <= d <= MAX_DELAY for d in self.taps):
            raise ValueError(f"bad tap delays {self.taps}")
        if len(self.thresholds) != THRESHOLD_COUNT or not all(0 <= b < 1 << 16 for b in self.thresholds):
            raise ValueError(f"bad thresholds {self.thresholds}")

    def registers(self):
        """Values written to TERMS, TAP0..TAP5 and THRESH0..THRESH15."""
        return [self.terms, *self.taps, *self.thresholds]


@dataclass
class Term:
    index: int
    norm: int
    projections: list = field(default_factory=list)
    inverse: int = 0
    residual_projection: tuple = (0, 0)


@dataclass
class Solve:
    indices: list
    coefficients: list
    early_stop: bool
    terms: list  # every selected term, with the one that hit the norm floor


def solve(config, m, zi, zq):
    config.check()
    columns = candidate_columns(m, config.taps, config.thresholds)
    ri, rq = list(zi), list(zq)
    masked = set()
    basis = []
    terms = []
    early_stop = False

    for k in range(config.terms):
        index = select_candidate(columns, ri, rq, masked)
        masked.add(index)

        w, projections, norm = orthogonalize(columns[index], basis)
        term = Term(index, norm, projections)
        terms.append(term)
        if norm < NORM_FLOOR:
            early_stop = True
            break

        term.inverse = inverse_norm(norm)
        q = normalize(w, term.inverse)
        basis.append(q)
        term.residual_projection = project_residual(q, ri, rq)

        if k < config.terms - 1:
            ri = update_residual(ri, term.residual_projection[0], q)
            rq = update_residual(rq, term.residual_projection[1], q)

    finished = terms[:len(basis)]
    count = len(finished)
    factor = [[0] * count for _ in range(count)]
    for j, term in enumerate(finished):
        for i, value in enumerate(term.projections):
            factor[i][j] = value
    coefficients = back_substitute(
        [term.residual_projection for term in finished],
        factor,
        [term.inverse for term in finished],
    )
    return Solve([term.index for term in finished], coefficients, early_stop, terms)


# COEFFICIENT STREAM

def coefficient_beats(result, branch):
    """Beats (tdata, tlast, tuser) in output order, c_(N-1) first."""
    beats = []
    for k in reversed(range(len(result.coefficients))):
        ci, cq = result.coefficients[k]
        data = (result.indices[k] << 36) | ((cq & 0x3FFFF) << 18) | (ci & 0x3FFFF)
        beats.append((data, k == 0, branch))
    return beats


# CAPTURE FRAMING

def unpack_beat(data):
    return tuple(signed(data >> (16 * lane), 16) for lane in range(4))


def pack_beat(tx_i, tx_q, obs_i, obs_q):
    data = 0
    for lane, value in enumerate((tx_i, tx_q, obs_i, obs_q)):
        data |= (value & 0xFFFF) << (16 * lane)
    return data


@dataclass
class Capture:
    samples: list
    branch: int
    bad_capture: bool
    consumed: int  # beats accepted, up to and including the good capture's last


def frame_capture(beats):
    """Find the first good capture in a stream of (tdata, tlast, tuser) beats
    sent to an armed adapter. Returns None if the stream ends without one."""
    current = []
    dropping = False
    bad = False
    for position, (data, last, user) in enumerate(beats):
        if dropping:
            dropping = not last
            continue

        current.append((data, user))
        if len(current) == SAMPLES:
            if last:
                samples = [unpack_beat(word) for word, _ in current]
                return Capture(samples, current[0][1], bad, position + 1)
            bad = True
            dropping = True
            current = []
        elif last:
            bad = True
            current = []
    return None


# TOP

@dataclass
class Result:
    beats: list
    solve: Solve
    capture: Capture

    @property
    def early_stop(self):
        return self.solve.early_stop

    @property
    def bad_capture(self):
        return self.capture.bad_capture


def run(config, beats):
    capture = frame_capture(beats)
    if capture is None:
        raise ValueError("beat stream holds no good capture")
    m, zi, zq = convert_capture(capture.samples)
    result = solve(config, m, zi, zq)
    return Result(coefficient_beats(result, capture.branch), result, capture)


# CASE FILES

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(folder):
    folder = Path(folder)
    registers = read_hex(folder / "config.hex")
    config = Config(registers[0], tuple(registers[1:7]), tuple(registers[7:23]))
    beats = [(word & ((1 << 64) - 1), bool(word >> 64 & 1), word >> 65 & 1)
             for word in read_hex(folder / "beats.hex")]
    return config, beats


def beat_word(beat):
    data, last, user = beat
    return (user << 65) | (int(last) << 64) | data


def print_result(result):
    for k in reversed(range(len(result.solve.coefficients))):
        ci, cq = result.solve.coefficients[k]
        index = result.solve.indices[k]
        print(f"c{k:<2} index {index:2d} (tap {index // 16}, threshold {index % 16:2d}) "
              f"I {ci:7d} Q {cq:7d}  ({ci / 2**14:+.6f} {cq / 2**14:+.6f}j)")
    print(f"count {len(result.beats)} early_stop {int(result.early_stop)} "
          f"bad_capture {int(result.bad_capture)} branch {result.capture.branch}")


def main():
    parser = argparse.ArgumentParser(description="Run the adapter model on a case folder.")
    parser.add_argument("case", type=Path, help="folder with config.hex and beats.hex")
    parser.add_argument("--trace", action="store_true", help="print every selected term")
    args = parser.parse_args()

    config, beats = read_case(args.case)
    result = run(config, beats)
    if args.trace:
        for k, term in enumerate(result.solve.terms):
            print(f"term {k} index {term.index} norm {term.norm} inverse {term.inverse} "
                  f"p {term.residual_projection} R {term.projections}")
    print_result(result)

    expect = args.case / "expect.hex"
    if expect.exists():
        expected = read_hex(expect)
        got = [beat_word(beat) for beat in result.beats]
        if got != expected:
            print(f"MISMATCH against {expect}")
            return 1
        print(f"matches {expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
