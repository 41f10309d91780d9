import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy rtl/, apply a mutant patch and optionally rename every module.")
parser.add_argument("--patch", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--suffix", default="")
args = parser.parse_args()

out = Path(args.out)
shutil.rmtree(out / "rtl", ignore_errors=True)
shutil.copytree("rtl", out / "rtl")
subprocess.run(["patch", "-s", "-p1", "-d", str(out), "-i", str(Path(args.patch).resolve())], check=True)

# RENAME
# Declarations and instances of the design's own modules get the suffix, so that both copies can
# be built into one simulation. The macro and clock-gate models keep their names.
if args.suffix:
    files = sorted((out / "rtl").glob("*.sv"))
    names = set()
    for path in files:
        names |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    pattern = "|".join(sorted(names))
    declaration = re.compile(r"^(\s*module\s+)(" + pattern + r")\b", re.M)
    instance = re.compile(r"^(\s*)(" + pattern + r")(\s+(?:#|[A-Za-z_]\w*\s*\())", re.M)
    left = re.compile(r"^\s*(?:module\s+)?(" + pattern + r")\b", re.M)
    for path in files:
        text = declaration.sub(lambda m: m.group(1) + m.group(2) + args.suffix, path.read_text())
        text = instance.sub(lambda m: m.group(1) + m.group(2) + args.suffix + m.group(3), text)
        if left.search(text):
            sys.exit(f"{path}: a module name was left without the suffix: {left.search(text).group(0)}")
        path.write_text(text)
