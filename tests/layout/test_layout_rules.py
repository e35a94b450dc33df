#!/usr/bin/env python3
"""Runs the layout rule check on a placed DEF and on copies spoiled in one way each."""
import os
import re
import subprocess
import sys
import tempfile

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(PROJECT, "scripts", "check_layout_rules.tcl")


def run_check(def_path, config_path=None, pending_path=None):
    env = dict(os.environ, LAYOUT_DEF=def_path)
    if config_path:
        env["FLOW_CONFIG"] = config_path
    if pending_path:
        env["LAYOUT_PENDING"] = pending_path
    result = subprocess.run(["openroad", "-no_init", "-exit", CHECK], env=env, capture_output=True, text=True)
    failed = set(re.findall(r"^FAIL (\S+)", result.stdout, re.M))
    opened = set(re.findall(r"^OPEN (\S+)", result.stdout, re.M))
    return result.returncode, failed, opened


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


def change_frozen_core(config_text):
    """Gives the settings a frozen core that the layout does not have."""
    spoiled, count = re.subn(r"^export FROZEN_CORE_SIZE = .*$", "export FROZEN_CORE_SIZE = 2400.00 1500.00", config_text, 1, re.M)
    assert count == 1
    return spoiled


def change_utilization_target(config_text):
    """Gives the settings a utilization target far under the layout's."""
    spoiled, count = re.subn(r"^export CORE_UTILIZATION_TARGET = .*$", "export CORE_UTILIZATION_TARGET = 0.40", config_text, 1, re.M)
    assert count == 1
    return spoiled


def main():
    placed = sys.argv[1]
    with open(placed) as handle:
        text = handle.read()
    with open(os.path.join(PROJECT, "flow", "config.mk")) as handle:
        config = handle.read()
    # Each case: title, DEF text, settings or None, pending list or None (the project's own),
    # the rules expected to fail and those expected open.
    cases = [
        ("placed layout", text, None, None, set(), None),
        ("classifier pin on the east edge", move_pin(text, "cls_valid"), None, None, {"pin_sides"}, None),
        ("flow-table bank turned by 180 degrees", rotate_macro(text, "u_ft_w0b0.u_macro"), None, None, {"macro_orientation"}, None),
        ("frozen core changed in the settings", text, change_frozen_core(config), None, {"frozen_outline"}, None),
        ("utilization off target, not listed", text, change_utilization_target(config), "", {"utilization"}, set()),
        ("utilization off target, listed", text, change_utilization_target(config), "utilization  listed for this test\n", set(), {"utilization"}),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for title, content, config_text, pending_text, expected, expected_open in cases:
            path = os.path.join(folder, "case.def")
            with open(path, "w") as handle:
                handle.write(content)
            config_path = None
            if config_text is not None:
                config_path = os.path.join(folder, "config.mk")
                with open(config_path, "w") as handle:
                    handle.write(config_text)
            pending_path = None
            if pending_text is not None:
                pending_path = os.path.join(folder, "pending")
                with open(pending_path, "w") as handle:
                    handle.write(pending_text)
            code, rules, opened = run_check(path, config_path, pending_path)
            good = rules == expected and (code != 0) == bool(expected)
            if expected_open is not None:
                good = good and opened == expected_open
            print("%s: %s (exit %d, failed rules: %s, open: %s)" % ("ok" if good else "WRONG", title, code,
                  ", ".join(sorted(rules)) or "none", ", ".join(sorted(opened)) or "none"))
            passed += good
            failed += not good
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
