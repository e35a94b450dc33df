#!/usr/bin/env python3
"""Runs the electromigration check on the hand-made cases in tests/cases/em, and the clock trunk
check on a routed DEF and on copies of it spoiled in one way each."""
import os
import re
import subprocess
import sys
import tempfile

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(PROJECT, "tests", "cases", "em")
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")

# Case, expected exit code and a line the output must hold.
EM_CASES = [
    ("pass", 0, r"^PASS electromigration 7 "),
    ("wire_over", 1, r"Metal1 0.44 um at \(40, 7.56\): 0.25 mA over 0.185 mA"),
    ("via_over", 1, r"Via1 per cut of 14 at \(50, 7.56\): 0.179 mA over 0.168 mA"),
    ("off_wire", 1, r"segment at \(40, 10\) lies on no supply wire"),
    ("bad_line", 1, r"^FAIL inputs .* line 2 not read"),
    ("bad_header", 1, r"^FAIL inputs .* not a current file"),
    ("missing", 1, r"^FAIL inputs .*No such file"),
]


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def em_cases():
    results = []
    for case, code, pattern in EM_CASES:
        path = os.path.join(CASES, case, "VDD.current.csv")
        got, output = run([sys.executable, os.path.join(PROJECT, "scripts", "check_em.py"),
                           "--def", os.path.join(CASES, "layout.def"), "--lef", TECH_LEF, path])
        results.append((f"electromigration, {case}", got == code and re.search(pattern, output, re.M), got, output))
    return results


def trunk_cases(routed):
    with open(routed) as stream:
        text = stream.read()
    halved = re.sub(r"(- clock_trunk\n(?:\s+\+ LAYER .*\n)*?\s+\+ LAYER Metal5 WIDTH )400", r"\g<1>200", text, 1)
    trunk = re.search(r"^    - (clknet_\S+) .*\+ NONDEFAULTRULE clock_trunk", text, re.M).group(1)
    unruled = re.sub(rf"(^    - {re.escape(trunk)} .*?) \+ NONDEFAULTRULE clock_trunk", r"\1", text, 1, re.M)
    cases = [
        ("Metal5 width of the rule halved", halved, r"gives Metal5 0.2 um wide"),
        (f"rule taken off {trunk}", unruled, rf"{re.escape(trunk)} has no non-default rule"),
        ("no DEF", None, r"^FAIL inputs"),
    ]
    # The register clock's tree is judged apart from the core clock's: its rule taken off one
    # trunk net fails on its own line.
    register = re.search(r"^    - (clknet_\S*clk_reg\S*) .*\+ NONDEFAULTRULE clock_trunk", text, re.M)
    if register:
        name = register.group(1)
        unruled = re.sub(rf"(^    - {re.escape(name)} .*?) \+ NONDEFAULTRULE clock_trunk", r"\1", text, 1, re.M)
        cases.append((f"rule taken off {name}", unruled, rf"^clk_reg: .* [1-9]\d* faults;(.|\n)*{re.escape(name)} has no non-default rule"))
    results = []
    if not register:
        results.append(("clock trunk, a clk_reg trunk net to spoil", False, 0, "no clk_reg net under the rule in the routed DEF"))
    check = os.path.join(PROJECT, "scripts", "check_clock_trunk.py")
    with tempfile.TemporaryDirectory() as folder:
        for title, content, pattern in cases:
            path = os.path.join(folder, "case.def" if content is not None else "missing.def")
            if content is not None:
                with open(path, "w") as stream:
                    stream.write(content)
            listed = os.path.join(folder, "faulty.txt")
            got, output = run([sys.executable, check, path, TECH_LEF, "--faulty-nets", listed])
            good = got == 1 and re.search(pattern, output, re.M)
            # The spoiled net must be in the list that the ECO stage routes again.
            if content is not None and title.startswith("rule taken off "):
                with open(listed) as stream:
                    good = good and title.split()[-1] in stream.read().split()
            results.append((f"clock trunk, {title}", good, got, output))
    return results


def main():
    results = em_cases() + (trunk_cases(sys.argv[1]) if len(sys.argv) > 1 else [])
    for title, good, code, output in results:
        print(f"{'ok' if good else 'WRONG'}: {title} (exit {code})")
        if not good:
            print("    " + output.strip().replace("\n", "\n    "))
    failed = sum(not good for _, good, _, _ in results)
    if len(sys.argv) < 2:
        print("WRONG: clock trunk cases need a routed DEF")
        failed += 1
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
