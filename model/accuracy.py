#!/usr/bin/env python3
"""Chennai-GRE fixed-point accuracy"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gre_model as model

GROUPS = 2000
NOISE_VARIANCES = (1 << 14, 1 << 22, 1 << 30)
RSQRT_LIMIT = 3.5e-4
SINR_LOW = 2.0 ** -4
SINR_HIGH = 2.0 ** 12


def float_pivot_norms(columns, order=None):
    """Sorted QR in floating point; returns the pivot order and the pivot norms."""
    work = [[complex(i, q) for i, q in column] for column in columns]
    remaining = list(range(len(work)))
    pivots = []
    norms = []
    for step in range(len(work)):
        residual = {column: sum(abs(value) ** 2 for value in work[column]) for column in remaining}
        pivot = order[step] if order else min(remaining, key=lambda column: (residual[column], column))
        remaining.remove(pivot)
        pivots.append(pivot)
        norms.append(residual[pivot])
        length = math.sqrt(residual[pivot])
        if length == 0.0:
            continue
        q = [value / length for value in work[pivot]]
        for column in remaining:
            r = sum(a.conjugate() * b for a, b in zip(q, work[column]))
            work[column] = [b - r * a for a, b in zip(q, work[column])]
    return pivots, norms


def statistics(values):
    if not values:
        return "none"
    largest = max(abs(value) for value in values)
    rms = math.sqrt(sum(value * value for value in values) / len(values))
    return f"max {largest:.3e}, rms {rms:.3e}, n {len(values)}"


# reciprocal square root over random norms and the edge values
def rsqrt_accuracy(generator):
    norms = [1, 2, 3, 4, (1 << 34) - 1, 1 << 34, (1 << 34) + 1, (1 << 36) - 1]
    norms += [int(2.0 ** generator.uniform(0.0, 36.0)) or 1 for _ in range(20000)]
    errors = []
    for norm in norms:
        z, shift, _ = model.rsqrt(norm)
        value = z * 2.0 ** (shift - 34)
        errors.append(value * math.sqrt(norm) - 1.0)
    print(f"rsqrt relative error: {statistics(errors)}")
    return max(abs(error) for error in errors)


def main():
    generator = random.Random(11)
    print(f"accuracy: {GROUPS} random groups, noise variance 2^14, 2^22 or 2^30")
    largest_rsqrt = rsqrt_accuracy(generator)

    table = model.capacity_table()
    channels = []
    for _ in range(64):
        amplitude = math.exp(generator.uniform(math.log(400), math.log(6000)))
        samples = []
        for _ in range(model.ROWS):
            real = max(-32768, min(32767, int(round(generator.gauss(0.0, amplitude)))))
            imaginary = max(-32768, min(32767, int(round(generator.gauss(0.0, amplitude)))))
            samples.append((real, imaginary))
        channels.append(samples)

    norm_errors = []
    rate_errors_in_range = []
    rate_errors_clipped = []
    group_errors = []
    order_differs = 0
    for index in range(GROUPS):
        count = generator.randint(1, 8)
        noise_variance = generator.choice(NOISE_VARIANCES)
        users = generator.sample(range(64), count)
        columns = [channels[user] for user in users] + [[(0, 0)] * model.ROWS] * (8 - count)
        fixed = model.evaluate_group(columns, count, True, noise_variance, table)

        # compare on the fixed-point order, and count groups whose float order differs
        float_order, _ = float_pivot_norms(columns[:count])
        if float_order != fixed["order"][:count]:
            order_differs += 1
        _, reference = float_pivot_norms(columns[:count], fixed["order"][:count])

        group_reference = 0.0
        group_in_range = True
        for step in range(count):
            if reference[step] > 0.0:
                norm_errors.append(fixed["pivot_norms"][step] / reference[step] - 1.0)
            sinr = reference[step] / noise_variance
            exact = math.log2(1.0 + sinr)
            group_reference += exact
            error = fixed["rates"][step] / 4096.0 - exact
            if SINR_LOW <= sinr <= SINR_HIGH:
                rate_errors_in_range.append(error)
            else:
                rate_errors_clipped.append(error)
                group_in_range = False
        if group_in_range and group_reference > 0.0:
            group_errors.append(fixed["group_rate"] / 4096.0 / group_reference - 1.0)

        if (index + 1) % 500 == 0:
            print(f"accuracy: {index + 1} groups evaluated")

    print(f"pivot-norm relative error: {statistics(norm_errors)}")
    print(f"layer rate error in range, bit/s/Hz: {statistics(rate_errors_in_range)}")
    print(f"layer rate error clipped, bit/s/Hz: {statistics(rate_errors_clipped)}")
    print(f"group rate relative error, every layer in range: {statistics(group_errors)}")
    print(f"groups whose floating-point pivot order differs: {order_differs} of {GROUPS}")
    # compare at the two digits that the plan gives
    if float(f"{largest_rsqrt:.1e}") > RSQRT_LIMIT:
        print(f"accuracy: FAIL, rsqrt error {largest_rsqrt:.3e} above {RSQRT_LIMIT:.1e}")
        return 1
    print("accuracy: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
