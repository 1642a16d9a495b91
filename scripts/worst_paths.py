#!/usr/bin/env python3
"""Worst paths as reStructuredText tables"""

import argparse
import json
import re
import sys
from pathlib import Path

PORT_NAMES = ["ll0", "ll1", "tw", "mc0", "mc1"]

SESSIONS = [
    ("func", "setup", "SS"),
    ("func", "hold", "FF"),
    ("shift", "setup", "SS"),
    ("shift", "hold", "FF"),
]

# Units by hierarchy, first match wins
UNITS = [
    (r"g_port\[(\d)\]\.u_input\.", "input {port}"),
    (r"g_port\[(\d)\]\.u_admission\.", "admission {port}"),
    (r"g_port\[(\d)\]\.u_buffer\.u_sram_\w+\.u_macro", "macro {port}"),
    (r"g_port\[(\d)\]\.u_buffer\.", "buffer {port}"),
    (r"u_switch\.g_output\[(\d)\]\.u_output\.", "output {port}"),
    (r"u_switch\.u_allocator\.", "allocator"),
    (r"u_switch\.u_crossbar\.", "crossbar"),
    (r"u_ahb_regs\.", "AHB registers"),
    (r"u_reset_pipe\.", "reset pipe"),
    (r"u_clock_mux\.", "clock mux"),
    (r"^(ll\d|tw|mc\d)_", "{interface} pins"),
    (r"^(ahb)_", "AHB pins"),
    (r"^(clk|scan_|test_|rst_)", "clock, reset and test pins"),
]

# Pipeline stage by register, matched against the name below the unit
STAGES = [
    # input unit
    (r"u_input\.receive_", "RX"),
    (r"u_input\..*(in_packet|packet_route|discard_event|u_vc_gate)", "RC"),
    # admission
    (r"u_admission\..*(owed_vc|surplus_vc|reserve_vc|occupancy|free_slots|pool_size"
     r"|class_applied|shift|u_vc_gate)", "admission loop"),
    (r"u_admission\.(credit|send_enable|init_count)", "credit return"),
    # buffer manager
    (r"u_buffer\.(write_\w+|stack_top|stack_count|fresh)", "RC"),
    (r"u_buffer\..*(link_entry|tail_vc|u_link_gate|u_tail_gate)", "BW"),
    (r"u_buffer\..*(head_vc|head_valid_vc|successor_vc|successor_valid_vc|u_list_gate"
     r"|read_slot|read_valid|lookup_\w+)", "SA"),
    (r"u_buffer\.read_data", "RD"),
    (r"u_macro/(raddr_in|ren_in)", "BR"),
    (r"u_macro/(waddr_in|wdata_in|wen_in|wmask_in)", "BW"),
    (r"u_macro/rdata_out", "RD"),
    # output unit
    (r"u_output\.credit_return", "credit pins"),
    (r"u_output\.(select_read|vc_read|eop_read)", "BR"),
    (r"u_output\.(vc_data|eop_data)", "RD"),
    (r"u_output\.tx_", "TX"),
    (r"u_output\.", "SA"),
    # allocator
    (r"u_allocator\.u_age\.", "SA age"),
    (r"u_allocator\.", "SA"),
    # the rest of the block
    (r"u_ahb_regs\.", "configuration"),
    (r"u_reset_pipe\.", "reset"),
    (r"^(ll\d|tw|mc\d)_\w+", "pins"),
    (r"^(ahb_|clk|scan_|test_|rst_)", "pins"),
]

# Name parts left out of the tables
SHORT_FORMS = [
    (r"\$_\w+", ""),
    (r"\.u_icg$", ""),
    (r"^u_switch\.", ""),
    (r"\bg_port\[(\d)\]", r"port\1"),
    (r"\bg_output\[(\d)\]\.u_output", r"output\1"),
    (r"\bg_(\w+\[)", r"\1"),
    (r"\bu_(\w+)", r"\1"),
]

SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
POINT_LINE = re.compile(r"^(Startpoint|Endpoint): (\S+)")
PIN_LINE = re.compile(r"[\^v] (\S+) \((\S+)\)\s*$")
ADDER_CELL = re.compile(r"^(FA|HA|MAJ)")


def fail(message):
    print(f"Worst paths: FAIL {message}")
    sys.exit(1)


def read_paths(report):
    """Paths of a report, each with start, end, slack and the pins of its data arrival"""
    paths = []
    path = None
    for line in report.read_text().splitlines():
        point = POINT_LINE.match(line)
        if point and point.group(1) == "Startpoint":
            path = {"start": point.group(2), "pins": [], "state": "clock"}
            paths.append(path)
        elif path is None:
            continue
        elif point:
            path["end"] = point.group(2)
        elif path["state"] == "clock" and ("clock network delay" in line or "input external delay" in line):
            path["state"] = "data"
        elif path["state"] == "data" and "data arrival time" in line:
            path["state"] = "required"
        elif path["state"] == "data" and PIN_LINE.search(line):
            path["pins"].append(PIN_LINE.search(line).groups())
        elif SLACK_LINE.match(line):
            path["slack"] = float(SLACK_LINE.match(line).group(1))

    for path in paths:
        if "end" not in path or "slack" not in path or len(path["pins"]) < 2:
            fail(f"{report}: the path from {path['start']} is incomplete")
        launch = [name for name, cell in path["pins"] if name.startswith(path["start"] + "/")]
        path["start_pin"] = launch[-1] if launch else path["start"]
        path["end_pin"] = path["pins"][-1][0]
        logic = [cell for name, cell in path["pins"][1:-1] if not name.startswith(path["start"] + "/")]
        path["depth"] = len(logic)
        path["adders"] = sum(1 for cell in logic if ADDER_CELL.match(cell))
    return paths


def unit_of(name):
    for pattern, label in UNITS:
        found = re.search(pattern, name)
        if found:
            value = found.group(1) if found.groups() else ""
            if value.isdigit():
                return label.format(port=f"{value} ({PORT_NAMES[int(value)]})")
            return label.format(interface=value)
    return "other"


def stage_of(name):
    for pattern, label in STAGES:
        if re.search(pattern, name):
            return label
    return "other"


def short_name(name):
    for pattern, replacement in SHORT_FORMS:
        name = re.sub(pattern, replacement, name)
    return name


def describe(path):
    """Units, stage and unmapped names of one path"""
    start_unit = unit_of(path["start"])
    end_unit = unit_of(path["end"])
    units = start_unit if start_unit == end_unit else f"{start_unit} to {end_unit}"
    if re.search(r"u_buffer\.read_data", path["start"]) and re.search(r"u_output\.tx_", path["end"]):
        units += " via crossbar"

    start_pin = path["start_pin"]
    start_stage = stage_of(start_pin if "u_macro/" in start_pin else path["start"])
    end_stage = stage_of(path["end_pin"] if "u_macro/" in path["end_pin"] else path["end"])
    stage = start_stage if start_stage == end_stage else f"{start_stage} to {end_stage}"
    if path["end_pin"].endswith("/SI"):
        stage = f"scan hop, {stage}"
    elif path["end_pin"].endswith("/ENA"):
        stage = f"{stage}, gate enable"

    unmapped = []
    for name, unit, stage_label in ((path["start"], start_unit, start_stage), (path["end"], end_unit, end_stage)):
        if "other" in (unit, stage_label):
            unmapped.append(name)
    return units, stage, unmapped


def table(title, paths, count):
    rows = [
        "",
        f".. list-table:: {title}",
        "   :header-rows: 1",
        "",
        "   * - Start",
        "     - End",
        "     - Slack (ps)",
        "     - Units",
        "     - Stage",
        "     - Cells (adders)",
    ]
    unmapped = []
    for path in sorted(paths, key=lambda entry: entry["slack"])[:count]:
        units, stage, names = describe(path)
        unmapped += names
        rows += [
            f"   * - ``{short_name(path['start'])}``",
            f"     - ``{short_name(path['end_pin'] if path['end_pin'].endswith('/SI') else path['end'])}``",
            f"     - {path['slack']:.1f}",
            f"     - {units}",
            f"     - {stage}",
            f"     - {path['depth']} ({path['adders']})",
        ]
    return rows, unmapped


def read_slacks(work_dir, mode, corner):
    path = work_dir / f"{mode}_{corner}.slack"
    if not path.exists():
        fail(f"no {path}")
    words = path.read_text().split()
    figures = dict(zip(words[0::2], words[1::2]))
    if not {"setup", "hold"} <= figures.keys():
        fail(f"{path} holds no setup and hold slack")
    return float(figures["setup"]), float(figures["hold"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work_dir", type=Path, help="folder of the timing reports")
    parser.add_argument("--count", type=int, default=10, help="paths per table")
    parser.add_argument("--signoff-report", type=Path, help="sign-off report.json to compare the worst slacks with")
    parser.add_argument("-o", "--output", type=Path, help="fragment file (default: standard output)")
    arguments = parser.parse_args()

    # Worst slacks of each session
    signoff = {}
    if arguments.signoff_report:
        signoff = json.loads(arguments.signoff_report.read_text()).get("figures", {})
        if not signoff:
            fail(f"{arguments.signoff_report} holds no figures")
    lines = [
        ".. list-table:: Worst slacks",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Corner",
        "     - Setup (ps)",
        "     - Hold (ps)",
    ]
    if signoff:
        lines += ["     - Sign-off setup (ps)", "     - Sign-off hold (ps)"]
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            setup, hold = read_slacks(arguments.work_dir, mode, corner)
            lines += [f"   * - {mode}", f"     - {corner}", f"     - {setup:.2f}", f"     - {hold:.2f}"]
            if signoff:
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key not in signoff:
                        fail(f"sign-off has no figure {key}")
                    lines.append(f"     - {signoff[key] * 1000:.2f}")

    # One table per mode and check
    unmapped = []
    for mode, check, corner in SESSIONS:
        report = arguments.work_dir / f"{mode}_{check}_{corner}.rpt"
        if not report.exists():
            fail(f"no report {report}")
        paths = read_paths(report)
        if not paths:
            fail(f"no path in {report}")
        print(f"Worst paths: {len(paths)} paths in {report.name}, worst {min(p['slack'] for p in paths):.1f} ps")
        rows, names = table(f"{check.capitalize()} at {corner}, mode {mode}", paths, arguments.count)
        lines += rows
        unmapped += names

    # Names outside the tables above
    if unmapped:
        names = sorted(set(unmapped))
        print(f"Worst paths: {len(names)} names map to no unit or stage: {', '.join(names)}")
        lines += ["", "These names map to no unit or stage and are shown as *other*:", ""]
        lines += [f"* ``{name}``" for name in names]

    text = "\n".join(lines) + "\n"
    if arguments.output:
        arguments.output.write_text(text)
        print(f"Worst paths: fragment written to {arguments.output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
