#!/usr/bin/env python3
"""Supply voltages of a hand-off timing model, from the kit's pad library of the same corner."""
import argparse
import re
from pathlib import Path

EXPECTED = ("VDD", "VSS", "IOVDD", "IOVSS")
VOLTAGE_MAP = re.compile(r'voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-+0-9.eE]+)\s*\)\s*;?')
NOMINAL = re.compile(r"nom_voltage\s*:\s*([-+0-9.eE]+)")
PG_PIN = re.compile(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')
VOLTAGE_NAME = re.compile(r'voltage_name\s*:\s*"?(\w+)"?')


def fail(message):
    raise SystemExit(f"liberty_supplies: {message}")


def read(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path).read_text()


def voltages(text, path):
    found = {}
    for name, value in VOLTAGE_MAP.findall(text):
        if name in found:
            fail(f"{path} maps {name} twice")
        found[name] = float(value)
    if not found:
        fail(f"{path} has no voltage map")
    return found


def nominal(text, path):
    match = NOMINAL.search(text)
    if not match:
        fail(f"{path} has no nom_voltage")
    return float(match.group(1))


def volts(value):
    return f"{value:.2f}" if round(value, 2) == value else f"{value:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="timing model of the die")
    parser.add_argument("--kit", required=True, help="the kit's pad library of the model's corner")
    parser.add_argument("--check", action="store_true", help="only check the model's map against the kit's")
    args = parser.parse_args()
    model, kit = read(args.model), read(args.kit)

    # The kit names its supplies in lower case, the die's pins in upper case
    kit_map = {name.upper(): value for name, value in voltages(kit, args.kit).items()}
    model_map = voltages(model, args.model)
    missing = [name for name in EXPECTED if name not in model_map]
    unknown = [name for name in model_map if name.upper() not in kit_map]
    if missing or unknown:
        fail(f"{args.model}: supplies missing {', '.join(missing) or 'none'}, "
             f"unknown to {Path(args.kit).name} {', '.join(unknown) or 'none'}")
    if nominal(model, args.model) != nominal(kit, args.kit):
        fail(f"{args.model} has nom_voltage {nominal(model, args.model)}, "
             f"{args.kit} {nominal(kit, args.kit)}: not the same corner")

    pins = {name: VOLTAGE_NAME.search(body) for name, body in PG_PIN.findall(model)}
    unnamed = [name for name, match in pins.items() if not match or match.group(1) not in model_map]
    absent = [name for name in EXPECTED if name not in pins]
    if unnamed or absent:
        fail(f"{args.model}: pg_pins without a mapped voltage_name {', '.join(unnamed) or 'none'}, "
             f"supplies without a pg_pin {', '.join(absent) or 'none'}")

    wrong = {name: value for name, value in model_map.items() if value != kit_map[name.upper()]}
    if args.check:
        if wrong:
            fail(f"{args.model}: " + ", ".join(f"{name} at {volts(value)} V where the kit's pads take "
                                                f"{volts(kit_map[name.upper()])} V" for name, value in wrong.items()))
        print(f"{args.model}: " + ", ".join(f"{name} {volts(value)} V" for name, value in model_map.items())
              + f", as {Path(args.kit).name}")
        return

    def mapped(match):
        return f'voltage_map("{match.group(1)}", {volts(kit_map[match.group(1).upper()])});'
    Path(args.model).write_text(VOLTAGE_MAP.sub(mapped, model))
    print(f"{args.model}: " + ", ".join(f"{name} {volts(kit_map[name.upper()])} V" for name in model_map)
          + (f" (changed {', '.join(wrong)})" if wrong else ""))


if __name__ == "__main__":
    main()
