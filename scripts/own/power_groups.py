"""Standard-cell power by group and by unit, from the timer's power of each leaf instance

Groups:
  clock network     internal and switching power of the cells whose outputs
                    carry a clock (tree buffers, clock gates, the SRAM clock
                    buffers), the switching of the clock nets included, so
                    the wire and every clock pin's capacitance
  register clocks   the registers' internal power with every pin but the
                    clock held still
  register data     the rest of the registers' internal power, and the
                    switching power of the nets they drive
  logic             internal and switching power of every other cell
  leakage           leakage of every standard cell

Units: a register belongs to the unit that its name gives (its hierarchy
without bus indices). Any other cell that is not in the clock network takes
the unit of the nearest register, SRAM or output port that it feeds,
searched backwards level by level from those inputs through the netlist.
"""

import re
from collections import Counter, defaultdict

from common import Missing

GROUPS = ("clock network", "register clocks", "register data", "logic", "leakage")
CLOCK_UNIT = "clock network"
PORT_UNIT = "output ports"
SPARE_UNIT = "spares and ties"
UNREACHED = "unreached"
SPARE = re.compile(r"^spare_\w+_\d+$")
HOLD = re.compile(r"^hold\d+$")


def unit_of(name):
    """The unit of a register or macro: its hierarchy without bus indices."""
    parts = name.split(".")[:-1]
    return ".".join(re.sub(r"\[\d+\]$", "", part) for part in parts) or "level"


def read_instances(path, clocks_path, split_path):
    """Rows of the timer's instance file as {path: (master, kind, internal, switching, leakage)} and the registers'
    clock pin power as {path: internal}."""
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Missing(f"cannot parse line {number} of {path}: {line!r}")
        name, master, kind = fields[:3]
        rows["/".join(split_path(name))] = (master, kind, *(float(value) for value in fields[3:]))
    clocks = {}
    for number, line in enumerate(clocks_path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise Missing(f"cannot parse line {number} of {clocks_path}: {line!r}")
        clocks["/".join(split_path(fields[0]))] = float(fields[1])
    return rows, clocks


class Attribution:
    """Units of the cells of each module, from the netlists' connectivity."""

    def __init__(self, drivers):
        self.drivers = drivers
        self.units = {}

    def module_units(self, module_name, kinds):
        """Unit of each instance of a module. kinds gives the timer's class of each instance name."""
        if module_name in self.units:
            return self.units[module_name]
        module = self.drivers.modules[module_name]
        directions = self.drivers.directions
        driver_of = {}
        inputs_of = {}
        for instance in module.instances:
            pins = directions.get(instance.cell, {})
            for pin, bits in instance.pins.items():
                if pins.get(pin) == "output":
                    for bit in bits:
                        driver_of[bit] = instance.name
                elif pin not in ("CLK", "clk"):
                    inputs_of.setdefault(instance.name, []).extend(bits)
        for target, source in module.assigns:
            driver_of.setdefault(target, driver_of.get(source))

        units = {}
        frontier = []
        for instance in module.instances:
            kind = kinds.get(instance.name)
            if kind == "clock":
                units[instance.name] = CLOCK_UNIT
            elif SPARE.match(instance.name) or instance.cell.startswith("TIE"):
                units[instance.name] = SPARE_UNIT
            elif kind in ("register", "macro") or instance.cell in self.drivers.modules:
                units[instance.name] = unit_of(instance.name) if instance.cell not in self.drivers.modules \
                    else instance.name
                frontier.append(instance.name)
        # Output ports first take the cells that drive them
        outputs = [bit for port, direction in module.ports.items() if direction != "input"
                   for bit in module.port_bits(port)]
        seeds = []
        for bit in outputs:
            driver = driver_of.get(bit)
            if driver and driver not in units:
                units[driver] = PORT_UNIT
                seeds.append(driver)
        frontier = sorted(frontier) + seeds
        while frontier:
            following = []
            for name in frontier:
                for bit in inputs_of.get(name, []):
                    driver = driver_of.get(bit)
                    if driver and driver not in units:
                        units[driver] = units[name]
                        following.append(driver)
            frontier = following
        for instance in module.instances:
            units.setdefault(instance.name, UNREACHED)
        self.units[module_name] = units
        return units


def breakdown(rows, clocks, drivers, top, split_path):
    """Power in mW by (level, group) and by (module, unit, group), and the hold buffers of each module."""
    levels = Counter()
    units = Counter()
    holds = Counter()
    attribution = Attribution(drivers)
    top_instances = drivers.index(drivers.modules[top])[0]
    kinds_by_module = defaultdict(dict)
    located = {}
    for path, (master, kind, *_rest) in rows.items():
        names = path.split("/")
        if len(names) == 1:
            module, level, leaf = top, "top", names[0]
        else:
            parent = top_instances.get(names[0])
            if parent is None or parent.cell not in drivers.modules or len(names) != 2:
                raise Missing(f"instance {path} is in no known level")
            module, level, leaf = parent.cell, names[0], names[1]
        kinds_by_module[module][leaf] = kind
        located[path] = (module, level, leaf)
    for path, (master, kind, internal, switching, leakage) in rows.items():
        if kind == "macro":
            continue
        module, level, leaf = located[path]
        unit = attribution.module_units(module, kinds_by_module[module]).get(leaf, UNREACHED)
        shares = Counter()
        if kind == "clock":
            shares["clock network"] = internal + switching
        elif kind == "register":
            if path not in clocks:
                raise Missing(f"register {path} has no clock pin power")
            shares["register clocks"] = clocks[path]
            shares["register data"] = internal - clocks[path] + switching
        else:
            shares["logic"] = internal + switching
        shares["leakage"] = leakage
        for group, watts in shares.items():
            levels[(level, group)] += 1e3 * watts
            units[(module, unit, group)] += 1e3 * watts
        if HOLD.match(leaf) and kind == "other":
            holds[(module, level)] += 1
    return levels, units, holds


def report(path, loaded, idle, progress, name):
    """Print the breakdown of both windows and write it to path as JSON."""
    import json

    windows = {"workload": loaded, "idle": idle}
    record = {}
    for window, (levels, units, holds) in windows.items():
        names = sorted({level for level, _ in levels}, key=lambda level: (level != "top", level))
        columns = ["top", "partitions"] + [level for level in names if level != "top"]
        table = {}
        for group in GROUPS:
            top = levels[("top", group)]
            partitions = sum(levels[(level, group)] for level in names if level != "top")
            table[group] = {"top": top, "partitions": partitions, "cu": top + partitions,
                            **{level: levels[(level, group)] for level in names if level != "top"}}
        record[window] = {
            "groups": table,
            "units": [{"module": module, "unit": unit, "group": group, "mw": value}
                      for (module, unit, group), value in sorted(units.items())],
        }
        record["hold_buffers"] = {f"{module} {level}": count for (module, level), count in sorted(holds.items())}
        progress(name, f"{window}: {'group':<16} " + " ".join(f"{column:>10}" for column in columns + ["cu"]))
        for group in GROUPS:
            values = [table[group]["top"], table[group]["partitions"]] + \
                [table[group][level] for level in columns[2:]] + [table[group]["cu"]]
            progress(name, f"{window}: {group:<16} " + " ".join(f"{value:>10.3f}" for value in values))
        totals = [sum(table[group][column] for group in GROUPS) for column in ["top", "partitions"] + columns[2:]]
        progress(name, f"{window}: {'total':<16} " + " ".join(f"{value:>10.3f}" for value in totals
                                                              + [sum(totals[:2])]))
    # Units of each module over both windows, summed over a module's copies
    keys = sorted({(module, unit) for window in windows.values() for module, unit, _ in window[1]})
    progress(name, f"units (mW, copies summed): {'module':<12} {'unit':<34} " +
             " ".join(f"{'load ' + group.split()[-1][:5]:>11}" for group in GROUPS) + f" {'load':>8} {'idle':>8}")
    for module, unit in keys:
        load = [loaded[1][(module, unit, group)] for group in GROUPS]
        rest = sum(idle[1][(module, unit, group)] for group in GROUPS)
        progress(name, f"units (mW, copies summed): {module:<12} {unit:<34} " +
                 " ".join(f"{value:>11.3f}" for value in load) + f" {sum(load):>8.3f} {rest:>8.3f}")
    progress(name, "hold buffers (cells named by the hold repair, in the netlists): " +
             ", ".join(f"{key} {count}" for key, count in record["hold_buffers"].items()))
    path.write_text(json.dumps(record, indent=1))
    progress(name, f"breakdown in {path}")
