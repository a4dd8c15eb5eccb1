"""Writes the design description of the ECO revision from the base's."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--root", required=True, help="folder of the patched rtl/ and tb/, from the project's root")
    parser.add_argument("--extra-file", action="append", default=[], help="patched bench file that the base lacks")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    root = Path(arguments.root)
    design = json.loads(Path(arguments.base).read_text())

    def moved(name):
        path = root / name
        if not path.is_file():
            raise SystemExit(f"eco: {path} is missing from the patched copy")
        return str(path)

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    for name in arguments.extra_file:
        moved(name)

    Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
