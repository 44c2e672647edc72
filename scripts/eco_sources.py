#!/usr/bin/env python3
"""Copy the sources that an ECO patches, apply its patches and point a design file at the copy."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patches", required=True, help="the ECO's folder of patches")
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    patches = sorted(pathlib.Path(args.patches).glob("*.patch"))
    if not patches:
        sys.exit(f"eco_sources: no patch in {args.patches}")

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = pathlib.Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    # patches apply in name order and must apply cleanly
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or list(out.rglob("*.rej")):
            sys.exit(f"eco_sources: {patch} does not apply\n{result.stderr}")

    # The design file names the copy's files, relative to the project's root as sign-off reads them.
    design_file = out / "design.json"
    design = json.loads(design_file.read_text())

    def moved(path):
        return str(out / path) if (out / path).exists() and path.split("/")[0] in COPIED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: {len(patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
