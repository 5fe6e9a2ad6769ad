"""Reads flow/settings.mk for the Python helpers."""
import os
import re
from pathlib import Path


def read_settings(path="flow/settings.mk"):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    for name in values:
        if name in os.environ:
            values[name] = os.environ[name]
    return values
