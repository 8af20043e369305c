#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# CLASSES
# An instance takes the first class whose rule matches its name or master.
CLASSES = [
    ("macro", "SRAM macros", lambda name, master: master.startswith("fakeram")),
    ("tap", "taps and row ends", lambda name, master: master.startswith("TAPCELL")),
    ("fill", "fill and decap cells", lambda name, master: master.startswith(("FILLER", "DECAP"))),
    ("clock", "clock tree buffers", lambda name, master: name.startswith(("clkbuf", "clkload", "clkinv", "sram_clock"))),
    ("gate", "clock gates", lambda name, master: master.startswith("ICG")),
    ("register", "registers (scan flip-flops)", lambda name, master: master.startswith(("SDF", "DFF"))),
    ("port", "port buffers", lambda name, master: re.match(r"(input|output)\d+$|scan_en_port\d*$", name) is not None),
    ("hold", "hold cells", lambda name, master: name.startswith("hold")),
    ("repair", "repair buffers and resized logic", lambda name, master: name.startswith(("rebuffer", "split", "load_slew", "remap", "wire", "max_cap", "max_length", "fanout"))),
    ("logic", "synthesis logic", lambda name, master: True),
]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def count(def_path):
    counts = {key: 0 for key, _, _ in CLASSES}
    inside = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", "").rsplit("/", 1)[-1], match.group(2)
            for key, _, rule in CLASSES:
                if rule(name, master):
                    counts[key] += 1
                    break
    if not inside:
        raise SystemExit(f"cell classes: no COMPONENTS section in {def_path}")
    return counts


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: cell_classes.py STAGE=DEF ...")
    stages = []
    for argument in sys.argv[1:]:
        stage, _, path = argument.partition("=")
        if not Path(path).is_file():
            raise SystemExit(f"cell classes: no {path}")
        stages.append((stage, count(path)))

    # TABLE
    width = max(len(label) for _, label, _ in CLASSES) + 2
    print("class".ljust(width) + "".join(stage.rjust(11) for stage, _ in stages))
    for key, label, _ in CLASSES:
        print(label.ljust(width) + "".join(str(counts[key]).rjust(11) for _, counts in stages))
    cells = [sum(value for key, value in counts.items() if key not in ("fill", "tap", "macro")) for _, counts in stages]
    print("standard cells, fill and taps aside".ljust(width) + "".join(str(total).rjust(11) for total in cells))


if __name__ == "__main__":
    main()
