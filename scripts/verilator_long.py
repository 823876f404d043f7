#!/usr/bin/env python3
"""Moves the bench's long processes out of Verilator's fast C++ files, as the sign-off command's bench build does.

Verilator inlines the bench's tasks into the coroutine of its initial process, one function of several megabytes,
which gcc takes many minutes to optimise. Each coroutine longer than 200,000 characters goes into a file of its own,
compiled as a slow class (without optimisation), and the rest keeps OPT_FAST.

    scripts/verilator_long.py OBJ_FOLDER PREFIX
"""

import re
import sys
from pathlib import Path

LONG_CHARACTERS = 200_000


def main(folder, prefix):
    function = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)
    moved = 0
    for file in sorted(folder.glob(f"{prefix}___024root__*.cpp")):
        text = file.read_text(errors="surrogateescape")
        long = [match for match in function.finditer(text)
                if match[1].startswith("VlCoroutine ") and len(match[0]) > LONG_CHARACTERS]
        if not long:
            continue
        declarations = function.sub(r"\1;\n", text)
        for number, match in enumerate(long):
            text = text.replace(match[0], match[1] + ";\n")
            file.write_text(text, errors="surrogateescape")
            (folder / f"{file.stem}_long{number}.cpp").write_text(declarations + match[0], errors="surrogateescape")
            with open(folder / f"{prefix}_classes.mk", "a") as rules:
                rules.write(f"\nVM_PARALLEL_BUILDS = 1\nVM_CLASSES_SLOW += {file.stem}_long{number}\n")
            moved += 1
    print(f"verilator_long: {moved} long processes compiled without optimisation")


if __name__ == "__main__":
    main(Path(sys.argv[1]), sys.argv[2])
