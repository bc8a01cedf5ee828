#!/usr/bin/env python3
"""RGMII receive window of the top-level testbench."""
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = "smoke"

# The settings cover a whole RXC period of clock delay, the cross-cycle ones a cycle later
# once the delay passes the same-cycle settings, so the trained path must close at every
# insertion delay swept
SWEEP_LAST = 8500

# PHY settings: delay off as designed, and delay on (RGMII v2.0)
DELAY_OFF = []
DELAY_ON = ["+rgmii_rx_lead_ps=2000", "+rgmii_rx_skew_ps=800", "+rgmii_rx_duty=0.5"]
CHECK_INSERTIONS = (300, 500, 1500, 2500, 3000)
CHECK_DELAY_ON = (7, 1500)

TOP_BUILD = ROOT / os.environ.get("TOP_BUILD", "build/tb-top")
VIOLATION = re.compile(r"IDDRX1F (setup|hold) violation in (\S+) at ([0-9.]+) ns: (.*)")
ALIGNMENT = re.compile(r"RX_ALIGN ([0-9a-f]{8}): setting (\d+), aligned (\d), longest run (\d+), (\d+) scans; "
                       r"RX_ALIGN_MAP ([0-9a-f]{8})")


class Runner:
    def __init__(self, root, build, name, extra):
        self.root = root
        self.build = build
        self.name = name
        self.extra = extra

    def run(self, grade, mode, settings, insertion):
        """Run the case once and return passed or the first violation."""
        label = f"{self.name}/g{grade}-{mode}-{insertion}"
        environment = dict(os.environ, TOP_BUILD=str(self.build), TOP_RUN=label)
        command = ["bash", "tb/run_top.sh", CASE, f"+speed_grade={grade}",
                   f"+rgmii_rx_insertion_ps={insertion}"] + settings + self.extra
        result = subprocess.run(command, cwd=self.root, env=environment, capture_output=True, text=True)
        log = self.build / label / "run.log"
        if not log.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise RuntimeError(f"{label}: no run log, the testbench did not run")
        text = log.read_text()
        (self.build / label / "tb_top").unlink(missing_ok=True)
        fatal = re.search(r"%Error.*IDDRX1F (setup|hold) violation", text)
        alignment = ALIGNMENT.search(text)
        passed = result.returncode == 0 and "top-level test PASSED" in text
        if passed and (fatal or not alignment):
            raise RuntimeError(f"{label}: passed with a violation while aligned or without RX_ALIGN")
        if not passed and "run_top: running" not in result.stdout:
            print(result.stdout[-2000:])
            raise RuntimeError(f"{label}: the testbench was not built or not started")
        if passed:
            outcome = "passed"
        elif fatal:
            outcome = f"{fatal.group(1)} violation while aligned"
        else:
            errors = [line for line in text.splitlines() if " ERROR " in line]
            outcome = "failed, " + (errors[0].split(" ERROR ", 1)[1] if errors else "no error line")
        detail = ""
        if alignment:
            detail = (f"setting {alignment.group(2)}, run {alignment.group(4)}, {alignment.group(5)} scans, "
                      f"map {alignment.group(6)}")
        print(f"rgmii-window: {self.name} grade {grade} {mode} at I = {insertion} ps: {outcome}"
              + (f", {detail}" if detail else ""), flush=True)
        return outcome, detail


def run_all(jobs, tasks):
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        futures = [pool.submit(*task) for task in tasks]
        return [future.result() for future in futures]


# Narrow a step between a passing and a failing setting down to 1 ps
def find_edge(runner, grade, mode, settings, passing, failing):
    while abs(passing - failing) > 1:
        middle = (passing + failing) // 2
        if runner.run(grade, mode, settings, middle)[0] == "passed":
            passing = middle
        else:
            failing = middle
    return passing


# Sweep each setting in steps, then find both ends of the passing range
def sweep_windows(jobs, sweeps, step):
    grids = []
    tasks = []
    for runner, grade, mode, settings, first, last in sweeps:
        points = list(range(first, last + 1, step))
        grids.append(points)
        tasks += [(runner.run, grade, mode, settings, point) for point in points]
    outcomes = iter(run_all(jobs, tasks))
    edge_tasks = []
    ranges = []
    for (runner, grade, mode, settings, first, last), points in zip(sweeps, grids):
        passing = [point for point in points if next(outcomes)[0] == "passed"]
        if not passing:
            raise RuntimeError(f"{runner.name} grade {grade} {mode}: no setting passed")
        low = points.index(passing[0])
        high = points.index(passing[-1])
        if passing != points[low:high + 1]:
            raise RuntimeError(f"{runner.name} grade {grade} {mode}: the passing settings are not one range")
        ranges.append([None, None])
        if low > 0:
            edge_tasks.append((len(ranges) - 1, 0, (find_edge, runner, grade, mode, settings, points[low], points[low - 1])))
        if high < len(points) - 1:
            edge_tasks.append((len(ranges) - 1, 1, (find_edge, runner, grade, mode, settings, points[high], points[high + 1])))
    for (index, side, _), edge in zip(edge_tasks, run_all(jobs, [task for _, _, task in edge_tasks])):
        ranges[index][side] = edge
    return ranges


def check(arguments):
    runner = Runner(ROOT, TOP_BUILD, "rgmii-check", [])
    points = [(grade, "off", DELAY_OFF, insertion) for grade in (8, 7) for insertion in CHECK_INSERTIONS]
    points.append((CHECK_DELAY_ON[0], "on", DELAY_ON, CHECK_DELAY_ON[1]))

    # Build the testbench once before the runs share it
    outcomes = [runner.run(*points[0])]
    outcomes += run_all(arguments.jobs, [(runner.run, *point) for point in points[1:]])
    misses = sum(1 for outcome, _ in outcomes if outcome != "passed")
    print(f"rgmii-window: {len(points) - misses} of {len(points)} runs trained and passed bit for bit")
    return 1 if misses else 0


def sweep(arguments):
    window = Runner(ROOT, TOP_BUILD, "rgmii-window", ["+eth_ppm=0", "+time_limit_us=1300"])
    window.run(8, "off", DELAY_OFF, 1500)
    sweeps = []
    for grade in (8, 7):
        sweeps.append((window, grade, "off", DELAY_OFF, 0, SWEEP_LAST))
        sweeps.append((window, grade, "on", DELAY_ON, 0, SWEEP_LAST))
    ranges = sweep_windows(arguments.jobs, sweeps, arguments.step)

    # Require every setting swept to pass
    misses = 0
    print()
    print("grade | PHY | lowest passing I (ps) | highest passing I (ps) | required (ps)")
    for (runner, grade, mode, _, first, last), (low, high) in zip(sweeps, ranges):
        shown = (low if low is not None else f"{first} or lower", high if high is not None else f"{last} or higher")
        print(f"{grade} | delay {mode} | {shown[0]} | {shown[1]} | {first} to {last}")
        if low is not None or high is not None:
            misses += 1
            print(f"rgmii-window: grade {grade} delay {mode} does not pass from {first} to {last} ps")
    print(f"rgmii-window: {'every setting swept passed' if misses == 0 else f'{misses} ranges short'}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["check", "sweep"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--step", type=int, default=250)
    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.mode == "check" else sweep(arguments)
    except RuntimeError as error:
        print(f"rgmii-window: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
