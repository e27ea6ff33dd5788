#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

import klayout.db as kdb
import klayout.rdb as krdb

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
COMPLETIONS = ("KLayout DRC run for maximum ruleSet completed", "KLayout DRC run for tables")
RULE_LINE = re.compile(r"^Rule (\S+): (\d+) error\(s\)$")
EXECUTED_LINE = re.compile(r": Executing rule (\S+)$")
# The kit's main deck logs these two rules but writes no category for them.
EXECUTED_WITHOUT_CATEGORY = {"mim.gr", "seal.l"}


class CheckError(Exception):
    pass


# The kit's main deck includes its rule files and builds most rule names at run time, so its rules are the ones that
# its log says it executed. Every other deck names its rules in its own text and logs a count for each.
def deck_rules(deck):
    with open(deck) as handle:
        text = handle.read()
    if re.search(r"^# %include rule_decks/", text, re.M):
        return None
    rules = sorted(set(re.findall(r'\.output\("([^"]+)"', text)))
    if not rules:
        raise CheckError(f"no output rules found in {deck}")
    return rules


def top_cell(layout, path, name):
    tops = layout.top_cells()
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"{path} has no cell {name}")
        return cell
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, give one with --top")
    return tops[0]


# WINDOWS
# Every window spans the full height of the die. The cores tile the die without gaps, and each core is cut out with
# the overlap on both sides, so every shape within the overlap of a core is seen by that core's run.
def plan_windows(outline, width, overlap):
    count = max(1, math.ceil(outline.width() / width))
    edges = [outline.left + round(index * outline.width() / count) for index in range(count)] + [outline.right]
    windows = []
    for index in range(count):
        core = kdb.Box(edges[index], outline.bottom, edges[index + 1], outline.top)
        cut = core.enlarged(overlap, overlap)
        windows.append({"index": index, "core": core, "cut": cut, "last": index == count - 1})
    return windows


# Around macros, each core is the bounding box of one or more macros grown by the margin, and the cores of macros
# whose grown boxes meet are joined.
def plan_macro_windows(layout, cell, pattern, margin, overlap):
    matcher = re.compile(pattern)
    targets = [index for index in range(layout.cells()) if matcher.fullmatch(layout.cell(index).name)]
    if not targets:
        raise CheckError(f"no cell matches {pattern}")
    inner = set()
    for index in targets:
        inner.update(layout.cell(index).called_cells())
    targets = [index for index in targets if index not in inner]
    groups = []
    iterator = cell.begin_instances_rec()
    iterator.targets = targets
    while not iterator.at_end():
        child = iterator.inst_cell()
        transformation = iterator.trans() * iterator.inst_trans()
        box = child.bbox().transformed(transformation).enlarged(margin, margin)
        groups.append({"box": box, "macros": [(child.cell_index(), transformation)]})
        iterator.next()
    if not groups:
        raise CheckError(f"no instance of a cell that matches {pattern}")
    count = len(groups)
    joined = True
    while joined:
        joined = False
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                if groups[first]["box"].overlaps(groups[second]["box"]) or groups[first]["box"].touches(groups[second]["box"]):
                    groups[first]["box"] += groups[second]["box"]
                    groups[first]["macros"] += groups[second]["macros"]
                    del groups[second]
                    joined = True
                    break
            if joined:
                break
    groups.sort(key=lambda group: (group["box"].left, group["box"].bottom))
    outline = cell.bbox()
    windows = []
    for index, group in enumerate(groups):
        core = group["box"] & outline
        cut = core.enlarged(overlap, overlap) & outline
        windows.append({"index": index, "core": core, "cut": cut, "last": True, "macros": group["macros"]})
    return windows, count


# A kit macro's own markers are the ones that the deck finds in it alone. Each macro is written alone and run as a
# window of its own, and a marker of a placed window that is one of them, moved with the instance, is listed apart.
def alone_windows(layout, windows, folder):
    masters = sorted({index for window in windows for index, _ in window["macros"]})
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    alone = []
    for number, index in enumerate(masters):
        macro = layout.cell(index)
        top = layout.create_cell(f"{macro.name}_alone")
        top.insert(kdb.CellInstArray(index, kdb.Trans()))
        box = top.bbox()
        window = {"index": f"alone{number}", "master": index, "core": box, "cut": box, "last": True,
                  "cell": top.name, "gds": os.path.join(folder, f"alone{number}.gds")}
        options.clear_cells()
        options.select_cell(top.cell_index())
        layout.write(window["gds"], options)
        alone.append(window)
    return alone


def own_markers(alone, windows):
    for window in windows:
        own = set()
        for index, transformation in window.get("macros", []):
            for reference in alone:
                if reference["master"] == index:
                    for marker in reference.get("markers", []):
                        own.add((marker["rule"], marker["box"].transformed(transformation)))
        for marker in window.get("markers", []):
            if marker["place"] != "overlap" and (marker["rule"], marker["box"]) in own:
                marker["place"] = "macro"


def cut_windows(layout, cell, windows, folder):
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    for window in windows:
        clipped = layout.cell(layout.clip(cell.cell_index(), window["cut"]))
        clipped.name = f"{cell.name}_window{window['index']}"
        window["cell"] = clipped.name
        window["gds"] = os.path.join(folder, f"window{window['index']}.gds")
        options.clear_cells()
        options.select_cell(clipped.cell_index())
        layout.write(window["gds"], options)


# DECK RUNS
class Runner:
    def __init__(self, klayout, deck, timeout):
        self.klayout = klayout
        self.deck = deck
        self.timeout = timeout
        self.running = set()
        self.stopped = False
        self.lock = threading.Lock()

    def run(self, window, folder):
        stem = os.path.join(folder, f"window{window['index']}")
        window["report"] = stem + ".lyrdb"
        window["log"] = stem + ".log"
        window["stdout"] = stem + ".out"
        for path in (window["report"], window["log"], window["stdout"]):
            if os.path.exists(path):
                os.remove(path)
        # The deck runs flat. In deep mode its report holds a marker once for each cell variant rather than once for
        # each placement, so markers could not be given to windows.
        command = [self.klayout, "-b", "-r", self.deck,
                   "-rd", f"input={window['gds']}", "-rd", f"topcell={window['cell']}",
                   "-rd", f"report={window['report']}", "-rd", f"log={window['log']}",
                   "-rd", "run_mode=flat", "-rd", "threads=1"]
        start = time.time()
        with open(window["stdout"], "w") as stdout:
            with self.lock:
                if self.stopped:
                    raise CheckError("stopped before the run")
                process = subprocess.Popen(command, stdout=stdout, stderr=subprocess.STDOUT, start_new_session=True)
                self.running.add(process)
            try:
                window["status"] = process.wait(timeout=self.timeout)
                window["timed_out"] = False
            except subprocess.TimeoutExpired:
                # The klayout command is a wrapper script, so the whole process group goes.
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                window["status"] = None
                window["timed_out"] = True
            finally:
                with self.lock:
                    self.running.discard(process)
        window["seconds"] = time.time() - start
        return window

    def stop(self):
        with self.lock:
            self.stopped = True
            for process in self.running:
                try:
                    os.killpg(process.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass


# REPORT PARSING
def value_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    if value.is_text():
        return value.text().bbox()
    return None


def read_window(window, rules, dbu):
    if window["timed_out"]:
        raise CheckError(f"timed out after {window['seconds']:.0f} s")
    if window["status"] != 0:
        raise CheckError(f"klayout exit status {window['status']}, see {window['stdout']}")
    if not os.path.isfile(window["report"]):
        raise CheckError(f"no report {window['report']}")

    database = krdb.ReportDatabase("")
    try:
        database.load(window["report"])
    except Exception as error:
        raise CheckError(f"unreadable report {window['report']} ({error})")

    logged = {}
    executed = []
    completed = False
    with open(window["stdout"], errors="replace") as stdout:
        for line in stdout:
            line = line.rstrip("\n")
            if "ERROR" in line:
                raise CheckError(f"klayout error: {line.strip()}")
            match = RULE_LINE.match(line)
            if match:
                logged[match.group(1)] = logged.get(match.group(1), 0) + int(match.group(2))
            match = EXECUTED_LINE.search(line)
            if match:
                executed.append(match.group(1))
            if any(completion in line for completion in COMPLETIONS):
                completed = True
    if not completed:
        raise CheckError(f"no completion line in {window['stdout']}")

    categories = {category.rdb_id(): category.name() for category in database.each_category()}
    if rules is None:
        if not executed:
            raise CheckError(f"no rule executed in {window['stdout']}")
        named = {name.lower() for name in categories.values()}
        missing = [rule for rule in executed if rule.lower() not in named and rule.lower() not in EXECUTED_WITHOUT_CATEGORY]
        if missing:
            raise CheckError(f"{len(missing)} executed rules missing from the report, first {missing[0]}")
        window["rules"] = sorted(set(executed))
    else:
        missing = [rule for rule in rules if rule not in categories.values() or rule not in logged]
        if missing:
            raise CheckError(f"{len(missing)} rules of the deck missing from the report or log, first {missing[0]}")
        window["rules"] = rules

    # MARKER PLACES
    # A marker counts in the window whose core holds its centre. A marker that reaches the cut line and into the core
    # counts as well, because its true extent is not known in this window.
    core = window["core"]
    cut = window["cut"]
    if rules is None:
        logged = None
    markers = []
    found = {}
    for item in database.each_item():
        cell = database.cell_by_id(item.cell_id())
        if cell.name() != window["cell"] or cell.variant():
            raise CheckError(f"marker in cell {cell.qname()}, not in the flat top cell")
        rule = categories.get(item.category_id())
        if rule is None:
            raise CheckError(f"marker in an unknown category {item.category_id()}")
        found[rule] = found.get(rule, 0) + 1
        boxes = [value_box(value) for value in item.each_value()]
        boxes = [box for box in boxes if box is not None]
        if not boxes:
            raise CheckError(f"marker of {rule} without a shape")
        local = kdb.DBox()
        for box in boxes:
            local += box
        box = local.to_itype(dbu)
        centre_x = box.left + box.right
        centre_y = box.bottom + box.top
        inside = (2 * core.left <= centre_x
                  and (centre_x < 2 * core.right or (window["last"] and centre_x <= 2 * core.right))
                  and 2 * core.bottom <= centre_y <= 2 * core.top)
        reaches = box.left <= cut.left or box.right >= cut.right or box.bottom <= cut.bottom or box.top >= cut.top
        overlaps = box.right > core.left and box.left < core.right and box.top > core.bottom and box.bottom < core.top
        place = "core" if inside else ("cut" if reaches and overlaps else "overlap")
        markers.append({"rule": rule, "box": box, "place": place})
    for rule in set(found) | set(logged or {}):
        if logged is not None and found.get(rule, 0) != logged.get(rule, 0):
            raise CheckError(f"{rule}: {found.get(rule, 0)} markers in the report and {logged.get(rule, 0)} in the log")
    return markers


# SUMMARY
def count_markers(windows):
    counted = {}
    for window in windows:
        for marker in window.get("markers", []):
            if marker["place"] not in ("overlap", "macro"):
                counted.setdefault(marker["rule"], [0] * len(windows))[window["index"]] += 1
    return counted


def write_report(path, arguments, outline, dbu, rules, windows, alone, counted, failures):
    um = lambda value: value * dbu
    with open(path, "w") as report:
        report.write(f"layout {os.path.abspath(arguments.gds)}\n")
        report.write(f"outline {um(outline.left):.3f} {um(outline.bottom):.3f} {um(outline.right):.3f} "
                     f"{um(outline.top):.3f} um\n")
        report.write(f"deck {arguments.deck}, {len(rules)} rules, flat mode\n")
        if arguments.macros:
            report.write(f"{len(windows)} windows around the instances of {arguments.macros}, margin "
                         f"{arguments.margin:.1f} um, overlap {arguments.overlap:.1f} um, "
                         f"{arguments.jobs} jobs, time-out {arguments.timeout} s\n\n")
        else:
            core_width = um(windows[0]["core"].width())
            report.write(f"{len(windows)} windows, cores of {core_width:.3f} um, overlap {arguments.overlap:.1f} um, "
                         f"{arguments.jobs} jobs, time-out {arguments.timeout} s\n\n")

        report.write("WINDOWS\n")
        report.write(f"{'window':>6} {'core x0':>10} {'core x1':>10} {'cut x0':>10} {'cut x1':>10} {'time s':>8} "
                     f"{'markers':>8} {'in core':>8} {'at cut':>8}  status\n")
        for window in windows:
            markers = window.get("markers", [])
            in_core = sum(1 for marker in markers if marker["place"] == "core")
            at_cut = sum(1 for marker in markers if marker["place"] == "cut")
            seconds = f"{window['seconds']:.0f}" if "seconds" in window else "-"
            report.write(f"{window['index']:>6} {um(window['core'].left):>10.3f} {um(window['core'].right):>10.3f} "
                         f"{um(window['cut'].left):>10.3f} {um(window['cut'].right):>10.3f} {seconds:>8} "
                         f"{len(markers):>8} {in_core:>8} {at_cut:>8}  {window.get('error', 'done')}\n")

        if arguments.macros:
            report.write("\nWINDOW HEIGHTS\n")
            report.write(f"{'window':>6} {'core y0':>10} {'core y1':>10} {'cut y0':>10} {'cut y1':>10}\n")
            for window in windows:
                report.write(f"{window['index']:>6} {um(window['core'].bottom):>10.3f} {um(window['core'].top):>10.3f} "
                             f"{um(window['cut'].bottom):>10.3f} {um(window['cut'].top):>10.3f}\n")

        if alone:
            report.write("\nMACROS ALONE (the markers of each macro by itself)\n")
            for window in alone:
                found = {}
                for marker in window.get("markers", []):
                    found[marker["rule"]] = found.get(marker["rule"], 0) + 1
                seconds = f"{window['seconds']:.0f}" if "seconds" in window else "-"
                listed = ", ".join(f"{rule} {found[rule]}" for rule in sorted(found)) or "none"
                report.write(f"{window['cell']}: {seconds} s, {window.get('error', 'done')}, markers: {listed}\n")

        # Markers in an overlap are listed apart. Each one is either counted by the neighboring window or comes from a
        # shape cut at the window edge. So are the markers that a macro has alone.
        overlap = {}
        own = {}
        for window in windows:
            for marker in window.get("markers", []):
                if marker["place"] == "overlap":
                    overlap[marker["rule"]] = overlap.get(marker["rule"], 0) + 1
                if marker["place"] == "macro":
                    own[marker["rule"]] = own.get(marker["rule"], 0) + 1
        report.write("\nRULES (markers counted per window, and markers in an overlap or of a macro alone, which are not "
                     "counted)\n")
        report.write(f"{'rule':<22} {'total':>6}  " + " ".join(f"{'w' + str(w['index']):>5}" for w in windows)
                     + f"  {'overlap':>7}  {'macro':>7}\n")
        for rule in sorted(set(counted) | set(overlap) | set(own)):
            row = counted.get(rule, [0] * len(windows))
            report.write(f"{rule:<22} {sum(row):>6}  " + " ".join(f"{count:>5}" for count in row)
                         + f"  {overlap.get(rule, 0):>7}  {own.get(rule, 0):>7}\n")
        clean = [rule for rule in rules if rule not in counted and rule not in overlap and rule not in own]
        report.write(f"{len(clean)} rules without a marker:\n")
        for start in range(0, len(clean), 8):
            report.write("  " + " ".join(f"{rule:<16}" for rule in clean[start:start + 8]).rstrip() + "\n")

        report.write("\nMARKERS (counted)\n")
        for window in windows:
            for marker in window.get("markers", []):
                if marker["place"] in ("overlap", "macro"):
                    continue
                box = marker["box"]
                report.write(f"{marker['rule']:<22} window {window['index']} {marker['place']:<5} "
                             f"{um(box.left):.3f} {um(box.bottom):.3f} {um(box.right):.3f} {um(box.top):.3f}\n")
        report.write("\n" + ("\n".join(failures) if failures else "no failures") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/extra_drc")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--window", type=float, default=1000.0, help="largest core width, um")
    parser.add_argument("--overlap", type=float, default=50.0, help="um on each side of a core")
    parser.add_argument("--timeout", type=int, default=10800, help="seconds per window")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_DECK))
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--top", default="")
    parser.add_argument("--macros", default="", help="windows around the instances of the cells that match")
    parser.add_argument("--margin", type=float, default=10.0, help="um around each macro")
    parser.add_argument("--name", default="extra_drc", help="name of the verdict line and report")
    parser.add_argument("gds")
    arguments = parser.parse_args()
    name = arguments.name
    os.makedirs(arguments.out, exist_ok=True)
    folder = os.path.abspath(arguments.out)
    report_path = os.path.join(folder, f"{name}.txt")
    if os.path.exists(report_path):
        os.remove(report_path)

    # SETUP
    try:
        if not os.path.isfile(arguments.gds):
            raise CheckError(f"{arguments.gds} does not exist")
        if not os.path.isfile(arguments.deck):
            raise CheckError(f"deck {arguments.deck} does not exist")
        if shutil.which(arguments.klayout) is None:
            raise CheckError(f"{arguments.klayout} is not on the path")
        if arguments.jobs < 1 or arguments.window <= 0 or arguments.overlap < 0 or arguments.margin < 0:
            raise CheckError("jobs, window, overlap and margin must be positive")
        rules = deck_rules(arguments.deck)
        layout = kdb.Layout()
        layout.read(arguments.gds)
        cell = top_cell(layout, arguments.gds, arguments.top)
        outline = cell.bbox()
        if outline.empty():
            raise CheckError(f"top cell {cell.name} is empty")
        dbu = layout.dbu
        if arguments.macros:
            windows, macros = plan_macro_windows(layout, cell, arguments.macros, round(arguments.margin / dbu),
                                                 round(arguments.overlap / dbu))
        else:
            windows = plan_windows(outline, round(arguments.window / dbu), round(arguments.overlap / dbu))
        cut_windows(layout, cell, windows, folder)
        alone = alone_windows(layout, windows, folder) if arguments.macros else []
        del layout
    except Exception as error:
        print(f"{name}: FAIL (cannot run: {error})")
        return 1
    if arguments.macros:
        print(f"{name}: {arguments.gds}, {macros} macros in {len(windows)} windows", flush=True)
    else:
        print(f"{name}: {arguments.gds}, {len(windows)} windows, "
              f"{len(rules) if rules is not None else 'the executed'} rules", flush=True)

    # The deck runs are in their own sessions, so a stopped check must end them itself.
    runner = Runner(arguments.klayout, os.path.abspath(arguments.deck), arguments.timeout)
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(f"{name}: FAIL (stopped by signal {number})"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        try:
            futures = [pool.submit(runner.run, window, folder) for window in alone + windows]
            for future in concurrent.futures.as_completed(futures):
                window = future.result()
                print(f"{name}: window {window['index']} ended after {window['seconds']:.0f} s", flush=True)
        finally:
            runner.stop()

    failures = []
    for window in alone + windows:
        try:
            window["markers"] = read_window(window, rules, dbu)
        except Exception as error:
            window["error"] = str(error)
            failures.append(f"window {window['index']}: {error}")
    own_markers(alone, windows)
    own = sum(1 for window in windows for marker in window.get("markers", []) if marker["place"] == "macro")
    if rules is None:
        rules = sorted(set(rule for window in windows for rule in window.get("rules", [])))
    counted = count_markers(windows)
    total = sum(sum(row) for row in counted.values())
    if total:
        failures.insert(0, f"{total} markers: " + ", ".join(f"{rule} {sum(counted[rule])}" for rule in sorted(counted)))
    write_report(report_path, arguments, outline, dbu, rules, windows, alone, counted, failures)
    print(f"{name}: report {report_path}")
    if failures:
        print(f"{name}: FAIL ({'; '.join(failures)})")
        return 1
    for window in alone + windows:
        os.remove(window["gds"])
    if alone:
        print(f"{name}: PASS ({len(windows)} windows, {len(rules)} rules, no markers; {own} markers of the "
              f"{len(alone)} macros alone not counted)")
    else:
        print(f"{name}: PASS ({len(windows)} windows, {len(rules)} rules, no markers)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
