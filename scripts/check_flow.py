#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FIGURES = ("setup_wns_ps", "hold_wns_ps", "placement_errors", "illegal_macros", "unconnected_supply_pins")
# Latest first, as the flow checks pick the database
STAGES = ("eco", "routed", "cts", "placed")
ECO_KEPT = re.compile(r"^eco: .*the database is kept as it is$", re.M)
ECO_NETS = re.compile(r"^eco: (\d+) nets to route again$", re.M)
ROUTE_DONE = re.compile(r"Complete detail routing\.$", re.M)
ROUTE_COUNT = re.compile(r"Number of violations = (\d+)\.$", re.M)


def read_pending(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def route_count(log):
    """The violation count with which one detailed route in the log ended, or an error."""
    text = log.read_text()
    ends = list(ROUTE_DONE.finditer(text))
    if len(ends) != 1:
        return None, f"{len(ends)} completed detailed routes in {log}, not one"
    counts = ROUTE_COUNT.findall(text, 0, ends[0].start())
    if not counts:
        return None, f"no violation count before the end of the detailed route in {log}"
    return int(counts[-1]), None


def report_count(report):
    """The number of violations listed in the router's report, or an error."""
    entries = 0
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if line.startswith("violation type: "):
            entries += 1
        elif line.strip() and not (entries and line[0].isspace()):
            return None, f"unparsed line {number} in {report}: {line!r}"
    return entries, None


def eco_count(folder):
    """The ECO stage's violation count (None where the stage kept the routed database), an error, a note."""
    log = folder / "eco.log"
    report = folder / "eco_drc.rpt"
    if not log.exists():
        return None, f"{log} missing", None
    text = log.read_text()
    # A kept database is the routed stage's. A report beside it is left from an earlier ECO run and is not read.
    if ECO_KEPT.search(text):
        return None, None, "the ECO stage kept the routed database, so no ECO route ran"
    nets = ECO_NETS.findall(text)
    if len(nets) != 1:
        return None, f"no single count of nets to route again in {log}", None
    count, error = route_count(log)
    if error:
        return None, error, None
    if not report.exists():
        return None, f"{report} missing", None
    listed, error = report_count(report)
    if error:
        return None, error, None
    if listed != count:
        return None, f"{log.name} ends with {count} violations, but {report.name} lists {listed}", None
    return count, None, f"{count} router violations after the ECO route of {nets[0]} nets ({log.name}, {report.name})"


def port_skew_findings(name, folder, limits):
    """Port registers against their clock's mean arrival in the routed timing reports, at SS and FF."""
    findings = []
    errors = []
    for corner in ("SS", "FF"):
        report = folder / f"routed_timing_{corner}.rpt"
        if not report.exists():
            errors.append(f"{name}: {report.name} missing")
            continue
        found = dict(re.findall(r"^(\S+) port registers: farthest ([-+0-9.]+) ps from the mean", report.read_text(), re.M))
        for clock, limit in limits.items():
            if clock not in found:
                errors.append(f"{name}: no port register line for {clock} in {report.name}")
            elif abs(float(found[clock])) > limit:
                findings.append((f"port_skew_{clock}_{corner}", float(found[clock])))
    return findings, errors


def level_findings(name, folder, eco):
    """(item, figure) pairs that fail, the problems that stop the check itself, and the counts read."""
    findings = []
    errors = []
    stage = next((s for s in STAGES if (folder / f"{s}.odb").exists()), None)
    if stage is None:
        return findings, [f"{name}: no placed, clock-tree or routed database in {folder}"], []
    routed = stage in ("eco", "routed")
    if stage == "eco" and not eco:
        errors.append(f"{name}: {folder / 'eco.odb'} exists, but the level has no ECO stage (--eco)")
    if stage == "routed" and eco:
        errors.append(f"{name}: routed, but the ECO stage left no eco.odb, and the layout comes from that stage")
    notes = [f"{name}: flow checks of {stage}.odb"]
    for corner in ("SS", "FF"):
        report = folder / f"flow_checks_{corner}.txt"
        log = folder / f"flow_checks_{corner}.log"
        if not report.exists() or not log.exists():
            errors.append(f"{name}: {report.name} or {log.name} missing")
            continue
        values = {}
        for line in report.read_text().splitlines():
            fields = line.split()
            if len(fields) != 2:
                errors.append(f"{name}: unparsed line in {report.name}: {line!r}")
                continue
            values[fields[0]] = float(fields[1])
        expected = FIGURES + (("unrouted_nets",) if routed else ())
        for key in expected:
            if key not in values:
                errors.append(f"{name}: {key} missing from {report.name}")
        for key, value in values.items():
            if key == "setup_wns_ps" and corner != "SS":
                continue
            if value != 0:
                findings.append((f"{key}_{corner}" if key.endswith("_ps") else key, value))
        text = log.read_text()
        match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", text)
        if match:
            findings.append(("unconstrained_endpoints", int(match.group(1))))
        unmatched = len(re.findall(r"(?:STA|ORD)-\d+\].*(?:not found|matches no)", text))
        if unmatched:
            findings.append(("unmatched_constraints", unmatched))
        if "[ERROR" in text:
            errors.append(f"{name}: the check's session reported an error, see {log}")
    if routed:
        route_log = next(folder.glob("orfs/logs/asap7/*/base/5_2_route.log"), None)
        if route_log is None:
            errors.append(f"{name}: routed, but no detailed route log")
        else:
            count, error = route_count(route_log)
            if error:
                errors.append(f"{name}: {error}")
            else:
                notes.append(f"{name}: {count} router violations after the detailed route ({route_log.name})")
                if count:
                    findings.append(("router_violations", count))
    if stage == "eco" and eco:
        count, error, note = eco_count(folder)
        if error:
            errors.append(f"{name}: {error}")
        else:
            notes.append(f"{name}: {note}")
            if count:
                findings.append(("eco_router_violations", count))
    unique = {}
    for key, value in findings:
        unique.setdefault(key, value)
    return [(f"flow_{name}_{key}", value) for key, value in unique.items()], errors, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER")
    parser.add_argument("--port-skew", action="append", default=[],
                        help="NAME:CLOCK=PS,...: port registers of a routed level within PS of their clock's mean")
    parser.add_argument("--eco", action="append", default=[],
                        help="NAME: the level's layout comes from an ECO stage, whose route is read too")
    args = parser.parse_args()
    port_limits = {}
    for entry in args.port_skew:
        name, clocks = entry.split(":", 1)
        port_limits[name] = {clock: float(ps) for clock, ps in (item.split("=") for item in clocks.split(","))}
    pending = read_pending(args.pending)
    failed = False
    names = {entry.split("=", 1)[0] for entry in args.level}
    for name in set(port_limits) - names:
        print(f"ERROR {name}: port skew limits for a level that is not checked")
        failed = True
    for name in set(args.eco) - names:
        print(f"ERROR {name}: an ECO stage for a level that is not checked")
        failed = True
    for entry in args.level:
        name, folder = entry.split("=", 1)
        findings, errors, notes = level_findings(name, pathlib.Path(folder), name in args.eco)
        for note in notes:
            print(f"READ  {note}")
        if name in port_limits:
            more_findings, more_errors = port_skew_findings(name, pathlib.Path(folder), port_limits[name])
            findings += [(f"flow_{name}_{key}", value) for key, value in more_findings]
            errors += more_errors
        for error in errors:
            print(f"ERROR {error}")
            failed = True
        for key, value in findings:
            listed = key in pending
            print(f"{'OPEN ' if listed else 'FAIL '} {key} {value:g}")
            failed |= not listed
        if not findings and not errors:
            print(f"PASS  {name}")
    print("FLOW CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
