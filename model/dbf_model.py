# ==========================================================================
# dbf_model.py : bit-true slot-level model of Megrim-DBF
# ==========================================================================

import argparse
import collections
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

# Monitor registers of the flight revision
MONITOR_ADDRESS         = 0x0100
MONITOR_END             = 0x01FC
MONITOR_CTRL_ADDRESS    = 0x0100
MONITOR_STATUS_ADDRESS  = 0x0104
MONITOR_OFFSET_ADDRESS  = 0x0108
MONITOR_LENGTH_ADDRESS  = 0x010C
MONITOR_RESULT_ADDRESS  = 0x0120

# Monitor status fields
MONITOR_BUSY         = 1 << 0
MONITOR_OVERLAP      = 1 << 1
MONITOR_CADENCE_ERR  = 1 << 2
MONITOR_COUNT_SHIFT  = 16
MONITOR_COUNT_MASK   = 0xFFFF

ACCUMULATOR_BITS     = 32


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
# Power monitor of the flight revision
# --------------------------------------------------------------------------

@dataclass
class Access:
    slot: int
    address: int
    write: bool = False
    data: int = 0
    strobe: int = 0xF


@dataclass
class Window:
    first: int
    last: int
    count: int
    cadence_error: bool
    results: list


def is_monitor_address(address):
    return MONITOR_ADDRESS <= address <= MONITOR_END


def result_channel(address):
    channel = (address - MONITOR_RESULT_ADDRESS) // 4
    if 0 <= channel < CHANNELS and address % 4 == 0:
        return channel
    return None


# Power I^2 + Q^2 of one channel as the lane takes it
def slot_power(slot, channel):
    if not slot.present:
        return 0
    i, q = slot.samples[channel]
    return i * i + q * q


def slot_cadence_error(slot):
    return not slot.present or slot.extra_valid is not None


class PowerMonitor:

    def __init__(self, accumulator_bits=ACCUMULATOR_BITS):
        self.accumulator_mask = (1 << accumulator_bits) - 1
        self.enable = False
        self.offset = 0
        self.length_m1 = 0
        self.overlap = False
        self.count = 0
        self.held = [0] * CHANNELS
        self.held_cadence_error = False
        self.abandon()

    def abandon(self):
        self.busy = False
        self.first = None
        self.last = None
        self.sums = [0] * CHANNELS
        self.cadence_error = False

    # Returns the error flag of the transfer
    def write(self, address, data, strobe=0xF):
        mask = 0
        for byte in range(2):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)

        if address == MONITOR_CTRL_ADDRESS:
            if strobe & 1:
                if self.enable and not data & 1:
                    self.abandon()
                self.enable = bool(data & 1)
            return False
        if address == MONITOR_STATUS_ADDRESS:
            if strobe & 1 and data & MONITOR_OVERLAP:
                self.overlap = False
            return False
        if address in (MONITOR_OFFSET_ADDRESS, MONITOR_LENGTH_ADDRESS):
            if self.enable:
                return True
            if address == MONITOR_OFFSET_ADDRESS:
                self.offset = (self.offset & ~mask) | (data & mask)
            else:
                self.length_m1 = (self.length_m1 & ~mask) | (data & mask)
            return False
        if is_monitor_address(address):
            return True
        raise ValueError(f"no monitor register at 0x{address:04x}")

    def read(self, address):
        if address == MONITOR_CTRL_ADDRESS:
            return int(self.enable)
        if address == MONITOR_STATUS_ADDRESS:
            return (self.count << MONITOR_COUNT_SHIFT
                    | MONITOR_CADENCE_ERR * self.held_cadence_error
                    | MONITOR_OVERLAP * self.overlap
                    | MONITOR_BUSY * self.busy)
        if address == MONITOR_OFFSET_ADDRESS:
            return self.offset
        if address == MONITOR_LENGTH_ADDRESS:
            return self.length_m1
        if result_channel(address) is not None:
            return self.held[result_channel(address)]
        if is_monitor_address(address):
            return 0
        raise ValueError(f"no monitor register at 0x{address:04x}")

    # Returns the read data and the error flag
    def access(self, access):
        if access.write:
            return 0, self.write(access.address, access.data, access.strobe)
        return self.read(access.address), False

    # Strobe that marks slot n
    def mark(self, n):
        if not self.enable:
            return
        if self.busy:
            self.overlap = True
            return
        self.busy = True
        self.first = n + self.offset
        self.last = self.first + self.length_m1

    def add(self, n, slot):
        if not self.busy or n < self.first:
            return None
        if slot_cadence_error(slot):
            self.cadence_error = True
        for channel in range(CHANNELS):
            self.sums[channel] = (self.sums[channel] + slot_power(slot, channel)) & self.accumulator_mask
        if n < self.last:
            return None

        # Window complete
        self.held = list(self.sums)
        self.held_cadence_error = self.cadence_error
        self.count = (self.count + 1) & MONITOR_COUNT_MASK
        window = Window(self.first, self.last, self.count, self.cadence_error, self.held)
        self.abandon()
        return window

    # An access listed at slot s acts on the state after slot s - 1
    def run(self, slots, early_strobe=False, accesses=()):
        marks = collections.Counter(marked_slots(slots, early_strobe))
        queue = collections.deque(sorted(accesses, key=lambda access: access.slot))
        responses = []
        windows = []

        for n, slot in enumerate(slots):
            while queue and queue[0].slot <= n:
                access = queue.popleft()
                responses.append((access,) + self.access(access))
            for _ in range(marks[n]):
                self.mark(n)
            window = self.add(n, slot)
            if window:
                windows.append(window)

        for access in queue:
            responses.append((access,) + self.access(access))
        return responses, windows


def configure_monitor(writes, accumulator_bits=ACCUMULATOR_BITS):
    monitor = PowerMonitor(accumulator_bits)
    for address, data, strobe in writes:
        if is_monitor_address(address) and monitor.write(address, data, strobe):
            raise ValueError(f"monitor configuration write at 0x{address:04x} ends with an error")
    return monitor


# The beam is that of the base revision
def run_flight_case(writes, slots, early_strobe=False, accesses=(), fd_taps=dbf_coeffs.FD_TAPS):
    base_writes = [write for write in writes if not is_monitor_address(write[0])]
    beam, status = run_case(base_writes, slots, early_strobe, fd_taps)
    responses, windows = configure_monitor(writes).run(slots, early_strobe, accesses)
    return beam, status, responses, windows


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


def load_flight_case(folder):
    meta, writes, slots = load_case(folder)
    accesses = []
    for word in read_hex(folder / "monitor.hex"):
        access = Access(slot=word >> 64 & 0xFFFFFFFF, address=word >> 32 & 0xFFFF, write=bool(word >> 56 & 1),
                        data=word & 0xFFFFFFFF, strobe=word >> 60 & 0xF)
        accesses.append((access, word >> 57 & 1))
    windows = []
    for word in read_hex(folder / "windows.hex"):
        results = [word >> (32 * channel) & 0xFFFFFFFF for channel in range(CHANNELS)]
        windows.append(Window(first=word >> 320 & 0xFFFFFFFF, last=word >> 288 & 0xFFFFFFFF,
                              count=word >> 272 & 0xFFFF, cadence_error=bool(word >> 256 & 1),
                              results=results))
    return meta, writes, slots, accesses, windows


def check_flight_case(folder, fd_taps):
    meta, writes, slots, listed, expected_windows = load_flight_case(folder)
    expected = read_hex(folder / "expected.hex")
    accesses = [access for access, _ in listed]
    beam, status, responses, windows = run_flight_case(writes, slots, bool(meta[3]), accesses, fd_taps)
    words = [(re & 0xFFFF) << 16 | (im & 0xFFFF) for re, im in beam]
    mismatches = sum(a != b for a, b in zip(words, expected))

    # A write lists its write data, a read its expected read data
    access_mismatches = 0
    for (access, error), (_, data, observed_error) in zip(listed, responses):
        if error != observed_error or (not access.write and data != access.data):
            access_mismatches += 1
    window_mismatches = sum(a != b for a, b in zip(windows, expected_windows))

    passed = (meta[0] == len(writes) and meta[1] == len(slots) == len(expected)
              and meta[5] == len(listed) and meta[6] == len(expected_windows) == len(windows)
              and mismatches == 0 and status == meta[2]
              and access_mismatches == 0 and window_mismatches == 0)
    print(f"{'PASS' if passed else 'FAIL'}  {folder.name:<16} {len(slots):5d} slots  "
          f"{mismatches} mismatches  status 0x{status:02x} against 0x{meta[2]:02x}  "
          f"{len(windows)} windows, {window_mismatches} differ  "
          f"{len(listed)} accesses, {access_mismatches} differ")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Megrim-DBF reference model")
    parser.add_argument("--fd-taps", type=int, default=dbf_coeffs.FD_TAPS, choices=range(3, 7))
    parser.add_argument("--case", type=pathlib.Path, nargs="+", metavar="FOLDER",
                        help="rerun the model on test case folders and compare")
    arguments = parser.parse_args()

    if arguments.case:
        results = []
        for folder in arguments.case:
            if (folder / "monitor.hex").exists():
                results.append(check_flight_case(folder, arguments.fd_taps))
            else:
                results.append(check_case(folder, arguments.fd_taps))
        sys.exit(0 if all(results) else 1)

    print("analysis  ", " ".join(f"{c:5d}" for c in dbf_coeffs.ANALYSIS))
    print("synthesis ", " ".join(f"{c:5d}" for c in dbf_coeffs.SYNTHESIS))
    for fraction, row in enumerate(dbf_coeffs.fd_table(arguments.fd_taps)):
        print(f"f {fraction:2d}      ", " ".join(f"{c:5d}" for c in row))


if __name__ == "__main__":
    main()
