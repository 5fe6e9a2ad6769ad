"""Macro size and signal pin edge from a LEF file."""
import re
from pathlib import Path


def macro_pins(lef_path, macro):
    """Returns (width, height, edge) with edge the side that holds every signal pin."""
    text = Path(lef_path).read_text()
    body = re.search(rf"MACRO\s+{re.escape(macro)}\b(.*?)END\s+{re.escape(macro)}\b", text, re.S)
    if not body:
        raise ValueError(f"{macro} not in {lef_path}")
    body = body.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    edges = set()
    for name, pin in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin):
            x1, y1, x2, y2 = map(float, rect)
            touching = {side for side, hit in (("bottom", y1 <= 0.01), ("top", y2 >= height - 0.01),
                                               ("left", x1 <= 0.01), ("right", x2 >= width - 0.01)) if hit}
            if not touching:
                raise ValueError(f"{macro} pin {name} is not on an edge")
            edges |= touching
    if len(edges) != 1:
        raise ValueError(f"{macro} has signal pins on {sorted(edges)}, not on one edge")
    edge = edges.pop()
    long_edges = ("bottom", "top") if width >= height else ("left", "right")
    if edge not in long_edges:
        raise ValueError(f"{macro} has its pins on the short {edge} edge")
    return width, height, edge


# Where each edge of the master ends up in each orientation
ORIENT_EDGES = {
    "R0": {"bottom": "bottom", "top": "top", "left": "left", "right": "right"},
    "MX": {"bottom": "top", "top": "bottom", "left": "left", "right": "right"},
    "MY": {"bottom": "bottom", "top": "top", "left": "right", "right": "left"},
    "R180": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
}


def facing(edge, orient):
    return ORIENT_EDGES[orient][edge]
