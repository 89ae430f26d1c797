#!/usr/bin/env python3
# ============================================================================
# mutate.py : planted faults that the project's checks must catch
# ============================================================================
"""draw: pick lines and operators and append rows to the table.
run: apply each row to a fresh copy of the tree, run its check, and fail
unless every check fails on its mutant."""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

# ---------------------------------------------------------------- operators
# name: (pattern, replacement); the first match on the line is replaced
OPERATORS = {
    "eq_to_ne":      (r" == ", " != "),
    "ne_to_eq":      (r" != ", " == "),
    "and_to_or":     (r" && ", " || "),
    "or_to_and":     (r" \|\| ", " && "),
    "lt_to_le":      (r" < ", " <= "),
    "ge_to_gt":      (r" >= ", " > "),
    "one_to_zero":   (r"1'b1", "1'b0"),
    "zero_to_one":   (r"1'b0", "1'b1"),
    "negate_if":     (r"if \((.*)\)", r"if (!(\1))"),
    "increment_off": (r"\+ 1'b1", "+ 2'd2"),
    "lvds_to_cmos":  (r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
    "freq_halve":    (r"FREQUENCY (PORT|NET) (\"[^\"]+\") 300\.0+ MHz", r"FREQUENCY \1 \2 150.000000 MHz"),
    "site_left":     (r"SITE \"[A-Z]+\d+\"", "SITE \"C5\""),
    "drop_assign":   (r"^(\s*)\w[\w\[\]:]*\s*<?=\s*[^;]*;", r"\1;"),
}

# files that may be mutated and the check that must catch a fault there. The
# first pattern that names a file gives its check. The engine suite runs the
# serial store, so the lane store has a bench of its own.
TARGETS = [
    ("rtl/engine/bucket_store.v", "tb/run_unit_tests.sh tb_bucket_store"),
    ("rtl/engine/*.v", "tb/run_engine_tests.sh short"),
    ("rtl/link/link_core.v", "tb/run_unit_tests.sh tb_link_core"),
    ("rtl/regs/qspi_slave.v", "tb/run_unit_tests.sh tb_qspi"),
    ("rtl/regs/reg_block.v", "tb/run_unit_tests.sh tb_qspi"),
    ("constraints/mpo_top.lpf", "flow/check_lpf.py constraints/mpo_top.lpf rtl/mpo_top.v"),
]

HEADER = "id\tfile\tline\toperator\tcheck\toriginal\tnote\n"


def candidates(root):
    import glob
    found = []
    named = set()
    for pattern, check in TARGETS:
        for path in sorted(glob.glob(os.path.join(root, pattern))):
            relative = os.path.relpath(path, root)
            if relative in named:
                continue
            named.add(relative)
            for number, line in enumerate(open(path), 1):
                code = line.split("//")[0].split("#")[0]
                if not code.strip():
                    continue
                for name, (pattern_text, _) in OPERATORS.items():
                    if re.search(pattern_text, code):
                        found.append((relative, number, name, check, line.rstrip("\n")))
    return found


def read_table(path):
    rows = []
    if os.path.exists(path):
        lines = open(path).read().splitlines()
        if not lines or lines[0] + "\n" != HEADER:
            sys.exit(f"mutate: {path} has no header")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) == 6:
                fields.append("")
            if len(fields) != 7:
                sys.exit(f"mutate: {path}: malformed row: {line}")
            rows.append(fields)
    return rows


def draw(args):
    rows = read_table(args.table)
    pool = [c for c in candidates(".") if not args.only or any(c[0].startswith(o) for o in args.only)]
    if args.lpf_first and not any(r[1].endswith(".lpf") for r in rows):
        lpf_pool = [c for c in pool if c[0].endswith(".lpf")]
    else:
        lpf_pool = []
    generator = random.Random(args.seed)
    chosen = []
    if lpf_pool:
        chosen.append(generator.choice(lpf_pool))
    rtl_pool = [c for c in pool if not c[0].endswith(".lpf")]
    while len(chosen) < args.count and rtl_pool:
        chosen.append(rtl_pool.pop(generator.randrange(len(rtl_pool))))
    next_id = max((int(r[0][1:]) for r in rows), default=0) + 1
    with open(args.table, "a" if rows else "w") as table:
        if not rows:
            table.write(HEADER)
        for relative, number, name, check, original in chosen:
            table.write(f"M{next_id}\t{relative}\t{number}\t{name}\t{check}\t{original}\t\n")
            print(f"M{next_id} {relative}:{number} {name}")
            next_id += 1


def copy_tree(folder, tracked):
    shutil.rmtree(folder, ignore_errors=True)
    for path in tracked:
        if os.path.isfile(path):
            destination = os.path.join(folder, path)
            os.makedirs(os.path.dirname(destination), exist_ok=True)
            shutil.copy2(path, destination)
    return folder


def run_base(number, check, tracked, args):
    folder = copy_tree(os.path.join(args.build, f"base{number}"), tracked)
    try:
        outcome = subprocess.run(check, shell=True, cwd=folder, timeout=args.timeout,
                                 stdout=open(os.path.join(folder, "base.log"), "w"), stderr=subprocess.STDOUT)
        return "passes" if outcome.returncode == 0 else f"fails with exit {outcome.returncode}"
    except subprocess.TimeoutExpired:
        return "timed out"


def run_row(row, tracked, args):
    mutant_id, relative, number, name, check, original, note = row
    if note.startswith("equivalent"):
        return f"equivalent, listed: {note}"
    folder = copy_tree(os.path.join(args.build, mutant_id), tracked)
    target = os.path.join(folder, relative)
    lines = open(target).read().split("\n")
    index = int(number) - 1
    if index >= len(lines) or lines[index] != original:
        return "line gone"
    pattern_text, replacement = OPERATORS[name]
    mutated = re.sub(pattern_text, replacement, lines[index], count=1)
    if mutated == lines[index]:
        return "operator does not apply"
    lines[index] = mutated
    open(target, "w").write("\n".join(lines))
    log_path = os.path.join(folder, "mutant.log")
    try:
        outcome = subprocess.run(check, shell=True, cwd=folder, timeout=args.timeout,
                                 stdout=open(log_path, "w"), stderr=subprocess.STDOUT)
        verdict = "caught" if outcome.returncode != 0 else "MISSED"
    except subprocess.TimeoutExpired:
        verdict = "MISSED (check timed out)"
    return f"{verdict}: {relative}:{number} {name}"


def run(args):
    from concurrent.futures import ThreadPoolExecutor
    rows = read_table(args.table)
    live = [r for r in rows if not r[6].startswith("equivalent")]
    if len(live) < 3:
        sys.exit("mutate: fewer than three rows that are not equivalent")
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()

    # Every mutant and every clean run of a check has its own copy of the
    # tree, so they run side by side. A check must pass on the unchanged tree,
    # or it would count every fault as caught.
    checks = sorted({r[4] for r in live})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        bases = [pool.submit(run_base, n, check, tracked, args) for n, check in enumerate(checks)]
        verdicts = [pool.submit(run_row, row, tracked, args) for row in rows]
        bases = [b.result() for b in bases]
        verdicts = [v.result() for v in verdicts]
    results = [(row[0], verdict) for row, verdict in zip(rows, verdicts)]
    for n, (check, base) in enumerate(zip(checks, bases)):
        print(f"base{n} {base}: {check}")
        if base != "passes":
            results.append((f"base{n}", f"check fails without a fault: {check}"))

    for mutant_id, verdict in results:
        print(f"{mutant_id} {verdict}")
    caught = len([r for r in results if r[1].startswith("caught")])
    missed = [r for r in results if not r[1].startswith(("caught", "equivalent"))]
    equivalent = [r for r in results if r[1].startswith("equivalent")]
    print(f"{len(equivalent)} listed as equivalent and not run")
    print(f"{caught} passed, {len(missed)} failed")
    if missed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--table", required=True)
    draw_parser.add_argument("--count", type=int, default=3)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--lpf-first", action="store_true")
    draw_parser.add_argument("--only", nargs="*", default=[], help="path prefixes to draw from")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--table", required=True)
    run_parser.add_argument("--build", required=True)
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--jobs", type=int, default=6)
    run_parser.add_argument("--ci", action="store_true")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
