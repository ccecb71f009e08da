#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def masters(def_path):
    """Masters of the COMPONENTS section, which must hold as many as it declares."""
    declared = None
    found = []
    statement = ""
    with open(def_path) as lines:
        for line in lines:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.strip().startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            while ";" in statement:
                head, statement = statement.split(";", 1)
                words = head.split()
                if words:
                    if words[0] != "-" or len(words) < 3:
                        raise ValueError(f"unreadable component '{head.strip()[:80]}'")
                    found.append(words[2])
        else:
            raise ValueError("no COMPONENTS section, or no END COMPONENTS")
    if len(found) != declared:
        raise ValueError(f"{len(found)} components read, {declared} declared")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_path", type=Path)
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    # Fill, decap and tap cells are physical only and left out, which raises the share.
    cells = [master for master in masters(arguments.def_path)
             if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
    if not cells:
        raise ValueError("no standard cells")
    fast = sum(master.endswith("_SL") for master in cells)
    share = 100.0 * fast / len(cells)
    verdict = "pass" if share <= arguments.limit else "FAIL"
    print(f"vt share: {arguments.level} {fast} SLVT of {len(cells)} cells ({share:.1f}%), "
          f"limit {arguments.limit:g}%: {verdict}")
    return share <= arguments.limit


if __name__ == "__main__":
    try:
        sys.exit(0 if main() else 1)
    except (ValueError, OSError) as error:
        sys.exit(f"vt share: FAIL, {error}")
