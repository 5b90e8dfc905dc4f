#!/usr/bin/env python3
# Long-life grade of Liberty timing

import argparse
import gzip
import re
import sys
from pathlib import Path

DELAY_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
CONSTRAINT_KINDS = ("setup", "hold", "recovery", "removal", "min_pulse_width")
LIMIT_ATTRIBUTES = {"min_period", "min_pulse_width_high", "min_pulse_width_low"}

GROUP_OPEN = re.compile(r"([A-Za-z_]\w*)\s*\([^()]*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_]\w*)\s*:\s*(.*?)\s*;?\s*$")
NUMBER = re.compile(r"(?<![\w.])[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?(?![\w.])")
QUOTED = re.compile(r'"[^"]*"')


def read_lines(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().splitlines(keepends=True)


def strip_comment(line, in_comment):
    text = ""
    position = 0
    while position < len(line):
        if in_comment:
            end = line.find("*/", position)
            if end < 0:
                return text, True
            position = end + 2
            in_comment = False
        else:
            start = line.find("/*", position)
            if start < 0:
                return text + line[position:], False
            text += line[position:start]
            position = start + 2
            in_comment = True
    return text, in_comment


def classify(lines):
    """Return, for each line, 'scale' where its numbers make timing harder when larger, else None."""
    stack = []
    groups = []
    owner = [None] * len(lines)
    timing_type = {}
    in_comment = False
    in_values = False
    values_depth = 0

    for index, line in enumerate(lines):
        text, in_comment = strip_comment(line, in_comment)
        bare = QUOTED.sub('""', text)

        if in_values or re.match(r"^\s*values\s*\(", bare):
            if not in_values:
                in_values = True
                values_depth = 0
            values_depth += bare.count("(") - bare.count(")")
            owner[index] = ("values", tuple(stack))
            if values_depth <= 0:
                in_values = False
            continue

        match = ATTRIBUTE.match(bare)
        if match and "{" not in bare:
            name = match.group(1)
            if name == "timing_type":
                for group in reversed(stack):
                    if groups[group] == "timing":
                        timing_type[group] = match.group(2).strip().strip('"')
                        break
            elif name in LIMIT_ATTRIBUTES:
                owner[index] = ("limit", tuple(stack))

        position = 0
        while position < len(bare):
            opening = GROUP_OPEN.search(bare, position)
            closing = bare.find("}", position)
            if opening and (closing < 0 or opening.start() < closing):
                groups.append(opening.group(1))
                stack.append(len(groups) - 1)
                position = opening.end()
            elif closing >= 0:
                if not stack:
                    raise ValueError(f"line {index + 1}: closing brace without a group")
                stack.pop()
                position = closing + 1
            else:
                break

    if stack:
        raise ValueError(f"{len(stack)} groups left open at the end of the file")

    kinds = [None] * len(lines)
    for index, entry in enumerate(owner):
        if entry is None:
            continue
        what, path = entry
        if what == "limit":
            kinds[index] = "limit"
            continue
        table = groups[path[-1]] if path else ""
        timing = next((group for group in reversed(path) if groups[group] == "timing"), None)
        if timing is None:
            continue
        if table in DELAY_TABLES:
            kinds[index] = "delay"
        elif table in CONSTRAINT_TABLES:
            kind = timing_type.get(timing, "combinational")
            if any(word in kind for word in CONSTRAINT_KINDS):
                kinds[index] = "constraint"
    return kinds


def scale_line(line, factor, counts):
    def scale(match):
        value = float(match.group(0))
        if value <= 0:
            counts["kept"] += 1
            return match.group(0)
        counts["scaled"] += 1
        return f"{value * factor:.7g}"

    if ":" in line and "values" not in line:
        head, tail = line.split(":", 1)
        return head + ":" + NUMBER.sub(scale, tail)
    return QUOTED.sub(lambda quoted: NUMBER.sub(scale, quoted.group(0)), line)


def grade(source, target, factor):
    lines = read_lines(source)
    kinds = classify(lines)
    counts = {"scaled": 0, "kept": 0}
    graded = [scale_line(line, factor, counts) if kind else line for line, kind in zip(lines, kinds)]
    target.write_text("".join(graded))
    return counts


def numbers_of(line):
    if ":" in line and "values" not in line:
        return [float(text) for text in NUMBER.findall(line.split(":", 1)[1])]
    return [float(text) for quoted in QUOTED.findall(line) for text in NUMBER.findall(quoted)]


def skeleton(line):
    return NUMBER.sub("#", line)


def check(source, graded, factor):
    """List every number of the graded file that is easier than the source or not graded."""
    source_lines = read_lines(source)
    graded_lines = read_lines(graded)
    if len(source_lines) != len(graded_lines):
        return [f"{graded}: {len(graded_lines)} lines against {len(source_lines)} in {source}"]
    kinds = classify(source_lines)
    problems = []
    for number, (kind, before, after) in enumerate(zip(kinds, source_lines, graded_lines), start=1):
        if before == after and not kind:
            continue
        where = f"{graded}:{number}"
        if skeleton(before) != skeleton(after):
            problems.append(f"{where}: text differs from the source")
            continue
        if not kind:
            problems.append(f"{where}: a number outside the timing tables changed")
            continue
        for old, new in zip(numbers_of(before), numbers_of(after)):
            if new < old:
                problems.append(f"{where}: {kind} {old:g} loosened to {new:g}")
            elif old > 0 and new < old * factor * (1 - 1e-6):
                problems.append(f"{where}: {kind} {old:g} graded only to {new:g}")
            elif old <= 0 and new != old:
                problems.append(f"{where}: {kind} {old:g} changed to {new:g}")
    return problems


def graded_name(source):
    name = Path(source).name
    return name[:-3] if name.endswith(".gz") else name


def main():
    parser = argparse.ArgumentParser(description="Grade Liberty timing for long life, or check a graded copy.")
    parser.add_argument("--factor", type=float, default=1.04)
    commands = parser.add_subparsers(dest="command", required=True)
    grading = commands.add_parser("grade")
    grading.add_argument("--out", required=True, type=Path)
    grading.add_argument("libraries", nargs="+", type=Path)
    checking = commands.add_parser("check")
    checking.add_argument("source", type=Path)
    checking.add_argument("graded", type=Path)
    arguments = parser.parse_args()

    if arguments.command == "check":
        problems = check(arguments.source, arguments.graded, arguments.factor)
        for problem in problems:
            print(f"refused: {problem}")
        print(f"check {arguments.graded}: {'FAIL' if problems else 'PASS'} ({len(problems)} refused)")
        return 1 if problems else 0

    arguments.out.mkdir(parents=True, exist_ok=True)
    total = 0
    failed = 0
    for source in arguments.libraries:
        target = arguments.out / graded_name(source)
        counts = grade(source, target, arguments.factor)
        problems = check(source, target, arguments.factor)
        for problem in problems[:20]:
            print(f"refused: {problem}")
        failed += bool(problems)
        total += counts["scaled"]
        print(f"graded {source.name}: {counts['scaled']} values x{arguments.factor:g}, "
              f"{counts['kept']} zero or negative kept, check {'FAIL' if problems else 'PASS'} -> {target}")
    print(f"grade: {len(arguments.libraries)} files, {total} values scaled, {failed} failed the check")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
