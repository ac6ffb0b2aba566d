"""Clock periods and port budgets from constraints/budgets.tcl."""
import re
from pathlib import Path

BUDGET_FILE = Path(__file__).resolve().parent.parent / "constraints" / "budgets.tcl"
SETTING = re.compile(r"^set ([a-z_]+) ([0-9]+(?:\.[0-9]+)?)$")


def read_budgets(path=BUDGET_FILE):
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = SETTING.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: not a plain setting: {line}")
        values[match.group(1)] = float(match.group(2))
    return values
