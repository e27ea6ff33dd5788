"""Antenna rules of the kit, read layer by layer as the metal is etched.

Usage: antenna.py --out DIR [--deck KIT_DECK] [--timeout SECONDS] [--klayout COMMAND] GDS [GDS ...]

The kit's antenna deck computes each gate's cumulative metal ratio layer by
layer, but it counts a net as protected (rule Ant.e, ratio 20000, in place of
Ant.b, ratio 200) when a diffusion of more than 0.16 um2 joins the net on any
layer, the top one included. A gate whose metal up to Metal4 reaches its driver
only through Metal5 is then passed, although the charge of the Metal4 etch has
no way out. Sign-off runs the kit's deck as it is, and OpenROAD's check reads
neither a partition's gate areas (write_abstract_lef gives none) nor a macro
pin's partial metal, so neither sees such a gate.

This check derives a stricter deck from the kit's own at run time (nothing of
the kit is copied into the project): a layer's ratio counts as 0 only where a
diffusion of more than 0.16 um2 is joined through that layer and the ones
below, and no net is taken as protected as a whole. It then runs the deck on
each layout and fails on any marker, listing the gates by their worst
cumulative ratio. A deck that no longer has the text that the derivation
changes, a missing layout, a run that fails or times out, and a report that is
missing or cannot be read, and a klayout that cannot be found all fail the
check.

The last line of the output is 'antenna: PASS (...)' or 'antenna: FAIL (...)'.
"""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

KIT_DECK = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")

# Each change must match the kit's deck exactly once.
CHANGES = [
    # the whole net's diode flag: never set, so Ant.b (200) applies to every gate and Ant.e to none
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # each layer's ratio is evaluated with the diffusions joined up to that layer ...
    ("{ var =>", '{ "d" => diode, var =>'),
    # ... and counts 0 where one of more than 0.16 um2 is joined
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def verdict(passed, text):
    print("antenna: %s (%s)" % ("PASS" if passed else "FAIL", text))
    sys.exit(0 if passed else 1)


def derive_deck(kit_deck, out_deck):
    if not os.path.isfile(kit_deck):
        verdict(False, "cannot run: deck %s not found" % kit_deck)
    text = open(kit_deck).read()
    for old, new in CHANGES:
        count = text.count(old)
        if count != 1:
            verdict(False, "cannot run: the kit's deck holds '%s' %d times, not once" % (old, count))
        text = text.replace(old, new)
    folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^( *)script_dir = .*$", lambda match: "%sscript_dir = '%s'" % (match.group(1), folder),
                          text, flags=re.M)
    if count != 1:
        verdict(False, "cannot run: the kit's deck sets script_dir %d times, not once" % count)
    with open(out_deck, "w") as handle:
        handle.write("# Derived at run time by checks/antenna.py from %s; not a file of the project.\n" % kit_deck)
        handle.write(text)


def read_report(path):
    """Markers grouped by gate polygon: {polygon: (worst ratio, {rules})}."""
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError("no items section")
    gates = {}
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        polygon = next((value for value in values if value.startswith(("polygon:", "box:"))), None)
        if polygon is None:
            raise ValueError("a %s marker without a shape" % category)
        ratios = [float(match.group(1)) for value in values
                  for match in [re.match(r"\[#sum_\w+\] float: ([-\d.eE+]+)", value)] if match]
        worst, rules = gates.get(polygon, (0.0, set()))
        gates[polygon] = (max([worst] + ratios), rules | {category})
    return gates


def centre(polygon):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", polygon)]
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", default=KIT_DECK, help="the kit's antenna deck to derive from")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("layouts", nargs="+")
    arguments = parser.parse_args()

    if shutil.which(arguments.klayout) is None:
        verdict(False, "cannot run: %s not found" % arguments.klayout)
    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.abspath(os.path.join(arguments.out, "antenna_layer_by_layer.drc"))
    derive_deck(arguments.deck, deck)

    failures = []
    lines = []
    for layout in arguments.layouts:
        name = os.path.splitext(os.path.basename(layout))[0]
        label = os.path.basename(os.path.dirname(os.path.abspath(layout))) + "/" + os.path.basename(layout)
        if not os.path.isfile(layout):
            failures.append("%s missing" % label)
            continue
        report = os.path.abspath(os.path.join(arguments.out, "%s_%s.lyrdb" % (
            os.path.basename(os.path.dirname(os.path.abspath(layout))), name)))
        log = report[:-len(".lyrdb")] + ".log"
        if os.path.exists(report):
            os.remove(report)
        command = [arguments.klayout, "-b", "-r", deck, "-rd", "input=" + os.path.abspath(layout),
                   "-rd", "report=" + report]
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                status = process.wait(timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                # The klayout command is a wrapper script, so the whole process group goes.
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                failures.append("%s: timed out after %d s" % (label, arguments.timeout))
                continue
        if status != 0:
            failures.append("%s: klayout exit status %d, log in %s" % (label, status, log))
            continue
        if not os.path.isfile(report):
            failures.append("%s: no report" % label)
            continue
        try:
            gates = read_report(report)
        except (ElementTree.ParseError, ValueError) as error:
            failures.append("%s: unreadable report (%s)" % (label, error))
            continue
        lines.append("%s: %d gates over a limit" % (label, len(gates)))
        for polygon, (worst, rules) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
            x, y = centre(polygon)
            lines.append("  gate at %10.3f %9.3f um  worst cumulative ratio %7.1f  %s" % (
                x, y, worst, " ".join(sorted(rules))))
        if gates:
            failures.append("%s: %d gates, worst ratio %.1f" % (
                label, len(gates), max(worst for worst, _ in gates.values())))

    with open(os.path.join(arguments.out, "antenna.txt"), "w") as handle:
        handle.write("antenna rules read layer by layer, deck derived from %s\n" % arguments.deck)
        handle.write("\n".join(lines) + "\n")
        for failure in failures:
            handle.write("FAIL %s\n" % failure)
    for line in lines[:60]:
        print(line)
    if failures:
        verdict(False, "; ".join(failures))
    verdict(True, "%d layouts, no gate over a limit" % len(arguments.layouts))


if __name__ == "__main__":
    main()
