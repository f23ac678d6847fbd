"""Draw fault rows for the planted-bug check and append them to table.tsv.

Lines are drawn at random from the design files; each drawn line gets the first operator of the
fixed list, in a random order, that applies to it. Existing rows are never changed: later draws only
add rows.
"""
import argparse
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).with_name("table.tsv")
HEADER = "id\tfile\tline\toperator\toriginal\tmutant\tcheck\tstatus\n"

# OPERATORS (name, pattern, replacement)
OPERATORS = [
    ("equal-to-unequal", r"==", "!="),
    ("unequal-to-equal", r"!=", "=="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("drop-not", r"~(?=[a-z_(])", ""),
    ("one-to-zero", r"1'b1", "1'b0"),
    ("zero-to-one", r"1'b0", "1'b1"),
    ("less-to-less-equal", r"(?<![<=])<(?![<=])", "<="),
    ("plus-to-minus", r"(?<=[\w)\]]) \+ (?=[\w(])", " - "),
    ("lvds-to-lvcmos25", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("lvcmos33-to-lvcmos25", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    ("termination-off", r"DIFFRESISTOR=100", "DIFFRESISTOR=OFF"),
]

SKIP = re.compile(r"^\s*(//|`|module|endmodule|input|output|parameter|localparam|wire\s*\[?[^=]*;|reg\s)")


def candidate_lines(path):
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        if SKIP.match(text) or "<=" not in text and "=" not in text and "if" not in text:
            continue
        yield number, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--check", required=True, help="make target that must fail on each row")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rows = TABLE.read_text().splitlines(keepends=True) if TABLE.exists() else [HEADER]
    next_id = len(rows)
    taken = {tuple(row.split("\t")[1:3]) for row in rows[1:]}

    generator = random.Random(args.seed)
    pool = [(name, number, text) for name in args.files
            for number, text in candidate_lines(ROOT / name)]
    generator.shuffle(pool)

    added = 0
    for name, number, text in pool:
        if added == args.count:
            break
        if (name, str(number)) in taken:
            continue
        operators = OPERATORS[:]
        generator.shuffle(operators)
        for operator, pattern, replacement in operators:
            match = re.search(pattern, text)
            if not match:
                continue
            mutant = text[:match.start()] + replacement + text[match.end():]
            rows.append("\t".join([f"M{next_id:03d}", name, str(number), operator,
                                   text.strip(), mutant.strip(), args.check, "drawn"]) + "\n")
            next_id += 1
            added += 1
            taken.add((name, str(number)))
            break

    if added < args.count:
        sys.exit(f"only {added} of {args.count} rows could be drawn")
    TABLE.write_text("".join(rows))
    print(f"added {added} rows to {TABLE.name}")


if __name__ == "__main__":
    main()
