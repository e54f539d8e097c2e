#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# TEXT VIEWS
# Each pattern names the block where the view defines or names it, and
# nowhere else, so that instance and net names are never touched.
def text_rules(old, new):
    name = re.escape(old)
    return {
        ".lef": [(rf"^(MACRO|END) {name}$", rf"\1 {new}"), (rf"^(\s+FOREIGN) {name} ", rf"\1 {new} ")],
        ".lib": [(rf"^library \({name}_(\w+)\) \{{$", rf"library ({new}_\1) {{"),
                 (rf'^(\s+cell \("?){name}("?\) \{{)$', rf"\1{new}\2")],
        ".v": [(rf"^module {name} \(", f"module {new} (")],
        ".spef": [(rf'^\*DESIGN "{name}"$', f'*DESIGN "{new}"')],
    }


def rename_text(source, target, old, new):
    rules = text_rules(old, new)[source.suffix]
    text = source.read_text()
    for pattern, replacement in rules:
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count == 0:
            raise ValueError(f"{source}: nothing matches {pattern}")
    if re.search(rf"^(MACRO|END|module|library \(|\s+cell \(\"?){re.escape(old)}\b(?!_)", text, re.M):
        raise ValueError(f"{source}: {old} is still defined after renaming")
    target.write_text(text)


def rename_gds(source, target, old, new):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise ValueError(f"{source}: top cells {tops}, not {old}")
    if layout.cell(new) is not None:
        raise ValueError(f"{source}: already holds a cell {new}")
    layout.rename_cell(layout.cell(old).cell_index(), new)
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("pairs", nargs="+", metavar="SOURCE=TARGET")
    arguments = parser.parse_args()
    try:
        for pair in arguments.pairs:
            source, target = (Path(part) for part in pair.split("=", 1))
            if source.suffix == ".gds":
                rename_gds(source, target, arguments.old, arguments.new)
            elif source.suffix in text_rules(arguments.old, arguments.new):
                rename_text(source, target, arguments.old, arguments.new)
            else:
                raise ValueError(f"{source}: no renaming rule for {source.suffix} files")
            print(f"RENAME {source} -> {target}")
    except (OSError, ValueError) as error:
        print(f"RENAME FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
