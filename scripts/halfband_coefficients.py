#!/usr/bin/env python3
import numpy as np

CENTRE = 1 << 14
SIDE_SUM = 1 << 13


# kaiser-windowed sinc at half the input rate; the odd taps of one side sum to 2**13,
# so the dc gain is exactly one with the centre tap at 2**14
def coefficients(taps, beta=6.0):
    centre = (taps - 1) // 2
    offsets = np.arange(1, centre + 1, 2)
    window = np.kaiser(taps, beta)[centre + offsets]
    ideal = np.sinc(offsets / 2.0) * window
    scaled = ideal / ideal.sum() * SIDE_SUM
    rounded = np.round(scaled).astype(int)
    rounded[0] += SIDE_SUM - rounded.sum()
    return [int(value) for value in rounded]


for taps in (23, 27, 31, 35, 39):
    print(taps, coefficients(taps))
