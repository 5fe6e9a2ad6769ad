#!/usr/bin/env python3
"""Modes of the sign-off configuration, their constraint files, and the audit of a written SDC."""
import argparse
import glob
import os
import re
import tomllib
from pathlib import Path

# Tcl and SDC words that set nothing in the timer
NOT_CONSTRAINTS = {"set", "source", "read_sdc", "if", "else", "elseif", "foreach", "puts", "current_design"}


def fail(message):
    raise SystemExit(f"mode_constraints: {message}")


def expand(text, variables, where):
    def value(match):
        name = match.group(1)
        if name in variables:
            return str(variables[name])
        if name in os.environ:
            return os.environ[name]
        fail(f"{where}: unknown variable ${name}")
    return re.sub(r"\$(\w+)", value, text)


def load(path, variables, seen):
    if path in seen:
        fail(f"{path} is included twice")
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    modes = []
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        modes += load(expand(name, variables, path), variables, seen)
    return modes + [dict(mode, origin=path) for mode in config.get("mode", [])]


def read_modes(config, overrides):
    """Modes in the order of the configuration, with their constraint files expanded."""
    try:
        with open(config, "rb") as handle:
            variables = tomllib.load(handle).get("vars", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config}: {error}")
    for setting in overrides:
        name, _, value = setting.partition("=")
        variables[name] = value
    modes = load(config, variables, set())
    if not modes:
        fail(f"{config} and its includes define no mode")
    names = [mode.get("name") for mode in modes]
    if None in names or len(set(names)) != len(names):
        fail(f"modes without a name or named twice: {names}")
    for mode in modes:
        files = []
        for entry in mode.get("sdc", []):
            pattern = expand(entry, variables, mode["origin"])
            found = sorted(glob.glob(pattern)) if "*" in pattern else [pattern]
            if not found or not all(Path(name).is_file() for name in found):
                fail(f"mode {mode['name']} of {mode['origin']}: no constraint file {pattern}")
            files += found
        if not files:
            fail(f"mode {mode['name']} of {mode['origin']} lists no constraint file")
        mode["files"] = files
    return modes


def logical_lines(path):
    """Commands of an SDC file, continuation lines joined and comments dropped."""
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def commands(path, follow):
    """Every command line, with the files that a constraint file sources read in their place."""
    found = []
    for line in logical_lines(path):
        words = line.split()
        if follow and words[0] == "source" and len(words) == 2:
            if not Path(words[1]).is_file():
                fail(f"{path} sources {words[1]}, which is missing")
            found += commands(words[1], follow)
        else:
            found.append(words)
    return found


def derates(lines, where):
    """Derate factors by (early or late, delay type)."""
    factors = {}
    for words in lines:
        if words[0] != "set_timing_derate":
            continue
        flags = set(words[1:-1])
        unknown = flags - {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check"}
        if unknown:
            fail(f"{where}: derate with {' '.join(sorted(unknown))} is not audited")
        try:
            factor = float(words[-1])
        except ValueError:
            fail(f"{where}: derate without a factor: {' '.join(words)}")
        sides = [side for side in ("early", "late") if f"-{side}" in flags] or ["early", "late"]
        kinds = [kind for kind in ("cell_delay", "net_delay", "cell_check") if f"-{kind}" in flags]
        for side in sides:
            for kind in kinds or ["cell_delay", "net_delay"]:
                factors[side, kind] = factor
    return factors


def clock_names(lines):
    names = set()
    for words in lines:
        if words[0] in ("create_clock", "create_generated_clock") and "-name" in words:
            names.add(words[words.index("-name") + 1])
    return names


def audit(mode, written):
    """Fails where the written SDC lacks a kind of constraint, a derate or a clock of the mode's files."""
    source = [words for path in mode["files"] for words in commands(path, follow=True)]
    if not Path(written).is_file():
        fail(f"{written} is missing")
    output = commands(written, follow=False)
    standalone = [" ".join(words) for words in output if words[0] in ("source", "read_sdc", "include")
                  or re.search(r"\b(build|constraints)/", " ".join(words))]
    if standalone:
        fail(f"{written} reads other files: {standalone[0]}")
    kinds = {words[0] for words in source if re.match(r"(set|create|group|remove|reset)_", words[0])}
    missing = sorted(kinds - {words[0] for words in output} - NOT_CONSTRAINTS)
    if missing:
        fail(f"{written} holds no {', '.join(missing)}, which the files of mode {mode['name']} set")
    expected, found = derates(source, mode["name"]), derates(output, written)
    if expected != found:
        fail(f"{written} derates {found or 'nothing'}, the files of mode {mode['name']} {expected or 'nothing'}")
    lost = sorted(clock_names(source) - clock_names(output))
    if lost:
        fail(f"{written} defines no clock {', '.join(lost)}")
    print(f"{written}: holds every kind of constraint of mode {mode['name']} ({len(kinds)} kinds), "
          f"its clocks {', '.join(sorted(clock_names(source)))} and its {len(expected)} derate factors")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a variable of the configuration, as sign-off's -D")
    parser.add_argument("--mode", help="print this mode's constraint files and variables")
    parser.add_argument("--audit", metavar="SDC", help="audit this written SDC against the mode's files")
    args = parser.parse_args()
    modes = read_modes(args.config, args.set)
    if not args.mode:
        print(" ".join(mode["name"] for mode in modes))
        return
    chosen = [mode for mode in modes if mode["name"] == args.mode]
    if not chosen:
        fail(f"{args.config} has no mode {args.mode}")
    if args.audit:
        audit(chosen[0], args.audit)
        return
    for path in chosen[0]["files"]:
        print(f"sdc {path}")
    for name, value in chosen[0].get("vars", {}).items():
        print(f"var {name} {value}")


if __name__ == "__main__":
    main()
