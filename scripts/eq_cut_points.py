#!/usr/bin/env python3
"""Cut the points that metal revision 2 changes, in an RTL copy or a netlist.

Group "read" is CONFIG's bits 11:8 as a read selects them (REVISION, 0
before release 1.4), and "capture" the IDCODE version that Capture-DR loads
into data_shift[31:28]. Each comes from new inputs (cut_read_data,
cut_version_capture) in both designs alike. Every other register's value
on bits 11:8 stays compared, and the registers keep their enables.

usage: eq_cut_points.py rtl FOLDER GROUPS          (edits FOLDER/rtl in place)
       eq_cut_points.py netlist TOP IN OUT GROUPS  (GROUPS: read,capture)
"""
import re
import sys

PORTS = ("  output logic [15:0] scan_out\n",
         "  output logic [15:0] scan_out,\n"
         "  input  logic [3:0]  cut_read_data,\n"
         "  input  logic [3:0]  cut_version_capture\n")


def refuse(message):
    sys.exit(f"eq_cut_points: FAIL {message}")


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        refuse(f"{where}: {text.count(old)} matches of {old!r}, expected 1")
    return text.replace(old, new)


def edit(path, pairs):
    with open(path) as handle:
        text = handle.read()
    for old, new in pairs:
        text = replace_once(text, old, new, path)
    with open(path, "w") as handle:
        handle.write(text)


def cut_rtl(folder, groups):
    top = [PORTS]
    if "read" in groups:
        top.append((" u_regs (\n", " u_regs (\n    .cut_read_data   (cut_read_data),\n"))
        edit(f"{folder}/rtl/lf_regs.sv", [
            ("  output logic [31:0]       s_axil_rdata,\n",
             "  input  logic [3:0]        cut_read_data,\n  output logic [31:0]       s_axil_rdata,\n"),
            ("      read_value = 32'(GF_MULTIPLIERS[4:0]);\n",
             "      read_value = {20'd0, cut_read_data, 3'd0, 5'(GF_MULTIPLIERS)};\n"),
        ])
    if "capture" in groups:
        top.append(("  lf_tap u_tap (\n", "  lf_tap u_tap (\n    .cut_version_capture (cut_version_capture),\n"))
        edit(f"{folder}/rtl/lf_tap.sv", [
            ("  input  logic        tdi,\n",
             "  input  logic        tdi,\n  input  logic [3:0]  cut_version_capture,\n"),
            ("{id_version, ID_PART, id_manufacturer, 1'b1}",
             "{cut_version_capture, ID_PART, id_manufacturer, 1'b1}"),
        ])
    edit(f"{folder}/rtl/limpkin_fec.sv", top)


def instances(text):
    """Each instance statement's span, name and pin connections."""
    pattern = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        yield match, match.group(2).lstrip("\\"), pins


def reconnect(text, match, moves):
    """The statement of match with each (pin, net) of moves made."""
    body = match.group(0)
    for pin, net in moves:
        body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", body)
        if count != 1:
            refuse(f"{match.group(2)} has {count} pins {pin}")
    return text[:match.start()] + body + text[match.end():]


def cut_netlist(top, source, target, groups):
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module " + re.escape(top) + r" \((.*?)\);", text, re.S)
    if not header:
        refuse(f"no module {top} in {source}")
    text = text[:header.start(1)] + header.group(1) + ",\n    cut_read_data,\n    cut_version_capture" + text[header.end(1):]
    text = replace_once(text, "\n input core_clk;\n",
                        "\n input core_clk;\n input [3:0] cut_read_data;\n input [3:0] cut_version_capture;\n", source)
    cells = list(instances(text))
    by_name = {name: (match, pins) for match, name, pins in cells}
    edits = []

    # The version tie nets reach the IDCODE capture and, in a netlist of
    # release 1.4 or later, the spare gates that put them on the read data.
    # "read" cuts the spares' pins and "capture" the others.
    for index in range(4):
        nets = [pins.get("H", pins.get("L", "")).strip() for name, (match, pins) in by_name.items()
                if name.startswith(f"u_tap.g_version[{index}].u_bit.u_")]
        loads = [(name, pin) for match, name, pins in cells for pin, net in pins.items()
                 if net.strip() in nets and pin not in ("H", "L")]
        for group, spare, inputs in (("read", True, "cut_read_data"), ("capture", False, "cut_version_capture")):
            if group not in groups:
                continue
            cut = [(name, pin) for name, pin in loads if name.startswith("spare_") == spare]
            if not cut:
                refuse(f"version bit {index} reaches no {group} logic in {source}")
            edits.extend((name, pin, f"{inputs}[{index}]") for name, pin in cut)

    # Later statements first, so that earlier spans stay valid
    moves = {}
    for name, pin, net in edits:
        moves.setdefault(name, []).append((pin, net))
    for name in sorted(moves, key=lambda name: by_name[name][0].start(), reverse=True):
        text = reconnect(text, by_name[name][0], moves[name])
    with open(target, "w") as handle:
        handle.write(text)
    print(f"eq_cut_points: {len(edits)} pins cut in {target}")


def main():
    groups = set(sys.argv[-1].split(",")) if len(sys.argv) > 3 else set()
    if not groups or not groups <= {"read", "capture"}:
        sys.exit(__doc__)
    if len(sys.argv) == 4 and sys.argv[1] == "rtl":
        cut_rtl(sys.argv[2], groups)
    elif len(sys.argv) == 6 and sys.argv[1] == "netlist":
        cut_netlist(*sys.argv[2:5], groups)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
