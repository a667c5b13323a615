#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FIGURES = ("setup_wns_ps", "hold_wns_ps", "placement_errors", "illegal_macros", "unconnected_supply_pins")


def read_pending(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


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


def level_findings(name, folder):
    """(item, figure) pairs that fail, and the problems that stop the check itself."""
    findings = []
    errors = []
    stage = next((s for s in ("routed", "cts", "placed") if (folder / f"{s}.odb").exists()), None)
    if stage is None:
        return findings, [f"{name}: no placed, clock-tree or routed database in {folder}"]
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
        expected = FIGURES + (("unrouted_nets",) if stage == "routed" else ())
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
    if stage == "routed":
        route_log = next(folder.glob("orfs/logs/asap7/*/base/5_2_route.log"), None)
        if route_log is None:
            errors.append(f"{name}: routed, but no detailed route log")
        else:
            counts = re.findall(r"Number of violations = (\d+)", route_log.read_text())
            if not counts:
                errors.append(f"{name}: no violation count in {route_log}")
            elif int(counts[-1]):
                findings.append(("router_violations", int(counts[-1])))
    unique = {}
    for key, value in findings:
        unique.setdefault(key, value)
    return [(f"flow_{name}_{key}", value) for key, value in unique.items()], errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER")
    parser.add_argument("--port-skew", action="append", default=[],
                        help="NAME:CLOCK=PS,...: port registers of a routed level within PS of their clock's mean")
    args = parser.parse_args()
    port_limits = {}
    for entry in args.port_skew:
        name, clocks = entry.split(":", 1)
        port_limits[name] = {clock: float(ps) for clock, ps in (item.split("=") for item in clocks.split(","))}
    pending = read_pending(args.pending)
    failed = False
    for name in set(port_limits) - {entry.split("=", 1)[0] for entry in args.level}:
        print(f"ERROR {name}: port skew limits for a level that is not checked")
        failed = True
    for entry in args.level:
        name, folder = entry.split("=", 1)
        findings, errors = level_findings(name, pathlib.Path(folder))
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
