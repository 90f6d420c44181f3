#!/usr/bin/env python3
"""Compare boundary pin slack through the Liberty views with flat timing."""

import argparse
import math
import sys

LIMIT = 1.0
CORNER_LABEL = {"slow": "SS", "fast": "FF"}
NOT_TIMED = {"constant", "unloaded", "no_endpoint"}
# With scan_en held at 1, OpenSTA passes no clock edge through a clock gate,
# so in the shift mode the registers behind the gates launch nothing in
# either reading and their pins carry no arrival on both sides.
NOT_TIMED_IN_SHIFT = {"no_arrival"}
LEVELS = ("rsv_slc", "rsv_sch", "rsv_top ports")


class Unreadable(Exception):
    pass


def read_boundary(path, run=None):
    """Pins of one session as {name: (direction, setup, hold, kind)}, with its header."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path} is missing ({error.strerror})")
    header = {"instances": {}, "fails": []}
    pins = {}
    done = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "pin" and len(words) == 6:
            setup, hold = (math.inf if value == "inf" else float(value) for value in words[3:5])
            if words[1] in pins:
                raise Unreadable(f"{path}:{number}: pin {words[1]} is listed twice")
            pins[words[1]] = (words[2], setup, hold, words[5])
        elif key in ("run", "seconds") and len(words) == 2:
            header[key] = words[1]
        elif key == "session" and len(words) == 4:
            header[key] = words[1:]
        elif key == "instance" and len(words) == 3:
            header["instances"][words[1]] = words[2]
        elif key == "reference" and len(words) == 4:
            header[key] = words[1:]
        elif key in ("view", "spef") and len(words) == 3:
            header.setdefault(key, []).append(words[1:])
        elif key == "fail":
            header["fails"].append(" ".join(words[1:]))
        elif key == "crpr" and words[1:] == ["off"]:
            header["crpr"] = "off"
        elif key == "done" and len(words) == 1:
            done = True
        else:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
    if header["fails"]:
        raise Unreadable(f"{path}: the session failed: {'; '.join(header['fails'])}")
    if not done:
        raise Unreadable(f"{path} has no completion mark, so its session ended early")
    if header.get("crpr") != "off":
        raise Unreadable(f"{path} does not say that CRPR was off for its boundary slack, so it was written by an older script")
    if run is not None and header.get("run") != run:
        raise Unreadable(f"{path} is of run {header.get('run')}, not of this run ({run})")
    if not pins:
        raise Unreadable(f"{path} lists no pin")
    return header, pins


def flat_instances(path):
    """Partition instances and their modules, from the flat session's results."""
    instances = {}
    try:
        for line in open(path):
            words = line.split()
            if len(words) == 4 and words[0] == "instance":
                instances[words[1]] = words[2]
    except OSError as error:
        raise Unreadable(f"{path} is missing ({error.strerror})")
    if not instances:
        raise Unreadable(f"{path} names no partition instance")
    return instances


def level_of(name, instances):
    if "/" not in name:
        return "rsv_top ports"
    return instances.get(name.split("/")[0], "unknown")


def compare(flat, view, instances, fails, rows, untimed, mode, corner):
    """Rows of (level, check, delta, pin, view slack, flat slack) for pins that both sides time."""
    name = f"{mode}/{CORNER_LABEL.get(corner, corner)}"
    for pin in sorted(set(flat) - set(view)):
        fails.append(f"{name}: {pin} is timed flat but missing through the views")
    for pin in sorted(set(view) - set(flat)):
        fails.append(f"{name}: {pin} is timed through the views but missing flat")
    for pin in sorted(set(flat) & set(view)):
        flat_direction, flat_setup, flat_hold, flat_kind = flat[pin]
        view_direction, view_setup, view_hold, view_kind = view[pin]
        level = level_of(pin, instances)
        if level == "unknown":
            fails.append(f"{name}: {pin} belongs to no partition instance of the flat session")
            continue
        if flat_direction != view_direction:
            fails.append(f"{name}: {pin} is an {view_direction} of the view but an {flat_direction} flat")
            continue
        if "clock" in (flat_kind, view_kind):
            untimed.append((name, pin, "clock"))
            continue
        for check, view_slack, flat_slack in (("setup", view_setup, flat_setup), ("hold", view_hold, flat_hold)):
            if math.isinf(view_slack) and math.isinf(flat_slack):
                if flat_kind in NOT_TIMED or (mode == "shift" and flat_kind in NOT_TIMED_IN_SHIFT):
                    untimed.append((name, pin, f"{check} {flat_kind}"))
                else:
                    fails.append(f"{name}: {check} at {pin} is unconstrained through the views and flat ({flat_kind})")
            elif math.isinf(view_slack):
                fails.append(f"{name}: {check} at {pin} is unconstrained through the views ({flat_slack:.2f} ps flat)")
            elif math.isinf(flat_slack):
                fails.append(f"{name}: {check} at {pin} is unconstrained flat ({view_slack:.2f} ps through the views)")
            else:
                rows.append((name, level, check, view_slack - flat_slack, pin, view_slack, flat_slack))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", nargs=6, action="append", default=[],
                        metavar=("MODE", "CORNER", "FLAT", "FLAT_RESULTS", "TOP", "ENGINE"),
                        help="one mode and corner: the flat boundary file and results, and the two view readings")
    parser.add_argument("--run", required=True, help="identity of this run's view sessions")
    parser.add_argument("--pins", required=True, help="every compared pin, as CSV")
    parser.add_argument("--failing", required=True, help="every pin that fails, worst first")
    arguments = parser.parse_args()

    fails = []
    rows = []
    untimed = []
    timed_sessions = []
    for mode, corner, flat_path, results_path, top_path, engine_path in arguments.session:
        name = f"{mode}/{CORNER_LABEL.get(corner, corner)}"
        try:
            flat_header, flat = read_boundary(flat_path)
            instances = flat_instances(results_path)
            top_header, top = read_boundary(top_path, arguments.run)
            engine_header, engine = read_boundary(engine_path, arguments.run)
        except Unreadable as error:
            fails.append(f"{name}: {error}")
            continue
        for header, path in ((flat_header, flat_path), (top_header, top_path), (engine_header, engine_path)):
            if header.get("session", [None])[1:] != [mode, corner]:
                fails.append(f"{name}: {path} is of session {' '.join(header.get('session', ['none']))}")
        if top_header["instances"] != instances:
            fails.append(f"{name}: the partition instances of the views' reading differ from flat")
        flat_partitions = {pin: value for pin, value in flat.items() if "/" in pin}
        flat_ports = {pin: value for pin, value in flat.items() if "/" not in pin}
        compare(flat_partitions, top, instances, fails, rows, untimed, mode, corner)
        compare(flat_ports, engine, instances, fails, rows, untimed, mode, corner)
        timed_sessions.append((name, top_header.get("seconds", "-"), engine_header.get("seconds", "-")))

    over = sorted((row for row in rows if row[3] > LIMIT), key=lambda row: -row[3])
    for session, level, check, delta, pin, view_slack, flat_slack in over:
        fails.append(f"{session}: {check} at {pin} reads {delta:.2f} ps better through the view "
                     f"({view_slack:.2f} against {flat_slack:.2f} ps flat)")

    with open(arguments.pins, "w") as stream:
        stream.write("session,level,check,pin,view_ps,flat_ps,view_minus_flat_ps\n")
        for session, level, check, delta, pin, view_slack, flat_slack in rows:
            stream.write(f"{session},{level},{check},{pin},{view_slack:.2f},{flat_slack:.2f},{delta:.2f}\n")
    with open(arguments.failing, "w") as stream:
        for session, level, check, delta, pin, view_slack, flat_slack in over:
            stream.write(f"{session} {check} {pin} {delta:.2f}\n")

    print(f"Boundary slack through the views against flat timing (FAIL above +{LIMIT:.0f} ps)")
    print()
    print(f"{'session':<9} {'level':<14} {'check':<6} {'pins':>6} {'over':>5} {'view-flat':>10}"
          f" {'view':>9} {'flat':>9}  worst pin")
    worst = {}
    for row in rows:
        key = (row[0], row[1], row[2])
        count, over_count, best = worst.get(key, (0, 0, None))
        if best is None or row[3] > best[3]:
            best = row
        worst[key] = (count + 1, over_count + (row[3] > LIMIT), best)
    for session, _, _ in timed_sessions:
        for level in LEVELS:
            for check in ("setup", "hold"):
                if (session, level, check) not in worst:
                    fails.append(f"{session}: no pin of {level} has a {check} slack on both sides")
                    continue
                count, over_count, best = worst[(session, level, check)]
                print(f"{session:<9} {level:<14} {check:<6} {count:>6} {over_count:>5} {best[3]:>+10.2f}"
                      f" {best[5]:>9.2f} {best[6]:>9.2f}  {best[4]}")
    print()
    reasons = {}
    for session, pin, reason in untimed:
        reasons[(session, reason)] = reasons.get((session, reason), 0) + 1
    for (session, reason), count in sorted(reasons.items()):
        print(f"not compared in {session}: {count} {reason} pins")
    for session, top_seconds, engine_seconds in timed_sessions:
        print(f"view sessions of {session}: top {top_seconds} s, engine {engine_seconds} s")
    print()
    shown = 0
    for message in fails:
        if shown == 40:
            print(f"FAIL ... and {len(fails) - shown} more, see {arguments.failing}")
            break
        print(f"FAIL {message}")
        shown += 1
    if not arguments.session:
        print("FAIL no session was given")
        fails.append("no session")
    if fails:
        print("VIEW CHECK FAIL")
        return 1
    print("VIEW CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
