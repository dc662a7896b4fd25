#!/usr/bin/env python3
"""Splices the wiring of the routed nets into the patched DEF, whose other nets keep their own."""
import argparse
import pathlib
import re
import sys


def net_entries(text):
    """The NETS section's span and its entries by name."""
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("no NETS section")
    entries = {}
    for match in re.finditer(r"^\s*- (\S+).*?;\n", section.group(2), re.S | re.M):
        entries[match.group(1)] = match.group(0)
    return section, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, type=pathlib.Path)
    parser.add_argument("--routed", required=True, type=pathlib.Path)
    parser.add_argument("--nets", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    patched = args.patched.read_text()
    routed = args.routed.read_text()
    names = [re.sub(r"(?<!\\)([\[\]])", r"\\\1", name) for name in args.nets.read_text().split()]
    section, entries = net_entries(patched)
    _, routed_entries = net_entries(routed)

    missing = [name for name in names if name not in entries or name not in routed_entries]
    if missing:
        sys.exit(f"splice: {len(missing)} nets missing, such as {missing[0]}")
    unrouted = [name for name in names if "+ ROUTED" not in routed_entries[name]
                and len(re.findall(r"\( \S+ \S+ \)", routed_entries[name].split("+")[0])) > 1]
    if unrouted:
        sys.exit(f"splice: {len(unrouted)} nets have no wiring after routing, such as {unrouted[0]}")

    body = section.group(2)
    for name in names:
        body = body.replace(entries[name], routed_entries[name], 1)
    args.out.write_text(patched[:section.start(2)] + body + patched[section.end(2):])
    print(f"splice: wiring of {len(names)} nets taken from {args.routed.name}, "
          f"{len(entries) - len(names)} nets kept as they were")
    return 0


if __name__ == "__main__":
    sys.exit(main())
