#!/usr/bin/env python3
"""SHA-256 of each level's final DEF and netlist, to tie an ECO to the release database that it starts from."""
import argparse
import hashlib
import os
import sys

LEVELS = ("d2d_link", "d2d_top")


def def_digest(path):
    """The DEF without its comment lines and DATE statement, which carry the writer and the date."""
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            words = line.split()
            if words and (words[0].startswith(b"#") or words[0] == b"DATE"):
                continue
            sha.update(line)
    return sha.hexdigest()


def file_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def level_files(level):
    return (f"{level}/final/{level}.def", f"{level}/final/{level}.v")


def digest(build, name):
    path = os.path.join(build, name)
    if not os.path.exists(path):
        raise SystemExit(f"base sums: no file {path}")
    return def_digest(path) if name.endswith(".def") else file_digest(path)


def read_sums(path):
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2 or len(words[0]) != 64:
                raise SystemExit(f"base sums: {path}:{number}: not a digest and a file name")
            sums[words[1]] = words[0]
    return sums


def write(args):
    lines = [f"# SHA-256 of release {args.release}'s final DEF (comment lines and DATE left out) and netlist,",
             f"# written by make eco-base-sums (eco/base_sums.py write) from {args.build}"
             + (f" of commit {args.commit}" if args.commit else "")]
    for level in LEVELS:
        for name in level_files(level):
            lines.append(f"{digest(args.build, name)}  {name}")
    with open(args.sums, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"base sums: {args.sums} written from {args.build}")
    return 0


def check(args):
    if not os.path.exists(args.sums):
        sums = {}
        problems = [f"no file {args.sums} with release {args.release}'s sums"]
    else:
        sums = read_sums(args.sums)
        problems = []
    for name in level_files(args.level):
        found = digest(args.build, name)
        if args.results:
            stage = os.path.join(args.results, "6_final" + os.path.splitext(name)[1])
            if not os.path.exists(stage) or digest("", stage) != found:
                problems.append(f"{stage} is not the same as {name}")
        if sums and name not in sums:
            problems.append(f"{name}: no sum in {args.sums}")
        elif sums and sums[name] != found:
            problems.append(f"{name}: {found}, release {args.release} has {sums[name]}")
    if not problems:
        verdict = f"release {args.release} (checksums of {args.level}'s final DEF and netlist match)"
        status = 0
    elif args.trial:
        verdict = f"trial build, not release {args.release}: " + "; ".join(problems)
        status = 0
    else:
        verdict = f"not release {args.release}: " + "; ".join(problems)
        status = 1
    print(f"base {os.path.join(args.build, args.level)}: {verdict}")
    if status:
        print("base sums: FAIL, refused; a trial on another build needs ECO_TRIAL_BASE=1")
    return status


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("write", "check"))
    parser.add_argument("--build", required=True, help="build folder of the base, such as build/1.2")
    parser.add_argument("--sums", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--commit", help="commit that built the base, named in the file")
    parser.add_argument("--level", choices=LEVELS)
    parser.add_argument("--trial", action="store_true", help="accept a base that does not match, and say so")
    parser.add_argument("--results", help="the flow's folder of the base, whose 6_final.def and .v must be the final ones")
    args = parser.parse_args(argv)
    if args.command == "write":
        return write(args)
    if not args.level:
        parser.error("check needs --level")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
