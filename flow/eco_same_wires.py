"""Nets whose routing the router left in place"""

import argparse
import re
import sys


def routes(path, names):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL  no NETS section in {path}")
    found = {}
    for entry in text[start:end].split(" ;\n"):
        match = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        if not match or match.group(1) not in names:
            continue
        routed = entry.find("+ ROUTED")
        if routed < 0:
            sys.exit(f"FAIL  net {match.group(1)} has no routing in {path}")

        # Compare the geometry only
        # The router writes a net of a non-default rule back with TAPER on every segment.
        found[match.group(1)] = " ".join(entry[routed:].replace(" TAPER", "").split())
    missing = sorted(names - set(found))
    if missing:
        sys.exit(f"FAIL  {len(missing)} nets missing from {path}: {' '.join(missing[:5])}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--same", required=True)
    args = parser.parse_args()

    names = set(open(args.nets).read().split())
    if not names:
        sys.exit(f"FAIL  no nets listed in {args.nets}")
    start = routes(args.start, names)
    routed = routes(args.routed, names)
    same = sorted(name for name in names if start[name] == routed[name])
    with open(args.same, "w") as output:
        output.write("\n".join(same) + "\n")
    print(f"{len(same)} of {len(names)} nets keep their routing, {len(names) - len(same)} were moved")
    for name in sorted(names - set(same)):
        print(f"moved {name}")


if __name__ == "__main__":
    main()
