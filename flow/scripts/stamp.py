#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

SECTION = re.compile(r"^# ([A-Z][A-Z0-9 ]+)$")


def digest(data):
    return hashlib.sha256(data).hexdigest()


def sections(path):
    found = {}
    name = ""
    for line in Path(path).read_text().splitlines():
        match = SECTION.match(line)
        if match:
            name = match.group(1)
        found.setdefault(name, []).append(line)
    return found


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stage's stamp when its inputs' content changes.")
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[], help="settings files read by section")
    parser.add_argument("--sections", nargs="*", default=[], help="sections of the settings that belong to the stage")
    parser.add_argument("--other-sections", action="store_true",
                        help="take every section that no later stage claims (the first stage)")
    parser.add_argument("--claimed", nargs="*", default=[], help="sections that later stages claim")
    parser.add_argument("--command", action="append", default=[],
                        help="command whose output is part of the inputs, such as a version")
    parser.add_argument("--results", type=Path, help="results folder to clean when the stamp changes")
    parser.add_argument("--clean", nargs="*", default=[], help="file name prefixes of this stage and the later ones")
    parser.add_argument("--outputs", nargs="*", default=[], type=Path,
                        help="further files made from this stage on, the later stages' stamps among them")
    args = parser.parse_args()

    lines = []
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            print(f"stamp: missing input {path}", file=sys.stderr)
            return 1
        lines.append(f"{digest(path.read_bytes())}  {path}")

    for name in args.settings:
        for section, text in sorted(sections(name).items()):
            wanted = section in args.sections or (args.other_sections and section not in args.claimed)
            if wanted:
                body = "\n".join(line.rstrip() for line in text).strip()
                lines.append(f"{digest(body.encode())}  {name} [{section or 'top'}]")

    for command in args.command:
        result = subprocess.run(command, shell=True, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"stamp: '{command}' failed: {result.stderr.strip()}", file=sys.stderr)
            return 1
        lines.append(f"{digest(result.stdout.encode())}  {command}")

    text = "\n".join(lines) + "\n"
    if args.stamp.exists() and args.stamp.read_text() == text:
        return 0

    # New content: every result from this stage on is stale.
    removed = 0
    if args.results and args.results.is_dir():
        for path in args.results.iterdir():
            if path.is_file() and any(path.name.startswith(prefix) for prefix in args.clean):
                path.unlink()
                removed += 1
    for path in args.outputs:
        if path.exists():
            path.unlink()
            removed += 1
    print(f"{args.stamp.name}: inputs changed, {removed} results removed from this stage on")
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
