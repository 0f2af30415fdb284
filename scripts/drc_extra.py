#!/usr/bin/env python3
"""The kit's full DRC deck, extra rules and density included, on one GDS, with markers counted by rule."""
import argparse
import glob
import importlib.util
import os
import pty
import signal
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

import drc_split_deck

DRC_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
DECK = os.path.join(DRC_DIR, "run_drc.py")
MAXIMAL = "sg13g2_maximal"
MAXIMAL_DECK = os.path.join(DRC_DIR, "rule_decks", MAXIMAL + ".drc")
# The extra-rule table turns these on when the runner does not set them
MAXIMAL_SWITCHES = {"$fillerRules": True, "$latchUpRules": True}


def read_report(report):
    """Rule, cell and shapes of every item in one report, and the rules that the report names."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        sys.exit(f"drc extra: {report} does not parse: {error}")
    items = root.find("items")
    categories = root.find("categories")
    cells = root.find("cells")
    if items is None or categories is None or cells is None:
        sys.exit(f"drc extra: {report} lacks its items, categories or cells")
    named = {category.findtext("name") for category in categories.findall("category")}

    # Fold each cell variant into its cell
    cell_of = {}
    for cell in cells.findall("cell"):
        name, variant = cell.findtext("name") or "", cell.findtext("variant") or ""
        cell_of[f"{name}:{variant}" if variant else name] = name

    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        if not rule or cell not in cell_of:
            sys.exit(f"drc extra: an item of {report} names no rule or an unknown cell")
        shapes = " ".join(value.text or "" for value in item.iter("value"))
        markers.append((rule, cell_of[cell], shapes))
    return markers, named


def read_markers(reports):
    """Markers of the reports."""
    return [marker for report in reports for marker in read_report(report)[0]]


def write_markers(markers, path):
    """Every distinct marker, one a line in sorted order."""
    with open(path, "w") as listing:
        listing.writelines(" | ".join(marker) + "\n" for marker in sorted(set(markers)))


def count_markers(markers):
    """Markers by rule."""
    counts = {}
    for rule, _, _ in markers:
        counts[rule] = counts.get(rule, 0) + 1
    return counts


def kit_runner():
    """The kit's runner as a module, for its own switches."""
    spec = importlib.util.spec_from_file_location("run_drc", DECK)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def kit_switches(runner, kit_options):
    """The runner's options and the switches that it gives KLayout."""
    saved = sys.argv
    sys.argv = [DECK] + kit_options
    try:
        options = runner.parse_args()
    finally:
        sys.argv = saved
    return options, runner.generate_klayout_switches(options, os.path.abspath(options.path))


def maximal_command(runner, kit_options, deck, report, log, threads):
    """The command line that the kit's runner gives the extra-rule table."""
    options, switches = kit_switches(runner, kit_options)
    if options.mp > 1:
        for name in ("no_feol", "no_beol", "no_forbidden", "no_pin"):
            switches[name] = "true"
    switches.update({"report": report, "log": log, "run_mode": switches["run_mode"], "threads": threads})
    command = ["klayout", "-b", "-r", deck]
    for name, value in switches.items():
        command += ["-rd", f"{name}={value}"]
    command += ["-rd", f"tables={MAXIMAL}"]
    return command, switches


def stop(process):
    """End one process and its children, by force if they ignore the polite request."""
    if process.poll() is None:
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=30)
        except subprocess.TimeoutExpired:
            pass
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    process.wait()


def stop_on_signal(number, frame):
    raise SystemExit(f"drc extra: stopped by signal {number}")


def start_maximal(args, out, kit_options, parts):
    """Start the extra-rule table as partial decks, or as the kit's own deck."""
    runner = kit_runner()
    maximal_dir = os.path.join(out, MAXIMAL)
    os.makedirs(maximal_dir)
    with open(MAXIMAL_DECK) as deck:
        blocks = drc_split_deck.parse(deck.read())[2]
    every_rule = {rule: block["switch"] for block in blocks for rule in block["rules"]}
    if args.maximal_parts > 0:
        parts += drc_split_deck.split(MAXIMAL_DECK, maximal_dir, args.maximal_parts)
    else:
        parts.append({"deck": MAXIMAL_DECK, "load": 0, "rules": every_rule})
    covered = {rule for part in parts for rule in part["rules"]}
    if covered != set(every_rule):
        raise drc_split_deck.DeckError(f"the parts leave out {sorted(set(every_rule) - covered)}")

    # Give the threads left over to the part expected to take longest
    # That part holds the selection of abutted-tie contacts that LU.c1 starts from, over an hour on one
    # thread. Deep mode spreads it over threads only in part, while the other parts gain nothing from them.
    for part in parts:
        part["threads"] = args.threads
    longest = max(parts, key=lambda part: part["load"])
    longest["threads"] = max(args.threads, args.maximal_threads - args.threads * (len(parts) - 1))

    for number, part in enumerate(parts, 1):
        name = os.path.join(maximal_dir, f"part{number}")
        part["name"] = f"{MAXIMAL} part {number} of {len(parts)}"
        part["report"], part["log"], part["output"] = name + ".lyrdb", name + ".log", name + ".out"
        command, switches = maximal_command(runner, kit_options, part["deck"], part["report"], part["log"],
                                            part["threads"])
        part["switches"] = dict(MAXIMAL_SWITCHES, **{"$recommendedRules": switches["no_recommended"] == "false"})
        print("drc extra: " + " ".join(command), flush=True)
        # KLayout holds back its output into a pipe or a file, so a terminal stands in to have each line
        # as it is printed. The time of each rule's line then shows what the rule took.
        terminal, child_end = pty.openpty()
        part["process"] = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=child_end, stderr=child_end,
                                           start_new_session=True)
        os.close(child_end)
        part["started"] = time.time()
        part["copier"] = threading.Thread(target=copy_with_time, args=(terminal, part["output"]))
        part["copier"].start()


def copy_with_time(terminal, path):
    """Copy a part's output with the time of each line."""
    pending = b""
    with open(path, "w") as output:
        while True:
            try:
                data = os.read(terminal, 65536)
            except OSError:
                data = b""
            if not data:
                break
            lines = (pending + data).split(b"\n")
            pending = lines.pop()
            for line in lines:
                output.write(time.strftime("%H:%M:%S ") + line.decode(errors="replace").rstrip("\r") + "\n")
            output.flush()
        if pending:
            output.write(time.strftime("%H:%M:%S ") + pending.decode(errors="replace") + "\n")
    os.close(terminal)


def expected_tables(args, kit_options, tables, with_maximal):
    """Tables whose logs the kit's runner must leave."""
    runner = kit_runner()
    options, switches = kit_switches(runner, kit_options)
    # One process runs the given tables, or else the whole main deck, in a single KLayout run.
    if args.parts == 1:
        expected = ["_".join(tables) if tables else "main"]
    else:
        expected = tables or runner.get_list_of_tables(DRC_DIR, switches)
    if not tables:
        expected.append("density")
        if with_maximal and args.maximal_parts == 0:
            expected.append(MAXIMAL)
    return expected


def wait(running, parts, deadline, hours, out):
    """Wait for every process, and end them all at the deadline."""
    while True:
        for part in parts:
            if "finished" not in part and part["process"].poll() is not None:
                part["finished"] = time.time()
                print(f"drc extra: {part['name']} ended with status {part['process'].returncode} "
                      f"after {part['finished'] - part['started']:.0f} s", flush=True)
        if all(process.poll() is not None for process in running):
            return
        if time.time() > deadline:
            sys.exit(f"drc extra: the run took over {hours} hours and was stopped, see {out}")
        time.sleep(5)


def check_kit(kit, out, stem, top, expected):
    """Reports of the kit's runner, once every table is seen to have finished."""
    # The kit's runner ends with status 1 when it finds violations, and with others when it fails to run.
    if kit.returncode not in (0, 1):
        sys.exit(f"drc extra: the deck ended with status {kit.returncode}, see {out}/run.log")
    with open(os.path.join(out, "run.log")) as log:
        text = log.read()
    # The runner only logs a table that raises and then goes on, so its status does not show it.
    if "generated an exception" in text or "Traceback" in text:
        sys.exit(f"drc extra: a table of the deck failed, see {out}/run.log")
    for table in expected:
        table_log = os.path.join(out, f"{stem}_{top}_{table}.log")
        if not os.path.exists(table_log):
            sys.exit(f"drc extra: table {table} left no log, see {out}/run.log")
        with open(table_log) as log:
            if " completed in " not in log.read():
                sys.exit(f"drc extra: table {table} did not finish, see {table_log}")
    reports = sorted(glob.glob(os.path.join(out, "*.lyrdb")))
    if not reports:
        sys.exit(f"drc extra: no report in {out}")
    if kit.returncode == 1 and not read_markers(reports):
        sys.exit(f"drc extra: the deck reports violations that no report holds, see {out}/run.log")
    return reports


def check_part(part):
    """Report of one part of the extra-rule table, once it is seen to hold every rule of the part."""
    name = part["name"]
    if part["process"].returncode != 0:
        sys.exit(f"drc extra: {name} ended with status {part['process'].returncode}, see {part['output']}")
    if not os.path.exists(part["report"]) or not os.path.exists(part["log"]):
        sys.exit(f"drc extra: {name} wrote no report or no log, see {part['output']}")
    with open(part["log"]) as log:
        if "KLayout DRC run for maximum ruleSet completed" not in log.read():
            sys.exit(f"drc extra: {name} did not finish, see {part['log']}")
    named = read_report(part["report"])[1]
    for rule, switch in part["rules"].items():
        if switch and switch not in part["switches"]:
            sys.exit(f"drc extra: {name} has rule {rule} under the unknown switch {switch}")
        if (not switch or part["switches"][switch]) and rule not in named:
            sys.exit(f"drc extra: the report of {name} lacks rule {rule}")
    print(f"drc extra: {name} checked {len(part['rules'])} rules in {part['finished'] - part['started']:.0f} s")
    return part["report"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="run folder, emptied first")
    parser.add_argument("--parts", type=int, default=4, help="parts of the kit's runner side by side")
    parser.add_argument("--table", action="append", default=[],
                        help=f"one rule table alone, may repeat, {MAXIMAL} being the extra-rule table")
    parser.add_argument("--maximal-parts", type=int, default=4,
                        help="partial decks of the extra-rule table side by side, 0 for the kit's own deck unsplit")
    parser.add_argument("--threads", type=int, default=1, help="threads of each KLayout process")
    parser.add_argument("--maximal-threads", type=int, default=6,
                        help="threads of the extra-rule table's parts together, the longest part taking those left over")
    parser.add_argument("--hours", type=float, default=6.0, help="time allowed for the whole run")
    parser.add_argument("--markers", help="file for the distinct markers, variants of a cell folded into the cell")
    args = parser.parse_args()
    if args.parts < 1 or args.maximal_parts < 0 or args.threads < 1:
        sys.exit("drc extra: parts and threads must be at least 1, and maximal parts at least 0")

    for path in (DECK, MAXIMAL_DECK):
        if not os.path.exists(path):
            sys.exit(f"drc extra: no deck at {path}")
    subprocess.run(["rm", "-rf", args.out], check=True)
    os.makedirs(args.out)
    out = os.path.abspath(args.out)
    gds = os.path.abspath(args.gds)
    stem = os.path.splitext(os.path.basename(gds))[0]
    tables = [table for table in args.table if table != MAXIMAL]
    with_maximal = not args.table or MAXIMAL in args.table
    # The kit's runner leaves the extra-rule table out when it is given tables, so this script runs it then.
    own_maximal = with_maximal and (args.maximal_parts > 0 or bool(args.table))
    kit_options = [f"--path={gds}", f"--topcell={args.top}", f"--run_dir={out}", f"--mp={args.parts}",
                   f"--density_thr={args.threads}"]
    started = time.time()
    signal.signal(signal.SIGTERM, stop_on_signal)
    parts = []
    kit = None
    try:
        # Start the extra-rule table, split or whole
        if own_maximal:
            try:
                start_maximal(args, out, kit_options, parts)
            except drc_split_deck.DeckError as error:
                sys.exit(f"drc extra: {error}")

        # Start the kit's runner on the other tables
        if tables or not args.table:
            expected = expected_tables(args, kit_options, tables, with_maximal)
            command = [sys.executable, DECK] + kit_options + [f"--table={table}" for table in tables]
            if not args.table and own_maximal:
                command.append("--disable_extra_rules")
            print("drc extra: " + " ".join(command), flush=True)
            with open(os.path.join(out, "run.log"), "w") as log:
                kit = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        processes = min(args.parts, len(expected)) if kit else 0
        threads = processes * args.threads + sum(part["threads"] for part in parts)
        print(f"drc extra: {processes + len(parts)} KLayout processes and {threads} threads at most", flush=True)

        running = [part["process"] for part in parts] + ([kit] if kit else [])
        wait(running, parts, started + args.hours * 3600, args.hours, out)
    finally:
        for process in [part["process"] for part in parts if "process" in part] + ([kit] if kit else []):
            stop(process)
        for part in parts:
            if "copier" in part:
                part["copier"].join()

    # Check every report and count the markers
    reports = check_kit(kit, out, stem, args.top, expected) if kit else []
    reports += [check_part(part) for part in parts]
    markers = read_markers(reports)
    if args.markers:
        write_markers(markers, args.markers)
    counts = count_markers(markers)
    print(f"drc extra: {len(reports)} reports read, {time.time() - started:.0f} s in all")
    for rule in sorted(counts):
        print(f"drc extra: {rule} {counts[rule]}")
    total = sum(counts.values())
    # Deep mode splits a cell into variants as earlier operations in the same KLayout process need, so one
    # marker can stand once in the cell or once in each variant. The distinct count folds the variants back.
    print(f"drc extra: {total} markers, {len(set(markers))} distinct with the variants of a cell folded into it")
    if total:
        print("drc extra: FAIL")
        sys.exit(1)
    print("drc extra: pass")


if __name__ == "__main__":
    main()
