#!/usr/bin/env python3
import argparse
import shutil
import sys


def filter_dump(source, target, left_out):
    keep = True
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("packet "):
                keep = int(line.split()[1]) not in left_out
            if keep:
                out.write(line)


def main():
    parser = argparse.ArgumentParser(description="rewrite the idle periods between the packets of a packet file")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--gaps", required=True,
                        help="G0,G1,...,GN: Gi idle periods before packet i, GN after the last packet")
    parser.add_argument("--cut", help="P:R, send only the first R records of packet P of the source")
    parser.add_argument("--leave-out", help="A-B, packets A to B of the source are never sent")
    parser.add_argument("--dump", nargs=2, metavar=("SOURCE", "TARGET"),
                        help="copy the model dump without the packets left out")
    args = parser.parse_args()
    gaps = [int(value) for value in args.gaps.split(",")]

    idle = None
    packets = []
    with open(args.source) as lines:
        for line in lines:
            letter = line[:1]
            if letter == "I":
                idle = line
            elif letter == "H":
                packets.append([line])
            elif letter in ("L", "D") and packets:
                packets[-1].append(line)
            else:
                sys.exit(f"idle_gaps: unexpected line starting {letter!r}")
    if idle is None:
        sys.exit("idle_gaps: the source has no idle period to copy")

    # a cut packet keeps its first records; left-out packets leave a gap in the sequence numbers
    if args.cut:
        packet, records = (int(part) for part in args.cut.split(":"))
        if not 0 <= packet < len(packets) or not 1 <= records < len(packets[packet]):
            sys.exit(f"idle_gaps: cannot cut packet {packet} to {records} records")
        packets[packet] = packets[packet][:records]
    left_out = set()
    if args.leave_out:
        first, last = (int(part) for part in args.leave_out.split("-"))
        left_out = set(range(first, last + 1))
    sent = [packet for number, packet in enumerate(packets) if number not in left_out]
    if len(gaps) != len(sent) + 1:
        sys.exit(f"idle_gaps: {len(sent)} packets need {len(sent) + 1} gaps, got {len(gaps)}")

    with open(args.target, "w") as out:
        for gap, packet in zip(gaps, sent + [[]]):
            out.write(idle * gap)
            out.writelines(packet)

    if args.dump:
        if left_out:
            filter_dump(args.dump[0], args.dump[1], left_out)
        else:
            shutil.copyfile(args.dump[0], args.dump[1])


if __name__ == "__main__":
    main()
