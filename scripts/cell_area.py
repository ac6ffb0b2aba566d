"""Standard cell area of routed layouts by class, fill left out, side by side."""
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import read_def, read_lef

CLASSES = (
    ("spares", None, re.compile(r"^spare_")),
    ("clock tree", None, re.compile(r"^(clkbuf|clkload|clk_tree|ring_clk_tree|clk_out|ring_clk_out)")),
    ("flops", re.compile(r"^sg13g2_s?df"), None),
    ("latches and clock gates", re.compile(r"^sg13g2_(dl[lh]|s?lgcp)"), None),
    ("delay cells", re.compile(r"^sg13g2_dlygate"), None),
    ("buffers", re.compile(r"^sg13g2_buf_"), None),
    ("inverters", re.compile(r"^sg13g2_inv_"), None),
    ("ties and antenna cells", re.compile(r"^sg13g2_(tie|antenna)"), None),
    ("logic", re.compile(r"^sg13g2_"), None),
)


def areas(def_path, masters):
    design = read_def(def_path)
    totals = {name: 0.0 for name, _, _ in CLASSES}
    for instance, component in design["components"].items():
        master_name = component["master"]
        master = masters[master_name]
        if master["class"] != "CORE" or master_name.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = master["size"][0] * master["size"][1]
        for name, by_master, by_instance in CLASSES:
            if (by_master and by_master.match(master_name)) or (by_instance and by_instance.match(instance)):
                totals[name] += area
                break
        else:
            raise SystemExit(f"cell_area: {instance} ({master_name}) fits no class")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", type=Path, nargs="+", help="routed DEF files, the reference first")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    args = parser.parse_args()
    masters = read_lef(args.lef)
    columns = [areas(path, masters) for path in args.defs]
    print(f"{'class':<26}" + "".join(f"{path.parent.name + '/' + path.name:>24}" for path in args.defs))
    for name, _, _ in CLASSES:
        print(f"{name:<26}" + "".join(f"{column[name]:>24,.0f}" for column in columns))
    print(f"{'total':<26}" + "".join(f"{sum(column.values()):>24,.0f}" for column in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
