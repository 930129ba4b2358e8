#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch_netlist as nl

WIDTH = 2048
RARE = WIDTH // 64
ROUNDS = 8
SCAN_PORTS = [r"scan_out\[\d+\]"]


def log(text):
    print(f"eco_patch_diff: {text}", flush=True)


def natural(key):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", key)]


class Design:
    def __init__(self, netlist, functions, seed, extra=()):
        self.netlist = netlist
        self.functions = functions
        self.simulator = nl.Simulator(netlist, functions, WIDTH, seed, extra)
        self.values = self.simulator.run()
        self.roots = {}
        self.supports = {}

    def is_buffer(self, name):
        cell = self.netlist.cell(name)
        if cell.kind != "comb" or len(cell.functions) != 1 or len(cell.inputs()) != 1:
            return False
        return next(iter(self.functions[nl.base_master(self.netlist.masters[name])].values())).code == cell.inputs()[0]

    def root(self, net):
        if net in self.roots:
            return self.roots[net]
        path = []
        current = net
        while True:
            driver = self.netlist.driver.get(current)
            if driver is None or not self.is_buffer(driver[0]):
                break
            path.append(current)
            current = self.netlist.insts[driver[0]][self.netlist.cell(driver[0]).inputs()[0]]
        for item in path + [net]:
            self.roots[item] = current
        return current

    def comb_driver(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        return driver[0] if self.netlist.cell(driver[0]).kind == "comb" else None

    def tree_loads(self, net):
        """Loads of a net and of the buffers below it, buffers left out."""
        loads = []
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in self.netlist.loads.get(current, ()):
                if name != "$port" and self.is_buffer(name):
                    stack.append(self.netlist.insts[name][self.netlist.cell(name).outputs()[0]])
                else:
                    loads.append((name, pin))
        return loads

    def source_key(self, net):
        if net in ("1'b0", "1'b1"):
            return None
        driver = self.netlist.driver.get(net)
        if driver is None:
            return f"port:{self.netlist.input_nets[net]}" if net in self.netlist.input_nets else f"open:{net}"
        name, pin = driver
        cell = self.netlist.cell(name)
        if cell.kind in ("ff", "scan_ff"):
            return f"reg:{nl.register_key(name)}"
        if cell.kind == "macro":
            return f"macro:{name}/{pin}"
        if cell.kind == "tie":
            return None
        return f"other:{name}/{pin}"

    def support(self, net):
        """Source names a net depends on, to tell rare functions apart."""
        if net in self.supports:
            return self.supports[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.supports:
                continue
            name = self.comb_driver(current)
            if name is None:
                key = self.source_key(current)
                self.supports[current] = frozenset([key]) if key else frozenset()
                continue
            pins = self.netlist.insts[name]
            inputs = [pins[pin] for pin in self.netlist.cell(name).inputs() if pin in pins]
            if expanded:
                self.supports[current] = frozenset().union(*(self.supports[i] for i in inputs))
            else:
                stack.append((current, True))
                stack += [(i, False) for i in inputs if i not in self.supports]
        return self.supports[net]

    def evaluate(self, name):
        pins = self.netlist.insts[name]
        master = nl.base_master(self.netlist.masters[name])
        cell = self.netlist.cells[master]
        arguments = [self.values.get(pins.get(pin), 0) for pin in cell.inputs()]
        return {pins[pin]: function.evaluate(self.simulator.mask, *arguments)
                for pin, function in self.functions[master].items() if pin in pins}


def blif_name(text):
    return re.sub(r"[^A-Za-z0-9_.\[\]$:/]", "_", text)


def cone_blif(design, outputs, inputs):
    """The logic of a design between its sources and some nets, as BLIF; sources are named as in
    every design (reg:, port:, macro:), so that two such files can be compared by name."""
    netlist = design.netlist
    lines = []
    names = {}
    seen = set()
    stack = list(outputs.values())
    counter = itertools.count()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        name = design.comb_driver(net)
        if name is None:
            key = design.source_key(net)
            if key is None:
                driver = netlist.driver.get(net)
                value = 0
                if driver is not None:
                    value = design.values.get(net, 0) & 1
                names[net] = f"const{next(counter)}"
                lines.append(f".names {names[net]}" + ("\n1" if value else ""))
                continue
            inputs.add(blif_name(key))
            driver = netlist.driver.get(net)
            if driver is not None and driver[1].startswith("QN"):
                names[net] = f"w{next(counter)}"
                lines.append(f".names {blif_name(key)} {names[net]}\n0 1")
            else:
                names[net] = blif_name(key)
            continue
        pins = netlist.insts[name]
        cell = netlist.cell(name)
        for pin in cell.inputs():
            if pin in pins:
                stack.append(pins[pin])
        for pin in cell.outputs():
            if pin in pins:
                names[pins[pin]] = f"w{next(counter)}"
    gates = set()
    for net in seen:
        name = design.comb_driver(net)
        if name is None or name in gates:
            continue
        gates.add(name)
        pins = netlist.insts[name]
        cell = netlist.cell(name)
        master = nl.base_master(netlist.masters[name])
        ins = [pins[pin] for pin in cell.inputs()]
        for pin, function in design.functions[master].items():
            if pin not in pins:
                continue
            table = function.table()
            rows = []
            for row in range(1 << len(ins)):
                if table >> row & 1:
                    rows.append("".join(str(row >> i & 1) for i in range(len(ins))) + " 1")
            header = " ".join([names[i] for i in ins] + [names[pins[pin]]])
            lines.append(f".names {header}" + ("\n" + "\n".join(rows) if rows else ""))
    for output, net in outputs.items():
        lines.append(f".names {names[net]} next:{blif_name(output)}\n1 1")
    return lines


def prove(new, db, points, folder):
    """Formal comparison of the revision's and the model's logic at compared points: the names of
    those that differ, or None when ABC gives no verdict."""
    inputs = set()
    gold = cone_blif(new, {key: nets[0] for key, nets in points.items()}, inputs)
    gate = cone_blif(db, {key: nets[1] for key, nets in points.items()}, inputs)
    os.makedirs(folder, exist_ok=True)
    for side, lines in (("gold", gold), ("gate", gate)):
        with open(os.path.join(folder, f"{side}.blif"), "w") as handle:
            handle.write(".model cone\n.inputs " + " ".join(sorted(inputs)) + "\n")
            handle.write(".outputs " + " ".join(f"next:{blif_name(key)}" for key in points) + "\n")
            handle.write("\n".join(lines) + "\n.end\n")
    result = subprocess.run(["yosys-abc", "-c", f"cec -C 100000 {folder}/gold.blif {folder}/gate.blif"],
                            capture_output=True, text=True, timeout=3600)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return []
    failed = re.findall(r"Verification failed for at least \d+ outputs:\s+(\S+)", text)
    found = re.search(r"Input pattern:\s*(.*)", text)
    if not failed or not found:
        return None
    by_name = {f"next:{blif_name(key)}": key for key in points}
    by_input = {blif_name(name): name for name in inputs}
    pattern = {}
    for item in found.group(1).split():
        name, _, value = item.rpartition("=")
        pattern[by_input.get(name, name)] = int(value)
    return [(by_name.get(failed[0], failed[0]), pattern)]


def rebuild(netlist):
    netlist.driver = {}
    netlist.loads = {}
    for name, pins in netlist.insts.items():
        cell = netlist.cell(name)
        for pin, net in pins.items():
            if cell.pins[pin] == "output":
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    for bit, (direction, net) in netlist.port_bits.items():
        if direction == "output":
            netlist.loads.setdefault(net, []).append(("$port", bit))


def align_registers(revision, db):
    """Registers without a name of their own (_123_) are numbered anew by each synthesis: the
    revision's take the database's name when exactly one unmatched register there has the same
    next-state function."""
    renamed = {}
    for attempt in range(4):
        new_sinks = nl.sinks(revision.netlist, [])
        db_sinks = nl.sinks(db.netlist, [])
        new_only = [k for k in new_sinks if k.startswith("reg:") and k not in db_sinks]
        db_only = [k for k in db_sinks if k.startswith("reg:") and k not in new_sinks]
        by_value = {}
        for key in db_only:
            by_value.setdefault(db.values.get(db_sinks[key][2]), []).append(key)
        found = {}
        for key in new_only:
            value = revision.values.get(new_sinks[key][2])
            matches = by_value.get(value, [])
            if value is not None and len(matches) == 1:
                found.setdefault(matches[0], []).append(key)
        pairs = [(keys[0], db_key) for db_key, keys in found.items() if len(keys) == 1]
        if not pairs:
            break
        netlist = revision.netlist
        for new_key, db_key in pairs:
            old_name = new_sinks[new_key][0]
            new_name = db_sinks[db_key][0]
            if new_name in netlist.insts:
                # a gate of the revision may carry the number that the register has in the database
                netlist.insts[new_name + "$revision"] = netlist.insts.pop(new_name)
                netlist.masters[new_name + "$revision"] = netlist.masters.pop(new_name)
            netlist.insts[new_name] = netlist.insts.pop(old_name)
            netlist.masters[new_name] = netlist.masters.pop(old_name)
            renamed[old_name] = new_name
        rebuild(netlist)
        revision.values = revision.simulator.run()
        revision.roots = {}
        revision.supports = {}
    for old_name, new_name in sorted(renamed.items()):
        log(f"register {old_name} of the revision is {new_name} of the database")
    return renamed


class Patcher:
    """Edits a model of the database's netlist, kept simulated, until every compared point computes
    what the revision computes."""

    def __init__(self, new, db, prefix, work, failures):
        self.work = work
        self.failures = failures
        self.stubborn = False
        self.new = new
        self.db = db
        self.prefix = prefix
        self.mask = new.simulator.mask
        self.counter = itertools.count()
        self.new_insts = {}
        self.new_nets = []
        self.rewires = {}
        self.lost = set()
        self.hints = []
        self.new_flops = {}
        self.copies = {}
        self.exact_copies = {}
        self.matches = {}
        self.permutations = {}
        self.dirty = set()
        self.created = set()
        self.clock = self.clock_nets(db)
        self.index = {}
        for net, value in db.values.items():
            self.index_add(net, value)
        self.stats = {"cover groups": 0, "cover gates": 0, "copied cones": 0, "matched": 0}

    @staticmethod
    def clock_nets(design):
        netlist = design.netlist
        start = [net for bit, (direction, net) in netlist.port_bits.items() if direction == "input" and
                 any(load[1] in ("CLK", "clk") for load in netlist.loads.get(net, ()))]
        start += [pins["GCLK"] for name, pins in netlist.insts.items() if netlist.cell(name).kind == "icg" and "GCLK" in pins]
        seen = set()
        stack = list(start)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in netlist.loads.get(net, ()):
                if name != "$port" and netlist.cell(name).kind in ("comb", "icg"):
                    stack += [netlist.insts[name][p] for p in netlist.cell(name).outputs() if p in netlist.insts[name]]
        return seen

    # index of the model's nets by function
    def index_add(self, net, value):
        if net in self.clock or value is None:
            return
        if self.db.netlist.driver.get(net) is None and net not in self.db.netlist.input_nets \
                and net not in ("1'b0", "1'b1"):
            return
        self.index.setdefault(value, set()).add(net)

    def index_remove(self, net, value):
        entries = self.index.get(value)
        if entries is not None:
            entries.discard(net)

    def match(self, net):
        """A net of the model with the function of a revision net."""
        value = self.new.values.get(net)
        if value is None:
            return None
        cached = self.matches.get(net)
        if cached is not None and self.db.values.get(cached) == value:
            return cached
        candidates = self.index.get(value)
        if not candidates:
            return None
        count = bin(value).count("1")
        if RARE <= count <= self.new.simulator.width - RARE:
            usable = list(candidates)
        else:
            support = self.new.support(net)
            usable = [c for c in candidates if self.db.support(c) == support]
        if not usable:
            return None

        def rank(candidate):
            driver = self.db.netlist.driver.get(candidate)
            buffered = driver is not None and self.db.is_buffer(driver[0])
            return (buffered, len(self.db.netlist.loads.get(candidate, ())), candidate)
        self.matches[net] = min(usable, key=rank)
        return self.matches[net]

    # edits of the model
    def fresh_net(self):
        name = f"{self.prefix}net{next(self.counter)}"
        self.new_nets.append(name)
        return name

    def add_cell(self, master, inputs, name=None):
        netlist = self.db.netlist
        cell = netlist.cells[nl.base_master(master)]
        name = name or f"{self.prefix}{next(self.counter)}"
        pins = dict(inputs)
        for pin in cell.outputs():
            if pin not in pins:
                pins[pin] = self.fresh_net()
        self.new_insts[name] = (master, pins)
        netlist.insts[name] = pins
        netlist.masters[name] = master
        for pin, net in pins.items():
            if cell.pins[pin] == "output":
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
        if cell.kind == "comb":
            for net, value in self.db.evaluate(name).items():
                self.db.values[net] = value
                self.index_add(net, value)
                self.created.add(net)
        elif cell.kind == "scan_ff":
            self.db.values[pins["QN"]] = self.db.simulator.source_value(pins["QN"])
            self.index_add(pins["QN"], self.db.values[pins["QN"]])
        self.db.supports = {}
        return pins

    def move(self, name, pin, net):
        netlist = self.db.netlist
        old = netlist.insts[name].get(pin)
        if old == net:
            return
        if name not in self.new_insts:
            self.rewires[(name, pin)] = net
        netlist.insts[name][pin] = net
        if old is not None:
            self.lost.add(old)
            netlist.loads[old] = [load for load in netlist.loads.get(old, ()) if load != (name, pin)]
        netlist.loads.setdefault(net, []).append((name, pin))
        self.dirty.add(name)

    def propagate(self):
        """New values for the gates downstream of moved pins."""
        netlist = self.db.netlist
        affected = set()
        stack = [name for name in self.dirty if netlist.cell(name).kind == "comb"]
        self.dirty = set()
        while stack:
            name = stack.pop()
            if name in affected:
                continue
            affected.add(name)
            for pin in netlist.cell(name).outputs():
                for load, load_pin in netlist.loads.get(netlist.insts[name].get(pin), ()):
                    if load != "$port" and netlist.cell(load).kind == "comb":
                        stack.append(load)
        pending = {}
        for name in affected:
            pins = netlist.insts[name]
            count = 0
            for pin in netlist.cell(name).inputs():
                driver = netlist.driver.get(pins.get(pin))
                if driver is not None and driver[0] in affected:
                    count += 1
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        while ready:
            name = ready.pop()
            for net, value in self.db.evaluate(name).items():
                self.index_remove(net, self.db.values.get(net))
                self.db.values[net] = value
                self.index_add(net, value)
                for load, load_pin in netlist.loads.get(net, ()):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        self.db.roots = {}
        self.db.supports = {}

    # copies of revision cones
    def copy(self, net, exact=False):
        """A model net with the function of a revision net, copying the revision's gates as needed.
        An exact copy reuses no gate of the model, only its registers, ports and macros."""
        net = self.new.root(net)
        copies = self.exact_copies if exact else self.copies
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            known = copies.get(current)
            if known is not None and self.db.values.get(known) == self.new.values.get(current):
                continue
            if exact:
                matched = None
                if self.new.comb_driver(current) is None:
                    support = self.new.support(current)
                    matched = next((c for c in sorted(self.index.get(self.new.values.get(current), ()))
                                    if self.db.support(c) == support), None)
            else:
                matched = self.match(current)
            if matched is not None:
                copies[current] = matched
                continue
            driver = self.new.netlist.driver.get(current)
            if driver is None:
                raise ValueError(f"revision net {current} has no driver and no counterpart")
            name = driver[0]
            cell = self.new.netlist.cell(name)
            if cell.kind in ("ff", "scan_ff"):
                key = f"reg:{nl.register_key(name)}"
                if key not in self.new_flops:
                    raise ValueError(f"register {name} of the revision has no counterpart")
                copies[current] = self.new_flops[key]["QN"]
                continue
            if cell.kind != "comb":
                raise ValueError(f"revision net {current} is driven by {cell.name}, which is not copied")
            pins = self.new.netlist.insts[name]
            inputs = {pin: self.new.root(pins[pin]) for pin in cell.inputs() if pin in pins}
            if not expanded:
                stack.append((current, True))
                stack += [(i, False) for i in inputs.values()]
                continue
            created = self.add_cell(self.new.netlist.masters[name],
                                    {pin: copies[i] for pin, i in inputs.items()})
            self.stats["copied cones"] += 1
            for pin in cell.outputs():
                if pin in pins:
                    copies[self.new.root(pins[pin])] = created[pin]
                    copies[pins[pin]] = created[pin]
        return copies[net]

    def copy_cost(self, net, limit):
        seen = set()
        count = 0
        stack = [self.new.root(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            known = self.copies.get(current)
            if known is not None and self.db.values.get(known) == self.new.values.get(current):
                continue
            if self.match(current) is not None:
                continue
            name = self.new.comb_driver(current)
            if name is None:
                driver = self.new.netlist.driver.get(current)
                if driver is not None and f"reg:{nl.register_key(driver[0])}" in self.new_flops:
                    continue
                return None
            count += 1
            if count > limit:
                return None
            pins = self.new.netlist.insts[name]
            stack += [self.new.root(pins[p]) for p in self.new.netlist.cell(name).inputs() if p in pins]
        return count

    # one shared signal z and a gate per net: t = o | z where the revision only adds ones (a
    # saturation, a new status bit), t = o & z where it only takes them away
    def pool(self, items, limit, new_depth=5, db_depth=3):
        entries = {}

        def add(value, cost, plan):
            if value is None:
                return
            if value not in entries or entries[value][0] > cost:
                entries[value] = (cost, plan)
        for consumers, n, d in items:
            seen = set()
            frontier = [n]
            for depth in range(new_depth):
                following = []
                for net in frontier:
                    name = self.new.comb_driver(net)
                    if name is None:
                        continue
                    pins = self.new.netlist.insts[name]
                    for pin in self.new.netlist.cell(name).inputs():
                        child = self.new.root(pins[pin])
                        if child in seen:
                            continue
                        seen.add(child)
                        following.append(child)
                        cost = self.copy_cost(child, limit)
                        if cost is not None:
                            add(self.new.values.get(child), cost, ("new", child))
                frontier = following
            seen = set()
            frontier = [d]
            add(self.db.values.get(d), 0, ("db", d))
            for depth in range(db_depth):
                following = []
                for net in frontier:
                    name = self.db.comb_driver(net)
                    if name is None:
                        continue
                    pins = self.db.netlist.insts[name]
                    for pin in self.db.netlist.cell(name).inputs():
                        child = self.db.root(pins[pin])
                        if child in seen or child in self.clock:
                            continue
                        seen.add(child)
                        following.append(child)
                        add(self.db.values.get(child), 0, ("db", child))
                frontier = following
        for net in self.created:
            add(self.db.values.get(net), 0, ("db", net))
        result = [(value, cost, plan) for value, (cost, plan) in entries.items()]
        result += [(value ^ self.mask, cost + 1, ("inv", plan)) for value, cost, plan in result]
        return result

    def between(self, low, high, pool, limit):
        """The cheapest signal z with low <= z <= high, from one, two or three pool signals."""
        mask = self.mask
        best = (limit, None)
        for value, cost, plan in pool:
            if cost < best[0] and value & low == low and value & ~high & mask == 0:
                best = (cost, plan)
        above = sorted((e for e in pool if e[0] & low == low and e[1] + 1 < best[0]), key=lambda e: e[1])[:150]
        below = sorted((e for e in pool if e[0] & ~high & mask == 0 and e[0] & low and e[1] + 1 < best[0]),
                       key=lambda e: e[1])[:150]
        for i, a in enumerate(above):
            for b in above[i + 1:]:
                cost = a[1] + b[1] + 1
                if cost >= best[0]:
                    break
                if a[0] & b[0] & ~high & mask == 0:
                    best = (cost, ("gate", "AND2x2_ASAP7_75t_R", [a[2], b[2]]))
        for i, a in enumerate(below):
            for b in below[i + 1:]:
                cost = a[1] + b[1] + 1
                if cost >= best[0]:
                    break
                if (a[0] | b[0]) & low == low:
                    best = (cost, ("gate", "OR2x2_ASAP7_75t_R", [a[2], b[2]]))
        for trio, master, inside in ((above[:60], "AND3x1_ASAP7_75t_R", True), (below[:60], "OR3x1_ASAP7_75t_R", False)):
            for i, a in enumerate(trio):
                for j in range(i + 1, len(trio)):
                    b = trio[j]
                    if a[1] + b[1] + 1 >= best[0]:
                        break
                    for c in trio[j + 1:]:
                        cost = a[1] + b[1] + c[1] + 1
                        if cost >= best[0]:
                            break
                        if inside and a[0] & b[0] & c[0] & ~high & mask == 0 or \
                                not inside and (a[0] | b[0] | c[0]) & low == low:
                            best = (cost, ("gate", master, [a[2], b[2], c[2]]))
        if best[1] is not None:
            return best
        quad = above[:40]
        for i, a in enumerate(quad):
            for j in range(i + 1, len(quad)):
                b = quad[j]
                ab = a[0] & b[0]
                for k in range(j + 1, len(quad)):
                    c = quad[k]
                    abc = ab & c[0]
                    if a[1] + b[1] + c[1] + 1 >= best[0]:
                        break
                    for d in quad[k + 1:]:
                        cost = a[1] + b[1] + c[1] + d[1] + 1
                        if cost >= best[0]:
                            break
                        if abc & d[0] & ~high & mask == 0:
                            best = (cost, ("gate", "AND4x1_ASAP7_75t_R", [a[2], b[2], c[2], d[2]]))
        if best[1] is not None:
            return best
        # an AND of up to five signals above low, each taken for the most patterns above high it clears
        chosen = []
        current = mask
        candidates = [e for e in pool if e[0] & low == low]
        while current & ~high & mask and len(chosen) < 5 and candidates:
            pick = max(candidates, key=lambda e: (bin(current & ~high & ~e[0] & mask).count("1"), -e[1]))
            if not current & ~high & ~pick[0] & mask:
                break
            chosen.append(pick)
            current &= pick[0]
        cost = sum(e[1] for e in chosen) + 1
        if len(chosen) >= 2 and current & ~high & mask == 0 and cost < best[0]:
            best = (cost, ("gate", f"AND{len(chosen)}x{2 if len(chosen) == 2 else 1}_ASAP7_75t_R",
                           [e[2] for e in chosen]))
            return best
        # two terms, each a signal or an AND of two, whose union covers low
        touching = sorted((e for e in pool if e[0] & low and e[1] + 1 < best[0]), key=lambda e: e[1])[:300]
        terms = [(v, c, p, 1) for v, c, p in touching if v & ~high & mask == 0]
        for i, a in enumerate(touching):
            for b in touching[i + 1:]:
                value = a[0] & b[0]
                if value & low and value & ~high & mask == 0 and a[1] + b[1] + 1 < best[0]:
                    terms.append((value, a[1] + b[1], (a[2], b[2]), 2))
        terms.sort(key=lambda term: term[1])
        terms = terms[:2000]
        for i, first in enumerate(terms):
            rest = low & ~first[0]
            for second in terms[i + 1:]:
                cost = first[1] + second[1] + 1
                if cost >= best[0]:
                    break
                if second[0] & rest == rest:
                    if first[3] == 1 and second[3] == 1:
                        plan = ("gate", "OR2x2_ASAP7_75t_R", [first[2], second[2]])
                    elif first[3] == 2 and second[3] == 2:
                        plan = ("gate", "AO22x1_ASAP7_75t_R", list(first[2]) + list(second[2]))
                    else:
                        product, single = (first, second) if first[3] == 2 else (second, first)
                        plan = ("gate", "AO21x1_ASAP7_75t_R", list(product[2]) + [single[2]])
                    best = (cost, plan)
                    break
        return best

    def realize(self, plan):
        if plan[0] == "db":
            return plan[1]
        if plan[0] == "new":
            return self.copy(plan[1])
        if plan[0] == "inv":
            return self.add_cell("INVx1_ASAP7_75t_R", {"A": self.realize(plan[1])})["Y"]
        names = {"AO21x1_ASAP7_75t_R": ["A1", "A2", "B"], "AO22x1_ASAP7_75t_R": ["A1", "A2", "B1", "B2"]}.get(
            plan[1], ["A", "B", "C", "D", "E"])
        inputs = {names[i]: self.realize(part) for i, part in enumerate(plan[2])}
        return self.add_cell(plan[1], inputs)["Y"]

    def cover(self, items, changed_sinks):
        """items: (consumer pins, revision net, model net). Returns True once they are patched."""
        mask = self.mask
        live = []
        for consumers, n, d in items:
            t = self.new.values[n]
            o = self.db.values.get(d)
            if o is None or d in self.clock:
                return False
            if t != o:
                live.append((consumers, n, d, t, o))
        if not live:
            return True
        if all(o & ~t & mask == 0 for consumers, n, d, t, o in live):
            kind = "OR2x2_ASAP7_75t_R"
            low = high = 0
            high = mask
            for consumers, n, d, t, o in live:
                low |= t & ~o & mask
                high &= t
        elif all(t & ~o & mask == 0 for consumers, n, d, t, o in live):
            kind = "AND2x2_ASAP7_75t_R"
            low = 0
            high = mask
            for consumers, n, d, t, o in live:
                low |= t
                high &= ~(o & ~t) & mask
        else:
            return False
        if low & ~high & mask:
            return False
        single = sum(self.copy_cost(n, 400) or 400 for consumers, n, d, t, o in live)
        items = [(c, n, d) for c, n, d, t, o in live]
        cost, plan = self.between(low, high, self.pool(items, 40), single)
        if plan is None:
            # a wider search around the same nets
            cost, plan = self.between(low, high, self.pool(items, 60, 8, 6), single)
        if plan is None or cost + len(live) >= single:
            return False
        z = self.realize(plan)
        for consumers, n, d, t, o in live:
            patched = self.add_cell(kind, {"A": d, "B": z})["Y"]
            # every reader of the old net takes the new one when all that it feeds changes too
            pins = consumers
            reached = self.reached(d)
            if reached and reached <= changed_sinks:
                pins = [load for load in self.db.tree_loads(d) if load[0] != "$port" and load[0] not in self.new_insts]
            for name, pin in pins:
                self.move(name, pin, patched)
            self.copies[n] = patched
        self.propagate()
        self.stats["cover groups"] += 1
        self.stats["cover gates"] += cost + len(live)
        return True

    def reached(self, net):
        """Compared points that a model net reaches through gates."""
        netlist = self.db.netlist
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > 20000:
                return None
            for name, pin in netlist.loads.get(current, ()):
                if name == "$port":
                    found.add(f"port:{pin}")
                    continue
                cell = netlist.cell(name)
                if cell.kind == "comb":
                    stack += [netlist.insts[name][p] for p in cell.outputs() if p in netlist.insts[name]]
                elif cell.kind in ("ff", "scan_ff") and pin == "D":
                    found.add(f"reg:{nl.register_key(name)}")
                elif cell.kind in ("ff", "scan_ff"):
                    continue
                elif cell.kind == "icg":
                    found.add(f"icg:{name}")
                else:
                    found.add(f"macro:{name}/{pin}")
        return found

    # pairing of revision gates with model gates in the same place, for what no cover patches
    def pin_maps(self, new_master, db_master):
        key = (new_master, db_master)
        if key in self.permutations:
            return self.permutations[key]
        maps = []
        new_cell = self.new.netlist.cells[new_master]
        db_cell = self.db.netlist.cells[db_master]
        if len(new_cell.outputs()) == 1 and len(db_cell.outputs()) == 1 and \
                len(new_cell.inputs()) == len(db_cell.inputs()) and new_cell.kind == db_cell.kind == "comb":
            new_function = next(iter(self.new.functions[new_master].values()))
            db_function = next(iter(self.db.functions[db_master].values()))
            count = len(new_cell.inputs())
            rows = 1 << count
            target = new_function.table()
            for order in itertools.permutations(range(count)):
                columns = [0] * count
                for i in range(count):
                    column = 0
                    for row in range(rows):
                        if row >> i & 1:
                            column |= 1 << row
                    columns[order[i]] = column
                if db_function.evaluate((1 << rows) - 1, *columns) == target:
                    maps.append(order)
        self.permutations[key] = maps
        return maps

    def pair(self, starts, forbidden):
        pairs = {}
        claims = {}
        consumers = {}
        queue = list(starts)
        while queue:
            n, d, consumer = queue.pop()
            consumers.setdefault((n, d), []).append(consumer)
            if (n, d) in pairs:
                continue
            if self.new.values.get(n) == self.db.values.get(d):
                pairs[(n, d)] = ("equal",)
                continue
            matched = self.match(n)
            if matched is not None:
                pairs[(n, d)] = ("match", matched)
                continue
            g = self.new.comb_driver(n)
            h = self.db.comb_driver(d)
            if g is None or h is None or d in forbidden or h in self.new_insts:
                pairs[(n, d)] = ("copy",)
                continue
            new_master = nl.base_master(self.new.netlist.masters[g])
            db_master = nl.base_master(self.db.netlist.masters[h])
            maps = self.pin_maps(new_master, db_master)
            if not maps:
                pairs[(n, d)] = ("copy",)
                continue
            new_inputs = self.new.netlist.cells[new_master].inputs()
            db_inputs = self.db.netlist.cells[db_master].inputs()
            new_nets = [self.new.root(self.new.netlist.insts[g][pin]) for pin in new_inputs]
            db_nets = [self.db.root(self.db.netlist.insts[h][pin]) for pin in db_inputs]

            def score(order):
                return sum(self.new.values.get(new_nets[i]) == self.db.values.get(db_nets[order[i]])
                           for i in range(len(order)))
            order = max(maps, key=score)
            pairs[(n, d)] = ("pair", g, h, order)
            claims.setdefault(d, set()).add(n)
            for i, new_net in enumerate(new_nets):
                queue.append((new_net, db_nets[order[i]], (h, db_inputs[order[i]])))
        return pairs, claims, consumers

    def unsafe(self, pairs, claims, consumers):
        """Model nets that would change in place while something outside the change reads them."""
        bad = set()
        users = {}
        for (n, d), pins in consumers.items():
            users.setdefault(d, []).append((n, pins))
        for d, claimants in claims.items():
            if len(claimants) > 1:
                bad.add(d)
                continue
            claimant = next(iter(claimants))
            allowed = set()
            for n, pins in users.get(d, ()):
                if n == claimant or pairs[(n, d)][0] in ("match", "copy"):
                    allowed.update(pins)
            for load in self.db.tree_loads(d):
                if load not in allowed:
                    bad.add(d)
                    break
        return bad

    def patch_by_pairing(self, points, changed_sinks):
        starts = [(self.new.root(new_net), self.db.root(db_net), (name, pin)) for name, pin, new_net, db_net in points]
        forbidden = set()
        while True:
            pairs, claims, consumers = self.pair(starts, forbidden)
            bad = self.unsafe(pairs, claims, consumers) - forbidden
            if not bad:
                break
            forbidden |= bad
        log(f"pairing: {sum(1 for p in pairs.values() if p[0] == 'pair')} gates kept in place, "
            f"{sum(1 for p in pairs.values() if p[0] == 'match')} matched nets, "
            f"{sum(1 for p in pairs.values() if p[0] == 'copy')} nets to build")
        for (n, d), outcome in sorted(pairs.items()):
            if outcome[0] in ("pair", "equal"):
                continue
            pins = consumers[(n, d)]
            if any(name == "$port" for name, pin in pins):
                raise ValueError(f"an output port would need a new driver")
            if outcome[0] == "match":
                target = outcome[1]
                self.stats["matched"] += 1
            elif self.stubborn or not self.cover([(pins, n, d)], changed_sinks):
                target = self.copy(n)
            else:
                continue
            for name, pin in pins:
                self.move(name, pin, target)
        self.propagate()

    # new registers: clock, scan enable and chain position from a neighbour
    def neighbour(self, name):
        new = self.new.netlist
        clock = self.new.root(new.insts[name]["CLK"])
        key = nl.register_key(name)
        stem = re.match(r"(.*?)(?:\[(\d+)\])*$", key).group(1)
        index = re.findall(r"\[(\d+)\]", key)
        index = int(index[-1]) if index else 0
        db_by_key = {nl.register_key(n): n for n in self.db.netlist.insts
                     if self.db.netlist.cell(n).kind == "scan_ff"}
        support = self.new.support(self.new.root(new.insts[name]["D"]))
        best = None
        for other, pins in new.insts.items():
            if other == name or new.cell(other).kind not in ("ff", "scan_ff"):
                continue
            if self.new.root(pins.get("CLK")) != clock:
                continue
            other_key = nl.register_key(other)
            if other_key not in db_by_key:
                continue
            other_stem = re.match(r"(.*?)(?:\[(\d+)\])*$", other_key).group(1)
            other_index = re.findall(r"\[(\d+)\]", other_key)
            other_index = int(other_index[-1]) if other_index else 0
            common = len(os.path.commonprefix([stem, other_stem]))
            # a register of the same word, else one that reads the same signals
            other_support = self.new.support(self.new.root(pins["D"]))
            shared = len(support & other_support) / max(1, len(support | other_support))
            rank = (-(other_stem == stem), -shared, -common, abs(other_index - index), other_key)
            if best is None or rank < best[0]:
                best = (rank, db_by_key[other_key])
        if best is None:
            raise ValueError(f"no register shares the clock of {name}")
        return best[1]

    def scan_next(self, flop):
        """The scan input, or scan port buffer, that follows a flop in its chain."""
        found = []
        for name, pin in self.db.tree_loads(self.db.netlist.insts[flop]["QN"]):
            if name == "$port":
                continue
            if self.db.netlist.cell(name).kind == "scan_ff" and pin == "SI" or name.startswith("scan_out_buffer_"):
                found.append((name, pin))
        if len(found) != 1:
            raise ValueError(f"{flop} feeds {len(found)} scan inputs")
        return found[0]

    def add_flop(self, key, name):
        master = self.new.netlist.masters[name]
        drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not drive:
            raise ValueError(f"new register {name} is a {master}, which has no scan twin")
        neighbour = self.neighbour(name)
        pins = self.db.netlist.insts[neighbour]
        next_name, next_pin = self.scan_next(neighbour)
        scan_master = f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}"
        created = self.add_cell(scan_master, {"CLK": pins["CLK"], "SE": pins["SE"],
                                              "SI": self.db.netlist.insts[next_name][next_pin]}, name)
        self.new_flops[key] = {"name": name, "QN": created["QN"], "neighbour": neighbour, "master": scan_master}
        self.move(next_name, next_pin, created["QN"])
        self.hints.append((name, neighbour))
        log(f"new register {name}: clock {pins['CLK']} of {neighbour}, scan chain after it, before {next_name}")

    def live(self, added, new_sinks, db_sinks):
        """New registers that a compared point of the database reads; the flow removes the rest."""
        netlist = self.new.netlist
        reaches = {}
        for key in added:
            found = set()
            stack = [netlist.insts[new_sinks[key][0]]["QN"]]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in netlist.loads.get(net, ()):
                    if load == "$port":
                        found.add(f"port:{pin}")
                        continue
                    cell = netlist.cell(load)
                    if cell.kind == "comb":
                        stack += [netlist.insts[load][p] for p in cell.outputs() if p in netlist.insts[load]]
                    elif cell.kind in ("ff", "scan_ff") and pin == "D":
                        found.add(f"reg:{nl.register_key(load)}")
                    elif cell.kind == "icg" and pin == "ENA":
                        found.add(f"icg:{load}")
                    elif cell.kind == "macro":
                        found.add(f"macro:{load}/{pin}")
            reaches[key] = found
        live = set()
        while True:
            grown = {key for key, found in reaches.items()
                     if key not in live and any(point in db_sinks or point in live for point in found)}
            if not grown:
                break
            live |= grown
        dead = [key for key in added if key not in live]
        if dead:
            log(f"{len(dead)} new registers feed nothing that the database keeps and are left out: "
                f"{', '.join(dead[:8])}")
        return [key for key in added if key in live]

    def changed_points(self, scope):
        new_sinks = nl.sinks(self.new.netlist, SCAN_PORTS)
        db_sinks = nl.sinks(self.db.netlist, SCAN_PORTS)

        def in_scope(key):
            return not scope or any(fnmatch.fnmatchcase(key, pattern) for pattern in scope)
        changed = {k: (new_sinks[k], db_sinks[k]) for k in new_sinks if k in db_sinks and in_scope(k)
                   and self.new.values.get(new_sinks[k][2]) != self.db.values.get(db_sinks[k][2])}
        return changed, new_sinks, db_sinks, in_scope

    def build(self, scope):
        changed, new_sinks, db_sinks, in_scope = self.changed_points(scope)
        added = sorted(k for k in new_sinks if k not in db_sinks and in_scope(k))
        missing = sorted(k for k in db_sinks if k not in new_sinks and in_scope(k) and not k.startswith("icg:"))
        log(f"{sum(1 for k in new_sinks if k in db_sinks and in_scope(k))} compared points in scope, "
            f"{len(changed)} changed, {len(added)} new, {len(missing)} only in the database")
        words = {}
        for key in changed:
            words.setdefault(re.sub(r"\[\d+\]", "[]", key), []).append(key)
        for word, keys in sorted(words.items()):
            log(f"  changed {word}: {len(keys)}")
        if missing:
            log(f"  only in the database, left as they are: {', '.join(missing[:10])}")
        added = self.live(added, new_sinks, db_sinks)
        unsupported = [k for k in added if not k.startswith("reg:")]
        if unsupported:
            raise ValueError(f"new points other than registers: {unsupported[:5]}")
        self.first_changed = sorted(changed)

        # new registers first, so that the cones that read them find them
        for key in added:
            self.add_flop(key, new_sinks[key][0])
        for key in added:
            flop = self.new_flops[key]
            self.move(flop["name"], "D", self.copy(self.new.netlist.insts[flop["name"]]["D"]))
        self.propagate()

        # words of registers whose change is one shared signal, upstream words first
        changed, new_sinks, db_sinks, in_scope = self.changed_points(scope)
        groups = {}
        for key in sorted(changed, key=natural):
            groups.setdefault(re.sub(r"\[\d+\]$", "", key), []).append(key)
        clusters = []
        for word, keys in groups.items():
            current = []
            for key in keys:
                current.append(key)
                if not self.compatible(current, changed):
                    current.pop()
                    if current:
                        clusters.append(current)
                    current = [key]
            if current:
                clusters.append(current)
        reach = {}
        for cluster in clusters:
            name, pin, net = changed[cluster[0]][1]
            reached = self.reached(self.db.root(net))
            reach[tuple(cluster)] = len(reached) if reached else 0
        clusters.sort(key=lambda c: (-reach[tuple(c)], natural(c[0])))
        for cluster in clusters:
            changed_now, new_sinks, db_sinks, in_scope = self.changed_points(scope)
            keys = [k for k in cluster if k in changed_now]
            # a word whose cover the proof refuted three times goes gate by gate
            if not keys or max(self.failures.get(k, 0) for k in keys) >= 3:
                continue
            items = []
            for key in keys:
                (new_name, new_pin, new_net), (name, pin, net) = changed_now[key]
                items.append(([(name, pin)], self.new.root(new_net), self.db.root(net)))
            self.cover(items, set(changed_now))

        # the rest gate by gate
        changed, new_sinks, db_sinks, in_scope = self.changed_points(scope)
        if changed:
            for stubborn in (False, True):
                self.stubborn = stubborn
                points = [(db_point[0], db_point[1], new_point[2], db_point[2]) for key, (new_point, db_point)
                          in changed.items() if (self.failures.get(key, 0) >= 5) == stubborn]
                if points:
                    self.patch_by_pairing(points, set(changed))

        self.keys = self.first_changed + [f"reg:{nl.register_key(flop['name'])}" for flop in self.new_flops.values()]
        self.word_of = {}
        for cluster in clusters:
            for key in cluster:
                self.word_of[key] = cluster
        self.check()
        changed, new_sinks, db_sinks, in_scope = self.changed_points(scope)
        self.left = sorted(changed)

    def points(self):
        new_sinks = nl.sinks(self.new.netlist, SCAN_PORTS)
        db_sinks = nl.sinks(self.db.netlist, SCAN_PORTS)
        return {k: (self.new.root(new_sinks[k][2]), db_sinks[k][2]) for k in self.keys}

    def check(self):
        """Proves every patched point; for each word that fails, the pattern that shows it."""
        remaining = self.points()
        self.counterexamples = []
        self.failed = set()
        self.proved = False
        while remaining:
            result = prove(self.new, self.db, remaining, os.path.join(self.work, "prove"))
            if result is None:
                log("the proof of the patched points gave no verdict")
                return
            if not result:
                break
            for key, pattern in result:
                word = self.word_of.get(key, [key])
                log(f"proof fails at {key}, {len(word)} points of its word left out of the proof")
                self.counterexamples.append(pattern)
                self.failed.update(word)
                for other in word:
                    remaining.pop(other, None)
        self.proved = not self.failed
        if self.proved:
            log(f"the {len(self.keys)} patched points are proved equal to the revision's")

    def repair(self):
        """Words that no cover gets right: a copy of the revision's cone, and if that fails too, a
        copy that reuses no gate of the model."""
        tries = {}
        for attempt in range(4):
            if self.proved or not self.failed:
                return
            new_sinks = nl.sinks(self.new.netlist, SCAN_PORTS)
            db_sinks = nl.sinks(self.db.netlist, SCAN_PORTS)
            for key in sorted(self.failed):
                tries[key] = tries.get(key, 0) + 1
                name, pin, net = db_sinks[key]
                self.move(name, pin, self.copy(new_sinks[key][2], exact=tries[key] > 1))
            self.propagate()
            log(f"{len(self.failed)} points copied from the revision")
            self.check()

    def compatible(self, keys, changed):
        mask = self.mask
        low = 0
        high = mask
        kinds = set()
        for key in keys:
            new_point, db_point = changed[key]
            t = self.new.values.get(new_point[2])
            o = self.db.values.get(db_point[2])
            if t is None or o is None:
                return False
            if o & ~t & mask == 0:
                kinds.add("or")
                low |= t & ~o & mask
                high &= t
            elif t & ~o & mask == 0:
                kinds.add("and")
                low |= t
                high &= ~(o & ~t) & mask
            else:
                return len(keys) == 1
        return len(kinds) == 1 and low & ~high & mask == 0

    # gates left without loads
    def sweep(self):
        netlist = self.db.netlist
        rebuild(netlist)
        removed = []
        stack = list(self.lost)
        while stack:
            net = stack.pop()
            if net in ("1'b0", "1'b1") or netlist.loads.get(net):
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                continue
            name = driver[0]
            cell = netlist.cell(name)
            if cell.kind not in ("comb", "tie"):
                continue
            outputs = [netlist.insts[name][pin] for pin in cell.outputs() if pin in netlist.insts[name]]
            if any(netlist.loads.get(o) for o in outputs):
                continue
            for pin, input_net in netlist.insts[name].items():
                if cell.pins[pin] == "input":
                    netlist.loads[input_net] = [l for l in netlist.loads.get(input_net, []) if l[0] != name]
                    stack.append(input_net)
            for output in outputs:
                netlist.driver.pop(output, None)
            del netlist.insts[name]
            del netlist.masters[name]
            if name in self.new_insts:
                del self.new_insts[name]
            else:
                removed.append(name)
        rebuild(netlist)
        self.removed = removed
        return removed


def verify(new_netlist, db_netlist, functions, scope, changed, seed):
    """Every compared point of the patched model against the revision, on fresh patterns."""
    new = nl.Simulator(new_netlist, functions, WIDTH, seed).run()
    db = nl.Simulator(db_netlist, functions, WIDTH, seed).run()
    new_sinks = nl.sinks(new_netlist, SCAN_PORTS)
    db_sinks = nl.sinks(db_netlist, SCAN_PORTS)
    wrong = []
    for key, point in new_sinks.items():
        if key not in db_sinks:
            continue
        if scope and not any(fnmatch.fnmatchcase(key, p) for p in scope) and key not in changed:
            continue
        if new.get(point[2]) != db.get(db_sinks[key][2]):
            wrong.append(key)
    return wrong


def write_edits(path, patcher, removed):
    def field(text):
        return "{" + text + "}"
    used = set()
    for master, pins in patcher.new_insts.values():
        used.update(pins.values())
    used.update(patcher.rewires.values())
    with open(path, "w") as handle:
        for net in patcher.new_nets:
            if net in used:
                handle.write(f"net {field(net)}\n")
        for name, (master, pins) in patcher.new_insts.items():
            handle.write(f"inst {field(name)} {master}\n")
        for name, (master, pins) in patcher.new_insts.items():
            for pin, net in sorted(pins.items()):
                handle.write(f"connect {field(name)} {pin} {field(net)}\n")
        for (inst, pin), net in sorted(patcher.rewires.items()):
            if inst in patcher.db.netlist.insts:
                handle.write(f"connect {field(inst)} {pin} {field(net)}\n")
        for name in removed:
            handle.write(f"remove {field(name)}\n")
        for name, anchor in patcher.hints:
            handle.write(f"near {field(name)} {field(anchor)}\n")


def update_chains(path, out, patcher):
    with open(path) as handle:
        chains = json.load(handle)
    for flop in patcher.new_flops.values():
        for chain in chains["chains"]:
            if flop["neighbour"] in chain["flops"]:
                chain["flops"].insert(chain["flops"].index(flop["neighbour"]) + 1, flop["name"])
                chain["length"] = len(chain["flops"])
                break
        else:
            raise ValueError(f"{flop['neighbour']} is in no chain of {path}")
    with open(out, "w") as handle:
        handle.write("{\"chains\": [\n")
        handle.write(",\n".join("  " + json.dumps(chain) for chain in chains["chains"]))
        handle.write("\n]}\n")


def main():
    parser = argparse.ArgumentParser(description="edit list that turns a database's netlist into a revision's")
    parser.add_argument("--db", required=True, help="netlist written from the database")
    parser.add_argument("--revision", required=True, help="the revision's synthesized netlist")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--scope", default="", help="compared points to patch, glob patterns separated by spaces")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--chains", help="scan_chains.json of the database")
    parser.add_argument("--chains-out")
    parser.add_argument("--renames", help="writes the registers of the revision that take a database name")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    started = time.time()

    cells = nl.read_liberty(nl.library_files(args.platform))
    functions = {name: nl.compile_cell(cell) for name, cell in cells.items() if cell.kind in ("comb", "tie")}
    scope = args.scope.split()
    work = os.path.dirname(os.path.abspath(args.edits))

    # a patch that the proof refutes is built again from the start, with the refuting patterns
    # added to the simulation, since the covers are chosen on simulated values
    extra = []
    failures = {}
    for attempt in range(ROUNDS):
        revision_netlist = nl.Netlist(args.revision, cells)
        db_netlist = nl.Netlist(args.db, cells)
        if attempt == 0:
            log(f"revision {len(revision_netlist.insts)} cells, database {len(db_netlist.insts)} cells")
        revision = Design(revision_netlist, functions, 1, extra)
        db = Design(db_netlist, functions, 1, extra)
        renamed = align_registers(revision, db)
        patcher = Patcher(revision, db, args.prefix, work, failures)
        patcher.build(scope)
        if patcher.proved or attempt == ROUNDS - 1:
            break
        extra += patcher.counterexamples
        for key in patcher.failed:
            failures[key] = failures.get(key, 0) + 1
        log(f"round {attempt + 1}: {len(patcher.counterexamples)} refuting patterns added, the patch is built again")
    patcher.repair()
    if args.renames:
        with open(args.renames, "w") as handle:
            for old_name, new_name in sorted(renamed.items()):
                handle.write(f"{old_name} {new_name}\n")
    removed = patcher.sweep()
    added = sorted(patcher.new_insts)
    log(f"{len(added)} cells added ({len(patcher.new_flops)} registers), {len(patcher.rewires)} pins of existing "
        f"cells reconnected, {len(removed)} cells removed; {patcher.stats}")
    if patcher.left:
        log(f"still different after the patch: {', '.join(patcher.left[:10])}")

    wrong = verify(revision_netlist, db_netlist, functions, scope, set(patcher.first_changed), 7)
    if wrong:
        log(f"the patched model differs from the revision at {len(wrong)} points on fresh patterns: "
            f"{', '.join(sorted(wrong)[:10])}")
    else:
        log(f"the patched model equals the revision at every compared point on {WIDTH} fresh patterns")

    write_edits(args.edits, patcher, removed)
    if args.chains and args.chains_out:
        update_chains(args.chains, args.chains_out, patcher)
    masters = {}
    for name in added:
        masters[patcher.new_insts[name][0]] = masters.get(patcher.new_insts[name][0], 0) + 1
    summary = {
        "changed_points": patcher.first_changed,
        "new_registers": [flop["name"] for flop in patcher.new_flops.values()],
        "cells_added": len(added),
        "cells_removed": len(removed),
        "pins_reconnected": len(patcher.rewires),
        "masters_added": dict(sorted(masters.items())),
        "mismatches": sorted(wrong),
        "proved": patcher.proved,
        "seconds": round(time.time() - started, 1),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    return 1 if wrong or patcher.left or not patcher.proved else 0


if __name__ == "__main__":
    sys.exit(main())
