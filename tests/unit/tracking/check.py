#!/usr/bin/env python3
"""Compare the tracking bench's event log with a case's FIFO words and status."""

import argparse
import os
import sys

CONTEXT_COUNT = 8
IDLE_CYCLES = 2000

# cycles from an event's slot (S0, or S8 for the pipeline's own events) to its log line
SYMBOL_LATENCY = 8
GAP_LATENCY = 2
OVERRUN_LATENCY = 1

# host.memh accesses act this many cycles after their stimulus word, as in the bench
HOST_LATENCY = 10
HOST_WRITE = 1
HOST_READ = 2
HOST_READABLE = {0x004: "CONTROL", 0x080: "STATUS", 0x084: "DROPPED", **{0x0C0 + 4 * a: f"WEIGHT[{a}]" for a in range(CONTEXT_COUNT)}}


def read_memh(path):
    words = []
    with open(path) as handle:
        for line in handle:
            words += [int(token, 16) for token in line.split("//")[0].split()]
    return words


def read_pairs(path):
    words = read_memh(path)
    pairs = []
    for position in range(0, len(words) - 1, 2):
        if words[position] == 0xFFFFFFFF and words[position + 1] == 0xFFFFFFFF:
            return pairs
        pairs.append((words[position], words[position + 1]))
    raise ValueError(f"{path} has no terminator")


def read_host(cases):
    """(word, operation, address, value) of host.memh, or none without it."""
    path = f"{cases}/host.memh"
    if not os.path.exists(path):
        return []
    words = read_memh(path)
    accesses = []
    for position in range(0, len(words) - 3, 4):
        if words[position] == 0xFFFFFFFF:
            return accesses
        accesses.append(tuple(words[position:position + 4]))
    raise ValueError(f"{path} has no terminator")


def lock_word(stimulus):
    for position, word in enumerate(stimulus):
        if (word >> 28) & 1 and ((word >> 24) & 0xF) < CONTEXT_COUNT:
            return position
    raise ValueError("stimulus never locks the slot counter")


def describe(word):
    soft = word & 0x3FF
    soft = soft - 1024 if soft >= 512 else soft
    return f"{word:08x} (weight {word >> 26}, index {(word >> 10) & 0xFFFF}, soft {soft})"


def model_updates(cases, total):
    """Engine and weight writes of the model's run of the set, in the bench's log format."""
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
    sys.path.insert(0, root)
    from model.mikulov_model import FrontEnd
    from model.trace import load_set
    here = os.getcwd()
    os.chdir(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(cases)))))
    try:
        config, words, midrun = load_set(os.path.basename(os.path.abspath(cases)))
    finally:
        os.chdir(here)
    midrun = sorted(midrun + [(word + HOST_LATENCY, address, value)
                              for word, operation, address, value in read_host(cases)
                              if operation == HOST_WRITE])
    front = FrontEnd(config).run(words, extra_cycles=total - len(words) + lock_word(words), midrun=midrun)
    updates = []
    for job in front.engine_updates:
        values = [value & 0xFFFFFF for value in job["freqs"] + job["integs"]]
        updates.append((job["write"], "E", f"{job['antenna']} " + " ".join(f"{value:06x}" for value in values)))
    for job in front.weight_writes:
        updates.append((job["write"], "U", f"{job['antenna']} {job['weight']}"))
    return sorted(update for update in updates if update[0] < total)


def compare_updates(cases, total, produced):
    try:
        expected = model_updates(cases, total)
    except Exception as error:
        return f"the model could not be run ({type(error).__name__}: {error})"
    produced = sorted(produced)
    for position, (got, want) in enumerate(zip(produced, expected)):
        if got != want:
            return f"write {position}: got {got}, expected {want}"
    if len(produced) != len(expected):
        return f"{len(produced)} writes, the model has {len(expected)}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", default="case")
    options = parser.parse_args()

    stimulus = read_memh(f"{options.cases}/stimulus.memh")
    stimulus_cycles = len(stimulus) - lock_word(stimulus)
    total = stimulus_cycles + IDLE_CYCLES

    symbols = [[] for _ in range(CONTEXT_COUNT)]
    updates = []
    host_reads = []
    counts = {"discard": 0, "gap": 0, "resync": 0}
    overrun = [0] * CONTEXT_COUNT
    final = None
    with open(options.log) as handle:
        for line in handle:
            fields = line.split()
            kind = fields[0]
            cycle = int(fields[1])
            if kind == "W" and cycle - SYMBOL_LATENCY < stimulus_cycles:
                symbols[int(fields[2])].append((cycle, int(fields[3], 16)))
            elif kind == "X" and cycle - GAP_LATENCY < total:
                counts["discard"] = min(0xFFFF, counts["discard"] + 1)
            elif kind == "G" and cycle - GAP_LATENCY < total:
                counts["gap"] = min(0xFFFF, counts["gap"] + 1)
            elif kind == "R" and cycle - GAP_LATENCY < total:
                counts["resync"] = min(0xFF, counts["resync"] + 1)
            elif kind == "O" and cycle - OVERRUN_LATENCY < total:
                mask = int(fields[2], 16)
                for antenna in range(CONTEXT_COUNT):
                    if (mask >> antenna) & 1:
                        overrun[antenna] = min(0xFF, overrun[antenna] + 1)
            elif kind in "EU" and cycle < total:
                updates.append((cycle, kind, " ".join(fields[2:])))
            elif kind == "Q":
                host_reads.append((cycle, int(fields[2], 16), int(fields[3], 16)))
            elif kind == "F":
                final = (int(fields[2], 16), int(fields[3], 16))
    if final is None:
        print(f"FAIL {options.name}: the log has no final line")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0

    # FIFO words per antenna
    for antenna in range(CONTEXT_COUNT):
        expected = read_memh(f"{options.cases}/fifo_{antenna}.memh")
        produced = symbols[antenna]
        mismatch = None
        for position, word in enumerate(expected):
            if position >= len(produced):
                mismatch = f"word {position}: missing, expected {describe(word)}"
                break
            if produced[position][1] != word:
                mismatch = (f"word {position} (S8 cycle {produced[position][0]}): "
                            f"got {describe(produced[position][1])}, expected {describe(word)}")
                break
        if mismatch is None and len(produced) > len(expected):
            mismatch = f"{len(produced) - len(expected)} words more than expected"
        if mismatch is None:
            passed += 1
            print(f"PASS {options.name} fifo_{antenna}: {len(expected)} words")
        else:
            failed += 1
            print(f"FAIL {options.name} fifo_{antenna}: {mismatch}")

    # status registers
    weights, dropped = final
    registers = {
        0x088: ("DISCARD_COUNT", counts["discard"]),
        0x08C: ("GAP_COUNT", counts["gap"]),
        0x094: ("RESYNC_COUNT", counts["resync"]),
        0x084: ("DROPPED", dropped),
        0x0A0: ("OVERRUN_LO", sum(overrun[a] << (8 * a) for a in range(4))),
        0x0A4: ("OVERRUN_HI", sum(overrun[a + 4] << (8 * a) for a in range(4))),
    }
    for antenna in range(CONTEXT_COUNT):
        registers[0x0C0 + 4 * antenna] = (f"WEIGHT[{antenna}]", (weights >> (6 * antenna)) & 0x3F)
    for address, value in read_pairs(f"{options.cases}/final.memh"):
        if address in (0x098, 0x0E0):
            print(f"SKIP {options.name} 0x{address:03X}: a register of the FIFO side, outside this cluster")
            continue
        if address not in registers:
            failed += 1
            print(f"FAIL {options.name}: final.memh names 0x{address:03X}, which this bench cannot read")
            continue
        name, got = registers[address]
        if got == value:
            passed += 1
            print(f"PASS {options.name} {name} = {value}")
        else:
            failed += 1
            print(f"FAIL {options.name} {name}: got {got}, expected {value}")

    # host reads during the run, in host.memh order
    expected_reads = [(word, address, value) for word, operation, address, value in read_host(options.cases)
                      if operation == HOST_READ]
    for position, (word, address, value) in enumerate(expected_reads):
        name = HOST_READABLE.get(address)
        if name is None:
            failed += 1
            print(f"FAIL {options.name} read {position}: host.memh reads 0x{address:03X}, which this bench cannot read")
        elif position >= len(host_reads) or host_reads[position][1] != address:
            failed += 1
            print(f"FAIL {options.name} read {position} of {name} at word {word}: missing from the log")
        elif host_reads[position][2] != value:
            failed += 1
            print(f"FAIL {options.name} read {position} of {name} at word {word} (cycle {host_reads[position][0]}): "
                  f"got 0x{host_reads[position][2]:08X}, expected 0x{value:08X}")
        else:
            passed += 1
    if expected_reads:
        print(f"{'PASS' if len(host_reads) == len(expected_reads) else 'FAIL'} {options.name} host reads: "
              f"{len(host_reads)} logged, {len(expected_reads)} in host.memh")
        if len(host_reads) != len(expected_reads):
            failed += 1

    # engine and estimator writes, cycle by cycle, against the model's own run
    mismatch = compare_updates(options.cases, total, updates)
    if mismatch is None:
        passed += 1
        print(f"PASS {options.name} engine and weight writes: {len(updates)}, same cycles and values as the model")
    else:
        failed += 1
        print(f"FAIL {options.name} engine and weight writes: {mismatch}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
