#!/usr/bin/env python3
"""Copy the base RTL out of git with every module renamed, for lockstep runs."""

import argparse
import pathlib
import re
import subprocess
import sys

# Locked models stay shared by both copies, under their own names.
SHARED_MODULES = {"ICGx1_ASAP7_75t_R", "fakeram_256x128"}
SHARED_FOLDER = "rtl/model/"

KEYWORDS = {
    "assert", "assume", "cover", "property", "sequence", "restrict", "expect", "return", "if", "else",
    "case", "casez", "casex", "for", "foreach", "while", "repeat", "forever", "do", "wait", "disable",
    "void", "function", "task", "begin", "end", "module", "endmodule", "assign", "always", "always_ff",
    "always_comb", "always_latch", "initial", "final", "localparam", "parameter", "typedef", "logic",
    "wire", "reg", "bit", "int", "integer", "genvar", "generate", "endgenerate", "automatic", "static",
    "input", "output", "inout", "signed", "unsigned", "struct", "packed", "enum", "union", "posedge",
    "negedge", "iff", "or", "and", "not", "default", "unique", "priority", "import", "export",
}
UNSUPPORTED = {"package", "interface", "program", "class", "config", "bind", "checker", "primitive", "library"}

TOKEN = re.compile(
    r"(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<string>\"(?:\\.|[^\"\\])*\")"
    r"|(?P<directive>`\w+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d[\d_]*(?:\.\d+)?)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<space>\s+)"
    r"|(?P<other>.)",
    re.S,
)


class ParseError(Exception):
    pass


def git(repo, *arguments):
    result = subprocess.run(["git", "-C", str(repo), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise ParseError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def tokens(text):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"unreadable text at offset {position}")
        position = match.end()
        found.append((match.lastgroup, match.group(), match.start()))
    if position != len(text):
        raise ParseError(f"unreadable text at offset {position}")
    return found


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def significant(found):
    return [token for token in found if token[0] not in ("comment", "space")]


def defined_modules(path, text):
    code = significant(tokens(text))
    names = []
    for index, (kind, value, offset) in enumerate(code):
        if kind == "name" and value in UNSUPPORTED and (index == 0 or code[index - 1][1] in (";", "endmodule")):
            raise ParseError(f"{path}:{line_of(text, offset)}: '{value}' is not handled")
        if kind == "name" and value in ("module", "macromodule"):
            if index + 1 >= len(code) or code[index + 1][0] != "name":
                raise ParseError(f"{path}:{line_of(text, offset)}: module without a name")
            names.append(code[index + 1][1])
        if kind == "directive" and value not in ("`include",):
            raise ParseError(f"{path}:{line_of(text, offset)}: directive {value} is not handled")
    return names


def starts_statement(code, index):
    if index == 0:
        return True
    before = code[index - 1][1]
    if before in (";", "begin", "end", "else", "generate", ")"):
        return True
    return index >= 3 and code[index - 2][1] == ":" and code[index - 3][1] == "begin"


def rename(path, text, modules, includes, suffix):
    """Return the text with the modules renamed; fail on any use that is not understood."""
    code = significant(tokens(text))
    edits = []
    for index, (kind, value, offset) in enumerate(code):
        following = [token[1] for token in code[index + 1:index + 3]]
        where = f"{path}:{line_of(text, offset)}"

        if kind == "directive":
            if index + 1 >= len(code) or code[index + 1][0] != "string":
                raise ParseError(f"{where}: `include without a quoted file")
            included = code[index + 1][1].strip('"')
            if included not in includes:
                raise ParseError(f"{where}: included file {included} is not part of the copy")
            string_offset = code[index + 1][2]
            edits.append((string_offset, len(code[index + 1][1]), f'"{includes[included]}"'))
            continue
        if kind != "name":
            continue

        instance_like = starts_statement(code, index) and len(following) == 2 and (
            following[0] == "#" or (re.fullmatch(r"[A-Za-z_]\w*", following[0]) and following[1] in ("(", "[")))

        if value in modules:
            before = code[index - 1][1] if index > 0 else ""
            declared = before in ("module", "macromodule")
            labelled = index >= 2 and before == ":" and code[index - 2][1] == "endmodule"
            if not (declared or labelled or instance_like):
                raise ParseError(f"{where}: use of module name {value} is not understood")
            edits.append((offset, len(value), value + suffix))
        elif instance_like and following[1] == "(" and value not in KEYWORDS and following[0] not in KEYWORDS:
            if value not in SHARED_MODULES:
                raise ParseError(f"{where}: {value} looks like an instance of a module that is not in the copy")

    for offset, length, replacement in sorted(edits, reverse=True):
        text = text[:offset] + replacement + text[offset + length:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", default="162b192")
    parser.add_argument("--repo", default=".")
    parser.add_argument("--suffix", default="_base")
    parser.add_argument("--out", required=True, help="folder for the renamed copy and its file list")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    commit = git(arguments.repo, "rev-parse", "--verify", arguments.commit + "^{commit}").strip()
    paths = [path for path in git(arguments.repo, "ls-tree", "-r", "--name-only", commit, "rtl/").split()
             if not path.startswith(SHARED_FOLDER)]
    sources = [path for path in paths if path.endswith((".sv", ".v"))]
    headers = [path for path in paths if path.endswith(".svh")]
    others = sorted(set(paths) - set(sources) - set(headers))
    if others:
        raise ParseError(f"files of unknown kind under rtl/: {' '.join(others)}")
    if not sources:
        raise ParseError(f"no RTL under rtl/ at {commit}")

    texts = {path: git(arguments.repo, "show", f"{commit}:{path}") for path in paths}

    modules = {}
    for path in sources + headers:
        for name in defined_modules(path, texts[path]):
            if name in modules:
                raise ParseError(f"module {name} is defined in {modules[name]} and {path}")
            if name in SHARED_MODULES:
                raise ParseError(f"{path} defines {name}, which is a shared model")
            modules[name] = path

    includes = {pathlib.PurePath(path).name: pathlib.PurePath(path).stem + arguments.suffix + ".svh"
                for path in headers}

    written = []
    for path in sources + headers:
        text = rename(path, texts[path], modules, includes, arguments.suffix)
        target = pathlib.PurePath(path)
        if path in headers:
            target = target.with_name(includes[target.name])
        else:
            target = target.with_name(target.stem + arguments.suffix + target.suffix)
        destination = out / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        destination.write_text(f"// Generated by scripts/lockstep_base.py from {path} at {commit[:12]}, "
                               f"module names with {arguments.suffix}\n" + text)
        written.append(destination)

    # Paths count from the project's root, where the runs start, so that a
    # committed copy reads the same from any checkout.
    include_folders = sorted({str(path.parent) for path in written if path.suffix == ".svh"})
    file_list = [f"+incdir+{folder}" for folder in include_folders]
    file_list += [str(path) for path in written if path.suffix != ".svh"]
    (out / "base.f").write_text("\n".join(file_list) + "\n")
    (out / "commit.txt").write_text(commit + "\n")
    print(f"base {commit[:12]}: {len(modules)} modules renamed with {arguments.suffix} "
          f"in {len(written)} files under {out}")


if __name__ == "__main__":
    try:
        main()
    except ParseError as error:
        print(f"lockstep_base: {error}", file=sys.stderr)
        sys.exit(1)
