#!/usr/bin/env python3
import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
BLOCK = "cre_slice"


class NetlistError(Exception):
    pass


def write_if_changed(path, text):
    try:
        with open(path) as handle:
            if handle.read() == text:
                return
    except OSError:
        pass
    with open(path, "w") as handle:
        handle.write(text)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def modules(text):
    """{module: body after its port list}"""
    found = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b",
                             text, re.S):
        found[name(match.group(1))] = (match.group(2), match.group(3))
    return found


def output_pins(model_files):
    """{module: set of output pins} from the cell and memory models"""
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for module, (ports, body) in modules(text).items():
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", body + ";" + ports):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                words = re.sub(r"\b(reg|wire|logic)\b", " ", words)
                pins.update(name(word) for word in re.split(r"[\s,]+", words) if word and not word.startswith("input"))
            # ANSI headers list 'output Y' inside the port list
            for match in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(" + IDENTIFIER + ")",
                                     ports):
                pins.add(name(match.group(1)))
            outputs[module] = pins
    return outputs


class Level:
    def __init__(self, module, body):
        self.module = module
        self.instances = {}
        self.aliases = {}
        self.outputs = set()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "output":
                words = re.sub(r"\[[^\]]*\]", " ", statement[len(keyword):])
                self.outputs.update(name(word) for word in re.split(r"[\s,]+", words) if word and word != "wire")
            if keyword in DECLARATIONS:
                continue
            if keyword == "assign":
                match = re.match(r"^assign\s+(" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*=\s*(" + IDENTIFIER +
                                 r"(?:\s*\[\d+\])?)$", statement)
                if not match:
                    raise NetlistError(f"{module}: unparsed assignment: {statement[:80]}")
                self.aliases[self.net(match.group(1))] = self.net(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"{module}: unparsed statement: {statement[:80]}")
            pins = {}
            for connection in CONNECTION.finditer(match.group(3)):
                pin = name(connection.group(1))
                expression = connection.group(2)
                if expression.startswith("{"):
                    if not expression.endswith("}"):
                        raise NetlistError(f"{module}: unparsed connection of {match.group(2)}/{pin}")
                    bits = [item for item in expression[1:-1].split(",")]
                    for index, item in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = item.strip()
                else:
                    pins[pin] = expression
            self.instances[name(match.group(2))] = (name(match.group(1)), pins)

    @staticmethod
    def net(expression):
        expression = expression.strip()
        if expression.startswith("\\"):
            return expression[1:].strip()
        return re.sub(r"\s+", "", expression)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def build_drivers(self, outputs):
        self.drivers = {}
        for instance, (master, pins) in self.instances.items():
            if master in outputs:
                master_outputs = outputs[master]
            elif PHYSICAL.match(master):
                continue
            else:
                raise NetlistError(f"{self.module}: no model for {master} ({instance})")
            for pin, expression in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in master_outputs and expression:
                    net = self.resolve(self.net(expression))
                    if net in self.drivers:
                        raise NetlistError(f"{self.module}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)

    def pin_net(self, instance, pin):
        master, pins = self.instances[instance]
        if pin not in pins or not pins[pin]:
            raise NetlistError(f"{self.module}: {instance} ({master}) has no connection on {pin}")
        expression = pins[pin]
        if re.match(r"^\d+'[bh]", expression):
            raise NetlistError(f"{self.module}: {instance}/{pin} is tied to {expression}")
        return self.resolve(self.net(expression))

    def clock_root(self, instance, cache):
        """the port that clocks an instance, through buffers, inverters and clock gates"""
        net = self.pin_net(instance, "CLK")
        path = []
        while True:
            if net in cache:
                root = cache[net]
                break
            path.append(net)
            if net not in self.drivers:
                root = net
                break
            driver, _ = self.drivers[net]
            master = self.instances[driver][0]
            if master.startswith("ICG"):
                net = self.pin_net(driver, "CLK")
            elif re.match(r"^(BUF|INV|CKINV|CKBUF|HB)", master):
                net = self.pin_net(driver, "A")
            else:
                root = f"{driver}/{master}"
                break
        for item in path:
            cache[item] = root
        return root


def trace(levels, level_name, chain, clock_cache, on_chain):
    """Elements of a chain from scan_in to scan_out, and its inversion, following the data back."""
    level = levels[level_name]
    net = level.resolve(f"scan_out[{chain}]")
    head = f"scan_in[{chain}]"
    elements = []
    inverted = 0
    visited = set()
    while net != head:
        if net in visited:
            raise NetlistError(f"{level_name} chain {chain}: loop at net {net}")
        visited.add(net)
        if re.match(r"^scan_in\[\d+\]$", net):
            raise NetlistError(f"{level_name} chain {chain} starts at {net}, not {head}")
        if net not in level.drivers:
            raise NetlistError(f"{level_name} chain {chain} is broken at net {net}, which has no driver")
        instance, pin = level.drivers[net]
        master = level.instances[instance][0]
        if master.startswith("SDFH"):
            if pin != "QN":
                raise NetlistError(f"{level_name} chain {chain}: {instance} drives the chain from {pin}")
            elements.append(("flop", instance, level.clock_root(instance, clock_cache)))
            on_chain.add(instance)
            inverted ^= 1
            net = level.pin_net(instance, "SI")
        elif master.startswith("DLL"):
            elements.append(("lockup", instance, level.clock_root(instance, clock_cache)))
            net = level.pin_net(instance, "D")
        elif re.match(r"^(BUF|HB)", master):
            net = level.pin_net(instance, "A")
        elif master.startswith("INV"):
            inverted ^= 1
            net = level.pin_net(instance, "A")
        elif master == BLOCK:
            match = re.match(r"^scan_out\[(\d+)\]$", pin)
            if not match:
                raise NetlistError(f"{level_name} chain {chain} enters {instance} at {pin}")
            inner = int(match.group(1))
            inner_elements, inner_inverted = levels[BLOCK].chains[inner]
            elements.extend((kind, f"{instance}/{item}", clock) for kind, item, clock in reversed(inner_elements))
            inverted ^= inner_inverted
            net = level.pin_net(instance, f"scan_in[{inner}]")
        else:
            raise NetlistError(f"{level_name} chain {chain} passes through {master} {instance}")
    elements.reverse()
    return elements, inverted


def check_domains(level_name, chain, elements, failures):
    """A chain may change clock only behind a lockup latch clocked like the flop before it."""
    previous = None
    for index, (kind, item, clock) in enumerate(elements):
        if kind == "lockup":
            if previous is None or previous[2] != clock:
                failures.append(f"{level_name} chain {chain}: lockup latch {item} on {clock} does not follow a flop "
                                f"of that clock")
            previous = ("lockup", item, clock)
            continue
        if previous is not None and previous[2] != clock and previous[0] != "lockup":
            failures.append(f"{level_name} chain {chain}: {previous[1]} on {previous[2]} feeds {item} on {clock} "
                            f"without a lockup latch")
        previous = (kind, item, clock)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["cre_slice", "cre_top"])
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--block-netlist", help="netlist of cre_slice, for the top")
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--expect", help="comma-separated lengths that the chains must have")
    parser.add_argument("--table", required=True, help="chain table for the simulation")
    parser.add_argument("--physical", required=True, help="empty modules for physical-only cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def note(text):
        lines.append(text)
        print(text)

    try:
        outputs = output_pins(args.models)
        levels = {}
        physical = set()
        sources = [(BLOCK, args.block_netlist)] if args.level == "cre_top" else []
        sources.append((args.level, args.netlist))
        for module, path in sources:
            if not path:
                raise NetlistError(f"no netlist given for {module}")
            with open(path) as handle:
                found = modules(strip_comments(handle.read()))
            if module not in found:
                raise NetlistError(f"{path} holds no module {module}")
            level = Level(module, found[module][1])
            level.build_drivers(outputs)
            outputs[module] = level.outputs
            physical.update(master for master, _ in level.instances.values() if PHYSICAL.match(master))
            levels[module] = level

        chain_counts = {BLOCK: 4, args.level: args.chains}
        for module in levels:
            level = levels[module]
            clock_cache = {}
            on_chain = set()
            level.chains = []
            for chain in range(chain_counts[module]):
                elements, inverted = trace(levels, module, chain, clock_cache, on_chain)
                level.chains.append((elements, inverted))
                check_domains(module, chain, elements, failures)
            flops = {instance for instance, (master, _) in level.instances.items() if master.startswith("SDFH")}
            missing = sorted(flops - on_chain)
            if missing:
                failures.append(f"{module}: {len(missing)} scan flops on no chain, the first {missing[0]}")
            note(f"{module}: {len(flops)} scan flops, {len(on_chain)} on its chains")
    except (OSError, NetlistError) as error:
        failures.append(str(error))
        levels = None

    lengths = []
    if levels:
        level = levels[args.level]
        table = []
        for chain, (elements, inverted) in enumerate(level.chains):
            flops = sum(1 for kind, _, _ in elements if kind == "flop")
            lockups = [item for kind, item, _ in elements if kind == "lockup"]
            clocks = []
            for kind, _, clock in elements:
                if kind == "flop" and (not clocks or clocks[-1][0] != clock):
                    clocks.append([clock, 0])
                if kind == "flop":
                    clocks[-1][1] += 1
            spans = ", ".join(f"{count} on {clock}" for clock, count in clocks)
            note(f"chain {chain}: {flops} flops ({spans}), {len(lockups)} lockup latches"
                 f"{' (' + ', '.join(lockups) + ')' if lockups else ''}, "
                 f"scan_out is {'inverted' if inverted else 'upright'}")
            table.append(f"{chain} {flops} {inverted}\n")
            lengths.append(flops)
        write_if_changed(args.table, "".join(table))
        write_if_changed(args.physical, "".join(f"module {master} ();\nendmodule\n" for master in sorted(physical)))
        if args.expect:
            expected = [int(value) for value in args.expect.split(",")]
            if expected != lengths:
                failures.append(f"chain lengths {lengths}, expected {expected}")

    for failure in failures:
        note("FAIL " + failure)
    verdict = "FAIL" if failures else "PASS"
    note(f"scan chains {args.level}: {verdict}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
