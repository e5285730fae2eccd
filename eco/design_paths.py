#!/usr/bin/env python3

import argparse
import json
from pathlib import Path

COPIED = ("rtl/", "tb/", "model/", "tests/")


def moved_path(path, folder, undo):
    prefix = folder.rstrip("/") + "/"
    if undo:
        return path[len(prefix):] if path.startswith(prefix) else path
    return prefix + path if path.startswith(COPIED) else path


def moved(value, folder, undo):
    if isinstance(value, dict):
        return {key: moved(item, folder, undo) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item, folder, undo) for item in value]
    if not isinstance(value, str):
        return value

    # Plusargs such as "+test=case +cases=tests/cases" carry paths in their values.
    if value.startswith("+"):
        words = []
        for word in value.split(" "):
            name, equals, path = word.partition("=")
            words.append(name + equals + moved_path(path, folder, undo) if equals else word)
        return " ".join(words)
    return moved_path(value, folder, undo)


def main():
    parser = argparse.ArgumentParser(description="Point the paths of a design.json into a copy of the sources, "
                                                 "or back to the project's own.")
    parser.add_argument("design", type=Path)
    parser.add_argument("--folder", required=True, help="the copy, relative to the project root")
    parser.add_argument("--undo", action="store_true", help="strip the folder again")
    parser.add_argument("--output", type=Path, help="default: rewrite in place")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    text = json.dumps(moved(design, args.folder, args.undo), indent=2) + "\n"
    (args.output or args.design).write_text(text)


if __name__ == "__main__":
    main()
