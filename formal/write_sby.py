#!/usr/bin/env python3
"""Write a grade's copy of a proof's .sby, with the RTL of its design file."""
import argparse
import subprocess
import sys
from pathlib import Path


def design_list(design, name):
    result = subprocess.run([sys.executable, "flow/design_files.py", design, name], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(result.stderr.strip() or f"cannot read {name} of {design}")
    return result.stdout.split()


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--template", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

files = [Path(name).resolve() for name in design_list(args.design, "files")]
folders = [Path(name).resolve() for name in design_list(args.design, "inc")]
defines = design_list(args.design, "defines")

# The proof copies its files into one folder, where they are read by name.
names = [path.name for path in files]
if len(set(names)) != len(names):
    sys.exit(f"{args.design}: two RTL files share a name, which the proof's folder can't hold")

words = [f"-D {define}" for define in defines] + [f"-I {folder}" for folder in folders] + names
template = [line for line in Path(args.template).read_text().splitlines() if not line.startswith("#")]
if template.count("@FILES@") != 1 or not any("@RTL@" in line for line in template):
    sys.exit(f"{args.template}: no @RTL@ or not one @FILES@")
lines = []
for line in template:
    if line == "@FILES@":
        lines.extend(str(path) for path in files)
    else:
        lines.append(line.replace("@RTL@", " ".join(words)))
# The harness files are given relative to the project root.
output = []
in_files = False
for line in lines:
    if line.startswith("["):
        in_files = line == "[files]"
    elif in_files and line and not line.startswith("/"):
        line = str(Path(line).resolve())
    output.append(line)

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(f"# written by formal/write_sby.py from {args.template} and {args.design}\n"
                          + "\n".join(output) + "\n")
print(f"{args.out}: {len(files)} RTL files, {len(folders)} include folders, defines: {' '.join(defines) or 'none'}")
