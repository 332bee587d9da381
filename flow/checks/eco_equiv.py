#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from eco_diff import (Netlist, Pair, guessed_registers, inputs_equal, is_gate, is_sequential,  # noqa: E402
                      matching_registers, sweep)

SCAN_PINS = {"SI", "SE"}
SCAN_PORT = re.compile(r"scan_out\[\d+\]$")


def fail(message):
    print(f"ECO_EQUIV FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="netlist of the patched database")
    parser.add_argument("revised", help="synthesized netlist of the patched RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--equiv-script", required=True)
    args = parser.parse_args()

    # The reader takes cell instances only, so an assignment would be lost.
    for path in (args.database, args.revised):
        if not os.path.exists(path):
            fail(f"{path} does not exist")
        if re.search(r"^\s*assign\s", open(path).read(), re.M):
            fail(f"{path} contains an assign statement")
    database = Netlist(args.database)
    revised = Netlist(args.revised)

    # Registers that synthesis kept under another name are matched by the
    # functions of their inputs, as in the changed-register step.
    for attempt in range(4):
        pair = Pair()
        database_view = pair.side(database, "database", {i for i in database.cells if is_gate(database, i)})
        revised_view = pair.side(revised, "revised", {i for i in revised.cells if is_gate(revised, i)})
        sweep(pair, os.path.join(args.work, f"attempt_{attempt}"), args.equiv_script)
        added = sorted(i for i, c in revised.cells.items() if is_sequential(c) and i not in database.cells)
        removed = sorted(i for i, c in database.cells.items() if is_sequential(c) and i not in revised.cells
                         and not i.startswith("spare_"))
        renamed = matching_registers(database, revised, database_view, revised_view, added, removed)
        if not renamed:
            break
        for instance, old in renamed.items():
            print(f"ECO_EQUIV: register {instance} is {old} in the database")
            revised.rename(instance, old)

    # A register that feeds itself is matched by master and bit index, and
    # the match stands only where its inputs then prove equal.
    guesses = guessed_registers(database, revised, added, removed)
    if guesses:
        for instance, old in guesses.items():
            revised.rename(instance, old)
        pair = Pair()
        database_view = pair.side(database, "database", {i for i in database.cells if is_gate(database, i)})
        revised_view = pair.side(revised, "revised", {i for i in revised.cells if is_gate(revised, i)})
        sweep(pair, os.path.join(args.work, "guessed"), args.equiv_script)
        for instance, old in guesses.items():
            if inputs_equal(database, revised, database_view, revised_view, old, old):
                print(f"ECO_EQUIV: register {instance} is {old} in the database, proved with that assumed")
            else:
                print(f"ECO_EQUIV: register {instance} is not {old}")
                revised.rename(old, instance)

    # ENDPOINTS
    # Scan pins and spare cells exist in the database only, and the scan
    # outputs are driven by the chains, which synthesis does not build.
    database_points = database.endpoints()
    revised_points = revised.endpoints()
    missing = sorted(p for p in revised_points if p not in database_points)
    scan = sorted(p for p in revised_points if p[0] == "PORT" and SCAN_PORT.match(p[1]))
    differ = sorted(p for p, net in revised_points.items() if p in database_points and p not in scan
                    and database_view.function(database_points[p]) != revised_view.function(net))
    extra = sorted(p for p in database_points if p not in revised_points
                   and p[1] not in SCAN_PINS and not p[0].startswith("spare_"))
    print(f"ECO_EQUIV: {len(revised_points)} endpoints of the revised netlist, {len(scan)} scan outputs left out, "
          f"{len(differ)} differ, "
          f"{len(missing)} missing from the database, {len(extra)} only in the database")
    for kind, points in (("differs", differ), ("missing", missing), ("only in the database", extra)):
        for instance, pin in points[:20]:
            print(f"ECO_EQUIV: {instance}/{pin} {kind}")
    if differ or missing or extra:
        fail("the database netlist is not equivalent to the revised netlist")
    print("ECO_EQUIV PASS: every endpoint proved equal")


if __name__ == "__main__":
    main()
