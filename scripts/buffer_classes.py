#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from cell_counts import count, kind_of

STAGES = ["1_synth", "2_1_floorplan", "2_4_floorplan_pdn", "3_1_place_gp_skip_io", "3_2_place_iop",
          "3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "4_1_cts", "5_1_grt", "5_2_route",
          "5_route", "6_final"]
TILE_STAGES = STAGES[:10] + ["5_2_route_stock"] + STAGES[10:]

STEPS = ["before placement", "placement port buffering", "placement repair", "clock tree stage",
         "global route", "detailed route and later"]
STEP_OF_STAGE = {
    "1_synth": STEPS[0], "2_1_floorplan": STEPS[0], "2_4_floorplan_pdn": STEPS[0],
    "3_1_place_gp_skip_io": STEPS[0], "3_2_place_iop": STEPS[0],
    "3_3_place_gp": STEPS[2], "3_4_place_resized": STEPS[2], "3_5_place_dp": STEPS[2],
    "4_1_cts": STEPS[3], "5_1_grt": STEPS[4], "5_2_route_stock": STEPS[5], "5_2_route": STEPS[5],
    "5_route": STEPS[5], "6_final": STEPS[5],
}
KINDS = {"repair buffers": "repair", "hold buffers": "hold"}

TILE_CLASSES = ["clock gating", "scan and enables", "link outputs", "link inputs", "schedule inputs", "ring",
                "other"]
CLUSTER_CLASSES = ["clock gating", "scan and enables", "boundary links", "tile-to-tile links", "schedule bus",
                   "SRAM write data and address", "ring", "other"]

SCAN_PORT = re.compile(r"scan_(en|in|ring_in)\b")
SCAN_OUT_PORT = re.compile(r"scan_(out|ring_out)\b")
RING_PORT = re.compile(r"ring_(in|out)_(valid|data)\b")
RESET_PORT = re.compile(r"(rst_n|ring_rst_n)$")
FETCH_REGISTER = re.compile(r"u_fetch_r\d_c\d\.(sched_instr|sched_valid|step_fetched|step_read)\b")
STAGING_REGISTER = re.compile(r"u_fetch_r\d_c\d\.ram_(write_data|address|enable|write_q|write)\b")
RUN_ENABLE = re.compile(r"(u_sequencer\.(run_request|running|run_enable)|execute|schedule_valid)\$")
TOP_RESET = re.compile(r"u_(core|ring)_reset\.")
TILE_RESET = re.compile(r"core_rst_n\$")
TILE_SCHEDULE = re.compile(r"u_decode\.(sched_q|sched_valid_q|sched_reserved_q)\b")
TILE_LINK_INPUT = re.compile(r"u_switch\.g_link\\?\[\d+\\?\]\.input_reg\b")


class Fail(Exception):
    pass


class Endpoint:
    def __init__(self, token, masters):
        self.token = token
        kind, _, text = token.partition(":")
        self.port = text if kind == "port" else ""
        self.instance = self.pin = self.master = ""
        if kind == "pin":
            self.instance, _, self.pin = text.rpartition("/")
            self.master = masters.get(self.instance, "")
            if not self.master:
                raise Fail(f"trace names {self.instance}, which the final instance list lacks")
        elif kind not in ("port", "none"):
            raise Fail(f"unparsed trace token {token}")

    @property
    def register(self):
        return re.match(r"(DFF|SDF|ASYNC|DHL|DLL)", self.master) is not None

    @property
    def gate(self):
        return self.master.startswith("ICG")

    @property
    def tile(self):
        return self.master == "nx_tile"

    @property
    def sram(self):
        return self.master.startswith("fakeram")

    @property
    def scan(self):
        if self.port:
            return bool(SCAN_PORT.match(self.port) or SCAN_OUT_PORT.match(self.port))
        if self.tile:
            return self.pin.startswith("scan_")
        return (self.register or self.gate) and self.pin in ("SI", "SE")

    def data_register(self, pattern):
        return self.register and self.pin not in ("SI", "SE", "CLK") and pattern.match(self.instance)

    def tile_pin(self, pattern):
        return self.tile and re.match(pattern, self.pin) is not None


def read_list(path, what):
    if not os.path.isfile(path):
        raise Fail(f"{what}: no file {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) < 2 or not lines[0].startswith("database ") or not re.fullmatch(r"end \d+", lines[-1]):
        raise Fail(f"{what}: {path} is cut short or has no header")
    body = lines[1:-1]
    if len(body) != int(lines[-1].split()[1]):
        raise Fail(f"{what}: {path} holds {len(body)} lines, its end line says {lines[-1].split()[1]}")
    return lines[0].split(" ", 1)[1], body


def read_stage(results, work, stage):
    database = os.path.join(results, stage + ".odb")
    path = os.path.join(work, stage + ".cells")
    if not os.path.isfile(path):
        reason = "the database is missing" if not os.path.isfile(database) else "its session failed"
        raise Fail(f"stage {stage}: no instance list from {database} ({reason}, see {path[:-6]}.log)")
    source, body = read_list(path, f"stage {stage}")
    if os.path.realpath(source) != os.path.realpath(database):
        raise Fail(f"stage {stage}: {path} was written from {source}, not {database}")
    masters = {}
    for number, line in enumerate(body, 2):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1]:
            raise Fail(f"stage {stage}: unparsed line {number} of {path}")
        masters[fields[0]] = fields[1]
    return masters


def read_trace(work, masters):
    path = os.path.join(work, "6_final.trace")
    _, body = read_list(path, "trace")
    traced = {}
    for number, line in enumerate(body, 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] != "buffer" or fields[1] in traced:
            raise Fail(f"trace: unparsed or repeated line {number} of {path}")
        root = Endpoint(fields[2], masters)
        leaves = [Endpoint(token, masters) for token in fields[3].split()]
        ends = [Endpoint(token, masters) for token in fields[4].split()]
        traced[fields[1]] = (root, leaves, ends)
    return traced


def step_of(name, stages, lists):
    for stage in stages:
        if name in lists[stage]:
            step = STEP_OF_STAGE[stage]
            if stage == "3_3_place_gp" and re.match(r"(input|output)\d", name):
                step = STEPS[1]
            return step, stage
    raise Fail(f"{name} is in no stage list")


# Classes are tried in the order of each list, first on the root and the
# leaves, then on the root and the registers behind logic leaves. Clock gating
# and scan come first, because an enable or scan net can reach data pins
# through a shared repeater too. Scan pins and run-enable registers decide
# only where every leaf is one, and behind logic leaves every end must be a
# gate enable. Reset trees
# are put in other before the registers behind their leaves are looked at.
#
# Example roots, tile:
#   clock gating       write-enable decode driving u_regfile.g_entry[*].u_gate.u_cell/ENA
#   scan and enables   scan_en, scan_in[*]
#   link outputs       u_switch.g_link[*].output_reg[*]
#   link inputs        link_e_in[*]
#   schedule inputs    sched_instr[*]
#   ring               ring_in_data[*], u_ring_node.u_frame.out_data[*]
#   other              core_rst_n, evaluator and register-file logic
# Example roots, cluster top:
#   clock gating       logic driving u_retime_*.u_clock_gate.u_cell/ENA
#   scan and enables   scan_en, u_tile_r0_c3/scan_out[*]
#   boundary links     link_s0_in[*], u_retime_n0.link_out[*]
#   tile-to-tile links u_tile_r1_c2/link_w_out[*]
#   schedule bus       u_sched_r0_c3.u_ram/rd_out[*] towards u_fetch_r0_c3.sched_instr[*]
#   SRAM write data    u_fetch_r0_c0.ram_write_data[*]
#   ring               u_ring_ctrl.u_cross_send.req_data[*], u_sched_r0_c3.u_ram/rd_out[*]
#                      towards u_ring_ctrl.u_cross_recv.ack_data[*]
#   other              u_core_reset.reset_n, u_ring_reset.reset_n
def gating(pool, direct):
    enables = [leaf.gate and leaf.pin == "ENA" for leaf in pool]
    return any(enables) if direct else bool(enables) and all(enables)


def classify_tile(root, pool, direct):
    if gating(pool, direct):
        return "clock gating"
    if root.port and SCAN_PORT.match(root.port) or direct and pool and all(leaf.scan for leaf in pool):
        return "scan and enables"
    if direct and (root.port and RESET_PORT.match(root.port) or root.register and TILE_RESET.match(root.instance)):
        return "other"
    pool = [leaf for leaf in pool if not leaf.scan]
    if any(re.match(r"link_[nsew]_out\b", leaf.port) for leaf in pool):
        return "link outputs"
    if re.match(r"link_[nsew]_in\b", root.port) or any(leaf.data_register(TILE_LINK_INPUT) for leaf in pool):
        return "link inputs"
    if root.port.startswith("sched_") or any(leaf.data_register(TILE_SCHEDULE) for leaf in pool):
        return "schedule inputs"
    if RING_PORT.match(root.port) or root.register and root.instance.startswith("u_ring_node.") \
            or any(RING_PORT.match(leaf.port) or leaf.data_register(re.compile(r"u_ring_node\.")) for leaf in pool):
        return "ring"
    return None


def classify_cluster(root, pool, direct):
    if gating(pool, direct):
        return "clock gating"
    if root.port and (SCAN_PORT.match(root.port) or root.port == "seq_run") \
            or root.tile_pin(r"scan_(out|ring_out)\b") or root.register and RUN_ENABLE.match(root.instance) \
            or direct and pool and all(leaf.scan or leaf.data_register(RUN_ENABLE) for leaf in pool):
        return "scan and enables"
    if direct and (root.port and RESET_PORT.match(root.port) or root.register and TOP_RESET.match(root.instance)):
        return "other"
    pool = [leaf for leaf in pool if not leaf.scan]
    retime = re.compile(r"u_retime_[nsew]\d\.")
    if root.port.startswith("link_") or root.register and retime.match(root.instance) \
            or any(leaf.port.startswith("link_") or leaf.data_register(retime) for leaf in pool):
        return "boundary links"
    if root.tile_pin(r"link_[nsew]_out\b") and any(leaf.tile_pin(r"link_[nsew]_in\b") for leaf in pool):
        return "tile-to-tile links"
    if root.register and FETCH_REGISTER.match(root.instance) \
            or any(leaf.data_register(FETCH_REGISTER) or leaf.tile_pin(r"sched_") for leaf in pool):
        return "schedule bus"
    if root.register and STAGING_REGISTER.match(root.instance) \
            or any(leaf.sram and leaf.pin not in ("clk", "rd_out") or leaf.data_register(STAGING_REGISTER)
                   for leaf in pool):
        return "SRAM write data and address"
    ring = re.compile(r"u_ring_ctrl\.")
    if RING_PORT.match(root.port) or root.tile_pin(r"ring_(in|out)_") or root.register and ring.match(root.instance) \
            or any(RING_PORT.match(leaf.port) or leaf.tile_pin(r"ring_(in|out)_") or leaf.data_register(ring)
                   for leaf in pool):
        return "ring"
    return None


def folded(token):
    token = re.sub(r"\\?\[\d+\\?\]", "[*]", token)
    token = re.sub(r"_r\d_c\d", "_r*_c*", token)
    token = re.sub(r"u_retime_([nsew])\d", r"u_retime_\1*", token)
    token = re.sub(r"\b_\d+_\b", "_*_", token)
    return re.sub(r"\$_\w+", "", token)


def level(name, results, work, stages, classes, classify):
    lists = {stage: read_stage(results, work, stage) for stage in stages}
    final = lists["6_final"]
    traced = read_trace(work, final)
    table = collections.Counter()
    examples = collections.defaultdict(collections.Counter)
    samples = {}
    reappearing = []
    kinds = collections.Counter()
    for buffer, master in final.items():
        kind = KINDS.get(kind_of(buffer, master))
        if not kind:
            continue
        if buffer not in traced:
            raise Fail(f"{name}: {buffer} is counted but not traced")
        kinds[kind] += 1
        step, stage = step_of(buffer, stages, lists)
        later = stages[stages.index(stage):]
        if any(buffer not in lists[other] for other in later):
            reappearing.append(buffer)
        root, leaves, ends = traced[buffer]
        cls = classify(root, leaves, True) or classify(root, ends, False) or "other"
        table[cls, step, kind] += 1
        examples[cls][folded(root.token)] += 1
        if cls == "other":
            samples.setdefault(folded(root.token), (buffer, [leaf.token for leaf in leaves[:3]], len(leaves)))
    if len(traced) != sum(kinds.values()):
        raise Fail(f"{name}: {len(traced)} buffers traced, {sum(kinds.values())} counted")
    return table, kinds, examples, samples, reappearing


def matrix(table, classes, kind):
    rows = [[cls] + [table[cls, step, kind] for step in STEPS] for cls in classes]
    rows = [row + [sum(row[1:])] for row in rows]
    rows.append(["total"] + [sum(row[column] for row in rows) for column in range(1, len(STEPS) + 2)])
    return ["class"] + STEPS + ["total"], rows


def text_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[0]) if column == 0 else str(cell).rjust(widths[column])
                       for column, cell in enumerate(row)) for row in [header] + rows]
    return lines


def finish(report, out, passed, failed):
    if report:
        with open(os.path.join(out, "report.txt"), "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", nargs=2, metavar=("RESULTS", "LISTS"), help="tile results and instance lists")
    parser.add_argument("--cluster", nargs=2, metavar=("RESULTS", "LISTS"), help="cluster results and instance lists")
    parser.add_argument("--out", required=True, help="folder of the tables and the report")
    arguments = parser.parse_args()
    levels = [("nx_tile", arguments.tile, TILE_STAGES, TILE_CLASSES, classify_tile),
              ("nx_cluster", arguments.cluster, STAGES, CLUSTER_CLASSES, classify_cluster)]
    levels = [entry for entry in levels if entry[1]]
    if not levels:
        parser.error("give --tile, --cluster or both")

    report = []
    passed = failed = 0
    finals = {}
    os.makedirs(arguments.out, exist_ok=True)
    for name, (results, work), stages, classes, classify in levels:
        try:
            table, kinds, examples, samples, reappearing = level(name, results, work, stages, classes, classify)
            definition = os.path.join(results, "6_final.def")
            if not os.path.isfile(definition):
                raise Fail(f"{name}: no final DEF {definition}")
            counts, blocks = count(definition)
        except (Fail, OSError, SystemExit) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        finals[name] = (counts, blocks, table)
        report.append(f"{name}: {kinds['repair']} repair and {kinds['hold']} hold buffers")
        for kind in KINDS.values():
            header, rows = matrix(table, classes, kind)
            report += ["", f"{kind} buffers"] + text_table(header, rows)
        report += ["", "example roots, the most common of each class"]
        for cls in classes:
            if examples[cls]:
                root, number = examples[cls].most_common(1)[0]
                report.append(f"  {cls}: {root} ({number})")
        report += ["", "other, by root"]
        for root, number in examples["other"].most_common(12):
            buffer, leaves, width = samples[root]
            report.append(f"  {number:6d}  {root}  e.g. {buffer} -> {' '.join(leaves)}"
                          + (f" and {width - len(leaves)} more" if width > len(leaves) else ""))
        if reappearing:
            report += ["", f"{len(reappearing)} names leave a later stage and come back,"
                       f" e.g. {' '.join(reappearing[:5])}"]
        report.append("")
        with open(os.path.join(arguments.out, name + ".tsv"), "w") as handle:
            handle.write("\t".join(["kind", "class"] + STEPS + ["total"]) + "\n")
            for kind in KINDS.values():
                _, rows = matrix(table, classes, kind)
                for row in rows:
                    handle.write("\t".join([kind] + [str(cell) for cell in row]) + "\n")
        for kind, label in (("repair", "repair buffers"), ("hold", "hold buffers")):
            if kinds[kind] == counts[label]:
                print(f"PASS {name} {label}: {kinds[kind]}, as in {definition}")
                passed += 1
            else:
                print(f"FAIL {name} {label}: {kinds[kind]} classified, {counts[label]} in {definition}")
                failed += 1

    if "nx_tile" in finals and "nx_cluster" in finals:
        copies = finals["nx_cluster"][1].get("nx_tile", 0)
        if copies != 8:
            print(f"FAIL whole cluster: {copies} tile instances in the cluster DEF, plan 8")
            failed += 1
        else:
            print(f"PASS whole cluster: {copies} tile copies")
            passed += 1
            report.append("whole cluster, top and 8 tiles")
            header = ["kind"] + STEPS + ["total"]
            rows = []
            for kind in KINDS.values():
                row = [kind] + [sum(finals["nx_cluster"][2][cls, step, kind] for cls in CLUSTER_CLASSES)
                                + copies * sum(finals["nx_tile"][2][cls, step, kind] for cls in TILE_CLASSES)
                                for step in STEPS]
                rows.append(row + [sum(row[1:])])
            rows.append(["total"] + [rows[0][column] + rows[1][column] for column in range(1, len(header))])
            report += text_table(header, rows)
            report.append(f"\nwhole cluster: {rows[0][-1]} repair and {rows[1][-1]} hold buffers, {rows[2][-1]} in all")

    return finish(report, arguments.out, passed, failed)


if __name__ == "__main__":
    sys.exit(main())
