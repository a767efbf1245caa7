#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs is unchanged since its last run."""

import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

COMMON = ("head", "sources", "macros", "corners")


LABEL = re.compile(r"^# \[([a-z][a-z ]*)\]$")


def sections(config):
    """The lines of config.mk from each '# [name]' label to the next, comments included."""
    found = {"head": []}
    current = "head"
    for line in config.read_text().splitlines():
        label = LABEL.match(line)
        if label:
            current = label.group(1)
            if current in found:
                sys.exit(f"stage.py: {config} has two sections '# [{current}]'")
            found[current] = []
            continue
        found[current].append(line)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--after", default="")
    parser.add_argument("--sections", default="")
    parser.add_argument("--settings", default="")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    words = sys.argv[1:]
    if "--" not in words:
        sys.exit("stage.py: the command follows '--'")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]

    stamps = pathlib.Path(args.stamps)
    stamps.mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256()
    digest.update(f"stage {args.stage}\nsettings {args.settings}\n".encode())

    if args.after:
        previous = stamps / f"{args.after}.sha256"
        if not previous.exists():
            sys.exit(f"{args.stage}: stage {args.after} has not run")
        digest.update(previous.read_bytes())

    # settings of this stage only, so that a later stage's change leaves earlier results alone
    found = sections(pathlib.Path(args.config))
    wanted = list(COMMON) + [name for name in args.sections.split(",") if name]
    for name in wanted:
        if name not in found:
            sys.exit(f"{args.stage}: {args.config} has no section '# [{name}]'")
        digest.update(f"[{name}]\n".encode() + "\n".join(found[name]).encode())

    for name in sorted(args.inputs):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"{args.stage}: input {name} is missing")
        digest.update(f"\n{name}\n".encode() + hashlib.sha256(path.read_bytes()).digest())

    stamp = stamps / f"{args.stage}.sha256"
    value = digest.hexdigest() + "\n"
    present = all(pathlib.Path(name).exists() for name in args.outputs)
    if present and stamp.exists() and stamp.read_text() == value:
        print(f"{args.stage}: inputs unchanged, {stamp.name} is current")
        return

    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [name for name in args.outputs if not pathlib.Path(name).exists()]
    if missing:
        sys.exit(f"{args.stage}: finished without {' '.join(missing)}")
    stamp.write_text(value)


if __name__ == "__main__":
    main()
