import re
import sys

source, target, top = sys.argv[1:4]
removed = set(sys.argv[4:])
text = open(source).read()

# Ports that scan rewires leave the top's port list and stay as plain wires.
if removed:
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {top} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = removed - {port.lstrip("\\") for port in ports}
    if missing:
        sys.exit(f"ports {sorted(missing)} not found in {top}")
    kept = [port for port in ports if port.lstrip("\\") not in removed]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in removed:
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", text)
        if count != 1:
            sys.exit(f"declaration of {port} not found in {source}")

open(target, "w").write(text)
