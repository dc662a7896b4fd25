#!/usr/bin/env python3
import pathlib
import re
import sys

NOT_FOUND = re.compile(r"\[WARNING STA-\d+\] .* not found")


def main():
    logs = pathlib.Path(sys.argv[1])
    misses = []
    for log in sorted(logs.glob("*.log")):
        for line in log.read_text(errors="replace").splitlines():
            if NOT_FOUND.search(line):
                misses.append(f"{log.name}: {line.strip()}")
    for miss in misses:
        print(miss)
    if misses:
        print(f"{len(misses)} constraints match nothing")
        return 1
    print(f"constraints: every name matched ({logs})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
