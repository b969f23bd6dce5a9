#!/usr/bin/env python3
"""Slew at every pin of the clock network of raq_top with its slices, flat, or of raq_slice alone (no --top),
against the SDC's clock-path limit, by scripts/clock_slew.tcl; each mode at each corner, typical included."""

import os
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import guarded, options, read_link, run_session  # noqa: E402
from gate_sim import CheckError, finish  # noqa: E402


def session(arguments, mode, corner):
    lines, seconds = run_session(arguments, mode, corner, "scripts/clock_slew.tcl")
    label = f"{mode} {corner}"
    failures, remaining = read_link(lines, label)
    figures = {"limits": {}, "worst": {}, "over": {}, "pins": None}
    for fields in remaining:
        kind = fields[1]
        if kind == "limit" and len(fields) == 4:
            figures["limits"][fields[2]] = float(fields[3])
        elif kind == "clock_pins" and len(fields) == 3:
            figures["pins"] = int(fields[2])
        elif kind == "clock_slew" and len(fields) == 6:
            figures["worst"][fields[2]] = (float(fields[3]), fields[4], fields[5])
        elif kind == "over_count" and len(fields) == 4:
            figures["over"][fields[2]] = int(fields[3])
        elif kind == "over" and len(fields) == 5:
            failures.append(f"slew: {label}: {fields[2]} {fields[4]} at {fields[3]} ps, over "
                            f"{figures['limits'].get(fields[2], '?')} ps")
        else:
            failures.append(f"run: {label}: unparsed line '{' '.join(fields)}'")
    if not figures["pins"]:
        failures.append(f"run: {label}: no clock pins found")
    for clock in figures["worst"]:
        if clock not in figures["limits"]:
            failures.append(f"limit: {label}: the SDC sets no clock-path slew limit on {clock} "
                            f"(set_max_transition -clock_path), so its slew is measured but not judged")
    for clock, count in figures["over"].items():
        failures.append(f"slew: {label}: {count} pins of {clock} over its limit")
    return failures, figures, seconds


def main():
    arguments = options(__doc__, slice_alone=True, corners=("slow", "typical", "fast"))
    level = "raq_top" if arguments.top else "raq_slice"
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
            notes.append(f"{mode} {corner}: {figures.get('pins') or 0} clock pins, {seconds:.0f} s")
            for clock, (slew, pin, cell) in sorted(figures.get("worst", {}).items()):
                limit = figures["limits"].get(clock)
                against = f"limit {limit:.0f} ps" if limit is not None else "no limit"
                notes.append(f"  {clock}: worst {slew:.1f} ps at {pin} ({cell}), {against}")
        notes.append(f"reports in {arguments.out}; total {time.time() - started:.0f} s")
    except CheckError as error:
        failures.append(f"run: {error}")
    finish(f"CLOCK SLEW {level}", failures, notes)


if __name__ == "__main__":
    main()
