"""Cycle trace of one antenna in a test set, for comparing RTL waveforms with the model."""

import argparse
import os

from model.mikulov_model import Config, FrontEnd, split_word

CASES_ROOT = os.path.join("tests", "cases")

DESCRIPTION = """\
Prints the model's view of one antenna in a test set, cycle by cycle.

Cycle 0 is the lock cycle: the cycle in which the first stimulus word with
smp_valid set and a tag below 8 is on the ports (S0 of that sample). A slot
listed at cycle t had its sample registered in cycle t, its context read (S1)
in cycle t+1, and its fields written back at the edge that ends cycle t+8;
the fields printed are the values loaded at that edge. An engine update that
starts in cycle T writes its frequency words, integrators and done toggle at
the edge that ends T+5; an estimator update that starts in T writes the
weight at the edge that ends T+11. Both are seen by S1 reads from the next
cycle on. midrun.memh writes are applied at the edge that ends their word
number plus 10 (the listed result is the same anywhere from +0 to +20).
"""


def read_memh(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append([int(token, 16) for token in line.split()])
    return values


def load_set(name):
    folder = os.path.join(CASES_ROOT, name)
    config = Config()
    for address, data in read_memh(os.path.join(folder, "config.memh")):
        if address == 0xFFFFFFFF:
            break
        config.apply_write(address, data)
    words = [row[0] for row in read_memh(os.path.join(folder, "stimulus.memh"))]
    midrun = []
    path = os.path.join(folder, "midrun.memh")
    if os.path.exists(path):
        for cycle, address, data in read_memh(path):
            if cycle == 0xFFFFFFFF:
                break
            midrun.append((cycle + 10, address, data))
    return config, words, midrun


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("set", help="test set under tests/cases (workload, tags, lag, timeout)")
    parser.add_argument("antenna", type=int, help="antenna 0 to 7")
    parser.add_argument("--start", type=int, default=0, help="first cycle to print")
    parser.add_argument("--end", type=int, default=None, help="last cycle to print")
    parser.add_argument("--idle", type=int, default=0,
                        help="idle cycles after the stimulus (smp_valid low) to run as well")
    args = parser.parse_args()

    config, words, midrun = load_set(args.set)
    front = FrontEnd(config).run(words, extra_cycles=args.idle, midrun=midrun,
                                 trace_antennas={args.antenna})
    end = args.end if args.end is not None else front.cycles

    events = []
    for record in front.slots:
        if record.fields is None:
            continue
        events.append((record.cycle, 0, record))
    for job in front.engine_updates:
        if job["antenna"] == args.antenna:
            events.append((job["start"], 1, job))
    for job in front.weight_writes:
        if job["antenna"] == args.antenna:
            events.append((job["start"], 2, job))
    events.sort(key=lambda event: (event[0], event[1]))

    for cycle, kind, item in events:
        if cycle < args.start or cycle > end:
            continue
        if kind == 0:
            fields = item.fields
            state = "acc" if item.accepted else "gap"
            print(f"{cycle:7d} slot {state} x=({item.sample[0]},{item.sample[1]}) "
                  f"cp={fields['carrier_phase']:06X} sp={fields['subcarrier_phase']:06X} "
                  f"yp={fields['symbol_phase']:06X} pi={fields['prompt_i']} pq={fields['prompt_q']} "
                  f"e={fields['early']} l={fields['late']} tr={fields['transition']} "
                  f"th={fields['transition_hold']} gap={fields['gap_count']}")
            dump = item.dump
            if dump is not None:
                weight, index, soft = split_word(dump["word"])
                pi, pq, early, late, hold, previous = dump["values"]
                outcome = "queued" if dump["queued"] else "overrun"
                print(f"{cycle:7d}   dump count={dump['count']} PI={pi} PQ={pq} E={early} L={late} "
                      f"TH={hold} prev={previous} soft={soft} index={index:04X} weight={weight} "
                      f"word={dump['word']:08X} {outcome} "
                      f"sums=({fields['sum_abs']},{fields['sum_sq']},{fields['window_count']})")
        elif kind == 1:
            carrier, subcarrier, symbol = item["freqs"]
            integs = ", ".join(str(signed(value, 24)) for value in item["integs"])
            print(f"{cycle:7d} engine start, write at end of {item['write']}: "
                  f"carrier_freq={carrier:06X} subcarrier_freq={subcarrier:06X} symbol_freq={symbol:06X} "
                  f"integ=({integs}) errors={item['errors']}")
        else:
            print(f"{cycle:7d} estimator start, write at end of {item['write']}: weight={item['weight']} "
                  f"mean={item['mean']} var={item['variance']}")


if __name__ == "__main__":
    main()
