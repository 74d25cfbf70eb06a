#!/usr/bin/env python3
"""The ECO configuration's [frozen] except list against the cells that the ECO removed and added.

    check_eco_except.py CONFIG REMOVED NEW_CELLS

Every removed start cell must be named, each new clock sink and leaf buffer
must match an entry, and no entry may be left over.
"""
import fnmatch
import sys
import tomllib


def main():
    config, removed_file, new_file = sys.argv[1:4]
    entries = tomllib.load(open(config, "rb"))["frozen"]["except"]
    removed = [line.split()[0].replace("\\", "") for line in open(removed_file) if line.strip()]
    added = [line.split()[0].replace("\\", "") for line in open(new_file) if line.strip()]
    clocked = [name for name in added if name.startswith("clkbuf_") or "$_DFF" in name]
    misses = [f"removed cell {name} is not listed" for name in removed
              if not any(fnmatch.fnmatchcase(name, entry) for entry in entries)]
    misses += [f"new clock cell {name} is not listed" for name in clocked
               if not any(fnmatch.fnmatchcase(name, entry) for entry in entries)]
    misses += [f"entry {entry} matches no removed cell or new clock cell" for entry in entries
               if not any(fnmatch.fnmatchcase(name, entry) for name in removed + clocked)]
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{len(removed)} removed, {len(clocked)} new clock cells, {len(entries)} entries")
    print("EXCEPT LIST " + ("FAILED" if misses else "PASSED"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
