#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import os
import re
import subprocess
import sys

WRITERS = {
    ".gds": "make finish, flow/stream_gds.py from the final DEF",
    ".v": "make finish, flow/finish.tcl (write_verilog of the final database)",
    ".spef": "make finish, flow/finish.tcl (extract_parasitics of the final database)",
    ".lef": "make views, flow/views.tcl (write_abstract_lef, slow-corner session)",
}
PLAIN_SDC = re.compile(r"^(\w+)\.(\w+)\.(\w+)\.sdc$")


def writer(name):
    if name.endswith(".lib"):
        corner = name.rsplit("_", 1)[-1][:-4]
        return f"make views, flow/views.tcl (write_timing_model, session with the {corner} corner alone)"
    if match := PLAIN_SDC.match(name):
        level, mode, corner = match.groups()
        return (f"make handoff-sdc, scripts/handoff_sdc.tcl (constraints/{level}.{mode}.sdc evaluated on the final "
                f"database at the {corner} corner, then write_sdc)")
    return WRITERS.get(os.path.splitext(name)[1])


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"manifest: cannot read the commit ({error})")
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description="List the hand-off files with their writer, run and commit.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.folder) if name != "MANIFEST")
    if not names:
        sys.exit(f"manifest: {args.folder} is empty")
    rows = []
    for name in names:
        how = writer(name)
        if how is None:
            sys.exit(f"manifest: no writer known for {name}")
        with open(os.path.join(args.folder, name), "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        rows.append(f"{name}  sha256 {digest}\n    {how}")

    with open(os.path.join(args.folder, "MANIFEST"), "w") as out:
        out.write(f"Hand-off views of {args.level}\n")
        out.write(f"run     {args.run}\n")
        out.write(f"commit  {commit()}\n")
        out.write("written by scripts/handoff_manifest.py from make handoff\n\n")
        out.write("\n".join(rows) + "\n")
    print(f"manifest: {len(rows)} files listed in {args.folder}/MANIFEST")


if __name__ == "__main__":
    main()
