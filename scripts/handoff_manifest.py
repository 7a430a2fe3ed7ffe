#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, SHA-256, source and make target."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

SRAM_NOTE = (
    "The SRAMs ({macros}) have a typical timing view only. Each "
    "corner's view of mlp_top reads that view, with 10% derate on the SRAMs' arcs and checks, so "
    "a figure that an SRAM path decides is an estimate. The view session counts the ports whose "
    "arcs pass through an SRAM data pin:"
)


class HandoffError(Exception):
    pass


def read_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the hand-off folder")
    parser.add_argument("--build", required=True, help="the build folder the files were taken from")
    parser.add_argument("--entry", nargs=3, action="append", required=True, metavar=("FILE", "SOURCE", "TARGET"),
                        help="a file in the folder, its source, and the make target that makes the source (- if committed)")
    parser.add_argument("--macro-paths", nargs=2, action="append", default=[], metavar=("FILE", "REPORT"),
                        help="a timing view and its session's count of ports whose arcs pass through an SRAM")
    return parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def commit_name(root):
    result = subprocess.run(["git", "-C", root, "describe", "--always", "--dirty"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise HandoffError(f"git describe failed in {root}: {result.stderr.strip()}")
    return result.stdout.strip()


def shown_path(path, build, root):
    for base in (build, root):
        relative = os.path.relpath(os.path.abspath(path), os.path.abspath(base))
        if not relative.startswith(".."):
            return relative
    return path


def check_files(folder, entries, build, root):
    rows = []
    for name, source, target in entries:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise HandoffError(f"{name} is missing from {folder}")
        if not os.path.isfile(source):
            raise HandoffError(f"{source}, the source of {name}, is missing")
        digest = sha256(path)
        if digest != sha256(source):
            raise HandoffError(f"{name} differs from its source {source}")
        if os.path.getsize(path) == 0:
            raise HandoffError(f"{name} is empty")
        made_by = "committed" if target == "-" else f"make {target}"
        rows.append((name, os.path.getsize(path), digest, made_by, shown_path(source, build, root)))

    # Leftovers of an earlier hand-off would otherwise pass unnoticed
    listed = {name for name, _, _ in entries} | {"MANIFEST.rst", "SHA256SUMS"}
    for directory, _, files in os.walk(folder):
        for file_name in files:
            name = os.path.relpath(os.path.join(directory, file_name), folder)
            if name not in listed:
                raise HandoffError(f"{name} in {folder} is no entry of the hand-off; remove it")
    return rows


def read_macro_paths(report):
    if not os.path.isfile(report):
        raise HandoffError(f"{report} is missing")
    figures = {}
    ports = []
    with open(report) as stream:
        for line in stream:
            line = line.rstrip("\n")
            match = re.fullmatch(r"(macros|macro data pins|inputs that reach a macro data pin|"
                                 r"outputs that a macro data pin reaches): (.*)", line)
            if match:
                figures[match.group(1)] = match.group(2)
            elif line.startswith("port: "):
                ports.append(line[len("port: "):])
            else:
                raise HandoffError(f"{report}: unread line '{line}'")
    for key in ("macros", "macro data pins", "inputs that reach a macro data pin", "outputs that a macro data pin reaches"):
        if key not in figures:
            raise HandoffError(f"{report} has no line '{key}'")
    inputs = int(figures["inputs that reach a macro data pin"])
    outputs = int(figures["outputs that a macro data pin reaches"])
    if int(figures["macro data pins"]) == 0 or inputs + outputs != len(ports):
        raise HandoffError(f"{report}: its counts and port list disagree")
    return figures["macros"], inputs, outputs, ports


def empty_cells(gds_path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds_path)
    return sorted(cell.name for cell in layout.each_cell() if cell.is_empty())


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_manifest(folder, build, commit, rows, macro_paths, notes):
    lines = ["PURUS-MLP hand-off", "==================", ""]
    lines.append(f"Written by ``make handoff`` in a checkout at commit ``{commit}``, from the finished levels "
                 f"in ``{build}``, shown relative to it or to the checkout. The SHA-256 sums are also in "
                 f"``SHA256SUMS``, for ``sha256sum -c``.")
    lines += ["", "Files", "-----", ""]
    lines += table(("File", "Bytes", "SHA-256", "Made by", "Source"), rows)

    macros = sorted({name for entry in macro_paths.values() for name in entry[0].split()})
    lines += ["", "Estimates", "---------", "", SRAM_NOTE.format(macros=", ".join(macros)), ""]
    # Views with the same count share one line
    groups = {}
    for name, (macros, inputs, outputs, ports) in macro_paths.items():
        groups.setdefault((inputs, outputs, tuple(ports)), []).append(name)
    for (inputs, outputs, ports), names in groups.items():
        files = ", ".join(f"``{name}``" for name in names)
        if inputs + outputs == 0:
            lines.append(f"* {files}: no port. These views rest on the SRAMs' typical view only through the "
                         f"capacitance of the SRAMs' clock pins on the core_clk tree, which enters the tree's "
                         f"insertion delay in every core_clk arc.")
        else:
            lines.append(f"* {files}: {inputs} inputs and {outputs} outputs, whose arcs are estimates: "
                         + ", ".join(f"``{port}``" for port in ports) + ".")
    lines.append("")
    lines.append("The views, netlists and parasitics of mlp_lane hold no SRAM.")

    if notes:
        lines += ["", "Notes", "-----", ""]
        lines += [f"* {note}" for note in notes]

    with open(os.path.join(folder, "MANIFEST.rst"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "SHA256SUMS"), "w") as stream:
        for name, _, digest, _, _ in rows:
            stream.write(f"{digest}  {name}\n")


def collect_notes(folder, rows):
    notes = []

    # Files with equal content, such as parasitics from one extraction under each corner's name
    by_digest = {}
    for name, _, digest, _, _ in rows:
        by_digest.setdefault(digest, []).append(name)
    for names in by_digest.values():
        if len(names) > 1:
            note = "Equal content: " + ", ".join(f"``{name}``" for name in names) + "."
            if all(name.endswith(".spef") for name in names):
                note += (" The platform's extraction rules hold a single model, so one extraction serves every "
                         "corner's file.")
            notes.append(note)

    # Constraints that read another file
    for name, _, _, _, _ in rows:
        if name.endswith(".sdc"):
            with open(os.path.join(folder, name)) as stream:
                for line in stream:
                    match = re.match(r"\s*source\s+(\S+)", line)
                    if match:
                        notes.append(f"``{name}`` sources ``{match.group(1)}``, which is not part of the hand-off.")

    for name, _, _, _, _ in rows:
        if name.endswith(".gds"):
            cells = empty_cells(os.path.join(folder, name))
            if cells:
                notes.append(f"``{name}`` holds these cells without layout, which the kit does not provide and "
                             f"integration must replace: " + ", ".join(f"``{cell}``" for cell in cells) + ".")
    return notes


def main():
    arguments = read_arguments()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    # A manifest of an earlier call must not outlive a failed one
    for name in ("MANIFEST.rst", "SHA256SUMS"):
        if os.path.exists(os.path.join(arguments.folder, name)):
            os.remove(os.path.join(arguments.folder, name))
    try:
        commit = commit_name(root)
        rows = check_files(arguments.folder, arguments.entry, arguments.build, root)
        names = {name for name, _, _ in arguments.entry}
        macro_paths = {}
        for name, report in arguments.macro_paths:
            if name not in names:
                raise HandoffError(f"{name}, named with {report}, is no entry of the hand-off")
            macro_paths[name] = read_macro_paths(report)
        notes = collect_notes(arguments.folder, rows)
        write_manifest(arguments.folder, arguments.build, commit, rows, macro_paths, notes)
    except (HandoffError, OSError) as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    print(f"handoff: {len(rows)} files in {arguments.folder}, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
