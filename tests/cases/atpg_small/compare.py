#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
CONFIG = HERE / "small.toml"
TOP = "atpg_small"
TIMEOUT = 300
KINDS = {"stuck-at": ("SA0", "SA1"), "transition": ("STR", "STF")}
model = "stuck-at"


class CheckError(Exception):
    pass


# READING

def read_fault_lines(path, columns):
    """Fields after <pin> <SA0|SA1> (or <STR|STF>) for each fault, with every malformed or repeated line."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} not found")
    entries = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) < columns or fields[1] not in KINDS[model]:
            problems.append(f"{path.name}:{number}: malformed line: {line.strip()}")
            continue
        key = (fields[0], fields[1])
        if key in entries:
            problems.append(f"{path.name}:{number}: {fields[0]} {fields[1]} listed twice")
        entries[key] = fields[2:]
    if not entries:
        raise CheckError(f"{path} lists no faults")
    return entries, problems


def pattern_set(field):
    if field == "-":
        return set()
    try:
        return {int(value) for value in field.split(",")}
    except ValueError:
        return None


def format_patterns(patterns):
    return ",".join(str(value) for value in sorted(patterns)) or "-"


# COMPARISON

def compare(reference_detections, reference_classes, detections, faults):
    expected, problems = read_fault_lines(reference_detections, 3)
    expected_classes, more = read_fault_lines(reference_classes, 3)
    problems += more
    if problems:
        raise CheckError("reference output is malformed: " + "; ".join(problems))
    found, differences = read_fault_lines(detections, 3)
    found_classes, more = read_fault_lines(faults, 3)
    differences += more
    detection_count = class_count = 0

    # detections
    for key in sorted(expected.keys() | found.keys()):
        name = f"{key[0]} {key[1]}"
        if key not in found:
            differences.append(f"detections: {name} missing from the generator")
        elif key not in expected:
            differences.append(f"detections: {name} is not a fault of the reference")
        else:
            reference = pattern_set(expected[key][0])
            generated = pattern_set(found[key][0])
            if generated is None:
                differences.append(f"detections: {name} has unreadable patterns {found[key][0]}")
            elif generated != reference:
                differences.append(f"detections: {name} missing {format_patterns(reference - generated)}"
                                   f" extra {format_patterns(generated - reference)}")
            else:
                continue
        detection_count += 1

    # classes
    not_decided = 0
    for key in sorted(expected_classes.keys() | found_classes.keys()):
        name = f"{key[0]} {key[1]}"
        if key not in found_classes:
            differences.append(f"classes: {name} missing from the generator")
        elif key not in expected_classes:
            differences.append(f"classes: {name} is not a fault of the reference")
        else:
            reference = expected_classes[key][0]
            generated = found_classes[key][0]
            if generated == "ND" and reference != "ND":
                not_decided += 1
            if generated == reference:
                continue
            differences.append(f"classes: {name} is {generated}, the reference has {reference}")
        class_count += 1

    for line in differences:
        print(line)
    verdict = "PASS" if not differences and not not_decided else "FAIL"
    print(f"SUMMARY {TOP}: {len(expected)} faults, {detection_count} detection differences, "
          f"{class_count} class differences, {not_decided} ND: {verdict}")
    return verdict == "PASS", detection_count, class_count


# RUNS

def run(command, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, OMP_NUM_THREADS="2", NUMBA_NUM_THREADS="2",
                       OPENBLAS_NUM_THREADS="2", MKL_NUM_THREADS="2")
    try:
        result = subprocess.run([str(part) for part in command], cwd=ROOT, env=environment,
                                capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{' '.join(map(str, command))} timed out after {TIMEOUT} s")
    log.write_text(" ".join(map(str, command)) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise CheckError(f"{' '.join(map(str, command))} exited with {result.returncode}, "
                         f"see {log}\n{tail}")


def run_reference(out):
    run([sys.executable, HERE / "exhaustive.py", "--config", CONFIG, "--out", out, "--model", model],
        out / "exhaustive.log")
    stem = TOP if model == "stuck-at" else f"{TOP}.transition"
    return out / f"{stem}.detections", out / f"{stem}.classes"


def run_generator(python, out):
    generator = ROOT / "dft/atpg/run_atpg.py"
    if not generator.is_file():
        raise CheckError(f"{generator.relative_to(ROOT)} not found")
    config = CONFIG.relative_to(ROOT)
    exhaustive = out / "exhaustive"
    normal = out / "normal"
    for folder in (exhaustive, normal):
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
    run([python, generator, "--model", model, "--config", config, "--out", exhaustive, "--threads", 2,
         "--exhaustive", "--detections", exhaustive / "detections.txt"], out / "generator_exhaustive.log")
    run([python, generator, "--model", model, "--config", config, "--out", normal, "--threads", 2],
        out / "generator_normal.log")
    return exhaustive / "detections.txt", normal / (f"{TOP}.faults" if model == "stuck-at" else f"{TOP}.transition.faults")


# SELF-TEST

def write_faults_file(classes, detections, path):
    """Reference classes in the generator's faults format."""
    first = {key: fields[0].split(",")[0] for key, fields in read_fault_lines(detections, 3)[0].items()}
    lines = ["# Written by compare.py --selftest from the reference classes.\n"]
    for key, fields in read_fault_lines(classes, 3)[0].items():
        lines.append(f"{key[0]} {key[1]} {fields[0]} - {first[key]} {key[0]}\n")
    path.write_text("".join(lines))


def corrupt(detections, faults, out):
    """Copies with one detection removed and one class changed."""
    detection_lines = detections.read_text().splitlines(keepends=True)
    for index, line in enumerate(detection_lines):
        fields = line.split()
        if not line.startswith("#") and "," in fields[2]:
            fields[2] = fields[2].split(",", 1)[1]
            detection_lines[index] = " ".join(fields) + "\n"
            removed = f"{fields[0]} {fields[1]}"
            break
    fault_lines = faults.read_text().splitlines(keepends=True)
    for index, line in enumerate(fault_lines):
        fields = line.split()
        if not line.startswith("#") and fields[2] == "AU":
            fields[2] = "UD"
            fault_lines[index] = " ".join(fields) + "\n"
            changed = f"{fields[0]} {fields[1]}"
            break
    bad_detections = out / "corrupt.detections"
    bad_faults = out / "corrupt.faults"
    bad_detections.write_text("".join(detection_lines))
    bad_faults.write_text("".join(fault_lines))
    print(f"corrupted copy: one detection removed from {removed}, {changed} made UD")
    return bad_detections, bad_faults


def selftest(out):
    out = out / "selftest"
    shutil.rmtree(out, ignore_errors=True)
    reference_detections, reference_classes = run_reference(out / "reference")
    faults = out / f"{TOP}.faults"
    write_faults_file(reference_classes, reference_detections, faults)
    bad_detections, bad_faults = corrupt(reference_detections, faults, out)

    def outcome(action):
        try:
            return action()
        except CheckError as error:
            print(f"error: {error}")
            return "FAIL"

    def summary(result):
        passed, detection_count, class_count = result
        return f"{'PASS' if passed else 'FAIL'} {detection_count} {class_count}"

    cases = [
        ("reference against itself", "PASS 0 0",
         lambda: summary(compare(reference_detections, reference_classes, reference_detections, faults))),
        ("corrupted copy", "FAIL 1 1",
         lambda: summary(compare(reference_detections, reference_classes, bad_detections, bad_faults))),
        ("missing faults file", "FAIL",
         lambda: summary(compare(reference_detections, reference_classes, reference_detections,
                                 out / "absent.faults"))),
        ("generator that cannot run", "FAIL",
         lambda: run_generator(out / "no_such_python", out / "no_generator") and "PASS"),
    ]
    failures = 0
    for name, expected, action in cases:
        print(f"--- {name}")
        got = outcome(action)
        status = "ok" if got == expected else "WRONG"
        failures += got != expected
        print(f"selftest {name}: expected {expected}, got {got}, {status}")
    print(f"SELFTEST {'PASS' if not failures else 'FAIL'}")
    return not failures


def main():
    global model
    parser = argparse.ArgumentParser(description="Compare the test generator with the exhaustive reference.")
    parser.add_argument("--model", choices=sorted(KINDS), default="stuck-at")
    parser.add_argument("--python", default=ROOT / "build/venv/bin/python", type=Path)
    parser.add_argument("--out", default=ROOT / "build/atpg_small", type=Path)
    parser.add_argument("--detections", type=Path, help="compare this detections file instead of running the generator")
    parser.add_argument("--faults", type=Path, help="faults file that goes with --detections")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    model = args.model
    out = args.out.resolve()

    if args.selftest:
        return 0 if selftest(out) else 1
    if (args.detections is None) != (args.faults is None):
        parser.error("--detections and --faults go together")
    try:
        reference = run_reference(out / "reference")
        if args.detections:
            generated = (args.detections, args.faults)
        else:
            generated = run_generator(args.python, out)
        return 0 if compare(*reference, *generated)[0] else 1
    except CheckError as error:
        print(f"error: {error}")
        print(f"SUMMARY {TOP}: not compared: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
