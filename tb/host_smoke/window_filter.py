#!/usr/bin/env python3
"""Keeps the model's probe records that fall in the trace windows of one packet, or of every packet."""
import argparse
import sys

TAGS = {
    0: {"remod_x": 0},
    1: {"corr_y": 0, "loop_state": 0},
    2: {"lms_e": 0, "lms_step": 0, "track_power": 0, "weight_h": 2},
    3: {"weight_w": 0, "weight_noise": 0, "weight_sigma": 0},
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model_dump")
    parser.add_argument("out")
    parser.add_argument("--packet", type=int, default=0)
    parser.add_argument("--all-packets", action="store_true", help="windows repeated in every packet")
    parser.add_argument("--window", action="append", default=[], help="probe:start:length")
    args = parser.parse_args()

    ranges = {}
    for text in args.window:
        probe, start, length = (int(part) for part in text.split(":"))
        for tag, offset in TAGS[probe].items():
            ranges[tag] = range(start + offset, start + length + offset)
    if not ranges:
        sys.exit("FAIL no window given")

    kept = {tag: 0 for tag in ranges}
    packet = None
    with open(args.model_dump) as source, open(args.out, "w") as out:
        for line in source:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "def":
                if fields[1] in ranges:
                    out.write(line)
                continue
            if fields[0] == "packet":
                packet = int(fields[1])
                if args.all_packets or packet == args.packet:
                    out.write(line)
                continue
            kept_packet = args.all_packets or packet == args.packet
            if kept_packet and fields[0] in ranges and int(fields[1]) in ranges[fields[0]]:
                out.write(line)
                kept[fields[0]] += 1
    print("expected records: " + ", ".join(f"{tag} {count}" for tag, count in kept.items()))
    if any(count == 0 for count in kept.values()):
        sys.exit("FAIL a tag has no expected record in its window")


if __name__ == "__main__":
    main()
