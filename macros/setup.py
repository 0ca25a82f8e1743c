#!/usr/bin/env python3
"""Macro set for Redshank-UTC."""

import os
import shutil
import sys
from pathlib import Path

SHAPES = ["fakeram_256x64", "fakeram7_256x34", "fakeregfile_64x64"]

# The memory release withdrew this shape, so it must never reach the build.
WITHDRAWN = ["fakeram7_256x256"]


def main():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("setup: FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    target = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/macros")

    # Start from an empty folder
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)

    # Copy the views of each shape
    for shape in SHAPES:
        if shape in WITHDRAWN:
            sys.exit(f"setup: {shape} is withdrawn")
        for source in (platform / "lef" / f"{shape}.lef",
                       platform / "lib" / "NLDM" / f"{shape}.lib"):
            if not source.is_file():
                sys.exit(f"setup: missing {source}")
            shutil.copyfile(source, target / source.name)
            print(f"setup: {source.name}")

    # Confirm the folder holds exactly the three shapes
    found = sorted(path.stem for path in target.iterdir())
    expected = sorted(SHAPES * 2)
    if found != expected:
        sys.exit(f"setup: unexpected views {found}")
    print(f"setup: {len(SHAPES)} macro shapes in {target}")


if __name__ == "__main__":
    main()
