#!/usr/bin/env python3

import argparse
import difflib
import os
import random
import re
import shutil
import subprocess
import sys

OPERATORS = [
    # name, pattern, replacement; applied to the first match on the line
    ("eq-to-ne", r"==", "!="),
    ("ne-to-eq", r"!=", "=="),
    ("lt-to-le", r"(?<![<=!])<(?![<=])", "<="),
    ("ge-to-gt", r">=", ">"),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("plus-to-minus", r"(?<![+])\+(?![+:=])", "-"),
    ("minus-to-plus", r"(?<![-])-(?![->:=])", "+"),
    ("const-plus-one", r"(?<![\w'.])(\d+)(?![\w'.])", None),
    ("bit-invert", r"(<=|(?<![=!<>])=(?!=))\s*([^;]+);", None),
    ("frequency-half", r"FREQUENCY\s+(PORT|NET)\s+\"?[\w\[\].]+\"?\s+([\d.]+)", None),
    ("site-swap", r"LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\"(\w+)\"", None),
]

FIELDS = ["id", "file", "line", "operator", "text", "check"]


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as table:
        for number, raw in enumerate(table, 1):
            if raw.startswith("#") or not raw.strip():
                continue
            parts = raw.rstrip("\n").split("\t")
            if len(parts) != len(FIELDS):
                sys.exit(f"{path}:{number}: expected {len(FIELDS)} tab-separated fields")
            row = dict(zip(FIELDS, parts))
            row["line"] = int(row["line"])
            rows.append(row)
    return rows


def applies(operator, text):
    name, pattern, _ = next(op for op in OPERATORS if op[0] == operator)
    code = text.split("//")[0].split("#")[0] if not text.lstrip().startswith(("LOCATE", "FREQUENCY")) else text
    return re.search(pattern, code) is not None


def mutate_line(operator, text):
    name, pattern, replacement = next(op for op in OPERATORS if op[0] == operator)
    if name == "const-plus-one":
        match = re.search(pattern, text.split("//")[0])
        return text[:match.start(1)] + str(int(match.group(1)) + 1) + text[match.end(1):]
    if name == "bit-invert":
        match = re.search(pattern, text)
        if not match:
            raise ValueError("no assignment on the line")
        return text[:match.start(2)] + "~(" + match.group(2).rstrip() + ")" + text[match.end(2):]
    if name == "frequency-half":
        match = re.search(pattern, text)
        value = float(match.group(2)) / 2
        return text[:match.start(2)] + f"{value:g}" + text[match.end(2):]
    if name == "site-swap":
        match = re.search(pattern, text)
        site = match.group(1)
        swapped = site[:-1] + ("1" if site[-1] != "1" else "2")
        return text[:match.start(1)] + swapped + text[match.end(1):]
    return re.sub(pattern, replacement, text, count=1)


def locate(lines, row):
    """Find the row's line: exact text nearest the recorded number, else the closest text."""
    exact = [i for i, text in enumerate(lines) if text.rstrip("\n") == row["text"]]
    if exact:
        return min(exact, key=lambda i: abs(i + 1 - row["line"]))
    scored = [(difflib.SequenceMatcher(None, text.rstrip("\n"), row["text"]).ratio(), i)
              for i, text in enumerate(lines)]
    ratio, index = max(scored)
    if ratio < 0.6:
        return None
    return index


def eligible_lines(path):
    with open(path) as source:
        lines = source.readlines()
    result = []
    for index, text in enumerate(lines):
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#", "*", "/*")):
            continue
        if re.match(r"\s*(module|endmodule|import|`|input|output|localparam|parameter|logic|wire|reg)\b", text):
            continue
        operators = [op[0] for op in OPERATORS if applies(op[0], text)]
        if operators:
            result.append((index, operators))
    return result


def draw(args):
    rows = read_table(args.table)
    rng = random.Random(args.seed)
    start = max([int(r["id"][1:]) for r in rows], default=0)
    files = sorted(f for pattern in args.files for f in sorted_glob(pattern))
    if not files:
        sys.exit("no files to draw from")
    new_rows = []
    for k in range(args.count):
        path = files[rng.randrange(len(files))] if not args.per_file else args.files[k % len(args.files)]
        candidates = eligible_lines(path)
        if not candidates:
            sys.exit(f"{path}: no line that an operator applies to")
        index, operators = candidates[rng.randrange(len(candidates))]
        operator = operators[rng.randrange(len(operators))]
        with open(path) as source:
            text = source.readlines()[index].rstrip("\n")
        new_rows.append({"id": f"M{start + k + 1}", "file": path, "line": index + 1,
                         "operator": operator, "text": text, "check": args.check})
    with open(args.table, "a") as table:
        if not rows:
            table.write("# planted faults, drawn by flow/mutate.py draw; rows are only ever added\n")
            table.write("#" + "\t".join(FIELDS) + "\n")
        for row in new_rows:
            table.write("\t".join(str(row[f]) for f in FIELDS) + "\n")
            print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}")


def sorted_glob(pattern):
    import glob
    return glob.glob(pattern, recursive=True)


def run(args):
    rows = read_table(args.table)
    if not rows:
        sys.exit("empty fault table")
    caught = missed = 0
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        copy = os.path.join(args.work, row["id"])
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(".", copy, ignore=shutil.ignore_patterns("build", ".git"), symlinks=False)
        target = os.path.join(copy, row["file"])
        if not os.path.exists(target):
            print(f"{row['id']}: MISSED (file {row['file']} is gone)")
            missed += 1
            continue
        with open(target) as source:
            lines = source.readlines()
        index = locate(lines, row)
        if index is None or not applies(row["operator"], lines[index]):
            print(f"{row['id']}: MISSED (line not found or operator no longer applies)")
            missed += 1
            continue
        original = lines[index]
        lines[index] = mutate_line(row["operator"], original.rstrip("\n")) + "\n"
        if lines[index] == original:
            print(f"{row['id']}: MISSED (operator changed nothing)")
            missed += 1
            continue
        with open(target, "w") as source:
            source.writelines(lines)
        env = dict(os.environ, BUILD=os.path.join(os.path.abspath(copy), "build"))
        try:
            result = subprocess.run(row["check"], shell=True, cwd=copy, env=env,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            failed = result.returncode != 0
        except subprocess.TimeoutExpired:
            failed = False
            print(f"{row['id']}: check timed out")
        status = "caught" if failed else "MISSED"
        print(f"{row['id']}: {status} {row['file']}:{index + 1} {row['operator']}")
        if failed:
            caught += 1
            shutil.rmtree(copy, ignore_errors=True)
        else:
            missed += 1
    print(f"planted: {caught} passed, {missed} failed")
    return 0 if missed == 0 and caught > 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--table", required=True)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--check", required=True)
    d.add_argument("--per-file", action="store_true")
    d.add_argument("files", nargs="+")
    r = sub.add_parser("run")
    r.add_argument("--table", required=True)
    r.add_argument("--work", required=True)
    r.add_argument("--timeout", type=int, default=900)
    r.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
