#!/usr/bin/env python3
"""Writes a release's RTL with every project module prefixed, for the lockstep bench.

    python3 tests/lockstep/make_release.py RELEASE [--check]

The sources come from git at the release commit, not from rtl/, so the copy stays the
release's after rtl/ changes. A release whose design was a patch on that commit's RTL gets
the patch from the same commit, applied in memory. --check regenerates into memory and
fails if the committed copy differs.
"""
import re
import subprocess
import sys
from pathlib import Path

# Release 2.2 is ECO 2, which was carried as a patch of the RTL. Release 2.3 (c7e8c6c)
# changed only the testbench, so its RTL and patch give release 2.2's function.
RELEASES = {
    "2.2": ("c7e8c6c", "eco/eco2/rtl.patch", "release22"),
}
ROOT = Path(__file__).resolve().parents[2]
SCRIPT = "tests/lockstep/make_release.py"
HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"make_release: git show {commit}:{path} failed: {result.stderr.strip()}")
    return result.stdout


def source_list(commit):
    files = []
    for line in git_show(commit, "rtl/files.f").splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            files.append(line)
    if not files:
        sys.exit(f"make_release: rtl/files.f at {commit} lists no source")
    return files


# PATCH
# Every hunk must apply at its own line numbers with its context unchanged. No offset or
# fuzz is taken, since a patch that applies loosely is no longer the release.
def split_patch(text, name):
    patches = {}
    path = None
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("--- "):
            old = line[4:].split("\t")[0].strip()
            new = lines[index + 1][4:].split("\t")[0].strip() if index + 1 < len(lines) else ""
            if not lines[index + 1].startswith("+++ ") or old[2:] != new[2:] or not old.startswith("a/"):
                sys.exit(f"make_release: {name} line {index + 1}: a file is created, removed or renamed")
            path = old[2:]
            patches.setdefault(path, [])
            index += 2
            continue
        match = HUNK.match(line)
        if match:
            if path is None:
                sys.exit(f"make_release: {name} line {index + 1}: hunk before a file header")
            old_count = int(match.group(2) or 1)
            new_count = int(match.group(4) or 1)
            body = []
            index += 1
            while old_count > 0 or new_count > 0:
                if index >= len(lines):
                    sys.exit(f"make_release: {name}: hunk of {path} cut short")
                entry = lines[index]
                if entry.startswith("\\"):
                    sys.exit(f"make_release: {name}: {path} has no newline at its end")
                kind = entry[:1] if entry[:1] in " -+" else None
                if kind is None and entry in ("\n", "\r\n"):
                    kind, entry = " ", " " + entry
                if kind is None:
                    sys.exit(f"make_release: {name} line {index + 1}: not a hunk line")
                if kind in " -":
                    old_count -= 1
                if kind in " +":
                    new_count -= 1
                body.append((kind, entry[1:]))
                index += 1
            if old_count or new_count:
                sys.exit(f"make_release: {name}: hunk of {path} does not match its line counts")
            patches[path].append((int(match.group(1)), body))
            continue
        index += 1
    if not patches:
        sys.exit(f"make_release: {name} changes no file")
    return patches


def apply_hunks(text, hunks, path):
    old = text.splitlines(keepends=True)
    new = []
    position = 0
    for start, body in hunks:
        first = start - 1 if any(kind != "+" for kind, _ in body) else start
        if first < position:
            sys.exit(f"make_release: hunks of {path} overlap or are out of order")
        new.extend(old[position:first])
        position = first
        for kind, line in body:
            if kind in " -":
                if position >= len(old) or old[position] != line:
                    sys.exit(f"make_release: patch does not apply to {path} at line {position + 1}")
                position += 1
            if kind in " +":
                new.append(line)
    new.extend(old[position:])
    return "".join(new)


def release_sources(commit, patch):
    sources = {path: git_show(commit, path) for path in source_list(commit)}
    if patch:
        for path, hunks in split_patch(git_show(commit, patch), patch).items():
            if path not in sources:
                sys.exit(f"make_release: {patch} changes {path}, which rtl/files.f at {commit} does not list")
            sources[path] = apply_hunks(sources[path], hunks, path)
    return sources


def generate(commit, patch, name):
    prefix = name + "_"
    sources = release_sources(commit, patch)
    origin = f"at commit {commit} with {patch} applied" if patch else f"at commit {commit}"

    # MODULE NAMES
    modules = set()
    for text in sources.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE))
    kit = sorted(name for name in modules if name.startswith(("sg13g2_", "RM_IHPSG13_")))
    if kit:
        sys.exit(f"make_release: the RTL defines kit modules {kit}")
    if "kampala_fwc" not in modules:
        sys.exit("make_release: no kampala_fwc module in the release RTL")
    for forbidden in ("package", "interface", "`include", "`define"):
        for path, text in sources.items():
            if re.search(rf"^\s*{re.escape(forbidden)}\b", text, flags=re.MULTILINE):
                sys.exit(f"make_release: {path} holds a {forbidden}, which is not renamed")

    # RENAME
    # Whole words only, so kit cells, signals and instance names that merely contain a
    # module name keep theirs.
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    files = {}
    for path, text in sources.items():
        header = (f"// Generated by {SCRIPT} from {path} {origin}, "
                  f"with modules prefixed {prefix}; do not edit.\n")
        files[prefix + Path(path).name] = header + pattern.sub(lambda match: prefix + match.group(1), text)
    files["files.f"] = "".join(f"tests/lockstep/{name}/{prefix}{Path(path).name}\n" for path in sources)
    return files, sorted(modules)


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--check"]
    if len(arguments) != 1 or arguments[0] not in RELEASES:
        sys.exit(f"usage: make_release.py {{{'|'.join(RELEASES)}}} [--check]")
    commit, patch, name = RELEASES[arguments[0]]
    out = ROOT / "tests" / "lockstep" / name
    files, modules = generate(commit, patch, name)

    if "--check" in sys.argv[1:]:
        stale = [file for file, text in files.items()
                 if not (out / file).is_file() or (out / file).read_text() != text]
        extra = sorted(p.name for p in out.glob("*") if p.name not in files) if out.is_dir() else []
        if stale or extra:
            print(f"FAIL make_release: {name}/ differs from {commit} (stale {stale}, extra {extra})")
            return 1
        print(f"make_release: {len(files) - 1} files in {name}/ match {commit}")
        return 0

    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*"):
        if old.name not in files:
            old.unlink()
    for file, text in files.items():
        (out / file).write_text(text)
    print(f"make_release: {len(files) - 1} files, {len(modules)} modules renamed, in {out.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
