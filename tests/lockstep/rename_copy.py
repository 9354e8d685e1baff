#!/usr/bin/env python3
# ==============================================================================
# rename_copy.py - RTL copy with suffixed module and package names
# ==============================================================================
# Both copies are compiled into one run. The kit's macros and the cell models
# keep their names, since both copies share them.

import argparse
import json
import pathlib
import re
import sys

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<paste>``|`")
  | (?P<directive>`[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<escaped>\\\S+)
  | (?P<system>\$[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|[0-9][0-9_]*(?:\.[0-9]+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<scope>::)
  | (?P<space>\s+)
  | (?P<other>.)
""", re.S | re.X)

SHARED       = re.compile(r"^(RM_IHPSG13_|sg13g2_)")
DECLARATIONS = {"module", "macromodule", "package", "interface", "program", "checker", "primitive"}
REFUSED      = {"class", "config", "library", "extern"}
LIFETIMES    = {"automatic", "static"}
DIRECTIVES   = {"`timescale", "`default_nettype", "`resetall", "`celldefine", "`endcelldefine",
                "`ifdef", "`ifndef", "`elsif", "`else", "`endif"}
OUTSIDE      = {"std", "$unit"}


class RenameError(Exception):
    pass


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise RenameError(f"{path}: cannot read the text at offset {position}")
        result.append((match.lastgroup, match.group()))
        position = match.end()
    return result


def line_of(token_list, index):
    return 1 + sum(value.count("\n") for _, value in token_list[:index])


def code_indices(token_list):
    return [i for i, (kind, _) in enumerate(token_list) if kind not in ("comment", "string", "space")]


def declarations(token_list, path):
    """Names declared by module, package and the like, in order."""
    found = []
    code = code_indices(token_list)
    for position, index in enumerate(code):
        kind, value = token_list[index]
        if kind == "paste":
            raise RenameError(f"{path}:{line_of(token_list, index)}: macro text pasting is not renamed")
        if kind == "escaped":
            raise RenameError(f"{path}:{line_of(token_list, index)}: escaped name {value} is not renamed")
        if kind == "directive" and value not in DIRECTIVES:
            raise RenameError(f"{path}:{line_of(token_list, index)}: directive {value} is not renamed")
        if kind != "name":
            continue
        if value in REFUSED:
            raise RenameError(f"{path}:{line_of(token_list, index)}: '{value}' is not renamed")
        if value not in DECLARATIONS:
            continue
        previous = token_list[code[position - 1]][1] if position > 0 else ""
        if previous == "virtual":
            raise RenameError(f"{path}:{line_of(token_list, index)}: virtual interfaces are not renamed")
        following = position + 1
        while following < len(code) and token_list[code[following]][1] in LIFETIMES:
            following += 1
        if following >= len(code) or token_list[code[following]][0] != "name":
            raise RenameError(f"{path}:{line_of(token_list, index)}: '{value}' without a name that can be read")
        found.append((value, token_list[code[following]][1]))
    return found


def rename(token_list, names, suffix, path):
    code = code_indices(token_list)
    renamed = list(token_list)
    for position, index in enumerate(code):
        kind, value = token_list[index]
        if kind != "name" or value not in names:
            continue
        previous = token_list[code[position - 1]][1] if position > 0 else ""
        if previous in (".", "::"):
            raise RenameError(f"{path}:{line_of(token_list, index)}: '{value}' is also a port, member or "
                              "package item name, and renaming it would change that name too")
        renamed[index] = (kind, value + suffix)
    return renamed


def check_copy(token_list, names, suffix, path):
    """The renamed text declares and uses the suffixed names only."""
    expected = {name + suffix for name in names}
    for _, name in declarations(token_list, path):
        if name not in expected:
            raise RenameError(f"{path}: declaration of {name} was not renamed")
    code = code_indices(token_list)
    for position, index in enumerate(code):
        kind, value = token_list[index]
        if kind != "name":
            continue
        if value in names:
            raise RenameError(f"{path}:{line_of(token_list, index)}: {value} left without its suffix")
        following = code[position + 1] if position + 1 < len(code) else None
        if following is not None and token_list[following][0] == "scope":
            if value not in expected and value not in OUTSIDE:
                raise RenameError(f"{path}:{line_of(token_list, index)}: package {value} is not in the copy")


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL set with suffixed module and package names.")
    parser.add_argument("--design", required=True, help="design file whose files list gives the order")
    parser.add_argument("--rtl", required=True, help="folder of the RTL set")
    parser.add_argument("--suffix", required=True, help="suffix of every module and package name")
    parser.add_argument("--out", required=True, help="folder of the renamed copy")
    args = parser.parse_args()

    # File list
    design = json.loads(pathlib.Path(args.design).read_text())
    order = [pathlib.Path(name).name for name in design["files"]]
    rtl = pathlib.Path(args.rtl)
    present = sorted(p.name for p in rtl.iterdir() if p.suffix in (".sv", ".v", ".svh", ".vh"))
    missing = [name for name in order if name not in present]
    extra = [name for name in present if name not in order]
    if missing:
        raise RenameError(f"{rtl}: no {', '.join(missing)}")
    if extra:
        raise RenameError(f"{rtl}: {', '.join(extra)} not in the file list of {args.design}, so not compiled")

    # Declarations of the whole set
    sources = {}
    declared = {}
    for name in order:
        path = rtl / name
        sources[name] = tokens(path.read_text(), path)
        for kind, module in declarations(sources[name], path):
            if SHARED.match(module):
                raise RenameError(f"{path}: declares {module}, which both copies share")
            if module in declared:
                raise RenameError(f"{path}: {module} is declared twice")
            declared[module] = kind
    top = design["top"]
    if declared.get(top) != "module":
        raise RenameError(f"{rtl}: no module {top}")

    # Renamed copy
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listed = []
    for name in order:
        path = rtl / name
        renamed = rename(sources[name], declared, args.suffix, path)
        check_copy(renamed, declared, args.suffix, path)
        target = out / name
        target.write_text("".join(value for _, value in renamed))
        listed.append(str(target))
    (out / "files.f").write_text("\n".join(listed) + "\n")

    kinds = sorted({kind for kind in declared.values()})
    counts = ", ".join(f"{sum(1 for k in declared.values() if k == kind)} {kind}" for kind in kinds)
    print(f"rename_copy: {len(order)} files from {rtl}, {counts} renamed with {args.suffix}")


if __name__ == "__main__":
    try:
        main()
    except (RenameError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"rename_copy: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
