import collections
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def cell_areas(platform):
    areas = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def kind_of(cell, macros):
    if cell in macros:
        return "macros"
    for prefix, kind in (("DFF", "flops"), ("SDF", "flops"), ("ICG", "clock gates"), ("BUF", "buffers"),
                         ("HB", "buffers"), ("TIE", "ties"), ("INV", "inverters")):
        if cell.startswith(prefix):
            return kind
    return "other logic"


def main():
    netlist, platform = sys.argv[1], os.environ["PLATFORM_DIR"]
    macros = set(os.environ.get("MACROS", "").split())
    areas = cell_areas(platform)
    with open(netlist) as handle:
        text = handle.read()
    counts, area, thresholds = collections.Counter(), collections.Counter(), collections.Counter()
    for cell, _ in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        if cell not in areas:
            sys.exit(f"cell_count: no LEF size for {cell}")
        kind = kind_of(cell, macros)
        counts[kind] += 1
        area[kind] += areas[cell]
        if kind != "macros":
            thresholds[cell.rpartition("_")[2]] += 1
    cells = sum(counts.values()) - counts["macros"]
    logic = cells - counts["buffers"] - counts["ties"]
    cell_area = sum(area.values()) - area["macros"]
    print(f"{'kind':<14}{'count':>9}{'area um2':>12}")
    for kind in ("flops", "clock gates", "inverters", "buffers", "ties", "other logic", "macros"):
        print(f"{kind:<14}{counts[kind]:>9}{area[kind]:>12.1f}")
    print(f"{'cells':<14}{cells:>9}{cell_area:>12.1f}")
    print(f"{'logic cells':<14}{logic:>9}")
    for tag, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{name + ' share':<14}{100.0 * thresholds[tag] / cells:>8.1f}%")


if __name__ == "__main__":
    main()
