# ==========================================================================
# dbf_coeffs.py : Megrim-DBF filter coefficient tables
# ==========================================================================

import math

PROTO_TAPS = 16
FRACTIONS = 64

# Fractional-delay taps of the build, set from the first synthesis
FD_TAPS = 4


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def sinc(x):
    if x == 0.0:
        return 1.0
    return math.sin(math.pi * x) / (math.pi * x)


def prototype(cutoff, total=2048):
    taps = []
    for i in range(PROTO_TAPS):
        x = i - (PROTO_TAPS - 1) / 2
        window = 0.54 - 0.46 * math.cos(2 * math.pi * i / (PROTO_TAPS - 1))
        taps.append(2 * cutoff * sinc(2 * cutoff * x) * window)
    scale = total / sum(taps)
    return [round_away(tap * scale) for tap in taps]


# Analysis and synthesis prototypes
ANALYSIS = prototype(0.15)
SYNTHESIS = prototype(0.2)


def fd_row(taps, fraction, total=1024):
    centre = (taps - 2) / 2 + fraction / FRACTIONS
    exact = []
    for t in range(taps):
        x = t - centre
        exact.append(sinc(x) * (0.54 + 0.46 * math.cos(2 * math.pi * x / taps)))
    scale = total / sum(exact)
    exact = [value * scale for value in exact]
    row = [round_away(value) for value in exact]
    largest = max(range(taps), key=lambda t: exact[t])
    row[largest] += total - sum(row)
    return row


def fd_table(taps):
    return [fd_row(taps, fraction) for fraction in range(FRACTIONS)]


if __name__ == "__main__":
    print("analysis ", ANALYSIS, sum(ANALYSIS))
    print("synthesis", SYNTHESIS, sum(SYNTHESIS))
    for taps in (3, 4, 5, 6):
        table = fd_table(taps)
        print(taps, table[0], table[32], table[63])
