# Hold and clock-crossing check on the routed design, run inside nextpnr-ecp5

import fnmatch
import json
import os
import re
import time
import traceback

IO_REGISTERS = {"IOLOGIC", "SIOLOGIC"}

# Cells that pass a clock through unchanged
CLOCK_BUFFERS = {"DCCA": "CLKI", "DCSC": None, "ECLKSYNCB": "ECLKI", "ECLKBRIDGECS": None,
                 "TRELLIS_ECLKBUF": "ECLKI"}

def ns(value):
    return value / 1000.0


def pin_group(name):
    return re.sub(r"\d+$", "", name)


def port_items(cell):
    for item in list(cell.ports):
        yield item.first, item.second


def param(cell, name, default=""):
    for item in list(cell.params):
        if item.first == name:
            return str(item.second)
    return default


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def __call__(self, text=""):
        self.lines.append(text)
        print(text)

    def close(self):
        if self.path:
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


# Device timing database

def find_database():
    roots = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
             "/usr/share/trellis/database"]
    for root in roots:
        if root and os.path.isdir(os.path.join(root, "ECP5", "timing")):
            return root
    raise RuntimeError("Trellis timing database not found (set TRELLIS_DB)")


class CellModel:
    """Arcs of one cell kind, pins grouped by name without bus index, times in ps."""

    def __init__(self):
        self.comb = {}
        self.launch = {}
        self.hold = {}
        self.clocks = set()
        self.single_corner = False

    def add(self, entries):
        for entry in entries:
            if entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                clock = pin_group(entry["clock"][1])
                self.clocks.add(clock)
                pin = pin_group(entry["pin"])
                self.hold[pin] = max(self.hold.get(pin, (0, clock))[0], entry["hold"][2]), clock
            elif entry["type"] == "IOPath":
                low = min(entry["rising"][0], entry["falling"][0])
                high = max(entry["rising"][2], entry["falling"][2])
                if entry["rising"][0] == entry["rising"][2]:
                    self.single_corner = True
                key = (pin_group(entry["from_pin"]), pin_group(entry["to_pin"]))
                old = self.comb.get(key, (low, high))
                self.comb[key] = (min(old[0], low), max(old[1], high))
        for (source, target) in list(self.comb):
            if source in self.clocks or re.match(r"(CLK|WCK|ECLK|SCLK)", source):
                self.clocks.add(source)
                self.launch[(source, target)] = self.comb.pop((source, target))


class Database:
    def __init__(self, speed):
        root = find_database()
        path = os.path.join(root, "ECP5", "timing", "speed_" + speed, "cells.json")
        with open(path) as handle:
            self.cells = json.load(handle)
        self.path = path
        self.models = {}
        self.notes = set()

    def entries(self, prefix):
        found = []
        for key, entries in self.cells.items():
            if key == prefix or key.startswith(prefix + ":"):
                found += entries
        return found

    def model(self, cell):
        kind = cell.type
        keys = []
        if kind == "TRELLIS_FF":
            keys = ["SLOGICB"]
        elif kind == "TRELLIS_COMB":
            mode = param(cell, "MODE", "LOGIC")
            keys = {"LOGIC": ["SLOGICB"], "CCU2": ["SCCU2C"], "DPRAM": ["SDPRAME"]}.get(mode, [])
            kind += ":" + mode
        elif kind == "TRELLIS_RAMW":
            keys = ["SRAMWB"]
        elif kind == "DP16KD":
            modes = (param(cell, "REGMODE_A", "NOREG"), param(cell, "REGMODE_B", "NOREG"))
            keys = ["DP16KD:REGMODE_A=%s,REGMODE_B=%s" % modes]
            kind += ":%s,%s" % modes
        elif kind == "MULT18X18D":
            keys = [kind]
            self.notes.add("MULT18X18D takes the smallest minimum and the largest maximum over "
                           "its register modes")
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            used = {pin_group(name) for name, port in port_items(cell) if port.net is not None}
            modes = []
            if "RXDATA" in used:
                modes.append("IDDRX2F" if "ECLK" in used else "IDDRX1F")
            if "INFF" in used:
                modes.append("IREG")
            if "TXDATA" in used:
                modes.append("ODDRX2F" if "ECLK" in used else "ODDRX1F")
                # No setup or hold of ODDRX1F is in the database, so its data inputs take the
                # figures of the same output flops in OREG mode
                if "ECLK" not in used:
                    modes.append("OREG")
                    self.notes.add("ODDRX1F data inputs take the OREG hold figures, the "
                                   "database has none for ODDRX1F")
            if "TSDATA" in used:
                modes.append("TSREG")
            keys = ["IOLOGIC:MODE=" + mode for mode in modes]
            kind = "IOLOGIC:" + "+".join(modes)
        if kind not in self.models:
            model = CellModel() if keys else None
            for key in keys:
                model.add(self.entries(key))
            if model is not None and model.single_corner:
                self.notes.add("%s has one figure for every corner in the database, used as "
                               "its minimum" % kind)
            self.models[kind] = model
        if kind == "TRELLIS_COMB:DPRAM":
            self.notes.add("DPRAM read address pins A to D take the RAD figures")
        return self.models[kind]


def param_number(cell, name):
    text = param(cell, name, "0").strip()
    if len(text) > 8 and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text) if text.isdigit() else 0


def timing_group(cell, pin):
    """Pin group whose figures apply, with the 36-bit EBR ports moved to their real clock."""
    group = pin_group(pin)
    if cell.type == "DP16KD":
        # At 36 bits the A outputs carry read data of port B and the B inputs write data of
        # port A, so they run on the other port's clock
        if group == "DOA" and param_number(cell, "DATA_WIDTH_B") == 36:
            return "DOB"
        if group == "DIB" and param_number(cell, "DATA_WIDTH_A") == 36:
            return "DIA"
    if cell.type in ("IOLOGIC", "SIOLOGIC") and group == "PADDI":
        return "DI"
    return group


def comb_arc(model, cell, source, target):
    source, target = pin_group(source), pin_group(target)
    if cell.type == "TRELLIS_COMB" and param(cell, "MODE", "LOGIC") == "DPRAM" \
            and source in "ABCD":
        source = "RAD"
    return model.comb.get((source, target))


# Routed nets

class Routes:
    def __init__(self, context):
        self.context = context
        self.trees = {}
        self.unrouted = set()

    def tree(self, net):
        name = net.name
        if name not in self.trees:
            parents = {}
            for item in list(net.wires):
                pip = item.second.pip
                if pip is None:
                    parents[str(item.first)] = None
                else:
                    delay = self.context.getPipDelay(pip)
                    low, high = sorted((delay.minDelay(), delay.maxDelay()))
                    source = self.context.getPipSrcWire(pip)
                    parents[str(item.first)] = (str(source), low, high, delay.maxDelay())
            self.trees[name] = parents
        return self.trees[name]

    def path(self, net, cell, port):
        """Wires from the driver to one sink, each with its cumulative min and max delay."""
        tree = self.tree(net)
        wire = str(self.context.getBelPinWire(cell.bel, port))
        chain = []
        while True:
            if wire not in tree:
                return None
            step = tree[wire]
            chain.append((wire, step))
            if step is None:
                break
            wire = step[0]
            if len(chain) > 10000:
                return None
        chain.reverse()
        nodes, low, high = [], 0, 0
        for wire, step in chain:
            if step is not None:
                low += step[1]
                high += step[2]
            nodes.append((wire, low, high))
        return nodes

    def agreement(self):
        """Sinks whose summed pip maxima differ from nextpnr's own routed delay."""
        checked, differ, clock_sinks = 0, [], 0
        for name, net in list(self.context.nets):
            if net.driver is None or net.driver.cell is None or len(list(net.wires)) == 0:
                continue
            tree = self.tree(net)
            for user in list(net.users):
                if user.cell is None:
                    continue
                wire = str(self.context.getBelPinWire(user.cell.bel, user.port))
                total = 0
                while wire in tree and tree[wire] is not None:
                    total += tree[wire][3]
                    wire = tree[wire][0]
                if wire not in tree:
                    continue
                routed = self.context.getNetinfoRouteDelay(net, user)
                if routed == 0 and net.driver.cell.type in CLOCK_BUFFERS:
                    clock_sinks += 1
                    continue
                checked += 1
                if total != routed:
                    differ.append("%s -> %s.%s" % (name, user.cell.name, user.port))
        return checked, differ, clock_sinks

    def delay(self, net, cell, port):
        if net.driver is None or net.driver.cell is None:
            return None
        nodes = self.path(net, cell, port)
        if nodes is None:
            self.unrouted.add(net.name)
            return None
        return nodes[-1][1], nodes[-1][2]


# Clock tree

class Clocks:
    def __init__(self, context, routes, database):
        self.context = context
        self.routes = routes
        self.database = database
        self.cache = {}
        self.ideal = set()

    def trace(self, net, cell, port, depth=0):
        """Root clock and path of wires from the root to one clock pin."""
        key = (net.name, cell.name, port)
        if key in self.cache:
            return self.cache[key]
        driver = net.driver.cell if net.driver is not None else None
        if driver is None:
            self.ideal.add(net.name)
            result = (net.name, [], True)
            self.cache[key] = result
            return result
        upstream = None
        extra = (0, 0)
        if driver.type in CLOCK_BUFFERS or driver.type == "TRELLIS_COMB":
            inputs = [(name, p.net) for name, p in port_items(driver)
                      if "PORT_IN" in str(p.type) and p.net is not None
                      and p.net.driver is not None and p.net.driver.cell is not None
                      and not p.net.driver.cell.name.startswith("$PACKER")]
            wanted = CLOCK_BUFFERS.get(driver.type)
            if wanted:
                inputs = [item for item in inputs if item[0] == wanted]
            if len(inputs) == 1 and depth < 32:
                upstream = inputs[0]
                if driver.type == "TRELLIS_COMB":
                    model = self.database.model(driver)
                    arc = comb_arc(model, driver, upstream[0], net.driver.port) if model else None
                    extra = arc if arc else (0, 0)
                    if arc is None:
                        upstream = None
                else:
                    self.database.notes.add("%s has no delay in the database, taken as zero "
                                            "on the clock path" % driver.type)
        if upstream is None:
            root, base, ideal = net.name, [("root:" + net.name, 0, 0)], False
        else:
            root, base, ideal = self.trace(upstream[1], driver, upstream[0], depth + 1)
            if base is None:
                self.cache[key] = (root, None, ideal)
                return self.cache[key]
            low, high = base[-1][1] + extra[0], base[-1][2] + extra[1]
            base = base + [("cell:" + driver.name, low, high)]
        nodes = self.routes.path(net, cell, port)
        if nodes is None:
            self.routes.unrouted.add(net.name)
            result = (root, None, ideal)
        else:
            low, high = base[-1][1] if base else 0, base[-1][2] if base else 0
            result = (root, base + [(wire, low + a, high + b) for wire, a, b in nodes], ideal)
        self.cache[key] = result
        return result


def common_credit(launch, capture):
    """Clock pessimism on the common part of two clock paths (max minus min there)."""
    credit = 0
    for first, second in zip(launch, capture):
        if first[0] != second[0]:
            break
        credit = first[2] - first[1]
    return credit


# Data arrival

class Arrival:
    """Earliest and latest data times on one net, per launching clock root."""

    def __init__(self):
        self.by_root = {}
        self.untimed = {}

    def merge(self, other, low, high):
        for root, (hold_time, source, data_low, data_high, source_high) in other.by_root.items():
            entry = (hold_time + low, source, data_low + low, data_high + high, source_high)
            old = self.by_root.get(root)
            if old is None:
                self.by_root[root] = entry
            else:
                best = entry if entry[0] < old[0] else old
                worst = entry if entry[3] > old[3] else old
                self.by_root[root] = (best[0], best[1], min(old[2], entry[2]), worst[3], worst[4])
        for reason, origin in other.untimed.items():
            self.untimed.setdefault(reason, origin)


class Analysis:
    def __init__(self, context, database):
        self.context = context
        self.database = database
        self.routes = Routes(context)
        self.clocks = Clocks(context, self.routes, database)
        self.arrivals = {}
        self.clock_nets = set()

    def clock_pin(self, cell, pin):
        model = self.database.model(cell)
        if cell.type in CLOCK_BUFFERS:
            return False
        return model is not None and pin_group(pin) in model.clocks

    def launch(self, cell, port):
        """Arrival at a register output, or None if the pin is not a register output."""
        model = self.database.model(cell)
        if model is None:
            return None
        for (clock, target), (low, high) in model.launch.items():
            if target != timing_group(cell, port):
                continue
            for name, clock_port in port_items(cell):
                if pin_group(name) != clock or clock_port.net is None:
                    continue
                root, nodes, ideal = self.clocks.trace(clock_port.net, cell, name)
                arrival = Arrival()
                if nodes is None:
                    arrival.untimed["clock net of %s not routed" % cell.name] = cell.name
                    return arrival
                clock_low = nodes[-1][1] if nodes else 0
                source = (cell.name, name)
                arrival.by_root[root] = (clock_low + low, source, low, high, source)
                return arrival
        return None

    def net_arrival(self, net):
        """Arrival at the driver of a net, found by walking its fan-in without recursion."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current.name in self.arrivals:
                continue
            inputs = self.fan_in(current)
            if not expanded and isinstance(inputs, list):
                pending = [item for item in inputs if item[0].name not in self.arrivals]
                if pending:
                    stack.append((current, True))
                    for item in pending:
                        stack.append((item[0], False))
                    continue
            self.arrivals[current.name] = self.combine(current, inputs)
        return self.arrivals[net.name]

    def fan_in(self, net):
        driver = net.driver.cell if net.driver is not None else None
        if driver is None:
            arrival = Arrival()
            arrival.untimed["input port %s" % net.name] = net.name
            return arrival
        port = net.driver.port
        if driver.name.startswith("$PACKER_") or driver.type in ("VCC", "GND"):
            return Arrival()
        if driver.type == "TRELLIS_IO" or (driver.type in ("IOLOGIC", "SIOLOGIC")
                                           and port == "INDD"):
            arrival = Arrival()
            pin = driver.name.replace("$tr_io", "").replace("$IOL", "")
            arrival.untimed["input pin %s" % pin] = driver.name
            return arrival
        if net.name in self.clock_nets or driver.type in CLOCK_BUFFERS:
            arrival = Arrival()
            arrival.untimed["clock %s used as data" % net.name] = net.name
            return arrival
        launched = self.launch(driver, port)
        if launched is not None:
            return launched
        model = self.database.model(driver)
        if model is None:
            arrival = Arrival()
            arrival.untimed["%s output of %s, no timing data" % (driver.type, port)] = driver.name
            return arrival
        inputs = []
        for name, input_port in port_items(driver):
            if "PORT_IN" not in str(input_port.type) or input_port.net is None:
                continue
            if self.clock_pin(driver, name):
                continue
            arc = comb_arc(model, driver, name, port)
            if arc is None:
                continue
            inputs.append((input_port.net, name, arc))
        if not inputs and not model.comb and driver.type == "TRELLIS_COMB":
            return Arrival()
        if not inputs:
            arrival = Arrival()
            connected = [name for name, p in port_items(driver)
                         if "PORT_IN" in str(p.type) and p.net is not None]
            if connected:
                arrival.untimed["%s %s, no arc to %s in the database"
                                % (driver.type, driver.name, port)] = driver.name
            return arrival
        return inputs

    def combine(self, net, inputs):
        if isinstance(inputs, Arrival):
            return inputs
        driver = net.driver.cell
        result = Arrival()
        for input_net, name, arc in inputs:
            upstream = self.arrivals[input_net.name]
            if not upstream.by_root and not upstream.untimed:
                continue
            route = self.routes.delay(input_net, driver, name)
            if route is None and (input_net.driver is None or input_net.driver.cell is None):
                route = (0, 0)
            if route is None:
                result.untimed["net %s not routed" % input_net.name] = input_net.name
                continue
            result.merge(upstream, route[0] + arc[0], route[1] + arc[1])
        return result


# Checks

def run(context, report):
    speed = os.environ.get("HOLD_SPEED", "")
    if not speed:
        raise RuntimeError("HOLD_SPEED is not set (the --speed given to nextpnr)")
    database = Database(speed)
    exceptions = load_exceptions(os.environ.get("HOLD_EXCEPTIONS", ""))
    analysis = Analysis(context, database)
    report("Hold and clock-crossing check, %s speed %s" % (context.getChipName(), speed))
    report("Cell figures from %s" % database.path)
    report()

    checked, differ, clock_sinks = analysis.routes.agreement()
    report("Route delays summed from pips agree with nextpnr on %d of %d routed sinks"
           % (checked - len(differ), checked))
    report("Sinks of clock buffers, where nextpnr gives zero and pips are summed: %d"
           % clock_sinks)
    report()
    failed = ["route delay differs from nextpnr: " + text for text in differ[:20]]
    if checked == 0:
        failed.append("no routed net found")

    cells = [item[1] for item in list(context.cells)]
    for cell in cells:
        for name, port in port_items(cell):
            if port.net is not None and analysis.clock_pin(cell, name):
                analysis.clock_nets.add(port.net.name)

    domains = {}
    crossings = {}
    untimed = {}
    endpoints = 0
    for cell in cells:
        model = database.model(cell)
        if model is None or not model.hold:
            continue
        for name, port in port_items(cell):
            group = timing_group(cell, name)
            if group not in model.hold or port.net is None or "PORT_IN" not in str(port.type):
                continue
            hold, clock = model.hold[group]
            clock_ports = [(n, p) for n, p in port_items(cell)
                           if pin_group(n) == clock and p.net is not None]
            if not clock_ports:
                continue
            clock_name, clock_port = clock_ports[0]
            root, clock_nodes, ideal = analysis.clocks.trace(clock_port.net, cell, clock_name)
            arrival = analysis.net_arrival(port.net)
            if not arrival.by_root and not arrival.untimed:
                continue
            endpoint = "%s.%s" % (cell.name, name)
            for reason, origin in arrival.untimed.items():
                untimed.setdefault((reason, root), []).append(endpoint)
            if not arrival.by_root:
                continue
            route = analysis.routes.delay(port.net, cell, name)
            if route is None or clock_nodes is None:
                what = port.net.name if route is None else clock_port.net.name
                untimed.setdefault(("net %s not routed" % what, root), []).append(endpoint)
                continue
            endpoints += 1
            capture_high = clock_nodes[-1][2] if clock_nodes else 0
            for launch_root, (hold_time, source, data_low, data_high, source_high) \
                    in arrival.by_root.items():
                if launch_root == root:
                    slack = hold_time + route[0] - capture_high - hold
                    spread = capture_high - (clock_nodes[-1][1] if clock_nodes else 0)
                    if slack < spread:
                        slack = exact_slack(analysis, cell, name, port.net, root, clock_nodes,
                                            hold)[0]
                    entry = domains.setdefault(root, {"paths": 0, "worst": None, "ideal": ideal,
                                                      "io_paths": 0, "io_worst": None})
                    entry["paths"] += 1
                    found = (slack, source[0], endpoint,
                             (cell, name, port.net, root, clock_nodes, hold))
                    if entry["worst"] is None or slack < entry["worst"][0]:
                        entry["worst"] = found
                    start_type = context.cells[source[0]].type
                    if IO_REGISTERS & {cell.type, start_type}:
                        entry["io_paths"] += 1
                        if entry["io_worst"] is None or slack < entry["io_worst"][0]:
                            entry["io_worst"] = found
                else:
                    key = (launch_root, root)
                    entry = crossings.setdefault(key, {"paths": 0, "low": None, "high": None})
                    entry["paths"] += 1
                    low, high = data_low + route[0], data_high + route[1]
                    if entry["low"] is None or low < entry["low"][0]:
                        entry["low"] = (low, "%s.%s" % source, endpoint)
                    if entry["high"] is None or high > entry["high"][0]:
                        entry["high"] = (high, "%s.%s" % source_high, endpoint)

    report("Hold inside each clock domain (ns)")
    report()
    for root in sorted(domains):
        entry = domains[root]
        slack, start, end, arguments = entry["worst"]
        verdict = "PASS" if slack >= 0 else "FAIL"
        if slack < 0:
            failed.append("hold slack %.3f ns in %s" % (ns(slack), root))
        report("Clock %s%s" % (root, " (ideal, not routed)" if entry["ideal"] else ""))
        report("  %-32s %9.3f  %s" % ("Worst hold slack", ns(slack), verdict))
        report("  %-32s %9d" % ("Endpoints", entry["paths"]))
        exact, detail = exact_slack(analysis, *arguments)
        report("  %-32s %s" % ("Worst path from", detail[0][1] if detail else start))
        report("  %-32s %s" % ("to", end))
        for label, value in detail[1:] if detail else []:
            report("    %-30s %9.3f" % (label, ns(value)))
        if entry["io_worst"] is not None:
            io_slack, io_start, io_end, _ = entry["io_worst"]
            report("  %-32s %9.3f" % ("Worst I/O register slack", ns(io_slack)))
            report("  %-32s %9d" % ("I/O register endpoints", entry["io_paths"]))
            report("  %-32s %s" % ("Worst I/O path from", io_start))
            report("  %-32s %s" % ("to", io_end))
        report()
    if not domains:
        failed.append("no register-to-register path found")

    report("Clock crossings, routed data delay (ns), clock-to-output through to the "
           "capture pin")
    report()
    report("%-40s %-40s %6s %8s %8s" % ("From", "To", "Paths", "Min", "Max"))
    for (source, target), entry in sorted(crossings.items()):
        report("%-40s %-40s %6d %8.3f %8.3f" % (source, target, entry["paths"],
                                                 ns(entry["low"][0]), ns(entry["high"][0])))
    for (source, target), entry in sorted(crossings.items()):
        report("  %s -> %s" % (source, target))
        report("    min %s -> %s" % entry["low"][1:])
        report("    max %s -> %s" % entry["high"][1:])
    report()

    for name in sorted(analysis.clocks.ideal):
        untimed[("clock %s not routed, taken as ideal" % name, name)] = ["its clock tree"]

    report("Paths that could not be timed")
    report()
    waived = 0
    for (reason, root), ends in sorted(untimed.items()):
        match = exception_for(exceptions, reason)
        if match is None:
            failed.append("untimed: %s" % reason)
            state = "FAIL, no exception"
        else:
            waived += 1
            state = "exception: " + match
        report("%s, %d endpoints in %s, first %s" % (reason, len(ends), root, ends[0]))
        report("  " + state)
    if not untimed:
        report("none")
    for pattern, text in exceptions:
        if not any(fnmatch.fnmatchcase(reason, pattern) for reason, _ in untimed):
            report("exception matches no path: %s" % pattern)
    report()

    report("Notes on the figures")
    notes = sorted(database.notes) + [
        "nextpnr gives pip delays only, so cell delays, clock-to-output and hold figures are "
        "read from the database that its chip database is built from",
        "minimum corner for arrival, maximum corner for hold, smaller of the two pip figures "
        "for the earliest arrival",
        "opposite clock edges of one clock are checked as the same edge",
        "wire delays are not in the API and are zero in the ECP5 arch",
        "paths into output pins and from input pins to their first register are external "
        "and not timed here",
        "transfers between ECLK and SCLK inside IDDRX2F and ODDRX2F are not timed here",
    ]
    for note in notes:
        report("  " + note)
    report()
    report("Timed endpoints %d, untimed groups %d (%d with an exception)"
           % (endpoints, len(untimed), waived))
    for reason in sorted(set(failed))[:50]:
        report("fail: " + reason)
    return not failed


def exact_slack(analysis, cell, port, net, root, capture_nodes, hold):
    """Slack over every start point in the fan-in cone, with clock pessimism removed."""
    best = None
    capture_high = capture_nodes[-1][2] if capture_nodes else 0
    starts = {}
    queue = [(net, cell, port, 0)]
    seen = {}
    while queue:
        current, sink, sink_port, delay = queue.pop()
        route = analysis.routes.delay(current, sink, sink_port)
        if route is None:
            continue
        delay += route[0]
        driver = current.driver.cell if current.driver is not None else None
        if driver is None:
            continue
        key = (current.name, driver.name)
        if key in seen and seen[key] <= delay:
            continue
        seen[key] = delay
        launched = analysis.launch(driver, current.driver.port)
        if launched is not None:
            if root in launched.by_root:
                old = starts.get(driver.name)
                if old is None or delay < old[0]:
                    starts[driver.name] = (delay, launched.by_root[root][2])
            continue
        model = analysis.database.model(driver)
        if model is None:
            continue
        for name, input_port in port_items(driver):
            if "PORT_IN" not in str(input_port.type) or input_port.net is None:
                continue
            arc = comb_arc(model, driver, name, current.driver.port)
            if arc is not None:
                queue.append((input_port.net, driver, name, delay + arc[0]))
    detail = None
    for name, (delay, clock_to_output) in starts.items():
        start = analysis.context.cells[name]
        clock_ports = [(n, p) for n, p in port_items(start)
                       if analysis.clock_pin(start, n) and p.net is not None]
        if not clock_ports:
            continue
        _, launch_nodes, _ = analysis.clocks.trace(clock_ports[0][1].net, start, clock_ports[0][0])
        if launch_nodes is None:
            continue
        launch_low = launch_nodes[-1][1] if launch_nodes else 0
        credit = common_credit(launch_nodes, capture_nodes)
        slack = launch_low + clock_to_output + delay - capture_high - hold + credit
        if best is None or slack < best:
            best = slack
            detail = [("start", name),
                      ("launch clock, earliest", launch_low),
                      ("clock to output, minimum", clock_to_output),
                      ("data path, minimum", delay),
                      ("capture clock, latest", -capture_high),
                      ("hold, maximum", -hold),
                      ("common clock pessimism", credit),
                      ("slack", slack)]
    return (best if best is not None else -1), detail


def load_exceptions(path):
    exceptions = []
    if not path:
        return exceptions
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if "|" not in line:
                raise RuntimeError("%s:%d: expected 'pattern | reason'" % (path, number))
            pattern, reason = (part.strip() for part in line.split("|", 1))
            if not pattern or not reason:
                raise RuntimeError("%s:%d: exception without a pattern or a reason"
                                   % (path, number))
            exceptions.append((pattern, reason))
    return exceptions


def exception_for(exceptions, reason):
    for pattern, text in exceptions:
        if fnmatch.fnmatchcase(reason, pattern):
            return text
    return None


def main():
    report = Report(os.environ.get("HOLD_REPORT", "hold.txt"))
    start = time.time()
    try:
        passed = run(ctx, report)
    except Exception:
        report(traceback.format_exc())
        passed = False
    report("Run time %.0f s" % (time.time() - start))
    report("hold: " + ("PASS" if passed else "FAIL"))
    report.close()


main()
