import argparse
import os
import sys
import traceback

os.environ["OMP_NUM_THREADS"] = "1"
os.environ["OPENBLAS_NUM_THREADS"] = "1"

import numpy as np

from rfdac_model import CELLS, STATE_LIMIT, Encoder

ORDERS = (4, 5, 6)
failures = []
verdicts = []


def verdict(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    verdicts.append(name)
    if not passed:
        failures.append(name)


def node_index(level, k):
    return (1 << level) - 1 + k


def make_encoder(levels, broken):
    return Encoder(levels, shape_sign=broken != "sign", update_forced=broken != "forced")


def run_bounded(encoder, counts, signs):
    worst = 0
    for count, sign in zip(counts, signs):
        encoder.encode(count, sign)
        worst = max(worst, max(map(abs, encoder.states())))
    return worst


def check_state_bound(broken):
    rng = np.random.default_rng(1)
    length = 200_000
    random_counts = rng.integers(0, 64, length).tolist()
    random_signs = rng.integers(0, 2, length).tolist()

    # random signs, then a long run of each sign
    run = 20_000
    high_counts = rng.integers(61, 64, 3 * run).tolist()
    high_signs = rng.integers(0, 2, run).tolist() + [0] * run + [1] * run

    for levels in ORDERS:
        for name, counts, signs in (("random counts", random_counts, random_signs),
                                    ("counts 61..63", high_counts, high_signs)):
            encoder = make_encoder(levels, broken)
            worst = run_bounded(encoder, counts, signs)
            updates = sum(encoder.updates)
            clamps = sum(encoder.clamps)
            forced = sum(encoder.forced)
            leaf_clamps = encoder.clamps[node_index(5, 31)]
            verdict(f"state bound, {name}, SECOND_ORDER_LEVELS={levels}",
                    worst <= STATE_LIMIT and updates > 0,
                    f"{len(counts)} samples, max |state| {worst}, "
                    f"max |unclamped state| {encoder.excursion}, "
                    f"clamp rate {clamps / updates:.2e} ({clamps} of {updates} updates, "
                    f"{leaf_clamps} in level 5 node 31, which is always forced), "
                    f"forced {forced / updates:.1%} of updates")


def check_signed_count_one(broken):
    signs = (0, 1, 1, 0)
    length = 10_000
    for levels in ORDERS:
        encoder = make_encoder(levels, broken)
        worst = 0
        for index in range(length):
            encoder.encode(1, signs[index % 4])
            worst = max(worst, abs(encoder.t_sum[0]))
        verdict(f"count 1 with signs +,-,-,+, SECOND_ORDER_LEVELS={levels}",
                worst <= 2 and encoder.updates[0] == length,
                f"max |running sum of t| at the root {worst} over {length} samples (limit 2)")


def check_forced_alternation(broken):
    node = node_index(4, 15)
    beats = 10_000
    for levels in ORDERS:
        for order in ((48, 16), (16, 48)):
            encoder = make_encoder(levels, broken)
            for beat in range(beats):
                for count in order:
                    encoder.encode(count, 0)
            updates = encoder.updates[node]
            mean = encoder.t_sum[node] / updates if updates else float("nan")
            others = [abs(encoder.t_sum[other] / encoder.updates[other])
                      for other in range(len(encoder.updates))
                      if other != node and encoder.updates[other] - encoder.forced[other] >= 1000]
            verdict(f"counts {order[0]}/{order[1]}, level 4 node 15, SECOND_ORDER_LEVELS={levels}",
                    updates == 2 * beats and abs(mean) <= 0.01,
                    f"mean t {mean:+.4f} over {updates} choices, {encoder.forced[node]} forced "
                    f"(limit 0.01); largest |mean t| of the other nodes with free choices "
                    f"{max(others, default=0.0):.4f} (1000 or more free choices)")


def selection_bits(cells):
    packed = np.frombuffer(b"".join(value.to_bytes(8, "little") for value in cells), dtype=np.uint8)
    return np.unpackbits(packed.reshape(-1, 8), axis=1, bitorder="little")[:, :CELLS]


def inband_power(errors, window, band):
    spectrum = np.abs(np.fft.rfft(errors * window, axis=0)) ** 2
    return spectrum[:band].sum(axis=0).mean()


def check_spectrum(broken):
    samples = 1 << 15
    band = samples // 16
    rng = np.random.default_rng(4)

    # sine of 60 unary steps in the lowest 1/8 of the band
    wave = 60.4 * np.sin(2 * np.pi * 127 * np.arange(samples) / samples)
    counts = np.minimum(63, np.rint(np.abs(wave))).astype(int)
    signs = (wave < 0).astype(int)
    polarity = (1 - 2 * signs)[:, None]

    # zero-mean mismatch, several draws
    mismatch = rng.standard_normal((CELLS, 16))
    mismatch -= mismatch.mean(axis=0)

    ranks = np.argsort(np.argsort(rng.random((samples, CELLS)), axis=1), axis=1)
    random_selection = (ranks < counts[:, None]).astype(float)
    if not np.array_equal(random_selection.sum(axis=1), counts):
        raise AssertionError("random selection does not match the counts")
    window = np.hanning(samples)[:, None]
    random_power = inband_power(polarity * (random_selection @ mismatch), window, band)

    for levels in ORDERS:
        encoder = make_encoder(levels, broken)
        cells = [encoder.encode(int(count), int(sign)) for count, sign in zip(counts, signs)]
        selection = selection_bits(cells).astype(float)
        if not np.array_equal(selection.sum(axis=1), counts):
            raise AssertionError("encoder selection does not match the counts")
        power = inband_power(polarity * (selection @ mismatch), window, band)
        ratio = 10 * np.log10(power / random_power)
        verdict(f"in-band array error, sine, SECOND_ORDER_LEVELS={levels}",
                np.isfinite(ratio) and ratio < 0,
                f"in-band error power {ratio:+.1f} dB against random selection "
                f"({samples} samples, lowest 1/8 of the band, 16 mismatch draws)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--broken", choices=("sign", "forced"),
                        help="shape s instead of t (sign), or freeze the state on forced choices (forced)")
    arguments = parser.parse_args()
    try:
        check_state_bound(arguments.broken)
        check_signed_count_one(arguments.broken)
        check_forced_alternation(arguments.broken)
        check_spectrum(arguments.broken)
    except Exception:
        traceback.print_exc()
        print("FAIL encoder checks did not complete")
        return 1
    if not verdicts:
        print("FAIL no encoder check ran")
        return 1
    if failures:
        print(f"FAIL {len(failures)} of {len(verdicts)} encoder checks")
        return 1
    print(f"PASS all {len(verdicts)} encoder checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
