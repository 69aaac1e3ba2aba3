#!/usr/bin/env python3
import argparse
import os
import re
import sys

TILE_CLASSES = ["link inputs", "link outputs", "schedule inputs", "ring", "register file write data",
                "scan and enables", "clocks", "internal"]
CLUSTER_CLASSES = ["boundary links", "tile-to-tile links", "schedule bus", "SRAM write data and address",
                   "SRAM read-back", "ring", "scan and enables", "clocks", "other"]
READINGS = ("coupled", "plain")

SCAN_PORT = re.compile(r"scan_(en|in|ring_in|out|ring_out)\b")
RING_PORT = re.compile(r"ring_(in|out)_(valid|data)\b")
RUN_ENABLE = re.compile(r"(u_sequencer\.(run_request|running|run_enable)|execute|schedule_valid)\$")
FETCH_REGISTER = re.compile(r"u_fetch_r\d_c\d\.(sched_instr|sched_valid|step_fetched|step_read)\b")
STAGING_REGISTER = re.compile(r"u_fetch_r\d_c\d\.ram_(write_data|address|enable|write_q|write)\b")
RETIME_REGISTER = re.compile(r"u_retime_[nsew]\d\.")
TILE_SCHEDULE = re.compile(r"u_decode\.(sched_q|sched_valid_q|sched_reserved_q)\b")
TILE_LINK_INPUT = re.compile(r"u_switch\.g_link\\?\[\d+\\?\]\.input_reg\b")
TILE_REGFILE = re.compile(r"u_regfile\.g_entry\\?\[\d+\\?\]\.value\b")

# smallest move of a clock arrival or slew that counts as coupling on the clock path
CLOCK_MOVE = 0.05


class Fail(Exception):
    pass


class Pin:
    def __init__(self, name, master=""):
        self.name = name
        self.port = "" if "/" in name else name
        self.instance, _, self.pin = name.rpartition("/")
        self.master = master

    @property
    def register(self):
        return "$_" in self.instance or re.match(r"(DFF|SDF|ASYNC|DHL|DLL)", self.master) is not None

    @property
    def gate(self):
        return self.master.startswith("ICG") or self.instance.endswith("gate.u_cell")

    @property
    def tile(self):
        return self.master == "nx_tile" or re.fullmatch(r"u_tile_r\d_c\d", self.instance) is not None

    @property
    def sram(self):
        return self.master.startswith("fakeram") or self.instance.endswith(".u_ram")

    @property
    def scan(self):
        if self.port:
            return bool(SCAN_PORT.match(self.port))
        if self.tile:
            return self.pin.startswith("scan_")
        return (self.register or self.gate) and self.pin in ("SI", "SE")

    def data_register(self, pattern):
        return self.register and self.pin not in ("SI", "SE", "CLK") and pattern.match(self.instance) is not None

    def register_of(self, pattern):
        return self.register and pattern.match(self.instance) is not None

    def tile_pin(self, pattern):
        return self.tile and re.match(pattern, self.pin) is not None


class Path:
    def __init__(self, fields):
        self.endpoint = Pin(fields[0], fields[4] if fields[4] != "-" else "")
        self.slack = float(fields[1])
        self.start_clock, self.end_clock = fields[2], fields[3]
        drivers = fields[6].split()
        if not drivers:
            raise ValueError("no driver")
        self.start = Pin(drivers[0], fields[5] if fields[5] != "-" else "")
        self.drivers = [Pin(name) for name in drivers]


# Classes are tried in the order below, on the endpoint first and then on the
# start and the nets of the worst path, as the buffer classes do on a net's
# root and leaves. Clock gate enables count with scan, as enables.
def classify_tile(path):
    end, start = path.endpoint, path.start
    if end.gate and end.pin == "ENA" or end.scan or start.port and SCAN_PORT.match(start.port):
        return "scan and enables"
    if re.match(r"link_[nsew]_out\b", end.port):
        return "link outputs"
    if re.match(r"link_[nsew]_in\b", start.port) or end.data_register(TILE_LINK_INPUT):
        return "link inputs"
    if start.port.startswith("sched_") or end.data_register(TILE_SCHEDULE):
        return "schedule inputs"
    ring_node = re.compile(r"u_ring_node\.")
    if RING_PORT.match(start.port) or RING_PORT.match(end.port) or start.register_of(ring_node) \
            or end.data_register(ring_node):
        return "ring"
    if end.data_register(TILE_REGFILE):
        return "register file write data"
    return "internal"


def classify_cluster(path):
    end, start, drivers = path.endpoint, path.start, path.drivers
    if end.gate and end.pin == "ENA" or end.scan or start.port and (SCAN_PORT.match(start.port)
                                                                    or start.port == "seq_run") \
            or start.tile_pin(r"scan_(out|ring_out)\b") or start.register_of(RUN_ENABLE) \
            or end.data_register(RUN_ENABLE):
        return "scan and enables"
    if start.port.startswith("link_") or end.port.startswith("link_") or start.register_of(RETIME_REGISTER) \
            or end.data_register(RETIME_REGISTER):
        return "boundary links"
    if any(pin.tile_pin(r"link_[nsew]_out\b") for pin in drivers) and end.tile_pin(r"link_[nsew]_in\b"):
        return "tile-to-tile links"
    if start.register_of(FETCH_REGISTER) or end.data_register(FETCH_REGISTER) or end.tile_pin(r"sched_"):
        return "schedule bus"
    if end.sram and end.pin != "clk" or start.register_of(STAGING_REGISTER) or end.data_register(STAGING_REGISTER):
        return "SRAM write data and address"
    ring = re.compile(r"u_ring_ctrl\.")
    if RING_PORT.match(start.port) or RING_PORT.match(end.port) or any(pin.tile_pin(r"ring_out_") for pin in drivers) \
            or end.tile_pin(r"ring_in_") or start.register_of(ring) or end.data_register(ring):
        return "ring"
    return "other"


LEVELS = {"nx_tile": (TILE_CLASSES, classify_tile), "nx_cluster": (CLUSTER_CLASSES, classify_cluster)}


def read_table(path):
    if not os.path.isfile(path):
        raise Fail(f"no table {path}, the router session failed or did not run (see {path[:-4]}.log)")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) < 2:
        raise Fail(f"{path} is empty")
    head = lines[0].split("\t")
    if len(head) != 5 or head[0] != "crosstalk" or head[1] not in LEVELS or head[4] not in ("setup", "hold"):
        raise Fail(f"unparsed header of {path}: {lines[0]}")
    if not re.fullmatch(r"end \d+", lines[-1]) or int(lines[-1].split()[1]) != len(lines) - 2:
        raise Fail(f"{path} is cut short: its last line is {lines[-1][:60]!r}")
    paths = {kind: {reading: {} for reading in READINGS} for kind in ("path", "readback")}
    clocks = {reading: {} for reading in READINGS}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if fields[0] in paths and len(fields) == 9 and fields[1] in READINGS:
                # an endpoint of several path groups keeps its worst path
                found = Path(fields[2:])
                known = paths[fields[0]][fields[1]].get(fields[2])
                if known is None or found.slack < known.slack:
                    paths[fields[0]][fields[1]][fields[2]] = found
            elif fields[0] == "clock" and len(fields) == 7 and fields[1] in READINGS:
                clocks[fields[1]][fields[2]] = (fields[3].split(), float(fields[4]), float(fields[5]),
                                                float(fields[6]))
            else:
                raise ValueError("unknown kind")
        except ValueError as error:
            raise Fail(f"unparsed line {number} of {path} ({error}): {line[:120]}")
    return head[1:], paths, clocks


def moved_clocks(clocks):
    coupled, plain = clocks["coupled"], clocks["plain"]
    if set(coupled) != set(plain):
        raise Fail("the two readings list different clock pins")
    moved = {}
    for pin, (names, late, early, slew) in coupled.items():
        _, plain_late, plain_early, plain_slew = plain[pin]
        shift = max(abs(late - plain_late), abs(early - plain_early), abs(slew - plain_slew))
        if shift > CLOCK_MOVE:
            instance = pin.rpartition("/")[0]
            moved[instance] = max(moved.get(instance, 0.0), shift)
    return moved


def clock_lines(clocks):
    lines = []
    by_clock = {}
    for pin, (names, late, early, slew) in clocks["coupled"].items():
        _, plain_late, plain_early, plain_slew = clocks["plain"][pin]
        for name in names:
            entry = by_clock.setdefault(name, [0, [], [], [], []])
            entry[0] += 1
            entry[1].append((late, plain_late))
            entry[2].append((early, plain_early))
            entry[3].append((slew, plain_slew))
            entry[4].append(max(abs(late - plain_late), abs(early - plain_early), abs(slew - plain_slew)))
    for name, (count, late, early, slew, shift) in sorted(by_clock.items()):
        lines.append(f"  {name}: {count} clock pins, latest arrival {max(x for x, _ in late):.1f} ps"
                     f" ({max(y for _, y in late):.1f} without coupling), earliest {min(x for x, _ in early):.1f}"
                     f" ({min(y for _, y in early):.1f}), worst slew {max(x for x, _ in slew):.1f}"
                     f" ({max(y for _, y in slew):.1f}), largest move {max(shift):.2f} ps")
    return lines


def session(path, limit):
    (level, mode, corner, check), paths, clocks = read_table(path)
    classes, classify = LEVELS[level]
    coupled, plain = paths["path"]["coupled"], paths["path"]["plain"]
    if not coupled:
        raise Fail(f"{path} holds no timed endpoint")
    for kind, readings in paths.items():
        if set(readings["coupled"]) != set(readings["plain"]):
            only = sorted(set(readings["coupled"]) ^ set(readings["plain"]))
            raise Fail(f"the two readings of {path} time different endpoints, e.g. {only[0]}")
    moved = moved_clocks(clocks)
    members = {cls: [] for cls in classes}
    for name, worst in coupled.items():
        members[classify(worst)].append(name)
        if worst.endpoint.instance in moved or worst.start.instance in moved:
            members["clocks"].append(name)
    rows = []
    for cls in classes:
        # read-back is a class of nets, timed on the worst path through an SRAM output
        if cls == "SRAM read-back":
            coupled, plain = paths["readback"]["coupled"], paths["readback"]["plain"]
            names = sorted(coupled)
        else:
            coupled, plain = paths["path"]["coupled"], paths["path"]["plain"]
            names = members[cls]
        if not names:
            rows.append([level, mode, corner, check, cls, "-", "-", "-", "0", "no endpoint", "NONE"])
            continue
        worst = min(names, key=lambda name: coupled[name].slack)
        with_coupling = coupled[worst].slack
        without = min(plain[name].slack for name in names)
        verdict = "PASS" if with_coupling >= limit else "FAIL"
        rows.append([level, mode, corner, check, cls, f"{without:.1f}", f"{with_coupling:.1f}",
                     f"{with_coupling - without:.1f}", str(len(names)), worst, verdict])
    coupled, plain = paths["path"]["coupled"], paths["path"]["plain"]
    worst_ends = sorted(coupled.values(), key=lambda each: each.slack)[:5]
    details = [f"{level} {mode} {corner} {check}: {len(coupled)} endpoints", "clock pins as the aim reads them"]
    details += clock_lines(clocks)
    details.append("worst endpoints with coupling (slack without coupling, start)")
    for each in worst_ends:
        details.append(f"  {each.slack:8.1f} ({plain[each.endpoint.name].slack:.1f})  {each.endpoint.name}"
                       f"  from {each.start.name}")
    return rows, details


SAMPLING_ORDER = ["every cycle", "gated", "enable", "tile input", "SRAM input", "scan", "port"]


def cure_listing(table_path, cells_path, out):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import buffer_classes
    masters = {}
    with open(cells_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Fail(f"unparsed line {number} of {cells_path}")
            masters[fields[0]] = fields[1]
    with open(table_path) as handle:
        lines = handle.read().splitlines()
    if not lines or not re.fullmatch(r"end \d+", lines[-1]) or int(lines[-1].split()[1]) != len(lines) - 2:
        raise Fail(f"{table_path} is cut short or has no end line")
    header = ["net", "class", "treatment", "samples", "root", "loads"]
    rows = []
    counts = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise Fail(f"unparsed line {number} of {table_path}")
        net, treatment, root, leaves, loads = fields
        try:
            root_end = buffer_classes.Endpoint(root, masters)
            leaf_ends = [buffer_classes.Endpoint(token, masters) for token in leaves.split()]
        except buffer_classes.Fail as error:
            raise Fail(f"line {number} of {table_path}: {error}")
        cls = buffer_classes.classify_cluster(root_end, leaf_ends, True) or "other"
        found = set()
        for load in loads.split(";") if loads else []:
            _, _, how = load.rpartition("=")
            found.update(kind for kind in SAMPLING_ORDER if kind in how)
        samples = next((kind for kind in SAMPLING_ORDER if kind in found), "nothing timed")
        rows.append([net, cls, treatment, samples, root, loads])
        counts.setdefault(cls, {}).setdefault(samples, 0)
        counts[cls][samples] += 1
    with open(os.path.join(out, "cures.tsv"), "w") as handle:
        for row in [header] + rows:
            handle.write("\t".join(row) + "\n")
    kinds = SAMPLING_ORDER + ["nothing timed"]
    table = [["class", "nets"] + kinds]
    for cls in buffer_classes.CLUSTER_CLASSES:
        if cls in counts:
            table.append([cls, str(sum(counts[cls].values()))] + [str(counts[cls].get(kind, 0)) for kind in kinds])
    table.append(["total", str(len(rows))] + [str(sum(each.get(kind, 0) for each in counts.values())) for kind in kinds])
    with open(os.path.join(out, "cures_classes.tsv"), "w") as handle:
        for row in table:
            handle.write("\t".join(row) + "\n")
    return text_table(table[0], table[1:])


HOP_SESSIONS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]


def read_hops(folder):
    hops = {}
    for name in HOP_SESSIONS:
        path = os.path.join(folder, name + ".tsv")
        if not os.path.isfile(path):
            raise Fail(f"no hop table {path}, the router session failed (see {path[:-4]}.log)")
        with open(path) as handle:
            lines = handle.read().splitlines()
        head = lines[0].split("\t") if lines else []
        if "bound_ps" not in head or len(lines) < 2:
            raise Fail(f"unparsed header of {path}")
        for number, line in enumerate(lines[1:], 2):
            row = dict(zip(head, line.split("\t")))
            if len(row) != len(head) or len(line.split("\t")) != len(head):
                raise Fail(f"unparsed line {number} of {path}")
            key = (row["mode"], row["corner"], row["check"], f"{row['from']}.{row['output']} > {row['to']}.{row['input']}")
            hops[key] = row
    return hops


def hop_figure(row, column):
    if row[column] == "-" or int(row["untimed"]):
        raise Fail(f"{row['mode']} {row['corner']} {row['from']}.{row['output']}: {row['untimed']} bits untimed")
    return float(row[column])


def compare_hops(coupled_folder, plain_folder, limit, out):
    coupled, plain = read_hops(coupled_folder), read_hops(plain_folder)
    if set(coupled) != set(plain):
        raise Fail("the two readings of the hops list different hops")
    header = ["mode", "corner", "check", "hop", "sta_without_ps", "sta_with_ps", "bound_without_ps",
              "bound_with_ps", "difference_ps", "worst_bit", "verdict"]
    rows = []
    for key in coupled:
        sta = [hop_figure(reading[key], "sta_slack_ps") for reading in (plain, coupled)]
        bound = [hop_figure(reading[key], "bound_ps") for reading in (plain, coupled)]
        verdict = "PASS" if bound[1] >= limit else "FAIL"
        rows.append(list(key) + [f"{value:.1f}" for value in sta + bound] + [f"{bound[1] - bound[0]:.1f}",
                                                                             coupled[key]["worst_bit"] or "-", verdict])
    with open(os.path.join(out, "hops.tsv"), "w") as handle:
        for row in [header] + rows:
            handle.write("\t".join(row) + "\n")
    return header, rows


def text_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(cell.ljust(widths[column]) for column, cell in enumerate(row)).rstrip()
            for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=0.0, help="least slack with coupling, ps")
    parser.add_argument("--out", required=True, help="folder of the table and the report")
    parser.add_argument("--hops", nargs=2, metavar=("COUPLED", "PLAIN"),
                        help="folders of the chip-level hop tables with and without coupling")
    parser.add_argument("--cures", nargs=2, metavar=("TABLE", "CELLS"),
                        help="nets that a repair with the noise cures treated, and the instance list")
    parser.add_argument("tables", nargs="*", help="tables of the router sessions")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.cures:
        try:
            lines = cure_listing(*arguments.cures, arguments.out)
        except (Fail, OSError) as error:
            print(f"FAIL cures: {error}")
            return 1
        print("\n".join(lines))
        return 0
    if arguments.hops:
        try:
            header, rows = compare_hops(*arguments.hops, arguments.limit, arguments.out)
        except (Fail, OSError) as error:
            print(f"FAIL hops: {error}")
            print("0 passed, 1 failed")
            return 1
        lines = text_table(header, rows)
        worst = {}
        for row in rows:
            key = (row[0], row[1], row[2])
            if key not in worst or float(row[7]) < float(worst[key][7]):
                worst[key] = row
        lines += ["", "worst hop of each session, bound with coupling (without)"]
        lines += [f"  {' '.join(key)}: {row[3]}{row[9] if row[9] != '-' else ''} {row[7]} ps ({row[6]} ps)"
                  for key, row in worst.items()]
        failed = sum(row[-1] == "FAIL" for row in rows)
        for row in rows:
            if row[-1] == "FAIL":
                print(f"FAIL hop {' '.join(row[:4])}: bound {row[7]} ps with coupling, {row[6]} ps without")
        lines.append(f"{len(rows) - failed} passed, {failed} failed")
        with open(os.path.join(arguments.out, "hops.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1 if failed else 0
    if not arguments.tables:
        parser.error("give tables or --hops")

    header = ["level", "mode", "corner", "check", "class", "without_coupling_ps", "with_coupling_ps",
              "difference_ps", "endpoints", "worst_endpoint", "verdict"]
    rows = []
    report = []
    passed = failed = 0
    for path in arguments.tables:
        try:
            found, details = session(path, arguments.limit)
        except (Fail, OSError) as error:
            print(f"FAIL {os.path.basename(path)}: {error}")
            failed += 1
            continue
        rows += found
        report += details + [""]
        for row in found:
            name = " ".join(row[:5])
            if row[-1] == "NONE":
                print(f"NONE {name}: no endpoint in this class")
            elif row[-1] == "PASS":
                print(f"PASS {name}: {row[6]} ps with coupling, {row[5]} ps without")
                passed += 1
            else:
                print(f"FAIL {name}: {row[6]} ps with coupling at {row[9]}, {row[5]} ps without")
                failed += 1

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "summary.tsv"), "w") as handle:
        for row in [header] + rows:
            handle.write("\t".join(row) + "\n")
    shown = [row[:9] + [row[10]] for row in rows]
    lines = text_table(header[:9] + ["verdict"], shown) if rows else []
    lines += ["", f"worst slack by class with the router's coupling-aware timing, limit {arguments.limit:g} ps", ""]
    lines += report
    lines.append(f"{passed} passed, {failed} failed")
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(rows) + 1]))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
