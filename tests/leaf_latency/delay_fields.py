#!/usr/bin/env python3
# ============================================================================
# delay_fields.py
# RTL copy with one extra register stage on the field path
# ============================================================================
"""Usage: delay_fields.py RTL_COPY_DIR

Edits leaf_pack.sv and leaf_comp.sv in RTL_COPY_DIR, a copy of the RTL. Every
field input of leaf_pack is renamed with the suffix _early and registered
once inside leaf_pack under its own name, and leaf_comp connects the renamed
ports. The stage loads with leaf_pack's field_ready, as the field register
ahead of it does, so a field that waits for the line waits in it. The fields
then reach the block register one cycle later, and nothing else changes.
"""

import os
import re
import sys

PORT = re.compile(r"^(\s*input\s+(?:logic\s+)?)(\[[^\]]*\]\s*)?(field_\w+)(\s*,?.*)$")


def delay_ports(pack_path):
    lines = open(pack_path).read().split("\n")
    start = next((i for i, line in enumerate(lines) if re.match(r"\s*module\s+leaf_pack\b", line)), None)
    if start is None:
        sys.exit(f"delay_fields: no module leaf_pack in {pack_path}")
    end = next((i for i in range(start, len(lines)) if re.match(r"\s*\);", lines[i])), None)
    if end is None:
        sys.exit(f"delay_fields: the port list of leaf_pack does not end in {pack_path}")

    ports = []
    for i in range(start, end):
        match = PORT.match(lines[i])
        if match:
            head, width, name, tail = match.groups()
            width = (width or "").strip()
            ports.append((name, width))
            lines[i] = f"{head}{width + ' ' if width else ''}{name}_early{tail}"
    names = [name for name, _ in ports]
    if "field_valid" not in names or "field_data" not in names:
        sys.exit(f"delay_fields: leaf_pack has no field_valid or field_data input, found {names}")

    stage = ["", "  // Deliberate fault: one register stage on every field input"]
    for name, width in ports:
        stage.append(f"  logic {width + ' ' if width else ''}{name};")
    stage.append("")
    stage.append("  always_ff @(posedge clk) begin")
    stage.append("    if (rst || field_ready) begin")
    for name, _ in ports:
        stage.append(f"      {name} <= rst ? '0 : {name}_early;")
    stage.append("    end")
    stage.append("  end")
    lines[end + 1:end + 1] = stage
    open(pack_path, "w").write("\n".join(lines))
    return names


def connect_ports(comp_path, names):
    text = open(comp_path).read()
    match = re.search(r"leaf_pack\s+(?:#\s*\(.*?\)\s*)?u_leaf_pack\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"delay_fields: no instance u_leaf_pack in {comp_path}")
    body = match.group(1)
    renamed = body
    for name in names:
        renamed, count = re.subn(r"\.\s*" + name + r"\b(\s*\()", "." + name + r"_early\1", renamed)
        if count != 1:
            sys.exit(f"delay_fields: port {name} is connected {count} times in {comp_path}")
    text = text[:match.start(1)] + renamed + text[match.end(1):]
    open(comp_path, "w").write(text)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    names = delay_ports(os.path.join(folder, "leaf_pack.sv"))
    connect_ports(os.path.join(folder, "leaf_comp.sv"), names)
    print(f"delay_fields: one register stage on {len(names)} field inputs of leaf_pack: {' '.join(names)}")


if __name__ == "__main__":
    main()
