#!/usr/bin/env python3
"""Replays the TRACE lines that a bench run printed through the reference model.

    python3 model/check_trace.py build/bench/run.test=window.log

Prints MODEL PASS or MODEL FAIL with the first departure, and exits non-zero on a failure or on a
log that holds no trace.
"""

import sys

from raq_model import ModelError, RaqModel

FIELDS = {"IN": 7, "OUT": 5, "AW": 3, "AR": 2, "AXIERR": 5, "AHB": 6, "AHB_EARLY": 6, "AHB_CUT": 5,
          "RESET": 1, "RESET_END": 3, "RETX": 3, "REARM": 3, "CFG": 3, "CLEAR": 1, "RUN": 2}


def parse(lines):
    events = []
    for number, line in enumerate(lines, 1):
        if not line.startswith("TRACE "):
            continue
        words = line.split()
        kind = words[1] if len(words) > 1 else ""
        if kind not in FIELDS or len(words) != FIELDS[kind] + 2:
            raise ModelError(f"line {number}: cannot read {line.strip()!r}")
        events.append((number, kind, words[2:]))
    return events


def full_drops(events):
    """The ingress events that a later retransmission shows to have been dropped for want of pairs."""
    marked, last_in, = set(), {}
    for index, (_, kind, words) in enumerate(events):
        if kind == "RESET":
            last_in = {}
        elif kind == "IN" and words[5] == "0":
            last_in[(int(words[1]), int(words[2]))] = index
        elif kind == "RETX":
            key = (int(words[1]), int(words[2]))
            if key not in last_in:
                raise ModelError(f"retransmission of flow {key[0]} seq {key[1]} without an earlier arrival")
            marked.add(last_in.pop(key))
    return marked


def replay(lines):
    events = parse(lines)
    if not events:
        raise ModelError("the log holds no trace")
    full = full_drops(events)
    model = RaqModel()
    totals = {"IN": 0, "OUT": 0, "AHB": 0}
    for index, (number, kind, words) in enumerate(events):
        try:
            if kind == "IN":
                cycle, flow, seq, nbytes, nlines, retx = (int(word) for word in words[0:6])
                model.arrive(cycle, flow, seq, nbytes, nlines, retransmission=bool(retx), full=index in full)
            elif kind == "OUT":
                flow, seq, nbytes, error = (int(word) for word in words[1:5])
                model.leave(flow, seq, nbytes, error)
            elif kind == "AW":
                model.spill()
            elif kind == "AR":
                model.refill()
            elif kind == "AXIERR":
                model.mark_error(int(words[1]), int(words[2]), int(words[3]), int(words[4]))
            elif kind == "AHB":
                model.access(int(words[0]), int(words[1]), int(words[2], 16), int(words[3]), int(words[4], 16), int(words[5]))
            elif kind == "AHB_EARLY":
                model.early_access(int(words[1]), int(words[2], 16), int(words[5]))
            elif kind == "AHB_CUT":
                model.cut(int(words[1]), int(words[2], 16), int(words[3]), int(words[4], 16))
            elif kind == "RESET":
                model.reset_core()
            elif kind == "RESET_END" and words[1] == "1":
                model.end_core_reset()
        except ModelError as error:
            raise ModelError(f"line {number} ({kind} at cycle {words[0]}): {error}") from None
        totals[kind] = totals.get(kind, 0) + 1
    left = model.pending()
    if left:
        shown = ", ".join(f"flow {flow} seq {seq}" for flow, seq in left[:5])
        raise ModelError(f"{len(left)} released segments never left: {shown}")
    return totals


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip())
        return 2
    try:
        with open(argv[1], errors="replace") as log:
            totals = replay(log.readlines())
    except (OSError, ModelError) as error:
        print(f"MODEL FAIL: {error}")
        return 1
    print(f"MODEL PASS: {totals['IN']} segments in, {totals['OUT']} out, {totals['AHB']} register accesses")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
