#!/usr/bin/env python3
"""Stage input hash"""

import argparse
import hashlib
import pathlib


def config_sections(path):
    """Split a makefile fragment into sections, each headed by a comment after a blank line."""
    sections = {"": []}
    name = ""
    previous_blank = True
    for line in pathlib.Path(path).read_text().splitlines():
        if previous_blank and line.startswith("# "):
            name = line[2:].strip()
            sections.setdefault(name, [])
        sections[name].append(line)
        previous_blank = not line.strip()
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config")
    parser.add_argument("--sections", default="")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--text", default="")
    parser.add_argument("--previous", default="")
    args = parser.parse_args()

    digest = hashlib.sha256()
    digest.update(args.previous.encode())
    digest.update(args.text.encode())

    # Hash the named settings
    if args.config:
        sections = config_sections(args.config)
        for name in [""] + [item for item in args.sections.split(";") if item]:
            if name not in sections:
                raise SystemExit(f"stage_hash: no section '{name}' in {args.config}")
            digest.update(f"[{name}]\n".encode())
            # Comments change no result, so they are left out.
            settings = [line for line in sections[name] if not line.lstrip().startswith("#")]
            digest.update("\n".join(settings).encode())

    # Hash the input files by content
    # A file is named from the project's root, so that a checkout in another
    # folder finds the stamps of a build folder that it takes over.
    root = pathlib.Path(args.config).resolve().parent.parent if args.config else pathlib.Path.cwd()
    for name in args.files:
        path = pathlib.Path(name)
        try:
            shown = path.resolve().relative_to(root).as_posix()
        except ValueError:
            shown = name
        digest.update(f"<{shown}>".encode())
        digest.update(path.read_bytes() if path.is_file() else b"missing")

    print(digest.hexdigest()[:16])


if __name__ == "__main__":
    main()
