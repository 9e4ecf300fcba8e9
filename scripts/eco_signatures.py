# Functional differences between two syntheses of one module, and the old nets that express them
#
# usage: python3 scripts/eco_signatures.py OLD.v NEW.v MODULE [--vectors N] [--seed S]
#
# Reads one module (by the start of its name, such as reg_bank) from two synthesized netlists of the flow
# (build/flow/results/.../1_2_yosys.v from the RTL before and after a change), and simulates both on the same random
# values of the module's inputs, its registers' outputs and its submodules' outputs, matched by name. It prints every register whose data
# input differs, with the terms that turn it on (new and not old) and off (old and not new), and the old module's nets
# whose values equal such a term, its complement, or the AND of two nets or their complements. A metal-only patch
# can then take those nets as they stand, since the flow keeps the synthesized net names. This is a search by random
# simulation: the patch that it suggests is proved only by the equivalence check on the patched netlist.

import glob
import gzip
import os
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def liberty_functions():
    functions = {}
    pattern = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM/*_SS_nldm_*.lib*")
    files = glob.glob(pattern)
    if not files:
        raise SystemExit(f"eco_signatures: FAIL, no Liberty files at {pattern}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


def read_module(path, prefix):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^module \\?(%s\S*)\s*\((.*?)\);(.*?)^endmodule" % re.escape(prefix), text, re.S | re.M)
    if not match:
        raise SystemExit(f"eco_signatures: FAIL, no module {prefix} in {path}")
    name, _, body = match.groups()
    inputs = []
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for port in names.split(","):
            port = port.strip().lstrip("\\")
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                inputs += [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                inputs.append(port)
    cells = []
    for master, instance, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "wire", "assign", "inout", "reg"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin] = net.strip().lstrip("\\")
        cells.append((master, instance.lstrip("\\"), connections))
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", body, re.M):
        aliases[left.lstrip("\\")] = right.lstrip("\\")
    return name, inputs, cells, aliases


BLOCK = 256
BLOCK_CHANCES = []


def random_bits(vectors):
    """Random values for one input over all vectors, in blocks of 256 vectors. Each block has a chance of a 1 drawn
    from 1/16, 1/8, 1/2, 7/8 and 15/16, shared by all inputs, and each input takes the opposite chance in a quarter of
    the blocks, so that conditions that need many inputs at 0 (an address decode) together with a few at 1 (a state)
    are met in some blocks"""
    blocks = max(1, vectors // BLOCK)
    while len(BLOCK_CHANCES) < blocks:
        BLOCK_CHANCES.append(random.choice((-4, -3, 1, 3, 4)))
    value = 0
    for chance in BLOCK_CHANCES[:blocks]:
        if random.random() < 0.25:
            chance = -chance if chance != 1 else 1
        word = random.getrandbits(BLOCK)
        for _ in range(abs(chance) - 1 if abs(chance) > 1 else 0):
            if chance < 0:
                word &= random.getrandbits(BLOCK)
            else:
                word |= random.getrandbits(BLOCK)
        value = (value << BLOCK) | word
    return value


def simulate(module, functions, values, mask):
    name, inputs, cells, aliases = module
    driver = {}
    registers = {}
    for master, instance, connections in cells:
        if master.startswith(("DFF", "SDF")):
            registers[instance] = connections
            for pin, net in connections.items():
                if pin in ("QN", "Q"):
                    driver[net] = ("register", instance, pin)
            continue
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = ("gate", master, connections, pin)
    known = {}
    compiled = {}

    def value(net):
        net = aliases.get(net, net)
        if net in known:
            return known[net]
        if re.match(r"^1'[hb]0$", net):
            return 0
        if re.match(r"^1'[hb]1$", net):
            return mask
        if net in values:
            known[net] = values[net]
            return known[net]
        source = driver.get(net)
        if source is None or source[0] == "register":
            # A register's output, or a net that a submodule drives: a free value, shared by name between the two
            key = net if source is None else f"{source[1]}/{source[2]}"
            if key not in values:
                values[key] = random_bits(len(bin(mask)) - 2)
            known[net] = values[key]
            return known[net]
        _, master, connections, pin = source
        text = functions.get(master, {}).get(pin)
        if text is None:
            raise SystemExit(f"eco_signatures: FAIL, no Liberty function for {master}/{pin}")
        code = compiled.setdefault(text, compile_function(text))
        arguments = {input_pin: value(input_net) for input_pin, input_net in connections.items()
                     if input_pin not in OUTPUT_PINS}
        known[net] = eval(code, {}, {"v": arguments}) & mask
        return known[net]

    for net in inputs:
        if net not in values:
            values[net] = random_bits(len(bin(mask)) - 2)
    data = {}
    for instance, connections in registers.items():
        if "D" in connections:
            data[instance] = value(connections["D"])
    nets = {}
    for net in list(driver):
        try:
            nets[net] = value(net)
        except KeyError:
            pass
    return data, nets


def main():
    args = sys.argv[1:]
    vectors = 4096
    seed = 1
    if "--vectors" in args:
        index = args.index("--vectors")
        vectors = int(args[index + 1])
        del args[index:index + 2]
    if "--seed" in args:
        index = args.index("--seed")
        seed = int(args[index + 1])
        del args[index:index + 2]
    if len(args) != 3:
        print("usage: python3 scripts/eco_signatures.py OLD.v NEW.v MODULE [--vectors N] [--seed S]")
        return 2
    random.seed(seed)
    functions = liberty_functions()
    mask = (1 << vectors) - 1
    old = read_module(args[0], args[2])
    new = read_module(args[1], args[2])
    values = {}
    old_data, old_nets = simulate(old, functions, values, mask)
    new_data, _ = simulate(new, functions, values, mask)
    print(f"eco_signatures: module {old[0]}, {len(old[2])} cells old, {len(new[2])} new, {vectors} random vectors")
    changed = sorted(name for name in old_data if name in new_data and old_data[name] != new_data[name])
    missing = sorted(set(old_data) ^ set(new_data))
    if missing:
        print(f"eco_signatures: registers in one netlist only: {', '.join(missing)}")
    print(f"eco_signatures: {len(changed)} registers with another data function: {', '.join(changed)}")
    by_value = {}
    for net, bits in old_nets.items():
        by_value.setdefault(bits, []).append(net)
    candidates = sorted(old_nets)
    for name in changed:
        on = new_data[name] & ~old_data[name] & mask
        off = old_data[name] & ~new_data[name] & mask
        for label, term in (("on", on), ("off", off)):
            if term == 0:
                print(f"{name}: turned {label} never")
                continue
            print(f"{name}: turned {label} in {bin(term).count('1')} of {vectors} vectors")
            for polarity, bits in (("", term), ("not ", ~term & mask)):
                for net in by_value.get(bits, []):
                    print(f"  equals {polarity}net {net}")
            # Nets and complements that cover the term, then the pairs among them whose AND equals it
            covers = []
            for net in candidates:
                bits = old_nets[net]
                if bits & term == term:
                    covers.append((net, bits))
                if ~bits & mask & term == term:
                    covers.append((f"!{net}", ~bits & mask))
            found = 0
            for i, (a_label, a_bits) in enumerate(covers):
                for b_label, b_bits in covers[i + 1:]:
                    if a_bits & b_bits == term and found < 40:
                        print(f"  equals {a_label} & {b_label}")
                        found += 1
            if found == 0:
                print("  no net or AND of two nets equals it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
