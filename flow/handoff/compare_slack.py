import argparse
import fnmatch
import sys
import tomllib
from pathlib import Path


def read_slack(path, failures):
    ports = {}
    complete = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words and words[0] == "view":
            continue
        if words == ["end"]:
            complete = True
            continue
        if len(words) != 5 or words[0] != "port":
            failures.append(f"{path}:{number}: unparsed line: {line}")
            continue
        ports[words[1]] = (words[2], words[3], words[4])
    if not complete:
        failures.append(f"{path}: no end line, the session stopped early")
    return ports


def read_config(path):
    data = tomllib.loads(Path(path).read_text())
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        other = read_config(include)
        data.setdefault("timing", {}).setdefault("port", []).extend(other.get("timing", {}).get("port", []))
        data.setdefault("allow", []).extend(other.get("allow", []))
    return data


def as_list(value):
    return [value] if isinstance(value, str) else list(value)


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("--reference", required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--tolerance", type=float)
parser.add_argument("--config", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--met", action="store_true")
parser.add_argument("--skip", nargs="*", default=[])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

failures = []
reference = read_slack(arguments.reference, failures)
candidate = read_slack(arguments.candidate, failures)
config = read_config(arguments.config)
unread = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input" for name in entry["names"]}

# PORT BY PORT
# An unread input has no path, and the timer gives it the input delay as slack in one view and none in the other.
mismatches = {}
for port in sorted(set(reference) | set(candidate)):
    if port in unread or port in arguments.skip:
        continue
    if port not in reference or port not in candidate:
        failures.append(f"{port} is in one view only")
        continue
    if reference[port][0] == "clock":
        continue
    for index, check in ((1, "setup"), (2, "hold")):
        first, second = reference[port][index], candidate[port][index]
        if (first == "none") != (second == "none"):
            failures.append(f"{port} {check}: constrained in one view only ({first} and {second})")
        elif first != "none" and arguments.tolerance is not None and abs(float(second) - float(first)) > arguments.tolerance:
            mismatches.setdefault(check, []).append((abs(float(second) - float(first)), port, first, second))
for check, found in mismatches.items():
    found.sort(reverse=True)
    for difference, port, first, second in found[:5]:
        failures.append(f"{port} {check}: {second} ns against {first} ns, {difference:.4f} ns apart")
    if len(found) > 5:
        failures.append(f"{len(found) - 5} more {check} slacks more than {arguments.tolerance} ns apart")

# BUDGETS
rows = []
for entry in config.get("timing", {}).get("port", []):
    if arguments.mode not in entry.get("modes", [arguments.mode]):
        continue
    for key, direction in (("input_ns", "input"), ("output_ns", "output")):
        if key not in entry:
            continue
        patterns = as_list(entry["name"])
        members = [port for port in reference if reference[port][0] == direction and port not in unread
                   and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
        if not members:
            failures.append(f"budget {' '.join(patterns)} {direction} matches no port")
            continue
        worst = []
        for view in (reference, candidate):
            for index in (1, 2):
                values = [float(view[port][index]) for port in members if port in view and view[port][index] != "none"]
                worst.append(min(values) if values else None)
        rows.append((" ".join(patterns), direction, entry[key], len(members), worst))
        if arguments.met:
            for value, check in ((worst[2], "setup"), (worst[3], "hold")):
                if value is None:
                    failures.append(f"budget {' '.join(patterns)} {direction}: no {check} slack")
                elif value < 0:
                    failures.append(f"budget {' '.join(patterns)} {direction}: {check} slack {value:.4f} ns")

# RESULT
def figure(value):
    return "-" if value is None else f"{value:8.4f}"


tolerance = "budgets only" if arguments.tolerance is None else f"tolerance {arguments.tolerance} ns"
lines = [f"{arguments.name}: {arguments.candidate} against {arguments.reference}, {tolerance}",
         "",
         f"{'ports':<34} {'dir':<6} {'budget ns':<12} {'count':>5}  {'setup ref':>9} {'setup':>9}  {'hold ref':>9} {'hold':>9}"]
for patterns, direction, budget, count, worst in rows:
    lines.append(f"{patterns:<34} {direction:<6} {str(budget):<12} {count:>5}  {figure(worst[0]):>9} {figure(worst[2]):>9}"
                 f"  {figure(worst[1]):>9} {figure(worst[3]):>9}")
lines.append("")
lines.extend(f"FAIL {failure}" for failure in failures)
verdict = f"FAIL ({len(failures)} failures)" if failures else "PASS"
lines.append(f"{arguments.name}: {verdict}")
Path(arguments.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
