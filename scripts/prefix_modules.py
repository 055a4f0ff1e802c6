#!/usr/bin/env python3
"""Copy an RTL tree with every module and package name prefixed."""

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(module|package)\s+([A-Za-z_]\w*)", re.MULTILINE)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r'"(\\.|[^"\\])*"', '""', text)


def rename(text, name, new_name):
    # Rename declarations, package references and instantiations, and leave other words alone
    patterns = [
        (rf"\b(module|package|endmodule\s*:|endpackage\s*:)(\s+){name}\b", rf"\g<1>\g<2>{new_name}"),
        (rf"\bimport(\s+){name}\b", rf"import\g<1>{new_name}"),
        (rf"\b{name}::", f"{new_name}::"),
        (rf"^(\s*){name}(?=\s*(#|[A-Za-z_]\w*\s*(\(|\[|$)))", rf"\g<1>{new_name}"),
    ]
    for pattern, replacement in patterns:
        text = re.sub(pattern, replacement, text, flags=re.MULTILINE)
    return text


def balanced(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:position], position + 1
    raise ValueError("unbalanced parentheses")


def port_list(text, module):
    # Read the ANSI port list of one module as (direction, type, packed range, name)
    text = strip_comments(text)
    match = re.search(rf"\bmodule\s+{module}\b", text)
    if not match:
        return None
    position = match.end()
    imports = re.match(r"\s*(import\s+[\w:*,\s]+;\s*)*", text[position:])
    position += imports.end()
    if text[position:].lstrip().startswith("#"):
        position = text.index("(", position)
        _, position = balanced(text, position)
    position = text.index("(", position)
    body, _ = balanced(text, position)
    ports = []
    direction = ""
    kind = ""
    for entry in body.split(","):
        words = entry.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words.pop(0)
            kind = ""
        while words and words[0] in ("logic", "wire", "reg", "bit", "signed", "unsigned", "var"):
            kind = (kind + " " + words.pop(0)).strip()
        rest = "".join(words)
        name = re.search(r"([A-Za-z_]\w*)(\[[^\]]*\])*$", rest)
        if not name:
            raise ValueError(f"cannot read the port '{entry.strip()}' of {module}")
        ports.append((direction, kind or "logic", rest[:name.start()], name.group(0)))
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, type=Path, help="folder of .sv files")
    parser.add_argument("--out", required=True, type=Path, help="folder for the copies and files.f")
    parser.add_argument("--prefix", default="", help="prefix of every module and package name")
    parser.add_argument("--ports", nargs="*", default=[], help="modules whose ports go into ports.txt, unprefixed")
    args = parser.parse_args()

    # Read the tree and find its names
    sources = sorted(args.source.glob("*.sv"))
    if not sources:
        sys.exit(f"prefix_modules: no .sv files in {args.source}")
    texts = {path.name: path.read_text() for path in sources}
    names = {}
    for file_name, text in texts.items():
        for kind, name in DECLARATION.findall(strip_comments(text)):
            names[name] = kind
    print(f"prefix_modules: {len(sources)} files, {len(names)} modules and packages in {args.source}")

    # Write the renamed copies, packages first in the file list
    args.out.mkdir(parents=True, exist_ok=True)
    for stale in args.out.glob("*.sv"):
        stale.unlink()
    packages = []
    others = []
    for file_name, text in texts.items():
        renamed = text
        if args.prefix:
            for name in names:
                renamed = rename(renamed, name, args.prefix + name)
        out_name = args.prefix + file_name
        (args.out / out_name).write_text(renamed)
        declared = [kind for kind, _ in DECLARATION.findall(strip_comments(text))]
        (packages if "package" in declared else others).append(out_name)

    # Refuse a copy in which an old name is left outside comments
    if args.prefix:
        leftovers = []
        for out_name in packages + others:
            code = strip_comments((args.out / out_name).read_text())
            for name in names:
                for match in re.finditer(rf"(?<![\w$]){name}\b", code):
                    line = code.count("\n", 0, match.start()) + 1
                    leftovers.append(f"{out_name}:{line}: {name}")
        if leftovers:
            print("prefix_modules: names left unprefixed:\n  " + "\n  ".join(leftovers))
            sys.exit(1)

    listing = [str((args.out / name).resolve()) for name in packages + others]
    (args.out / "files.f").write_text("\n".join(listing) + "\n")
    print(f"prefix_modules: wrote {len(listing)} files to {args.out} with prefix '{args.prefix}'")

    # List the ports of the named modules
    if args.ports:
        lines = []
        for module in args.ports:
            found = None
            for text in texts.values():
                found = port_list(text, module)
                if found is not None:
                    break
            if found is None:
                sys.exit(f"prefix_modules: module {module} not found in {args.source}")
            lines += [f"{module} {direction} {kind} {packed or '-'} {name}" for direction, kind, packed, name in found]
            print(f"prefix_modules: {module} has {len(found)} ports")
        (args.out / "ports.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
