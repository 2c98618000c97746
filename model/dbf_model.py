# ==========================================================================
# dbf_model.py : bit-true slot-level model of Megrim-DBF
# ==========================================================================

import argparse
import pathlib
import sys
from dataclasses import dataclass, field

import dbf_coeffs

CHANNELS         = 8
BANDS            = 4
SLOTS_PER_BLOCK  = 2

# Register map
SEG_LEN_ADDRESS     = 0x0008
SEG_COUNT_ADDRESS   = 0x000C
DELAY_ADDRESS       = 0x0020
TRAJECTORY_ADDRESS  = 0x8000
TRAJECTORY_END      = 0xBFFC
BAND_STRIDE         = 0x1000

# Status bits
CADENCE_ERR    = 1 << 0
WIN_OVERLAP    = 1 << 1
SATURATION     = 1 << 2
STROBE_OFFSET  = 1 << 4


# --------------------------------------------------------------------------
# Integer arithmetic
# --------------------------------------------------------------------------

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rotate(value, quarter):
    re, im = value
    quarter %= 4
    if quarter == 0:
        return (re, im)
    if quarter == 1:
        return (-im, re)
    if quarter == 2:
        return (-re, -im)
    return (im, -re)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def cround(value, shift, bits):
    return (sat(rnd(value[0], shift), bits), sat(rnd(value[1], shift), bits))


ZERO = (0, 0)


# --------------------------------------------------------------------------
# Configuration and trajectory memory
# --------------------------------------------------------------------------

@dataclass
class Entry:
    fraction: int
    weight: tuple

    @classmethod
    def decode(cls, word):
        weight_i = signed(word, 12)
        weight_q = signed(word >> 12, 12)
        return cls((word >> 24) & 0x3F, (weight_i, weight_q))


def encode_entry(fraction, weight_i, weight_q):
    return (fraction << 24) | ((weight_q & 0xFFF) << 12) | (weight_i & 0xFFF)


def entry_address(band, segment, channel):
    return TRAJECTORY_ADDRESS + BAND_STRIDE * band + 0x20 * segment + 4 * channel


@dataclass
class Registers:
    delays: list = field(default_factory=lambda: [0] * CHANNELS)
    len_m1: int = 0
    count_m1: int = 0

    # Trajectory words are kept with a mask of the bytes written since
    # power-up, because the memory has no reset.
    trajectory: dict = field(default_factory=dict)

    @property
    def seg_len(self):
        return self.len_m1 + 1

    @property
    def seg_count(self):
        return self.count_m1 + 1

    def write(self, address, data, strobe=0xF):
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)

        def merge(old, width):
            return ((old & ~mask) | (data & mask)) & ((1 << width) - 1)

        if address == SEG_LEN_ADDRESS:
            self.len_m1 = merge(self.len_m1, 12)
        elif address == SEG_COUNT_ADDRESS:
            self.count_m1 = merge(self.count_m1, 7)
        elif DELAY_ADDRESS <= address < DELAY_ADDRESS + 4 * CHANNELS and address % 4 == 0:
            channel = (address - DELAY_ADDRESS) // 4
            self.delays[channel] = merge(self.delays[channel], 8)
        elif TRAJECTORY_ADDRESS <= address <= TRAJECTORY_END and address % 4 == 0:
            old, known = self.trajectory.get(address, (0, 0))
            self.trajectory[address] = (merge(old, 32), known | mask)
        else:
            raise ValueError(f"no configuration write at 0x{address:04x}")

    def entry(self, band, segment, channel):
        address = entry_address(band, segment, channel)
        word, known = self.trajectory.get(address, (0, 0))
        if known != 0xFFFFFFFF:
            raise ValueError(f"trajectory entry at 0x{address:04x} is read before it is written")
        return Entry.decode(word)


# --------------------------------------------------------------------------
# Slot stream
# --------------------------------------------------------------------------

@dataclass
class Slot:
    samples: list = field(default_factory=lambda: [ZERO] * CHANNELS)
    present: bool = True
    extra_valid: int = None
    strobe: int = None


def pack_samples(samples):
    word = 0
    for channel, (i, q) in enumerate(samples):
        word |= ((i & 0xFF) << 8 | (q & 0xFF)) << (16 * channel)
    return word


def unpack_samples(word):
    samples = []
    for channel in range(CHANNELS):
        lane = word >> (16 * channel)
        samples.append((signed(lane >> 8, 8), signed(lane, 8)))
    return samples


# --------------------------------------------------------------------------
# Window sequencer
# --------------------------------------------------------------------------

# Slots marked by the strobes, in the order the strobes arrive
def marked_slots(slots, early_strobe):
    marks = []
    if early_strobe:
        marks.append(0)
    for n, slot in enumerate(slots):
        if slot.strobe is None:
            continue
        if slot.strobe == 0:
            marks.append(n)
        else:
            marks.append(n + 1)
    return marks


def accept_windows(marks, window_blocks):
    starts = []
    offset = 0
    overlap = False
    for n in marks:

        # First block whose first slot is at or after slot n
        block = (n + 2) // 2
        if starts and block < starts[-1] + window_blocks:
            overlap = True
            continue
        starts.append(block)
        offset = SLOTS_PER_BLOCK * block - 1 - n
    return starts, offset, overlap


# --------------------------------------------------------------------------
# Beamformer
# --------------------------------------------------------------------------

class Beamformer:

    def __init__(self, registers, fd_taps=dbf_coeffs.FD_TAPS):
        self.registers = registers
        self.fd_taps = fd_taps
        self.analysis = list(dbf_coeffs.ANALYSIS)
        self.synthesis = list(dbf_coeffs.SYNTHESIS)
        self.fractional = dbf_coeffs.fd_table(fd_taps)

    def segment(self, block, starts):
        window_blocks = self.registers.seg_count * self.registers.seg_len
        for start in reversed(starts):
            if start <= block:
                if block < start + window_blocks:
                    return (block - start) // self.registers.seg_len
                break
        return 0

    # Deskewed sample xd_c[n]
    def deskewed(self, inputs, channel, n):
        index = n - self.registers.delays[channel]
        if index < 0:
            return ZERO
        return inputs[channel][index]

    # Band samples v_k[m] of one channel
    def analyse(self, inputs, channel, m):
        branches = []
        for p in range(4):
            total = ZERO
            for tap in range(4):
                coefficient = self.analysis[p + 4 * tap]
                sample = self.deskewed(inputs, channel, 2 * m - p - 4 * tap)
                total = cadd(total, (coefficient * sample[0], coefficient * sample[1]))
            branches.append(total)

        bands = []
        for k in range(BANDS):
            total = ZERO
            for p in range(4):
                total = cadd(total, rotate(branches[p], k * p))
            if k * m % 2:
                total = rotate(total, 2)
            bands.append(cround(total, 8, 12))
        return bands

    # Fractional delay z_k[m] and weight a_k[m]
    def delay_and_weight(self, history, entry, m):
        row = self.fractional[entry.fraction]
        total = ZERO
        for tap in range(self.fd_taps):
            if m - tap >= 0:
                sample = history[m - tap]
                total = cadd(total, (row[tap] * sample[0], row[tap] * sample[1]))
        delayed = cround(total, 10, 12)
        return cround(cmul(entry.weight, delayed), 7, 16)

    def run(self, slots, early_strobe=False):
        registers = self.registers
        window_blocks = registers.seg_count * registers.seg_len
        starts, offset, overlap = accept_windows(marked_slots(slots, early_strobe), window_blocks)

        status = 0
        if overlap:
            status |= WIN_OVERLAP
        if offset:
            status |= STROBE_OFFSET

        inputs = [[] for _ in range(CHANNELS)]
        bands = [[[] for _ in range(BANDS)] for _ in range(CHANNELS)]
        combined = []
        beam = []

        for n, slot in enumerate(slots):

            # Cadence
            if not slot.present or slot.extra_valid is not None:
                status |= CADENCE_ERR
            for channel in range(CHANNELS):
                inputs[channel].append(slot.samples[channel] if slot.present else ZERO)

            # Block m is complete with slot 2m
            if n % 2 == 0:
                m = n // 2
                segment = self.segment(m, starts)
                sums = [ZERO] * BANDS
                for channel in range(CHANNELS):
                    for k, value in enumerate(self.analyse(inputs, channel, m)):
                        bands[channel][k].append(value)
                    for k in range(BANDS):
                        entry = registers.entry(k, segment, channel)
                        product = self.delay_and_weight(bands[channel][k], entry, m)
                        sums[k] = cadd(sums[k], product)

                branches = []
                for p in range(4):
                    total = ZERO
                    for k in range(BANDS):
                        total = cadd(total, rotate(sums[k], k * p + 2 * k * m))
                    branches.append(total)
                combined.append(branches)

            # Synthesis
            total = ZERO
            for r in range(n % 2, 16, 2):
                m = (n - r) // 2
                if m >= 0:
                    coefficient = self.synthesis[r]
                    value = combined[m][r % 4]
                    total = cadd(total, (coefficient * value[0], coefficient * value[1]))
            exact = (rnd(total[0], 12), rnd(total[1], 12))
            output = (sat(exact[0], 16), sat(exact[1], 16))
            if output != exact:
                status |= SATURATION
            beam.append(output)

        return beam, status


def run_case(writes, slots, early_strobe=False, fd_taps=dbf_coeffs.FD_TAPS):
    registers = Registers()
    for address, data, strobe in writes:
        registers.write(address, data, strobe)
    return Beamformer(registers, fd_taps).run(slots, early_strobe)


# --------------------------------------------------------------------------
# Test case files
# --------------------------------------------------------------------------

def read_hex(path):
    values = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def load_case(folder):
    meta = read_hex(folder / "meta.hex")
    writes = [(word >> 32 & 0xFFFF, word & 0xFFFFFFFF, word >> 60) for word in read_hex(folder / "apb.hex")]
    slots = []
    for word in read_hex(folder / "slots.hex"):
        slot = Slot(samples=unpack_samples(word), present=bool(word >> 128 & 1))
        if word >> 129 & 1:
            slot.extra_valid = word >> 130 & 3
        if word >> 132 & 1:
            slot.strobe = word >> 133 & 3
        slots.append(slot)
    return meta, writes, slots


def check_case(folder, fd_taps):
    meta, writes, slots = load_case(folder)
    expected = read_hex(folder / "expected.hex")
    beam, status = run_case(writes, slots, bool(meta[3]), fd_taps)
    words = [(re & 0xFFFF) << 16 | (im & 0xFFFF) for re, im in beam]
    mismatches = sum(a != b for a, b in zip(words, expected))
    passed = (meta[0] == len(writes) and meta[1] == len(slots) == len(expected)
              and mismatches == 0 and status == meta[2])
    print(f"{'PASS' if passed else 'FAIL'}  {folder.name:<14} {len(slots):5d} slots  "
          f"{mismatches} mismatches  status 0x{status:02x} against 0x{meta[2]:02x}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Megrim-DBF reference model")
    parser.add_argument("--fd-taps", type=int, default=dbf_coeffs.FD_TAPS, choices=range(3, 7))
    parser.add_argument("--case", type=pathlib.Path, nargs="+", metavar="FOLDER",
                        help="rerun the model on test case folders and compare")
    arguments = parser.parse_args()

    if arguments.case:
        results = [check_case(folder, arguments.fd_taps) for folder in arguments.case]
        sys.exit(0 if all(results) else 1)

    print("analysis  ", " ".join(f"{c:5d}" for c in dbf_coeffs.ANALYSIS))
    print("synthesis ", " ".join(f"{c:5d}" for c in dbf_coeffs.SYNTHESIS))
    for fraction, row in enumerate(dbf_coeffs.fd_table(arguments.fd_taps)):
        print(f"f {fraction:2d}      ", " ".join(f"{c:5d}" for c in row))


if __name__ == "__main__":
    main()
