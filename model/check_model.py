# ==========================================================================
# check_model.py : property checks of the Megrim-DBF model
# ==========================================================================

import argparse
import math
import sys

import numpy as np

import dbf_model as model
from dbf_model import CHANNELS, BANDS, Slot

SETTLE     = 100
UNIT       = (1024, 0)
CENTRES    = [0.0, 0.25, 0.5, -0.25]

# The offset of 0.00123 fs stops the quantization error of a test tone from
# repeating within the record, so that it does not land on the image.
SWEEP      = [round(f, 4) + 0.00123 for f in np.arange(-0.4, 0.4001, 0.0125)]

corruption = None


def beamformer(registers):
    instance = model.Beamformer(registers)
    if corruption == "analysis":
        instance.analysis[6] += 12
    elif corruption == "synthesis":
        instance.synthesis[9] -= 12
    elif corruption == "fraction":
        instance.fractional[16].reverse()
    return instance


def power_monitor():
    if corruption == "accumulator":
        return model.PowerMonitor(accumulator_bits=31)
    return model.PowerMonitor()


def configure(fraction=0, weights=None, delays=None):
    registers = model.Registers()
    for channel, delay in enumerate(delays or [0] * CHANNELS):
        registers.write(model.DELAY_ADDRESS + 4 * channel, delay)
    for k in range(BANDS):
        weight = weights[k] if weights else UNIT
        for channel in range(CHANNELS):
            registers.write(model.entry_address(k, 0, channel), model.encode_entry(fraction, *weight))
    return registers


# Unit weight carrying the carrier phase of a delay in input samples
def delay_weights(samples):
    weights = []
    for centre in CENTRES:
        phase = -2 * math.pi * centre * samples
        weights.append((round(1024 * math.cos(phase)), round(1024 * math.sin(phase))))
    return weights


def band_only(band, weights):
    return [weight if k == band else (0, 0) for k, weight in enumerate(weights)]


def stream(signal, channels=(0,)):
    re = np.clip(np.round(signal.real), -128, 127).astype(int)
    im = np.clip(np.round(signal.imag), -128, 127).astype(int)
    slots = []
    for a, b in zip(re, im):
        samples = [model.ZERO] * CHANNELS
        for channel in channels:
            samples[channel] = (int(a), int(b))
        slots.append(Slot(samples=samples))
    return slots


def beam(registers, slots):
    output, _ = beamformer(registers).run(slots)
    return np.array([complex(re, im) for re, im in output])


def tone(frequency, count, amplitude=100.0):
    return amplitude * np.exp(2j * math.pi * frequency * np.arange(count))


def component(output, frequency):
    n = np.arange(SETTLE, len(output))
    return np.vdot(np.exp(2j * math.pi * frequency * n), output[SETTLE:]) / n.size


def band_limited(seed, count, bandwidth, rms):
    rng = np.random.default_rng(seed)
    size = 4 * count
    spectrum = rng.standard_normal(size) + 1j * rng.standard_normal(size)
    spectrum[np.abs(np.fft.fftfreq(size)) > bandwidth] = 0
    signal = np.fft.ifft(spectrum)[:count]
    return signal * rms / math.sqrt(np.mean(np.abs(signal) ** 2))


# Slope of the cross-spectrum phase over the occupied band
def estimate_delay(reference, delayed):
    window = np.hanning(reference.size)
    cross = np.fft.fft(delayed * window) * np.conj(np.fft.fft(reference * window))
    omega = 2 * math.pi * np.fft.fftfreq(reference.size)
    power = np.abs(cross)
    keep = power > 0.01 * power.max()
    phase = np.angle(cross[keep])
    return -np.sum(power[keep] * omega[keep] * phase) / np.sum(power[keep] * omega[keep] ** 2)


def shifted(signal, samples):
    result = np.zeros_like(signal)
    result[samples:] = signal[:signal.size - samples]
    return result


def db(ratio):
    return 20 * math.log10(max(ratio, 1e-10))


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def check_dc_gain():
    worst_mean = 0.0
    worst_ripple = 0.0
    for amplitude, channels in [(100, (0,)), (-37, (0,)), (127, (0,)), (-128, (0,)), (127, range(CHANNELS))]:
        output = beam(configure(), stream(np.full(200, amplitude, dtype=complex), channels))
        target = 16 * amplitude * len(channels)
        settled = output[SETTLE:]
        worst_mean = max(worst_mean, abs(settled.real.mean() - target))
        worst_ripple = max(worst_ripple, np.max(np.abs(settled - target)) / abs(target))
    passed = worst_mean <= 1.0 and worst_ripple <= 0.005
    return passed, (f"settled mean within {worst_mean:.2f} LSB of 16 A per channel (limit 1), "
                    f"ripple {100 * worst_ripple:.2f} % (limit 0.5 %)")


def sweep():
    gains = []
    images = []
    for frequency in SWEEP:
        output = beam(configure(), stream(tone(frequency, 700, 120.0)))
        main = component(output, frequency)
        gains.append(abs(main) / 120.0)
        images.append(abs(component(output, frequency + 0.5)) / abs(main))
    return np.array(gains), np.array(images)


def check_flatness(gains):
    spread = db(gains.max() / gains.min())
    return spread <= 0.7, (f"gain {gains.min():.3f} to {gains.max():.3f} for |f| <= 0.4 fs, "
                           f"spread {spread:.2f} dB (limit 0.7 dB)")


def check_images(images):
    worst = db(images.max())
    frequency = SWEEP[int(images.argmax())]
    return worst < -48.0, f"worst image at f + fs/2 {worst:.1f} dB, tone at {frequency:+.4f} fs (limit -48 dB)"


def check_band_centres():
    worst_pass = 0.0
    worst_stop = -200.0
    for k, centre in enumerate(CENTRES):
        weights = [UNIT] * BANDS
        weights[k] = (0, 0)
        registers = configure(weights=weights)
        for other, frequency in enumerate(CENTRES):
            level = db(abs(component(beam(registers, stream(tone(frequency, 400))), frequency)) / 1600.0)
            level = max(level, -120.0)
            if other == k:
                worst_stop = max(worst_stop, level)
            else:
                worst_pass = min(worst_pass, level)
    passed = worst_stop < -30.0 and worst_pass > -0.5
    stopped = "absent" if worst_stop <= -120.0 else f"at {worst_stop:.1f} dB"
    return passed, (f"tone at the centre of a band with weight 0 {stopped} (limit -30 dB), "
                    f"other centres at {worst_pass:.2f} dB (limit -0.5 dB)")


def check_weight_rotation():
    slots = stream(band_limited(11, 600, 0.4, 40.0))
    plain = beam(configure(), slots)
    rotated = beam(configure(weights=[(0, 1024)] * BANDS), slots)
    difference = rotated - 1j * plain
    error = max(np.max(np.abs(difference.real)), np.max(np.abs(difference.imag)))
    return error <= 1, f"weight j gives j times the beam of weight 1 within {error:.0f} LSB per rail (limit 1)"


def check_band_edge():
    count = 400
    reference = beam(configure(), stream(tone(1 / 8, count)))
    delayed = beam(configure(32, delay_weights(1.0)), stream(tone(1 / 8, count)))
    plain = beam(configure(32), stream(tone(1 / 8, count)))

    def rms(output):
        return math.sqrt(np.mean(np.abs(output[SETTLE:]) ** 2))

    ratio = rms(delayed) / rms(reference)
    expected = rms(delayed) / 1600.0
    return ratio > 0.5, (f"fs/8 tone with fraction 32 at {ratio:.3f} of fraction 0 and {expected:.3f} of 16 A "
                         f"(limit 0.5), {rms(plain) / rms(reference):.4f} without the carrier phase")


def check_integer_delay():
    slots = stream(band_limited(12, 1200, 0.4, 30.0))
    reference = beam(configure(), slots)
    level = math.sqrt(np.mean(np.abs(reference) ** 2))
    exact = True
    worst = -200.0
    results = []
    for delay in (1, 2, 3, 4, 40, 255):
        delays = [0] * CHANNELS
        delays[0] = delay
        output = beam(configure(delays=delays), slots)
        difference = output - shifted(reference, delay)
        if delay % 4 == 0:
            exact = exact and not np.any(difference)
            results.append(f"{delay} exact" if not np.any(difference) else f"{delay} differs")
        else:
            error = db(math.sqrt(np.mean(np.abs(difference) ** 2)) / level)
            worst = max(worst, error)
            results.append(f"{delay} {error:.0f} dB")
    passed = exact and worst < -40.0
    return passed, "shift by D matches delay D: " + ", ".join(results) + " (limit -40 dB off multiples of 4)"


def check_fractional_delay():
    noise = band_limited(13, 1200, 0.05, 40.0)
    n = np.arange(noise.size)
    worst = 0.0
    results = []
    for k, centre in enumerate(CENTRES):
        slots = stream(noise * np.exp(2j * math.pi * centre * n))
        fractions = (16, 32, 48) if k == 0 else (32,)
        reference = beam(configure(0, band_only(k, delay_weights(0.0))), slots)[SETTLE:]
        for fraction in fractions:
            samples = fraction / 32
            output = beam(configure(fraction, band_only(k, delay_weights(samples))), slots)[SETTLE:]
            measured = estimate_delay(reference, output)
            worst = max(worst, abs(measured - samples) / (0.5 if fraction == 32 else 1.0))
            results.append(f"band {k} f {fraction} {measured:.3f}")

    # All four bands together, for information
    slots = stream(noise)
    reference = beam(configure(), slots)[SETTLE:]
    combined = estimate_delay(reference, beam(configure(32, delay_weights(1.0)), slots)[SETTLE:])

    return worst < 0.05, ("delay against fraction 0 in input samples: " + ", ".join(results)
                          + f" (f / 32 within 0.025 at f 32, 0.05 otherwise), all bands f 32 {combined:.3f}")


# Random samples with full-scale values, missing slots, off-cadence
# ch_valid and strobes at every cycle offset
def monitor_stream(seed, count):
    rng = np.random.default_rng(seed)
    values = rng.integers(-128, 128, (count, CHANNELS, 2))
    values[rng.uniform(size=(count, CHANNELS, 2)) < 0.05] = -128
    slots = []
    for n in range(count):
        slot = Slot(samples=[(int(i), int(q)) for i, q in values[n]], present=bool(rng.uniform() > 0.01))
        if rng.uniform() < 0.01:
            slot.extra_valid = int(rng.integers(1, 4))
        if rng.uniform() < 0.03:
            slot.strobe = int(rng.integers(0, 4))
        slots.append(slot)
    return slots


# Windows found from the strobes and summed slot by slot, apart from the model
def brute_force_windows(slots, early_strobe, offset, length):
    windows = []
    end = -1
    for n in model.marked_slots(slots, early_strobe):
        if n <= end:
            continue
        first = n + offset
        end = first + length - 1
        if end >= len(slots):
            break
        span = slots[first:end + 1]
        results = []
        for channel in range(CHANNELS):
            results.append(sum(slot.samples[channel][0] ** 2 + slot.samples[channel][1] ** 2
                               for slot in span if slot.present))
        cadence_error = any(not slot.present or slot.extra_valid is not None for slot in span)
        windows.append((first, end, cadence_error, results))
    return windows


def run_monitor(slots, early_strobe, offset, length):
    monitor = power_monitor()
    monitor.write(model.MONITOR_OFFSET_ADDRESS, offset)
    monitor.write(model.MONITOR_LENGTH_ADDRESS, length - 1)
    monitor.write(model.MONITOR_CTRL_ADDRESS, 1)
    _, windows = monitor.run(slots, early_strobe)
    return monitor, windows


def check_monitor():
    slots = monitor_stream(14, 20000)
    settings = [(0, 1), (0, 2), (3, 1), (1, 7), (7, 50), (0, 300), (40, 1100)]
    compared = 0
    differing = 0
    for offset, length in settings:
        _, windows = run_monitor(slots, True, offset, length)
        found = [(window.first, window.last, window.cadence_error, window.results) for window in windows]
        expected = brute_force_windows(slots, True, offset, length)
        compared += len(expected)
        differing += sum(a != b for a, b in zip(found, expected)) + abs(len(found) - len(expected))

    # Longest window at full scale, largest offset and COUNT past 65535
    longest = 1 << 16
    full_scale = Slot(samples=[(-128, -128)] * CHANNELS)
    monitor, _ = run_monitor([full_scale] * longest, True, 0, longest)
    results = [monitor.read(model.MONITOR_RESULT_ADDRESS + 4 * channel) for channel in range(CHANNELS)]
    longest_exact = results == [1 << 31] * CHANNELS

    far = [Slot() for _ in range(longest)]
    far[longest - 2] = Slot(samples=[(1, 0)] * CHANNELS)
    far[longest - 1] = Slot(samples=[(3, -4)] * CHANNELS)
    monitor, _ = run_monitor(far, True, longest - 1, 1)
    offset_exact = monitor.held == [25] * CHANNELS

    strobes = [Slot(strobe=0) for _ in range(longest + 1)]
    monitor, windows = run_monitor(strobes, False, 0, 1)
    wraps = len(windows) == longest + 1 and monitor.read(model.MONITOR_STATUS_ADDRESS) >> model.MONITOR_COUNT_SHIFT == 1

    passed = differing == 0 and compared > 0 and longest_exact and offset_exact and wraps
    return passed, (f"{compared} windows in {len(settings)} settings against the brute-force sum, "
                    f"{differing} differ, longest window at full scale {results[0]:#010x} "
                    f"(expected 0x80000000), offset 65535 {'exact' if offset_exact else 'wrong'}, "
                    f"COUNT {'wraps to 1' if wraps else 'does not wrap'} after 65,537 windows")


def main():
    global corruption
    parser = argparse.ArgumentParser(description="Check the Megrim-DBF model against its specified properties")
    parser.add_argument("--corrupt", choices=["analysis", "synthesis", "fraction", "accumulator"],
                        help="change one coefficient of a table, or narrow the monitor's accumulator, "
                             "to show that the checks fail")
    parser.add_argument("--only", nargs="+", metavar="CHECK", help="run only these checks")
    arguments = parser.parse_args()
    corruption = arguments.corrupt

    swept = {}

    def swept_gains():
        if not swept:
            swept["gains"], swept["images"] = sweep()
        return swept["gains"], swept["images"]

    checks = [
        ("dc_gain",          check_dc_gain),
        ("flatness",         lambda: check_flatness(swept_gains()[0])),
        ("images",           lambda: check_images(swept_gains()[1])),
        ("band_centres",     check_band_centres),
        ("weight_rotation",  check_weight_rotation),
        ("band_edge",        check_band_edge),
        ("integer_delay",    check_integer_delay),
        ("fractional_delay", check_fractional_delay),
        ("monitor",          check_monitor),
    ]

    failures = 0
    for name, check in checks:
        if arguments.only and name not in arguments.only:
            continue
        passed, text = check()
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<17} {text}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
