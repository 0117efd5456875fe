"""Lock time of every loop on the workload signal with the register file at reset."""

import argparse
import math

import numpy as np

from model.gen_cases import make_config, make_signals, make_streams, round_robin, workload_set
from model.mikulov_model import (
    CONTEXT_COUNT, REG_CARRIER_NOMINAL, REG_CONTROL, REG_INDEX_OFFSET, REG_LOOP_GAINS, REG_SHIFTS,
    REG_SUBCARRIER_NOMINAL, REG_SYMBOL_NOMINAL, Config, FrontEnd,
)

# reset values
RELEASE_1_0_LOOP_GAINS = 0x00A8C6B5
RELEASE_1_0_SHIFTS = 0x08050204

# Y_KI is one step below the workload's 8. The integrator's shift rounds down, and the bias that
# leaves pushes the symbol loop late by an amount that doubles with every step of Y_KI: at 8 the
# weakest antenna reaches the timing bound, at 9 and 10 it slips whole symbols.
RESET_LOOP_GAINS = 0x00706060

# SHIFTS feeds the soft symbols, the estimator and the combiner but no loop, so it stays as it was.
RESET_SHIFTS = RELEASE_1_0_SHIFTS

# Four times the workload set's length, so that a run spans a whole period of the symbol loop's
# slow swing (about 4,000 symbols) and a late drift shows.
LOCK_CYCLES = 300000

# Bounds on the mean error of the last WINDOW symbols. The window is far shorter than any loop's
# swing but averages out most of the per-symbol noise. At 0.3 rad the soft symbol loses 0.4 dB. The
# early and late references sit one sample either side of prompt, which is as far as the subcarrier
# detector stays linear. At a quarter symbol (2 samples) of timing error, the prompt of a symbol
# next to a data transition is halved.
WINDOW = 64
CARRIER_BOUND = 0.3
SUBCARRIER_BOUND = 1.0
TIMING_BOUND = 2.0

# half as much again as the slowest lock with the reset values (antenna 7's carrier, 487 symbols)
LOCK_LIMIT = 750

LOOPS = ("carrier", "subcarrier", "timing")
BOUNDS = {"carrier": CARRIER_BOUND, "subcarrier": SUBCARRIER_BOUND, "timing": TIMING_BOUND}

HOST_REGISTERS = {REG_CONTROL, REG_CARRIER_NOMINAL, REG_SUBCARRIER_NOMINAL, REG_SYMBOL_NOMINAL}


def reset_config(case, loop_gains, shifts):
    """Registers at reset, with these two reset values, after the host's own writes."""
    config = Config()
    config.apply_write(REG_LOOP_GAINS, loop_gains)
    config.apply_write(REG_SHIFTS, shifts)
    for address, data in make_config(case).register_writes():
        if address in HOST_REGISTERS or REG_INDEX_OFFSET <= address < REG_INDEX_OFFSET + 4 * CONTEXT_COUNT:
            config.apply_write(address, data)
    return config


def loop_errors(signal, dumps, symbol_step):
    """Carrier (rad), subcarrier and timing (samples) error of every dump of one antenna.

    An NCO phase is taken at the centre of its sample. The symbol NCO's boundary is where it
    crosses 2^24 between the dump sample and the next, so its mean matches measure_lock's.
    The nominal step stands in for the loop's own, which stays within 0.3% of it, so the timing
    is off by less than 0.003 samples.
    """
    period = signal.symbol_period
    rows = []
    for dump in dumps:
        m = dump["cycle"] // CONTEXT_COUNT
        phase = signal.carrier_phase + 2 * math.pi * signal.carrier_word / 2 ** 24 * m
        carrier = (phase - 2 * math.pi * dump["carrier_phase"] / 2 ** 24 + math.pi) % (2 * math.pi) - math.pi
        position = (m - signal.boundary) / period
        subcarrier = (dump["subcarrier_phase"] / 2 ** 24 - position + 0.5) % 1.0 - 0.5
        boundary = signal.boundary + (dump["count"] + 1) * period
        timing = m + 1 - dump["symbol_phase"] / symbol_step - boundary
        rows.append((carrier, subcarrier * period, timing))
    return np.array(rows).reshape(-1, 3)


def lock_symbol(errors, bound, window=WINDOW):
    """Last symbol of the first window from which every window's mean error stays within bound.

    None if the last window is outside the bound or the run is shorter than a window.
    """
    if len(errors) < window:
        return None
    means = np.convolve(errors, np.ones(window) / window, mode="valid")
    outside = np.flatnonzero(np.abs(means) > bound)
    if not len(outside):
        return window - 1
    if outside[-1] == len(means) - 1:
        return None
    return int(outside[-1]) + window


def simulate_reset(loop_gains, shifts, cycles=LOCK_CYCLES):
    case = workload_set()
    case.cycles = cycles
    config = reset_config(case, loop_gains, shifts)
    signals = make_signals(case)
    _, streams = make_streams(case, signals)
    words = round_robin(streams, case.cycles)
    front = FrontEnd(config).run(words)
    return case, config, signals, front


def lock_times(loop_gains, shifts, cycles=LOCK_CYCLES):
    """Per antenna, the lock symbol of each loop and the errors behind it."""
    case, config, signals, front = simulate_reset(loop_gains, shifts, cycles)
    rows = []
    for antenna in range(CONTEXT_COUNT):
        dumps = [dump for dump in front.dumps if dump["antenna"] == antenna]
        errors = loop_errors(signals[antenna], dumps, config.symbol_nominal)
        row = {"antenna": antenna, "symbols": len(dumps), "errors": errors}
        for column, loop in enumerate(LOOPS):
            row[loop] = lock_symbol(errors[:, column], BOUNDS[loop])
        rows.append(row)
    return rows


def describe(rows):
    lines = ["antenna symbols carrier subcarrier timing"]
    for row in rows:
        cells = ["never" if row[loop] is None else str(row[loop]) for loop in LOOPS]
        lines.append(f"{row['antenna']} {row['symbols']} " + " ".join(cells))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gains", type=lambda v: int(v, 16), default=None, help="LOOP_GAINS reset value")
    parser.add_argument("--shifts", type=lambda v: int(v, 16), default=RESET_SHIFTS, help="SHIFTS reset value")
    parser.add_argument("--cycles", type=int, default=LOCK_CYCLES)
    args = parser.parse_args()
    if args.gains is None:
        sets = [(RELEASE_1_0_LOOP_GAINS, RELEASE_1_0_SHIFTS), (RESET_LOOP_GAINS, RESET_SHIFTS)]
    else:
        sets = [(args.gains, args.shifts)]
    for loop_gains, shifts in sets:
        print(f"LOOP_GAINS 0x{loop_gains:08X} SHIFTS 0x{shifts:08X}")
        for line in describe(lock_times(loop_gains, shifts, args.cycles)):
            print("  " + line)


if __name__ == "__main__":
    main()
