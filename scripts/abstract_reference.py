#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?(\d+(\.\d*)?|\.\d+)")


def unparsed(path, number, text, reason):
    return ValueError(f"{path}:{number}: {reason}: {text.strip()}")


def abstract_lines(path):
    """Sorted lines of the one macro of a LEF: its SIZE, each pin's direction
    and use, and each of its port rectangles, words as written in the LEF"""
    lines = []
    macros = []
    pin = None
    layer = None
    block = None
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue

        # Outside a macro
        if block is None:
            if words[0] == "MACRO":
                if len(words) != 2:
                    raise unparsed(path, number, text, "not a macro name")
                macros.append(words[1])
                block = "macro"
            continue

        # Port shapes. A polygon, via or wrapped statement is refused
        # rather than left out, because it would drop a shape from the list.
        if block == "port":
            if words == ["END"]:
                block = "pin"
            elif words[0] == "LAYER" and words[-1] == ";":
                layer = words[1]
            elif words[0] == "RECT" and words[-1] == ";" and all(NUMBER.fullmatch(w) for w in words[-5:-1]):
                if layer is None:
                    raise unparsed(path, number, text, "rectangle before any LAYER")
                lines.append(f"PIN {pin[0]} LAYER {layer} {' '.join(words[:-1])}")
            else:
                raise unparsed(path, number, text, "not a LAYER or RECT statement")
            continue

        if block == "pin":
            if words[0] == "END":
                if words[1:] != [pin[0]]:
                    raise unparsed(path, number, text, f"pin {pin[0]} not closed")
                lines.append(" ".join(["PIN"] + pin))
                block = "macro"
            elif words == ["PORT"]:
                layer = None
                block = "port"
            elif words[0] in ("DIRECTION", "USE") and words[-1] == ";":
                pin += words[:-1]
            elif words[-1] != ";":
                raise unparsed(path, number, text, "statement without ;")
            continue

        if block == "obstruction":
            if words == ["END"]:
                block = "macro"
            continue

        if words[0] == "PIN":
            pin = [words[1]]
            block = "pin"
        elif words == ["OBS"]:
            block = "obstruction"
        elif words[0] == "SIZE" and words[-1] == ";":
            lines.append(" ".join(words[:-1]))
        elif words[0] == "END" and words[1:] == macros[-1:]:
            block = None
        elif words[-1] != ";":
            raise unparsed(path, number, text, "statement without ;")

    if block is not None:
        raise ValueError(f"{path}: macro {macros[-1]} is not closed")
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, not one")
    if not any(line.startswith("SIZE ") for line in lines) or not any(line.startswith("PIN ") for line in lines):
        raise ValueError(f"{path}: macro {macros[0]} has no SIZE or no pins")
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--output", type=Path, help="write here instead of the standard output")
    parser.add_argument("--note", help="first line of the output, as a comment")
    args = parser.parse_args()

    try:
        lines = abstract_lines(args.lef)
    except (OSError, ValueError) as error:
        sys.exit(f"abstract: {error}")
    if args.note:
        lines.insert(0, f"# {args.note}")
    text = "\n".join(lines) + "\n"
    if args.output:
        args.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
