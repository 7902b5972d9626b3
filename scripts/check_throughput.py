#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_throughput.py   Window processing cycles against the bound
# ------------------------------------------------------------------
# Run by 'make check-throughput' on the logs of the throughput runs:
#   check_throughput.py --logs DIR --summary SUMMARY [--listed CASE]... [--chip-rate CASE]...
#                       [--report FILE] CASE...
#
# Every window after the first is held to 1,024 U F / L cycles plus
# 10%, taken from the model's ideal cycles in the summary. A case named
# with --listed has its misses reported without failing the check, and
# must be below one group of jobs. A case named with --chip-rate also
# ran with samples at the chip rate (CASE.chip.log), where the input
# must never be held off.

import argparse
import re
import sys
from pathlib import Path

LANES = 8

PROBE = re.compile(r"PROBE window (\d+) start (\d+) end (\d+) cycles (\d+)")
PERIOD = re.compile(r"throughput test=\S+: window (\d+) after (\d+) core cycles")
HELD = re.compile(r"PROBE input held (\d+) clk_fe cycles, longest (\d+)")


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_summary(path):
    cases = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            windows, jobs = int(fields[5]), int(fields[6])
            ideal = [int(value) for value in fields[7:]]
        except (IndexError, ValueError):
            raise SystemExit(f"FAIL {path}: unreadable line '{line.strip()}'")
        if len(ideal) != windows:
            raise SystemExit(f"FAIL {path}: {fields[0]} lists {len(ideal)} windows' cycles for {windows} windows")
        cases[fields[0]] = {"windows": windows, "jobs": jobs, "ideal": ideal}
    return cases


def read_log(path, errors):
    """Probe windows and port periods of one run, or None when the run is unusable."""
    if not path.is_file():
        errors.append(f"{path}: log is missing")
        return None
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    if not lines or lines[-1] != "BENCH PASS":
        errors.append(f"{path}: the run did not end with BENCH PASS")
        return None

    probes, periods, usable = [], {}, True
    for line in lines:
        if line.startswith("PROBE input"):
            if not HELD.fullmatch(line):
                errors.append(f"{path}: probe line not understood: '{line}'")
                usable = False
        elif line.startswith("PROBE"):
            match = PROBE.fullmatch(line)
            if not match:
                errors.append(f"{path}: probe line not understood: '{line}'")
                usable = False
                continue
            window, start, end, cycles = (int(value) for value in match.groups())
            if end - start + 1 != cycles:
                errors.append(f"{path}: probe line does not add up: '{line}'")
                usable = False
            probes.append((window, cycles))
        elif "throughput test=" in line:
            match = PERIOD.fullmatch(line)
            if not match:
                errors.append(f"{path}: bench line not understood: '{line}'")
                usable = False
                continue
            window, cycles = int(match.group(1)), int(match.group(2))
            if window in periods:
                errors.append(f"{path}: window {window} has two bench lines")
                usable = False
            periods[window] = cycles
    return (probes, periods) if usable else None


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_case(name, model, log, listed, errors, misses, rows):
    probes, periods = log
    windows = model["windows"]
    if len(probes) != windows:
        errors.append(f"{name}: {len(probes)} probe lines for the model's {windows} windows")
        return
    for (before, _), (after, _) in zip(probes, probes[1:]):
        if after != (before + 1) % 256:
            errors.append(f"{name}: probe window {after} follows window {before}")
            return
    expected = set(range(2, windows))
    if set(periods) != expected:
        errors.append(f"{name}: bench lines for windows {sorted(periods)}, expected {sorted(expected)}")
        return
    if windows - 1 < 2:
        errors.append(f"{name}: {windows - 1} windows after the first, at least 2 are needed")
        return

    jobs = model["jobs"]
    if name in listed and jobs >= LANES:
        errors.append(f"{name}: listed, but its {jobs} jobs fill at least one group")
    for index in range(1, windows):
        ideal = model["ideal"][index]
        bound = ideal * 11 // 10
        cycles = probes[index][1]
        if cycles <= bound:
            verdict = "pass"
        elif name in listed:
            verdict = "listed miss"
            misses.append(f"{name} window {index}: {cycles} cycles, bound {bound}")
        else:
            verdict = "FAIL"
            errors.append(f"{name} window {index}: {cycles} cycles, more than the bound of {bound}")
        period = periods.get(index, "-")
        rows.append((name, index, jobs, ideal, bound, cycles, period, verdict))


def check_chip_rate(name, path, errors, notes):
    """The input of a run at the chip rate is never held off."""
    if not path.is_file():
        errors.append(f"{path}: log is missing")
        return
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    if not lines or lines[-1] != "BENCH PASS":
        errors.append(f"{path}: the run did not end with BENCH PASS")
        return
    counts = [HELD.fullmatch(line) for line in lines if line.startswith("PROBE input")]
    if not counts or not all(counts):
        errors.append(f"{path}: no readable input count of the probe")
        return
    held, longest = (int(value) for value in counts[-1].groups())
    if held:
        errors.append(f"{name} at the chip rate: input held off for {held} clk_fe cycles, longest {longest}")
    else:
        notes.append(f"{name} at the chip rate: input never held off ({len(counts)} windows)")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Window processing cycles of the throughput runs.")
    parser.add_argument("--logs", type=Path, required=True, help="folder with one CASE.log a case")
    parser.add_argument("--summary", type=Path, required=True, help="the model's summary of the cases")
    parser.add_argument("--listed", action="append", default=[],
                        help="case below one group of jobs whose misses are reported, not failed")
    parser.add_argument("--chip-rate", action="append", default=[],
                        help="case also run with samples at the chip rate, whose input must never wait")
    parser.add_argument("--report", type=Path, help="file that receives the table")
    parser.add_argument("cases", nargs="+")
    options = parser.parse_args()

    if not options.summary.is_file():
        raise SystemExit(f"FAIL {options.summary} is missing")
    summary = read_summary(options.summary)
    errors, misses, rows = [], [], []
    for name in options.listed:
        if name not in options.cases:
            errors.append(f"{name}: listed but not run")
    for name in options.cases:
        if name not in summary:
            errors.append(f"{name}: not in {options.summary}")
            continue
        log = read_log(options.logs / f"{name}.log", errors)
        if log is not None:
            check_case(name, summary[name], log, set(options.listed), errors, misses, rows)
    notes = []
    for name in options.chip_rate:
        check_chip_rate(name, options.logs / f"{name}.chip.log", errors, notes)

    header = ("case", "window", "jobs", "ideal", "bound", "processing", "period", "verdict")
    widths = [16, 6, 5, 7, 7, 10, 7, 0]
    lines = ["Processing cycles per window after the first, bound = 1,024 U F / 8 x 1.10",
             "  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}" if width else text
                       for index, (text, width) in enumerate(zip(header, widths))).rstrip()]
    for row in rows:
        lines.append("  ".join(f"{value:<{width}}" if index == 0 else f"{value:>{width}}" if width else str(value)
                               for index, (value, width) in enumerate(zip(row, widths))).rstrip())
    lines.append("")
    lines += notes
    lines += [f"LISTED {text}" for text in misses]
    lines += [f"FAIL {text}" for text in errors]
    lines.append(f"{'FAIL' if errors else 'PASS'} throughput: {len(rows)} windows of {len(options.cases)} cases, "
                 f"{len(errors)} failures, {len(misses)} listed misses")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text(text)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
