#!/usr/bin/env python3
import argparse
import math
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
PRBS = 4
SLOT = 7
NID = 0x2B5
SEED = -1234
KP = 0x10
KI = 0x1C
NLANES = 3
CORDIC_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def run_model(model, build):
    build.mkdir(parents=True, exist_ok=True)
    sources = [str(model), str(ROOT / "tb/model/dpc_model_dump.sv")]
    subprocess.run(["verilator", "--binary", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", "dpc_model_dump", "-Mdir", str(build)] + sources,
                   check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(build / "Vdpc_model_dump")], check=True, capture_output=True, text=True)
    records = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0].isupper() and not line.startswith("-"):
            records.setdefault(words[0], []).append(words[1:])
    return records


def round_half_away(value):
    return int(math.floor(value + 0.5)) if value >= 0 else -int(math.floor(-value + 0.5))


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def gold(c_init, length):
    # TS 38.211, section 5.2.1
    nc = 1600
    x1 = np.zeros(nc + length + 31, dtype=np.uint8)
    x2 = np.zeros(nc + length + 31, dtype=np.uint8)
    x1[0] = 1
    x2[:31] = [(c_init >> i) & 1 for i in range(31)]
    for n in range(nc + length):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return (x1[nc:nc + length] + x2[nc:nc + length]) % 2


def c_init(slot, symbol, nid):
    return (2 ** 17 * (14 * slot + symbol + 1) * (2 * nid + 1) + 2 * nid) % 2 ** 31


def cordic(p_i, p_q):
    shift = max(n for n in range(18) if all(-(1 << 34) <= v << n < (1 << 34) for v in (p_i, p_q)))
    x0, y0 = (p_i << shift) >> 17, (p_q << shift) >> 17
    x, y, angle = (-x0, -y0, 32768) if x0 < 0 else (x0, y0, 0)
    for i, step in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y, angle = wrap(x + (y >> i), 21), wrap(y - (x >> i), 21), angle + step
        else:
            x, y, angle = wrap(x - (y >> i), 21), wrap(y + (x >> i), 21), angle - step
    return wrap(angle, 16)


def pattern(symbol, subcarrier, antenna, component):
    index = ((symbol * 4096 + subcarrier) * 4 + antenna) * 2 + component
    return (index * 40503 + 12345) % 16381 - 8190


def slot_model(cosine, sine):
    hypotheses = 3 * NLANES
    ramps = [(2 * d - hypotheses + 1) * 896 for d in range(hypotheses)]
    subcarriers = 12 * PRBS
    theta, frequency, ramp = 0, (SEED * 256) % 2 ** 24, 0
    sb, ce = [], []
    sums = np.zeros((hypotheses, 4, 2, 2), dtype=np.int64)
    for symbol in range(12):
        theta = (theta + frequency) % 2 ** 24
        dmrs = symbol in (2, 11)
        m = int(symbol == 11)
        pilots = gold(c_init(SLOT, symbol, NID), subcarriers) if dmrs else None
        group_sums = np.zeros((4, 2), dtype=np.int64)
        for k in range(subcarriers):
            for a in range(4):
                y_i, y_q = pattern(symbol, k, a, 0), pattern(symbol, k, a, 1)
                address = ((theta + k * ramp) % 2 ** 24) >> 14
                c, s = cosine[address], sine[address]
                x_i = saturate((y_i * c + y_q * s + 1024) >> 11, 16)
                x_q = saturate((y_q * c - y_i * s + 1024) >> 11, 16)
                sb.append((symbol, k, a, x_i, x_q))
                if dmrs and k % 2 == 0:
                    p_i, p_q = 1 - 2 * int(pilots[k]), 1 - 2 * int(pilots[k + 1])
                    z_i, z_q = x_i * p_i + x_q * p_q, x_q * p_i - x_i * p_q
                    for d, h in enumerate(ramps):
                        phase = ((k * h) % 2 ** 24) >> 14
                        sums[d, a, m, 0] = wrap(int(sums[d, a, m, 0]) + ((z_i * cosine[phase] + z_q * sine[phase]) >> 13), 26)
                        sums[d, a, m, 1] = wrap(int(sums[d, a, m, 1]) + ((z_q * cosine[phase] - z_i * sine[phase]) >> 13), 26)
                    group_sums[a] += (z_i, z_q)
                if dmrs and a == 3 and (k % 48 == 47 or k == subcarriers - 1):
                    for b in range(4):
                        ce.append((m, k // 48, b, *(saturate((int(v) * 965 + 16384) >> 15, 16) for v in group_sums[b])))
                    group_sums[:] = 0
    energies = np.zeros((hypotheses, 3), dtype=np.int64)
    for d in range(hypotheses):
        for j in range(3):
            for a in range(4):
                s0_i, s0_q, s1_i, s1_q = (int(v) for v in (sums[d, a, 0, 0], sums[d, a, 0, 1], sums[d, a, 1, 0], sums[d, a, 1, 1]))
                r_i, r_q = [(s1_i - (s1_q >> 2), s1_q + (s1_i >> 2)), (s1_i, s1_q), (s1_i + (s1_q >> 2), s1_q - (s1_i >> 2))][j]
                u_i, u_q = saturate((s0_i + r_i) >> 11, 14), saturate((s0_q + r_q) >> 11, 14)
                energies[d, j] += u_i * u_i + u_q * u_q
    peak = int(np.argmax(energies.reshape(-1)))
    peak_delay, peak_point = divmod(peak, 3)
    q = [[[saturate(int(sums[peak_delay, a, m, c]) >> 10, 16) for c in range(2)] for m in range(2)] for a in range(4)]
    p_i = sum(q[a][1][0] * q[a][0][0] + q[a][1][1] * q[a][0][1] for a in range(4))
    p_q = sum(q[a][1][1] * q[a][0][0] - q[a][1][0] * q[a][0][1] for a in range(4))
    alpha = cordic(p_i, p_q)
    frequency = (frequency + alpha * KI) % 2 ** 24
    delta = (alpha * KP) % 2 ** 24
    ramp = (ramp + max(-448, min(448, ramps[peak_delay] >> 2))) % 2 ** 24
    for symbol in (12, 13):
        theta = (theta + frequency + (delta if symbol == 12 else 0)) % 2 ** 24
        for k in range(subcarriers):
            for a in range(4):
                y_i, y_q = pattern(symbol, k, a, 0), pattern(symbol, k, a, 1)
                address = ((theta + k * ramp) % 2 ** 24) >> 14
                c, s = cosine[address], sine[address]
                sb.append((symbol, k, a, saturate((y_i * c + y_q * s + 1024) >> 11, 16),
                           saturate((y_q * c - y_i * s + 1024) >> 11, 16)))
    loop = (peak_delay, peak_point, alpha, frequency, ramp, delta)
    return sb, ce, sums, energies, loop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=str(ROOT / "tb/model/dpc_model_pkg.sv"))
    parser.add_argument("--build", default=str(ROOT / "build/model_check"))
    arguments = parser.parse_args()
    records = run_model(pathlib.Path(arguments.model), pathlib.Path(arguments.build))
    failures = []

    def compare(name, got, expected):
        if isinstance(got, list) and isinstance(expected, list) and got != expected:
            index = next((i for i, (a, b) in enumerate(zip(got, expected)) if a != b), min(len(got), len(expected)))
            failures.append(f"{name}: {len(got)} from the model, {len(expected)} expected, first difference at "
                            f"{index}: {got[index:index + 1]} against {expected[index:index + 1]}")
        elif got != expected:
            failures.append(f"{name}: model {got}, expected {expected}")

    angles = 2 * np.pi * np.arange(1024) / 1024
    cosine = [round_half_away(v) for v in 2047 * np.cos(angles)]
    sine = [round_half_away(v) for v in 2047 * np.sin(angles)]
    table = records.get("TABLE", [])
    compare("table entries", len(table), 1024)
    for a, c, s in table:
        compare(f"table {a}", (int(c), int(s)), (cosine[int(a)], sine[int(a)]))

    for slot, symbol, nid, bits in records.get("GOLD", []):
        expected = "".join(str(b) for b in gold(c_init(int(slot), int(symbol), int(nid)), 64))
        compare(f"Gold slot {slot} symbol {symbol} N_ID {nid}", bits, expected)
    compare("Gold sequences", len(records.get("GOLD", [])), 4)

    checked_angles = 0
    for p_i, p_q, alpha in records.get("CORDIC", []):
        p_i, p_q, alpha = int(p_i), int(p_q), int(alpha)
        compare(f"CORDIC ({p_i}, {p_q})", alpha, cordic(p_i, p_q))
        # Inputs that stay small after the largest shift lose the last steps to truncation
        if max(abs(p_i), abs(p_q)) >= 1 << 12:
            exact = math.atan2(p_q, p_i) / (2 * math.pi) * 65536
            if abs(wrap(round(exact) - alpha, 16)) > 4:
                failures.append(f"CORDIC ({p_i}, {p_q}): {alpha} is far from atan2 {exact:.1f}")
            checked_angles += 1
    compare("CORDIC vectors", len(records.get("CORDIC", [])), 24)
    if checked_angles < 16:
        failures.append(f"only {checked_angles} CORDIC angles compared with atan2")

    sb, ce, sums, energies, loop = slot_model(cosine, sine)
    compare("sb_ values", [tuple(int(v) for v in r) for r in records.get("SB", [])], sb)
    compare("ce_ values", [tuple(int(v) for v in r) for r in records.get("CE", [])], ce)
    for d, a, m, s_i, s_q in records.get("SUM", []):
        compare(f"S[{d}][{a}][{m}]", (int(s_i), int(s_q)), tuple(int(v) for v in sums[int(d), int(a), int(m)]))
    compare("correlator sums", len(records.get("SUM", [])), sums.shape[0] * 8)
    for d, j, energy in records.get("ENERGY", []):
        compare(f"E[{d}][{j}]", int(energy), int(energies[int(d), int(j)]))
    compare("energies", len(records.get("ENERGY", [])), energies.size)
    compare("loop update", [tuple(int(v) for v in r) for r in records.get("LOOP", [])], [loop])

    for failure in failures[:20]:
        print("MISMATCH", failure)
    print(f"{len(sb)} REs, {len(ce)} estimates, {len(table)} table entries, {checked_angles} angles, loop {loop}")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
