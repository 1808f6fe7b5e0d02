#!/usr/bin/env python3
"""Short excerpts of the worst paths in a timing report (report_checks, full format)."""
import argparse
import pathlib
import re
import sys

PIN = re.compile(r"^\s*(?P<numbers>(?:-?[\d.]+\s+)+)(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)")


def numbers(match):
    return [float(word) for word in match.group("numbers").split()]


def time(match):
    return numbers(match)[-1]


def delay(match):
    values = numbers(match)
    return values[-2] if len(values) > 1 else 0.0


CLOCK_EDGE = re.compile(r"^\s*(?:-?[\d.]+\s+)*?(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    block = []
    for line in text.splitlines():
        if line.startswith("Startpoint:") and block:
            yield block
            block = []
        block.append(line)
    if block:
        yield block


def summarise(lines, steps):
    head = {}
    for index, line in enumerate(lines):
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(key + ":"):
                head[key] = line.split(":", 1)[1].strip()
                if key in ("Startpoint", "Endpoint") and index + 1 < len(lines) and lines[index + 1].strip().startswith("("):
                    head[key + " kind"] = lines[index + 1].strip().strip("()")
    edges = [index for index, line in enumerate(lines) if CLOCK_EDGE.match(line)]
    slack = next((SLACK.match(line) for line in lines if SLACK.match(line)), None)
    if "Startpoint" not in head or slack is None:
        raise ValueError("a path without start or slack")
    start = head["Startpoint"].split()[0]
    bound = next((line.split()[-1] + " " + line.split()[0] for line in lines
                  if re.search(r"\s(max|min)_delay$", line)), None)
    if len(edges) >= 2:
        launch_edge = float(CLOCK_EDGE.match(lines[edges[0]]).group(2))
        capture_edge = float(CLOCK_EDGE.match(lines[edges[1]]).group(2))
        launch = [PIN.match(line) for line in lines[edges[0]:edges[1]]]
        capture = [match for match in (PIN.match(line) for line in lines[edges[1]:]) if match]
    elif bound:
        launch_edge = 0.0
        arrival_end = next(index for index, line in enumerate(lines) if "data arrival time" in line)
        launch = [PIN.match(line) for line in lines[:arrival_end]]
        capture = []
    else:
        raise ValueError("a path without both clock edges or a delay bound")
    launch = [match for match in launch if match]
    external = [index for index, line in enumerate(lines) if line.rstrip().endswith("input external delay")]
    if external:
        # A port's delay counts from its reference register's clock pin, the
        # pin just above the external delay.
        reference = PIN.match(lines[external[0] - 1])
        launch_latency = (time(reference) if reference else 0.0) - launch_edge
        data = [match for match in (PIN.match(line) for line in lines[external[0] + 1:]) if match]
        arrival_end = next(index for index, line in enumerate(lines) if "data arrival time" in line)
        data = [match for match in (PIN.match(line) for line in lines[external[0] + 1:arrival_end]) if match]
        head["Startpoint kind"] = "input port, delay from its reference register"
    else:
        clock_pins = [index for index, match in enumerate(launch) if match.group("pin").startswith(start + "/")]
        split = clock_pins[0] if clock_pins else 0
        launch_latency = time(launch[split]) - launch_edge
        data = launch[split:]
    arrival = time(data[-1]) - launch_edge
    if capture:
        capture_text = f"capture clock {time(capture[-1]) - capture_edge:.3f} ns"
    else:
        capture_text = f"bound {bound} ns"
    largest = sorted(data[1:], key=lambda match: -delay(match))[:steps]
    text = [f"{head.get('Path Type', '')} {head.get('Path Group', '')}: slack {float(slack.group(1)):+.3f} ns",
            f"  from {start}" + (f" ({head['Startpoint kind']})" if "Startpoint kind" in head else ""),
            f"  to   {head['Endpoint'].split()[0]}" + (f" ({head['Endpoint kind']})" if "Endpoint kind" in head else ""),
            f"  launch clock {launch_latency:.3f} ns, {capture_text}, "
            f"data arrives {arrival:.3f} ns after the edge through {len(data) - 1} stages",
            "  largest steps: " + ", ".join(f"{match.group('pin')} ({match.group('cell').replace('sky130_fd_sc_hd__', '')}) "
                                            f"{delay(match):.3f}" for match in largest)]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="+")
    parser.add_argument("--paths", type=int, default=1)
    parser.add_argument("--steps", type=int, default=3)
    args = parser.parse_args()
    status = 0
    for name in args.report:
        report = pathlib.Path(name)
        if not report.exists():
            print(f"{name}: missing")
            status = 1
            continue
        found = list(paths(report.read_text()))
        found = [block for block in found if any(line.startswith("Startpoint:") for line in block)]
        if not found:
            print(f"{name}: no path")
            status = 1
            continue
        ranked = []
        for block in found:
            try:
                ranked.append(summarise(block, args.steps))
            except (ValueError, IndexError) as error:
                print(f"{name}: unparsed path ({error})")
                status = 1
        ranked.sort(key=lambda text: float(re.search(r"slack ([+-]?[\d.]+)", text[0]).group(1)))
        print(name)
        for text in ranked[:args.paths]:
            print("\n".join(text))
    return status


if __name__ == "__main__":
    sys.exit(main())
