#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`(?:timescale|define|include|ifdef|ifndef|else|endif|default_nettype|line|undef)\b[^\n]*)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<word>[A-Za-z_$`][A-Za-z0-9_$]*)
  | (?P<number>\d[\d_.]*)
  | (?P<punct>.)
""", re.VERBOSE | re.DOTALL)

OPEN = {"(": ")", "[": "]", "{": "}"}
LOOP = {"for", "foreach", "while", "repeat"}
CASE = {"case", "casez", "casex"}
BLOCK_END = {"end", "join", "join_any", "join_none", "endcase", "endfunction", "endtask"}
PROCESS = {"always", "always_ff", "always_comb", "always_latch", "initial", "final"}

COUNTER = "check_count_pkg::check_count"
TRANSACTION_LINES = [
    re.compile(r"^loads returned (?P<loads>\d+), hit (?P<hit>\d+), conflict (?P<conflict>\d+), "
               r"forwarded (?P<forwarded>\d+), evictions (?P<evictions>\d+)$"),
    re.compile(r"^loads (?P<loads>\d+), hit (?P<hit>\d+), conflict (?P<conflict>\d+), evictions (?P<evictions>\d+)$"),
    re.compile(r"^(?P<evictions>\d+) evictions, (?P<hit>\d+) hits, (?P<conflict>\d+) conflicts$"),
]
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (-?\d+(?:\.\d+)?)$")
COUNT_LINE = re.compile(r"^CHECK_COUNT (\d+) line (\d+) count (\d+)$")
TOTAL_LINE = re.compile(r"^CHECK_TOTAL sites (\d+) reached (\d+) checks (\d+)$")
COLUMNS = ["loads", "hit", "conflict", "forwarded", "evictions", "cycles", "figures", "checks", "reached"]
DECLARATION = {"bit", "logic", "reg", "int", "integer", "longint", "shortint", "byte", "real", "time", "string",
               "event", "automatic", "static", "const", "var", "typedef", "localparam", "parameter", "input",
               "output", "inout", "ref", "struct", "enum", "chandle"}


class Unsupported(Exception):
    pass


class Governor:
    # A fail call is counted at the if or case that decides it, or at each entry
    # into its function or task where it follows early returns alone.
    def __init__(self, kind, first):
        self.kind = kind
        self.first = first
        self.after = None


def fail(message):
    sys.exit(f"check_counts: {message}")


# SOURCE PARSING

class Bench:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("word", "number", "punct", "string"):
                self.tokens.append((match.group(), match.start(), match.end(), kind))
        self.sites = {}             # token index of a fail call -> its governor

    def word(self, index):
        return self.tokens[index][0] if index < len(self.tokens) else ""

    def line(self, index):
        return self.text.count("\n", 0, self.tokens[index][1]) + 1

    def error(self, index, message):
        raise Unsupported(f"line {self.line(min(index, len(self.tokens) - 1))}: {message}")

    def matching(self, index):
        closing = OPEN.get(self.word(index))
        if closing is None:
            self.error(index, f"expected a bracket, found '{self.word(index)}'")
        depth = 0
        for position in range(index, len(self.tokens)):
            word = self.word(position)
            if word in OPEN:
                depth += 1
            elif word in (")", "]", "}"):
                depth -= 1
                if depth == 0:
                    return position + 1
        self.error(index, "bracket never closed")

    def label(self, index):
        if self.word(index) == ":":
            return index + 2
        return index

    def statement(self, index, governor):
        word = self.word(index)
        if word in ("unique", "unique0", "priority"):
            return self.statement_at(index, index + 1, governor)
        return self.statement_at(index, index, governor)

    def statement_at(self, start, index, governor):
        word = self.word(index)
        if word == "":
            self.error(index - 1, "source ends inside a statement")
        if word in ("begin", "fork"):
            index = self.label(index + 1)
            closing = ("end",) if word == "begin" else ("join", "join_any", "join_none")
            while self.word(index) not in closing:
                if self.word(index) in BLOCK_END or self.word(index) == "":
                    self.error(index, f"'{self.word(index)}' inside a {word} block")
                index = self.statement(index, governor)
            return self.label(index + 1)
        if word == "if":
            condition_end = self.matching(index + 1)
            span = Governor("wrap", start)
            index = self.statement(condition_end, span)
            if self.word(index) == "else":
                index = self.statement(index + 1, span)
            span.after = index
            return index
        if word in CASE:
            index = self.matching(index + 1)
            if self.word(index) == "inside":
                index += 1
            span = Governor("wrap", start)
            while self.word(index) != "endcase":
                if self.word(index) == "":
                    self.error(start, "case never closed")
                index = self.case_label(index)
                index = self.statement(index, span)
            span.after = index + 1
            return index + 1
        if word in LOOP:
            return self.statement(self.matching(index + 1), governor)
        if word == "forever":
            return self.statement(index + 1, governor)
        if word == "do":
            index = self.statement(index + 1, governor)
            if self.word(index) != "while":
                self.error(index, "do without while")
            return self.simple(index, governor)
        if word == "@":
            index += 1
            if self.word(index) == "(":
                index = self.matching(index)
            else:
                index += 1
            return self.statement(index, governor)
        if word == "#":
            index += 1
            index = self.matching(index) if self.word(index) == "(" else index + 1
            return self.statement(index, governor)
        if word == "wait" and self.word(index + 1) == "(":
            return self.statement(self.matching(index + 1), governor)
        if word == ";":
            return index + 1
        if word in BLOCK_END or word in ("else", "endcase"):
            self.error(index, f"unexpected '{word}'")
        return self.simple(index, governor)

    def case_label(self, index):
        depth = 0
        while True:
            word = self.word(index)
            if word == "":
                self.error(index - 1, "case item without a colon")
            if word in OPEN:
                depth += 1
            elif word in (")", "]", "}"):
                depth -= 1
            elif word == ":" and depth == 0:
                return index + 1
            elif word == "default" and depth == 0 and self.word(index + 1) != ":":
                return index + 1
            index += 1

    def simple(self, index, governor):
        start = index
        position = index
        while self.word(position) != "" and self.tokens[position][3] == "word" and self.word(position + 1) == ".":
            position += 2
        if self.word(position) == "fail" and self.word(position + 1) == "(":
            if governor is None:
                self.error(position, "no if, case or routine governs this fail call")
            self.sites[position] = governor
        depth = 0
        while True:
            word = self.word(index)
            if word == "":
                self.error(start, "statement never ends")
            if word in ("begin", "end", "endfunction", "endtask") and depth == 0:
                self.error(index, f"'{word}' inside a statement")
            if word in OPEN:
                depth += 1
            elif word in (")", "]", "}"):
                depth -= 1
            elif word == ";" and depth == 0:
                return index + 1
            index += 1

    def routine(self, index):
        keyword = self.word(index)
        closing = "end" + keyword
        index += 1
        name = None
        while self.word(index) != ";":
            if self.word(index) == "":
                self.error(index - 1, f"{keyword} header never ends")
            if self.word(index) == "(" and name is None:
                name = self.word(index - 1)
            index = self.matching(index) if self.word(index) in OPEN else index + 1
        if name is None:
            name = self.word(index - 1)
        defines_fail = name == "fail"
        index += 1
        entry = Governor("entry", None)
        while self.word(index) != closing:
            if self.word(index) == "":
                self.error(index - 1, f"{keyword} never closed")
            if defines_fail:
                index += 1
                continue
            if entry.first is None and not self.declaration(index):
                entry.first = index
            index = self.statement(index, entry)
        return self.label(index + 1), defines_fail

    def declaration(self, index):
        first, second = self.word(index), self.word(index + 1)
        if first in DECLARATION:
            return True
        if self.tokens[index][3] != "word" or first in ("begin", "if", "for", "foreach", "while", "repeat", "forever",
                                                        "do", "case", "casez", "casex", "return", "fork", "wait",
                                                        "unique", "unique0", "priority", "void", "break", "continue",
                                                        "disable"):
            return False
        if second == "::":
            return self.tokens[index + 3][3] == "word" if index + 3 < len(self.tokens) else False
        return self.tokens[index + 1][3] == "word" if index + 1 < len(self.tokens) else False

    def parse(self):
        definitions = []
        index = 0
        while index < len(self.tokens):
            word = self.word(index)
            previous = self.word(index - 1) if index else ""
            if word in ("function", "task") and previous not in ("extern", "pure", "import", "export"):
                first = index
                index, defines_fail = self.routine(index)
                if defines_fail:
                    definitions.append(first)
            elif word in PROCESS:
                index = self.statement(index + 1, None)
            elif word == "assign":
                index = self.simple(index, None)
            else:
                index += 1
        if len(definitions) != 1:
            raise Unsupported(f"{len(definitions)} definitions of fail, one expected")
        calls = [position for position in range(len(self.tokens) - 1)
                 if self.word(position) == "fail" and self.word(position + 1) == "("
                 and self.word(position - 1) not in ("void", "function")]
        missed = [self.line(position) for position in calls if position not in self.sites]
        if missed:
            raise Unsupported(f"a fail call is not a statement of its own at line {', '.join(map(str, missed))}")
        if not calls:
            raise Unsupported("no fail call")


def instrument(text, top):
    bench = Bench(text)
    bench.parse()
    spans = []
    for span in bench.sites.values():
        if all(span is not other for other in spans):
            spans.append(span)
    spans.sort(key=lambda span: span.first)
    inserts = []
    for number, span in enumerate(spans):
        if span.kind == "wrap":
            inserts.append((bench.tokens[span.first][1], 0, f"begin {COUNTER}[{number}]++; "))
            inserts.append((bench.tokens[span.after - 1][2], 1, " end"))
        else:
            inserts.append((bench.tokens[span.first][1], 0, f"{COUNTER}[{number}]++; "))
    lines = [bench.line(span.first) for span in spans]

    module = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule\b", text, re.MULTILINE | re.DOTALL)
    if module is None:
        raise Unsupported(f"no module {top}")
    count = len(spans)
    report = (f"  final begin\n"
              f"    longint total;\n"
              f"    int reached;\n"
              f"    total = 0;\n"
              f"    reached = 0;\n"
              f"    for (int site = 0; site < {count}; site++) begin\n"
              f"      $display(\"CHECK_COUNT %0d line %0d count %0d\", site, check_count_pkg::check_line[site], {COUNTER}[site]);\n"
              f"      total += {COUNTER}[site];\n"
              f"      if ({COUNTER}[site] > 0) reached++;\n"
              f"    end\n"
              f"    $display(\"CHECK_TOTAL sites %0d reached %0d checks %0d\", {count}, reached, total);\n"
              f"  end\n\n")
    inserts.append((module.end() - len("endmodule"), 2, report))

    output = text
    for position, _, insert in sorted(inserts, key=lambda item: (item[0], item[1]), reverse=True):
        output = output[:position] + insert + output[position:]
    package = (f"package check_count_pkg;\n"
               f"  longint check_count[{count}] = '{{default: 0}};\n"
               f"  int check_line[{count}] = '{{{', '.join(map(str, lines))}}};\n"
               f"endpackage\n\n")
    scale = re.match(r"`timescale[^\n]*\n", output)
    cut = scale.end() if scale else 0
    return output[:cut] + package + output[cut:], lines


# LOG PARSING

def read_run(log, expect_sites=True, expect_transactions=True):
    if not log.is_file():
        fail(f"missing log {log}")
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    result = {"figures": {}}
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        fail(f"{log}: the run did not pass")
    transactions = []
    counts = {}
    total = None
    for number, line in enumerate(lines, 1):
        for pattern in TRANSACTION_LINES:
            match = pattern.match(line)
            if match:
                transactions.append(match.groupdict())
        if line.startswith("FIGURE"):
            match = FIGURE_LINE.match(line)
            if not match:
                fail(f"{log}:{number}: unparsed figure line: {line}")
            result["figures"][match.group(1)] = match.group(2)
        if line.startswith("CHECK_COUNT"):
            match = COUNT_LINE.match(line)
            if not match:
                fail(f"{log}:{number}: unparsed count line: {line}")
            counts[int(match.group(1))] = int(match.group(3))
        if line.startswith("CHECK_TOTAL"):
            total = TOTAL_LINE.match(line)
            if not total:
                fail(f"{log}:{number}: unparsed total line: {line}")
    if len(transactions) > 1 or (expect_transactions and not transactions):
        fail(f"{log}: {len(transactions)} transaction lines, one expected")
    for found in transactions:
        result.update({key: int(value) for key, value in found.items()})
    if "cycles" not in result["figures"]:
        fail(f"{log}: no FIGURE cycles line")
    result["cycles"] = int(result["figures"].pop("cycles"))
    if expect_sites:
        if total is None:
            fail(f"{log}: no CHECK_TOTAL line")
        sites, reached, checks = (int(value) for value in total.groups())
        if sorted(counts) != list(range(sites)):
            fail(f"{log}: count lines for {len(counts)} sites, {sites} expected")
        if sum(counts.values()) != checks or sum(1 for value in counts.values() if value) != reached:
            fail(f"{log}: the site counts do not add up to the total line")
        if checks == 0:
            fail(f"{log}: no check was made")
        result.update({"checks": checks, "reached": reached, "sites": [counts[site] for site in range(sites)]})
    return result


# RUNS

def configurations(root):
    found = []
    for level in ("careen_l1d", "l1d_bank"):
        design = json.loads((root / "designs" / f"{level}.json").read_text())
        config = tomllib.loads((root / "signoff" / f"{level}.toml").read_text())
        benches = [{"top": design["bench"]["top"], "files": design["bench"]["files"],
                    "plusargs": design["bench"]["plusargs"], "main": True}]
        for extra in config.get("extra_bench", []):
            benches.append({"top": extra["top"], "files": extra["files"], "plusargs": extra["plusargs"], "main": False})
        for bench in benches:
            found.append((level, design["files"], bench))
    return found


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def build_and_run(args):
    root = args.root.resolve()
    out = args.out.resolve()
    models = [path.resolve() for path in args.model]
    build = shlex.split(args.build)
    for level, design_files, bench in configurations(root):
        folder = out / level / bench["top"]
        folder.mkdir(parents=True, exist_ok=True)
        sources = []
        for name in design_files + bench["files"]:
            path = root / name
            if name == f"tb/{bench['top']}.sv":
                text, lines = instrument(path.read_text(), bench["top"])
                path = folder / path.name
                path.write_text(text)
                print(f"check_counts: {level} {bench['top']}: {len(lines)} sites")
            if path not in sources:
                sources.append(path)
        if not any(path.parent == folder for path in sources):
            fail(f"{level} {bench['top']}: the bench file tb/{bench['top']}.sv is not among its files")
        binary = folder / "bench"
        command = [word.format(top=bench["top"], folder=folder, binary=binary) for word in build]
        command += [str(path) for path in models + sources]
        with open(folder / "build.log", "w") as log:
            if subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                fail(f"{level} {bench['top']}: build failed, see {folder / 'build.log'}")
        for plusargs in bench["plusargs"]:
            log = folder / f"{run_name(plusargs)}.log"
            with open(log, "w") as handle:
                status = subprocess.run([str(binary)] + args.run_args.split() + plusargs.split() + [f"+period_ns={args.period_ns}"],
                                        cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
            if status != 0:
                fail(f"{log}: the run exits with {status}")
            read_run(log, expect_transactions=bench["main"])


# TABLE

def cell(value):
    return "\\-" if value is None else str(value)


def table(args):
    versions = [version.split("=", 1) for version in args.version]
    if len(versions) != 2 or any(len(version) != 2 for version in versions):
        fail("give --version LABEL=FOLDER twice, before then after")
    signoff = {}
    for entry in args.signoff:
        label, level, folder = entry.split("=", 2) if entry.count("=") == 2 else (None, None, None)
        if label is None:
            fail(f"--signoff takes LABEL=LEVEL=FOLDER, got {entry}")
        signoff[(label, level)] = pathlib.Path(folder)

    rows = []
    differences = []
    for level, _, bench in configurations(args.root):
        for plusargs in bench["plusargs"]:
            name = run_name(plusargs)
            results = []
            for label, folder in versions:
                result = read_run(pathlib.Path(folder) / level / bench["top"] / f"{name}.log",
                                  expect_transactions=bench["main"])
                if bench["main"]:
                    if (label, level) not in signoff:
                        fail(f"no sign-off bench folder for {label} {level}")
                    reference = read_run(signoff[(label, level)] / "bench" / f"run.{name}.log", expect_sites=False)
                    for key in ("loads", "hit", "conflict", "forwarded", "evictions", "cycles", "figures"):
                        if reference.get(key) != result.get(key):
                            fail(f"{label} {level} {name}: the instrumented run gives {key} {result.get(key)}, "
                                 f"the sign-off run {reference.get(key)}")
                results.append(result)
            before, after = results
            for key in COLUMNS + ["sites"]:
                if before.get(key) != after.get(key):
                    differences.append(f"{level} {bench['top']} {name}: {key} {before.get(key)} before, {after.get(key)} after")
            for (label, _), result in zip(versions, results):
                figures = " ".join(f"{key} {value}" for key, value in sorted(result["figures"].items()))
                rows.append([level, bench["top"], name, label] +
                            [cell(result.get(key)) for key in COLUMNS[:6]] +
                            [figures or "\\-", cell(result["checks"]), f"{result['reached']} of {len(result['sites'])}"])

    header = ["Level", "Bench", "Run", "Bench at", "Loads", "Hit", "Conflict", "Forwarded", "Evictions", "Cycles",
              "Other figures", "Checks", "Sites reached"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    lines = [".. Generated by make check-counts (scripts/check_counts.py); do not edit.", ""] + text
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"check_counts: {len(rows) // 2} runs compared, table in {args.output}")
    if differences:
        fail("counts differ:\n  " + "\n  ".join(differences))


def main():
    parser = argparse.ArgumentParser(description="Count the checks that each bench run makes, "
                                                 "on copies of the benches with a counter at every fail call.")
    commands = parser.add_subparsers(dest="mode", required=True)

    one = commands.add_parser("instrument", help="write an instrumented copy of one bench")
    one.add_argument("source", type=pathlib.Path)
    one.add_argument("output", type=pathlib.Path)
    one.add_argument("--top", required=True)

    parse = commands.add_parser("read", help="read the counts of one run log")
    parse.add_argument("log", type=pathlib.Path)

    runs = commands.add_parser("run", help="instrument, build and run every bench of both levels")
    runs.add_argument("--root", type=pathlib.Path, required=True, help="checkout or exported tree")
    runs.add_argument("--out", type=pathlib.Path, required=True)
    runs.add_argument("--build", required=True,
                      help="simulator build command, with {top}, {folder} and {binary}; the sources follow")
    runs.add_argument("--model", action="append", default=[], type=pathlib.Path)
    runs.add_argument("--run-args", default="", help="simulator arguments ahead of each run's plusargs")
    runs.add_argument("--period-ns", default="1.25")

    compare = commands.add_parser("table", help="compare the counts of two versions and write an RST table")
    compare.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    compare.add_argument("--version", action="append", default=[], metavar="LABEL=FOLDER")
    compare.add_argument("--signoff", action="append", default=[], metavar="LABEL=LEVEL=FOLDER",
                         help="sign-off output folder of the bench check, for the main bench's transaction counts")
    compare.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    try:
        if args.mode == "instrument":
            if not args.source.is_file():
                fail(f"missing bench {args.source}")
            text, lines = instrument(args.source.read_text(), args.top)
            args.output.parent.mkdir(parents=True, exist_ok=True)
            args.output.write_text(text)
            print(f"check_counts: {len(lines)} sites in {args.source}")
        elif args.mode == "read":
            result = read_run(args.log)
            print(f"check_counts: {result['checks']} checks at {result['reached']} of {len(result['sites'])} sites")
        elif args.mode == "run":
            build_and_run(args)
        else:
            table(args)
    except Unsupported as error:
        fail(f"can't instrument: {error}")


if __name__ == "__main__":
    main()
