#!/usr/bin/env python3
"""Cuts the model's probe records to the trace windows of every packet and checks the trace counts."""
import argparse
import collections
import sys

# dump tags of each probe, with the offset of their symbol field from the probe's window
TAGS = {
    0: {"remod_x": 0},
    1: {"corr_y": 0, "loop_state": 0},
    2: {"lms_e": 0, "lms_step": 0, "track_power": 0, "weight_h": 2},
    3: {"weight_w": 0, "weight_noise": 0, "weight_sigma": 0},
}

# dump records that one probe record gives, so that records can be counted per probe
PER_RECORD = {"remod_x": 4, "corr_y": 1, "loop_state": 4, "lms_e": 1, "lms_step": 1, "weight_w": 4,
              "weight_noise": 1}


def read_dump(path, ranges):
    """Returns the definition lines and, per packet, the records of the window tags in file order."""
    definitions = []
    packets = collections.OrderedDict()
    packet = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "def":
                if fields[1] in ranges and line not in definitions:
                    definitions.append(line)
            elif fields[0] == "packet":
                packet = int(fields[1])
                packets.setdefault(packet, [])
            elif fields[0] in ranges and int(fields[1]) in ranges[fields[0]]:
                packets[packet].append(line)
    return definitions, packets


def probe_records(lines):
    tags = collections.Counter(line.split()[0] for line in lines)
    counts = [0, 0, 0, 0]
    for tag, per_record in PER_RECORD.items():
        probe = next(p for p, probe_tags in TAGS.items() if tag in probe_tags)
        counts[probe] += tags[tag] // per_record
    return counts, tags


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model_dump")
    parser.add_argument("out")
    parser.add_argument("--windows", required=True, help="probe:start:length, several separated by /")
    parser.add_argument("--counts", help="probe counters read over usb, checked against the expected records")
    parser.add_argument("--actual", help="the dump read back, for a table of records per packet")
    parser.add_argument("--last-window", help="write the counters of a probe that a repeat window clears, "
                        "the records of its last window alone, so that --counts can be seen to fail")
    args = parser.parse_args()

    ranges = {}
    for text in args.windows.split("/"):
        probe, start, length = (int(part) for part in text.split(":"))
        for tag, offset in TAGS[probe].items():
            ranges[tag] = range(start + offset, start + length + offset)

    definitions, packets = read_dump(args.model_dump, ranges)
    totals = [0, 0, 0, 0]
    with open(args.out, "w") as out:
        out.writelines(definitions)
        for packet, lines in packets.items():
            if not lines:
                continue
            out.write(f"packet {packet}\n")
            out.writelines(lines)

    last = [0, 0, 0, 0]
    for lines in packets.values():
        counts = probe_records(lines)[0]
        last = [c if c else l for c, l in zip(counts, last)]
    if args.last_window:
        with open(args.last_window, "w") as out:
            for probe in range(4):
                out.write(f"probe {probe} captured {last[probe]} dropped 0\n")

    actual = read_dump(args.actual, ranges)[1] if args.actual else {}
    print("packet  expected records per probe  read back")
    failed = False
    for packet, lines in packets.items():
        expected, tags = probe_records(lines)
        got = probe_records(actual.get(packet, []))[0]
        totals = [a + b for a, b in zip(totals, expected)]
        print(f"{packet:6}  {expected[0]:5} {expected[1]:5} {expected[2]:5} {expected[3]:5}"
              f"        {got[0]:5} {got[1]:5} {got[2]:5} {got[3]:5}")
        if args.actual and got != expected:
            print(f"FAIL packet {packet}: records read back per probe differ from the expected")
            failed = True
        missing = [tag for tag in ranges if tags[tag] == 0]
        if missing:
            print(f"FAIL packet {packet}: no expected record of {', '.join(missing)} in its windows")
            failed = True
    for packet in actual:
        if packet not in packets:
            print(f"FAIL records read back under packet {packet}, which the model does not have")
            failed = True

    if args.counts:
        captured = {}
        with open(args.counts) as source:
            for line in source:
                fields = line.split()
                if fields[0] == "probe":
                    captured[int(fields[1])] = (int(fields[3]), int(fields[5]))
        for probe in range(4):
            count, dropped = captured.get(probe, (None, None))
            if count is None:
                print(f"FAIL no counters of probe {probe}")
                failed = True
            elif (count, dropped) != (totals[probe], 0):
                print(f"FAIL probe {probe}: {count} records captured and {dropped} dropped, "
                      f"{totals[probe]} and 0 expected")
                failed = True
        print("records captured per probe: " + " ".join(str(captured.get(p, ("-",))[0]) for p in range(4)))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
