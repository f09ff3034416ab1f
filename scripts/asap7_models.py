"""Simulation models of the ASAP7 standard cells for Icarus Verilog, made from the kit's own files."""

import os
import re
from pathlib import Path

FLAVOURS = ("R", "L", "SL")

MODULE = re.compile(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)\bendmodule\b", re.S)
SPECIFY = re.compile(r"\bspecify\b.*?\bendspecify\b", re.S)
EMPTY = re.compile(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*;\s*endmodule\b")


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    path = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    sources = sorted(path.glob("asap7sc7p5t_*.v"))
    if len(sources) < 5:
        raise RuntimeError(f"kit cell models missing in {path}")
    return path, sources


def _expand(match):
    base, ports, body = match.groups()
    # Icarus rejects the edge-sensitive ifnone paths of the specify blocks, and without them the delayed_* copies of
    # the pins that the timing checks would drive stay undriven. The blocks are dropped and the copies tied to the pins.
    body = SPECIFY.sub("", body)
    port_names = {name.strip() for name in ports.split(",")}
    delayed = sorted({name for name in re.findall(r"\bdelayed_(\w+)\b", body) if name in port_names})
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    copies = []
    for flavour in FLAVOURS:
        copies.append(f"module {base}_ASAP7_75t_{flavour} ({ports});{body}{ties}endmodule")
    return "\n\n".join(copies)


def write_models(target):
    """Writes every cell in the R, L and SL flavours to target and returns the set of cell names."""
    path, sources = kit_dir()
    text = []
    names = set()
    for source in sources:
        content = source.read_text()
        names.update(f"{base}_ASAP7_75t_{flavour}" for base in re.findall(r"\bmodule\s+(\w+)_ASAP7_75t_R\b", content)
                     for flavour in FLAVOURS)
        text.append(MODULE.sub(_expand, content))

    # Physical-only cells (taps, fill, decap) come from the flow's empty modules.
    empty = (path / "empty.v").read_text()
    for base in EMPTY.findall(empty):
        for flavour in FLAVOURS:
            name = f"{base}_ASAP7_75t_{flavour}"
            if name not in names:
                names.add(name)
                text.append(f"module {name};\nendmodule\n")

    Path(target).write_text("\n".join(text))
    return names
