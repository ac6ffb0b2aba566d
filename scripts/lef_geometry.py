import sys
from pathlib import Path


def lef_geometry(path, macro):
    """Size and signal pin shapes of one macro of a LEF, as sorted lines."""
    lines = []
    inside = False
    pin = direction = use = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", macro]:
            break
        elif words[0] == "SIZE" and pin is None:
            lines.append(f"SIZE {float(words[1]):.3f} {float(words[3]):.3f}")
        elif words[0] == "PIN":
            pin, direction, use, layer = words[1], "", "SIGNAL", ""
        elif pin and words[0] == "DIRECTION":
            direction = words[1]
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and use not in ("POWER", "GROUND"):
            corners = " ".join(f"{float(value):.3f}" for value in words[1:5])
            lines.append(f"PIN {pin} {direction} {layer} {corners}")
        elif pin and words == ["END", pin]:
            pin = None
    if not lines:
        raise ValueError(f"{path} has no macro {macro}")
    return sorted(lines)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: lef_geometry.py LEF MACRO")
    print("\n".join(lef_geometry(sys.argv[1], sys.argv[2])))
