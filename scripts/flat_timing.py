#!/usr/bin/env python3
"""Flat timing of raq_top with its four slices, by scripts/flat_timing.tcl in sta, one mode and corner a session."""

import argparse
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import CheckError, finish, run  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SHOWN_PATHS = 3


def views(prefix, corner):
    # The kit's extraction rules have one corner: the typical corner times the slow corner's SPEF
    return {"netlist": f"{prefix}.v", "spef": f"{prefix}.{'slow' if corner == 'typical' else corner}.spef"}


def run_session(arguments, mode, corner, script):
    """One sta session of a flat check; returns its output lines and run time. Without --top the
    session times the slice alone, with the slice's own SDC."""
    block = views(arguments.slice, corner)
    paths = [block["netlist"], block["spef"]]
    environment = {"MODE": mode, "CORNER": corner, "SLICE_NETLIST": block["netlist"], "SLICE_SPEF": block["spef"]}
    if arguments.top:
        top = views(arguments.top, corner)
        paths += [top["netlist"], top["spef"]]
        environment.update({"TOP_NETLIST": top["netlist"], "TOP_SPEF": top["spef"]})
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"run: {mode} {corner}: no file {path}")
    log = os.path.join(arguments.out, f"{mode}.{corner}.log")
    if arguments.extra_sdc:
        environment["EXTRA_SDC"] = arguments.extra_sdc
    seconds = run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", script], log,
                  environment=environment, timeout=arguments.timeout)
    with open(log) as stream:
        return stream.read().splitlines(), seconds


def read_link(lines, label):
    """Faults of the link, parasitics, SDC and setup check that scripts/flat_link.tcl and the timer print;
    returns them with the remaining FLAT lines of the session."""
    failures = []
    remaining = []
    inside = None
    finished = False
    sections = {"LINK": "link", "SPEF": "parasitics", "SDC": "sdc", "CHECK": "constrained"}
    for line in lines:
        match = re.match(r"FLAT (\w+) (START|END)$", line)
        if match and match.group(1) in sections:
            inside = sections[match.group(1)] if match.group(2) == "START" else None
            continue
        if inside == "constrained" and line.strip():
            # check_setup prints nothing for a clean design
            failures.append(f"constrained: {label}: {line.strip()}")
            continue
        if inside and re.match(r"(Warning|Error)", line):
            failures.append(f"{inside}: {label}: {line}")
            continue
        if line.startswith("Error"):
            failures.append(f"run: {label}: {line}")
            continue
        if not line.startswith("FLAT "):
            continue
        fields = line.split()
        kind = fields[1]
        if kind == "DONE":
            finished = True
        elif kind == "FAIL":
            failures.append(f"run: {label}: {' '.join(fields[2:])}")
        elif kind == "UNMATCHED":
            failures.append(f"sdc: {label}: {' '.join(fields[2:])} matches nothing in the flat design")
        elif kind == "annotation" and len(fields) == 4:
            continue
        elif kind == "unannotated" and len(fields) == 5:
            if fields[2] == "partially_unannotated":
                failures.append(f"parasitics: {label}: the parasitics of {fields[3]} miss some of its {fields[4]} loads")
            elif int(fields[4]) > 0:
                failures.append(f"parasitics: {label}: {fields[3]} has {fields[4]} loads and no parasitics")
        elif kind == "unannotated_load" and len(fields) == 3:
            failures.append(f"parasitics: {label}: load {fields[2]} is missing from its driver's parasitics")
        else:
            remaining.append(fields)
    if not finished:
        failures.append(f"run: {label}: the session did not finish")
    return failures, remaining


def session(arguments, mode, corner):
    """Slack of one session; returns its failures, its figures and its run time."""
    lines, seconds = run_session(arguments, mode, corner, "scripts/flat_timing.tcl")
    label = f"{mode} {corner}"
    failures, remaining = read_link(lines, label)
    figures = {"paths": {"setup": [], "hold": []}}
    for fields in remaining:
        kind = fields[1]
        if kind in ("setup", "hold") and len(fields) == 6 and fields[2] == "worst_ps" and fields[4] == "tns_ps":
            figures[kind] = (float(fields[3]), float(fields[5]))
        elif kind in ("setup_path", "hold_path") and len(fields) == 5:
            figures["paths"][kind[:-5]].append((float(fields[2]), fields[3], fields[4]))
        else:
            failures.append(f"run: {label}: unparsed line '{' '.join(fields)}'")
    for check in ("setup", "hold"):
        if check not in figures:
            failures.append(f"{check}: {label}: no slack in the report")
        elif figures[check][0] < 0:
            worst = figures["paths"][check][0] if figures["paths"][check] else ("", "?", "?")
            failures.append(f"{check}: {label}: slack {figures[check][0]:.1f} ps, TNS {figures[check][1]:.1f} ps, "
                            f"worst from {worst[1]} to {worst[2]}")
    return failures, figures, seconds


def guarded(work, arguments, mode, corner):
    """A session whose run fails gives that failure and leaves the other sessions to finish."""
    try:
        return work(arguments, mode, corner)
    except CheckError as error:
        text = str(error)
        return [text if text.startswith("run: ") else f"run: {mode} {corner}: {text}"], {}, 0.0


def options(description, slice_alone=False, corners=CORNERS):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--top", required=not slice_alone,
                        help="path of the top's views without .v or .CORNER.spef" +
                             ("; without it the slice is judged alone" if slice_alone else ""))
    parser.add_argument("--slice", required=True, help="path of the slice's views without .v or .CORNER.spef")
    parser.add_argument("--out", required=True, help="scratch folder of this run")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(corners))
    parser.add_argument("--extra-sdc", help="constraints read after the mode's own")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    return parser.parse_args()


def main():
    arguments = options(__doc__)

    started = time.time()
    failures = []
    notes = []
    try:
        os.makedirs(arguments.out, exist_ok=True)
        sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(lambda item: guarded(session, arguments, *item), sessions))
        for (mode, corner), (session_failures, figures, seconds) in zip(sessions, results):
            failures.extend(session_failures)
            summary = [f"{mode} {corner}:"]
            for check in ("setup", "hold"):
                if check in figures:
                    summary.append(f"{check} {figures[check][0]:.1f} ps (TNS {figures[check][1]:.1f})")
            summary.append(f"{seconds:.0f} s")
            notes.append(" ".join(summary))
            for check in ("setup", "hold"):
                for slack, start, end in figures.get("paths", {}).get(check, [])[:SHOWN_PATHS]:
                    notes.append(f"  {check} {slack:9.1f} ps  {start} -> {end}")
        notes.append(f"reports in {arguments.out}; total {time.time() - started:.0f} s")
    except CheckError as error:
        failures.append(str(error) if str(error).startswith("run: ") else f"run: {error}")
    finish("FLAT TIMING raq_top", failures, notes)


if __name__ == "__main__":
    main()
