#!/usr/bin/env python3
import argparse
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("target", help="folder that receives one small top for the good plan and for each fault")
arguments = parser.parse_args()
repository = Path(__file__).resolve().parents[2]
target = Path(arguments.target)

# CELLS
FLOP = "SDFHx1_ASAP7_75t_R"
PORT_BUFFER = "BUFx2_ASAP7_75t_R"
HOLD_BUFFER = "HB1xp67_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
widths = {FLOP: 1350, PORT_BUFFER: 270, HOLD_BUFFER: 216, INVERTER: 162}

# PARTITIONS
# Four chains each, with their lengths as the partitions' chains files give them.
segment_lengths = {"mrg_lane": [10, 10, 10, 10], "mrg_split": [5, 5, 5, 5]}
partition_places = {"u_lane0": ("mrg_lane", 10800, 10800), "u_split": ("mrg_split", 32400, 10800)}
block_size = 10800
partition_pins = ["clk", "scan_en"] + [f"scan_{way}[{bit}]" for way in ("in", "out") for bit in range(4)]

# DIE AND ROWS
# Rows stand only in a band along the south and the north edge, clear of the partitions' keep-outs.
die = (54000, 31320)
row_origin = 1080
row_sites = 960
row_ys = [1080 + 270 * row for row in range(4)] + [29160 + 270 * row for row in range(4)]


# TOP PLAN
# Chains 0-6 run on clk, each 11 flops long but chain 6 with 12, so that the longest stands 9.1% over the shortest.
# Chain 7 holds the reg_clk flops, a synchroniser among them.
def good_plan():
    chains = {}
    for bit in range(4):
        chains[bit] = [("flop", f"u_band/entry_reg_{bit}"), ("segment", "u_lane0", bit)]
    chains[4] = [("segment", "u_split", 0), ("segment", "u_split", 1), ("flop", "u_band/entry_reg_4")]
    chains[5] = [("segment", "u_split", 2), ("hold", "scan_hold_5"), ("segment", "u_split", 3),
                 ("flop", "u_band/entry_reg_5")]
    chains[6] = [("flop", f"u_job/count_reg_{bit}") for bit in range(12)]
    chains[6].insert(8, ("hold", "scan_hold_6"))
    chains[7] = [("flop", "u_register_port/u_to_core/stage1_reg"), ("flop", "u_register_port/u_to_core/stage2_reg"),
                 ("flop", "u_register_port/ready_reg")]
    return {
        "chains": chains,
        "unstitched": [],
        "lengths": {name: list(lengths) for name, lengths in segment_lengths.items()},
        "missing_pins": {name: [] for name in segment_lengths},
    }


class Layout:
    def __init__(self):
        self.cells = {}
        self.nets = {}

    def add(self, name, master):
        self.cells[name] = master

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def net_of(self, instance, pin):
        for net, terminals in self.nets.items():
            if (instance, pin) in terminals:
                return net
        return None

    def move(self, instance, pin, net):
        old = self.net_of(instance, pin)
        if old is not None:
            self.nets[old].remove((instance, pin))
        if net is not None:
            self.connect(net, instance, pin)

    def add_flop(self, name, clock):
        self.add(name, FLOP)
        self.connect(clock, name, "CLK")
        self.connect("scan_en", name, "SE")


def build(plan):
    layout = Layout()
    for port in ("clk", "reg_clk", "scan_en"):
        layout.connect(port, "PIN", port)
    for instance, (master, _, _) in partition_places.items():
        layout.add(instance, master)
        layout.connect("clk", instance, "clk")
        layout.connect("scan_en", instance, "scan_en")

    for index, stages in sorted(plan["chains"].items()):
        clock = "reg_clk" if index == 7 else "clk"
        net = f"scan_in[{index}]"
        layout.connect(net, "PIN", net)
        buffer = f"scan_in_buffer_{index}"
        layout.add(buffer, PORT_BUFFER)
        layout.connect(net, buffer, "A")
        net = f"scan_net_{index}_0"
        layout.connect(net, buffer, "Y")
        for position, stage in enumerate(stages, 1):
            kind, name = stage[:2]
            if kind == "flop":
                layout.add_flop(name, clock)
                layout.connect(net, name, "SI")
                output = "QN"
            elif kind == "hold":
                layout.add(name, HOLD_BUFFER)
                layout.connect(net, name, "A")
                output = "Y"
            else:
                bit = stage[2]
                layout.connect(net, name, f"scan_in[{bit}]")
                output = f"scan_out[{bit}]"
            net = f"scan_net_{index}_{position}"
            layout.connect(net, name, output)
        inverter = f"scan_out_inverter_{index}"
        layout.add(inverter, INVERTER)
        layout.connect(net, inverter, "A")
        port = f"scan_out[{index}]"
        layout.connect(port, inverter, "Y")
        layout.connect(port, "PIN", port)

    for name in plan["unstitched"]:
        layout.add_flop(name, "clk")

    # Functional path of the synchroniser, through an inverter that the tracing must not follow as scan
    synchroniser = "u_register_port/u_to_core"
    first_output = layout.net_of(f"{synchroniser}/stage1_reg", "QN")
    if first_output is None:
        first_output = f"{synchroniser}/stage1_qn"
        layout.connect(first_output, f"{synchroniser}/stage1_reg", "QN")
    layout.add(f"{synchroniser}/stage1_inverter", INVERTER)
    layout.connect(first_output, f"{synchroniser}/stage1_inverter", "A")
    layout.connect(f"{synchroniser}/stage1_d", f"{synchroniser}/stage1_inverter", "Y")
    layout.connect(f"{synchroniser}/stage1_d", f"{synchroniser}/stage2_reg", "D")
    return layout


# FAULTS
# Each fault edits the plan, or the layout built from it. make check-bad-input names the finding that each must raise.
def move_flop_to_end(chain, name):
    def edit(plan):
        stages = plan["chains"][chain]
        stage = next(stage for stage in stages if stage[1] == name)
        stages.remove(stage)
        stages.append(stage)
    return edit


def drop_chain(chain):
    def edit(plan):
        plan["unstitched"] += [stage[1] for stage in plan["chains"][chain] if stage[0] == "flop"]
        plan["chains"][chain] = []
    return edit


def exchange_ports(first, second):
    def edit(layout):
        first_net = layout.net_of("PIN", first)
        second_net = layout.net_of("PIN", second)
        layout.move("PIN", first, second_net)
        layout.move("PIN", second, first_net)
    return edit


def reconnect(instance, pin, net):
    def edit(layout):
        layout.move(instance, pin, net)
    return edit


def open_pin(instance, pin):
    return reconnect(instance, pin, None)


# The pin moves onto the net of another pin, as a short or a second load would put it.
def join(instance, pin, other_instance, other_pin):
    def edit(layout):
        layout.move(instance, pin, layout.net_of(other_instance, other_pin))
    return edit


def spare_flop(plan):
    plan["unstitched"].append("u_job/spare_reg")


def add_flop(chain, name):
    def edit(plan):
        plan["chains"][chain].append(("flop", name))
    return edit


def drop_length(partition, bit):
    def edit(plan):
        plan["lengths"][partition][bit] = None
    return edit


# The partition's view lacks a scan output, so the top has nothing to connect to it.
def drop_pin(partition, pin):
    def edit(plan):
        plan["missing_pins"][partition].append(pin)
    return edit


faults = {
    "wrong_net": ([], [reconnect("u_register_port/u_to_core/stage2_reg", "SI", "scan_en")]),
    "exchanged_outputs": ([], [exchange_ports("scan_out[4]", "scan_out[5]")]),
    "off_chain": ([spare_flop], []),
    "sync_end": ([move_flop_to_end(7, "u_register_port/u_to_core/stage1_reg")], []),
    "unbalanced": ([add_flop(6, "u_job/count_reg_12")], []),
    "fan_out": ([spare_flop], [join("u_job/spare_reg", "SI", "u_job/count_reg_3", "QN")]),
    "short_loop": ([], [join("u_job/count_reg_5", "QN", "u_job/count_reg_3", "QN")]),
    "missing_length": ([drop_length("mrg_split", 3)], []),
    "missing_pin": ([drop_pin("mrg_split", "scan_out[3]")], [open_pin("u_split", "scan_out[3]")]),
    "bypass": ([drop_chain(7)], []),
    "open_output": ([], [open_pin("u_register_port/ready_reg", "QN")]),
    "open_port": ([], [open_pin("scan_in_buffer_3", "A")]),
}


# WRITERS
def write_def(path, case, layout):
    lines = [
        f"# Written by tests/cases/bad_scan_top.py, case {case}",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN mrg_engine ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
        "",
    ]
    for row, y in enumerate(row_ys):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {row_origin} {y} {orient} DO {row_sites} BY 1 STEP 54 0 ;")

    components = []
    x = row_origin
    row = 0
    for name, master in layout.cells.items():
        if name in partition_places:
            _, left, bottom = partition_places[name]
            components.append(f"- {name} {master} + FIXED ( {left} {bottom} ) N ;")
            continue
        if x + widths[master] > row_origin + row_sites * 54:
            row += 1
            x = row_origin
        orient = "N" if row % 2 == 0 else "FS"
        components.append(f"- {name} {master} + PLACED ( {x} {row_ys[row]} ) {orient} ;")
        x += widths[master]
    lines += ["", f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", ""]

    ports = []
    for net, terminals in layout.nets.items():
        for instance, pin in terminals:
            if instance == "PIN":
                ports.append((pin, net))
    ports.sort(key=lambda port: port[0])
    lines.append(f"PINS {len(ports)} ;")
    for number, (port, net) in enumerate(ports):
        direction = "OUTPUT" if port.startswith("scan_out") else "INPUT"
        use = "CLOCK" if port.endswith("clk") else "SIGNAL"
        lines.append(f"- {port} + NET {net} + DIRECTION {direction} + USE {use}")
        lines.append(f"  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 {5400 + 432 * number} ) N ;")
    lines += ["END PINS", ""]

    lines += [
        "SPECIALNETS 2 ;",
        "- VDD ( * VDD ) + USE POWER ;",
        "- VSS ( * VSS ) + USE GROUND ;",
        "END SPECIALNETS",
        "",
    ]
    nets = {net: terminals for net, terminals in layout.nets.items() if terminals}
    lines.append(f"NETS {len(nets)} ;")
    for net, terminals in nets.items():
        lines.append(f"- {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in terminals) + " ;")
    lines += ["END NETS", "", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def write_lef(path, partition, missing_pins):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        "  DATABASE MICRONS 1000 ;",
        "END UNITS",
        "",
        f"MACRO {partition}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {block_size / 1000} BY {block_size / 1000} ;",
    ]
    for number, pin in enumerate(partition_pins):
        if pin in missing_pins:
            continue
        x = 1.08 + 0.432 * number
        direction = "OUTPUT" if pin.startswith("scan_out") else "INPUT"
        lines += [
            f"  PIN {pin}",
            f"    DIRECTION {direction} ;",
            "    USE SIGNAL ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {x:.3f} {block_size / 1000 - 0.084:.3f} {x + 0.024:.3f} {block_size / 1000} ;",
            "    END",
            f"  END {pin}",
        ]
    lines += [f"END {partition}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


# The check reads the flow settings, the package and each partition's LEF and chains file from its working
# folder, so every case folder holds a build tree of its own beside links to the repository.
shutil.rmtree(target, ignore_errors=True)
for case in ["good"] + list(faults):
    plan_edits, layout_edits = faults.get(case, ([], []))
    plan = good_plan()
    for edit in plan_edits:
        edit(plan)
    layout = build(plan)
    for edit in layout_edits:
        edit(layout)

    folder = target / case
    folder.mkdir(parents=True)
    for link in ("flow", "rtl"):
        (folder / link).symlink_to(repository / link)
    for partition, lengths in plan["lengths"].items():
        views = folder / "build" / partition
        views.mkdir(parents=True)
        write_lef(views / f"{partition}.lef", partition, plan["missing_pins"][partition])
        chains = [f"chain {bit} scan_in[{bit}] scan_out[{bit}] {length}"
                  for bit, length in enumerate(lengths) if length is not None]
        (views / "scan_chains.txt").write_text("\n".join(chains) + "\n")
    write_def(folder / "mrg_engine.def", case, layout)
print(f"{target}: good top and {len(faults)} faults: {' '.join(faults)}")
