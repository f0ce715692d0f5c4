#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

# Keys of design.json that hold paths, by table
PATH_KEYS = {
    (): ("files", "inc", "verilog", "spec", "model"),
    ("bench",): ("files", "inc", "data"),
    ("flow",): ("config", "sdc"),
}


def fail(message):
    sys.exit(f"rev1_src: {message}")


def copy_sources(sources, work):
    for source in sources:
        if source.is_dir():
            shutil.copytree(source, work / source.name, symlinks=True)
        elif source.is_file():
            shutil.copy2(source, work / source.name)
        else:
            fail(f"{source} is missing")


# A hunk that needs fuzz is rejected, and a rejected hunk fails the copy.
# Rejects are not kept, so that a failed copy leaves no .rej behind.
def apply_patch(patch, work):
    if not patch.is_file():
        fail(f"{patch} is missing")
    result = subprocess.run(
        ["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
         "--reject-file=-", "-d", str(work), "-i", str(patch.resolve())],
        stdin=subprocess.DEVNULL, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        fail(f"{patch} does not apply cleanly (patch exit {result.returncode})")


def moved(path, copied, prefix, work, where):
    top = pathlib.PurePosixPath(path).parts[0] if path else ""
    if top not in copied:
        return path
    if not (work / path).exists():
        fail(f"design.json {where} names {path}, which the patched copy lacks")
    return f"{prefix}/{path}"


# Paths into the copied folders point into the copy, relative to the
# project's root. Paths elsewhere, such as the plan and the flow settings,
# stay on the project's own files, which the revision does not change.
def rewrite_design(work, prefix, copied):
    path = work / "design.json"
    try:
        design = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")

    for tables, keys in PATH_KEYS.items():
        table = design
        for name in tables:
            table = table.get(name) or {}
        for key in keys:
            value = table.get(key)
            where = ".".join(tables + (key,))
            if isinstance(value, str):
                table[key] = moved(value, copied, prefix, work, where)
            elif isinstance(value, list):
                table[key] = [moved(entry, copied, prefix, work, where) for entry in value]
            elif value is not None:
                fail(f"design.json {where} is neither a path nor a list of paths")
    path.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True, help="patched copy, relative to the project's root")
    parser.add_argument("--patch", type=pathlib.Path, action="append", default=[])
    parser.add_argument("sources", type=pathlib.Path, nargs="+", help="folders and design.json, from the project's root")
    args = parser.parse_args()
    if args.out.is_absolute():
        fail("--out must be relative to the project's root")
    if not args.patch:
        fail("no patch given")

    # The copy is built beside its place and moved there only when every
    # patch applied, so a failure leaves no copy at all.
    work = args.out.with_name(args.out.name + ".new")
    shutil.rmtree(work, ignore_errors=True)
    shutil.rmtree(args.out, ignore_errors=True)
    work.mkdir(parents=True)

    try:
        copy_sources(args.sources, work)
        copied = {source.name for source in args.sources}
        for patch in args.patch:
            apply_patch(patch, work)
        stray = sorted(entry.name for entry in work.iterdir() if entry.name not in copied)
        if stray:
            fail(f"the patches write outside the copied sources: {', '.join(stray)}")
        rewrite_design(work, args.out.as_posix(), copied - {"design.json"})
    except SystemExit:
        shutil.rmtree(work, ignore_errors=True)
        raise

    work.rename(args.out)
    print(f"rev1_src: {len(args.patch)} patches applied in {args.out}")


if __name__ == "__main__":
    main()
