#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

KIT_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$")
MACROS = {"fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "cre_slice"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_body(text, name):
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\s*[(;]", text)
    if not match:
        raise ValueError(f"no module {name}")
    end = re.search(r"\bendmodule\b", text[match.end():])
    if not end:
        raise ValueError(f"module {name} has no endmodule")
    body = text[match.end():match.end() + end.start()]
    # skip the port list, which ends at the first ';'
    return body[body.index(";") + 1:]


def banned_class(cell):
    """The banned class a kit cell belongs to, or None."""
    inverting = re.match(r"^(AOI|OAI)(\d+)", cell)
    if inverting:
        inputs = sum(int(digit) for digit in inverting.group(2))
        return "aoi_oai_5plus" if inputs >= 5 else None
    # mixed forms such as A2O1A1O1I
    mixed = re.match(r"^((?:[AO]\d)+)I", cell)
    if mixed:
        inputs = sum(int(digit) for digit in re.findall(r"\d", mixed.group(1)))
        return "aoi_oai_5plus" if inputs >= 5 else None
    if cell.startswith("FA"):
        return "full_adders"
    if cell.startswith("MAJ"):
        return "majority"
    return None


def census(path, level):
    with open(path) as handle:
        text = strip_comments(handle.read())
    body = module_body(text, level)
    flavours = Counter()
    banned = Counter()
    banned_cells = Counter()
    macros = Counter()
    physical = 0
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        master = match.group(1)
        if master in MACROS:
            macros[master] += 1
            continue
        kit = KIT_CELL.match(master)
        if not kit:
            raise ValueError(f"unknown cell {master} ({match.group(2)})")
        if PHYSICAL.match(kit.group(1)):
            physical += 1
            continue
        flavours[kit.group(2)] += 1
        kind = banned_class(kit.group(1))
        if kind:
            banned[kind] += 1
            banned_cells[master] += 1
    return flavours, banned, banned_cells, macros, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--slvt-limit", type=float, default=0.32)
    parser.add_argument("--banned", choices=["count", "zero"], default="count",
                        help="count: report the banned-class cells; zero: fail on any")
    args = parser.parse_args()

    lines = []
    failures = []

    def note(text):
        lines.append(text)
        print(text)

    def fail(text):
        failures.append(text)
        note("FAIL " + text)

    note(f"cells {args.level} {args.netlist}")
    try:
        flavours, banned, banned_cells, macros, physical = census(args.netlist, args.level)
    except (OSError, ValueError) as error:
        fail(f"netlist: {error}")
    else:
        total = sum(flavours.values())
        if total == 0:
            fail("netlist: no kit cells")
        else:
            share = flavours["SL"] / total
            note(f"logic cells {total}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}; "
                 f"physical-only cells {physical} not counted")
            note("macros " + (", ".join(f"{name} {count}" for name, count in sorted(macros.items())) or "none"))
            if share > args.slvt_limit:
                fail(f"slvt share {100 * share:.2f}% above {100 * args.slvt_limit:.0f}%")
            else:
                note(f"slvt share {100 * share:.2f}%, at most {100 * args.slvt_limit:.0f}%")
        count = sum(banned.values())
        note(f"banned class: aoi_oai_5plus {banned['aoi_oai_5plus']}, full_adders {banned['full_adders']}, "
             f"majority {banned['majority']}, total {count}")
        for master, number in sorted(banned_cells.items()):
            note(f"  {master} {number}")
        if args.banned == "zero" and count:
            fail(f"banned class: {count} cells, none allowed")
        elif args.banned == "zero":
            note("banned class: none, as required")
        else:
            note("banned class: counted only, no bar before the kit update")

    verdict = "FAIL" if failures else "PASS"
    note(f"cells {args.level}: {verdict}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
