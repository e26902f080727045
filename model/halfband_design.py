"""Halfband coefficient design"""

import numpy as np

# Kaiser beta of each stage, chosen for the stopband of its image
BETA = {"halfband_1": 7.0, "halfband_2": 6.0, "composite": 7.0}

COEF_BITS = 12
COEF_SCALE = 2048


def design(unique_count, beta):
    # take the odd offsets of a windowed sinc around the centre tap
    taps = 4 * unique_count - 1
    centre = 2 * unique_count - 1
    window = np.kaiser(taps, beta)
    coefficients = []
    for j in range(unique_count):
        offset = 2 * j - centre
        ideal = np.sin(np.pi * offset / 2) / (np.pi * offset)
        coefficients.append(2.0 * window[2 * j] * ideal)

    # quantize to Q1.11
    quantized = [int(np.round(c * COEF_SCALE)) for c in coefficients]

    # trim the tap next to the centre for unit gain at DC
    quantized[-1] += COEF_SCALE // 2 - sum(quantized)
    limit = 1 << (COEF_BITS - 1)
    assert all(-limit <= c < limit for c in quantized)
    return quantized


def composite_unique_count(composite_taps):
    assert composite_taps in (19, 23, 27, 31)
    return (composite_taps + 1) // 4


HALFBAND_1 = design(6, BETA["halfband_1"])
HALFBAND_2 = design(3, BETA["halfband_2"])
COMPOSITE = {taps: design(composite_unique_count(taps), BETA["composite"]) for taps in (19, 23, 27, 31)}


if __name__ == "__main__":
    print("halfband 1", HALFBAND_1)
    print("halfband 2", HALFBAND_2)
    for taps, values in COMPOSITE.items():
        print("composite", taps, values)
