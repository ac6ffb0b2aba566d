import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LITERAL = re.compile(r"``([^`]+)``")
TESTS_COLUMN = "tests"


class CheckError(Exception):
    pass


# TABLE

def list_tables(path):
    lines = Path(path).read_text().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        directive = re.match(r"^(\s*)\.\. list-table::", lines[index])
        index += 1
        if not directive:
            continue
        indent = len(directive.group(1))
        header_rows = 0
        rows = []
        cell = None
        marker = None
        while index < len(lines):
            line = lines[index]
            number = index + 1
            if not line.strip():
                if cell is not None:
                    cell.append("")
                index += 1
                continue
            depth = len(line) - len(line.lstrip())
            if depth <= indent:
                break
            option = re.match(r"^\s*:([\w-]+):\s*(.*)$", line)
            row = re.match(r"^(\s*)\* - ?(.*)$", line)
            if option and not rows:
                if option.group(1) == "header-rows":
                    header_rows = int(option.group(2))
            elif row:
                marker = len(row.group(1)) + 2
                cell = [row.group(2)]
                rows.append({"line": number, "cells": [cell]})
            elif rows and re.match(r"^\s*- ?", line) and depth == marker:
                cell = [line.strip()[1:].strip()]
                rows[-1]["cells"].append(cell)
            elif cell is not None and depth > marker:
                cell.append(line.strip())
            else:
                raise CheckError(f"{path}:{number}: line not understood inside a list-table: {line.strip()}")
            index += 1
        for row in rows:
            row["cells"] = [" ".join(part for part in cell if part).strip() for cell in row["cells"]]
        tables.append((header_rows, rows))
    return tables


def review_rows(path):
    found = []
    tables = list_tables(path)
    if not tables:
        raise CheckError(f"{path}: no list-table")
    for header_rows, rows in tables:
        if header_rows != 1 or not rows:
            raise CheckError(f"{path}: a list-table without exactly one header row")
        header = [cell.lower() for cell in rows[0]["cells"]]
        if TESTS_COLUMN not in header:
            raise CheckError(f"{path}:{rows[0]['line']}: no '{TESTS_COLUMN}' column in {header}")
        column = header.index(TESTS_COLUMN)
        for row in rows[1:]:
            if len(row["cells"]) != len(header):
                raise CheckError(f"{path}:{row['line']}: {len(row['cells'])} cells, header has {len(header)}")
            found.append((row["cells"][0], row["cells"][column], row["line"]))
    return found


def names_in(text):
    """The names of a tests cell, which holds only literals between commas and 'and'."""
    names = LITERAL.findall(text)
    rest = LITERAL.sub("", text)
    rest = re.sub(r"\band\b|,", " ", rest).strip()
    if rest:
        raise CheckError(f"text outside a name: '{rest}'")
    return names


# PROJECT

def make_database(make):
    # The probe target lets make print its database without building anything. A calling
    # make's flags are dropped, so that its -n or -j does not change the database.
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "GNUMAKEFLAGS")}
    probe = ".review-table-probe"
    command = [make, "-pRrq", "--no-print-directory", "-f", "Makefile", "--eval", f"{probe}: ; @:", probe]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
    if result.returncode not in (0, 1) or "# Files" not in result.stdout:
        raise CheckError(f"make could not print its database (exit {result.returncode}): {result.stderr.strip()[-300:]}")

    targets = {}
    variables = {}
    section = None
    previous = ""
    current = None
    for line in result.stdout.splitlines():
        if line.startswith("# Files"):
            section = "files"
        elif line.startswith("# Variables"):
            section = "variables"
        elif line.startswith("# files hash-table stats") or line.startswith("# Implicit Rules"):
            section = None
        if section == "variables":
            assignment = re.match(r"^([A-Za-z_][\w.-]*) :?= (.*)$", line)
            if assignment:
                variables[assignment.group(1)] = assignment.group(2)
        elif section == "files":
            if line.startswith("\t") and current is not None:
                current["recipe"].append(line[1:])
            elif line.startswith("#  Implicit/static pattern stem:") and current is not None:
                current["stem"] = line.split(":", 1)[1].strip().strip("'")
            elif line and not line.startswith("#") and ":" in line:
                names, _, prerequisites = re.split(r"(::?)", line, maxsplit=1)
                if previous != "# Not a target:":
                    current = {"prerequisites": prerequisites.replace("|", " ").split(), "recipe": [], "stem": None}
                    for name in names.split():
                        targets[name] = current
                else:
                    current = None
        if line:
            previous = line
    targets.pop(probe, None)
    return targets, variables


def bench_runs():
    runs = {}
    for design in sorted((ROOT / "designs").glob("*.json")):
        bench = json.loads(design.read_text()).get("bench", {})
        if "tb/refiner_tb.sv" not in bench.get("files", []):
            continue
        names = {argument.split("=", 1)[1] for argument in bench.get("plusargs", []) if argument.startswith("+test=")}
        runs[design.stem] = {name for name in names if (ROOT / "tests" / "cases" / name / "events.txt").is_file()}
    if not runs:
        raise CheckError("no design lists the runs of tb/refiner_tb.sv")
    return runs


def signoff_checks(signoff):
    try:
        result = subprocess.run([signoff, "help", "checks"], cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"sign-off command not found: {error}")
    checks = {}
    inside = False
    for line in result.stdout.splitlines():
        if not line.startswith(" "):
            inside = line.strip() == "block:"
            continue
        entry = re.match(r"^\s+(\w+)\s+\((\w+)\)", line)
        if inside and entry:
            checks[entry.group(1)] = entry.group(2)
    if result.returncode or not checks:
        raise CheckError(f"no block checks in '{signoff} help checks' (exit {result.returncode})")
    return checks


# WHAT SIGN-OFF AND CI RUN

def steps(variables):
    for name in ("CI_STEPS", "SIGNOFF_STEPS"):
        if name not in variables:
            raise CheckError(f"the Makefile has no {name}")
    targets = set(variables["CI_STEPS"].split())
    commands = []
    # Steps of a release's own make include join SIGNOFF_STEPS by reference.
    listed = re.sub(r"\$\((\w+_STEPS)\)", lambda match: variables.get(match.group(1), match.group(0)),
                    variables["SIGNOFF_STEPS"])
    for step in re.findall(r'"([^"]*)"', listed):
        words = step.split()
        if words and words[0] == "$(MAKE)":
            targets.update(word for word in words[1:] if "=" not in word and not word.startswith("-"))
        else:
            commands.append(step)
    return targets, commands


def reached(start, database):
    seen = set()
    queue = [target for target in start if target in database]
    while queue:
        target = queue.pop()
        if target in seen:
            continue
        seen.add(target)
        entry = database[target]
        queue.extend(name for name in entry["prerequisites"] if name in database)
        for line in entry["recipe"]:
            if "$(MAKE)" in line:
                queue.extend(word for word in line.split("$(MAKE)", 1)[1].split() if word in database)
    return seen


def run_text(targets, commands, database):
    texts = list(commands)
    for target in targets:
        entry = database[target]
        recipe = "\n".join(entry["recipe"])
        if entry["stem"]:
            recipe = recipe.replace("$*", entry["stem"])
        texts.append(recipe)
    return "\n".join(texts)


def checks_run(text, checks):
    # An early run judges only the constraints, so it counts for no check here.
    performed = {}
    for level, options in re.findall(r"run signoff/([\w.-]+)\.toml([^\n;|&]*)", text):
        if "--early" in options:
            continue
        only = re.search(r"--only\s+(\S+)", options)
        chosen = set(only.group(1).split(",")) if only else set(checks) | set(checks.values())
        performed.setdefault(level, set()).update(chosen)
    return performed


# NAMES

def judge(name, project):
    """Kind of a name, the problem with it or None, and whether sign-off or CI runs it."""
    if name.startswith("make "):
        words = [word for word in name.split()[1:] if "=" not in word]
        if not words:
            return "target", "no target given", False
        unknown = [word for word in words if word not in project["targets"]]
        if unknown:
            return "target", f"no target {', '.join(unknown)} in the Makefile or flow/*.mk", False
        return "target", None, all(word in project["reached"] for word in words)
    if ":" in name:
        level, _, check = name.partition(":")
        if not (ROOT / "signoff" / f"{level}.toml").is_file():
            return "sign-off check", f"no signoff/{level}.toml", False
        if check not in project["checks"] and check not in project["checks"].values():
            return "sign-off check", f"no sign-off check or group '{check}'", False
        done = project["performed"].get(level, set())
        return "sign-off check", None, check in done or project["checks"].get(check) in done
    if "/" in name:
        path = ROOT / name
        if not path.exists() or not (name.startswith("tests/") or name.startswith("scripts/")):
            return "bench or script", f"no {name} under tests/ or scripts/", False
        if path.is_dir() and not (path / "run.sh").is_file():
            return "bench or script", f"{name} has no run.sh", False
        return "bench or script", None, name.rstrip("/") in project["text"]
    levels = [level for level, names in project["runs"].items() if name in names]
    if levels:
        return "testbench run", None, any("bench" in project["performed"].get(level, set()) or
                                          "function" in project["performed"].get(level, set()) for level in levels)
    if name != "runs" and (ROOT / "runs" / f"{name}.rst").is_file():
        return "record", None, False
    return "unknown", "no testbench run, sign-off check, target, test or record of this name", False


def main():
    parser = argparse.ArgumentParser(description="Check that every row of the design review names tests that exist.")
    parser.add_argument("document", type=Path, nargs="?", default=ROOT / "doc" / "design_review.rst")
    parser.add_argument("--make", default="make")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--require-run", action="store_true",
                        help="also fail a name, other than a record, that neither make signoff nor make ci runs")
    args = parser.parse_args()

    problems = []
    try:
        rows = review_rows(args.document)
        targets, variables = make_database(args.make)
        step_targets, commands = steps(variables)
        done = reached(step_targets, targets)
        text = run_text(done, commands, targets)
        checks = signoff_checks(args.signoff)
        project = {"targets": targets, "reached": done, "text": text, "checks": checks,
                   "performed": checks_run(text, checks), "runs": bench_runs()}
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL check could not run: {error}")
        return 1
    if not rows:
        print(f"FAIL {args.document}: no rows")
        return 1

    not_run = []
    records = []
    seen_rows = set()
    for row, cell, line in rows:
        where = f"{args.document}:{line} {row}"
        if row in seen_rows:
            problems.append(f"{where}: row named twice")
        seen_rows.add(row)
        try:
            names = names_in(cell)
        except CheckError as error:
            problems.append(f"{where}: {error}")
            continue
        if not names:
            problems.append(f"{where}: names no test")
            continue
        verdicts = []
        for name in names:
            kind, problem, runs = judge(name, project)
            if problem:
                problems.append(f"{where}: {name}: {problem}")
            elif kind == "record":
                records.append(name)
            elif not runs:
                not_run.append(name)
                if args.require_run:
                    problems.append(f"{where}: {name}: neither make signoff nor make ci runs it")
            verdicts.append(f"{name} ({kind}{', not run by sign-off or CI' if not problem and kind != 'record' and not runs else ''})")
        print(f"{row:4} {', '.join(verdicts)}")

    if not_run:
        print(f"not run by make signoff or make ci: {', '.join(sorted(set(not_run)))}")
    if records:
        print(f"run records: {', '.join(sorted(set(records)))}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{len(rows)} rows, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
