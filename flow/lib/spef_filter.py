"""Copies a SPEF without the nets named in a list.

The functional ECO reads the start's extracted parasitics for the nets that
it leaves alone and estimates the rest from placement. A net that the ECO
changes (a new pin, a lost pin, a new driver) must not keep its old
extracted parasitics, so its *D_NET section is left out of the copy.
Names are compared without the backslashes that escape brackets.
"""

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.drop) as handle:
        drop = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    dropped = 0
    sections = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        in_map = False
        skipping = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
            if line.startswith("*D_NET"):
                in_map = False
                sections += 1
                reference = line.split()[1]
                skipping = names.get(reference, plain(reference)) in drop
                dropped += skipping
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if sections == 0:
        raise SystemExit(f"{args.spef} has no *D_NET section")
    print(f"spef_filter: {dropped} of {sections} nets left out of {args.out}")


if __name__ == "__main__":
    sys.exit(main())
