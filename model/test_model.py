#!/usr/bin/env python3
"""Runs the reference model on the hand-written traces of a folder (tests/cases).

Each *.trace file opens with '# expect: pass' or '# expect: fail TEXT', where TEXT must appear in the
model's complaint. The script exits non-zero if any case ends otherwise, or if there is no case.
"""

import pathlib
import sys

from check_trace import replay
from raq_model import ModelError


def run_case(path):
    lines = path.read_text().splitlines(keepends=True)
    first = lines[0].strip() if lines else ""
    if not first.startswith("# expect: "):
        return f"no '# expect:' line"
    expect = first[len("# expect: "):]
    try:
        replay(lines)
        outcome = None
    except ModelError as error:
        outcome = str(error)
    if expect == "pass":
        return None if outcome is None else f"expected a pass, got: {outcome}"
    if not expect.startswith("fail "):
        return f"cannot read {first!r}"
    wanted = expect[len("fail "):]
    if outcome is None:
        return f"expected a failure with '{wanted}', but the model passed"
    return None if wanted in outcome else f"expected '{wanted}', got: {outcome}"


def main(argv):
    folder = pathlib.Path(argv[1] if len(argv) > 1 else "tests/cases")
    cases = sorted(folder.glob("*.trace"))
    if not cases:
        print(f"MODEL TEST FAIL: no traces in {folder}")
        return 1
    failed = 0
    for path in cases:
        problem = run_case(path)
        print(f"{'ok  ' if problem is None else 'FAIL'} {path.name}" + (f": {problem}" if problem else ""))
        failed += problem is not None
    print(f"MODEL TEST {'PASS' if not failed else 'FAIL'}: {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
