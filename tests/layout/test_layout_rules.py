#!/usr/bin/env python3
"""Runs the layout rule check on a placed DEF and on copies spoiled in one way each."""
import os
import re
import subprocess
import sys
import tempfile

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(PROJECT, "scripts", "check_layout_rules.tcl")


def run_check(def_path):
    result = subprocess.run(["openroad", "-no_init", "-exit", CHECK], env=dict(os.environ, LAYOUT_DEF=def_path),
                            capture_output=True, text=True)
    failed = set(re.findall(r"^FAIL (\S+)", result.stdout, re.M))
    return result.returncode, failed


def move_pin(text, name):
    """Moves a west-edge pin to the east edge."""
    die_x = int(re.search(r"^DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text, re.M).group(1))
    pattern = re.compile(r"(    - %s \+ NET .*?\+ FIXED \( )(\d+)( \d+ \) )N" % re.escape(name), re.S)
    spoiled, count = pattern.subn(lambda m: m.group(1) + str(die_x - int(m.group(2))) + m.group(3) + "S", text, 1)
    assert count == 1, name
    return spoiled


def rotate_macro(text, name):
    """Turns a macro placed in R0 (N) by 180 degrees (S)."""
    pattern = re.compile(r"(    - %s \S+ \+ FIXED \( \d+ \d+ \) )N " % re.escape(name))
    spoiled, count = pattern.subn(r"\1S ", text, 1)
    assert count == 1, name
    return spoiled


def main():
    placed = sys.argv[1]
    with open(placed) as handle:
        text = handle.read()
    cases = [
        ("placed layout", text, set()),
        ("classifier pin on the east edge", move_pin(text, "cls_valid"), {"pin_sides"}),
        ("flow-table bank turned by 180 degrees", rotate_macro(text, "u_ft_w0b0.u_macro"), {"macro_orientation"}),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for title, content, expected in cases:
            path = os.path.join(folder, "case.def")
            with open(path, "w") as handle:
                handle.write(content)
            code, rules = run_check(path)
            good = rules == expected and (code != 0) == bool(expected)
            print("%s: %s (exit %d, failed rules: %s)" % ("ok" if good else "WRONG", title, code, ", ".join(sorted(rules)) or "none"))
            passed += good
            failed += not good
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
