#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CHAINS = 20
LINK_CHAIN = 19
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
TRANSPARENT = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_CELL = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}                         # port -> input or output
        self.widths = {}                             # net -> (msb, lsb)
        self.instances = {}                          # name -> (cell, {pin: [bits]})
        self.loads = collections.defaultdict(list)   # bit -> [(instance, pin, index)]
        self.drivers = {}                            # bit -> (instance, pin, index)
        self.aliases = collections.defaultdict(list) # bit -> [bits that an assign drives from it]
        self.assigned = {}                           # bit -> the bit an assign takes it from

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens_of(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}") from None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    left = TOKEN.sub(" ", text).split()
    if left:
        raise NetlistError(f"{path}: text not understood near '{left[0]}'")
    return tokens


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(number, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def parse_expression(module, tokens, position):
    """Bits of an expression, most significant first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while True:
            part, position = parse_expression(module, tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
            elif tokens[position] == "}":
                return bits, position + 1
            else:
                raise NetlistError(f"module {module.name}: '{tokens[position]}' in a concatenation")
    if "'" in token:
        return constant_bits(token), position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        first = int(tokens[position + 2])
        if tokens[position + 3] == "]":
            return [f"{token}[{first}]"], position + 4
        if tokens[position + 3] == ":" and tokens[position + 5] == "]":
            last = int(tokens[position + 4])
            step = -1 if first >= last else 1
            return [f"{token}[{index}]" for index in range(first, last + step, step)], position + 6
        raise NetlistError(f"module {module.name}: select of {token} not understood")
    return module.bits(token), position + 1


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = tokens_of(path)
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                position = tokens.index(";", position) + 1
                modules[module.name] = module
                continue
            if module is None:
                raise NetlistError(f"{path}: '{token}' outside a module")
            if token == "endmodule":
                module = None
                position += 1
                continue
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if token in ("input", "output", "inout", "wire"):
                words = statement[1:]
                width = None
                if words and words[0] == "[":
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                for name in words:
                    if name == ",":
                        continue
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.directions[name] = token
            elif token == "assign":
                split = statement.index("=")
                left, _ = parse_expression(module, statement, 1)
                right, _ = parse_expression(module, statement, split + 1)
                if len(left) != len(right):
                    raise NetlistError(f"module {module.name}: assign of unequal widths")
                for target, source in zip(left, right):
                    module.aliases[source].append(target)
                    module.assigned[target] = source
            else:
                cell, name = statement[0], statement[1]
                if statement[2] != "(":
                    raise NetlistError(f"module {module.name}: statement '{' '.join(statement[:4])}' not understood")
                pins = {}
                index = 3
                while index < len(statement) and statement[index] != ")":
                    if statement[index] == ",":
                        index += 1
                        continue
                    if statement[index] != ".":
                        raise NetlistError(f"module {module.name}: instance {name} uses ordered connections")
                    pin = statement[index + 1]
                    if statement[index + 3] == ")":
                        pins[pin] = []
                        index += 4
                    else:
                        bits, index = parse_expression(module, statement, index + 3)
                        pins[pin] = bits
                        index += 1
                module.instances[name] = (cell, pins)
        if module is not None:
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def index_loads(modules):
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    output = child.directions.get(pin) == "output"
                else:
                    output = pin in CELL_OUTPUTS
                for index, bit in enumerate(bits):
                    if output:
                        module.drivers[bit] = (name, pin, index)
                    else:
                        module.loads[bit].append((name, pin, index))


# CHAINS
def output_bit(module, name, pin):
    bits = module.instances[name][1].get(pin) or []
    return bits[0] if bits else None


def next_element(modules, top, context, bit):
    """Scan flop inputs and top-level scan outputs reached from a net bit through buffers,
    inverters, assigns and hierarchy. Each result is (context, instance, inverted) or
    (None, port bit, inverted)."""
    found = []
    queue = collections.deque([(tuple(context), bit, False)])
    seen = set()
    while queue:
        context, bit, inverted = queue.popleft()
        if (context, bit) in seen:
            continue
        seen.add((context, bit))
        module = modules[context[-1][0]] if context else modules[top]

        for alias in module.aliases.get(bit, []):
            queue.append((context, alias, inverted))

        port = bit.split("[")[0]
        if module.directions.get(port) == "output":
            if context:
                # Leave the child through the parent's connection of this port bit.
                parent_context = context[:-1]
                parent = modules[parent_context[-1][0]] if parent_context else modules[top]
                instance = context[-1][1]
                child_bits = module.bits(port)
                parent_bits = parent.instances[instance][1].get(port) or []
                position = child_bits.index(bit)
                if position < len(parent_bits):
                    queue.append((parent_context, parent_bits[position], inverted))
            elif port == "scan_out":
                found.append((None, bit, inverted))

        for name, pin, index in module.loads.get(bit, []):
            cell, pins = module.instances[name]
            if cell in modules:
                child = modules[cell]
                child_bit = child.bits(pin)[index]
                queue.append((context + ((cell, name),), child_bit, inverted))
            elif pin == "SI":
                found.append((context, name, inverted))
            elif TRANSPARENT.match(cell) and pin == "A":
                target = output_bit(module, name, "Y")
                if target:
                    queue.append((context, target, inverted ^ bool(INVERTING.match(cell))))
    return found


def clock_root(modules, top, context, bit, roots):
    """The top-level port that clocks a pin, through buffers, clock gates and hierarchy."""
    key = (context, bit)
    if key in roots:
        return roots[key]
    while True:
        module = modules[context[-1][0]] if context else modules[top]
        if bit in module.assigned:
            bit = module.assigned[bit]
            continue
        port = bit.split("[")[0]
        if module.directions.get(port) == "input":
            if not context:
                break
            parent_context = context[:-1]
            parent = modules[parent_context[-1][0]] if parent_context else modules[top]
            position = module.bits(port).index(bit)
            bit = parent.instances[context[-1][1]][1][port][position]
            context = parent_context
            continue
        driver = module.drivers.get(bit)
        if driver is None:
            bit = f"undriven net {bit}"
            break
        name, pin, index = driver
        cell, pins = module.instances[name]
        if cell in modules:
            bit = modules[cell].bits(pin)[index]
            context = context + ((cell, name),)
        elif TRANSPARENT.match(cell):
            bit = pins["A"][0]
        elif cell.startswith("ICG"):
            bit = pins["CLK"][0]
        else:
            bit = f"{cell} {name}"
            break
    roots[key] = bit
    return bit


def trace_chain(modules, top, chain, roots):
    start = f"scan_in[{chain}]"
    context = ()
    bit = start
    element = start
    length = 0
    inverted = False
    visited = set()
    clocks = set()
    while True:
        found = next_element(modules, top, context, bit)
        if not found:
            if length == 0:
                return None, f"{start} reaches no scan flop or scan_out"
            return None, f"ends after {length} flops, at {element}, without reaching a scan flop or scan_out"
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            return None, f"branches after {length} flops to {names}"
        context, element, path_inverted = found[0]
        inverted ^= path_inverted
        if context is None:
            if element != f"scan_out[{chain}]":
                return None, f"reaches {element} after {length} flops"
            expected = "clk_link" if chain == LINK_CHAIN else "clk_core"
            if clocks != {expected}:
                return None, f"{length} flops clocked by {', '.join(sorted(clocks))}, expected {expected} alone"
            return (length, inverted, expected), None
        key = (context, element)
        if key in visited:
            return None, f"loops at {element}"
        visited.add(key)
        module = modules[context[-1][0]] if context else modules[top]
        cell, pins = module.instances[element]
        length += 1
        clocks.add(clock_root(modules, top, context, (pins.get("CLK") or ["no clock"])[0], roots))
        if pins.get("QN"):
            bit = pins["QN"][0]
            inverted = not inverted
        elif pins.get("Q"):
            bit = pins["Q"][0]
        else:
            return None, f"scan flop {element} ({cell}) has no connected output"


def scan_cells(modules, name, counts, spares=False):
    """Scan flops under a module, its children's included: the functional ones, or the spare cells."""
    key = (name, spares)
    if key not in counts:
        total = 0
        for instance, (cell, _) in modules[name].instances.items():
            if cell in modules:
                total += scan_cells(modules, cell, counts, spares)
            elif SCAN_CELL.match(cell) and instance.lstrip("\\").startswith("spare_") == spares:
                total += 1
        counts[key] = total
    return counts[key]


def trace(args):
    try:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {', '.join(args.netlist)}")
        top = modules[args.top]
        for port in ("scan_in", "scan_out"):
            if len(top.bits(port)) != CHAINS:
                raise NetlistError(f"{args.top} has {len(top.bits(port))} {port} bits, expected {CHAINS}")
        index_loads(modules)
    except (NetlistError, ValueError, IndexError) as error:
        print(f"SCAN_TRACE FAIL: {error}")
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.write("00000000\n" * CHAINS)
        return 1

    broken = 0
    flops = 0
    lines = []
    roots = {}
    for chain in range(CHAINS):
        result, problem = trace_chain(modules, args.top, chain, roots)
        if result is None:
            broken += 1
            lines.append("00000000")
            print(f"chain {chain:2d}: FAIL {problem}")
            continue
        length, inverted, clock = result
        flops += length
        lines.append(f"{(int(inverted) << 31) | length:08x}")
        print(f"chain {chain:2d}: {length} flops on {clock}{', inverted' if inverted else ''}")

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")

    # A scan flop that no chain passes through is never tested. Spare flops stay out of the chains.
    counts = {}
    placed = scan_cells(modules, args.top, counts)
    spares = scan_cells(modules, args.top, counts, spares=True)
    unchained = ""
    if placed != flops:
        unchained = f", {placed - flops} of {placed} scan flops on no traced chain"
    verdict = "FAIL" if broken or unchained else "PASS"
    print(f"SCAN_TRACE {verdict}: {CHAINS - broken} of {CHAINS} chains reach their scan_out, {flops} scan flops"
          f"{unchained}, {spares} spare flops outside the chains")
    return 1 if verdict == "FAIL" else 0


# CLIP REGISTERS
def listed_registers(path, functions):
    """Instances of a spare list's rows whose function is one of functions, in the order of functions."""
    found = {}
    try:
        with open(path, encoding="utf-8") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}") from None
    rows = [line.split("\t") for line in lines if line.strip() and not line.startswith("#")]
    if not rows or rows[0][:3] != ["instance", "cell", "function"]:
        raise NetlistError(f"{path} has no header line 'instance cell function ...'")
    for fields in rows[1:]:
        if len(fields) < 3:
            raise NetlistError(f"{path}: line not understood: {' '.join(fields)}")
        instance, _, function = (field.strip() for field in fields[:3])
        if function in functions:
            if function in found:
                raise NetlistError(f"{path}: {function} is listed for {found[function]} and {instance}")
            found[function] = instance
    missing = [function for function in functions if function not in found]
    if missing:
        raise NetlistError(f"{path} lists no spare for {', '.join(missing)}")
    return [(function, found[function]) for function in functions]


def instance_paths(modules, name, target):
    """Hierarchical paths of every instance of module target under module name."""
    paths = []
    for instance, (cell, _) in modules[name].instances.items():
        if cell == target:
            paths.append([instance])
        elif cell in modules:
            paths += [[instance] + path for path in instance_paths(modules, cell, target)]
    return paths


def reference(parts):
    """A hierarchical reference; an escaped name keeps the space that ends it."""
    return ".".join(part if not part.startswith("\\") else part + " " for part in parts)


def clip(args):
    try:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {', '.join(args.netlist)}")
        registers = listed_registers(args.list, args.function)
        holders = set()
        for function, instance in registers:
            owners = [module for module in modules.values()
                      if instance in module.instances or f"\\{instance}" in module.instances]
            if len(owners) != 1:
                raise NetlistError(f"{instance} ({function}) is in {len(owners)} modules of the netlists")
            module = owners[0]
            cell, pins = module.instances.get(instance) or module.instances[f"\\{instance}"]
            if not SCAN_CELL.match(cell) or not pins.get("QN"):
                raise NetlistError(f"{instance} ({function}) is {cell}, with QN {'connected' if pins.get('QN') else 'open'}")
            holders.add(module.name)
            print(f"{function}: {module.name} {instance} ({cell}), D {pins.get('D', ['open'])[0]}, "
                  f"SE {pins.get('SE', ['open'])[0]}, SI {pins.get('SI', ['open'])[0]}, QN {pins['QN'][0]}")
        if len(holders) != 1:
            raise NetlistError(f"the registers sit in modules {', '.join(sorted(holders))}, not in one")
        holder = holders.pop()
        paths = [[]] if holder == args.top else instance_paths(modules, args.top, holder)
        if not paths:
            raise NetlistError(f"{args.top} holds no instance of {holder}")
    except (NetlistError, ValueError, IndexError) as error:
        print(f"CLIP_SCAN FAIL: {error}")
        return 1

    watched = [(path, function, instance) for path in sorted(paths) for function, instance in registers]
    lines = [f"// Generated by scripts/scan_shift.py clip from {args.list}; do not edit.",
             f"localparam int CLIP_REGISTERS = {len(watched)};",
             "logic [CLIP_REGISTERS-1:0] clip_qn;"]
    for index, (path, function, instance) in enumerate(watched):
        lines.append(f"assign clip_qn[{index}] = {reference(args.scope.split('.') + path + [instance])}.QN;")
    lines.append("function automatic string clip_name(int index);")
    lines.append("  case (index)")
    for index, (path, function, instance) in enumerate(watched):
        where = "/".join(part.lstrip("\\") for part in path + [instance])
        lines.append(f'    {index}: return "{where} ({function})";')
    lines += ['    default: return "none";', "  endcase", "endfunction"]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"CLIP_SCAN PASS: {len(registers)} clip registers in {holder}, {len(watched)} watched in "
          f"{len(paths)} instance{'s' if len(paths) != 1 else ''}, list {args.output}")
    return 0


def judge(args):
    results = {}
    for tag, path in (("SCAN_TRACE", args.trace_log), ("SCAN_SHIFT", args.shift_log)):
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                lines = [line.strip() for line in handle if line.startswith(tag + " ")]
        except OSError as error:
            print(f"SCAN FAIL: cannot read {path}: {error}")
            return 1
        if not lines:
            print(f"SCAN FAIL: {path} has no {tag} result (the run did not finish)")
            return 1
        results[tag] = lines[-1]
        print(lines[-1])
    passed = all(line.split()[1].rstrip(":") == "PASS" for line in results.values())
    with open(args.shift_log, encoding="utf-8", errors="replace") as handle:
        if passed and "exit 0" not in (line.strip() for line in handle):
            print(f"SCAN FAIL: the simulation in {args.shift_log} exited non-zero")
            return 1
    print(f"SCAN {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="scan chains of the block's netlists")
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace", help="chain lengths from the netlists, for the shift bench")
    tracer.add_argument("--netlist", action="append", required=True)
    tracer.add_argument("--top", default="heather_tdi")
    tracer.add_argument("--output", required=True, help="chain table for the bench ($readmemh)")
    judgement = commands.add_parser("judge", help="verdict from the trace and the shift simulation")
    judgement.add_argument("trace_log")
    judgement.add_argument("shift_log")
    watch = commands.add_parser("clip", help="names of the clip registers for the clip bench (an include file)")
    watch.add_argument("--netlist", action="append", required=True)
    watch.add_argument("--top", default="heather_tdi")
    watch.add_argument("--list", required=True, help="spare cells that the ECO uses, with their function")
    watch.add_argument("--function", action="append", required=True, help="register name of a clip register")
    watch.add_argument("--scope", required=True, help="hierarchical name of the top in the bench")
    watch.add_argument("--output", required=True)
    args = parser.parse_args()
    return {"trace": trace, "judge": judge, "clip": clip}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
