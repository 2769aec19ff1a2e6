#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import itertools
import re
import sys

from report_cells import banned_class

KIT_CELL = re.compile(r"^(.+)_ASAP7_75t_(L|R|SL)$")
DRIVE = re.compile(r"^(.*?)(x\d+(?:p\d+)?f?|xp\d+)(DC)?$")
CLASSES = ("aoi_oai_5plus", "full_adders", "majority")


# liberty

def read_liberty(paths):
    """Combinational cells by name: input pins in order and each output's function."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                group = re.match(r"(\w+)\s*\(\s*\"?(.*?)\"?\s*\)\s*\{$", text)
                if group and group.group(1) == "cell" and cell is None:
                    cell = {"name": group.group(2), "inputs": [], "outputs": {}, "sequential": False}
                    cell_depth = depth
                elif group and cell is not None and depth == cell_depth + 1:
                    if group.group(1) == "pin":
                        pin = {"name": group.group(2), "direction": None, "function": None}
                        pin_depth = depth
                    elif group.group(1) in ("ff", "latch", "statetable"):
                        cell["sequential"] = True
                elif pin is not None and depth == pin_depth + 1:
                    attribute = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if attribute:
                        pin[attribute.group(1)] = attribute.group(2).strip()
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cells.setdefault(cell["name"], cell)
                    cell = None
    return {name: cell for name, cell in cells.items()
            if not cell["sequential"] and cell["outputs"] and all(cell["outputs"].values())}


class Function:
    """A Liberty function over named inputs, evaluated as a truth table in one integer."""

    def __init__(self, text, inputs):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
        self.inputs = inputs
        self.rows = 1 << len(inputs)
        self.full = (1 << self.rows) - 1
        self.position = 0

    def variable(self, name):
        index = self.inputs.index(name)
        table = 0
        for row in range(self.rows):
            if row >> index & 1:
                table |= 1 << row
        return table

    def table(self):
        value = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError("unparsed function: " + " ".join(self.tokens))
        return value

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        value = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            value |= self.parse_xor()
        return value

    def parse_xor(self):
        value = self.parse_and()
        while self.peek() == "^":
            self.take()
            value ^= self.parse_and()
        return value

    def parse_and(self):
        value = self.parse_unary()
        while self.peek() not in (None, "+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            value &= self.parse_unary()
        return value

    def parse_unary(self):
        token = self.take()
        if token == "!":
            value = self.full & ~self.parse_unary()
        elif token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function")
        elif token == "0":
            value = 0
        elif token == "1":
            value = self.full
        elif token and re.match(r"[A-Za-z_]", token):
            value = self.variable(token)
        else:
            raise ValueError(f"unexpected {token!r} in function")
        while self.peek() == "'":
            self.take()
            value = self.full & ~value
        return value


def truth_table(cell, output):
    return Function(cell["outputs"][output], cell["inputs"]).table()


def table_of(rows, predicate):
    return sum(1 << row for row in range(rows) if predicate(row))


def depends_on(table, index, rows):
    return any((table >> row & 1) != (table >> (row | 1 << index) & 1)
               for row in range(rows) if not row >> index & 1)


def negative_unate(table, index, rows):
    return all((table >> row & 1) >= (table >> (row | 1 << index) & 1)
               for row in range(rows) if not row >> index & 1)


def positive_unate(table, index, rows):
    return all((table >> row & 1) <= (table >> (row | 1 << index) & 1)
               for row in range(rows) if not row >> index & 1)


def minimal_true_sets(table, count):
    """Prime implicants of a positive function, as sets of input indices."""
    result = []
    for row in range(1 << count):
        if table >> row & 1 and all(not table >> (row & ~(1 << index)) & 1
                                    for index in range(count) if row >> index & 1):
            result.append(frozenset(index for index in range(count) if row >> index & 1))
    return result


def classify(cell):
    """The banned class of a cell from its pins and function, or None."""
    inputs = cell["inputs"]
    count = len(inputs)
    rows = 1 << count
    full = (1 << rows) - 1
    tables = {output: truth_table(cell, output) for output in cell["outputs"]}
    if count == 3:
        majority = table_of(rows, lambda row: bin(row).count("1") >= 2)
        parity = table_of(rows, lambda row: bin(row).count("1") % 2 == 1)
        kinds = set()
        for table in tables.values():
            if table in (majority, full & ~majority):
                kinds.add("majority")
            elif table in (parity, full & ~parity):
                kinds.add("parity")
            else:
                kinds.add("other")
        if kinds == {"majority"} and len(tables) == 1:
            return "majority"
        if kinds == {"majority", "parity"} and len(tables) == 2:
            return "full_adders"
    if len(tables) == 1 and count >= 5:
        table = next(iter(tables.values()))
        if all(depends_on(table, index, rows) and negative_unate(table, index, rows) for index in range(count)):
            terms = minimal_true_sets(full & ~table, count)
            # a NAND or a NOR is one product or one sum of every input
            if len(terms) > 1 and not all(len(term) == 1 for term in terms):
                return "aoi_oai_5plus"
    return None


def derive_banned(cells):
    return {name: kind for name, cell in cells.items() if (kind := classify(cell))}


def kit_base(name):
    match = KIT_CELL.match(name)
    return match.group(1) if match else name


def read_banned(path):
    banned = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if fields:
                banned[fields[0]] = fields[1] if len(fields) > 1 else ""
    return banned


def write_banned(banned, path, sources):
    with open(path, "w") as handle:
        handle.write("# written by flow/scripts/eco_kit.py from the pins and functions of\n")
        for source in sources:
            handle.write(f"#   {source}\n")
        for name in sorted(banned):
            handle.write(f"{name} {banned[name]}\n")


def command_banned(args):
    cells = read_liberty(args.liberty)
    derived = derive_banned(cells)
    failures = []
    if args.check:
        given = read_banned(args.check)
        for name in sorted(set(derived) - set(given)):
            failures.append(f"{name} is banned ({derived[name]}) and missing from {args.check}")
        for name in sorted(set(given) - set(derived)):
            failures.append(f"{name} is listed in {args.check} but is allowed")
        for name in sorted(set(given) & set(derived)):
            if given[name] and given[name] != derived[name]:
                failures.append(f"{name} is listed as {given[name]}, its function makes it {derived[name]}")
    else:
        # the census's rule on names must agree with the functions
        for name in sorted(cells):
            by_name = banned_class(kit_base(name))
            if by_name != derived.get(name):
                failures.append(f"{name}: {derived.get(name)} by its function, {by_name} by its name")
        write_banned(derived, args.out, args.liberty)
    counts = {kind: sum(1 for value in derived.values() if value == kind) for kind in CLASSES}
    print(f"banned: {len(derived)} of {len(cells)} combinational cells "
          + ", ".join(f"{kind} {counts[kind]}" for kind in CLASSES))
    for failure in failures:
        print("FAIL " + failure)
    print("banned: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# replacements

def read_dont_use(path):
    with open(path) as handle:
        match = re.search(r"^set dont_use_cells \{([^}]*)\}", handle.read(), re.M)
    if not match:
        raise ValueError(f"no dont_use_cells in {path}")
    return match.group(1).split()


class Tree:
    """A read-once formula of AND and OR over input names."""

    def __init__(self, operator, children=(), name=None):
        self.operator = operator
        self.children = list(children)
        self.name = name


def factor(terms, variables, names):
    """Read-once factoring of a positive function given by its prime implicants, or None."""
    if len(variables) == 1:
        return Tree("leaf", name=names[next(iter(variables))])
    for operator in ("or", "and"):
        parts = components(terms, variables, together=(operator == "and"))
        if len(parts) > 1:
            children = []
            for part in parts:
                if operator == "or":
                    part_terms = [term for term in terms if term <= part]
                else:
                    part_terms = minimal({term & part for term in terms})
                child = factor(part_terms, part, names)
                if child is None:
                    return None
                children.append(child)
            return Tree(operator, children)
    return None


def minimal(terms):
    return [term for term in terms if not any(other < term for other in terms)]


def components(terms, variables, together):
    """Groups of variables joined by sharing a term (or, for together, by never sharing one)."""
    linked = {variable: set() for variable in variables}
    for first, second in itertools.combinations(sorted(variables), 2):
        shared = any(first in term and second in term for term in terms)
        if shared != together:
            linked[first].add(second)
            linked[second].add(first)
    parts = []
    seen = set()
    for variable in sorted(variables):
        if variable in seen:
            continue
        stack = [variable]
        part = set()
        while stack:
            current = stack.pop()
            if current in part:
                continue
            part.add(current)
            stack.extend(linked[current] - part)
        seen |= part
        parts.append(frozenset(part))
    return parts


def inverting_form(cell):
    """(inverted, tree) for a single-output cell that is an AND-OR form of its inputs, or None."""
    if len(cell["outputs"]) != 1:
        return None
    count = len(cell["inputs"])
    rows = 1 << count
    full = (1 << rows) - 1
    table = truth_table(cell, next(iter(cell["outputs"])))
    for inverted in (False, True):
        positive = full & ~table if inverted else table
        if not all(depends_on(positive, index, rows) and positive_unate(positive, index, rows)
                   for index in range(count)):
            continue
        tree = factor(minimal_true_sets(positive, count), frozenset(range(count)), cell["inputs"])
        # the factoring splits any function, so the tree is held to the truth table
        if tree is not None and evaluate(tree, cell["inputs"], full) == positive:
            return inverted, tree
    return None


def evaluate(tree, inputs, full):
    if tree.operator == "leaf":
        return Function(tree.name, inputs).table()
    values = [evaluate(child, inputs, full) for child in tree.children]
    result = full if tree.operator == "and" else 0
    for value in values:
        result = result & value if tree.operator == "and" else result | value
    return result


def drive(name):
    match = DRIVE.match(kit_base(name))
    if not match:
        return 1.0
    digits = match.group(2)[1:].rstrip("f")
    return float(digits.replace("p", ".")) if not digits.startswith("p") else float("0." + digits[1:])


class Helper:
    """An allowed cell as a pattern: an operator over leaves and groups of the other operator."""

    def __init__(self, name, inverted, tree):
        self.name = name
        self.inverted = inverted
        self.operator = tree.operator
        self.items = []
        for child in tree.children:
            if child.operator == "leaf":
                self.items.append(("leaf", [child.name]))
            elif all(grandchild.operator == "leaf" for grandchild in child.children):
                self.items.append(("group", [grandchild.name for grandchild in child.children]))
            else:
                self.items = None
                return
        self.items.sort(key=lambda item: (item[0] == "leaf", -len(item[1])))


def helpers_for(cells, banned, dont_use, flavour):
    """The smallest allowed cell of each AND-OR function, in one flavour."""
    best = {}
    for name, cell in cells.items():
        match = KIT_CELL.match(name)
        if not match or match.group(2) != flavour or name in banned:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use):
            continue
        if len(cell["inputs"]) > 4 or len(cell["outputs"]) != 1:
            continue
        form = inverting_form(cell)
        if form is None:
            continue
        inverted, tree = form
        if tree.operator == "leaf":
            if not inverted:
                continue
            helper = Helper(name, True, Tree("or", [tree]))
            helper.operator = "inverter"
        else:
            helper = Helper(name, inverted, tree)
            if helper.items is None:
                continue
        signature = (helper.inverted, helper.operator, tuple((kind, len(pins)) for kind, pins in helper.items))
        if signature not in best or drive(name) < drive(best[signature].name):
            best[signature] = helper
    order = {"inverter": 0}
    return sorted(best.values(), key=lambda helper: (order.get(helper.operator, 1), len(helper.items),
                                                     sum(len(pins) for _, pins in helper.items), helper.name))


class Mapper:
    """Covers a read-once tree with helper cells, fewest cells first, then fewest levels."""

    def __init__(self, helpers):
        self.helpers = helpers
        self.inverter = next(helper for helper in helpers if helper.operator == "inverter")

    def realize(self, tree, inverted):
        """(cells, levels, build) where build(output, new_net, emit) writes the cells."""
        if tree.operator == "leaf":
            if not inverted:
                return 0, 0, lambda output, new_net, emit: tree.name
            return 1, 1, self.inverted_leaf(tree)
        best = None
        for helper in self.helpers:
            if helper.operator != tree.operator or helper.inverted != inverted:
                continue
            for candidate in self.assignments(helper, tree.children):
                if best is None or candidate[:2] < best[:2]:
                    best = candidate
        if best is None:
            cells, levels, inner = self.realize(tree, not inverted)
            inverter = self.inverter

            def build(output, new_net, emit):
                net = inner(None, new_net, emit)
                target = output or new_net()
                emit(inverter.name, {inverter.items[0][1][0]: net}, target)
                return target
            return cells + 1, levels + 1, build
        return best

    def inverted_leaf(self, tree):
        inverter = self.inverter

        def build(output, new_net, emit):
            target = output or new_net()
            emit(inverter.name, {inverter.items[0][1][0]: tree.name}, target)
            return target
        return build

    def assignments(self, helper, children):
        items = helper.items
        for labels in itertools.product(range(len(items)), repeat=len(children)):
            blocks = [[children[index] for index, label in enumerate(labels) if label == item]
                      for item in range(len(items))]
            if any(not block for block in blocks):
                continue
            parts = []
            for (kind, pins), block in zip(items, blocks):
                part = self.fill(kind, pins, block, helper.operator)
                if part is None:
                    break
                parts.append(part)
            else:
                yield self.combine(helper, parts)

    def fill(self, kind, pins, block, operator):
        if kind == "leaf":
            source = block[0] if len(block) == 1 else Tree(operator, block)
            return [(pins[0], self.realize(source, False))]
        if len(block) != 1 or block[0].operator in ("leaf", operator):
            return None
        inner = block[0].children
        if len(inner) < len(pins):
            return None
        dual = block[0].operator
        sources = inner[:len(pins) - 1] + [inner[len(pins) - 1] if len(inner) == len(pins)
                                           else Tree(dual, inner[len(pins) - 1:])]
        return [(pin, self.realize(source, False)) for pin, source in zip(pins, sources)]

    def combine(self, helper, parts):
        connections = [connection for part in parts for connection in part]
        cells = 1 + sum(result[0] for _, result in connections)
        levels = 1 + max(result[1] for _, result in connections)

        def build(output, new_net, emit):
            pins = {pin: result[2](None, new_net, emit) for pin, result in connections}
            target = output or new_net()
            emit(helper.name, pins, target)
            return target
        return cells, levels, build


def recipe_and_or(cell, helpers):
    form = inverting_form(cell)
    if form is None:
        return None
    inverted, tree = form
    mapper = Mapper(helpers)
    _, _, build = mapper.realize(tree, inverted)
    return build, next(iter(cell["outputs"])), []


def find_helper(helpers, operator, inverted, shape):
    for helper in helpers:
        if helper.operator == operator and helper.inverted == inverted and \
                tuple((kind, len(pins)) for kind, pins in helper.items) == shape:
            return helper
    raise ValueError(f"no allowed cell for {'inverted ' if inverted else ''}{operator} {shape}")


def find_parity(cells, dont_use, flavour, inverted):
    best = None
    for name, cell in cells.items():
        match = KIT_CELL.match(name)
        if not match or match.group(2) != flavour or len(cell["inputs"]) != 2 or len(cell["outputs"]) != 1:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use):
            continue
        table = truth_table(cell, next(iter(cell["outputs"])))
        if table == (0b1001 if inverted else 0b0110) and (best is None or drive(name) < drive(best)):
            best = name
    if best is None:
        raise ValueError(f"no allowed {'XNOR' if inverted else 'XOR'} in flavour {flavour}")
    return best


def recipe_majority(cell, helpers, cells, dont_use, flavour):
    """Majority as a*b + c*(a+b), beside it the full adder's sum as (a^b)^c. The input c passes
    a single cell, so the stage connects the latest net to it."""
    first, second, last = cell["inputs"]
    rows = 8
    majority = table_of(rows, lambda row: bin(row).count("1") >= 2)
    steps = []
    for output in cell["outputs"]:
        table = truth_table(cell, output)
        if table in (majority, 0xFF & ~majority):
            steps.append(("carry", output, table != majority))
        else:
            steps.append(("sum", output, table == 0xFF & ~table_of(rows, lambda row: bin(row).count("1") % 2)))
    or_two = find_helper(helpers, "or", False, (("leaf", 1), ("leaf", 1)))
    adder = any(kind == "sum" for kind, _, _ in steps)

    def build(output, new_net, emit):
        if adder:
            shared = new_net()
            exclusive = find_parity(cells, dont_use, flavour, False)
            pins = cells[exclusive]["inputs"]
            emit(exclusive, {pins[0]: first, pins[1]: second}, shared)
        else:
            shared = new_net()
            emit(or_two.name, dict(zip([pins[0] for _, pins in or_two.items], [first, second])), shared)
        for kind, target, inverted in steps:
            if kind == "carry":
                helper = find_helper(helpers, "or", inverted, (("group", 2), ("group", 2)))
                (_, pair), (_, other) = helper.items
                emit(helper.name, {pair[0]: first, pair[1]: second, other[0]: last, other[1]: shared}, target)
            else:
                parity = find_parity(cells, dont_use, flavour, inverted)
                pins = cells[parity]["inputs"]
                emit(parity, {pins[0]: shared, pins[1]: last}, target)
        return None
    return build, None, [first, second, last]


def derive_recipes(cells, banned, dont_use):
    recipes = {}
    helper_sets = {}
    for name in sorted(banned):
        flavour = KIT_CELL.match(name).group(2)
        if flavour not in helper_sets:
            helper_sets[flavour] = helpers_for(cells, banned, dont_use, flavour)
        helpers = helper_sets[flavour]
        cell = cells[name]
        if banned[name] == "aoi_oai_5plus":
            found = recipe_and_or(cell, helpers)
        else:
            found = recipe_majority(cell, helpers, cells, dont_use, flavour)
        if found is None:
            raise ValueError(f"{name}: no read-once AND-OR form")
        build, output, symmetric = found
        emitted = []
        counter = itertools.count(1)
        build(output, lambda: f"@{next(counter)}", lambda master, pins, target: emitted.append((master, pins, target)))

        # the cells that drive the banned cell's outputs take at least its drive
        for index, (master, pins, target) in enumerate(emitted):
            if target in cell["outputs"]:
                emitted[index] = (stronger(cells, dont_use, master, drive(name)), pins, target)
        recipes[name] = {"class": banned[name], "symmetric": symmetric, "cells": emitted}
    return recipes


def stronger(cells, dont_use, master, wanted):
    """The weakest allowed variant of a cell with at least the wanted drive, else the strongest."""
    stem = DRIVE.match(kit_base(master)).group(1)
    flavour = KIT_CELL.match(master).group(2)
    variants = [name for name, cell in cells.items()
                if KIT_CELL.match(name) and KIT_CELL.match(name).group(2) == flavour
                and DRIVE.match(kit_base(name)) and DRIVE.match(kit_base(name)).group(1) == stem
                and cell["inputs"] == cells[master]["inputs"]
                and not any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use)]
    enough = sorted((name for name in variants if drive(name) >= wanted), key=drive)
    return enough[0] if enough else max(variants, key=drive)


def output_pin(cells, master):
    return next(iter(cells[master]["outputs"]))


def write_recipes(recipes, cells, path):
    with open(path, "w") as handle:
        handle.write("# written by flow/scripts/eco_kit.py: each banned cell and the allowed cells that\n"
                     "# replace it, checked against its Liberty function by truth table\n")
        for name in sorted(recipes):
            recipe = recipes[name]
            handle.write(f"replace {name} {recipe['class']}\n")
            handle.write("symmetric" + "".join(" " + pin for pin in recipe["symmetric"]) + "\n")
            for master, pins, target in recipe["cells"]:
                connections = " ".join(f"{pin}={net}" for pin, net in pins.items())
                handle.write(f"cell {master} {connections} {output_pin(cells, master)}={target}\n")
            handle.write("end\n")


def read_recipes(path):
    recipes = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] == "replace":
                current = {"class": fields[2] if len(fields) > 2 else "", "symmetric": [], "cells": [], "line": number}
                recipes[fields[1]] = current
            elif fields[0] == "symmetric" and current is not None:
                current["symmetric"] = fields[1:]
            elif fields[0] == "cell" and current is not None:
                current["cells"].append((fields[1], dict(field.split("=", 1) for field in fields[2:])))
            elif fields[0] == "end":
                current = None
            else:
                raise ValueError(f"{path}:{number}: unexpected {fields[0]}")
    return recipes


def check_recipe(name, recipe, cells, banned, dont_use):
    """Problems of one recipe, none when it computes the banned cell's function."""
    problems = []
    cell = cells[name]
    inputs = cell["inputs"]
    rows = 1 << len(inputs)
    values = {pin: Function(pin, inputs).table() for pin in inputs}
    drivers = {}
    for index, (master, connections) in enumerate(recipe["cells"]):
        if master not in cells:
            problems.append(f"{master} is no combinational cell of the kit")
            continue
        if master in banned:
            problems.append(f"{master} is banned itself")
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in dont_use):
            problems.append(f"{master} is kept out of use")
        helper = cells[master]
        expected = set(helper["inputs"]) | set(helper["outputs"])
        if set(connections) != expected:
            problems.append(f"{master} pins {sorted(connections)}, its cell has {sorted(expected)}")
            continue
        for output in helper["outputs"]:
            target = connections[output]
            if target in drivers:
                problems.append(f"{target} is driven twice")
            if target in inputs:
                problems.append(f"{master} drives the input {target}")
            drivers[target] = index
    if problems:
        return problems

    # evaluate in order, each cell once its inputs are known
    pending = list(range(len(recipe["cells"])))
    while pending:
        progress = False
        for index in list(pending):
            master, connections = recipe["cells"][index]
            helper = cells[master]
            if all(connections[pin] in values for pin in helper["inputs"]):
                local = [values[connections[pin]] for pin in helper["inputs"]]
                for output in helper["outputs"]:
                    table = truth_table(helper, output)
                    result = 0
                    for row in range(rows):
                        bits = sum((local[position] >> row & 1) << position for position in range(len(local)))
                        result |= (table >> bits & 1) << row
                    values[connections[output]] = result
                pending.remove(index)
                progress = True
        if not progress:
            return [f"nets {sorted(net for index in pending for net in recipe['cells'][index][1].values())} "
                    "are never driven, or form a loop"]
    for output in cell["outputs"]:
        if output not in values:
            problems.append(f"output {output} is not driven")
        elif values[output] != truth_table(cell, output):
            problems.append(f"output {output} differs from {cell['outputs'][output]!r}")
    for pin in recipe["symmetric"]:
        if pin not in inputs:
            problems.append(f"symmetric pin {pin} is no input")
    if not problems and recipe["symmetric"]:
        positions = [inputs.index(pin) for pin in recipe["symmetric"]]
        for output in cell["outputs"]:
            table = truth_table(cell, output)
            for order in itertools.permutations(positions):
                swapped = 0
                for row in range(rows):
                    moved = row
                    for source, target in zip(positions, order):
                        moved = moved & ~(1 << target) | (row >> source & 1) << target
                    swapped |= (table >> moved & 1) << row
                if swapped != table:
                    problems.append(f"output {output} is not symmetric in {recipe['symmetric']}")
                    break
    return problems


def check_recipes(recipes, cells, banned, dont_use):
    failures = []
    for name in sorted(banned):
        if name not in recipes:
            failures.append(f"{name}: no replacement")
    for name in sorted(recipes):
        if name not in banned:
            failures.append(f"{name}: replaced but not banned")
            continue
        failures.extend(f"{name}: {problem}" for problem in check_recipe(name, recipes[name], cells, banned, dont_use))
    return failures


def command_replacements(args):
    cells = read_liberty(args.liberty)
    banned = read_banned(args.banned)
    dont_use = read_dont_use(args.dont_use_from)
    if args.check:
        recipes = read_recipes(args.check)
    else:
        write_recipes(derive_recipes(cells, banned, dont_use), cells, args.out)
        recipes = read_recipes(args.out)
    failures = check_recipes(recipes, cells, banned, dont_use)
    shapes = {}
    for name, recipe in recipes.items():
        shape = " + ".join(kit_base(master) for master, _ in recipe["cells"])
        shapes.setdefault((kit_base(name), shape), 0)
    for (base, shape) in sorted(shapes):
        print(f"replacements: {base} by {shape}")
    for failure in failures:
        print("FAIL " + failure)
    print(f"replacements: {len(recipes)} recipes, " + ("FAIL" if failures else "PASS, each equal by truth table"))
    return 1 if failures else 0


# pitch walk

def parse_scale(text):
    scale = {}
    for item in text.split():
        layer, factor = item.split("=")
        scale[layer] = float(factor)
    return scale


def routing_layers(tech_lef):
    names = []
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["LAYER"] and len(fields) > 1:
                layer = fields[1]
            elif fields[:2] == ["TYPE", "ROUTING"] and layer not in names:
                names.append(layer)
    return names


def command_rc(args):
    scale = parse_scale(args.scale)
    average = max(scale.values())
    lines = []
    with open(args.installed) as handle:
        for line in handle:
            layer = re.search(r"set_layer_rc\s+-layer\s+(\S+)", line)
            factor = None
            if layer and layer.group(1) in scale:
                factor = scale[layer.group(1)]
            elif re.match(r"\s*set_wire_rc\b", line):
                # the platform's averages over the signal and clock layers take the larger factor
                factor = average
            if factor is not None and "-capacitance" in line:
                line = re.sub(r"(-capacitance\s+)(\S+)",
                              lambda match: match.group(1) + f"{float(match.group(2)) * factor:.6g}", line)
            lines.append(line)
    with open(args.out, "w") as handle:
        handle.write(f"# written by flow/scripts/eco_kit.py from {args.installed}:\n"
                     f"# capacitance scaled for the pitch walk ({args.scale}), resistance as installed\n")
        handle.writelines(lines)
    print(f"rc: {args.out}")
    return 0


def rule_sections(path):
    metal = kind = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
            if header:
                metal, kind = int(header.group(1)), header.group(2)
            yield metal, kind, line


def command_rules(args):
    scale = parse_scale(args.scale)
    layers = routing_layers(args.tech_lef)
    count = 0
    with open(args.out, "w") as handle:
        for metal, kind, line in rule_sections(args.installed):
            fields = line.split()
            layer = layers[metal - 1] if metal else None
            # Rows hold distance, coupling, fringe and resistance. Both capacitances scale, and the
            # resistance tables (RESOVER) stay as they are.
            if layer in scale and kind != "RESOVER" and len(fields) == 4 and \
                    all(re.match(r"^-?[0-9.]+(e[-+]?\d+)?$", field) for field in fields):
                fields[1] = f"{float(fields[1]) * scale[layer]:.6g}"
                fields[2] = f"{float(fields[2]) * scale[layer]:.6g}"
                line = " ".join(fields) + "\n"
                count += 1
            handle.write(line)
    print(f"rules: {args.out}, {count} capacitance rows scaled")
    return 0


def rule_totals(path, layers):
    """Sum of capacitance and of resistance entries for each routing layer."""
    totals = {}
    for metal, kind, line in rule_sections(path):
        fields = line.split()
        if not metal or len(fields) != 4 or not all(re.match(r"^-?[0-9.]+(e[-+]?\d+)?$", field) for field in fields):
            continue
        entry = totals.setdefault(layers[metal - 1], [0.0, 0.0])
        if kind == "RESOVER":
            entry[1] += float(fields[3])
        else:
            entry[0] += float(fields[1]) + float(fields[2])
            entry[1] += float(fields[3])
    return totals


def layer_rc(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            layer = re.search(r"set_layer_rc\s+-layer\s+(\S+)", line)
            wire = re.search(r"set_wire_rc\s+-(signal|clock)", line)
            name = layer.group(1) if layer else (f"wire {wire.group(1)}" if wire else None)
            if name is None:
                continue
            resistance = re.search(r"-resistance\s+(\S+)", line)
            capacitance = re.search(r"-capacitance\s+(\S+)", line)
            values[name] = (float(resistance.group(1)) if resistance else None,
                            float(capacitance.group(1)) if capacitance else None)
    return values


def close(value, expected):
    return abs(value - expected) <= 1e-5 * max(abs(expected), 1e-30)


def command_compare(args):
    scale = parse_scale(args.scale)
    layers = routing_layers(args.tech_lef)
    installed_rc, derived_rc = layer_rc(args.installed_rc), layer_rc(args.derived_rc)
    installed_rules, derived_rules = rule_totals(args.installed_rules, layers), rule_totals(args.derived_rules, layers)
    failures = []
    lines = ["layer  factor  C installed  C derived  C ratio  R ratio  rules C ratio  rules R ratio"]
    names = [name for name in layers if name in installed_rc or name in installed_rules]
    names += [name for name in installed_rc if name.startswith("wire")]
    for name in names:
        factor = scale.get(name, max(scale.values()) if name.startswith("wire") else 1.0)
        resistance, capacitance = installed_rc.get(name, (None, None))
        new_resistance, new_capacitance = derived_rc.get(name, (None, None))
        row = [f"{name:<12}", f"{factor:.2f}"]
        if capacitance is not None:
            ratio = new_capacitance / capacitance if capacitance else float("nan")
            row += [f"{capacitance:.5g}", f"{new_capacitance:.5g}", f"{ratio:.4f}"]
            if not close(new_capacitance, capacitance * factor):
                failures.append(f"{name}: layer capacitance {new_capacitance} is not {factor} x {capacitance}")
        else:
            row += ["-", "-", "-"]
        if resistance is not None:
            row.append(f"{new_resistance / resistance:.4f}")
            if new_resistance != resistance:
                failures.append(f"{name}: layer resistance changed from {resistance} to {new_resistance}")
        else:
            row.append("-")
        if name in installed_rules:
            old_c, old_r = installed_rules[name]
            new_c, new_r = derived_rules.get(name, (0.0, 0.0))
            row += [f"{new_c / old_c:.4f}" if old_c else "-", f"{new_r / old_r:.4f}" if old_r else "-"]
            if old_c and not close(new_c, old_c * factor):
                failures.append(f"{name}: rules capacitance ratio {new_c / old_c:.6f}, not {factor}")
            if not close(new_r, old_r):
                failures.append(f"{name}: rules resistance changed")
        else:
            row += ["-", "-"]
        if any(field.strip() != "-" for field in row[2:]):
            lines.append("  ".join(row))
    lines.append("kit: " + ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + ["FAIL " + failure for failure in failures]) + "\n")
    print("\n".join(lines[:-1]))
    for failure in failures:
        print("FAIL " + failure)
    print(lines[-1])
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    banned = commands.add_parser("banned", help="banned cells from the Liberty's pins and functions")
    banned.add_argument("--liberty", nargs="+", required=True)
    banned.add_argument("--out")
    banned.add_argument("--check", help="compare this list with the Liberty instead of writing one")

    replacements = commands.add_parser("replacements", help="allowed cells for each banned cell")
    replacements.add_argument("--liberty", nargs="+", required=True)
    replacements.add_argument("--banned", required=True)
    replacements.add_argument("--dont-use-from", required=True)
    replacements.add_argument("--out")
    replacements.add_argument("--check", help="check this replacement file instead of writing one")

    for name in ("rc", "rules"):
        scaled = commands.add_parser(name)
        scaled.add_argument("--installed", required=True)
        scaled.add_argument("--scale", required=True)
        scaled.add_argument("--tech-lef", required=name == "rules")
        scaled.add_argument("--out", required=True)

    compare = commands.add_parser("compare", help="derived against installed RC, layer by layer")
    for name in ("installed-rc", "derived-rc", "installed-rules", "derived-rules", "scale", "tech-lef", "report"):
        compare.add_argument("--" + name, required=True)

    args = parser.parse_args()
    if args.command in ("banned", "replacements") and not (args.out or args.check):
        parser.error("--out or --check is needed")
    handler = {"banned": command_banned, "replacements": command_replacements, "rc": command_rc,
               "rules": command_rules, "compare": command_compare}[args.command]
    try:
        return handler(args)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
