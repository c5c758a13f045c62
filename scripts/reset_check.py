#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HANDSHAKE = re.compile(r"(^|_)(valid|ready|request|acknowledge)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.top).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:]
    names = []
    for declaration in re.findall(r"^\s*logic\b([^;]*);", body, re.M):
        for name in re.findall(r"(\w+)\s*(?:,|$)", declaration.strip()):
            if HANDSHAKE.search(name) and name not in names:
                names.append(name)
    if not names:
        print(f"no valid, ready, request or acknowledge signals found in {arguments.top}")
        return 1

    # one line for every handshake signal of the top level
    lines = [f'if ($isunknown(dut.{name})) report_unknown("{name}");' for name in names]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{len(names)} internal handshake signals: {' '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
