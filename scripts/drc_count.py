#!/usr/bin/env python3
"""Counts the markers in the KLayout report databases of a DRC run folder."""
import collections
import pathlib
import sys
import xml.etree.ElementTree as ElementTree


def main():
    folder = pathlib.Path(sys.argv[1])
    reports = sorted(folder.rglob("*.lyrdb"))
    if not reports:
        print("DRC FAIL: no report database in %s" % folder)
        return 1
    markers = collections.Counter()
    for report in reports:
        try:
            root = ElementTree.parse(report).getroot()
        except ElementTree.ParseError as error:
            print("DRC FAIL: %s cannot be read (%s)" % (report, error))
            return 1
        items = root.find("items")
        if items is None:
            print("DRC FAIL: %s has no items section" % report)
            return 1
        for item in items.findall("item"):
            markers[item.findtext("category", "?").strip("'")] += 1
    for rule, count in sorted(markers.items()):
        print("%-24s %d" % (rule, count))
    total = sum(markers.values())
    print("DRC %s: %d markers in %d report databases" % ("PASS" if total == 0 else "FAIL", total, len(reports)))
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
