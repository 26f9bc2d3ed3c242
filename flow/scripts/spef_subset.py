#!/usr/bin/env python3
# ============================================================================
# spef_subset.py
# Named nets of a SPEF copied into smaller files
# ============================================================================

import argparse
import sys
from pathlib import Path

SCRIPT = "spef_subset"


def fail(message):
    print(f"{SCRIPT}: FAILED {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Header lines, the name map and the text of each D_NET by net name."""
    header, name_of, index_of, blocks = [], {}, {}, {}
    section = "header"
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                index = line.split()[1]
                current = plain(name_of.get(index, index))
                blocks[current] = [line.rstrip("\n")]
                continue
            if section == "header" and line.strip():
                header.append(line.rstrip("\n"))
            elif section == "map":
                words = line.split()
                if len(words) == 2:
                    name_of[words[0]] = words[1]
                    index_of[plain(words[1])] = words[0]
            elif section == "nets" and current is not None:
                blocks[current].append(line.rstrip("\n"))
                if line.startswith("*END"):
                    current = None
    if not blocks:
        fail(f"{path} holds no D_NET")
    if current is not None:
        fail(f"{path} ends inside a D_NET")
    return header, name_of, blocks


def mapped(lines):
    """Indices of the name map that a D_NET uses."""
    found = set()
    for line in lines:
        for word in line.split():
            if word.startswith("*") and word[1:2].isdigit():
                found.add(word.split(":")[0])
    return found


def write_subset(path, header, name_of, blocks, nets):
    used = set()
    for net in nets:
        if net not in blocks:
            fail(f"net {net} has no D_NET")
        used |= mapped(blocks[net])
    missing = sorted(index for index in used if index not in name_of)
    if missing:
        fail(f"indices {' '.join(missing[:5])} are not in the name map")
    with open(path, "w") as stream:
        stream.write("\n".join(header) + "\n\n*NAME_MAP\n")
        for index in sorted(used, key=lambda word: int(word[1:])):
            stream.write(f"{index} {name_of[index]}\n")
        stream.write("\n")
        for net in nets:
            stream.write("\n".join(blocks[net]) + "\n\n")


def main():
    parser = argparse.ArgumentParser(description="Copy the D_NETs of named nets into smaller SPEF files.")
    parser.add_argument("--jobs", required=True, help="lines of source SPEF, target SPEF and nets, by tabs")
    arguments = parser.parse_args()
    if not Path(arguments.jobs).is_file():
        fail(f"missing {arguments.jobs}")

    jobs = {}
    for number, line in enumerate(Path(arguments.jobs).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[2].split():
            fail(f"{arguments.jobs}:{number}: expected a source, a target and nets")
        jobs.setdefault(fields[0], []).append((fields[1], [plain(net) for net in fields[2].split()]))
    if not jobs:
        fail(f"{arguments.jobs} lists no job")

    written = 0
    for source, targets in jobs.items():
        if not Path(source).is_file():
            fail(f"missing {source}")
        header, name_of, blocks = read_spef(source)
        for target, nets in targets:
            write_subset(target, header, name_of, blocks, nets)
            written += 1
    print(f"{SCRIPT}: {written} files from {len(jobs)} sources")


if __name__ == "__main__":
    main()
